lassign $argv layout limit_pct
if {$layout eq "" || $limit_pct eq ""} {
    puts stderr "check_vt_mix: give a netlist or DEF and the SLVT limit in percent"
    exit 2
}
if {![file exists $layout]} {
    puts stderr "check_vt_mix: $layout does not exist"
    exit 1
}

set channel [open $layout]
set text [read $channel]
close $channel

# cell masters: DEF components, or the cell of each instance in a netlist
if {[string match *.def $layout]} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
        puts stderr "check_vt_mix: $layout has no COMPONENTS section"
        exit 1
    }
    set masters [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $start $end]]
} else {
    set masters [regexp -all -inline -line {^\s*(\S+_ASAP7_75t_\w+)\s+\S+\s*\(} $text]
}

# physical cells carry no logic and stay out of the count
array set count {R 0 L 0 SL 0 SRAM 0}
foreach {match master} $masters {
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr count($flavour)
}
set total [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$total == 0} {
    puts stderr "check_vt_mix: no standard cells found in $layout"
    exit 1
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%), limit %s%%" $total $count(L) $count(R) $count(SL) $share $limit_pct]
if {$share > $limit_pct} {
    puts "check_vt_mix: FAIL, SLVT share over the limit"
    exit 1
}
puts "check_vt_mix: PASS"
