foreach name {CHECK_DEF CHECK_SPEF CHECK_CORNER CHECK_SDC SKEW_LIMIT_PCT LATENCY_LIMIT_PCT MACRO_OFFSET_LIMIT_PCT TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS} {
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

# Latency of the rising edge at every register clock pin, midway between early and late, and skew as its spread
# over the flops. A pin with no finite arrival is not clocked in this mode: a clock gate whose test enable is held
# at 1 by case analysis stops the timer's clock, so shift mode sees only the ungated flops.
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [string map {\\ ""} [$inst getName]]
    }
}
set faults 0
set measured 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set flops {}
    set macros {}
    set untimed 0
    set sinks [all_registers -clock $name -rise_clock $name -clock_pins]
    foreach macro $macro_names {
        foreach pin [get_pins -quiet [string map {[ \[ ] \]} $macro]/*clk] {
            if {$name in [lmap found [get_property $pin clocks] { get_name $found }]} {
                lappend sinks $pin
            }
        }
    }
    set seen {}
    foreach pin $sinks {
        set pin_name [get_full_name $pin]
        if {[dict exists $seen $pin_name]} continue
        dict set seen $pin_name 1
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
            incr untimed
            continue
        }
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {$owner in $macro_names} {
            lappend macros [expr {($early + $late) / 2.0}]
        } else {
            lappend flops [expr {($early + $late) / 2.0}]
        }
    }
    if {[llength $flops] == 0} {
        puts "check_clock_tree: $name reaches no register with a finite arrival"
        incr faults
        continue
    }
    incr measured
    set least [tcl::mathfunc::min {*}$flops]
    set most [tcl::mathfunc::max {*}$flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set skew [expr {$most - $least}]
    set skew_limit [expr {$period * $::env(SKEW_LIMIT_PCT) / 100.0}]
    set latency_limit [expr {$period * $::env(LATENCY_LIMIT_PCT) / 100.0}]
    puts [format "%s %s: %d flops, latency %.1f to %.1f ps (mean %.1f, limit %.1f), skew %.1f ps (limit %.1f), %d pins untimed" \
        $name $::env(CHECK_CORNER) [llength $flops] $least $most $mean $latency_limit $skew $skew_limit $untimed]
    if {$skew > $skew_limit || $most > $latency_limit} {
        incr faults
    }
    if {[llength $macros] > 0} {
        set offsets [lmap latency $macros { expr {$latency - $mean} }]
        set offset_limit [expr {$period * $::env(MACRO_OFFSET_LIMIT_PCT) / 100.0}]
        set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
        puts [format "%s %s: %d macro clock pins, %.1f to %.1f ps from the flops' mean (limit %.1f)" $name $::env(CHECK_CORNER) \
            [llength $macros] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $offset_limit]
        if {$worst > $offset_limit} {
            incr faults
        }
    }
}

if {$measured == 0 || $faults > 0} {
    puts "check_clock_tree: FAIL"
    exit 1
}
puts "check_clock_tree: PASS"
