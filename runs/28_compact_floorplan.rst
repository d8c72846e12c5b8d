Area recovery: floorplan and placement
======================================

Release 3.0's floorplan was laid out from the plan's section on the smaller
outline (die 185.976 x 92.88 um, core 181.656 x 88.56 um, channels of 14
and 20 um, release 1.1's pin order), on release 2.3's patched sources
synthesized in ``build/g1200_compact/synth`` (32,187 cells, the same
netlist as release 2.3's own synthesis), with ``make compact-floorplan``
and ``make compact-place`` at 4 threads. Each stage takes 2 to 35 s.

Pins
----

The first floorplan gave each region's ports to the pin placer as one
ordered group. It stopped with PPL-0093, because a group is placed on one
layer, and the 136 ``rr_`` pins of the first row-buffer channel do not fit
in 14 um on one layer at the pin spacing. The stage now lets the placer
place each region's ports on M5 and M7 as before, and then gives the
region's ports those places in release 1.1's order along the edge. The
floorplan log reads ``128 pins on the left edge``, ``319 pins on the bottom
edge`` and ``329 pins on the top edge in the order of
flow/pins/cavally_egr.pins``, and the sign-off's ``frozen`` check later
passed ``ports`` and ``pin_order`` against release 2.3's layout.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 2.1
   * - die, core (um)
     - 185.976 x 92.88, 181.656 x 88.56
     - 198.18 x 99.09, 193.86 x 94.77
   * - start utilization
     - 62.33%
     - 54.52%
   * - channels, row buffer / accumulator (um)
     - 14.03, 14.03 / 20.02
     - 18.01, 18.01 / 24.00
   * - gap beside the order queue (um)
     - 19.2
     - 19.4
   * - free rows (um2)
     - 10,320
     - 12,605

The floorplan picture (``doc/images/floorplan_1200_compact.png``, ``make
compact-floorplan-picture``) shows both layouts at one scale.

Placement
---------

Placement kept the grade's settings, a density of 0.62 included. Global
placement ended at an overflow of 0.099, and the placed layout fills
56.2% of its free rows (``make compact-density``, 10 um bins):

.. list-table::
   :header-rows: 1

   * - region
     - release 3.0
     - release 2.1
   * - accumulator channel
     - 60.0%
     - 56.1%
   * - row-buffer channel 2
     - 59.6%
     - 53.3%
   * - above the row buffer (output stage)
     - 58.0%
     - 47.6%
   * - control column
     - 56.3%
     - 47.8%
   * - lanes under the accumulator
     - 54.1%
     - 40.9%
   * - row-buffer channel 1
     - 52.7%
     - 30.8%
   * - bins above 70% / 80% / 90%
     - 2 / 0 / 0
     - 3 / 1 / 0

The densest bin is the output stage west of bank 0 under the ``po_`` pins,
73.0% (release 2.1: 88.8% at the same place).

Congestion per layer from a trial global route of the placed layout and of
the layout with its spares, before routing (``make compact-report-place``,
``REPORT_STAGE=6_spares``), against release 2.1's placed layout:

.. list-table::
   :header-rows: 1

   * - layer
     - 3.0 placed
     - 3.0 with spares
     - 2.1 placed
   * - M2
     - 15.5%
     - 18.0%
     - 12.6%
   * - M3
     - 28.2%
     - 29.2%
     - 24.0%
   * - M4
     - 30.6%
     - 35.5%
     - 25.7%
   * - M5
     - 17.2%
     - 18.3%
     - 15.1%
   * - M6
     - 26.1%
     - 28.9%
     - 20.7%
   * - M7
     - 15.7%
     - 15.8%
     - 13.5%
   * - edges over capacity after the route
     - 19, each with free tracks
     - 15, each with free tracks
     - 11, each with free tracks

The tightest gcell is 90% of what detailed routing can fill, at the row
buffer's east end (86.6, 3.4 um) after placement and beside the descriptor
(29.6, 82.1 um) with the clock tree and spares; no part of the die is above
100%.

Placed timing at SS in the functional mode, with ideal clocks and the
placement repair's 20 ps margin, is +54.0 ps (release 2.1: +41.7 ps), and
+29.8 ps after the clock tree with propagated clocks (release 2.1:
+29.6 ps). No endpoint is under 0. With no overflow and timing above the
margin at placement and after the tree, the layout went on to routing
without a second attempt.
