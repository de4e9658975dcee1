# clock tree
# Clusters are kept to 25 um, since leaves of 50 um drove gated queue
# registers at 106 ps of slew. Repair keeps 40 ps in hand, since routed
# wires read 120 ps slower than the estimate on the refill paths. The
# obstruction-aware mode is off, because it snapped branch points on a bank
# to the bank's edge, up to 72 um from their flops.
PARTITION_CTS_ENV := \
  TIMING_CORNERS="ss ff" \
  CLOCK_PORT=clk \
  SRAM_CLOCK_PIN=clk \
  CLOCK_WIRE_LAYER=M5 \
  CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_$(PRIMARY_TAG) \
  CTS_BUFFERS=BUFx12_ASAP7_75t_$(PRIMARY_TAG) \
  CTS_CLUSTER_SIZE=12 \
  CTS_CLUSTER_DIAMETER_UM=25 \
  CTS_OPTIONS=-no_obstruction_aware \
  CLOCK_GROUP_TOLERANCE_PS=10 \
  CLOCK_GROUP_PASSES=4 \
  HOLD_MARGIN_PS=5 \
  HOLD_CELLS="HB*xp67_ASAP7_75t_R" \
  HOLD_MAX_BUFFER_PCT=40 \
  SETUP_MARGIN_PS=40
PARTITION_CTS_SETTINGS := $(PARTITION_PLACE_SETTINGS) PARTITION_CTS_ENV

$(eval $(call openroad_stage,$(PARTITION_DIR),6_cts,flow/pcc_partition/cts.tcl,$(PARTITION_PLACED),$(PARTITION_CTS_SETTINGS),flow/common.tcl flow/clock_feed.tcl flow/scan_order.tcl $(PARTITION_SDC)))

.PHONY: partition-cts
partition-cts: $(PARTITION_DIR)/6_cts.odb

# routing
# the setup margin ends with the tree, since hold repair keeps it and at
# 40 ps it left hold misses of up to -55 ps
PARTITION_ROUTE_ENV := \
  SETUP_MARGIN_PS=0 \
  MIN_CLOCK_LAYER=M4 \
  LAYER_ADJUSTMENTS="M2 0.4 M3 0.25 M4 0.15 M5 0.15 M6 0.15" \
  ROUTE_REPAIR_TNS_PCT=20 \
  ROUTE_GATE_WNS_PS=150 \
  DROUTE_END_ITER=64
PARTITION_ROUTE_SETTINGS := $(PARTITION_CTS_SETTINGS) PARTITION_ROUTE_ENV

$(eval $(call openroad_stage,$(PARTITION_DIR),7_route,flow/pcc_partition/route.tcl,$(PARTITION_DIR)/6_cts.odb,$(PARTITION_ROUTE_SETTINGS),flow/common.tcl $(PARTITION_SDC)))

# global route alone
PARTITION_GROUTE_ENV := ROUTE_LAST_STEP=global
$(eval $(call openroad_stage,$(PARTITION_DIR),7_1_groute,flow/pcc_partition/route.tcl,$(PARTITION_DIR)/6_cts.odb,$(PARTITION_ROUTE_SETTINGS) PARTITION_GROUTE_ENV,flow/common.tcl $(PARTITION_SDC)))

# repair on extracted parasitics
# extraction drops the router's patches, so it runs in a session of its own
PARTITION_ECO_ENV := \
  TIMING_CORNERS="ss tt ff" \
  ECO_INPUT=7_route \
  ECO_SPEF=eco/7_route.spef \
  ECO_NAME=7_eco \
  ECO_SETUP_MARGIN_PS=0 \
  ECO_SLEW_MARGIN_PCT=20 \
  ECO_HOLD_MARGIN_PS=6 \
  ECO_ENDPOINT_CELL= \
  ECO_ENDPOINT_SETUP_ROOM_PS=0 \
  ECO_ROUTE_ATTEMPTS=6
PARTITION_ECO_SETTINGS := $(PARTITION_ROUTE_SETTINGS) PARTITION_ECO_ENV
# clean-up route: nets in violations, one attempt
PARTITION_ECO_CLEAN_ENV := ECO_CLEAN_NETS=violations ECO_CLEAN_RETRY=0

# date line blanked, so that a new checkout's extraction leaves the next
# stage's stamp as it was
$(PARTITION_DIR)/eco/7_route.spef: $(PARTITION_DIR)/7_route.odb flow/eco.tcl flow/common.tcl
	$(call run_logged,env $(foreach v,$(PARTITION_ECO_SETTINGS),$($(v))) $(OPENROAD) flow/eco.tcl,$(PARTITION_DIR)/logs/7_eco_extract.log)
	@sed -i '1,10s/^\*DATE .*/*DATE ""/' $@
$(eval $(call openroad_stage,$(PARTITION_DIR),7_eco,flow/eco_route.tcl,$(PARTITION_DIR)/7_route.odb,$(PARTITION_ECO_SETTINGS),flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl $(PARTITION_SDC) $(PARTITION_DIR)/eco/7_route.spef))
$(eval $(call openroad_stage,$(PARTITION_DIR),7_eco_clean,flow/eco_clean.tcl,$(PARTITION_DIR)/7_eco.odb,$(PARTITION_ECO_SETTINGS) PARTITION_ECO_CLEAN_ENV,flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl flow/eco_retry.tcl $(PARTITION_SDC)))
$(PARTITION_DIR)/eco/7_eco.spef: $(PARTITION_DIR)/7_eco_clean.odb ;

# second round
# The first round left 2.9 ps of setup and 8.1 ps of hold at FF, having
# judged its hold changes by estimates. This round swaps thresholds with
# 10 ps in hand and puts delay cells at endpoints that have 60 ps of setup to
# spare. The hold margin is 3 ps, since some 20 endpoints stand between 5 and
# 6 ps and each new cell costs a reroute.
PARTITION_FIX_ENV := \
  ECO_INPUT=7_eco_clean \
  ECO_SPEF=eco/7_eco.spef \
  ECO_NAME=7_fix \
  ECO_SETUP_MARGIN_PS=10 \
  ECO_HOLD_MARGIN_PS=3 \
  ECO_ENDPOINT_CELL=HB1xp67_ASAP7_75t_R \
  ECO_ENDPOINT_SETUP_ROOM_PS=60
PARTITION_FIX_SETTINGS := $(PARTITION_ECO_SETTINGS) PARTITION_FIX_ENV

$(eval $(call openroad_stage,$(PARTITION_DIR),7_fix,flow/eco_route.tcl,$(PARTITION_DIR)/7_eco_clean.odb,$(PARTITION_FIX_SETTINGS),flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl $(PARTITION_SDC) $(PARTITION_DIR)/eco/7_eco.spef))
$(eval $(call openroad_stage,$(PARTITION_DIR),7_fix_clean,flow/eco_clean.tcl,$(PARTITION_DIR)/7_fix.odb,$(PARTITION_FIX_SETTINGS) PARTITION_ECO_CLEAN_ENV,flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl flow/eco_retry.tcl $(PARTITION_SDC)))

# finishing
PARTITION_FINAL := $(PARTITION_DIR)/final
PARTITION_FINAL_ENV := \
  FILL_CELLS="$(foreach vt,$(call vt_tag,$(VT_FLAVOURS)),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))"
PARTITION_FINAL_SETTINGS := $(PARTITION_ROUTE_SETTINGS) PARTITION_FINAL_ENV

$(eval $(call openroad_stage,$(PARTITION_DIR),final/pcc_partition,flow/pcc_partition/final.tcl,$(PARTITION_DIR)/7_fix_clean.odb,$(PARTITION_FINAL_SETTINGS),flow/common.tcl flow/names.tcl $(PARTITION_SDC)))

# insertion delay for the top
$(PARTITION_DIR)/reports/8_final_clock.txt: $(PARTITION_FINAL)/pcc_partition.odb ;

# stream
# the kit's layer table looks for the LEFs beside the DEF, so a copy names
# them by full path
PARTITION_CELL_GDS := $(foreach vt,$(call vt_tag,$(VT_FLAVOURS)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
lyt_lefs = $(foreach lef,$(1),<lef-files>$(lef)</lef-files>)
GDS_LOG_ACCEPTED := GDS_ALLOW_EMPTY|DEF UNITS does not match reader DBU
$(PARTITION_FINAL)/asap7.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed 's#<lef-files>.*</lef-files>#$(call lyt_lefs,$(PARTITION_LEFS))#' $< > $@
$(PARTITION_FINAL)/pcc_partition.gds: $(PARTITION_FINAL)/pcc_partition.odb $(PARTITION_FINAL)/asap7.lyt
	$(call run_logged,env GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -r $(FLOW_HOME)/util/def2stream.py \
	  -rd design_name=pcc_partition -rd in_def=$(PARTITION_FINAL)/pcc_partition.def \
	  -rd in_files="$(PARTITION_CELL_GDS)" -rd tech_file=$(PARTITION_FINAL)/asap7.lyt -rd layer_map= \
	  -rd seal_file= -rd out_file=$@,$(PARTITION_DIR)/logs/8_gds.log)
	@! grep -i 'warn\|error' $(PARTITION_DIR)/logs/8_gds.log | grep -Ev '$(GDS_LOG_ACCEPTED)' || exit 1

# views for the top
PARTITION_VIEWS := $(PARTITION_DIR)/views
PARTITION_VIEWS_ENV = DESIGN=pcc_partition THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(PARTITION_VIEWS) \
  FINAL_DB=$(PARTITION_FINAL)/pcc_partition.odb FINAL_SPEF=$(PARTITION_FINAL)/pcc_partition.spef \
  VIEWS_SDC=constraints/pcc_partition_func.sdc MACRO_LIBS=$(LIB_DIR)/fakeram_256x128.lib
$(PARTITION_DIR)/stamps/views.hash: FORCE flow/views.tcl $(PARTITION_FINAL)/pcc_partition.odb constraints/pcc_partition_func.sdc
	$(call update_stamp,$(PARTITION_VIEWS_ENV))
$(PARTITION_VIEWS)/pcc_partition_%.lib: $(PARTITION_DIR)/stamps/views.hash
	$(call run_logged,env $(PARTITION_VIEWS_ENV) CORNER=$* LIBS="$(call corner_libs,$*)" $(OPENROAD) flow/views.tcl,$(PARTITION_DIR)/logs/views_$*.log)
$(PARTITION_VIEWS)/pcc_partition.lef: $(PARTITION_VIEWS)/pcc_partition_SS.lib

# layout picture
PARTITION_ROUTE_IMAGE := runs/pcc_partition_route.png
$(PARTITION_ROUTE_IMAGE): flow/layout_image.py $(PARTITION_FINAL)/pcc_partition.odb
	@mkdir -p $(PARTITION_DIR)/image
	$(call run_logged,klayout -zz -r flow/layout_image.py -rd def_file=$(PARTITION_FINAL)/pcc_partition.def \
	  -rd lefs="$(PARTITION_LEFS)" -rd png=$@ -rd work=$(PARTITION_DIR)/image/route_picture.gds -rd width=1000 -rd height=720 \
	  -rd halo=$(PARTITION_SRAM_HALO_UM) -rd pin_layer=M5,$(PARTITION_DIR)/logs/image_route.log)


.PHONY: partition-groute
partition-groute: $(PARTITION_DIR)/7_1_groute.odb

.PHONY: partition-route partition-eco partition-final partition-gds partition-views partition-route-image
partition-route: $(PARTITION_DIR)/7_route.odb
partition-eco: $(PARTITION_DIR)/7_fix_clean.odb
partition-final: $(PARTITION_FINAL)/pcc_partition.gds
partition-views: $(PARTITION_VIEWS)/pcc_partition.lef $(foreach corner,SS TT FF,$(PARTITION_VIEWS)/pcc_partition_$(corner).lib)
partition-route-image: $(PARTITION_ROUTE_IMAGE)
