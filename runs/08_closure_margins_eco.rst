Closure with margins and the post-route repair
==============================================

The frozen layout passed sign-off with no margin to spare. Every repair step had aimed at zero
slack, so hold at FF closed at +0.38 ps in both modes, on five AHB write-data inputs into
``u_cdc_bridge.held_wdata``. The chip top's flat timing loses a few picoseconds of hold at the
boundary, so that figure could not be handed over. The flow also had no step after routing, and the
only timing it saw there was the global routes' estimate.

The fix has two parts (commits 9cb6501 and 594ffb4). Placement now repairs setup to 20 ps, and the
tree and global-route steps repair setup to 15 ps and hold to 10 ps. A post-route stage then works
on the routed database with extracted parasitics, at the fast corner for hold and at the slow
corner for setup, and reroutes only the nets that it changed. The margins and their reasons are in
the plan, Timing closure.

The first post-route stage repaired both corners in one session, which is how the earlier stages
work. On the frozen layout (``build/eco_try``) it read hold at FF as +13.6 ps after the repair,
while ``signoff run --only slack`` on the result gave +10.8 ps. On the layout with the new margins
the gap was 5 ps (+11.3 ps in the flow, +6.1 ps at sign-off, ``build/r1``). The worst hold paths
are port paths, and the port budgets count from one reference register per clock. With both corners
loaded, that register is the one nearest the mean arrival at both corners together, which is not
the fast corner's own. The repair was split into a session per corner, and the fast session then
read +4.8 ps before its repair, as sign-off does.

Detailed routing with the new margins left 18 violations on six nets at the east edge pins of
``u_row_buffer.u_bank[0]`` and ``u_bank[2]``: spacing from the router's M4 landing to the macro's own
supply pins, for example::

  violation type: Metal Spacing
    srcs: net:_09241_ net:VDD
    bbox = (38.2740, 4.8240) - (38.3100, 4.8480) on Layer M4

The same layout routed with those six nets taken up again first, with their neighbours in place,
was clean, and the routing stage now does that for every net that it leaves with a violation
(at most two rounds). At commit 594ffb4 one round was needed, and both repair rounds of the
post-route stage routed clean.

The runs below were made with 4 threads from the same synthesized netlist. ``build/r2pre`` is
``build/r2`` filled and streamed straight from its routed database, without the post-route stage.

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - frozen layout (build/final)
     - margins, no post-route stage (build/r2pre)
     - margins and post-route stage (build/r2)
   * - setup, func at SS
     - +20.6 ps
     - +40.8 ps
     - +40.8 ps
   * - hold, func and shift at FF
     - +0.38 ps
     - +4.68 ps
     - +9.30 ps
   * - hold, func and shift at SS
     - +11.6 / +7.5 ps
     -
     - +33.9 ps
   * - hold, func at TT
     - +4.8 ps
     -
     - +16.9 ps
   * - placed cells, cell area
     - 38,283, 6,037 um2
     -
     - 39,036, 6,115 um2
   * - power at the workload, leakage
     - 30.56 mW, 0.215 mW
     -
     - 30.67 mW, 0.184 mW
   * - wire length, vias
     - 243,919 um, 380,672
     -
     - 253,819 um, 391,405
   * - worst static drop at the workload
     - 1.52%
     -
     - 1.31%

The margins cost 753 cells (about 1.3% of the cell area), 0.1 mW and 4% more wire, and bought
20 ps of setup and 9 ps of hold at FF. The post-route stage inserted 685 hold buffers and resized 125 cells at the
fast corner, and changed nothing at the slow corner, where setup and hold were already past their
margins. No margin cost more than it bought.

Worst paths from the sign-off run's own reports (``make worst-paths``), before the post-route stage
(build/r2pre) and after it (build/r2). Setup at SS in func is the same in both:

.. list-table::
   :header-rows: 1

   * - setup slack
     - start point
     - end point
     - unit
     - limited by
   * - +40.8 ps
     - ``u_accum.u_lane[6].u_lane.add_total[13]``
     - ``u_accum.u_lane[6].u_lane.sum[30]/D``
     - egr_accum
     - accumulator read-add-write (FP32 add, last stage)
   * - +42.4 ps
     - ``u_accum.u_lane[5].u_lane.align_small[1]``
     - ``u_accum.u_lane[5].u_lane.add_total[27]/D``
     - egr_accum
     - accumulator read-add-write
   * - +45.2 ps
     - ``u_order_queue.g_list[0].cache[7]``
     - ``u_reorder.pending_row[7]/D``
     - egr_order_queue to egr_reorder
     - head-payload choice of the reorder stage
   * - +45.8 ps
     - ``u_accum.accum[154]``
     - ``u_accum.u_lane[4].u_lane.align_small[5]/D``
     - egr_accum
     - accumulator read-add-write
   * - +46.8 ps (+46.9 before)
     - ``u_accum.accum[94]``
     - ``u_accum.u_lane[2].u_lane.align_small[11]/D``
     - egr_accum
     - accumulator read-add-write

Hold at FF is the same list in func and in shift, because the worst paths are port paths, whose
input delay is 0 ps in both modes:

.. list-table::
   :header-rows: 1

   * - before (build/r2pre)
     - after (build/r2)
   * - +4.7 ps ``lk_data[49]`` to ``u_intake.u_lk_skid.out_data[49]``
     - +9.3 ps ``lk_data[7]`` to ``u_intake.u_lk_skid.out_data[7]``
   * - +4.7 ps ``lk_data[37]`` to ``out_data[37]``
     - +10.2 ps ``lk_data[47]`` to ``out_data[47]``
   * - +5.1 ps ``lk_data[45]`` to ``out_data[45]``
     - +10.8 ps ``lk_data[4]`` to ``out_data[4]``
   * - +5.2 ps ``lk_data[57]`` to ``out_data[57]``
     - +12.3 ps ``lk_data[17]`` to ``out_data[17]``
   * - +5.2 ps ``lk_data[63]`` to ``out_data[63]``
     - +12.5 ps ``rr_data[44]`` to ``u_row_buffer.u_rr_skid.out_data[44]``

Every one of them is a lookup or row-return input into its skid buffer (``egr_intake``,
``egr_row_buffer``), limited by the port: the input delay of 0 ps at hold against the port
register's clock arrival. The frozen layout's five worst were AHB inputs into the bridge's held
write data, which the tree-stage hold margin now covers.

``build/r2``'s ``make signoff`` gave every check a pass except ``record``, which compares the main
figures with ``runs/signoff.csv`` and found setup slack and wire length moved beyond 2%. The record
was written again with ``signoff run --record`` on that layout. Every own check passed. What the
run did not judge is as before: DRC on 40 of 200 windows, typical-only SRAM views, no glitch power.
