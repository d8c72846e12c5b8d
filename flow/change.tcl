source [file join [file dirname [info script]] common.tcl]

# functional change on a routed database: the change list's cells go into free sites beside what
# they connect to, every released cell stays where it is, and only the nets that the change
# touches are routed again
set start_db $::env(CHANGE_START)
set change_list $::env(CHANGE_LIST)
set to_stage $::env(CHANGE_TO)
if {![file exists $start_db]} {
  fail "missing start database $start_db"
}
read_libraries
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -start_incremental

# released cells and nets; fill comes out for legalization and goes back where no new cell stands
set report [open $results_dir/released_fill.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || ([$master getName] in $fill_cells)} {
    puts $report [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $report
remove_fillers
set released_cells [dict create]
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set report [open $results_dir/released_cells.txt w]
puts $report [join [lsort [dict keys $released_cells]] "\n"]
close $report
set released_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set released_nets [$net getName] [pins_of $net]
  }
}

# change list
set new_cells {}
set new_nets {}
set new_flops {}
set connections {}
set rewired {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "change list names instance $name, which the database lacks"
  }
  return $inst
}

proc add_cell {master name pins} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    fail "no master $master"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    fail "instance $name exists already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
  lappend ::new_cells $inst
  dict for {pin net} $pins {
    if {[$inst findITerm $pin] eq "NULL"} {
      fail "$master has no pin $pin"
    }
    lappend ::connections [list $inst $pin $net]
  }
  return $inst
}

proc add_flop {master name pins} {
  lappend ::new_flops [add_cell $master $name $pins]
}

proc rewire {inst_name pin net} {
  lappend ::rewired [list [find_inst $inst_name] $pin $net]
}

source $change_list

# nets named by a pin are taken before any rewiring
proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "change list names net $name, which the database lacks"
  }
  return $net
}

proc resolve_pin {spec} {
  lassign $spec kind inst_name pin
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "no net on $inst_name/$pin"
  }
  return [$iterm getNet]
}

set resolved {}
foreach connection [concat $connections $rewired] {
  lassign $connection inst pin spec
  if {[llength $spec] > 1 && [lindex $spec 0] eq "pin"} {
    set spec [list net [resolve_pin $spec]]
  }
  lappend resolved [list $inst $pin $spec]
}

proc pin_centre {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

# a net's pins at released cells, for placement targets; wide nets such as the reset tree pull no cell
proc net_anchor {net} {
  set points {}
  if {[llength [$net getITerms]] > 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $::released_cells [[$iterm getInst] getName]]} {
      lappend points [pin_centre $iterm]
    }
  }
  return $points
}

# targets from the released pins of each new cell's nets, then from placed new cells
foreach item $resolved {
  lassign $item inst pin spec
  if {[lindex $spec 0] eq "net"} {
    dict lappend anchors [$inst getName] {*}[net_anchor [lindex $spec 1]]
  } elseif {[lindex $spec 0] ne "nearest" && [$block findNet $spec] ne "NULL"} {
    dict lappend anchors [$inst getName] {*}[net_anchor [existing_net $spec]]
  }
}
proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}
set targets [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set name [$inst getName]
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    foreach item $resolved {
      lassign $item other pin spec
      if {$other ne $inst} continue
      foreach partner $new_cells {
        if {$partner eq $inst || ![dict exists $targets [$partner getName]]} continue
        foreach partner_item $resolved {
          lassign $partner_item candidate partner_pin partner_spec
          if {$candidate eq $partner && $partner_spec eq $spec && [lindex $spec 0] ni {net nearest}} {
            lappend points [dict get $targets [$partner getName]]
          }
        }
      }
    }
    if {[llength $points]} {
      dict set targets $name [centre $points]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $targets [$inst getName]]} {
    fail "no placement target for [$inst getName]"
  }
}

# nets: a list after "nearest" takes the copy whose pins lie nearest to the cell's target
proc distance_to {net point} {
  lassign $point px py
  set best ""
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

foreach item $resolved {
  lassign $item inst pin spec
  if {[lindex $spec 0] eq "net"} {
    set net [lindex $spec 1]
  } elseif {[lindex $spec 0] eq "nearest"} {
    set target [dict get $targets [$inst getName]]
    set net ""
    foreach name [lrange $spec 1 end] {
      set candidate [existing_net $name]
      set d [distance_to $candidate $target]
      if {$net eq "" || $d < $best} {
        set net $candidate
        set best $d
      }
    }
    puts "change: [$inst getName]/$pin takes [$net getName] of [expr {[llength $spec] - 1}] copies"
  } else {
    set net [$block findNet $spec]
    if {$net eq "NULL"} {
      # only names with the change's prefix are new nets, so that a misspelt released net fails
      if {![string match eco_* $spec]} {
        fail "change list names net $spec, which the database lacks"
      }
      # a net named as an instance breaks the netlist's Verilog
      if {[$block findInst $spec] ne "NULL"} {
        fail "new net $spec has an instance's name"
      }
      set net [odb::dbNet_create $block $spec]
      lappend new_nets $net
    }
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
foreach item $rewired {
  lassign $item inst pin spec
  puts "change: [$inst getName]/$pin now on $spec"
}
foreach net $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    fail "new net [$net getName] has $drivers drivers and $loads loads"
  }
}

# placement: new cells legalized around the locked released ones
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $released_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] tx ty
  lassign [pin_centre [lindex [$inst getITerms] 0]] x y
  puts [format "change: %-44s at %7.3f %7.3f um, %5.2f um from its target" [$inst getName] \
    [microns $x] [microns $y] [microns [expr {abs($x - $tx) + abs($y - $ty)}]]]
}

# clock: each new register hangs on the nearest leaf buffer of its clock tree that no gate follows
proc clock_port {net {through_gates 1}} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [string match ICG* [[$driver getMaster] getName]]
    if {$gate && !$through_gates} {
      return ""
    }
    set input [expr {$gate ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}
set clock_port_of core_clk
foreach flop $new_flops {
  lassign [pin_centre [$flop findITerm CLK]] fx fy
  set best ""
  foreach inst [$block getInsts] {
    if {![dict exists $released_cells [$inst getName]] || ![string match clkbuf_leaf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[clock_port $net 0] ne $clock_port_of} continue
    lassign [pin_centre [$inst findITerm Y]] x y
    set d [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $d < $best} {
      set best $d
      set leaf $net
    }
  }
  if {$best eq ""} {
    fail "no leaf of $clock_port_of for [$flop getName]"
  }
  [$flop findITerm CLK] connect $leaf
  puts [format "change: %s clocked by %s, %.1f um from its buffer" [$flop getName] [$leaf getName] [microns $best]]
}

# scan: each new register enters the chain ahead of the nearest released flop of its clock,
# taking over that flop's scan input
foreach flop $new_flops {
  lassign [pin_centre [$flop findITerm SI]] fx fy
  set best ""
  foreach inst [$block getInsts] {
    if {![dict exists $released_cells [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern [concat $sync_first_stage_patterns {*sync*}] {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    set si_net [[$inst findITerm SI] getNet]
    if {$skip || [llength [$si_net getBTerms]] || [clock_port [[$inst findITerm CLK] getNet]] ne $clock_port_of} continue
    lassign [pin_centre [$inst findITerm SI]] x y
    set d [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $d < $best} {
      set best $d
      set next_flop $inst
    }
  }
  set si_term [$next_flop findITerm SI]
  set upstream [$si_term getNet]
  $si_term disconnect
  [$flop findITerm SI] connect $upstream
  $si_term connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$next_flop findITerm SE] getNet]
  puts "change: [$flop getName] enters the chain ahead of [$next_flop getName], after [$upstream getName]"
}
check_placement -verbose

# nets whose pins changed lose their wires
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $released_nets $name] || [dict get $released_nets $name] ne [pins_of $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "change: [llength $new_cells] cells added, [llength $touched] nets touched: [join [lsort $touched]]"
set report [open $results_dir/reports/${to_stage}_nets.txt w]
puts $report [join [lsort $touched] "\n"]
close $report

# routes of the touched nets
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results_dir/reports/${to_stage}_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results_dir/reports/${to_stage}_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
reroute_faulty_nets $results_dir/reports/${to_stage}_drc.rpt
save_stage $to_stage
