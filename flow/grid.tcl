source [file join [file dirname [info script]] common.tcl]

require_stage_input 2_scan
load_stage 2_scan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# bump view
set bumps {}
set bump_file [open $bump_view]
while {[gets $bump_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    die {}
    pitch {
      set pitch [lindex $words 1]
    }
    VDD -
    VSS {
      lappend bumps $words
    }
    default {
      fail "bump view line not understood: $line"
    }
  }
}
close $bump_file
if {![info exists pitch] || [llength $bumps] == 0} {
  fail "bump view $bump_view holds no pitch or no bumps"
}

# the view must hold exactly one bump in each 50 um square whose centre lies on this die
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set expected {}
for {set row 0} {($row + 0.5) * $pitch <= $die_height} {incr row} {
  for {set column 0} {($column + 0.5) * $pitch <= $die_width} {incr column} {
    lappend expected [list [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $column $row]
  }
}
set found [lsort [lmap bump $bumps { lrange $bump 0 2 }]]
if {$found ne [lsort $expected]} {
  fail "bump view does not match the die of $die_width x $die_height um: remake it from the floorplan"
}

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap offsets
# The M9 pairs repeat every 10 um, so each 50 um bump square sees the same pattern: VSS 2.5 um
# left of a bump centre and VDD 2.5 um right of it.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
proc strap_offset {strap centre origin} {
  set pitch [dict get $strap pitch]
  expr {fmod(fmod($centre - $origin, $pitch) + $pitch, $pitch)}
}
set m8_offset [strap_offset $m8_strap 22.5 $core_y0]
set m9_offset [strap_offset $m9_strap 22.5 $core_x0]

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap offset} [list \
    M5 $m5_strap [dict get $m5_strap offset] \
    M6 $m6_strap [dict get $m6_strap offset] \
    M7 $m7_strap [dict get $m7_strap offset] \
    M8 $m8_strap $m8_offset \
    M9 $m9_strap $m9_offset] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macro grids
# The macros' supply pins are horizontal M4 bars, joined to the core grid's M5 straps above them.
# The narrow macros would see one or two of those straps, so they get dense M5 and M7 straps of their own,
# which carry their current up to M8 close to the macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}
define_pdn_grid -name narrow_macros -voltage_domains CORE -macro -cells $narrow_macro_cells \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid narrow_macros -layer M5 -width [dict get $macro_m5_strap width] \
  -spacing [dict get $macro_m5_strap spacing] -pitch [dict get $macro_m5_strap pitch] -offset [dict get $macro_m5_strap offset]
add_pdn_stripe -grid narrow_macros -layer M7 -width [dict get $macro_m7_strap width] \
  -spacing [dict get $macro_m7_strap spacing] -pitch [dict get $macro_m7_strap pitch] -offset [dict get $macro_m7_strap offset]
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}
add_pdn_connect -grid narrow_macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid narrow_macros -layers {M7 M8}

pdngen

# supply pins under the bumps
set m9 [$tech findLayer M9]
set half [expr {$bump_pad_size / 2.0}]
set report [open $results_dir/reports/bumps.rpt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach bump $bumps {
    lassign $bump bump_net column row x y
    if {$bump_net ne $net_name} continue
    set pad [list [dbu [expr {$x - $half}]] [dbu [expr {$y - $half}]] [dbu [expr {$x + $half}]] [dbu [expr {$y + $half}]]]
    set pin [odb::dbBPin_create $bterm]
    set area 0.0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
        set x0 [expr {max([$box xMin], [lindex $pad 0])}]
        set y0 [expr {max([$box yMin], [lindex $pad 1])}]
        set x1 [expr {min([$box xMax], [lindex $pad 2])}]
        set y1 [expr {min([$box yMax], [lindex $pad 3])}]
        if {$x1 > $x0 && $y1 > $y0} {
          odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
          set area [expr {$area + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
        }
      }
    }
    if {$area == 0.0} {
      fail "bump $net_name at ($x, $y) has no $net_name strap on M9 under it"
    }
    $pin setPlacementStatus FIRM
    puts $report [format "%s %5.1f %5.1f  M9 pin area %6.2f um2" $net_name $x $y $area]
  }
}
close $report

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
