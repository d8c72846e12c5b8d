set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries: cells first, since the first sets the units, macros last
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, with their polarity, so that scan, equivalence and the crossing checks find them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources {}
foreach line [split [read [open $::env(SYNTH_FILES)]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
read_rtl -top $top {*}$sources
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_cell_usage
write_netlist $out/$top.v
