Power recovery: sign-off of release 2.1
=======================================

Release 2.1 is release 1.1's RTL with ``low_power/rtl.patch`` (153 clock
gates, the counts' gates opening on a lookup that offers or matches their
slot), synthesized at 833 ps and laid out from the floorplan to GDS by
``make low-power-gds`` (4 threads) with the grade's settings and those of
``flow/settings_1200_low_power/``: BUFx6f leaves under a BUFx12 trunk, and
the row buffer, descriptor and accumulator SRAMs clocked one tree level
above their leaf from a BUFx16f each. ``signoff run
signoff/cavally_egr_1200_low_power.toml`` passed every check but
``record``, and the ``--record`` run on the same layout wrote the rows of
``cavally_egr-1200-low-power`` in ``runs/signoff.csv``. ``make
low-power-checks`` ran every own check and the hand-off views on it.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.0
     - release 2.1
   * - ``power_mw``, sustained workload at SS
     - at most 32.4 mW
     - 33.43 mW
     - 31.55 mW
   * - cells / macros (mW)
     -
     - 12.86 / 20.57
     - 10.98 / 20.57
   * - setup, func at SS, sign-off
     - at least +15 ps
     - +35.3 ps
     - +35.9 ps
   * - setup, func at SS, hand-off parasitics
     - no negative slack
     - +22.4 ps
     - +25.4 ps
   * - hold at FF, both modes, sign-off
     - at least +5 ps
     - +13.2 ps
     - +12.5 ps
   * - hold at SS, both modes, sign-off
     - at least +5 ps
     - +29.7 ps
     - +27.8 ps
   * - north inputs, setup at SS and hold at FF, hand-off
     - +15 ps and +5 ps
     - +33.9 and +17.3 ps
     - +31.7 and +20.6 ps
   * - north outputs, setup at SS and hold at FF, hand-off
     - +15 ps and +5 ps
     - +59.8 and +43.9 ps
     - +41.8 and +33.1 ps
   * - clock skew at SS, worst tree pin slew
     - 41.6 ps, 80 ps
     - 31.9 ps, 68.6 ps
     - 38.7 ps, 74.4 ps
   * - SRAM clocks from the flops' mean at SS
     - within 83.3 ps
     -
     - -61.6 to +5.4 ps
   * - utilization, floorplan / placed / final
     - 54% within 1, at most 75%
     - 54.2 / 55.7 / 58.5%
     - 54.5 / 56.0 / 58.2%
   * - SLVT share
     - at most 35%
     - 4.6%
     - 3.8%
   * - drop at 1.25 times peak, VDD / VSS
     - at most 3%
     - 2.31 / 2.23%
     - 1.91 / 1.92%
   * - cells, synthesized / final
     -
     - 31,859 / 39,387
     - 32,196 / 38,773
   * - cycles per lookup, latency
     - 8.0, 16 cycles
     - 7.999, 12
     - 7.999, 12

Power by kind from the sign-off table (``make power-breakdown``), mW:

.. list-table::
   :header-rows: 1

   * - kind
     - release 2.0
     - release 2.1
   * - scan flops
     - 5.426
     - 4.240
   * - clock tree buffers
     - 2.248 (417 BUFx12, 73 BUFx16f)
     - 1.865 (550 BUFx6f, 47 BUFx12, 34 BUFx16f)
   * - clock gates
     - 0.345 (120)
     - 0.423 (273)
   * - hold buffers
     - 1.110 (4,523, of which 2,350 before SRAM write data)
     - 0.715 (3,440, of which 844)
   * - other logic
     - 3.732
     - 3.739
   * - cells
     - 12.861
     - 10.982

The gated register groups draw 26 uW against 1,219 uW (``make
register-group-power``), the counts 3.3 uW against 258 uW. This layout
keeps 844 hold buffers before SRAM write data where the trial with the
same settings kept 239 (run record Power recovery: SRAM clocks against the
registers that write them). The cause of the difference was not traced.
The new gates' enables, worst per kind
at SS (``make endpoint-histogram`` on both parasitics)::

  gate kind       sign-off   hand-off   worst end
  row buffer slot   81.6 ps    66.3 ps   u_row_buffer.g_slot[6].u_cg_slot.u_icg/ENA
  filter count     107.5 ps    86.8 ps   u_dup_filter.g_slot[20].u_cg_count.u_icg/ENA
  order queue link 154.1 ps   141.6 ps   u_order_queue.g_link[34].u_cg_link.u_icg/ENA
  free map         176.5 ps   164.5 ps   u_order_queue.g_free[6].u_cg_free.u_icg/ENA
  pointers         306.7 ps   297.3 ps   u_order_queue.g_list[8].u_cg_pointer.u_icg/ENA
  table valid      339.9 ps   332.3 ps   u_intake.u_cg_table.u_icg/ENA

The counts' enables, which now take the slot's match, keep 86.8 ps on the
hand-off parasitics where the counts' D pins had 40.1 ps on release 2.0.
The worst endpoint is the accumulator loop's sum register, as in release
2.0.

Trend and sign-off. After the tree, with the workload's activity from a
netlist run of the tree stage's netlist and wires estimated from placement
(``make low-power-power-trend TREND_STAGE=6_cts`` and the same for the
grade), the cells drew 11.17 mW against the grade's 12.97 mW, 1.81 mW
less. Sign-off on the routed layouts gives 1.88 mW less (10.98 against
12.86 mW). At placement, with ideal clocks, the first patch had shown
0.80 mW less where its sign-off gave 0.67 mW.

Drop. ``make drop-compare`` between release 2.0 and 2.1 puts both worst
points on the row buffer bank 0 SRAM clock buffer at the open end of its
rail (run record Speed grade 1.2 GHz: rise of the drop). Within 10 um of
it the loads fell from 349 to 106 uW: the filter's counts there are gated
(49 to 13 uW of flops within 5 um), and the BUFx12 leaf that shared the
rail piece is gone. The SRAM clock buffer itself is unchanged (38.7 and
38.3 uW), so the local drop along the open piece fell only from 10.4 to
8.3 mV::

  release 2.0     14.560    2.311      2.012  (41.094, 35.370) sram_clock_u_row_buffer_u_bank_0__u_sram_u_macro_buffer
  release 2.1     12.051    1.913      1.840  (41.094, 33.750) sram_clock_u_row_buffer_u_bank_0__u_sram_u_macro_buffer

Own checks on the layout, all passed: Vt, utilization at three stages,
placement, clocks at SS, TT and FF in both modes with the 80 ps limit at
10,106 tree pins, scan shift through 8 chains (8,475 flops), four-state on
the synthesized and routed netlists, floorplan, views read back in 12
steps, drop, and the pins, outline and block view against release 1.1.
Excerpts: ``timing_excerpt_1200_low_power.txt`` and
``ir_peak_excerpt_1200_low_power.txt``; picture
``doc/images/layout_1200_low_power.png``.

Weak points: the skew at SS (38.7 ps) is within 2.9 ps of the clock
check's limit, and the worst tree pin (74.4 ps, an accumulator SRAM clock
repeater's input) within 5.6 ps of 80 ps. The filter's key copies still
load every cycle (design review LP-6).
