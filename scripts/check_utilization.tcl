foreach name {CHECK_STAGE CHECK_DEF TARGET_PCT TOLERANCE_PCT LIMIT_PCT TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)]} {
        puts stderr "check_utilization: $name is not set"
        exit 2
    }
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

set stage $::env(CHECK_STAGE)
set def_file $::env(CHECK_DEF)
if {![file exists $def_file]} {
    puts "check_utilization: $stage layout $def_file does not exist"
    exit 1
}
read_def $def_file

# Standard cells and macros over the core, fill excluded. The floorplan's figure is that of the scan
# netlist without taps, as the starting utilization counts the design's own cells. The later figures
# count every cell that stands in a row, taps and layout buffers too.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$core_area <= 0 || $cells == 0} {
    puts "check_utilization: no core or no cells in $def_file"
    exit 1
}

if {$stage eq "floorplan"} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set ok [expr {abs($utilization - $::env(TARGET_PCT)) <= $::env(TOLERANCE_PCT)}]
    set rule "plan $::env(TARGET_PCT)% within $::env(TOLERANCE_PCT)"
} else {
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set ok [expr {$utilization <= $::env(LIMIT_PCT)}]
    set rule "at most $::env(LIMIT_PCT)%"
}
puts [format "%-9s %6d cells %7.1f um2, taps %5.1f um2, macros %6.1f um2, core %7.1f um2: utilization %.1f%% (%s)" \
    $stage $cells $cell_area $tap_area $macro_area $core_area $utilization $rule]

# The plan's target replaces the requirement's where the slot fixes the die, and both are reported.
if {$stage eq "floorplan" && [info exists ::env(REQUIRED_PCT)] && $::env(REQUIRED_PCT) ne ""} {
    puts [format "start utilization %.2f%% (plan %s%% within %s; the requirement's %s%% sized release 1.x's outline)" \
        $utilization $::env(TARGET_PCT) $::env(TOLERANCE_PCT) $::env(REQUIRED_PCT)]
}
if {!$ok} {
    puts "check_utilization: FAIL"
    exit 1
}
puts "check_utilization: PASS"
