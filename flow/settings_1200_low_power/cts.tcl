# clock tree
# A leaf drives at most 24 sinks within 40 um, about 20 fF, which a BUFx6f drives within the clock-path limit
# where a BUFx4 gives 87 ps. The trunk keeps BUFx12.
set clock_buffers {BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
lappend extra_cts_args -sink_clustering_buffer BUFx6f_ASAP7_75t_R -tree_buf BUFx12_ASAP7_75t_R

# SRAM clocks
# Each SRAM gets a BUFx16f, which drives a row buffer bank's two 25 fF clock pins within 72 ps, so that the
# post-route repair sizes no SRAM clock after the hold buffers are in. The row buffer, descriptor and
# accumulator SRAMs take their clock one tree level above the leaf, about as early as the registers that
# write them, which leaves most of the 50 ps of write-data hold to the clock and not to buffers. Their inputs
# keep over 200 ps of setup at SS, the accumulator's address about 60 ps, and the order queue's read address
# (54 ps) keeps the leaf.
set macro_clock_buffer BUFx16f_ASAP7_75t_R
set macro_clock_tap_levels {u_row_buffer.* 1 u_intake.u_desc.* 1 u_accum.* 1}
