rtl/egr_sync.sv
rtl/egr_reset_sync.sv
rtl/egr_clock_gate.sv
rtl/egr_sram_2p_128x64.sv
rtl/egr_sram_2p_64x64.sv
rtl/egr_sram_1p_64x256.sv
rtl/egr_sram_1p_32x46.sv
rtl/egr_skid.sv
rtl/egr_intake.sv
rtl/egr_dup_filter.sv
rtl/egr_bag_tracker.sv
rtl/egr_order_queue.sv
rtl/egr_row_buffer.sv
rtl/egr_reorder.sv
rtl/egr_lane.sv
rtl/egr_accum.sv
rtl/egr_output.sv
rtl/egr_ahb_regs.sv
rtl/egr_cdc_bridge.sv
rtl/egr_core_regs.sv
rtl/cavally_egr.sv
