source [file join [file dirname [info script]] common.tcl]

require_stage_input 3_grid
load_stage 3_grid
set block [ord::get_db_block]

# placement
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right

# scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# supplies of every cell
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# constraints reach every endpoint
# The check reads the functional constraints as written, with scan held off. The timer lists the
# inputs that only a set_max_delay from a port bounds (the first stage of each synchronizer and the
# head of each chain) as unconstrained, so those alone are let through.
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
check_setup -verbose -unconstrained_endpoints -no_clock > $results_dir/reports/4_check_setup.rpt
set check_file [open $results_dir/reports/4_check_setup.rpt]
set check_lines [split [read $check_file] "\n"]
close $check_file
set bounded [lmap head $chain_heads { string map {\\ ""} "[$head getName]/SI" }]
set open_ends {}
foreach line $check_lines {
  set pin [string map {\\ ""} [string trim $line]]
  if {$pin eq "" || [string match Warning* $pin]} continue
  set asynchronous 0
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern $pin] && [string match */D $pin]} { set asynchronous 1 }
  }
  if {$pin in $bounded} { set asynchronous 1 }
  if {!$asynchronous} { lappend open_ends $pin }
}
if {[llength $open_ends]} {
  puts [join [lrange $open_ends 0 19] "\n"]
  write_def $results_dir/4_global_place.failed.def
  fail "[llength $open_ends] unconstrained endpoints or unclocked registers after global placement"
}
unset_case_analysis [get_ports {scan_en test_mode}]

report_worst_slack -max
report_tns
save_stage 4_global_place
write_verilog $results_dir/4_global_place.v
