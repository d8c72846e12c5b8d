set block [ord::get_db_block]
set db [ord::get_db]

# clock domain of each scan flop
# The clock net is followed back through clock gates, buffers and inverters to its port.
set clock_port_of_net {}
proc clock_port {net} {
  global clock_port_of_net
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $clock_port_of_net $net]} {
      set port [dict get $clock_port_of_net $net]
      dict set clock_port_of_net $start $port
      return $port
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set clock_port_of_net $start [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  fail "no scan flops to stitch"
}
set domain {}
foreach flop $flops {
  set port [clock_port [[$flop findITerm CLK] getNet]]
  if {$port ni {core_clk fabric_clk}} {
    fail "scan flop [$flop getName] is clocked from '$port', not a clock port"
  }
  dict lappend domain $port $flop
}

# synchronizer pairs
# A synchronizer's first stage is followed in its chain by its own second stage, so that it
# feeds that flop alone and never ends a chain.
proc output_net {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    [$flop findITerm QN] connect $net
  }
  return $net
}

proc next_flop {flop} {
  set frontier [list [output_net $flop]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}

set follower {}
set first_stages 0
foreach flop $flops {
  set name [$flop getName]
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern $name]} {
      set second [next_flop $flop]
      if {$second eq ""} {
        fail "synchronizer stage $name has no second stage"
      }
      dict set follower $flop $second
      incr first_stages
      break
    }
  }
}
set followers [dict values $follower]

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# a unit is a flop, or a synchronizer's two stages in order
proc units_of {flops} {
  global follower followers
  set units {}
  foreach flop $flops {
    if {$flop in $followers} continue
    if {[dict exists $follower $flop]} {
      lappend units [list $flop [dict get $follower $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

# order within a band: east along its lower half, back west along its upper half
proc band_order {units} {
  set by_y [lsort -integer -index 1 [lmap unit $units { list $unit [lindex [location [lindex $unit 0]] 1] }]]
  set half [expr {[llength $by_y] / 2}]
  set lower [lmap pair [lrange $by_y 0 [expr {$half - 1}]] { lindex $pair 0 }]
  set upper [lmap pair [lrange $by_y $half end] { lindex $pair 0 }]
  set east [lsort -integer -index 1 [lmap unit $lower { list $unit [lindex [location [lindex $unit 0]] 0] }]]
  set west [lsort -integer -decreasing -index 1 [lmap unit $upper { list $unit [lindex [location [lindex $unit 0]] 0] }]]
  set order {}
  foreach pair [concat $east $west] {
    lappend order {*}[lindex $pair 0]
  }
  return $order
}

# chains by clock
set chains {}
set core_chains {}
set fabric_chains {}
foreach clock $scan_chain_clocks chain [lsearch -all $scan_chain_clocks *] {
  if {$clock eq "core_clk"} { lappend core_chains $chain } else { lappend fabric_chains $chain }
}
if {[llength $fabric_chains] != 1} {
  fail "one chain is planned for fabric_clk"
}
if {[dict exists $domain fabric_clk]} {
  dict set chains [lindex $fabric_chains 0] [band_order [units_of [dict get $domain fabric_clk]]]
}

# core bands, bottom to top, go to the chains whose ports lie lowest first
set core_units [units_of [dict get $domain core_clk]]
set core_units [lmap pair [lsort -integer -index 1 [lmap unit $core_units { list $unit [lindex [location [lindex $unit 0]] 1] }]] { lindex $pair 0 }]
set core_count [llength [dict get $domain core_clk]]
set by_port {}
foreach chain $core_chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
  }
  lappend by_port [list $chain [lindex [[$port getBBox] yMin]]]
}
set band_chains [lmap pair [lsort -integer -index 1 $by_port] { lindex $pair 0 }]
set bands [llength $band_chains]
set unit_index 0
set placed_count 0
foreach chain $band_chains band [lsearch -all $band_chains *] {
  set target [expr {round(double($core_count) * ($band + 1) / $bands)}]
  set band_units {}
  while {$unit_index < [llength $core_units] && $placed_count < $target} {
    set unit [lindex $core_units $unit_index]
    lappend band_units $unit
    incr placed_count [llength $unit]
    incr unit_index
  }
  dict set chains $chain [band_order $band_units]
}

# stitch
set buffer_master [$db findMaster $scan_out_buffer]
set chain_heads {}
set report [open $results_dir/reports/scan_chains.rpt w]
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan ports"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  lappend chain_heads [lindex $order 0]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # the constant that drove scan_out goes once nothing else reads it
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set readers 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
    }
    if {$readers == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $scan_out connect $out_net
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[location $last]
  $buffer setPlacementStatus PLACED

  set clock [lindex $scan_chain_clocks $chain]
  puts $report "chain $chain clock $clock length [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report

# balance
set core_lengths [lmap chain $core_chains { llength [dict get $chains $chain] }]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {($longest - $shortest) > $scan_balance_limit * $longest} {
  fail "core chains unbalanced: $shortest to $longest flops"
}
puts "scan: [llength $flops] flops, core chains $core_lengths, fabric chain [llength [dict get $chains [lindex $fabric_chains 0]]], $first_stages synchronizer pairs"
