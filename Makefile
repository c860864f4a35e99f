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

.PHONY: all synth equivalence floorplan place clean FORCE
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

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(LAYOUT_DIR)

FORCE:
