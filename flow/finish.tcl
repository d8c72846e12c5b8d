source [file join [file dirname [info script]] common.tcl]

require_stage_input 8_eco
load_stage 8_eco

# antennas
check_antennas -report_file $results_dir/reports/antenna.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $results_dir/final.v
write_verilog $results_dir/final_physical.v
