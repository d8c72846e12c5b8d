set block [ord::get_db_block]

# chains as stitched, through any buffers that repair put on them
proc passes_signal {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc scan_loads {net} {
  set inputs {}
  set ports {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
          lappend inputs $iterm
        } elseif {[passes_signal $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  list $inputs $ports
}

proc chain_order {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    lassign [scan_loads $net] inputs ports
    if {[llength $inputs] == 0 && "scan_out\[$chain\]" in $ports} break
    if {[llength $inputs] != 1} {
      fail "chain $chain breaks after [llength $order] flops"
    }
    set flop [[lindex $inputs 0] getInst]
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $order
}

# new order: flops of one clock leaf follow each other
# Neighbours in a chain then share a leaf, so their QN to SI paths see no skew and need fewer
# hold buffers at the fast corner. The first and last unit keep their places by the ports, and a
# synchronizer's first stage keeps its second stage behind it.
set reordered 0
foreach clock $scan_chain_clocks chain [lsearch -all $scan_chain_clocks *] {
  set order [chain_order $chain]
  set units {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set flop [lindex $order $index]
    set unit [list $flop]
    foreach pattern $sync_first_stage_patterns {
      if {[string match $pattern [$flop getName]] && $index + 1 < [llength $order]} {
        incr index
        lappend unit [lindex $order $index]
        break
      }
    }
    lappend units $unit
  }
  if {[llength $units] < 3} continue
  set leaves {}
  foreach unit [lrange $units 1 end-1] {
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set new_units [list [lindex $units 0]]
  foreach leaf [dict keys $leaves] {
    lappend new_units {*}[dict get $leaves $leaf]
  }
  lappend new_units [lindex $units end]
  set new_order [concat {*}$new_units]

  set previous ""
  foreach flop $new_order {
    if {$previous ne ""} {
      set scan_input [$flop findITerm SI]
      set source [[$previous findITerm QN] getNet]
      if {[$scan_input getNet] ne $source} {
        $scan_input disconnect
        $scan_input connect $source
        incr reordered
      }
    }
    set previous $flop
  }
}

# buffers left driving nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![passes_signal $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
}
puts "scan reorder: $reordered scan inputs moved, $removed idle buffers removed"
