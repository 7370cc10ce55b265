# =============================================================================
# config.mk : layout settings of mackay_emu
# =============================================================================

FLOW_SETTINGS := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR   := $(patsubst %/,%,$(dir $(FLOW_SETTINGS)))

export DESIGN_NAME     = mackay_emu
export DESIGN_NICKNAME = mackay_emu
export PLATFORM        = ihp-sg13g2

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/mackay_emu.v
export SDC_FILE            = $(FLOW_SETTINGS)/mackay_emu.sdc

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds
# SRAM views with their read data capacitance limit mended and, in the slow
# view, the clock lead as an insertion delay (see the Makefile)
export ADDITIONAL_SLOW_LIBS = $(PROJECT_DIR)/build/flow/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PROJECT_DIR)/build/flow/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(PROJECT_DIR)/build/flow/lib/$(SRAM)_typ_1p20V_25C.lib

export CORNERS = slow fast

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA: 52% utilization of the measured cell area, 4:1
-include $(PROJECT_DIR)/build/flow/outline.mk

export PLACE_SITE         = CoreSite
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export MAKE_TRACKS        = $(FLOW_SETTINGS)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_SETTINGS)/routing_layers.tcl
export REMOVE_ABC_BUFFERS = 1

export POST_FLOORPLAN_TCL  = $(FLOW_SETTINGS)/scan_swap.tcl
export MACRO_PLACE_HALO    = 20 20
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SETTINGS)/rows.tcl
export PDN_TCL             = $(FLOW_SETTINGS)/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(FLOW_SETTINGS)/pins.tcl
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location after the first global placement, and
# their order is written for the shift simulation
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS)/scan_stitch.tcl
export SCAN_CHAINS_FILE              = $(PROJECT_DIR)/build/flow/scan_chains.txt

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on the clock nets too. The tree is
# built of buffers up to sg13g2_buf_8: from the whole library the tree builder
# took 16x cells for nets that a buf_8 or smaller drives within its slew aim,
# at twice the power of a buf_8.
export PRE_CTS_TCL = $(FLOW_SETTINGS)/clock_prepare.tcl
export CTS_ARGS    = -sink_clustering_size 8 -max_skew 0.2 \
                     -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# The constraints are read again on the built tree before repair, and hold
# into the SRAM inputs wants a margin
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SETTINGS)/clock_finish.tcl
export LAYOUT_SDC             = $(FLOW_SETTINGS)/mackay_emu.sdc
export HOLD_SLACK_MARGIN      = 0.1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/global_route.tcl

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# Decap cells break Metal1 spacing in the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
