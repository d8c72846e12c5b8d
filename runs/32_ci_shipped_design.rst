CI on the shipped design
========================

Until commit 7a5c1eb, CI ran coverage and mutants only in ``ci-front``,
on ``signoff/cavally_egr.toml``, the frozen RTL of release 1.0. Release
3.0's sources (``rtl/`` with ``eco/rtl.patch``, ``low_power/rtl.patch`` and
``eco/share_off_rtl.patch``) went through lock and design alone
(``compact-front``), and the bench on the same sources as release 2.3
(``share-off-front``), so a change to a patch or a bench patch that left
code unexercised or a mutant alive could land with CI green.

Commit 7a5c1eb moves coverage and mutants: ``compact-front`` now runs
``signoff run signoff/cavally_egr_1200_compact.toml --only
lock,design,bench,coverage,mutants`` and ``ci-front`` runs lock, design and
bench on release 1.0's sources. ``make compact-front`` alone at 4 threads,
beside a bench measurement: 8 min 7 s (bench 16 of 16 items, coverage 3 of
3, mutants 2 of 2, with the survivors of release 3.0's sign-off, figures
row_cycles 7.999 and latency_cycles 12).

CI runs, each from a clean clone with an empty HOME (``.ci/run``):

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - commit
     - time
     - result and where the time went
   * - 73a254c
     - 39 min 47 s
     - 51 passed, 0 failed: the steps before this change, coverage and
       mutants on release 1.0's sources, on the same machine for
       comparison (that commit's README gives 20 min 19 s at ffb58e7 and
       16 min 35 s at d14e9b6, on the machine of that time)
   * - 6c8c261
     - 31 min 52 s
     - 51 passed, 0 failed. Release 2.3's line ended at minute 8 and
       release 3.0's at minute 15 (``compact-front`` 8 min of it); release
       1.0's, the grade's and release 2.1's steps ran in one line until
       minutes 15, 24 and 32.
   * - a1b1873
     - 24 min 59 s
     - 51 passed, 0 failed. The grade's steps run beside release 2.1's
       once release 1.0's are done, since both compare their pins with
       release 1.0's placed layout: release 2.3's line ended at minute 8,
       release 3.0's and release 1.0's at about minute 16, the grade's
       and release 2.1's at minute 24.

Found on the way: the equivalence checks of every release used one folder,
``build/equiv/synth`` and ``build/equiv/place``. At 6c8c261 release 1.0's
and release 3.0's synthesis checks ran side by side in it (both reported
EQUIVALENT, at 09:12:24 and 09:12:38), each clearing the other's inputs
when it started, and a release whose netlist was older than another's pass
file could take that pass for its own. From a1b1873 each release checks in
``CHECK_DIR/equiv`` of its own; in the run at a1b1873 the eight checks ran
in eight folders.
