source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply straps hidden unless asked for, so the cells and macros show
set power [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control $power]
}
lappend options -display_option {Instances/Physical/Fill\ cell false}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
