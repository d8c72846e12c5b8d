foreach name {CHECK_DEF TARGET_PCT TOLERANCE_PCT TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)]} {
        puts stderr "check_utilization: $name is not set"
        exit 2
    }
}
if {![file exists $::env(CHECK_DEF)]} {
    puts stderr "check_utilization: $::env(CHECK_DEF) does not exist"
    exit 1
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# Standard cells of the scan netlist and macros over the core, as the plan counts it. Synthesis leaves
# buffering to layout, so buffers in a placed layout are the flow's own and stay out of the count.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![regexp {^(TAPCELL|FILLER|DECAP|BUF|HB)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$core_area <= 0 || $cell_area <= 0} {
    puts stderr "check_utilization: no core or no cells in $::env(CHECK_DEF)"
    exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%% (plan %s%% within %s)" \
    $core_area $cell_area $macro_area $utilization $::env(TARGET_PCT) $::env(TOLERANCE_PCT)]
if {abs($utilization - $::env(TARGET_PCT)) > $::env(TOLERANCE_PCT)} {
    puts "check_utilization: FAIL"
    exit 1
}
puts "check_utilization: PASS"
