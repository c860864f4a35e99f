TOP := molokai
THREADS := 8
BUILD := build

# Empty keeps the RTL's own value; a sizing run names one (make synth SKID_DEPTH=6).
SKID_DEPTH ?=

RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(RTL_LIST))
SDC := constraints/molokai.sdc
SDC_HELPER := /opt/signoff/sdc.tcl

include tools/tools.mk

.PHONY: all synth equivalence equivalence_placed model_check ci signoff floorplan place clean FORCE
all: synth

# STAGES
# A stage's target is a file that holds the hash of its input files and settings, written only after a good run.
# The stage is redone when that hash differs or an output is missing, whatever the files' dates say.
# $(call stage,INPUT FILES,SETTINGS,OUTPUTS,COMMANDS)
define stage
@mkdir -p $(@D)
@sum=$$(sha256sum $(1)) || exit 1; \
sum=$$(printf '%s\n%s\n' "$$sum" '$(2)' | sha256sum | cut -c1-64); \
if [ "$$sum" = "$$(cat $@ 2>/dev/null)" ] && ls $(3) > /dev/null 2>&1; then \
    echo "$(@D): inputs unchanged"; \
else \
    rm -f $@ && echo "$(@D): running" && { $(4); } && echo "$$sum" > $@; \
fi
endef

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha

synth: $(SYNTH_STAMP)
	@cat $(SYNTH_DIR)/summary.txt

$(SYNTH_STAMP): FORCE
	$(call stage,$(RTL_LIST) $(RTL_FILES) $(SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_FILES),\
	    $(SYNTH_VERSION) SKID_DEPTH=$(SKID_DEPTH),$(SYNTH_NETLIST),\
	    rm -rf $(SYNTH_DIR)/stages && $(call synthesize,$(SYNTH_DIR)) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; })

# EQUIVALENCE
# The synthesized netlist against the RTL, for now.
EQUIV_DIR := $(BUILD)/equivalence

equivalence: $(EQUIV_DIR)/inputs.sha
	@tail -1 $(EQUIV_DIR)/equivalence.log

$(EQUIV_DIR)/inputs.sha: $(SYNTH_STAMP) FORCE
	$(call stage,$(RTL_LIST) $(RTL_FILES) $(SYNTH_NETLIST) $(EQUIV_JOB) tools/tools.mk $(SLOW_LIBS),\
	    $(SYNTH_VERSION) $(EQUIV_VERSION) SKID_DEPTH=$(SKID_DEPTH),$(EQUIV_DIR)/report.json,\
	    rm -f $(EQUIV_DIR)/report.json && $(call reference,$(EQUIV_DIR)) \
	    && $(call equivalence,$(BUILD),equivalence,synth) || { tail -5 $(EQUIV_DIR)/equivalence.log; exit 1; })

# LAYOUT
# flow/flow.mk holds the layout stages (floorplan, place and on). They start from SYNTH_NETLIST and SDC, run the
# router as $(PNR_RUN) SCRIPT, write under LAYOUT_DIR and use the stage macro above.
LAYOUT_DIR := $(BUILD)/layout

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
floorplan place:
	@echo "$@: flow/flow.mk is missing, so there is no layout stage yet" >&2; exit 1
endif

# EQUIVALENCE OF THE PLACED NETLIST
# The last netlist of the placement flow, with the scan chains stitched, against the RTL in functional mode:
# scan_en is held low and the scan outputs, which the RTL ties low, are taken off both designs.
PLACED_NETLIST_DIR := $(BUILD)/placed_netlist
EQUIV_PLACED_DIR := $(BUILD)/equivalence_placed

equivalence_placed: $(EQUIV_PLACED_DIR)/inputs.sha
	@tail -1 $(EQUIV_PLACED_DIR)/equivalence.log

$(PLACED_NETLIST_DIR)/inputs.sha: $(PLACE_STAMP) FORCE
	$(call stage,$(LAYOUT_DIR)/5_place.odb flow/netlist.tcl scripts/drop_output.py,$(PNR_VERSION),\
	    $(PLACED_NETLIST_DIR)/$(TOP).v,\
	    rm -rf $(PLACED_NETLIST_DIR)/stages && cp -r $(SYNTH_DIR)/stages $(PLACED_NETLIST_DIR)/stages \
	    && env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_BUILD=$(LAYOUT_DIR) NETLIST_DB=$(LAYOUT_DIR)/5_place.odb \
	    NETLIST_OUT=$(PLACED_NETLIST_DIR)/$(TOP)_scan.v $(PNR_RUN) flow/netlist.tcl > $(PLACED_NETLIST_DIR)/netlist.log 2>&1 \
	    && python3 scripts/drop_output.py $(PLACED_NETLIST_DIR)/$(TOP)_scan.v $(PLACED_NETLIST_DIR)/$(TOP).v scan_out)

$(EQUIV_PLACED_DIR)/inputs.sha: $(PLACED_NETLIST_DIR)/inputs.sha FORCE
	$(call stage,$(RTL_LIST) $(RTL_FILES) $(PLACED_NETLIST_DIR)/$(TOP).v $(EQUIV_JOB) tools/tools.mk $(SLOW_LIBS),\
	    $(SYNTH_VERSION) $(EQUIV_VERSION) SKID_DEPTH=$(SKID_DEPTH),$(EQUIV_PLACED_DIR)/report.json,\
	    rm -f $(EQUIV_PLACED_DIR)/report.json && $(call reference,$(EQUIV_PLACED_DIR),scan_out) \
	    && $(call equivalence,$(BUILD),equivalence_placed,placed_netlist,scan_en: 0) \
	    || { tail -5 $(EQUIV_PLACED_DIR)/equivalence.log; exit 1; })

# PROJECT CHECKS
include scripts/checks.mk

# LATE CHANGE
include eco/eco.mk

# 1.2 GHZ SPEED GRADE
# The grade is built in a copy of the project, which holds no fast/ folder of its own.
ifneq ($(wildcard fast/fast.mk),)
include fast/fast.mk
endif

# MODEL SELF-CHECK
MODEL_DIR := $(BUILD)/model

model_check:
	@mkdir -p $(MODEL_DIR)
	$(call simulate,model_check,model/molokai_model_pkg.sv tb/model_check.sv,$(MODEL_DIR)/model_check.log) \
	    || { tail -20 $(MODEL_DIR)/model_check.log; exit 1; }
	@grep -E "^[0-9]+ passed, [0-9]+ failed" $(MODEL_DIR)/model_check.log

# CONTINUOUS INTEGRATION
# The sign-off checks that need only the sources (coverage and mutants from RTL freeze on), then the flow
# through placement and its own checks; the 1.2 GHz grade's function checks, placement, placed equivalence and
# early sign-off run beside them, and its floorplan check at the end.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_ECO_CHECKS ?= lock,design,bench
CI_FAST_CHECKS ?= lock,design,bench

ci:
	CI_FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) CI_ECO_CHECKS=$(CI_ECO_CHECKS) CI_FAST_CHECKS=$(CI_FAST_CHECKS) scripts/ci.sh

# SIGN-OFF
# The frozen block, its two late changes and the 1.2 GHz grade from their sources to GDS and views, the
# sign-off command on all four and the project's own checks on the four layouts. Only SIGNOFF PASS on each
# with every own check passing signs that database off.
SIGNOFF_ARGS ?=

signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(LAYOUT_DIR)

FORCE:
