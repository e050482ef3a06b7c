# Hand-off views of release 1.1 from the walker slot database, and their comparison with v1.0's

HANDOFF_WALKER_SLOT_SOURCE ?= $(FLOW_BUILD)/results/asap7/vru/walker_slot
HANDOFF_WALKER_SLOT_OUT    ?= $(HANDOFF_ROOT)/build/handoff_walker_slot
# v1.0's views, as make handoff builds them from the released database
HANDOFF_RELEASED_SOURCE    ?= $(FLOW_BUILD)/results/asap7/vru/eco
HANDOFF_RELEASED_OUT       ?= $(HANDOFF_ROOT)/build/handoff

handoff_compare = $(HANDOFF_WALKER_SLOT_OUT)/compare
handoff_build   = $(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/flow/handoff.mk handoff HANDOFF_JOBS=$(HANDOFF_JOBS)

.PHONY: handoff-walker-slot handoff-walker-slot-compare

# Both sets of views are made with their own checks, then compared. Every step runs, and the target
# fails if any of them failed.
handoff-walker-slot:
	@status=0; \
	$(handoff_build) HANDOFF_SOURCE=$(HANDOFF_RELEASED_SOURCE) HANDOFF_OUT=$(HANDOFF_RELEASED_OUT) || status=1; \
	$(handoff_build) HANDOFF_SOURCE=$(HANDOFF_WALKER_SLOT_SOURCE) HANDOFF_OUT=$(HANDOFF_WALKER_SLOT_OUT) \
	  HANDOFF_KEEP_OBSTRUCTIONS=$(HANDOFF_RELEASED_OUT)/lef/vru.lef || status=1; \
	$(MAKE) --no-print-directory handoff-walker-slot-compare || status=1; \
	exit $$status

# abstract, timing models and scan chains against v1.0's; the listings stay in compare/
handoff-walker-slot-compare:
	@mkdir -p $(handoff_compare); \
	status=0; \
	timeout $(HANDOFF_TIMEOUT) python3 $(handoff_scripts)/compare_lef.py \
	  $(HANDOFF_RELEASED_OUT)/lef/vru.lef $(HANDOFF_WALKER_SLOT_OUT)/lef/vru.lef $(handoff_compare)/lef.txt \
	  > $(handoff_compare)/lef.log 2>&1 || status=1; \
	timeout $(HANDOFF_TIMEOUT) python3 $(handoff_scripts)/compare_models.py \
	  $(HANDOFF_RELEASED_OUT)/lib $(HANDOFF_WALKER_SLOT_OUT)/lib $(HANDOFF_ROOT)/sdc/vru_ports.sdc $(handoff_compare) \
	  $(handoff_cases) > $(handoff_compare)/models.log 2>&1 || status=1; \
	timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit -python $(handoff_scripts)/compare_scan.py \
	  $(HANDOFF_RELEASED_SOURCE)/6_final.odb $(HANDOFF_RELEASED_OUT)/scan \
	  $(HANDOFF_WALKER_SLOT_SOURCE)/6_final.odb $(HANDOFF_WALKER_SLOT_OUT)/scan $(handoff_compare)/scan.txt \
	  > $(handoff_compare)/scan.log 2>&1 || status=1; \
	cp $(HANDOFF_WALKER_SLOT_OUT)/lef/keep.log $(handoff_compare)/keep.log 2>/dev/null \
	  || echo "COMPARE FAIL lef obstructions kept: no $(HANDOFF_WALKER_SLOT_OUT)/lef/keep.log" > $(handoff_compare)/keep.log; \
	for log in keep lef models scan; do \
	  grep -E '^COMPARE (PASS|FAIL|LIST)' $(handoff_compare)/$$log.log \
	    || { echo "handoff-walker-slot: the $$log comparison wrote no verdict"; tail -3 $(handoff_compare)/$$log.log; status=1; }; \
	done; \
	echo "handoff-walker-slot: $(HANDOFF_WALKER_SLOT_OUT) against $(HANDOFF_RELEASED_OUT), listings in $(handoff_compare)"; \
	exit $$status
