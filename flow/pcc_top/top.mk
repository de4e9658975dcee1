include flow/pcc_top.mk

TOP_NETLIST := $(TOP_DIR)/synth/pcc_top.v
TOP_VIEW_FILES := $(TOP_VIEWS)/pcc_partition.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/pcc_partition_$(corner).lib)
TOP_SDC := constraints/pcc_top_func.sdc constraints/pcc_top_shift.sdc
TOP_OPENROAD := openroad -exit -no_init -no_splash -threads 4
TOP_SCAN_SETTINGS := TOP_COMMON_ENV TOP_SCAN_ENV
TOP_FLOORPLAN_SETTINGS := $(TOP_SCAN_SETTINGS) TOP_FLOORPLAN_ENV
TOP_PDN_SETTINGS := $(TOP_FLOORPLAN_SETTINGS) TOP_PDN_ENV
TOP_PLACE_SETTINGS := $(TOP_PDN_SETTINGS) TOP_PLACE_ENV
TOP_ROUTE_SETTINGS := $(TOP_PLACE_SETTINGS) TOP_ROUTE_ENV

# synthesis
$(TOP_DIR)/stamps/1_synth.hash: FORCE flow/pcc_top/synth.tcl $(TOP_RTL)
	$(call update_stamp,$(TOP_SYNTH_ENV))
$(TOP_NETLIST): $(TOP_DIR)/stamps/1_synth.hash
	$(call run_logged,env $(TOP_SYNTH_ENV) $(YOSYS) -c flow/pcc_top/synth.tcl,$(TOP_DIR)/logs/1_synth.log)

# partition views
# CI routes no partition, so it sets TOP_VIEWS_FROM=placed
ifeq ($(TOP_VIEWS_FROM),placed)
$(TOP_DIR)/stamps/views.hash: FORCE flow/views.tcl $(PARTITION_PLACED) constraints/pcc_partition_func.sdc
	$(call update_stamp,$(TOP_VIEWS_ENV))
$(TOP_VIEWS)/pcc_partition_%.lib: $(TOP_DIR)/stamps/views.hash
	$(call run_logged,env $(TOP_VIEWS_ENV) CORNER=$* LIBS="$(call corner_libs,$*)" $(TOP_OPENROAD) flow/views.tcl,$(TOP_DIR)/logs/views_$*.log)
$(TOP_VIEWS)/pcc_partition.lef: $(TOP_VIEWS)/pcc_partition_SS.lib
else
$(TOP_DIR)/stamps/views.hash: FORCE $(PARTITION_VIEWS)/pcc_partition.lef $(foreach corner,SS TT FF,$(PARTITION_VIEWS)/pcc_partition_$(corner).lib)
	$(call update_stamp,routed)
$(TOP_VIEW_FILES): $(TOP_DIR)/stamps/views.hash
	@mkdir -p $(@D)
	cp $(PARTITION_VIEWS)/$(@F) $@
endif

# stages
$(eval $(call openroad_stage,$(TOP_DIR),2_scan,flow/scan_swap.tcl,$(TOP_NETLIST),$(TOP_SCAN_SETTINGS),flow/common.tcl $(TOP_SDC) $(TOP_VIEW_FILES)))
$(eval $(call openroad_stage,$(TOP_DIR),3_floorplan,flow/pcc_top/floorplan.tcl,$(TOP_DIR)/2_scan.odb,$(TOP_FLOORPLAN_SETTINGS),flow/common.tcl))
$(eval $(call openroad_stage,$(TOP_DIR),4_pdn,flow/pcc_top/pdn.tcl,$(TOP_DIR)/3_floorplan.odb,$(TOP_PDN_SETTINGS),flow/common.tcl))
$(eval $(call openroad_stage,$(TOP_DIR),5_1_global,flow/pcc_top/place.tcl,$(TOP_DIR)/4_pdn.odb,$(TOP_PLACE_SETTINGS),flow/common.tcl flow/pcc_top/scan_stitch.tcl $(TOP_SDC)))
$(eval $(call openroad_stage,$(TOP_DIR),5_2_repair,flow/pcc_top/repair.tcl,$(TOP_DIR)/5_1_global.odb,$(TOP_PLACE_SETTINGS),flow/common.tcl flow/pcc_top/test_tree.tcl $(TOP_SDC)))
$(eval $(call openroad_stage,$(TOP_DIR),5_3_place,flow/place_detail.tcl,$(TOP_DIR)/5_2_repair.odb,$(TOP_PLACE_SETTINGS),flow/common.tcl $(TOP_SDC)))
$(eval $(call openroad_stage,$(TOP_DIR),6_1_global_route,flow/pcc_top/global_route.tcl,$(TOP_DIR)/5_3_place.odb,$(TOP_ROUTE_SETTINGS),flow/common.tcl))

# placed timing
TOP_TIMING_RUNS := SS_func SS_shift FF_func FF_shift
$(TOP_DIR)/reports/timing_%.txt: flow/pcc_top/timing.tcl $(TOP_DIR)/5_3_place.odb $(TOP_SDC) $(TOP_VIEW_FILES)
	$(call run_logged,env THREADS=4 PLATFORM_DIR=$(TOP_PLATFORM_DIR) CORNER=$(firstword $(subst _, ,$*)) \
	  LIBS="$(call top_corner_libs,$(firstword $(subst _, ,$*)))" \
	  MACRO_LIBS="$(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_VIEWS)/pcc_partition_$(firstword $(subst _, ,$*)).lib" \
	  TIMING_DB=$(TOP_DIR)/5_3_place.odb MODE_SDC=constraints/pcc_top_$(lastword $(subst _, ,$*)).sdc TIMING_REPORT=$@ \
	  $(TOP_OPENROAD) flow/pcc_top/timing.tcl,$(TOP_DIR)/logs/timing_$*.log)

# halo SRAM pin access
$(TOP_DIR)/pin_access/summary.txt: $(wildcard flow/pcc_top/pin_access_*.tcl) $(TOP_DIR)/4_pdn.odb
	$(call run_logged,env $(foreach v,$(TOP_PDN_SETTINGS),$($(v))) TRIAL_DIR=$(TOP_DIR)/pin_access $(TOP_OPENROAD) flow/pcc_top/pin_access_trial.tcl,$(TOP_DIR)/logs/pin_access.log)

# spine track check
TOP_ROUTED ?= $(TOP_DIR)/6_1_global_route.odb
SPINE_OPENROAD := openroad -exit -no_init -no_splash -threads 1
$(TOP_DIR)/reports/spine_cuts.txt: flow/pcc_top/spine_cuts.tcl $(TOP_ROUTED)
	$(call run_logged,env $(TOP_COMMON_ENV) $(TOP_ROUTE_ENV) ROUTED_DB=$(TOP_ROUTED) SPINE_REPORT=$@ \
	  $(SPINE_OPENROAD) flow/pcc_top/spine_cuts.tcl,$(TOP_DIR)/logs/spine_cuts.log)

# bad inputs
top-spine-cuts-cases: flow/pcc_top/spine_cuts.tcl scripts/spine_cuts_cases.sh scripts/cases.sh $(TOP_ROUTED)
	@env $(TOP_COMMON_ENV) $(TOP_ROUTE_ENV) OPENROAD="$(SPINE_OPENROAD)" CASE_DB=$(TOP_ROUTED) \
	  CASE_DIR=$(TOP_DIR)/spine_cuts_cases bash scripts/spine_cuts_cases.sh $(wildcard tests/cases/spine_cuts_*)

# layout pictures
runs/pcc_top_place.png: flow/pcc_top/image.py $(TOP_DIR)/5_3_place.odb
	@mkdir -p $(TOP_DIR)/image
	@echo 'read_db $(TOP_DIR)/5_3_place.odb' > $(TOP_DIR)/image/write_def.tcl
	@echo 'write_def $(TOP_DIR)/image/5_3_place.def' >> $(TOP_DIR)/image/write_def.tcl
	$(call run_logged,$(TOP_OPENROAD) $(TOP_DIR)/image/write_def.tcl,$(TOP_DIR)/logs/image_def.log)
	$(call run_logged,klayout -zz -r flow/pcc_top/image.py -rd def_file=$(TOP_DIR)/image/5_3_place.def \
	  -rd lefs="$(abspath $(TOP_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(call vt_tag,$(TOP_VT_FLAVOURS)),$(TOP_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_LEF_DIR)/fakeram_256x128.lef $(TOP_VIEWS)/pcc_partition.lef)" \
	  -rd png=$@ -rd width=900 -rd height=750,$(TOP_DIR)/logs/image.log)

# congestion picture
runs/pcc_top_congestion.png: $(TOP_DIR)/6_1_global_route.odb
	convert $(TOP_DIR)/reports/6_1_congestion.png -colors 64 $@

.PHONY: top top-synth top-views top-scan top-floorplan top-pdn top-global-place top-place
.PHONY: top-timing top-global-route top-pin-access top-spine-cuts top-spine-cuts-cases top-image top-congestion
top-synth: $(TOP_NETLIST)
top-views: $(TOP_VIEW_FILES)
top-scan: $(TOP_DIR)/2_scan.odb
top-floorplan: $(TOP_DIR)/3_floorplan.odb
top-pdn: $(TOP_DIR)/4_pdn.odb
top-global-place: $(TOP_DIR)/5_1_global.odb
top-place: $(TOP_DIR)/5_3_place.odb
top-timing: $(foreach run,$(TOP_TIMING_RUNS),$(TOP_DIR)/reports/timing_$(run).txt)
top-global-route: $(TOP_DIR)/6_1_global_route.odb
top-pin-access: $(TOP_DIR)/pin_access/summary.txt
top-spine-cuts: $(TOP_DIR)/reports/spine_cuts.txt
top-image: runs/pcc_top_place.png
top-congestion: runs/pcc_top_congestion.png
top: top-place
ALL_TARGETS += top
