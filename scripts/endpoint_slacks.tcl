foreach name {SLACKS_DEF SLACKS_SDC SLACKS_OUT SLACKS_MACRO_LIBS SS_LIBS TECH_LEF CELL_LEFS MACRO_LEFS PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        puts stderr "endpoint_slacks: $name is not set"
        exit 2
    }
}
set spef [expr {[info exists ::env(SLACKS_SPEF)] ? $::env(SLACKS_SPEF) : ""}]
foreach file [concat $::env(SLACKS_DEF) $::env(SLACKS_SDC) $::env(SLACKS_MACRO_LIBS) $spef] {
    if {![file exists $file]} {
        puts stderr "endpoint_slacks: $file does not exist"
        exit 1
    }
}

# layout at the slow corner
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env(SS_LIBS) $::env(SLACKS_MACRO_LIBS)] {
    read_liberty $library
}
read_def $::env(SLACKS_DEF)

# A routed layout is timed on its parasitics with the tree's clocks, a placed one on placement estimates with
# ideal clocks.
if {$spef ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
    set state "propagated clocks, parasitics of [file tail $spef]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set state "ideal clocks, placement estimate"
}
read_sdc $::env(SLACKS_SDC)

# worst setup slack at every endpoint in the functional mode
set out [open $::env(SLACKS_OUT) w]
puts $out "# [file tail $::env(SLACKS_DEF)] with [file tail $::env(SLACKS_SDC)] at SS, $state"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e6} continue
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out [format "%.2f %s %s" $slack $end $start]
    incr count
}
close $out
if {$count == 0} {
    puts stderr "endpoint_slacks: no timed endpoint"
    exit 1
}
puts "endpoint_slacks: $count endpoints written to $::env(SLACKS_OUT)"
