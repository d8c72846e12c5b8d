foreach name {MACRO_HOLD_DEF MACRO_HOLD_SPEF MACRO_HOLD_SDC TECH_LEF CELL_LEFS MACRO_LEFS FF_LIBS MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "report_macro_hold: $name is not set"
    exit 2
  }
}
foreach input [list $::env(MACRO_HOLD_DEF) $::env(MACRO_HOLD_SPEF) $::env(MACRO_HOLD_SDC)] {
  if {![file exists $input]} {
    puts stderr "report_macro_hold: missing input $input"
    exit 1
  }
}

# routed layout at the fast corner
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(MACRO_HOLD_DEF)
read_spef $::env(MACRO_HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_HOLD_SDC)
set_propagated_clock [all_clocks]

# hold slack of each macro's input pins by group, and the clock arrival at its clock pins
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
if {[llength $macros] == 0} {
  puts stderr "report_macro_hold: no macro in the layout"
  exit 1
}
puts [format "%-40s %-10s %5s %8s %8s %8s" macro pins count worst median clock]
foreach macro $macros {
  set name [get_full_name $macro]
  set arrival {}
  foreach pin [get_pins -quiet $name/*clk*] {
    lappend arrival [format %.1f [get_property $pin arrival_max_rise]]
  }
  if {$arrival eq ""} {
    puts stderr "report_macro_hold: no clock pin on $name"
    exit 1
  }
  foreach group {wd_in wdata_in addr_in raddr_in waddr_in} {
    set slacks {}
    foreach pin [get_pins -quiet $name/${group}*] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < 1e6} {
        lappend slacks $slack
      }
    }
    if {$slacks eq ""} continue
    set slacks [lsort -real $slacks]
    puts [format "%-40s %-10s %5d %8.1f %8.1f %8s" $name $group [llength $slacks] [lindex $slacks 0] \
      [lindex $slacks [expr {[llength $slacks] / 2}]] [join [lsort -unique $arrival] /]]
  }
}
