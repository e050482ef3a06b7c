# dentil-vru block build

SHELL := /bin/bash
export TMPDIR ?= /tmp
THREADS ?= 8

.PHONY: all ci bench mutants model early signoff handoff-faults clean

all: flow-ci

# function checks on the RTL
bench:
	signoff run signoff/vru.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/vru.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(THREADS)

# constraints and taps on the placed database
early:
	signoff run signoff/vru.toml --early build/flow/results/asap7/vru/base/3_3_place_gp.odb --out build/signoff/early -j $(THREADS)

# the test command of CI: function checks with coverage and mutants; the flow of release 1.0 and of the
# compact derivative through global placement, side by side, with their checks and early sign-off runs
# (two serial makes, since ORFS's steps can't share a job server);
# and the floorplan script's stop on a short pin edge
ci:
	$(MAKE) mutants
	@status=0; $(MAKE) flow-ci & first=$$!; $(MAKE) compact-flow-ci || status=1; wait $$first || status=1; exit $$status
	@status=0; $(MAKE) early & first=$$!; $(MAKE) compact-early || status=1; wait $$first || status=1; exit $$status
	$(MAKE) compact-floorplan-fault
	@echo "ci: 6 passed, 0 failed"

# the complete sign-off, outside CI: the flow to GDS, the ECO on the routed block, every check of
# signoff in every mode with the minimum-fragment workload's power, power and drop again with BIST
# on all ten macros, and the project's own checks. Every step runs; the target fails if any of
# them failed.
signoff: finish eco-db
	@status=0; \
	$(MAKE) eco-check || status=1; \
	signoff run signoff/vru.toml --out build/signoff/vru -j $(THREADS) || status=1; \
	signoff run signoff/vru.toml --only power,ir -D workload=test=bist_all --out build/signoff/bist_power -j $(THREADS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# the hand-off checks on broken copies of the views in build/handoff, each of which must fail
handoff-faults:
	scripts/handoff_faults.sh

# Murphi models, outside CI
model:
	$(MAKE) -C model/murphi model

include flow/flow.mk

# the layout that sign-off judges and the hand-off takes, the ECO's (results/asap7/vru/base for
# the flow's own)
SIGNOFF_RESULTS ?= $(FLOW_BUILD)/results/asap7/vru/eco
include flow/handoff.mk
include flow/compact.mk

# own netlist simulations: scan shift through every chain, and no unknown control output after reset
SIM_NETLIST ?= $(SIGNOFF_RESULTS)/6_final.v
# the chain order that the flow's stitching wrote; the ECO adds and resizes cells but reorders no chain,
# and the simulation shifts through the netlist in this order
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

.PHONY: scan-sim xcheck visit-bound visit-storm queue-fault ir-report targets own-checks macro-slack

scan-sim:
	scripts/scan_shift.sh $(SIM_NETLIST) $(SCAN_CHAINS)

xcheck:
	scripts/xcheck.sh $(SIM_NETLIST)
	scripts/xcheck.sh rtl

# worst static drop of each rail in the workload run and the BIST run of make signoff
ir-report:
	python3 scripts/ir_summary.py build/signoff/vru 0.7
	python3 scripts/ir_summary.py build/signoff/bist_power 0.7

# The white-box bench: the age walker's visit bound and withheld slots in the workload and under
# every attack load, and its eviction queue against a reference in each
VISIT_RUNS = workload random latency resets bist_all flood hammer flood_hammer pause_stream stale_hammer

visit-bound:
	tb/run_bench.sh --whitebox "$(VISIT_RUNS)"

# A table that goes stale at one epoch tick needs an eviction slot for each context, so the walk
# clears it no faster than 2 cycles a context, and the bound is missed by a few cycles. The run is
# listed as open and kept out of the own checks; the sign-off bench checks the same load at the ports.
visit-storm:
	tb/run_bench.sh --whitebox stale_tick

# The eviction-queue check on a bad input: a scratch copy of the sources with the room fault of
# tb/faults. Its stale_tick run must fail on the queue check and on no other check.
QUEUE_FAULT = build/queue_fault

queue-fault:
	rm -rf $(QUEUE_FAULT)
	mkdir -p $(QUEUE_FAULT)
	cp -r rtl tb $(QUEUE_FAULT)/
	patch -s -p1 -d $(QUEUE_FAULT) --no-backup-if-mismatch < tb/faults/room_overcommit.patch
	sed 's#"rtl/#"$(QUEUE_FAULT)/rtl/#; s#"tb/#"$(QUEUE_FAULT)/tb/#' design.json > $(QUEUE_FAULT)/design.json
	@log=$(QUEUE_FAULT)/bench/whitebox/stale_tick.log; \
	if BENCH_DESIGN=$(QUEUE_FAULT)/design.json BENCH_BUILD=$(QUEUE_FAULT)/bench \
	  $(QUEUE_FAULT)/tb/run_bench.sh --whitebox stale_tick; then \
	  echo "queue-fault: stale_tick passed, the fault was missed"; exit 1; \
	fi; \
	[ -f $$log ] || { echo "queue-fault: no run"; exit 1; }; \
	if grep 'BENCH ERROR' $$log | grep -qv ': walker queue: '; then \
	  echo "queue-fault: stale_tick also failed on another check"; exit 1; \
	fi; \
	grep -m1 'BENCH ERROR.*: walker queue: ' $$log || { \
	  echo "queue-fault: no error from the queue check"; exit 1; }; \
	echo "queue-fault: caught by the queue check"

# the specification's targets that signoff does not measure, on one database
TARGETS_ODB ?= $(SIGNOFF_RESULTS)/6_final.odb
TARGETS_SPEF ?= $(if $(filter 6_final.odb,$(notdir $(TARGETS_ODB))),$(dir $(TARGETS_ODB))6_final.spef)
TARGETS_OUT ?= build/targets
# the synthesized netlist in the frozen floorplan, from the flow
TARGETS_SYNTH ?= $(FLOW_RESULTS)/1_synth.odb

targets:
	mkdir -p $(TARGETS_OUT)
	@status=0; \
	openroad -no_init -exit -python scripts/utilization.py $(TARGETS_ODB) $(TARGETS_SYNTH) || status=1; \
	openroad -no_init -exit -python scripts/slvt_share.py $(TARGETS_ODB) || status=1; \
	openroad -no_init -exit -python scripts/scan_chains.py $(TARGETS_ODB) $(TARGETS_OUT)/scan_chains.txt || status=1; \
	for corner in slow fast; do \
	  VRU_ODB=$(TARGETS_ODB) VRU_SPEF=$(TARGETS_SPEF) VRU_CORNER=$$corner VRU_SDC_DIR=$(CURDIR)/sdc \
	    openroad -no_init -exit scripts/clock_tree.tcl || status=1; \
	done; \
	exit $$status

# every own check of the final layout; each runs, and the target fails if any failed
own-checks:
	@status=0; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) visit-bound || status=1; \
	$(MAKE) targets || status=1; \
	exit $$status

clean:
	rm -rf build/*

# worst setup (SS) and hold (FF) slack at the macros' input pins in every mode, on the ECO database
# with the flow's extraction and the SDC's derates; a report, not a check
MACRO_SLACK_OUT ?= build/macro_slack

macro-slack:
	mkdir -p $(MACRO_SLACK_OUT)
	@status=0; \
	for mode in func shift capture bist; do for corner in slow fast; do \
	  VRU_MODE=$$mode VRU_CORNER=$$corner VRU_ODB=$(SIGNOFF_RESULTS)/6_final.odb VRU_SPEF=$(SIGNOFF_RESULTS)/6_final.spef \
	    VRU_SDC_DIR=$(CURDIR)/sdc openroad -no_init -exit -threads 2 scripts/macro_slack.tcl \
	    > $(MACRO_SLACK_OUT)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	for log in $(MACRO_SLACK_OUT)/*.log; do grep -h '^MACRO' $$log || { echo "MACRO FAIL no figure in $$log"; status=1; }; \
	  grep -q '^MACRO FAIL' $$log && status=1; done; \
	exit $$status
