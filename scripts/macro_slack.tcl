# Worst setup and hold slack at the fakeram macros' input pins, in one mode at one corner, with the
# SDC's derates (the macros' checks carry their 10%)

set mode $::env(VRU_MODE)
set corner $::env(VRU_CORNER)
set database $::env(VRU_ODB)
set spef $::env(VRU_SPEF)
set sdc_dir $::env(VRU_SDC_DIR)

proc give_up {text} {
  puts "MACRO FAIL $text"
  exit 2
}

# libraries
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} { give_up "corner '$corner' is neither slow nor fast" }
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
  if {$library eq "" || ![file exists $library]} { give_up "a Liberty view of the $corner corner is missing ($library)" }
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $libraries { read_liberty $library }

# design
foreach file [list $database $spef $sdc_dir/vru_$mode.sdc] {
  if {![file exists $file]} { give_up "cannot read $file" }
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
source $sdc_dir/vru_$mode.sdc
source $sdc_dir/vru_ports.sdc
set_propagated_clock [all_clocks]

# macro input pins
set pins {}
foreach cell [get_cells -hierarchical *] {
  if {![string match fakeram* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_clock]} continue
    lappend pins $pin
  }
}
if {[llength $pins] < 10} { give_up "found [llength $pins] macro input pins" }

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
if {![llength $paths]} { give_up "no $check path ends at a macro input in $mode" }
set path [lindex $paths 0]
set slack [expr {[get_property $path slack] * 1.0}]
puts [format "MACRO %s %s %s worst %.2f ps at %s, %d input pins" $mode $corner $check $slack \
  [get_full_name [get_property $path endpoint]] [llength $pins]]
report_checks -to [get_property $path endpoint] -path_delay $delay -format full -digits 4
