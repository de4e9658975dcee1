PARTITION_DIR := build/pcc_partition

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# the first flavour gives flops, ties and clock buffers
VT_FLAVOURS := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_TAG := $(call vt_tag,$(firstword $(VT_FLAVOURS)))

corner_libs = $(strip $(foreach vt,$(call vt_tag,$(VT_FLAVOURS)), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib))

# every stage
PARTITION_COMMON_ENV := \
  DESIGN=pcc_partition \
  RESULTS=$(PARTITION_DIR) \
  THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(foreach vt,$(call vt_tag,$(VT_FLAVOURS)),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  LIBS_SS="$(call corner_libs,SS)" \
  LIBS_FF="$(call corner_libs,FF)" \
  LIBS_TT="$(call corner_libs,TT)" \
  MACRO_NAMES=fakeram_256x128 \
  MACRO_LEFS=$(LEF_DIR)/fakeram_256x128.lef \
  MACRO_LIBS=$(LIB_DIR)/fakeram_256x128.lib \
  SDC_FILE=constraints/pcc_partition_func.sdc \
  SHIFT_SDC_FILE=constraints/pcc_partition_shift.sdc \
  TIMING_CORNERS=ss \
  TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H" \
  TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L"

# DFFHQx4 and the asynchronous flops have no scan twin, so every register
# maps to DFFHQN, which the scan stage swaps
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
PARTITION_COMMON_ENV += DONT_USE_CELLS="$(DONT_USE_CELLS)"

# synthesis
PARTITION_SYNTH_ENV := \
  SYNTH_DIR=$(PARTITION_DIR)/synth \
  SYNTH_LIBS="$(call corner_libs,SS)" \
  SYNTH_FLOP_LIB=$(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_TAG)VT_SS_nldm_220123.lib \
  SYNTH_BLACKBOXES= \
  CLOCK_PERIOD_PS=1000 \
  SYNTH_DRIVER_CELL=BUFx4_ASAP7_75t_$(PRIMARY_TAG) \
  SYNTH_LOAD_FF=4.0 \
  BUFFER_CELL_AND_PORTS="BUFx2_ASAP7_75t_$(PRIMARY_TAG) A Y"

# scan
PARTITION_SCAN_ENV := \
  SCAN_CHAINS=4 \
  SCAN_ENABLE_PORT=scan_en \
  SCAN_IN_PORT=scan_in \
  SCAN_OUT_PORT=scan_out \
  SCAN_TWINS="DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3" \
  SCAN_COLUMN_UM=6.0 \
  SCAN_BUFFER_CELL=BUFx4_ASAP7_75t_$(PRIMARY_TAG)

# floorplan
# The outline is fixed from the first full run, since the top is built
# around it and around the pins. The pins keep off the west 66.4 um of the
# spine edge, where the halo SRAMs once stood.
PARTITION_SRAM_HALO_UM := 2.16
PARTITION_FLOORPLAN_ENV := \
  CORE_UTILIZATION=0.53 \
  CORE_SIZE_UM="178.902 123.39" \
  TREE_ALLOWANCE=1.1 \
  ASPECT_RATIO=1.45 \
  ASPECT_RATIO_RANGE="1.4 1.5" \
  CORE_MARGIN_UM=0.54 \
  PLACE_SITE=asap7sc7p5t \
  SRAM_MASTER=fakeram_256x128 \
  SRAM_ORIENTATIONS="MY R0 MY R0" \
  SRAM_CHANNEL_UM=20.0 \
  SRAM_HALO_UM=$(PARTITION_SRAM_HALO_UM) \
  PIN_LAYER=M5 \
  PIN_PITCH_TRACKS=2 \
  PIN_FIELD_WEST_UM=66.4 \
  TAP_CELL=TAPCELL_ASAP7_75t_$(PRIMARY_TAG) \
  TAP_DISTANCE_UM=25 \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M6

# power grid
PARTITION_PDN_ENV := \
  SUPPLY_PIN_LAYER=M6 \
  CORE_STRAP_PITCH_UM=5.4 \
  SRAM_STRAP_PITCH_UM=2.7

# placement
# the fanout limit is set because placement buffering had one BUFx10 drive
# 46 forwarding select inputs on both sides of bank 2, at 0.36 ns of slew
PARTITION_PLACE_ENV := \
  FREE_TEST_PORTS="scan_en test_mode" \
  MAX_FANOUT=24 \
  PLACE_DENSITY=0.62 \
  PORT_BUFFER_CELL=BUFx4_ASAP7_75t_$(PRIMARY_TAG) \
  SETUP_MARGIN_PS=0 \
  REPAIR_MAX_UTILIZATION=70

# sources
design_files = $(shell $(PYTHON) -c 'import json, os, sys; print(" ".join(os.path.expandvars(f) for f in json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
PARTITION_RTL := $(or $(call design_files,designs/pcc_partition.json),$(filter-out rtl/pcc_top.v,$(wildcard rtl/*.v)))
PARTITION_SYNTH_ENV += RTL_FILES="$(PARTITION_RTL)"

# stages
PARTITION_NETLIST := $(PARTITION_DIR)/synth/pcc_partition.v
PARTITION_PLACED := $(PARTITION_DIR)/5_3_place.odb
PARTITION_SDC := constraints/pcc_partition_func.sdc constraints/pcc_partition_shift.sdc
PARTITION_SCAN_SETTINGS := PARTITION_COMMON_ENV PARTITION_SCAN_ENV
PARTITION_FLOORPLAN_SETTINGS := $(PARTITION_SCAN_SETTINGS) PARTITION_FLOORPLAN_ENV
PARTITION_PDN_SETTINGS := $(PARTITION_FLOORPLAN_SETTINGS) PARTITION_PDN_ENV
PARTITION_PLACE_SETTINGS := $(PARTITION_PDN_SETTINGS) PARTITION_PLACE_ENV

$(PARTITION_DIR)/stamps/1_synth.hash: FORCE flow/synth.tcl $(PARTITION_RTL)
	$(call update_stamp,$(PARTITION_COMMON_ENV) $(PARTITION_SYNTH_ENV))
$(PARTITION_NETLIST): $(PARTITION_DIR)/stamps/1_synth.hash
	$(call run_logged,env $(PARTITION_COMMON_ENV) $(PARTITION_SYNTH_ENV) $(YOSYS) -c flow/synth.tcl,$(PARTITION_DIR)/logs/1_synth.log)

$(eval $(call openroad_stage,$(PARTITION_DIR),2_scan,flow/scan_swap.tcl,$(PARTITION_NETLIST),$(PARTITION_SCAN_SETTINGS),flow/common.tcl))
$(eval $(call openroad_stage,$(PARTITION_DIR),3_floorplan,flow/pcc_partition/floorplan.tcl,$(PARTITION_DIR)/2_scan.odb,$(PARTITION_FLOORPLAN_SETTINGS),flow/common.tcl))
$(eval $(call openroad_stage,$(PARTITION_DIR),4_pdn,flow/pcc_partition/pdn.tcl,$(PARTITION_DIR)/3_floorplan.odb,$(PARTITION_PDN_SETTINGS),flow/common.tcl))
$(eval $(call openroad_stage,$(PARTITION_DIR),5_1_global,flow/place_global.tcl,$(PARTITION_DIR)/4_pdn.odb,$(PARTITION_PLACE_SETTINGS),flow/common.tcl flow/scan_stitch.tcl $(PARTITION_SDC)))
$(eval $(call openroad_stage,$(PARTITION_DIR),5_2_repair,flow/place_repair.tcl,$(PARTITION_DIR)/5_1_global.odb,$(PARTITION_PLACE_SETTINGS),flow/common.tcl $(PARTITION_SDC)))
$(eval $(call openroad_stage,$(PARTITION_DIR),5_3_place,flow/place_detail.tcl,$(PARTITION_DIR)/5_2_repair.odb,$(PARTITION_PLACE_SETTINGS),flow/common.tcl $(PARTITION_SDC)))

.PHONY: partition partition-synth partition-scan partition-floorplan partition-pdn
.PHONY: partition-global-place partition-place
partition-synth: $(PARTITION_NETLIST)
partition-scan: $(PARTITION_DIR)/2_scan.odb
partition-floorplan: $(PARTITION_DIR)/3_floorplan.odb
partition-pdn: $(PARTITION_DIR)/4_pdn.odb
partition-global-place: $(PARTITION_DIR)/5_1_global.odb
partition-place: $(PARTITION_PLACED)
partition: partition-place
ALL_TARGETS += partition

# checks
PARTITION_CHECK_ENV = $(foreach v,$(PARTITION_PLACE_SETTINGS),$($(v)))
SIGNOFF := signoff run -j $(THREADS)

.PHONY: partition-check-global partition-check-placed partition-early-global partition-early
.PHONY: check-floorplan check-floorplan-cases ci-flow
partition-check-global: $(PARTITION_DIR)/5_1_global.odb scripts/check_floorplan.tcl
	$(call run_shown,env $(PARTITION_CHECK_ENV) CHECK_DB=$< CHECK_LEGAL=0 $(OPENROAD) scripts/check_floorplan.tcl,$(PARTITION_DIR)/logs/check_global.log)
partition-check-placed: $(PARTITION_PLACED) scripts/check_floorplan.tcl
	$(call run_shown,env $(PARTITION_CHECK_ENV) CHECK_DB=$< CHECK_LEGAL=1 $(OPENROAD) scripts/check_floorplan.tcl,$(PARTITION_DIR)/logs/check_placed.log)
check-floorplan: partition-check-placed

# bad inputs
check-floorplan-cases: $(PARTITION_DIR)/5_1_global.odb scripts/check_floorplan.tcl scripts/check_floorplan_cases.sh scripts/cases.sh
	@env $(PARTITION_CHECK_ENV) OPENROAD="$(OPENROAD)" CASE_DB=$< CASE_DIR=build/flow_scratch/floorplan_cases \
	  bash scripts/check_floorplan_cases.sh $(wildcard tests/cases/floorplan_*)

# early sign-off files
partition-early-global: $(PARTITION_DIR)/5_1_global.odb $(PARTITION_SDC)
	$(call run_shown,$(SIGNOFF) signoff/pcc_partition.toml --early $< --out $(PARTITION_DIR)/early_global,$(PARTITION_DIR)/logs/early_global.log)
	@tail -n 1 $(PARTITION_DIR)/logs/early_global.log | grep -q '^SIGNOFF PARTIAL'
partition-early: $(PARTITION_PLACED) $(PARTITION_SDC)
	$(call run_shown,$(SIGNOFF) signoff/pcc_partition.toml --early $< --out $(PARTITION_DIR)/early,$(PARTITION_DIR)/logs/early.log)
	@tail -n 1 $(PARTITION_DIR)/logs/early.log | grep -q '^SIGNOFF PARTIAL'

ci-flow: partition-check-global check-floorplan-cases partition-early-global

# layout picture
PARTITION_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(call vt_tag,$(VT_FLAVOURS)),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LEF_DIR)/fakeram_256x128.lef

.PHONY: partition-image
partition-image: runs/pcc_partition_place.png
runs/pcc_partition_place.png: flow/layout_image.py $(PARTITION_PLACED)
	@mkdir -p $(PARTITION_DIR)/image
	@echo 'read_db $(PARTITION_PLACED)' > $(PARTITION_DIR)/image/write_def.tcl
	@echo 'write_def $(PARTITION_DIR)/image/5_3_place.def' >> $(PARTITION_DIR)/image/write_def.tcl
	$(call run_logged,$(OPENROAD) $(PARTITION_DIR)/image/write_def.tcl,$(PARTITION_DIR)/logs/image_def.log)
	$(call run_logged,klayout -zz -r flow/layout_image.py -rd def_file=$(PARTITION_DIR)/image/5_3_place.def \
	  -rd lefs="$(PARTITION_LEFS)" -rd png=$@ -rd work=$(PARTITION_DIR)/image/picture.gds -rd width=1000 -rd height=720 -rd halo=$(PARTITION_SRAM_HALO_UM) -rd pin_layer=M5,$(PARTITION_DIR)/logs/image.log)
