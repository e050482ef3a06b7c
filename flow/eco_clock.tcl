# Clock gates and core_clk leaves on the extracted parasitics, sourced by the repair step of flow/eco.tcl

# clock gates
# An ICGx3 driving up to 32 flops gave 71 ps of clock slew at TT in run signoff2, against 60 ps,
# so every gate takes the ICGx5.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx3_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "ECO: $gates clock gates to ICGx5_ASAP7_75t_L"

# tck registers behind an inverter
# The TAP's falling-edge register (u_tap.tdo) is clocked through synthesis's inverter on a tck
# leaf net, and arrived 24.5 ps after the earliest of the tree's other 82 registers at SS
# (150.2 against 125.7 ps, make targets on route5). Each such inverter takes its input from the
# net ahead of its leaf driver instead, one buffer level earlier.
set moved_inverters 0
foreach net [$block getNets] {
  if {![string match clknet_*leaf_tck [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_input {}
  foreach term [[$driver getInst] getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend driver_input [$term getNet] }
  }
  if {[llength $driver_input] != 1} continue
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![string match INV* [[$inst getMaster] getName]] || ![$term isInputSignal]} continue
    set clocks_register 0
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match *DFF* [[[$load getInst] getMaster] getName]]} {
          set clocks_register 1
        }
      }
    }
    if {!$clocks_register} continue
    $term disconnect
    $term connect [lindex $driver_input 0]
    puts "ECO: [$inst getName] now on [[lindex $driver_input 0] getName], ahead of [[$driver getInst] getName]"
    incr moved_inverters
  }
}
puts "ECO: $moved_inverters tck clock inverters moved one level up"

# tck register nets split where their clock slew is high
# The derivative's TAP registers lie between the south-west corner and the key channel, and its
# tck tree of 2 to 3 levels gave 87.0 ps of clock slew at TT on 29 register clock pins against
# 60 ps (run csign1). The ECO has no TT view, so the slew is judged at SS, where it is larger.
# If any net that drives tck register clock pins exceeds ECO_TCK_SLEW ps at SS, every such net
# gives its registers to BUFx4 cells of the tree's flavour, one for each group of at most 8
# neighbours, each at its group's centre, so that every tck register gets the same one level
# more and the tree's balance stays as it was. The trim step evens out the rest (ECO_TRIM_TCK).
# Delay cells ahead of the early nets' registers were tried on the global-route database and
# left out: each moved its registers by 34 to 51 ps at SS where they lacked 5 to 18 ps.
proc eco_split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [eco_split_sinks [lrange $sorted $half end] $size]]
}

# the register clock pins of a clock, by the name of the net that drives them
proc eco_clock_nets {clock} {
  set nets {}
  dict for {pin scenes} [dict get [::clock_arrival::latencies] $clock] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $nets
}

proc eco_pin_slew {pin} {
  return [expr {[get_property $pin slew_max] * [sta::unit_scale time] * 1e12}]
}

# Off (0) for release 1.0's ECO; the compact derivative sets it (flow/compact.mk).
if {$::env(ECO_TCK_SLEW) > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set tck_split 0
  set tck_buffers 0
  set tck_nets [eco_clock_nets tck]
  set worst_all 0
  foreach {net_name pins} $tck_nets {
    foreach pin $pins { set worst_all [expr {max($worst_all, [eco_pin_slew $pin])}] }
  }
  puts "ECO: tck register clock slew up to [format %.1f $worst_all] ps at SS"
  if {$worst_all <= $::env(ECO_TCK_SLEW)} { set tck_nets {} }
  foreach {net_name pins} $tck_nets {
    set worst 0
    foreach pin $pins { set worst [expr {max($worst, [eco_pin_slew $pin])}] }
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
    set flavour L
    if {[llength $driver] == 1} {
      regexp {_ASAP7_75t_([A-Z]+)$} [get_property [get_cells -of_objects $driver] ref_name] -> flavour
    }
    set sinks {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list $pin $x $y]
    }
    set groups [eco_split_sinks $sinks 8]
    foreach group $groups {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
      insert_buffer -load_pins [lmap sink $group {lindex $sink 0}] -buffer_cell BUFx4_ASAP7_75t_$flavour \
        -location [list $x $y] -buffer_name eco_tck_split_$tck_buffers -net_name eco_tck_split_net_$tck_buffers
      incr tck_buffers
    }
    puts "ECO: tck net $net_name, [llength $pins] registers at up to [format %.1f $worst] ps at SS,\
      split into [llength $groups] groups"
    incr tck_split
  }
  puts "ECO: $tck_split tck nets split with $tck_buffers buffers, slew limit $::env(ECO_TCK_SLEW) ps at SS"
}

# leaf balancing
# Routing left the means of the core_clk leaves between 325 and 359 ps at SS (run signoff2). As
# after the tree, each leaf driver whose registers' mean is more than 7 ps ahead of the 98th
# percentile gets BUFx2 delay cells at its input, one a round, now timed on the extracted
# parasitics of the functional mode at SS. Macros are left as they are. ctrl_clk's leaves are
# balanced the same way, since its tree spread 31.3 ps at SS on the database of run eco8, against
# the 25 ps budget, with no balancing after routing.
proc eco_leaf_means {clock} {
  set times {}
  set latencies [::clock_arrival::latencies]
  dict for {pin scenes} [dict get $latencies $clock] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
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
    dict lappend times $input [expr {[dict get $scenes func_slow] * 1e12}]
  }
  return [dict map {input values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

set dbu [$block getDbUnitsPerMicron]
set balance_count 0
foreach clock {core_clk ctrl_clk} {
  set means [eco_leaf_means $clock]
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {int([llength $sorted] * 0.98)}]]
  puts "ECO: [llength $sorted] $clock leaves, mean latency [format %.1f [lindex $sorted 0]] to\
    [format %.1f [lindex $sorted end]] ps, target [format %.1f $target] ps"
  set first_cell $balance_count
  for {set round 0} {$round < 6} {incr round} {
    set inserted 0
    dict for {input mean} $means {
      if {$target - $mean < 7} continue
      lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
      insert_buffer -load_pins [list $input] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_balance_$balance_count -net_name eco_balance_net_$balance_count
      incr balance_count
      incr inserted
    }
    if {!$inserted} break
    set means [eco_leaf_means $clock]
  }
  set sorted [lsort -real [dict values $means]]
  puts "ECO: [expr {$balance_count - $first_cell}] delay cells at $clock leaf inputs, leaf mean latency now\
    [format %.1f [lindex $sorted 0]] to [format %.1f [lindex $sorted end]] ps"
}
