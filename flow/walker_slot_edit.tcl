# Walker slot ECO: the pace logic, its flops and the scheduler hold go into the released database

package require json

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# With WALKER_SLOT_NETLIST_ONLY set, the same edit is made to the released synthesis netlist,
# with plain flops, and the result is only written as Verilog
set netlist_only [expr {[info exists ::env(WALKER_SLOT_NETLIST_ONLY)] && $::env(WALKER_SLOT_NETLIST_ONLY)}]

read_db $::env(WALKER_SLOT_SOURCE)
set block [ord::get_db_block]
set tech_db [ord::get_db]
set report [open $reports/walker_slot_edit.rpt w]
puts $report "# walker slot edit of [file normalize $::env(WALKER_SLOT_SOURCE)]"

proc note {line} {
  puts $line
  puts $::report $line
}

# Names in the database carry escaped brackets, as the flow's netlist writes them
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc released_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "walker slot edit: the released database has no instance $name"
  }
  return $inst
}

proc released_output {name} {
  return [[[released_inst $name] findITerm QN] getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# pace netlist from yosys
set channel [open $::env(WALKER_SLOT_PACE).json]
set pace [dict get [json::json2dict [read $channel]] modules walker_slot_pace]
close $channel

# Released nets behind the module's inputs. Every register keeps its released name, so each input
# is the QN net of one named flop.
set inputs {}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set inputs walk_addr_n $bit [released_output "u_walker.walk_addr\[$bit\]\$_SDFF_PN0_"]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set inputs used_n $bit [released_output "u_walker.used\[$bit\]\$_SDFF_PN0_"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set inputs read_pending_n $bit [released_output "u_walker.read_pending\[$bit\]\$_SDFF_PN0_"]
  dict set inputs post_n $bit [released_output "u_walker.post\[$bit\]\$_SDFF_PN0_"]
}
dict set inputs open_n 0 [released_output {u_sched.open$_SDFFE_PN0P_}]
dict set inputs close_inputs_n 0 [released_output {u_mbist.close_inputs$_SDFFE_PN0P_}]

# Nets that carry the same value as a net, through the repair buffers
proc buffered {net} {
  set nets [list $net]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach term [$current getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# The scheduler's grant term !phase | bist_started | !loaded is one OR gate. It is found from
# the loaded flop's QN (secret_load) and an inverter of the bist_started flop's QN.
set bist_n [buffered [released_output {bist_started$_SDFFE_PN0P_}]]
set hold_pins {}
foreach loaded_n [buffered [released_output {u_sched.loaded$_DFF_P_}]] {
  foreach sink [$loaded_n getITerms] {
    if {![$sink isInputSignal]} continue
    set gate [$sink getInst]
    foreach term [$gate getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set source [driver [$term getNet]]
      if {$source eq "" || ![string match INV* [[$source getMaster] getName]]} continue
      if {[[$source findITerm A] getNet] in $bist_n} {
        lappend hold_pins $term
      }
    }
  }
}
if {[llength $hold_pins] != 1} {
  error "walker slot edit: expected one grant gate input fed by bist_started, found [llength $hold_pins]"
}
set hold_pin [lindex $hold_pins 0]
set hold_gate [$hold_pin getInst]
dict set inputs bist_started 0 [$hold_pin getNet]
note "grant hold: [$hold_gate getName] ([[$hold_gate getMaster] getName]) pin [[$hold_pin getMTerm] getName],\
  bist_started from [[driver [$hold_pin getNet]] getName]"

# The synchronous reset and the scan enable come from the nets of their buffer trees nearest to
# the walker
proc nearest_net {nets point} {
  set choice [lindex $nets 0]
  set best 1e18
  foreach net $nets {
    set source [driver $net]
    if {$source eq ""} continue
    lassign [center $source] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best} {
      set best $distance
      set choice $net
    }
  }
  return $choice
}

proc tree_root {net} {
  while {[set source [driver $net]] ne "" && [string match BUF* [[$source getMaster] getName]]} {
    set net [[$source findITerm A] getNet]
  }
  return $net
}

set walker_anchor [center [released_inst "u_walker.used\[0\]\$_SDFF_PN0_"]]
set reset_nets [buffered [tree_root [[[released_inst {u_sched.loaded$_DFF_P_}] findITerm D] getNet]]]
set reset_net [nearest_net $reset_nets $walker_anchor]
note "reset: net [$reset_net getName] of [llength $reset_nets] in the core reset tree"
if {!$netlist_only} {
  set scan_nets [buffered [[$block findBTerm scan_en] getNet]]
  set scan_enable [nearest_net $scan_nets $walker_anchor]
  note "scan enable: net [$scan_enable getName] of [llength $scan_nets] in the scan_en tree"
}
dict set inputs rst_n 0 $reset_net

# bit numbers of yosys to nets
set bit_nets {}
dict for {port info} [dict get $pace ports] {
  if {$port eq "clk" || $port eq "hold"} continue
  set index 0
  foreach bit [dict get $info bits] {
    if {[dict exists $inputs $port $index]} {
      dict set bit_nets $bit [dict get $inputs $port $index]
    }
    incr index
  }
}
set clock_bit [lindex [dict get $pace ports clk bits] 0]
set hold_bit [lindex [dict get $pace ports hold bits] 0]
set hold_net [odb::dbNet_create $block walker_slot_hold]
dict set bit_nets $hold_bit $hold_net
$hold_pin disconnect
$hold_pin connect $hold_net

# cells
# Flip-flops become scan flops as in the flow's swap, named as the patched age_walker's registers
set new_insts {}
set new_flops {}
dict for {name cell} [dict get $pace cells] {
  set type [dict get $cell type]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $type -> size flavour]} {
    set master [$tech_db findMaster [expr {$netlist_only ? $type : "SDFHx${size}_ASAP7_75t_${flavour}"}]]
    set inst_name [escaped "u_walker.$name"]
  } else {
    set master [$tech_db findMaster $type]
    set inst_name "walker_slot_[string trim $name _]"
  }
  if {$master eq "NULL"} {
    error "walker slot edit: no master for $type"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {$bit eq $clock_bit} continue
    if {![dict exists $bit_nets $bit]} {
      dict set bit_nets $bit [odb::dbNet_create $block "walker_slot_net_$bit"]
    }
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
  if {[string match SDFH* [$master getName]]} {
    [$inst findITerm SE] connect $scan_enable
    lappend new_flops $inst
  }
}
note "cells added: [llength $new_insts], of them [llength $new_flops] scan flops"

# scan enable buffer
# With WALKER_SLOT_SE_BUFFER=1 the new flops take their scan enable from a buffer of their own
# on the nearest scan_en net. Without it they share that net's released driver, a BUFx3 whose
# load grows from 30 to 51 pins (design review E9).
set scan_local ""
if {!$netlist_only && [info exists ::env(WALKER_SLOT_SE_BUFFER)] && $::env(WALKER_SLOT_SE_BUFFER) eq "1"} {
  set scan_local [odb::dbNet_create $block walker_slot_scan_enable]
  set buffer [odb::dbInst_create $block [$tech_db findMaster BUFx4f_ASAP7_75t_L] walker_slot_scan_enable_buffer]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $scan_local
  foreach flop $new_flops {
    set pin [$flop findITerm SE]
    $pin disconnect
    $pin connect $scan_local
  }
  lappend new_insts $buffer
  note "scan enable: [llength $new_flops] new flops on buffer [$buffer getName] from [$scan_enable getName]"
}

if {$netlist_only} {
  set clock [[[released_inst "u_walker.walk_addr\[0\]\$_SDFF_PN0_"] findITerm CLK] getNet]
  foreach inst $new_insts {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] connect $clock
    }
  }
  write_verilog $::env(WALKER_SLOT_NETLIST_ONLY_OUT)
  close $report
  exit
}

# Placement
# Each new cell starts at the mean of the cells that it connects to, with the released cells
# held, and is then legalized among locked released cells.
set fixed {}
foreach inst $new_insts {
  set points {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$net eq $reset_net || $net eq $scan_enable || $net eq $scan_local} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ni $new_insts} {
        lappend points [center $peer]
      }
    }
  }
  dict set fixed $inst $points
}
set position {}
foreach inst $new_insts { dict set position $inst $walker_anchor }
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set points [dict get $fixed $inst]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$net eq $reset_net || $net eq $scan_enable || $net eq $scan_local} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && $peer in $new_insts} {
          lappend points [dict get $position $peer]
        }
      }
    }
    if {![llength $points]} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set position $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
# the scan enable buffer at the mean of the new flops
if {$scan_local ne ""} {
  set sum_x 0
  set sum_y 0
  foreach flop $new_flops {
    lassign [dict get $position $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set position $buffer [list [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]]
}
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# fill out for the legalizer
source $::env(VRU_FLOW)/walker_slot_fill.tcl
set fill [fill_snapshot $block]
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -max_displacement {60 30}
foreach inst $held { $inst setPlacementStatus PLACED }

set moved_away 0
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  lassign [$inst getLocation] legal_x legal_y
  set moved_away [expr {max($moved_away, abs($legal_x - $x) + abs($legal_y - $y))}]
}
note "new cells legalized, largest move from the connection mean [expr {$moved_away / 1000.0}] um"

set removed_fill [fill_restore $block $fill WALKER_SLOT_FILL_]
note "fill cells under new cells replaced: [llength $removed_fill]"
puts $report "removed fill: [lsort $removed_fill]"

# Clock
# The new flops join the leaf nets that clock the walk pointers, whose outputs start their paths,
# so that launch and capture see the same latency. Each flop takes the nearest of those leaves,
# at most six new flops to one leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match {u_walker.walk_addr*} [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] [center $inst]
}
if {![dict size $leaves]} {
  error "walker slot edit: no clock leaf of the walk pointers"
}
set leaf_load {}
foreach flop $new_flops {
  lassign [center $flop] x y
  set best 1e18
  set choice ""
  dict for {name points} $leaves {
    if {[dict exists $leaf_load $name] && [dict get $leaf_load $name] >= 6} continue
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best} {
        set best $distance
        set choice $name
      }
    }
  }
  if {$choice eq ""} {
    error "walker slot edit: no core_clk leaf for [$flop getName]"
  }
  [$flop findITerm CLK] connect [$block findNet $choice]
  dict incr leaf_load $choice
}
dict for {name count} $leaf_load {
  note "clock leaf $name: $count new flops"
}

# Scan
# Each new flop goes into the chain of the nearest released core_clk chain flop, just before it.
# A chain takes at most eight new flops, which keeps the longest chain within 2% of the shortest.
set chain_of {}
set order {}
set chain -1
set channel [open $::env(WALKER_SLOT_CHAINS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set order $chain {}
    continue
  }
  if {[regexp {^\s+(\S+)\s+(\S+)} $line -> name clock]} {
    dict lappend order $chain [list $name $line]
    if {$clock eq "core_clk"} {
      dict set chain_of $name $chain
    }
  }
}
close $channel
set added {}
foreach flop $new_flops {
  lassign [center $flop] x y
  set best 1e18
  set target ""
  dict for {name chain} $chain_of {
    if {[dict exists $added $chain] && [dict get $added $chain] >= 8} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [center $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set target $inst
    }
  }
  if {$target eq ""} {
    error "walker slot edit: no chain flop for [$flop getName]"
  }
  set chain [dict get $chain_of [$target getName]]
  set scan_in [$target findITerm SI]
  set previous [$scan_in getNet]
  [$flop findITerm SI] connect $previous
  $scan_in disconnect
  $scan_in connect [[$flop findITerm QN] getNet]
  dict incr added $chain
  set members {}
  foreach member [dict get $order $chain] {
    if {[lindex $member 0] eq [$target getName]} {
      lappend members [list [$flop getName] "  [$flop getName] core_clk"]
    }
    lappend members $member
  }
  dict set order $chain $members
  note "scan: [$flop getName] into chain $chain before [$target getName]"
}

# chain order for the shift simulation and the targets, in the flow's format
set channel [open $results/scan_chains.txt w]
dict for {chain members} $order {
  set flops [llength [lsearch -all -not -regexp $members { lockup }]]
  puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flops"
  foreach member $members {
    puts $channel [lindex $member 1]
  }
}
close $channel
dict for {chain count} $added {
  note "chain $chain: $count new flops"
}

# nets whose pins changed, for the incremental route
set touched {}
foreach inst $new_insts {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict set touched [[$hold_pin getNet] getName] 1
set channel [open $results/6_0_walker_slot_edit.cells w]
puts $channel [join [lmap inst $new_insts { $inst getName }] "\n"]
close $channel
set channel [open $results/6_0_walker_slot_edit.nets w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
note "nets with changed pins: [dict size $touched]"

global_connect
check_placement -verbose
write_db $results/6_0_walker_slot_edit.odb
close $report
