# =============================================================================
# tools.mk : commands of synthesis, layout and equivalence tools
# =============================================================================

GATESYN  := gatesyn
LAYPNR   := /usr/local/bin/laypnr
EQCHECK  := eqcheck
OPENROAD := openroad

THREADS  := 8

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
              $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
              $(PLATFORM_DIR)/lef/$(SRAM).lef

SYNTH_ENV = SYNTH_TOP=$(TOP) \
            SYNTH_DIR=$(SYNTH_DIR) \
            SYNTH_FILES="$(RTL_FILES)" \
            SYNTH_DEFINES="$(RTL_DEFINES)" \
            SYNTH_LIBS="$(SYNTH_LIBS)" \
            SYNTH_LEFS="$(SYNTH_LEFS)" \
            SYNTH_SDC=$(FUNC_SDC) \
            SYNTH_THREADS=$(THREADS)

SYNTH_RUN       = $(SYNTH_ENV) $(GATESYN) tools/synth.tcl
SYNTH_UNITS_RUN = $(SYNTH_ENV) SYNTH_UNITS="$(UNITS)" $(GATESYN) tools/synth.tcl

# $(call SYNTH_SDC_RUN,DIR,SDC) synthesizes into DIR from other constraints
SYNTH_SDC_RUN   = $(SYNTH_ENV) SYNTH_DIR=$(1) SYNTH_SDC=$(2) $(GATESYN) tools/synth.tcl

# $(call SYNTH_FILES_RUN,DIR,FILES) synthesizes into DIR from other RTL files
SYNTH_FILES_RUN = $(SYNTH_ENV) SYNTH_DIR=$(1) SYNTH_FILES="$(2)" $(GATESYN) tools/synth.tcl

# A constraint that synthesis cannot run is only a warning, and the netlist
# is then built without it. On the flat netlist that fails the run; the run
# with the units kept drops the crossing bounds by design.
SYNTH_LOG_CHECK = tools/check_synth_log.sh $(1)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Settings that the layout database keeps, made once at the floorplan
FLOW_TOOL_HOOKS := tools/layout_parts.tcl

# Repair of the routed layout on extracted wires, after detailed routing
ROUTE_TOOL_HOOKS := tools/route_repair.tcl

# The flow's own synthesis is skipped: its netlist and SDC are marked old, so
# make takes them as given (see the results rule in the Makefile).
# The clock latencies that clock_prepare.tcl sets on registers are built as
# skew and then taken off
CTS_TOOL_ARGS := -latency_as_skew

FLOW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           BLOCK=$(BLOCK) BLOCK_BUILD=$(CURDIR)/$(BUILD) \
           CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
           WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
           OPENROAD_EXE=$(LAYPNR) \
           NUM_CORES=$(THREADS) \
           PRE_FLOORPLAN_TCL=$(CURDIR)/$(FLOW_TOOL_HOOKS) \
           POST_DETAIL_ROUTE_TCL=$(CURDIR)/$(ROUTE_TOOL_HOOKS) \
           -o $(FLOW_RESULTS)/1_2_yosys.v \
           -o $(FLOW_RESULTS)/1_2_yosys.sdc

PNR_RUN     = $(LAYPNR) -threads $(THREADS) -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

REFERENCE_RUN = $(GATESYN) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
                $(addprefix -D ,$(RTL_DEFINES)) \
                --remove-port scan_out --threads $(THREADS)
EQUIV_RUN   = $(EQCHECK)

# $(call EQUIV_JUDGE,NAME,WHAT) runs the job of the current folder and prints
# NAME: PASS or NAME: FAIL
EQUIV_JUDGE = $(CURDIR)/tools/equiv_judge.sh $(1) "$(2)"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

POPPY         := poppy
CHECK_THREADS := 4

# $(call SIMULATE,TOP) runs a testbench in four states, sources and plusargs
# following. SIMULATE_GATES runs a netlist on the kit's cell models, untimed.
SIMULATE       = $(POPPY) sim -DFUNCTIONAL $(addprefix -D,$(SIM_DEFINES)) --threads $(CHECK_THREADS) --top $(1)
SIMULATE_GATES = $(POPPY) sim -DFUNCTIONAL $(addprefix -D,$(SIM_DEFINES)) -nospecify --threads $(CHECK_THREADS) --top $(1)
SIM_VCD        = -vcd $(1)

# -----------------------------------------------------------------------------
# Netlist checks and power
# -----------------------------------------------------------------------------

# Power is computed by OpenROAD, as in the sign-off power check, because
# laypnr gave less than half of its sequential internal power on the same run.
CHECK_RUN = $(LAYPNR) -threads $(CHECK_THREADS) -exit
POWER_RUN = $(OPENROAD) -threads $(CHECK_THREADS) -exit
