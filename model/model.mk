MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off \
  --pack-state off --set-capacity 4000000000
MODEL_CFLAGS := -O2 -mcx16

# each run is name:model:constants set to false
MODEL_RUNS := \
  messages_reset:pcc_messages: \
  messages_no_reset:pcc_messages:RESET_IN_TRAFFIC \
  bin_pipeline:pcc_bin_pipeline: \
  command_path_reset:pcc_command_path: \
  command_path_no_reset:pcc_command_path:RESET_IN_TRAFFIC

# each fault is name:model:constants set to false:expected error, dots for spaces
MODEL_FAULTS := \
  messages_no_pointer:pcc_messages:WRITEBACK_POINTER_RULE:writeback \
  messages_no_order:pcc_messages:WRITEBACK_ORDER_RULE:writeback \
  messages_vacate_waits:pcc_messages:VACATE_NEVER_WAITS,RESET_IN_TRAFFIC:migration.path.drains \
  messages_shared_class:pcc_messages:SEPARATE_CREDIT_CLASSES,RESET_IN_TRAFFIC:migration.path.drains \
  messages_router_not_reset:pcc_messages:ROUTER_PORT_RESET:router.credits.never.exceed \
  messages_no_empty_last:pcc_messages:EMPTY_LAST_TRANSFER,RESET_IN_TRAFFIC:every.stream.ends \
  pipeline_no_pointer:pcc_bin_pipeline:WRITEBACK_POINTER_RULE:writeback \
  pipeline_no_forwarding:pcc_bin_pipeline:WRITE_FORWARDING:stale.record \
  pipeline_refill_with_update:pcc_bin_pipeline:REFILL_YIELDS_TO_UPDATES:every.atom.is.away \
  pipeline_insert_with_writeback:pcc_bin_pipeline:INSERTION_YIELDS_TO_WRITEBACK:every.live.slot.holds \
  command_order_at_issue:pcc_command_path:ORDER_AT_ACCEPT:follows.the.sources \
  command_head_passes_store:pcc_command_path:STORE_BEFORE_HEAD:follows.the.cells \
  command_no_credit_check:pcc_command_path:CREDIT_CHECK,RESET_IN_TRAFFIC:streams.more.than.two \
  command_store_overrun:pcc_command_path:STORE_ROOM_CHECK:store.holds.more \
  command_order_overrun:pcc_command_path:ORDER_ROOM_CHECK:order.queue.holds.more \
  command_buffer_overrun:pcc_command_path:STREAM_CREDIT_CHECK:stream.credits.and.buffer \
  command_advance_each_record:pcc_command_path:ADVANCE_ON_LAST:whole.cells \
  command_credits_not_reset:pcc_command_path:COMMAND_CREDIT_RESET:command.credits.and.stream \
  command_order_not_reset:pcc_command_path:ORDER_QUEUE_RESET:follows.the.sources

# one verifier: name, model, constants
define model_verify
	name=$(MODEL_BUILD)/$$1; model=$(MODEL_DIR)/$$2.m; \
	cp $$model $$name.m; \
	for constant in $$(echo "$$3" | tr ',' ' '); do \
	  sed -i "s/^\(  $$constant:\) true;/\1 false;/" $$name.m; \
	  grep -q "^  $$constant: false;" $$name.m \
	    || { echo "$$1: constant $$constant not found"; exit 1; }; \
	done; \
	rumur $(RUMUR_FLAGS) --output $$name.c $$name.m \
	  && cc $(MODEL_CFLAGS) -o $$name $$name.c -lpthread \
	  || { echo "$$1: no verifier"; exit 1; }; \
	status=0; \
	/usr/bin/time -f '%e s elapsed' timeout $(MODEL_TIMEOUT) $$name \
	  > $$name.log 2>&1 || status=$$?; \
	echo $$status > $$name.status
endef

.PHONY: model model-faults

# models
model:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  set -- $$(echo "$$run" | tr ':' ' '); \
	  ( $(model_verify) ) || { failed=1; continue; }; \
	  name=$(MODEL_BUILD)/$$1; \
	  grep -A2 -E '^State Space Explored' $$name.log | tail -1; \
	  if [ "$$(cat $$name.status)" -ne 0 ] || ! grep -q 'No error found' $$name.log; then \
	    echo "$$1: FAIL (exit status $$(cat $$name.status))"; \
	    grep -A2 'error trace for' $$name.log; failed=1; \
	  else \
	    echo "$$1: PASS"; \
	  fi; \
	done; \
	exit $$failed

# faults
model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  expected=$${fault##*:}; \
	  set -- $$(echo "$${fault%:*}" | tr ':' ' '); \
	  set -- faults/$$1 $$2 $$3; \
	  ( $(model_verify) ) || { failed=1; continue; }; \
	  name=$(MODEL_BUILD)/$$1; \
	  errors=$$( { grep -A2 'error trace for' $$name.log; grep 'violated' $$name.log; } \
	    | grep -E 'failed|violated|writeback' | sed 's/^[[:space:]]*//' ); \
	  if [ "$$(cat $$name.status)" -eq 124 ] || [ -z "$$errors" ]; then \
	    echo "$$1: FAIL (no counterexample, exit status $$(cat $$name.status))"; \
	    failed=1; \
	  elif ! echo "$$errors" | grep -q "$$expected"; then \
	    echo "$$1: FAIL (other error)"; echo "$$errors"; failed=1; \
	  else \
	    echo "$$1: counterexample"; echo "$$errors" | sed 's/^/    /'; \
	  fi; \
	done; \
	exit $$failed

# an including makefile keeps its own default goal
.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
