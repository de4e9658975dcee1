TOP_DIR := build/pcc_top
TOP_VIEWS := $(TOP_DIR)/partition

# kit
TOP_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR := $(TOP_PLATFORM_DIR)/lib/NLDM
TOP_LEF_DIR := $(TOP_PLATFORM_DIR)/lef

# the top's logic is registers and short paths, so it maps to LVT and RVT
# only; LVT comes first to match the partition's flops and clock buffers
TOP_VT_FLAVOURS := LVT RVT
TOP_PRIMARY_TAG := $(call vt_tag,$(firstword $(TOP_VT_FLAVOURS)))
top_corner_libs = $(strip $(foreach vt,$(call vt_tag,$(TOP_VT_FLAVOURS)), \
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib))
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# every stage
TOP_COMMON_ENV := \
  DESIGN=pcc_top \
  RESULTS=$(TOP_DIR) \
  THREADS=$(THREADS) \
  PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
  TECH_LEF=$(TOP_LEF_DIR)/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(foreach vt,$(call vt_tag,$(TOP_VT_FLAVOURS)),$(TOP_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  LIBS_SS="$(call top_corner_libs,SS)" \
  MACRO_NAMES="fakeram_256x128 pcc_partition" \
  MACRO_LEFS="$(TOP_LEF_DIR)/fakeram_256x128.lef $(TOP_VIEWS)/pcc_partition.lef" \
  MACRO_LIBS="$(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_VIEWS)/pcc_partition_SS.lib" \
  SDC_FILE=constraints/pcc_top_func.sdc \
  SHIFT_SDC_FILE=constraints/pcc_top_shift.sdc \
  FREE_TEST_PORTS="scan_en test_mode" \
  TIMING_CORNERS=ss \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

# synthesis
TOP_DESIGN ?= design.json
TOP_RTL := $(or $(call design_files,$(TOP_DESIGN)),$(wildcard rtl/*.v))
TOP_SYNTH_ENV := \
  SYNTH_DIR=$(TOP_DIR)/synth \
  SYNTH_LIBS="$(call top_corner_libs,SS)" \
  SYNTH_FLOP_LIB=$(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(TOP_PRIMARY_TAG)VT_SS_nldm_220123.lib \
  MACRO_NAMES=fakeram_256x128 \
  MACRO_LIBS=$(TOP_LIB_DIR)/fakeram_256x128.lib \
  PARTITION_RTL=rtl/pcc_partition.v \
  RTL_FILES="$(filter-out %/pcc_partition.v,$(TOP_RTL))" \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  CLOCK_PERIOD_PS=1000 \
  SYNTH_DRIVER_CELL=BUFx4_ASAP7_75t_$(TOP_PRIMARY_TAG) \
  SYNTH_LOAD_FF=4.0 \
  TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_$(TOP_PRIMARY_TAG) H" \
  TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_$(TOP_PRIMARY_TAG) L" \
  BUFFER_CELL_AND_PORTS="BUFx2_ASAP7_75t_$(TOP_PRIMARY_TAG) A Y"

# partition views
TOP_VIEWS_ENV := \
  DESIGN=pcc_partition \
  FINAL_DB=$(PARTITION_DIR)/5_3_place.odb \
  VIEWS_SDC=constraints/pcc_partition_func.sdc \
  VIEWS_DIR=$(TOP_VIEWS) \
  THREADS=4 \
  PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
  MACRO_LIBS=$(TOP_LIB_DIR)/fakeram_256x128.lib

# scan
TOP_SCAN_ENV := \
  SCAN_CHAINS=8 \
  SCAN_ENABLE_PORT=scan_en \
  SCAN_OUT_PORT=scan_out \
  SCAN_TWINS="DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3" \
  SCAN_COLUMN_UM=6.0

# floorplan
TOP_FLOORPLAN_ENV := \
  PLACE_SITE=asap7sc7p5t \
  EDGE_MARGIN_UM=4.0 \
  CHANNEL_UM=12.0 \
  SPINE_ROWS=324 \
  SRAM_COLUMN_UM=33.4 \
  MACRO_HALO_X_UM=2.16 \
  MACRO_HALO_Y_UM=1.08 \
  TAP_CELL=TAPCELL_ASAP7_75t_$(TOP_PRIMARY_TAG) \
  TAP_DISTANCE_UM=25 \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M7

# power grid
TOP_PDN_ENV := \
  BUMP_PITCH_UM=40.0 \
  PAD_UM=16.0 \
  SRAM_STRAP_PITCH_UM=2.7 \
  M8_PITCH_UM=10.0

# placement
# at a density of 0.70 the logic packed the spine's west half to 62% and
# placed timing missed by 6 ps; repair keeps 20 ps for legalization, which
# took 7
TOP_PLACE_ENV := \
  PLACE_DENSITY=0.50 \
  PORT_BUFFER_CELL=BUFx4_ASAP7_75t_$(TOP_PRIMARY_TAG) \
  TEST_TREE_PORTS="scan_en test_mode" \
  TEST_TREE_FANOUT=24 \
  TEST_TREE_CELLS="$(foreach size,4 8 16f,BUFx$(size)_ASAP7_75t_$(TOP_PRIMARY_TAG))" \
  SETUP_MARGIN_PS=20

# global route and spine budget
TOP_ROUTE_ENV := \
  SPINE_LAYERS="M4 M6" \
  SPINE_STRAP_LAYERS=M6 \
  SPINE_TRACK_BUDGET=0.70 \
  SPINE_CUT_STEP_UM=5.4 \
  QT_QPA_PLATFORM=offscreen \
  IMAGE_PIXELS=750
