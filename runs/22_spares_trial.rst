Spare cells: one-cluster trial
==============================

The first insertion, by a draft of the stage that was not kept, put one
cluster of the plan (4 SDFHx1, 21 gates at x1, 4 BUFx2 and 2 TIELOx1) into
release 2.1's routed layout, at the tile in the south-west corner, with
``make spares-layout SPARES_DIR=build/g1200_spares_trial
SPARES_CLUSTERS=1`` (4 threads). The stage of that run placed the cluster
with the legalizer around the locked released cells, tied every input of
the cluster (the flops' D, SI, SE and CLK included) to one of its two tie
cells and routed both tie nets on M1 and M2 with every other net held as
special wiring: 0 router violations, 38 um of tie wire. Then ``signoff run
signoff/cavally_egr_1200_spares.toml --only logic,timing,gatesim -D
spares=g1200_spares_trial`` (4 threads, 12 min 47 s) read it.

.. list-table::
   :header-rows: 1

   * - check
     - result on the trial
   * - ``structure``
     - pass, 7 of 7: tied inputs and open outputs are not flagged
   * - ``equiv``, ``rtl``
     - pass, 6 of 6 each: the spare flops do not disturb the comparison
   * - ``gatesim``
     - pass, 24 of 24
   * - ``constrained``, ``sdc``, ``slack``, ``parasitics``, ``electrical``
     - pass; setup +35.9 ps at SS and hold +12.5 ps at FF, as release 2.1
   * - ``crossings``
     - pass, 5 of 5
   * - ``frozen``
     - fail, 16 of 17: ``clock_tree`` lists the four spare flops as added
       sinks, though each clock pin is on a tie net
   * - ``frozen`` figures
     - cells_added 31, cells_removed 0, cells_moved 0, cells_resized 0,
       nets_rerouted 2; ``layer/M3`` to ``layer/M7`` and ``V2`` to ``V7``
       0 changes

No ``[[allow]]`` entry is needed. The spare flops go under ``except`` of the
``[frozen]`` table with their reason, and the clock check of the project
leaves them out from the spare list (design review SR-1). The figures
show that the command counts the new tie nets as rerouted nets and that
removed and restored fill is not counted, so the goals are the stage's own
counts of spare cells and tie nets.

Not checked on the trial: ``lock``, ``design``, ``bench``, coverage,
mutants and the layout and deck groups, which the full layout's sign-off
runs.
