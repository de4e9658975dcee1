# flat timing across both levels
FLAT_DIR ?= build/flat_timing
FLAT_PARTITION_FINAL ?= $(PARTITION_DIR)/final
FLAT_TOP_FINAL ?= $(TOP_DIR)/final
FLAT_RUNS := SS_func SS_shift FF_func FF_shift
FLAT_STA := sta -no_init -no_splash -threads 4 -exit
FLAT_INPUTS := $(FLAT_PARTITION_FINAL)/pcc_partition.v $(FLAT_PARTITION_FINAL)/pcc_partition.spef \
  $(FLAT_TOP_FINAL)/pcc_top.v $(FLAT_TOP_FINAL)/pcc_top.spef
FLAT_SDC := constraints/pcc_top_func.sdc constraints/pcc_top_shift.sdc /opt/signoff/sdc.tcl

# $(1) is a run such as SS_func; the top's cells are a subset of the
# partition's, so the partition's libraries serve both levels
flat_corner = $(firstword $(subst _, ,$(1)))
flat_mode = $(lastword $(subst _, ,$(1)))
flat_env = CORNER=$(call flat_corner,$(1)) MODE=$(call flat_mode,$(1)) \
  MODE_SDC=constraints/pcc_top_$(call flat_mode,$(1)).sdc \
  TOP_NETLIST=$(FLAT_TOP_FINAL)/pcc_top.v PARTITION_NETLIST=$(FLAT_PARTITION_FINAL)/pcc_partition.v \
  TOP_SPEF=$(FLAT_TOP_FINAL)/pcc_top.spef PARTITION_SPEF=$(FLAT_PARTITION_FINAL)/pcc_partition.spef \
  LIBS="$(call corner_libs,$(call flat_corner,$(1)))" MACRO_LIBS=$(LIB_DIR)/fakeram_256x128.lib

# a session writes its report, FAIL lines included, and stops only on a
# broken input; the verdict is taken below
$(FLAT_DIR)/%.txt: scripts/flat_timing.tcl $(FLAT_INPUTS) $(FLAT_SDC)
	$(call run_logged,env $(call flat_env,$*) REPORT=$@ PORT_REPORT=$(FLAT_DIR)/$*_ports.txt \
	  $(FLAT_STA) scripts/flat_timing.tcl,$(FLAT_DIR)/logs/$*.log)

.PHONY: flat-timing flat-timing-cases
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).txt)
	@status=0; \
	for report in $^; do \
	  grep -E '^(flat|port slack:)' $$report | sed "s#^#$$(basename $$report .txt): #"; \
	  [ "$$(tail -n 1 $$report)" = "flat check: PASS" ] || status=1; \
	done; \
	exit $$status

# each bad input must fail a slow-corner functional session as its first
# line says
flat-timing-cases: scripts/flat_timing.tcl scripts/flat_timing_cases.sh $(FLAT_INPUTS) $(FLAT_SDC)
	@env $(call flat_env,SS_func) STA="$(FLAT_STA)" CASE_DIR=$(FLAT_DIR)/cases \
	  bash scripts/flat_timing_cases.sh $(wildcard tests/cases/flat_timing_*)
