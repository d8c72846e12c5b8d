source [file join [file dirname [info script]] common.tcl]

# timing repair after a functional change, at one corner a session: the start database's cells
# are held as they are, so that buffers and the new cells' sizes do the repair
set from_stage $::env(REPAIR_FROM)
set to_stage $::env(REPAIR_TO)
require_stage_input $from_stage
load_stage $from_stage
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

# released cells, read from the start database's DEF-free copy in this session
set released {}
foreach line [split [read [open $::env(CHANGE_RELEASED)]] "\n"] {
  if {$line ne ""} {
    dict set released $line 1
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    lappend held_cells $inst
  }
}
# held in size and place: hold repair otherwise shifts a neighbour by a site to make room
set locked {}
foreach inst $held_cells {
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "repair: [llength $held_cells] released cells held"

global_route -start_incremental
estimate_parasitics -global_routing
read_spef $results_dir/$from_stage.spef
puts "before the repair"
report_scene_slacks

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

if {"slow" in $scene_corners} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
}
# Hold repair by default also pads ends that meet the margin narrowly, which reached 50 released
# paths at 10.0 ps here, so only the ends that miss the margin are taken up.
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -hold_missed_only

# new cells legalized around the routed ones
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
foreach inst [concat $held $locked] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne $now} {
    if {[dict exists $released $name]} {
      fail "released cell $name changed in the repair: [dict get $routed_cells $name] to $now"
    }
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
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: $changed_cells cells new or resized, [dict size $touched] nets touched: [join [lsort [dict keys $touched]]]"
set report [open $results_dir/reports/${to_stage}_nets.txt w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report

global_route -end_incremental -congestion_report_file $results_dir/reports/${to_stage}_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results_dir/reports/${to_stage}_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
reroute_faulty_nets $results_dir/reports/${to_stage}_drc.rpt
save_stage $to_stage
