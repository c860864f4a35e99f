# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own database and DEF into LAYOUT_DIR.
LAYOUT_SETTINGS := flow/settings.tcl
LAYOUT_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_BUILD=$(LAYOUT_DIR) \
    SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(SDC)
PLACED_DEF := $(LAYOUT_DIR)/5_place.def

# $(call layout,STAGE): flow/STAGE.tcl in the router, with its log and output beside the stage's stamp.
layout = mkdir -p $(LAYOUT_DIR)/reports && \
    $(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/$(1)/$(1).log flow/$(1).tcl > $(LAYOUT_DIR)/$(1)/$(1).out 2>&1 \
    || { tail -20 $(LAYOUT_DIR)/$(1)/$(1).out; exit 1; }

FLOORPLAN_STAMP := $(LAYOUT_DIR)/floorplan/inputs.sha
PDN_STAMP := $(LAYOUT_DIR)/pdn/inputs.sha
TAPS_STAMP := $(LAYOUT_DIR)/taps/inputs.sha
SCAN_STAMP := $(LAYOUT_DIR)/scan/inputs.sha
PLACE_STAMP := $(LAYOUT_DIR)/place/inputs.sha
REPORT_STAMP := $(LAYOUT_DIR)/report/inputs.sha
IMAGE_STAMP := $(LAYOUT_DIR)/image/inputs.sha

.PHONY: pdn taps scan place_report layout_image check_floorplan

floorplan: $(FLOORPLAN_STAMP)
pdn: $(PDN_STAMP)
taps: $(TAPS_STAMP)
scan: $(SCAN_STAMP)
place: $(PLACE_STAMP)
place_report: $(REPORT_STAMP)
	@cat $(LAYOUT_DIR)/reports/placed_summary.txt
layout_image: $(IMAGE_STAMP)

$(FLOORPLAN_STAMP): $(SYNTH_STAMP) FORCE
	$(call stage,$(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_SETTINGS) $(KIT_FILES),$(PNR_VERSION),\
	    $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def,$(call layout,floorplan))

$(PDN_STAMP): $(FLOORPLAN_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_SETTINGS),$(PNR_VERSION),\
	    $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_DIR)/2_pdn.def,$(call layout,pdn))

$(TAPS_STAMP): $(PDN_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/2_pdn.odb flow/taps.tcl $(LAYOUT_SETTINGS),$(PNR_VERSION),\
	    $(LAYOUT_DIR)/3_taps.odb $(LAYOUT_DIR)/3_taps.def,$(call layout,taps))

$(SCAN_STAMP): $(TAPS_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/3_taps.odb flow/scan.tcl $(LAYOUT_SETTINGS),$(PNR_VERSION),\
	    $(LAYOUT_DIR)/4_scan.odb $(LAYOUT_DIR)/4_scan.def,$(call layout,scan))

$(PLACE_STAMP): $(SCAN_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/4_scan.odb flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),\
	    $(PNR_VERSION),$(LAYOUT_DIR)/5_place.odb $(PLACED_DEF),$(call layout,place))

$(REPORT_STAMP): $(PLACE_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/5_place.odb flow/report.tcl $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),$(PNR_VERSION),\
	    $(LAYOUT_DIR)/reports/placed_summary.txt,$(call layout,report))

# PICTURE
# The router draws none, so OpenROAD renders the placed DEF without a display.
IMAGE_TOOL ?= openroad
IMAGE_FILE := $(LAYOUT_DIR)/reports/placed.png

$(IMAGE_STAMP): $(PLACE_STAMP) FORCE
	$(call stage,$(PLACED_DEF) flow/image.tcl,$(shell $(IMAGE_TOOL) -version 2>/dev/null),$(IMAGE_FILE),\
	    rm -f $(IMAGE_FILE) && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(abspath $(PLACED_DEF)) \
	    IMAGE_FILE=$(abspath $(IMAGE_FILE)) timeout 300 $(IMAGE_TOOL) -gui -no_splash flow/image.tcl \
	    > $(LAYOUT_DIR)/image/image.log 2>&1 && test -s $(IMAGE_FILE))

# FLOORPLAN AND SCAN TARGETS
check_floorplan: $(PLACE_STAMP)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) \
	    --settings $(LAYOUT_SETTINGS) --limits signoff/$(TOP).limits.toml --platform $(PLATFORM_DIR)
