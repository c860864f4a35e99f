# LATE CHANGE SOURCES
# The frozen rtl/, tb/ and model/ stay as they are. The late change is a set of patches that make applies to a
# copy of them under ECO_SRC, in the order listed.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES ?= eco/punt_rtl.patch eco/punt_model.patch eco/punt_tb.patch
ECO_SOURCES_STAMP := $(ECO_SRC)/inputs.sha
ECO_RTL_LIST := $(ECO_SRC)/files.f
FROZEN_SOURCES = $(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v model/*.sv)

.PHONY: eco_sources eco_synth eco_layout eco_gds eco_route_image eco_image eco_equivalence eco
eco_sources: $(ECO_SOURCES_STAMP)

$(ECO_SOURCES_STAMP): FORCE
	$(call stage,$(FROZEN_SOURCES) $(ECO_PATCHES),$(ECO_SRC),$(ECO_RTL_LIST),\
	    rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model && mkdir -p $(ECO_SRC) \
	    && cp -r rtl tb model $(ECO_SRC)/ \
	    && for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$file || exit 1; done \
	    && sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^|$(ECO_SRC)/|' $(RTL_LIST) > $(ECO_RTL_LIST))

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the frozen netlist, so that registers keep their names.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_STAMP := $(ECO_SYNTH_DIR)/inputs.sha

eco_synth: $(ECO_SYNTH_STAMP)
	@cat $(ECO_SYNTH_DIR)/summary.txt

$(ECO_SYNTH_STAMP): $(ECO_SOURCES_STAMP) FORCE
	$(call stage,$(ECO_RTL_LIST) $(ECO_SRC)/rtl/*.v $(SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_FILES),\
	    $(SYNTH_VERSION) SKID_DEPTH=$(SKID_DEPTH),$(ECO_SYNTH_NETLIST),\
	    rm -rf $(ECO_SYNTH_DIR)/stages && $(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_LIST)) \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; })

# PATCH
# The registers and ports whose logic differs between the two netlists, with their cones, as router commands.
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_PATCH_STAMP := $(ECO_DIR)/patch/inputs.sha

$(ECO_PATCH_STAMP): $(SYNTH_STAMP) $(ECO_SYNTH_STAMP) FORCE
	$(call stage,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_cones.py,,$(ECO_PATCH),\
	    python3 scripts/eco_cones.py --frozen $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) --out $(ECO_PATCH) \
	    --report $(ECO_DIR)/patch/cones.txt $(addprefix --lib ,$(SLOW_LIBS)) $(filter %.lef,$(KIT_FILES)) > $(ECO_DIR)/patch/cones.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/patch/cones.log; exit 1; })

# ECO ON THE FROZEN ROUTED DATABASE
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_LAYOUT_STAMP := $(ECO_LAYOUT_DIR)/eco/inputs.sha

eco_layout: $(ECO_LAYOUT_STAMP)
	@cat $(ECO_LAYOUT_DIR)/reports/routed_summary.txt $(ECO_LAYOUT_DIR)/reports/eco_changes.txt | cut -c1-200

$(ECO_LAYOUT_STAMP): $(FINISH_STAMP) $(VIEWS_STAMP) $(ECO_PATCH_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/views/$(TOP)_slow.spef $(LAYOUT_DIR)/views/$(TOP)_fast.spef \
	    $(ECO_PATCH) flow/eco.tcl flow/routed_summary.tcl $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),\
	    $(PNR_VERSION),$(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v,\
	    mkdir -p $(ECO_LAYOUT_DIR)/reports && $(LAYOUT_ENV) FLOW_BUILD=$(ECO_LAYOUT_DIR) ECO_START=$(LAYOUT_DIR)/final.odb \
	    ECO_PATCH=$(ECO_PATCH) ECO_SPEF_DIR=$(LAYOUT_DIR)/views TOP_NAME=$(TOP) $(PNR_RUN) -log $(ECO_LAYOUT_DIR)/eco/eco.log flow/eco.tcl > $(ECO_LAYOUT_DIR)/eco/eco.out 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/eco/eco.out; exit 1; })

# GDS, PICTURE AND VIEWS OF THE ECO DATABASE
ECO_GDS_STAMP := $(ECO_LAYOUT_DIR)/gds/inputs.sha
ECO_ROUTE_IMAGE_STAMP := $(ECO_LAYOUT_DIR)/route_image/inputs.sha
ECO_VIEWS_STAMP := $(ECO_LAYOUT_DIR)/views/inputs.sha

ECO_IMAGE_STAMP := $(ECO_LAYOUT_DIR)/eco_image/inputs.sha
ECO_IMAGE_FILE := $(ECO_LAYOUT_DIR)/reports/eco_cells.png

eco_gds: $(ECO_GDS_STAMP)
eco_image: $(ECO_IMAGE_STAMP)
eco_route_image: $(ECO_ROUTE_IMAGE_STAMP)
views: $(ECO_VIEWS_STAMP) $(ECO_GDS_STAMP)

$(ECO_GDS_STAMP): $(ECO_LAYOUT_STAMP) FORCE
	$(call stage,$(ECO_LAYOUT_DIR)/final.def $(CELL_GDS) $(GDS_LEFS) $(PLATFORM_DIR)/KLayout/asap7.lyt,\
	    $(shell $(GDS_TOOL) -v 2>/dev/null) $(GDS_EMPTY),$(ECO_LAYOUT_DIR)/final.gds,$(call gds_merge,$(ECO_LAYOUT_DIR)))

$(ECO_ROUTE_IMAGE_STAMP): $(ECO_LAYOUT_STAMP) FORCE
	$(call stage,$(ECO_LAYOUT_DIR)/final.def flow/route_image.tcl,$(shell $(IMAGE_TOOL) -version 2>/dev/null) $(ROUTE_IMAGE_WIDTH),\
	    $(ECO_LAYOUT_DIR)/reports/routed.png,$(call route_picture,$(ECO_LAYOUT_DIR)))

# The added cells over the layout, whole and at the east end.
$(ECO_IMAGE_STAMP): $(ECO_LAYOUT_STAMP) FORCE
	$(call stage,$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/reports/eco_changes.txt flow/eco_image.tcl,\
	    $(shell $(IMAGE_TOOL) -version 2>/dev/null),$(ECO_IMAGE_FILE),\
	    rm -f $(ECO_IMAGE_FILE) && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	    IMAGE_DEF=$(abspath $(ECO_LAYOUT_DIR)/final.def) IMAGE_FILE=$(abspath $(ECO_IMAGE_FILE)) \
	    ECO_CHANGES=$(abspath $(ECO_LAYOUT_DIR)/reports/eco_changes.txt) timeout 300 $(IMAGE_TOOL) -gui -no_splash \
	    flow/eco_image.tcl > $(ECO_LAYOUT_DIR)/eco_image/eco_image.log 2>&1 && test -s $(ECO_IMAGE_FILE))

$(ECO_VIEWS_STAMP): $(ECO_LAYOUT_STAMP) FORCE
	$(call stage,$(ECO_LAYOUT_DIR)/final.odb $(VIEW_INPUTS) $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),$(PNR_VERSION),\
	    $(call view_files,$(ECO_LAYOUT_DIR)),$(call views,$(ECO_LAYOUT_DIR)))

# EQUIVALENCE OF THE ECO NETLIST
# The routed ECO netlist against the patched RTL in functional mode, as for the placed netlist.
ECO_NETLIST_DIR := $(ECO_DIR)/netlist
ECO_EQUIV_DIR := $(ECO_DIR)/equivalence
ECO_NETLIST_STAMP := $(ECO_NETLIST_DIR)/inputs.sha
ECO_EQUIV_STAMP := $(ECO_EQUIV_DIR)/inputs.sha

eco_equivalence: $(ECO_EQUIV_STAMP)
	@tail -1 $(ECO_EQUIV_DIR)/equivalence.log

$(ECO_NETLIST_STAMP): $(ECO_LAYOUT_STAMP) FORCE
	$(call stage,$(ECO_LAYOUT_DIR)/final.odb flow/netlist.tcl scripts/drop_output.py,$(PNR_VERSION),$(ECO_NETLIST_DIR)/$(TOP).v,\
	    rm -rf $(ECO_NETLIST_DIR)/stages && cp -r $(ECO_SYNTH_DIR)/stages $(ECO_NETLIST_DIR)/stages \
	    && env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_BUILD=$(ECO_LAYOUT_DIR) NETLIST_DB=$(ECO_LAYOUT_DIR)/final.odb \
	    NETLIST_OUT=$(ECO_NETLIST_DIR)/$(TOP)_scan.v $(PNR_RUN) flow/netlist.tcl > $(ECO_NETLIST_DIR)/netlist.log 2>&1 \
	    && python3 scripts/drop_output.py $(ECO_NETLIST_DIR)/$(TOP)_scan.v $(ECO_NETLIST_DIR)/$(TOP).v scan_out)

$(ECO_EQUIV_STAMP): $(ECO_NETLIST_STAMP) FORCE
	$(call stage,$(ECO_RTL_LIST) $(ECO_SRC)/rtl/*.v $(ECO_NETLIST_DIR)/$(TOP).v $(EQUIV_JOB) tools/tools.mk $(SLOW_LIBS),\
	    $(SYNTH_VERSION) $(EQUIV_VERSION) SKID_DEPTH=$(SKID_DEPTH),$(ECO_EQUIV_DIR)/report.json,\
	    rm -f $(ECO_EQUIV_DIR)/report.json && $(call reference,$(ECO_EQUIV_DIR),scan_out,$(ECO_RTL_LIST)) \
	    && $(call equivalence,$(ECO_DIR),equivalence,netlist,scan_en: 0) \
	    || { tail -5 $(ECO_EQUIV_DIR)/equivalence.log; exit 1; })

# THE WHOLE ECO
eco: $(ECO_GDS_STAMP) $(ECO_ROUTE_IMAGE_STAMP) $(ECO_IMAGE_STAMP) $(ECO_VIEWS_STAMP) $(ECO_EQUIV_STAMP)
	@cat $(ECO_LAYOUT_DIR)/reports/routed_summary.txt
