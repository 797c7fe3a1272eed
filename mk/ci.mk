# What CI runs on every landing: make ci

.PHONY: ci ci-signoff ci-layout

# Fourteen lanes run side by side on 15 cores. Each level's bench, coverage and
# mutants are three sign-off runs at two threads, one lane each (the finals with
# ECO 1 and ECO 2 on their patched copies, whose runs wait for the patch step):
# a run builds its Verilator models one at a time, each a C++ build of about 16
# minutes that one large file bounds, and the three checks build three models,
# so one run of all three took some 50 minutes where three runs take about 20
# (runs/ci_time.rst). The layouts and their checks run at eight threads, and the
# depth runs with the base's early sign-off, which waits for the base's
# placement, then the early sign-off of each ECO level on its synthesized
# netlist. Steps that read a layout stay in the layout lane, so no two makes
# build one target.
CI_JOBS := 3
CI_BENCH_JOBS := 2
comma := ,
ci_bench = signoff run signoff/tbs_$(1).toml --only $(2) -j $(CI_BENCH_JOBS) --out build/ci/$(3)_$(1)

ci:
	scripts/ci_steps.sh \
	  "lock signoff lock" \
	  "bench_final $(call ci_bench,final,lock$(comma)design$(comma)bench,bench)" \
	  -- \
	  "coverage_final $(call ci_bench,final,coverage,coverage)" \
	  -- \
	  "mutants_final $(call ci_bench,final,mutants,mutants)" \
	  -- \
	  "bench_base $(call ci_bench,base,lock$(comma)design$(comma)bench,bench)" \
	  -- \
	  "coverage_base $(call ci_bench,base,coverage,coverage)" \
	  -- \
	  "mutants_base $(call ci_bench,base,mutants,mutants)" \
	  -- \
	  "eco1_sources make eco1-src" \
	  "bench_eco1 $(call ci_bench,final_eco1,lock$(comma)design$(comma)bench,bench)" \
	  -- \
	  "coverage_eco1 scripts/ci_after.sh eco1_sources $(call ci_bench,final_eco1,coverage,coverage)" \
	  -- \
	  "mutants_eco1 scripts/ci_after.sh eco1_sources $(call ci_bench,final_eco1,mutants,mutants)" \
	  -- \
	  "eco2_sources make eco2-src" \
	  "bench_eco2 $(call ci_bench,final_eco2,lock$(comma)design$(comma)bench,bench)" \
	  -- \
	  "coverage_eco2 scripts/ci_after.sh eco2_sources $(call ci_bench,final_eco2,coverage,coverage)" \
	  -- \
	  "mutants_eco2 scripts/ci_after.sh eco2_sources $(call ci_bench,final_eco2,mutants,mutants)" \
	  -- \
	  "place_final make place-final" \
	  "place_base make place-base" \
	  "floorplan_final make check-floorplan-final" \
	  "floorplan_base make check-floorplan-base" \
	  "floorplan_selftest make check-floorplan-selftest" \
	  "flow_checks make check-flow-selftest" \
	  "pins_placed make pin-compare PIN_COMPARE_FINAL=build/final/layout/3_place.def PIN_COMPARE_BASE=build/base/layout/3_place.def" \
	  "pins_selftest make pin-compare-selftest PIN_COMPARE_FINAL=build/final/layout/3_place.def" \
	  "equiv_final make equiv-layout-final" \
	  "early_final signoff run signoff/tbs_final.toml --early build/final/layout/3_place.def -j $(CI_JOBS) --out build/ci/early_final" \
	  -- \
	  "depths make depths" \
	  "early_base scripts/ci_after.sh place_base signoff run signoff/tbs_base.toml --early build/base/layout/3_place.def -j $(CI_JOBS) --out build/ci/early_base" \
	  "synth_eco1 scripts/ci_after.sh eco1_sources make synth-final_eco1" \
	  "early_eco1 signoff run signoff/tbs_final_eco1.toml --early build/final_eco1/synth/synth.v -j $(CI_JOBS) --out build/ci/early_eco1" \
	  "synth_eco2 scripts/ci_after.sh eco2_sources make synth-final_eco2" \
	  "early_eco2 signoff run signoff/tbs_final_eco2.toml --early build/final_eco2/synth/synth.v -j $(CI_JOBS) --out build/ci/early_eco2"
