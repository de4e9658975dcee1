# hand-off views
HANDOFF := build/handoff
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(foreach corner,SS TT FF,$(1)_$(corner).lib) \
  $(1).v $(1).spef $(1)_func.sdc $(1)_shift.sdc)
HANDOFF_FILES := $(call handoff_files,pcc_partition) $(call handoff_files,pcc_top)

define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach kind,gds v spef,$(eval $(call handoff_copy,$(HANDOFF)/pcc_partition/pcc_partition.$(kind),$(PARTITION_FINAL)/pcc_partition.$(kind))))
$(foreach kind,gds v spef,$(eval $(call handoff_copy,$(HANDOFF)/pcc_top/pcc_top.$(kind),$(TOP_FINAL)/pcc_top.$(kind))))
$(foreach view,pcc_partition.lef $(foreach corner,SS TT FF,pcc_partition_$(corner).lib),$(eval $(call handoff_copy,$(HANDOFF)/pcc_partition/$(view),$(PARTITION_VIEWS)/$(view))))
$(foreach view,pcc_top.lef $(foreach corner,SS TT FF,pcc_top_$(corner).lib),$(eval $(call handoff_copy,$(HANDOFF)/pcc_top/$(view),$(TOP_OWN_VIEWS)/$(view))))
$(PARTITION_FINAL)/pcc_partition.v $(PARTITION_FINAL)/pcc_partition.spef: $(PARTITION_FINAL)/pcc_partition.odb ;
$(TOP_FINAL)/pcc_top.v $(TOP_FINAL)/pcc_top.spef: $(TOP_FINAL)/pcc_top.odb ;

# stand-alone constraints
# HANDOFF_CLOCK_TREE=0 for a trial on a placed database, which has no tree
HANDOFF_PARTITION ?= $(HANDOFF)/pcc_partition
HANDOFF_TOP ?= $(HANDOFF)/pcc_top
HANDOFF_CHECK ?= build/handoff_check
HANDOFF_CLOCK_TREE ?= 1

HANDOFF_PARTITION_ENV = THREADS=$(THREADS) TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(foreach vt,$(call vt_tag,$(VT_FLAVOURS)),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  MACRO_LEFS=$(LEF_DIR)/fakeram_256x128.lef \
  NETLIST=$(HANDOFF_PARTITION)/pcc_partition.v SPEF=$(HANDOFF_PARTITION)/pcc_partition.spef
$(HANDOFF_CHECK)/pcc_partition_%.reference: flow/handoff_sdc.tcl constraints/pcc_partition_%.sdc /opt/signoff/sdc.tcl \
  $(HANDOFF_PARTITION)/pcc_partition.v $(HANDOFF_PARTITION)/pcc_partition.spef
	$(call run_logged,env $(HANDOFF_PARTITION_ENV) DESIGN=pcc_partition CORNERS="SS TT FF" \
	  $(foreach corner,SS TT FF,LIBS_$(corner)="$(call corner_libs,$(corner)) $(LIB_DIR)/fakeram_256x128.lib") \
	  SOURCE_SDC=constraints/pcc_partition_$*.sdc HANDOFF_SDC=$(HANDOFF_PARTITION)/pcc_partition_$*.sdc REFERENCE=$@ \
	  CLOCK_TREE_BUILT=$(HANDOFF_CLOCK_TREE) $(OPENROAD) flow/handoff_sdc.tcl,$(HANDOFF_CHECK)/logs/sdc_pcc_partition_$*.log)
$(HANDOFF_PARTITION)/pcc_partition_%.sdc: $(HANDOFF_CHECK)/pcc_partition_%.reference ;

# top with the partition views
HANDOFF_TOP_ENV = THREADS=4 TECH_LEF=$(TOP_LEF_DIR)/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(foreach vt,$(call vt_tag,$(TOP_VT_FLAVOURS)),$(TOP_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  MACRO_LEFS="$(TOP_LEF_DIR)/fakeram_256x128.lef $(HANDOFF_PARTITION)/pcc_partition.lef" \
  NETLIST=$(HANDOFF_TOP)/pcc_top.v SPEF=$(HANDOFF_TOP)/pcc_top.spef
handoff_top_libs = $(call top_corner_libs,$(1)) $(TOP_LIB_DIR)/fakeram_256x128.lib $(HANDOFF_PARTITION)/pcc_partition_$(1).lib
$(HANDOFF_CHECK)/pcc_top_%.reference: flow/handoff_sdc.tcl constraints/pcc_top_%.sdc /opt/signoff/sdc.tcl \
  $(HANDOFF_TOP)/pcc_top.v $(HANDOFF_TOP)/pcc_top.spef $(HANDOFF_PARTITION)/pcc_partition.lef \
  $(foreach corner,SS TT FF,$(HANDOFF_PARTITION)/pcc_partition_$(corner).lib)
	$(call run_logged,env $(HANDOFF_TOP_ENV) DESIGN=pcc_top CORNERS="SS TT FF" \
	  $(foreach corner,SS TT FF,LIBS_$(corner)="$(call handoff_top_libs,$(corner))") \
	  SOURCE_SDC=constraints/pcc_top_$*.sdc HANDOFF_SDC=$(HANDOFF_TOP)/pcc_top_$*.sdc REFERENCE=$@ \
	  CLOCK_TREE_BUILT=$(HANDOFF_CLOCK_TREE) $(TOP_OPENROAD) flow/handoff_sdc.tcl,$(HANDOFF_CHECK)/logs/sdc_pcc_top_$*.log)
$(HANDOFF_TOP)/pcc_top_%.sdc: $(HANDOFF_CHECK)/pcc_top_%.reference ;

# kept, or make deletes them as intermediate files
.SECONDARY: $(foreach mode,func shift,$(HANDOFF_PARTITION)/pcc_partition_$(mode).sdc $(HANDOFF_TOP)/pcc_top_$(mode).sdc \
  $(HANDOFF_CHECK)/pcc_partition_$(mode).reference $(HANDOFF_CHECK)/pcc_top_$(mode).reference)

# read-back
# the target is a passing session's log, so a failure runs again
PARTITION_SUPPLY_LAYER := $(patsubst SUPPLY_PIN_LAYER=%,%,$(filter SUPPLY_PIN_LAYER=%,$(PARTITION_PDN_ENV)))
$(HANDOFF_CHECK)/pcc_partition_%.txt: scripts/handoff_readback.tcl $(HANDOFF_CHECK)/pcc_partition_%.reference \
  $(HANDOFF_PARTITION)/pcc_partition_%.sdc $(HANDOFF_PARTITION)/pcc_partition.lef \
  $(foreach corner,SS TT FF,$(HANDOFF_PARTITION)/pcc_partition_$(corner).lib)
	@echo "readback pcc_partition $*"
	@mkdir -p $(HANDOFF_CHECK)/logs
	@set -o pipefail; env $(HANDOFF_PARTITION_ENV) LEVEL=pcc_partition MODE=$* \
	  LIBS="$(call corner_libs,SS) $(LIB_DIR)/fakeram_256x128.lib" SDC=$(HANDOFF_PARTITION)/pcc_partition_$*.sdc \
	  REFERENCE=$(HANDOFF_CHECK)/pcc_partition_$*.reference LEVEL_LEF=$(HANDOFF_PARTITION)/pcc_partition.lef \
	  LEVEL_LIBS="$(foreach corner,SS TT FF,$(HANDOFF_PARTITION)/pcc_partition_$(corner).lib)" \
	  SUPPLY_LAYER=$(PARTITION_SUPPLY_LAYER) $(OPENROAD) scripts/handoff_readback.tcl 2>&1 \
	  | tee $(HANDOFF_CHECK)/logs/readback_pcc_partition_$*.log | grep -E '^(PASS|FAIL)'
	@cp $(HANDOFF_CHECK)/logs/readback_pcc_partition_$*.log $@

# top supply pins on M9
$(HANDOFF_CHECK)/pcc_top_%.txt: scripts/handoff_readback.tcl $(HANDOFF_CHECK)/pcc_top_%.reference \
  $(HANDOFF_TOP)/pcc_top_%.sdc $(HANDOFF_TOP)/pcc_top.lef $(foreach corner,SS TT FF,$(HANDOFF_TOP)/pcc_top_$(corner).lib)
	@echo "readback pcc_top $*"
	@mkdir -p $(HANDOFF_CHECK)/logs
	@set -o pipefail; env $(HANDOFF_TOP_ENV) LEVEL=pcc_top MODE=$* LIBS="$(call handoff_top_libs,SS)" \
	  SDC=$(HANDOFF_TOP)/pcc_top_$*.sdc REFERENCE=$(HANDOFF_CHECK)/pcc_top_$*.reference \
	  LEVEL_LEF=$(HANDOFF_TOP)/pcc_top.lef LEVEL_LIBS="$(foreach corner,SS TT FF,$(HANDOFF_TOP)/pcc_top_$(corner).lib)" \
	  SUPPLY_LAYER=M9 $(TOP_OPENROAD) scripts/handoff_readback.tcl 2>&1 \
	  | tee $(HANDOFF_CHECK)/logs/readback_pcc_top_$*.log | grep -E '^(PASS|FAIL)'
	@cp $(HANDOFF_CHECK)/logs/readback_pcc_top_$*.log $@

.PHONY: handoff handoff-readback handoff-readback-partition handoff-readback-top handoff-readback-cases
handoff-readback-partition: $(foreach mode,func shift,$(HANDOFF_CHECK)/pcc_partition_$(mode).txt)
handoff-readback-top: $(foreach mode,func shift,$(HANDOFF_CHECK)/pcc_top_$(mode).txt)
handoff-readback: handoff-readback-partition handoff-readback-top
handoff: $(HANDOFF_FILES) handoff-readback
ALL_TARGETS += handoff

# bad inputs
handoff-readback-cases:
	@bash scripts/handoff_readback_cases.sh

# sign-off
CHECKS := build/checks
verdict = { $(1); } > $(2:.status=.log) 2>&1 && echo PASS > $(2) || echo FAIL > $(2); tail -n 3 $(2:.status=.log)

# a sign-off run exits 0 on OPEN too, so its status is the word of its
# SIGNOFF line, or FAIL when there is none
$(CHECKS)/signoff_pcc_partition.log: $(call handoff_files,pcc_partition)
	@mkdir -p $(@D)
	@signoff run signoff/pcc_partition.toml -j $(THREADS) --record > $@.part 2>&1; mv $@.part $@; tail -n 3 $@
TOP_SIGNOFF ?= signoff/pcc_top.toml
TOP_SIGNOFF_AFTER ?= $(CHECKS)/signoff_pcc_partition.log
$(CHECKS)/signoff_pcc_top.log: $(HANDOFF_FILES) $(TOP_SIGNOFF_AFTER)
	@mkdir -p $(@D)
	@signoff run $(TOP_SIGNOFF) -j $(THREADS) --record > $@.part 2>&1; mv $@.part $@; tail -n 3 $@
$(CHECKS)/signoff_%.status: $(CHECKS)/signoff_%.log
	@word=$$(sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p' $< | tail -n 1); echo $${word:-FAIL} > $@

# own checks on the layouts
PARTITION_CHECKS := partition_floorplan slvt_partition scan_shift_partition reset_xcheck_partition \
  handoff_readback_partition
TOP_CHECKS := flat_timing slvt_top scan_shift_top reset_xcheck_top handoff_readback_top
$(CHECKS)/flat_timing.status: $(HANDOFF_FILES)
	@mkdir -p $(@D)
	@$(call verdict,$(MAKE) --no-print-directory flat-timing,$@)
$(CHECKS)/partition_floorplan.status: $(PARTITION_FINAL)/pcc_partition.odb scripts/check_floorplan.tcl
	@mkdir -p $(@D)
	@$(call verdict,env $(PARTITION_CHECK_ENV) CHECK_DB=$< CHECK_LEGAL=1 $(OPENROAD) scripts/check_floorplan.tcl,$@)
$(CHECKS)/slvt_partition.status: $(call handoff_files,pcc_partition) scripts/slvt_share.py
	@mkdir -p $(@D)
	@$(call verdict,$(PYTHON) scripts/slvt_share.py $(HANDOFF)/pcc_partition/pcc_partition.v --out $(CHECKS)/slvt_partition,$@)
$(CHECKS)/slvt_top.status: $(HANDOFF_FILES) scripts/slvt_share.py
	@mkdir -p $(@D)
	@$(call verdict,$(PYTHON) scripts/slvt_share.py $(HANDOFF)/pcc_top/pcc_top.v --top pcc_top --out $(CHECKS)/slvt_top,$@)
$(CHECKS)/scan_shift_partition.status: $(call handoff_files,pcc_partition) scripts/scan_shift_sim.py
	@mkdir -p $(@D)
	@$(call verdict,$(PYTHON) scripts/scan_shift_sim.py $(HANDOFF)/pcc_partition/pcc_partition.v --top pcc_partition --out $(CHECKS)/scan_shift_partition,$@)
$(CHECKS)/scan_shift_top.status: $(HANDOFF_FILES) scripts/scan_shift_sim.py
	@mkdir -p $(@D)
	@$(call verdict,$(PYTHON) scripts/scan_shift_sim.py $(HANDOFF)/pcc_top/pcc_top.v --top pcc_top \
	  --extra $(HANDOFF)/pcc_partition/pcc_partition.v --out $(CHECKS)/scan_shift_top,$@)
$(CHECKS)/reset_xcheck_partition.status: $(call handoff_files,pcc_partition) scripts/reset_xcheck.py
	@mkdir -p $(@D)
	@$(call verdict,$(PYTHON) scripts/reset_xcheck.py --top pcc_partition \
	  --netlist $(HANDOFF)/pcc_partition/pcc_partition.v --out $(CHECKS)/reset_xcheck_partition,$@)
$(CHECKS)/reset_xcheck_top.status: $(HANDOFF_FILES) scripts/reset_xcheck.py
	@mkdir -p $(@D)
	@$(call verdict,$(PYTHON) scripts/reset_xcheck.py --top pcc_top \
	  --netlist $(HANDOFF)/pcc_top/pcc_top.v $(HANDOFF)/pcc_partition/pcc_partition.v --out $(CHECKS)/reset_xcheck_top,$@)

$(CHECKS)/handoff_readback_partition.status: $(call handoff_files,pcc_partition) scripts/handoff_readback.tcl
	@mkdir -p $(@D)
	@$(call verdict,$(MAKE) --no-print-directory handoff-readback-partition,$@)
$(CHECKS)/handoff_readback_top.status: $(HANDOFF_FILES) scripts/handoff_readback.tcl
	@mkdir -p $(@D)
	@$(call verdict,$(MAKE) --no-print-directory handoff-readback-top,$@)

# a summary line a status file, failing when any of them is not PASS
summary = failed=0; for status in $(1); do printf '%-28s %s\n' $$(basename $$status .status) "$$(cat $$status)"; \
  grep -q PASS $$status || failed=1; done; exit $$failed

# the top's run and checks; the release after the freeze runs them on its
# own top in its own folders (flow/eco.mk)
.PHONY: signoff-top
signoff-top: $(CHECKS)/signoff_pcc_top.status $(foreach check,$(TOP_CHECKS),$(CHECKS)/$(check).status)
	@$(call summary,$^)

# release sign-off: the partition and the top of the latest release
.PHONY: signoff
signoff: $(CHECKS)/signoff_pcc_partition.status $(foreach check,$(PARTITION_CHECKS),$(CHECKS)/$(check).status) \
  $(CHECKS)/eco_top.status
	@$(call summary,$^ $(sort $(wildcard $(ECO_CHECKS)/*.status)))
