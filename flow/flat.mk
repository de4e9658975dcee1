# flat timing across both levels
FLAT_DIR ?= build/flat_timing
FLAT_PARTITION_FINAL ?= $(PARTITION_DIR)/final
FLAT_TOP_FINAL ?= $(TOP_DIR)/final
FLAT_RUNS := SS_func SS_shift FF_func FF_shift
FLAT_STA := sta -no_init -no_splash -threads 4 -exit
FLAT_INPUTS := $(FLAT_PARTITION_FINAL)/pcc_partition.v $(FLAT_PARTITION_FINAL)/pcc_partition.spef \
  $(FLAT_TOP_FINAL)/pcc_top.v $(FLAT_TOP_FINAL)/pcc_top.spef
FLAT_SDC := constraints/pcc_top_func.sdc constraints/pcc_top_shift.sdc /opt/signoff/sdc.tcl

# the partition's libraries serve both levels, since the top's cells are a
# subset of them
flat_corner = $(firstword $(subst _, ,$(1)))
flat_mode = $(lastword $(subst _, ,$(1)))
flat_env = CORNER=$(call flat_corner,$(1)) MODE=$(call flat_mode,$(1)) \
  MODE_SDC=constraints/pcc_top_$(call flat_mode,$(1)).sdc \
  TOP_NETLIST=$(FLAT_TOP_FINAL)/pcc_top.v PARTITION_NETLIST=$(FLAT_PARTITION_FINAL)/pcc_partition.v \
  TOP_SPEF=$(FLAT_TOP_FINAL)/pcc_top.spef PARTITION_SPEF=$(FLAT_PARTITION_FINAL)/pcc_partition.spef \
  LIBS="$(call corner_libs,$(call flat_corner,$(1)))" MACRO_LIBS=$(LIB_DIR)/fakeram_256x128.lib

# one session a run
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

# bad inputs
flat-timing-cases: scripts/flat_timing.tcl scripts/flat_timing_cases.sh scripts/cases.sh $(FLAT_INPUTS) $(FLAT_SDC)
	@env $(call flat_env,SS_func) STA="$(FLAT_STA)" CASE_DIR=$(FLAT_DIR)/cases \
	  bash scripts/flat_timing_cases.sh $(wildcard tests/cases/flat_timing_*)

# top parasitics from global routes
TOP_ESTIMATE_DB ?= $(TOP_DIR)/7_1_groute.odb
TOP_ESTIMATE_DIR ?= build/top_estimate
$(TOP_ESTIMATE_DIR)/pcc_top.spef: flow/pcc_top/estimate.tcl flow/names.tcl $(TOP_ESTIMATE_DB)
	$(call run_logged,env $(foreach v,$(TOP_BACK_ROUTE_SETTINGS),$($(v))) ESTIMATE_DB=$(TOP_ESTIMATE_DB) \
	  ESTIMATE_DIR=$(TOP_ESTIMATE_DIR) $(OPENROAD) flow/pcc_top/estimate.tcl,$(TOP_ESTIMATE_DIR)/estimate.log)
$(TOP_ESTIMATE_DIR)/pcc_top.v: $(TOP_ESTIMATE_DIR)/pcc_top.spef

# port budget split
PORT_SPLIT_DIR ?= build/port_split
$(PORT_SPLIT_DIR)/%.txt: scripts/port_split.tcl $(FLAT_PARTITION_FINAL)/pcc_partition.v \
  $(FLAT_PARTITION_FINAL)/pcc_partition.spef constraints/pcc_partition_func.sdc
	$(call run_logged,env CORNER=$* REPORT=$@ NETLIST=$(FLAT_PARTITION_FINAL)/pcc_partition.v \
	  SPEF=$(FLAT_PARTITION_FINAL)/pcc_partition.spef MODE_SDC=constraints/pcc_partition_func.sdc \
	  LIBS="$(call corner_libs,$*)" MACRO_LIBS=$(LIB_DIR)/fakeram_256x128.lib \
	  $(FLAT_STA) scripts/port_split.tcl,$(PORT_SPLIT_DIR)/logs/$*.log)

.PHONY: port-budget port-budget-cases
port-budget: scripts/port_budget.py $(FLAT_DIR)/SS_func.txt $(FLAT_DIR)/FF_func.txt $(PORT_SPLIT_DIR)/SS.txt $(PORT_SPLIT_DIR)/FF.txt
	$(PYTHON) scripts/port_budget.py --flat-setup $(FLAT_DIR)/SS_func_ports.txt --flat-hold $(FLAT_DIR)/FF_func_ports.txt \
	  --partition-setup $(PORT_SPLIT_DIR)/SS.txt --partition-hold $(PORT_SPLIT_DIR)/FF.txt --out $(PORT_SPLIT_DIR)/budget.txt \
	  --ports-out $(PORT_SPLIT_DIR)/ports.txt
port-budget-cases:
	@bash scripts/port_budget_cases.sh
