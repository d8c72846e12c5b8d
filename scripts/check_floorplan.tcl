source $::env(FLOW_ROOT)/flow/settings.tcl

# a layout's own settings over these
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings_file $::env(FLOW_SETTINGS) {
    if {![file exists $settings_file]} {
      puts "FAIL input: no settings $settings_file"
      exit 1
    }
    puts "settings $settings_file"
    source $settings_file
  }
}

set def_file $::env(CHECK_DEF)
set check_scan [expr {[info exists ::env(CHECK_SCAN)] && $::env(CHECK_SCAN)}]
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

if {![file exists $def_file]} {
  puts "FAIL input: no layout $def_file"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::units}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs($die_width - $outline_width) < 0.001 && abs($die_height - $outline_height) < 0.001
    && abs($die_width / $die_height - $aspect_ratio) < 0.02 * $aspect_ratio}] \
  [format "die %.3f x %.3f um from the origin, ratio %.3f (fixed at %.3f x %.3f)" $die_width $die_height \
    [expr {$die_width / $die_height}] $outline_width $outline_height]

# the slot of the die that the block goes into, where one is given
set slot_width [expr {[info exists ::env(SLOT_WIDTH_UM)] ? $::env(SLOT_WIDTH_UM) : ""}]
set slot_height [expr {[info exists ::env(SLOT_HEIGHT_UM)] ? $::env(SLOT_HEIGHT_UM) : ""}]
if {$slot_width ne "" || $slot_height ne ""} {
  if {![string is double -strict $slot_width] || ![string is double -strict $slot_height]} {
    puts "FAIL input: slot '$slot_width' x '$slot_height' um, both edges are needed"
    exit 1
  }
  check slot [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] <= round($slot_width * $units)
      && [$die dy] <= round($slot_height * $units)}] \
    [format "die %.3f x %.3f um from (%.3f, %.3f), slot %.3f x %.3f um" $die_width $die_height \
      [um [$die xMin]] [um [$die yMin]] $slot_width $slot_height]
}
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# cells and macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# macros by master, west to east
proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc by_master {name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [lindex [box_of $inst] 0] $inst]
    }
  }
  lmap pair [lsort -real -index 0 $found] { lindex $pair 1 }
}
set row_buffer [by_master fakeregfile_128x64]
set accumulator [by_master fakeram7_64x256]
set descriptor [by_master fakeram_32x46]
set order_queue [by_master fakeregfile_64x64]
check macro_count [expr {[llength $row_buffer] == 4 && [llength $accumulator] == 2 && [llength $descriptor] == 1 && [llength $order_queue] == 1}] \
  "row buffer [llength $row_buffer], accumulator [llength $accumulator], descriptor [llength $descriptor], order queue [llength $order_queue]"
if {$failures} {
  puts "check_floorplan: FAIL"
  exit 1
}

# orientation
foreach inst $macros {
  set orient [$inst getOrient]
  lassign [box_of $inst] x0 y0 x1 y1
  check orientation/[$inst getName] [expr {$orient in {R0 MY} && $x0 >= $core_x0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y0 >= $core_y0 - 1e-6 && $y1 <= $core_y1 + 1e-6}] \
    [format "%s at %.3f %.3f, inside the core" $orient $x0 $y0]
}

# pins face their channel
proc channel {west east} {
  expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}
}
set rb_orients [lmap inst $row_buffer { $inst getOrient }]
set rb_channels [list [channel [lindex $row_buffer 0] [lindex $row_buffer 1]] [channel [lindex $row_buffer 2] [lindex $row_buffer 3]]]
check row_buffer_pairs [expr {$rb_orients eq {MY R0 MY R0} && [tcl::mathfunc::min {*}$rb_channels] >= $min_vertical_channel}] \
  "orientations $rb_orients, channels [lmap c $rb_channels { format %.2f $c }] um (at least $min_vertical_channel)"
set acc_orients [lmap inst $accumulator { $inst getOrient }]
set acc_channel [channel [lindex $accumulator 0] [lindex $accumulator 1]]
check accumulator_pair [expr {$acc_orients eq {MY R0} && $acc_channel >= 20.0}] \
  [format "orientations %s, channel %.2f um (at least 20)" $acc_orients $acc_channel]

# macro placement by data flow
set rb_box [box_of [lindex $row_buffer 0]]
set rb_east [lindex [box_of [lindex $row_buffer 3]] 2]
set acc_west [lindex [box_of [lindex $accumulator 0]] 0]
set acc_top [lindex [box_of [lindex $accumulator 0]] 3]
set west_third [expr {$die_width / 3.0}]
check macro_rows [expr {$rb_east < $acc_west && abs([lindex $rb_box 1] - $core_y0) < 0.3 && $core_y1 - $acc_top < 0.3}] \
  [format "row buffer south to x %.2f, accumulator north from x %.2f" $rb_east $acc_west]
lassign [box_of [lindex $descriptor 0]] dx0 dy0 dx1 dy1
check descriptor [expr {$dx1 <= $west_third && $core_y1 - $dy1 < 0.3}] [format "north, x %.2f to %.2f (west third ends at %.2f)" $dx0 $dx1 $west_third]
lassign [box_of [lindex $order_queue 0]] ox0 oy0 ox1 oy1
check order_queue [expr {$ox1 <= $west_third && $oy0 - $core_y0 < 0.3}] [format "south, x %.2f to %.2f" $ox0 $ox1]

# keep-outs
# Halo boxes and narrow vertical gaps beside each macro must hold no cell.
set keep_outs {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}] "halo of [$inst getName]"]
  foreach side {left right} {
    set edge [expr {$side eq "left" ? $x0 : $x1}]
    set nearest [expr {$side eq "left" ? $core_x0 : $core_x1}]
    foreach other $macros {
      lassign [box_of $other] ox0 oy0 ox1 oy1
      if {$other eq $inst || $oy1 <= $y0 || $oy0 >= $y1} continue
      if {$side eq "left" && $ox1 <= $x0 && $ox1 > $nearest} { set nearest $ox1 }
      if {$side eq "right" && $ox0 >= $x1 && $ox0 < $nearest} { set nearest $ox0 }
    }
    if {abs($edge - $nearest) < $min_vertical_channel} {
      lappend keep_outs [list [expr {min($edge, $nearest)}] $y0 [expr {max($edge, $nearest)}] $y1 "$side channel of [$inst getName]"]
    }
  }
}
set intruders {}
foreach inst $cells {
  lassign [box_of $inst] x0 y0 x1 y1
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1 what
    if {$x0 < $kx1 - 1e-3 && $x1 > $kx0 + 1e-3 && $y0 < $ky1 - 1e-3 && $y1 > $ky0 + 1e-3} {
      lappend intruders "[$inst getName] in $what"
      break
    }
  }
}
check keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $keep_outs] halos and narrow channels, [llength $intruders] cells inside [lrange $intruders 0 4]"

# pin sides
set rr_windows [list \
  [list [lindex [box_of [lindex $row_buffer 0]] 2] [lindex [box_of [lindex $row_buffer 1]] 0]] \
  [list [lindex [box_of [lindex $row_buffer 2]] 2] [lindex [box_of [lindex $row_buffer 3]] 0]]]
set acc_east [lindex [box_of [lindex $accumulator 1]] 2]
set misplaced {}
set pooled_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {$y >= $die_height - 0.5 ? "north" : $y <= 0.5 ? "south" : $x <= 0.5 ? "west" : $x >= $die_width - 0.5 ? "east" : "inside"}]
  set ok 1
  if {[string match lk_* $name]} {
    set ok [expr {$side eq "north" && $x <= $west_third}]
  } elseif {[string match po_* $name]} {
    set ok [expr {$side eq "north" && $x >= $acc_west && $x <= $acc_east && $layer in $pin_layers_pooled}]
    dict incr pooled_layers $layer
  } elseif {[string match rr_* $name]} {
    set ok 0
    foreach window $rr_windows {
      if {$side eq "south" && $x >= [lindex $window 0] && $x <= [lindex $window 1]} { set ok 1 }
    }
  } elseif {[string match rq_* $name]} {
    set ok [expr {$side eq "south" && $x <= $west_third}]
  } else {
    set ok [expr {$side eq "west"}]
  }
  if {!$ok} {
    lappend misplaced [format "%s %s %s at %.2f %.2f" $name $side $layer $x $y]
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4], pooled output on $pooled_layers"

# supply pins under the bumps
set bumps {}
set bump_file [open $bump_view]
while {[gets $bump_file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] in {VDD VSS}} {
    lappend bumps $words
  }
}
close $bump_file
set half [expr {$bump_pad_size / 2.0}]
set stray {}
set fed {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    lappend stray "$net_name has no pin"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set under ""
      foreach bump $bumps {
        lassign $bump bump_net column row bx by
        if {$bump_net eq $net_name && abs($x - $bx) <= $half && abs($y - $by) <= $half} { set under "$bx,$by" }
      }
      if {$under eq "" || [[$box getTechLayer] getName] ne "M9"} {
        lappend stray [format "%s pin at %.2f %.2f" $net_name $x $y]
      } else {
        dict set fed $net_name $under 1
      }
    }
  }
}
set fed_count [expr {[dict exists $fed VDD] ? [dict size [dict get $fed VDD]] : 0}]
set fed_count [expr {$fed_count + ([dict exists $fed VSS] ? [dict size [dict get $fed VSS]] : 0)}]
check supply_pins [expr {[llength $stray] == 0 && $fed_count == [llength $bumps]}] \
  "$fed_count of [llength $bumps] bumps feed the grid, [llength $stray] pins elsewhere [lrange $stray 0 3]"

# routing layers
set top_signal [lindex [split $signal_layers -] 1]
check layer_settings [expr {$top_signal eq $top_signal_layer && $top_signal_layer eq "M7" && $power_only_layers eq {M8 M9}}] \
  "signals $signal_layers, clocks $clock_layers, power alone on $power_only_layers"
set in_nets 0
set high_wires {}
set def [open $def_file]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} { break }
  if {!$in_nets} continue
  if {[regexp {^\s*- (\S+)} $line -> net_name]} { set current $net_name }
  foreach layer $power_only_layers {
    if {[regexp "(ROUTED|NEW) $layer " $line]} {
      lappend high_wires $current
    }
  }
}
close $def
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $power_only_layers} { lappend high_pins [$bterm getName] }
    }
  }
}
check signal_layers [expr {[llength $high_wires] == 0 && [llength $high_pins] == 0}] \
  "[llength [lsort -unique $high_wires]] signal nets and [llength $high_pins] pins on $power_only_layers"

# scan chains
if {$check_scan} {
  set plain_flops {}
  set scan_flops {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend scan_flops $inst
    } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
      lappend plain_flops [$inst getName]
    }
  }
  check scan_flops [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] plain [lrange $plain_flops 0 3]"

  proc passes {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
  }
  # follow a net through buffers and inverters to the scan inputs and ports it reaches
  proc reached {net} {
    set scan_inputs {}
    set ports {}
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
      set next {}
      foreach current $frontier {
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
            lappend scan_inputs $inst
          } elseif {[passes $inst]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
          }
        }
      }
      set frontier $next
    }
    list $scan_inputs $ports
  }
  proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { return "" }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[passes $driver]} {
        set net [[$driver findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }

  set in_chain {}
  set lengths {}
  foreach clock $scan_chain_clocks chain [lsearch -all $scan_chain_clocks *] {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set problems {}
    set length 0
    set clocks {}
    set last ""
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      check chain/$chain 0 "no scan_in\[$chain\] net"
      continue
    }
    set net [$port getNet]
    while {1} {
      lassign [reached $net] scan_inputs ports
      if {[llength $scan_inputs] == 0 && "scan_out\[$chain\]" in $ports} break
      if {[llength $scan_inputs] != 1} {
        lappend problems "after [expr {$last eq "" ? "scan_in" : [$last getName]}]: [llength $scan_inputs] scan inputs, ports {$ports}"
        break
      }
      set flop [lindex $scan_inputs 0]
      if {[dict exists $in_chain $flop]} {
        lappend problems "[$flop getName] is in two chains"
        break
      }
      dict set in_chain $flop $chain
      dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend problems "[$flop getName] has no QN net"
        break
      }
    }
    set ends_on_sync 0
    if {$last ne ""} {
      foreach pattern $sync_first_stage_patterns {
        if {[string match $pattern [$last getName]]} { set ends_on_sync 1 }
      }
    }
    set clock_list [dict keys $clocks]
    check chain/$chain [expr {[llength $problems] == 0 && $clock_list eq [list $clock] && !$ends_on_sync}] \
      "$length flops on {$clock_list} (planned $clock)[expr {$ends_on_sync ? ", ends on a synchronizer first stage" : ""}] $problems"
    if {$clock eq "core_clk"} { lappend lengths $length }
  }
  # spare flops of the layout's spare list stay outside the chains, and nothing else may
  set spares {}
  if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
    set listing [open $::env(SPARE_LIST)]
    set header [gets $listing]
    if {[lindex [split $header \t] 0] ne "instance"} {
      puts "check_floorplan: $::env(SPARE_LIST) is no spare list"
      exit 1
    }
    while {[gets $listing line] >= 0} {
      lassign [split $line \t] name kind
      if {[string match SDF* $kind]} { dict set spares $name 1 }
    }
    close $listing
  }
  set outside {}
  set listed_inside {}
  foreach flop $scan_flops {
    set name [$flop getName]
    set chained [dict exists $in_chain $flop]
    if {!$chained && ![dict exists $spares $name]} { lappend outside $name }
    if {$chained && [dict exists $spares $name]} { lappend listed_inside $name }
  }
  check chain_coverage [expr {[llength $outside] == 0 && [llength $listed_inside] == 0}] \
    "[dict size $in_chain] of [llength $scan_flops] scan flops in chains, [dict size $spares] listed spare flops\
 [lrange $outside 0 3] [expr {[llength $listed_inside] ? "listed but chained: [lrange $listed_inside 0 3]" : ""}]"
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check chain_balance [expr {$longest > 0 && ($longest - $shortest) <= $scan_balance_limit * $longest}] \
      "core chains $shortest to $longest flops (limit [expr {100 * $scan_balance_limit}]%)"
  }

  # scan_en buffer tree
  set enable [[$block findBTerm scan_en] getNet]
  set direct [llength [$enable getITerms]]
  check scan_enable_tree [expr {$direct <= $scan_enable_fanout}] "scan_en drives $direct pins directly (at most $scan_enable_fanout)"
}

puts [expr {$failures ? "check_floorplan: FAIL ($failures)" : "check_floorplan: PASS"}]
exit [expr {$failures ? 1 : 0}]
