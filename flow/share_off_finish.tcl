source [file join [file dirname [info script]] common.tcl]

# the layout with the changed nets' wiring spliced in, read back and written as the final views
read_libraries
read_def $results_dir/16_routed.def
set block [ord::get_db_block]

# spares left free and their tie nets keep dont_touch, which the DEF does not carry
set listing [open $results_dir/reports/share_off_spares.tsv]
set used [dict create]
foreach line [lrange [split [read $listing] \n] 1 end] {
  if {$line ne ""} {
    dict set used [lindex [split $line \t] 1] 1
  }
}
close $listing
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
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
puts "share off finish: [dict size $used] spares used, $spares left with dont_touch, $ties tie nets"

check_placement -verbose
check_antennas -report_file $results_dir/reports/antenna.rpt

save_stage final
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $results_dir/final.v
write_verilog $results_dir/final_physical.v
