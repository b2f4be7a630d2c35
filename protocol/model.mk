# PROTOCOL MODELS
# The runs are chained with order-only prerequisites so that make -j never
# starts two four-thread verifiers at once.

MODEL_BUILD := build/protocol
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck --pack-state off --set-capacity 1073741824
MODEL_CC := cc -O2 -mcx16

MODEL_CLAUSE_QUEUE := ENTRIES=2 SLOTS=2 WINDOWS=1
MODEL_REFILL := ENTRIES=2 WINDOWS=1 BUFFERS=1 TAGS=2 BASES=2 WRITTEN_SIZE=1 RESET_SIZE=0 \
	REFILL_PATH=true RESETS=true ERRORS=true
MODEL_PIPELINE := WATCH_WAITS=false
MODEL_PIPELINE_WIDE := TAGS=4 PACKETS=false
MODEL_PIPELINE_SLOTS := ENTRIES=2 SLOTS=2 WINDOWS=1 TAGS=3 PACKETS=false

MODEL_OWNERSHIP := lock bits and slot maps agree, and a locked window holds its own tag
MODEL_WAITING := the other engine takes a bounded number of locks while a miss waits

# name, source, constant overrides (NAME=value)
define model_build
	mkdir -p $(MODEL_BUILD)
	cp $(2) $(MODEL_BUILD)/$(1).m
	for c in $(3); do \
	  name=$${c%%=*}; value=$${c#*=}; \
	  grep -q "^  $$name: " $(MODEL_BUILD)/$(1).m || { echo "model: $(2) has no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

define model_pass
	$(call model_build,$(1),$(2),$(3))
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -40 $(MODEL_BUILD)/$(1).log; echo "model: $(1) failed"; exit 1; }
	grep -A3 'State Space Explored' $(MODEL_BUILD)/$(1).log | tail -1
endef

# name, source, constant overrides, the invariant that must fail
define model_fail
	$(call model_build,$(1),$(2),$(3))
	if $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then \
	  echo "model: $(1) passed, a counterexample was expected"; exit 1; fi
	grep -qF 'invariant "$(4)" failed' $(MODEL_BUILD)/$(1).log || { tail -40 $(MODEL_BUILD)/$(1).log; \
	  echo "model: $(1) failed for another reason"; exit 1; }
	grep -A3 'State Space Explored' $(MODEL_BUILD)/$(1).log | tail -1
endef

.PHONY: model model-lock-table model-clause-queue model-refill model-pipeline \
	model-pipeline-wide model-pipeline-slots model-no-forwarding model-own-forwarding \
	model-no-starvation

model: model-lock-table model-clause-queue model-refill model-pipeline model-pipeline-wide \
	model-pipeline-slots model-no-forwarding model-own-forwarding model-no-starvation

model-lock-table:
	$(call model_pass,lock_table,protocol/lock_messages.m,)

model-clause-queue: | model-lock-table
	$(call model_pass,clause_queue,protocol/lock_messages.m,$(MODEL_CLAUSE_QUEUE))

model-refill: | model-clause-queue
	$(call model_pass,refill,protocol/lock_messages.m,$(MODEL_REFILL))

# The ghost count of the other engine's locks would take this run close to
# five minutes, so it is left to the four-tag and two-slot runs. With one
# slot per engine no engine can be held off in any case.
model-pipeline: | model-refill
	$(call model_pass,lookup_pipeline,protocol/lookup_pipeline.m,$(MODEL_PIPELINE))

model-pipeline-wide: | model-pipeline
	$(call model_pass,lookup_pipeline_wide,protocol/lookup_pipeline.m,$(MODEL_PIPELINE_WIDE))

# Two slots per engine are the fewest in which one engine's clauses overlap,
# and one window per header keeps two entries free of deadlock.
model-pipeline-slots: | model-pipeline-wide
	$(call model_pass,lookup_pipeline_slots,protocol/lookup_pipeline.m,$(MODEL_PIPELINE_SLOTS))

# Victim choice must skip the entries hit by both search ports in the same
# cycle. Without it, and with only the allocating engine's own hits, the
# pipeline must fail ownership.
model-no-forwarding: | model-pipeline-slots
	$(call model_fail,no_forwarding,protocol/lookup_pipeline.m,$(MODEL_PIPELINE) FORWARDING=0,$(MODEL_OWNERSHIP))

model-own-forwarding: | model-no-forwarding
	$(call model_fail,own_forwarding,protocol/lookup_pipeline.m,$(MODEL_PIPELINE_WIDE) FORWARDING=1,$(MODEL_OWNERSHIP))

# A miss with no victim must hold the other engine's hits. Without the rule,
# that engine's back-to-back clauses keep the only other entry locked and the
# run must fail the wait bound.
model-no-starvation: | model-own-forwarding
	$(call model_fail,no_starvation,protocol/lookup_pipeline.m,$(MODEL_PIPELINE_SLOTS) STARVATION=false,$(MODEL_WAITING))
