# Testmode run on patched copies of the RTL: make bench-faults (REV=base for the base revision)

.PHONY: bench-faults

FAULT_REV := $(if $(REV),$(REV),final)
FAULT_RUN := +next=testmode
FAULT_NAMES := $(basename $(notdir $(wildcard sim/faults/*.patch)))
FAULT_BUILDS := unpatched $(FAULT_NAMES)

# Copy of the RTL with one patch applied
$(foreach name,$(FAULT_NAMES),build/faults/$(name)/patch.log): build/faults/%/patch.log: sim/faults/%.patch \
  $(wildcard rtl/*.sv rtl/*/*.sv rtl/*.f)
	@rm -rf $(@D)/rtl && mkdir -p $(@D) && cp -r rtl $(@D)/rtl
	@cd $(@D) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$< > patch.log.new 2>&1 \
	  || { cat patch.log.new; echo "$<: does not apply to rtl/"; exit 1; }
	@mv $@.new $@

build/faults/unpatched/patch.log: $(wildcard rtl/*.sv rtl/*/*.sv rtl/*.f)
	@rm -rf $(@D)/rtl && mkdir -p $(@D) && cp -r rtl $(@D)/rtl
	@echo "no patch" > $@

# File list of the revision, pointing at the copy
$(foreach name,$(FAULT_BUILDS),build/faults/$(name)/sim/files.f): build/faults/%/sim/files.f: build/faults/%/patch.log \
  $(SIM_MODELS) $(SIM_BENCH) FORCE_SIM_LIST
	@[ -f rtl/$(FAULT_REV)/tbs_rev_pkg.sv ] || { echo "no revision $(FAULT_REV) in rtl/"; exit 1; }
	@mkdir -p $(@D)
	@{ if [ -f rtl/files_$(FAULT_REV).f ]; then cat rtl/files_$(FAULT_REV).f; \
	   else printf '%s\n' $(call SIM_RTL_FALLBACK,$(FAULT_REV)); fi | sed 's#^rtl/#build/faults/$*/rtl/#'; \
	   printf '%s\n' $(SIM_MODELS) $(SIM_BENCH); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The bench's own build rule (mk/sim.mk) makes build/faults/NAME/sim/obj/Vtbs_tb from that list
$(foreach name,$(FAULT_BUILDS),build/faults/$(name)/sim/obj/Vtbs_tb): build/faults/%/sim/obj/Vtbs_tb: build/faults/%/patch.log

# Verdicts
# The unpatched copy must pass as in make sim-REV. A patched copy passes when the
# bench ends in BENCH FAIL, the first line of sim/faults/NAME.expect is among its
# failures, and every failure it prints matches a line of that file.
bench-faults: $(foreach name,$(FAULT_BUILDS),build/faults/$(name)/sim/obj/Vtbs_tb)
	@args=$$(grep -F -e '$(FAULT_RUN)' $(SIM_RUNS)); \
	[ "$$(printf '%s\n' "$$args" | grep -c .)" -eq 1 ] || { echo "$(SIM_RUNS): not exactly one run with $(FAULT_RUN)"; exit 1; }; \
	echo "revision $(FAULT_REV), run $$args"; \
	start=$$(date +%s.%N); failed=0; \
	for name in $(FAULT_BUILDS); do \
	  dir=build/faults/$$name/sim; log=$$dir/testmode.log; expect=sim/faults/$$name.expect; \
	  t0=$$(date +%s.%N); \
	  $$dir/obj/Vtbs_tb $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep '^BENCH' $$log | tail -n 1); \
	  verdict=FAIL; reason=; \
	  if [ $$name = unpatched ]; then \
	    if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	      verdict=pass; else reason="$$(grep -m1 'BENCH FAIL' $$log || echo "exit $$rc, no BENCH PASS")"; fi; \
	  else \
	    sed '/^$$/d' $$expect > $$dir/expect.txt 2>/dev/null; \
	    wanted=$$(head -n 1 $$dir/expect.txt); \
	    grep '^BENCH FAIL at ' $$log > $$dir/failures.txt; \
	    if [ -z "$$wanted" ]; then reason="no expected message in $$expect"; \
	    elif [ $$rc -ne 0 ]; then reason="simulator exit $$rc"; \
	    elif grep -q -e '%Error' -e 'Assertion failed' $$log; then reason="$$(grep -m1 -e '%Error' -e 'Assertion failed' $$log)"; \
	    elif [ "$${last#BENCH FAIL: }" = "$$last" ]; then reason="run did not fail: $${last:-no BENCH line}"; \
	    elif ! grep -q -F -e "$$wanted" $$dir/failures.txt; then reason="expected failure missing"; \
	    elif grep -v -F -f $$dir/expect.txt $$dir/failures.txt > $$dir/other.txt; then reason="other failure: $$(head -n 1 $$dir/other.txt)"; \
	    else verdict=pass; fi; \
	  fi; \
	  [ $$verdict = pass ] || failed=$$((failed + 1)); \
	  printf '%-28s %-4s %6.2f s  %s\n' $$name $$verdict $$(echo "$$t1 - $$t0" | bc) "$$reason"; \
	  grep -e '^BENCH FAIL' -e '^functional mode:' -e '^test mode:' $$log | sed 's/^/    /'; \
	done; \
	printf 'total %.2f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$failed; \
	[ $$failed -eq 0 ]
