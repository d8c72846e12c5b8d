foreach name {VIEW_CORNER VIEW_DEF VIEW_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS PLATFORM_DIR SDC_FUNC} {
    if {![info exists ::env($name)]} {
        puts stderr "write_views: $name is not set"
        exit 2
    }
}
set corner $::env(VIEW_CORNER)
set top cavally_egr
file mkdir $::env(VIEW_DIR)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_def $::env(VIEW_DEF)

# parasitics of the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# netlist, parasitics and abstract, once
if {$corner eq "SS"} {
    write_verilog $::env(VIEW_DIR)/$top.v
    write_spef $::env(VIEW_DIR)/$top.spef
    write_abstract_lef $::env(VIEW_DIR)/$top.lef
}

# The timing view is written without the port drivers, which would count into every arc at the top.
set ::clock_tree_built 1
set ::hand_off_views 1
read_sdc $::env(SDC_FUNC)
write_timing_model -library_name ${top}_$corner $::env(VIEW_DIR)/${top}_$corner.lib
