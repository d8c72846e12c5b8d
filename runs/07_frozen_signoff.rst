Sign-off of the frozen RTL
==========================

``make signoff BUILD=build/final THREADS=8`` rebuilt the design from a clean build folder at commit
4427d4a (RTL frozen at aab81fd): synthesis, floorplan, scan swap, grid, placement, stitching, clock
tree, routing, fill and GDS, then the sign-off command and the project's own checks. The flow took
about 3 minutes on 8 threads and the sign-off command 11 minutes.

The command's verdict::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF OPEN cavally_egr (not signed off): 28 passed; open: record; not applicable: frozen,
  antenna, rebuilt, levels, faults

Every check passed but ``record``, which compares the main figures with ``runs/signoff.csv``. That
file did not exist, so a second run of the command on the same layout with ``--record`` wrote it
(17 figures). A third run on the same layout, with the record committed and the open item removed,
gave the verdict below. A last ``make signoff`` from a clean checkout of commit e032c32, after
the bench gained the slow-clock descriptor reads, rebuilt the same layout (every figure equal) and
gave the same verdict, with the mutants at 30 of 30 and 19 of 20 in control logic, and every own
check passing. Its verdict lines are in ``signoff_excerpt.txt``::

  PASS  record       19 of 19 items passed
  SIGNOFF PASS cavally_egr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS / TT / FF
     - +20.6 / +168.3 / +229.1 ps
   * - setup slack, shift at SS
     - +4.36 ns
   * - hold slack, func and shift at FF
     - +0.38 ps
   * - hold slack, func at SS
     - +11.6 ps
   * - clock latency and skew at SS (core_clk)
     - 257 ps and 36 ps
   * - port skew
     - 24 ps
   * - power at the workload
     - 30.6 mW (macros 18.9 mW)
   * - worst static drop
     - 1.52% (9.6 mV)
   * - die, core
     - 198.18 x 99.09 um, 193.86 x 94.77 um
   * - placed cells, cell area, utilization
     - 38,283, 6,037 um2, 58.0%
   * - router violations, DRC violations beyond the stock markers
     - 0, 0
   * - wire length
     - 243,919 um

The project's own checks all passed: SLVT share 4.3%, utilization after placement 54.4%, clock
skew and insertion at SS, TT and FF in both modes, the scan shift simulation through all 8 chains
(7 x 1,189 and 149 flops), the four-state simulation, and the floorplan check.

Hold at the fast corner passes by 0.38 ps, so any later change of the layout must be followed by a
sign-off timing run. In shift mode the project's clock check sees only the 1,569 flops that no
clock gate holds, since the timer passes no edge through a gate whose enable is tied high; the
sign-off command times the rest. The SRAM timing and power rest on the kit's typical-only views and
on the specification's macro figures, so those figures are estimates.
