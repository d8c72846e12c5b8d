Sustained rate with random bags
===============================

The plan's throughput budget measures the sustained run with lookups offered to random bags among
16 open. An early workload sent half its lookups to the oldest open bag and read 8.000. With random
bags (seeds 1 and 2, RTL before aab81fd) it read::

  FIGURE row_cycles 8.041
  FIGURE row_cycles 8.052

A probe on the sustained window classified every cycle without a group issued to the lanes. All 74
and 104 lost cycles had a row pending while ``u_accum.drain_reading`` was high: a drain blocked every
row start for its 8 reads, first rows included, and a drain could begin half-way through a first
row, so the next row waited.

aab81fd starts a drain only beside a first row's group 0 or in a cycle with no row, and raises
``first_only`` while a drain reads, so that a first row, which reads nothing, can still start. The
512-cycle forced drain stays. a402a3e returns the sustained run to random bags and lengthens its
window to 8,000 lookups, so that the edge error of bursty accepts stays under 0.001.

.. list-table::
   :header-rows: 1

   * - run
     - before (random bags, 2,000-lookup window)
     - after (aab81fd, a402a3e)
   * - workload seed 1
     - 8.041
     - 8.000
   * - workload seed 2
     - 8.052
     - 8.000
   * - workload seeds 3 and 4
     - not run
     - 8.000

In every seed the generator found no open bag to send to in 2,400 to 4,500 cycles of the 64,000 in
the window, because closed bags wait to leave in open order. The 64 queued lookups kept the lanes
busy through those cycles, so the rate is still one row every 8 cycles.
