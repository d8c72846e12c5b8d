foreach name {COMPARE_SOLVER COMPARE_LAYOUT COMPARE_POWER COMPARE_DIR COMPARE_SPEF COMPARE_SAIF IR_SCOPE IR_MACRO_LIBS
    TECH_LEF CELL_LEFS MACRO_LEFS SS_LIBS PLATFORM_DIR SDC_FUNC FLOW_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "compare_ir_solvers: $name is not set"
    exit 2
  }
}
source $::env(FLOW_ROOT)/flow/settings.tcl
set solver $::env(COMPARE_SOLVER)
set out_dir $::env(COMPARE_DIR)
file mkdir $out_dir
foreach input [concat $::env(COMPARE_LAYOUT) $::env(COMPARE_POWER) $::env(COMPARE_SPEF) $::env(COMPARE_SAIF) \
    $::env(IR_MACRO_LIBS) $::env(SS_LIBS) $::env(PLATFORM_DIR)/setRC.tcl $bump_view] {
  if {![file exists $input]} {
    puts stderr "compare_ir_solvers: missing input $input"
    exit 1
  }
}
set report [open $out_dir/compare.rpt w]
proc say {text} {
  puts $::report $text
  puts $text
}
proc fail {text} {
  puts stderr "compare_ir_solvers: $text"
  exit 1
}

# layout
# Libraries are read only for the last two cases, so that the solver takes the per-instance figures alone first.
set layout $::env(COMPARE_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# kit resistances
# The kit's values are read from its own script by a reader that keeps them, because plain OpenROAD takes
# set_layer_rc only once a library has set the units. They are written into the technology as set_layer_rc
# writes them: ohms per square (per micron times the layer's width) and ohms per cut.
set kit_rc [dict create]
interp create -safe kit_reader
proc keep_layer_rc {args} {
  set options [dict create {*}$args]
  set layer [expr {[dict exists $options -layer] ? [dict get $options -layer] : [dict get $options -via]}]
  dict set ::kit_rc $layer [dict get $options -resistance]
}
interp alias kit_reader set_layer_rc {} keep_layer_rc
interp alias kit_reader set_wire_rc {} list
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
kit_reader eval [read $channel]
close $channel
interp delete kit_reader
foreach {layer value} $power_layer_resistance {
  dict set kit_rc $layer $value
}
dict for {name value} $kit_rc {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "the kit sets a resistance for $name, which the technology lacks"
  }
  if {[$layer getType] eq "ROUTING"} {
    $layer setResistance [expr {$value * 1e3 * [$layer getWidth] / double($dbu)}]
  } else {
    $layer setResistance [expr {$value * 1e3}]
  }
}

# layers that carry the supply
set grid_layers [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set grid_layers [[$box getTechLayer] getName] 1
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      foreach via_box [$via getBoxes] {
        dict set grid_layers [[$via_box getTechLayer] getName] 1
      }
    }
  }
}
foreach name [dict keys $grid_layers] {
  if {[[$tech findLayer $name] getResistance] <= 0.0} {
    fail "$name carries the supply and has no resistance"
  }
}

# per-instance power of the hand-off report
set figures [dict create]
set channel [open $::env(COMPARE_POWER)]
gets $channel header
if {[lrange [split $header \t] 0 3] ne {instance cell peak_w scaled_w}} {
  fail "$::env(COMPARE_POWER) is not a per-instance power table"
}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell peak scaled
  dict set figures $name $scaled
}
close $channel
set instances [$block getInsts]
if {[dict size $figures] != [llength $instances]} {
  fail "[dict size $figures] instances in $::env(COMPARE_POWER), [llength $instances] in the layout"
}
set figure_total 0.0
set instance_names {}
foreach inst $instances {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {![dict exists $figures $plain]} {
    fail "no power figure for $plain"
  }
  lappend instance_names $name [dict get $figures $plain]
  set figure_total [expr {$figure_total + [dict get $figures $plain]}]
}
proc set_figures {scale} {
  foreach {name power} $::instance_names {
    set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
  }
}

# sources
# A pad source covers the bump's 16 um pad and meets the M9 straps under it. A point source sits at the bump
# centre, which lies in the gap between a VSS and a VDD strap, so the solver ties it to the nearest M9 node.
set supply [dict create VDD $ir_supply_voltage VSS 0.0]
foreach {model size} [list pad $bump_pad_size point 0.0] {
  foreach net {VDD VSS} {
    set sources [open $out_dir/${net}_$model.vsrc w]
    set bumps [open $bump_view]
    while {[gets $bumps line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq $net} {
        puts $sources [format "%.3f, %.3f, %.1f, %.3f" [lindex $words 3] [lindex $words 4] $size [dict get $supply $net]]
      }
    }
    close $bumps
    close $sources
  }
}
set_pdnsim_net_voltage -net VDD -voltage $ir_supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0

# one solve per rail
set results {}
set analysis_resistance [dict create]
proc solve {case model power_set} {
  foreach net {VDD VSS} {
    set voltage_file $::out_dir/${net}_$case.csv
    file delete $voltage_file
    set_debug_level PSM resistance 1
    set command [list analyze_power_grid -net $net -vsrc $::out_dir/${net}_$model.vsrc -voltage_file $voltage_file -enable_em]
    tee -quiet -variable text $command
    set_debug_level PSM resistance 0
    puts $text
    foreach {match layer value} [regexp -all -inline -line {^\s+(\w+): ([0-9.eE+-]+) Ohm per} $text] {
      dict set ::analysis_resistance $layer $value
    }
    set solver_power [expr {[regexp {Total power\s*:\s*(\S+)} $text -> watts] ? $watts * 1e3 : -1}]
    set solver_worst [expr {[regexp {Worstcase IR drop\s*:\s*(\S+)} $text -> volts] ? $volts * 1e3 : -1}]
    set resistors [expr {[regexp {Number of resistors\s*:\s*(\d+)} $text -> count] ? $count : -1}]
    set csv [open $voltage_file]
    gets $csv header
    set nodes 0
    set drop_sum 0.0
    set worst -1.0
    while {[gets $csv line] >= 0} {
      lassign [split $line ,] inst term layer x y volts
      set drop [expr {$net eq "VDD" ? $::ir_supply_voltage - $volts : $volts}]
      set drop_sum [expr {$drop_sum + $drop}]
      incr nodes
      if {$drop > $worst} {
        set worst $drop
        set worst_at [list $x $y]
      }
    }
    close $csv
    if {$nodes == 0} {
      fail "$voltage_file holds no node"
    }
    set average [expr {$drop_sum / $nodes}]
    lappend ::results [list $case $net $power_set $solver_power $worst $average $solver_worst {*}$worst_at $resistors]
  }
}

# cases without libraries
set_figures 1.0
solve point point $figure_total
solve pad pad $figure_total

# cases with the libraries, parasitics and workload activity of the hand-off report
foreach lib [concat $::env(SS_LIBS) $::env(IR_MACRO_LIBS)] {
  read_liberty $lib
}
set technology_before [lmap name [dict keys $kit_rc] { [$tech findLayer $name] getResistance }]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer resistance} $power_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0
}
foreach before $technology_before name [dict keys $kit_rc] {
  set after [[$tech findLayer $name] getResistance]
  if {abs($after - $before) > 1e-6 * $before} {
    fail "set_layer_rc gives $name $after where the kit's values gave $before"
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(COMPARE_SPEF)
read_saif -scope $::env(IR_SCOPE) $::env(COMPARE_SAIF)
set session_total 0.0
foreach inst [get_cells *] {
  set session_total [expr {$session_total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
solve pad_libraries pad $figure_total

# The figures are set to 0 W, so any drop left is power that the solver computes on its own.
set_figures 0.0
solve pad_libraries_zero pad 0.0

# report
say "static IR drop on one layout in $solver, at 1.25 times peak power"
say ""
say "layout           $layout"
say "power            $::env(COMPARE_POWER), [llength $instances] instances"
say [format "figures given    %.3f mW" [expr {$figure_total * 1e3}]]
say [format "session's own    %.3f mW for the cells and macro wires at peak, once the libraries and activity are read" \
  [expr {$session_total * 1e3}]]
say "sources          pad: $bump_pad_size um square on the M9 straps, point: the bump centre"
say ""
say "layer resistance (kit value in kohm per um or kohm per cut, technology and analysis in ohm per square or per cut)"
say [format "%-5s %-8s %9s %11s %11s %11s %s" layer type width_um kit technology analysis supply]
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type ni {ROUTING CUT}} continue
  set name [$layer getName]
  set kit -
  if {[dict exists $kit_rc $name]} {
    set kit [format %.4e [dict get $kit_rc $name]]
  }
  set analysis -
  if {[dict exists $analysis_resistance $name]} {
    set analysis [format %.4f [dict get $analysis_resistance $name]]
  }
  set on_grid [expr {[dict exists $grid_layers $name] ? "yes" : "no"}]
  say [format "%-5s %-8s %9.3f %11s %11.4f %11s %s" $name [string tolower $type] [expr {[$layer getWidth] / double($dbu)}] \
    $kit [$layer getResistance] $analysis $on_grid]
}
say ""
say [format "%-19s %-4s %9s %9s %9s %9s %10s %10s %8s %8s %9s" case rail given_mW solver_mW worst_mV worst_pct \
  average_mV solver_mV x_um y_um resistors]
foreach row $results {
  lassign $row case net power_set solver_power worst average solver_worst x y resistors
  say [format "%-19s %-4s %9.3f %9.3f %9.3f %9.3f %10.3f %10.3f %8.2f %8.2f %9d" $case $net [expr {$power_set * 1e3}] \
    $solver_power [expr {$worst * 1e3}] [expr {100.0 * $worst / $ir_supply_voltage}] [expr {$average * 1e3}] \
    $solver_worst $x $y $resistors]
}
close $report
