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
