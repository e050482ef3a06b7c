# Hand-off views of vru for the DPU top, built from a routed database of the flow

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_SOURCE  ?= $(if $(SIGNOFF_RESULTS),$(SIGNOFF_RESULTS),$(HANDOFF_ROOT)/build/flow/results/asap7/vru/base)
HANDOFF_OUT     ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_JOBS    ?= 4
# seconds for each tool session
HANDOFF_TIMEOUT ?= 1800
HANDOFF_MODES   := func shift capture bist
HANDOFF_CORNERS := slow fast

handoff_odb     = $(HANDOFF_SOURCE)/6_final.odb
handoff_scripts = $(HANDOFF_ROOT)/scripts
handoff_env     = VRU_ODB=$(handoff_odb) VRU_SDC_DIR=$(HANDOFF_ROOT)/sdc
handoff_cases   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

HANDOFF_VIEWS = \
	$(HANDOFF_OUT)/gds/vru.gds \
	$(HANDOFF_OUT)/netlist/vru.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/spef/vru_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/vru_$(mode).sdc) \
	$(HANDOFF_OUT)/lef/vru.lef \
	$(foreach case,$(handoff_cases),$(HANDOFF_OUT)/lib/vru_$(case).lib) \
	$(HANDOFF_OUT)/scan/chains.txt

HANDOFF_CHECKS = \
	$(HANDOFF_OUT)/lef/check.pass \
	$(foreach case,$(handoff_cases),$(HANDOFF_OUT)/model_check/$(case).pass)

.PHONY: handoff handoff-views

# Every view and check is made, and the target fails if any of them failed. The extraction
# takes all the threads, then the single-threaded sessions share them.
handoff_make = $(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/flow/handoff.mk \
	HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_JOBS=$(HANDOFF_JOBS)

handoff:
	@status=0; \
	$(handoff_make) $(HANDOFF_OUT)/spef/vru_fast.spef && \
	$(handoff_make) -k -j$(HANDOFF_JOBS) handoff-views || status=1; \
	echo "handoff: $(HANDOFF_OUT) from $(HANDOFF_SOURCE)"; \
	grep -h -E '^(LEF|MODEL) (PASS|FAIL)|^SCAN FAIL' $(HANDOFF_OUT)/lef/check.log \
	  $(foreach case,$(handoff_cases),$(HANDOFF_OUT)/model_check/$(case).log) \
	  $(HANDOFF_OUT)/scan/description.log 2>/dev/null | grep FAIL; \
	for check in $(HANDOFF_CHECKS); do \
	  [ -f $$check ] || { echo "handoff: no pass for $$check"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "handoff: every view written, every check passed"; \
	exit $$status

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)

# layout and netlist
$(HANDOFF_OUT)/gds/vru.gds: $(HANDOFF_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/netlist/vru.v: $(HANDOFF_SOURCE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# parasitics
# The kit's OpenRCX rules have one corner, so the fast file is a copy of the slow extraction.
$(HANDOFF_OUT)/spef/vru_slow.spef: $(handoff_odb) $(handoff_scripts)/handoff_spef.tcl
	mkdir -p $(@D)
	$(handoff_env) VRU_SPEF=$@ timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit -threads $(HANDOFF_JOBS) \
	  $(handoff_scripts)/handoff_spef.tcl > $(@D)/extract.log 2>&1 || { tail -5 $(@D)/extract.log; exit 1; }

$(HANDOFF_OUT)/spef/vru_fast.spef: $(HANDOFF_OUT)/spef/vru_slow.spef
	cp $< $@

# constraints of each mode
$(HANDOFF_OUT)/sdc/vru_%.sdc: $(handoff_odb) $(HANDOFF_ROOT)/sdc/vru_%.sdc $(HANDOFF_ROOT)/sdc/vru_ports.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/spef/vru_$(corner).spef) $(handoff_scripts)/handoff_sdc.tcl
	mkdir -p $(@D)
	$(handoff_env) VRU_MODE=$* VRU_OUT=$@ VRU_SPEF_SLOW=$(HANDOFF_OUT)/spef/vru_slow.spef \
	  VRU_SPEF_FAST=$(HANDOFF_OUT)/spef/vru_fast.spef timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit -threads 1 \
	  $(handoff_scripts)/handoff_sdc.tcl > $(@D)/vru_$*.log 2>&1 || { tail -5 $(@D)/vru_$*.log; exit 1; }

# abstract and its check
# With HANDOFF_KEEP_OBSTRUCTIONS naming an earlier release's abstract, the database's own abstract
# (vru.lef.own) must have every obstruction inside that one's, and vru.lef keeps that one's
# obstructions (scripts/lef_keep_obstructions.py, its verdict in keep.log).
HANDOFF_KEEP_OBSTRUCTIONS ?=

$(HANDOFF_OUT)/lef/vru.lef: $(handoff_odb) $(handoff_scripts)/handoff_lef.tcl $(HANDOFF_KEEP_OBSTRUCTIONS)
	mkdir -p $(@D)
	rm -f $@ $@.own $(@D)/keep.log
	$(handoff_env) VRU_LEF=$(if $(HANDOFF_KEEP_OBSTRUCTIONS),$@.own,$@) timeout $(HANDOFF_TIMEOUT) \
	  openroad -no_init -exit -threads 1 \
	  $(handoff_scripts)/handoff_lef.tcl > $(@D)/vru.log 2>&1 || { tail -5 $(@D)/vru.log; exit 1; }
	$(if $(HANDOFF_KEEP_OBSTRUCTIONS),python3 $(handoff_scripts)/lef_keep_obstructions.py \
	  $(HANDOFF_KEEP_OBSTRUCTIONS) $@.own $@ > $(@D)/keep.log 2>&1; \
	  status=$$?; grep -E '^COMPARE' $(@D)/keep.log || tail -3 $(@D)/keep.log; exit $$status)

$(HANDOFF_OUT)/lef/check.pass: $(HANDOFF_OUT)/lef/vru.lef $(handoff_scripts)/check_lef.py
	rm -f $@
	timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit -python $(handoff_scripts)/check_lef.py $(handoff_odb) $< \
	  > $(@D)/check.log 2>&1; \
	status=$$?; grep -E '^LEF' $(@D)/check.log; [ $$status -eq 0 ] && touch $@

# timing models
# The models are written from the port constraints without the input driving cell, with budgets
# counted from the clock edge at the port. Each model has a session of its own, with one corner.
handoff_model_sdc = $(HANDOFF_OUT)/model/vru_ports_model.sdc
handoff_mode_sdcs = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ROOT)/sdc/vru_$(mode).sdc)

$(handoff_model_sdc): $(HANDOFF_ROOT)/sdc/vru_ports.sdc
	mkdir -p $(@D)
	[ $$(grep -c '^set_driving_cell' $<) -ge 1 ] || { echo "handoff: no set_driving_cell in $<"; exit 1; }
	[ $$(grep -c 'at_mean_arrival' $<) -ge 1 ] || { echo "handoff: no at_mean_arrival in $<"; exit 1; }
	sed -e '/^set_driving_cell/d' -e 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' $< > $@
	! grep -q 'at_mean_arrival\|set_driving_cell' $@ \
	  || { echo "handoff: $@ still names the driving cell or the mean arrival"; exit 1; }

handoff_model_env = $(handoff_env) VRU_MODE=$(word 1,$(subst _, ,$*)) VRU_CORNER=$(word 2,$(subst _, ,$*)) \
	VRU_SPEF=$(HANDOFF_OUT)/spef/vru_$(word 2,$(subst _, ,$*)).spef VRU_MODEL_SDC=$(handoff_model_sdc)

$(HANDOFF_OUT)/lib/vru_%.lib: $(handoff_odb) $(HANDOFF_OUT)/spef/vru_slow.spef $(HANDOFF_OUT)/spef/vru_fast.spef \
		$(handoff_model_sdc) $(handoff_mode_sdcs) $(handoff_scripts)/handoff_model.tcl \
		$(handoff_scripts)/handoff_model.py $(handoff_scripts)/handoff_load.tcl
	mkdir -p $(@D)
	$(handoff_model_env) VRU_MODEL=$@ timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit -threads 1 \
	  $(handoff_scripts)/handoff_model.tcl > $(@D)/vru_$*.log 2>&1 || { tail -5 $(@D)/vru_$*.log; exit 1; }
	python3 $(handoff_scripts)/handoff_model.py $@.raw $@.anchors $@ $(@D)/vru_$*_early.lib \
	  >> $(@D)/vru_$*.log 2>&1 \
	  || { tail -5 $(@D)/vru_$*.log; rm -f $@; exit 1; }

# model against the routed block, port by port
$(HANDOFF_OUT)/model_check/%.flat: $(handoff_odb) $(HANDOFF_OUT)/spef/vru_slow.spef $(HANDOFF_OUT)/spef/vru_fast.spef \
		$(handoff_model_sdc) $(handoff_mode_sdcs) $(handoff_scripts)/check_timing_model.tcl \
		$(handoff_scripts)/handoff_load.tcl
	mkdir -p $(@D)
	$(handoff_model_env) VRU_CHECK_ROLE=flat VRU_CHECK_DIR=$(@D) \
	  timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit -threads 1 $(handoff_scripts)/check_timing_model.tcl \
	  > $(@D)/$*.flat.log 2>&1 || { tail -5 $(@D)/$*.flat.log; exit 1; }

$(HANDOFF_OUT)/model_check/%.pass: $(HANDOFF_OUT)/lib/vru_%.lib $(HANDOFF_OUT)/model_check/%.flat
	rm -f $@
	$(handoff_model_env) VRU_CHECK_ROLE=model VRU_CHECK_DIR=$(@D) VRU_MODEL=$< \
	  timeout $(HANDOFF_TIMEOUT) sta -no_init -exit -threads 1 $(handoff_scripts)/check_timing_model.tcl \
	  > $(@D)/$*.log 2>&1; \
	status=$$?; grep -E '^MODEL (PASS|FAIL)' $(@D)/$*.log || tail -3 $(@D)/$*.log; [ $$status -eq 0 ] && touch $@

# scan chains for the test team
$(HANDOFF_OUT)/scan/chains.txt: $(handoff_odb) $(handoff_scripts)/scan_description.py $(handoff_scripts)/scan_chains.py
	mkdir -p $(@D)
	timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit -python $(handoff_scripts)/scan_description.py \
	  $(handoff_odb) $(@D) > $(@D)/description.log 2>&1 || { grep -E '^SCAN' $(@D)/description.log | head; rm -f $@; exit 1; }

# The flat port tables stay beside the comparisons.
.SECONDARY: $(foreach case,$(handoff_cases),$(HANDOFF_OUT)/model_check/$(case).flat)
