# ECO 2 on the final with ECO 1 (read-only write error): make eco2-src, sim-final_eco2
# The released sources stay as they are; the ECO 1 patches and then those in
# eco/eco2/ are applied to copies under build/final_eco2/src.

.PHONY: eco2-src

ECO2_DIR := build/final_eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch))
ECO2_INPUTS := $(ECO2_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv rtl/*.f) model/tbs_ref_model.sv $(wildcard tb/*.sv) \
  tb/runs.txt $(wildcard constraints/*.sdc)

# Copies with the patches applied, remade when the content of an input changes
$(ECO2_DIR)/src.sha256: FORCE_SIM_LIST
	@mkdir -p $(@D)
	@sha256sum $(ECO2_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SRC)/patch.log: $(ECO2_DIR)/src.sha256
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tb
	@cp -r rtl model constraints $(ECO2_SRC)/ && cp tb/*.sv tb/runs.txt $(ECO2_SRC)/tb/
	@for patch in $(ECO2_PATCHES); do \
	  echo "$$patch" >> $@.new; \
	  patch -d $(ECO2_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch >> $@.new 2>&1 \
	    || { cat $@.new; echo "$$patch: does not apply to the released sources with the patches before it"; \
	         rm -f $@.new; exit 1; }; \
	done
	@mv $@.new $@
	@echo "eco2: $(words $(ECO2_PATCHES)) patches applied in $(ECO2_SRC)"

eco2-src: $(ECO2_SRC)/patch.log

# Simulation of the patched copies with the patched bench and run list
build/final_eco2/sim/files.f: $(ECO2_SRC)/patch.log $(SIM_MODELS)
	@mkdir -p $(@D)
	@{ sed 's#^rtl/#$(ECO2_SRC)/rtl/#' $(ECO2_SRC)/rtl/files_final.f; printf '%s\n' $(SIM_MODELS) \
	   $(ECO2_SRC)/model/tbs_ref_model.sv $(ECO2_SRC)/tb/tbs_tb.sv; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sim-final_eco2: SIM_RUNS := $(ECO2_SRC)/tb/runs.txt
build/final_eco2/sim/obj/Vtbs_tb: $(ECO2_SRC)/patch.log

# Metal-only layout change on the final with ECO 1: make eco2
# The new register and the logic ahead of it come from a synthesis of the
# changed module with only the spare masters free.
ECO2_MODULE := tbs_ahb_regs
ECO2_REGISTER := read_only_error
ECO2_SPARE_MASTERS := INVx2,BUFx2,NAND2xp5,NOR2xp33,AOI22xp5,OAI22xp5,XOR2xp5
$(ECO2_DIR)/layout/eco2_cone.tcl: $(ECO2_DIR)/spares_synth/synth.v scripts/eco2_cone.py scripts/eco_cones.py \
  scripts/verilog_netlist.py
	@mkdir -p $(@D)
	python3 scripts/eco2_cone.py $< $(ECO2_REGISTER) --masters $(ECO2_SPARE_MASTERS) --out $@.new
	@mv $@.new $@

.PHONY: eco2 eco2-cone
eco2-cone: $(ECO2_DIR)/layout/eco2_cone.tcl
eco2: final-final_eco2
	@$(MAKE) --no-print-directory mask-list

# Own checks, floorplan and pins of the final with ECO 2
$(foreach check,scan x idle,check-$(check)-final_eco2): $(ECO2_SRC)/patch.log

check-floorplan-final_eco2: $(ECO2_DIR)/layout/final.odb build/final/layout/3_place.odb
	python3 scripts/check_floorplan.py --rev final --routed --placement build/final/layout/3_place.def \
	  --reference build/final/layout/3_place.def $(ECO2_DIR)/layout/final.def

# Outline, pins, macros and M8/M9 straps of the base against the final with ECO 2
build/handoff/pin_compare_eco2.rpt: $(ECO2_DIR)/layout/final.def build/base/layout/final.def scripts/pin_compare.py
	@mkdir -p $(@D)
	python3 scripts/pin_compare.py --labels final_eco2 base $(ECO2_DIR)/layout/final.def build/base/layout/final.def \
	  > $@.new || { head -40 $@.new; echo "full report in $@.new"; exit 1; }
	@mv $@.new $@
	@grep '^verdict' $@

pin-compare-eco2: build/handoff/pin_compare_eco2.rpt
.PHONY: check-floorplan-final_eco2 pin-compare-eco2
