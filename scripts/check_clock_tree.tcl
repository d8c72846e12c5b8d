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
if {![regexp {_([a-z]+)\.sdc$} [file tail $::env(CHECK_SDC)] -> mode]} {
    puts stderr "check_clock_tree: no mode in the name of $::env(CHECK_SDC)"
    exit 2
}
set tag "$mode $::env(CHECK_CORNER)"

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env($libraries_name) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# The timer has no query for a clock-path slew limit, so each set_max_transition -clock_path is recorded as the
# constraints are read.
set clock_slew_limits {}
rename sta::set_slew_limit_clk sta::set_slew_limit_clk_recorded
proc sta::set_slew_limit_clk {clock edges path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        set name [get_name $clock]
        if {![dict exists $::clock_slew_limits $name] || $slew < [dict get $::clock_slew_limits $name]} {
            dict set ::clock_slew_limits $name $slew
        }
    }
    sta::set_slew_limit_clk_recorded $clock $edges $path_type $min_max $slew
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# The timer passes no rising edge through a clock gate whose test enable is held at 1, which leaves every gated
# register untimed in shift. Release scan_en in every mode: the gate's rising clock arc has no condition on the test
# enable, so the arrivals and slews are those of the mode.
unset_case_analysis [get_ports scan_en]

# every register and macro clock pin of the layout, by master
set expected_flops {}
set flop_instances {}
set expected_macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock]} {
        foreach mterm [$master getMTerms] {
            if {[regexp {^[rw]?clk$} [$mterm getName]]} {
                dict set expected_macro_pins "$name/[$mterm getName]" 1
            }
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        dict set expected_flops $name 1
        dict set flop_instances $name $inst
    }
}

# Spare flops stand unclocked in the base layers, so each listed one whose clock pin is held on its own tie
# net is no sink. A listed flop on any other net stays expected, and fails below if no clock reaches it.
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
    if {[catch {open $::env(SPARE_LIST)} handle]} {
        puts "check_clock_tree $tag: cannot read the spare list $::env(SPARE_LIST)"
        exit 1
    }
    set rows [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {[lindex $rows 0] ne [join {instance kind cluster x_um y_um tie_net} "\t"]} {
        puts "check_clock_tree $tag: $::env(SPARE_LIST) has no spare list header"
        exit 1
    }
    set spare_faults 0
    set listed 0
    set left_out 0
    set kept {}
    set number 1
    foreach row [lrange $rows 1 end] {
        incr number
        set fields [split $row "\t"]
        if {[llength $fields] != 6 || "" in $fields} {
            puts "check_clock_tree $tag: $::env(SPARE_LIST):$number is not understood"
            exit 1
        }
        lassign $fields instance kind cluster x y tie_net
        set instance [string map {\\ ""} $instance]
        if {![regexp {^(DFF|SDF|DHL|DLL)} $kind]} continue
        incr listed
        if {![dict exists $flop_instances $instance]} {
            puts "check_clock_tree $tag: spare $instance of the list is no flop of the layout"
            incr spare_faults
            continue
        }
        set inst [dict get $flop_instances $instance]
        if {[[$inst getMaster] getName] ne $kind} {
            puts "check_clock_tree $tag: spare $instance is a [[$inst getMaster] getName] in the layout, not a $kind"
            incr spare_faults
            continue
        }
        # a spare whose inputs share both of its cluster's tie nets lists them with a comma
        set tie_nets [lmap tie [split $tie_net ,] { string map {\\ ""} $tie }]
        set on_tie 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [string map {\\ ""} [$net getName]] ni $tie_nets} continue
            set drivers {}
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    lappend drivers [[[$pin getInst] getMaster] getName]
                }
            }
            if {[llength $drivers] == 1 && [regexp {^TIE} [lindex $drivers 0]]} {
                set on_tie 1
            }
        }
        if {$on_tie} {
            dict unset expected_flops $instance
            incr left_out
        } else {
            lappend kept $instance
        }
    }
    puts "check_clock_tree $tag: $left_out of $listed listed spare flops left out, their clock pins on their own tie nets"
    if {[llength $kept] > 0} {
        puts "check_clock_tree $tag: [llength $kept] listed spare flops kept as sinks, their clock pins not on their tie nets, for example [join [lrange $kept 0 4] {, }]"
    }
    if {$spare_faults > 0} {
        puts "check_clock_tree $tag: FAIL, the spare list does not match the layout"
        exit 1
    }
}

# slew at every pin of each clock's tree, from the port through buffers and gates to the sinks
set tree_pins {}
set tree_slew {}
set tree_worst_pin {}
set clock_sources [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]]
foreach pin [concat $clock_sources [get_pins -hierarchical *]] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} continue
    set slew [get_property $pin slew_max]
    foreach clock $clocks {
        set name [get_name $clock]
        dict incr tree_pins $name
        if {![dict exists $tree_slew $name] || $slew > [dict get $tree_slew $name]} {
            dict set tree_slew $name $slew
            dict set tree_worst_pin $name [get_full_name $pin]
        }
    }
}

# latency at every sink, midway between early and late, and skew as its spread over the flops
set faults 0
set measured_flops {}
set measured_macro_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set flops {}
    set macros {}
    set flop_slew 0.0
    set macro_slew 0.0
    set untimed 0
    set sinks [all_registers -clock $name -clock_pins]
    foreach pin_name [dict keys $expected_macro_pins] {
        set pin [get_pins -quiet [string map {[ \[ ] \]} $pin_name]]
        if {$pin ne "" && $name in [lmap found [get_property $pin clocks] { get_name $found }]} {
            lappend sinks $pin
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
        set slew [get_property $pin slew_max]
        if {[dict exists $expected_macro_pins $pin_name]} {
            lappend macros [expr {($early + $late) / 2.0}]
            set macro_slew [expr {max($macro_slew, $slew)}]
            dict incr measured_macro_pins $pin_name
        } else {
            lappend flops [expr {($early + $late) / 2.0}]
            set flop_slew [expr {max($flop_slew, $slew)}]
            dict incr measured_flops [get_full_name [get_cells -of_objects $pin]]
        }
    }
    if {[llength $flops] == 0} {
        puts "$name $tag: reaches no register with a finite arrival"
        incr faults
        continue
    }

    set least [tcl::mathfunc::min {*}$flops]
    set most [tcl::mathfunc::max {*}$flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set skew [expr {$most - $least}]
    set skew_limit [expr {$period * $::env(SKEW_LIMIT_PCT) / 100.0}]
    set latency_limit [expr {$period * $::env(LATENCY_LIMIT_PCT) / 100.0}]
    puts [format "%s %s: %d flops, latency %.1f to %.1f ps (mean %.1f, limit %.1f), skew %.1f ps (limit %.1f), slew %.1f ps, %d pins untimed" \
        $name $tag [llength $flops] $least $most $mean $latency_limit $skew $skew_limit $flop_slew $untimed]
    if {$skew > $skew_limit || $most > $latency_limit || $untimed > 0} {
        incr faults
    }

    if {[llength $macros] > 0} {
        set offsets [lmap latency $macros { expr {$latency - $mean} }]
        set offset_limit [expr {$period * $::env(MACRO_OFFSET_LIMIT_PCT) / 100.0}]
        set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
        puts [format "%s %s: %d macro clock pins, %.1f to %.1f ps from the flops' mean (limit %.1f), slew %.1f ps" $name $tag \
            [llength $macros] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $offset_limit $macro_slew]
        if {$worst > $offset_limit} {
            incr faults
        }
    }

    set tree_worst [dict get $tree_slew $name]
    set limit_text "no clock-path limit in the constraints"
    if {[info exists ::env(REQUIRE_CLOCK_SLEW_LIMIT)] && $::env(REQUIRE_CLOCK_SLEW_LIMIT) && ![dict exists $clock_slew_limits $name]} {
        set limit_text "no clock-path limit in the constraints, where one is required"
        incr faults
    }
    if {[dict exists $clock_slew_limits $name]} {
        set slew_limit [sta::time_sta_ui [dict get $clock_slew_limits $name]]
        set limit_text [format "limit %.1f" $slew_limit]
        if {$tree_worst > $slew_limit} {
            set limit_text "over the limit of [format %.1f $slew_limit]"
            incr faults
        }
    }
    puts [format "%s %s: %d pins of the tree, slew at most %.1f ps (%s), %s" $name $tag \
        [dict get $tree_pins $name] $tree_worst [dict get $tree_worst_pin $name] $limit_text]
}

# every register and macro clock pin measured exactly once
set flop_count [dict size $expected_flops]
set macro_count [dict size $expected_macro_pins]
set flop_total [tcl::mathop::+ 0 {*}[dict values $measured_flops]]
set macro_total [tcl::mathop::+ 0 {*}[dict values $measured_macro_pins]]
puts "check_clock_tree $tag: $flop_total of $flop_count flops and $macro_total of $macro_count macro clock pins measured"
if {$flop_count == 0 || $macro_count == 0} {
    puts "check_clock_tree $tag: the layout holds no registers or no macro clock pins"
    incr faults
}
set missing {}
foreach sink [concat [dict keys $expected_flops] [dict keys $expected_macro_pins]] {
    if {![dict exists $measured_flops $sink] && ![dict exists $measured_macro_pins $sink]} {
        lappend missing $sink
    }
}
if {$flop_total != $flop_count || $macro_total != $macro_count || [llength $missing] > 0} {
    puts "check_clock_tree $tag: [llength $missing] sinks not measured, for example [join [lrange $missing 0 4] {, }]"
    incr faults
}

# leaf of each named flop
proc timed_pin {name} {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if {$pin eq ""} {
        return ""
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
        return ""
    }
    return [list [expr {($early + $late) / 2.0}] [get_property $pin slew_max] [lmap clock [get_property $pin clocks] { get_name $clock }]]
}
set report_flops {}
if {[info exists ::env(CLOCK_REPORT_FLOPS)]} {
    set report_flops [lmap flop $::env(CLOCK_REPORT_FLOPS) { string map {\\ ""} $flop }]
}
foreach flop $report_flops {
    if {![dict exists $flop_instances $flop]} {
        puts "check_clock_tree $tag: flop $flop to report is no flop of the layout"
        incr faults
        continue
    }
    set clock_pins [lmap iterm [[dict get $flop_instances $flop] getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set iterm
    }]
    set net [expr {[llength $clock_pins] == 1 ? [[lindex $clock_pins 0] getNet] : "NULL"}]
    set own [expr {$net eq "NULL" ? "" : [timed_pin "$flop/[[[lindex $clock_pins 0] getMTerm] getName]"]}]
    if {$own eq "" || [llength [lindex $own 2]] == 0} {
        puts "check_clock_tree $tag: flop $flop to report has no clock at its clock pin"
        incr faults
        continue
    }
    lassign $own arrival slew clocks
    set leaf [string map {\\ ""} [$net getName]]
    set arrivals {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr sinks
        set sink [timed_pin "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        if {$sink ne ""} {
            lappend arrivals [lindex $sink 0]
        }
    }
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    puts [format "check_clock_tree %s: flop %s on leaf %s (%s), %d sinks (%d timed), arrival %.1f to %.1f ps (spread %.1f), flop %.1f ps, clock pin slew %.1f ps" \
        $tag $flop $leaf [join $clocks ,] $sinks [llength $arrivals] $least $most [expr {$most - $least}] $arrival $slew]
}

if {$faults > 0} {
    puts "check_clock_tree $tag: FAIL"
    exit 1
}
puts "check_clock_tree $tag: PASS"
