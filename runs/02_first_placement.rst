First placement and the early sign-off
======================================

The first placement of the trial netlist went through ``signoff run --early`` on its DEF. Lock,
placement (taps for 34,054 of 34,054 cells), exceptions and sdc passed. Constrained failed::

  FAIL  constrained  108 SI pins unconstrained in func and shift

The row-return skid buffer's spare entry had its clock gate enable tied low, because beats are
never refused, so 257 flip-flops were never clocked and every scan successor of one had an
unclocked start. ff53ad2 removed the second entry (a single input register on ``rr_``), and the
flow gained an endpoint check after global placement that stops on any unclocked register.

.. list-table::
   :header-rows: 1

   * - figure
     - before (trial netlist)
     - after (ff53ad2)
   * - unclocked flip-flops
     - 257
     - 0
   * - constrained (early sign-off)
     - FAIL, 108 pins
     - PASS
