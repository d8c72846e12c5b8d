Power recovery: clock gates on the registers that load rarely
=============================================================

The first lever puts the registers that load rarely behind the project's
clock gate wrapper, one gate per group that shares a load enable, with the
enables of run record Power recovery: enable slacks before the clock gates.
The change is ``low_power/rtl.patch`` over release 1.1's sources, 153 gates
in all (64 link gates, 16 pointer gates, 8 free map gates, 32 count gates,
32 row buffer slot gates and the table valid gate; the bag tracker's order
moves onto its age gate). The estimate before the run was -1.0 to -1.2 mW.

The patched RTL passed the locked testbench at 833 ps (``make
low-power-front``: lock, design and bench, 12 runs), synthesis gave 32,051
cells and 273 gates against 31,859 and 120, and the synthesized netlist
equals the patched RTL (``make low-power-equiv-synth``). The layout ran
from the floorplan to GDS with the grade's settings and nothing else
(``make low-power-gds``, 4 threads), and was signed off with ``signoff run
signoff/cavally_egr_1200_low_power.toml`` (run ``lp_lever1``).

At placement, with ideal clocks and the workload's activity from a netlist
run of the placed netlist (``make low-power-power-trend TREND_STAGE=5_place``
against ``make grade-power-trend``), the cells drew 9.33 mW against the
grade's 10.13 mW. Sign-off gave less:

.. list-table::
   :header-rows: 1

   * - sign-off power by kind (mW)
     - release 2.0
     - clock gates
   * - scan flops
     - 5.426
     - 4.549
   * - clock tree buffers
     - 2.248 (417 BUFx12, 73 BUFx16f)
     - 2.081 (419 BUFx12, 80 BUFx16f)
   * - clock gates
     - 0.345 (120)
     - 0.507 (273)
   * - hold buffers
     - 1.110 (4,523)
     - 1.030 (4,864)
   * - other logic
     - 3.732
     - 4.022
   * - cells
     - 12.861
     - 12.188
   * - ``power_mw``
     - 33.43
     - 32.76
   * - setup at SS, hold (sign-off)
     - +35.3 ps, +13.2 ps
     - +31.8 ps, +12.2 ps

The gated groups fell from 1,219 to 280 uW (``make register-group-power``),
but one group did not move::

  register group                      2.0 flops       2.0 uW   gating flops    gating uW
  u_order_queue.next_entry                  384        424.8            384          2.7
  u_dup_filter.count                        224        258.2            224        253.1
  u_row_buffer.beat_count                    64         75.0             64          3.3
  all groups                                          1219.2                       280.4

The sign-off command's activity file gives the reason. The count gates'
enable is high 98.3% of the time (``u_cg_count.u_icg.ENA`` duty 0.983),
against 0.4% for a link gate and 1.9% for a row buffer slot gate. Under the
sustained workload stage d holds a lookup most of the time while it waits
for a free slot, and ``lookup_valid`` stays high through the wait, so a
gate that opens on any lookup stays open. While a lookup waits, no slot is
free and none matches, so the fix opens a slot's count gate on a lookup
that offers or matches that slot, or on the slot's release. The slot's own
match comes before the 32-way hit that the D logic waits for, and the hit
stays in the D logic. The patch was changed so, and the run of record
Power recovery: sign-off of release 2.1 measures it.

The rest of the shortfall is in other logic (+0.29 mW), of which +0.115 mW
is leakage. The layout ends with more SLVT cells than release 2.0 (3,960,
9.9%, against 1,806, 4.6%). Which endpoints asked for them was not traced,
since the later levers rebuild the layout from the tree on.

Not checked on this layout: the project's clock, scan and four-state
checks and the hand-off parasitics (all run on the release layout).
