# Macro clock pins, port budgets after the tree, then timing repair

# Each macro goes on the input net of the nearest leaf buffer of its clock's ungated tree, so
# its clock arrives one buffer ahead of the registers' around it. That eases the macros'
# 50 ps input hold at the cost of one buffer delay of input setup.
set block [ord::get_db_block]

proc vru_tree_buffers {root} {
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {![string match BUFx* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set leaf 0
        foreach load [$out getITerms] {
          if {[regexp {^(SDF|DFF|DLL|DHL)} [[[$load getInst] getMaster] getName]]} { set leaf 1 }
        }
        lappend buffers [list $inst $net $leaf]
        lappend next $out
      }
    }
    set nets $next
  }
  return $buffers
}

foreach entry $::vru_macro_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set root [$block findNet $root_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach buffer [vru_tree_buffers $root] {
    lassign $buffer cell parent leaf
    if {!$leaf} continue
    lassign [$cell getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $parent
    }
  }
  if {$best eq ""} { set best $root }
  $pin connect $best
  puts "CTS: $name clk on [$best getName], [expr {$best_distance / 1000.0}] um from its leaf buffer"
}

# ctrl_clk is timed against core_clk, but its tree is far smaller. A buffer chain at its
# root brings its mean latency at the slow corner up to the core tree's. The SDC can be
# sourced only once after the tree, so this runs on the placement SDC's clocks.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ctrl_root [[$block findBTerm ctrl_clk] getNet]
set ctrl_load [lindex [$ctrl_root getITerms] 0]
lassign [[$ctrl_load getInst] getLocation] root_x root_y
set dbu [$block getDbUnitsPerMicron]
set chain 0
while {[mean_clock_arrival ctrl_clk slow] < [mean_clock_arrival core_clk slow] - 10 && $chain < 24} {
  insert_buffer -net ctrl_clk -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
    -buffer_name ctrl_clk_delay_$chain -net_name ctrl_clk_delay_net_$chain
  incr chain
  estimate_parasitics -placement
}
puts "CTS: $chain buffers ahead of the ctrl_clk tree, mean latency at the slow corner\
  ctrl_clk [format %.1f [mean_clock_arrival ctrl_clk slow]] ps, core_clk [format %.1f [mean_clock_arrival core_clk slow]] ps"

# port budgets against the built trees
set ::clock_tree_built 1
source $::env(VRU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# The lockups stay DLLx1 from here on. A dont_touch cell would stop the tree builder, so
# this waits until the tree is built.
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
