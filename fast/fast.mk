# 1.2 GHZ SPEED GRADE
# The released function (the frozen base with both late changes) laid out afresh at 833 ps in the frozen die
# and pin slot, and the ring bubble fix made on that layout as on the frozen one. The frozen sources, constraints
# and layout scripts stay as they are: the grade is a copy of the project under FAST_SRC with the late changes'
# patches and the grade's own patches applied, in the order listed, and is built by the project's own make in
# that copy, with its build folder at FAST_DIR. The copy's bubble stages apply the fix's patch to its sources.
FAST_DIR := $(BUILD)/fast
FAST_SRC := $(FAST_DIR)/src
FAST_COPY := Makefile rtl tb model constraints flow scripts tools eco
FAST_PATCHES ?= $(PUNT_PATCHES) $(NO_REPAIR_PATCHES) fast/sdc.patch fast/floorplan.patch fast/port_registers.patch
FAST_SOURCES_STAMP := $(FAST_SRC)/inputs.sha
FAST_INPUTS = $(shell find $(FAST_COPY) -type f | sort)

# $(call fast_make,TARGETS): the project's make in the copy, building under FAST_DIR.
fast_make = $(MAKE) --no-print-directory -C $(FAST_SRC) BUILD=.. THREADS=$(THREADS) $(1)

.PHONY: fast_sources fast_synth fast_place fast_report fast_image fast_floorplan fast_equivalence_placed fast_cts \
    fast_global_route fast_route fast_gds fast_route_image fast_views fast_bubble_sources fast_bubble fast

fast_sources: $(FAST_SOURCES_STAMP)

$(FAST_SOURCES_STAMP): FORCE
	$(call stage,$(FAST_INPUTS) $(FAST_PATCHES),$(FAST_SRC),$(FAST_SRC)/rtl/files.f,\
	    rm -rf $(addprefix $(FAST_SRC)/,$(FAST_COPY)) && mkdir -p $(FAST_SRC) && cp -r $(FAST_COPY) $(FAST_SRC)/ \
	    && for file in $(FAST_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(FAST_SRC) < $$file || exit 1; done)

fast_synth: fast_sources
	$(call fast_make,synth)

# Through placement, with the placed summary and picture, as CI takes it.
fast_place: fast_sources
	$(call fast_make,place_report layout_image)

fast_equivalence_placed: fast_sources
	$(call fast_make,equivalence_placed)

fast_cts: fast_sources
	$(call fast_make,cts)

fast_global_route: fast_sources
	$(call fast_make,global_route)

fast_route: fast_sources
	$(call fast_make,route)

# The copy's own views target also names the late changes' views, which the copy has no use for, so its
# frozen-block views are asked for by their stage file. The project's views include the grade's.
fast_bubble_sources: fast_sources
	$(call fast_make,bubble_sources)

fast_bubble: fast_sources
	$(call fast_make,bubble)

fast: fast_sources
	$(call fast_make,gds route_image ../layout/views/inputs.sha bubble)

views: fast

# OWN CHECKS ON THE GRADE
# The frozen block's own checks, run by the copy's make on the grade's layout (the placed one until the routed
# one lands), and the floorplan and scan check held to the frozen block's die, pins and macros in place of the
# starting utilization.
FAST_CHECK_DB ?= ../bubble/layout/final.odb
FAST_CHECK_DEF ?= ../bubble/layout/final.def
FAST_CHECK_NETLIST ?= $(FAST_DIR)/bubble/synth/$(TOP).v
FAST_FROZEN_DEF ?= $(BUBBLE_LAYOUT_DIR)/final.def
FAST_LIMITS := signoff/molokai_fast.limits.toml
FAST_CHECK_ARGS = CHECK_DB=$(FAST_CHECK_DB) CHECK_DEF=$(FAST_CHECK_DEF) CHECK_LIMITS=$(CURDIR)/$(FAST_LIMITS) \
    CHECK_NETLIST=$(CURDIR)/$(FAST_CHECK_NETLIST) SYNTH_NETLIST=$(CURDIR)/$(FAST_CHECK_NETLIST) \
    SRAM_GATE_LIST=../bubble/src/files.f
# The floorplan and scan check's command, without --def, from the project's root.
FAST_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --netlist $(FAST_CHECK_NETLIST) \
    --settings $(FAST_SRC)/flow/settings.tcl --limits $(FAST_LIMITS) --platform $(PLATFORM_DIR) \
    --frozen-def $(FAST_FROZEN_DEF)
FAST_PIN_FAULT_DIR = $(FAST_DIR)/checks/pin_fault
# The SRAM clock gate checks run the bench at the grade's core clock, as every bench run of the grade does.
FAST_BENCH_ARGS = SRAM_GATE_PLUSARGS=+period_ns=0.833

.PHONY: fast_check_floorplan fast_check_pin_fault fast_checks

fast_check_floorplan: fast_sources
	$(FAST_FLOORPLAN_CHECK) --def $(FAST_SRC)/$(FAST_CHECK_DEF)

# One pin moved by one track in a copy of the grade's DEF: the check must fail on that pin alone.
fast_check_pin_fault: fast_sources
	python3 scripts/pin_fault.py --def $(FAST_SRC)/$(FAST_CHECK_DEF) --out $(FAST_PIN_FAULT_DIR) --pin clk -- \
	    $(FAST_FLOORPLAN_CHECK)

# fast_check_NAME runs the copy's check_NAME on the grade's layout.
fast_check_%: fast_sources
	$(call fast_make,check_$* $(FAST_CHECK_ARGS) $(FAST_BENCH_ARGS))

fast_checks: fast_check_floorplan fast_check_pin_fault fast_check_scan_shift fast_check_scan_layout \
    fast_check_spares_fault fast_check_four_state fast_check_vt_share fast_check_utilization fast_check_clock_tree \
    fast_check_sram_gates fast_check_sram_gates_fault
