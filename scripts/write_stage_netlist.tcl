foreach name {STAGE_ODB STAGE_NETLIST} {
  if {![info exists ::env($name)]} {
    puts stderr "write_stage_netlist: $name is not set"
    exit 2
  }
}
read_db $::env(STAGE_ODB)

# taps, fill and decaps have no signal pins, and the simulation has no model of them
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
