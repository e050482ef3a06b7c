# Gate netlist of the walker slot's pace logic, for yosys -c

yosys -import
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(WALKER_SLOT_PACE_OUT)

read_slang $::env(VRU_ROOT)/eco/walker_slot/walker_slot_pace.sv
hierarchy -top walker_slot_pace
synth -top walker_slot_pace -flatten

# flops keep the names of their registers
splitnets
yosys rename -wire {t:$_*DFF*}

# LVT flops, as synthesis maps them, and LVT and RVT gates under the speed script with a target
# below the period, since the pace compare lands on flops that the walker's QN nets already load.
# No SLVT gate is used, so that the SLVT share does not grow.
dfflibmap -liberty $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use DFFHQx4*
abc -D 500 -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  -liberty $libs/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  -liberty $libs/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  -liberty $libs/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  -liberty $libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  -liberty $libs/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  -liberty $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  -liberty $libs/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  -liberty $libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt_clean -purge
tee -o $out.stat stat
write_verilog -noattr $out.v
write_json $out.json
