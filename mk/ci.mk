# What CI runs on every landing: make ci

.PHONY: ci ci-signoff ci-layout

# Five lanes run side by side on 15 cores: one bench run a revision at three
# threads each (the final with ECO 1 on its patched copies), the layouts and
# their checks at eight, and the depth runs with the base's early sign-off,
# which waits for the base's placement, then the early sign-off of the final
# with ECO 1 on its synthesized netlist. Steps that read a layout stay in the
# layout lane, so no two makes build one target.
CI_JOBS := 3

ci:
	scripts/ci_steps.sh \
	  "lock signoff lock" \
	  "bench_final signoff run signoff/tbs_final.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out build/ci/signoff_final" \
	  -- \
	  "bench_base signoff run signoff/tbs_base.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out build/ci/signoff_base" \
	  -- \
	  "eco1_sources make eco1-src" \
	  "bench_eco1 signoff run signoff/tbs_final_eco1.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out build/ci/signoff_eco1" \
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
	  "early_eco1 signoff run signoff/tbs_final_eco1.toml --early build/final_eco1/synth/synth.v -j $(CI_JOBS) --out build/ci/early_eco1"
