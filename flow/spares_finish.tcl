source [file join [file dirname [info script]] common.tcl]

# the layout with the tie nets' wiring spliced in, read back and written as the final views
set from_def $results_dir/$::env(SPARES_FINISH_FROM).def
read_libraries
read_def $from_def
set block [ord::get_db_block]

# spares and ties keep dont_touch, which the DEF does not carry
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
set ties 0
foreach net [$block getNets] {
  if {[string match spare_tie_* [$net getName]]} {
    $net setDoNotTouch 1
    incr ties
  }
}
puts "spares finish: $spares spare cells, $ties tie nets"

check_placement -verbose
check_antennas -report_file $results_dir/reports/antenna.rpt

save_stage final
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $results_dir/final.v
write_verilog $results_dir/final_physical.v
