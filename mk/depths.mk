# Bench runs at the ends of the fill queue depth range: make depths, depths-base, depths-final

.PHONY: depths depths-base depths-final

DEPTHS := 8 32
DEPTH_TESTS := workload handover runahead returns
DEPTH_DIR := build/depths
space := $(subst ,, )

depths: depths-final depths-base

# Package and file list of one depth and revision (stem DEPTH/REVISION)
# FILL_QUEUE_DEPTH is a package constant, so each depth gets its own copy of
# the package, and the revision's file list names that copy instead. The list
# sits where the bench's own build rule (mk/sim.mk) looks for it, so
# build/depths/DEPTH/REVISION/sim/obj/Vtbs_tb builds the same runs there.
$(DEPTH_DIR)/%/sim/files.f: rtl/tbs_pkg.sv $(wildcard rtl/files_*.f) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(@D)
	@depth=$(firstword $(subst /, ,$*)); revision=$(lastword $(subst /, ,$*)); \
	sed "s/^\(  localparam int FILL_QUEUE_DEPTH = \)[0-9]*;/\1$$depth;/" rtl/tbs_pkg.sv > $(@D)/tbs_pkg.sv; \
	grep -q "^  localparam int FILL_QUEUE_DEPTH = $$depth;$$" $(@D)/tbs_pkg.sv \
	  || { echo "rtl/tbs_pkg.sv: no FILL_QUEUE_DEPTH line to set to $$depth"; exit 1; }; \
	[ -f rtl/files_$$revision.f ] || { echo "no file list rtl/files_$$revision.f"; exit 1; }; \
	grep -c '^rtl/tbs_pkg.sv$$' rtl/files_$$revision.f | grep -qx 1 \
	  || { echo "rtl/files_$$revision.f: rtl/tbs_pkg.sv not listed once"; exit 1; }; \
	{ sed "s#^rtl/tbs_pkg.sv\$$#$(@D)/tbs_pkg.sv#" rtl/files_$$revision.f; printf '%s\n' $(SIM_MODELS) $(SIM_BENCH); } > $@

# The runs of tb/runs.txt for DEPTH_TESTS, one a line, made afresh each time
$(DEPTH_DIR)/runs.txt: $(SIM_RUNS) FORCE_SIM_LIST
	@mkdir -p $(@D)
	@grep -E '^\+test=($(subst $(space),|,$(strip $(DEPTH_TESTS))))( |$$)' $(SIM_RUNS) > $@.new || true
	@for test in $(DEPTH_TESTS); do \
	  grep -q "^+test=$$test\( \|$$\)" $@.new || { echo "$(SIM_RUNS) has no run of $$test"; rm $@.new; exit 1; }; \
	done
	@mv $@.new $@

# Verdict of one run (log, depth, revision, run name, seconds, exit code)
# A run passes when the simulator exits 0, the bench's last word is BENCH
# PASS with no failure before it, CONFIG shows the depth that was built, and
# the rate lines that the run writes are there. Anything else is a failure.
define depth_verdict
	log=$(1); depth=$(2); revision=$(3); name=$(4); seconds=$(5); rc=$(6); \
	verdict=pass; reason=; figures=; \
	last=$$(grep '^BENCH' $$log | tail -n 1); \
	config_depth=$$(sed -n 's/^CONFIG [0-9a-f]*: queue depth \([0-9]*\),.*/\1/p' $$log | head -n 1); \
	latency=$$(sed -n 's/^read latency at most \([0-9]*\) cycles$$/\1/p' $$log); \
	if [ "$$rc" -ne 0 ]; then verdict=FAIL; reason="simulator exit $$rc"; fi; \
	if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	  verdict=FAIL; reason="$$reason $$(grep -m1 'BENCH FAIL' $$log || echo 'no BENCH PASS')"; fi; \
	if [ "$$config_depth" != "$$depth" ]; then verdict=FAIL; reason="$$reason CONFIG depth '$$config_depth'"; fi; \
	if [ -z "$$latency" ]; then verdict=FAIL; reason="$$reason no latency line"; fi; \
	case $$name in \
	  test=workload*) \
	    fill=$$(sed -n 's/^FIGURE fill_gbps //p' $$log); read=$$(sed -n 's/^FIGURE read_gbps //p' $$log); \
	    [ -n "$$fill" ] && [ -n "$$read" ] || { verdict=FAIL; reason="$$reason no rate figures"; }; \
	    figures="fill $${fill:--} read $${read:--} GB/s";; \
	  test=handover*) \
	    rates=$$(sed -n 's/^hand-over rates: fill \([0-9.]*\) GB\/s, read \([0-9.]*\) GB\/s, lead \([0-9]*\) to \([0-9]*\) beats$$/fill \1 read \2 GB\/s, lead \3-\4/p' $$log); \
	    [ -n "$$rates" ] || { verdict=FAIL; reason="$$reason no hand-over rates"; }; \
	    figures="$${rates:--}";; \
	esac; \
	printf '%-6s %-6s %-34s %-4s %6.2f s  latency %s  %s%s\n' $$depth $$revision $$name $$verdict $$seconds \
	  "$${latency:--}" "$$figures" "$${reason:+  ($$reason )}"; \
	[ $$verdict = pass ]
endef

# Every run at every depth, one line each
# DEPTH_SIM (tools/sim.mk) holds the simulator command: files, cache, plusargs.
depths-base depths-final: depths-%: $(DEPTH_DIR)/runs.txt $(foreach depth,$(DEPTHS),$(DEPTH_DIR)/$(depth)/%/sim/files.f)
	@$(call depth_runs,$*)

depth_runs = \
	start=$$(date +%s.%N); failed=0; \
	for depth in $(DEPTHS); do \
	  dir=$(DEPTH_DIR)/$$depth/$(1); mkdir -p $$dir/logs; \
	  while read -r args; do \
	    [ -z "$$args" ] && continue; \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$$dir/logs/$$name.log; \
	    t0=$$(date +%s.%N); \
	    $(call DEPTH_SIM,$$dir/sim/files.f,$$dir/cache,$$args +period_ns=$(SIM_PERIOD_NS)) > $$log 2>&1; rc=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$t0" | bc); \
	    ( $(call depth_verdict,$$log,$$depth,$(1),$$name,$$seconds,$$rc) ) || failed=$$((failed + 1)); \
	  done < $(DEPTH_DIR)/runs.txt; \
	done; \
	printf 'depths %s, %s: total %.2f s, %d failed\n' "$(DEPTHS)" $(1) $$(echo "$$(date +%s.%N) - $$start" | bc) $$failed; \
	[ $$failed -eq 0 ]
