Trial synthesis and the lane count
==================================

The first full synthesis of the RTL at c21e0b8 ran with 8 threads at the slow corner (LVT, RVT and
SLVT libraries), the functional constraints and registers kept. It gave 32,374 instances, 8,553
flip-flops, 121 clock gates and 9,279 um2 of Liberty area, of which 4,427 um2 are the eight macros.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - flip-flops
   * - egr_lane (8 copies)
     - 8,761
     - 1,083.4
     - 1,080
   * - egr_output
     - 4,208
     - 894.0
     - 2,367
   * - egr_dup_filter
     - 5,547
     - 870.1
     - 1,472
   * - egr_order_queue (logic)
     - 3,597
     - 492.0
     - 805

Eight lanes come nearest to the planned 47,000 cells, and eight are the only supported value
that reduces a row in 8 cycles, so ``LANES`` stays at 8. Four lanes would halve the lanes' share
and double the row time.

With ideal clocks and no layout buffering, the worst path missed 909 ps by 137 ps::

  u_intake.u_filter_skid.out_data[83] -> INVx1 to 45 loads (241 ps, slew 431 ps)
    -> 32-way XNOR compare -> hit tree -> allocate -> u_dup_filter.count[38]
  arrival 989 ps, required 852 ps

The filter's key register drove every compare through one inverter. e4fad6b splits the key over
four registered copies, keeps the returned tag decoded and registers the slot release. The same
measure then left 24 failing front-end endpoints (worst -15.5 ps), which placement repair closed
(+41 ps at the slow corner after placement, run of the floorplan record).

Not run here: placement of this netlist. The area by unit comes from a second synthesis that kept
every module (32,453 cells, within 1% of the flat run).
