# Murphi models of the context protocol and the slot pipeline (rumur)

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/murphi
RUN := ./run_model.sh $(BUILD)
PROTOCOL := context_protocol.m
PIPELINE := slot_pipeline.m

# The walker slot runs are cut down to stay inside five minutes. The run with
# two keys checks only that some slot is granted, and the run with one key
# follows each waiting request.
WALKER_TWO_KEYS := WALKER_SLOT=true GENERATIONS=1 MAX_HELD=1 JOBS=1 FIFO_DEPTH=1 POLICY_DEPTH=1 QUEUE_DEPTH=2 EACH_REQUEST=false
WALKER_ONE_KEY := WALKER_SLOT=true KEYS=1 FORBIDDEN=0 MAX_HELD=1 JOBS=1 FIFO_DEPTH=2 POLICY_DEPTH=1

.PHONY: model model-findings model-faults clean

# Models as adopted by the specification; each must pass.
model:
	$(RUN) $(PROTOCOL) context_protocol pass
	$(RUN) $(PROTOCOL) context_reset pass RESETS=1 SHAPES=2
	$(RUN) $(PROTOCOL) context_duplicate pass DUPLICATES=1 SHAPES=2
	$(RUN) $(PIPELINE) slot_pipeline pass
	$(RUN) $(PIPELINE) walker_slot pass $(WALKER_TWO_KEYS)
	$(RUN) $(PIPELINE) walker_slot_one_key pass $(WALKER_ONE_KEY)

# Rules as first written, before the model checking; each run must stop on
# the counterexample recorded in the specification's model checking chapter.
# One thread keeps the search order, and so the trace, the same every run.
model-findings: export MODEL_THREADS := 1
model-findings:
	$(RUN) $(PROTOCOL) finding_aging "verdict applied to another datagram" OUTSTANDING_NEVER_STALE=false
	$(RUN) $(PROTOCOL) finding_reserve "no bank is held up" RESERVE_PER_BANK=false
	$(RUN) $(PROTOCOL) finding_reserve_one "no bank is held up" HOLD_RESERVE=1
	$(RUN) $(PROTOCOL) finding_reset "verdict applied to another datagram" RESETS=1 SHAPES=2 RESET_TAKES_VERDICTS=false
	$(RUN) $(PROTOCOL) finding_duplicate "verdict applied to another datagram" DUPLICATES=1 SHAPES=2 DUPLICATE_WINDOW=false
	$(RUN) $(PIPELINE) finding_drain_room "FIFO overflows" DRAIN_COUNTS_GRANT=false
	$(RUN) $(PIPELINE) finding_walker_request "a slot is granted while requests wait" $(WALKER_ONE_KEY) REQUEST_NEEDS_QUIET=false REQUEST_SPACED=false

# Deliberate faults; each run must stop on the property named.
model-faults:
	$(RUN) $(PROTOCOL) fault_generation "verdict applied to another datagram" FAULT=1 DUPLICATES=1 SHAPES=2
	$(RUN) $(PROTOCOL) fault_drop_frees "verdict applied to another datagram" FAULT=2
	$(RUN) $(PROTOCOL) fault_drain_keeps "a hold entry is not free or in exactly one list or job" FAULT=3
	$(RUN) $(PROTOCOL) fault_drop_leaks "a hold entry is not free or in exactly one list or job" FAULT=4
	$(RUN) $(PROTOCOL) fault_evict_frees "a handle inside the block is not in exactly one hold entry" FAULT=5
	$(RUN) $(PROTOCOL) fault_lookup "a datagram owns at most one context" FAULT=6
	$(RUN) $(PROTOCOL) fault_reserve "no bank is held up" FAULT=7
	$(RUN) $(PROTOCOL) fault_deny_forward "forbidden datagram forwarded" FAULT=8
	$(RUN) $(PROTOCOL) fault_order "out of arrival order" FAULT=9
	$(RUN) $(PROTOCOL) fault_walker "the block drains once inputs stop" FAULT=10
	$(RUN) $(PROTOCOL) fault_lost_request "an outstanding request has its verdict on the way" FAULT=11
	$(RUN) $(PROTOCOL) fault_action "fragment forwarded with another datagram's action" FAULT=12
	$(RUN) $(PIPELINE) fault_no_forwarding "forwarded view differs from serial processing" FAULT=1
	$(RUN) $(PIPELINE) fault_state_only "read of undefined value" FAULT=2
	$(RUN) $(PIPELINE) fault_one_in_flight "FIFO overflows|granted slot found no" FAULT=3
	$(RUN) $(PIPELINE) fault_drain_ignores "FIFO overflows" FAULT=4
	$(RUN) $(PIPELINE) fault_no_reserve "a waiting fragment or verdict is granted" FAULT=5
	$(RUN) $(PIPELINE) fault_keeps_reserved "every hold entry is free, reserved" FAULT=6
	$(RUN) $(PIPELINE) fault_lost_free "every accepted handle" FAULT=7
	$(RUN) $(PIPELINE) fault_gen_not_written "serial" FAULT=8
	$(RUN) $(PIPELINE) fault_withheld_eviction "a withheld slot's edge carries a slot access" $(WALKER_ONE_KEY) FAULT=9
	$(RUN) $(PIPELINE) fault_withheld_write "a withheld slot's edge carries a slot access" $(WALKER_ONE_KEY) FAULT=10
	$(RUN) $(PIPELINE) fault_room_in_flight "eviction queue overflows" $(WALKER_ONE_KEY) FAULT=11
	$(RUN) $(PIPELINE) fault_verdict_room "a waiting verdict is granted" $(WALKER_ONE_KEY) FAULT=12

clean:
	rm -rf $(BUILD)
