source [file join [file dirname [info script]] common.tcl]

set from_stage $::env(FINISH_FROM)
require_stage_input $from_stage
load_stage $from_stage

check_antennas -report_file $results_dir/reports/antenna.rpt

# released fill goes back wherever no new cell stands, and new fill closes the gaps
set block [ord::get_db_block]
set released {}
foreach line [split [read [open $::env(CHANGE_RELEASED)]] "\n"] {
  if {$line ne ""} {
    dict set released $line 1
  }
}
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
set left_out {}
foreach line [split [read [open [file join [file dirname $::env(CHANGE_RELEASED)] released_fill.txt]]] "\n"] {
  if {$line eq ""} continue
  lassign $line name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $new_boxes {
    lassign $box left bottom right top
    if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    lappend left_out $name
  }
}
puts "finish: $restored released fill cells restored, [llength $left_out] left out under new cells: [join $left_out]"
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $results_dir/final.v
write_verilog $results_dir/final_physical.v
