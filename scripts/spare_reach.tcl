foreach name {REACH_DEF REACH_SPEF REACH_SDC REACH_SPARES REACH_PLAN REACH_MACRO_LIBS REACH_OUT TECH_LEF CELL_LEFS MACRO_LEFS SS_LIBS} {
    if {![info exists ::env($name)]} {
        puts stderr "spare_reach: $name is not set"
        exit 2
    }
}
foreach file [concat $::env(REACH_DEF) $::env(REACH_SPEF) $::env(REACH_SDC) $::env(REACH_SPARES) $::env(REACH_PLAN) \
        $::env(REACH_MACRO_LIBS)] {
    if {![file exists $file]} {
        puts stderr "spare_reach: $file does not exist"
        exit 1
    }
}
set out $::env(REACH_OUT)
set fragments $out/fragments
set path_reports $out/paths
file mkdir $fragments $path_reports

proc fail {message} {
    puts stderr "spare_reach: FAIL $message"
    exit 1
}

# spare plan, from one or more settings files in order
set plan [interp create]
foreach plan_path $::env(REACH_PLAN) {
    set plan_file [open $plan_path]
    $plan eval [read $plan_file]
    close $plan_file
}
set reach_um [$plan eval {set spare_reach}]
set route_um [expr {$reach_um * sqrt(2.0)}]
set masters {}
foreach {master kind count} [$plan eval {set spare_cluster}] {
    dict set masters $kind $master
}
set kinds {nand2 nor2 inv buf}
foreach kind $kinds {
    if {![dict exists $masters $kind]} {
        fail "the plan has no spare kind $kind"
    }
}

# spare list
set list_file [open $::env(REACH_SPARES)]
if {[gets $list_file] ne "instance\tkind\tcluster\tx_um\ty_um\ttie_net"} {
    fail "$::env(REACH_SPARES) has no spare list header"
}
set spares {}
while {[gets $list_file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "unparsed spare list line: $line"
    }
    lassign $fields instance master cluster x y
    if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} $instance -> kind]} {
        fail "unparsed spare name: $instance"
    }
    dict lappend spares $kind [list $instance $cluster $x $y]
}
close $list_file

# layout, parasitics and constraints at SS
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env(SS_LIBS) $::env(REACH_MACRO_LIBS)] {
    read_liberty $library
}
read_def $::env(REACH_DEF)
read_spef $::env(REACH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REACH_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach kind $kinds {
    foreach spare [dict get $spares $kind] {
        if {[$block findInst [lindex $spare 0]] eq "NULL"} {
            fail "[lindex $spare 0] of the spare list is not in $::env(REACH_DEF)"
        }
    }
}

# drivers with a load but no parasitics
# Tie nets of spares taken off their tie lose their parasitics, which a constant net does not need.
proc check_annotation {source} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        fail "no parasitic annotation summary"
    }
    set block [ord::get_db_block]
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name] || [regexp {^spare_\d+_tie_\d+/} $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
            set net [$port getNet]
        } else {
            fail "unparsed driver in the annotation report: $line"
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            fail "$name drives [$net getName] but has no parasitics from $source"
        }
    }
}
check_annotation $::env(REACH_SPEF)

# worst setup path to each core endpoint
proc path_row {path} {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $path
}
set core_paths [lmap path [find_timing_paths -path_group core_clk -path_delay max -group_path_count 100000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] { path_row $path }]
set all_worst [lmap path [find_timing_paths -path_delay max -group_path_count 1] { path_row $path }]
set areas {
    filter {u_dup_filter.*}
    accumulator {u_accum.*}
    worst {*}
}
set tight {}
foreach {area pattern} $areas {
    set rows [expr {$area eq "worst" ? $all_worst : $core_paths}]
    set found [lsearch -all -inline -glob -index 1 $rows $pattern]
    foreach row [lsearch -all -inline -glob -index 2 $rows $pattern] {
        if {$row ni $found} {
            lappend found $row
        }
    }
    if {![llength $found]} {
        fail "no setup path starts or ends in $pattern"
    }
    dict set tight $area [lindex [lsort -real -index 0 $found] 0]
}
set worst_before [lindex [lsort -real [lmap row $all_worst { lindex $row 0 }]] 0]

# endpoint, net and driver by area
proc db_object {pin} {
    if {[get_property $pin is_port]} {
        return [[ord::get_db_block] findBTerm [get_full_name $pin]]
    }
    return [sta::sta_to_db_pin $pin]
}
proc spef_name {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    return "$instance:[[[sta::sta_to_db_pin $pin] getMTerm] getName]"
}
set path_nets {}
foreach area [dict keys $tight] {
    set path [lindex [dict get $tight $area] 3]
    set end [get_property $path endpoint]
    set net [[db_object $end] getNet]
    set driver [get_property [lindex [get_property $path points] end-1] pin]
    set arrivals {}
    foreach edge {rise fall} {
        dict set arrivals $edge [list [get_property $driver arrival_max_$edge] [get_property $end arrival_max_$edge]]
    }
    dict set tight $area [list {*}[lrange [dict get $tight $area] 0 2] $end $net $driver $arrivals]
    dict set path_nets [string map {\\ {}} [$net getName]] {}
}

# extracted capacitance and resistance by net
set spef [open $::env(REACH_SPEF)]
set name_map {}
set extracted {}
set blocks {}
set keep ""
set section ""
while {[gets $spef line] >= 0} {
    if {[string index $line 0] eq "*"} {
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            *NAME_MAP - *PORTS - *CONN - *CAP - *RES {
                set section [lindex $fields 0]
                if {$keep ne ""} {
                    dict lappend blocks $keep $line
                }
                continue
            }
            *D_NET {
                set token [lindex $fields 1]
                set name [expr {[dict exists $name_map $token] ? [dict get $name_map $token] : $token}]
                set name [string map {\\ {}} $name]
                dict set extracted $name [list [lindex $fields 2] 0.0]
                set resistance 0.0
                set keep [expr {[dict exists $path_nets $name] ? $name : ""}]
                if {$keep ne ""} {
                    dict set blocks $keep [list $line]
                }
                set section *D_NET
                continue
            }
            *END {
                if {$section ne "*NAME_MAP" && $section ne "*PORTS"} {
                    dict set extracted $name [list [lindex [dict get $extracted $name] 0] $resistance]
                    if {$keep ne ""} {
                        dict lappend blocks $keep $line
                    }
                    set keep ""
                    set section ""
                    continue
                }
            }
        }
    }
    if {$section eq "*NAME_MAP" && [regexp {^(\*\d+) (.*)$} $line -> token name]} {
        dict set name_map $token $name
        continue
    }
    if {$section eq "*RES"} {
        set resistance [expr {$resistance + [lindex [split $line " "] 3]}]
    }
    if {$keep ne ""} {
        dict lappend blocks $keep $line
    }
}
close $spef
foreach name [dict keys $path_nets] {
    if {![dict exists $blocks $name]} {
        fail "net $name of a tight path is not in $::env(REACH_SPEF)"
    }
}

# routed length of signal nets
set total_um 0.0
set total_pf 0.0
set total_ohm 0.0
set long_um 0.0
set long_pf 0.0
set long_ohm 0.0
set counted 0
set unrouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [string match spare_tie_* $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] == 0} {
        incr unrouted
        continue
    }
    set name [string map {\\ {}} $name]
    if {![dict exists $extracted $name]} {
        fail "routed net $name is not in $::env(REACH_SPEF)"
    }
    lassign [dict get $extracted $name] pf ohm
    set um [expr {double([$wire getLength]) / $dbu}]
    set total_um [expr {$total_um + $um}]
    set total_pf [expr {$total_pf + $pf}]
    set total_ohm [expr {$total_ohm + $ohm}]
    if {$um >= $reach_um / 2} {
        set long_um [expr {$long_um + $um}]
        set long_pf [expr {$long_pf + $pf}]
        set long_ohm [expr {$long_ohm + $ohm}]
    }
    incr counted
}
if {$counted == 0} {
    fail "no routed signal net"
}
set cap_per_um [expr {$total_pf / $total_um}]
set res_per_um [expr {$total_ohm / $total_um}]
set route_pf [expr {$cap_per_um * $route_um}]
set route_ohm [expr {$res_per_um * $route_um}]

# typical slew and pin load
set slews {}
set pin_caps {}
set lib_caps {}
foreach pin [get_pins *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set net [$iterm getNet]
    if {[$master isBlock] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match spare_* [$net getName]]} continue
    set source [$net getFirstOutput]
    if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0 || $slew > 1e6} continue
    lappend slews $slew
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![dict exists $lib_caps $key]} {
        dict set lib_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    lappend pin_caps [dict get $lib_caps $key]
}
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set typical_slew [median $slews]
set typical_pin_cap [median $pin_caps]

# far-end load
set load_kind ""
foreach kind $kinds {
    set cap [get_property [lindex [get_lib_pins */[dict get $masters $kind]/A] 0] capacitance]
    if {$load_kind eq "" || abs($cap - $typical_pin_cap) < abs($load_pin_cap - $typical_pin_cap)} {
        set load_kind $kind
        set load_pin_cap $cap
    }
}

# SPEF fragments
# Coupling capacitances are written to ground at the net's own node, as the timer counts them on read.
proc spef_header {file} {
    puts $file "*SPEF \"ieee 1481-1999\"\n*DESIGN \"[[ord::get_db_block] getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\""
    puts $file "*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $file "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
}
proc read_fragment {path nets} {
    set tokens {}
    foreach {name lines} $nets {
        foreach token [regexp -all -inline {\*\d+} [join $lines \n]] {
            dict set tokens $token {}
        }
    }
    set file [open $path w]
    spef_header $file
    if {[dict size $tokens]} {
        puts $file "*NAME_MAP"
        foreach token [dict keys $tokens] {
            puts $file "$token [dict get $::name_map $token]"
        }
        puts $file ""
    }
    foreach {name lines} $nets {
        puts $file [join $lines \n]
        puts $file ""
    }
    close $file
    read_spef $path
    check_annotation $path

    # wire capacitance as timed
    foreach {name lines} $nets {
        set net [expr {[dict exists $::name_map $name] ? [dict get $::name_map $name] : $name}]
        set found [get_nets -quiet [string map {\\ {} [ \\[ ] \\] * \\* ? \\?} $net]]
        if {[llength $found] != 1} {
            fail "net $net of $path is not in the layout"
        }
        with_output_to_variable listing { report_net -digits 6 $found }
        if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $listing -> wire_ff]} {
            fail "no wire capacitance of $net after reading $path"
        }
        set file_ff [expr {[lindex [split [lindex $lines 0] " "] 2] * 1000}]
        if {abs($wire_ff - $file_ff) > 0.001 + 0.001 * $file_ff} {
            fail "$net times with [format %.4f $wire_ff] fF of wire after reading $path, which gives [format %.4f $file_ff] fF"
        }
    }
}

# uniform RC line
proc ladder {from to net first um} {
    set segments [expr {max(1, int(ceil($um)))}]
    set segment_pf [expr {$::cap_per_um * $um / $segments}]
    set segment_ohm [expr {$::res_per_um * $um / $segments}]
    set nodes [list $from]
    for {set index 1} {$index < $segments} {incr index} {
        lappend nodes $net:[expr {$first + $index}]
    }
    lappend nodes $to
    set caps {}
    set resistors {}
    for {set index 0} {$index <= $segments} {incr index} {
        set share [expr {$index == 0 || $index == $segments ? 0.5 : 1.0}]
        lappend caps [list [lindex $nodes $index] [format %.6g [expr {$segment_pf * $share}]]]
        if {$index > 0} {
            lappend resistors [list [lindex $nodes $index-1] [lindex $nodes $index] [format %.6g $segment_ohm]]
        }
    }
    return [list $caps $resistors]
}

# D_NET text
proc net_block {name total connections caps resistors} {
    set lines [list "*D_NET $name [format %.6g $total]" *CONN {*}$connections *CAP]
    set index 0
    foreach cap $caps {
        lappend lines "[incr index] [join $cap]"
    }
    lappend lines *RES
    set index 0
    foreach resistor $resistors {
        lappend lines "[incr index] [join $resistor]"
    }
    lappend lines *END
    return $lines
}

# extracted net, couplings grounded
proc parse_block {lines} {
    set header [split [lindex $lines 0] " "]
    set section ""
    set connections {}
    set caps {}
    set resistors {}
    foreach line [lrange $lines 1 end] {
        if {$line in {*CONN *CAP *RES *END}} {
            set section $line
            continue
        }
        set fields [split $line " "]
        switch -- $section {
            *CONN { lappend connections $line }
            *CAP {
                if {[llength $fields] == 3} {
                    lappend caps [lrange $fields 1 2]
                } elseif {[llength $fields] == 4} {
                    lappend caps [list [lindex $fields 1] [lindex $fields 3]]
                } else {
                    fail "unparsed capacitance in [lindex $header 1]: $line"
                }
            }
            *RES {
                if {[llength $fields] != 4} {
                    fail "unparsed resistor in [lindex $header 1]: $line"
                }
                lappend resistors [lrange $fields 1 3]
            }
        }
    }
    return [list [lindex $header 1] [lindex $header 2] $connections $caps $resistors]
}
proc expand {token} {
    if {[regexp {^(\*\d+)(:.*)?$} $token -> index suffix]} {
        return [string map {\\ {}} [dict get $::name_map $index]]$suffix
    }
    return [string map {\\ {}} $token]
}

# setup slacks
proc slack_at {pin} {
    set paths [find_timing_paths -to $pin -path_delay max]
    if {![llength $paths]} {
        fail "no setup path to [get_full_name $pin]"
    }
    return [lindex $paths 0]
}
proc design_worst {} {
    lindex [lsort -real [lmap path [find_timing_paths -path_delay max -group_path_count 1] { get_property $path slack }]] 0
}

# nearest spare of a kind
proc nearest_spare {kind x y} {
    set best ""
    foreach spare [dict get $::spares $kind] {
        lassign $spare instance cluster spare_x spare_y
        set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $instance $distance $cluster]
        }
    }
    if {$best eq ""} {
        fail "no spare $kind in the spare list"
    }
    return $best
}
proc free_inputs {instance} {
    foreach iterm [[[ord::get_db_block] findInst $instance] getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
}

# one spare before each tight endpoint
set insertions {}
set timed_ends {}
foreach area [dict keys $tight] {
    lassign [dict get $tight $area] slack start end_name end net driver before
    if {[dict exists $timed_ends $end_name]} {
        dict set insertions $area [dict get $insertions [dict get $timed_ends $end_name]]
        continue
    }
    dict set timed_ends $end_name $area
    set end_object [db_object $end]
    lassign [parse_block [dict get $blocks [string map {\\ {}} [$net getName]]]] token total connections caps resistors
    set end_node ""
    set end_connection ""
    foreach connection $connections {
        set node [lindex [split $connection " "] 1]
        if {[expand $node] eq [spef_name $end]} {
            set end_node $node
            set end_connection $connection
        }
    }
    if {$end_node eq ""} {
        fail "[spef_name $end] is not on net [$net getName] in $::env(REACH_SPEF)"
    }
    set restore [list $token [net_block $token $total $connections $caps $resistors]]
    report_checks -to $end -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
        > $path_reports/$area.rpt
    if {[get_property $end is_port]} {
        set location [$end_object getBBox]
    } else {
        set location [[$end_object getInst] getBBox]
    }
    set end_x [expr {([$location xMin] + [$location xMax]) / 2.0 / $dbu}]
    set end_y [expr {([$location yMin] + [$location yMax]) / 2.0 / $dbu}]

    foreach kind $kinds {
        lassign [nearest_spare $kind $end_x $end_y] spare distance cluster
        set master [dict get $masters $kind]
        set spare_instance [$block findInst $spare]
        set spare_box [$spare_instance getBBox]
        set nearest_um [expr {abs(([$spare_box xMin] + [$spare_box xMax]) / 2.0 / $dbu - $end_x) \
            + abs(([$spare_box yMin] + [$spare_box yMax]) / 2.0 / $dbu - $end_y)}]
        set branch $token:800000
        set renamed_caps [lmap cap $caps { lreplace $cap 0 0 [expr {[lindex $cap 0] eq $end_node ? $branch : [lindex $cap 0]}] }]
        set renamed_resistors [lmap resistor $resistors {
            list {*}[lmap node [lrange $resistor 0 1] { expr {$node eq $end_node ? $branch : $node} }] [lindex $resistor 2]
        }]
        set out_connections [lsearch -all -inline -not -exact $connections $end_connection]
        lappend out_connections "*I $spare:A I *D $master"
        set back_net spare_reach_${area}_$kind
        free_inputs $spare

        # budget route and own distance
        foreach {case um} [list budget $route_um nearest $nearest_um] {
            lassign [ladder $branch $spare:A $token 900000 $um] out_caps out_resistors
            set out_block [net_block $token [expr {$total + $cap_per_um * $um}] $out_connections \
                [concat $renamed_caps $out_caps] [concat $renamed_resistors $out_resistors]]
            lassign [ladder $spare:Y $end_node $back_net 0 $um] back_caps back_resistors
            set back_block [net_block $back_net [expr {$cap_per_um * $um}] [list "*I $spare:Y O *D $master" $end_connection] \
                $back_caps $back_resistors]

            # spare into the path
            $end_object disconnect
            [$spare_instance findITerm A] connect $net
            set back [odb::dbNet_create $block $back_net]
            [$spare_instance findITerm Y] connect $back
            $end_object connect $back
            read_fragment $fragments/$area.$kind.$case.spef [list $token $out_block $back_net $back_block]
            set path [slack_at $end]
            report_checks -to $end -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
                > $path_reports/$area.$kind.$case.rpt
            set arrivals {}
            foreach point [get_property $path points] {
                dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
            }
            foreach pin [list [get_full_name $driver] $spare/A $spare/Y] {
                if {![dict exists $arrivals $pin]} {
                    fail "the path to $end_name after insertion does not pass $pin"
                }
            }
            set inserted [get_property $path slack]
            set worst_after [design_worst]
            set driver_after [dict get $arrivals [get_full_name $driver]]
            set spare_in [dict get $arrivals $spare/A]
            set spare_out [dict get $arrivals $spare/Y]
            set end_after [get_property $path arrival]
            set edge [expr {abs([get_property $driver arrival_max_rise] - $driver_after) < 0.001 ? "rise" : "fall"}]
            lassign [dict get $before $edge] driver_before end_before

            # spare out of the path
            # The path must time as before, which shows that each fragment replaced its nets' parasitics.
            [$spare_instance findITerm A] disconnect
            [$spare_instance findITerm Y] disconnect
            $end_object disconnect
            odb::dbNet_destroy $back
            $end_object connect $net
            read_fragment $fragments/$area.restore.spef $restore
            set again [get_property [slack_at $end] slack]
            if {abs($again - $slack) > 0.001 || abs([design_worst] - $worst_before) > 0.001} {
                fail "the layout did not time as before after taking $spare out of the path to $end_name\
                    ([format %.3f $again] against [format %.3f $slack] ps)"
            }

            set parts [list [expr {$driver_after - $driver_before}] [expr {$spare_in - $driver_after}] \
                [expr {$spare_out - $spare_in}] [expr {$end_after - $spare_out}] [expr {$end_before - $driver_before}]]
            lassign $parts driver_cost out_wire gate back_wire own_wire
            set rest [expr {$slack - $inserted - ($driver_cost + $out_wire + $gate + $back_wire - $own_wire)}]
            dict set insertions $area $kind $case [list $spare $cluster $distance $um $inserted $worst_after {*}$parts $rest]
        }
    }
}

# spare gates on the budget route
# Each input is a new port at the typical slew, so that the arc sees a plain ramp.
set gate_pairs {}
set taken {}
foreach kind $kinds {
    set best ""
    foreach spare [dict get $spares $kind] {
        lassign $spare instance cluster x y
        if {[dict exists $taken $instance]} continue
        foreach load [dict get $spares $load_kind] {
            lassign $load load_instance load_cluster load_x load_y
            if {$load_cluster == $cluster || [dict exists $taken $load_instance]} continue
            set miss [expr {abs(hypot($load_x - $x, $load_y - $y) - $reach_um)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $instance $load_instance [expr {hypot($load_x - $x, $load_y - $y)}]]
            }
        }
    }
    if {$best eq ""} {
        fail "no free pair of spares for $kind"
    }
    lassign $best miss instance load_instance distance
    dict set taken $instance {}
    dict set taken $load_instance {}
    dict set gate_pairs $kind [list $instance $load_instance $distance]

    free_inputs $instance
    [[$block findInst $load_instance] findITerm A] disconnect
    set input [odb::dbNet_create $block spare_reach_in_$kind]
    set port [odb::dbBTerm_create $input spare_reach_in_$kind]
    $port setIoType INPUT
    [[$block findInst $instance] findITerm A] connect $input
    set output [odb::dbNet_create $block spare_reach_out_$kind]
    [[$block findInst $instance] findITerm Y] connect $output
    [[$block findInst $load_instance] findITerm A] connect $output
}
set_input_transition $typical_slew [get_ports spare_reach_in_*]
set_input_delay 0 -clock core_clk [get_ports spare_reach_in_*]

proc gate_fragment {path um} {
    set nets {}
    dict for {kind pair} $::gate_pairs {
        lassign $pair instance load_instance
        set master [dict get $::masters $kind]
        lappend nets spare_reach_in_$kind [net_block spare_reach_in_$kind 0 \
            [list "*P spare_reach_in_$kind I" "*I $instance:A I *D $master"] \
            [list [list $instance:A 0]] [list [list spare_reach_in_$kind $instance:A 0.001]]]
        if {$um > 0} {
            lassign [ladder $instance:Y $load_instance:A spare_reach_out_$kind 0 $um] caps resistors
        } else {
            set caps [list [list $load_instance:A 0]]
            set resistors [list [list $instance:Y $load_instance:A 0.001]]
        }
        lappend nets spare_reach_out_$kind [net_block spare_reach_out_$kind [expr {$::cap_per_um * $um}] \
            [list "*I $instance:Y O *D $master" "*I $load_instance:A I *D [dict get $::masters $::load_kind]"] \
            $caps $resistors]
    }
    read_fragment $path $nets
}

# delays of each output edge
proc gate_delays {} {
    set found {}
    dict for {kind pair} $::gate_pairs {
        lassign $pair instance load_instance
        foreach edge {rise fall} {
            set gate [get_property [get_pins $instance/Y] arrival_max_$edge]
            set total [get_property [get_pins $load_instance/A] arrival_max_$edge]
            if {$gate eq "" || $total eq ""} {
                fail "no arrival at $instance/Y or $load_instance/A"
            }
            dict set found $kind $edge [list $gate [expr {$total - $gate}] $total \
                [get_property [get_pins $instance/Y] slew_max_$edge] [get_property [get_pins $load_instance/A] slew_max_$edge]]
        }
    }
    return $found
}
proc worse_edge {delays kind} {
    expr {[lindex [dict get $delays $kind rise] 2] >= [lindex [dict get $delays $kind fall] 2] ? "rise" : "fall"}
}

# derated, then from the Liberty alone
gate_fragment $fragments/gates.route.spef $route_um
set derated [gate_delays]
unset_timing_derate
set routed [gate_delays]
gate_fragment $fragments/gates.pin.spef 0
set unloaded [gate_delays]

# spare flops around the control column's cells
# Each core logic cell of the layout (spares, tie cells, taps and fill aside) west of the control column's end takes
# the distance to its REACH_FLOPS-th nearest spare flop, centre to centre, since a change there may need that many.
if {[info exists ::env(REACH_FLOPS)] && $::env(REACH_FLOPS) ne ""} {
    set flop_rank $::env(REACH_FLOPS)
    set control_end [$plan eval {set spare_control_column_end}]
    proc centre_um {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
    set flop_points {}
    dict for {kind entries} $spares {
        foreach entry $entries {
            set inst [$block findInst [lindex $entry 0]]
            if {$inst eq "NULL"} {
                fail "[lindex $entry 0] of the spare list is not in $::env(REACH_DEF)"
            }
            if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
                lappend flop_points [centre_um $inst]
            }
        }
    }
    if {![string is integer -strict $flop_rank] || $flop_rank < 1 || $flop_rank > [llength $flop_points]} {
        fail "REACH_FLOPS $flop_rank is not a count from 1 to the [llength $flop_points] spare flops of the list"
    }
    set distances {}
    set farthest {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} continue
        if {[regexp {^spare_\d+_} [$inst getName]]} continue
        lassign [centre_um $inst] x y
        if {$x >= $control_end} continue
        set nth [lindex [lsort -real [lmap point $flop_points {
            expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}
        }]] $flop_rank-1]
        lappend distances $nth
        if {$farthest eq "" || $nth > [lindex $farthest 0]} {
            set farthest [list $nth [string map {\\ {}} [$inst getName]] [$master getName] $x $y]
        }
    }
    if {![llength $distances]} {
        fail "no core logic cell west of $control_end um"
    }
    set beyond [llength [lmap distance $distances { if {$distance <= $reach_um} continue; set distance }]]
}

# report
set report [open $out/spare_reach.txt w]
proc say {text} {
    puts $::report $text
    puts "spare_reach: $text"
}
say "layout $::env(REACH_DEF), parasitics $::env(REACH_SPEF), constraints $::env(REACH_SDC), SS"
say [format "wire: %d routed signal nets (%d without wiring left out), %.1f um, %.4f fF/um and %.2f ohm/um;\
    nets of %.0f um or more %.4f fF/um and %.2f ohm/um" $counted $unrouted $total_um [expr {$cap_per_um * 1000}] $res_per_um \
    [expr {$reach_um / 2}] [expr {$long_pf / $long_um * 1000}] [expr {$long_ohm / $long_um}]]
say [format "typical driver: median slew %.2f ps and median pin %.3f fF at %d inputs of the core logic;\
    far end a %s input of %.3f fF" $typical_slew $typical_pin_cap [llength $slews] [dict get $masters $load_kind] $load_pin_cap]
say [format "route: %.1f um for a %.1f um reach, %.3f fF and %.1f ohm, Elmore %.2f ps to the far end\
    (%.2f ps at the longer nets' resistance)" $route_um $reach_um [expr {$route_pf * 1000}] $route_ohm \
    [expr {$route_ohm * ($route_pf / 2 + $load_pin_cap / 1000)}] \
    [expr {$long_ohm / $long_um * $route_um * ($route_pf / 2 + $load_pin_cap / 1000)}]]

puts $report "\nspare gate driving the route, Liberty delays in ps (derated: with the constraints' late derate)"
puts $report [format "%-6s %-18s %-18s %5s %5s %9s %9s %6s %7s %8s %9s" kind spare "far end" um edge "gate pin" "gate 28" \
    wire total derated "far slew"]
foreach kind $kinds {
    lassign [dict get $gate_pairs $kind] instance load_instance distance
    set edge [worse_edge $routed $kind]
    lassign [dict get $routed $kind $edge] gate wire total out_slew far_slew
    set pin_gate [lindex [dict get $unloaded $kind $edge] 0]
    set derated_total [lindex [dict get $derated $kind $edge] 2]
    puts $report [format "%-6s %-18s %-18s %5.1f %5s %9.2f %9.2f %6.2f %7.2f %8.2f %9.2f" $kind $instance $load_instance \
        $distance $edge $pin_gate $gate $wire $total $derated_total $far_slew]
    puts [format "spare_reach: gate %s %.2f ps at 28 um (%.2f ps at the pin alone), wire %.2f ps, total %.2f ps, derated %.2f ps" \
        $kind $gate $pin_gate $wire $total $derated_total]
}

puts $report "\nslack in ps with one spare inserted before the endpoint, 28 um out and 28 um back; estimate: slack less the\
    derated gate and two wires above; timed: the path timed with the spare, and what it adds; nearest: timed with\
    the spare's own Manhattan distance out and back"
puts $report [format "%-11s %7s %-5s %-17s %8s %8s %7s %6s %6s %6s %6s %6s %9s %8s" area slack kind spare estimate timed \
    driver out gate back own setup "own um" nearest]
foreach area [dict keys $tight] {
    lassign [dict get $tight $area] slack start end_name
    puts [format "spare_reach: path %s %.2f ps, %s -> %s" $area $slack $start $end_name]
    foreach kind $kinds {
        lassign [dict get $insertions $area $kind budget] spare cluster distance um inserted worst_after driver_cost \
            out_wire gate back_wire own_wire rest
        lassign [dict get $insertions $area $kind nearest] - - - nearest_um nearest nearest_worst
        lassign [dict get $derated $kind [worse_edge $derated $kind]] derated_gate derated_wire
        set estimate [expr {$slack - $derated_gate - 2 * $derated_wire}]
        foreach {case worst timed} [list budget $worst_after $inserted nearest $nearest_worst $nearest] {
            if {abs($worst - $timed) > 0.001} {
                say [format "%s, %s at %s: the design's worst slack is %.2f ps, not the path's" $area $spare $case $worst]
            }
        }
        puts $report [format "%-11s %7.2f %-5s %-17s %8.2f %8.2f %7.2f %6.2f %6.2f %6.2f %6.2f %6.2f %9.1f %8.2f" $area $slack \
            $kind $spare $estimate $inserted $driver_cost $out_wire $gate $back_wire [expr {-$own_wire}] $rest $nearest_um $nearest]
        puts [format "spare_reach:   %s estimate %.2f ps, timed %.2f ps, %.2f ps at its own %.1f um" $kind $estimate $inserted \
            $nearest $nearest_um]
    }
}
puts $report "\npaths"
foreach area [dict keys $tight] {
    lassign [dict get $tight $area] slack start end_name
    set same [dict get $timed_ends $end_name]
    puts $report "$area: $start -> $end_name[expr {$same ne $area ? ", the path of $same" : ""}]"
}

if {[info exists flop_rank]} {
    lassign $farthest worst name master x y
    puts $report ""
    say [format "flops: %d core logic cells west of %.3f um, %d spare flops; spare flop %d at most %.2f um (cell %s, %s,\
        at (%.3f, %.3f)), median %.2f um, %d cells beyond %.1f um" [llength $distances] $control_end [llength $flop_points] \
        $flop_rank $worst $name $master $x $y [median $distances] $beyond $reach_um]
}
close $report
