foreach name {CHECK_DEF TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)]} {
        puts stderr "check_placed: $name is not set"
        exit 2
    }
}
if {![file exists $::env(CHECK_DEF)]} {
    puts stderr "check_placed: $::env(CHECK_DEF) does not exist"
    exit 1
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]

# the floorplan's macro grid: y on the macro step, and an edge-pin track just outside each pin
source [file join [file dirname [info script]] .. flow settings.tcl]
set dbu_per_micron [$block getDbUnitsPerMicron]
set y_step [expr {int(round($macro_y_step * $dbu_per_micron))}]
set track_offset [expr {int(round($pin_track_offset * $dbu_per_micron))}]
set pin_track [$block findTrackGrid [$tech findLayer $pin_access_layer]]
if {$pin_track eq "NULL" || $pin_track eq ""} {
    puts stderr "check_placed: $::env(CHECK_DEF) has no $pin_access_layer tracks"
    exit 1
}
lassign [$pin_track getGridPatternX 0] track_origin track_count track_step
set die [$block getDieArea]
set faults 0

proc fault {text} {
    incr ::faults
    if {$::faults <= 20} {
        puts "check_placed: $text"
    }
}

# macros: placed, inside the core, on the grid, facing west or east, apart
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fault "macro $name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fault "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        fault "macro $name is off the manufacturing grid"
    }
    if {[$box yMin] % $y_step != 0} {
        fault "macro $name lies at y [$box yMin], off the floorplan's $macro_y_step um macro step"
    }
    set pin_centre ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        break
    }
    if {$pin_centre eq ""} {
        fault "macro $name has no signal pin"
    } else {
        set track_x [expr {[$inst getOrient] eq "MY" ? $pin_centre + $track_offset : $pin_centre - $track_offset}]
        if {($track_x - $track_origin) % $track_step != 0} {
            fault "macro $name has no $pin_access_layer track $pin_track_offset um outside its edge pins"
        }
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fault "macro $name has orientation [$inst getOrient], where R0 or MY keeps its pins west or east"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# supplies: every power and ground pin on a supply net of its kind
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            fault "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        } elseif {[$net getSigType] ne $kind} {
            fault "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}

puts "check_placed: [llength $macros] macros, $supply_pins supply pins, $faults faults"
if {[llength $macros] == 0 || $supply_pins == 0} {
    puts "check_placed: FAIL, nothing to check in $::env(CHECK_DEF)"
    exit 1
}
if {$faults > 0} {
    puts "check_placed: FAIL"
    exit 1
}
puts "check_placed: PASS"
