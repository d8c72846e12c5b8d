Bench measurements behind figures of the specification and the plan
=====================================================================

The locked bench measures the sustained rate in one setting only (rows back
within 20 to 60 cycles of their request, bags of 1 to 8 lookups) and has no
runs for longer round trips, interleaved row beats or a stalled output at
the end of a bag. ``make spec-measure`` (``mk/spec_measure.mk``, commit
f9c4c02) builds a copy of the bench with ``tests/cases/bench_measure.patch``,
which takes these as plusargs and leaves every default as the locked bench
has it, and runs it in Verilator on two sets of sources:

* release 1.0: ``rtl/`` and ``tb/`` at 909 ps;
* release 3.0: release 2.3's patched sources (``eco/rtl.patch``,
  ``low_power/rtl.patch``, ``eco/share_off_rtl.patch`` and the bench patches)
  at 833 ps, the RTL that release 3.0 ships.

Every run must end ``BENCH PASS`` with its figure, or the target fails.
The table of every run is ``runs/spec_measure.tsv``, written by ``make
spec-measure-record`` at commit fabcfd4 with the rate runs on seeds 1 to 32
(778 runs, 54 min 50 s: the two bench builds side by side at 4 threads
each, then the runs one after the other). Its first recording, at commit
f9c4c02, ran seeds 1 to 3 (about 13 min), and an earlier run of those runs
gave the same table; the 32-seed run reads the same figures on seeds 1 to
3. With the defaults the copy gives the locked bench's figures: row_cycles
8.000 (release 1.0) and 7.999 (release 3.0) at seed 1, as the sign-off runs
report.

Sustained rate at longer round trips
------------------------------------

Cycles per accepted lookup over the bench's window of 8,000 lookups, seeds
1 to 32: the lowest figure, the median (the 17th of 32) and the highest,
each extreme with its seed (the first seed, or the last for the highest,
where several tie). "bench's run" is ``+test=workload`` with its
DRAM latency alone changed (``+latency_min``, ``+latency_max``); "bags of
20 to 60" is the same run with bags of 20 to 60 lookups and no reuse of
recent rows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - traffic, rows back after
     - release 1.0
     - release 3.0
   * - bench's run, 20 to 60 cycles (as locked)
     - 7.996 (8), 8.000, 8.001 (25)
     - 7.993 (2), 8.000, 8.004 (24)
   * - bench's run, 40 to 140 cycles
     - 7.992 (28), 8.009, 8.030 (12)
     - 7.999 (11), 8.010, 8.030 (19)
   * - bench's run, 250 cycles
     - 9.100 (18), 9.348, 9.543 (31)
     - 9.123 (25), 9.365, 9.601 (24)
   * - bags of 20 to 60, 100 cycles
     - 8.000 (3), 8.000, 8.011 (11)
     - 8.000 (1), 8.000, 8.008 (16)
   * - bags of 20 to 60, 150 cycles
     - 8.000 (8), 8.001, 8.021 (29)
     - 8.000 (1), 8.001, 8.026 (6)
   * - bags of 20 to 60, 200 cycles
     - 8.000 (1), 8.001, 8.054 (29)
     - 8.000 (2), 8.004, 8.089 (21)
   * - bags of 20 to 60, 230 cycles
     - 8.009 (9), 8.042, 8.137 (29)
     - 8.006 (11), 8.054, 8.171 (1)
   * - bags of 20 to 60, 250 cycles
     - 8.394 (15), 8.414, 8.483 (13)
     - 8.394 (5), 8.405, 8.498 (23)
   * - bags of 20 to 60, 40 to 140 cycles
     - 7.999 (18), 8.000, 8.004 (20)
     - 8.000 (1), 8.001, 8.003 (27)
   * - bags of 20 to 60, 60 to 200 cycles
     - 8.000 (4), 8.001, 8.017 (23)
     - 8.000 (1), 8.002, 8.009 (17)

Every run ended ``BENCH PASS``: the bench only reports the figure. Part of
the spread from seed to seed, about 0.01, is the measure's own: the window
counts accepted lookups, and acceptance runs ahead of the lanes
by the lookups held in the intake and the lookup-order queue (up to 64 in
the queue), which differ between the window's two ends. Figures below 8,
which the lanes cannot reach, show it: down to 7.993 at 20 to 60 cycles
and 7.992 at 40 to 140. The bench's run at 40 to 140 cycles reads above
8.004, the highest figure at 20 to 60 cycles, in 25 of 32 runs on release
1.0 and 21 of 32 on release 3.0, with medians of 8.009 and 8.010 against
8.000: the goal of 8.0 is missed there, by about 0.01 cycles a row, the
size of the measure's own spread.

Two limits show. With bags of 20 to 60 lookups the generator nearly always
finds an open bag (no lookup offered in 0 to 1,678 of the 64,000 cycles,
at most 610 up to 150 cycles), and the rate falls from 200 cycles on: at
250 cycles the best seeds free one slot every 8.39 cycles, so a slot is
held about 32 x 8.39 = 269 cycles from the filter to its row's last group
read, 19 cycles more than the round trip, and the 32 slots run out. With
the bench's bags of 1 to 8 lookups the bag numbers run out first: no lookup
could be offered in 6,848 to 35,531 of the window's 64,000 cycles at 40 to
140 cycles (2,067 to 4,466 at 20 to 60), because all 16 bag numbers were
held by closed bags waiting to leave in open order, and the 64 queued
lookups did not cover every gap. The plan's
earlier bound of 256 cycles counted the round trip alone. Meeting the rate
at these round trips would take an RTL change; the documents now quote the
rate with the round trip at which it was measured (the plan, Throughput;
README, Targets and Known limits).

First pooled beat with the output stalled
-----------------------------------------

``+test=latency`` with ``+stalled_output=1`` holds ``po_ready`` at 0 from
before the last row beat of the run's first two bags (three rows, one row)
until 40 cycles after it. ``+latency_pad=1`` starts both bags one cycle
later, the other parity of group 0. ``+stall_gap=60`` puts 60 idle cycles
between the two row releases of the run's own stalled case (bag 5). Cycles
from the last row beat to ``po_valid``:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - 1.0, three rows
     - 1.0, one row
     - 3.0, three rows
     - 3.0, one row
   * - latency run, output ready
     - 12
     - 11
     - 11
     - 11
   * - the same, output stalled
     - 12
     - 12
     - 11
     - 11
   * - one cycle later, output ready
     - 11
     - 12
     - 12
     - 12
   * - one cycle later, output stalled
     - 11
     - 12
     - 12
     - 11

The three-row bag, whose timing before the stall is the same in both
runs, gives the same figure stalled and ready at both parities on both
releases. The one-row bag follows the three-row bag, which a stalled run
holds 40 cycles longer, so its parity differs between the stalled and the
ready run; it gives 11 or 12 in each. The RTL agrees: the output register
loads whenever ``po_valid`` is 0 (``egr_output.sv``, ``load = !po_valid ||
po_ready``). The run's own stalled case (bag 5) reads 14 on both releases,
and 12 with 60 idle cycles between its two rows: its 14 comes from the
lanes still reducing the first row when the last beat enters, not from the
stall.

Interleaved row beats
---------------------

``+interleave=1`` makes the copy's DRAM model alternate the beats of two
rows whenever a second row is due while one is being sent, and
``+beat_gap_percent=25`` adds idle cycles between beats. The sustained run
passed on every seed, 1 to 32, on both releases, with every pooled sum
checked (lowest and highest over the seeds):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - release 1.0
     - release 3.0
   * - interleaved, row_cycles
     - 7.999 to 8.009
     - 7.995 to 8.011
   * - interleaved, beats sent while another row was part-sent
     - 10,374 to 11,028
     - 10,408 to 11,012
   * - interleaved with beat gaps, row_cycles
     - 7.999 to 8.005
     - 7.993 to 8.004
   * - interleaved with beat gaps, beats sent while another row was part-sent
     - 12,362 to 13,064
     - 12,494 to 13,066

The first version of the interleaving left a part-sent row in the model
when no other row started, and those runs ended ``BENCH FAIL`` (no drain, a
watchdog); ``make spec-measure`` reported them as FAIL and exited 1, which
is the target's failure on a bad run seen once. The model now resumes a
part-sent row when no other row starts, and the recorded runs are from
that version. The locked bench's ``backpressure`` run already has idle
cycles between beats (25% of cycles); no locked run interleaves rows.

Read from the RTL, not measured at the ports
--------------------------------------------

* Error bits: a beat enters the row buffer's input register at its transfer
  edge (cycle n), its tag or framing error is registered in the row
  buffer's event register (n + 1), in the core registers' event register
  (n + 2) and in ERR_STATUS (n + 3). A lookup's error is registered when it
  commits at the filter (cycle n, event register of the intake at n + 1)
  and takes the same two registers (``egr_row_buffer.sv``,
  ``egr_intake.sv``, ``egr_core_regs.sv``).
* Outstanding fetch: a slot is shareable from its allocation at the filter
  until the cycle in which its fourth beat is written, one cycle after that
  beat's transfer (``egr_dup_filter.sv``, ``clear_share`` on
  ``row_done_valid``), and a lookup reaches the filter at the earliest three
  cycles after its acceptance (skid buffer, stages b and c), so a lookup
  that shares was accepted after the issuing lookup and before the fourth
  beat's transfer.
* Reset length: each reset pin is synchronized by two flops of its own
  clock (``egr_reset_sync.sv``), so with a clock slower than 50 ns a pulse
  of 100 ns can meet fewer than two of its edges and never reset the
  domain, and the chain of the specification's table (7 fabric and 4 core
  cycles) outlasts 100 ns once ``core_clk`` is slower than about 20 ns. A
  minimum of 40 cycles of each clock and 100 ns covers both.
* Reuse deadlock: the bags that stay are those from the older bag on in the
  open order, by the rule that bags leave in open order; this case was not
  simulated.
