source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline
set die_width $outline_width
set die_height $outline_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# macro x so that a vertical track runs just outside each edge pin
# The router then reaches a pin by a short M4 stub from outside the macro. A via on the pin puts its
# M4 landing into the macro's obstruction: with the track through the pin middle, routing left
# about 950 spacing faults at the row buffer, and none with the track 18 nm outside the pin centre line.
set pin_track [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $pin_access_layer]]
lassign [$pin_track getGridPatternX 0] track_origin track_count track_step
set track_origin [microns $track_origin]
set track_step [microns $track_step]
proc on_pin_track {master orientation x direction} {
  global track_origin track_step
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      set pin_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      break
    }
  }
  if {$orientation eq "MY"} {
    set pin_x [expr {[microns [$master getWidth]] - $pin_x + $::pin_track_offset}]
  } else {
    set pin_x [expr {$pin_x - $::pin_track_offset}]
  }
  set track [expr {$direction eq "down" ? [snap_down [expr {$x + $pin_x}] $track_step $track_origin] : [snap_up [expr {$x + $pin_x}] $track_step $track_origin]}]
  expr {$track - $pin_x}
}

# accumulator banks, north-east
set accumulator [macros_of fakeram7_64x256]
if {[llength $accumulator] != 2} {
  fail "expected 2 fakeram7_64x256, found [llength $accumulator]"
}
set acc_master [[lindex $accumulator 0] getMaster]
set acc_width [microns [$acc_master getWidth]]
set acc_height [microns [$acc_master getHeight]]
set acc_y [snap_down [expr {$core_y1 - $acc_height}] $macro_y_step]
set acc_east_x [on_pin_track $acc_master R0 [expr {$core_x1 - $acc_width}] down]
set acc_west_x [on_pin_track $acc_master MY [expr {$acc_east_x - $accumulator_channel - $acc_width}] down]
place_macro -macro_name [[lindex $accumulator 0] getName] -location [list $acc_west_x $acc_y] -orientation MY -exact
place_macro -macro_name [[lindex $accumulator 1] getName] -location [list $acc_east_x $acc_y] -orientation R0 -exact

# row buffer, south, two mirrored pairs west of the accumulator column
set row_buffer [macros_of fakeregfile_128x64]
if {[llength $row_buffer] != 4} {
  fail "expected 4 fakeregfile_128x64, found [llength $row_buffer]"
}
set rb_master [[lindex $row_buffer 0] getMaster]
set rb_width [microns [$rb_master getWidth]]
set back_gap [expr {2 * $macro_halo}]
set rb_span [expr {4 * $rb_width + 2 * $row_buffer_channel + $back_gap}]
set rb_x0 [expr {$acc_west_x - $macro_row_gap - $rb_span}]
set rb_x [list $rb_x0 \
  [expr {$rb_x0 + $rb_width + $row_buffer_channel}] \
  [expr {$rb_x0 + 2 * $rb_width + $row_buffer_channel + $back_gap}] \
  [expr {$rb_x0 + 3 * $rb_width + 2 * $row_buffer_channel + $back_gap}]]
foreach inst $row_buffer x $rb_x orientation {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list [on_pin_track $rb_master $orientation $x down] $core_y0] -orientation $orientation -exact
}
set rb_channels [list \
  [list [expr {$rb_x0 + $rb_width}] [expr {$rb_x0 + $rb_width + $row_buffer_channel}]] \
  [list [expr {[lindex $rb_x 2] + $rb_width}] [lindex $rb_x 3]]]

# order queue, south-west corner, pins facing the request logic
set order_queue [macros_of fakeregfile_64x64]
if {[llength $order_queue] != 1} {
  fail "expected 1 fakeregfile_64x64, found [llength $order_queue]"
}
set oq_master [[lindex $order_queue 0] getMaster]
set oq_width [microns [$oq_master getWidth]]
set oq_x [on_pin_track $oq_master MY $core_x0 up]
place_macro -macro_name [[lindex $order_queue 0] getName] -location [list $oq_x $core_y0] -orientation MY -exact
set request_x0 [expr {$oq_x + $oq_width}]
if {$rb_x0 - $request_x0 < $min_vertical_channel} {
  set request_x0 $core_x0
}

# descriptor, north, in the west third under the lookup pins
set descriptor [macros_of fakeram_32x46]
if {[llength $descriptor] != 1} {
  fail "expected 1 fakeram_32x46, found [llength $descriptor]"
}
set desc_master [[lindex $descriptor 0] getMaster]
set desc_width [microns [$desc_master getWidth]]
set desc_height [microns [$desc_master getHeight]]
set west_third [expr {$die_width / 3.0}]
set desc_x [on_pin_track $desc_master MY [expr {($core_x0 + $west_third - $desc_width) / 2.0}] down]
set desc_y [snap_down [expr {$core_y1 - $desc_height}] $macro_y_step]
place_macro -macro_name [[lindex $descriptor 0] getName] -location [list $desc_x $desc_y] -orientation MY -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# narrow vertical channels
# Rows shorter than the channel rule beside a macro get no tap, so such gaps between a macro
# and its neighbour or the core edge are blocked outright.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set blocked {}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set left $core_x0
  set left_y [list $y0 $y1]
  set right $core_x1
  set right_y [list $y0 $y1]
  foreach other $macro_boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$other eq $box || $oy1 <= $y0 || $oy0 >= $y1} continue
    set overlap [list [expr {max($y0, $oy0)}] [expr {min($y1, $oy1)}]]
    if {$ox1 <= $x0 && $ox1 > $left} {
      set left $ox1
      set left_y $overlap
    }
    if {$ox0 >= $x1 && $ox0 < $right} {
      set right $ox0
      set right_y $overlap
    }
  }
  foreach {gap_x0 gap_x1 span} [list $left $x0 $left_y $x1 $right $right_y] {
    set gap [expr {$gap_x1 - $gap_x0}]
    if {$gap > 0.0 && $gap < $min_vertical_channel} {
      set region [list $gap_x0 [expr {max($core_y0, [lindex $span 0] - $macro_halo)}] \
        $gap_x1 [expr {min($core_y1, [lindex $span 1] + $macro_halo)}]]
      if {$region ni $blocked} {
        odb::dbBlockage_create $block {*}[lmap value $region { dbu $value }]
        lappend blocked $region
      }
    }
  }
}

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach region $blocked {
    lassign $region bx0 by0 bx1 by1
    lassign $row_box rx0 ry0 rx1 ry1
    if {$rx0 >= $bx0 - 1e-6 && $rx1 <= $bx1 + 1e-6 && $ry0 >= $by0 - 1e-6 && $ry1 <= $by1 + 1e-6} {
      odb::dbRow_destroy $row
      break
    }
  }
}
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
set lookup_ports [ports_matching {lk_*}]
set pooled_ports [ports_matching {po_*}]
set request_ports [ports_matching {rq_*}]
set row_low {}
set row_high {}
foreach name [ports_matching {rr_*}] {
  if {[regexp {^rr_data\[(\d+)\]$} $name -> bit] && $bit >= 128} {
    lappend row_high $name
  } else {
    lappend row_low $name
  }
}
set west_ports [ports_matching $west_port_patterns]
set placed [concat $lookup_ports $pooled_ports $request_ports $row_low $row_high $west_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    fail "port [$bterm getName] has no edge in the floorplan"
  }
}

set_io_pin_constraint -pin_names $lookup_ports -region [format "top:%.3f-%.3f" $core_x0 $west_third]
set_io_pin_constraint -pin_names $pooled_ports -region [format "top:%.3f-%.3f" $acc_west_x $core_x1]
set_io_pin_constraint -pin_names $request_ports -region [format "bottom:%.3f-%.3f" $request_x0 $rb_x0]
set_io_pin_constraint -pin_names $row_low -region [format "bottom:%.3f-%.3f" {*}[lindex $rb_channels 0]]
set_io_pin_constraint -pin_names $row_high -region [format "bottom:%.3f-%.3f" {*}[lindex $rb_channels 1]]
set_io_pin_constraint -pin_names $west_ports -region left:*

# A pin order view gives each port's edge and its order along that edge, from an earlier release's pin view;
# the pins are placed afresh in the regions above, each region's ports as one group in that order.
if {![info exists pin_order_view]} {
  set pin_order_view ""
}
proc view_edges {view_file} {
  set view [open $view_file]
  set edges [dict create]
  foreach line [split [read $view] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [lindex $line 0] eq "units"} continue
    if {[lindex $line 0] eq "die"} {
      lassign $line - die_x die_y
      continue
    }
    lassign $line name layer_name x0 y0 x1 y1
    if {$x0 == 0} {
      dict set edges $name [list left [expr {($y0 + $y1) / 2.0}]]
    } elseif {$y0 == 0} {
      dict set edges $name [list bottom [expr {($x0 + $x1) / 2.0}]]
    } elseif {[info exists die_y] && $y1 == $die_y} {
      dict set edges $name [list top [expr {($x0 + $x1) / 2.0}]]
    } else {
      fail "$view_file: pin $name is not on the west, south or north edge"
    }
  }
  close $view
  return $edges
}
if {$pin_order_view ne ""} {
  set view_edges [view_edges $pin_order_view]
  set pin_groups {}
  foreach {group edge} [list $lookup_ports top $pooled_ports top $request_ports bottom $row_low bottom $row_high bottom \
      $west_ports left] {
    set ordered {}
    foreach name $group {
      if {![dict exists $view_edges $name]} { fail "$pin_order_view: no pin for port $name" }
      lassign [dict get $view_edges $name] view_edge position
      if {$view_edge ne $edge} { fail "$pin_order_view: port $name on the $view_edge edge, planned $edge" }
      lappend ordered [list $position $name]
    }
    lappend pin_groups $edge [lmap pair [lsort -real -index 0 $ordered] { lindex $pair 1 }]
  }
}

# where a port's pin lies along its edge
proc pin_position {bterm edge} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {$edge eq "left" ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}
}

if {$pin_view eq ""} {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2.0 -min_distance 0.1
  if {$pin_order_view ne ""} {
    # Within each region the pins keep the places and layers that place_pins chose, and the ports take them in
    # the view's order along the edge.
    foreach {edge names} $pin_groups {
      set slots {}
      foreach name $names {
        set bterm [$block findBTerm $name]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        lappend slots [list [pin_position $bterm $edge] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set slots [lsort -real -index 0 $slots]
      foreach name $names slot $slots {
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
          odb::dbBPin_destroy $bpin
        }
        lassign $slot position layer x0 y0 x1 y1
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus PLACED
      }
    }
    # every port on its planned edge, in the view's order along it
    set die_box [$block getDieArea]
    set placed_edges [dict create]
    foreach bterm [$block getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[$box xMin] == [$die_box xMin]} {
        set edge left
      } elseif {[$box yMin] == [$die_box yMin]} {
        set edge bottom
      } elseif {[$box yMax] == [$die_box yMax]} {
        set edge top
      } else {
        fail "port [$bterm getName] is not on the west, south or north edge"
      }
      dict lappend placed_edges $edge [list [pin_position $bterm $edge] [$bterm getName]]
    }
    foreach edge {left bottom top} {
      set planned {}
      dict for {name entry} $view_edges {
        if {[lindex $entry 0] eq $edge} { lappend planned [list [lindex $entry 1] $name] }
      }
      set planned [lmap pair [lsort -real -index 0 $planned] { lindex $pair 1 }]
      set found [lmap pair [lsort -real -index 0 [dict get $placed_edges $edge]] { lindex $pair 1 }]
      if {$found ne $planned} {
        fail "pins on the $edge edge are not in the order of $pin_order_view"
      }
      puts "floorplan: [llength $found] pins on the $edge edge in the order of $pin_order_view"
    }
  }
} else {
  # pins of an earlier release, so that the layout fits its slot
  set view [open $pin_view]
  set units [$block getDbUnitsPerMicron]
  set kept 0
  foreach line [split [read $view] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    switch [lindex $line 0] {
      units {
        if {[lindex $line 1] != $units} { fail "$pin_view is in [lindex $line 1] units a micron, the layout in $units" }
      }
      die {
        set die_box [$block getDieArea]
        if {[lrange $line 1 2] ne [list [$die_box xMax] [$die_box yMax]]} { fail "$pin_view is for a die of [lrange $line 1 2]" }
      }
      default {
        lassign $line name layer_name x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} { fail "$pin_view: no port $name or layer $layer_name" }
        foreach bpin [$bterm getBPins] {
          odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus PLACED
        incr kept
      }
    }
  }
  close $view
  if {$kept != [llength $placed]} { fail "$pin_view places $kept of [llength $placed] ports" }
  puts "floorplan: $kept pins from $pin_view"
}

# report
set report [open $results_dir/reports/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "scan netlist cells %.1f um2, macros %.1f um2, start utilization %.2f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-40s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  }
}
close $report

save_stage 1_floorplan
