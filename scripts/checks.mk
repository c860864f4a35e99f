# PROJECT CHECKS
include tools/checks.mk

# The checks read what the flow has built, the placed layout until the routed one lands.
CHECKS_DIR ?= $(BUILD)/checks
CHECK_DB ?= $(LAYOUT_DIR)/5_place.odb
CHECK_DEF ?= $(LAYOUT_DIR)/5_place.def
CHECK_SPEF ?=
OUTLINE_SETTINGS ?= flow/settings.tcl

# Targets of the specification
SCAN_CHAINS := 16
SLVT_MAX_PCT := 28
OUTLINE_ASPECT := 1.25
INSERTION_MAX_PS := 350
SKEW_MAX_PS := 80

CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(CELL_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
    $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := $(foreach macro,$(MACROS),tb/macros/$(macro).v)

.PHONY: checks check_scan_shift check_four_state check_vt_share check_utilization check_clock_tree
checks: check_scan_shift check_four_state check_vt_share check_utilization check_clock_tree

# SCAN SHIFT
SCAN_CHECK_DIR = $(CHECKS_DIR)/scan_shift

check_scan_shift:
	@mkdir -p $(SCAN_CHECK_DIR)
	env NETLIST_DB=$(CHECK_DB) NETLIST_OUT=$(SCAN_CHECK_DIR)/layout.v \
	    $(PNR_RUN) -log $(SCAN_CHECK_DIR)/netlist.log flow/netlist.tcl > $(SCAN_CHECK_DIR)/netlist.out 2>&1
	python3 scripts/scan_chains.py --netlist $(SCAN_CHECK_DIR)/layout.v --chains $(SCAN_CHAINS) \
	    --plusargs $(SCAN_CHECK_DIR)/chains.f
	python3 scripts/sim_netlist.py --netlist $(SCAN_CHECK_DIR)/layout.v --out $(SCAN_CHECK_DIR)/simulation.v \
	    $(CELL_MODELS) $(MACRO_MODELS)
	$(call gate_simulate,$(SCAN_CHECK_DIR)/simulation.log,scan_shift_tb,scripts/scan_shift_tb.sv \
	    $(SCAN_CHECK_DIR)/simulation.v $(CELL_MODELS) $(MACRO_MODELS) -f $(SCAN_CHECK_DIR)/chains.f); \
	    status=$$?; sed -n '/^chain flops inversions/,$$p' $(SCAN_CHECK_DIR)/simulation.log; exit $$status
	grep -q '^SCAN SHIFT PASS' $(SCAN_CHECK_DIR)/simulation.log

# FOUR-STATE RESET
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state

check_four_state:
	@mkdir -p $(FOUR_STATE_DIR)
	python3 scripts/sim_netlist.py --netlist $(SYNTH_NETLIST) --out $(FOUR_STATE_DIR)/simulation.v \
	    $(CELL_MODELS) $(MACRO_MODELS)
	$(call gate_simulate,$(FOUR_STATE_DIR)/simulation.log,four_state_tb,scripts/four_state_tb.sv \
	    $(FOUR_STATE_DIR)/simulation.v $(CELL_MODELS) $(MACRO_MODELS)); \
	    status=$$?; grep -E '^(four-state|PASS|FAIL)|Error|ERROR' $(FOUR_STATE_DIR)/simulation.log; exit $$status
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/simulation.log

# THRESHOLD SHARE
check_vt_share:
	python3 scripts/vt_share.py --def $(CHECK_DEF) --macros $(MACROS) --max-slvt-pct $(SLVT_MAX_PCT)

# OUTLINE AND UTILIZATION
check_utilization:
	python3 scripts/utilization.py --def $(CHECK_DEF) --settings $(OUTLINE_SETTINGS) --aspect $(OUTLINE_ASPECT) \
	    $(filter %.lef,$(KIT_FILES))

# CLOCK TREE
CLOCK_CHECK_DIR = $(CHECKS_DIR)/clock_tree
CLOCK_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_BUILD=$(CLOCK_CHECK_DIR) FLOW_SDC=$(SDC) \
    CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) INSERTION_MAX_PS=$(INSERTION_MAX_PS) SKEW_MAX_PS=$(SKEW_MAX_PS)

# $(call clock_session,CORNER,MODE)
clock_session = $(CLOCK_ENV) CHECK_CORNER=$(1) MOLOKAI_MODE=$(2) $(PNR_RUN) -log $(CLOCK_CHECK_DIR)/$(1)_$(2).log \
    scripts/clock_tree.tcl > $(CLOCK_CHECK_DIR)/$(1)_$(2).out 2>&1; \
    status=$$?; grep -E '^(CLOCK|FAIL)|Error' $(CLOCK_CHECK_DIR)/$(1)_$(2).out; exit $$status

# A clock-path slew limit in the constraints is measured at both corners in both modes.
check_clock_tree:
	@mkdir -p $(CLOCK_CHECK_DIR)
	$(call clock_session,slow,func)
	@if grep -q -- '-clock_path' $(SDC); then \
	    ($(call clock_session,fast,func)) && ($(call clock_session,slow,shift)) && ($(call clock_session,fast,shift)); \
	fi
