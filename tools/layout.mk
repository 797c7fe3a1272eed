# Layout by revision with laypnr: make floorplan-REV, pdn-REV, place-REV, images-REV,
# cts-REV, route-REV, eco-REV, spares-final, final-REV, check-floorplan-REV, check-floorplan-selftest
# (REV is base or final); the final with ECO 1: make eco1-final_eco1, final-final_eco1

.PHONY: FORCE
.DELETE_ON_ERROR:

LAYOUT_REVISIONS := base final
LAYOUT_SDC ?= constraints/func.sdc
LAYPNR ?= laypnr
IMAGE_WIDTH ?= 900

layout_dir = build/$(1)/layout
LAYOUT_HOOKS := tools/layout_hooks.tcl
# The final's final stage starts from its spare stage, the other levels' from the routed repair.
final_start = $(if $(filter final,$(1)),6_spares,6_eco)
layout_env = REV=$(1) LAYOUT_DIR=$(abspath build/$(1)/layout) LAYOUT_SDC=$(LAYOUT_SDC) \
  LAYOUT_NETLIST=build/$(1)/synth/synth.v LAYOUT_HOOKS=$(LAYOUT_HOOKS) FINAL_START=$(call final_start,$(1)) \
  $(if $(filter final_eco1,$(1)),$(eco1_env)) $(if $(filter final_eco2,$(1)),$(eco2_env))

# Inputs of each stage, besides the previous stage's database
layout_common := flow/config.tcl flow/common.tcl $(wildcard constraints/*.sdc)
floorplan_inputs = $(layout_common) flow/floorplan.tcl flow/scan_swap.tcl build/$(1)/synth/synth.v \
  $(if $(filter final,$(1)),,build/final/layout/outline.tcl)
pdn_inputs = $(layout_common) flow/pdn.tcl build/$(1)/layout/1_floorplan.odb
place_inputs = $(layout_common) flow/place.tcl flow/scan_stitch.tcl build/$(1)/layout/2_pdn.odb \
  build/$(1)/layout/regions.tcl
cts_inputs = $(layout_common) flow/backend.tcl $(LAYOUT_HOOKS) flow/cts.tcl flow/references.tcl \
  build/$(1)/layout/3_place.odb
route_inputs = $(layout_common) flow/backend.tcl $(LAYOUT_HOOKS) flow/route.tcl flow/extract.tcl flow/references.tcl \
  build/$(1)/layout/4_cts.odb build/$(1)/layout/4_cts_references.tcl
eco_inputs = $(layout_common) flow/backend.tcl $(LAYOUT_HOOKS) flow/eco.tcl flow/extract.tcl \
  build/$(1)/layout/5_route.odb build/$(1)/layout/5_route_references.tcl
spares_inputs = $(layout_common) flow/backend.tcl $(LAYOUT_HOOKS) flow/spares.tcl flow/extract.tcl \
  build/$(1)/layout/6_eco.odb build/$(1)/layout/5_route_references.tcl build/$(1)/layout/regions.tcl
final_inputs = $(layout_common) flow/backend.tcl $(LAYOUT_HOOKS) flow/final.tcl flow/extract.tcl flow/references.tcl \
  build/$(1)/layout/$(call final_start,$(1)).odb build/$(1)/layout/5_route_references.tcl

# Input stamps
# A stamp is rewritten only when the hash of a stage's inputs changes, so a
# stage reruns on changed content, never on a touched file.
define layout_stamp
build/$(1)/layout/$(2).sha256: FORCE $(3)
	@mkdir -p $$(@D)
	@{ $(LAYPNR) -version 2>&1 | head -1; openroad -version 2>&1 | head -1; sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A stage runs its script from the repository root, with its log beside the database.
define layout_stage
build/$(1)/layout/$(3).odb: build/$(1)/layout/$(2).sha256
	@echo "$(2) of $(1)"
	@start=$$$$(date +%s); \
	$(call layout_env,$(1)) $(LAYPNR) -exit flow/$(2).tcl > build/$(1)/layout/$(2).log 2>&1 \
	  || { tail -30 build/$(1)/layout/$(2).log; exit 1; }; \
	if grep -E '$(layout_sdc_misses)' build/$(1)/layout/$(2).log; then \
	  echo "$(2) of $(1): a constraint matches nothing"; rm -f $$@; exit 1; fi; \
	echo "$(2) runtime_s $$$$(( $$$$(date +%s) - start ))" | tee -a build/$(1)/layout/runtime.txt
endef

# The timer's warnings for an SDC object that matches nothing, or an exception
# left with an empty list: a stage that prints one fails.
layout_sdc_misses := \[WARNING STA-(036[0-9]|0473)\]

$(foreach rev,$(LAYOUT_REVISIONS),\
  $(eval $(call layout_stamp,$(rev),floorplan,$(call floorplan_inputs,$(rev))))\
  $(eval $(call layout_stamp,$(rev),pdn,$(call pdn_inputs,$(rev))))\
  $(eval $(call layout_stamp,$(rev),place,$(call place_inputs,$(rev))))\
  $(eval $(call layout_stage,$(rev),floorplan,1_floorplan))\
  $(eval $(call layout_stage,$(rev),pdn,2_pdn))\
  $(eval $(call layout_stage,$(rev),place,3_place)))

$(foreach rev,$(LAYOUT_REVISIONS),\
  $(eval $(call layout_stamp,$(rev),cts,$(call cts_inputs,$(rev))))\
  $(eval $(call layout_stamp,$(rev),route,$(call route_inputs,$(rev))))\
  $(eval $(call layout_stamp,$(rev),eco,$(call eco_inputs,$(rev))))\
  $(eval $(call layout_stamp,$(rev),final,$(call final_inputs,$(rev))))\
  $(eval $(call layout_stage,$(rev),cts,4_cts))\
  $(eval $(call layout_stage,$(rev),route,5_route))\
  $(eval $(call layout_stage,$(rev),eco,6_eco))\
  $(eval $(call layout_stage,$(rev),final,final)))

# Spare cells in the final alone; the base stays as released
$(eval $(call layout_stamp,final,spares,$(call spares_inputs,final)))
$(eval $(call layout_stage,final,spares,6_spares))
spares-final: build/final/layout/6_spares.odb
.PHONY: spares-final

# The final with ECO 1
# The ECO stage (flow/eco1.tcl) works on the final's routed database; the
# released ECO repair and final stages then run on its result from its routed
# stage, with the released cells kept as they are.
ECO1_LAYOUT := build/final_eco1/layout
# Its routed database takes the routed stage's name, and the later stages take
# flow/eco1_hooks.tcl as their hook file, which sources the router's own.
ECO1_LAYOUT := build/final_eco1/layout
eco1_env = ECO_START=build/final/layout/final.odb ECO_CELLS=$(ECO1_LAYOUT)/eco1_cells.tcl \
  ECO_CHAINS=build/final/layout/scan_chains.txt KEEP_CELLS=$(ECO1_LAYOUT)/eco1_released.txt \
  ECO1_ROUTER_HOOKS=$(LAYOUT_HOOKS) LAYOUT_HOOKS=flow/eco1_hooks.tcl
eco1_inputs := $(layout_common) flow/backend.tcl $(LAYOUT_HOOKS) flow/eco1.tcl flow/extract.tcl flow/references.tcl \
  build/final/layout/final.odb build/final/layout/scan_chains.txt $(ECO1_LAYOUT)/eco1_cells.tcl
eco1_eco_inputs := $(layout_common) flow/backend.tcl $(LAYOUT_HOOKS) flow/eco1_hooks.tcl flow/eco.tcl flow/extract.tcl \
  $(ECO1_LAYOUT)/5_route.odb $(ECO1_LAYOUT)/5_route_references.tcl
eco1_final_inputs := $(layout_common) flow/backend.tcl $(LAYOUT_HOOKS) flow/eco1_hooks.tcl flow/final.tcl \
  flow/extract.tcl flow/references.tcl $(ECO1_LAYOUT)/6_eco.odb $(ECO1_LAYOUT)/5_route_references.tcl
$(eval $(call layout_stamp,final_eco1,eco1,$(eco1_inputs)))
$(eval $(call layout_stamp,final_eco1,eco,$(eco1_eco_inputs)))
$(eval $(call layout_stamp,final_eco1,final,$(eco1_final_inputs)))
$(eval $(call layout_stage,final_eco1,eco1,5_route))
$(eval $(call layout_stage,final_eco1,eco,6_eco))
$(eval $(call layout_stage,final_eco1,final,final))
$(ECO1_LAYOUT)/5_route_references.tcl $(ECO1_LAYOUT)/eco1_released.txt $(ECO1_LAYOUT)/scan_chains.txt: \
  $(ECO1_LAYOUT)/5_route.odb ; @test -f $@
$(foreach view,def spef v,$(eval $(ECO1_LAYOUT)/final.$(view): $(ECO1_LAYOUT)/final.odb ; @test -f $$@))
$(ECO1_LAYOUT)/final_references.tcl: $(ECO1_LAYOUT)/final.odb ; @test -f $@
eco1-final_eco1: $(ECO1_LAYOUT)/5_route.odb
eco-final_eco1: $(ECO1_LAYOUT)/6_eco.odb
final-final_eco1: $(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/final.gds
.PHONY: eco1-final_eco1 eco-final_eco1 final-final_eco1

# The final with ECO 2, in metal alone on the final with ECO 1's database: make eco2
ECO2_LAYOUT := build/final_eco2/layout
eco2_env = ECO_START=$(ECO1_LAYOUT)/final.odb ECO_CONE=$(ECO2_LAYOUT)/eco2_cone.tcl ECO_CHAINS=$(ECO1_LAYOUT)/scan_chains.txt
eco2_inputs := $(layout_common) flow/backend.tcl $(LAYOUT_HOOKS) flow/eco2.tcl flow/extract.tcl flow/references.tcl \
  $(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/scan_chains.txt $(ECO2_LAYOUT)/eco2_cone.tcl
$(eval $(call layout_stamp,final_eco2,eco2,$(eco2_inputs)))
$(eval $(call layout_stage,final_eco2,eco2,final))
$(foreach view,def spef v,$(eval $(ECO2_LAYOUT)/final.$(view): $(ECO2_LAYOUT)/final.odb ; @test -f $$@))
$(ECO2_LAYOUT)/final_references.tcl $(ECO2_LAYOUT)/scan_chains.txt: $(ECO2_LAYOUT)/final.odb ; @test -f $@
final-final_eco2: $(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/final.gds
.PHONY: final-final_eco2

build/final/layout/outline.tcl: build/final/layout/1_floorplan.odb
	@test -f $@

build/%/layout/regions.tcl: build/%/layout/1_floorplan.odb
	@test -f $@

$(foreach rev,$(LAYOUT_REVISIONS),\
  $(eval floorplan-$(rev): build/$(rev)/layout/1_floorplan.odb)\
  $(eval pdn-$(rev): build/$(rev)/layout/2_pdn.odb)\
  $(eval place-$(rev): build/$(rev)/layout/3_place.odb)\
  $(eval images-$(rev): doc/images/layout_place_$(rev).png)\
  $(eval cts-$(rev): build/$(rev)/layout/4_cts.odb)\
  $(eval route-$(rev): build/$(rev)/layout/5_route.odb)\
  $(eval eco-$(rev): build/$(rev)/layout/6_eco.odb)\
  $(eval final-$(rev): build/$(rev)/layout/final.odb build/$(rev)/layout/final.gds))

# Floorplan and scan targets of a placed revision; the base must also keep the
# final revision's pins, macros and die.
check-floorplan-final: build/final/layout/3_place.odb
	python3 scripts/check_floorplan.py --rev final build/final/layout/3_place.def

check-floorplan-base: build/base/layout/3_place.odb build/final/layout/3_place.odb
	python3 scripts/check_floorplan.py --rev base --reference build/final/layout/3_place.def \
	  build/base/layout/3_place.def
.PHONY: $(foreach stage,floorplan pdn place images cts route eco final check-floorplan,$(addprefix $(stage)-,$(LAYOUT_REVISIONS)))

# Pictures of the placed design, drawn by OpenROAD's viewer off screen
doc/images/layout_place_%.png: build/%/layout/3_place.odb flow/images.tcl
	@mkdir -p build/$*/layout/images
	REV=$* LAYOUT_DIR=build/$*/layout IMAGE_DIR=build/$*/layout/images IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/images.tcl > build/$*/layout/images.log 2>&1
	for name in layout congestion; do \
	  cp build/$*/layout/images/$${name}_place_$*.png doc/images/$${name}_place_$*.png && \
	  klayout -zz -rd image=doc/images/$${name}_place_$*.png -rd width=$(IMAGE_WIDTH) -r scripts/shrink_png.py \
	  || exit 1; \
	done

# The checker must fail on a copy of the placed design with one macro turned
# so that its pins face the other way.
SELFTEST_REV ?= final
selftest_dir = build/$(SELFTEST_REV)/layout/selftest
check-floorplan-selftest: build/$(SELFTEST_REV)/layout/3_place.odb
	@mkdir -p $(selftest_dir)
	@sed '0,/\(fakeram_256x128 + FIXED ( -*[0-9]* -*[0-9]* )\) F*N ;/s//\1 S ;/' \
	  build/$(SELFTEST_REV)/layout/3_place.def > $(selftest_dir)/3_place.def
	@cp build/$(SELFTEST_REV)/layout/scan_chains.txt $(selftest_dir)/
	@if cmp -s build/$(SELFTEST_REV)/layout/3_place.def $(selftest_dir)/3_place.def; then \
	  echo "no macro was turned in the copy"; exit 1; fi
	@python3 scripts/check_floorplan.py --rev $(SELFTEST_REV) $(selftest_dir)/3_place.def \
	  > $(selftest_dir)/check.log; status=$$?; cat $(selftest_dir)/check.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL macros' $(selftest_dir)/check.log; then \
	  echo "check_floorplan did not fail the turned macro"; exit 1; fi; \
	echo "check_floorplan failed the turned macro, as it must"
.PHONY: check-floorplan-selftest

# The stage checks (constraints, macros, supplies, and the log scan for SDC
# objects that match nothing) must each fail on a design broken on purpose.
.PHONY: check-flow-selftest
check-flow-selftest: build/final/layout/3_place.odb
	@rm -rf build/final/layout/flow_selftest && mkdir -p build/final/layout/flow_selftest
	cp build/final/layout/3_place.odb build/final/layout/flow_selftest/
	printf '%s\n' 'source flow/common.tcl' 'read_physical_libraries' 'read_stage 3_place' \
	  > build/final/layout/flow_selftest/read_only.tcl
	REV=final LAYOUT_DIR=$(abspath build/final/layout/flow_selftest) LAYOUT_SDC=$(LAYOUT_SDC) \
	  $(LAYPNR) -exit flow/check_selftest.tcl > build/final/layout/flow_selftest/checks.log 2>&1
	grep '^selftest' build/final/layout/flow_selftest/checks.log
	{ cat $(LAYOUT_SDC); echo 'set_false_path -from [get_ports no_such_port]'; } \
	  > build/final/layout/flow_selftest/broken.sdc
	REV=final LAYOUT_DIR=$(abspath build/final/layout/flow_selftest) \
	  LAYOUT_SDC=build/final/layout/flow_selftest/broken.sdc \
	  $(LAYPNR) -exit build/final/layout/flow_selftest/read_only.tcl > build/final/layout/flow_selftest/sdc.log 2>&1 \
	  || true
	grep -E '$(layout_sdc_misses)' build/final/layout/flow_selftest/sdc.log \
	  && echo "selftest sdc: failed as expected"

# Hand-off views of a finished revision: make handoff-REV
# The router's session writes the abstract, the constraints of each mode as
# resolved on the layout, and one timing view a corner, each in a session of its
# own. GDS, DEF, netlist and SPEF are copied beside them.
HANDOFF_CORNERS := SS TT FF
HANDOFF_TOP := intrados_tbs
handoff_views = $(addprefix build/$(1)/handoff/$(HANDOFF_TOP),.lef .func.sdc .shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) .gds .def .v .spef)
handoff_env = REV=$(1) LAYOUT_DIR=$(abspath build/$(1)/layout) VIEW_DIR=build/$(1)/handoff

# Timing views are written from the functional SDC without port drivers, since
# a driver's delay would be counted into every arc of the view.
build/%/handoff/views.sdc: constraints/func.sdc constraints/tbs_environment.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/tbs_environment.sdc > $(@D)/environment.sdc
	sed 's#^source constraints/tbs_environment.sdc$$#source $(@D)/environment.sdc#' constraints/func.sdc > $@.new
	@grep -q '^source $(@D)/environment.sdc$$' $@.new || { echo "views.sdc: environment not replaced"; exit 1; }
	@! grep -q 'set_driving_cell' $@.new $(@D)/environment.sdc || { echo "views.sdc: a driver is left"; exit 1; }
	@mv $@.new $@

build/%/handoff/$(HANDOFF_TOP).lef: build/%/layout/final.odb build/%/layout/final_references.tcl flow/handoff.tcl
	@mkdir -p $(@D)
	$(call handoff_env,$*) VIEW=lef LAYOUT_SDC=constraints/func.sdc \
	  $(LAYPNR) -exit flow/handoff.tcl > $(@D)/lef.log 2>&1 || { tail -20 $(@D)/lef.log; exit 1; }
	@grep -q '^MACRO $(HANDOFF_TOP)' $@ && grep -q 'PIN clk_core' $@ || { echo "$@: no macro or clock pin"; exit 1; }

# One rule a mode and a corner: a pattern rule with several targets would be
# taken to make them all in one run.
define handoff_sdc_rule
build/%/handoff/$(HANDOFF_TOP).$(1).sdc: build/%/layout/final.odb build/%/layout/final.spef flow/handoff.tcl \
  build/%/layout/final_references.tcl \
  $(wildcard constraints/*.sdc)
	@mkdir -p $$(@D)
	$$(call handoff_env,$$*) VIEW=$(1) LAYOUT_SDC=constraints/$(1).sdc \
	  $$(LAYPNR) -exit flow/handoff.tcl > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
	@grep -q '^create_clock' $$@ || { echo "$$@: no clock"; exit 1; }
endef

define handoff_lib_rule
build/%/handoff/$(HANDOFF_TOP)_$(1).lib: build/%/layout/final.odb build/%/layout/final.spef \
  build/%/layout/final_references.tcl \
  build/%/handoff/views.sdc flow/handoff.tcl
	$$(call handoff_env,$$*) VIEW=$(1) LAYOUT_SDC=build/$$*/handoff/views.sdc \
	  $$(LAYPNR) -exit flow/handoff.tcl > $$(@D)/lib_$(1).log 2>&1 || { tail -20 $$(@D)/lib_$(1).log; exit 1; }
	@if grep -E '$$(layout_sdc_misses)' $$(@D)/lib_$(1).log; then \
	  echo "$$@: a constraint matches nothing"; rm -f $$@; exit 1; fi
	@grep -q 'cell *( *"*$(HANDOFF_TOP)' $$@ && grep -q 'timing *( *)' $$@ || { echo "$$@: no cell or no arcs"; exit 1; }
endef

$(foreach mode,func shift,$(eval $(call handoff_sdc_rule,$(mode))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib_rule,$(corner))))

build/%/handoff/$(HANDOFF_TOP).gds: build/%/layout/final.gds
	@mkdir -p $(@D) && cp $< $@
build/%/handoff/$(HANDOFF_TOP).def: build/%/layout/final.def
	@mkdir -p $(@D) && cp $< $@
build/%/handoff/$(HANDOFF_TOP).v: build/%/layout/final.v
	@mkdir -p $(@D) && cp $< $@
build/%/handoff/$(HANDOFF_TOP).spef: build/%/layout/final.spef
	@mkdir -p $(@D) && cp $< $@

# The final stage writes these beside its database, and the tree, routing and
# final stages their budget reference registers.
$(foreach rev,$(LAYOUT_REVISIONS),$(foreach view,def spef v,\
  $(eval build/$(rev)/layout/final.$(view): build/$(rev)/layout/final.odb ; @test -f $$@)))
$(foreach rev,$(LAYOUT_REVISIONS),$(foreach stage,4_cts 5_route final,\
  $(eval build/$(rev)/layout/$(stage)_references.tcl: build/$(rev)/layout/$(stage).odb ; @test -f $$@)))
.PRECIOUS: build/%/handoff/views.sdc $(foreach rev,$(HANDOFF_REVISIONS),$(call handoff_views,$(rev)))
HANDOFF_REVISIONS := $(LAYOUT_REVISIONS) final_eco1 final_eco2
$(foreach rev,$(HANDOFF_REVISIONS),$(eval handoff-$(rev): $(call handoff_views,$(rev))))
.PHONY: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Read-back of the hand-off views: make readback-REV, readback-selftest
# A one-instance top reads the abstract and one timing view a corner with the
# functional budgets, and its port slacks must come within READBACK_TOLERANCE_PS
# of the routed block's own at the same corner. Every session reads one corner.
READBACK_CORNERS := SS FF
READBACK_THREADS ?= 4
# The views give the port's driver a lumped pin load where the block sees the
# routed wire, which moved one slack by 6.1 ps; a view that counted the clock
# port's driver twice would be 16 ps off at SS.
READBACK_TOLERANCE_PS ?= 8
readback_dir = build/$(1)/handoff/readback
# Ports that the functional SDC bounds by set_max_delay from the port, which the views leave out
readback_bounded := $(shell sed -n 's/^set_max_delay .*-from \[get_ports \([a-z_]*\)\]$$/\1/p' constraints/func.sdc)

define readback_rule
build/%/handoff/readback/block_$(1).txt: build/%/layout/final.odb build/%/layout/final.spef flow/readback.tcl \
  build/%/layout/final_references.tcl \
  $(wildcard constraints/*.sdc)
	@mkdir -p $$(@D)
	SIDE=block CORNER=$(1) LAYOUT_DIR=build/$$*/layout READBACK_DIR=$$(@D) \
	  $$(LAYPNR) -threads $$(READBACK_THREADS) -exit flow/readback.tcl > $$(@D)/block_$(1).log 2>&1 \
	  || { tail -20 $$(@D)/block_$(1).log; rm -f $$@; exit 1; }
	@if grep -E '$$(layout_sdc_misses)' $$(@D)/block_$(1).log; then \
	  echo "$$@: a constraint matches nothing"; rm -f $$@; exit 1; fi

build/%/handoff/readback/top_$(1).txt: build/%/handoff/readback/block_$(1).txt build/%/handoff/$(HANDOFF_TOP).lef \
  build/%/handoff/$(HANDOFF_TOP)_$(1).lib flow/readback.tcl
	SIDE=top CORNER=$(1) VIEW_LEF=build/$$*/handoff/$(HANDOFF_TOP).lef VIEW_LIB=build/$$*/handoff/$(HANDOFF_TOP)_$(1).lib \
	  READBACK_DIR=$$(@D) $$(LAYPNR) -threads $$(READBACK_THREADS) -exit flow/readback.tcl > $$(@D)/top_$(1).log 2>&1 \
	  || { tail -20 $$(@D)/top_$(1).log; rm -f $$@; exit 1; }
	@if grep -E '$$(layout_sdc_misses)' $$(@D)/top_$(1).log; then \
	  echo "$$@: a constraint matches nothing"; rm -f $$@; exit 1; fi
endef
$(foreach corner,$(READBACK_CORNERS),$(eval $(call readback_rule,$(corner))))
.PRECIOUS: $(foreach corner,$(READBACK_CORNERS),build/%/handoff/readback/block_$(corner).txt \
  build/%/handoff/readback/top_$(corner).txt)

# Every corner is compared even after a miss.
readback_compare = python3 scripts/compare_port_slacks.py --corner $(2) --tolerance $(READBACK_TOLERANCE_PS) \
  --block $(3)/block_$(2).txt --block-no-crpr $(3)/block_$(2)_no_crpr.txt --top $(4)/top_$(2).txt \
  --check-setup $(4)/reports/top_$(2)_check_setup.rpt --bounded $(readback_bounded)
$(addprefix readback-,$(HANDOFF_REVISIONS)): readback-%: \
  $(foreach corner,$(READBACK_CORNERS),build/%/handoff/readback/top_$(corner).txt)
	@failed=0; \
	for corner in $(READBACK_CORNERS); do \
	  $(call readback_compare,$*,$${corner},$(call readback_dir,$*),$(call readback_dir,$*)) \
	    > $(call readback_dir,$*)/compare_$${corner}.txt || failed=1; \
	  cat $(call readback_dir,$*)/compare_$${corner}.txt; \
	done; \
	[ $$failed -eq 0 ]

# The comparison must fail on a top that reads the fast view in a slow-corner session.
readback_selftest_dir = $(call readback_dir,$(SELFTEST_REV))/selftest
readback-selftest: build/$(SELFTEST_REV)/handoff/readback/top_SS.txt build/$(SELFTEST_REV)/handoff/$(HANDOFF_TOP)_FF.lib
	@mkdir -p $(readback_selftest_dir)
	@cp $(call readback_dir,$(SELFTEST_REV))/reference_SS.tcl $(readback_selftest_dir)/
	SIDE=top CORNER=SS VIEW_LEF=build/$(SELFTEST_REV)/handoff/$(HANDOFF_TOP).lef \
	  VIEW_LIB=build/$(SELFTEST_REV)/handoff/$(HANDOFF_TOP)_FF.lib READBACK_DIR=$(readback_selftest_dir) \
	  $(LAYPNR) -threads $(READBACK_THREADS) -exit flow/readback.tcl > $(readback_selftest_dir)/top_SS.log 2>&1
	@$(call readback_compare,$(SELFTEST_REV),SS,$(call readback_dir,$(SELFTEST_REV)),$(readback_selftest_dir)) \
	  > $(readback_selftest_dir)/compare_SS.txt; status=$$?; tail -3 $(readback_selftest_dir)/compare_SS.txt; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL readback SS' $(readback_selftest_dir)/compare_SS.txt; then \
	  echo "the read-back passed the fast view in a slow session"; exit 1; fi; \
	echo "the read-back failed the fast view in a slow session, as it must"
.PHONY: $(addprefix readback-,$(HANDOFF_REVISIONS)) readback-selftest

# Slacks of the snapshot, copy and new registers' inputs as the flow reads them
# on a finished layout (flow/eco1_endpoints.tcl): make eco1-endpoints-REV
$(foreach rev,final final_eco1,build/$(rev)/layout/eco1_endpoints.txt): build/%/layout/eco1_endpoints.txt: \
  build/%/layout/final.odb build/%/layout/final_references.tcl flow/eco1_endpoints.tcl
	REV=$* LAYOUT_DIR=$(abspath build/$*/layout) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  ENDPOINTS_OUT=$@ $(LAYPNR) -exit flow/eco1_endpoints.tcl > build/$*/layout/eco1_endpoints.log 2>&1 \
	  || { tail -20 build/$*/layout/eco1_endpoints.log; exit 1; }
	@tail -1 build/$*/layout/eco1_endpoints.log
eco1-endpoints-final eco1-endpoints-final_eco1: eco1-endpoints-%: build/%/layout/eco1_endpoints.txt
.PHONY: eco1-endpoints-final eco1-endpoints-final_eco1
