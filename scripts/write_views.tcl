foreach name {VIEW_CORNER VIEW_DEF VIEW_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS PLATFORM_DIR SDC_FUNC SDC_SHIFT} {
    if {![info exists ::env($name)]} {
        puts stderr "write_views: $name is not set"
        exit 2
    }
}
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set top cavally_egr
set spef $::env(VIEW_DIR)/$top.spef
file mkdir $::env(VIEW_DIR)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_def $::env(VIEW_DEF)

# netlist, parasitics and abstract, once
if {$corner eq "SS" && $mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_verilog $::env(VIEW_DIR)/$top.v
    write_spef $spef
    write_abstract_lef $::env(VIEW_DIR)/$top.lef
}

# The extraction reaches the timer only through a SPEF, so every view is timed on the one handed over.
if {![file exists $spef]} {
    puts stderr "write_views: $spef is missing, the slow functional view writes it first"
    exit 2
}
read_spef $spef

# The timing view is written without the port drivers, which would count into every arc at the top.
set ::clock_tree_built 1
set ::hand_off_views 1
switch $mode {
    func {
        read_sdc $::env(SDC_FUNC)
        set library ${top}_$corner
    }
    shift {
        read_sdc $::env(SDC_SHIFT)
        set library ${top}_shift_$corner
    }
    default {
        puts stderr "write_views: VIEW_MODE is func or shift, not $mode"
        exit 2
    }
}
write_timing_model -library_name $library $::env(VIEW_DIR)/$library.lib
