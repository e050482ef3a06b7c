# Incremental route of the walker slot edit: only nets whose pins changed lose their wiring

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# the input, or its copy with the kept nets' wiring held fixed (walker_slot_hold.py, WALKER_SLOT_HOLD=1)
if {[info exists ::env(WALKER_SLOT_ROUTE_READ)] && $::env(WALKER_SLOT_ROUTE_READ) ne ""} {
  read_db $results/$::env(WALKER_SLOT_ROUTE_READ).odb
} else {
  read_db $results/$::env(WALKER_SLOT_ROUTE_IN).odb
}
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

set channel [open $results/$::env(WALKER_SLOT_ROUTE_IN).nets]
set names [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

# Nets whose lower-layer wiring crosses a placed cell lose it too, so that the router can reach
# the new pins (walker_slot_crossing.py). The router reroutes other held wires only where they stand
# in its way (64 and 91 released nets in runs ws2 and ws3), and none that are held fixed.
set channel [open $results/$::env(WALKER_SLOT_ROUTE_IN).crossing]
set crossing [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

set destroyed 0
foreach name [lsort -unique [concat $names $crossing]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "walker slot route: [llength $names] nets with changed pins, [llength $crossing] crossing placed cells,\
  wires of $destroyed nets removed"

# Keep-outs: with WALKER_SLOT_KEEPOUT set, the rerouted wiring on M2 to M7 stays inside the released
# abstract's obstructions (walker_slot_keepout.py writes their complement). They are routing
# obstructions for this session only and are removed before the database is written.
set keepouts {}
if {[info exists ::env(WALKER_SLOT_KEEPOUT)] && $::env(WALKER_SLOT_KEEPOUT) ne ""} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $::env(WALKER_SLOT_KEEPOUT)]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 5} {
      error "walker slot route: cannot read keep-out line '$line'"
    }
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "walker slot route: no layer $layer_name for keep-out line '$line'"
    }
    lappend keepouts [odb::dbObstruction_create $block $layer \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  }
  close $channel
  if {![llength $keepouts]} {
    error "walker slot route: $::env(WALKER_SLOT_KEEPOUT) names no keep-out"
  }
  puts "walker slot route: [llength $keepouts] keep-outs on M2 to M7 from $::env(WALKER_SLOT_KEEPOUT)"
}

# guides for the nets without wiring, then the flow's detailed-route settings
global_route -congestion_iterations 30 -congestion_report_file $reports/$::env(WALKER_SLOT_ROUTE_OUT)_congestion.rpt
set drc $reports/$::env(WALKER_SLOT_ROUTE_OUT)_drc.rpt
set arguments [list -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$arguments
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$arguments
  incr rounds
}
set antenna_nets [check_antennas -report_file $reports/$::env(WALKER_SLOT_ROUTE_OUT)_antennas.log]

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
set line "walker slot route: $violations DRC violations after detailed route, $rounds antenna rounds,\
  $antenna_nets antenna violations, [llength $unrouted] nets without wiring"
puts $line
set report [open $reports/walker_slot_edit.rpt a]
puts $report $line
puts $report "rerouted nets: [llength $names] with changed pins, [llength $crossing] crossing placed cells"
if {[llength $keepouts]} {
  puts $report "keep-outs: [llength $keepouts] on M2 to M7 outside the released abstract's obstructions"
}
close $report

foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

global_connect
check_placement -verbose
write_db $results/$::env(WALKER_SLOT_ROUTE_OUT).odb
if {$violations || $antenna_nets || [llength $unrouted]} {
  error "walker slot route: $violations DRC violations, $antenna_nets antenna violations and\
    [llength $unrouted] unrouted nets are left: [lrange $unrouted 0 9]"
}
