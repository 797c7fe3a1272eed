# Equivalence of the netlists with the RTL: make eqcheck-base, eqcheck-final,
# and eqcheck-layout-base, eqcheck-layout-final once layout has stitched the scan chains

.PHONY: eqcheck-base eqcheck-final eqcheck-layout-base eqcheck-layout-final

eqcheck_lib_dir := /opt/orfs/flow/platforms/asap7/lib/NLDM
eqcheck_libs := $(foreach vt,RVT LVT SLVT,$(eqcheck_lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach vt,RVT LVT SLVT,$(eqcheck_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(eqcheck_lib_dir)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(eqcheck_lib_dir)/fakeram_256x128.lib
eqcheck_comma := ,
eqcheck_space := $(eqcheck_comma:,=) $(eqcheck_comma:,=)
eqcheck_lib_list := $(subst $(eqcheck_space),$(eqcheck_comma) ,$(strip $(foreach lib,$(eqcheck_libs),'$(lib)')))
LAYOUT_NETLIST ?= build/$(1)/layout/3_place.v

eqcheck-base eqcheck-final: eqcheck-%: build/%/eqcheck/synth/verdict.txt
eqcheck-layout-base eqcheck-layout-final: eqcheck-layout-%: build/%/eqcheck/layout/verdict.txt

# Job file: $(1) working folder, $(2) extra lines
define eqcheck_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'intrados_tbs'" \
	  "verilog_design2_top: 'intrados_tbs'" \
	  "liberty_files: [$(eqcheck_lib_list)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_fabric']" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: 8" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" $(2) > $(1)/job.yaml
endef

# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder under build with its inputs in in/.
build/%/eqcheck/synth/verdict.txt: build/%/synth/synth.v
	rm -rf $(@D) && mkdir -p $(@D)/in
	gatesyn ref --top intrados_tbs --threads 8 $(addprefix --lib ,$(eqcheck_libs)) \
	  -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt -f rtl/files_$*.f
	cp build/$*/synth/synth.v $(@D)/in/netlist.v
	cp -r build/$*/synth/stages $(@D)/in/stages
	$(call eqcheck_job,$(@D))
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; echo "exit $$status" > verdict.txt; exit $$status

# Scan is compared in functional mode: scan_en held low, and scan_out taken off
# the reference and turned into an inner net of a copy of the netlist.
build/%/eqcheck/layout/verdict.txt: $(call LAYOUT_NETLIST,%) build/%/synth/synth.v
	rm -rf $(@D) && mkdir -p $(@D)/in
	gatesyn ref --top intrados_tbs --threads 8 $(addprefix --lib ,$(eqcheck_libs)) --remove-port scan_out \
	  -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt -f rtl/files_$*.f
	sed -E -e '/^module intrados_tbs/,/;/s/\<scan_out\>,?//' \
	  -e 's/^(\s*)output(\s.*\<scan_out;)/\1wire\2/' $< > $(@D)/in/netlist.v
	cp -r build/$*/synth/stages $(@D)/in/stages
	$(call eqcheck_job,$(@D),"constants: {scan_en: 0}")
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; echo "exit $$status" > verdict.txt; exit $$status

# Tool-neutral names of the equivalence targets, for CI and the README
.PHONY: equiv-layout-base equiv-layout-final
equiv-layout-base equiv-layout-final: equiv-layout-%: eqcheck-layout-%
