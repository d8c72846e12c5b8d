Area recovery: sign-off and checks
==================================

Release 3.0's layout (``final.def`` SHA-256 0248c1182af0f432, made by the
flow of commit 2227b26) went through two full runs of the sign-off command
at 4 threads, each with its own ``--out``. The first, at commit 2227b26,
passed every check but ``record``, since ``runs/signoff.csv`` had no row
for the configuration yet. The second, ``signoff run
signoff/cavally_egr_1200_compact.toml --record`` at commit d14e9b6 (about
20 min beside the own checks), gave::

    SIGNOFF PASS cavally_egr-1200-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the 17 rows ``cavally_egr-1200-compact`` of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 2.3
   * - setup, ``func`` at SS / TT / FF
     - +23.4 / +126.0 / +181.7 ps
     - +35.9 ps at SS
   * - setup, ``shift`` at SS
     - +4.37 ns
     - +4.35 ns
   * - hold at FF / TT / SS, both modes
     - +13.5 / +20.9 / +33.4 ps
     - +12.5 ps at FF, +27.8 ps at SS
   * - power at the workload, SS
     - 31.592 mW (macros 20.55 mW)
     - 31.555 mW
   * - drop at peak, ideal supplies at the M9 pins
     - 1.225% VDD, 1.573% VSS
     - 1.324% VDD, 1.216% VSS
   * - port skew of ``core_clk`` at SS, clock slew at TT
     - 13.3 ps, 47.9 ps
     - 16.1 ps, 47.0 ps
   * - die area
     - 17,273.5 um2 (at most 17,298)
     - 19,637.7 um2
   * - wire length
     - 251,998 um
     - 252,702 um
   * - coverage, lines / branches
     - 99.57% / 98.75%
     - 99.57% / 98.75%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

``frozen`` passed ``ports`` and ``pin_order`` against release 2.3's
``final.def``, so every port stands on its edge in release 2.3's order.
The survivors of the mutants are the lane's alignment subtraction
(``egr_lane.sv:132``) and the order queue's link (``egr_order_queue.sv:130``),
as in every release at 833 ps. The DRC deck ran on 38 of the die's 190
windows, and the SRAM views are typical only.

Own checks
----------

``make compact-checks`` passed on the same layout: the spare check, the
clock check in both modes at SS, TT and FF (with CTRL's leaf), the scan
trace and the shift simulation through all 8 chains, the floorplan check
on the placed and the routed layout, utilization, placement, Vt,
four-state, the hand-off views read back (12 of 12), the drop report and
the hand-off timing report, then ``make compact-checks-selftest`` and
``make compact-check-spares-selftest``.

.. list-table::
   :header-rows: 1

   * - check
     - release 3.0
   * - floorplan
     - PASS: die 185.976 x 92.880 um from the origin within the 186 x 93 um
       slot, channels 14.03, 14.03 and 20.02 um, every port on its side
   * - utilization
     - 62.33% at the floorplan (the plan's 62.2% within 1, the
       requirement's 54% reported beside it), 64.2% placed, 68.2% final
   * - clock
     - ``core_clk`` skew 35.2 / 26.7 / 23.8 ps at SS / TT / FF (limit
       41.6 ps), worst tree pin 77.6 ps at SS (limit 80 ps) at the input of
       the SRAM clock buffer of row-buffer bank 2; 232 spare flops left out
   * - CTRL's leaf
     - ``u_core_regs.share_off`` on ``clknet_leaf_23_core_clk``, 18 sinks,
       arrival spread 1.1 ps, clock pin slew 39.3 ps at SS
   * - scan
     - 8 chains, 8,476 flops (4 of 1,190, 3 of 1,189, 149), shift passes
   * - spares
     - 2,220 cells in 58 clusters, nearest cluster within 14.66 um of every
       core cell, second nearest within 16.64 um in the control column; the
       eighth nearest spare flop within 17.61 um of every control-column
       cell (``make compact-spare-reach``; release 2.2: 24.69 um)
   * - Vt
     - SLVT 3.8% (1,577 of 41,126)
   * - drop at 1.25 times its own peak (31.781 mW)
     - 1.661% VDD, 2.272% VSS (limit 3%), at the SRAM clock buffers of
       row-buffer banks 1 and 0
   * - hand-off timing
     - setup +13.30 ps and hold +33.32 ps at SS, hold +13.53 ps at FF;
       north inputs +23.05 ps setup at SS and +22.72 ps hold at FF, north
       outputs +43.64 ps setup at SS

The self-tests saw the slot rule fail on copies of the placed layout one
site wider, one row taller and one site off the origin, the utilization
check fail with 54% as its target, the drop report stop on release 1.x's
bump view and on the compact view less one bump, and the spare check fail
on a missing cluster and on a spare output joined to a functional net.
The clock check stopped on a named flop that is not in the layout and on a
spare flop whose clock pin is tied.

The drop on VSS rose from release 2.3's 1.923% to 2.272% at about the
same power. Both worst points lie at the SRAM clock buffers of the first
row-buffer channel, now 14 um wide, where the plan said the straps are the
last to thin. None was thinned.

Port budgets in the project's reports
-------------------------------------

The project's path report of release 2.3 read ``po_ready`` to
``u_output.held[2]`` at +34.2 ps, where the sign-off's worst setup was
+35.9 ps. The path was reported in both analyses term by term (scratch
sessions, not kept). Their constraints, written back, are the same except
for the ``-reference_pin`` of the port budgets, which count from the
register whose clock arrival is nearest the mean. The project's report
runs under the router's timer, where the helper that picks that register
takes a fallback that also counts the eight SRAM clock pins, and its
delay calculation puts the register clock pins 0.06 ps later on average.
Its mean moves by 0.03 ps, which is enough to pick another register.

.. list-table::
   :header-rows: 1

   * - term (ps)
     - release 2.3, report
     - release 2.3, sign-off
     - release 3.0, report
     - release 3.0, sign-off
   * - reference register, late arrival
     - 294.37 (``u_dup_filter.count[72]``)
     - 290.34 (``u_output.tail[1]``)
     - 331.59 (``u_intake.d_lookup[89]``)
     - 326.13 (``u_accum.drain_wait[8]``)
   * - input delay, port and wire
     - 454.74
     - 454.74
     - 453.14
     - 453.29
   * - cells and wires
     - 233.78
     - 233.78
     - 254.12
     - 250.78
   * - capture clock
     - 239.21
     - 239.10
     - 283.79
     - 276.17
   * - uncertainty, library setup
     - -55.13
     - -55.13
     - -53.48
     - -53.89
   * - slack
     - +34.20
     - +38.10
     - +24.46
     - +25.08

On release 2.3 the reference register alone makes the difference (4.03 ps
of launch, with no reconvergence credit in either analysis), and the
project's script run under OpenROAD on the same files gives the sign-off's
+38.10 ps. The 2.7 ps that the release 2.3 records gave to a rerouted
reset net is that choice too. On release 3.0 the report reads the
hand-off parasitics, which cost 1.70 ps on this path against the
sign-off's extraction, while its reference register gains 1.07 ps. The
hand-off parasitics read 11.5% more capacitance and 31% more resistance
than the sign-off's over the common nets, which was not traced further.
Both effects make the project's figures lower than the sign-off's, so they
hide no miss, and the reports stand as they are (design review CR-9).

Release run
-----------

The release run is a ``make signoff`` from a clean checkout of commit
ffb58e7 (101 min 27 s): release 2.3's layout first, whose sign-off holds
release 3.0's pin order, then the seven releases' chains four at a time at
4 threads each. It rebuilt releases 1.0 to 2.3 bit for bit with SIGNOFF
PASS for each, built release 3.0 to the same ``final.def``
(0248c1182af0f432) with SIGNOFF PASS (30 passed, ``lock`` and ``record``
among them), passed ``make compact-checks`` and every other release's own
checks, and left the checkout unmodified. ``signoff run
signoff/cavally_egr_1200_compact.toml --release`` on that build followed.
CI from a clean clone of the same commit with an empty HOME passed 51
steps, 0 failed, in 20 min 19 s beside the release run.
