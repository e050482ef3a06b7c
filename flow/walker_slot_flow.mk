# Flow variant walker_slot: the walker slot ECO on the released database (variant eco)

WALKER_SLOT_VARIANT ?= walker_slot
WALKER_SLOT_RESULTS  = $(FLOW_BUILD)/results/asap7/vru/$(WALKER_SLOT_VARIANT)
WALKER_SLOT_REPORTS  = $(FLOW_BUILD)/reports/asap7/vru/$(WALKER_SLOT_VARIANT)
WALKER_SLOT_SOURCE  ?= $(ECO_RESULTS)/6_final.odb

# margins of the repairs in ps, on top of the SDC's uncertainty
WALKER_SLOT_SETUP_MARGIN ?= 0
WALKER_SLOT_HOLD_MARGIN  ?= 0

WALKER_SLOT_ORFS = $(ORFS) FLOW_VARIANT=$(WALKER_SLOT_VARIANT) NUM_CORES=$(ECO_CORES) \
	ECO_SOURCE_DIR=$(ECO_RESULTS) ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) \
	WALKER_SLOT_SETUP_MARGIN=$(WALKER_SLOT_SETUP_MARGIN) WALKER_SLOT_HOLD_MARGIN=$(WALKER_SLOT_HOLD_MARGIN)
WALKER_SLOT_RUN = $(WALKER_SLOT_ORFS) run

.PHONY: walker-slot-synth walker-slot-reference walker-slot-pace walker-slot-edit walker-slot-keepout walker-slot-route walker-slot-repair \
	walker-slot-finish walker-slot-db walker-slot-check walker-slot-wiring

# The patched copy's synthesis, the equivalence reference of the edited netlist (files.synth)
walker-slot-synth: walker-slot-src
	$(ORFS) FLOW_VARIANT=$(WALKER_SLOT_VARIANT) \
	  VRU_RTL_FILES="$(abspath $(WALKER_SLOT_FILES))" \
	  $(WALKER_SLOT_RESULTS)/1_2_yosys.v

# The equivalence reference (files.synth): the released synthesis with the pace netlist merged
# by the same edit. A fresh synthesis of the patched copy (walker-slot-synth) restructures the
# hash's XOR trees, and equiv leaves its 32 partial-sum registers undecided against it.
walker-slot-reference: walker-slot-pace
	$(WALKER_SLOT_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/walker_slot_edit.tcl RUN_LOG_NAME_STEM=1_3_walker_slot_reference \
	  WALKER_SLOT_SOURCE=$(FLOW_RESULTS)/1_synth.odb WALKER_SLOT_PACE=$(WALKER_SLOT_RESULTS)/walker_slot_pace \
	  WALKER_SLOT_NETLIST_ONLY=1 WALKER_SLOT_NETLIST_ONLY_OUT=$(WALKER_SLOT_RESULTS)/1_3_walker_slot_reference.v \
	  REPORTS_DIR=$(WALKER_SLOT_REPORTS)/reference

# gate netlist of the pace logic
walker-slot-pace:
	mkdir -p $(WALKER_SLOT_RESULTS)
	VRU_ROOT=$(CURDIR) WALKER_SLOT_PACE_OUT=$(WALKER_SLOT_RESULTS)/walker_slot_pace \
	  yosys -q -l $(WALKER_SLOT_RESULTS)/walker_slot_pace.log -c flow/walker_slot_pace.tcl

define walker-slot-extract
$(WALKER_SLOT_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(1)_extract ECO_STEP=extract \
	ECO_EXTRACT_ODB=$(WALKER_SLOT_RESULTS)/$(1).odb ECO_EXTRACT_SPEF=$(WALKER_SLOT_RESULTS)/$(1).spef
endef

# Keep-outs of the ECO route: the complement of release 1.0's abstract obstructions on M2 to M7,
# so that the abstract of release 1.1 can keep them (flow/walker_slot_keepout.py)
WALKER_SLOT_KEEPOUT = $(WALKER_SLOT_RESULTS)/6_0_walker_slot_keepout.txt

# With WALKER_SLOT_HOLD = 1, the route reads the input with the wiring of every net that it keeps
# held fixed, so that the router cannot reroute it, the routed result gets those wires back as
# routed (flow/walker_slot_hold.py), and the keep-outs abut the released obstructions. Run ws4 tried
# it without the scan-enable buffer below, and 21 new scan-enable pins broke the slew limit
# (runs/walker_slot3.rst). With 0, the released nets may be rerouted and the keep-outs clear the
# obstructions by a pitch (runs ws2, ws3).
WALKER_SLOT_HOLD ?= 1
# With WALKER_SLOT_SE_BUFFER = 1 the edit gives the new flops a scan-enable buffer of their own
# (design review E9), so that the released scan-enable buffer gains one load, not 21
WALKER_SLOT_SE_BUFFER ?= 1
walker_slot_held = $(filter 1,$(WALKER_SLOT_HOLD))

define walker-slot-route-step
$(WALKER_SLOT_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/walker_slot_crossing.py RUN_LOG_NAME_STEM=$(2)_crossing \
	WALKER_SLOT_ROUTE_IN=$(1); \
$(if $(walker_slot_held),$(WALKER_SLOT_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/walker_slot_hold.py RUN_LOG_NAME_STEM=$(2)_hold \
	WALKER_SLOT_HOLD_STEP=fix WALKER_SLOT_ROUTE_IN=$(1);) \
$(WALKER_SLOT_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/walker_slot_route.tcl RUN_LOG_NAME_STEM=$(2) \
	WALKER_SLOT_ROUTE_IN=$(1) WALKER_SLOT_ROUTE_READ=$(if $(walker_slot_held),$(1)_held,$(1)) \
	WALKER_SLOT_ROUTE_OUT=$(2) WALKER_SLOT_KEEPOUT=$(WALKER_SLOT_KEEPOUT) \
$(if $(walker_slot_held),; $(WALKER_SLOT_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/walker_slot_hold.py RUN_LOG_NAME_STEM=$(2)_release \
	WALKER_SLOT_HOLD_STEP=release WALKER_SLOT_ROUTE_IN=$(1) WALKER_SLOT_ROUTE_OUT=$(2))
endef

# release 1.0's abstract, as make handoff writes it from the released database, and its complement
walker-slot-keepout:
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/handoff.mk HANDOFF_SOURCE=$(HANDOFF_RELEASED_SOURCE) \
	  HANDOFF_OUT=$(HANDOFF_RELEASED_OUT) $(HANDOFF_RELEASED_OUT)/lef/vru.lef
	mkdir -p $(WALKER_SLOT_RESULTS)
	python3 flow/walker_slot_keepout.py $(if $(walker_slot_held),--held) $(HANDOFF_RELEASED_OUT)/lef/vru.lef \
	  $(WALKER_SLOT_KEEPOUT)

define walker-slot-figures
$(WALKER_SLOT_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/walker_slot_timing.tcl RUN_LOG_NAME_STEM=6_0_9_figures_$(3) \
	WALKER_SLOT_STEP=figures WALKER_SLOT_ODB=$(1).odb WALKER_SLOT_SPEF=$(1).spef WALKER_SLOT_LABEL=$(3) \
	WALKER_SLOT_FIGURES=$(WALKER_SLOT_REPORTS)/figures_$(3)
endef

# the pace logic placed, clocked and stitched into the released database
walker-slot-edit: walker-slot-pace
	$(WALKER_SLOT_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/walker_slot_edit.tcl RUN_LOG_NAME_STEM=6_0_1_walker_slot_edit \
	  WALKER_SLOT_SOURCE=$(WALKER_SLOT_SOURCE) WALKER_SLOT_PACE=$(WALKER_SLOT_RESULTS)/walker_slot_pace \
	  WALKER_SLOT_CHAINS=$(FLOW_RESULTS)/scan_chains.txt WALKER_SLOT_SE_BUFFER=$(WALKER_SLOT_SE_BUFFER)

walker-slot-route: walker-slot-keepout
	$(call walker-slot-route-step,6_0_walker_slot_edit,6_0_walker_slot_routed)
	$(call walker-slot-extract,6_0_walker_slot_routed)

# repairs in every mode and corner on the extracted edit, then the incremental route of what they
# changed; with nothing to repair the routed edit stands
walker-slot-repair: walker-slot-keepout
	$(WALKER_SLOT_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/walker_slot_timing.tcl RUN_LOG_NAME_STEM=6_0_3_walker_slot_repair \
	  WALKER_SLOT_STEP=repair
	if [ -s $(WALKER_SLOT_RESULTS)/6_0_walker_slot_repaired.nets ]; then \
	  $(call walker-slot-route-step,6_0_walker_slot_repaired,6_0_walker_slot_rerouted); \
	else \
	  cp $(WALKER_SLOT_RESULTS)/6_0_walker_slot_routed.odb $(WALKER_SLOT_RESULTS)/6_0_walker_slot_rerouted.odb; \
	fi

# fill is already in place; the variant keeps the block's flow SDC, since the ECO changes no constraint
walker-slot-finish:
	cp $(WALKER_SLOT_RESULTS)/6_0_walker_slot_rerouted.odb $(WALKER_SLOT_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_final.sdc $(WALKER_SLOT_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(WALKER_SLOT_RESULTS)/6_final.sdc
	$(WALKER_SLOT_ORFS) do-6_report do-gds

# every mode and corner of the ECO database against the released one
walker-slot-check:
	$(call walker-slot-figures,$(ECO_RESULTS)/6_final,$(ECO_RESULTS)/6_final,released)
	$(call walker-slot-figures,$(WALKER_SLOT_RESULTS)/6_final,$(WALKER_SLOT_RESULTS)/6_final,walker_slot)
	python3 scripts/compare_figures.py $(WALKER_SLOT_REPORTS)/figures_released.dict \
	  $(WALKER_SLOT_REPORTS)/figures_walker_slot.dict | tee $(WALKER_SLOT_REPORTS)/walker_slot_timing.rpt

# the wiring of every released net against the released database: only nets given to the route may
# differ (scripts/compare_wiring.py; part of make signoff)
walker-slot-wiring:
	named=""; for stage in edit repaired; do for kind in nets crossing; do \
	  file=$(WALKER_SLOT_RESULTS)/6_0_walker_slot_$$stage.$$kind; [ -f $$file ] && named="$$named $$file"; done; done; \
	timeout 1200 openroad -no_init -exit -python scripts/compare_wiring.py $(ECO_RESULTS)/6_final.odb \
	  $(WALKER_SLOT_RESULTS)/6_final.odb $$named $(WALKER_SLOT_REPORTS)/walker_slot_wiring.txt

$(WALKER_SLOT_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory walker-slot-edit
	$(MAKE) --no-print-directory walker-slot-route
	$(MAKE) --no-print-directory walker-slot-repair
	$(MAKE) --no-print-directory walker-slot-finish

walker-slot-db: $(WALKER_SLOT_RESULTS)/6_final.odb
