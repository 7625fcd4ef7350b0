# Flat timing of tdu_top with its four tdu_slice copies, one mode and one corner a session

set started [clock milliseconds]

proc step {name} {
  puts [format "%7.1f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $name]
}

proc stop {message} {
  puts "FLAT TIMING ERROR: $message"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  stop "$name is not set"
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc full_name {object} {
  sta::get_full_name $object
}

proc region_of {name} {
  if {[regexp {^(u_slice[0-3])/} $name -> instance]} {
    return $instance
  }
  return top
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report_file [setting FLAT_REPORT]
set paths_file [file rootname $report_file].paths
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set regions [concat top $slices]
set unannotated_limit_pct [setting FLAT_UNANNOTATED_PCT 0.1]
set skew_limit_ps [setting FLAT_SKEW_LIMIT_PS 30]
set listed_paths [setting FLAT_LISTED_PATHS 10]
set estimate [setting FLAT_ESTIMATE none]
set placements [setting FLAT_PLACEMENT none]

# Inputs
set liberty_files [setting FLAT_LIBERTY]
set top_netlist [setting FLAT_TOP_NETLIST]
set slice_netlist [setting FLAT_SLICE_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set sdc_file [setting FLAT_SDC]
set slice_spef {}
foreach pair [setting FLAT_SLICE_SPEF] {
  lassign [split $pair =] instance file
  dict set slice_spef $instance $file
}
foreach instance $slices {
  if {![dict exists $slice_spef $instance]} {
    stop "no parasitics named for $instance"
  }
}
foreach file [concat $liberty_files [list $top_netlist $slice_netlist $top_spef $sdc_file] [dict values $slice_spef]] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

step "libraries and netlists"
suppress_msg 1212
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design tdu_top]} {
  stop "tdu_top does not link"
}
foreach instance $slices {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "tdu_slice"} {
    stop "$instance is not a tdu_slice in $top_netlist"
  }
}

# The top goes first, because each slice file then joins its port nets to
# the top's nets at the slice pins, whereas a later top file would replace
# the joined nets and drop their slice side.
step parasitics
read_spef $top_spef
foreach instance $slices {
  read_spef -path $instance [dict get $slice_spef $instance]
}

# A driver without loads (the unused carry output of an adder, say) has no
# extracted wire and is counted apart.
step annotation
foreach region $regions {
  dict set drivers $region 0
  dict set unannotated $region 0
  dict set unloaded $region 0
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {![get_property [$pin instance] is_hierarchical]} {
    dict incr drivers [region_of [full_name $pin]]
  }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated_pins {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set region [region_of $name]
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || [llength [get_pins -of_objects $net]] < 2} {
    dict incr unloaded $region
  } else {
    dict incr unannotated $region
    lappend unannotated_pins $name
  }
}

# The slice's SRAM and register file views have a typical corner only, and
# the slice's SDC derates them by 10%, which the top's SDC does for the
# descriptor memory alone. The derates, like the loads in the SDC, are set
# ahead of the first arrival, so that the reduced parasitics see them.
step "constraints and first timing"
set typical_only [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_64x64}]
if {[llength $typical_only] != 2} {
  stop "the views of fakeram7_64x256 and fakeregfile_64x64 are not loaded"
}
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only
set_timing_derate -cell_check -early 1.10 $typical_only
set_timing_derate -cell_check -late 1.10 $typical_only
set ::clock_tree_built [setting FLAT_CLOCK_TREE_BUILT 1]
source $sdc_file
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
}

# case values that must reach the slice logic
set expected_case [dict create \
  func  {scan_en 0 mbist_mode 0} \
  shift {scan_en 1 mbist_mode 0} \
  bist  {scan_en 0 mbist_mode 1}]
set case_faults {}
foreach instance $slices {
  dict for {port value} [dict get $expected_case $mode] {
    foreach load [get_pins -of_objects [get_nets $instance/$port]] {
      set seen [sta::pin_sim_logic_value $load]
      if {$seen ne $value} {
        lappend case_faults "[full_name $load] is $seen"
      }
    }
  }
}

# A clock gate that passes no edge leaves its registers' inputs
# unconstrained rather than unclocked, so both counts are kept.
step "whole design"
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [sta::worst_slack_cmd min]
set hold_failing [sta::endpoint_violation_count min]
with_output_to_variable untimed { check_setup -unconstrained_endpoints -no_clock }
set unconstrained_count 0
set unclocked_count 0
regexp {There are (\d+) unconstrained endpoints} $untimed -> unconstrained_count
regexp {There are (\d+) unclocked} $untimed -> unclocked_count

# The clock arrival at a register is the mean of early and late at the
# rising edge.
proc clock_mid {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  expr {([$late arrival] + [$early arrival]) / 2}
}

# A clock gate's enable is checked at its own clock pin, ahead of the tree
# below it, so a gate is no register here.
proc is_clock_gate {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc clock_pin_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

step "clock arrival at the registers"
foreach region $regions {
  dict set arrivals $region {}
}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set mid [clock_mid $pin]
  if {$mid ne ""} {
    dict lappend arrivals [region_of [full_name $pin]] $mid
  }
}

# The slice pins, clocks aside, are the boundary. The worst setup path of
# every endpoint that a path across them reaches gives the clock arrival at
# both registers of the crossing. Each search frees the paths of the one
# before, so each is used up before the next.
step "paths across the boundaries"
set boundary {}
foreach instance $slices {
  foreach pin [get_pins $instance/*] {
    if {![sta::is_clock $pin]} {
      lappend boundary $pin
    }
  }
}

proc crossing_ends {through side count} {
  sta::find_timing_paths -through $through -path_delay $side \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack
}

proc path_table {out paths title ends count} {
  puts $out $title
  puts $out [format "  %9s  %-60s %s" slack startpoint endpoint]
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set start [full_name [[[$end path] start_path] pin]]
    puts $out [format "  %9s  %-60s %s" [ps [$end slack]] $start [full_name [$end pin]]]
  }
  puts $out ""
  foreach end [lrange $ends 0 2] {
    with_output_to_variable text [list sta::report_path_end $end]
    puts $paths $text
  }
}

set out [open $report_file w]
set paths [open $paths_file w]
set setup_crossing [crossing_ends $boundary max 1000000]
set crossing_count [llength $setup_crossing]
set gaps {}
foreach end $setup_crossing {
  set capture [$end target_clk_path]
  set launch [clock_pin_of [[[$end path] start_path] pin]]
  if {$capture eq "NULL" || $launch eq ""} {
    continue
  }
  set capture [$capture pin]
  if {[is_clock_gate [$capture instance]]} {
    continue
  }
  set from [region_of [full_name $launch]]
  set to [region_of [full_name $capture]]
  if {$from eq $to} {
    continue
  }
  set launch_mid [clock_mid $launch]
  set capture_mid [clock_mid $capture]
  if {$launch_mid eq "" || $capture_mid eq ""} {
    continue
  }
  set key "$from -> $to"
  set gap [expr {($capture_mid - $launch_mid) * 1e12}]
  if {![dict exists $gaps $key]} {
    dict set gaps $key [list 0 $gap $gap 0 {}]
  }
  lassign [dict get $gaps $key] count low high widest pair
  if {abs($gap) >= $widest} {
    set widest [expr {abs($gap)}]
    set pair "[full_name $launch] -> [full_name $capture]"
  }
  dict set gaps $key [list [incr count] [expr {min($low, $gap)}] [expr {max($high, $gap)}] $widest $pair]
}

step report
puts $out "Flat timing of tdu_top, mode $mode, corner $corner"
puts $out ""
puts $out "Inputs"
puts $out "  top netlist      $top_netlist"
puts $out "  top parasitics   $top_spef"
if {$estimate ne "none"} {
  puts $out "  estimate         $estimate"
}
puts $out "  slice netlist    $slice_netlist"
foreach instance $slices {
  set placed [expr {[dict exists $placements $instance] ? [dict get $placements $instance] : "placement not read"}]
  puts $out [format "  %-16s %s (%s)" $instance [dict get $slice_spef $instance] $placed]
}
puts $out "  constraints      $sdc_file"
puts $out ""

puts $out "Parasitic annotation, limit $unannotated_limit_pct% of the drivers of each region"
puts $out [format "  %-10s %8s %12s %8s %9s" region drivers unannotated share "no loads"]
set annotation_faults {}
foreach region $regions {
  set count [dict get $drivers $region]
  set missing [dict get $unannotated $region]
  set share [expr {$count ? 100.0 * $missing / $count : 100.0}]
  puts $out [format "  %-10s %8d %12d %7.3f%% %9d" $region $count $missing $share [dict get $unloaded $region]]
  if {$count == 0 || $share > $unannotated_limit_pct} {
    lappend annotation_faults "$region [format %.3f $share]%"
  }
}
foreach name [lrange $unannotated_pins 0 4] {
  puts $out "  unannotated: $name"
}
puts $out ""

puts $out "Whole design"
puts $out "  setup WNS          [ps $setup_wns] ps"
puts $out "  setup TNS          [ps $setup_tns] ps"
puts $out "  setup failing      $setup_failing endpoints"
puts $out "  hold WNS           [ps $hold_wns] ps"
puts $out "  hold failing       $hold_failing endpoints"
puts $out "  unconstrained      $unconstrained_count endpoints"
puts $out "  unclocked          $unclocked_count register pins"
puts $out "  case at slices     [expr {[llength $case_faults] ? [join [lrange $case_faults 0 3] {, }] : {as the mode sets}}]"
puts $out ""

path_table $out $paths "Worst setup paths across a slice boundary (ps)" $setup_crossing $listed_paths
path_table $out $paths "Worst hold paths across a slice boundary (ps)" \
  [crossing_ends $boundary min $listed_paths] $listed_paths

puts $out "Clock arrival at the clk registers (mean of early and late, rising edge, ps)"
puts $out [format "  %-10s %9s %9s %9s %9s" region registers mean min max]
foreach region $regions {
  set times [dict get $arrivals $region]
  if {![llength $times]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "  %-10s %9d %9s %9s %9s" $region [llength $times] [ps $mean] \
    [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]]]
}
puts $out ""

puts $out "Clock arrival at the boundary, capture less launch register, over the worst"
puts $out "setup path of each of $crossing_count endpoints across a boundary (ps, limit $skew_limit_ps)"
puts $out [format "  %-22s %7s %9s %9s" direction paths min max]
set skew_notes {}
set widest_gap 0.0
foreach key [lsort [dict keys $gaps]] {
  lassign [dict get $gaps $key] count low high widest pair
  puts $out [format "  %-22s %7d %9.1f %9.1f" $key $count $low $high]
  set widest_gap [expr {max($widest_gap, $widest)}]
  if {$widest > $skew_limit_ps} {
    lappend skew_notes $key
    puts $out "    widest: $pair"
  }
}
puts $out ""

set faults {}
if {$setup_wns < 0} {
  lappend faults "setup [ps $setup_wns] ps"
}
if {$hold_wns < 0} {
  lappend faults "hold [ps $hold_wns] ps"
}
if {[llength $annotation_faults]} {
  lappend faults "unannotated nets in [join $annotation_faults {, }]"
}
if {[llength $case_faults]} {
  lappend faults "[llength $case_faults] slice loads off the mode's case values"
}
if {$unconstrained_count} {
  lappend faults "$unconstrained_count unconstrained endpoints"
}
if {$unclocked_count} {
  lappend faults "$unclocked_count unclocked register pins"
}
if {$crossing_count == 0} {
  lappend faults "no timed path across a slice boundary"
}
if {[llength $skew_notes]} {
  lappend faults "boundary clock gap over $skew_limit_ps ps in [llength $skew_notes] directions"
}
set figures "setup [ps $setup_wns] ps, TNS [ps $setup_tns] ps, hold [ps $hold_wns] ps, boundary clock gap [format %.1f $widest_gap] ps"

if {$estimate ne "none"} {
  append figures ", estimate"
}
if {[llength $faults]} {
  set verdict "FLAT TIMING FAIL $mode $corner: [join $faults {; }] ($figures)"
} else {
  set verdict "FLAT TIMING PASS $mode $corner: $figures"
}
puts $out $verdict
close $out

step "paths for the record"
foreach side {max min} {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1]
  puts $paths $text
}
close $paths

step done
puts $verdict
exit [expr {[llength $faults] ? 1 : 0}]
