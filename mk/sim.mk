# Top-level testbench: make sim-base, sim-final (the simulator's four-state runs are in tools/)

.PHONY: sim-base sim-final sim-final_eco1 sim-final_eco2

SIM_THREADS := 4
SIM_PERIOD_NS := 0.909
SIM_RUNS := tb/runs.txt
SIM_MODELS := sim/fakeram_256x128.sv sim/ICGx2_ASAP7_75t_R.sv
SIM_BENCH := model/tbs_ref_model.sv tb/tbs_tb.sv
SIM_RTL_FALLBACK = rtl/tbs_pkg.sv rtl/$(1)/tbs_rev_pkg.sv \
  $(filter-out rtl/tbs_pkg.sv rtl/intrados_tbs.sv,$(wildcard rtl/tbs_*.sv)) rtl/intrados_tbs.sv

# Sources: the revision's RTL list, then the macro models and the bench
build/%/sim/files.f: $(SIM_MODELS) $(SIM_BENCH) $(wildcard rtl/files_*.f) FORCE_SIM_LIST
	@mkdir -p $(@D)
	@if [ -f rtl/files_$*.f ]; then cat rtl/files_$*.f; else printf '%s\n' $(call SIM_RTL_FALLBACK,$*); fi > $@.new
	@printf '%s\n' $(SIM_MODELS) $(SIM_BENCH) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: build/%/sim/files.f build/%/sim/obj/Vtbs_tb
.PHONY: FORCE_SIM_LIST
FORCE_SIM_LIST:

# x-initial unique lets +verilator+rand+reset+2 randomize every register at run time
build/%/sim/obj/Vtbs_tb: build/%/sim/files.f $(SIM_BENCH) $(wildcard rtl/*.sv rtl/*/*.sv)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module tbs_tb -f $< --Mdir $(@D) --build-jobs $(SIM_THREADS) -o Vtbs_tb > build/$*/sim/build.log 2>&1 \
	  || { grep -A4 '%Error' build/$*/sim/build.log | head -40; exit 1; }

sim-base sim-final sim-final_eco1 sim-final_eco2: sim-%: build/%/sim/obj/Vtbs_tb
	@mkdir -p build/$*/sim/logs
	@start=$$(date +%s.%N); failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=build/$*/sim/logs/$$name.log; \
	  t0=$$(date +%s.%N); \
	  build/$*/sim/obj/Vtbs_tb $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-52s %-4s %6.2f s  %s\n' "$$name" $$verdict $$(echo "$$t1 - $$t0" | bc) "$$(grep -m1 'BENCH FAIL' $$log)"; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done < $(SIM_RUNS); \
	printf 'total %.2f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$failed; \
	[ $$failed -eq 0 ]
