# =============================================================================
# Makefile : build and check targets of mackay_emu
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

TOP          := mackay_emu
RTL_FILES    := rtl/mackay_pkg.sv $(filter-out rtl/mackay_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC     := constraints/func.sdc
FLOW_SDC     := flow/mackay_emu.sdc

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM         := RM_IHPSG13_1P_1024x64_c2_bm_bist

SYNTH_DIR    := build/synth
FLOW_DIR     := build/flow
FLOW_RESULTS := $(CURDIR)/$(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/base
EQUIV_DIR    := build/equiv

UNITS := mackay_rx_gate mackay_fd_filter mackay_bank_writer mackay_sram_strip \
         mackay_readout mackay_ctrl mackay_ahb_regs mackay_cfg_cdc

include tools/tools.mk

.PHONY: all synth synth-units floorplan place place-report place-picture \
        ci ci-place check-placed check-floorplan early equiv \
        test-checks clean-flow clean

all: place place-report

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/unit_counts.txt

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) constraints/crossings.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/unit_counts.txt: $(RTL_FILES) $(FUNC_SDC) constraints/crossings.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_UNITS_RUN) 2>&1 | tee $(SYNTH_DIR)/synth_units.log

synth-units: $(SYNTH_DIR)/unit_counts.txt
	cat $<

# -----------------------------------------------------------------------------
# Layout through detailed placement
# -----------------------------------------------------------------------------

# The SRAM views give their read data a capacitance limit of 6.4e-14 pF, a
# unit slip for the 0.064 pF at which their load tables end. The flow reads
# copies with the limit mended, so that repair sees the real one.
SRAM_CORNERS := slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
SRAM_LIBS    := $(foreach corner,$(SRAM_CORNERS),$(FLOW_DIR)/lib/$(SRAM)_$(corner).lib)

$(FLOW_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

FLOW_INPUTS := $(SYNTH_NETLIST) $(FLOW_DIR)/outline.mk $(SRAM_LIBS) $(FLOW_SDC) $(FUNC_SDC) \
               constraints/crossings.sdc flow/config.mk

$(FLOW_DIR)/outline.mk: $(SYNTH_NETLIST) flow/outline.tcl
	mkdir -p $(FLOW_DIR)
	OUTLINE_NETLIST=$(SYNTH_NETLIST) OUTLINE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) flow/outline.tcl 2>&1 | tee $(FLOW_DIR)/outline.log

# A new netlist, outline or constraint starts the flow again from the floorplan.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_INPUTS)
	rm -rf $(FLOW_RESULTS) $(CURDIR)/$(FLOW_DIR)/logs $(CURDIR)/$(FLOW_DIR)/reports
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $@
	echo "source $(CURDIR)/$(FLOW_SDC)" > $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_RUN) floorplan

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_RUN) place
	$(MAKE) $(FLOW_DIR)/3_place.def

$(FLOW_DIR)/%.def: $(FLOW_RESULTS)/%.odb
	DEF_FROM=$< DEF_TO=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/write_def.tcl

place-report: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_DIR)/timing
	for mode in func shift; do \
	    PLACED_DB=$< PLACED_SDC=constraints/$$mode.sdc REPORT_DIR=$(FLOW_DIR)/timing/$$mode \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIB=$(word 1,$(SRAM_LIBS)) \
	        $(PNR_RUN) scripts/report_placed.tcl 2>&1 | tee $(FLOW_DIR)/timing/$$mode.log; \
	done

place-picture: $(FLOW_DIR)/3_place.def
	PICTURE_DEF=$< PICTURE_FILE=$(FLOW_DIR)/3_place.png PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PICTURE_RUN) scripts/picture.tcl

clean-flow:
	rm -rf $(FLOW_DIR)

# -----------------------------------------------------------------------------
# Continuous integration: global placement, its checks and equivalence
# -----------------------------------------------------------------------------

ci: ci-place check-placed check-floorplan early equiv

ci-place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_RUN) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) $(FLOW_DIR)/3_3_place_gp.def

check-placed: $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_DB=$< CHECK_SDC=$(FLOW_RESULTS)/1_2_yosys.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) scripts/check_placed.tcl 2>&1 | tee $(FLOW_DIR)/check_placed.log

check-floorplan: $(FLOW_DIR)/3_3_place_gp.def
	CHECK_DEF=$< CHECK_SETTINGS=flow/config.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

early: $(FLOW_DIR)/3_3_place_gp.def
	signoff run signoff/$(TOP).toml --early $<

# The checker refuses links and inputs in its working folder: it runs in the
# real build folder, with its inputs one level down.
equiv: $(FLOW_RESULTS)/3_3_place_gp.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	EQUIV_DB=$< EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) scripts/write_equiv_netlist.tcl
	$(REFERENCE_RUN) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	cp $(SYNTH_LIBS) $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp tools/equiv.yaml $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) --config job.yaml 2>&1 | tee equiv.log

# -----------------------------------------------------------------------------
# Tests of the project's own checks
# -----------------------------------------------------------------------------

test-checks: $(FLOW_DIR)/3_3_place_gp.def $(FLOW_RESULTS)/3_3_place_gp.odb
	PLATFORM_DIR=$(PLATFORM_DIR) tests/cases/moved_pin.sh $< $(FLOW_DIR)/tests $(PNR_RUN)
	PLATFORM_DIR=$(PLATFORM_DIR) tests/cases/unmatched_constraint.sh $(FLOW_RESULTS)/3_3_place_gp.odb \
	    $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_DIR)/tests $(PNR_RUN)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR)
