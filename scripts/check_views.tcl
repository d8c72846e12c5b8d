foreach name {CHECK_STEP CHECK_MODE CHECK_CORNER CHECK_VIEW_DIR CHECK_OUT TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SDC_FUNC SDC_SHIFT} {
    if {![info exists ::env($name)]} {
        puts stderr "check_views: $name is not set"
        exit 2
    }
}
set step $::env(CHECK_STEP)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set view_dir $::env(CHECK_VIEW_DIR)
set top cavally_egr
set sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set library [expr {$mode eq "func" ? "${top}_$corner" : "${top}_shift_$corner"}]
set flat_file $::env(CHECK_OUT)/flat_${mode}_$corner.tcl
file mkdir $::env(CHECK_OUT)

proc fail {message} {
    puts "check_views: FAIL $message"
    exit 1
}

# port groups by edge
set groups {
    north {lk_* po_*}
    south {rr_* rq_*}
    west {ahb_*}
    west_test {core_rst_n fabric_rst_n scan_in* scan_out*}
}
proc group_of {port} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} { return $group }
        }
    }
    return ""
}

# worst setup and hold slack of every timed port, in ps
proc port_slacks {} {
    set found {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        foreach {check delay} {setup max hold min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 4]
            } else {
                set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 4]
            }
            if {![llength $paths]} continue
            set worst [lindex [lsort -real -index 0 [lmap path $paths {
                set clock [get_property $path endpoint_clock]
                list [get_property $path slack] [expr {$clock eq "" ? "" : [get_name $clock]}]
            }]] 0]
            if {abs([lindex $worst 0]) > 1e6} continue
            dict set found $name $check [lindex $worst 0]
            dict set found $name direction $direction
            if {$check eq "setup"} {
                dict set found $name clock [lindex $worst 1]
            }
        }
    }
    return $found
}

# each port against its flat slack; returns the failures and the worst figures per group
proc compare {other compared_groups tolerance_pct tolerance_ps} {
    set failures {}
    set table {}
    dict for {port flat_slacks} [dict get $::flat ports] {
        set group [group_of $port]
        if {$group eq ""} continue
        set compared [expr {$group in $compared_groups}]
        set direction [dict get $flat_slacks direction]
        foreach check {setup hold} {
            if {![dict exists $flat_slacks $check]} continue
            set key [list $group $direction $check]
            set flat_slack [dict get $flat_slacks $check]
            if {![dict exists $other $port $check]} {
                lappend failures "$port $check is timed flat ([format %.1f $flat_slack] ps) but not at the top"
                continue
            }
            set other_slack [dict get $other $port $check]
            set difference [expr {$other_slack - $flat_slack}]
            set clock [dict get $flat_slacks clock]
            set latency [expr {[dict exists $::flat latency $clock] ? [dict get $::flat latency $clock] : 0.0}]
            set tolerance [expr {$tolerance_pct / 100.0 * $latency + $tolerance_ps}]
            if {$compared && abs($difference) > $tolerance} {
                lappend failures "$port $check differs by [format %+.1f $difference] ps (flat [format %.1f $flat_slack], top [format %.1f $other_slack])"
            }
            if {![dict exists $table $key]} {
                dict set table $key [list $flat_slack $other_slack $difference $difference $compared]
            } else {
                lassign [dict get $table $key] worst_flat worst_other low high
                dict set table $key [list [expr {min($worst_flat, $flat_slack)}] [expr {min($worst_other, $other_slack)}] \
                    [expr {min($low, $difference)}] [expr {max($high, $difference)}] $compared]
            }
        }
    }
    dict for {port slacks} $other {
        if {[group_of $port] ne "" && ![dict exists $::flat ports $port]} {
            lappend failures "$port is timed at the top but not flat"
        }
    }
    foreach {group patterns} $::groups {
        foreach direction {input output} {
            if {$group eq "west_test" && $::mode eq "func" && $direction eq "output"} continue
            if {![dict exists $table [list $group $direction setup]]} {
                lappend failures "no timed $direction path in group $group"
            }
        }
    }
    return [list $failures $table]
}

proc report_table {file table label} {
    set report [open $file w]
    foreach channel [list stdout $report] {
        puts $channel [format "%-6s %-7s %-10s %-7s %-6s %10s %10s %18s" mode corner group port check flat_ps ${label}_ps difference_ps]
        foreach key [lsort [dict keys $table]] {
            lassign $key group direction check
            lassign [dict get $table $key] worst_flat worst_other low high compared
            puts $channel [format "%-6s %-7s %-10s %-7s %-6s %10.1f %10.1f %8.1f to %6.1f%s" $::mode $::corner $group \
                [expr {$direction eq "input" ? "in" : "out"}] $check $worst_flat $worst_other $low $high \
                [expr {$compared ? "" : "  bound, not compared"}]]
        }
    }
    close $report
}

proc finish {failures label} {
    if {[llength $failures]} {
        foreach failure [lrange $failures 0 19] {
            puts "check_views: $failure"
        }
        fail "$label $::mode $::corner: [llength $failures] differences"
    }
    puts "check_views: PASS $label $::mode $::corner"
    exit 0
}

if {$step eq "flat"} {
    foreach name {CHECK_DEF CHECK_SPEF} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            fail "$name is not a readable file"
        }
    }
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_def $::env(CHECK_DEF)
    read_spef $::env(CHECK_SPEF)

    # the block's own constraints, port drivers included, as sign-off reads them
    set ::clock_tree_built 1
    read_sdc $sdc

    set out [open $flat_file w]
    foreach clock {core_clk fabric_clk} {
        puts $out [list dict set flat latency $clock [mean_clock_arrival $clock]]
    }
    dict for {port slacks} [port_slacks] {
        puts $out [list dict set flat ports $port $slacks]
    }
    close $out
    puts "check_views: flat $mode $corner written to $flat_file"
    exit 0
}

if {$step ni {view netlist}} {
    fail "CHECK_STEP is flat, view or netlist, not $step"
}
foreach name {CHECK_TOLERANCE_PCT CHECK_TOLERANCE_PS CHECK_NETLIST_TOLERANCE_PS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file readable $flat_file]} {
    fail "$flat_file is missing, run the flat step first"
}
source $flat_file
set top_file $::env(CHECK_OUT)/${top}_top_$mode.v

# The netlist and its parasitics under the same top, with the block's own constraints, as the chip
# times a block flat. They must give the flat block's slack.
if {$step eq "netlist"} {
    foreach file [list $view_dir/$top.v $view_dir/$top.spef $top_file] {
        if {![file isfile $file] || [file size $file] == 0} {
            fail "$file is missing or empty"
        }
    }
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    if {[catch {read_verilog $view_dir/$top.v} message]} {
        fail "$top.v is unreadable: $message"
    }
    read_verilog $top_file
    link_design -hier ${top}_top
    if {[catch {read_spef -path u_block $view_dir/$top.spef} message]} {
        fail "$top.spef is unreadable: $message"
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    lassign [compare [port_slacks] [dict keys $groups] 0 $::env(CHECK_NETLIST_TOLERANCE_PS)] failures table
    report_table $::env(CHECK_OUT)/netlist_${mode}_$corner.txt $table netlist
    finish $failures netlist
}

# every view is present
foreach file [list $top.gds $top.lef $top.v $top.spef $library.lib ${top}_$mode.sdc] {
    if {![file isfile $view_dir/$file] || [file size $view_dir/$file] == 0} {
        fail "view $view_dir/$file is missing or empty"
    }
}

# handed-over constraints
set handed [open $view_dir/${top}_$mode.sdc]
set committed [open $sdc]
if {[read $handed] ne [read $committed]} {
    fail "$view_dir/${top}_$mode.sdc differs from $sdc"
}
close $handed
close $committed

# The SDC is run in a scratch interpreter where every tool command is a no-op, so that only its own Tcl
# decides whether set_driving_cell is reached.
proc driver_calls {sdc hand_off} {
    set scratch [interp create]
    interp eval $scratch {
        set ::driver_calls 0
        proc set_driving_cell {args} { incr ::driver_calls }
        proc source {args} {}
        proc unknown {args} {}
    }
    if {$hand_off} {
        interp eval $scratch { set ::hand_off_views 1 }
    }
    interp eval $scratch [list set ::clock_tree_built 1]
    set file [open $sdc]
    interp eval $scratch [read $file]
    close $file
    set calls [interp eval $scratch { set ::driver_calls }]
    interp delete $scratch
    return $calls
}
set with_driver [driver_calls $view_dir/${top}_$mode.sdc 0]
set without_driver [driver_calls $view_dir/${top}_$mode.sdc 1]
if {$with_driver == 0 || $without_driver != 0} {
    fail "${top}_$mode.sdc sets $with_driver drivers for sign-off and $without_driver for the views, expected some and none"
}
puts "check_views: ${top}_$mode.sdc equals $sdc, drivers $with_driver for sign-off and none for the views"

# block from its abstract and timing view
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(${corner}_LIBS) {
    read_liberty $lib
}
if {[catch {read_lef $view_dir/$top.lef} message]} {
    fail "$top.lef is unreadable: $message"
}
if {[catch {read_liberty $view_dir/$library.lib} message]} {
    fail "$library.lib is unreadable: $message"
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fail "$top.lef has no macro $top"
}

# one-instance top, every block pin wired to a top port of the same name
set directions {}
set bits {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend bits $base $bit
        set name $base
    }
    dict set directions $name [string tolower [$term getIoType]]
}
set out [open $top_file w]
puts $out "module ${top}_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    if {[dict exists $bits $name]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    } else {
        set range ""
    }
    puts $out "  $direction $range$name;"
}
puts $out "  $top u_block ([join [lmap name [dict keys $directions] { string cat . $name ( $name ) }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $top_file
link_design ${top}_top

# The block's clock latency is inside the view's arcs, so the partners' clocks arrive at the block's
# mean register arrival: inputs get the budget plus that latency, outputs the budget less it.
set core_period [expr {[info exists ::env(CHECK_CORE_PERIOD_PS)] ? $::env(CHECK_CORE_PERIOD_PS) : 909}]
if {$mode eq "func"} {
    set periods [list core_clk $core_period fabric_clk 2500]
    set budgets {
        north {core_clk 450 480}
        south {core_clk 330 330}
        west {fabric_clk 1100 1100}
    }
} else {
    set periods {core_clk 10000 fabric_clk 10000}
    set budgets {
        north {core_clk 5000 5000}
        south {core_clk 5000 5000}
        west {fabric_clk 5000 5000}
    }
}
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]
set_propagated_clock [all_clocks]
set test_level [expr {$mode eq "func" ? 0 : 1}]
set_case_analysis $test_level [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The timing model is written at nominal delay whatever the session's derates, so the top puts the
# block's own on-chip variation back on its arcs, as the chip will.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

proc delay_ports {group direction} {
    set names {}
    foreach port [get_ports -quiet * -filter "direction == $direction"] {
        set name [get_full_name $port]
        if {[group_of $name] eq $group} { lappend names $name }
    }
    return [get_ports $names]
}
proc constrain {clock latency inputs outputs input_budget output_budget} {
    if {[llength $inputs]} {
        set_input_delay -clock $clock -max [expr {$input_budget + $latency}] $inputs
        set_input_delay -clock $clock -min $latency $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max [expr {$output_budget - $latency}] $outputs
        set_output_delay -clock $clock -min [expr {-$latency}] $outputs
    }
}
dict for {group budget} $budgets {
    lassign $budget clock input_budget output_budget
    constrain $clock [dict get $flat latency $clock] [delay_ports $group input] [delay_ports $group output] \
        $input_budget $output_budget
}

# reset and scan ends
if {$mode eq "func"} {
    # Functional mode only bounds these wires. The view turns the bound into a clocked arc, so they
    # are reported and not compared.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n scan_in[*]}]
    set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
} else {
    set core_inputs [get_ports {core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    constrain core_clk [dict get $flat latency core_clk] $core_inputs $core_outputs 5000 5000
    constrain fabric_clk [dict get $flat latency fabric_clk] [get_ports {fabric_rst_n scan_in[7]}] [get_ports {scan_out[7]}] 5000 5000
}

# Compare port by port. An input's flat budget counts from the reference register's late arrival for
# setup and its early one for hold, where the top counts from the mean, so the tolerance grows with the
# clock's latency.
set compared_groups [dict keys $budgets]
if {$mode eq "shift"} {
    lappend compared_groups west_test
}
lassign [compare [port_slacks] $compared_groups $::env(CHECK_TOLERANCE_PCT) $::env(CHECK_TOLERANCE_PS)] failures table

report_table $::env(CHECK_OUT)/boundary_${mode}_$corner.txt $table view
puts "mean arrival core_clk [format %.1f [dict get $flat latency core_clk]] ps, fabric_clk [format %.1f [dict get $flat latency fabric_clk]] ps, tolerance $::env(CHECK_TOLERANCE_PCT)% of it plus $::env(CHECK_TOLERANCE_PS) ps"
finish $failures view
