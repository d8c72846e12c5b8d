source [file join [file dirname [info script]] common.tcl]

require_stage_input 4_global_place
load_stage 4_global_place
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers, then electrical repair with the scan_en tree
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# scan_en tree
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [expr {[llength [$scan_enable getITerms]]}]
if {$loads > $scan_enable_fanout} {
  fail "scan_en drives $loads pins directly, no buffer tree"
}

estimate_parasitics -placement
report_scene_slacks
report_design_area
save_stage 5_place
write_verilog $results_dir/5_place.v
