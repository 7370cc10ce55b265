# =============================================================================
# Makefile : build and check targets of both blocks
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# The block to build: the 125 MHz grade or the wide-swath derivative. Each
# builds into a folder of its own under build/.
BLOCKS := mackay_emu_125 mackay_emu_wide
BLOCK  ?= mackay_emu_125
ifeq ($(filter $(BLOCK),$(BLOCKS)),)
$(error BLOCK must be one of $(BLOCKS))
endif
export BLOCK SRAM TOP

# Top, design file, SRAM, outline and clock leads
include flow/$(BLOCK).mk

DESIGN_INFO  := python3 scripts/design_info.py $(DESIGN_FILE)
RTL_FILES    := $(shell $(DESIGN_INFO) files)
RTL_DEFINES  := $(shell $(DESIGN_INFO) defines)
BENCH_DEFINES := $(shell $(DESIGN_INFO) bench-defines)
FUNC_SDC     := constraints/$(BLOCK)/func.sdc
SHIFT_SDC    := constraints/$(BLOCK)/shift.sdc
SDC_SOURCES  := $(FUNC_SDC) $(SHIFT_SDC) constraints/func.sdc constraints/shift.sdc constraints/crossings.sdc
FLOW_SDC     := flow/mackay_emu.sdc

SIGNOFF_TOML := signoff/$(BLOCK).toml

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# A trial can build elsewhere, as make BUILD=build/trial/NAME
BUILD        ?= build/$(BLOCK)
SYNTH_DIR    := $(BUILD)/synth
FLOW_DIR     := $(BUILD)/flow
FLOW_RESULTS := $(CURDIR)/$(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/base
EQUIV_DIR    := $(BUILD)/equiv

UNITS := mackay_rx_gate mackay_fd_filter mackay_bank_writer mackay_sram_strip \
         mackay_readout mackay_ctrl mackay_ahb_regs mackay_cfg_cdc

include tools/tools.mk

.PHONY: FORCE signoff signoff-function ci-block all synth synth-units floorplan place place-report place-picture \
        cts tree-report grt route-report route finish layout views picture picture-tree \
        signoff-slack ci ci-place ci-layout check-placed check-floorplan early equiv floorplan-def \
        test-checks clean-flow clean

all: layout views picture picture-tree

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage depends on a stamp of its committed inputs, which is rewritten only
# when their content changes, so a stage is redone for a change of content and
# not of date.
STAMP_DIR := $(BUILD)/stamps

STAMP_synth := $(DESIGN_FILE) $(RTL_FILES) $(SDC_SOURCES) tools/synth.tcl
STAMP_flow  := $(FLOW_SDC) $(SDC_SOURCES) flow/config.mk flow/$(BLOCK).mk tools/tools.mk
STAMP_cts   := flow/clock_prepare.tcl flow/clock_finish.tcl
STAMP_grt   := flow/global_route.tcl
STAMP_route := $(ROUTE_TOOL_HOOKS) flow/extract_wires.tcl flow/extract_hold.tcl

$(STAMP_DIR)/%.sha: FORCE
	mkdir -p $(STAMP_DIR)
	new=$@.$$$$; sha256sum $(STAMP_$*) > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

FORCE:

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/unit_counts.txt

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(call SYNTH_LOG_CHECK,$(SYNTH_DIR)/synth.log) || { rm -f $@; exit 1; }

$(SYNTH_DIR)/unit_counts.txt: $(STAMP_DIR)/synth.sha
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_UNITS_RUN) 2>&1 | tee $(SYNTH_DIR)/synth_units.log

synth-units: $(SYNTH_DIR)/unit_counts.txt
	cat $<

# -----------------------------------------------------------------------------
# Layout through detailed placement
# -----------------------------------------------------------------------------

# The SRAM views give their read data a capacitance limit of 6.4e-14 pF, a
# unit slip for the 0.064 pF at which their load tables end. The flow reads
# copies with a limit of 0.058 pF. Sign-off holds these pins to the table
# end, and its extraction found 64.35 fF on a net that repair had left
# within 0.064 pF on estimated wires.
#
# The slow copy also gives A_CLK an insertion delay of SRAM_CLOCK_LEAD. The
# tree builder balances the pin as if that delay lay behind it, so the SRAMs
# are clocked that much ahead of their registers at the slow corner. Timing
# does not count the delay, but a timing model written from that copy adds it
# to the block's shortest clock path. The reports and the hand-off views
# therefore read a slow copy without it (SRAM_VIEW_LIB).
SRAM_CORNERS    := slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
SRAM_LIBS       := $(foreach corner,$(SRAM_CORNERS),$(FLOW_DIR)/lib/$(SRAM)_$(corner).lib)
SRAM_VIEW_LIB   := $(FLOW_DIR)/lib/views/$(SRAM)_slow_1p08V_125C.lib

STAMP_sram := flow/sram_view.py

$(STAMP_DIR)/sram.sha: FORCE
	mkdir -p $(STAMP_DIR)
	new=$@.$$$$; { sha256sum $(STAMP_sram); echo "clock lead $(SRAM_CLOCK_LEAD)"; } > $$new; \
	cmp -s $$new $@ && rm $$new || mv $$new $@

$(FLOW_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib $(STAMP_DIR)/sram.sha
	mkdir -p $(dir $@)
	python3 flow/sram_view.py $< $@ $(if $(findstring _slow_,$*),--clock-lead $(SRAM_CLOCK_LEAD))

$(SRAM_VIEW_LIB): $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(STAMP_DIR)/sram.sha
	mkdir -p $(dir $@)
	python3 flow/sram_view.py $< $@

# Floorplan and placement hooks; a change to any of them starts the flow again
PLACE_HOOKS := flow/macros.tcl flow/pins.tcl flow/wire_rc.tcl $(FLOORPLAN_DEF) flow/pdn.tcl flow/spares.tcl \
               flow/floorplan_cells.tcl flow/read_registers.tcl \
               flow/rows.tcl flow/tracks.tcl flow/routing_layers.tcl flow/scan_swap.tcl \
               flow/scan_stitch.tcl flow/reset_tree.tcl flow/share_ties.tcl flow/global_place_finish.tcl \
               $(FLOW_TOOL_HOOKS)

STAMP_place := $(PLACE_HOOKS)

FLOW_INPUTS := $(SYNTH_NETLIST) $(SRAM_LIBS) $(STAMP_DIR)/flow.sha $(STAMP_DIR)/place.sha

# A new netlist, floorplan or constraint starts the flow again from the floorplan.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_INPUTS)
	rm -rf $(FLOW_RESULTS) $(CURDIR)/$(FLOW_DIR)/logs $(CURDIR)/$(FLOW_DIR)/reports
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $@
	echo "source $(CURDIR)/$(FLOW_SDC)" > $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_RUN) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_RUN) place

place: $(FLOW_RESULTS)/3_place.odb
	$(MAKE) $(FLOW_DIR)/3_place.def

$(FLOW_DIR)/%.def: $(FLOW_RESULTS)/%.odb
	DEF_FROM=$< DEF_TO=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/write_def.tcl

place-report: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_DIR)/timing
	for mode in func shift; do \
	    PLACED_DB=$< PLACED_SDC=constraints/$(BLOCK)/$$mode.sdc REPORT_DIR=$(FLOW_DIR)/timing/$$mode \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIB=$(word 1,$(SRAM_LIBS)) \
	        $(PNR_RUN) scripts/report_placed.tcl 2>&1 | tee $(FLOW_DIR)/timing/$$mode.log; \
	done

place-picture: $(FLOW_DIR)/3_place.def
	PICTURE_DEF=$< PICTURE_FILE=$(FLOW_DIR)/3_place.png PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PICTURE_RUN) scripts/picture.tcl

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------

# Each stage starts from the saved database of the one before it, and runs
# again when that database or its own hooks change.
CTS_DB   := $(FLOW_RESULTS)/4_cts.odb
GRT_DB   := $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_DB := $(FLOW_RESULTS)/5_route.odb
FINAL_DB := $(FLOW_RESULTS)/6_final.odb
GDS      := $(FLOW_RESULTS)/6_final.gds

FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(word 2,$(SRAM_LIBS))
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEW_LIB)
TYP_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(word 3,$(SRAM_LIBS))

$(CTS_DB): $(FLOW_RESULTS)/3_place.odb $(STAMP_DIR)/cts.sha
	$(FLOW_RUN) do-cts

$(GRT_DB): $(CTS_DB) $(STAMP_DIR)/grt.sha
	$(FLOW_RUN) do-5_1_grt

$(ROUTE_DB): $(GRT_DB) $(STAMP_DIR)/route.sha
	$(FLOW_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FINAL_DB): $(ROUTE_DB)
	$(FLOW_RUN) do-finish

$(GDS): $(FINAL_DB)
	$(FLOW_RUN) do-gds

cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
finish: $(FINAL_DB)
layout: $(GDS)

# Timing of a stage, one corner a session, in both sign-off modes
define stage_report
	for corner in slow fast; do for mode in func shift; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) REPORT_CORNER=$$corner REPORT_DB=$(1) REPORT_PARASITICS=$(3) \
	    REPORT_LIBS="$$([ $$corner = slow ] && echo $(SLOW_LIBS) || echo $(FAST_LIBS))" \
	    REPORT_SDC=constraints/$(BLOCK)/$$mode.sdc REPORT_DIR=$(FLOW_DIR)/timing/$(2)/$$mode/$$corner \
	        $(PNR_RUN) scripts/report_tree.tcl > $(FLOW_DIR)/timing/$(2)_$${mode}_$$corner.log 2>&1; \
	    cat $(FLOW_DIR)/timing/$(2)/$$mode/$$corner/summary.txt; \
	done; done
endef

tree-report: $(CTS_DB) $(SRAM_VIEW_LIB)
	mkdir -p $(FLOW_DIR)/timing
	$(call stage_report,$(CTS_DB),cts,placement)

route-report: $(ROUTE_DB) $(SRAM_VIEW_LIB)
	mkdir -p $(FLOW_DIR)/timing
	$(call stage_report,$(ROUTE_DB),route,extraction)

# Read-data registers and SRAM pins, and clock arrival by gated branch, on the
# extraction of the last whole sign-off run
SIGNOFF_SPEF ?= build/signoff/$(BLOCK)/parasitics
STAGE_REPORTS := $(BUILD)/reports

.PHONY: read-stage clock-spread

read-stage: $(FINAL_DB) $(SRAM_VIEW_LIB)
	mkdir -p $(STAGE_REPORTS)
	for corner in slow fast; do \
	    case $$corner in \
	        slow) libs="$(SLOW_LIBS)"; spef=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef ;; \
	        fast) libs="$(FAST_LIBS)"; spef=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef ;; \
	    esac; \
	    test -s $$spef || { echo "read-stage: no sign-off extraction $$spef"; exit 1; }; \
	    READ_LIBS="$$libs" READ_DB=$(FINAL_DB) READ_SDC=$(FUNC_SDC) READ_SPEF=$$spef READ_CORNER=$$corner \
	    READ_REPORT=$(STAGE_REPORTS)/read_stage_$$corner.txt \
	        $(PNR_RUN) scripts/report_read_stage.tcl > $(STAGE_REPORTS)/read_stage_$$corner.log 2>&1; \
	    tail -4 $(STAGE_REPORTS)/read_stage_$$corner.txt; \
	done

# Recovery and removal of the reset trees in both modes, at the slow and fast
# corners, on the extraction of the last whole sign-off run
.PHONY: reset-report

reset-report: $(FINAL_DB) $(SRAM_VIEW_LIB)
	mkdir -p $(STAGE_REPORTS)
	for corner in slow fast; do for mode in func shift; do \
	    case $$corner in \
	        slow) libs="$(SLOW_LIBS)"; spef=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef ;; \
	        fast) libs="$(FAST_LIBS)"; spef=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef ;; \
	    esac; \
	    test -s $$spef || { echo "reset-report: no sign-off extraction $$spef"; exit 1; }; \
	    PLATFORM_DIR=$(PLATFORM_DIR) RESET_CORNER=$$corner RESET_LIBS="$$libs" \
	    RESET_DEF=$(FLOW_RESULTS)/6_final.def RESET_SPEF=$$spef RESET_SPEF_CORNER=1 \
	    RESET_SDC=constraints/$(BLOCK)/$$mode.sdc RESET_REPORT=$(STAGE_REPORTS)/reset_$${mode}_$$corner \
	        $(PNR_RUN) scripts/report_reset.tcl > $(STAGE_REPORTS)/reset_$${mode}_$$corner.log 2>&1; \
	    echo "== $$mode"; cat $(STAGE_REPORTS)/reset_$${mode}_$$corner/summary.txt; \
	done; done

clock-spread: $(FINAL_DB) $(SRAM_VIEW_LIB)
	mkdir -p $(STAGE_REPORTS)
	test -s $(SIGNOFF_SPEF)/slow_1p08V_125C.spef
	SPREAD_LIBS="$(SLOW_LIBS)" SPREAD_DB=$(FINAL_DB) SPREAD_SDC=$(FUNC_SDC) \
	SPREAD_SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef SPREAD_REPORT=$(STAGE_REPORTS)/clock_spread_slow.txt \
	    $(PNR_RUN) scripts/report_clock_spread.tcl > $(STAGE_REPORTS)/clock_spread_slow.log 2>&1
	tail -1 $(STAGE_REPORTS)/clock_spread_slow.txt

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

FINAL_DIR    := $(BUILD)/final
VIEW_DB      := $(FINAL_DB)
VIEW_GDS     := $(GDS)
VIEW_CHAINS  := $(FLOW_DIR)/scan_chains.txt
BENCH_FILES  := tb/mackay_model.sv tb/mackay_emu_tb.sv
PKG_FILE     := $(filter %/mackay_pkg.sv,$(RTL_FILES))
SIM_DEFINES  := $(RTL_DEFINES) $(BENCH_DEFINES)
CHECK_RTL    := $(RTL_FILES)
VIEW_RESULTS := $(dir $(VIEW_DB))

VIEWS     := $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v \
             $(FINAL_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP).spef \
             $(FINAL_DIR)/$(TOP)_slow.lib $(FINAL_DIR)/$(TOP)_fast.lib \
             $(FINAL_DIR)/$(TOP)_func.sdc $(FINAL_DIR)/$(TOP)_shift.sdc \
             $(FINAL_DIR)/$(TOP).scan_chains.txt

views: $(VIEWS) $(FINAL_DIR)/view_figures.txt

# Figures that an integrator reads first, taken from the views
$(FINAL_DIR)/view_figures.txt: $(VIEWS) flow/pdn.tcl scripts/view_figures.py $(SDC_SOURCES)
	python3 scripts/view_figures.py $(FINAL_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP)_slow.lib \
	    $(FINAL_DIR)/$(TOP)_fast.lib $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).scan_chains.txt \
	    --pdn flow/pdn.tcl --sdc $(FUNC_SDC) --out $@ > /dev/null

$(FINAL_DIR)/$(TOP).gds: $(VIEW_GDS)
	mkdir -p $(FINAL_DIR)
	cp $< $@

$(FINAL_DIR)/$(TOP).def: $(VIEW_DB)
	mkdir -p $(FINAL_DIR)
	cp $(VIEW_RESULTS)6_final.def $@

$(FINAL_DIR)/$(TOP).v: $(VIEW_DB)
	mkdir -p $(FINAL_DIR)
	cp $(VIEW_RESULTS)6_final.v $@

$(FINAL_DIR)/$(TOP).scan_chains.txt: $(VIEW_DB)
	mkdir -p $(FINAL_DIR)
	cp $(VIEW_CHAINS) $@

# The timing views are written from constraints without set_driving_cell,
# which the models would count into every arc
VIEW_SDCS := $(patsubst constraints/%,$(FINAL_DIR)/sdc/%,$(SDC_SOURCES))

$(FINAL_DIR)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

# The slow session also writes the SPEF and LEF
$(FINAL_DIR)/$(TOP).spef $(FINAL_DIR)/$(TOP).lef: $(FINAL_DIR)/$(TOP)_slow.lib ;

# Each mode's constraints as signed off, with the clocks propagated
$(FINAL_DIR)/$(TOP)_%.sdc: $(VIEW_DB) $(SDC_SOURCES) scripts/write_sdc.tcl
	mkdir -p $(FINAL_DIR)
	VIEWS_LIBS="$(SLOW_LIBS)" VIEWS_DB=$(VIEW_DB) VIEWS_SDC=constraints/$(BLOCK)/$*.sdc VIEWS_FILE=$@ \
	    $(PNR_RUN) scripts/write_sdc.tcl 2>&1 | tee $(FINAL_DIR)/sdc_$*.log

$(FINAL_DIR)/$(TOP)_slow.lib: $(VIEW_DB) $(VIEW_SDCS) scripts/write_views.tcl $(SRAM_VIEW_LIB)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_CORNER=slow VIEWS_LIBS="$(SLOW_LIBS)" VIEWS_DB=$(VIEW_DB) \
	VIEWS_SDC=$(FINAL_DIR)/sdc/$(BLOCK)/func.sdc VIEWS_DIR=$(FINAL_DIR) \
	    $(PNR_RUN) scripts/write_views.tcl 2>&1 | tee $(FINAL_DIR)/views_slow.log

$(FINAL_DIR)/$(TOP)_fast.lib: $(VIEW_DB) $(VIEW_SDCS) scripts/write_views.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_CORNER=fast VIEWS_LIBS="$(FAST_LIBS)" VIEWS_DB=$(VIEW_DB) \
	VIEWS_SDC=$(FINAL_DIR)/sdc/$(BLOCK)/func.sdc VIEWS_DIR=$(FINAL_DIR) \
	    $(PNR_RUN) scripts/write_views.tcl 2>&1 | tee $(FINAL_DIR)/views_fast.log

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

PICTURE := $(dir $(FINAL_DIR))$(TOP).png

picture: $(PICTURE)

$(PICTURE): $(FINAL_DIR)/$(TOP).def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PICTURE_RUN) scripts/picture.tcl
	test $$(stat -c %s $@) -lt 200000

# Clock tree by level, with a table of its cells in the log
PICTURE_TREE := $(dir $(FINAL_DIR))$(TOP)_tree.png

picture-tree: $(PICTURE_TREE)

$(PICTURE_TREE): $(FINAL_DIR)/$(TOP).def scripts/picture_tree.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PICTURE_RUN) scripts/picture_tree.tcl | tee $(basename $@).log
	test $$(stat -c %s $@) -lt 200000

# -----------------------------------------------------------------------------
# Floorplan of the block
# -----------------------------------------------------------------------------

# The outline, rows, pins and SRAMs that the chip's floorplan holds, written
# from a routed DEF given as FLOORPLAN_FROM. The grade's was written from the
# routed layout of release 1.0 (make at commit 0e58236). The derivative's pins
# were first placed by make wide-pins, which moves the grade's pins onto the
# derivative's outline, and its floorplan was then written from the layout
# that they gave (wide_1 in runs/runs.rst).
FLOORPLAN_ORIGIN ?= the routed layout of release 1.0 (make at commit 0e58236)

.PHONY: floorplan-def wide-pins

floorplan-def:
	test -f "$(FLOORPLAN_FROM)"
	python3 scripts/write_floorplan.py $(FLOORPLAN_FROM) $(FLOORPLAN_DEF) --origin "$(FLOORPLAN_ORIGIN)"

wide-pins:
	mkdir -p build/mackay_emu_wide
	python3 scripts/move_pins.py flow/mackay_emu_125.floorplan.def build/mackay_emu_wide/pins.def \
	    --design mackay_emu_wide --die 4048.80 2208.78

# -----------------------------------------------------------------------------
# Sign-off of timing and electrical rules on the layout
# -----------------------------------------------------------------------------

signoff-slack: $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds
	signoff run $(SIGNOFF_TOML) --only slack,electrical --out $(BUILD)/signoff_slack

# Whole sign-off from the committed files, of both blocks: layout, views,
# every check of the sign-off command in both modes, then the project's own
# checks. A release is run as make signoff SIGNOFF_FLAGS=--release, and
# make -j2 signoff runs the two blocks side by side.
SIGNOFF_FLAGS :=

.PHONY: signoff-block $(addprefix signoff-,$(BLOCKS)) $(addprefix ci-,$(BLOCKS))

signoff: $(addprefix signoff-,$(BLOCKS))

$(addprefix signoff-,$(BLOCKS)):
	$(MAKE) --no-print-directory -j1 signoff-block BLOCK=$(patsubst signoff-%,%,$@)

signoff-block: layout views picture picture-tree
	status=0; \
	signoff run $(SIGNOFF_TOML) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_DIR) $(FINAL_DIR)

# -----------------------------------------------------------------------------
# Continuous integration: global placement, its checks and equivalence
# -----------------------------------------------------------------------------

# The two blocks run side by side, each in one job, and each block's output
# is printed when it ends
ci:
	$(MAKE) --no-print-directory -j2 -Orecurse $(addprefix ci-,$(BLOCKS))

$(addprefix ci-,$(BLOCKS)):
	$(MAKE) --no-print-directory -j1 ci-block BLOCK=$(patsubst ci-%,%,$@)

ci-block: signoff-function ci-place check-placed check-floorplan test-synth-log early equiv equiv-faults test-equiv-faults \
           ci-layout

signoff-function:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_function

ci-place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_RUN) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) $(FLOW_DIR)/3_3_place_gp.def

check-placed: $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_DB=$< CHECK_SDC=$(FLOW_RESULTS)/1_2_yosys.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) scripts/check_placed.tcl 2>&1 | tee $(FLOW_DIR)/check_placed.log

# Planned core aspect, and the reach of clk and rst_n from the centre: the
# derivative's north pins are the grade's group centred on its edge, which
# puts clk 215 um west of the centre, within its 811 um centre
CHECK_ASPECT_mackay_emu_125     := 4.0
CHECK_PIN_REACH_mackay_emu_125  := 100
CHECK_ASPECT_mackay_emu_wide    := 1.841
CHECK_PIN_REACH_mackay_emu_wide := 250

check-floorplan: $(FLOW_DIR)/3_3_place_gp.def
	CHECK_DEF=$< CHECK_SETTINGS=flow/config.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	CHECK_ASPECT=$(CHECK_ASPECT_$(BLOCK)) CHECK_PIN_REACH=$(CHECK_PIN_REACH_$(BLOCK)) \
	    $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

early: $(FLOW_DIR)/3_3_place_gp.def
	signoff run $(SIGNOFF_TOML) --early $<

# The routed layout, held to the floorplan of release 1.0 by the frozen check
ci-layout: layout
	$(MAKE) --no-print-directory $(FINAL_DIR)/$(TOP).def
	signoff run $(SIGNOFF_TOML) --only frozen --out $(BUILD)/signoff_frozen

# The checker refuses links and inputs in its working folder: it runs in the
# real build folder, with its inputs one level down.
equiv: $(FLOW_RESULTS)/3_3_place_gp.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	EQUIV_DB=$< EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) scripts/write_equiv_netlist.tcl
	$(REFERENCE_RUN) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	cp $(SYNTH_LIBS) $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's/@TOP@/$(TOP)/g' -e 's/@SRAM@/$(SRAM)/g' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) --config job.yaml 2>&1 | tee equiv.log

# The final netlist against the RTL, with the stages of synthesis as hints
EQUIV_FINAL_DIR := $(BUILD)/equiv_final

.PHONY: equiv-final

equiv-final: $(FINAL_DB)
	rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	EQUIV_DB=$(FINAL_DB) EQUIV_NETLIST=$(EQUIV_FINAL_DIR)/in/net.v PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) scripts/write_equiv_netlist.tcl
	$(REFERENCE_RUN) -o $(EQUIV_FINAL_DIR)/in/ref.v $(RTL_FILES)
	cp $(SYNTH_LIBS) $(EQUIV_FINAL_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_FINAL_DIR)/in/stages
	sed -e 's/@TOP@/$(TOP)/g' -e 's/@SRAM@/$(SRAM)/g' tools/equiv.yaml > $(EQUIV_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQUIV_FINAL_DIR)) && $(EQUIV_RUN) --config job.yaml 2>&1 | tee equiv.log

# The placed netlist of the current RTL against the RTL of an earlier commit,
# RTL_BASE. With make equiv, which proves the same netlist against the current
# RTL, it shows that a change of the RTL kept its function. EQUIV_BASE_EDIT, a
# sed script, changes the earlier RTL first (test-equiv-base).
EQUIV_BASE_DIR  := $(BUILD)/equiv_base
RTL_BASE        ?= 9619ec6
EQUIV_BASE_EDIT ?=

.PHONY: equiv-base test-equiv-base

equiv-base: $(FLOW_RESULTS)/3_3_place_gp.odb
	rm -rf $(EQUIV_BASE_DIR) && mkdir -p $(EQUIV_BASE_DIR)/in $(EQUIV_BASE_DIR)/base
	git archive $(RTL_BASE) $(RTL_FILES) | tar -x -C $(EQUIV_BASE_DIR)/base
	$(if $(EQUIV_BASE_EDIT),sed -i -e '$(EQUIV_BASE_EDIT)' $(addprefix $(EQUIV_BASE_DIR)/base/,$(RTL_FILES)))
	EQUIV_DB=$< EQUIV_NETLIST=$(EQUIV_BASE_DIR)/in/net.v PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) scripts/write_equiv_netlist.tcl
	$(REFERENCE_RUN) -o $(EQUIV_BASE_DIR)/in/ref.v $(addprefix $(EQUIV_BASE_DIR)/base/,$(RTL_FILES))
	cp $(SYNTH_LIBS) $(EQUIV_BASE_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_BASE_DIR)/in/stages
	sed -e 's/@TOP@/$(TOP)/g' -e 's/@SRAM@/$(SRAM)/g' tools/equiv.yaml > $(EQUIV_BASE_DIR)/job.yaml
	cd $$(realpath $(EQUIV_BASE_DIR)) && \
	    $(call EQUIV_JUDGE,equiv-base,placed netlist of the RTL at hand against the RTL of $(RTL_BASE))

# The same proof against an earlier RTL whose compute reset link ends its hold
# without the second echo stage must find the difference
test-equiv-base: $(FLOW_RESULTS)/3_3_place_gp.odb
	tests/cases/expect_fail.sh equiv-base $(BUILD)/tests/equiv_base.log \
	    $(MAKE) --no-print-directory equiv-base EQUIV_BASE_DIR=$(BUILD)/tests/equiv_base \
	    EQUIV_BASE_EDIT='s/compute_reset = !answered_sync || echo || echo_late;/compute_reset = !answered_sync || echo;/'
	grep -q "^equiv-base: FAIL not equivalent" $(BUILD)/tests/equiv_base.log || \
	    { echo "test-equiv-base: the bad RTL failed for another reason"; exit 1; }

# Faults of the RTL that no output can show. Each file in
# tests/cases/equal_faults/ changes one line of the RTL and says why no output
# shows it; equiv-fault proves the placed netlist of the RTL at hand equal to
# a copy of the RTL with the line of FAULT changed, and equiv-faults does so
# for every such file. test-equiv-faults must see the proof fail on a fault
# that the outputs show.
EQUIV_FAULT_DIR := $(BUILD)/equiv_fault
EQUAL_FAULTS    := $(sort $(wildcard tests/cases/equal_faults/*.fault))
FAULT           ?=

.PHONY: equiv-fault equiv-faults test-equiv-faults

equiv-fault: $(FLOW_RESULTS)/3_3_place_gp.odb
	@test -f "$(FAULT)" || { echo "equiv-fault: FAIL no fault file FAULT=$(FAULT)"; exit 1; }
	rm -rf $(EQUIV_FAULT_DIR) && mkdir -p $(EQUIV_FAULT_DIR)/in $(EQUIV_FAULT_DIR)/rtl
	cp --parents $(RTL_FILES) $(EQUIV_FAULT_DIR)/rtl/
	python3 tests/cases/rtl_fault.py $(FAULT) $(EQUIV_FAULT_DIR)/rtl || \
	    { echo "equiv-fault: FAIL the fault of $(FAULT) could not be made"; exit 1; }
	EQUIV_DB=$< EQUIV_NETLIST=$(EQUIV_FAULT_DIR)/in/net.v PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) scripts/write_equiv_netlist.tcl
	$(REFERENCE_RUN) -o $(EQUIV_FAULT_DIR)/in/ref.v $(addprefix $(EQUIV_FAULT_DIR)/rtl/,$(RTL_FILES))
	cp $(SYNTH_LIBS) $(EQUIV_FAULT_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_FAULT_DIR)/in/stages
	sed -e 's/@TOP@/$(TOP)/g' -e 's/@SRAM@/$(SRAM)/g' tools/equiv.yaml > $(EQUIV_FAULT_DIR)/job.yaml
	cd $$(realpath $(EQUIV_FAULT_DIR)) && \
	    $(call EQUIV_JUDGE,equiv-fault,placed netlist of the RTL at hand against the RTL with the fault of $(FAULT))

equiv-faults: $(FLOW_RESULTS)/3_3_place_gp.odb
	@test -n "$(EQUAL_FAULTS)" || { echo "equiv-faults: FAIL no fault file in tests/cases/equal_faults"; exit 1; }
	@for fault in $(EQUAL_FAULTS); do \
	    $(MAKE) --no-print-directory equiv-fault FAULT=$$fault \
	        EQUIV_FAULT_DIR=$(EQUIV_FAULT_DIR)/$$(basename $$fault .fault) || \
	        { echo "equiv-faults: FAIL $$fault"; exit 1; }; \
	done
	@echo "equiv-faults: PASS $(words $(EQUAL_FAULTS)) fault(s) that no output can show"

# Two faults that the outputs show: the proof must find the difference of the
# first, and must not pass the second, on which it ends without an answer. A
# fault whose old line is not in the RTL must fail before any proof.
test-equiv-faults: $(FLOW_RESULTS)/3_3_place_gp.odb
	tests/cases/expect_fail.sh equiv-fault $(BUILD)/tests/equiv_fault_found.log \
	    $(MAKE) --no-print-directory equiv-fault FAULT=tests/cases/shown_faults/compute_reset_echo.fault \
	    EQUIV_FAULT_DIR=$(BUILD)/tests/equiv_fault_found
	grep -q "^equiv-fault: FAIL not equivalent" $(BUILD)/tests/equiv_fault_found.log || \
	    { echo "test-equiv-faults: compute_reset_echo.fault failed for another reason"; exit 1; }
	tests/cases/expect_fail.sh equiv-fault $(BUILD)/tests/equiv_fault_readout.log \
	    $(MAKE) --no-print-directory equiv-fault FAULT=tests/cases/shown_faults/overlap_read_off.fault \
	    EQUIV_FAULT_DIR=$(BUILD)/tests/equiv_fault_readout
	tests/cases/expect_fail.sh equiv-fault $(BUILD)/tests/equiv_fault_missing.log \
	    $(MAKE) --no-print-directory equiv-fault FAULT=tests/cases/bad_faults/missing_line.fault \
	    EQUIV_FAULT_DIR=$(BUILD)/tests/equiv_fault_missing
	grep -q "^equiv-fault: FAIL the fault of .* could not be made" $(BUILD)/tests/equiv_fault_missing.log || \
	    { echo "test-equiv-faults: missing_line.fault failed for another reason"; exit 1; }

# -----------------------------------------------------------------------------
# Tests of the project's own checks
# -----------------------------------------------------------------------------

test-checks: $(FLOW_DIR)/3_3_place_gp.def $(FLOW_RESULTS)/3_3_place_gp.odb
	PLATFORM_DIR=$(PLATFORM_DIR) tests/cases/moved_pin.sh $< $(FLOW_DIR)/tests $(PNR_RUN)
	PLATFORM_DIR=$(PLATFORM_DIR) tests/cases/unmatched_constraint.sh $(FLOW_RESULTS)/3_3_place_gp.odb \
	    $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_DIR)/tests $(PNR_RUN)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR)

# -----------------------------------------------------------------------------
# Own checks: clock gating, unknown outputs, scan shift and power
# -----------------------------------------------------------------------------

# The checks judge the final netlist of the hand-off views, with its
# parasitics and chain order. Pointed at another netlist, for example
# CHECK_NETLIST=build/mackay_emu_125/synth/mackay_emu.v, they take neither
# unless given.
CHECK_DIR     := $(BUILD)/checks
CHECK_NETLIST := $(FINAL_DIR)/$(TOP).v
FINAL_CHECK   := $(filter $(FINAL_DIR)/$(TOP).v,$(CHECK_NETLIST))
CHECK_SPEF    := $(if $(FINAL_CHECK),$(wildcard $(FINAL_DIR)/$(TOP).spef))
CHECK_DEF     :=
SCAN_ORDER    := $(if $(FINAL_CHECK),$(wildcard $(FINAL_DIR)/$(TOP).scan_chains.txt))

KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS  := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The testbenches run clk at 10 ns unless told otherwise, so every run takes
# the period from the block's design file
CLK_PERIOD = $(or $(shell $(DESIGN_INFO) period clk),$(error $(DESIGN_FILE) gives no period for clk))

# Each netlist keeps its own power results, so that none is taken for another's
POWER_DIR  := $(CHECK_DIR)/power/$(subst /,_,$(basename $(CHECK_NETLIST)))
POWER_RUNS := workload partial idle

# Port activity of the three runs in releases 2.2 and 3.2, which every run must
# repeat
POWER_ACTIVITY := scripts/power_activity.json

.PHONY: own-checks check-gating check-xprop check-xprop-rtl check-xprop-netlist \
        check-scan power

own-checks: check-gating check-xprop check-scan power

check-gating:
	GATING_DESIGN=$(CHECK_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) \
	    scripts/run_check.sh check_gating $(CHECK_DIR)/gating.log 600 \
	    $(CHECK_RUN) scripts/check_gating.tcl

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	scripts/run_check.sh check_xprop $(CHECK_DIR)/xprop_rtl.log 600 \
	    $(call SIMULATE,mackay_xcheck_tb) $(CHECK_RTL) tests/mackay_xcheck_tb.sv $(KIT_MODELS) +design=rtl \
	    +period_ns=$(CLK_PERIOD)

check-xprop-netlist:
	scripts/run_check.sh check_xprop $(CHECK_DIR)/xprop_netlist.log 600 \
	    $(call SIMULATE_GATES,mackay_xcheck_tb) $(CHECK_NETLIST) tests/mackay_xcheck_tb.sv $(KIT_MODELS) \
	    +design=$(CHECK_NETLIST) +period_ns=$(CLK_PERIOD)

# The chains are traced in the netlist and held to the order that the layout
# recorded. The shift must then show each chain's length.
check-scan:
	mkdir -p $(CHECK_DIR)
	python3 scripts/scan_chains.py $(CHECK_NETLIST) $(CHECK_DIR)/scan_lengths.txt \
	    $(if $(SCAN_ORDER),--order $(SCAN_ORDER))
	scripts/run_check.sh check_scan $(CHECK_DIR)/scan.log 1800 \
	    $(call SIMULATE_GATES,mackay_scan_tb) $(CHECK_NETLIST) tests/mackay_scan_tb.sv $(KIT_MODELS) \
	    $$(cat $(CHECK_DIR)/scan_lengths.txt) +design=$(CHECK_NETLIST)

power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).json)
	scripts/run_check.sh check_power $(POWER_DIR)/check_power.log 60 \
	    python3 scripts/check_power.py $(POWER_DIR) --netlist $(CHECK_NETLIST) --spef "$(CHECK_SPEF)" \
	    --def "$(CHECK_DEF)" --design $(DESIGN_FILE) --limit-mw $(POWER_LIMIT_MW) \
	    --activity $(POWER_ACTIVITY) --block $(BLOCK)

# Activity of one testbench run on the netlist, then its power and the
# activity at the DUT's ports over the same span. The VCD of the full load
# takes over a gigabyte, so it is removed once read.
$(POWER_DIR)/%.json: $(wildcard $(CHECK_NETLIST)) $(CHECK_SPEF) $(BENCH_FILES) \
                     scripts/power.tcl scripts/port_activity.py $(SDC_SOURCES) $(DESIGN_FILE)
	mkdir -p $(POWER_DIR)
	test -f $(CHECK_NETLIST) || { echo "check_power: FAIL no netlist $(CHECK_NETLIST)"; exit 1; }
	timeout 1800 $(call SIMULATE_GATES,mackay_emu_tb) $(PKG_FILE) $(CHECK_NETLIST) \
	    $(BENCH_FILES) $(KIT_MODELS) +test=$* +period_ns=$(CLK_PERIOD) $(call SIM_VCD,$(POWER_DIR)/$*.vcd) \
	    > $(POWER_DIR)/$*.sim.log 2>&1 && grep -q '^BENCH PASS' $(POWER_DIR)/$*.sim.log \
	    || { echo "check_power: FAIL the $* run did not pass on the netlist (see $(POWER_DIR)/$*.sim.log)"; exit 1; }
	POWER_NETLIST=$(CHECK_NETLIST) POWER_VCD=$(POWER_DIR)/$*.vcd POWER_SDC=$(FUNC_SDC) \
	POWER_SPEF="$(CHECK_SPEF)" POWER_DEF="$(CHECK_DEF)" POWER_SCOPE=mackay_emu_tb/dut POWER_REPORT=$(POWER_DIR)/$* \
	PLATFORM_DIR=$(PLATFORM_DIR) timeout 1800 $(POWER_RUN) scripts/power.tcl > $(POWER_DIR)/$*.power.log 2>&1 \
	    || { echo "check_power: FAIL no power for the $* run (see $(POWER_DIR)/$*.power.log)"; exit 1; }
	python3 scripts/port_activity.py $(POWER_DIR)/$*.vcd $(POWER_DIR)/$*.activity \
	    || { echo "check_power: FAIL no port activity for the $* run"; exit 1; }
	rm -f $(POWER_DIR)/$*.vcd

# Full-load power split by kind of cell, by clock domain and by unit, with
# each unit's cells, area, net capacitance and toggles (runs/wide_power.rst).
# The full-load run is made again on the netlist, and its VCD is removed once
# read, as the power check's own.
SPLIT_DIR := $(BUILD)/power_split/$(subst /,_,$(basename $(CHECK_NETLIST)))

.PHONY: power-split

power-split: $(SPLIT_DIR)/split.txt

$(SPLIT_DIR)/split.txt: $(wildcard $(CHECK_NETLIST)) $(CHECK_SPEF) $(BENCH_FILES) $(DESIGN_FILE) $(FUNC_SDC) \
                        scripts/power_split.tcl scripts/power_split.py
	mkdir -p $(SPLIT_DIR)
	test -f $(CHECK_NETLIST) || { echo "power_split: FAIL no netlist $(CHECK_NETLIST)"; exit 1; }
	timeout 1800 $(call SIMULATE_GATES,mackay_emu_tb) $(PKG_FILE) $(CHECK_NETLIST) \
	    $(BENCH_FILES) $(KIT_MODELS) +test=workload +period_ns=$(CLK_PERIOD) $(call SIM_VCD,$(SPLIT_DIR)/workload.vcd) \
	    > $(SPLIT_DIR)/workload.sim.log 2>&1 && grep -q '^BENCH PASS' $(SPLIT_DIR)/workload.sim.log \
	    || { rm -f $(SPLIT_DIR)/workload.vcd; echo "power_split: FAIL the workload run did not pass on the netlist"; exit 1; }
	POWER_NETLIST=$(CHECK_NETLIST) POWER_VCD=$(SPLIT_DIR)/workload.vcd POWER_SDC=$(FUNC_SDC) POWER_SPEF="$(CHECK_SPEF)" \
	POWER_DEF="$(CHECK_DEF)" POWER_SCOPE=mackay_emu_tb/dut SPLIT_DATA=$(SPLIT_DIR)/data PLATFORM_DIR=$(PLATFORM_DIR) \
	    timeout 1800 $(POWER_RUN) scripts/power_split.tcl > $(SPLIT_DIR)/power_split.log 2>&1 \
	    || { rm -f $(SPLIT_DIR)/workload.vcd; echo "power_split: FAIL no split (see $(SPLIT_DIR)/power_split.log)"; exit 1; }
	rm -f $(SPLIT_DIR)/workload.vcd
	python3 scripts/power_split.py $(SPLIT_DIR)/data --period $(CLK_PERIOD) --json $(SPLIT_DIR)/split.json > $@.new
	mv $@.new $@

# Power of a saved layout stage before routing, such as STAGE=4_cts, on wires
# estimated from its placement
STAGE     ?= 4_cts
STAGE_DIR := $(BUILD)/stage/$(STAGE)

.PHONY: stage-power

STAGE_DB  ?= $(FLOW_RESULTS)/$(STAGE).odb

stage-power: $(STAGE_DB)
	mkdir -p $(STAGE_DIR)
	STAGE_DB=$< STAGE_NETLIST=$(STAGE_DIR)/$(TOP).v STAGE_DEF=$(STAGE_DIR)/$(TOP).def \
	    $(PNR_RUN) scripts/write_stage.tcl > $(STAGE_DIR)/write_stage.log 2>&1
	$(MAKE) --no-print-directory power CHECK_NETLIST=$(STAGE_DIR)/$(TOP).v CHECK_DEF=$(STAGE_DIR)/$(TOP).def

# -----------------------------------------------------------------------------
# Own checks on bad inputs
# -----------------------------------------------------------------------------

TEST_DIR := $(CHECK_DIR)/tests

.PHONY: test-checks-gating test-checks-xprop test-checks-scan test-checks-power test-checks-power-limit \
        test-checks-power-period test-checks-power-activity test-checks-views test-checks-view-budgets \
        test-checks-spare-scan test-checks-spare-gating test-checks-spare-placed

test-checks: test-checks-gating test-checks-xprop test-checks-scan test-checks-power test-checks-power-limit \
             test-checks-power-period test-checks-power-activity test-checks-views test-checks-view-budgets \
             test-checks-spare-scan test-checks-spare-gating test-checks-spare-placed

# The bad netlists are made from the synthesized netlist as it stands, so that
# a test never starts synthesis.

# The filter's clock gates replaced by enable muxes
test-checks-gating: | $(SYNTH_NETLIST)
	mkdir -p $(TEST_DIR)
	python3 tests/cases/netlist_fault.py enable-muxes $(SYNTH_NETLIST) $(TEST_DIR)/filter_enable_muxes.v \
	    --prefix u_fd_filter
	tests/cases/expect_fail.sh check_gating $(TEST_DIR)/gating.log \
	    $(MAKE) --no-print-directory check-gating CHECK_NETLIST=$(TEST_DIR)/filter_enable_muxes.v \
	    CHECK_DIR=$(TEST_DIR)/gating

# Readout valid pipeline without its reset
test-checks-xprop:
	tests/cases/lost_reset.sh rtl $(TEST_DIR)/lost_reset
	tests/cases/expect_fail.sh check_xprop $(TEST_DIR)/xprop.log \
	    $(MAKE) --no-print-directory check-xprop-rtl CHECK_DIR=$(TEST_DIR)/xprop \
	    RTL_FILES="$(patsubst rtl/%,$(TEST_DIR)/lost_reset/%,$(RTL_FILES))"

# Small stitched netlist as built, then with one clock gate deaf to scan_en
test-checks-scan:
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=tests/cases/scan_stitched.v \
	    SCAN_ORDER=tests/cases/scan_stitched_order.txt CHECK_DIR=$(TEST_DIR)/scan_good
	python3 tests/cases/netlist_fault.py scan-enable-off tests/cases/scan_stitched.v $(TEST_DIR)/scan_gate_off.v
	tests/cases/expect_fail.sh check_scan $(TEST_DIR)/scan.log \
	    $(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(TEST_DIR)/scan_gate_off.v \
	    SCAN_ORDER=tests/cases/scan_stitched_order.txt CHECK_DIR=$(TEST_DIR)/scan_bad

# Spare cells: a small netlist with one used and one unused spare group, made
# by tests/cases/spare_netlist.py, and a placed database with a wired spare
# flop. The used spare flop is found by its connections, and the list of used
# spares must agree with them.
SPARE_CASES := spare_stitched.v spare_stitched_order.txt spare_used.txt

$(TEST_DIR)/spare_used_unwired.txt: tests/cases/spare_used.txt
	mkdir -p $(TEST_DIR)
	{ cat $<; echo "spare_0_0_9 sg13g2_sdfrbpq_1 flag_unwired"; } > $@

# The used spare flop taken out of its chain, and a list that calls an unused
# spare flop used
test-checks-spare-scan: $(TEST_DIR)/spare_used_unwired.txt
	python3 tests/cases/spare_netlist.py $(TEST_DIR)/spare_cases
	for file in $(SPARE_CASES); do cmp tests/cases/$$file $(TEST_DIR)/spare_cases/$$file; done
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=tests/cases/spare_stitched.v \
	    SCAN_ORDER=tests/cases/spare_stitched_order.txt SPARES_USED=tests/cases/spare_used.txt \
	    CHECK_DIR=$(TEST_DIR)/spare_scan_good
	python3 tests/cases/netlist_fault.py spare-unchained tests/cases/spare_stitched.v \
	    $(TEST_DIR)/spare_unchained.v --instance spare_0_1_9
	tests/cases/expect_fail.sh check_scan $(TEST_DIR)/spare_unchained.log \
	    $(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(TEST_DIR)/spare_unchained.v \
	    SCAN_ORDER=tests/cases/spare_stitched_order.txt CHECK_DIR=$(TEST_DIR)/spare_scan_bad
	grep -q "left out of scan: spare_0_1_9" $(TEST_DIR)/spare_unchained.log
	tests/cases/expect_fail.sh check_scan $(TEST_DIR)/spare_list.log \
	    python3 scripts/scan_chains.py tests/cases/spare_stitched.v $(TEST_DIR)/spare_list_lengths.txt \
	    --spares $(TEST_DIR)/spare_used_unwired.txt
	grep -q "spare_0_0_9 (flag_unwired) is listed as used" $(TEST_DIR)/spare_list.log

# The used spare flop clocked ahead of its clock gate, and the same wrong list
test-checks-spare-gating: $(TEST_DIR)/spare_used_unwired.txt
	$(MAKE) --no-print-directory check-gating CHECK_NETLIST=tests/cases/spare_stitched.v \
	    SPARES_USED=tests/cases/spare_used.txt CHECK_DIR=$(TEST_DIR)/spare_gating_good
	python3 tests/cases/netlist_fault.py spare-free-clock tests/cases/spare_stitched.v \
	    $(TEST_DIR)/spare_free_clock.v --instance spare_0_1_9
	tests/cases/expect_fail.sh check_gating $(TEST_DIR)/spare_free_clock.log \
	    $(MAKE) --no-print-directory check-gating CHECK_NETLIST=$(TEST_DIR)/spare_free_clock.v \
	    CHECK_DIR=$(TEST_DIR)/spare_gating_bad
	grep -q "FAIL 88.0% of 25 flops" $(TEST_DIR)/spare_free_clock.log
	tests/cases/expect_fail.sh check_gating $(TEST_DIR)/spare_gating_list.log \
	    $(MAKE) --no-print-directory check-gating CHECK_NETLIST=tests/cases/spare_stitched.v \
	    SPARES_USED=$(TEST_DIR)/spare_used_unwired.txt CHECK_DIR=$(TEST_DIR)/spare_gating_list
	grep -q "spare_0_0_9 (flag_unwired) is listed as used" $(TEST_DIR)/spare_gating_list.log

# A spare flop wired beside the readout, on its gated clock and then with its
# clock left tied low
test-checks-spare-placed: | $(FLOW_RESULTS)/3_3_place_gp.odb
	PLATFORM_DIR=$(PLATFORM_DIR) tests/cases/spare_clock_tied.sh $(FLOW_RESULTS)/3_3_place_gp.odb \
	    $(FLOW_RESULTS)/1_2_yosys.sdc $(TEST_DIR)/spare_placed $(PNR_RUN)

# Every clock gate replaced by enable muxes, so the idle run clocks every flop
test-checks-power: | $(SYNTH_NETLIST)
	mkdir -p $(TEST_DIR)
	python3 tests/cases/netlist_fault.py enable-muxes $(SYNTH_NETLIST) $(TEST_DIR)/enable_muxes.v
	tests/cases/expect_fail.sh check_power $(TEST_DIR)/power.log \
	    $(MAKE) --no-print-directory power CHECK_NETLIST=$(TEST_DIR)/enable_muxes.v \
	    CHECK_DIR=$(TEST_DIR)/power

# The bad power cases, made again from release 1.1's reports and compared
# with the committed ones
POWER_CASES := power_over_limit power_bench_10ns power_wide_over_limit power_wide_bench_8ns

$(TEST_DIR)/power_cases: tests/cases/power_cases.py $(POWER_ACTIVITY) FORCE
	python3 tests/cases/power_cases.py tests/cases/power_release_1_1 $@ --activity $(POWER_ACTIVITY)
	for case in $(POWER_CASES); do diff -r tests/cases/$$case $@/$$case; done

# For each block, a full load over its limit (release 1.1's energy per cycle
# at 8 ns, 28.14 mW, against the grade's 25.4 mW; release 1.1 at 10 ns,
# 22.56 mW, against the derivative's 20.30 mW), and activity taken at the
# other block's period
POWER_OVER_CASE_mackay_emu_125   := power_over_limit
POWER_OVER_TEXT_mackay_emu_125   := FAIL full load 28.14 mW (at most 25.40)
POWER_PERIOD_CASE_mackay_emu_125 := power_bench_10ns
POWER_PERIOD_TEXT_mackay_emu_125 := FAIL workload: clk at 10.000 ns in the activity
POWER_OVER_CASE_mackay_emu_wide   := power_wide_over_limit
POWER_OVER_TEXT_mackay_emu_wide   := FAIL full load 22.56 mW (at most 20.30)
POWER_PERIOD_CASE_mackay_emu_wide := power_wide_bench_8ns
POWER_PERIOD_TEXT_mackay_emu_wide := FAIL workload: clk at 8.000 ns in the activity

test-checks-power-limit: $(TEST_DIR)/power_cases
	tests/cases/expect_fail.sh check_power $(TEST_DIR)/power_limit.log \
	    python3 scripts/check_power.py tests/cases/$(POWER_OVER_CASE_$(BLOCK)) --netlist release_1.1 \
	    --design $(DESIGN_FILE) --limit-mw $(POWER_LIMIT_MW) --activity $(POWER_ACTIVITY) --block $(BLOCK)
	grep -q "$(POWER_OVER_TEXT_$(BLOCK))" $(TEST_DIR)/power_limit.log

test-checks-power-period: $(TEST_DIR)/power_cases
	tests/cases/expect_fail.sh check_power $(TEST_DIR)/power_period.log \
	    python3 scripts/check_power.py tests/cases/$(POWER_PERIOD_CASE_$(BLOCK)) --netlist release_1.1 \
	    --design $(DESIGN_FILE) --limit-mw $(POWER_LIMIT_MW) --activity $(POWER_ACTIVITY) --block $(BLOCK)
	grep -q "$(POWER_PERIOD_TEXT_$(BLOCK))" $(TEST_DIR)/power_period.log

# Port activity of a full-load run, on small VCDs written by
# tests/cases/activity_vcd.py: the reference activity of the block, the same
# run with 2,000 quiet cycles added at its end, and three files that the
# reader must refuse (no rx_tvalid, no span of time, a value that is no logic
# level). The first two stand in the block's over-limit case, so the first
# must pass the activity and fail on the full load, and the second must fail
# on the activity.
ACTIVITY_TEST := $(TEST_DIR)/power_activity
ACTIVITY_RUN   = python3 scripts/check_power.py $(ACTIVITY_TEST)/$(1) --netlist release_1.1 --design $(DESIGN_FILE) \
                 --limit-mw $(POWER_LIMIT_MW) --activity $(POWER_ACTIVITY) --block $(BLOCK)

test-checks-power-activity:
	rm -rf $(ACTIVITY_TEST) && mkdir -p $(ACTIVITY_TEST)
	for form in same quiet no-valid empty garbled; do \
	    python3 tests/cases/activity_vcd.py $(POWER_ACTIVITY) $(BLOCK) workload $(ACTIVITY_TEST)/$$form.vcd \
	        --form $$form; \
	done
	for form in same quiet; do \
	    python3 scripts/port_activity.py $(ACTIVITY_TEST)/$$form.vcd $(ACTIVITY_TEST)/$$form.activity; \
	    cp -r tests/cases/$(POWER_OVER_CASE_$(BLOCK)) $(ACTIVITY_TEST)/$$form; \
	    cp $(ACTIVITY_TEST)/$$form.activity $(ACTIVITY_TEST)/$$form/workload.activity; \
	done
	tests/cases/expect_fail.sh check_power $(ACTIVITY_TEST)/same.log $(call ACTIVITY_RUN,same)
	grep -q "^activity: workload .*(as the reference)" $(ACTIVITY_TEST)/same.log
	grep -q "$(POWER_OVER_TEXT_$(BLOCK))" $(ACTIVITY_TEST)/same.log
	tests/cases/expect_fail.sh check_power $(ACTIVITY_TEST)/quiet.log $(call ACTIVITY_RUN,quiet)
	grep -q "FAIL workload: port activity" $(ACTIVITY_TEST)/quiet.log
	for form in no-valid empty garbled; do \
	    tests/cases/expect_fail.sh port_activity $(ACTIVITY_TEST)/$$form.log \
	        python3 scripts/port_activity.py $(ACTIVITY_TEST)/$$form.vcd $(ACTIVITY_TEST)/$$form.activity; \
	    test ! -e $(ACTIVITY_TEST)/$$form.activity; \
	done

# A grid plan whose TopMetal1 pitch differs from the routed straps
test-checks-views: $(VIEWS)
	mkdir -p $(TEST_DIR)
	sed 's/-layer TopMetal1 -width 5.0 -pitch 75.6/-layer TopMetal1 -width 5.0 -pitch 70.0/' flow/pdn.tcl \
	    > $(TEST_DIR)/pdn_pitch.tcl
	! cmp -s flow/pdn.tcl $(TEST_DIR)/pdn_pitch.tcl
	tests/cases/expect_fail.sh view_figures $(TEST_DIR)/views.log \
	    python3 scripts/view_figures.py $(FINAL_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP)_slow.lib \
	    $(FINAL_DIR)/$(TOP)_fast.lib $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).scan_chains.txt \
	    --pdn $(TEST_DIR)/pdn_pitch.tcl --sdc $(FUNC_SDC) --out $(TEST_DIR)/view_figures.txt

# The port budgets as the functional constraints give them, then from a copy
# of the constraints without the clk clock
test-checks-view-budgets:
	mkdir -p $(TEST_DIR)
	python3 scripts/view_figures.py --sdc $(FUNC_SDC) --budgets
	rm -rf $(TEST_DIR)/constraints && cp -r constraints $(TEST_DIR)/constraints
	grep -v '^create_clock -name clk ' constraints/func.sdc > $(TEST_DIR)/constraints/func.sdc
	! cmp -s constraints/func.sdc $(TEST_DIR)/constraints/func.sdc
	tests/cases/expect_fail.sh view_figures $(TEST_DIR)/view_budgets.log \
	    python3 scripts/view_figures.py --sdc $(TEST_DIR)/constraints/$(BLOCK)/func.sdc --budgets

# -----------------------------------------------------------------------------
# Synthesis against comment changes
# -----------------------------------------------------------------------------

# Copies of the constraints that differ in comments and blank lines only must
# give the netlist of the committed ones. The second copy puts a comment that
# ends in a backslash above the clk clock, which takes the clock into the
# comment, and the comparison must fail on it. The block's own constraints, alone in a folder, cannot
# source the shared ones, and the log check of synthesis must fail on that.
# Unlike test-checks, this target runs synthesis three times.
COMMENTS_DIR := $(TEST_DIR)/sdc_comments

.PHONY: test-synth-comments

test-synth-comments: $(SYNTH_NETLIST)
	rm -rf $(COMMENTS_DIR)
	python3 tests/cases/sdc_comments.py constraints $(COMMENTS_DIR)/comments
	python3 tests/cases/sdc_comments.py constraints $(COMMENTS_DIR)/swallowed --swallow
	$(call SYNTH_SDC_RUN,$(COMMENTS_DIR)/comments,$(COMMENTS_DIR)/comments/$(BLOCK)/func.sdc) \
	    > $(COMMENTS_DIR)/comments/synth.log 2>&1
	python3 tests/cases/compare_netlists.py $(SYNTH_NETLIST) $(COMMENTS_DIR)/comments/$(TOP).v
	$(call SYNTH_SDC_RUN,$(COMMENTS_DIR)/swallowed,$(COMMENTS_DIR)/swallowed/$(BLOCK)/func.sdc) \
	    > $(COMMENTS_DIR)/swallowed/synth.log 2>&1
	tests/cases/expect_fail.sh synth_comments $(COMMENTS_DIR)/swallowed/compare.log \
	    python3 tests/cases/compare_netlists.py $(SYNTH_NETLIST) $(COMMENTS_DIR)/swallowed/$(TOP).v
	mkdir -p $(COMMENTS_DIR)/alone/$(BLOCK)
	cp $(FUNC_SDC) $(COMMENTS_DIR)/alone/$(BLOCK)/func.sdc
	$(call SYNTH_SDC_RUN,$(COMMENTS_DIR)/alone,$(COMMENTS_DIR)/alone/$(BLOCK)/func.sdc) \
	    > $(COMMENTS_DIR)/alone/synth.log 2>&1
	tests/cases/expect_fail.sh synth_log $(COMMENTS_DIR)/alone/check.log \
	    $(call SYNTH_LOG_CHECK,$(COMMENTS_DIR)/alone/synth.log)

# Synthesis of a copy of the RTL whose select of the presence bits in the
# readout runs past their range (tests/cases/equal_faults/) must fail the log
# check of synthesis, although no output shows that fault
SYNTH_RANGE_DIR := $(TEST_DIR)/synth_range

.PHONY: test-synth-log

test-synth-log:
	rm -rf $(SYNTH_RANGE_DIR) && mkdir -p $(SYNTH_RANGE_DIR)/rtl
	cp --parents $(RTL_FILES) $(SYNTH_RANGE_DIR)/rtl/
	python3 tests/cases/rtl_fault.py tests/cases/equal_faults/overlap_read_range.fault $(SYNTH_RANGE_DIR)/rtl
	$(call SYNTH_FILES_RUN,$(SYNTH_RANGE_DIR),$(addprefix $(SYNTH_RANGE_DIR)/rtl/,$(RTL_FILES))) \
	    > $(SYNTH_RANGE_DIR)/synth.log 2>&1
	tests/cases/expect_fail.sh synth_log $(SYNTH_RANGE_DIR)/check.log \
	    $(call SYNTH_LOG_CHECK,$(SYNTH_RANGE_DIR)/synth.log)
	grep -q "^synth_log: FAIL a select runs past the range" $(SYNTH_RANGE_DIR)/check.log || \
	    { echo "test-synth-log: the copy failed for another reason"; exit 1; }
