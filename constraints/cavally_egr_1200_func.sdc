# 1.2 GHz speed grade, functional mode
# units: ps and fF

# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# clock edges
# The transition at every pin of the clock tree stays within a tenth of the 833 ps period, rounded down to
# 80 ps, at every corner; the plan's section on the speed grade derives the figure.
set_max_transition -clock_path 80 [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan and the reset bypass stay off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# port environment
# The hand-off timing views leave out the driver, which a timing model would count into every arc.
if {![info exists ::hand_off_views] || !$::hand_off_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# north edge: lookups and pooled output
set north_inputs [get_ports {lk_valid lk_data[*] po_ready}]
set north_outputs [get_ports {lk_ready po_valid po_data[*] po_bag[*] po_last}]
set_input_delay {*}$core_edge -max 450 $north_inputs
set_input_delay {*}$core_edge -min 0 $north_inputs
set_output_delay {*}$core_edge -max 480 $north_outputs
set_output_delay {*}$core_edge -min 0 $north_outputs

# south edge: row return and read requests
set south_inputs [get_ports {rr_valid rr_data[*] rr_tag[*] rr_last rq_ready}]
set south_outputs [get_ports {rr_ready rq_valid rq_addr[*] rq_tag[*]}]
set_input_delay {*}$core_edge -max 330 $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs
set_output_delay {*}$core_edge -max 330 $south_outputs
set_output_delay {*}$core_edge -min 0 $south_outputs

# west edge: AHB-Lite on the fabric clock
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_edge -max 1100 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1100 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# resets
# Both reset pins are asynchronous and reach only the first stage of their synchroniser in this mode.
# The bound of one core period keeps the pin to flop wire short; hold has no meaning for an asynchronous edge.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# scan ports
# Scan is idle in this mode, so the chain ends only need a bound on their wires.
# The shift mode times them against the clocks.
set_max_delay 833 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 833 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# clock crossings
# The two clocks are asynchronous. The bridge holds address and data stable from before its request enters the
# two-flop synchroniser until the acknowledge returns, so a bound of one core period on every crossing is enough.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
