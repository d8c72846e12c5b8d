Spare cells: insertion and tie routing
======================================

The stage (``flow/spares.tcl``, ``flow/spares_route.tcl``,
``scripts/splice_nets.py``, ``flow/spares_finish.tcl``) starts from a copy
of release 2.1's ``final.odb``. It removes the fill, finds 45 tiles of
20 um with standard cells (15 in the control column) and so 60 clusters,
places them, ties their inputs, puts released fill back around them,
routes the tie nets in a session of their own from the DEF with every
other net made special wiring, and splices the tie nets' wiring into the
layout. Each attempt below is a full run of 60 clusters at 4 threads
(about 30 s each); the router's count is its violations after its last
round.

.. list-table::
   :header-rows: 1

   * - attempt
     - placement and tie nets
     - tie layers
     - violations
   * - 1
     - legalizer, two tie cells per cluster
     - M1, M2
     - global route 83 overflowing edges; 2,738
   * - 2
     - own search of free runs, one tie cell per row group, one M2 track
       free of released wires along the group
     - M1, M2
     - 522
   * - 3
     - as 2, three free tracks
     - M1, M2
     - 436
   * - 4
     - as 3
     - M2 only
     - 360 (opens at M1 pins)
   * - 5
     - each cell's M2 shapes clear of released wires, one track that
       reaches every input of the group free along it, each flop with its
       own tie cell at its left edge
     - M1, M2
     - 50, then 35 with the track free along the whole flop
   * - 6
     - as 5, no released M2 wire over a flop and its tie cell
     - M1, M2
     - 8
   * - 7
     - as 6, 0.08 um kept from released wire ends, and cells with M2 pins
       (XOR2, XNOR2) also clear of every released M2 wire
     - M1, M2
     - 0

Causes. The grid has rails on M1 and M2 along every row, so a tie net on
those layers cannot leave its row: attempt 1 shorted to VDD and VSS where
the legalizer had spread a cluster over 12 rows. From attempt 2 on, a
cluster is packed into free runs of sites, and every row that it takes gets
a tie cell. SDFHx1 has M2 pins and obstructions on five of the row's six
M2 tracks, and its D, SI, SE and CLK are reached only along the track of D
from its left edge. A released M2 wire over a spare flop therefore either
shorts with it or shuts its pins in (attempts 2 to 5). Attempt 6 keeps the
flops where no released M2 wire crosses them, and attempt 7 adds room for
the end-of-line rules of M2 and treats XOR2 and XNOR2, whose pins are on
M2 too, like the flops.

Result of attempt 7, the layout of release 2.2: 60 clusters, 1,740 cells
of the plan and 603 tie cells (7 to 14 a cluster: one for each flop and one
for each row group of gates), 603 tie nets with at most 40 loads, 1,478
released fill cells left out under the spares and new fill in the gaps.
The wiring of 40,323 released nets was held as 780,455 special shapes while
the tie nets were routed, and only the tie nets' wiring left that session.
The project's spare check (``make spares-check-spares``) passes: nearest
cluster at most 16.6 um from any core logic cell, second nearest at most
17.3 um in the control column, against 20 um.

The cluster of the plan has 2 tie cells, release 2.2 has 10 on average:
26 um2 of tie cells against 5 um2, and 225 um2 of spare gates and flops as
planned.
