foreach name {TIMING_DEF TIMING_SPEF TIMING_MODE TIMING_CORNER TIMING_SDC TIMING_OUT TIMING_MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        puts stderr "report_timing: $name is not set"
        exit 2
    }
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
if {![info exists ::env(${corner}_LIBS)]} {
    puts stderr "report_timing: ${corner}_LIBS is not set"
    exit 2
}
set inputs [concat $::env(TIMING_DEF) $::env(TIMING_SDC) $::env(TIMING_MACRO_LIBS) $::env(TIMING_SPEF)]
foreach file $inputs {
    if {![file exists $file]} {
        puts stderr "report_timing: $file does not exist"
        exit 1
    }
}
set out $::env(TIMING_OUT)
file mkdir $out

# layout and one corner's libraries
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env(${corner}_LIBS) $::env(TIMING_MACRO_LIBS)] {
    read_liberty $library
}
read_def $::env(TIMING_DEF)

# parasitics
# The extractor leaves the timer unannotated in its own session, so extracted parasitics are written out and read back.
if {$::env(TIMING_SPEF) eq ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $out/extracted.spef
    write_spef $spef
} else {
    set spef $::env(TIMING_SPEF)
}
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts stderr "report_timing: no parasitic annotation summary"
    exit 1
}

# drivers without parasitics, each with its load count
# An output that drives nothing has no wire and so no parasitics (unused full-adder carries and SRAM read
# bits). A driver with a load would be timed without its wire, as with a parasitics file of another layout or
# a net that the extraction missed, so it fails the report.
set block [ord::get_db_block]
set listing [open $out/unannotated.txt w]
set loaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers} $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
        set net [$port getNet]
    } else {
        puts stderr "report_timing: unparsed driver in the annotation report: $line"
        exit 1
    }
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    puts $listing "$name\t$loads"
    if {$loads > 0} {
        puts stderr "report_timing: $name drives $loads pins but has no parasitics from $spef"
        incr loaded
    }
}
close $listing
if {$loaded > 0} {
    puts stderr "report_timing: $loaded of $unannotated drivers without parasitics have a load"
    exit 1
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
write_sdc -no_timestamp -digits 4 $out/constraints.sdc

set summary [open $out/summary.tsv w]
proc row {args} {
    puts $::summary [join $args \t]
}
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    return [get_name $clock]
}
proc slack_text {slack} {
    if {$slack eq "" || abs($slack) > 1e9} {
        return -
    }
    return [format %.3f $slack]
}
row session $mode $corner $::env(TIMING_DEF) $spef $::env(TIMING_SDC)
row annotation $unannotated

# every timed endpoint, once in each path group
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set groups [concat $clock_names [list "path delay" asynchronous "gated clock"]]
set worst_pairs [dict create max {} min {}]
foreach side {max min} {
    set endpoints {}
    foreach group $groups {
        set ends [find_timing_paths -path_group [list $group] -path_delay $side \
            -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set worst {}
        set total 0.0
        set failing 0
        foreach end $ends {
            set slack [get_property $end slack]
            set finish [get_property $end endpoint]
            dict set endpoints [get_full_name $finish] 1
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            set kind [expr {$group eq "path delay" ? "max_delay" : "clock"}]
            set pair [list [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] $kind]
            if {![dict exists $worst_pairs $side $pair] || $slack < [lindex [dict get $worst_pairs $side $pair] 0]} {
                dict set worst_pairs $side $pair [list $slack [get_property $end startpoint] $finish]
            }
        }
        if {[llength $ends] > 0} {
            row group $side $group [slack_text $worst] [format %.3f $total] $failing [llength $ends]
        } elseif {$group in $clock_names} {
            puts stderr "report_timing: $group times no endpoint for $side paths"
            exit 1
        }
    }
    row endpoints $side [dict size $endpoints]
}

# register clock pins that no clock edge reaches
# A clock gate whose test enable is held at 1 can stop the edge in some timers, so the pin is judged by its arrival.
set unclocked 0
set clocked_pins [dict create]
foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || abs($late) > 1e9} {
        incr unclocked
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend clocked_pins [get_name $clock] $pin
    }
}
row registers [llength [all_registers -clock_pins]] $unclocked

# worst path of each clock pair
set paths_report $out/paths.rpt
file delete $paths_report
proc report_path {title side start finish} {
    set file [open $::paths_report a]
    puts $file "\n$title"
    close $file
    set from [expr {[get_property $start is_port] ? [get_ports [get_full_name $start]] : [get_cells -of_objects $start]}]
    report_checks -path_delay $side -from $from -to $finish -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $::paths_report
}
foreach side {max min} {
    foreach pair [lsort [dict keys [dict get $worst_pairs $side]]] {
        lassign [dict get $worst_pairs $side $pair] slack start finish
        row pair $side {*}$pair [slack_text $slack] [get_full_name $start] [get_full_name $finish]
        report_path "pair $side $pair" $side $start $finish
    }
}

# port groups of the specification's limits, by edge; clock ports carry no data paths
proc port_group {name} {
    if {[string match lk_* $name] || [string match po_* $name]} {
        return north
    }
    if {[string match rr_* $name] || [string match rq_* $name]} {
        return south
    }
    return west
}
set clock_ports [get_ports $clock_names]
set group_ports [dict create]
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$port in $clock_ports || $direction ni {input output}} continue
    dict lappend group_ports "[port_group [get_full_name $port]] $direction" $port
}
foreach group {north south west} {
    set inputs [expr {[dict exists $group_ports "$group input"] ? [dict get $group_ports "$group input"] : {}}]
    set outputs [expr {[dict exists $group_ports "$group output"] ? [dict get $group_ports "$group output"] : {}}]
    foreach {direction selected option} [list input $inputs -from output $outputs -to] {
        if {[llength $selected] == 0} continue
        foreach side {max min} {
            set ends [find_timing_paths $option $selected -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] == 0} {
                row port $group $direction $side - - -
                continue
            }
            set end [lindex $ends 0]
            set start [get_property $end startpoint]
            set finish [get_property $end endpoint]
            row port $group $direction $side [slack_text [get_property $end slack]] [get_full_name $start] [get_full_name $finish]
            report_path "port $group $direction $side" $side $start $finish
        }
    }
}

# port delays as read back from the timer
set delays [dict create]
set constraints [open $out/constraints.sdc]
while {[gets $constraints line] >= 0} {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) .*\[get_ports \{(.+)\}\]$} \
            $line -> direction value clock side port]} {
        puts stderr "report_timing: unparsed delay in $out/constraints.sdc: $line"
        exit 1
    }
    set group [port_group $port]
    set reference [expr {[string match {*-reference_pin*} $line] ? "mean" : "edge"}]
    dict set delays "$group $direction [string range $side 1 end] $clock $reference [format %.1f $value]" 1
}
close $constraints
foreach key [lsort [dict keys $delays]] {
    row delay {*}$key
}

# insertion delay at the register clock pins, midway between the early and late arrival
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [string map {\\ ""} [$inst getName]]
    }
}
foreach clock $clock_names {
    set flops {}
    set macros {}
    set pins [expr {[dict exists $clocked_pins $clock] ? [dict get $clocked_pins $clock] : {}}]
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} continue
        set arrival [expr {($early + $late) / 2.0}]
        if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} {
            lappend macros $arrival
        } else {
            lappend flops $arrival
        }
    }
    if {[llength $flops] == 0} {
        row latency $clock 0 - - - - [llength $macros] - -
        continue
    }
    set least [tcl::mathfunc::min {*}$flops]
    set most [tcl::mathfunc::max {*}$flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set macro_range [list - -]
    if {[llength $macros] > 0} {
        set macro_range [list [format %.3f [tcl::mathfunc::min {*}$macros]] [format %.3f [tcl::mathfunc::max {*}$macros]]]
    }
    row latency $clock [llength $flops] [format %.3f $least] [format %.3f $mean] [format %.3f $most] \
        [format %.3f [expr {$most - $least}]] [llength $macros] {*}$macro_range
}

close $summary
puts "report_timing: $mode $corner written to $out"
