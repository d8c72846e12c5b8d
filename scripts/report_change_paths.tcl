foreach name {PATHS_DEF PATHS_SPEF PATHS_MODE PATHS_CORNER PATHS_SDC PATHS_ENDS PATHS_MACRO_LIBS PATHS_OUT TECH_LEF CELL_LEFS MACRO_LEFS} {
  if {![info exists ::env($name)]} {
    puts stderr "report_change_paths: $name is not set"
    exit 2
  }
}
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
foreach file [concat $::env(PATHS_DEF) $::env(PATHS_SPEF) $::env(PATHS_SDC) $::env(PATHS_ENDS)] {
  if {![file exists $file]} {
    puts stderr "report_change_paths: $file does not exist"
    exit 1
  }
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library [concat $::env(${corner}_LIBS) $::env(PATHS_MACRO_LIBS)] {
  read_liberty $library
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# endpoints of the change: a kind and a pin a line, kept only where the layout has the pin
set ends {}
set kinds {}
set missing 0
foreach line [split [read [open $::env(PATHS_ENDS)]] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line kind pin
  set found [get_pins -quiet $pin]
  if {[llength $found] == 0} {
    incr missing
    continue
  }
  lappend ends $found
  dict set kinds [get_full_name $found] $kind
}
if {[llength $ends] == 0} {
  puts stderr "report_change_paths: no endpoint of $::env(PATHS_ENDS) is in $::env(PATHS_DEF)"
  exit 1
}

# the worst path to each endpoint
set out [open $::env(PATHS_OUT) w]
foreach delay {max min} {
  set rows {}
  foreach path [find_timing_paths -to $ends -path_delay $delay -group_path_count [llength $ends] -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    lappend rows [list [get_property $path slack] [dict get $kinds $end] $start $end]
  }
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack kind start end
    puts $out [format "%s %s %s %-7s %8.2f %s -> %s" $mode $corner $delay $kind $slack $start $end]
  }
}
close $out
puts "report_change_paths: $mode $corner, [llength $ends] endpoints ($missing not in this layout)"
