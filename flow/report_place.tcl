source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "5_place"}]
require_stage_input $stage
load_stage $stage
if {[string match 6_* $stage] || [string match 7_* $stage]} {
  set ::clock_tree_built 1
  read_constraints
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set report_dir $results_dir/reports/$stage
file mkdir $report_dir

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold_paths.rpt
set summary [open $report_dir/summary.rpt w]
report_scene_slacks $summary
close $summary
report_tns >> $report_dir/summary.rpt
report_design_area >> $report_dir/summary.rpt

# endpoints under the slack limit by unit, at the first scene (functional, slow)
set slack_limit [expr {[info exists ::env(REPORT_SLACK_MAX)] ? $::env(REPORT_SLACK_MAX) : 0.0}]
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set unit [lindex [split [string map {\\ ""} $end] "./"] 0]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0 $slack $start $end]
  }
  lassign [dict get $units $unit] count total worst worst_start worst_end
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
  }
  dict set units $unit [list [incr count] [expr {$total + min($slack, 0.0)}] $worst $worst_start $worst_end]
}
set by_unit [open $report_dir/failing_by_unit.rpt w]
puts $by_unit [format "%-24s %8s %10s %9s  %s" unit endpoints tns worst "worst path"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count total worst start end
  puts $by_unit [format "%-24s %8d %10.1f %9.1f  %s -> %s" $unit $count $total $worst $start $end]
}
close $by_unit

# congestion from a trial global route
global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion.rpt
