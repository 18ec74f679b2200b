# Floorplan, scan, power grid and placement

OPENROAD_RUN = $(OPENROAD) -no_splash -threads 4 -exit
PHYSICAL_SCRIPTS := flow/load.tcl flow/platform.tcl
CORNERS := SS TT FF
PARTITION_VIEWS := build/uwt_port/views/uwt_port.lef \
	$(foreach corner,$(CORNERS),build/uwt_port/views/uwt_port_$(corner).lib) \
	build/uwt_port/views/uwt_port_pin_access.txt

.PRECIOUS: build/%/2_floorplan.md5 build/%/2_floorplan.odb build/%/2_scan.md5 \
	build/%/2_scan.odb build/%/3_pdn.md5 build/%/3_pdn.odb build/%/4_place.md5
.PHONY: floorplan place images check-floorplan check-floorplan-bad \
	$(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
	$(addprefix check-floorplan-,$(LEVELS))

floorplan: $(foreach level,$(LEVELS),build/$(level)/2_floorplan.odb)
place: $(foreach level,$(LEVELS),build/$(level)/4_place.odb)
$(addprefix floorplan-,$(LEVELS)): floorplan-%: build/%/2_floorplan.odb
$(addprefix place-,$(LEVELS)): place-%: build/%/4_place.odb

# Floorplan
# The top is planned, placed, clocked and routed against the routed
# partition's views.
build/%/2_floorplan.md5: build/%/1_synth.v flow/floorplan.tcl flow/%.tcl \
		constraints/%.func.sdc $(PHYSICAL_SCRIPTS) FORCE
	$(call stamp,floorplan)
build/uwt_top/2_floorplan.md5: $(PARTITION_VIEWS)

build/%/2_floorplan.odb: build/%/2_floorplan.md5
	@mkdir -p build/$*/logs
	LEVEL=$* $(OPENROAD_RUN) -log build/$*/logs/2_floorplan.log flow/floorplan.tcl

# Scan flops
build/%/2_scan.md5: build/%/2_floorplan.odb flow/scan.tcl flow/%.tcl $(PHYSICAL_SCRIPTS) FORCE
	$(call stamp,scan)

build/%/2_scan.odb: build/%/2_scan.md5
	LEVEL=$* $(OPENROAD_RUN) -log build/$*/logs/2_scan.log flow/scan.tcl

# Power grid
build/%/3_pdn.md5: build/%/2_scan.odb flow/pdn.tcl flow/%.tcl $(PHYSICAL_SCRIPTS) FORCE
	$(call stamp,pdn)

build/%/3_pdn.odb: build/%/3_pdn.md5
	LEVEL=$* $(OPENROAD_RUN) -log build/$*/logs/3_pdn.log flow/pdn.tcl

# Placement, with scan stitching after global placement
build/%/4_place.md5: build/%/3_pdn.odb flow/place.tcl flow/stitch.tcl flow/%.tcl \
		constraints/%.func.sdc $(PHYSICAL_SCRIPTS) FORCE
	$(call stamp,place)

build/%/4_place.odb: build/%/4_place.md5
	LEVEL=$* $(OPENROAD_RUN) -log build/$*/logs/4_place.log flow/place.tcl

# Floorplan and scan targets on the placed design
check-floorplan: check-floorplan-uwt_port

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: build/%/4_place.odb
	LEVEL=$* $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check must reject a placed partition with one fabric pin moved north,
# and one with a scan flop's enable taken off the scan_en tree.
BAD_FLOORPLAN_CASES := floorplan_pin_moved:pin.side floorplan_scan_enable_cut:scan
check-floorplan-bad: build/uwt_port/4_place.odb
	@for item in $(BAD_FLOORPLAN_CASES); do \
		case=$${item%%:*}; group=$${item##*:}; \
		log=build/uwt_port/logs/check_$$case.log; \
		LEVEL=uwt_port $(OPENROAD_RUN) tests/cases/$$case.tcl > $$log 2>&1; \
		status=$$?; tail -n 3 $$log; \
		if [ $$status -eq 1 ] && grep -q "^FAIL $$group" $$log; then \
			echo "check_floorplan rejected $$case as expected"; \
		else \
			echo "check_floorplan did not reject $$case (exit $$status)"; exit 1; \
		fi; \
	done

# Layout pictures of the placed levels
# KLayout looks for relative LEF paths beside the DEF, so our own LEF is
# given with its full path.
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS_uwt_port := $(KIT_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
IMAGE_LEFS_uwt_top := $(IMAGE_LEFS_uwt_port) $(KIT_LEF)/fakeregfile_128x64.lef \
	$(CURDIR)/build/uwt_port/views/uwt_port.lef

IMAGE_LAYERS_uwt_port := OUTLINE M6.BLK M5 M6 M4.PIN M5.PIN M6.PIN
IMAGE_LAYERS_uwt_top := M4.PIN M5.PIN M6.PIN
IMAGE_OPTIONS_uwt_top := -rd depth=1

images: $(foreach level,$(LEVELS),runs/$(level)_place.png)

runs/%_place.png: build/%/4_place.odb scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd layout=build/$*/4_place.def \
		-rd png=$@ -rd lefs="$(IMAGE_LEFS_$*)" -rd layers="$(IMAGE_LAYERS_$*)" $(IMAGE_OPTIONS_$*)
