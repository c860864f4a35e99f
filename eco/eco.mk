# RING BUBBLE FIX
# The frozen rtl/, tb/ and model/ stay as they are. Every database carries the ring bubble fix, an ECO on the frozen
# routed database, and the late changes go on top of it. Each change is a set of patches that make applies to a copy
# of the sources, in the order listed.
BUBBLE_DIR := $(BUILD)/bubble
BUBBLE_SRC := $(BUBBLE_DIR)/src
BUBBLE_PATCHES ?= eco/bubble_rtl.patch
BUBBLE_SOURCES_STAMP := $(BUBBLE_SRC)/inputs.sha
BUBBLE_RTL_LIST := $(BUBBLE_SRC)/files.f
FROZEN_SOURCES = $(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v model/*.sv)

# $(call patched_sources,SRC,PATCHES,FILE_LIST)
patched_sources = rm -rf $(1)/rtl $(1)/tb $(1)/model && mkdir -p $(1) && cp -r rtl tb model $(1)/ \
    && for file in $(2); do patch -s -p1 -d $(1) < $$file || exit 1; done \
    && sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^|$(1)/|' $(RTL_LIST) > $(3)

.PHONY: bubble_sources bubble_synth bubble_layout bubble_gds bubble_route_image bubble_equivalence bubble
bubble_sources: $(BUBBLE_SOURCES_STAMP)

$(BUBBLE_SOURCES_STAMP): FORCE
	$(call stage,$(FROZEN_SOURCES) $(BUBBLE_PATCHES),$(BUBBLE_SRC),$(BUBBLE_RTL_LIST),\
	    $(call patched_sources,$(BUBBLE_SRC),$(BUBBLE_PATCHES),$(BUBBLE_RTL_LIST)))

# SYNTHESIS OF THE MENDED RTL
# The same script and constraints as the frozen netlist, so that registers keep their names.
BUBBLE_SYNTH_DIR := $(BUBBLE_DIR)/synth
BUBBLE_SYNTH_NETLIST := $(BUBBLE_SYNTH_DIR)/$(TOP).v
BUBBLE_SYNTH_STAMP := $(BUBBLE_SYNTH_DIR)/inputs.sha

bubble_synth: $(BUBBLE_SYNTH_STAMP)
	@cat $(BUBBLE_SYNTH_DIR)/summary.txt

$(BUBBLE_SYNTH_STAMP): $(BUBBLE_SOURCES_STAMP) FORCE
	$(call stage,$(BUBBLE_RTL_LIST) $(BUBBLE_SRC)/rtl/*.v $(SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_FILES),\
	    $(SYNTH_VERSION) SKID_DEPTH=$(SKID_DEPTH),$(BUBBLE_SYNTH_NETLIST),\
	    rm -rf $(BUBBLE_SYNTH_DIR)/stages && $(call synthesize,$(BUBBLE_SYNTH_DIR),$(BUBBLE_RTL_LIST)) \
	    || { tail -20 $(BUBBLE_SYNTH_DIR)/synth.log; exit 1; })

# PATCH
# Against the frozen database's own netlist, so that leaves carry the layout's names. A cone stops at a frozen
# logic net of the same function, so that the fix reads the tables' existing read and issue logic instead of a copy.
BUBBLE_PATCH := $(BUBBLE_DIR)/patch.tcl
BUBBLE_PATCH_STAMP := $(BUBBLE_DIR)/patch/inputs.sha

$(BUBBLE_PATCH_STAMP): $(FINISH_STAMP) $(BUBBLE_SYNTH_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/final.v $(BUBBLE_SYNTH_NETLIST) scripts/eco_cones.py,,$(BUBBLE_PATCH),\
	    python3 scripts/eco_cones.py --frozen $(LAYOUT_DIR)/final.v --patched $(BUBBLE_SYNTH_NETLIST) --out $(BUBBLE_PATCH) \
	    --report $(BUBBLE_DIR)/patch/cones.txt --skip-port 'scan_out*' --spares spare_ --reuse --prefix bubble_ \
	    $(addprefix --lib ,$(SLOW_LIBS)) $(filter %.lef,$(KIT_FILES)) > $(BUBBLE_DIR)/patch/cones.log 2>&1 \
	    || { tail -5 $(BUBBLE_DIR)/patch/cones.log; exit 1; })

# ECO ON THE FROZEN ROUTED DATABASE
BUBBLE_LAYOUT_DIR := $(BUBBLE_DIR)/layout
BUBBLE_LAYOUT_STAMP := $(BUBBLE_LAYOUT_DIR)/eco/inputs.sha

bubble_layout: $(BUBBLE_LAYOUT_STAMP)
	@cat $(BUBBLE_LAYOUT_DIR)/reports/routed_summary.txt $(BUBBLE_LAYOUT_DIR)/reports/eco_changes.txt | cut -c1-200

$(BUBBLE_LAYOUT_STAMP): $(FINISH_STAMP) $(VIEWS_STAMP) $(BUBBLE_PATCH_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/views/$(TOP)_slow.spef $(LAYOUT_DIR)/views/$(TOP)_fast.spef \
	    $(BUBBLE_PATCH) flow/eco.tcl flow/routed_summary.tcl $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),\
	    $(PNR_VERSION) bubble_,$(BUBBLE_LAYOUT_DIR)/final.odb $(BUBBLE_LAYOUT_DIR)/final.def $(BUBBLE_LAYOUT_DIR)/final.v,\
	    mkdir -p $(BUBBLE_LAYOUT_DIR)/reports $(BUBBLE_LAYOUT_DIR)/eco && $(LAYOUT_ENV) FLOW_BUILD=$(BUBBLE_LAYOUT_DIR) \
	    ECO_START=$(LAYOUT_DIR)/final.odb ECO_PATCH=$(BUBBLE_PATCH) ECO_PREFIX=bubble_ ECO_SPEF_DIR=$(LAYOUT_DIR)/views \
	    TOP_NAME=$(TOP) $(PNR_RUN) -log $(BUBBLE_LAYOUT_DIR)/eco/eco.log flow/eco.tcl > $(BUBBLE_LAYOUT_DIR)/eco/eco.out 2>&1 \
	    || { tail -20 $(BUBBLE_LAYOUT_DIR)/eco/eco.out; exit 1; })

# GDS, PICTURE AND VIEWS OF THE MENDED DATABASE
BUBBLE_GDS_STAMP := $(BUBBLE_LAYOUT_DIR)/gds/inputs.sha
BUBBLE_ROUTE_IMAGE_STAMP := $(BUBBLE_LAYOUT_DIR)/route_image/inputs.sha
BUBBLE_VIEWS_STAMP := $(BUBBLE_LAYOUT_DIR)/views/inputs.sha

bubble_gds: $(BUBBLE_GDS_STAMP)
bubble_route_image: $(BUBBLE_ROUTE_IMAGE_STAMP)
views: $(BUBBLE_VIEWS_STAMP) $(BUBBLE_GDS_STAMP)

$(BUBBLE_GDS_STAMP): $(BUBBLE_LAYOUT_STAMP) FORCE
	$(call stage,$(BUBBLE_LAYOUT_DIR)/final.def $(CELL_GDS) $(GDS_LEFS) $(PLATFORM_DIR)/KLayout/asap7.lyt,\
	    $(shell $(GDS_TOOL) -v 2>/dev/null) $(GDS_EMPTY),$(BUBBLE_LAYOUT_DIR)/final.gds,$(call gds_merge,$(BUBBLE_LAYOUT_DIR)))

$(BUBBLE_ROUTE_IMAGE_STAMP): $(BUBBLE_LAYOUT_STAMP) FORCE
	$(call stage,$(BUBBLE_LAYOUT_DIR)/final.def flow/route_image.tcl,$(shell $(IMAGE_TOOL) -version 2>/dev/null) $(ROUTE_IMAGE_WIDTH),\
	    $(BUBBLE_LAYOUT_DIR)/reports/routed.png,$(call route_picture,$(BUBBLE_LAYOUT_DIR)))

$(BUBBLE_VIEWS_STAMP): $(BUBBLE_LAYOUT_STAMP) FORCE
	$(call stage,$(BUBBLE_LAYOUT_DIR)/final.odb $(VIEW_INPUTS) $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),$(PNR_VERSION),\
	    $(call view_files,$(BUBBLE_LAYOUT_DIR)),$(call views,$(BUBBLE_LAYOUT_DIR)))

# EQUIVALENCE OF THE MENDED NETLIST
# The routed netlist against the mended RTL in functional mode, as for the placed netlist.
BUBBLE_NETLIST_DIR := $(BUBBLE_DIR)/netlist
BUBBLE_EQUIV_DIR := $(BUBBLE_DIR)/equivalence
BUBBLE_NETLIST_STAMP := $(BUBBLE_NETLIST_DIR)/inputs.sha
BUBBLE_EQUIV_STAMP := $(BUBBLE_EQUIV_DIR)/inputs.sha

bubble_equivalence: $(BUBBLE_EQUIV_STAMP)
	@tail -1 $(BUBBLE_EQUIV_DIR)/equivalence.log

$(BUBBLE_NETLIST_STAMP): $(BUBBLE_LAYOUT_STAMP) $(BUBBLE_SYNTH_STAMP) FORCE
	$(call stage,$(BUBBLE_LAYOUT_DIR)/final.odb flow/netlist.tcl scripts/drop_output.py,$(PNR_VERSION),$(BUBBLE_NETLIST_DIR)/$(TOP).v,\
	    rm -rf $(BUBBLE_NETLIST_DIR)/stages && cp -r $(BUBBLE_SYNTH_DIR)/stages $(BUBBLE_NETLIST_DIR)/stages \
	    && env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_BUILD=$(BUBBLE_LAYOUT_DIR) NETLIST_DB=$(BUBBLE_LAYOUT_DIR)/final.odb \
	    NETLIST_OUT=$(BUBBLE_NETLIST_DIR)/$(TOP)_scan.v $(PNR_RUN) flow/netlist.tcl > $(BUBBLE_NETLIST_DIR)/netlist.log 2>&1 \
	    && python3 scripts/drop_output.py $(BUBBLE_NETLIST_DIR)/$(TOP)_scan.v $(BUBBLE_NETLIST_DIR)/$(TOP).v scan_out)

$(BUBBLE_EQUIV_STAMP): $(BUBBLE_NETLIST_STAMP) FORCE
	$(call stage,$(BUBBLE_RTL_LIST) $(BUBBLE_SRC)/rtl/*.v $(BUBBLE_NETLIST_DIR)/$(TOP).v $(EQUIV_JOB) tools/tools.mk $(SLOW_LIBS),\
	    $(SYNTH_VERSION) $(EQUIV_VERSION) SKID_DEPTH=$(SKID_DEPTH),$(BUBBLE_EQUIV_DIR)/report.json,\
	    rm -f $(BUBBLE_EQUIV_DIR)/report.json && $(call reference,$(BUBBLE_EQUIV_DIR),scan_out,$(BUBBLE_RTL_LIST)) \
	    && $(call equivalence,$(BUBBLE_DIR),equivalence,netlist,scan_en: 0) \
	    || { tail -5 $(BUBBLE_EQUIV_DIR)/equivalence.log; exit 1; })

# THE WHOLE FIX
bubble: $(BUBBLE_GDS_STAMP) $(BUBBLE_ROUTE_IMAGE_STAMP) $(BUBBLE_VIEWS_STAMP) $(BUBBLE_EQUIV_STAMP)
	@cat $(BUBBLE_LAYOUT_DIR)/reports/routed_summary.txt

# LATE CHANGE SOURCES
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
PUNT_PATCHES := eco/punt_rtl.patch eco/punt_model.patch eco/punt_tb.patch eco/punt_windows_tb.patch \
    eco/punt_resend_tb.patch
ECO_PATCHES ?= $(BUBBLE_PATCHES) $(PUNT_PATCHES)
ECO_SOURCES_STAMP := $(ECO_SRC)/inputs.sha
ECO_RTL_LIST := $(ECO_SRC)/files.f

.PHONY: eco_sources eco_synth eco_layout eco_gds eco_route_image eco_image eco_equivalence eco
eco_sources: $(ECO_SOURCES_STAMP)

$(ECO_SOURCES_STAMP): FORCE
	$(call stage,$(FROZEN_SOURCES) $(ECO_PATCHES),$(ECO_SRC),$(ECO_RTL_LIST),\
	    $(call patched_sources,$(ECO_SRC),$(ECO_PATCHES),$(ECO_RTL_LIST)))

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

$(ECO_PATCH_STAMP): $(BUBBLE_SYNTH_STAMP) $(ECO_SYNTH_STAMP) FORCE
	$(call stage,$(BUBBLE_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_cones.py,,$(ECO_PATCH),\
	    python3 scripts/eco_cones.py --frozen $(BUBBLE_SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) --out $(ECO_PATCH) \
	    --report $(ECO_DIR)/patch/cones.txt $(addprefix --lib ,$(SLOW_LIBS)) $(filter %.lef,$(KIT_FILES)) > $(ECO_DIR)/patch/cones.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/patch/cones.log; exit 1; })

# ECO ON THE MENDED ROUTED DATABASE
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_LAYOUT_STAMP := $(ECO_LAYOUT_DIR)/eco/inputs.sha

eco_layout: $(ECO_LAYOUT_STAMP)
	@cat $(ECO_LAYOUT_DIR)/reports/routed_summary.txt $(ECO_LAYOUT_DIR)/reports/eco_changes.txt | cut -c1-200

$(ECO_LAYOUT_STAMP): $(BUBBLE_LAYOUT_STAMP) $(BUBBLE_VIEWS_STAMP) $(ECO_PATCH_STAMP) FORCE
	$(call stage,$(BUBBLE_LAYOUT_DIR)/final.odb $(BUBBLE_LAYOUT_DIR)/views/$(TOP)_slow.spef $(BUBBLE_LAYOUT_DIR)/views/$(TOP)_fast.spef \
	    $(ECO_PATCH) flow/eco.tcl flow/routed_summary.tcl $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),\
	    $(PNR_VERSION),$(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v,\
	    mkdir -p $(ECO_LAYOUT_DIR)/reports && $(LAYOUT_ENV) FLOW_BUILD=$(ECO_LAYOUT_DIR) ECO_START=$(BUBBLE_LAYOUT_DIR)/final.odb \
	    ECO_PATCH=$(ECO_PATCH) ECO_SPEF_DIR=$(BUBBLE_LAYOUT_DIR)/views TOP_NAME=$(TOP) $(PNR_RUN) -log $(ECO_LAYOUT_DIR)/eco/eco.log flow/eco.tcl > $(ECO_LAYOUT_DIR)/eco/eco.out 2>&1 \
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

# SECOND LATE CHANGE SOURCES
# The no-repair mark goes on top of the punt change, in a copy of its own.
METAL_ECO_DIR := $(BUILD)/metal_eco
METAL_ECO_SRC := $(METAL_ECO_DIR)/src
NO_REPAIR_PATCHES := eco/no_repair_rtl.patch eco/no_repair_model.patch eco/no_repair_tb.patch \
    eco/no_repair_windows_tb.patch
METAL_ECO_PATCHES ?= $(ECO_PATCHES) $(NO_REPAIR_PATCHES)
METAL_ECO_SOURCES_STAMP := $(METAL_ECO_SRC)/inputs.sha
METAL_ECO_RTL_LIST := $(METAL_ECO_SRC)/files.f

.PHONY: metal_eco_sources
metal_eco_sources: $(METAL_ECO_SOURCES_STAMP)

$(METAL_ECO_SOURCES_STAMP): FORCE
	$(call stage,$(FROZEN_SOURCES) $(METAL_ECO_PATCHES),$(METAL_ECO_SRC),$(METAL_ECO_RTL_LIST),\
	    $(call patched_sources,$(METAL_ECO_SRC),$(METAL_ECO_PATCHES),$(METAL_ECO_RTL_LIST)))

# SYNTHESIS OF THE TWICE-PATCHED RTL
# The same script and constraints as the frozen netlist, as for the punt change. Sign-off proves the metal
# netlist equal to it, and its stages guide the equivalence check.
METAL_SYNTH_DIR := $(METAL_ECO_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v
METAL_SYNTH_STAMP := $(METAL_SYNTH_DIR)/inputs.sha

.PHONY: metal_synth metal_spare_synth metal_layout metal_gds metal_route_image metal_equivalence metal_eco
metal_synth: $(METAL_SYNTH_STAMP)
	@cat $(METAL_SYNTH_DIR)/summary.txt

$(METAL_SYNTH_STAMP): $(METAL_ECO_SOURCES_STAMP) FORCE
	$(call stage,$(METAL_ECO_RTL_LIST) $(METAL_ECO_SRC)/rtl/*.v $(SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_FILES),\
	    $(SYNTH_VERSION) SKID_DEPTH=$(SKID_DEPTH),$(METAL_SYNTH_NETLIST),\
	    rm -rf $(METAL_SYNTH_DIR)/stages && $(call synthesize,$(METAL_SYNTH_DIR),$(METAL_ECO_RTL_LIST)) \
	    || { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; })

# SYNTHESIS ONTO THE SPARES
# The twice-patched RTL again, mapped onto the spare cells' logic masters alone and the plain twin of the spare
# flop, for the patch. The delay cell is kept for hold.
SPARE_LOGIC := $(shell sed -n '/^set spare_mix {/,/^}/p' flow/settings.tcl \
    | awk 'NF == 3 && $$1 != "set" && $$1 != "flop" && $$1 != "delay" {print $$2}')
SPARE_FLOP_TWIN := DFFHQNx1_ASAP7_75t_L
METAL_SPARE_SYNTH_DIR := $(METAL_ECO_DIR)/spare_synth
METAL_SPARE_NETLIST := $(METAL_SPARE_SYNTH_DIR)/$(TOP).v
METAL_SPARE_SYNTH_STAMP := $(METAL_SPARE_SYNTH_DIR)/inputs.sha

metal_spare_synth: $(METAL_SPARE_SYNTH_STAMP)
	@cat $(METAL_SPARE_SYNTH_DIR)/summary.txt

$(METAL_SPARE_SYNTH_STAMP): $(METAL_ECO_SOURCES_STAMP) FORCE
	$(call stage,$(METAL_ECO_RTL_LIST) $(METAL_ECO_SRC)/rtl/*.v $(SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_FILES),\
	    $(SYNTH_VERSION) SKID_DEPTH=$(SKID_DEPTH) $(SPARE_LOGIC) $(SPARE_FLOP_TWIN),$(METAL_SPARE_NETLIST),\
	    rm -rf $(METAL_SPARE_SYNTH_DIR)/stages && $(call synthesize,$(METAL_SPARE_SYNTH_DIR),$(METAL_ECO_RTL_LIST),$(SPARE_LOGIC) $(SPARE_FLOP_TWIN)) \
	    || { tail -20 $(METAL_SPARE_SYNTH_DIR)/synth.log; exit 1; })

# PATCH
# Against the punt database's own netlist, so that the cones' leaves carry the layout's names. The scan outputs
# are left out, since the RTL ties them low, and so are the free spares.
METAL_PATCH := $(METAL_ECO_DIR)/patch.tcl
METAL_PATCH_STAMP := $(METAL_ECO_DIR)/patch/inputs.sha

$(METAL_PATCH_STAMP): $(ECO_LAYOUT_STAMP) $(METAL_SPARE_SYNTH_STAMP) FORCE
	$(call stage,$(ECO_LAYOUT_DIR)/final.v $(METAL_SPARE_NETLIST) scripts/eco_cones.py,,$(METAL_PATCH),\
	    python3 scripts/eco_cones.py --frozen $(ECO_LAYOUT_DIR)/final.v --patched $(METAL_SPARE_NETLIST) --out $(METAL_PATCH) \
	    --report $(METAL_ECO_DIR)/patch/cones.txt --skip-port 'scan_out*' --spares spare_ \
	    $(addprefix --lib ,$(SLOW_LIBS)) $(filter %.lef,$(KIT_FILES)) > $(METAL_ECO_DIR)/patch/cones.log 2>&1 \
	    || { tail -5 $(METAL_ECO_DIR)/patch/cones.log; exit 1; })

# METAL-ONLY CHANGE ON THE PUNT DATABASE
# The patch takes free spares and is routed, then the patch's ends that miss hold take spare pads on the routed
# extraction, a second pass checks them on the padded layout's extraction, and the summary times both corners.
METAL_LAYOUT_DIR := $(METAL_ECO_DIR)/layout
METAL_LAYOUT_STAMP := $(METAL_LAYOUT_DIR)/metal_eco/inputs.sha
METAL_ENV = $(LAYOUT_ENV) FLOW_BUILD=$(METAL_LAYOUT_DIR) ECO_START=$(ECO_LAYOUT_DIR)/final.odb ECO_PATCH=$(METAL_PATCH) \
    TOP_NAME=$(TOP)

# $(call metal_step,SCRIPT)
metal_step = $(METAL_ENV) $(PNR_RUN) -log $(METAL_LAYOUT_DIR)/metal_eco/$(1).log flow/$(1).tcl \
    > $(METAL_LAYOUT_DIR)/metal_eco/$(1).out 2>&1 || { tail -20 $(METAL_LAYOUT_DIR)/metal_eco/$(1).out; exit 1; }

# $(call metal_hold,IN,OUT,LAST): pads the patch's ends on IN's extraction and writes OUT; the last pass only
# checks, and stops if an end is still under the margin.
metal_hold = $(METAL_ENV) METAL_HOLD_IN=$(1) METAL_HOLD_OUT=$(2) METAL_HOLD_LAST=$(3) $(PNR_RUN) \
    -log $(METAL_LAYOUT_DIR)/metal_eco/metal_hold_$(2).log flow/metal_hold.tcl > $(METAL_LAYOUT_DIR)/metal_eco/metal_hold_$(2).out 2>&1 \
    || { tail -20 $(METAL_LAYOUT_DIR)/metal_eco/metal_hold_$(2).out; exit 1; }

metal_layout: $(METAL_LAYOUT_STAMP)
	@cat $(METAL_LAYOUT_DIR)/reports/routed_summary.txt $(METAL_LAYOUT_DIR)/reports/padded_hold.txt \
	    $(METAL_LAYOUT_DIR)/reports/final_hold.txt | cut -c1-200

$(METAL_LAYOUT_STAMP): $(ECO_LAYOUT_STAMP) $(METAL_PATCH_STAMP) FORCE
	$(call stage,$(ECO_LAYOUT_DIR)/final.odb $(METAL_PATCH) flow/metal_eco.tcl flow/metal_hold.tcl flow/metal_procs.tcl \
	    flow/summary.tcl flow/routed_summary.tcl $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),$(PNR_VERSION),\
	    $(METAL_LAYOUT_DIR)/final.odb $(METAL_LAYOUT_DIR)/final.def $(METAL_LAYOUT_DIR)/final.v,\
	    mkdir -p $(METAL_LAYOUT_DIR)/reports $(METAL_LAYOUT_DIR)/metal_eco && $(call metal_step,metal_eco) \
	    && $(call metal_hold,patch,padded,0) && $(call metal_hold,padded,final,1) && $(call metal_step,summary))

# GDS, PICTURE AND VIEWS OF THE METAL DATABASE
METAL_GDS_STAMP := $(METAL_LAYOUT_DIR)/gds/inputs.sha
METAL_ROUTE_IMAGE_STAMP := $(METAL_LAYOUT_DIR)/route_image/inputs.sha
METAL_VIEWS_STAMP := $(METAL_LAYOUT_DIR)/views/inputs.sha

metal_gds: $(METAL_GDS_STAMP)
metal_route_image: $(METAL_ROUTE_IMAGE_STAMP)
views: $(METAL_VIEWS_STAMP) $(METAL_GDS_STAMP)

$(METAL_GDS_STAMP): $(METAL_LAYOUT_STAMP) FORCE
	$(call stage,$(METAL_LAYOUT_DIR)/final.def $(CELL_GDS) $(GDS_LEFS) $(PLATFORM_DIR)/KLayout/asap7.lyt,\
	    $(shell $(GDS_TOOL) -v 2>/dev/null) $(GDS_EMPTY),$(METAL_LAYOUT_DIR)/final.gds,$(call gds_merge,$(METAL_LAYOUT_DIR)))

$(METAL_ROUTE_IMAGE_STAMP): $(METAL_LAYOUT_STAMP) FORCE
	$(call stage,$(METAL_LAYOUT_DIR)/final.def flow/route_image.tcl,$(shell $(IMAGE_TOOL) -version 2>/dev/null) $(ROUTE_IMAGE_WIDTH),\
	    $(METAL_LAYOUT_DIR)/reports/routed.png,$(call route_picture,$(METAL_LAYOUT_DIR)))

$(METAL_VIEWS_STAMP): $(METAL_LAYOUT_STAMP) FORCE
	$(call stage,$(METAL_LAYOUT_DIR)/final.odb $(VIEW_INPUTS) $(LAYOUT_SETTINGS) $(SDC) $(SDC_HELPER),$(PNR_VERSION),\
	    $(call view_files,$(METAL_LAYOUT_DIR)),$(call views,$(METAL_LAYOUT_DIR)))

# EQUIVALENCE OF THE METAL NETLIST
# The routed netlist against the twice-patched RTL in functional mode, with the plain synthesis's stages as
# the checker's hints; those of the synthesis onto the spares match nothing in the layout. The checker pairs
# registers by name first, so in its copy each used spare flop takes the name of the register that it holds,
# from the metal stage's record.
METAL_NETLIST_DIR := $(METAL_ECO_DIR)/netlist
METAL_EQUIV_DIR := $(METAL_ECO_DIR)/equivalence
METAL_NETLIST_STAMP := $(METAL_NETLIST_DIR)/inputs.sha
METAL_EQUIV_STAMP := $(METAL_EQUIV_DIR)/inputs.sha

metal_equivalence: $(METAL_EQUIV_STAMP)
	@tail -1 $(METAL_EQUIV_DIR)/equivalence.log

$(METAL_NETLIST_STAMP): $(METAL_LAYOUT_STAMP) $(METAL_SYNTH_STAMP) FORCE
	$(call stage,$(METAL_LAYOUT_DIR)/final.odb $(METAL_LAYOUT_DIR)/reports/metal_patch.txt $(METAL_SYNTH_NETLIST) flow/netlist.tcl \
	    scripts/drop_output.py scripts/spare_names.py,$(PNR_VERSION),$(METAL_NETLIST_DIR)/$(TOP).v,\
	    rm -rf $(METAL_NETLIST_DIR)/stages && cp -r $(METAL_SYNTH_DIR)/stages $(METAL_NETLIST_DIR)/stages \
	    && env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_BUILD=$(METAL_LAYOUT_DIR) NETLIST_DB=$(METAL_LAYOUT_DIR)/final.odb \
	    NETLIST_OUT=$(METAL_NETLIST_DIR)/$(TOP)_scan.v $(PNR_RUN) flow/netlist.tcl > $(METAL_NETLIST_DIR)/netlist.log 2>&1 \
	    && python3 scripts/drop_output.py $(METAL_NETLIST_DIR)/$(TOP)_scan.v $(METAL_NETLIST_DIR)/$(TOP)_ports.v scan_out \
	    && python3 scripts/spare_names.py $(METAL_NETLIST_DIR)/$(TOP)_ports.v $(METAL_NETLIST_DIR)/$(TOP).v \
	    $(METAL_LAYOUT_DIR)/reports/metal_patch.txt)

$(METAL_EQUIV_STAMP): $(METAL_NETLIST_STAMP) FORCE
	$(call stage,$(METAL_ECO_RTL_LIST) $(METAL_ECO_SRC)/rtl/*.v $(METAL_NETLIST_DIR)/$(TOP).v $(EQUIV_JOB) tools/tools.mk $(SLOW_LIBS),\
	    $(SYNTH_VERSION) $(EQUIV_VERSION) SKID_DEPTH=$(SKID_DEPTH),$(METAL_EQUIV_DIR)/report.json,\
	    rm -f $(METAL_EQUIV_DIR)/report.json && $(call reference,$(METAL_EQUIV_DIR),scan_out,$(METAL_ECO_RTL_LIST)) \
	    && $(call equivalence,$(METAL_ECO_DIR),equivalence,netlist,scan_en: 0) \
	    || { tail -5 $(METAL_EQUIV_DIR)/equivalence.log; exit 1; })

# THE WHOLE METAL CHANGE
metal_eco: $(METAL_GDS_STAMP) $(METAL_ROUTE_IMAGE_STAMP) $(METAL_VIEWS_STAMP) $(METAL_EQUIV_STAMP)
	@cat $(METAL_LAYOUT_DIR)/reports/routed_summary.txt

# THE BENCH AT A THIRD CLOCK RATIO
# Every run that the metal database's configuration lists, on its bench and RTL, with the core clock at 0.9 ns
# against the 5 ns ring clock: a ratio of 5.56 to 1, neither the frozen block's nor the 1.2 GHz grade's, so that
# the bench's waits for ring traffic are seen to hold at a ratio that no release is built for. Each run must end
# in BENCH PASS at that period; a run that crashes or prints no verdict fails. BENCH_RATIO_BENCH (frozen, eco or
# metal), BENCH_RATIO_PERIOD and BENCH_RATIO_SEED run another bench, ratio or seed the same way.
BENCH_RATIO_BENCH ?= metal
BENCH_RATIO_PERIOD ?= 0.9
BENCH_RATIO_RING ?= 5.0
BENCH_RATIO_SEED ?= 1
BENCH_RATIO_DIR ?= $(BUILD)/bench_ratio
bench_ratio_src_frozen := .
bench_ratio_src_eco = $(ECO_SRC)
bench_ratio_src_metal = $(METAL_ECO_SRC)
bench_ratio_config_frozen := design.json
bench_ratio_config_eco := eco/design.json
bench_ratio_config_metal := eco/metal_design.json
bench_ratio_rtl_frozen = $(shell cat $(BUBBLE_RTL_LIST))
bench_ratio_rtl_eco = $(shell cat $(ECO_RTL_LIST))
bench_ratio_rtl_metal = $(shell cat $(METAL_ECO_RTL_LIST))
BENCH_RATIO_CONFIG = $(bench_ratio_config_$(BENCH_RATIO_BENCH))
BENCH_RATIO_RUNS = $(shell python3 -c "import json, sys; \
    print(' '.join(a[6:] for a in json.load(open('$(BENCH_RATIO_CONFIG)'))['bench']['plusargs'] if a.startswith('+test=')))")
BENCH_RATIO_FILES = $(addprefix $(bench_ratio_src_$(BENCH_RATIO_BENCH))/,model/molokai_model_pkg.sv tb/molokai_tb_pkg.sv \
    tb/molokai_tb.sv) $(bench_ratio_rtl_$(BENCH_RATIO_BENCH)) $(MACRO_MODELS) tb/macros/icg_cell.v

.PHONY: bench_ratio
bench_ratio: bubble_sources eco_sources metal_eco_sources
	rm -rf $(BENCH_RATIO_DIR) && mkdir -p $(BENCH_RATIO_DIR)
	@test -n "$(BENCH_RATIO_CONFIG)" || { echo "BENCH_RATIO_BENCH is frozen, eco or metal"; exit 1; }
	@test -n "$(strip $(BENCH_RATIO_RUNS))" || { echo "no bench runs listed in $(BENCH_RATIO_CONFIG)"; exit 1; }
	@failed=0; period=$$(printf '%.3f' $(BENCH_RATIO_PERIOD)); for run in $(BENCH_RATIO_RUNS); do \
	    log=$(BENCH_RATIO_DIR)/$$run.log; \
	    $(call simulate,molokai_tb,$(BENCH_RATIO_FILES) +test=$$run +period_ns=$(BENCH_RATIO_PERIOD) \
	        +ring_period_ns=$(BENCH_RATIO_RING) +seed=$(BENCH_RATIO_SEED),$$log); \
	    what="$(BENCH_RATIO_BENCH) bench at $(BENCH_RATIO_PERIOD) ns against $(BENCH_RATIO_RING) ns, seed $(BENCH_RATIO_SEED), test=$$run"; \
	    if grep -q "^RUN $$run seed $(BENCH_RATIO_SEED) period $$period ns$$" $$log && grep -q '^BENCH PASS' $$log; then \
	        echo "$$what: pass ($$(grep -m1 '^SUMMARY' $$log))"; \
	    else \
	        echo "$$what: FAIL"; grep -m5 -E '^(ERROR|SUMMARY)' $$log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "bench at $(BENCH_RATIO_PERIOD) ns: $$failed of $(words $(BENCH_RATIO_RUNS)) runs failed"; test $$failed -eq 0

# PORT TRACES OF THE BENCH
# The same runs as bench_ratio, each with every port of the design dumped, and one digest of the dump's value
# changes (its header left out) per run: equal digests from two checkouts mean that the runs drove and saw the
# same values at the same times. The dumps are removed once digested.
.PHONY: bench_trace
bench_trace: bubble_sources eco_sources metal_eco_sources
	rm -rf $(BENCH_RATIO_DIR) && mkdir -p $(BENCH_RATIO_DIR)
	@test -n "$(strip $(BENCH_RATIO_RUNS))" || { echo "no bench runs listed in $(BENCH_RATIO_CONFIG)"; exit 1; }
	@failed=0; for run in $(BENCH_RATIO_RUNS); do \
	    log=$(BENCH_RATIO_DIR)/$$run.log; dump=$(BENCH_RATIO_DIR)/$$run.vcd; \
	    $(call simulate,port_trace_tb,scripts/port_trace_tb.sv $(BENCH_RATIO_FILES) +test=$$run \
	        +period_ns=$(BENCH_RATIO_PERIOD) +ring_period_ns=$(BENCH_RATIO_RING) +seed=$(BENCH_RATIO_SEED) \
	        +port_trace=$$dump,$$log); \
	    if grep -q '^BENCH PASS' $$log && grep -q 'enddefinitions' $$dump; then \
	        echo "$(BENCH_RATIO_BENCH) bench at $(BENCH_RATIO_PERIOD) ns, seed $(BENCH_RATIO_SEED), test=$$run: ports $$(sed '1,/enddefinitions/d' $$dump | sha256sum | cut -c1-16)"; \
	    else \
	        echo "$(BENCH_RATIO_BENCH) bench at $(BENCH_RATIO_PERIOD) ns, test=$$run: FAIL (no verdict or no dump)"; failed=$$((failed + 1)); \
	    fi; \
	    rm -f $$dump; \
	done; test $$failed -eq 0
