foreach name {IR_DEF IR_SAIF IR_SCOPE IR_DIR IR_MACRO_LIBS IR_MACRO_MW IR_PEAK_FACTOR IR_LIMIT_PCT IR_WINDOW
    TECH_LEF CELL_LEFS MACRO_LEFS SS_LIBS PLATFORM_DIR SDC_FUNC FLOW_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "report_ir_peak: $name is not set"
    exit 2
  }
}
source $::env(FLOW_ROOT)/flow/settings.tcl
set out_dir $::env(IR_DIR)
file mkdir $out_dir
foreach input [concat $::env(IR_DEF) $::env(IR_SAIF) $::env(IR_MACRO_LIBS) $::env(SS_LIBS) $bump_view] {
  if {![file exists $input]} {
    puts stderr "report_ir_peak: missing input $input"
    exit 1
  }
}
set factor $::env(IR_PEAK_FACTOR)
set limit_pct $::env(IR_LIMIT_PCT)
set macro_mw $::env(IR_MACRO_MW)

# layout and libraries at the slow corner
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SS_LIBS) $::env(IR_MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(IR_DEF)

# The bump view must be the one made for this die, with one bump in each 50 um square whose centre lies on it.
set view_die {}
set view_bumps {}
set bump_file [open $bump_view]
while {[gets $bump_file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    die { set view_die [lrange $words 1 2] }
    pitch { set view_pitch [lindex $words 1] }
    VDD - VSS { lappend view_bumps [lrange $words 0 2] }
  }
}
close $bump_file
set units [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
if {[llength $view_die] != 2 || ![info exists view_pitch] || abs([lindex $view_die 0] - $die_width) > 0.0005
    || abs([lindex $view_die 1] - $die_height) > 0.0005} {
  puts stderr [format "report_ir_peak: bump view %s was made for a die of %s um, the layout's is %.3f x %.3f um" \
    $bump_view [expr {[llength $view_die] == 2 ? [join $view_die " x "] : "no size"}] $die_width $die_height]
  exit 1
}
set expected_bumps {}
for {set row 0} {($row + 0.5) * $view_pitch <= $die_height} {incr row} {
  for {set column 0} {($column + 0.5) * $view_pitch <= $die_width} {incr column} {
    lappend expected_bumps [list [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $column $row]
  }
}
if {[lsort $view_bumps] ne [lsort $expected_bumps]} {
  puts stderr "report_ir_peak: bump view $bump_view holds [llength $view_bumps] bumps, the die takes [llength $expected_bumps]"
  exit 1
}
puts "report_ir_peak: bump view $bump_view, [llength $view_bumps] bumps on the die of $die_width x $die_height um"

# parasitics of the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/ir.spef
read_spef $out_dir/ir.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# grid resistance
# The kit gives M8 and M9 no resistance, and the grid analysis stops without it.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer resistance} $power_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0
}

# workload activity
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
set pin_count 0
set origins [dict create saif 0]
foreach pin [get_pins -quiet -of_objects [get_cells *]] {
  if {[get_property $pin direction] ni {input output bidirect} || [get_nets -quiet -of_objects $pin] eq ""} {
    continue
  }
  incr pin_count
  dict incr origins [lindex [get_property $pin activity] 2]
}
set annotated [dict get $origins saif]
if {$pin_count == 0} {
  puts stderr "report_ir_peak: no signal pins found"
  exit 1
}

# instance power
set sums [dict create internal 0.0 switching 0.0 leakage 0.0 macro_wires 0.0 macro_figures 0.0]
set macro_counts [dict create]
set power_table [open $out_dir/instance_power.tsv w]
puts $power_table "instance\tcell\tpeak_w\tscaled_w"
set scaled_total 0.0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {[dict exists $macro_mw $cell]} {
    # The macro views carry no power, so the specification's figure stands for the macro itself.
    # The switching of the wires that it drives is computed like any other cell's.
    set figure [expr {[dict get $macro_mw $cell] * 1e-3}]
    dict incr macro_counts $cell
    dict set sums macro_figures [expr {[dict get $sums macro_figures] + $figure}]
    dict set sums macro_wires [expr {[dict get $sums macro_wires] + $total}]
    set total [expr {$total + $figure}]
  } elseif {[string match fake* $cell]} {
    puts stderr "report_ir_peak: no power figure for macro $name ($cell)"
    exit 1
  } else {
    foreach part {internal switching leakage} {
      dict set sums $part [expr {[dict get $sums $part] + [set $part]}]
    }
  }
  set scaled [expr {$total * $factor}]
  set scaled_total [expr {$scaled_total + $scaled}]
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $scaled
  puts $power_table [format "%s\t%s\t%.4e\t%.4e" $name $cell $total $scaled]
}
close $power_table
set peak_total [expr {$scaled_total / $factor}]

# sources at the bumps, one square over each pad
set supply [dict create VDD $ir_supply_voltage VSS 0.0]
set bump_count [dict create VDD 0 VSS 0]
foreach net {VDD VSS} {
  set sources [open $out_dir/$net.vsrc w]
  set bump_file [open $bump_view]
  while {[gets $bump_file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq $net} {
      puts $sources [format "%.3f, %.3f, %.1f, %.3f" [lindex $words 3] [lindex $words 4] $bump_pad_size [dict get $supply $net]]
      dict incr bump_count $net
    }
  }
  close $bump_file
  close $sources
  if {[dict get $bump_count $net] == 0} {
    puts stderr "report_ir_peak: no $net bump in $bump_view"
    exit 1
  }
}

# drop per rail
set_pdnsim_net_voltage -net VDD -voltage $ir_supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set results [dict create]
foreach net {VDD VSS} {
  set voltage_file $out_dir/${net}_voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $voltage_file
  set csv [open $voltage_file]
  gets $csv header
  set nodes 0
  set drop_sum 0.0
  set worst -1.0
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {$net eq "VDD" ? $ir_supply_voltage - $volts : $volts}]
    set drop_sum [expr {$drop_sum + $drop}]
    incr nodes
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list $x $y $inst]
    }
  }
  close $csv
  if {$nodes == 0} {
    puts stderr "report_ir_peak: $voltage_file holds no node"
    exit 1
  }
  dict set results $net [list $worst [expr {$drop_sum / $nodes}] $worst_at $nodes]
}

# report
set report [open $out_dir/ir_peak.rpt w]
lassign $::env(IR_WINDOW) start_ns end_ns
puts $report "static IR drop at $factor times peak power"
puts $report ""
puts $report "layout           $::env(IR_DEF)"
puts $report "corner           SS, $ir_supply_voltage V, 100 C, parasitics extracted from the routed layout, propagated clocks"
puts $report [format "activity         %s, %.1f to %.1f ns (%.1f ns)" $::env(IR_SCOPE) $start_ns $end_ns [expr {$end_ns - $start_ns}]]
puts $report [format "annotated pins   %d of %d (%.2f%%)" $annotated $pin_count [expr {100.0 * $annotated / $pin_count}]]
dict for {origin count} $origins {
  if {$origin ne "saif"} {
    puts $report [format "  activity from %-10s %d pins" $origin $count]
  }
}
puts $report "sources          [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS bumps, $bump_pad_size um pads"
puts $report ""
puts $report "power at peak (mW)"
foreach part {internal switching leakage} {
  puts $report [format "  cells %-10s %8.3f" $part [expr {[dict get $sums $part] * 1e3}]]
}
dict for {cell count} $macro_counts {
  puts $report [format "  macros %-20s %d x %.1f" $cell $count [dict get $macro_mw $cell]]
}
puts $report [format "  macros, figures    %8.3f" [expr {[dict get $sums macro_figures] * 1e3}]]
puts $report [format "  macros, wires      %8.3f" [expr {[dict get $sums macro_wires] * 1e3}]]
puts $report [format "  total              %8.3f" [expr {$peak_total * 1e3}]]
puts $report [format "power given to the grid: %.3f mW (%s times peak)" [expr {$scaled_total * 1e3}] $factor]
puts $report ""
puts $report [format "%-4s %9s %9s %9s %10s %11s %9s %9s %9s" rail power_mW worst_mV worst_pct average_mV average_pct x_um y_um limit_pct]
set failed 0
foreach net {VDD VSS} {
  lassign [dict get $results $net] worst average worst_at nodes
  set worst_pct [expr {100.0 * $worst / $ir_supply_voltage}]
  puts $report [format "%-4s %9.3f %9.3f %9.3f %10.3f %11.3f %9.2f %9.2f %9.2f" $net [expr {$scaled_total * 1e3}] \
    [expr {$worst * 1e3}] $worst_pct [expr {$average * 1e3}] [expr {100.0 * $average / $ir_supply_voltage}] \
    [lindex $worst_at 0] [lindex $worst_at 1] $limit_pct]
  lappend verdicts [list $net $worst_pct [lindex $worst_at 2] $nodes]
}
puts $report ""
puts $report [format "limit %.2f%% at %s times peak, so %.2f%% at peak" $limit_pct $factor [expr {$limit_pct / $factor}]]
foreach entry $verdicts {
  lassign $entry net worst_pct worst_inst nodes
  set verdict [expr {$worst_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts $report [format "IR %s %s worst %.3f%% (limit %.2f%%) at %s, %d nodes" $net $verdict $worst_pct $limit_pct $worst_inst $nodes]
}
close $report
exit $failed
