MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= $(or $(THREADS),4)
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

model_results :=

# the model checker comes from the Debian package rumur
.PHONY: model-install
model-install:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# run name, model file, constants to set, expected verdict line, threads
define model_run
model_results += $(MODEL_BUILD)/$(1).result

$(MODEL_BUILD)/$(1).result: $(MODEL_DIR)/$(2) $(MODEL_DIR)/model.mk | model-install
	@mkdir -p $(MODEL_BUILD)
	sed -E -e "" $(foreach setting,$(3),-e 's/^(  $(word 1,$(subst =, ,$(setting))) : )[^;]*;/\1$(word 2,$(subst =, ,$(setting)));/') $(MODEL_DIR)/$(2) > $(MODEL_BUILD)/$(1).m
	$(foreach setting,$(3),grep -q '^  $(word 1,$(subst =, ,$(setting))) : $(word 2,$(subst =, ,$(setting)));' $(MODEL_BUILD)/$(1).m &&) true
	rumur --colour off --deadlock-detection stuck --threads $(5) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || true
	@if grep -qF '$(4)' $(MODEL_BUILD)/$(1).log; then \
	  echo "pass $(1): $(4), $$$$(grep -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_BUILD)/$(1).log | tail -n 1)"; \
	else \
	  echo "FAIL $(1): expected $(4), see $(MODEL_BUILD)/$(1).log"; \
	fi > $$@
endef

# rules as the model checks them
$(eval $(call model_run,retire_one,retire.m,,No error found,$(MODEL_THREADS)))
$(eval $(call model_run,retire_two,retire.m,INSTANCES=2 PIECES=1 CHUNKS=1,No error found,$(MODEL_THREADS)))
$(eval $(call model_run,retire_tag_reuse,retire.m,TAGS=1 TLB_REPLACEMENT=true,No error found,$(MODEL_THREADS)))
$(eval $(call model_run,count_pipe,count_pipe.m,,No error found,$(MODEL_THREADS)))

# rules as the documents state them, each with its counterexample
$(eval $(call model_run,retire_completions_first,retire.m,EVENTS_BEFORE_COMPLETIONS=false,read of undefined value in instance.count,1))
$(eval $(call model_run,retire_miss_freed_at_drop,retire.m,MISS_HELD_UNTIL_RESPONSE=false,second MMU request with one miss_id,1))
$(eval $(call model_run,retire_base_change_in_invalidate,retire.m,INVALIDATE_AWAITED=false,invalidate done pulse outside invalidate,1))
$(eval $(call model_run,retire_mark_kept,retire.m,MARK_CLEARED_AT_RETIREMENT=false TAGS=1,transfer retired before it opened,1))
$(eval $(call model_run,retire_tag_freed_at_pick,retire.m,TAG_HELD_UNTIL_RECORD_READ=false TAGS=1,semaphore carries the record of another transfer,1))
$(eval $(call model_run,retire_drain_at_pins,retire.m,DRAIN_ON_APPLIED_COMPLETIONS=false,completion for an instance in invalidate,1))
$(eval $(call model_run,count_pipe_completions_first,count_pipe.m,EVENTS_BEFORE_COMPLETIONS=false LATENCY=3 LEFTOVER_WORDS=true,count reached zero before every cut chunk completed,1))
$(eval $(call model_run,count_pipe_no_bypass,count_pipe.m,BYPASS=false LEFTOVER_WORDS=true,complete when every cut chunk has completed,1))

# a failed run is run again next time
.PHONY: model
model: $(model_results)
	@cat $^
	@passed=$$(grep -c '^pass' $^ /dev/null | awk -F: '{ n += $$2 } END { print n }'); \
	failed=$$(grep -l '^FAIL' $^ /dev/null | wc -l); \
	grep -l '^FAIL' $^ /dev/null | xargs -r rm -f; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
