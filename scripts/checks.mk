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

.PHONY: checks check_scan_shift check_four_state check_vt_share check_utilization check_clock_tree hold_cells
checks: check_scan_shift check_scan_layout check_spares_fault check_four_state check_vt_share check_utilization \
    check_clock_tree check_sram_gates check_sram_gates_fault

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

# FLOORPLAN AND SCAN ON THE ROUTED LAYOUT
# The placed layout's floorplan and scan check, run on the routed DEF, where the chains have been laid again
# along the clock tree.
CHECK_NETLIST ?= $(SYNTH_NETLIST)
CHECK_LIMITS ?= signoff/$(TOP).limits.toml
CHAIN_SPREAD ?= 1

.PHONY: check_scan_layout
check_scan_layout:
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) --settings flow/settings.tcl \
	    --limits $(CHECK_LIMITS) --platform $(PLATFORM_DIR) --max-chain-spread $(CHAIN_SPREAD)

# SPARE CELL FAULT
# One input of a free spare is cut from its tie net in a copy of the DEF. The floorplan and scan check must fail
# on the copy, naming that spare and pin, and pass the DEF as it is.
SPARE_FAULT_DIR = $(CHECKS_DIR)/spare_fault

.PHONY: check_spares_fault
check_spares_fault:
	python3 scripts/spare_fault.py --def $(CHECK_DEF) --out $(SPARE_FAULT_DIR) --platform $(PLATFORM_DIR) -- \
	    python3 scripts/check_floorplan.py --netlist $(CHECK_NETLIST) --settings flow/settings.tcl \
	    --limits $(CHECK_LIMITS) --platform $(PLATFORM_DIR) --max-chain-spread $(CHAIN_SPREAD)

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

# SRAM CLOCK GATES
# Checks bound into every SRAM wrapper, table and capture register, on the RTL with the testbench's workload and
# stall runs and an idle run with a scan shift in the middle. The stall run writes and reads its repair lists in
# epoch 1 alone and reads no list over the ring, so epoch 0 and the repair table's ring capture stay idle in it.
SRAM_GATE_DIR = $(CHECKS_DIR)/sram_gates
SRAM_GATE_BENCH := model/molokai_model_pkg.sv tb/molokai_tb_pkg.sv tb/molokai_tb.sv
SRAM_GATE_MODELS := $(MACRO_MODELS) tb/macros/icg_cell.v
SRAM_GATE_STALL_IDLE := u_repair.u_repair_epoch0,u_repair.ring_rdata_hold
# Plusargs added to every run, such as the bench's core clock period for a faster grade.
SRAM_GATE_PLUSARGS ?=
# The RTL that the checks run on, the mended one where a database carries the ring bubble fix.
SRAM_GATE_LIST ?= $(RTL_LIST)
SRAM_GATE_RTL = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(SRAM_GATE_LIST))

# $(call sram_gate_run,LOG,TOP,FILES)
sram_gate_run = $(call simulate,$(2),scripts/sram_gate_checks.sv $(3),$(1)); status=$$?; \
    grep -E '^(BENCH|SHIFT|SRAM)|(gated macro clock|macro accesses|capture)[^:]*: ' $(1) | head -40; exit $$status

.PHONY: check_sram_gates check_sram_gates_fault
check_sram_gates:
	@mkdir -p $(SRAM_GATE_DIR)
	$(call sram_gate_run,$(SRAM_GATE_DIR)/workload.log,molokai_tb,$(SRAM_GATE_BENCH) $(SRAM_GATE_RTL) \
	    $(SRAM_GATE_MODELS) +test=workload $(SRAM_GATE_PLUSARGS))
	grep -q '^BENCH PASS' $(SRAM_GATE_DIR)/workload.log && grep -q '^SRAM GATES PASS' $(SRAM_GATE_DIR)/workload.log
	$(call sram_gate_run,$(SRAM_GATE_DIR)/stalls.log,molokai_tb,$(SRAM_GATE_BENCH) $(SRAM_GATE_RTL) \
	    $(SRAM_GATE_MODELS) +test=stalls +sram_gate_idle=$(SRAM_GATE_STALL_IDLE) $(SRAM_GATE_PLUSARGS))
	grep -q '^BENCH PASS' $(SRAM_GATE_DIR)/stalls.log && grep -q '^SRAM GATES PASS' $(SRAM_GATE_DIR)/stalls.log
	$(call sram_gate_run,$(SRAM_GATE_DIR)/shift.log,sram_gate_shift_tb,scripts/sram_gate_shift_tb.sv $(SRAM_GATE_RTL) \
	    $(SRAM_GATE_MODELS) +test=shift +sram_gate_shift $(SRAM_GATE_PLUSARGS))
	grep -q '^SRAM GATES PASS' $(SRAM_GATE_DIR)/shift.log

# SRAM CLOCK GATE FAULT
# The protection banks' gate enable is tied high in a copy of the RTL. The gate checks must fail on the copy,
# naming those wrappers and no other.
SRAM_GATE_FAULT_DIR = $(CHECKS_DIR)/sram_gate_fault
SRAM_GATE_FAULT_WRAPPERS := u_protection.u_prot_bank

check_sram_gates_fault:
	rm -rf $(SRAM_GATE_FAULT_DIR) && mkdir -p $(SRAM_GATE_FAULT_DIR)
	cp -r rtl $(SRAM_GATE_FAULT_DIR)/rtl
	patch -s -p1 -d $(SRAM_GATE_FAULT_DIR) < scripts/sram_gate_fault.patch
	! ($(call sram_gate_run,$(SRAM_GATE_FAULT_DIR)/workload.log,molokai_tb,$(SRAM_GATE_BENCH) \
	    $(addprefix $(SRAM_GATE_FAULT_DIR)/,$(RTL_FILES)) $(SRAM_GATE_MODELS) +test=workload $(SRAM_GATE_PLUSARGS)))
	grep -q '^SRAM GATES FAIL' $(SRAM_GATE_FAULT_DIR)/workload.log
	grep -o 'gated macro clock of [^:]*' $(SRAM_GATE_FAULT_DIR)/workload.log | sed 's/.* of //' | sort -u \
	    > $(SRAM_GATE_FAULT_DIR)/wrappers.txt
	@sed 's/^/failing wrapper /' $(SRAM_GATE_FAULT_DIR)/wrappers.txt
	test -s $(SRAM_GATE_FAULT_DIR)/wrappers.txt
	! grep -v -F '.$(SRAM_GATE_FAULT_WRAPPERS)[' $(SRAM_GATE_FAULT_DIR)/wrappers.txt

# THRESHOLD SHARE
check_vt_share:
	python3 scripts/vt_share.py --def $(CHECK_DEF) --macros $(MACROS) --max-slvt-pct $(SLVT_MAX_PCT) \
	    --platform $(PLATFORM_DIR)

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

# SCAN ENABLE ARRIVALS
# A report, not a check: sign-off times the SE pins in shift mode. It gives the latest arrival at the scan
# flops and at the clock gates for the records.
SCAN_ENABLE_DIR = $(CHECKS_DIR)/scan_enable
SCAN_ENABLE_SPEF = $(LAYOUT_DIR)/views/$(TOP)_$(1).spef
SCAN_ENABLE_DB ?= $(LAYOUT_DIR)/final.odb

# $(call scan_enable_session,CORNER)
scan_enable_session = env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_BUILD=$(SCAN_ENABLE_DIR) FLOW_SDC=$(SDC) \
    MOLOKAI_MODE=shift CHECK_CORNER=$(1) CHECK_DB=$(SCAN_ENABLE_DB) CHECK_SPEF=$(call SCAN_ENABLE_SPEF,$(1)) \
    CHECK_OUT=$(SCAN_ENABLE_DIR) $(PNR_RUN) -log $(SCAN_ENABLE_DIR)/$(1).log scripts/scan_enable.tcl \
    > $(SCAN_ENABLE_DIR)/$(1).out 2>&1; status=$$?; grep -E '^SCAN ENABLE|Error' $(SCAN_ENABLE_DIR)/$(1).out; exit $$status

.PHONY: scan_enable_report
scan_enable_report:
	@mkdir -p $(SCAN_ENABLE_DIR)
	$(call scan_enable_session,slow)
	$(call scan_enable_session,fast)

# SRAM PATHS
# A report, not a check: the worst read path, and the worst setup and hold into the macros, on sign-off's own
# extraction of the layout.
SRAM_DIR = $(CHECKS_DIR)/sram_paths
SRAM_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics

# $(call sram_session,CORNER,SPEF_CORNER)
sram_session = env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_BUILD=$(SRAM_DIR) FLOW_SDC=$(SDC) MOLOKAI_MODE=func \
    CHECK_CORNER=$(1) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(SRAM_SPEF_DIR)/$(2).spef SRAM_DIR=$(SRAM_DIR) \
    $(PNR_RUN) -log $(SRAM_DIR)/$(1).log scripts/sram_paths.tcl > $(SRAM_DIR)/$(1).out 2>&1; \
    status=$$?; grep -E '^SRAM|Error' $(SRAM_DIR)/$(1).out; exit $$status

.PHONY: sram_paths
sram_paths:
	@mkdir -p $(SRAM_DIR)
	$(call sram_session,slow,SS)
	$(call sram_session,fast,FF)

# HOLD CELLS BY ENDPOINT
# A measurement, not a check: the routed layout at the fast corner in functional mode, with its own SPEF.
HOLD_CELLS_DIR = $(CHECKS_DIR)/hold_cells
HOLD_CELLS_DB ?= $(LAYOUT_DIR)/final.odb
HOLD_CELLS_SPEF ?= $(LAYOUT_DIR)/views/$(TOP)_fast.spef

hold_cells:
	@mkdir -p $(HOLD_CELLS_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_BUILD=$(HOLD_CELLS_DIR) FLOW_SDC=$(SDC) MOLOKAI_MODE=func \
	    CHECK_DB=$(HOLD_CELLS_DB) CHECK_SPEF=$(HOLD_CELLS_SPEF) HOLD_DIR=$(HOLD_CELLS_DIR) \
	    $(PNR_RUN) -log $(HOLD_CELLS_DIR)/hold_cells.log scripts/hold_cells.tcl > $(HOLD_CELLS_DIR)/hold_cells.out 2>&1; \
	    status=$$?; grep -E 'Error' $(HOLD_CELLS_DIR)/hold_cells.out; exit $$status
	@cat $(HOLD_CELLS_DIR)/summary.txt

# HOLD MARGIN
# A measurement, not a check: the change in hold slack at the fast corner in functional mode from the estimates
# that hold repair works with to the routed extraction that sign-off times. One session times the final layout
# with the clock tree stage's placement estimate and with the extraction, another the global route database
# with its own routes.
HOLD_MARGIN_DIR ?= $(CHECKS_DIR)/hold_margin
HOLD_MARGIN_DB ?= $(LAYOUT_DIR)/final.odb
HOLD_MARGIN_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/FF.spef
HOLD_MARGIN_GLOBAL_DB ?= $(LAYOUT_DIR)/7_global_route.odb

# $(call hold_margin_session,STAGE,DATABASE)
hold_margin_session = env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_BUILD=$(HOLD_MARGIN_DIR) FLOW_SDC=$(SDC) \
    MOLOKAI_MODE=func HOLD_MARGIN_STAGE=$(1) HOLD_MARGIN_DB=$(2) HOLD_MARGIN_SPEF=$(HOLD_MARGIN_SPEF) \
    HOLD_MARGIN_DIR=$(HOLD_MARGIN_DIR) $(PNR_RUN) -log $(HOLD_MARGIN_DIR)/$(1).log scripts/hold_margin.tcl \
    > $(HOLD_MARGIN_DIR)/$(1).out 2>&1; status=$$?; grep -E '^HOLD MARGIN|Error' $(HOLD_MARGIN_DIR)/$(1).out; exit $$status

.PHONY: hold_margin
hold_margin:
	@mkdir -p $(HOLD_MARGIN_DIR)
	rm -f $(HOLD_MARGIN_DIR)/endpoints.txt $(HOLD_MARGIN_DIR)/global_route.txt $(HOLD_MARGIN_DIR)/summary.txt
	$(call hold_margin_session,route,$(HOLD_MARGIN_DB))
	$(call hold_margin_session,global_route,$(HOLD_MARGIN_GLOBAL_DB))
	python3 scripts/hold_margin.py --table $(HOLD_MARGIN_DIR)/endpoints.txt \
	    --global-table $(HOLD_MARGIN_DIR)/global_route.txt --summary $(HOLD_MARGIN_DIR)/summary.txt
