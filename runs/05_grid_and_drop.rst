Power grid and static drop
==========================

The grid is fed only from the eight bumps of the bump view (16 um pads on M9). The first grid
(M5 0.12 um every 5.4 um, M6 0.288 um every 5.4 um, M7 0.288 um every 10.8 um, M8 and M9 1.6 um
pairs every 10 um) dropped 5.45% on VDD and 6.30% on VSS in the flow's own vectorless estimate
(flow/report_ir.tcl, activity 0.2, macros at their Liberty power). The worst spots were the narrow
SRAMs, which saw one or two M5 straps, and the far corners of the bump squares.

Three grid changes followed, each routed clean before the next:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - vectorless VDD / VSS
     - sign-off VSS at the workload
   * - first grid
     -
     - 5.45% / 6.30%
     - 3.24%
   * - ea448b8
     - dense M5 over the narrow SRAMs, M7 at 0.544 um, M8 pairs every 5 um, 4 um M9 under the bumps
     - 2.23% / 2.59%
     - 2.58%
   * - 1250102
     - dense M7 on the narrow SRAMs joined up to M8, M6 pitch halved
     - 2.04% / 2.11%
     -
   * - 7c9c17e
     - M7 straps doubled, M8 2 um pairs every 6 um
     -
     - 2.43% (VDD within 2.4%)

Wider M6, a tighter M8 spacing, a denser macro grid, M9 starting with VDD and moving the order
queue were tried and gave router violations, moved the miss to VDD or broke legalization.

The sign-off power report then showed the cause of the last 0.03%::

  power_mw = 70.10, macro_power_mw = 58.41

The specification fixes each macro's power at full activity (18.7 mW for the eight), which sign-off
adds to every instance, and the kit's macro Liberty views add placeholder internal power and leakage
of their own (39.7 mW), so every SRAM was counted twice. 4427d4a gives sign-off run-time copies of
the four macro views without power (scripts/macro_power_view.py). On the same routed layout:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (4427d4a)
   * - power at the workload (mW)
     - 70.10
     - 30.56
   * - macro power (mW)
     - 58.41
     - 18.86
   * - worst static drop
     - 2.43% (VSS)
     - 1.52%

The drop limit of 2.4% at peak is 3% at 1.25 times peak. These figures rest on the kit's
typical-only SRAM views and on the specification's macro power, so they are estimates.
