Runs
====

Each row is a run that decided something. Setup is the worst slack at SS in the functional mode,
hold the worst at FF, both from the sign-off command on extracted parasitics unless the row says
otherwise. Area is the Liberty area of the standard cells (macros add 4,538 um2). A figure that the
run did not record is left empty.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis
     - c21e0b8
     - synthesis
     - -137.2 ps (ideal clocks, no layout buffers)
     - -31,338 ps
     -
     -
     -
     - 4,852
     - 01_trial_synthesis
   * - first placement
     - ff53ad2 and before
     - global placement, early sign-off
     -
     -
     -
     -
     -
     -
     - 02_first_placement
   * - first route
     - before c76ba0c
     - detailed route
     -
     -
     -
     -
     - 951 router violations
     -
     - 03_first_route
   * - first sign-off timing
     - before a440092
     - detailed route
     -
     -
     - 685 misses
     -
     - 0
     -
     - 04_hold_and_ports
   * - grid steps
     - ea448b8 to 7c9c17e
     - GDS, sign-off power and drop
     - +20.6 ps
     - 0
     - +0.38 ps
     -
     - 0
     -
     - 05_grid_and_drop
   * - sustained rate
     - aab81fd, a402a3e
     - RTL testbench
     -
     -
     -
     -
     -
     -
     - 06_sustained_rate
   * - frozen RTL
     - 4427d4a
     - full sign-off
     - +20.6 ps
     - 0
     - +0.38 ps
     - 0.099 (global placement)
     - 0
     - 6,037
     - 07_frozen_signoff
   * - margins and post-route repair
     - 594ffb4 (build/r2)
     - full sign-off
     - +40.8 ps
     - 0
     - +9.30 ps
     -
     - 0
     - 6,115
     - 08_closure_margins_eco
   * - release 1.0, clean checkout
     - b0ca403
     - full sign-off, views, drop report, release bars
     - +40.8 ps
     - 0
     - +9.30 ps
     -
     - 0
     - 6,115
     - 08_closure_margins_eco (same layout)
   * - drop report in two solvers
     - b0ca403 layout
     - drop report only
     -
     -
     -
     -
     -
     -
     - 09_drop_solvers
   * - release 1.1, ERR_REUSE on the 1.0 layout
     - 81c7bda
     - scripted change, full sign-off, own checks
     - +40.8 ps
     - 0
     - +10.16 ps
     -
     - 0
     - 6,118
     - 10_release_1_1_eco
   * - release 1.1, clean checkout
     - b18e530
     - full sign-off of both releases, own checks, release bars
     - +40.8 ps
     - 0
     - +10.16 ps
     -
     - 0
     - 6,118
     - 10_release_1_1_eco (same layout)
   * - release 1.1 at 833 ps, grade trial synthesis and first placement
     - 30340af and before
     - endpoint histograms, synthesis, placement
     - -41.8 ps (release 1.1 layout at 833 ps, 344 failing endpoints)
     -
     -
     -
     -
     - 5,421 (scan netlist)
     - 11_grade_trial
   * - grade clock tree, seven trial runs
     - before 30340af
     - clock check, detailed route
     -
     -
     -
     -
     - 3 to 26 router violations in runs 5 to 7
     -
     - 12_grade_clock_tree
   * - release 2.0, the 1.2 GHz grade
     - 30340af
     - full sign-off, own checks, hand-off views
     - +35.3 ps (+22.4 ps on the hand-off parasitics)
     - 0
     - +13.2 ps
     -
     - 0
     - 6,140
     - 13_grade_signoff
   * - release 2.0, clean checkout
     - 0645f1a
     - full sign-off of the three releases, own checks, release bars of the grade
     - +35.3 ps
     - 0
     - +13.2 ps
     -
     - 0
     - 6,140
     - 13_grade_signoff (same layout)
   * - grade's power by kind, unit, clock and register group
     - 8010796
     - sign-off power tables of releases 1.0 and 2.0, no layout run
     -
     -
     -
     -
     -
     -
     - 14_grade_power_breakdown
   * - rise of the grade's drop
     - de9b5f5
     - drop reports of releases 1.1 and 2.0 compared, no layout run
     -
     -
     -
     -
     -
     -
     - 15_grade_drop_rise
   * - enable slacks of the registers to gate
     - 78568a2
     - endpoint slacks of release 2.0 on both parasitics
     -
     -
     -
     -
     -
     -
     - 16_low_power_enable_slacks
   * - release 2.1, clock gates (counts on any lookup)
     - 33426d3
     - full sign-off but record, 32.76 mW (goal missed)
     - +31.8 ps
     - 0
     - +12.2 ps
     -
     - 0
     - 6,221
     - 17_low_power_gating
   * - release 2.1, BUFx6f leaves
     - 31f4773
     - full sign-off but record, 32.39 mW
     - +33.5 ps
     - 0
     - +13.3 ps
     -
     - 0
     - 6,180
     - 18_low_power_tree
   * - release 2.1, row buffer and descriptor SRAMs one tree level up (t2a)
     - fa87bf6
     - full sign-off but record, 32.15 mW
     - +26.4 ps
     - 0
     - +11.6 ps
     -
     - 0
     - 6,115
     - 19_low_power_sram_clock
   * - release 2.1, accumulator SRAMs too (t2b)
     - fa87bf6
     - full sign-off but record, 31.80 mW
     - +32.7 ps
     - 0
     - +11.4 ps
     -
     - 0
     - 6,034
     - 19_low_power_sram_clock
   * - release 2.1, drive strength after routing (t4, t4p50, t4p20, t4m15, t4m10)
     - fa87bf6
     - post-route repair only, every recovery taken back
     -
     -
     -
     -
     -
     -
     - 20_low_power_drive_strength
   * - release 2.1, counts gated on offer or match
     - 32ebdbe
     - full sign-off, record, own checks, hand-off views, 31.55 mW
     - +35.9 ps (+25.4 ps on the hand-off parasitics)
     - 0
     - +12.5 ps
     -
     - 0
     - 6,086
     - 21_low_power_signoff
   * - release 2.1, clean checkout
     - 7b8c584
     - full sign-off of the four releases, own checks, release bars of release 2.1
     - +35.9 ps
     - 0
     - +12.5 ps
     -
     - 0
     - 6,086
     - 21_low_power_signoff (same layout)
   * - release 2.2, one-cluster trial
     - uncommitted draft of 8eab662's stage
     - logic, timing and gate simulation groups on one cluster
     - +35.9 ps
     - 0
     - +12.5 ps
     -
     -
     - 6,090
     - 22_spares_trial
   * - release 2.2, tie routing, attempts 1 to 6
     - uncommitted drafts of 8eab662's stage
     - spare stage, tie nets routed with released wires held
     -
     -
     -
     - 83 edges (attempt 1)
     - 2,738 to 8 router violations
     -
     - 23_spares_insertion
   * - release 2.2, attempt 7
     - 8eab662
     - full sign-off, own checks, hand-off views, 31.55 mW
     - +35.9 ps (+25.4 ps on the hand-off parasitics)
     - 0
     - +12.5 ps
     -
     - 0
     - 6,337
     - 24_spares_signoff
   * - release 2.2, clean checkout, first run
     - 0705628
     - five sign-off runs passed with bit-identical layouts; the machine's disk filled during the own
       checks of 2.0 to 2.2 (drop and timing reports), run again
     - +35.9 ps
     - 0
     - +12.5 ps
     -
     - 0
     - 6,337
     - 24_spares_signoff (same layout)
   * - release 2.2, clean checkout
     - 0705628
     - full sign-off of the five releases (70 min), own checks, release bars of release 2.2
     - +35.9 ps
     - 0
     - +12.5 ps
     -
     - 0
     - 6,337
     - 24_spares_signoff (same layout)
   * - release 2.3, SHARE_OFF on the 2.2 layout, first trial
     - 49ef426
     - metal-only change, logic group (equiv, rtl, frozen 9 of 9, nets_rerouted 41)
     -
     -
     -
     -
     -
     -
     - 25_share_off_trial
   * - release 2.3, SHARE_OFF on the 2.2 layout
     - 49ef426, checks f919430
     - timing and layout groups, spare, scan and clock checks, 31.555 mW
     - +35.9 ps
     - 0
     - +12.5 ps
     -
     - 0 router violations (deck not run)
     - 6,337
     - 26_share_off_change
   * - release 2.3, first run of the own checks
     - f919430
     - stopped: it laid release 2.1's stages 1 to 6 out again from the patched netlist
     -
     -
     -
     -
     -
     -
     - 26_share_off_change
   * - release 2.3, full sign-off
     - 11842ad
     - every check but record (29 passed), then the --record run; own checks, views, 31.555 mW
     - +35.9 ps (+25.4 ps on the hand-off parasitics)
     - 0
     - +12.5 ps
     -
     - 0
     - 6,337
     - 27_share_off_signoff
   * - release 2.3, clean checkout
     - 9f06559
     - full sign-off of the six releases (77 min), own checks, release bars of release 2.3
     - +35.9 ps
     - 0
     - +12.5 ps
     -
     - 0
     - 6,337
     - 27_share_off_signoff (same layout)
   * - release 3.0, first floorplan
     - before 2227b26
     - floorplan, stopped with PPL-0093: each region's pins as one ordered group do not fit one layer
     -
     -
     -
     -
     -
     -
     - 28_compact_floorplan
   * - release 3.0, floorplan and placement
     - 2227b26
     - placement, with congestion per layer and density maps
     - +54.0 ps placed (ideal clocks), +29.8 ps after the tree
     - 0
     - +10.0 ps after the tree
     - 0.099 (global placement)
     -
     -
     - 28_compact_floorplan
   * - release 3.0, route and repair
     - 2227b26
     - spares, detailed route, post-route repair, GDS
     - +30.4 ps (flow)
     - 0
     - +9.8 ps (flow)
     - 15 gcell edges over capacity at global route, each with free tracks
     - 0 router violations
     - 6,361
     - 29_compact_route
   * - release 3.0, first full sign-off
     - 2227b26
     - every check but record
     - +23.4 ps
     - 0
     - +13.5 ps
     -
     - 0
     - 6,361
     - 30_compact_signoff
   * - release 3.0, sign-off with --record
     - d14e9b6
     - SIGNOFF PASS (29 passed), rows cavally_egr-1200-compact; own checks, views, 31.592 mW
     - +23.4 ps (+13.3 ps on the hand-off parasitics)
     - 0
     - +13.5 ps
     -
     - 0
     - 6,361
     - 30_compact_signoff
   * - release 3.0, clean checkout
     - ffb58e7
     - full sign-off of the seven releases (101 min), own checks, release bars of release 3.0
     - +23.4 ps
     - 0
     - +13.5 ps
     -
     - 0
     - 6,361
     - 30_compact_signoff (same layout)
   * - bench measurements of the specification's figures (rate at longer round trips, stalled output, interleaved beats)
     - f9c4c02, fabcfd4 (seeds 1 to 32)
     - RTL simulation, releases 1.0 and 3.0
     -
     -
     -
     -
     -
     -
     - 31_spec_measure
   * - CI with coverage and mutants on release 3.0's sources, and a folder of its own for each release's equivalence
     - 7a5c1eb, a1b1873
     - CI, clean clone
     -
     -
     -
     -
     -
     -
     - 32_ci_shipped_design

``signoff.csv`` is the sign-off command's record of the main figures, written by
``signoff run signoff/cavally_egr.toml --record`` on the layout of build/r2 for release 1.0, and
by ``signoff run signoff/cavally_egr_eco.toml --record`` on the layout of commit 81c7bda for
release 1.1 (rows ``cavally_egr-eco``), and by ``signoff run signoff/cavally_egr_1200.toml --record``
on the grade's layout of commit 30340af for release 2.0 (rows ``cavally_egr-1200``), and by
``signoff run signoff/cavally_egr_1200_low_power.toml --record`` on the layout of commit 32ebdbe for
release 2.1 (rows ``cavally_egr-1200-low-power``), by ``signoff run signoff/cavally_egr_1200_spares.toml --record``
for release 2.2 (rows ``cavally_egr-1200-spares``), by ``signoff run
signoff/cavally_egr_1200_share_off.toml --record`` on the layout of commit 11842ad for release 2.3 (rows
``cavally_egr-1200-share-off``), and by ``signoff run signoff/cavally_egr_1200_compact.toml --record`` on the
layout of commit 2227b26 for release 3.0 (rows ``cavally_egr-1200-compact``).
``timing_excerpt_1200.txt`` and ``ir_peak_excerpt_1200.txt`` are the grade's hand-off timing and
drop reports, ``timing_excerpt_1200_low_power.txt`` and ``ir_peak_excerpt_1200_low_power.txt``
those of release 2.1, ``timing_excerpt_1200_spares.txt`` and ``ir_peak_excerpt_1200_spares.txt``
those of release 2.2, copied by ``make spares-timing-excerpt`` and ``make spares-ir-excerpt``,
``timing_excerpt_1200_share_off.txt`` and ``ir_peak_excerpt_1200_share_off.txt`` those of release 2.3, and
``timing_excerpt_1200_compact.txt`` and ``ir_peak_excerpt_1200_compact.txt`` those of release 3.0. ``eco_paths_excerpt.txt`` holds the paths that the change
of release 1.1 touches or sits beside, before and after, from ``make eco-paths``. ``share_off_paths_excerpt.txt`` holds the
paths that release 2.3's change touches, before and after, from ``make share-off-paths``. ``signoff_excerpt.txt``
holds the verdict lines of the release runs, a ``make signoff`` from a clean checkout of b0ca403
(release 1.0), of b18e530 (release 1.1), of 0645f1a (release 2.0), of 7b8c584 (release 2.1), of
0705628 (release 2.2), of 9f06559 (release 2.3) and of ffb58e7 (release 3.0),
each of which gave SIGNOFF PASS, and of ``signoff run --release`` on each build.
``spec_measure.tsv`` is the table of every run of ``make spec-measure``, written by ``make
spec-measure-record`` at commit fabcfd4 (rate runs on seeds 1 to 32) on release 1.0's and release 3.0's sources
(``31_spec_measure.rst``).
