# Own checks that run Poppy: make check-scan-REV, check-x-REV, check-idle-REV and
# their self-tests (the rest of the own checks are in mk/checks.mk)

CHECK_REVISIONS := base final final_eco1 final_eco2
SELFTEST_REV ?= final
CHECK_SIM_THREADS := 4
check_sim = poppy sim --threads 1 --build-threads $(CHECK_SIM_THREADS) --seed 1
netlist_sim_files = build/$(1)/checks/cells.v $(2) sim/fakeram_256x128.sv
rtl_sim_files = $$(grep -v '^\#' $(call rev_source,$(1))rtl/files_$(call rev_rtl,$(1)).f | sed 's\#^\#$(call rev_source,$(1))\#') \
  $(SIM_MODELS)

# Item lines and the verdict of a bench that prints "N passed, N failed"
define sim_verdict
grep -E '^(pass|FAIL|note:) ' $(1); \
grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) || echo "FAIL no verdict in $(1)"; \
[ $$status -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$$' $(1)
endef

# Scan shift
# The netlist and the stitching report are copied first, so that a layout run
# started meanwhile cannot mix two versions.
define scan_shift
	@mkdir -p $(2)
	@cp $(3) $(2)/netlist.v
	@cp build/$(1)/layout/scan_chains.txt $(2)/scan_chains.txt
	@echo "netlist $(3)"
	@python3 scripts/scan_chains.py $(2)/scan_chains.txt $(2)/netlist.v --lengths $(2)/lengths.txt $(4)
	@status=0; $(check_sim) -nospecify --cache $(2)/cache --top scan_shift_tb \
	  $(call netlist_sim_files,$(1),$(2)/$(5)) tb/scan_shift_tb.sv +lengths=$(2)/lengths.txt \
	  > $(2)/scan.log 2>&1 || status=$$?; \
	$(call sim_verdict,$(2)/scan.log)
endef

$(addprefix check-scan-,$(CHECK_REVISIONS)): check-scan-%: build/%/checks/cells.v
	$(call scan_shift,$*,$(call check_dir,$*)/scan,$(call check_netlist,$*),,netlist.v)

# Self-test: SI pins of two flops of different chains exchanged
check-scan-selftest: build/$(SELFTEST_REV)/checks/cells.v
	@if $(MAKE) --no-print-directory scan-selftest-run; then \
	  echo "the scan shift passed a netlist with two SI pins exchanged"; exit 1; fi
	@echo "the scan shift failed the netlist with two SI pins exchanged, as it must"

scan-selftest-run:
	$(call scan_shift,$(SELFTEST_REV),$(call check_dir,$(SELFTEST_REV))/selftest/scan,$(SELFTEST_NETLIST),\
	  --swap-si $(call check_dir,$(SELFTEST_REV))/selftest/scan/swapped.v,swapped.v)

# Four-state start
# The RTL and the netlist each run from X, with both resets held for their
# minimum length.
define x_check
	@mkdir -p $(2)
	@cp $(4) $(2)/netlist.v
	@failed=0; \
	status=0; $(check_sim) --cache $(2)/cache_rtl --top xcheck_tb $(call rtl_sim_files,$(1)) tb/xcheck_tb.sv $(3) \
	  > $(2)/rtl.log 2>&1 || status=$$?; \
	echo "rtl:"; { $(call sim_verdict,$(2)/rtl.log); } || failed=1; \
	status=0; $(check_sim) -nospecify --cache $(2)/cache_netlist --top xcheck_tb \
	  $(call netlist_sim_files,$(1),$(2)/netlist.v) tb/xcheck_tb.sv $(3) > $(2)/netlist.log 2>&1 || status=$$?; \
	echo "netlist $(4):"; { $(call sim_verdict,$(2)/netlist.log); } || failed=1; \
	passes=$$(cat $(2)/rtl.log $(2)/netlist.log | grep -c '^pass '); \
	misses=$$(cat $(2)/rtl.log $(2)/netlist.log | grep -c '^FAIL '); \
	if [ $$failed -ne 0 ] && [ $$misses -eq 0 ]; then misses=1; fi; \
	echo "total: $$passes passed, $$misses failed"; \
	[ $$failed -eq 0 ]
endef

$(addprefix check-x-,$(CHECK_REVISIONS)): check-x-%: build/%/checks/cells.v
	$(call x_check,$*,$(call check_dir,$*)/xcheck,,$(call check_netlist,$*))

# Self-test: the core reset left out, which must leave core outputs unknown.
# Leaving out the fabric reset alone is no bad input here, because the AHB
# side is also held while it sees the core side in reset.
check-x-selftest: build/$(SELFTEST_REV)/checks/cells.v
	@if $(MAKE) --no-print-directory x-selftest-run; then \
	  echo "the four-state check passed without the core reset"; exit 1; fi
	@echo "the four-state check failed without the core reset, as it must"

x-selftest-run:
	$(call x_check,$(SELFTEST_REV),$(call check_dir,$(SELFTEST_REV))/selftest/xcheck,+skip_reset=core,$(SELFTEST_NETLIST))

# Idle power
# The workload and idle runs of the bench run on the netlist, dumping its nets.
# Each run's FIGURE window becomes a SAIF file of every cell pin, which the
# timer reads at the slow and the typical corner. A run that fails the bench
# still gives its activity, and its failure is one of the check's misses.
POWER_CORNERS := SS TT
power_layout = $(patsubst %.v,%.def,$(1))
power_spef = $(if $(filter final.v,$(notdir $(1))),$(wildcard $(patsubst %.v,%.spef,$(1))))
power_bench = $(addprefix $(call rev_source,$(1)),rtl/tbs_pkg.sv rtl/$(call rev_rtl,$(1))/tbs_rev_pkg.sv $(SIM_BENCH) \
  tb/activity_dump.sv)

$(addprefix check-idle-,$(CHECK_REVISIONS)): check-idle-%: build/%/checks/cells.v
	@dir=$(call check_dir,$*)/idle; rm -rf $$dir/*.rpt $$dir/*.saif; mkdir -p $$dir; \
	netlist=$(call check_netlist,$*); spef=$(call power_spef,$(call check_netlist,$*)); \
	cp $$netlist $$dir/netlist.v && cp $(call power_layout,$(call check_netlist,$*)) $$dir/layout.def || exit 1; \
	if [ -n "$$spef" ]; then cp $$spef $$dir/layout.spef || exit 1; fi; \
	echo "netlist $$netlist, parasitics $${spef:-estimated from placement}"; \
	for run in workload idle; do \
	  args=$$(grep -m1 "^+test=$$run " $(call rev_source,$*)$(SIM_RUNS)); \
	  status=0; $(check_sim) -nospecify --cache $$dir/cache --top tbs_tb \
	    $(call netlist_sim_files,$*,$$dir/netlist.v) $(call power_bench,$*) \
	    $$args +period_ns=$(SIM_PERIOD_NS) +activity_vcd=$$dir/$$run.vcd > $$dir/$$run.log 2>&1 || status=$$?; \
	  echo "$$run run on the netlist: exit status $$status, $$(grep '^BENCH' $$dir/$$run.log | tail -1)"; \
	  from=$$(awk -v key=$${run}_start_ns '$$1 == "FIGURE" && $$2 == key {print $$3}' $$dir/$$run.log); \
	  to=$$(awk -v key=$${run}_end_ns '$$1 == "FIGURE" && $$2 == key {print $$3}' $$dir/$$run.log); \
	  if [ -z "$$from" ] || [ -z "$$to" ]; then echo "FAIL $$run run printed no FIGURE window"; exit 1; fi; \
	  echo "$$run: $$args, window $$from ns to $$to ns"; \
	  python3 scripts/vcd_to_saif.py $$dir/$$run.vcd $$dir/netlist.v $$dir/$$run.saif --from-ns $$from --to-ns $$to \
	    || exit 1; \
	  rm -f $$dir/$$run.vcd; \
	done; \
	for corner in $(POWER_CORNERS); do \
	  REV=$* LAYOUT_DIR=$(abspath $(call check_dir,$*)/idle) LAYOUT_SDC=$(LAYOUT_SDC) POWER_CORNER=$$corner \
	    POWER_DEF=$$dir/layout.def POWER_SPEF=$${spef:+$$dir/layout.spef} \
	    POWER_RUNS="workload $$dir/workload.saif idle $$dir/idle.saif" \
	    openroad -no_splash -exit -threads 2 scripts/idle_power.tcl > $$dir/power_$$corner.log 2>&1 & \
	done; \
	wait; \
	python3 scripts/check_idle.py $$dir --corners $$(echo $(POWER_CORNERS) | tr ' ' ,) \
	  --bench workload=$$dir/workload.log --bench idle=$$dir/idle.log

# Self-test: the workload's power reports in place of the idle run's
check-idle-selftest:
	@dir=$(call check_dir,$(SELFTEST_REV))/idle; test=$(call check_dir,$(SELFTEST_REV))/selftest/idle; \
	mkdir -p $$test && rm -f $$test/*.rpt; \
	for corner in $(POWER_CORNERS); do \
	  for kind in power annotation; do \
	    cp $$dir/$${kind}_workload_$$corner.rpt $$test/ || exit 1; \
	    cp $$dir/$${kind}_workload_$$corner.rpt $$test/$${kind}_idle_$$corner.rpt || exit 1; \
	  done; \
	done; \
	if python3 scripts/check_idle.py $$test; then echo "check_idle passed busy activity as idle"; exit 1; fi; \
	echo "check_idle failed busy activity as idle, as it must"

.PHONY: $(foreach check,scan x idle,$(addprefix check-$(check)-,$(CHECK_REVISIONS) selftest)) \
  scan-selftest-run x-selftest-run

# Clock skew of clk_core over every flop and SRAM clock pin of the routed
# layout, at each corner and mode, by the router's timer (scripts/check_skew.tcl)
SKEW_LIMIT_PS ?= 80
SKEW_CORNERS := SS TT FF
SKEW_MODES := func shift

# The logs go to the checks' own folder, since layout runs read the layout folder meanwhile.
$(addprefix check-skew-,$(CHECK_REVISIONS)): check-skew-%: build/%/layout/final.odb
	@failed=0; dir=$(call check_dir,$*)/skew; mkdir -p $$dir; \
	for corner in $(SKEW_CORNERS); do for mode in $(SKEW_MODES); do \
	  REV=$* LAYOUT_DIR=$(abspath build/$*/layout) LAYOUT_SDC=constraints/$$mode.sdc SKEW_CORNER=$$corner \
	    SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) laypnr -exit scripts/check_skew.tcl > $$dir/skew_$${corner}_$$mode.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  grep -E '^(skew|PASS|FAIL)|Error' $$dir/skew_$${corner}_$$mode.log | grep -v '^PASS'; \
	done; done; \
	echo "$$(( $(words $(SKEW_CORNERS)) * $(words $(SKEW_MODES)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The check must fail with a limit below the measured spread.
check-skew-selftest: build/$(SELFTEST_REV)/layout/final.odb
	@log=$(call check_dir,$(SELFTEST_REV))/selftest/skew.log; mkdir -p $$(dirname $$log); \
	if REV=$(SELFTEST_REV) LAYOUT_DIR=$(abspath build/$(SELFTEST_REV)/layout) LAYOUT_SDC=constraints/func.sdc \
	    SKEW_CORNER=SS SKEW_LIMIT_PS=5 laypnr -exit scripts/check_skew.tcl > $$log 2>&1; then \
	  echo "selftest skew: passed with a 5 ps limit"; exit 1; \
	else grep '^FAIL' $$log; echo "selftest skew: failed as expected"; fi

.PHONY: $(addprefix check-skew-,$(CHECK_REVISIONS)) check-skew-selftest

# Reset assertion from rst_core_n and rst_fabric_n through the synchronizers'
# clear arcs to every flop, clock-gate enable and gated output, against the
# functional bounds, at each corner (scripts/check_reset.tcl)
RESET_CORNERS := SS TT FF
RESET_THREADS := 4
reset_env = REV=$(1) LAYOUT_DIR=$(abspath build/$(1)/layout) LAYOUT_SDC=constraints/func.sdc

# A log without its PASS line, or with a constraint that matched nothing, is a miss.
$(addprefix check-reset-,$(CHECK_REVISIONS)): check-reset-%: build/%/layout/final.odb
	@failed=0; dir=$(call check_dir,$*)/reset; mkdir -p $$dir; \
	for corner in $(RESET_CORNERS); do \
	  log=$$dir/reset_$$corner.log; \
	  $(call reset_env,$*) RESET_CORNER=$$corner \
	    $(LAYPNR) -threads $(RESET_THREADS) -exit scripts/check_reset.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(reset|output|FAIL)|Error|ERROR' $$log; \
	  if grep -E '$(layout_sdc_misses)' $$log; then echo "FAIL reset $$corner: a constraint matches nothing"; status=1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS reset $$corner$$" $$log; then \
	    failed=$$((failed + 1)); grep -q '^FAIL' $$log || echo "FAIL reset $$corner: no verdict, see $$log"; \
	  fi; \
	done; \
	echo "$$(( $(words $(RESET_CORNERS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The check must fail with the clear arcs left off, which leaves the gated
# outputs unreached, and with the bounds cut to a quarter.
check-reset-selftest: build/$(SELFTEST_REV)/layout/final.odb
	@dir=$(call check_dir,$(SELFTEST_REV))/selftest; mkdir -p $$dir; failed=0; \
	for case in "arcs_off:RESET_CLEAR_ARCS=0:not reached from" "quarter_bounds:RESET_BOUND_SCALE=0.25:with negative slack"; do \
	  name=$${case%%:*}; rest=$${case#*:}; setting=$${rest%%:*}; expected=$${rest#*:}; log=$$dir/reset_$$name.log; \
	  if env $(call reset_env,$(SELFTEST_REV)) RESET_CORNER=SS $$setting \
	      $(LAYPNR) -threads $(RESET_THREADS) -exit scripts/check_reset.tcl > $$log 2>&1; then \
	    echo "selftest reset: passed with $$setting"; failed=1; \
	  elif ! grep -q "^FAIL.*$$expected" $$log; then \
	    echo "selftest reset: $$setting failed for another reason, see $$log"; failed=1; \
	  else \
	    grep '^FAIL' $$log | head -3; echo "selftest reset: $$setting failed as expected"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: $(addprefix check-reset-,$(CHECK_REVISIONS)) check-reset-selftest
