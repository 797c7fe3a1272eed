# Hand-off views of the routed layout: make gds-REV, images-route-REV (REV is base or final)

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
images-route-base images-route-final: images-route-%: doc/images/layout_route_%.png doc/images/congestion_route_%.png
