# Own checks of the targets that sign-off does not measure: make own-checks-REV,
# check-slvt-REV, check-gated-REV and their self-tests (the simulated checks are in tools/)

# The routed netlist once it exists, else the placed one; NETLIST=FILE overrides.
check_netlist = $(or $(NETLIST),$(if $(wildcard build/$(1)/layout/final.v),build/$(1)/layout/final.v,build/$(1)/layout/3_place.v))
check_dir = build/$(1)/checks

# Kit cell models for every threshold voltage
# The kit gives Verilog for its RVT cells only. The LVT and SLVT cells have the
# same functions, so copies are made with the module names changed.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
build/%/checks/cells.v:
	@mkdir -p $(@D)
	@for tag in R L SL; do \
	  for file in $(KIT_VERILOG)/asap7sc7p5t_*.v $(KIT_VERILOG)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" $$file || exit 1; \
	  done; \
	done > $@.new && mv $@.new $@

# Threshold voltage share and gated flops
$(addprefix check-slvt-,$(CHECK_REVISIONS)): check-slvt-%:
	python3 scripts/check_slvt.py $(call check_netlist,$*)

$(addprefix check-gated-,$(CHECK_REVISIONS)): check-gated-%:
	python3 scripts/check_gated.py $(call check_netlist,$*)

# Self-tests: a limit below the measured share, and a copy of the netlist whose
# scan flops are clocked straight from clk_core, past their clock gates.
SELFTEST_NETLIST = $(call check_netlist,$(SELFTEST_REV))
check-slvt-selftest:
	@if python3 scripts/check_slvt.py --limit 0.01 $(SELFTEST_NETLIST); then \
	  echo "check_slvt passed a limit of 1%"; exit 1; fi
	@echo "check_slvt failed the 1% limit, as it must"

check-gated-selftest:
	@mkdir -p $(call check_dir,$(SELFTEST_REV))/selftest
	@perl -0pe 's/(\bSDFH\w+\s+\S+\s+\(\.CLK\()[^)]*\)/$${1}clk_core)/g' $(SELFTEST_NETLIST) \
	  > $(call check_dir,$(SELFTEST_REV))/selftest/ungated.v
	@if cmp -s $(SELFTEST_NETLIST) $(call check_dir,$(SELFTEST_REV))/selftest/ungated.v; then \
	  echo "no flop clock was changed in the copy"; exit 1; fi
	@if python3 scripts/check_gated.py $(call check_dir,$(SELFTEST_REV))/selftest/ungated.v; then \
	  echo "check_gated passed a netlist without clock gating"; exit 1; fi
	@echo "check_gated failed the ungated copy, as it must"

# Self-test of the chain rules: a copy of the chain list without the tenth flop
# of chain 0 must fail both chain checks, while the list itself, which leaves
# out the unused spare flops, passes. A copy of the netlist whose first spare
# flop takes scan_en at D, outside the chains, must fail too.
chains_selftest_dir = $(call check_dir,$(SELFTEST_REV))/selftest/chains
chains_selftest_layout = $(if $(wildcard build/$(SELFTEST_REV)/layout/final.def),--routed \
  --placement build/$(SELFTEST_REV)/layout/3_place.def build/$(SELFTEST_REV)/layout/final.def,\
  build/$(SELFTEST_REV)/layout/3_place.def)
check-chains-selftest:
	@dir=$(chains_selftest_dir); mkdir -p $$dir; \
	python3 scripts/scan_chains.py build/$(SELFTEST_REV)/layout/scan_chains.txt $(SELFTEST_NETLIST) \
	  --lengths $$dir/lengths.txt --drop-flop $$dir/scan_chains.txt > $$dir/kept.log; status=$$?; \
	cut -c1-160 $$dir/kept.log; \
	if [ $$status -ne 0 ]; then echo "scan_chains failed the chain list itself"; exit 1; fi; \
	if python3 scripts/scan_chains.py $$dir/scan_chains.txt $(SELFTEST_NETLIST) --lengths $$dir/dropped_lengths.txt \
	    > $$dir/dropped.log; then \
	  echo "scan_chains passed the chain list with a flop left out"; exit 1; fi; \
	cat $$dir/dropped.log; \
	if ! grep -q '^FAIL scan report: scan flop .* is in no chain$$' $$dir/dropped.log; then \
	  echo "scan_chains failed the chain list with a flop left out for another reason"; exit 1; fi; \
	if python3 scripts/check_floorplan.py --rev $(SELFTEST_REV) --chains $$dir/scan_chains.txt \
	    $(chains_selftest_layout) > $$dir/floorplan.log; then \
	  echo "check_floorplan passed the chain list with a flop left out"; exit 1; fi; \
	grep '^FAIL' $$dir/floorplan.log | cut -c1-300; \
	echo "both chain checks failed the chain list with a flop left out, as they must"; \
	perl -0pe 's/(\bSDFH\w+\s+spare_\w+\s+\([^;]*?\.D\()[^)]*\)/$${1}scan_en)/' $(SELFTEST_NETLIST) > $$dir/spare_used.v; \
	if cmp -s $(SELFTEST_NETLIST) $$dir/spare_used.v; then echo "no spare flop in $(SELFTEST_NETLIST)"; exit 1; fi; \
	if python3 scripts/scan_chains.py build/$(SELFTEST_REV)/layout/scan_chains.txt $$dir/spare_used.v \
	    --lengths $$dir/spare_lengths.txt > $$dir/spare_used.log; then \
	  echo "scan_chains passed a spare flop in use outside the chains"; exit 1; fi; \
	cat $$dir/spare_used.log; \
	if ! grep -q '^FAIL scan report: spare flop .* is in no chain but has D in use$$' $$dir/spare_used.log; then \
	  echo "scan_chains failed the used spare flop for another reason"; exit 1; fi; \
	echo "scan_chains failed the spare flop in use outside the chains, as it must"

.PHONY: $(foreach check,slvt gated,$(addprefix check-$(check)-,$(CHECK_REVISIONS) selftest)) check-chains-selftest

# Floorplan and scan targets of the final's routed layout, which alone holds
# the spare cells. The utilization is the start of placement's.
check-floorplan-routed-final: build/final/layout/final.odb build/final/layout/3_place.odb
	python3 scripts/check_floorplan.py --rev final --routed --placement build/final/layout/3_place.def \
	  build/final/layout/final.def
.PHONY: check-floorplan-routed-final

# All own checks of a revision
# Every check runs even after a miss. A miss sets its row in tb/pending,
# a pass clears it, and the target fails if any check failed. The final's
# floorplan check reads the routed layout, and its log keeps the usual name.
OWN_CHECKS := scan_shift:check-scan x_check:check-x slvt_share:check-slvt gated_share:check-gated \
              idle_ratio:check-idle floorplan:check-floorplan clock_skew:check-skew reset_timing:check-reset

$(addprefix own-checks-,$(CHECK_REVISIONS)): own-checks-%:
	@mkdir -p $(call check_dir,$*)/logs
	@failed=0; \
	note="$(notdir $(call check_netlist,$*)) at $$(git rev-parse --short HEAD)"; \
	for entry in $(OWN_CHECKS); do \
	  key=tbs_$*-$${entry%%:*}; target=$${entry#*:}-$*; log=$(call check_dir,$*)/logs/$$target.log; \
	  [ $$target = check-floorplan-final ] && target=check-floorplan-routed-final; \
	  if $(MAKE) --no-print-directory $$target > $$log 2>&1; then \
	    echo "pass $$target"; python3 scripts/pending.py $$key; \
	  else \
	    echo "FAIL $$target, see $$log"; grep '^FAIL' $$log | sed 's/^/  /'; \
	    python3 scripts/pending.py $$key $$log --note "$$note"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

own-checks-selftest: check-scan-selftest check-chains-selftest check-x-selftest check-slvt-selftest check-gated-selftest \
  check-idle-selftest check-skew-selftest check-reset-selftest

.PHONY: $(addprefix own-checks-,$(CHECK_REVISIONS) selftest)

# Sign-off: the base, the final with spare cells, the final with ECO 1 (on the final's routed database) and
# the final with ECO 2 (in metal alone on ECO 1's) rebuilt to GDS with their hand-off views, the sign-off
# command on all four at once, and beside those runs the own checks, the read-back of the views and the mask
# list of ECO 2. Every part runs even after a miss, its wall time goes to build/signoff_parts.txt, and a
# summary of each revision's results goes beside its views.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# The pin comparisons are prerequisites instead, so a change of pins, macros or
# upper straps between the revisions stops sign-off before it starts. ECO 2's
# layout takes its cells from a synthesis onto the spare masters, so the
# synthesis of its patched RTL, which its sign-off reads as files.synth, is
# named here.
SIGNOFF_FLAGS ?=
# Each run's longest session is single-threaded (over an hour), so the runs
# share the machine rather than queue one behind the other. Each run's own
# process holds 6 to 10 GB besides its tools: three runs at three jobs each
# peaked at about 40 GB in release 1.1, and four runs at two jobs each ran out
# of the machine's 47 GB in the second release run of 1.2. On such a machine a
# release takes three levels in one run (SIGNOFF_REVISIONS) and the fourth in
# another, or keeps a level's verdict where its inputs have not changed.
SIGNOFF_JOBS ?= 2
SIGNOFF_REVISIONS := final base final_eco1 final_eco2

# A part's command, its log, status and wall time
signoff_part = t0=$$(date +%s); $(2) > $(3) 2>&1; echo $$? > $(3).status; \
  echo "$(1) $$(( $$(date +%s) - t0 )) s" >> build/signoff_parts.txt

.PHONY: signoff
signoff: final-final final-base final-final_eco1 final-final_eco2 handoff-final handoff-base handoff-final_eco1 \
  handoff-final_eco2 pin-compare pin-compare-eco1 pin-compare-eco2 build/final_eco2/synth/synth.v
	@failed=0; \
	for rev in $(SIGNOFF_REVISIONS); do mkdir -p build/$$rev/checks; done; \
	rm -f build/signoff_parts.txt; \
	( for rev in $(SIGNOFF_REVISIONS); do \
	    $(call signoff_part,own-checks-$$rev,$(MAKE) --no-print-directory own-checks-$$rev,build/$$rev/checks/own_checks.log); \
	    $(call signoff_part,readback-$$rev,$(MAKE) --no-print-directory readback-$$rev,build/$$rev/handoff/readback.log); \
	  done; \
	  $(call signoff_part,mask-list,$(MAKE) --no-print-directory mask-list,build/final_eco2/handoff/mask_list.log) ) & \
	for rev in $(SIGNOFF_REVISIONS); do \
	  ( $(call signoff_part,signoff-$$rev,signoff run signoff/tbs_$$rev.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),build/$$rev/checks/signoff.log) ) & \
	done; \
	wait; \
	for rev in $(SIGNOFF_REVISIONS); do \
	  cat build/$$rev/checks/signoff.log; \
	  [ "$$(cat build/$$rev/checks/signoff.log.status)" = 0 ] || failed=$$((failed + 1)); \
	done; \
	for rev in $(SIGNOFF_REVISIONS); do \
	  cat build/$$rev/checks/own_checks.log; \
	  [ "$$(cat build/$$rev/checks/own_checks.log.status)" = 0 ] || failed=$$((failed + 1)); \
	  [ "$$(cat build/$$rev/handoff/readback.log.status)" = 0 ] && echo "pass readback-$$rev" \
	    || { echo "FAIL readback-$$rev, see build/$$rev/handoff/readback.log"; failed=$$((failed + 1)); }; \
	  t0=$$(date +%s); \
	  python3 scripts/handoff_summary.py $$rev > build/$$rev/handoff/signoff_summary.txt \
	    || failed=$$((failed + 1)); \
	  echo "summary-$$rev $$(( $$(date +%s) - t0 )) s" >> build/signoff_parts.txt; \
	  cat build/$$rev/handoff/signoff_summary.txt; \
	done; \
	cat build/final_eco2/handoff/mask_list.log; \
	[ "$$(cat build/final_eco2/handoff/mask_list.log.status)" = 0 ] && echo "pass mask-list" \
	  || { echo "FAIL mask-list, see build/final_eco2/handoff/mask_list.log"; failed=$$((failed + 1)); }; \
	echo "wall time of each part:"; sed 's/^/  /' build/signoff_parts.txt; \
	echo "signoff: $$failed of $$(( 4 * $(words $(SIGNOFF_REVISIONS)) + 1 )) parts failed"; \
	[ $$failed -eq 0 ]
