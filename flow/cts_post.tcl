# Clock gates and macros onto the tree, leaf balancing, port budgets, then timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# The input net of the leaf buffer of the root's ungated tree nearest to a pin
proc vru_leaf_parent {root pin} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best $root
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
  return [list $best $best_distance]
}

# clock gates
# Each clock gate copy goes on the input net of the nearest leaf buffer, so that it stands in
# for a leaf buffer of its registers.
foreach entry $::vru_gate_clocks {
  lassign $entry name root_name
  set pin [[$block findInst $name] findITerm CLK]
  lassign [vru_leaf_parent [$block findNet $root_name] $pin] net distance
  $pin connect $net
}
puts "CTS: [llength $::vru_gate_clocks] clock gates on leaf buffer inputs"

# macros
# Each macro goes on the input net of the nearest leaf buffer of its clock's ungated tree, so
# its clock arrives one buffer ahead of the registers' around it. That eases the macros'
# 50 ps input hold at the cost of one buffer delay of input setup.
foreach entry $::vru_macro_clocks {
  lassign $entry name root_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [vru_leaf_parent [$block findNet $root_name] $pin] net distance
  $pin connect $net
  puts "CTS: $name clk on [$net getName], [format %.2f [expr {$distance / double($dbu)}]] um from its leaf buffer"
}

# Leaf balancing
# The upper levels of the core_clk tree come out unequal, about 60 ps between leaf inputs at
# the slow corner. Each leaf driver (a leaf buffer or a clock gate) whose registers arrive
# early gets BUFx2 delay cells at its input, one a round, until its registers' mean is within
# 7 ps of the 98th percentile of the leaves. Later leaves are left as they are. A macro is a
# leaf of its own, whose target is 45 ps ahead of the registers', and gets BUFx4 cells at its
# clock pin, because that pin loads a BUFx2 too much.
set macro_ahead 45
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

proc vru_leaf_means {} {
  set times {}
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies core_clk]} {
    return {}
  }
  dict for {pin corners} [dict get $latencies core_clk] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict lappend times $pin [expr {[dict get $corners slow] * 1e12}]
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match BUFx* $ref]} {
      set input [get_pins -of_objects $cell -filter "direction==input"]
    } elseif {[string match ICG* $ref]} {
      set input [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    } else {
      continue
    }
    dict lappend times $input [expr {[dict get $corners slow] * 1e12}]
  }
  return [dict map {input values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

estimate_parasitics -placement
set means [vru_leaf_means]
set gate_means [dict values [dict filter $means script {input mean} {string match ICG* [get_property [get_cells -of_objects $input] ref_name]}]]
set sorted [lsort -real $gate_means]
puts "CTS: [llength $sorted] clock gate leaves, mean latency [format %.1f [lindex $sorted 0]] to\
  [format %.1f [lindex $sorted end]] ps, median [format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]] ps"
set sorted [lsort -real [dict values $means]]
puts "CTS: all leaves and macros, median [format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]] ps"
set target [lindex $sorted [expr {int([llength $sorted] * 0.98)}]]
puts "CTS: [llength $sorted] core_clk leaves, mean latency [format %.1f [lindex $sorted 0]] to\
  [format %.1f [lindex $sorted end]] ps, target [format %.1f $target] ps"
set balance_count 0
for {set round 0} {$round < 8} {incr round} {
  set inserted 0
  dict for {input mean} $means {
    set cell BUFx2_ASAP7_75t_L
    set goal $target
    if {[string match fakeram* [get_property [get_cells -of_objects $input] ref_name]]} {
      set cell BUFx4_ASAP7_75t_L
      set goal [expr {$target - $macro_ahead}]
    }
    if {$goal - $mean < 7} continue
    lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
    insert_buffer -load_pins [list $input] -buffer_cell $cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clk_balance_$balance_count -net_name clk_balance_net_$balance_count
    incr balance_count
    incr inserted
  }
  if {!$inserted} break
  estimate_parasitics -placement
  set means [vru_leaf_means]
}
set leaf_means [dict filter $means script {input mean} {expr {![string match fakeram* [get_property [get_cells -of_objects $input] ref_name]]}}]
set sorted [lsort -real [dict values $leaf_means]]
puts "CTS: $balance_count delay cells at leaf inputs, leaf mean latency now [format %.1f [lindex $sorted 0]] to\
  [format %.1f [lindex $sorted end]] ps"
set sorted [lsort -real [dict values [dict filter $means script {input mean} {string match fakeram* [get_property [get_cells -of_objects $input] ref_name]}]]]
puts "CTS: macro clock latency [format %.1f [lindex $sorted 0]] to [format %.1f [lindex $sorted end]] ps"

# ctrl_clk is timed against core_clk, but its tree is far smaller. A buffer chain at its
# root brings its mean latency at the slow corner up to the core tree's. The SDC can be
# sourced only once after the tree, so this runs on the placement SDC's clocks.
estimate_parasitics -placement
set ctrl_root [[$block findBTerm ctrl_clk] getNet]
set ctrl_load [lindex [$ctrl_root getITerms] 0]
lassign [[$ctrl_load getInst] getLocation] root_x root_y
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

# With hold cells for the layout (VRU_HOLD_CELLS, flow/variants.toml), setup is repaired first
# without them, then hold with them; release 1.0 repairs both in one call.
if {$::env(VRU_HOLD_CELLS) eq ""} {
  repair_timing_helper
} else {
  repair_timing_helper -setup
  unset_dont_use [get_lib_cells $::env(VRU_HOLD_CELLS)]
  repair_timing_helper -hold
  set_dont_use [get_lib_cells $::env(VRU_HOLD_CELLS)]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
