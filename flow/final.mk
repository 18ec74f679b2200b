# Fill and extraction, GDS, timing reports, views and hand-off files

FINAL_SCRIPTS := flow/load.tcl flow/platform.tcl
MODES := func shift

.PRECIOUS: build/%/6_final.md5 build/%/6_final.odb build/%/views.md5
.PHONY: final gds reports views handoff \
	$(foreach target,final gds reports views handoff,$(addprefix $(target)-,$(LEVELS)))

final: $(foreach level,$(LEVELS),build/$(level)/6_final.odb)
gds: $(foreach level,$(LEVELS),build/$(level)/6_final.gds)
reports: $(addprefix reports-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))
handoff: $(addprefix handoff-,$(LEVELS))
$(addprefix final-,$(LEVELS)): final-%: build/%/6_final.odb
$(addprefix gds-,$(LEVELS)): gds-%: build/%/6_final.gds

# Late Vt pass
# The ECO's Vt passes once more on its database, with SLVT among the
# flavours (flow/late_vt.tcl). From here on a level's sessions read the
# SLVT Liberty too. The partition takes it since route_port_9, whose plane
# header inputs missed setup by 30.9 ps at SS after the ECO on LVT cells.
LATE_VT := RVT LVT SLVT
VT_uwt_port := $(LATE_VT)
VT_uwt_top := $(LATE_VT)
VT_INPUTS_uwt_top := $(PARTITION_VIEWS)
.PRECIOUS: build/%/6_4_vt.md5 build/%/6_4_vt.odb
build/%/6_4_vt.md5: build/%/6_3_eco.odb flow/late_vt.tcl flow/eco.tcl flow/%.tcl \
		constraints/%.func.sdc $(FINAL_SCRIPTS) $$(VT_INPUTS_$$*) FORCE
	$(call stamp,late_vt $(LATE_VT))

build/%/6_4_vt.odb: build/%/6_4_vt.md5
	rm -f $@
	LEVEL=$* ASAP7_USE_VT="$(LATE_VT)" $(OPENROAD_ROUTE_RUN) -log build/$*/logs/6_4_vt.log \
		flow/late_vt.tcl || { rm -f $@; exit 1; }

# Router patches against supply shapes, fill, netlist and parasitics
build/%/6_final.md5: build/%/6_4_vt.odb flow/final.tcl flow/supply_patches.tcl flow/%.tcl $(FINAL_SCRIPTS) FORCE
	$(call stamp,final $(VT_$*))

build/%/6_final.odb: build/%/6_final.md5
	LEVEL=$* ASAP7_USE_VT="$(VT_$*)" $(OPENROAD_ROUTE_RUN) -log build/$*/logs/6_final.log flow/final.tcl

# GDS
# KLayout reads the DEF with LEF paths relative to the DEF's folder, so the
# technology file is made per level beside it. The register file has no
# layout in the kit, so its cell may stay empty.
KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_uwt_port := $(IMAGE_LEFS_uwt_port)
GDS_LEFS_uwt_top := $(IMAGE_LEFS_uwt_top)
GDS_INPUTS_uwt_port := $(KIT_GDS)
GDS_INPUTS_uwt_top := $(KIT_GDS) build/uwt_port/6_final.gds

define gds_rules
build/$(1)/klayout.lyt: build/$(1)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $$@ \
		--lef-files $(GDS_LEFS_$(1)) --reference-dir build/$(1)

build/$(1)/6_final.gds: build/$(1)/6_final.odb build/$(1)/klayout.lyt $(filter build/%,$(GDS_INPUTS_$(1)))
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=$(1) \
		-rd in_def=build/$(1)/6_final.def -rd in_files="$(GDS_INPUTS_$(1))" \
		-rd seal_file="" -rd layer_map="" -rd out_file=$$@ \
		-rd tech_file=build/$(1)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/6_gds.log 2>&1 \
		|| { tail -n 20 build/$(1)/logs/6_gds.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Timing reports, one corner and mode a session
define report_rule
build/$(1)/reports/7_$(2)_$(3).rpt: build/$(1)/6_final.odb flow/report.tcl constraints/$(1).$(2).sdc
	LEVEL=$(1) CORNER=$(3) MODE=$(2) ASAP7_USE_VT="$(VT_$(1))" $(OPENROAD_RUN) \
		-log build/$(1)/logs/7_$(2)_$(3).log flow/report.tcl
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	$(eval $(call report_rule,$(level),$(mode),$(corner))))))
$(addprefix reports-,$(LEVELS)): reports-%: \
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),build/%/reports/7_$(mode)_$(corner).rpt))

# core_clk latency of a level at each corner, written with its functional
# report. The top's clock tree balances against the partition's.
define latency_rule
build/$(1)/reports/7_clock_latency_$(2).txt: build/$(1)/reports/7_func_$(2).rpt
	@test -f $$@ || { echo "$$@ is missing, see build/$(1)/logs/7_func_$(2).log"; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call latency_rule,$(level),$(corner)))))

# Views, one corner a session
# With several corners loaded, the fast view got the slow corner's
# clock-to-output, so each corner has a session of its own.
define views_rules
build/$(1)/views.md5: build/$(1)/6_final.odb flow/abstract.tcl constraints/$(1).func.sdc \
		$(FINAL_SCRIPTS) FORCE
	$$(call stamp,views)

build/$(1)/views/$(1)_%.lib: build/$(1)/views.md5
	@mkdir -p build/$(1)/views
	LEVEL=$(1) CORNER=$$* ASAP7_USE_VT="$(VT_$(1))" $(OPENROAD_RUN) \
		-log build/$(1)/logs/7_views_$$*.log flow/abstract.tcl

build/$(1)/views/$(1).lef: build/$(1)/views/$(1)_SS.lib

views-$(1): build/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),build/$(1)/views/$(1)_$(corner).lib)
endef
$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))

# Pin access of the partition's abstract where the top places it
# A pin without an access point stops the top's route stage only after its
# placement, tree and global route (run route_top_9), so the views stage
# checks it. A failing report stays as .new beside the target.
build/uwt_port/views/uwt_port_pin_access.txt: build/uwt_port/views/uwt_port.lef \
		scripts/check_pin_access.tcl flow/uwt_top.tcl flow/platform.tcl
	REPORT=$@.new $(OPENROAD_RUN) -log build/uwt_port/logs/7_pin_access.log scripts/check_pin_access.tcl
	mv $@.new $@

views-uwt_port: build/uwt_port/views/uwt_port_pin_access.txt

# Hand-off files
define handoff_rule
handoff-$(1): build/$(1)/6_final.gds views-$(1)
	@mkdir -p build/$(1)/handoff
	cp build/$(1)/6_final.gds build/$(1)/6_final.odb build/$(1)/6_final.v build/$(1)/6_final.spef \
		build/$(1)/views/$(1).lef build/$(1)/views/$(1)_*.lib \
		constraints/$(1).func.sdc constraints/$(1).shift.sdc build/$(1)/handoff/
	@ls -l build/$(1)/handoff
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

# Layout pictures of the routed levels
IMAGE_ROUTE_LAYERS := OUTLINE M3 M4 M5 M6 M7
runs/%_route.png: build/%/6_final.odb scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd layout=build/$*/6_final.def \
		-rd png=$@ -rd lefs="$(IMAGE_LEFS_$*)" -rd layers="$(IMAGE_ROUTE_LAYERS)" $(IMAGE_OPTIONS_$*)
