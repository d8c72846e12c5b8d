source [file join [file dirname [info script]] common.tcl]

require_stage_input 5_place
load_stage 5_place
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook cts_pre

# macro clock pins off the tree
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the
# registers around them. They are taken off before the tree and hung on its leaves after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter {*}$extra_cts_args

# macro clock pins onto the register tree
# Each macro gets a leaf buffer of its own, a sibling of the nearest ungated leaf of its clock, so that
# its clock arrives with the registers' and not ahead of them. A gated leaf would gate the macro. Where
# macro_clock_branch_length is set, repeaters split a longer way to the macro into stages of at most that.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $inst [tree_root $net]]
      break
    }
  }
}
set macro_pins {}
foreach pair $macro_clocks {
  lassign $pair iterm root
  dict lappend macro_pins [[$iterm getInst] getName] $pair
}
dict for {macro pairs} $macro_pins {
  lassign [lindex $pairs 0] iterm root
  lassign [$iterm getAvgXY] ok x y
  set nearest ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf buffer leaf_root
    if {$leaf_root ne $root} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set nearest $buffer
      set best_distance $distance
    }
  }
  if {$nearest eq ""} {
    fail "no ungated leaf of [$root getName] for $macro"
  }
  set name "sram_clock_[string map {. _ \\ "" \[ _ \] _} $macro]"
  set macro_master [$nearest getMaster]
  if {$macro_clock_buffer ne ""} {
    set macro_master [[ord::get_db] findMaster $macro_clock_buffer]
  }
  set buffer [odb::dbInst_create $block $macro_master "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set input [[$nearest findITerm A] getNet]

  # a macro named in macro_clock_tap_levels takes its clock that many tree buffers above the leaf
  foreach {pattern levels} $macro_clock_tap_levels {
    if {![string match $pattern $macro]} continue
    for {set level 0} {$level < $levels} {incr level} {
      set driver ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set input [[$driver findITerm A] getNet]
    }
    puts "macro clock $macro: tapped $level tree buffers above the leaf"
    break
  }

  # repeaters on a long way from the leaf to the macro
  set stages 1
  if {$macro_clock_branch_length > 0} {
    set stages [expr {max(1, int(ceil([microns $best_distance] / $macro_clock_branch_length)))}]
  }
  lassign [$nearest getLocation] leaf_x leaf_y
  for {set stage 1} {$stage < $stages} {incr stage} {
    set repeater [odb::dbInst_create $block $macro_master "${name}_repeater_$stage"]
    set repeated [odb::dbNet_create $block "${name}_$stage"]
    $repeated setSigType CLOCK
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $repeated
    set share [expr {double($stage) / $stages}]
    $repeater setLocation [expr {int($leaf_x + ($x - $leaf_x) * $share)}] [expr {int($leaf_y + ($y - $leaf_y) * $share)}]
    $repeater setPlacementStatus PLACED
    set input $repeated
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach pair $pairs {
    [lindex $pair 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "macro clock $macro: leaf buffer beside [$nearest getName], [format %.1f [microns $best_distance]] um away"
}

# chains follow the tree
source [file join [file dirname [info script]] scan_reorder.tcl]

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# timing repair behind the tree
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement -verbose
run_hook cts_post

estimate_parasitics -placement
report_clock_skew
report_scene_slacks
save_stage 6_cts
