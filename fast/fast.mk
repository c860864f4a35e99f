# 1.2 GHZ SPEED GRADE
# The released function (the frozen base with both late changes) laid out afresh at 833 ps in the frozen die
# and pin slot. The frozen sources, constraints and layout scripts stay as they are: the grade is a copy of the
# project under FAST_SRC with the late changes' patches and the grade's own patches applied, in the order
# listed, and is built by the project's own make in that copy, with its build folder at FAST_DIR.
FAST_DIR := $(BUILD)/fast
FAST_SRC := $(FAST_DIR)/src
FAST_COPY := Makefile rtl tb model constraints flow scripts tools eco
FAST_PATCHES ?= $(METAL_ECO_PATCHES) fast/sdc.patch fast/floorplan.patch fast/port_registers.patch
FAST_SOURCES_STAMP := $(FAST_SRC)/inputs.sha
FAST_INPUTS = $(shell find $(FAST_COPY) -type f | sort)

# $(call fast_make,TARGETS): the project's make in the copy, building under FAST_DIR.
fast_make = $(MAKE) --no-print-directory -C $(FAST_SRC) BUILD=.. THREADS=$(THREADS) $(1)

.PHONY: fast_sources fast_synth fast_place fast_report fast_image fast_floorplan fast_equivalence_placed fast_cts \
    fast_global_route fast_route fast_gds fast_route_image fast_views fast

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
# frozen-block views are asked for by their stage file.
fast: fast_sources
	$(call fast_make,gds route_image ../layout/views/inputs.sha)
