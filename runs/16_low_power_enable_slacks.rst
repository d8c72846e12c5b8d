Power recovery: enable slacks before the clock gates
====================================================

A clock gate times its enable at the gate, about 40 ps earlier than the
register's D pin sees the same term today (design review DR-19). Before the
patch was written, the setup slack at the D pins of each register group that
release 2.1 gates was read on release 2.0's routed layout (commit 0645f1a) at
SS, on the sign-off parasitics and on the hand-off parasitics. A group's D pin
slack is the least of its paths, so it is a lower bound of its enable's own
slack to the D pin.

The lists are ``make grade-endpoint-histogram`` on ``build/g1200/flow/final.def``
with the sign-off command's ``SS.spef`` and with the hand-off ``cavally_egr.spef``
(``build/g1200/slacks/grade_final_signoff.txt`` and ``grade_final_handoff.txt``).
``make register-group-slacks`` (``scripts/register_group_slacks.py``) reads them;
it fails on a group without a single D pin in any list, as it did for a misspelt
``u_order_queue.next_entrys``.

::

  register group                  flops   sign-off worst sign-off 10%   hand-off worst hand-off 10%
  u_order_queue.next_entry          384             85.7        101.7             75.9         91.8
  u_order_queue.head_entry           96             50.8         59.1             39.0         47.3
  u_order_queue.tail_entry           96            127.2        128.8            115.2        117.4
  u_order_queue.free_map             64            184.2        208.1            170.8        195.3
  u_dup_filter.count                224             49.4         59.2             40.1         49.3
  u_row_buffer.beat_count            64             85.2         93.3             72.4         82.9
  u_row_buffer.row_complete          32            101.1        106.0             88.0         92.3
  u_row_buffer.waiting               32            103.5        118.0             90.2        107.9
  u_bag_tracker.order                64            143.6        148.6            138.5        141.2
  u_intake.table_valid               32            246.7        248.4            235.8        238.0

Two groups are under the rule's +55 ps on the hand-off parasitics: the order
queue's head pointers (39.0 ps, the path from a head pointer through the link
read back into the head) and the filter's counts (40.1 ps, the match of the
key copies). The next links (75.9 ps) and the beat counts (72.4 ps) are over it,
but their exact load terms carry the pop's single-entry test and the
filter's allocation, the same late terms.

Each gate therefore takes its enable from registers or from a term whose
timing is known, and the exact update stays in the D logic:

.. list-table::
   :header-rows: 1

   * - registers
     - gate enable
     - where it comes from
   * - next links, one gate per entry
     - a push at the tail entry
     - ``push_valid`` and the tail pointers, registers
   * - head and tail pointers, one gate per bag
     - a push or a pop of the bag
     - ``push_valid``, ``push_bag``, ``pop_valid``, ``pop_bag``, registers
   * - free map, one gate per 8 entries
     - reset, a push to the group's lowest free entry, or a pop of it
     - registers and the free map's own priority term
   * - filter counts, one gate per slot
     - a lookup that offers or matches the slot, or a release of the slot
     - ``lookup_valid``, which already drives the filter's key gates at
       +153.1 ps on the hand-off parasitics, the slot's own match of two
       registers, and the registered release. The first patch opened the
       gate on any lookup, which left it open 98% of the time (run record
       Power recovery: clock gates on the registers that load rarely).
   * - row buffer slot flags and beat counts, one gate per slot
     - reset, the filter's offer of the slot, or a beat for it
     - the key gates' own enable (+153.1 ps) and the beat register
   * - bag tracker order
     - the age gate that exists (a bag opens)
     - unchanged
   * - intake table valid bits, one gate
     - reset, or the descriptor write
     - the descriptor state register

The new gates' enable slacks after layout are in the run records of each
lever. Not checked here: hold at the enables (a gate's enable hold is
timed like any other end by the sign-off command).
