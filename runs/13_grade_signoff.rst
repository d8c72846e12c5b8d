Speed grade 1.2 GHz: sign-off
=============================

With the pins of release 1.1 and the tree settings of run record Speed grade
clock tree, the grade's layout went from synthesis to GDS in one pass of
``make grade-final grade-gds`` (4 threads), and every stage from the tree
on met the release's margins in the flow's own timing:

.. list-table::
   :header-rows: 1

   * - stage (flow's timing, func at SS)
     - release 1.0 at 909 ps
     - grade at 833 ps
   * - placement, ideal clocks
     - +49.4 ps
     - +63.1 ps
   * - after the clock tree
     - +17.9 ps
     - +16.8 ps
   * - global route
     - +26.7 ps
     - +24.0 ps
   * - post-route repair
     - +27.3 ps
     - +25.8 ps

The first sign-off run (``make grade-signoff``) passed every check but
``record``, since ``runs/signoff.csv`` had no row for ``cavally_egr-1200``.
The figures below are from that run and the ``--record`` run that followed
on the same layout, and the hand-off figures from ``make grade-checks``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1 (909 ps)
     - grade (833 ps)
   * - setup, func at SS, sign-off
     - at least +15 ps
     - +40.8 ps
     - +35.3 ps
   * - setup, func at SS, hand-off parasitics
     - no negative slack
     - +25.8 ps
     - +22.4 ps
   * - hold at FF, both modes, sign-off
     - at least +5 ps
     - +10.16 ps
     - +13.2 ps
   * - hold at SS, both modes, sign-off
     - at least +5 ps
     - +37.2 ps
     - +29.7 ps
   * - north inputs, setup at SS and hold at FF, hand-off
     - +15 ps and +5 ps
     - +74.1 and +9.8 ps
     - +33.9 and +17.3 ps
   * - north outputs, setup at SS and hold at FF, hand-off
     - +15 ps and +5 ps
     - +79.2 and +37.9 ps
     - +59.8 and +43.9 ps
   * - cells, cell area
     -
     - 39,053, 6,118 um2
     - 39,387, 6,140 um2
   * - SLVT share
     - at most 35%
     - 3.1%
     - 4.6%
   * - utilization, floorplan, placed, final
     - 54% within 1, at most 75%
     - 53.9%, 55.5%, 58.4%
     - 54.2%, 55.7%, 58.5%
   * - power at the workload (leakage)
     -
     - 30.67 mW (0.184 mW)
     - 33.43 mW (0.233 mW)
   * - drop at 1.25 times peak, VDD and VSS
     - at most 3%
     - 1.83% and 1.80%
     - 2.31% and 2.23%
   * - cycles per lookup, latency
     - 8.0, 16 cycles
     - 8.000, 12
     - 7.999, 12

Release 1.1's north figures are release 1.0's hand-off report, whose
ports release 1.1 leaves as they are.

North ports
-----------

The design review expected the ``lk_`` inputs to fail by 1.9 ps with the
pins kept. The timing-driven placement put the ``lk_`` skid registers next
to their pins (``python3 scripts/port_registers.py build/g1200/flow/final.def
lk_ po_``)::

  lk_*: 65 port-register pairs, distance median 5.3 um, 90% within 8.5 um, worst 17.9 um
  po_*: 262 port-register pairs, distance median 26.3 um, 90% within 53.9 um, worst 60.6 um

and the placement repair gave their paths faster cells, so the north inputs
close with +33.9 ps of setup at SS and +17.3 ps of hold at FF. The ``po_``
pins stand over the accumulator channel and both banks, so their output
registers stand in the channel, up to 60 um from the pins over the banks,
and close with +59.8 ps. Release 1.1 has them at the same distances (5.8
and 26.8 um at the median).

Two extractions
---------------

The hand-off parasitics (``build/g1200/views/cavally_egr.spef``, the
router's extraction) read the worst core endpoint 12.9 ps lower than the
sign-off command (+22.4 against +35.3 ps). Timing the same layout with the
same script on both parasitics separates the extraction from the rest
(``scripts/slack_histogram.py`` with ``--against``)::

  18350 endpoints, slack difference mean -5.7 ps, from -26.3 to +10.2 ps
    u_output             4751  mean   -7.7 ps, most  -26.3 ps
    u_accum              3429  mean   -6.0 ps, most  -19.6 ps
    ...
  worst endpoints here, and their slack on the other parasitics:
       22.4    38.9  u_order_queue.u_ram.u_macro/raddr_in[0]
       24.6    36.4  u_accum.u_lane[5].u_lane.sum[29]$_DFF_P_/D

The router's extraction holds 44.0 pF of wire capacitance against the
sign-off command's 39.4 pF (11.6% more), so it reads every wire slower.
The output stage loses most on average and the order queue's read address
most among the worst endpoints (16.5 ps). With the sign-off parasitics the same script reads +34.1 ps, 1.2
ps from the command's own figure. Both readings meet the targets, and the
hand-off keeps the router's.

Power and drop
--------------

The macros draw 20.57 mW at sign-off: 20.40 mW are the fixed figures of
the grade's limits (4 x 2.18, 2 x 4.91, 1.31 and 0.55 mW) and 0.17 mW is
the switching of the nets that the macros drive, which the timer counts on
the driving instance. Release 1.1 has 18.86 mW in the same way (18.70 mW and
0.157 mW), which is the 18.9 mW of its report. The cells draw 12.9 mW
against 11.8 mW at 909 ps.

``make grade-ir-report`` takes the activity of the grade's own workload
run at 833 ps on its own routed netlist, from 1,477.4 to 54,846.8 ns::

  power at peak (mW)
    macros, figures      20.400
    macros, wires         0.179
    total                33.638
  power given to the grid: 42.047 mW (1.25 times peak)
  IR VDD PASS worst 2.311% (limit 3.00%) at sram_clock_u_row_buffer_u_bank_0__u_sram_u_macro_buffer, 89841 nodes
  IR VSS PASS worst 2.231% (limit 3.00%) at sram_clock_u_row_buffer_u_bank_0__u_sram_u_macro_buffer, 89841 nodes

The power rose 9% and the worst drop 26% (1.83% to 2.31% on VDD), at the
same place as in release 1.x, the first row buffer pair's channel. The
worst pin is now the row buffer's SRAM clock buffer, which the post-route
repair made a BUFx16f. The grid is release 1.x's. A later comparison of
both drop reports (run record Speed grade 1.2 GHz: rise of the drop) found
the point at the open end of a rail fed from one side, about 19 um from a
VDD bump, and most of the rise in a core clock leaf buffer that moved onto
that rail piece. The SRAM clock buffer itself adds about 1 of the 3 mV.

Not checked or not met
----------------------

Nothing failed on this layout but ``record`` in the first run. The
comparison of the extractions covers setup at SS in ``func`` only. The
hold figures of the hand-off report were not compared endpoint by endpoint.
