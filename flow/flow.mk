# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own database and DEF into LAYOUT_DIR.
LAYOUT_SETTINGS := flow/settings.tcl $(PNR_HOOKS)
LAYOUT_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_BUILD=$(LAYOUT_DIR) ROUTER_HOOKS=$(PNR_HOOKS) \
    SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(SDC)
PLACED_DEF := $(LAYOUT_DIR)/5_place.def

# $(call layout,STAGE[,SCRIPT]): flow/STAGE.tcl, or flow/SCRIPT.tcl, in the router, with its log and output beside
# the stage's stamp.
layout = mkdir -p $(LAYOUT_DIR)/reports && \
    $(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/$(1)/$(or $(2),$(1)).log flow/$(or $(2),$(1)).tcl \
    > $(LAYOUT_DIR)/$(1)/$(or $(2),$(1)).out 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1)/$(or $(2),$(1)).out; exit 1; }

FLOORPLAN_STAMP := $(LAYOUT_DIR)/floorplan/inputs.sha
PDN_STAMP := $(LAYOUT_DIR)/pdn/inputs.sha
TAPS_STAMP := $(LAYOUT_DIR)/taps/inputs.sha
SCAN_STAMP := $(LAYOUT_DIR)/scan/inputs.sha
PLACE_STAMP := $(LAYOUT_DIR)/place/inputs.sha
REPORT_STAMP := $(LAYOUT_DIR)/report/inputs.sha
IMAGE_STAMP := $(LAYOUT_DIR)/image/inputs.sha
CTS_STAMP := $(LAYOUT_DIR)/cts/inputs.sha
GLOBAL_ROUTE_STAMP := $(LAYOUT_DIR)/global_route/inputs.sha
ROUTE_STAMP := $(LAYOUT_DIR)/route/inputs.sha
FINISH_STAMP := $(LAYOUT_DIR)/finish/inputs.sha
GDS_STAMP := $(LAYOUT_DIR)/gds/inputs.sha
ROUTE_IMAGE_STAMP := $(LAYOUT_DIR)/route_image/inputs.sha

.PHONY: pdn taps scan place_report layout_image check_floorplan cts global_route route gds route_image

floorplan: $(FLOORPLAN_STAMP)
pdn: $(PDN_STAMP)
taps: $(TAPS_STAMP)
scan: $(SCAN_STAMP)
place: $(PLACE_STAMP)
place_report: $(REPORT_STAMP)
	@cat $(LAYOUT_DIR)/reports/placed_summary.txt
layout_image: $(IMAGE_STAMP)
cts: $(CTS_STAMP)
global_route: $(GLOBAL_ROUTE_STAMP)
route: $(FINISH_STAMP)
	@cat $(LAYOUT_DIR)/reports/routed_summary.txt
gds: $(GDS_STAMP)
route_image: $(ROUTE_IMAGE_STAMP)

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
	$(call stage,$(LAYOUT_DIR)/4_scan.odb flow/place.tcl flow/macro_gates.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_procs.tcl $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),\
	    $(PNR_VERSION),$(LAYOUT_DIR)/5_place.odb $(PLACED_DEF),$(call layout,place))

$(REPORT_STAMP): $(PLACE_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/5_place.odb flow/report.tcl $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),$(PNR_VERSION),\
	    $(LAYOUT_DIR)/reports/placed_summary.txt,$(call layout,report))

$(CTS_STAMP): $(PLACE_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/5_place.odb flow/cts.tcl flow/scan_restitch.tcl flow/scan_procs.tcl $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),$(PNR_VERSION),\
	    $(LAYOUT_DIR)/6_cts.odb $(LAYOUT_DIR)/6_cts.def,$(call layout,cts))

$(GLOBAL_ROUTE_STAMP): $(CTS_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/6_cts.odb flow/global_route.tcl $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),$(PNR_VERSION),\
	    $(LAYOUT_DIR)/7_global_route.odb $(LAYOUT_DIR)/7_global_route.def,$(call layout,global_route))

$(ROUTE_STAMP): $(GLOBAL_ROUTE_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/7_global_route.odb flow/route.tcl $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),$(PNR_VERSION),\
	    $(LAYOUT_DIR)/8_route.odb $(LAYOUT_DIR)/8_route.def $(LAYOUT_DIR)/8_route.spef,$(call layout,route))

$(FINISH_STAMP): $(ROUTE_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/8_route.odb $(LAYOUT_DIR)/8_route.spef flow/finish.tcl flow/summary.tcl \
	    flow/routed_summary.tcl $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),$(PNR_VERSION),\
	    $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/reports/routed_summary.txt,\
	    $(call layout,finish) && $(call layout,finish,summary))

# HAND-OFF VIEWS
# The GDS, parasitics, a timing view for each corner, the abstract, the netlist and the constraints as read.
# The SDC leaves its port drivers out (MOLOKAI_VIEWS), and each corner has a session of its own.
VIEWS_STAMP := $(LAYOUT_DIR)/views/inputs.sha

# $(call view,CORNER,LAYOUT_DIR[,MODE]): one session; a mode other than func writes its constraints alone.
view = $(LAYOUT_ENV) FLOW_BUILD=$(2) MOLOKAI_VIEWS=1 VIEW_CORNER=$(1) TOP_NAME=$(TOP) $(if $(3),MOLOKAI_MODE=$(3)) \
    $(PNR_RUN) -log $(2)/views/$(1)$(3).log flow/views.tcl > $(2)/views/$(1)$(3).out 2>&1 \
    || { tail -20 $(2)/views/$(1)$(3).out; exit 1; }

# The scan chain order for the tester's pattern generation is traced from the routed netlist.
scan_order = python3 scripts/scan_chains.py --netlist $(1)/final.v --chains $(SCAN_CHAINS) \
    --order $(1)/views/$(TOP)_scan_chains.txt > $(1)/views/scan_chains.out 2>&1 || { cat $(1)/views/scan_chains.out; exit 1; }

# Every spare with its master, place and state, for later changes made in metal alone.
spare_list = python3 scripts/spare_list.py --def $(1)/final.def --platform $(PLATFORM_DIR) --out $(1)/views/$(TOP)_spares.txt \
    > $(1)/views/spare_list.out 2>&1 || { cat $(1)/views/spare_list.out; exit 1; }

# $(call views,LAYOUT_DIR)
views = mkdir -p $(1)/views && $(call view,slow,$(1)) && $(call view,fast,$(1)) && $(call view,slow,$(1),shift) \
    && $(call scan_order,$(1)) && $(call spare_list,$(1))
view_files = $(addprefix $(1)/views/$(TOP),.v .lef _func.sdc _shift.sdc _slow.lib _fast.lib _slow.spef _fast.spef \
    _scan_chains.txt _spares.txt)
VIEW_INPUTS := flow/views.tcl scripts/scan_chains.py scripts/spare_list.py

.PHONY: views
views: $(VIEWS_STAMP) $(GDS_STAMP)

$(VIEWS_STAMP): $(FINISH_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/final.odb $(VIEW_INPUTS) $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),$(PNR_VERSION),\
	    $(call view_files,$(LAYOUT_DIR)),$(call views,$(LAYOUT_DIR)))

# PICTURE
# The router draws none, so OpenROAD renders the placed DEF without a display.
IMAGE_TOOL ?= openroad
IMAGE_FILE := $(LAYOUT_DIR)/reports/placed.png

$(IMAGE_STAMP): $(PLACE_STAMP) FORCE
	$(call stage,$(PLACED_DEF) flow/image.tcl,$(shell $(IMAGE_TOOL) -version 2>/dev/null),$(IMAGE_FILE),\
	    rm -f $(IMAGE_FILE) && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(abspath $(PLACED_DEF)) \
	    IMAGE_FILE=$(abspath $(IMAGE_FILE)) timeout 300 $(IMAGE_TOOL) -gui -no_splash flow/image.tcl \
	    > $(LAYOUT_DIR)/image/image.log 2>&1 && test -s $(IMAGE_FILE))

ROUTE_IMAGE_FILE := $(LAYOUT_DIR)/reports/routed.png
ROUTE_IMAGE_WIDTH := 800

# $(call route_picture,LAYOUT_DIR)
route_picture = rm -f $(1)/reports/routed.png && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
    IMAGE_DEF=$(abspath $(1)/final.def) IMAGE_FILE=$(abspath $(1)/reports/routed.png) IMAGE_WIDTH=$(ROUTE_IMAGE_WIDTH) \
    timeout 600 $(IMAGE_TOOL) -gui -no_splash flow/route_image.tcl > $(1)/route_image/route_image.log 2>&1 \
    && test -s $(1)/reports/routed.png

$(ROUTE_IMAGE_STAMP): $(FINISH_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/final.def flow/route_image.tcl,$(shell $(IMAGE_TOOL) -version 2>/dev/null) $(ROUTE_IMAGE_WIDTH),\
	    $(ROUTE_IMAGE_FILE),$(call route_picture,$(LAYOUT_DIR)))

# GDS
# KLayout streams the routed DEF with the kit's cell layouts, which stay instances, through the flow's own
# merge script. The technology file finds the LEFs relative to the DEF's folder, or vias go missing with only a
# warning, so a copy with those paths is written beside the DEF. The macros have no layout and stay empty.
GDS_TOOL ?= klayout
GDS_FILE := $(LAYOUT_DIR)/final.gds
GDS_TECH := $(LAYOUT_DIR)/klayout.lyt
GDS_LEFS := $(filter %.lef,$(KIT_FILES))
CELL_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_EMPTY := fakeram.*

# $(call gds_merge,LAYOUT_DIR)
gds_merge = rm -f $(1)/final.gds && python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(1) \
    && env GDS_ALLOW_EMPTY='$(GDS_EMPTY)' $(GDS_TOOL) -zz -rd design_name=$(TOP) \
    -rd in_def=$$(realpath $(1)/final.def) -rd in_files="$(CELL_GDS)" -rd seal_file="" \
    -rd out_file=$(abspath $(1)/final.gds) -rd tech_file=$(abspath $(1)/klayout.lyt) -rd layer_map="" \
    -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds/gds.log 2>&1 && test -s $(1)/final.gds \
    || { tail -20 $(1)/gds/gds.log; exit 1; }

$(GDS_STAMP): $(FINISH_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/final.def $(CELL_GDS) $(GDS_LEFS) $(PLATFORM_DIR)/KLayout/asap7.lyt,\
	    $(shell $(GDS_TOOL) -v 2>/dev/null) $(GDS_EMPTY),$(GDS_FILE),$(call gds_merge,$(LAYOUT_DIR)))

# FLOORPLAN AND SCAN TARGETS
check_floorplan: $(PLACE_STAMP)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) \
	    --settings flow/settings.tcl --limits signoff/$(TOP).limits.toml --platform $(PLATFORM_DIR)
