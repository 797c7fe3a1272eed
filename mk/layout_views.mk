# Hand-off views of the routed layout: make gds-REV, images-route-REV (REV is base or final),
# pin-compare, pin-compare-selftest

PYTHON_EXE ?= python3
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ROUTE_IMAGE_WIDTH ?= 900

# GDS: the routed DEF streamed with the cells' layouts; the SRAMs have no
# layout and stay black boxes.
build/%/layout/final.gds: build/%/layout/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def build/$*/layout/final.def --lyt $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach tag,R L SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  --lef $(ASAP7_DIR)/lef/fakeram_256x128.lef \
	  $(foreach tag,R L SL,--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	  --blackbox fakeram_256x128 --top intrados_tbs --out $@.new > build/$*/layout/gds.log 2>&1 \
	  || { cat build/$*/layout/gds.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 build/$*/layout/gds.log

# Pictures of the routed design, drawn by OpenROAD's viewer off screen
doc/images/layout_route_%.png: build/%/layout/final.odb flow/images_route.tcl
	@mkdir -p build/$*/layout/images
	REV=$* LAYOUT_DIR=build/$*/layout IMAGE_DIR=build/$*/layout/images IMAGE_WIDTH=$(ROUTE_IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/images_route.tcl \
	  > build/$*/layout/images_route.log 2>&1 || { tail -20 build/$*/layout/images_route.log; exit 1; }
	for name in layout congestion; do \
	  cp build/$*/layout/images/$${name}_route_$*.png doc/images/$${name}_route_$*.png && \
	  klayout -zz -rd image=doc/images/$${name}_route_$*.png -rd width=$(ROUTE_IMAGE_WIDTH) -r scripts/shrink_png.py \
	  || exit 1; \
	done

doc/images/congestion_route_%.png: doc/images/layout_route_%.png
	@test -f $@

.PRECIOUS: doc/images/layout_route_%.png doc/images/congestion_route_%.png

.PHONY: gds-base gds-final images-route-base images-route-final
gds-base gds-final: gds-%: build/%/layout/final.gds
images-route-base images-route-final images-route-final_eco1: images-route-%: doc/images/layout_route_%.png doc/images/congestion_route_%.png

# Outline, pins, macros and M8/M9 straps of the two routed revisions: make pin-compare
# The base is built in the final revision's outline, so any difference fails.
# PIN_COMPARE_FINAL and PIN_COMPARE_BASE can point at DEFs built elsewhere.
PIN_COMPARE_FINAL ?= build/final/layout/final.def
PIN_COMPARE_BASE ?= build/base/layout/final.def

build/handoff/pin_compare.rpt: $(PIN_COMPARE_FINAL) $(PIN_COMPARE_BASE) scripts/pin_compare.py
	@mkdir -p $(@D)
	python3 scripts/pin_compare.py --labels final base $(PIN_COMPARE_FINAL) $(PIN_COMPARE_BASE) > $@.new \
	  || { head -40 $@.new; echo "full report in $@.new"; exit 1; }
	@mv $@.new $@
	@grep '^verdict' $@

# Self-test: a copy of the final DEF with its first M5 pin moved along the edge by
# one M5 track must fail with exactly that one difference.
pin_selftest_dir = build/handoff/pin_selftest
pin-compare-selftest: $(PIN_COMPARE_FINAL) scripts/pin_compare.py
	@mkdir -p $(pin_selftest_dir) && rm -f $(pin_selftest_dir)/moved_pin.txt
	@step=$$(awk '$$1 == "TRACKS" && $$2 == "X" && $$6 == "STEP" && $$9 == "M5" { print $$7; exit }' $<); \
	[ "$$step" -gt 0 ] 2>/dev/null || { echo "no M5 track step in $<"; exit 1; }; \
	awk -v step=$$step -v record=$(pin_selftest_dir)/moved_pin.txt ' \
	  /^PINS / { pins = 1 } \
	  /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" { name = $$2; on_m5 = 0 } \
	  pins && $$2 == "LAYER" && $$3 == "M5" { on_m5 = 1 } \
	  pins && on_m5 && !moved && $$2 == "FIXED" { \
	    $$4 += step; moved = 1; print "        " $$0; print name > record; next } \
	  { print }' $< > $(pin_selftest_dir)/moved.def; \
	test -s $(pin_selftest_dir)/moved_pin.txt || { echo "no M5 pin was moved in the copy"; exit 1; }; \
	pin=$$(cat $(pin_selftest_dir)/moved_pin.txt); \
	echo "moved $$pin by $$step database units"; \
	python3 scripts/pin_compare.py --labels final moved $< $(pin_selftest_dir)/moved.def \
	  > $(pin_selftest_dir)/pin_compare.rpt; status=$$?; \
	grep -F -e "$$pin position" -e 'verdict' $(pin_selftest_dir)/pin_compare.rpt; \
	if [ $$status -ne 1 ] || ! grep -q '^verdict: FAIL, 1 difference$$' $(pin_selftest_dir)/pin_compare.rpt \
	  || ! grep -qF "signal pins   $$pin position" $(pin_selftest_dir)/pin_compare.rpt; then \
	  echo "pin_compare did not fail the moved pin alone (exit $$status)"; exit 1; fi; \
	echo "pin_compare failed the moved pin, as it must"

.PHONY: pin-compare pin-compare-selftest
pin-compare: build/handoff/pin_compare.rpt

# The control region of the final with ECO 1, its added cells highlighted
doc/images/eco1_control_region.png: build/final_eco1/layout/final.odb flow/images_eco1.tcl
	@mkdir -p build/final_eco1/layout/images
	LAYOUT_DIR=build/final_eco1/layout IMAGE_DIR=build/final_eco1/layout/images IMAGE_WIDTH=$(ROUTE_IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/images_eco1.tcl \
	  > build/final_eco1/layout/images_eco1.log 2>&1 || { tail -20 build/final_eco1/layout/images_eco1.log; exit 1; }
	cp build/final_eco1/layout/images/eco1_control_region.png $@
	klayout -zz -rd image=$@ -rd width=$(ROUTE_IMAGE_WIDTH) -r scripts/shrink_png.py
images-eco1: doc/images/eco1_control_region.png
.PHONY: images-eco1

# Pictures of the final's spare clusters and of the region that ECO 2 changed
doc/images/spares_final.png: build/final/layout/final.odb flow/images_spares.tcl
	@mkdir -p build/final/layout/images
	LAYOUT_DIR=build/final/layout IMAGE_DIR=build/final/layout/images IMAGE_WIDTH=$(IMAGE_WIDTH) VIEW=spares \
	  IMAGE_NAME=spares_final.png QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/images_spares.tcl \
	  > build/final/layout/images_spares.log 2>&1 || { tail -20 build/final/layout/images_spares.log; exit 1; }
	cp build/final/layout/images/spares_final.png $@
	klayout -zz -rd image=$@ -rd width=$(IMAGE_WIDTH) -r scripts/shrink_png.py

doc/images/eco2_changed_region.png: build/final_eco2/layout/final.odb flow/images_spares.tcl
	@mkdir -p build/final_eco2/layout/images
	LAYOUT_DIR=build/final_eco2/layout IMAGE_DIR=build/final_eco2/layout/images IMAGE_WIDTH=$(IMAGE_WIDTH) VIEW=eco2 \
	  IMAGE_NAME=eco2_changed_region.png QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/images_spares.tcl \
	  > build/final_eco2/layout/images_spares.log 2>&1 || { tail -20 build/final_eco2/layout/images_spares.log; exit 1; }
	cp build/final_eco2/layout/images/eco2_changed_region.png $@

images-spares: doc/images/spares_final.png doc/images/eco2_changed_region.png
.PHONY: images-spares
