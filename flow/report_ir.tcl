source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
require_stage_input $stage
load_stage $stage
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set report_dir $results_dir/reports/$stage
file mkdir $report_dir

# vectorless power at the slow corner
# A flat activity stands in for the workload until its activity file exists, so the drop is an estimate.
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
report_power -scene func_slow > $report_dir/power.rpt

# sources at the bumps, one per bump over its pad
set supply [dict create VDD $ir_supply_voltage VSS 0.0]
foreach net {VDD VSS} {
  set sources [open $report_dir/$net.vsrc w]
  set bump_file [open $bump_view]
  while {[gets $bump_file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq $net} {
      puts $sources [format "%.3f, %.3f, %.1f, %.3f" [lindex $words 3] [lindex $words 4] $bump_pad_size [dict get $supply $net]]
    }
  }
  close $bump_file
  close $sources
}

set_pdnsim_net_voltage -net VDD -voltage $ir_supply_voltage -corner func_slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner func_slow -vsrc $report_dir/$net.vsrc \
    -voltage_file $report_dir/${net}_voltage.csv
}
