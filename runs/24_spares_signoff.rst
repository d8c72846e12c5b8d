Spare cells: sign-off of release 2.2
====================================

Release 2.2 is the layout of attempt 7 (run record Spare cells: insertion
and tie routing), made by ``make spares-layout`` at 4 threads from release
2.1's routed database (``final.def`` SHA-256 9b5cf4238a10f3f2). ``signoff
run signoff/cavally_egr_1200_spares.toml`` passed every check but
``record`` (29 passed, four not applicable), and the ``--record`` run on the
same layout wrote the rows of ``cavally_egr-1200-spares`` in
``runs/signoff.csv``. ``make spares-checks`` ran every own check and the
hand-off views on it. Its first run failed the floorplan check's chain
coverage, which counted the 240 spare flops as flops outside the chains;
that check now takes the spare list like the scan and clock checks, and
passed on the second run.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.1
     - release 2.2
   * - ``power_mw``, sustained workload at SS
     - at most 32.4 mW
     - 31.550 mW
     - 31.553 mW (leakage +2.2 uW)
   * - setup, func at SS, sign-off
     - at least +15 ps
     - +35.917 ps
     - +35.909 ps
   * - setup, func at SS, hand-off parasitics
     - no negative slack
     - +25.39 ps
     - +25.39 ps
   * - hold at FF and at SS, both modes, sign-off
     - at least +5 ps
     - +12.5 and +27.8 ps
     - +12.5 and +27.8 ps
   * - north inputs, setup at SS and hold at FF, hand-off
     - +15 ps and +5 ps
     - +31.7 and +20.6 ps
     - +32.0 and +20.4 ps
   * - clock skew at SS, worst tree pin slew
     - 41.6 ps, 80 ps
     - 38.7 ps, 74.4 ps
     - 38.7 ps, 74.4 ps
   * - drop at 1.25 times its own peak, VDD / VSS
     - at most 3%
     - 1.91% / 1.92%
     - 1.913% / 1.923%
   * - utilization, floorplan / placed / final
     - 54% within 1, at most 75%
     - 54.5 / 56.0 / 58.2%
     - 54.5 / 56.0 / 59.6%
   * - SLVT share
     - at most 35%
     - 3.8%
     - 3.6%
   * - cells final, cell area
     -
     - 38,773, 6,086 um2
     - 41,116, 6,337 um2
   * - ``[frozen]`` and goals
     - no cell moved, resized or removed; tie nets only
     -
     - 18 of 18; cells_added 2,343, nets_rerouted 603, 0 moved,
       resized or removed
   * - router violations, DRC
     - 0
     - 0, 0
     - 0, 0

Own checks on release 2.2: spare check PASS (60 clusters, reach 16.6 um,
17.3 um to the second cluster in the control column), clock check PASS in
both modes at SS, TT and FF (240 of 240 spare flops left out, 8,475 of
8,475 flops measured), scan check PASS (8 chains, 8,475 flops, the 240
spare flops the only ones outside), four-state PASS on the synthesized and
routed netlists, Vt, utilization, placement and floorplan PASS, views read
back 12 of 12, pins equal to release 1.1's, drop report PASS.

Reach on the router's extraction (``make spare-reach``): 0.174 fF and
66 ohm a um of signal route, so a 28 um route (20 um in a straight line)
puts 4.9 fF on its driver and has 5.5 ps of RC. A spare gate driving it
from a median input slew of 48.6 ps, in ps at SS:

.. list-table::
   :header-rows: 1

   * - kind
     - gate, pin load only
     - gate, 28 um route
     - with the wire
     - derated (5%)
   * - NAND2x1
     - 27.3
     - 59.7
     - 65.2
     - 68.5
   * - NOR2x1
     - 21.5
     - 54.0
     - 59.5
     - 62.4
   * - INVx1
     - 19.4
     - 54.4
     - 59.8
     - 62.8
   * - BUFx2
     - 39.3
     - 52.0
     - 57.3
     - 60.2

One spare inserted before the endpoint of the tightest paths, timed with
the spare in the path (its wire out and back, the path's own driver's new
load and the endpoint's setup at the slower slew), in ps:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - spare 20 um away, NAND2 / NOR2 / INV / BUF
     - nearest spare, NAND2 / NOR2 / INV / BUF
   * - filter, ``group_index[84]`` to ``count[44]``
     - +36.4
     - -105.7 / -94.3 / -95.4 / -84.7
     - -21.7 / -15.4 / -2.9 / +3.4 (2.1 to 7.0 um)
   * - accumulator, ``add_total[27]`` to ``sum[13]`` of lane 6 (the
       worst endpoint)
     - +25.4
     - -100.5 / -91.1 / -90.8 / -83.4
     - -26.6 / -26.9 / -22.9 / -20.3 (6.9 to 9.1 um)

A change on those paths therefore needs slack found elsewhere in the path,
not a spare inserted into it. The estimate by gate and wire alone (slack
less the derated gate and two wires) is 42 to 68 ps too optimistic, since
it leaves out the driver's new load and the endpoint's setup.

Reach by kind, from the spare list: every core logic cell has 4 spare
flops within 19.7 um, 24 spare gates other than buffers within 20.4 um and
4 BUFx2 within 22.4 um, and every cell of the control column 8 spare flops
within 24.7 um. The flops stand where no released M2 wire crosses them, up
to 31 um from their cluster's centroid (median 5 um).

Not checked: coupling of the new routes into their neighbours' delay in the
reach figures, hold at FF with a spare in a path, and any metal-only change
itself.
