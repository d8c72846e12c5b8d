source [file join [file dirname [info script]] common.tcl]

# The changed nets are routed in a scratch session from the DEF in which every other net is special wiring,
# so that the router cannot move a released wire; only their wiring leaves this session.
set from_def $results_dir/15_change.def
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $from_def
set block [ord::get_db_block]

set listing [open $results_dir/reports/share_off_nets.txt]
set changed [lsearch -all -inline -not -exact [split [read $listing] \n] {}]
close $listing

# nets with a driver and a load are routed; a tie net left without loads keeps no wiring
set to_route {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in $from_def"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set to_route $name 1
  }
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $to_route [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        # A patch odd in both directions cannot be written as special wiring, so it grows by 1 nm here. Held
        # wiring does not leave this session.
        set x_max [$shape xMax]
        if {([$shape xMax] - [$shape xMin]) % 2 && ([$shape yMax] - [$shape yMin]) % 2} {
          incr x_max
        }
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "share off route: $held nets held as $held_shapes special shapes, [dict size $to_route] nets to route"

set_routing_layers -signal $share_off_route_layers
set_global_routing_layer_adjustment M1 0.95
global_route -verbose -allow_congestion
lassign [split $share_off_route_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
  -output_drc $results_dir/reports/16_routes.drc.rpt

set report [open $results_dir/reports/16_routes.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "share off route: $violations violations after detailed routing"
if {$violations} {
  write_def $results_dir/16_routes.failed.def
  fail "$violations routing violations on the changed nets"
}

set unrouted {}
foreach name [dict keys $to_route] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  fail "changed nets without wiring: [join $unrouted]"
}
set listing [open $results_dir/reports/share_off_routed.txt w]
puts $listing [join [lsort [dict keys $to_route]] \n]
close $listing
write_def $results_dir/16_routes.def
