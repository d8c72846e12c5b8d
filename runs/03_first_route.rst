First detailed route and the SRAM edge pins
===========================================

The first routed layout ended with 951 router violations, every one at the row-buffer macros.
The macros' signal pins sit on M4 along one edge, and the M5 track of the floorplan passed
through the middle of each pin, so the router could reach a pin only by a via that broke the
spacing to its neighbour.

c76ba0c sets the M5 track offset so that a track lies 18 nm outside each pin centre and gives each
SRAM a clock leaf buffer of its own beside the nearest ungated register leaf. The next route had no
violation.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (c76ba0c)
   * - router violations
     - 951
     - 0
   * - SRAM clock leaf distance (accumulator banks)
     - 69 and 93 um
     - a leaf buffer beside each bank
