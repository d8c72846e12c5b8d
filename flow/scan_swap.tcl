source [file join [file dirname [info script]] common.tcl]

require_stage_input 1_floorplan
load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  fail "no scan_en port net"
}
set scan_enable [$scan_enable_port getNet]
set inverter [$db findMaster $scan_inverter]

# plain flops to scan flops
# The kit's scan flops have QN only, so a flop with a Q output keeps its polarity through
# an inverter on QN. None of them has an asynchronous reset, so such a flop stops the stage.
set swapped {}
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    if {[$master isSequential] && ![string match ICG* $master_name] && ![$master isBlock]} {
      fail "[$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster $twin]
  if {$scan_master eq "NULL"} {
    fail "no master $twin"
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output_term [$inst findITerm QN]
  set output_inverted 0
  if {$output_term eq "NULL"} {
    set output_term [$inst findITerm Q]
    set output_inverted 1
  }
  set output [$output_term getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  if {$output eq "NULL"} {
    # unread output: the chain still needs QN on a net
    set output [odb::dbNet_create $block "${name}_scan_q"]
  }
  if {$output_inverted} {
    set inner [odb::dbNet_create $block "${name}_scan_qn"]
    [$flop findITerm QN] connect $inner
    set gate [odb::dbInst_create $block $inverter "${name}_scan_inv"]
    [$gate findITerm A] connect $inner
    [$gate findITerm Y] connect $output
    incr inverted
  } else {
    [$flop findITerm QN] connect $output
  }
  dict incr swapped $twin
}

# clock gates hold their test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_enable} {
      set driver [[$se getNet] getName]
      fail "clock gate [$inst getName] has SE on $driver, not scan_en"
    }
  }
}

set report [open $results_dir/reports/scan_swap.rpt w]
dict for {master count} $swapped {
  puts $report [format "%-24s %6d" $master $count]
}
puts $report "inverters on former Q outputs: $inverted"
puts $report "clock gates with SE on scan_en: $gates"
close $report

save_stage 2_scan
