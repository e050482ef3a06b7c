# Physical flow of vru through ORFS, included by the top Makefile

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_CORES   ?= 8
# detailed routing alone runs on more threads (34 min on 14 in run route6). Results repeat only
# at the same thread counts, so both are pinned.
FLOW_ROUTE_CORES ?= 14
FLOW_RESULTS  = $(FLOW_BUILD)/results/asap7/vru/base

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it. DFFHQx4
# has no scan twin and must stay out of the netlist.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(if $(VRU_RTL_FILES),VRU_RTL_FILES="$(VRU_RTL_FILES)")

.PHONY: synth floorplan place cts grt route finish flow-ci flow-checks ir-early flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# ORFS placement ends with repair_design and detailed placement
place:
	$(ORFS) place

# The clock tree's POST_CTS_TCL sources the SDC again and repairs timing
cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) route

# fill, final report, GDS
finish:
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) finish

# through global placement, then the floorplan, scan and constraint checks
flow-ci:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk flow-checks

flow-checks:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_design.tcl RUN_LOG_NAME_STEM=check_design
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan
	openroad -no_init -exit -python $(FLOW_ROOT)/scripts/slvt_share.py $(FLOW_RESULTS)/3_3_place_gp.odb

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports

# static drop of the grid alone, with the bump feed points
ir-early:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ir_early.tcl RUN_LOG_NAME_STEM=ir_early

include $(FLOW_ROOT)/flow/eco.mk
