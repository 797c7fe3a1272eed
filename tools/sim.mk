# Four-state runs of the top-level testbench with Poppy: make sim4-base, sim4-final

.PHONY: sim4-base sim4-final

SIM4_SEED := 1
SIM4_THREADS := 4

sim4-base sim4-final: sim4-%: build/%/sim/files.f
	@mkdir -p build/$*/sim4/logs
	@start=$$(date +%s); failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=build/$*/sim4/logs/$$name.log; \
	  poppy sim -f build/$*/sim/files.f --top tbs_tb --seed $(SIM4_SEED) --threads 1 --build-threads $(SIM4_THREADS) \
	    --cache build/$*/sim4/cache $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  last=$$(grep '^BENCH' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-52s %-4s  %s\n' "$$name" $$verdict "$$(grep -m1 'BENCH FAIL' $$log)"; \
	done < $(SIM_RUNS); \
	echo "total $$(( $$(date +%s) - start )) s, $$failed failed"; \
	[ $$failed -eq 0 ]

# Simulator command of make depths (mk/depths.mk): file list, cache folder, plusargs
DEPTH_SIM = poppy sim -f $(1) --top tbs_tb --seed $(SIM4_SEED) --threads 1 --build-threads $(SIM4_THREADS) --cache $(2) $(3)
