yosys -import

# kit cells and macros as boxes
foreach library $::env(RTL_GATES_LIBS) {
    read_liberty -lib $library
}

set sources {}
foreach line [split [read [open $::env(RTL_GATES_LIST)]] "\n"] {
    set line [string trim [regsub {//.*|#.*} $line ""]]
    if {$line ne ""} {
        lappend sources [file normalize $line]
    }
}
read_slang --top $::env(RTL_GATES_TOP) {*}$sources

# one flat module of generic gates, nothing optimised
hierarchy -check -top $::env(RTL_GATES_TOP)
yosys proc
flatten
chformal -remove
memory -nomap
memory_map
opt_clean
techmap

# The equivalence tool takes no x in a gate netlist, so each x becomes 0. The proof of these gates against
# the reference of the same RTL covers that choice.
setundef -undriven -zero
setundef -zero
opt_clean

write_verilog -noattr -noexpr $::env(RTL_GATES_OUT)
