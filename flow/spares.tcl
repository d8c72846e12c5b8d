source [file join [file dirname [info script]] common.tcl]

# spare cells in the base layers of a routed layout: clusters on the free sites nearest each tile's centre,
# every released cell held in place, inputs on the cluster's tie nets, outputs open
set start_db $::env(SPARES_START)
# A layout that takes its spares before routing saves them as a stage of its own, holds them fixed through the
# repair and legalization that follow, and gets its fill at the end of the flow.
if {![info exists spare_stage]} {
  set spare_stage 13_spares
}
if {![info exists spare_status]} {
  set spare_status PLACED
}
if {![info exists spare_fill]} {
  set spare_fill 1
}
if {![file exists $start_db]} {
  fail "missing start database $start_db"
}
read_libraries
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# released fill is put back where no spare stands
set released_fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || ([$master getName] in $fill_cells)} {
    lappend released_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}

# tiles that hold standard cells
proc logic_cell {inst} {
  set master [$inst getMaster]
  expr {[$master isCore] && ![$master isFiller] && [$master getName] ne $::tap_cell}
}

set tile [expr {round($spare_tile * $dbu)}]
set core [$block getCoreArea]
set tiles [dict create]
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {$y / $tile}] [expr {$x / $tile}]]
  dict lappend tiles $key [list $x $y]
}

# a cluster's target is the released cell nearest to a point beside the tile's centre, so that a centre
# inside a macro or a blocked channel still gives a target among the tile's own rows
proc nearest_cell {points x y} {
  set best ""
  foreach point $points {
    lassign $point px py
    set d [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
      set target $point
    }
  }
  return $target
}

set cluster_limit [expr {[info exists ::env(SPARES_CLUSTERS)] ? $::env(SPARES_CLUSTERS) : -1}]
set clusters {}
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $tiles]]] {
  lassign $key row column
  set centre_x [expr {$column * $tile + $tile / 2}]
  set centre_y [expr {$row * $tile + $tile / 2}]
  set control [expr {$centre_x < $spare_control_column_end * $dbu}]
  set count [expr {$control ? $spare_clusters_per_control_tile : $spare_clusters_per_tile}]
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {$count == 1 ? 0 : ($index - ($count - 1) / 2.0) * $tile / 8}]
    lassign [nearest_cell [dict get $tiles $key] [expr {$centre_x + $offset}] $centre_y] x y
    lappend clusters [list [llength $clusters] $key $x $y]
  }
}
if {$cluster_limit >= 0} {
  set clusters [lrange $clusters 0 [expr {$cluster_limit - 1}]]
}
puts "spares: [dict size $tiles] tiles hold standard cells, [llength $clusters] clusters"

# free runs of sites in each row, found by query of every placed cell, blockage and macro halo
set halo [expr {round($spare_macro_halo * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_levels [dict create]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set level [expr {[$box yMin] / $row_height}]
  dict lappend row_levels $level [llength $rows]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
proc take {x0 y0 x1 y1} {
  for {set level [expr {$y0 / $::row_height}]} {$level * $::row_height < $y1} {incr level} {
    dict lappend ::taken $level [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    take [expr {[$box xMin] - $halo}] [expr {max(0, [$box yMin] - $halo)}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } else {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set runs {}
dict for {level indices} $row_levels {
  set occupied [expr {[dict exists $taken $level] ? [lsort -integer -index 0 [dict get $taken $level]] : {}}]
  foreach index $indices {
    lassign [lindex $rows $index] row_x0 row_x1 row_y site orient
    set x $row_x0
    foreach interval [concat $occupied [list [list $row_x1 $row_x1]]] {
      lassign $interval left right
      set left [expr {min($left, $row_x1)}]
      if {$left > $x} {
        set start [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
        set end [expr {$row_x0 + (($left - $row_x0) / $site) * $site}]
        if {$end > $start} {
          lappend runs [list $start $end $row_y $orient $site]
        }
      }
      set x [expr {max($x, $right)}]
    }
  }
}
puts "spares: [llength $runs] free runs of sites in [llength $rows] rows"

# M2 tracks that released wires leave free: a tie net runs along one of its row's M2 tracks and drops to its
# pins with V1, because the rails on M1 and M2 stop it from leaving the row
set m2 [[ord::get_db_tech] findLayer M2]
set m2_tracks {}
set track_grid [$block findTrackGrid $m2]
foreach y [$track_grid getGridY] {
  set offset [expr {$y % $row_height}]
  if {$offset != 0 && $offset ni $m2_tracks} {
    lappend m2_tracks $offset
  }
}
set m2_clearance [expr {[$m2 getWidth] / 2 + [$m2 getSpacing]}]
# end-of-line and corner rules on M2 reach further than its plain spacing
set m2_end_clearance [expr {round($spare_m2_end_clearance * $dbu)}]
set blocked_tracks [dict create]
proc block_track {x0 y0 x1 y1} {
  for {set level [expr {max(0, $y0 - $::m2_clearance) / $::row_height}]} {$level * $::row_height < $y1 + $::m2_clearance} {incr level} {
    foreach offset $::m2_tracks {
      set y [expr {$level * $::row_height + $offset}]
      if {$y0 < $y + $::m2_clearance && $y1 > $y - $::m2_clearance} {
        dict lappend ::blocked_tracks $level,$offset [list [expr {$x0 - $::m2_end_clearance}] [expr {$x1 + $::m2_end_clearance}]]
      }
    }
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          foreach via_box [$box getViaBoxes] {
            if {[$via_box getTechLayer] eq $m2} {
              block_track [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
            }
          }
        } elseif {[$box getTechLayer] eq $m2} {
          block_track [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] vx vy
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] eq $m2} {
          block_track [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
            [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]
        }
      }
    } elseif {[$shape getTechLayer] eq $m2} {
      block_track [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

puts "spares: M2 tracks at [join [lmap offset $m2_tracks { microns $offset }] {, }] um in each row"

# cells: each cluster is packed into the free runs nearest its target, with a tie cell in each row group,
# since the rails on M1 and M2 stop a tie net from leaving its row. A spare flop reaches its D, SI, SE and
# CLK pins only along the M2 track of D from its left edge, so each flop gets its own tie cell there.
set tie_master [$db findMaster $spare_tie_cell]
set tie_width [$tie_master getWidth]

proc input_count {master} {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr inputs
    }
  }
  return $inputs
}

# each master's M2 shapes, pins and obstructions, which must not meet a released wire
proc m2_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $::m2} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$mterm getName]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $::m2} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
    }
  }
  return $boxes
}

set flops {}
set gates {}
dict set m2_of $tie_master [m2_boxes $tie_master]
foreach {master_name kind count} $spare_cluster {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  dict set m2_of $master [m2_boxes $master]
  for {set n 0} {$n < $count} {incr n} {
    set cell [list $master $kind $n [input_count $master]]
    if {[regexp {^(SDF|DFF)} $master_name]} {
      lappend flops $cell
    } else {
      lappend gates $cell
    }
  }
}

proc flipped {orient} {
  expr {$orient in {MX R180}}
}

proc box_in_row {box master row_y orient} {
  lassign $box x0 y0 x1 y1
  if {[flipped $orient]} {
    set height [$master getHeight]
    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
  }
  list $x0 [expr {$row_y + $y0}] $x1 [expr {$row_y + $y1}]
}

proc track_blocked {level offset x0 x1} {
  if {[dict exists $::blocked_tracks $level,$offset]} {
    foreach interval [dict get $::blocked_tracks $level,$offset] {
      lassign $interval left right
      if {$left < $x1 && $right > $x0} {
        return 1
      }
    }
  }
  return 0
}

proc fits {master x row_y orient} {
  set level [expr {$row_y / $::row_height}]
  foreach box [dict get $::m2_of $master] {
    lassign [box_in_row $box $master $row_y $orient] x0 y0 x1 y1
    foreach offset $::m2_tracks {
      set y [expr {$row_y + $offset}]
      if {$y0 < $y + $::m2_clearance && $y1 > $y - $::m2_clearance &&
          [track_blocked $level $offset [expr {$x + $x0}] [expr {$x + $x1}]]} {
        return 0
      }
    }
  }
  return 1
}

proc hold_m2 {master x row_y orient} {
  foreach box [dict get $::m2_of $master] {
    lassign [box_in_row $box $master $row_y $orient] x0 y0 x1 y1
    block_track [expr {$x + $x0}] $y0 [expr {$x + $x1}] $y1
  }
}

# the row's M2 tracks on which a via reaches every input of a master
proc input_tracks {master orient} {
  if {[dict exists $::track_cache $master,$orient]} {
    return [dict get $::track_cache $master,$orient]
  }
  set tracks $::m2_tracks
  foreach mterm [$master getMTerms] {
    if {!([$mterm getIoType] in {INPUT OUTPUT} && [$mterm getSigType] in {SIGNAL CLOCK})} continue
    if {[$mterm getIoType] eq "OUTPUT" && [$master getName] ne $::spare_tie_cell} continue
    set crossed {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ni [list $::m1 $::m2]} continue
        lassign [box_in_row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $master 0 $orient] x0 y0 x1 y1
        foreach offset $::m2_tracks {
          if {$y0 <= $offset - $::via_half && $y1 >= $offset + $::via_half} {
            lappend crossed $offset
          }
        }
      }
    }
    set tracks [lmap offset $tracks { expr {$offset in $crossed ? $offset : [continue]} }]
  }
  dict set ::track_cache $master,$orient $tracks
  return $tracks
}
set track_cache [dict create]
set m1 [[ord::get_db_tech] findLayer M1]
set via_half [expr {[$m2 getWidth] / 2}]

proc free_on {row_y tracks x0 x1} {
  set level [expr {$row_y / $::row_height}]
  foreach offset $tracks {
    if {![track_blocked $level $offset $x0 $x1]} {
      return $offset
    }
  }
  return ""
}

# the router may reach a flop's inputs on any track, so a flop stands where no released wire crosses it
proc all_free {row_y x0 x1} {
  set level [expr {$row_y / $::row_height}]
  foreach offset $::m2_tracks {
    if {[track_blocked $level $offset $x0 $x1]} {
      return 0
    }
  }
  return 1
}

proc common_tracks {cells orient} {
  set tracks [input_tracks $::tie_master $orient]
  foreach cell $cells {
    set own [input_tracks [lindex $cell 0] $orient]
    set tracks [lmap offset $tracks { expr {$offset in $own ? $offset : [continue]} }]
  }
  return $tracks
}

proc run_distance {run x y} {
  lassign $run start end row_y
  set dx [expr {$x < $start ? $start - $x : ($x > $end ? $x - $end : 0)}]
  expr {$dx + abs($row_y + $::row_height / 2 - $y)}
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $::spare_status
}

# where a unit of the given width may start in a run: nearest the target first, then the run's ends
proc starts {run width tx} {
  lassign $run start end row_y orient site
  set positions {}
  foreach x [list [expr {$tx - $width / 2}] $start [expr {$end - $width}]] {
    set x [expr {max($start, min($end - $width, $x))}]
    set x [expr {$start + (($x - $start) / $site) * $site}]
    if {$x >= $start && $x + $width <= $end && $x ni $positions} {
      lappend positions $x
    }
  }
  return $positions
}

proc nearby_runs {tx ty} {
  set nearby {}
  foreach run $::runs {
    set d [run_distance $run $tx $ty]
    if {$d < $::spare_search * $::dbu} {
      lappend nearby [list $d $run]
    }
  }
  lmap item [lsort -integer -index 0 $nearby] { lindex $item 1 }
}

# a unit takes [x, x + width) of a run; the rest stays free
proc use_run {run x width} {
  lassign $run start end row_y orient site
  set index [lsearch -exact $::runs $run]
  set pieces {}
  if {$x > $start} {
    lappend pieces [list $start $x $row_y $orient $site]
  }
  if {$x + $width < $end} {
    lappend pieces [list [expr {$x + $width}] $end $row_y $orient $site]
  }
  set ::runs [lreplace $::runs $index $index {*}$pieces]
}

proc new_cell {master name x row_y orient} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    fail "instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $row_y $orient
  hold_m2 $master $x $row_y $orient
  return $inst
}

set spares {}
set groups {}
foreach cluster $clusters {
  lassign $cluster id key tx ty
  set members {}
  set ties 0

  # flops, each with a tie cell at its left edge
  foreach cell $flops {
    lassign $cell master kind n
    set width [expr {$tie_width + [$master getWidth]}]
    set done 0
    foreach run [nearby_runs $tx $ty] {
      lassign $run start end row_y orient
      foreach x [starts $run $width $tx] {
        set flop_x [expr {$x + $tie_width}]
        if {![fits $master $flop_x $row_y $orient] || ![all_free $row_y $x [expr {$x + $width}]]} continue
        set tie [new_cell $tie_master spare_${id}_tie_$ties $x $row_y $orient]
        set flop [new_cell $master spare_${id}_${kind}_$n $flop_x $row_y $orient]
        use_run $run $x $width
        lappend groups [list $id $ties $tie [list $flop]]
        lappend members $tie $flop
        incr ties
        set done 1
        break
      }
      if {$done} break
    }
    if {!$done} {
      fail "cluster $id: no free sites within $spare_search um for [$master getName] $n"
    }
  }

  # gates in row groups, long runs first so that a cluster takes few rows
  set remaining $gates
  foreach least {6 1} {
    foreach run [nearby_runs $tx $ty] {
      if {![llength $remaining]} break
      lassign $run start end row_y orient site
      set width $tie_width
      set pins 0
      set group {}
      set rest {}
      foreach cell $remaining {
        lassign $cell master kind n inputs
        if {$width + [$master getWidth] <= $end - $start && $pins + $inputs <= $spare_tie_max_pins} {
          lappend group $cell
          set width [expr {$width + [$master getWidth]}]
          incr pins $inputs
        } else {
          lappend rest $cell
        }
      }
      if {[llength $group] < min($least, [llength $remaining])} continue
      set half [expr {[llength $group] / 2}]
      set order [concat [lrange $group 0 [expr {$half - 1}]] [list tie] [lrange $group $half end]]
      set chosen ""
      foreach x [starts $run $width $tx] {
        if {[free_on $row_y [common_tracks $group $orient] $x [expr {$x + $width}]] eq ""} continue
        set position $x
        set clear 1
        foreach cell $order {
          if {$cell eq "tie"} {
            set position [expr {$position + $tie_width}]
            continue
          }
          set master [lindex $cell 0]
          set own_m2 [llength [dict get $m2_of $master]]
          if {![fits $master $position $row_y $orient] ||
              ($own_m2 && ![all_free $row_y $position [expr {$position + [$master getWidth]}]])} {
            set clear 0
            break
          }
          set position [expr {$position + [$master getWidth]}]
        }
        if {$clear} {
          set chosen $x
          break
        }
      }
      if {$chosen eq ""} continue
      set remaining $rest
      set x $chosen
      set placed {}
      foreach cell $order {
        if {$cell eq "tie"} {
          set tie [new_cell $tie_master spare_${id}_tie_$ties $x $row_y $orient]
          set x [expr {$x + $tie_width}]
          continue
        }
        lassign $cell master kind n
        lappend placed [new_cell $master spare_${id}_${kind}_$n $x $row_y $orient]
        set x [expr {$x + [$master getWidth]}]
      }
      use_run $run $chosen $width
      lappend groups [list $id $ties $tie $placed]
      lappend members $tie {*}$placed
      incr ties
    }
  }
  if {[llength $remaining]} {
    fail "cluster $id: no free sites within $spare_search um for [llength $remaining] gates"
  }
  lappend spares [list $id $members]
}

# ties: each row group's inputs on its own tie net
set tie_nets {}
foreach group $groups {
  lassign $group id n tie placed
  set net [odb::dbNet_create $block spare_tie_${id}_$n]
  $net setSigType SIGNAL
  [$tie findITerm L] connect $net
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $net
      }
    }
  }
  $net setDoNotTouch 1
  lappend tie_nets $net
}
foreach entry $spares {
  foreach inst [lindex $entry 1] {
    $inst setDoNotTouch 1
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# where each cluster landed
foreach entry $spares cluster $clusters {
  lassign $entry id members
  lassign $cluster id key tx ty
  set far 0
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set far [expr {max($far, hypot($x - $tx, $y - $ty))}]
  }
  set count [llength $members]
  puts [format "spares: cluster %2d tile %-6s target %7.3f %7.3f um, centroid %7.3f %7.3f um, farthest cell %5.2f um" \
    $id [join $key ,] [microns $tx] [microns $ty] [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]] \
    [microns $far]]
}

# fill: released fill where it stays free, new fill in the gaps
set spare_boxes {}
foreach entry $spares {
  foreach inst [lindex $entry 1] {
    set box [$inst getBBox]
    lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
set left_out 0
foreach item $released_fill {
  lassign $item name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $spare_boxes {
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
    incr left_out
  }
}
puts "spares: $restored released fill cells restored, $left_out left out under spares"
if {$spare_fill} {
  filler_placement $fill_cells
}
global_connect
check_placement -verbose

set cells 0
foreach entry $spares {
  incr cells [llength [lindex $entry 1]]
}
puts "spares: [llength $spares] clusters, $cells cells, [llength $tie_nets] tie nets"
save_stage $spare_stage
