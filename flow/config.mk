# =============================================================================
# config.mk : layout settings of both blocks
# =============================================================================

FLOW_SETTINGS := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR   := $(patsubst %/,%,$(dir $(FLOW_SETTINGS)))

# Names, SRAM, outline and clock leads of the block
BLOCK ?= mackay_emu_125
include $(FLOW_SETTINGS)/$(BLOCK).mk

BLOCK_BUILD ?= $(PROJECT_DIR)/build/$(BLOCK)

export BLOCK SRAM
export DESIGN_NAME     = $(TOP)
export DESIGN_NICKNAME = $(TOP)
export PLATFORM        = ihp-sg13g2

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(BLOCK_BUILD)/synth/$(TOP).v
export SDC_FILE            = $(FLOW_SETTINGS)/mackay_emu.sdc

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds
# SRAM views with their read data capacitance limit mended and, in the slow
# view, the clock lead as an insertion delay (see the Makefile)
export ADDITIONAL_SLOW_LIBS = $(BLOCK_BUILD)/flow/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(BLOCK_BUILD)/flow/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(BLOCK_BUILD)/flow/lib/$(SRAM)_typ_1p20V_25C.lib

export CORNERS = slow fast

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export DIE_AREA
export CORE_AREA

# Pins stand where the block's committed floorplan puts them
export FLOORPLAN_PINS ?= $(PROJECT_DIR)/$(FLOORPLAN_DEF)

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
export POST_PDN_TCL        = $(FLOW_SETTINGS)/floorplan_cells.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(FLOW_SETTINGS)/pins.tcl
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2

# Estimates take sign-off's wire values by corner before every repair
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/wire_rc.tcl
export PRE_RESIZE_TCL       = $(FLOW_SETTINGS)/wire_rc.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location after the first global placement, and
# their order is written for the shift simulation
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS)/scan_stitch.tcl
export SCAN_CHAINS_FILE              = $(BLOCK_BUILD)/flow/scan_chains.txt

# The resets get planned buffer trees before repair, which leaves them alone
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/global_place_finish.tcl

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on the clock nets too. The register
# clock pins aim at 0.2 ns of slew at the slow corner: the flops' clock pin
# energy is flat up to 0.33 ns, and the tree builder's own aim of 84 ps took
# sg13g2_buf_8 leaves at four times the internal energy of a buf_2. Buffers
# up to sg13g2_buf_8 and a buf_16 root cut the insertion delay by about
# 1.1 ns against a tree of buffers up to buf_4: the 5% derate on the unshared
# part of each clock path then costs less hold, and hold repair at global
# routing fell from 919 cells to 134. A skew bound of 0.1 ns in place of 0.2
# took the routed hold cells from 523 to about 300 in the grade and from 601
# to about 270 in the derivative, whose trees had spread to 222 ps.
# A block's settings may build its tree from other cells or skew bound, and
# may have its leaves resized after the build (clock_finish.tcl).
export PRE_CTS_TCL = $(FLOW_SETTINGS)/clock_prepare.tcl
export READ_CLOCK_LEAD
export TRANSFER_CLOCK_LEAD ?= 0
CTS_SKEW         ?= 0.1
CTS_BUFFERS      ?= sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFERS ?= sg13g2_buf_16
CTS_LEAF_BUFFERS ?=
export CLOCK_LEAF_CELLS ?=
export CLOCK_LEAF_SLEW  ?= 0.2
export CLOCK_TRUNK_CELLS ?=
export CTS_ARGS    = -sink_clustering_size 8 -max_skew $(CTS_SKEW) -max_slew 0.2 \
                     -buf_list {$(CTS_BUFFERS)} -root_buf {$(CTS_ROOT_BUFFERS)} \
                     $(if $(CTS_LEAF_BUFFERS),-sink_clustering_buffer {$(CTS_LEAF_BUFFERS)}) $(CTS_TOOL_ARGS)

# Repair drives a long load from a flop through a buffer rather than the 2x
# scan flop, which spends about 40% more energy on each change of its output
# and took 529 of the flops in the first layout of release 1.2
export DONT_USE_CELLS = sg13g2_sdfrbpq_2

# Repair of slew aims 10% under the bound: sign-off's extraction read two
# nets at 0.81 ns that repair had left within the bound on estimated wires.
# What still breaks the bound on sign-off's view of the routed wires is
# repaired by an ECO after detailed routing.
export SLEW_MARGIN = 10

# The constraints are read again on the built tree before repair. Hold
# repair keeps 0.05 ns in hand: the flow's last hold slack came within 5 ps
# of sign-off's, and at 0.1 ns repair at global routing buffered hundreds of
# endpoints that met hold (grade 250 routed hold cells, derivative 405,
# against 133 and 309 at 0.05). The SRAM inputs, for which 0.1 ns was set in
# release 1.0, now have the SRAM clock lead in hand.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SETTINGS)/clock_finish.tcl
export LAYOUT_SDC             = $(FLOW_SETTINGS)/mackay_emu.sdc
export HOLD_SLACK_MARGIN      = 0.05

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/global_route.tcl

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# Decap cells break Metal1 spacing in the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
