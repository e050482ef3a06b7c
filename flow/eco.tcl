# Timing and electrical ECO on the routed block, run by flow/eco.mk one step at a time

source $::env(VRU_FLOW)/eco_modes.tcl

set source_dir $::env(ECO_SOURCE_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

proc eco_read_libraries {} {
  set done {}
  foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {$file in $done} continue
    read_liberty $file
    lappend done $file
  }
}

# A signature of each signal net's pins, to find the nets that the repairs rewired
proc eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort -integer [lmap term [$net getITerms] { $term getId }]]
  }
  return $pins
}

# the layout's hold cells (VRU_HOLD_CELLS, flow/variants.toml) free for hold repair only
proc eco_hold_cells {free} {
  if {![info exists ::env(VRU_HOLD_CELLS)] || $::env(VRU_HOLD_CELLS) eq ""} return
  if {$free} {
    unset_dont_use [get_lib_cells $::env(VRU_HOLD_CELLS)]
  } else {
    set_dont_use [get_lib_cells $::env(VRU_HOLD_CELLS)]
  }
}

proc eco_cell {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

switch $::env(ECO_STEP) {

extract {
  # The platform's via resistances go into the database here, as in the final report
  eco_read_libraries
  read_db $::env(ECO_EXTRACT_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_EXTRACT_SPEF)
}

repair {
  eco_read_libraries
  read_db $source_dir/6_final.odb
  set block [ord::get_db_block]
  read_spef -name extracted $results/6_0_eco_extracted.spef
  eco_read_modes extracted
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FASTROUTE_TCL)

  set report [open $reports/eco.rpt w]
  puts $report "# ECO on [file normalize $source_dir/6_final.odb]"
  set before [eco_report before $report]
  set figures [open $reports/eco_before.dict w]
  puts $figures $before
  close $figures

  # repairs
  # Unchanged nets keep their extracted parasitics, and a net that a repair creates or
  # rewires gets a placement estimate. The global router stays out of the repairs, because
  # the routes that it derives from this database's wiring miss pins on some nets, which
  # stops repair_design (RSZ-0074) and repair_timing (GRT-0703).
  remove_fillers
  est::set_parasitics_src placement
  set_dont_use $::env(DONT_USE_CELLS)

  set cells {}
  foreach inst [$block getInsts] { dict set cells [$inst getName] [eco_cell $inst] }
  set net_pins [eco_net_pins $block]

  source $::env(VRU_FLOW)/eco_clock.tcl
  source $::env(VRU_FLOW)/eco_ports.tcl
  repair_design -verbose
  source $::env(VRU_FLOW)/eco_slew.tcl
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  eco_hold_cells 1
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  eco_hold_cells 0
  eco_report repaired $report

  # legalization of new and resized cells only
  set changed {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # counts of new, resized, moved and removed cells
  set added {}
  set resized 0
  set moved 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict incr added [[$inst getMaster] getName]
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[dict get $cells $name] ne [eco_cell $inst]} {
      incr moved
    } else {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  set total 0
  dict for {master count} $added { incr total $count }
  set removed [expr {[dict size $cells] + $total - [llength [$block getInsts]]}]
  dict for {name pins} [eco_net_pins $block] {
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} { dict set touched $name 1 }
  }

  # The router keeps every wire it finds, so each net whose pins changed or moved loses its
  # wiring here. On a routed block, global_route then routes exactly the nets without wires.
  # The incremental mode (-start_incremental, -end_incremental) rerouted no net here.
  set destroyed 0
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -congestion_iterations 30 -congestion_report_file $reports/6_0_eco_congestion.rpt

  set lines [list "ECO cells added $total, resized $resized, moved $moved, removed $removed"]
  dict for {master count} $added { lappend lines "ECO added $count $master" }
  lappend lines "ECO nets rewired or moved [dict size $touched], wires removed $destroyed"
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report

  write_db $results/6_0_eco_placed.odb
}

route {
  read_db $results/6_0_eco_placed.odb
  set block [ord::get_db_block]
  source $::env(FASTROUTE_TCL)

  # Every signal wire goes, and the router routes the whole block again along the guides:
  # those of the flow's global route for untouched nets, and those of the repair step's
  # global route for the nets that it rewired. Routing only the rewired nets among held wires
  # stalled at 40 markers in run eco5, since the router moves no held wire out of a new
  # cell's way; a routed block's unchanged wires can also leave pins without access (DRT-1231).
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO route: wires of $destroyed nets removed, guides kept"

  # The flow's detailed-route settings (ORFS detail_route.tcl) on the threads that openroad got
  set drc $reports/6_0_eco_route_drc.rpt
  set arguments [list -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1 -drc_report_iter_step 5]
  detailed_route {*}$arguments
  set rounds 0
  if {[repair_antennas]} {
    detailed_route {*}$arguments
  }
  incr rounds
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$arguments
    incr rounds
  }
  set antenna_nets [check_antennas -report_file $reports/6_0_eco_antennas.log]

  # every net with two or more pins has wiring
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }

  set channel [open $drc]
  set violations [regexp -all {violation type:} [read $channel]]
  close $channel
  set line "ECO route: $violations DRC violations after detailed route, $rounds antenna rounds,\
    $antenna_nets antenna violations, [llength $unrouted] nets without wiring"
  puts $line
  set report [open $reports/eco.rpt a]
  puts $report $line
  close $report

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $results/6_0_eco_routed.odb
  if {$violations || $antenna_nets || [llength $unrouted]} {
    error "ECO route: $violations DRC violations, $antenna_nets antenna violations and\
      [llength $unrouted] unrouted nets are left: [lrange $unrouted 0 9]"
  }
}

trim {
  # threshold-voltage swaps on the routed database, with its own extraction
  eco_read_libraries
  read_db $results/6_0_eco_routed.odb
  read_spef -name extracted $results/6_0_eco_routed.spef
  eco_read_modes extracted
  source $::env(VRU_FLOW)/eco_trim.tcl
  write_db $results/6_1_fill.odb
}

hold {
  # Hold repair on the routed, trimmed database with its own extraction (ECO_POST_HOLD_MARGIN).
  # The full route of the route step moved hold at FF by 12.1 ps on the compact derivative, beyond
  # the repair step's 8 ps margin (run ceco1), and a wider margin there cost setup (run ceco2).
  # Here the few endpoints left get hold cells on extracted parasitics; only new cells are
  # legalized, and only the nets that they rewire lose their wiring, with the nets whose lower
  # wiring crosses a new cell (flow/eco_crossing.py); the hold_route step routes them.
  eco_read_libraries
  read_db $results/6_0_eco_trimmed.odb
  set block [ord::get_db_block]
  read_spef -name extracted $results/6_0_eco_routed.spef
  eco_read_modes extracted
  source $::env(PLATFORM_DIR)/setRC.tcl
  set report [open $reports/eco.rpt a]
  eco_report trimmed $report

  remove_fillers
  est::set_parasitics_src placement
  set_dont_use $::env(DONT_USE_CELLS)
  set cells {}
  foreach inst [$block getInsts] { dict set cells [$inst getName] [eco_cell $inst] }
  set net_pins [eco_net_pins $block]

  # clock gates over the clock slew limit
  # On the block's route the gates of the policy entries' data bits drove 22 registers each at up
  # to 81.9 ps of clock slew at SS, 65.3 ps at TT against 60 (run eco12); the ECO has no TT view,
  # and TT read 0.73 to 0.80 of SS on those nets. A gate whose register clock pins exceed
  # ECO_GATE_SLEW ps at SS takes the ICGx8DC of its flavour, before the hold repair below.
  if {$::env(ECO_GATE_SLEW) > 0} {
    set swapped 0
    foreach cell [get_cells -hierarchical *] {
      set master [get_property $cell ref_name]
      if {![regexp {^ICGx5_ASAP7_75t_(.*)$} $master -> flavour]} continue
      set worst 0
      set gated [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      foreach pin [get_pins -of_objects $gated -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
      }
      if {$worst <= $::env(ECO_GATE_SLEW)} continue
      set inst [sta::sta_to_db_inst $cell]
      $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_$flavour]
      puts "ECO: [get_full_name $cell] to ICGx8DC_ASAP7_75t_$flavour, clock slew [format %.1f $worst] ps at SS"
      incr swapped
    }
    puts "ECO: $swapped clock gates over $::env(ECO_GATE_SLEW) ps of clock slew"
  }

  # input ports that meet logic
  # Scan stitching joins each scan_in port to the first flop of its chain, and the flow's hold
  # repair happened to buffer all but scan_in[7] on the block's route (run eco12). Sign-off wants a
  # buffer or pad at every port, so a port with a load other than a buffer gets a BUFx2 next to it.
  if {$::env(ECO_INPUT_BUFFERS)} {
    set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set input_buffers 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      set net [$bterm getNet]
      if {$net eq "NULL"} continue
      set logic {}
      foreach term [$net getITerms] {
        if {![string match BUF* [[[$term getInst] getMaster] getName]]} { lappend logic $term }
      }
      if {![llength $logic]} continue
      set cell [odb::dbInst_create $block $port_master eco_input_buffer_$input_buffers]
      set inner [odb::dbNet_create $block eco_input_net_$input_buffers]
      foreach term $logic {
        $term disconnect
        $term connect $inner
      }
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $inner
      lassign [[[lindex $logic 0] getInst] getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      puts "ECO: [$bterm getName] met [llength $logic] loads other than buffers; [$cell getName] now drives them"
      incr input_buffers
    }
    puts "ECO: $input_buffers input port buffers added"
  }

  eco_hold_cells 1
  repair_timing -hold -hold_margin $::env(ECO_POST_HOLD_MARGIN) -verbose
  eco_hold_cells 0

  # repair_timing can leave endpoints that it gave up on (RSZ-0064): u_hold.out_word[42]/SI
  # was such a one on the derivative's global-route database. Each endpoint still inside the
  # margin gets a delay cell ahead of its pin, where its setup slack is over 20 ps, up to four
  # rounds. Endpoint names are taken from the path ends before any pin is queried, since a
  # path end read after a pin query crashed OpenSTA here.
  proc eco_hold_endpoints {margin} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin]
    set pins [lmap end $ends { get_property $end endpoint }]
    return [lsort -unique [lmap pin $pins { get_full_name $pin }]]
  }
  set delay_cell BUFx2_ASAP7_75t_R
  if {[info exists ::env(VRU_HOLD_CELLS)] && $::env(VRU_HOLD_CELLS) ne ""} { set delay_cell HB1xp67_ASAP7_75t_R }
  set dbu [$block getDbUnitsPerMicron]
  set mended 0
  for {set round 0} {$round < 4} {incr round} {
    set names [eco_hold_endpoints $::env(ECO_POST_HOLD_MARGIN)]
    if {![llength $names]} break
    set inserted 0
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
      if {![llength $pin]} {
        puts "ECO hold: endpoint $name not found as a pin"
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < 20} {
        puts "ECO hold: $name left, setup slack [format %.1f $setup] ps"
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_post_hold_$mended -net_name eco_post_hold_net_$mended
      incr mended
      incr inserted
    }
    puts "ECO hold: round $round, [llength $names] endpoints within $::env(ECO_POST_HOLD_MARGIN) ps, $inserted $delay_cell inserted"
    if {!$inserted} break
  }
  # slew on the route's extraction: the repair step judges slew on placement estimates of the
  # nets it touches, so drivers of violators on the routed wiring are sized up here as there
  source $::env(VRU_FLOW)/eco_slew.tcl
  eco_report held $report

  set new {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend new $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [eco_cell $inst]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  dict for {name pins} [eco_net_pins $block] {
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} { dict set touched $name 1 }
  }
  set channel [open $results/6_0_eco_hold.cells w]
  foreach inst $new { puts $channel [$inst getName] }
  close $channel
  set channel [open $results/6_0_eco_hold.nets w]
  foreach name [dict keys $touched] { puts $channel $name }
  close $channel
  set line "ECO hold: [llength $new] cells added or resized, [dict size $touched] nets rewired or moved"
  puts $line
  puts $report $line
  close $report
  write_db $results/6_0_eco_hold.odb
}

hold_route {
  # routes the nets that the hold step rewired, and those that cross its new cells, among the
  # held wiring of all others (as the walker slot's incremental route, flow/walker_slot_route.tcl)
  read_db $results/6_0_eco_hold.odb
  set block [ord::get_db_block]
  source $::env(FASTROUTE_TCL)
  set names {}
  foreach file {nets crossing} {
    set channel [open $results/6_0_eco_hold.$file]
    lappend names {*}[lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
  }
  set destroyed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO hold route: wires of $destroyed nets removed"
  set violations 0
  set antenna_nets 0
  set rounds 0
  set unrouted {}
  # With ECO_HOLD_ROUTE_FULL (the compact derivative), once the touched nets have their guides,
  # every signal wire goes, as in the route step, and the block is routed again along the kept
  # guides: in run ceco3 the incremental route among the held wiring stopped at 113 markers
  # (metal spacing and shorts, on the rerouted nets and around the ctrl_clk delay chain by the
  # west edge). Removing every wire before the global route gave every net a new global route,
  # the clock nets too, and left setup at -100.5 ps and hold at -87.8 ps (run ceco3).
  if {[info exists ::env(ECO_HOLD_ROUTE_FULL)] && $::env(ECO_HOLD_ROUTE_FULL)} {
    if {$destroyed} {
      global_route -congestion_iterations 30 -congestion_report_file $reports/6_0_eco_hold_congestion.rpt
    }
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "ECO hold route: every signal wire removed, guides kept"
  }
  if {$destroyed} {
    if {!([info exists ::env(ECO_HOLD_ROUTE_FULL)] && $::env(ECO_HOLD_ROUTE_FULL))} {
      global_route -congestion_iterations 30 -congestion_report_file $reports/6_0_eco_hold_congestion.rpt
    }
    set drc $reports/6_0_eco_hold_drc.rpt
    set arguments [list -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
      -verbose 1 -drc_report_iter_step 5]
    # The router can stop on a pin of an untouched net that has no access point among the held
    # wires (DRT-1231; u_policy.g_entry[0].data[333]/SE in run ceco3, far from the new cells).
    # Such a pin's net loses its wiring too, and the route starts again, up to five times.
    set released {}
    for {set attempt 0} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {detailed_route {*}$arguments} message]
      set text [utl::teeStringEnd]
      if {!$failed} break
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
      if {$attempt >= 5 || ![llength $pins]} {
        error "ECO hold route: detailed route failed ($message) after [llength $released] released nets"
      }
      foreach {match pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { error "ECO hold route: no cell for pin $pin" }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "ECO hold route: no wired net on pin $pin" }
        odb::dbWire_destroy [$net getWire]
        lappend released [$net getName]
        puts "ECO hold route: pin $pin has no access point, wiring of [$net getName] removed"
      }
      global_route -congestion_iterations 30 -congestion_report_file $reports/6_0_eco_hold_congestion.rpt
    }
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$arguments
      incr rounds
    }
    set antenna_nets [check_antennas -report_file $reports/6_0_eco_hold_antennas.log]
    set unrouted {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    set channel [open $drc]
    set violations [regexp -all {violation type:} [read $channel]]
    close $channel
  }
  if {![info exists released]} { set released {} }
  set line "ECO hold route: $destroyed nets rerouted and [llength $released] released for pin access, $violations DRC violations after detailed route,\
    $rounds antenna rounds, $antenna_nets antenna violations, [llength $unrouted] nets without wiring"
  puts $line
  set report [open $reports/eco.rpt a]
  puts $report $line
  close $report
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $results/6_1_fill.odb
  if {$violations || $antenna_nets || [llength $unrouted]} {
    error "ECO hold route: $violations DRC violations, $antenna_nets antenna violations and\
      [llength $unrouted] unrouted nets are left: [lrange $unrouted 0 9]"
  }
}

check {
  eco_read_libraries
  read_db $results/6_final.odb
  read_spef -name extracted $results/6_final.spef
  eco_read_modes extracted

  set report [open $reports/eco.rpt a]
  set after [eco_report after $report]
  set channel [open $reports/eco_before.dict]
  set before [read $channel]
  close $channel

  set open {}
  set table [list [format "%-13s %21s %25s %21s" scene "setup WNS (ps)" "setup TNS (ps)" "hold WNS (ps)"]]
  foreach scene [sta::get_scenes] {
    set row [format %-13s $scene]
    foreach figure {setup tns hold} width {21 25 21} {
      set was [dict get $before $scene $figure]
      set now [dict get $after $scene $figure]
      append row [format " %${width}s" [format "%.1f -> %.1f" $was $now]]
      if {$figure ne "tns" && $now < 0} { lappend open "$scene $figure $now" }
    }
    lappend table $row
  }
  foreach limit {slew capacitance fanout} {
    set was [dict get $before limits $limit]
    set now [dict get $after limits $limit]
    lappend table "max $limit violators: $was -> $now"
    if {$now > 0} { lappend open "max $limit $now" }
  }
  foreach line $table {
    puts $line
    puts $report $line
  }
  close $report

  if {[llength $open]} {
    error "ECO left [llength $open] misses: [join $open {, }]"
  }
  puts "ECO: every scene meets setup and hold, and no limit is violated"
}

default {
  error "ECO_STEP must be extract, repair, route, trim, hold, hold_route or check, not '$::env(ECO_STEP)'"
}
}
