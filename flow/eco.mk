# ECO on the routed block as the ORFS flow variant eco, included by flow/flow.mk

ECO_VARIANT      ?= eco
ECO_SOURCE       ?= $(FLOW_RESULTS)
ECO_RESULTS       = $(FLOW_BUILD)/results/asap7/vru/$(ECO_VARIANT)
ECO_CORES        ?= $(FLOW_ROUTE_CORES)

# margins in ps, on top of the SDC's uncertainty; the hold margin covers the change of up to
# 7 ps that a full detailed route along kept guides can bring ('signoff help closing', asap7)
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN  ?= 8
ECO_MAX_FANOUT   ?= 64

# the trim step's core_clk skew target at SS, with the SDC's derates, and the margins that its
# swaps keep (or the slack before it, where that is lower)
ECO_TRIM_SKEW          ?= 20
ECO_TRIM_SETUP_MARGIN  ?= 5
ECO_TRIM_HOLD_MARGIN   ?= 3

ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) \
	ECO_SOURCE_DIR=$(ECO_SOURCE) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) \
	ECO_TRIM_SKEW=$(ECO_TRIM_SKEW) ECO_TRIM_SETUP_MARGIN=$(ECO_TRIM_SETUP_MARGIN) \
	ECO_TRIM_HOLD_MARGIN=$(ECO_TRIM_HOLD_MARGIN)

ECO_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl

define eco-repair-steps
$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_1_eco_extract ECO_STEP=extract \
	ECO_EXTRACT_ODB=$(ECO_SOURCE)/6_final.odb ECO_EXTRACT_SPEF=$(ECO_RESULTS)/6_0_eco_extracted.spef
$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_2_eco_repair ECO_STEP=repair
endef

define eco-route-steps
$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_3_eco_route ECO_STEP=route
endef

# extraction of the routed variant, then threshold-voltage swaps that need no routing
define eco-trim-steps
$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_4_eco_extract ECO_STEP=extract \
	ECO_EXTRACT_ODB=$(ECO_RESULTS)/6_0_eco_routed.odb ECO_EXTRACT_SPEF=$(ECO_RESULTS)/6_0_eco_routed.spef
$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_5_eco_trim ECO_STEP=trim
endef

# The variant keeps the block's flow SDC, since the ECO changes no constraint
define eco-finish-steps
cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
$(ECO_ORFS) do-6_report do-gds
endef

define eco-check-steps
$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_6_eco_check ECO_STEP=check
endef

.PHONY: eco eco-db eco-repair eco-route eco-trim eco-finish eco-check

# repairs, route, trim, final report and GDS of the variant, built again only when the routed block
# changes; make eco adds the check of every mode and corner against the figures before the ECO
$(ECO_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb
	$(eco-repair-steps)
	$(eco-route-steps)
	$(eco-trim-steps)
	$(eco-finish-steps)

eco-db: $(ECO_RESULTS)/6_final.odb

eco: eco-db
	$(eco-check-steps)

eco-repair:
	$(eco-repair-steps)

eco-route:
	$(eco-route-steps)

eco-trim:
	$(eco-trim-steps)

eco-finish:
	$(eco-finish-steps)

eco-check:
	$(eco-check-steps)
