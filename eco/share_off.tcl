# Release 2.3: register CTRL at 0x05C, bit 0 SHARE_OFF, in the metal layers of release 2.2.
# Nets and instances are the release's names; each spare is the free one of its kind nearest the point
# given (um), and each new net is named here.

# fabric-side map
# _52141_ gives ~is_core_reg as (a) & (address[9:4] != 1 | address[2:0] == 7 | address[3]) & (c). Its
# address[2:0] == 7 term moves onto the pin beside it, so that word 0x017 (offset 0x05C) joins the range.
move_pin _52141_ B2 _28962_

# write strobe of CTRL, from the bridge's request registers
# _16622_ = ~(write & address[7:5] == 0), _16448_ = ~(address[9:8] == 0), _16618_ = address[4] & ~address[3],
# _16461_ = address[2] & address[1], _16451_ = address[0], _32563_ = request valid
spare write_upper NOR2x1 16 76 {A _16622_ B _16448_ Y share_off_upper}
spare write_high NAND2x1 16 76 {A share_off_upper B _16618_ Y share_off_high_n}
spare address_low NAND2x1 16 76 {A _16461_ B _16451_ Y share_off_low_n}
spare write_match NOR2x1 16 76 {A share_off_high_n B share_off_low_n Y share_off_match}
spare write_strobe NAND2x1 16 76 {A share_off_match B _32563_ Y share_off_write_n}
spare write_strobe_inv INVx1 16 76 {A share_off_write_n Y share_off_write}

# next state: bit 0 of the written word while the strobe is high, else held; cleared by the core reset
# _00635_ = ~request_wdata[32], _13613_ = core reset, active low, after the test bypass
spare hold_mux AOI22x1 16 76 {A1 share_off_write A2 _00635_ B1 share_off_write_n B2 share_off_n Y share_off_kept}
spare reset_gate NAND2x1 16 76 {A share_off_kept B _13613_ Y share_off_next_n}
spare reset_gate_inv INVx1 16 76 {A share_off_next_n Y share_off_next}

# the register: its clock from an ungated core_clk leaf, stitched ahead of the chain flop named
spare ctrl SDFHx1 16 76 {CLK clknet_leaf_42_core_clk D share_off_next QN share_off_n}
scan_enable_from ctrl {u_core_regs.response_valid$_SDFF_PP0_}
stitch_before ctrl {u_core_regs.response_valid$_SDFF_PP0_}

# read data: bit 0 of the response word is ORed with ctrl for a core register at address[2:0] == 7
# _16450_ = ~is_desc, _16473_ = bit 0 of the response word as released
spare read_select NOR2x1 16 76 {A share_off_low_n B share_off_n Y share_off_read}
spare read_term NAND2x1 16 76 {A share_off_read B _16450_ Y share_off_read_n}
spare read_old_inv INVx1 16 76 {A _16473_ Y share_off_rdata_n}
spare read_merge NAND2x1 16 76 {A share_off_rdata_n B share_off_read_n Y share_off_rdata}
move_pin {u_cdc_bridge.held_rdata\[0\]$_DFF_P_} D share_off_rdata

# filter: the shareable flags' reset pins move to reset | SHARE_OFF, driven by a buffer on each half
spare share_clear NAND2x1 30 66 {A _13613_ B share_off_n Y share_clear}
spare share_clear_north BUFx2 42 62 {A share_clear Y share_clear_north}
spare share_clear_south BUFx2 40 46 {A share_clear Y share_clear_south}
move_shareable_resets {net1703 net1583 net1568} 53.0 share_clear_north share_clear_south
