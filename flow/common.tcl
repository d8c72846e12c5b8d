source [file join [file dirname [info script]] settings.tcl]

# A variant of the layout, such as a speed grade, gives its own settings for each stage over these, in the
# files that FLOW_SETTINGS names.
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings_file $::env(FLOW_SETTINGS) {
    puts "settings $settings_file"
    source $settings_file
  }
}

set results_dir $::env(FLOW_OUT)
file mkdir $results_dir $results_dir/reports
set_thread_count $thread_count

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs $::fast_libs] {
    read_liberty $lib
  }
}

# Both modes are timed at the slow and the fast corner, or at the one corner that FLOW_CORNER names.
# The SRAMs have a typical view alone, which serves both corners under the constraints' own derate.
set scene_corners [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : {slow fast}}]
set scenes [concat {*}[lmap mode {func shift} { lmap corner $scene_corners { string cat $mode _ $corner } }]]

proc read_constraints {} {
  read_sdc -mode shift $::env(FLOW_SDC_SHIFT)
  read_sdc -mode func $::env(FLOW_SDC)
  if {![info exists ::scenes_defined]} {
    foreach scene $::scenes {
      lassign [split $scene _] mode corner
      define_scene $scene -mode $mode -liberty [concat [set ::${corner}_libs] $::macro_libs]
    }
    set ::scenes_defined 1
  }
  set_mode func

  # The functional constraints hold scan_en and test_mode at 0. The flow frees them in that
  # mode, so that scan_en gets a buffer tree.
  foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]]} {
      unset_case_analysis [get_ports $port]
    }
  }

  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::power_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0
  }
  set_dont_use $::dont_use_cells
}

proc load_stage {name} {
  read_libraries
  read_db $::results_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

proc fail {message} {
  puts stderr "FLOW-FAIL: $message"
  exit 1
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

proc snap_down {value step {origin 0.0}} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc snap_up {value step {origin 0.0}} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

proc require_stage_input {name} {
  if {![file exists $::results_dir/$name.odb]} {
    fail "missing $::results_dir/$name.odb, run the stage before"
  }
}

proc scan_twin {master_name} {
  foreach {plain scan} $::scan_flop_map {
    if {[string match "${plain}_ASAP7_*" $master_name]} {
      return [string map [list $plain $scan] $master_name]
    }
  }
  return ""
}

# Hooks hold tool-specific commands outside the flow; a stage runs one only if it exists.
proc run_hook {point} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $point.tcl]
    if {[file exists $hook]} {
      puts "hook $hook"
      uplevel #0 [list source $hook]
    }
  }
}

proc report_scene_slacks {{channel stdout}} {
  foreach scene $::scenes {
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $channel [format "slack %-10s %-3s %s" $scene $delay $worst]
    }
  }
}

# Nets left with violations are routed again ahead of the rest. A few nets at the SRAM edge pins can
# end in a spacing fault to the macro's own supply pins, and taken up again first, with their
# neighbours in place, they have routed clean.
proc reroute_faulty_nets {report_file} {
  set block [ord::get_db_block]
  lassign [split $::signal_layers -] bottom_layer top_layer
  for {set round 1} {$round <= $::reroute_rounds} {incr round} {
    set report [open $report_file]
    set faulty {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
      set net [$block findNet $name]
      if {$name ni $faulty && $net ne "NULL" && ![$net isSpecial]} {
        lappend faulty $name
      }
    }
    close $report
    if {[llength $faulty] == 0} {
      return
    }
    puts "reroute round $round: [join $faulty]"
    foreach name $faulty {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $report_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -first_nets $faulty
  }
}
