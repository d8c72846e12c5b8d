# ERR_REUSE on the release 1.0 layout: cells and connections that the change adds, by the released
# database's instance and net names. Net names that the release lacks are made for the change.
# A list of nets after "nearest" is one logic signal on several buffered copies, and the copy whose
# pins lie nearest to the new cell is taken.

# intake: a lookup at stage d waits on a closed bag
# The release computes the closed-bag term only inside go. Its two halves exist as nets, so they
# are joined again here, as the resynthesized RTL joins them.
add_cell NAND2x1_ASAP7_75t_R eco_reuse_pair {A _11165_ B _11172_ Y eco_reuse_pair_out}
add_cell AO221x1_ASAP7_75t_R eco_reuse_closed {
  A1 _11183_ A2 {nearest net439 net440 net443} B1 _00260_ B2 eco_reuse_pair_out C _11178_ Y eco_reuse_closed_out
}
add_cell AND3x1_ASAP7_75t_R eco_reuse_next {
  A {nearest _13230_ net1493 net1608 net1610 net1611 net1793 net3025 net3026 net3027 net3028 net3029 net1480 net1481 net1491 net1501 net1508 net1509 net1513 net1729}
  B _11194_ C eco_reuse_closed_out Y eco_reuse_next_out
}
add_flop SDFHx1_ASAP7_75t_R {u_intake.ev_err_reuse$_SDFF_PP0_} {D eco_reuse_next_out QN eco_reuse_event_n}

# core registers: event and status bit 5
add_cell NOR2x1_ASAP7_75t_R eco_event5_next {
  A eco_reuse_event_n B {nearest net1496 net1499 net1482 net1490 net1494 net1502 net1504 net1506 net1507 net7631 net1485} Y eco_event5_next_out
}
add_flop SDFHx1_ASAP7_75t_R {u_core_regs.error_event\[5\]$_SDFF_PP0_} {D eco_event5_next_out QN eco_event5_n}
add_cell INVx1_ASAP7_75t_R eco_event5 {A eco_event5_n Y eco_event5_out}
add_cell INVx1_ASAP7_75t_R eco_status5 {A eco_status5_n Y eco_status5_out}
add_cell OA331x1_ASAP7_75t_R eco_status5_next {
  A1 eco_event5_out A2 eco_status5_out A3 eco_status5_out B1 eco_event5_out B2 _15707_
  B3 {pin {u_cdc_bridge.request_wdata[5]$_DFF_P_} QN}
  C1 {nearest _13230_ net1493 net1608 net1610 net1611 net1793 net3025 net3026 net3027 net3028 net3029 net1480 net1481 net1491 net1501 net1508 net1509 net1513 net1729}
  Y eco_status5_next_out
}
add_flop SDFHx1_ASAP7_75t_R {u_core_regs.error_status\[5\]$_SDFF_PP0_} {D eco_status5_next_out QN eco_status5_n}

# read data bit 5: ERR_STATUS returned 0 there, so the new bit is ORed in on that address
add_cell AND5x1_ASAP7_75t_R eco_read5_select {
  A _15564_ B {pin {u_cdc_bridge.request_address[0]$_DFF_P_} QN} C {pin {u_cdc_bridge.request_address[1]$_DFF_P_} QN}
  D {pin {u_cdc_bridge.request_address[2]$_DFF_P_} QN} E eco_status5_out Y eco_read5_select_out
}
add_cell OR2x2_ASAP7_75t_R eco_read5 {A {pin {u_cdc_bridge.held_rdata[5]$_DFF_P_} D} B eco_read5_select_out Y eco_read5_out}
rewire {u_cdc_bridge.held_rdata[5]$_DFF_P_} D eco_read5_out

# fabric side: write data bit 5 carries ERR_STATUS clear bit 5 outside descriptor writes
add_cell AO22x1_ASAP7_75t_R eco_write5 {
  A1 _13267_ A2 {pin {u_cdc_bridge.held_wdata[5]$_DFF_P_} D} B1 _29491_ B2 {pin {u_ahb_regs.staged_low[5]$_DFF_P_} D}
  Y eco_write5_out
}
rewire {u_cdc_bridge.held_wdata[5]$_DFF_P_} D eco_write5_out
