# Threshold-voltage swaps on the routed ECO database, sourced by the trim step of flow/eco.tcl

# The three flavours of an ASAP7 cell share footprint, pins and wiring, so a swap needs no
# routing. Swaps go only as far as the margins of every scene allow.
set trim_order {SL L R}

proc trim_master {inst step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem flavour]} { return NULL }
  set index [expr {[lsearch $::trim_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::trim_order]} { return NULL }
  return [[ord::get_db] findMaster $stem[lindex $::trim_order $index]]
}

proc trim_worst {} {
  set setup 1e9
  set hold 1e9
  foreach scene [sta::get_scenes] {
    set setup [expr {min($setup, [sta::worst_slack_scene $scene max] * 1e12)}]
    set hold [expr {min($hold, [sta::worst_slack_scene $scene min] * 1e12)}]
  }
  return [list $setup $hold]
}

# earliest and latest register of each leaf driver of a clock, per scene, in ps
# Latches are left out, as in the skew budget (specification, section Clocks), which counts
# edge-triggered registers only: the scan lockup latch on core_clk opens on the other edge and
# alone made the step read 44.9 ps of skew on eco8's database, where the registers spread 24.8 ps.
proc trim_latches {} {
  set latches {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(DHL|DLL)x} [$master getName]]} { lappend latches [$master getName] }
    }
  }
  return $latches
}

proc trim_leaves {clock scenes} {
  set leaves {}
  dict for {pin times} [dict get [::clock_arrival::latencies [trim_latches]] $clock] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set leaf [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    foreach scene $scenes {
      set time [expr {[dict get $times $scene] * 1e12}]
      if {![dict exists $leaves $leaf $scene]} {
        dict set leaves $leaf $scene [list $time $time]
      } else {
        lassign [dict get $leaves $leaf $scene] early late
        dict set leaves $leaf $scene [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
      }
    }
  }
  return $leaves
}

# skew of each scene and the leaves that hold its two ends
proc trim_skew {leaves scenes} {
  set result {}
  foreach scene $scenes {
    set early 1e9
    set late -1e9
    dict for {leaf times} $leaves {
      lassign [dict get $times $scene] first last
      if {$first < $early} { set early $first; set early_leaf $leaf }
      if {$last > $late} { set late $last; set late_leaf $leaf }
    }
    dict set result $scene [list [expr {$late - $early}] $early_leaf $late_leaf]
  }
  return $result
}

proc trim_largest {skews} {
  set largest 0
  dict for {scene figures} $skews { set largest [expr {max($largest, [lindex $figures 0])}] }
  return $largest
}

# clock skew
# Routing moves the clock leaves again after the ECO's balancing, which works on placement
# estimates of its new nets, and ctrl_clk's leaves are not balanced at all. For each clock in
# turn, each round takes the scene with the larger skew, slows by one flavour the leaf drivers
# whose earliest register lies in the lower part of the excess, and speeds up those whose latest
# register lies in the upper part. A round stands only if the larger skew falls and setup and
# hold keep their margins in every scene.
set block [ord::get_db_block]
set trim_scenes {func_slow func_fast}
lassign [trim_worst] setup_start hold_start
set setup_floor [expr {min($setup_start, $::env(ECO_TRIM_SETUP_MARGIN))}]
set hold_floor [expr {min($hold_start, $::env(ECO_TRIM_HOLD_MARGIN))}]
# ECO_TRIM_TCK (the compact derivative) trims tck's leaves too
set trim_clocks {core_clk ctrl_clk}
if {$::env(ECO_TRIM_TCK)} { lappend trim_clocks tck }

# A set of swaps is applied and kept if the larger skew falls and setup and hold keep their
# floors; with ECO_TRIM_SPLIT (the compact derivative), a set that fails is tried again as two
# halves, each kept or undone on its own, where release 1.0's trim stopped at the first failure.
proc trim_try {changes clock round scene split} {
  upvar leaves leaves skews skews skew skew swaps swaps setup_floor setup_floor hold_floor hold_floor
  foreach change $changes {
    lassign $change inst old new
    $inst swapMaster $new
  }
  set new_leaves [trim_leaves $clock $::trim_scenes]
  set new_skews [trim_skew $new_leaves $::trim_scenes]
  lassign [trim_worst] setup hold
  set line "TRIM round $round on $scene: [llength $changes] leaf drivers, skew\
    [format %.1f [trim_largest $new_skews]] ps, setup [format %.2f $setup] ps, hold [format %.2f $hold] ps"
  if {[trim_largest $new_skews] < $skew && $setup >= $setup_floor && $hold >= $hold_floor} {
    puts "$line, kept"
    set leaves $new_leaves
    set skews $new_skews
    set skew [trim_largest $new_skews]
    incr swaps [llength $changes]
    return 1
  }
  puts "$line, undone"
  foreach change $changes {
    lassign $change inst old new
    $inst swapMaster $old
  }
  if {!$split || [llength $changes] < 2} { return 0 }
  set half [expr {[llength $changes] / 2}]
  set kept 0
  foreach part [list [lrange $changes 0 [expr {$half - 1}]] [lrange $changes $half end]] {
    incr kept [trim_try $part $clock $round $scene 0]
  }
  return [expr {$kept > 0}]
}

foreach trim_clock $trim_clocks {
set leaves [trim_leaves $trim_clock $trim_scenes]
set skews [trim_skew $leaves $trim_scenes]
set skew [trim_largest $skews]
puts "TRIM $trim_clock skew [format %.1f $skew] ps before, setup [format %.2f $setup_start] ps,\
  hold [format %.2f $hold_start] ps"
set swaps 0
for {set round 0} {$round < 8 && $skew > $::env(ECO_TRIM_SKEW)} {incr round} {
  set scene [lindex $trim_scenes 0]
  foreach other $trim_scenes {
    if {[lindex [dict get $skews $other] 0] > [lindex [dict get $skews $scene] 0]} { set scene $other }
  }
  set early 1e9
  set late -1e9
  dict for {leaf times} $leaves {
    lassign [dict get $times $scene] first last
    set early [expr {min($early, $first)}]
    set late [expr {max($late, $last)}]
  }
  set excess [expr {($skew - $::env(ECO_TRIM_SKEW)) / 2.0}]
  set changes {}
  dict for {leaf times} $leaves {
    lassign [dict get $times $scene] first last
    set step 0
    if {$first < $early + $excess} { incr step 1 }
    if {$last > $late - $excess} { incr step -1 }
    if {!$step} continue
    set inst [$block findInst $leaf]
    set master [trim_master $inst $step]
    if {$master eq "NULL"} continue
    lappend changes [list $inst [$inst getMaster] $master]
  }
  if {![llength $changes]} break
  if {![trim_try $changes $trim_clock $round $scene $::env(ECO_TRIM_SPLIT)]} break
}
lassign [trim_worst] setup hold
dict for {scene figures} $skews {
  puts "TRIM $trim_clock $scene skew [format %.1f [lindex $figures 0]] ps"
}
puts "TRIM $trim_clock skew [format %.1f $skew] ps after $swaps swaps, setup [format %.2f $setup] ps,\
  hold [format %.2f $hold] ps"
}
