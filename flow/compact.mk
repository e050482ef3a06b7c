# Release 1.2, the compact derivative: the RTL through a fresh synthesis and
# the flow on the compact outline (variant compact), then the ECO stage (variant compact_eco)

COMPACT_VARIANT  = compact
COMPACT_RESULTS  = $(FLOW_BUILD)/results/asap7/vru/$(COMPACT_VARIANT)
COMPACT_ECO      = compact_eco
COMPACT_ECO_RESULTS = $(FLOW_BUILD)/results/asap7/vru/$(COMPACT_ECO)

COMPACT_ORFS = $(ORFS) FLOW_VARIANT=$(COMPACT_VARIANT) VRU_LAYOUT=compact

# ECO and own checks see the compact layout through these
compact_settings = VRU_LAYOUT=compact FLOW_RESULTS=$(COMPACT_RESULTS)

# The derivative's ECO steps beyond release 1.0's (flow/eco.mk): tck register nets split above
# 50 ps of clock slew at SS (TT's limit is 60 ps, and SS is slower), tck leaves trimmed, logic
# drivers of slew violators sized up, failed trim sets tried again in halves, and hold repaired
# again after the route with a 3 ps margin and the block routed again along its guides after that
compact_eco_settings = ECO_TCK_SLEW=50 ECO_SLEW_DRIVERS=1 ECO_TRIM_TCK=1 \
	ECO_TRIM_SPLIT=1 ECO_POST_HOLD_MARGIN=3 ECO_HOLD_ROUTE_FULL=1 ECO_GATE_SLEW=0 ECO_INPUT_BUFFERS=0

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact-finish \
	compact-flow-ci compact-checks compact-early compact-ir-early compact-eco-db compact-eco-check \
	compact-floorplan-fault compact-own-checks signoff-compact compact-trial-timing

compact-synth:
	$(COMPACT_ORFS) synth

compact-floorplan: compact-synth
	$(COMPACT_ORFS) floorplan

compact-place: compact-synth
	$(COMPACT_ORFS) place

compact-cts: compact-synth
	$(COMPACT_ORFS) cts

compact-grt: compact-synth
	$(COMPACT_ORFS) grt

compact-route: compact-synth
	$(COMPACT_ORFS) $(COMPACT_RESULTS)/5_1_grt.odb
	$(COMPACT_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) route

compact-finish: compact-synth
	$(COMPACT_ORFS) $(COMPACT_RESULTS)/5_1_grt.odb
	$(COMPACT_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) finish

# through global placement, then the floorplan, scan and constraint checks
compact-flow-ci: compact-synth
	$(COMPACT_ORFS) $(COMPACT_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory compact-checks

compact-checks:
	$(COMPACT_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_design.tcl RUN_LOG_NAME_STEM=check_design
	$(COMPACT_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan
	openroad -no_init -exit -python $(FLOW_ROOT)/scripts/slvt_share.py $(COMPACT_RESULTS)/3_3_place_gp.odb

# static drop of the grid alone on the derivative's bumps
compact-ir-early:
	$(COMPACT_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ir_early.tcl RUN_LOG_NAME_STEM=ir_early

# ECO stage on the routed derivative, as for release 1.0
compact-eco-db:
	$(MAKE) --no-print-directory eco-db ECO_VARIANT=$(COMPACT_ECO) ECO_SOURCE=$(COMPACT_RESULTS) $(compact_settings) \
	  $(compact_eco_settings)

compact-eco-check:
	$(MAKE) --no-print-directory eco-check ECO_VARIANT=$(COMPACT_ECO) ECO_SOURCE=$(COMPACT_RESULTS) $(compact_settings)

# The floorplan script must stop on the compact outline with release 1.0's channel widths, whose
# south-west corner is shorter than the south pins need (design review C1).
COMPACT_FAULT_DIR = build/compact_fault
compact-floorplan-fault:
	mkdir -p $(COMPACT_FAULT_DIR)
	python3 -c "import tomllib, sys; v = tomllib.load(open('flow/variants.toml', 'rb')); c = v['compact']; \
	  [c.pop(k) for k in list(c) if k.startswith('channel_')]; \
	  c.update({k: v['base'][k] for k in v['base'] if k.startswith('channel_')}); \
	  print('\n'.join(f'{k} = {c[k]!r}'.replace(\"'\", '\"') for k in c))" | \
	  sed '1i [compact]' > $(COMPACT_FAULT_DIR)/variants.toml
	@VRU_VARIANTS=$(COMPACT_FAULT_DIR)/variants.toml VRU_LAYOUT=compact MACRO_ROWS_HALO_X=2 \
	  openroad -no_init -exit -python flow/floorplan.py $(COMPACT_RESULTS)/2_1_floorplan.odb \
	  $(COMPACT_FAULT_DIR)/floorplan.tcl $(COMPACT_FAULT_DIR)/pins.tcl > $(COMPACT_FAULT_DIR)/floorplan.log 2>&1; \
	status=$$?; grep -E "^Floorplan|floorplan.py" $(COMPACT_FAULT_DIR)/floorplan.log; \
	if [ $$status -ne 0 ] && grep -q "bottom edge's pin region .* is shorter than its pins need" $(COMPACT_FAULT_DIR)/floorplan.log; then \
	  echo "compact-floorplan-fault: the floorplan script stopped on the short south edge, as it must"; \
	else \
	  echo "compact-floorplan-fault: FAIL, the floorplan script did not stop on the short south edge"; exit 1; \
	fi

# constraints and taps on the placed derivative
compact-early:
	signoff run signoff/vru_compact.toml --early $(COMPACT_RESULTS)/3_3_place_gp.odb --out build/signoff/compact_early -j $(THREADS)

# the own checks of the derivative: scan shift and the reset check on its netlist, the reset check on
# the RTL, the white-box visit bounds and the eviction queue under every load, and the targets
compact-own-checks:
	@status=0; \
	$(MAKE) scan-sim SIM_NETLIST=$(COMPACT_ECO_RESULTS)/6_final.v SCAN_CHAINS=$(COMPACT_RESULTS)/scan_chains.txt || status=1; \
	scripts/xcheck.sh $(COMPACT_ECO_RESULTS)/6_final.v || status=1; \
	scripts/xcheck.sh rtl || status=1; \
	$(MAKE) visit-bound || status=1; \
	$(MAKE) targets VRU_LAYOUT=compact TARGETS_ODB=$(COMPACT_ECO_RESULTS)/6_final.odb \
	  TARGETS_SYNTH=$(COMPACT_RESULTS)/1_synth.odb TARGETS_OUT=build/targets_compact || status=1; \
	exit $$status

# The derivative from a clean checkout: synthesis, the flow to GDS, the ECO stage,
# every check of signoff with the minimum-fragment workload's power, power and drop again with BIST
# on all ten macros, and the own checks. Every step runs; the target fails if any of them failed.
signoff-compact: compact-finish
	$(MAKE) --no-print-directory compact-eco-db
	@status=0; \
	$(MAKE) --no-print-directory compact-eco-check || status=1; \
	signoff run signoff/vru_compact.toml --out build/signoff/vru_compact -j $(THREADS) || status=1; \
	signoff run signoff/vru_compact.toml --only power,ir -D workload=test=bist_all \
	  --out build/signoff/compact_bist_power -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	exit $$status

# worst paths of a stage of the derivative at SS and FF (TRIAL_STAGE = 3_place, 4_cts or 5_1_grt)
TRIAL_STAGE ?= 5_1_grt
compact-trial-timing:
	$(COMPACT_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/trial_timing.tcl RUN_LOG_NAME_STEM=trial_timing_$(TRIAL_STAGE) \
	  TRIAL_ODB=$(COMPACT_RESULTS)/$(TRIAL_STAGE).odb

# hand-off views of the derivative from its ECO database, with the same checks as release 1.0's
.PHONY: handoff-compact
handoff-compact:
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(COMPACT_ECO_RESULTS) HANDOFF_OUT=$(CURDIR)/build/handoff_compact
