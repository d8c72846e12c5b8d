Register CTRL in metal: sign-off of release 2.3
===============================================

Release 2.3 is the layout made by ``make share-off-layout`` at 4 threads
from release 2.2's routed database with the change list of commit 49ef426
(``final.def`` SHA-256 ccc140a5364c25ab), with the bench patch of commit
11842ad. ``signoff run signoff/cavally_egr_1200_share_off.toml`` passed
every check but ``record`` (29 passed, four not applicable; 20 min 41 s at
4 threads, ``build/signoff/share_off_full1``), and the ``--record`` run on
the same layout wrote the rows of ``cavally_egr-1200-share-off`` in
``runs/signoff.csv``. ``make share-off-checks`` ran every own check and the
hand-off views on it (8 min 8 s).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.2
     - release 2.3
   * - ``power_mw``, sustained workload at SS
     - at most 32.4 mW
     - 31.553 mW
     - 31.555 mW
   * - setup, func at SS, sign-off
     - at least +15 ps
     - +35.909 ps
     - +35.909 ps
   * - setup, func at SS, hand-off parasitics
     - no negative slack
     - +25.39 ps
     - +25.39 ps
   * - hold at FF and at SS, both modes, sign-off
     - at least +5 ps
     - +12.5 and +27.8 ps
     - +12.5 and +27.8 ps
   * - clock skew at SS, worst tree pin slew
     - 41.6 ps, 80 ps
     - 38.7 ps, 74.4 ps
     - 38.6 ps, 74.4 ps
   * - drop at 1.25 times its own peak, VDD / VSS
     - at most 3%
     - 1.913% / 1.923%
     - 1.913% / 1.923%
   * - ``[frozen]`` and goals
     - base layers, ports, pins, outline, clock tree, M8 and M9 kept;
       nothing added, removed, moved or resized; at most 41 nets
       rerouted
     - 
     - 9 of 9; goals 9 of 9, 41 nets rerouted
   * - equivalence with the patched RTL synthesized again, and with the RTL
     - every register, clock and reset
     -
     - 8,476 of 8,476 registers each
   * - bench, coverage, mutants
     - 12 runs; 90% lines and branches; 85% and 70%
     - 12 runs; 99.6% / 98.7%; 29 of 30, 19 of 20
     - 12 runs; 99.57% / 98.75% (693 of 696, 316 of 320); 29 of 30,
       19 of 20
   * - gate-level runs, DRC, LVS
     - pass, 0
     - pass, 0, pass
     - 24 of 24, 0, 7 of 7
   * - scan chains
     - 8
     - 8,475 flops (1,190 in chain 1)
     - 8,476 flops (1,191 in chain 1)

The same two mutants survive as on releases 2.1 and 2.2: the lane's
alignment subtraction (``egr_lane.sv:132``) and the order queue's pop
check (``egr_order_queue.sv:130``). None of the 30 mutants drawn fell in
the CTRL logic, so the draw says nothing about the new checks. The bench's
own self-test does, on a copy whose filter ignores the switch (``make
share-off-bench-selftest``).

Own checks on release 2.3 (``make share-off-checks``): spare check with
the used list PASS (17 used, 2,326 free, reach 16.6 um and 17.3 um), Vt,
utilization, placement and floorplan PASS, clock check PASS in both modes
at SS, TT and FF (239 listed spare flops left out, 8,476 flops measured,
the CTRL flop on its leaf), scan trace and shift PASS on all 8 chains,
four-state PASS on the synthesized and routed netlists, views read back 12
of 12, pins equal to release 1.1's, drop report PASS, timing report of
both modes at SS, TT and FF.

The hand-off timing report's north outputs read +53.92 ps of setup and
+97.80 ps of hold at SS, against +42.12 and +86.03 ps on release 2.2, with
the same path and the same data arrival (549.27 ps). The report refers the
port budgets to the clock pin of a register at the tree's mean latency, and
the CTRL flop moved that mean, so a register on another branch was chosen
(``u_output.u_entry[3].low[0]`` in place of
``u_dup_filter.g_slot[24].key_index[13]``) and the reconvergence credit
grew from 13.2 to 24.0 ps. Nothing moved at the port. The sign-off command
times the ports by its own budgets, and its figures did not change.

The project's path report (``make share-off-paths``) reads +34.20 ps at
``po_ready`` to ``u_output.held[2]`` (release 2.2: +36.93 ps), below the
sign-off's worst of +35.909 ps. That report times the inputs with the
project's constraints, while the sign-off command applies its own port
budgets, so the two worst figures need not agree. Both are above the
+15 ps margin. Where the 2.7 ps on that path went was not traced.

Correction, from the comparison in the run record Area recovery: sign-off
and checks. Both analyses read the same SDC, and the port budgets count
from the clock pin of the register whose arrival is nearest the mean. The
path report runs under the router's timer, where the helper that picks
that register takes a fallback branch that also counts the SRAM clock
pins, so it picks ``u_dup_filter.count[72]`` (late arrival 294.37 ps)
where the sign-off picks ``u_output.tail[1]`` (290.34 ps). That 4.03 ps of
launch is the whole difference: the sign-off times this path at
+38.10 ps, and the project's script run under OpenROAD gives the same
figure. On release 2.2 the report's register was
``u_output.u_entry[6].low[5]``, so the 2.7 ps that run record Sharing
switch: the change on release 2.2's layout puts down to a rerouted reset
net is the change of reference register alone. The data path and capture
clock of this path are the same in both releases.

Not checked here: the sign-off's DRC deck ran on 40 of the die's 200
windows, as for every release; the SRAM views are typical only.

The release run is a ``make signoff`` from a clean checkout of commit
9f06559 (77 min at 4 threads a chain, with release 2.3 after release 2.2
in its chain). It rebuilt releases 1.0 to 2.2 bit for bit with SIGNOFF
PASS for each, built release 2.3 to the same ``final.def``
(ccc140a5364c25ab) with SIGNOFF PASS (30 passed, ``lock`` and ``record``
among them), passed every own check on all six layouts and left the
checkout unmodified. The checkout stood outside the folder of the locked
files, so the runs of releases 1.0 to 2.2 reported ``lock`` as not
applicable; ``signoff lock`` on the checkout passed before release 2.3's
run. ``signoff run signoff/cavally_egr_1200_share_off.toml --release`` on
that build gave SIGNOFF PASS with nothing open. CI on commit 9f06559 from a clean clone with an
empty HOME: 42 passed, 0 failed in 15 min 56 s, beside the release run.
