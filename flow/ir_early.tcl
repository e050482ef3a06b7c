# Static drop of the supply grid alone, before the outline is frozen

# The load is the layout's early power at the slow corner's 0.63 V (the planned 50 mW for
# release 1.0, the measured 66.3 mW for the compact derivative): each macro at its estimated
# power on its own pins, and the rest spread evenly over the rows through the tap cells.
# The macros' Liberty is left out, since its power would come on top of these figures, and
# the few cells that the floorplan step placed (tie cells) are unplaced in this session.

set supply 0.63
set total_power [expr {[exec python3 $::env(VRU_FLOW)/variant.py $::env(VRU_LAYOUT) early_power_mw] * 1e-3}]
set macro_power {fakeram7_256x256 7e-3 fakeram_256x128 4e-3 fakeram_256x64 2.5e-3}
set limit_pct 2.4

define_corners slow
foreach lib $::env(WC_NLDM_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance (PSM-0021). 10 ohm/um at their 40 nm width
# is 0.4 ohm a square, the figure sign-off uses.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

set power_dir [file join $::env(OBJECTS_DIR) power]
exec $::env(OPENROAD_EXE) -no_init -exit -python $::env(VRU_FLOW)/bumps.py \
  $::env(RESULTS_DIR)/2_floorplan.odb $power_dir $supply >@ stdout 2>@ stderr

set block [ord::get_db_block]
set taps {}
set spread_power $total_power
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    set spread_power [expr {$spread_power - [dict get $macro_power $master]}]
  } elseif {[string match TAPCELL* $master]} {
    lappend taps [$inst getName]
  } else {
    $inst setPlacementStatus NONE
  }
}
foreach tap $taps {
  set_pdnsim_inst_power -inst $tap -power [expr {$spread_power / [llength $taps]}]
}
puts [format "IR early: macros %.1f mW, %.1f mW over %d tap cells" \
  [expr {($total_power - $spread_power) * 1e3}] [expr {$spread_power * 1e3}] [llength $taps]]

set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0 -corner slow
set failed 0
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -corner slow -vsrc [file join $power_dir $net.vsrc] \
    -voltage_file [file join $power_dir $net.voltage.csv]
  set report [utl::teeStringEnd]
  regexp {Worstcase IR drop: *([0-9.e+-]+)} $report -> drop
  set drop_pct [expr {100.0 * $drop / $supply}]
  puts [format "IR early: %s worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" \
    $net [expr {$drop * 1e3}] $drop_pct $supply $limit_pct]
  if {$drop_pct > $limit_pct} {
    set failed 1
  }
}
if {$failed} {
  utl::error FLW 151 "IR early: drop over $limit_pct% of the supply"
}
