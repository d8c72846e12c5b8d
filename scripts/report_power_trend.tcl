foreach name {PLATFORM_DIR TREND_DEF TREND_SAIF TREND_SCOPE TREND_OUT TREND_MACRO_LIBS TREND_MACRO_MW TECH_LEF CELL_LEFS MACRO_LEFS
    SS_LIBS SDC_FUNC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "report_power_trend: $name is not set"
    exit 2
  }
}
foreach input [concat $::env(TREND_DEF) $::env(TREND_SAIF) $::env(TREND_MACRO_LIBS) $::env(SS_LIBS) $::env(SDC_FUNC)] {
  if {![file exists $input]} {
    puts stderr "report_power_trend: missing input $input"
    exit 1
  }
}
set macro_mw $::env(TREND_MACRO_MW)

# layout at the slow corner
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SS_LIBS) $::env(TREND_MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(TREND_DEF)

# Wires are estimated from placement, with the tree's clocks once it is built and ideal clocks before.
set tree [expr {[info exists ::env(TREND_TREE)] && $::env(TREND_TREE) eq "1"}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# workload activity
read_saif -scope $::env(TREND_SCOPE) $::env(TREND_SAIF)
set pins 0
set origins [dict create saif 0]
foreach pin [get_pins -quiet -of_objects [get_cells *]] {
  if {[get_property $pin direction] ni {input output} || [get_nets -quiet -of_objects $pin] eq ""} continue
  incr pins
  dict incr origins [lindex [get_property $pin activity] 2]
}
puts "activity origins: $origins"

# Before the tree is built the timer marks register pins as propagated, though their figures are the workload's.
set annotated [expr {[dict get $origins saif] + ([dict exists $origins propagated] ? [dict get $origins propagated] : 0)}]
if {$pins == 0 || $annotated < 0.9 * $pins} {
  puts stderr "report_power_trend: $annotated of $pins pins annotated from the workload"
  exit 1
}

# instance power, in the sign-off table's columns; a macro gets the specification's figure on top of its wires
set table [open $::env(TREND_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set cells_w 0.0
set macros_w 0.0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {[dict exists $macro_mw $cell]} {
    set internal [expr {$internal + [dict get $macro_mw $cell] * 1e-3}]
    set total [expr {$total + [dict get $macro_mw $cell] * 1e-3}]
    set macros_w [expr {$macros_w + $total}]
  } else {
    set cells_w [expr {$cells_w + $total}]
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell $internal $switching $leakage $total] \t]
}
close $table
puts [format "power trend: %s, %d of %d pins annotated, cells %.3f mW, macros %.3f mW, total %.3f mW" \
  [file tail $::env(TREND_DEF)] $annotated $pins [expr {$cells_w * 1e3}] [expr {$macros_w * 1e3}] \
  [expr {($cells_w + $macros_w) * 1e3}]]
