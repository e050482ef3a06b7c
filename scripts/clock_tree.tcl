# Skew and insertion delay of the vru clock trees at one corner

set corner [expr {[info exists ::env(VRU_CORNER)] ? $::env(VRU_CORNER) : "slow"}]
set database [expr {[info exists ::env(VRU_ODB)] ? $::env(VRU_ODB) : "build/flow/results/asap7/vru/eco/6_final.odb"}]
set script_dir [file dirname [file normalize [info script]]]
if {![info exists ::env(VRU_SDC_DIR)]} {
  set ::env(VRU_SDC_DIR) [file join [file dirname $script_dir] sdc]
}

# limits
set skew_limit_ps 25.0
set clocks {core_clk ctrl_clk tck}

set failures 0
proc verdict {passed text} {
  puts "CLOCK [expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}

proc give_up {text} {
  verdict 0 $text
  exit 2
}

# libraries
# The flow's lists: WC or BC NLDM views of LVT, RVT and SLVT, and the fakeram views at both corners.
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  give_up "corner '$corner' is neither slow nor fast"
}
set tag [dict get $corner_tags $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend libraries [lindex [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${stamp}.lib*] 0]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  if {$library eq "" || ![file exists $library]} {
    give_up "a Liberty view of the $corner corner is missing ($library)"
  }
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}

if {![file exists $database]} {
  give_up "cannot read $database"
}
read_db $database
set block [ord::get_db_block]

# tree depth
# Buffer and inverter levels from each clock port to its registers, through clock gates. A
# register with no level ahead of it means that the tree has not been built.
proc tree_levels {block port} {
  set levels {}
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $levels
  }
  set front [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net depth
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
          set out [$inst findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] [expr {$depth + 1}]]
          }
        } elseif {[string match ICG* $cell]} {
          set out [$inst findITerm GCLK]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] $depth]
          }
        } elseif {[regexp {^(DFF|SDF)} $cell]} {
          dict set levels [$inst getName] $depth
        }
      }
    }
    set front $next
  }
  return $levels
}

set built 1
foreach clock $clocks {
  set levels [dict values [tree_levels $block $clock]]
  if {![llength $levels]} {
    give_up "$clock reaches no register in $database"
  }
  set shallowest [tcl::mathfunc::min {*}$levels]
  set deepest [tcl::mathfunc::max {*}$levels]
  dict set tree_depth $clock "$shallowest to $deepest"
  if {$shallowest == 0} {
    verdict 0 "$clock: [llength [lsearch -all $levels 0]] of [llength $levels] registers have no clock buffer ahead, the tree is not built"
    set built 0
  }
}
if {!$built} {
  exit 1
}

# parasitics
if {[info exists ::env(VRU_SPEF)] && $::env(VRU_SPEF) ne ""} {
  if {![file exists $::env(VRU_SPEF)]} {
    give_up "cannot read $::env(VRU_SPEF)"
  }
  read_spef $::env(VRU_SPEF)
  set parasitics "extracted, [file tail $::env(VRU_SPEF)]"

  # A SPEF from another run leaves nets bare. Ports and the tree builder's dummy loads
  # (clkload*) drive no extracted net, so they are not counted.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set bare {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    set pin [string trim $line]
    if {[string match */* $pin] && ![string match clkload* $pin]} {
      lappend bare $pin
    }
  }
  if {[llength $bare]} {
    give_up "[llength $bare] drivers have no parasitics in [file tail $::env(VRU_SPEF)], for example [lrange $bare 0 2]"
  }
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # The flow estimates the tree on M5, as it was built.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# constraints
set ::clock_tree_built 1
source $::env(VRU_SDC_DIR)/vru_func.sdc
source $::env(VRU_SDC_DIR)/vru_ports.sdc
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    give_up "the SDC in $::env(VRU_SDC_DIR) defines no clock $clock"
  }
}
set_propagated_clock [all_clocks]

# The SDC's source latency on ctrl_clk and its derates come off, so the figures are the
# tree's own delays from the port at this corner.
foreach clock [all_clocks] {
  unset_clock_latency -source $clock
}
unset_timing_derate

# latencies
sta::find_timing_cmd 1
puts "CLOCK corner $corner, $parasitics, [file tail $database]"
foreach clock $clocks {
  set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
  set latencies {}
  set named {}
  set macro_latencies {}
  foreach pin $pins {
    set cell [get_property [$pin instance] ref_name]
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} continue
    # A register behind an inverted clock counts from the falling edge.
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source mark] || $source ne $clock} continue
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set arrival [expr {([$path arrival] - $edge_time) * 1e12}]
    if {[string match fakeram* $cell]} {
      lappend macro_latencies [list $arrival [get_full_name [$pin instance]]]
    } else {
      lappend latencies $arrival
      lappend named [list $arrival [get_full_name $pin]]
    }
  }
  if {![llength $latencies]} {
    verdict 0 "$clock: no register clock pin has a propagated arrival"
    continue
  }
  set shortest [tcl::mathfunc::min {*}$latencies]
  set longest [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew [expr {$longest - $shortest}]
  verdict [expr {$skew <= $skew_limit_ps}] [format \
    "%s %s skew %.1f ps, late arrivals at %d registers (limit %.0f ps)" $clock $corner $skew [llength $latencies] $skew_limit_ps]
  puts [format "CLOCK REPORT %s %s insertion min %.1f max %.1f mean %.1f ps, %s buffer levels (no limit in the specification)" \
    $clock $corner $shortest $longest $mean [dict get $tree_depth $clock]]
  set named [lsort -real -index 0 $named]
  puts [format "  earliest %s at %.1f ps, latest %s at %.1f ps" \
    [lindex $named 0 1] [lindex $named 0 0] [lindex $named end 1] [lindex $named end 0]]
  if {[llength $macro_latencies]} {
    set macro_latencies [lsort -real -index 0 $macro_latencies]
    lassign [lindex $macro_latencies 0] macro_first first_name
    lassign [lindex $macro_latencies end] macro_last last_name
    puts [format "CLOCK REPORT %s %s %d macros at %.1f (%s) to %.1f ps (%s), %.1f to %.1f ps ahead of the registers' mean (planned about 50, no limit)" \
      $clock $corner [llength $macro_latencies] $macro_first $first_name $macro_last $last_name \
      [expr {$mean - $macro_last}] [expr {$mean - $macro_first}]]
  }
}

exit [expr {$failures ? 1 : 0}]
