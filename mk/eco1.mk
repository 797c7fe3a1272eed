# ECO 1 on the final (fill stall counter): make eco1-src, sim-final_eco1, eco1-cells
# The released RTL, model, bench and run list stay as they are; the patches in
# eco/eco1/ are applied to copies under build/final_eco1/src.

.PHONY: eco1-src eco1-cells

ECO1_DIR := build/final_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(wildcard eco/eco1/*.patch)
ECO1_INPUTS := $(ECO1_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv rtl/*.f) model/tbs_ref_model.sv $(wildcard tb/*.sv) \
  tb/runs.txt $(wildcard constraints/*.sdc)

# Copies with the patches applied, remade when the content of an input changes
$(ECO1_DIR)/src.sha256: FORCE_SIM_LIST
	@mkdir -p $(@D)
	@sha256sum $(ECO1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SRC)/patch.log: $(ECO1_DIR)/src.sha256
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tb
	@cp -r rtl model constraints $(ECO1_SRC)/ && cp tb/*.sv tb/runs.txt $(ECO1_SRC)/tb/
	@for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch >> $@.new 2>&1 \
	    || { cat $@.new; echo "$$patch: does not apply to the released sources"; rm -f $@.new; exit 1; }; \
	done
	@mv $@.new $@
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"

eco1-src: $(ECO1_SRC)/patch.log

# Simulation of the patched copies with the patched bench and run list
build/final_eco1/sim/files.f: $(ECO1_SRC)/patch.log $(SIM_MODELS)
	@mkdir -p $(@D)
	@{ sed 's#^rtl/#$(ECO1_SRC)/rtl/#' $(ECO1_SRC)/rtl/files_final.f; printf '%s\n' $(SIM_MODELS) \
	   $(ECO1_SRC)/model/tbs_ref_model.sv $(ECO1_SRC)/tb/tbs_tb.sv; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sim-final_eco1: SIM_RUNS := $(ECO1_SRC)/tb/runs.txt

# New registers and the logic ahead of them, from the two netlists
$(ECO1_DIR)/layout/eco1_cells.tcl: build/final/synth/synth.v $(ECO1_DIR)/synth/synth.v scripts/eco_cones.py \
  scripts/verilog_netlist.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py build/final/synth/synth.v $(ECO1_DIR)/synth/synth.v --out $@.new
	@mv $@.new $@

eco1-cells: $(ECO1_DIR)/layout/eco1_cells.tcl
build/final_eco1/sim/obj/Vtbs_tb: $(ECO1_SRC)/patch.log

# Sources of a revision for the own checks: the finals with ECO 1 and ECO 2 run
# from the patched copies of the final's RTL, bench and run list.
rev_source = $(if $(filter final_eco1,$(1)),$(ECO1_SRC)/,$(if $(filter final_eco2,$(1)),$(ECO2_SRC)/))
rev_rtl = $(if $(filter final_eco1 final_eco2,$(1)),final,$(1))
$(foreach check,scan x idle,check-$(check)-final_eco1): $(ECO1_SRC)/patch.log

# Floorplan and chain targets of the routed ECO layout. The ECO keeps the
# final's placement, whose start gives the utilization, and its pins and
# macros must be the final's.
check-floorplan-final_eco1: $(ECO1_DIR)/layout/final.odb build/final/layout/3_place.odb
	python3 scripts/check_floorplan.py --rev final --routed --placement build/final/layout/3_place.def \
	  --reference build/final/layout/3_place.def $(ECO1_DIR)/layout/final.def

# Outline, pins, macros and M8/M9 straps of the base against the final with ECO 1
build/handoff/pin_compare_eco1.rpt: $(ECO1_DIR)/layout/final.def build/base/layout/final.def scripts/pin_compare.py
	@mkdir -p $(@D)
	python3 scripts/pin_compare.py --labels final_eco1 base $(ECO1_DIR)/layout/final.def build/base/layout/final.def \
	  > $@.new || { head -40 $@.new; echo "full report in $@.new"; exit 1; }
	@mv $@.new $@
	@grep '^verdict' $@

pin-compare-eco1: build/handoff/pin_compare_eco1.rpt
.PHONY: check-floorplan-final_eco1 pin-compare-eco1
