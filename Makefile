SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all FORCE

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# repeatable runs
THREADS := 8
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
OPENROAD_BIN := $(firstword $(shell command -v openroad.bin openroad))

# a flow script's optional settings come from its stage's settings only,
# never from the caller's shell or the make command line
unexport MAX_FANOUT REPORT_PATHS CORE_SIZE_UM ROUTE_LAST_STEP
YOSYS := yosys

# filled by the level fragments
ALL_TARGETS :=

# content stamps
# a stamp is rewritten only when its inputs' hashes or its settings text
# change, so make's date check follows content
define update_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(sort $(filter-out FORCE,$^)); printf '%s\n' '$(strip $(1))'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

# logged tool run
define run_logged
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(2:.log=))"
	@$(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

# shown check run
define run_shown
	@mkdir -p $(dir $(2))
	@set -o pipefail; $(1) 2>&1 | tee $(2)
endef

# an OpenROAD stage: $(1) level folder, $(2) stage, $(3) script, $(4) input,
# $(5) settings variables, $(6) other scripts that the stage sources
define openroad_stage
$(1)/stamps/$(2).hash: FORCE $(3) $(4) $(6)
	$$(call update_stamp,$$(foreach v,$(5),$$($$(v))))
$(1)/$(2).odb: $(1)/stamps/$(2).hash
	$$(call run_logged,env $$(foreach v,$(5),$$($$(v))) $$(OPENROAD) $(3),$(1)/logs/$(2).log)
endef

include flow/pcc_partition.mk
-include flow/pcc_partition/back.mk
-include model/model.mk
-include flow/pcc_top/top.mk
-include flow/pcc_top/back.mk
-include flow/signoff.mk
-include flow/eco.mk
-include flow/flat.mk

all: $(ALL_TARGETS)

FORCE:

# test command
.PHONY: ci
ci:
	bash scripts/ci.sh
