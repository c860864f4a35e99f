# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram7_256x32 fakeram_256x64 fakeram_256x128

# Slow corner, in the order that synthesis reads them.
CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SLOW_LIBS := $(CELL_LIBS) $(MACRO_LIBS)
KIT_FILES := $(SLOW_LIBS) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,OUT_DIR[,FILE_LIST[,CELLS]]): netlist OUT_DIR/$(TOP).v, stages for the equivalence check, reports,
# log. CELLS, where given, are the only logic cells that the netlist may use.
synthesize = env TOP=$(TOP) SYNTH_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
    MACROS="$(MACROS)" RTL_LIST=$(or $(2),$(RTL_LIST)) SKID_DEPTH=$(SKID_DEPTH) SDC=$(SDC) SYNTH_CELLS="$(3)" \
    $(SYNTH_TOOL) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)
EQUIV_JOB := tools/equivalence.yaml

# $(call reference,OUT_DIR[,PORTS[,FILE_LIST]]): the RTL as the golden design, OUT_DIR/ref.v with its boxes and
# findings; PORTS are outputs that the netlist lacks (the scan outputs, once chains are stitched).
reference = $(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(if $(SKID_DEPTH),-G SKID_DEPTH=$(SKID_DEPTH)) \
    $(addprefix --remove-port ,$(2)) \
    --threads $(THREADS) -o $(1)/ref.v --findings $(1)/findings.txt -f $(or $(3),$(RTL_LIST)) > $(1)/ref.log 2>&1

# $(call equivalence,WORK_DIR,CHECK_DIR,NETLIST_DIR): CHECK_DIR holds the reference and gets the job, its report
# and log. The checker refuses paths through a link and inputs in its own folder, so it runs in the real WORK_DIR
# with CHECK_DIR and NETLIST_DIR one folder below.
equivalence = sed -e 's|@TOP@|$(TOP)|g' -e 's|@CHECK_DIR@|$(2)|g' -e 's|@NETLIST_DIR@|$(3)|g' \
    -e 's|@CONSTANTS@|$(if $(4),{$(4)},{})|g' \
    -e 's|@THREADS@|$(THREADS)|g' -e "s|@LIBERTY@|$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)',))|" -e 's|,]|]|' \
    $(EQUIV_JOB) > $(1)/$(2)/job.yaml && \
    (cd $$(realpath $(1)) && $(EQUIV_TOOL) --config $(2)/job.yaml > $(2)/equivalence.log 2>&1)

# PLACE AND ROUTE
# The router takes OpenROAD's command line and Tcl: $(PNR_RUN) SCRIPT.tcl, with -log and -metrics as needed.
PNR_TOOL := laypnr
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null)
PNR_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
# Options of the router's own that the layout stages take where the router offers them.
PNR_HOOKS := tools/pnr_hooks.tcl

# SIMULATION
SIM_TOOL := poppy
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>/dev/null | head -1)

# $(call simulate,TOP,FILES,LOG): compile and run at once, four-state, on four threads; exits 1 on an error or a
# failed assertion.
simulate = $(SIM_TOOL) sim --threads 4 --top $(1) $(2) > $(3) 2>&1
