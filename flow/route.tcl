source [file join [file dirname [info script]] common.tcl]

# the clock tree stage, or a stage after it that the layout's rules name
set route_from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "6_cts"}]
require_stage_input $route_from
load_stage $route_from
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
run_hook route_pre

# global route and repair on its wires
global_route -congestion_report_file $results_dir/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $results_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_scene_slacks

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results_dir/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
reroute_faulty_nets $results_dir/reports/route_drc.rpt
run_hook route_post
save_stage 7_route
