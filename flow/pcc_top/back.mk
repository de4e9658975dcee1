# clock tree
# Leaves of up to 87 um broke the clock slew limit, so clusters are kept to
# 25 um and a flop hung more than 50 um from its leaf gets a buffer. Trunk
# buffers every 90 um brought the east partitions' pins 10 ps earlier than
# every 60 um. Groups within 25 ps of the partitions' mean flop arrival spend
# some 70 ps of the 100 ps flat skew limit, with the partitions' flops.
# far flops of one leaf share a buffer only in the top built after the
# freeze, so that the frozen top builds as it was
TOP_CLOCK_SINK_GROUP_UM ?= 0
TOP_CTS_ENV := \
  TIMING_CORNERS="ss ff" \
  LIBS_FF="$(call top_corner_libs,FF)" \
  MACRO_LIBS_SS="$(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_VIEWS)/pcc_partition_SS.lib" \
  MACRO_LIBS_FF="$(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_VIEWS)/pcc_partition_FF.lib" \
  CLOCK_PORT=clk \
  PARTITION_MASTER=pcc_partition \
  SRAM_MASTER=fakeram_256x128 \
  SRAM_HALO_UM=2.16 \
  PARTITION_CLOCK_REPORT=$(PARTITION_DIR)/reports/8_final_clock.txt \
  CLOCK_WIRE_LAYER=M5 \
  CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_$(TOP_PRIMARY_TAG) \
  CTS_BUFFERS=BUFx12_ASAP7_75t_$(TOP_PRIMARY_TAG) \
  CTS_CLUSTER_SIZE=12 \
  CTS_CLUSTER_DIAMETER_UM=25 \
  CTS_OPTIONS= \
  CLOCK_SINK_REACH_UM=50 \
  CLOCK_SINK_GROUP_UM=$(TOP_CLOCK_SINK_GROUP_UM) \
  CLOCK_GROUP_TOLERANCE_PS=25 \
  CLOCK_GROUP_PASSES=4 \
  CLOCK_DELAY_BUFFERS="$(foreach size,2 3 4f 6f 12,BUFx$(size)_ASAP7_75t_$(TOP_PRIMARY_TAG))" \
  CLOCK_GATE_TAG=$(TOP_PRIMARY_TAG) \
  GATE_ENABLE_MARGIN_PS=10 \
  TRUNK_STEP_UM=90 \
  TRUNK_BUFFER=BUFx16f_ASAP7_75t_$(TOP_PRIMARY_TAG) \
  CLOCK_BALANCE_PS=15 \
  BRANCH_BALANCE_PS=20 \
  CLOCK_BALANCE_STEPS=16 \
  REPAIR_MAX_UTILIZATION=95 \
  HOLD_MARGIN_PS=5 \
  HOLD_CELLS="HB*xp67_ASAP7_75t_R" \
  HOLD_MAX_BUFFER_PCT=40
TOP_CTS_SETTINGS := $(TOP_PLACE_SETTINGS) TOP_CTS_ENV

$(eval $(call openroad_stage,$(TOP_DIR),6_cts,flow/pcc_top/cts.tcl,$(TOP_DIR)/5_3_place.odb $(PARTITION_DIR)/reports/8_final_clock.txt,$(TOP_CTS_SETTINGS),flow/common.tcl flow/clock_feed.tcl flow/pcc_top/clock_groups.tcl flow/pcc_top/corners.tcl flow/scan_order.tcl $(TOP_SDC) $(TOP_VIEW_FILES)))

# routing
TOP_BACK_ROUTE_ENV := \
  MIN_CLOCK_LAYER=M4 \
  LAYER_ADJUSTMENTS="M2 0.5 M3 0.3 M4 0.3 M5 0.15 M6 0.3 M7 0.15" \
  ROUTE_REPAIR_TNS_PCT=20 \
  ROUTE_GATE_WNS_PS=150 \
  DROUTE_END_ITER=64
TOP_BACK_ROUTE_SETTINGS := $(TOP_CTS_SETTINGS) TOP_BACK_ROUTE_ENV

# what the global route reads besides its database and scripts, in its
# stamp, so that two machines' stamps name any input that differs
TOP_HOST_INPUTS = $(TOP_VIEW_FILES) $(call top_corner_libs,SS) $(call top_corner_libs,FF) \
  $(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_PLATFORM_DIR)/setRC.tcl \
  $(TOP_PLATFORM_DIR)/liberty_suppressions.tcl /opt/signoff/sdc.tcl $(OPENROAD_BIN)
$(eval $(call openroad_stage,$(TOP_DIR),7_1_groute,flow/pcc_top/groute.tcl,$(TOP_DIR)/6_cts.odb,$(TOP_BACK_ROUTE_SETTINGS),flow/common.tcl flow/pcc_top/corners.tcl $(TOP_SDC) $(TOP_HOST_INPUTS)))
$(eval $(call openroad_stage,$(TOP_DIR),7_route,flow/pcc_top/route.tcl,$(TOP_DIR)/7_1_groute.odb,$(TOP_BACK_ROUTE_SETTINGS),flow/common.tcl flow/pcc_top/corners.tcl $(TOP_SDC)))

# repair on extracted parasitics
# the router stops on one pin without an access point per attempt; the first
# routed top of the column floorplan needed five
TOP_ECO_ENV := \
  TIMING_CORNERS="ss tt ff" \
  LIBS_TT="$(call top_corner_libs,TT)" \
  MACRO_LIBS_TT="$(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_VIEWS)/pcc_partition_TT.lib" \
  ECO_INPUT=7_route \
  ECO_SPEF=eco/7_route.spef \
  ECO_NAME=7_eco \
  ECO_SETUP_MARGIN_PS=0 \
  ECO_SLEW_MARGIN_PCT=20 \
  ECO_HOLD_MARGIN_PS=6 \
  ECO_ENDPOINT_CELL= \
  ECO_ENDPOINT_SETUP_ROOM_PS=0 \
  ECO_ROUTE_ATTEMPTS=12 \
  DROUTE_END_ITER=1
TOP_ECO_SETTINGS := $(TOP_BACK_ROUTE_SETTINGS) TOP_ECO_ENV
# the clean-up stage routes every net again from the ECO's guides, with
# retries; the ECO's own route therefore stops after one iteration
TOP_ECO_CLEAN_ENV := DROUTE_END_ITER=64 ECO_CLEAN_NETS=all ECO_CLEAN_RETRY=1
TOP_ECO_CLEAN_SETTINGS := $(TOP_ECO_SETTINGS) TOP_ECO_CLEAN_ENV

# date line blanked, so that a new checkout's extraction leaves the next
# stage's stamp as it was
$(TOP_DIR)/eco/7_route.spef: $(TOP_DIR)/7_route.odb flow/eco.tcl flow/common.tcl
	$(call run_logged,env $(foreach v,$(TOP_ECO_SETTINGS),$($(v))) $(OPENROAD) flow/eco.tcl,$(TOP_DIR)/logs/7_eco_extract.log)
	@sed -i '1,10s/^\*DATE .*/*DATE ""/' $@
$(eval $(call openroad_stage,$(TOP_DIR),7_eco,flow/eco_route.tcl,$(TOP_DIR)/7_route.odb,$(TOP_ECO_SETTINGS),flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl $(TOP_SDC) $(TOP_DIR)/eco/7_route.spef))
$(eval $(call openroad_stage,$(TOP_DIR),7_eco_clean,flow/eco_clean.tcl,$(TOP_DIR)/7_eco.odb,$(TOP_ECO_CLEAN_SETTINGS),flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl flow/eco_retry.tcl $(TOP_SDC)))

# long wire split
# a second round on the first's extracted result, in the top built after
# the freeze only
# the clean-up route of that top left 14.7 ps of hold at FF on the command
# input's skid flops, which are clocked about 23 ps after the budget's
# reference flop at SS, since the first round's hold repair judged the nets
# that it changed by estimates. As in the partition's second round, a delay
# cell goes at each endpoint under the hold margin where its setup slack
# leaves 60 ps.
TOP_FIX ?=
ifneq ($(TOP_FIX),)
TOP_FIX_ENV := \
  ECO_INPUT=7_eco_clean \
  ECO_SPEF=eco/7_eco.spef \
  ECO_NAME=7_fix \
  ECO_SETUP_MARGIN_PS=10 \
  ECO_HOLD_MARGIN_PS=3 \
  ECO_ENDPOINT_CELL=HB1xp67_ASAP7_75t_R \
  ECO_ENDPOINT_SETUP_ROOM_PS=60
TOP_FIX_SETTINGS := $(TOP_ECO_SETTINGS) TOP_FIX_ENV
$(TOP_DIR)/eco/7_eco.spef: $(TOP_DIR)/7_eco_clean.odb ;
$(eval $(call openroad_stage,$(TOP_DIR),7_fix,flow/eco_route.tcl,$(TOP_DIR)/7_eco_clean.odb,$(TOP_FIX_SETTINGS),flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl $(TOP_SDC) $(TOP_DIR)/eco/7_eco.spef))
$(eval $(call openroad_stage,$(TOP_DIR),7_fix_clean,flow/eco_clean.tcl,$(TOP_DIR)/7_fix.odb,$(TOP_FIX_SETTINGS) TOP_ECO_CLEAN_ENV,flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl flow/eco_retry.tcl $(TOP_SDC)))
$(TOP_DIR)/eco/7_fix.spef: $(TOP_DIR)/7_fix_clean.odb ;
# a branch net of the register tree whose loads see more than
# CLOCK_SPLIT_SLEW_PS of clock slew at SS gets a second driver (on the first
# routed build, one branch of 24 leaves at 205 ps held the port register skew
# and the flat skew over their limits). At 95 ps the split takes the two
# stream output branches too, whose loads saw 97.5 and 99.6 ps in the
# release run and 100.5 and 101.6 ps in the development build: without them
# the stream output registers stay about 50 ps after the port registers' mean
# A delay buffer of the tree whose registers all arrive more than
# CLOCK_BYPASS_LATE_PS after the mean at SS is taken out: in the release run
# two held 675 gated flops of one stream merge buffer at 532.9 to 548.4 ps,
# the latest of the flat tree, and the flat skew at 93.5 ps; the registers
# of every other delay buffer came at most 9 ps after the mean
TOP_CLOCK_SPLIT_ENV := CLOCK_SPLIT_INPUT=7_fix_clean CLOCK_SPLIT_SPEF=eco/7_fix.spef CLOCK_SPLIT_SLEW_PS=95 \
  CLOCK_SPLIT_CELLS=BUFx12_ASAP7_75t_$(TOP_PRIMARY_TAG) CLOCK_BYPASS_CELLS="delaybuf_*" CLOCK_BYPASS_LATE_PS=20
TOP_CLOCK_SPLIT_SETTINGS := $(TOP_FIX_SETTINGS) TOP_ECO_CLEAN_ENV TOP_CLOCK_SPLIT_ENV
TOP_STAGE_SCRIPTS := flow/common.tcl flow/extract.tcl flow/pcc_top/corners.tcl flow/pcc_top/eco_stage.tcl \
  flow/eco_reports.tcl flow/eco_retry.tcl $(TOP_SDC)
$(eval $(call openroad_stage,$(TOP_DIR),7_clock,flow/pcc_top/clock_split.tcl,$(TOP_DIR)/7_fix_clean.odb,$(TOP_CLOCK_SPLIT_SETTINGS),$(TOP_STAGE_SCRIPTS) $(TOP_DIR)/eco/7_fix.spef))
# every net routed again from the guides, as after each ECO round
TOP_CLOCK_CLEAN_ENV := ECO_NAME=7_clock
$(eval $(call openroad_stage,$(TOP_DIR),7_clock_clean,flow/eco_clean.tcl,$(TOP_DIR)/7_clock.odb,$(TOP_FIX_SETTINGS) TOP_ECO_CLEAN_ENV TOP_CLOCK_CLEAN_ENV,flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl flow/eco_retry.tcl $(TOP_SDC)))
$(TOP_DIR)/eco/7_clock.spef: $(TOP_DIR)/7_clock_clean.odb ;
# a third ECO round repairs setup (threshold swaps) and hold on the split
# tree's extraction, and every net is routed again after it: in the release
# run, threshold swaps inside the hold stage were followed by 241 shorts and
# spacing violations that its route did not clear (the cause was not found;
# the swapped cells' pins are those of the cells they replace)
TOP_SWAP_ENV := ECO_INPUT=7_clock_clean ECO_SPEF=eco/7_clock.spef ECO_NAME=7_swap
$(eval $(call openroad_stage,$(TOP_DIR),7_swap,flow/eco_route.tcl,$(TOP_DIR)/7_clock_clean.odb,$(TOP_FIX_SETTINGS) TOP_SWAP_ENV,flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl $(TOP_SDC) $(TOP_DIR)/eco/7_clock.spef))
$(eval $(call openroad_stage,$(TOP_DIR),7_swap_clean,flow/eco_clean.tcl,$(TOP_DIR)/7_swap.odb,$(TOP_FIX_SETTINGS) TOP_SWAP_ENV TOP_ECO_CLEAN_ENV,flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl flow/eco_retry.tcl $(TOP_SDC)))
$(TOP_DIR)/eco/7_swap.spef: $(TOP_DIR)/7_swap_clean.odb ;
# the last setup and hold repairs swap thresholds only, so that no wire
# changes: in the delay buffer trial the re-route after the third round took
# the stream output paths from +11.2 ps to -3.8 ps, and the hold stage's
# route kept 7 shorts beside the delay cell of stream1_data[48]
TOP_VT_ENV := SWAP_INPUT=7_swap_clean SWAP_SPEF=eco/7_swap.spef SWAP_SETUP_MARGIN_PS=5 SWAP_HOLD_FLOOR_PS=3 \
  SWAP_HOLD_MARGIN_PS=3 SWAP_SETUP_ROOM_PS=20 SWAP_MAX_ROUNDS=40 SLOW_TAG=R FAST_TAG=L
$(eval $(call openroad_stage,$(TOP_DIR),7_vt,flow/pcc_top/vt_swap.tcl,$(TOP_DIR)/7_swap_clean.odb,$(TOP_FIX_SETTINGS) TOP_VT_ENV,flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl $(TOP_SDC) $(TOP_DIR)/eco/7_swap.spef))
TOP_HOLD_ENV := HOLD_INPUT=7_vt HOLD_SPEF=eco/7_swap.spef \
  HOLD_ENDPOINT_CELL=HB1xp67_ASAP7_75t_R HOLD_ENDPOINT_MARGIN_PS=3 HOLD_ENDPOINT_SETUP_ROOM_PS=60
TOP_HOLD_SETTINGS := $(TOP_FIX_SETTINGS) TOP_ECO_CLEAN_ENV TOP_HOLD_ENV
$(eval $(call openroad_stage,$(TOP_DIR),7_hold,flow/pcc_top/hold.tcl,$(TOP_DIR)/7_vt.odb,$(TOP_HOLD_SETTINGS),$(TOP_STAGE_SCRIPTS) $(TOP_DIR)/eco/7_swap.spef))
TOP_SPLIT_INPUT := 7_hold
TOP_SPLIT_SPEF := eco/7_hold.spef
else
TOP_SPLIT_INPUT := 7_eco_clean
TOP_SPLIT_SPEF := eco/7_eco.spef
endif

TOP_SPLIT_ENV := SPLIT_SETUP_MARGIN_PS=10 SPLIT_WIRE_PS=40 SPLIT_MAX_BUFFERS=8 SPLIT_BUFFER=BUFx12f_ASAP7_75t_L \
  SPLIT_INPUT=$(TOP_SPLIT_INPUT) SPLIT_SPEF=$(TOP_SPLIT_SPEF)
TOP_SPLIT_SETTINGS := $(TOP_ECO_CLEAN_SETTINGS) TOP_SPLIT_ENV
$(eval $(call openroad_stage,$(TOP_DIR),7_split,flow/pcc_top/split.tcl,$(TOP_DIR)/$(TOP_SPLIT_INPUT).odb,$(TOP_SPLIT_SETTINGS),flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl flow/eco_retry.tcl $(TOP_SDC)))

# threshold swaps
TOP_TRIM_ENV := SLOW_TAG=R FAST_TAG=L TRUNK_SKEW_PS=8
TOP_TRIM_SETTINGS := $(TOP_ECO_SETTINGS) TOP_TRIM_ENV
$(eval $(call openroad_stage,$(TOP_DIR),7_trim,flow/pcc_top/trim.tcl,$(TOP_DIR)/7_split.odb,$(TOP_TRIM_SETTINGS),flow/common.tcl flow/pcc_top/corners.tcl flow/eco_reports.tcl $(TOP_SDC)))

# finishing
TOP_FINAL := $(TOP_DIR)/final
TOP_FINAL_ENV := \
  FILL_CELLS="$(foreach vt,$(call vt_tag,$(TOP_VT_FLAVOURS)),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))"
TOP_FINAL_SETTINGS := $(TOP_BACK_ROUTE_SETTINGS) TOP_FINAL_ENV

$(eval $(call openroad_stage,$(TOP_DIR),final/pcc_top,flow/pcc_top/final.tcl,$(TOP_DIR)/7_trim.odb,$(TOP_FINAL_SETTINGS),flow/common.tcl flow/names.tcl flow/pcc_top/corners.tcl $(TOP_SDC)))

# stream
TOP_CELL_GDS := $(foreach vt,$(call vt_tag,$(TOP_VT_FLAVOURS)),$(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS = $(TOP_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(call vt_tag,$(TOP_VT_FLAVOURS)),$(TOP_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_LEF_DIR)/fakeram_256x128.lef $(abspath $(TOP_VIEWS)/pcc_partition.lef)
$(TOP_FINAL)/asap7.lyt: $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed 's#<lef-files>.*</lef-files>#$(call lyt_lefs,$(TOP_LEFS))#' $< > $@
$(TOP_FINAL)/pcc_top.gds: $(TOP_FINAL)/pcc_top.odb $(TOP_FINAL)/asap7.lyt $(PARTITION_FINAL)/pcc_partition.gds
	$(call run_logged,env GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -r $(FLOW_HOME)/util/def2stream.py \
	  -rd design_name=pcc_top -rd in_def=$(TOP_FINAL)/pcc_top.def \
	  -rd in_files="$(TOP_CELL_GDS) $(PARTITION_FINAL)/pcc_partition.gds" -rd tech_file=$(TOP_FINAL)/asap7.lyt \
	  -rd layer_map= -rd seal_file= -rd out_file=$@,$(TOP_DIR)/logs/8_gds.log)
	@! grep -i 'warn\|error' $(TOP_DIR)/logs/8_gds.log | grep -Ev '$(GDS_LOG_ACCEPTED)' || exit 1

# the top's own views
TOP_OWN_VIEWS := $(TOP_DIR)/views
TOP_OWN_VIEWS_ENV = DESIGN=pcc_top THREADS=4 PLATFORM_DIR=$(TOP_PLATFORM_DIR) VIEWS_DIR=$(TOP_OWN_VIEWS) \
  FINAL_DB=$(TOP_FINAL)/pcc_top.odb FINAL_SPEF=$(TOP_FINAL)/pcc_top.spef VIEWS_SDC=constraints/pcc_top_func.sdc
$(TOP_DIR)/stamps/own_views.hash: FORCE flow/views.tcl $(TOP_FINAL)/pcc_top.odb constraints/pcc_top_func.sdc $(TOP_VIEW_FILES)
	$(call update_stamp,$(TOP_OWN_VIEWS_ENV))
$(TOP_OWN_VIEWS)/pcc_top_%.lib: $(TOP_DIR)/stamps/own_views.hash
	$(call run_logged,env $(TOP_OWN_VIEWS_ENV) CORNER=$* LIBS="$(call top_corner_libs,$*)" \
	  MACRO_LIBS="$(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_VIEWS)/pcc_partition_$*.lib" \
	  $(TOP_OPENROAD) flow/views.tcl,$(TOP_DIR)/logs/own_views_$*.log)
$(TOP_OWN_VIEWS)/pcc_top.lef: $(TOP_OWN_VIEWS)/pcc_top_SS.lib

# layout picture
TOP_ROUTE_IMAGE := runs/pcc_top_route.png
$(TOP_ROUTE_IMAGE): flow/pcc_top/image.py $(TOP_FINAL)/pcc_top.odb
	$(call run_logged,klayout -zz -r flow/pcc_top/image.py -rd def_file=$(TOP_FINAL)/pcc_top.def \
	  -rd lefs="$(abspath $(TOP_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(call vt_tag,$(TOP_VT_FLAVOURS)),$(TOP_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_LEF_DIR)/fakeram_256x128.lef $(TOP_VIEWS)/pcc_partition.lef)" \
	  -rd png=$@ -rd width=900 -rd height=750,$(TOP_DIR)/logs/image_route.log)


.PHONY: top-cts top-groute top-route top-eco top-final top-gds top-own-views top-route-image
top-cts: $(TOP_DIR)/6_cts.odb
top-groute: $(TOP_DIR)/7_1_groute.odb
top-route: $(TOP_DIR)/7_route.odb
top-eco: $(TOP_DIR)/7_trim.odb
top-final: $(TOP_FINAL)/pcc_top.gds
top-own-views: $(TOP_OWN_VIEWS)/pcc_top.lef $(foreach corner,SS TT FF,$(TOP_OWN_VIEWS)/pcc_top_$(corner).lib)
top-route-image: $(TOP_ROUTE_IMAGE)
