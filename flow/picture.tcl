source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# layer view
gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
gui::set_display_controls "Nets/Ground" visible [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}] $::env(PICTURE_PNG)
