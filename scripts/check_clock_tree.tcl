foreach name {CHECK_DEF CHECK_SPEF CHECK_CORNER CHECK_SDC SKEW_LIMIT_PCT LATENCY_LIMIT_PCT TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS} {
    if {![info exists ::env($name)]} {
        puts stderr "check_clock_tree: $name is not set"
        exit 2
    }
}
set libraries_name "$::env(CHECK_CORNER)_LIBS"
if {![info exists ::env($libraries_name)]} {
    puts stderr "check_clock_tree: $libraries_name is not set"
    exit 2
}
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
    if {![file exists $file]} {
        puts stderr "check_clock_tree: $file does not exist, so there is no routed layout to measure"
        exit 1
    }
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env($libraries_name) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# latency of the rising edge at every register clock pin, skew as its spread
set faults 0
set measured 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set latencies {}
    foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        lappend latencies $early $late
    }
    if {[llength $latencies] == 0} {
        puts "check_clock_tree: $name reaches no register"
        incr faults
        continue
    }
    incr measured
    set least [tcl::mathfunc::min {*}$latencies]
    set most [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$most - $least}]
    set skew_limit [expr {$period * $::env(SKEW_LIMIT_PCT) / 100.0}]
    set latency_limit [expr {$period * $::env(LATENCY_LIMIT_PCT) / 100.0}]
    puts [format "%s %s: %d pins, latency %.1f to %.1f ps (mean %.1f, limit %.1f), skew %.1f ps (limit %.1f)" \
        $name $::env(CHECK_CORNER) [expr {[llength $latencies] / 2}] $least $most $mean $latency_limit $skew $skew_limit]
    if {$skew > $skew_limit || $most > $latency_limit} {
        incr faults
    }
}

if {$measured == 0 || $faults > 0} {
    puts "check_clock_tree: FAIL"
    exit 1
}
puts "check_clock_tree: PASS"
