source [file join [file dirname [info script]] common.tcl]

# The router moves neighbouring wires and clock trunks when it routes new nets, whatever their wire type, so
# the tie nets are routed in a scratch session in which every other net is special wiring. Only their
# wiring leaves this session. The session reads the DEF, since a database written after the change stops it.
set from_def $results_dir/$::env(SPARES_ROUTE_FROM).def
set to_stage $::env(SPARES_ROUTE_TO)
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $from_def
set block [ord::get_db_block]

# held nets: each wire shape becomes a special shape of its own net
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
set tie_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[string match spare_tie_* [$net getName]]} {
    lappend tie_nets $net
    continue
  }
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
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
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
puts "spares route: $held nets held as $held_shapes special shapes, [llength $tie_nets] tie nets to route"
if {[llength $tie_nets] == 0} {
  fail "no tie nets in $from_def"
}

# The cells' own M1 leaves no room for wires, so the detailed router keeps to the layers that the settings
# name, while the global router, which needs both directions, takes M1 only where nothing else is left.
lassign [split $spare_tie_layers -] bottom top
set_routing_layers -signal M1-$top
set_global_routing_layer_adjustment M1 0.95
global_route -verbose -allow_congestion
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
  -output_drc $results_dir/reports/$to_stage.drc.rpt

set report [open $results_dir/reports/$to_stage.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "spares route: $violations violations after detailed routing"
if {$violations} {
  write_def $results_dir/$to_stage.failed.def
  fail "$violations routing violations on the tie nets"
}

set unrouted {}
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "tie nets without wiring: [join $unrouted]"
}
write_def $results_dir/$to_stage.def
