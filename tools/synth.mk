# Synthesis by revision: make synth-base, make synth-final; DEPTH=N sets another queue depth

.PHONY: synth-base synth-final FORCE
.DELETE_ON_ERROR:
.PRECIOUS: build/%/inputs.sha256

synth_dir = build/$(1)/synth$(if $(DEPTH),_depth$(DEPTH))

synth-base: $(call synth_dir,base)/synth.v
synth-final: $(call synth_dir,final)/synth.v

# Input stamp
# The stamp holds the hashes of every input and is rewritten only when one of
# them changes, so a touched but unchanged file triggers no new run.
build/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@revision=$(firstword $(subst /, ,$*)); \
	{ gatesyn --version; echo "depth $(DEPTH)"; \
	  sha256sum tools/synth.tcl constraints/*.sdc rtl/files_$$revision.f $$(grep -v '^#' rtl/files_$$revision.f); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/synth.v: build/%/inputs.sha256
	@revision=$(firstword $(subst /, ,$*)); start=$$(date +%s); \
	echo "synthesis of $$revision into $(@D)"; \
	gatesyn tools/synth.tcl $$revision $(@D) $(DEPTH) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "runtime_s $$(( $$(date +%s) - start ))" >> $(@D)/summary.txt; \
	cat $(@D)/summary.txt

# The final with ECO 1: the released script on the patched copies, run in the
# copies' folder so that it reads their file list and constraints
ECO1_SYNTH_SRC := build/final_eco1/src
build/final_eco1/synth/inputs.sha256: FORCE $(ECO1_SYNTH_SRC)/patch.log
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum tools/synth.tcl $(ECO1_SYNTH_SRC)/constraints/*.sdc $(ECO1_SYNTH_SRC)/rtl/files_final.f \
	  $$(grep -v '^#' $(ECO1_SYNTH_SRC)/rtl/files_final.f | sed 's#^#$(ECO1_SYNTH_SRC)/#'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/final_eco1/synth/synth.v: build/final_eco1/synth/inputs.sha256
	@start=$$(date +%s); echo "synthesis of final with ECO 1 into $(@D)"; \
	cd $(ECO1_SYNTH_SRC) && gatesyn $(CURDIR)/tools/synth.tcl final ../synth > ../synth/synth.log 2>&1 \
	  || { tail -20 ../synth/synth.log; exit 1; }; \
	echo "runtime_s $$(( $$(date +%s) - start ))" >> ../synth/summary.txt; cat ../synth/summary.txt
synth-final_eco1: build/final_eco1/synth/synth.v
.PHONY: synth-final_eco1

# The final with ECO 2, in the same way from its own patched copies
ECO2_SYNTH_SRC := build/final_eco2/src
build/final_eco2/synth/inputs.sha256: FORCE $(ECO2_SYNTH_SRC)/patch.log
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum tools/synth.tcl $(ECO2_SYNTH_SRC)/constraints/*.sdc $(ECO2_SYNTH_SRC)/rtl/files_final.f \
	  $$(grep -v '^#' $(ECO2_SYNTH_SRC)/rtl/files_final.f | sed 's#^#$(ECO2_SYNTH_SRC)/#'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/final_eco2/synth/synth.v: build/final_eco2/synth/inputs.sha256
	@start=$$(date +%s); echo "synthesis of final with ECO 2 into $(@D)"; \
	cd $(ECO2_SYNTH_SRC) && gatesyn $(CURDIR)/tools/synth.tcl final ../synth > ../synth/synth.log 2>&1 \
	  || { tail -20 ../synth/synth.log; exit 1; }; \
	echo "runtime_s $$(( $$(date +%s) - start ))" >> ../synth/summary.txt; cat ../synth/summary.txt
synth-final_eco2: build/final_eco2/synth/synth.v
.PHONY: synth-final_eco2

# The changed module of ECO 2 mapped to the spare cells' masters, for the
# metal-only layout change
build/final_eco2/spares_synth/inputs.sha256: FORCE $(ECO2_SYNTH_SRC)/patch.log
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum tools/synth_spares.tcl $(ECO2_SYNTH_SRC)/rtl/files_final.f \
	  $$(grep -v '^#' $(ECO2_SYNTH_SRC)/rtl/files_final.f | sed 's#^#$(ECO2_SYNTH_SRC)/#'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/final_eco2/spares_synth/synth.v: build/final_eco2/spares_synth/inputs.sha256
	@echo "synthesis of $(ECO2_MODULE) onto the spare masters into $(@D)"
	@gatesyn tools/synth_spares.tcl $(ECO2_SYNTH_SRC) $(ECO2_MODULE) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
