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
# the floorplan script's stop on a short pin edge; and the bench of the walker slot's patched copy
ci:
	$(MAKE) mutants
	@status=0; $(MAKE) flow-ci & first=$$!; $(MAKE) compact-flow-ci || status=1; wait $$first || status=1; exit $$status
	@status=0; $(MAKE) early & first=$$!; $(MAKE) compact-early || status=1; wait $$first || status=1; exit $$status
	$(MAKE) compact-floorplan-fault
	$(MAKE) walker-slot-bench
	@echo "ci: 7 passed, 0 failed"

# the complete sign-off, outside CI: the flow to GDS, the ECO on the routed block, every check of
# signoff in every mode with the minimum-fragment workload's power, power and drop again with BIST
# on all ten macros, and the project's own checks; then the same for the walker slot ECO of
# release 1.1 on that database. Every step runs; the target fails if any of them failed.
signoff: finish eco-db walker-slot-synth walker-slot-reference walker-slot-db
	@status=0; \
	$(MAKE) eco-check || status=1; \
	signoff run signoff/vru.toml --out build/signoff/vru -j $(THREADS) || status=1; \
	signoff run signoff/vru.toml --only power,ir -D workload=test=bist_all --out build/signoff/bist_power -j $(THREADS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) walker-slot-check || status=1; \
	$(MAKE) walker-slot-wiring || status=1; \
	signoff run signoff/vru_walker_slot.toml --out build/signoff/vru_walker_slot -j $(THREADS) || status=1; \
	signoff run signoff/vru_walker_slot.toml --only power,ir -D workload=test=bist_all \
	  --out build/signoff/walker_slot_bist_power -j $(THREADS) || status=1; \
	$(MAKE) walker-slot-own-checks || status=1; \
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
include flow/walker_slot.mk
include flow/handoff_walker_slot.mk
include flow/walker_slot_flow.mk
include flow/compact.mk

# own netlist simulations: scan shift through every chain, and no unknown control output after reset
SIM_NETLIST ?= $(SIGNOFF_RESULTS)/6_final.v
# the chain order that the flow's stitching wrote; the ECO adds and resizes cells but reorders no chain,
# and the simulation shifts through the netlist in this order
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

.PHONY: scan-sim xcheck visit-bound visit-flood ir-report targets own-checks walker-slot-own-checks

scan-sim:
	scripts/scan_shift.sh $(SIM_NETLIST) $(SCAN_CHAINS)

xcheck:
	scripts/xcheck.sh $(SIM_NETLIST)
	scripts/xcheck.sh rtl

# worst static drop of each rail in the workload run and the BIST run of make signoff
ir-report:
	python3 scripts/ir_summary.py build/signoff/vru 0.7
	python3 scripts/ir_summary.py build/signoff/bist_power 0.7

# the age walker's visit bound, a white-box bench build on the RTL
visit-bound:
	tb/run_bench.sh --whitebox

# the same bound under a flood of contexts that can age, and under fragments of one datagram back
# to back (design review I5); both fail, and are listed as open rather than counted among the own checks
visit-flood:
	tb/run_bench.sh --whitebox "flood hammer"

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

# the own checks of the walker slot ECO: scan shift, reset check on its netlist and on the patched
# RTL, the visit bound and withheld slots under every load, and the targets on its database
WALKER_SLOT_DB = $(FLOW_BUILD)/results/asap7/vru/walker_slot
walker-slot-own-checks: walker-slot-src
	@status=0; \
	$(MAKE) scan-sim SIM_NETLIST=$(WALKER_SLOT_DB)/6_final.v SCAN_CHAINS=$(WALKER_SLOT_DB)/scan_chains.txt || status=1; \
	scripts/xcheck.sh $(WALKER_SLOT_DB)/6_final.v || status=1; \
	DESIGN_JSON=eco/walker_slot/design.json scripts/xcheck.sh rtl || status=1; \
	$(MAKE) walker-slot-visit || status=1; \
	$(MAKE) targets TARGETS_ODB=$(WALKER_SLOT_DB)/6_final.odb TARGETS_OUT=build/targets_walker_slot || status=1; \
	exit $$status

clean:
	rm -rf build/*
