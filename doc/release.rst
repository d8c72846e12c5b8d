=========================
Cavally-EGR release notes
=========================

Release 3.0
===========

Release 3.0 is release 2.3's function laid out anew in the slot of
186 x 93 um that the buffer's next die gives each engine, 12% smaller than
the 198.18 x 99.09 um of releases 1.0 to 2.3. Its RTL, model and bench are
release 2.3's. The RTL is release 2.1's patched sources with
``eco/share_off_rtl.patch``, so CTRL is now a register synthesized in
standard cells, and the bench is the locked bench with ``eco/bench.patch``
and ``eco/share_off_bench.patch``, run at 833 ps. The clocks, constraints, port budgets, margins and power goal are
release 2.3's. Nothing of release 2.3's layout is kept but the ports' edges
and their order along each edge. The plan gives the outline, regions, pins
and spares (Area recovery of the grade: a smaller outline).

Release 3.0 is commit ffb58e7. A ``make signoff`` from a clean checkout of
that commit (101 min, release 2.3's layout first, then four chains side by
side at 4 threads each) rebuilt releases 1.0 to 2.3 bit for bit with
SIGNOFF PASS for each, built release 3.0 to the ``final.def`` of commit
2227b26 (SHA-256 0248c1182af0f432) with SIGNOFF PASS (30 passed, ``lock``
and ``record`` among them), passed every own check on all seven layouts
and left the checkout unmodified. ``signoff run
signoff/cavally_egr_1200_compact.toml --release`` on the same build gave
SIGNOFF PASS with nothing open. CI ran 51 steps with 0 failed in
20 min 19 s at that commit.

The layout is made by ``make compact-final`` in ``build/g1200_compact``
with the grade's settings, release 2.1's and those of
``flow/settings_1200_compact/``, from a synthesis of its own at 833 ps.
The flow takes under 3 minutes from synthesis to GDS at 4 threads. ``make
compact-signoff`` runs the sign-off command with
``signoff/cavally_egr_1200_compact.toml``, whose limits are release 2.1's
with a die area of at most 17,298 um2, and ``make compact-checks`` runs the
own checks, the views and their self-tests. The layout of commit 2227b26
(``final.def`` SHA-256 0248c1182af0f432) gave SIGNOFF PASS with
``--record`` (29 passed, five not applicable) and passed every own check
(run record Area recovery: sign-off and checks).

What changed from release 2.3:

* A die of 185.976 x 92.88 um (3,444 sites by 344 rows, 17,273.5 um2) with
  a core of 181.656 x 88.56 um, 2.16 um inside each edge.
* The macros placed again in release 1.x's arrangement, with row-buffer
  channels of 14.03 um and an accumulator channel of 20.02 um, which leave
  a gap of 19.2 um beside the order queue.
* The 776 ports on release 1.1's edges and in its order along each edge,
  placed afresh for the new regions, and a block view of its own.
* A bump view made again from the die
  (``flow/bumps/cavally_egr_compact.bumps``), with the same 8 bumps in the
  same places.
* CTRL synthesized in standard cells. Its flop ``u_core_regs.share_off``
  is a scan flop in a core chain, and no spare is used.
* 58 clusters of spare cells (1,682 gates and flops, 232 of them SDFHx1,
  and 538 TIELOx1 tie cells) placed after the clock tree as stage
  ``6_spares``, held fixed and dont_touch, with their tie nets routed with
  the design.

Contents
--------

The same items as release 2.3, written by ``make compact-checks`` into
``build/g1200_compact``: GDS, abstract LEF, netlist, SPEF, functional and
scan-shift Liberty views at SS, TT and FF, the timing report of both modes
at SS, TT and FF (``runs/timing_excerpt_1200_compact.txt``), the drop
report at 1.25 times its own peak
(``runs/ir_peak_excerpt_1200_compact.txt``), and the spare list
(``doc/spares_1200_compact.tsv``). ``make check-views`` read the views back
in all 12 steps. The outline, pins and block view are new, so ``make
check-pins`` against release 1.1 does not apply. The sign-off's
``[frozen]`` check passed ``ports`` and ``pin_order`` against release
2.3's layout, and the floorplan check holds each port group to its edge
and region. Test patterns must be generated again for every chain.

Figures
-------

Figures marked with the run record come from the sign-off (run record
Area recovery: sign-off and checks). The hand-off reports and own checks
were run by ``make compact-checks`` on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Target
     - Release 3.0
   * - Die
     - within 186 x 93 um, at most 17,298 um2
     - 185.976 x 92.88 um, 17,273.5 um2 (run record)
   * - Power at the sustained workload, SS
     - at most 32.4 mW
     - 31.592 mW, 20.55 mW of it in the macros (run record)
   * - Setup slack, functional, SS, sign-off
     - at least +15 ps
     - +23.4 ps (run record)
   * - Setup slack, functional, SS, hand-off parasitics
     - no negative slack
     - +13.3 ps
   * - Hold slack, both modes, FF
     - at least +5 ps
     - +13.5 ps (run record)
   * - Hold slack, both modes, SS
     - at least +5 ps
     - +33.4 ps (run record)
   * - Clock skew and worst clock slew, SS
     - 41.6 ps, 80 ps
     - 35.2 ps, 77.6 ps
   * - Static drop at 1.25 times peak, VDD / VSS
     - at most 3%
     - 1.66% / 2.27% (hand-off report)
   * - Sustained rate and latency
     - 8 cycles a row, at most 16 cycles
     - 7.999 and 12 cycles (run record)
   * - SLVT share
     - at most 35%
     - 3.8%
   * - Utilization at the floorplan, placed, final
     - 62.2% within 1, at most 75%
     - 62.3%, 64.2%, 68.2%
   * - Cells, synthesized and final
     - at most 64,000
     - 32,179 and 41,126
   * - Spare reach, nearest cluster and second nearest in the control
       column
     - within 20 um
     - 14.66 um and 16.64 um
   * - DRC, LVS, coverage, mutants, gate-level runs
     - as for release 2.3
     - DRC 0 beyond the stock markers, LVS 7 of 7, coverage 99.57% / 98.75%, mutants 29 of 30 (control 19 of 20), gate-level 24 of 24

Known limits
------------

The limits of release 2.3 on the function, the bench and the views hold.
Those of its metal-only change (released logic without a load, cluster 39,
CTRL's leaf) do not apply to a new layout. In addition:

* Setup at SS is +23.4 ps, 8.4 ps above the margin and 12.5 ps below
  release 2.3's. The worst path runs from ``u_row_buffer.grp_data[7]`` into
  lane 0's alignment across the lane region, which is lower and fuller
  than release 2.x's (run record Area recovery: spares, routing and
  repair).
* The worst clock-tree pin, the input of row-buffer bank 2's SRAM clock
  buffer, is 77.6 ps at SS, 2.4 ps within 80 ps.
* The hand-off parasitics read 11.5% more capacitance and 31% more
  resistance than the sign-off's extraction, so the hand-off report reads
  setup at +13.3 ps against +23.4 ps. The cause was not traced.
* The drop on VSS at 1.25 times peak rose from release 2.3's 1.92% to
  2.27% at about the same power. Its worst points are the SRAM clock
  buffers of the first row-buffer channel, now 14 um wide, and no strap was
  thinned.
* The project's path and hand-off reports time the port budgets under the
  router's timer, where the procedure that picks their reference register
  chooses another one than the sign-off run does. Their port figures err
  low (``po_ready`` +24.46 ps against +25.08 ps). The same choice
  explains release 2.3's reading of +34.20 ps on that path against the
  sign-off's +38.10 ps (design review CR-9).
* The DRC deck ran on 38 of the die's 190 windows.

Release 2.3
===========

Release 2.3 is release 2.2 with register CTRL made in its metal layers
from release 2.2's spare cells. CTRL is a core-domain register at offset
0x05C, and its bit 0, SHARE_OFF, turns off fetch sharing in the duplicate
filter, so that every lookup fetches its own row. A core reset clears it,
so the block starts with sharing on, as every earlier release runs. The
interface specification gives its behaviour (Sharing switch). Every cell
of release 2.2, fill and tie cells included, keeps its place and master,
and only connections on M1 to M7 changed. The ports, pins, outline, bumps,
constraints, margins and bench figures are release 2.2's. The RTL, model
and bench changes are patches in ``eco/`` (``share_off_rtl.patch``,
``share_off_model.patch`` and ``share_off_bench.patch``), which ``make
share-off-source`` applies after release 2.1's patches to a copy of the
frozen sources. The testbench is release 1.1's with that patch, run at
833 ps.

Release 2.3 is commit 9f06559. A ``make signoff`` from a clean checkout of
that commit (77 min, with the chains 1.0 then 1.1, 2.0, and 2.1 then 2.2
then 2.3 side by side at 4 threads each) rebuilt releases 1.0 to 2.2 bit
for bit with SIGNOFF PASS for each, then built release 2.3 to GDS and gave
SIGNOFF PASS for ``signoff/cavally_egr_1200_share_off.toml`` (30 passed,
four not applicable), and every own check passed on all six layouts. The
clean run's ``final.def`` has SHA-256 ccc140a5364c25ab, that of the layout
of commit 49ef426. ``signoff run
signoff/cavally_egr_1200_share_off.toml --release`` on the same build gave
SIGNOFF PASS with nothing open.

The change is made by ``make share-off-layout``, a scripted stage on a
copy of release 2.2's routed database in ``build/g1200_share_off``, which
builds release 2.2 by its own rules first if it is not there. It applies
the change list ``eco/share_off.tcl`` with the settings of
``flow/settings_1200_share_off/``, routes the changed nets with every other
net held and writes the final views and the GDS. The change takes 16 s at
4 threads. ``make
share-off-signoff`` runs the sign-off command on the changed layout and
the patched RTL synthesized again, and ``make share-off-checks`` the own
checks and the views.

What changed from release 2.2:

* Register CTRL at 0x05C, read-write, with bits 31:1 reading 0. Its write
  decode and strobe, next state, reset and read into bit 0 of the response
  word take 13 spare gates of cluster 39 in the control column. The CTRL
  flop is the spare SDFHx1 ``spare_39_sdfh_1`` of the same cluster, clocked
  from the ungated leaf ``clknet_leaf_42_core_clk``.
* The fabric-side map admits word 0x017 by one moved pin of the decode
  gate ``_52141_`` (B2 from ``_28963_`` to ``_28962_``), with no spare.
* The 32 reset pins of the last gates before the filter's ``shareable``
  flags moved onto a clear that is high in core reset or while SHARE_OFF
  is 1. The spare NAND2x1 ``spare_41_nand2_0`` makes it, and the spare
  BUFx2 ``spare_42_buf_0`` and ``spare_27_buf_1`` drive the 15 pins north
  and the 17 pins south of y = 53 um.
* The CTRL flop is in scan chain 1 between ``u_cdc_bridge.serving`` and
  ``u_core_regs.response_valid``, so chain 1 holds 1,191 flops and inverts.
* 41 nets changed. 38 of them were routed again, and three kept a driver
  and no load.

Contents
--------

The same items as release 2.2, written by ``make share-off-checks`` into
``build/g1200_share_off``: GDS, abstract LEF, netlist, SPEF, functional and
scan-shift Liberty views at SS, TT and FF, the timing report of both modes
at SS, TT and FF (``runs/timing_excerpt_1200_share_off.txt``), the drop
report at 1.25 times its own peak
(``runs/ir_peak_excerpt_1200_share_off.txt``), and the spare list
(``doc/spares_1200_share_off.tsv``), in which each spare is free or marked
with its role in the change. ``make check-views`` read the views back in
all 12 steps, and ``make check-pins`` found the outline, pins and block
view equal to release 1.1's. Test patterns must be generated again for
chain 1, and the other seven chains are release 2.2's.

Figures
-------

Figures marked with the run record come from the timing and layout run on
the layout of commit 49ef426 (run record Sharing switch: the change on
release 2.2's layout). The hand-off reports and own checks were run at
commit f919430 on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Target
     - Release 2.3
   * - Power at the sustained workload, SS
     - at most 32.4 mW
     - 31.555 mW, 2 uW above release 2.2 (run record)
   * - Setup slack, functional, SS, sign-off
     - at least +15 ps
     - +35.9 ps (run record)
   * - Setup slack, functional, SS, hand-off parasitics
     - no negative slack
     - +25.4 ps
   * - Hold slack, both modes, FF
     - at least +5 ps
     - +12.5 ps (run record)
   * - Hold slack, both modes, SS
     - at least +5 ps
     - +27.8 ps (run record)
   * - Clock skew and worst clock slew, SS
     - 41.6 ps, 80 ps
     - 38.6 ps, 74.4 ps
   * - Static drop at 1.25 times peak, VDD / VSS
     - at most 3%
     - 1.91% / 1.92% (hand-off report)
   * - Sustained rate and latency
     - 8 cycles a row, at most 16 cycles
     - 7.999 and 12 cycles (``make share-off-bench``)
   * - SLVT share
     - at most 35%
     - 3.6%, release 2.2's cells (``[frozen]``)
   * - Utilization at the floorplan, final
     - 54% within 1, at most 75%
     - 54.5%, 59.6%, release 2.2's cells in their places
   * - Cells, synthesized again and final
     - at most 64,000
     - 32,179 (the reference of ``equiv``) and 41,116
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - Nets routed again
     - at most 41, counted from the change list
     - 41
   * - Spares used and free, reach of the nearest cluster and of the
       second nearest in the control column
     - within 20 um
     - 17 and 2,326, 16.6 um and 17.3 um
   * - DRC, LVS, coverage, mutants, gate-level runs
     - as for release 2.2
     - DRC 0 beyond the stock markers, LVS 7 of 7, coverage 99.57% / 98.75%, mutants 29 of 30 (control 19 of 20), gate-level 24 of 24

Known limits
------------

The limits of release 2.2 hold. In addition:

* A lookup accepted before the response to a CTRL write may share or
  fetch, and so may a lookup accepted after the response to a write of 0
  whose row has only fetches of such lookups outstanding (the interface
  specification, CTRL write against lookups). The bench checks one outcome
  for every other lookup (the verification plan, Release 2.3).
* A metal-only change removes no cell, so released logic stays without a
  load: ``net1703`` and its buffer ``rebuffer1703``, whose 13 loads were
  reset pins of the ``shareable`` flags, and ``_28963_`` with its driver,
  the AND3x1 ``_52139_`` (design review MR-11).
* Cluster 39 in the control column has 15 spares left and no NAND2x1, so a
  later change there takes its NAND2 gates from another cluster.
* The CTRL flop's leaf arrives at 259.1 to 263.4 ps at SS against 259.0 to
  259.7 ps before, and the slew at its sinks rose from 35 ps to 39 to
  43 ps. The skew of ``core_clk`` (38.6 ps) is 3.0 ps within the clock
  check's limit.
* The change's path report reads +34.20 ps of setup at ``u_output.held[2]``
  on the sign-off parasitics, 1.7 ps under the sign-off's worst slack of
  +35.9 ps (run record Sharing switch: the change on release 2.2's layout).
  The work on release 3.0 explained it: under the router's timer the port
  budgets count from another reference register than in the sign-off run,
  which times the same path at +38.10 ps (design review CR-9).

Release 2.2
===========

Release 2.2 is release 2.1 with spare cells in the base layers of its
routed layout, so that a fault found after the grade is built can be fixed
in the metal layers alone. Its function, RTL, netlist of the function,
constraints, ports, pins, outline, bumps, clock tree, scan chains and every
cell of release 2.1 and its place are release 2.1's, and no wire of M3 to
M7 changed. The spares were inserted by a scripted stage on a copy of
release 2.1's routed database (``make spares-layout``, in
``build/g1200_spares``), with the settings of
``flow/settings_1200_spares/``. The testbench is release 1.1's, run at
833 ps.

Release 2.2 is commit 0705628. A ``make signoff`` from a clean checkout of
that commit (70 minutes, with the chains 1.0 then 1.1, 2.0, and 2.1 then
2.2 side by side at 4 threads each) rebuilt releases 1.0, 1.1, 2.0 and 2.1
bit for bit (``final.def`` SHA-256 5ad15166442fec27, 817c65d951a24a0a,
71d701070b9f5b4b and 6ecceee4aafc7180) with SIGNOFF PASS for each, then
built release 2.2 to GDS and gave SIGNOFF PASS for
``signoff/cavally_egr_1200_spares.toml`` (30 checks passed, four not
applicable), and every own check passed on all five layouts. Release 2.2's
layout is bit for bit the one of commit 8eab662 (``final.def`` SHA-256
9b5cf4238a10f3f2). ``signoff run signoff/cavally_egr_1200_spares.toml
--release`` on the same build passed with nothing open. An earlier clean
run of the same commit filled the machine's disk during the own checks of
releases 2.0 to 2.2, after all five sign-off runs had passed, and was run
again from a new checkout.

What changed from release 2.1:

* 60 clusters of spare cells, one in each 20 um tile with standard cells
  and two in each tile of the control column: 240 SDFHx1, 360 NAND2x1,
  240 NOR2x1, 300 INVx1, 120 AOI22x1, 60 OAI22x1, 60 AOI21x1, 60 XOR2x1,
  60 XNOR2x1 and 240 BUFx2, 1,740 cells of 225 um2.
* 603 TIELOx1 tie cells and as many tie nets, routed on M1 and M2. Every
  input of a spare is on the tie net of its row, every output is open, and
  the spare flops' clock pins are tied, so they stand outside the scan
  chains and load no clock.
* Fill taken out under the spares and put back around them.

Contents
--------

The same items as release 2.1, written by ``make spares-checks`` into
``build/g1200_spares``: GDS, abstract LEF, netlist, SPEF, functional and
scan-shift Liberty views at SS, TT and FF, the timing report of both modes
at SS, TT and FF (``runs/timing_excerpt_1200_spares.txt``), the drop report
at 1.25 times its peak (``runs/ir_peak_excerpt_1200_spares.txt``), and the
spare list (``doc/spares_1200.tsv``). ``make check-views`` read the views
back in all 12 steps, and ``make check-pins`` found the outline, pins and
block view equal to release 1.1's.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Target
     - Release 2.2
   * - Power at the sustained workload, SS
     - at most 32.4 mW
     - 31.55 mW, 3 uW above release 2.1
   * - Setup slack, functional, SS, sign-off
     - at least +15 ps
     - +35.9 ps
   * - Setup slack, functional, SS, hand-off parasitics
     - no negative slack
     - +25.4 ps
   * - Hold slack, both modes, FF
     - at least +5 ps
     - +12.5 ps
   * - Hold slack, both modes, SS
     - at least +5 ps
     - +27.8 ps
   * - Clock skew and worst clock slew, SS
     - 41.6 ps, 80 ps
     - 38.7 ps, 74.4 ps
   * - Static drop at 1.25 times peak, VDD / VSS
     - at most 3%
     - 1.91% / 1.92% (hand-off report)
   * - Sustained rate and latency
     - 8 cycles a row, at most 16 cycles
     - 7.999 and 12 cycles
   * - SLVT share
     - at most 35%
     - 3.6%
   * - Utilization at the floorplan, final
     - 54% within 1, at most 75%
     - 54.5%, 59.6%
   * - Cells, synthesized and final
     - at most 64,000
     - 32,196 and 41,116
   * - Spare reach, nearest cluster and second nearest in the control
       column
     - within 20 um
     - 16.6 um and 17.3 um

Known limits
------------

The limits of release 2.1 hold. In addition:

* A spare x1 gate with a 28 um route takes about 60 ps at SS, so a change
  near the tightest paths (the filter's counts, the accumulator's sums) can
  use a spare only where the path keeps that much slack (design review
  SR-2).
* The spare flops stand where no released M2 wire crosses them, up to
  31 um from their cluster's centroid. Around every cell of the control
  column the eighth nearest spare flop lies within 24.7 um, not 20 um
  (design review SR-8).
* A cluster has 7 to 14 tie cells, not 2, because a tie net on M1 and M2
  cannot leave its row (design review SR-6).

Release 2.1
===========

Release 2.1 is release 2.0 with its power recovered: the 1.2 GHz grade of
release 1.1's function, drawing 31.55 mW at the sustained workload against
33.43 mW, within the 32.4 mW that the buffer chip's power plan gives it.
It keeps release 1.1's ports, register map, reset behaviour and scan
structure (8 chains), and release 2.0's constraints, outline, bump view and
pins, so it drops into the same slot. It was built from release 1.1's
sources with ``low_power/rtl.patch`` (``make low-power-source``),
synthesized at 833 ps and laid out anew in ``build/g1200_low_power`` with
the grade's settings and those of ``flow/settings_1200_low_power/``. The
testbench is release 1.1's, run at 833 ps.

Release 2.1 is commit 7b8c584. A ``make signoff`` from a clean checkout of
that commit (120 minutes at 4 threads) rebuilt releases 1.0, 1.1 and 2.0
bit for bit (``final.def`` SHA-256 5ad15166442fec27, 817c65d951a24a0a and
71d701070b9f5b4b) with SIGNOFF PASS for each, then built release 2.1 to GDS
and gave SIGNOFF PASS for ``signoff/cavally_egr_1200_low_power.toml`` (29
checks passed, five not applicable), and every own check passed on all four
layouts. Release 2.1's layout is bit for bit the one of commit 32ebdbe
(``final.def`` SHA-256 6ecceee4aafc7180). ``signoff run
signoff/cavally_egr_1200_low_power.toml --release`` on the same build passed
with nothing open.

What changed from release 2.0:

* 153 more clock gates, on the order queue's links, pointers and free map,
  the filter's counts, the row buffer's slot flags and beat counts and the
  intake's table valid bits. The bag tracker's order moves onto its age
  gate. Each gate's enable contains the exact load of its registers, which
  keep that load in their D logic, and each gate takes ``scan_en`` on its
  test enable.
* A clock tree with BUFx6f leaves under a BUFx12 trunk.
* The row buffer, descriptor and accumulator SRAMs clocked one tree level
  above their leaf from a BUFx16f each, which leaves 844 hold buffers before
  SRAM write data where release 2.0 had 2,350.

Contents
--------

The same items as release 2.0, written by ``make low-power-checks`` into
``build/g1200_low_power``: GDS, abstract LEF, netlist, SPEF, functional and
scan-shift Liberty views at SS, TT and FF, the timing report of both modes
at SS, TT and FF (``runs/timing_excerpt_1200_low_power.txt``), and the drop
report at 1.25 times its peak (``runs/ir_peak_excerpt_1200_low_power.txt``).
The constraints are release 2.0's. ``make low-power-check-views`` read the
views back in all 12 steps, and ``make check-pins`` found the outline, pins
and block view equal to release 1.1's.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Target
     - Release 2.1
   * - Power at the sustained workload, SS
     - at most 32.4 mW
     - 31.55 mW, 20.57 mW of it in the macros
   * - Setup slack, functional, SS, sign-off
     - at least +15 ps
     - +35.9 ps
   * - Setup slack, functional, SS, hand-off parasitics
     - no negative slack
     - +25.4 ps
   * - Hold slack, both modes, FF
     - at least +5 ps
     - +12.5 ps
   * - Hold slack, both modes, SS
     - at least +5 ps
     - +27.8 ps
   * - Clock skew and worst clock slew, SS
     - 41.6 ps, 80 ps
     - 38.7 ps, 74.4 ps
   * - Static drop at 1.25 times peak, VDD / VSS
     - at most 3%
     - 1.91% / 1.92% (hand-off report)
   * - Sustained rate and latency
     - 8 cycles a row, at most 16 cycles
     - 7.999 and 12 cycles
   * - SLVT share
     - at most 35%
     - 3.8%
   * - Utilization at the floorplan, final
     - 54% within 1, at most 75%
     - 54.5%, 58.2%
   * - Cells, synthesized and final
     - at most 64,000
     - 32,196 and 38,773

Known limits
------------

The limits of release 2.0 hold. In addition:

* The clock skew at SS (38.7 ps) stands 2.9 ps within the clock check's
  limit, and the worst tree pin (74.4 ps, the input of an accumulator SRAM
  clock repeater) 5.6 ps within 80 ps.
* The filter's key copies (148 flops, about 0.19 mW) still load every
  cycle (design review LP-6).
* Drive-strength recovery after routing gave nothing: the router's power
  recovery took back its step in each of three trials (run record Power
  recovery: drive strength after routing).
* The hold branches of two gated registers run only with ``scan_en`` high,
  so the branch coverage is 98.7% against 99.4% for release 2.0.

Release 2.0
===========

Release 2.0 is the 1.2 GHz speed grade of release 1.1: the same function,
ERR_REUSE included, with the core clock at 833 ps, so that eight lanes
reduce 19.2 GB/s instead of 17.6 GB/s. It keeps release 1.1's ports,
register map, reset behaviour, scan structure, clock gating, outline, bump
view and pins, and drops into the same slot. It was synthesized again at
833 ps from the sources that ``make eco-source`` patches, and laid out anew
in ``build/g1200`` with the project's stages and the grade's settings
(``flow/settings_1200/``). The RTL and the testbench are release 1.1's.

Release 2.0 is commit 0645f1a. A ``make signoff`` from a clean checkout
of that commit (76 minutes at 4 threads) rebuilt release 1.0 and release
1.1 bit for bit (``final.def`` SHA-256 5ad15166442fec27 and
817c65d951a24a0a) with SIGNOFF PASS for both, then built the grade to GDS
and gave SIGNOFF PASS for ``signoff/cavally_egr_1200.toml`` (29 checks
passed, five not applicable), and every own check passed on all three
layouts. The grade's layout is bit for bit the one of commit 30340af
(``final.def`` SHA-256 71d701070b9f5b4b). ``signoff run
signoff/cavally_egr_1200.toml --release`` on the same build passed with
nothing open.

Contents
--------

The same items as release 1.x, written by ``make grade-checks`` from the
grade's layout into ``build/g1200``: GDS, abstract LEF, netlist, SPEF,
functional and scan-shift Liberty views at SS, TT and FF, the timing
report of both modes at SS, TT and FF (``runs/timing_excerpt_1200.txt``),
and the drop report at 1.25 times the grade's peak
(``runs/ir_peak_excerpt_1200.txt``). The constraints are
``constraints/cavally_egr_1200_func.sdc`` and
``constraints/cavally_egr_1200_shift.sdc``, which limit the transition on
every clock path to 80 ps. ``make grade-check-views`` read the views back
in all 12 steps, and ``make check-pins`` found the outline, pins and block
view equal to release 1.1's.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Target
     - Release 2.0
   * - Setup slack, functional, SS, sign-off
     - at least +15 ps
     - +35.3 ps
   * - Setup slack, functional, SS, hand-off parasitics
     - no negative slack
     - +22.4 ps
   * - Hold slack, both modes, FF
     - at least +5 ps
     - +13.2 ps
   * - Hold slack, both modes, SS
     - at least +5 ps
     - +29.7 ps
   * - Clock skew and worst clock slew, SS
     - 41.6 ps, 80 ps
     - 31.9 ps, 68.6 ps
   * - Static drop at 1.25 times peak, VDD / VSS
     - at most 3%
     - 2.31% / 2.23% (hand-off report)
   * - Power at the sustained workload, SS
     -
     - 33.4 mW, 20.6 mW of it in the macros
   * - Sustained rate and latency
     - 8 cycles a row, at most 16 cycles
     - 7.999 and 12 cycles
   * - SLVT share
     - at most 35%
     - 4.6%
   * - Utilization at the floorplan, final
     - 54% within 1, at most 75%
     - 54.2%, 58.5%
   * - Cells, synthesized and final
     - at most 64,000
     - 31,859 and 39,387

Known limits
------------

The limits of release 1.1 hold. In addition:

* The hand-off parasitics read 11.6% more wire capacitance than the
  sign-off command's and the worst core endpoint 12.9 ps lower. Both
  readings meet the targets (run record Speed grade sign-off).
* The drop at 1.25 times peak rose to 2.31%, with its worst point at a row
  buffer SRAM clock buffer at the open end of a rail that is fed from one
  side. Most of the rise comes from a core clock leaf buffer that moved
  onto that rail piece and from the SRAM clock buffer drawing more (run
  record Speed grade 1.2 GHz: rise of the drop).

Release 1.1
===========

Release 1.1 is release 1.0 with ERR_STATUS bit 5, ERR_REUSE, which is set
in every cycle in which the lookup at the intake's decision stage waits
because its bag is closed (the interface specification, Registers). Release
1.0 does not have the bit. Nothing else changes: no port, register offset,
reset behaviour or timing budget moves, and the waiting lookup is served as
before.

Release 1.1 is commit b18e530. A ``make signoff`` from a clean checkout
of that commit rebuilt the release 1.0 layout bit for bit (``final.def``
SHA-256 5ad15166442fec27) and gave SIGNOFF PASS for it, then made the
change and gave SIGNOFF PASS for ``signoff/cavally_egr_eco.toml`` (30
checks passed, four not applicable), and every own check passed on both
layouts. The release 1.1 layout is bit for bit the one of commit 81c7bda
(``final.def`` SHA-256 817c65d951a24a0a).
``signoff run signoff/cavally_egr_eco.toml --release`` on the same build
passed with nothing open.

The change was made on the routed release 1.0 database by ``make eco``, a
scripted stage that adds 13 cells from a change list and 4 hold buffers,
moves, removes and resizes no released cell, and routes 52 nets again. The
sign-off configuration ``signoff/cavally_egr_eco.toml`` freezes the ports,
pins, pin order, outline, placement and clock tree of release 1.0, with the
three new registers as the tree's only new sinks, and proves the final
netlist equal to the resynthesized patched RTL and to the patched RTL
itself.

Contents
--------

The same items as release 1.0, written by ``make eco-checks`` from the
changed layout into ``build/eco``: GDS, abstract LEF, netlist, SPEF,
functional and scan-shift Liberty views at SS, TT and FF, and the drop
report at 1.25 times peak. The constraints are those of release 1.0. The
patched RTL, model and bench are the patches in ``eco/``, which
``make eco-source`` applies to a copy of the release 1.0 sources.
``make check-views`` passed on the release 1.1 views in all 12 steps.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Target
     - Release 1.1
   * - Setup slack, functional, SS
     - at least +15 ps
     - +40.8 ps
   * - Hold slack, both modes, FF
     - at least +5 ps
     - +10.16 ps
   * - Hold slack, both modes, SS
     - at least +5 ps
     - +37.2 ps
   * - Static drop at 1.25 times peak, VDD / VSS
     - at most 3%
     - 1.83% / 1.80% (hand-off report)
   * - Power at the sustained workload, SS
     -
     - 30.7 mW, 18.9 mW of it in the macros
   * - Sustained rate and latency
     - 8 cycles a row, at most 16 cycles
     - 8.000 and 12 cycles
   * - Cells, resynthesized and final
     - at most 64,000
     - 31,767 and 39,053
   * - Cells added, moved, removed, resized
     - at most 245, 0, 140 (fill), 0
     - 17, 0, 0, 0
   * - Nets routed again
     - at most 150
     - 52

Known limits
------------

The limits of release 1.0 hold, except that the drop report's dependence
on the solver is explained (the plan, Drop at 1.25 times peak). In addition:

* The bench checks ERR_REUSE exactly in its ``reuse`` run only. Elsewhere
  it leaves bit 5 out of the comparison after a lookup that may have waited
  (the verification plan, Release 1.1).
* The reference model has no cycles, so it sets the bit only for lookups
  that its caller marks as early.
* The delay of three cycles from a wait to the bit, and a clear within
  three cycles of the end of a wait, are not checked by the bench.

Release 1.0
===========

Release 1.0 is the block as built from a clean checkout of commit
b0ca403 by ``make signoff``, which also writes the views (``make views``).
Its layout is bit for bit the one that the flow has built since commit
594ffb4 (``final.def`` SHA-256 5ad15166442fec27). That run gave
SIGNOFF PASS, every own check of ``make signoff`` passed, and
``signoff run signoff/cavally_egr.toml --release`` passed with nothing
open. The RTL is that of the freeze at commit aab81fd.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where it comes from
   * - GDS, abstract LEF, netlist, SPEF
     - ``make views``, from the routed and filled layout
   * - Liberty views
     - ``make views``, functional and scan-shift views at SS, TT and FF,
       each written in a session of its own on the handed-over SPEF
   * - Constraints
     - ``constraints/cavally_egr_func.sdc`` and
       ``constraints/cavally_egr_shift.sdc``, as committed
   * - Static drop at 1.25 times peak
     - ``make ir-report``, with the drop maps of ``make ir-pictures``
   * - Timing for both modes
     - ``make timing-report``, at SS, TT and FF
   * - Integration notes and pin map
     - the integration notes, with the pin map of ``make pin-map``

``make check-views`` reads the views back as the chip top will and
passed on the release layout in all 12 of its mode and corner steps.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Target
     - Release 1.0
   * - Setup slack, functional, SS
     - at least +15 ps
     - +40.8 ps
   * - Hold slack, both modes, FF
     - at least +5 ps
     - +9.30 ps
   * - Hold slack, both modes, SS
     - at least +5 ps
     - +33.9 ps
   * - Static drop at 1.25 times peak, VDD / VSS
     - at most 3%
     - 1.83% / 1.80% (hand-off report)
   * - Power at the sustained workload, SS
     -
     - 30.7 mW, 18.9 mW of it in the macros
   * - Sustained rate
     - 8 cycles a row
     - 8.000
   * - Latency, last row beat to first pooled beat
     - at most 16 cycles
     - 12 cycles
   * - Die
     - at most 19,640 um2
     - 198.18 x 99.09 um (19,637.7 um2)
   * - Cells, synthesized and final
     - at most 64,000
     - 31,271 and 39,036
   * - SLVT share
     - at most 35%
     - 3.1%

Known limits
------------

* The SRAM timing views are typical only and the macros carry no power
  of their own, so every timing, power and drop figure that rests on a
  macro is an estimate.
* The drop of the hand-off report depends on the solver. The layout
  tool's solver reads 1.83% at 1.25 times peak, the sign-off command's
  own 1.31% at peak, and plain OpenROAD's read 3.09% at 1.25 times peak on
  an earlier layout.
* The Liberty views are written at nominal delay, so the chip top must
  apply its own on-chip variation to the block's arcs. Their reset and
  scan pins are not timed correctly in functional operation.
* One mutant of the lookup-order queue survives the testbench. It equals
  the RTL at the ports for 8 cycles after reset in a bounded formal
  comparison, and the unbounded proof ends undecided.
* The project's clock check reports clock slew but holds it to no limit.
* Only ``LANES`` = 8 is built and verified.

Not run
-------

* DRC runs on 40 of the die's 200 windows, and the kit has no LVS deck,
  so the layout is traced to the cells' pins without device extraction.
* Gate-level simulations have no cell delays, so glitch power is not in
  the power or drop figures.
* The crossing check does not search scan shift.
* No chip-level flat timing was run with the block.
