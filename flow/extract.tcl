source [file join [file dirname [info script]] common.tcl]

set stage $::env(EXTRACT_STAGE)
require_stage_input $stage
load_stage $stage

# routed parasitics
# The cut layers carry the resistances that sign-off extracts with, since the technology LEF gives none.
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$stage.spef

# slack on them
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results_dir/$stage.spef
report_scene_slacks
set report [open $results_dir/reports/$stage.slack w]
report_scene_slacks $report
close $report
