# clock tree
# A leaf drives at most 24 sinks within 40 um, about 20 fF, which a BUFx6f drives within the clock-path limit
# where a BUFx4 gives 87 ps. The trunk keeps BUFx12, and each SRAM keeps a BUFx12 of its own for its 25 fF pins.
set clock_buffers {BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
lappend extra_cts_args -sink_clustering_buffer BUFx6f_ASAP7_75t_R -tree_buf BUFx12_ASAP7_75t_R
set macro_clock_buffer BUFx12_ASAP7_75t_R
