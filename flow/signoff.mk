# hand-off views
# GDS, LEF, Liberty by corner, netlist, SPEF and constraints of each level
HANDOFF := build/handoff
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(foreach corner,SS TT FF,$(1)_$(corner).lib) \
  $(1).v $(1).spef $(1)_func.sdc $(1)_shift.sdc)
HANDOFF_FILES := $(call handoff_files,pcc_partition) $(call handoff_files,pcc_top)

# a copy of $(2) as $(1)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach kind,gds v spef,$(eval $(call handoff_copy,$(HANDOFF)/pcc_partition/pcc_partition.$(kind),$(PARTITION_FINAL)/pcc_partition.$(kind))))
$(foreach kind,gds v spef,$(eval $(call handoff_copy,$(HANDOFF)/pcc_top/pcc_top.$(kind),$(TOP_FINAL)/pcc_top.$(kind))))
$(foreach view,pcc_partition.lef $(foreach corner,SS TT FF,pcc_partition_$(corner).lib),$(eval $(call handoff_copy,$(HANDOFF)/pcc_partition/$(view),$(PARTITION_VIEWS)/$(view))))
$(foreach view,pcc_top.lef $(foreach corner,SS TT FF,pcc_top_$(corner).lib),$(eval $(call handoff_copy,$(HANDOFF)/pcc_top/$(view),$(TOP_OWN_VIEWS)/$(view))))
$(foreach level,pcc_partition pcc_top,$(foreach mode,func shift,$(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level)_$(mode).sdc,constraints/$(level)_$(mode).sdc))))
$(PARTITION_FINAL)/pcc_partition.v $(PARTITION_FINAL)/pcc_partition.spef: $(PARTITION_FINAL)/pcc_partition.odb ;
$(TOP_FINAL)/pcc_top.v $(TOP_FINAL)/pcc_top.spef: $(TOP_FINAL)/pcc_top.odb ;

.PHONY: handoff
handoff: $(HANDOFF_FILES)
ALL_TARGETS += handoff

# sign-off
# each level's run and each own check leaves its verdict in build/checks;
# the summary fails when any of them did
CHECKS := build/checks
SIGNOFF_RUNS := $(CHECKS)/signoff_pcc_partition.status $(CHECKS)/signoff_pcc_top.status
verdict = { $(1); } > $(2:.status=.log) 2>&1 && echo PASS > $(2) || echo FAIL > $(2); tail -n 3 $(2:.status=.log)

$(CHECKS)/signoff_pcc_partition.status: $(HANDOFF_FILES)
	@mkdir -p $(@D)
	@$(call verdict,signoff run signoff/pcc_partition.toml -j $(THREADS) --record,$@)
$(CHECKS)/signoff_pcc_top.status: $(HANDOFF_FILES) $(CHECKS)/signoff_pcc_partition.status
	@$(call verdict,signoff run signoff/pcc_top.toml -j $(THREADS) --record,$@)

# own checks on the layouts
LAYOUT_CHECKS := flat_timing partition_floorplan slvt_partition slvt_top scan_shift_partition scan_shift_top \
  reset_xcheck_partition reset_xcheck_top
$(CHECKS)/flat_timing.status: $(HANDOFF_FILES)
	@mkdir -p $(@D)
	@$(call verdict,$(MAKE) --no-print-directory flat-timing,$@)
$(CHECKS)/partition_floorplan.status: $(PARTITION_FINAL)/pcc_partition.odb scripts/check_floorplan.tcl
	@mkdir -p $(@D)
	@$(call verdict,env $(PARTITION_CHECK_ENV) CHECK_DB=$< CHECK_LEGAL=1 $(OPENROAD) scripts/check_floorplan.tcl,$@)
$(CHECKS)/slvt_partition.status: $(HANDOFF_FILES) scripts/slvt_share.py
	@mkdir -p $(@D)
	@$(call verdict,$(PYTHON) scripts/slvt_share.py $(HANDOFF)/pcc_partition/pcc_partition.v --out $(CHECKS)/slvt_partition,$@)
$(CHECKS)/slvt_top.status: $(HANDOFF_FILES) scripts/slvt_share.py
	@mkdir -p $(@D)
	@$(call verdict,$(PYTHON) scripts/slvt_share.py $(HANDOFF)/pcc_top/pcc_top.v --top pcc_top --out $(CHECKS)/slvt_top,$@)
$(CHECKS)/scan_shift_partition.status: $(HANDOFF_FILES) scripts/scan_shift_sim.py
	@mkdir -p $(@D)
	@$(call verdict,$(PYTHON) scripts/scan_shift_sim.py $(HANDOFF)/pcc_partition/pcc_partition.v --top pcc_partition --out $(CHECKS)/scan_shift_partition,$@)
$(CHECKS)/scan_shift_top.status: $(HANDOFF_FILES) scripts/scan_shift_sim.py
	@mkdir -p $(@D)
	@$(call verdict,$(PYTHON) scripts/scan_shift_sim.py $(HANDOFF)/pcc_top/pcc_top.v --top pcc_top \
	  --extra $(HANDOFF)/pcc_partition/pcc_partition.v --out $(CHECKS)/scan_shift_top,$@)
$(CHECKS)/reset_xcheck_partition.status: $(HANDOFF_FILES) scripts/reset_xcheck.py
	@mkdir -p $(@D)
	@$(call verdict,$(PYTHON) scripts/reset_xcheck.py --top pcc_partition \
	  --netlist $(HANDOFF)/pcc_partition/pcc_partition.v --out $(CHECKS)/reset_xcheck_partition,$@)
$(CHECKS)/reset_xcheck_top.status: $(HANDOFF_FILES) scripts/reset_xcheck.py
	@mkdir -p $(@D)
	@$(call verdict,$(PYTHON) scripts/reset_xcheck.py --top pcc_top \
	  --netlist $(HANDOFF)/pcc_top/pcc_top.v $(HANDOFF)/pcc_partition/pcc_partition.v --out $(CHECKS)/reset_xcheck_top,$@)

.PHONY: signoff
signoff: $(SIGNOFF_RUNS) $(foreach check,$(LAYOUT_CHECKS),$(CHECKS)/$(check).status)
	@failed=0; for status in $^; do \
	  printf '%-28s %s\n' $$(basename $$status .status) "$$(cat $$status)"; \
	  grep -q PASS $$status || failed=1; done; exit $$failed
