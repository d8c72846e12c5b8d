Power recovery: clock tree leaves by load
=========================================

The tree's buffers were all BUFx12 and BUFx16f, whatever their load. The
clock nets' switching does not depend on the driver's size, so only the
buffers' internal power and input pins can be recovered (design review
DR-17), and BUFx6f is the smallest leaf that keeps an edge within the
clock-path limit of 80 ps where BUFx4 does not. The estimate before the
run was -0.4 mW.

The tree stage of release 2.1 (``flow/settings_1200_low_power/cts.tcl``)
gives the tree builder BUFx6f for its sink clusters and BUFx12 for the
trunk, and each SRAM a BUFx12 of its own (``macro_clock_buffer``), since the
SRAM buffer would otherwise copy the nearest leaf's cell and a row buffer
bank has two 25 fF clock pins. The post-route repair still gives any clock
buffer over 72 ps the next size. The run started from the placement of the
clock-gate run (run record Power recovery: clock gates on the registers
that load rarely), in a folder of its own, and was signed off as run
``lp_lever13``.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - BUFx12 leaves
     - BUFx6f leaves
   * - tree buffers
     - 419 BUFx12, 80 BUFx16f
     - 541 BUFx6f, 76 BUFx12, 23 BUFx16f
   * - tree power, internal / switching (mW)
     - 0.827 / 1.249
     - 0.691 / 1.242
   * - tree power (mW)
     - 2.081
     - 1.937
   * - scan flops, hold buffers, other logic (mW)
     - 4.549, 1.030, 4.022
     - 4.498, 1.025, 3.848
   * - cells (mW)
     - 12.188
     - 11.820
   * - ``power_mw``
     - 32.76
     - 32.39
   * - setup at SS, hold
     - +31.8 ps, +12.2 ps
     - +33.5 ps, +13.3 ps
   * - SLVT cells
     - 9.9%
     - 5.9%

The tree's internal power fell by 0.136 mW and its switching by 0.007 mW,
as expected. The smaller leaves drive fewer sinks each, so the tree has 141
more buffers. The other 0.23 mW came from other logic, mostly leakage
(0.269 to 0.188 mW), with fewer SLVT cells after the route-stage repair.
That share is a difference between two layouts and not an effect of the
leaf size that can be claimed in general.

The run met 32.4 mW by 0.009 mW, too close to stand on, so the next lever
followed. The clock check and the port slacks after the tree change were
not run on this layout; they are run on the release layout (run record
Power recovery: sign-off of release 2.1).
