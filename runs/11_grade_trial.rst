Speed grade 1.2 GHz: trial synthesis and first placement
========================================================

The grade starts from release 1.1's sources, synthesized again against
``constraints/cavally_egr_1200_func.sdc`` (833 ps) into ``build/g1200``. The
design review had sized closure from release 1.1's sign-off figures, so the
first question was how many endpoints of that layout fail at 833 ps. The
release 1.1 layout, timed at 833 ps on its own sign-off parasitics with
``make endpoint-histogram`` (``scripts/endpoint_slacks.tcl``), has 344
failing endpoints out of 18,350::

  final.def with cavally_egr_1200_func.sdc at SS, propagated clocks, parasitics of SS.spef
  18350 endpoints, worst -41.8 ps
  344 endpoints below 0 ps
    u_accum               255  worst   -41.8 ps
    u_reorder              11  worst   -31.4 ps
    u_dup_filter           65  worst   -26.2 ps
    u_core_regs             9  worst   -18.4 ps
    u_intake                1  worst    -2.5 ps
    u_order_queue           3  worst    -1.4 ps

Most of them are the accumulator's read-add-write loop, as the review said,
with the filter's match path next. No port path fails on these parasitics.

Synthesis at 833 ps gave almost the same netlist as at 909 ps. Its own
estimate of the layout meets the clock, and the worst path before any
layout repair is a loop stage of the accumulator:

.. list-table::
   :header-rows: 1

   * - figure (synthesis report)
     - release 1.1 at 909 ps
     - grade at 833 ps
   * - cells, registers
     - 31,775, 8,475
     - 31,867, 8,475
   * - area with macros (um2)
     - 9,217.9
     - 9,229.6
   * - worst slack, ideal clocks and fan-out wires
     - -83.4 ps
     - -56.5 ps
   * - SLVT share of the netlist
     - 8.3%
     - 8.4%
   * - scan netlist at the floorplan
     - 53.9% (release 1.0)
     - 54.2%

So the netlist grew by 50 um2 at the floorplan, within the 195 um2 that the
54% within 1 rule leaves.

First placement
---------------

The first placement of the grade kept every release setting. Its pins came
from the pin placer, and the pin comparison with release 1.1 (``make
check-pins``, written for the grade) failed::

  compare_pins: FAIL 1108 differences

723 of the 778 pins stood elsewhere and 385 on another layer, because the
pin placer works from the netlist and the netlist had changed. The
floorplan now places every signal pin from ``flow/pins/cavally_egr.pins``,
the pin view of release 1.1's routed layout, when the setting
``pin_view`` names it, and the grade's floorplan settings do. The next
placement passed the comparison (778 pins and the outline).

With the release pins, the placement repair swapped the Vt of 13,269 cells,
against 7,600 at 909 ps, and left no failing endpoint under ideal clocks:

.. list-table::
   :header-rows: 1

   * - endpoints (SS, func)
     - global placement
     - after placement repair
   * - worst slack, ideal clocks
     - +41.3 ps
     - +63.0 ps
   * - below +76 ps
     - 78
     - 53
   * - SLVT share
     -
     - 6.8%

The review's list of failing endpoints therefore did not bind at
placement. It binds once the tree adds skew and latency: right after the
final tree the flow read +16.8 ps at SS, and the repair behind the tree and
after routing brought it to +25.8 ps in the flow's own extraction (run
records Speed grade clock tree and Speed grade sign-off).
Upsizing beyond what the repair steps chose and the 7-cycle loop were not
needed.

Not checked: the histograms under ideal clocks leave out the tree, so they
say nothing about the skew that the tree spends.
