# vru port budgets, drivers, margins and crossings, common to every mode (ps, fF)
# Sourced after the mode's clocks and case analysis.

source /opt/signoff/sdc.tcl

# margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram macros have one typical view, used at both corners, so they carry 10%: on their
# clock-to-output (-cell_delay) and on their setup and hold checks (-cell_check), 50 ps each in the
# Liberty and 55 ps with the derate. A check's margin takes the late factor in a setup check and
# the early factor in a hold check, so both factors of -cell_check are 1.10.
set fakerams [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $fakerams
set_timing_derate -cell_delay -late 1.10 $fakerams
set_timing_derate -cell_check -early 1.10 $fakerams
set_timing_derate -cell_check -late 1.10 $fakerams

# drivers and loads
# Inputs see a BUFx4 of the flops' flavour (LVT), outputs 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]
set tck_outside [at_mean_arrival tck]

# parser, west
set frag_inputs [get_ports {frag_valid frag_data[*]}]
set_input_delay {*}$core_outside -max 333 $frag_inputs
set_input_delay {*}$core_outside -min 0 $frag_inputs
set_output_delay {*}$core_outside -max 333 [get_ports frag_ready]
set_output_delay {*}$core_outside -min 0 [get_ports frag_ready]

# ACL engine, north
set acl_inputs [get_ports {acl_req_ready acl_vd_valid acl_vd_data[*]}]
set acl_outputs [get_ports {acl_req_valid acl_req_data[*] acl_vd_ready}]
set_input_delay {*}$core_outside -max 417 $acl_inputs
set_input_delay {*}$core_outside -min 0 $acl_inputs
set_output_delay {*}$core_outside -max 417 $acl_outputs
set_output_delay {*}$core_outside -min 0 $acl_outputs

# egress queues and buffer manager, east
set east_inputs [get_ports {egr_ready free_ready}]
set east_outputs [get_ports {egr_valid egr_data[*] free_valid free_handle[*]}]
set_input_delay {*}$core_outside -max 375 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 375 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# AXI4-Lite, south
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$ctrl_outside -max 833 $axi_inputs
set_input_delay {*}$ctrl_outside -min 0 $axi_inputs
set_output_delay {*}$ctrl_outside -max 833 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0 $axi_outputs

# TAP, south, 45% of the TCK period
set_input_delay {*}$tck_outside -max 9000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 9000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# scan and test controls, south
# The budget is 40% of the core period, which is the 10 ns shift clock in shift mode.
set scan_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# In test mode the reset ports drive the registers directly and are timed as inputs of their
# clocks. In functional and BIST modes they are asynchronous, and the mode's own file bounds
# their path by a maximum delay, so their input delay is taken at the port and not at the tree.
if {$::vru_reset_async} {
  set_input_delay 0 -clock core_clk [get_ports core_rst_n]
  set_input_delay 0 -clock ctrl_clk [get_ports ctrl_rst_n]
} else {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
  set_input_delay {*}$ctrl_outside -max $scan_budget [get_ports ctrl_rst_n]
  set_input_delay {*}$ctrl_outside -min 0 [get_ports ctrl_rst_n]
}

# trst_n clears the TAP asynchronously, as IEEE 1149.1 asks, so it is bounded to half a TCK period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# The TAP leaves reset only with tms high, so trst_n has no removal check.
set_false_path -hold -from [get_ports trst_n]

# crossings between tck and core_clk
# The BIST start level passes a two-flop synchronizer, and the mask is held stable while the
# synchronized start rises, so both are bounded to one core period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# The done and running flags pass two-flop synchronizers, and the fail bits are shown only
# after the synchronized done has stayed high past their sample, so all are bounded to one
# core period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# A synchronizer's first stage takes its input at any time, so the crossings have no hold check.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# Same for the flags back to the TAP.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
