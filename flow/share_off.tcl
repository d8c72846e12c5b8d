source [file join [file dirname [info script]] common.tcl]

# A metal-only change: spares of release 2.2 take the change list's connections, and no cell is added,
# removed, moved or resized. Every net whose pins change loses its wiring here and is routed again later.
read_libraries
read_db $::env(SHARE_OFF_START)
set block [ord::get_db_block]
set change_list $::env(SHARE_OFF_CHANGES)

set changed_nets [dict create]
set used [dict create]
set roles [dict create]

proc mark_changed {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::changed_nets [$net getName] 1
  }
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    puts "share off: new net $name"
  }
  return $net
}

proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc instance_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    mark_changed $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  mark_changed $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a spare is free while dont_touch holds and every input sits on a tie net
proc free_spare {inst} {
  if {![$inst isDoNotTouch] || [dict exists $::used [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_tie_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc spare {role kind x y connections} {
  set master ${kind}_ASAP7_75t_R
  set best ""
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match spare_* [$inst getName]]} continue
    if {![free_spare $inst]} continue
    lassign [centre $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free $kind spare for $role"
  }
  $best setDoNotTouch 0
  dict set ::used [$best getName] $role
  dict set ::roles $role $best
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      mark_changed [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
  foreach {pin name} $connections {
    reconnect [pin_of $best $pin] [net_named $name]
  }
  lassign [centre $best] cx cy
  puts [format "share off: %-18s %-22s %s at (%.2f, %.2f), %.1f um from (%s, %s)" $role [$best getName] $kind $cx $cy \
    $best_distance $x $y]
}

proc role_instance {role} {
  if {![dict exists $::roles $role]} {
    fail "no spare has the role $role"
  }
  dict get $::roles $role
}

proc move_pin {inst_name pin net_name} {
  set iterm [pin_of [instance_named $inst_name] $pin]
  set old [$iterm getNet]
  reconnect $iterm [net_named $net_name]
  puts "share off: $inst_name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

proc scan_enable_from {role inst_name} {
  set net [[pin_of [instance_named $inst_name] SE] getNet]
  if {$net eq "NULL"} {
    fail "$inst_name has no scan enable"
  }
  reconnect [pin_of [role_instance $role] SE] $net
  puts "share off: $role scan enable on [$net getName]"
}

# the spare flop goes into the chain just ahead of the flop named, so that the chain grows by one
proc stitch_before {role inst_name} {
  set flop [role_instance $role]
  set next [pin_of [instance_named $inst_name] SI]
  set chain_in [$next getNet]
  if {$chain_in eq "NULL"} {
    fail "$inst_name has no scan input"
  }
  set output [[pin_of $flop QN] getNet]
  reconnect [pin_of $flop SI] $chain_in
  reconnect $next $output
  puts "share off: $role stitched between [$chain_in getName] and $inst_name"
}

# Each shareable flag's D comes from a last gate with one pin on the buffered active-high reset. That pin
# moves to the net given for the flag's half of the filter.
proc move_shareable_resets {reset_nets split_y north south} {
  set moved 0
  foreach inst [$::block getInsts] {
    if {![string match {u_dup_filter.shareable*} [$inst getName]]} continue
    set driver ""
    foreach iterm [[[pin_of $inst D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      fail "[$inst getName] has no driver on D"
    }
    set reset_pins {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $reset_nets [[$iterm getNet] getName]] >= 0} {
        lappend reset_pins $iterm
      }
    }
    if {[llength $reset_pins] != 1} {
      fail "[$driver getName] before [$inst getName] has [llength $reset_pins] pins on the reset nets"
    }
    set iterm [lindex $reset_pins 0]
    set target [expr {[lindex [centre $inst] 1] >= $split_y ? $north : $south}]
    set old [[$iterm getNet] getName]
    reconnect $iterm [net_named $target]
    puts "share off: [$driver getName]/[[$iterm getMTerm] getName] ([[$driver getMaster] getName]) before [$inst getName] from $old to $target"
    incr moved
  }
  if {$moved != 32} {
    fail "$moved shareable flags moved, 32 expected"
  }
}

source $change_list

# every used spare is off its tie nets and has each pin connected
dict for {name role} $used {
  set inst [instance_named $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$role ($name) leaves [[$iterm getMTerm] getName] open"
    }
    if {[string match spare_tie_* [$net getName]]} {
      fail "$role ($name) keeps [[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}

# Every changed net has one driver and every new net a load. A released net whose loads all moved keeps its
# driver, since no cell may be removed, and is listed.
set lone {}
set unloaded {}
foreach name [dict keys $changed_nets] {
  set net [existing_net $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    lappend lone "$name ($drivers drivers)"
  } elseif {$loads == 0 && [string match share_* $name]} {
    lappend lone "$name (no load)"
  } elseif {$loads == 0} {
    lappend unloaded $name
  }
}
if {[llength $lone]} {
  fail "badly driven nets after the change: [join $lone {, }]"
}
puts "share off: released nets left without a load: [join [lsort $unloaded] {, }]"

set wires 0
foreach name [dict keys $changed_nets] {
  set wire [[existing_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}

set report [open $results_dir/reports/share_off_nets.txt w]
puts $report [join [lsort [dict keys $changed_nets]] \n]
close $report
set report [open $results_dir/reports/share_off_spares.tsv w]
puts $report "role\tinstance\tkind\tx_um\ty_um"
dict for {name role} $used {
  set inst [instance_named $name]
  lassign [centre $inst] cx cy
  puts $report [format "%s\t%s\t%s\t%.3f\t%.3f" $role $name [[$inst getMaster] getName] $cx $cy]
}
close $report
puts "share off: [dict size $used] spares used, [dict size $changed_nets] nets changed, $wires of them had wiring"
save_stage 15_change
