# Release 1.1, the walker slot: a functional ECO on the released database (variant eco)

WALKER_SLOT_PATCHES = eco/walker_slot/rtl.patch eco/walker_slot/tb.patch
WALKER_SLOT_SRC     = build/walker_slot/src
WALKER_SLOT_FILES   = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/walker_slot/design.json'))['files']))")

.PHONY: walker-slot-src walker-slot-bench walker-slot-visit walker-slot-storm

# The patched copy of rtl/ and tb/ is laid again only when the content of the sources or the
# patches changes, so that its dates do not drive a new synthesis.
walker-slot-src:
	@hash=$$(cat $(WALKER_SLOT_PATCHES) rtl/*.sv tb/*.sv tb/*.sh tb/models/*.v | sha256sum | cut -c1-16); \
	if [ "$$(cat $(WALKER_SLOT_SRC)/.source 2>/dev/null)" != "$$hash" ]; then \
	  rm -rf $(WALKER_SLOT_SRC) && mkdir -p $(WALKER_SLOT_SRC) && cp -r rtl tb $(WALKER_SLOT_SRC)/ && \
	  for patch in $(WALKER_SLOT_PATCHES); do \
	    [ -s $$patch ] || continue; \
	    patch -s -p1 -d $(WALKER_SLOT_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	  done; \
	  echo $$hash > $(WALKER_SLOT_SRC)/.source; \
	  echo "walker-slot-src: $(WALKER_SLOT_SRC) patched ($$hash)"; \
	fi

# function checks on the patched RTL
walker-slot-bench: walker-slot-src
	signoff run signoff/vru_walker_slot.toml --only lock,design,bench --out build/signoff/walker_slot_bench

# The white-box bench of the patched copy: the walker's visit bound in every run, no slot withheld
# in the workload, and the attack loads
WALKER_SLOT_VISIT_RUNS = workload random latency resets bist_all flood hammer flood_hammer pause_stream stale_hammer

walker-slot-visit: walker-slot-src
	BENCH_DESIGN=eco/walker_slot/design.json BENCH_BUILD=build/walker_slot/tb \
	  $(WALKER_SLOT_SRC)/tb/run_bench.sh --whitebox "$(WALKER_SLOT_VISIT_RUNS)"

# A table that goes stale at one epoch tick needs an eviction slot for each context, so the walk
# clears it no faster than 2 cycles a context, and the bound is missed by a few cycles. The run is
# listed as open and kept out of the own checks; the sign-off bench checks the same load at the ports.
walker-slot-storm: walker-slot-src
	BENCH_DESIGN=eco/walker_slot/design.json BENCH_BUILD=build/walker_slot/tb \
	  $(WALKER_SLOT_SRC)/tb/run_bench.sh --whitebox stale_tick

# The eviction-queue check on a bad input: a scratch copy of the patched sources with the room
# fault of tb/faults. Its stale_tick run must fail on the queue check and on no other check.
WALKER_SLOT_QUEUE_FAULT = build/walker_slot/queue_fault

.PHONY: walker-slot-queue-fault

walker-slot-queue-fault: walker-slot-src
	rm -rf $(WALKER_SLOT_QUEUE_FAULT)
	mkdir -p $(WALKER_SLOT_QUEUE_FAULT)
	cp -r $(WALKER_SLOT_SRC)/rtl $(WALKER_SLOT_SRC)/tb $(WALKER_SLOT_QUEUE_FAULT)/
	patch -s -p1 -d $(WALKER_SLOT_QUEUE_FAULT) --no-backup-if-mismatch < tb/faults/room_overcommit.patch
	sed 's#"$(WALKER_SLOT_SRC)/#"$(WALKER_SLOT_QUEUE_FAULT)/#' eco/walker_slot/design.json \
	  > $(WALKER_SLOT_QUEUE_FAULT)/design.json
	@log=$(WALKER_SLOT_QUEUE_FAULT)/bench/whitebox/stale_tick.log; \
	if BENCH_DESIGN=$(WALKER_SLOT_QUEUE_FAULT)/design.json BENCH_BUILD=$(WALKER_SLOT_QUEUE_FAULT)/bench \
	  $(WALKER_SLOT_QUEUE_FAULT)/tb/run_bench.sh --whitebox stale_tick; then \
	  echo "walker-slot-queue-fault: stale_tick passed, the fault was missed"; exit 1; \
	fi; \
	[ -f $$log ] || { echo "walker-slot-queue-fault: no run"; exit 1; }; \
	if grep 'BENCH ERROR' $$log | grep -qv ': walker queue: '; then \
	  echo "walker-slot-queue-fault: stale_tick also failed on another check"; exit 1; \
	fi; \
	grep -m1 'BENCH ERROR.*: walker queue: ' $$log || { \
	  echo "walker-slot-queue-fault: no error from the queue check"; exit 1; }; \
	echo "walker-slot-queue-fault: caught by the queue check"

.PHONY: walker-slot-mutants

# coverage and mutants of the patched RTL under the ECO's bench
walker-slot-mutants: walker-slot-src
	signoff run signoff/vru_walker_slot.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/walker_slot_mutants -j 4
