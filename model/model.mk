# ordering models, checked with rumur (Debian package rumur)
# Each run copies a model with some constants changed into build/model, generates its
# checker, compiles it and runs it. A run named in MODEL_FAULTS breaks one rule on purpose
# and passes only when the checker reports the error given for it.

MODEL_BUILD ?= $(or $(BUILD),build)/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300

MODEL_PASSES := messages messages_lax pipeline pipeline_one_bank \
	messages_final pipeline_final pipeline_final_two_ports
MODEL_FAULTS := messages_no_hold messages_window messages_write_order \
	pipeline_no_hold pipeline_window pipeline_write_order \
	pipeline_entry_at_grant pipeline_acc_limit pipeline_held_limit \
	messages_final_held messages_final_oldest \
	pipeline_final_held pipeline_final_oldest pipeline_final_entry_freed

# message model
model_source_messages := ls_messages
model_source_messages_lax := ls_messages
model_set_messages_lax := ENGINE_WB_AFTER_DATA=0 ENGINE_WB_MATCHED=0
model_source_messages_no_hold := ls_messages
model_set_messages_no_hold := RULE_HOLD=0
model_expect_messages_no_hold := read performed before the write-back that it waits for
model_source_messages_window := ls_messages
model_set_messages_window := RULE_WINDOW_SKIPS_HELD=0
model_expect_messages_window := "a request that is not held can always be performed" failed
model_source_messages_write_order := ls_messages
model_set_messages_write_order := RULE_WRITE_WAITS_FOR_READ=0
model_expect_messages_write_order := read returned the wrong version

# pipeline model
# Its idle cycle is always enabled, so deadlock is left to the drain check.
model_source_pipeline := ls_pipeline
model_source_pipeline_one_bank := ls_pipeline
model_set_pipeline_one_bank := ONE_BANK=1 PATH=1
model_source_pipeline_no_hold := ls_pipeline
model_set_pipeline_no_hold := RULE_HOLD=0
model_expect_pipeline_no_hold := read performed before the write-back that it waits for
model_source_pipeline_window := ls_pipeline
model_set_pipeline_window := RULE_WINDOW_SKIPS_HELD=0
model_expect_pipeline_window := oldest request that is not held was not granted
model_source_pipeline_write_order := ls_pipeline
model_set_pipeline_write_order := RULE_WRITE_WAITS_FOR_READ=0
model_expect_pipeline_write_order := read returned the wrong version
model_source_pipeline_entry_at_grant := ls_pipeline
model_set_pipeline_entry_at_grant := RULE_ENTRY_AT_ACCEPT=0 SCOREBOARD=1 ENGINE_ACC_LIMIT=0
model_expect_pipeline_entry_at_grant := requests in flight do not complete
model_source_pipeline_acc_limit := ls_pipeline
model_set_pipeline_acc_limit := ENGINE_ACC_LIMIT=0
model_expect_pipeline_acc_limit := requests in flight do not complete
model_source_pipeline_held_limit := ls_pipeline
model_set_pipeline_held_limit := ENGINE_HELD_LIMIT=0
model_expect_pipeline_held_limit := requests in flight do not complete

# final revision, with write-to-read forwarding
# The pipeline model's final runs are cut to one queue entry on read port 1, or to two entries on
# each read port, because the full size runs past five minutes.
model_source_messages_final := ls_messages
model_set_messages_final := FORWARD=1
model_source_messages_final_held := ls_messages
model_set_messages_final_held := FORWARD=1 RULE_HELD_NOT_FORWARDED=0
model_expect_messages_final_held := read performed before the write-back that it waits for
model_source_messages_final_oldest := ls_messages
model_set_messages_final_oldest := FORWARD=1 RULE_FORWARD_YOUNGEST=0
model_expect_messages_final_oldest := read returned the wrong version
model_source_pipeline_final := ls_pipeline
model_set_pipeline_final := FORWARD=1 READ_QUEUE_1=1
model_source_pipeline_final_two_ports := ls_pipeline
model_set_pipeline_final_two_ports := FORWARD=1 READ_QUEUE_0=2
model_source_pipeline_final_held := ls_pipeline
model_set_pipeline_final_held := FORWARD=1 READ_QUEUE_1=1 RULE_HELD_NOT_FORWARDED=0
model_expect_pipeline_final_held := read performed before the write-back that it waits for
model_source_pipeline_final_oldest := ls_pipeline
model_set_pipeline_final_oldest := FORWARD=1 READ_QUEUE_1=1 RULE_FORWARD_YOUNGEST=0
model_expect_pipeline_final_oldest := read returned the wrong version
model_source_pipeline_final_entry_freed := ls_pipeline
model_set_pipeline_final_entry_freed := FORWARD=1 READ_QUEUE_1=1 RULE_ENTRY_KEPT=0
model_expect_pipeline_final_entry_freed := write-queue entry refilled before its forwarded read loaded the data

model_deadlock = $(if $(filter ls_messages,$(model_source_$(1))),stuck,off)

.PHONY: model model-tools
model: $(foreach run,$(MODEL_PASSES) $(MODEL_FAULTS),$(MODEL_BUILD)/$(run).ok)
	@for run in $(MODEL_PASSES) $(MODEL_FAULTS); do cat $(MODEL_BUILD)/$$run.ok; done

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found; install the Debian package rumur"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found"; exit 1; }

# $(call model_run,RUN)
define model_run
$(MODEL_BUILD)/$(1).ok: model/murphi/$(model_source_$(1)).m model/model.mk | model-tools
	@mkdir -p $$(@D)
	@rm -f $$@
	@cp $$< $(MODEL_BUILD)/$(1).m
	@for setting in $(model_set_$(1)); do \
	  name=$$$${setting%%=*}; \
	  value=$$$${setting#*=}; \
	  grep -q "^  $$$$name: " $(MODEL_BUILD)/$(1).m || { echo "model $(1): no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(call model_deadlock,$(1)) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	summary=$$$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): ran past $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z '$(model_expect_$(1))' ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    grep -E 'failed|violated|error|not hit' $(MODEL_BUILD)/$(1).log | head -5; \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	  echo "model $(1): pass, $$$$summary" > $$@; \
	else \
	  if [ $$$$status -eq 0 ] || ! grep -qF -- '$(model_expect_$(1))' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): the broken rule was not found, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	  echo "model $(1): fails as intended ($(subst ",,$(model_expect_$(1)))), $$$$summary" > $$@; \
	fi
	@cat $$@
endef
$(foreach run,$(MODEL_PASSES) $(MODEL_FAULTS),$(eval $(call model_run,$(run))))
