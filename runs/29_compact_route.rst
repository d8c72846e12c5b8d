Area recovery: spares, routing and repair
=========================================

The spares went in after the clock tree (``make compact-spares``, 2 s):
the stage found 43 of the die's 50 tiles with standard cells, 15 of them
in the control column, and placed 58 clusters, 2,220 cells with 538 tie
nets, on free sites found by query, fixed and dont_touch. No cell of the
design moved. The farthest cell of a cluster from its target is in the
stage's log, and the spare check later measured every core cell within
14.66 um of a cluster.

Routing (``make compact-final compact-gds``, 4 threads, under 2 minutes in
all) started from that stage with the grade's settings. The table gives
the worst setup slack at SS in the functional mode as each stage reports it
and the worst hold at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - note
   * - placement (ideal clocks)
     - +54.0 ps
     - -5.4 ps
     - hold is repaired after the tree
   * - clock tree
     - +29.8 ps
     - +10.0 ps
     -
   * - spares
     - +29.8 ps
     - +10.0 ps
     - unchanged: the spares' inputs are tied and their outputs open
   * - global route, after its repair
     - +22.1 ps
     - +10.3 ps
     - 15 gcell edges over the adjusted capacity, each with free tracks
   * - detailed route
     -
     -
     - 3,537 violations in the first pass, 0 after the fourth
   * - post-route repair, fast then slow
     - +30.4 ps
     - +9.8 ps
     - 0 violations after each incremental route
   * - sign-off (extracted)
     - +23.4 ps
     - +13.5 ps
     - run record Area recovery: sign-off and checks

The routed layout has 41,126 cells in its rows (6,361.4 um2 by the
utilization check, 68.2% final utilization) and 252,000 um of wire
(release 2.3 in the sign-off's record: 6,337.1 um2, 252,702 um). Since the
first layout met every margin at sign-off (setup +23.4 ps against +15 ps,
hold +13.5 ps against +5 ps, the worst clock-tree pin 77.6 ps against
80 ps), no second attempt was made.

Setup lost 12.5 ps against release 2.3 (+35.9 ps). The sign-off's worst
path now runs from the row buffer's grouped data (``u_row_buffer.grp_data[7]``)
into lane 0's alignment (+23.4 ps), from the row buffer's east end across
the lane region, which is 6 um lower and 14 points fuller than release
2.x's. The north input ``po_ready`` into ``u_output.held[2]`` follows at
+25.1 ps. Release 2.3's worst ran from the accumulator
(``u_accum.accum[215]``) into lane 6's alignment.
