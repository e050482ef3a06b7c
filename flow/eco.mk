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

# Steps beyond release 1.0's ECO: the tck slew limit at SS in ps for splitting tck register nets,
# sizing up logic drivers of slew violators, the trim of tck and its split of failed swap sets, and
# hold repair on the routed database with its margin in ps (0: no such step), and a full route
# after it (1) or only of the nets that it touched (0). The block takes the last three, because
# its route left 16 scan-enable pins of ICGx5 cells over the slew limit at SS and hold at +3.0 ps
# at FF (run eco12); the compact derivative sets all of them (flow/compact.mk). Release 1.0
# (e96b274) ran with none.
ECO_TCK_SLEW         ?= 0
ECO_SLEW_DRIVERS     ?= 1
ECO_TRIM_TCK         ?= 0
ECO_TRIM_SPLIT       ?= 0
ECO_POST_HOLD_MARGIN ?= 5
ECO_HOLD_ROUTE_FULL  ?= 1
# In the hold step: the clock slew at SS in ps above which a clock gate takes the ICGx8DC (0: none),
# and a buffer at each input port that meets logic (1); the block takes both (run eco12)
ECO_GATE_SLEW        ?= 70
ECO_INPUT_BUFFERS    ?= 1

ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) \
	ECO_SOURCE_DIR=$(ECO_SOURCE) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) \
	ECO_TRIM_SKEW=$(ECO_TRIM_SKEW) ECO_TRIM_SETUP_MARGIN=$(ECO_TRIM_SETUP_MARGIN) \
	ECO_TRIM_HOLD_MARGIN=$(ECO_TRIM_HOLD_MARGIN) ECO_TCK_SLEW=$(ECO_TCK_SLEW) \
	ECO_SLEW_DRIVERS=$(ECO_SLEW_DRIVERS) ECO_TRIM_TCK=$(ECO_TRIM_TCK) \
	ECO_TRIM_SPLIT=$(ECO_TRIM_SPLIT) ECO_POST_HOLD_MARGIN=$(ECO_POST_HOLD_MARGIN) \
	ECO_HOLD_ROUTE_FULL=$(ECO_HOLD_ROUTE_FULL) ECO_GATE_SLEW=$(ECO_GATE_SLEW) \
	ECO_INPUT_BUFFERS=$(ECO_INPUT_BUFFERS)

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
cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco_trimmed.odb
endef

# hold repair on the trimmed, routed database (the trim's output, kept as 6_0_eco_trimmed.odb so
# that the hold steps can run again) and the route of its nets
define eco-hold-steps
$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_7_eco_hold ECO_STEP=hold
$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_crossing.py RUN_LOG_NAME_STEM=6_0_8_eco_crossing \
	ECO_CROSSING_STAGE=6_0_eco_hold
$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_9_eco_hold_route ECO_STEP=hold_route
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

.PHONY: eco eco-db eco-repair eco-route eco-trim eco-hold eco-finish eco-check

# repairs, route, trim, final report and GDS of the variant, built again only when the routed block
# changes; make eco adds the check of every mode and corner against the figures before the ECO
$(ECO_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb
	$(eco-repair-steps)
	$(eco-route-steps)
	$(eco-trim-steps)
	$(if $(filter-out 0,$(ECO_POST_HOLD_MARGIN)),$(eco-hold-steps))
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

eco-hold:
	$(eco-hold-steps)

eco-finish:
	$(eco-finish-steps)

eco-check:
	$(eco-check-steps)
