source [file join [file dirname [info script]] common.tcl]

set from_stage $::env(ECO_FROM)
set to_stage $::env(ECO_TO)
require_stage_input $from_stage
load_stage $from_stage
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
run_hook eco_pre

# routed parasitics, and estimates from the global routes for nets that the repair changes
global_route -start_incremental
estimate_parasitics -global_routing
read_spef $results_dir/$from_stage.spef
puts "before the repair"
report_scene_slacks

# cells and nets as routed
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [pins_of $net]
  }
}

# hold at the fast corner, then setup and hold at the slow one, with the cells in place
# Each corner is repaired in a session of its own. With both loaded, the port budgets take one
# reference register for both corners, and hold at the fast corner read about 5 ps better than at sign-off.
if {"slow" in $scene_corners} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
}
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

# clock buffers whose output edge is slower than clock_slew_target at the slow corner, one size up
if {"slow" in $scene_corners && $clock_slew_target > 0} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $clock_buffers $master]
    if {$index < 0 || $index == [llength $clock_buffers] - 1} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [[$output getNet] getName]]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $clock_slew_target} {
      set bigger [lindex $clock_buffers [expr {$index + 1}]]
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      puts [format "eco: %s from %s to %s, %.1f ps on its net" [$inst getName] $master $bigger $worst]
    }
  }
}

# new and resized cells legalized around the routed ones
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name]
      && [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne $now} {
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [pins_of $net]} {
    dict set touched $name 1
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $touched] nets touched, $rewired wires removed"

# routes of the touched nets
global_route -end_incremental -congestion_report_file $results_dir/reports/${to_stage}_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results_dir/reports/${to_stage}_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
reroute_faulty_nets $results_dir/reports/${to_stage}_drc.rpt
run_hook eco_post
save_stage $to_stage
