# Cavally-EGR

Cavally-EGR is the embedding gather-and-reduce engine of one DDR5 subchannel in a CXL memory
buffer. It takes one lookup a cycle (table, row index, bag, last flag), reads each table's
descriptor, shares fetches that are already in flight through a 32-entry duplicate filter, and
issues tagged 48-bit read requests. Rows return out of order on a 256-bit port, are drained per
bag in lookup order into eight BF16-to-FP32 reduction lanes and a banked FP32 accumulator, and
finished bags leave as BF16 in the order they opened. The block is flat on ASAP7 at 1.1 GHz, with
eight SRAM macros, and is fed from its own bump array. Release 2.0 is its 1.2 GHz speed grade in
the same slot, release 2.1 that grade with its power brought back within the power plan, and
release 2.2 release 2.1 with spare cells in its base layers for later metal-only fixes. Release 2.3
is the first such fix: release 2.2 with register CTRL, made in the metal layers from those spares,
whose bit SHARE_OFF turns fetch sharing off. Release 3.0 is release 2.3's function laid out anew in
the 186 x 93 um slot of the buffer's next die.

![Routed layout](doc/images/layout.png)

The routed layout (198.18 x 99.09 um, drawn by `make doc-picture` from the routed DEF, supply
straps hidden): the accumulator banks in the north-east, the row buffer's two mirrored pairs in the
south, the descriptor and lookup-order queue macros in the west third.

## Status

Seven releases stand side by side, and `make signoff` builds and signs off all seven.

Release 1.0, signed off at commit b0ca403. A `make signoff` from a clean checkout of that commit
rebuilt the design to GDS and gave SIGNOFF PASS (29 checks passed, five not applicable), every own
check passed, and it wrote the hand-off views, read them back and wrote the drop report at 1.25
times peak. `signoff run signoff/cavally_egr.toml --release` on the same build gave SIGNOFF PASS
with nothing open. The RTL is frozen from commit aab81fd. Later commits leave its layout bit for bit
the same (`final.def` SHA-256 5ad15166442fec27).

Release 1.1 adds ERR_STATUS bit 5, ERR_REUSE, which flags a lookup that waits for its closed bag
(the interface specification, Registers). The RTL, model and bench changes are patches in `eco/`
that make applies to a copy of the frozen sources, and `make eco` adds the change to the routed
release 1.0 database as a scripted stage: 17 cells added, none moved, removed or resized, 52 nets
routed again. Its own configuration, `signoff/cavally_egr_eco.toml`, freezes the ports, pins, pin
order, outline, placement and clock tree of release 1.0 and proves the changed netlist equal to
the patched RTL. Release 1.1 is commit b18e530. A `make signoff` from a clean checkout of that
commit (65 min at 4 threads) rebuilt release 1.0 bit for bit, gave SIGNOFF PASS for both
configurations (29 and 30 checks passed), and every own check passed on both layouts (release 1.1's
`final.def` SHA-256 817c65d951a24a0a). `signoff run signoff/cavally_egr_eco.toml --release` on the
same build gave SIGNOFF PASS with nothing open.

Release 2.0 is the 1.2 GHz speed grade of release 1.1 (833 ps), with its function, ports, register
map, scan structure, outline, bump view and pins, so that it drops into the same slot. It is
synthesized again at 833 ps from the sources that `make eco-source` patches and laid out anew in
`build/g1200` by `make grade-<target>`, which runs the project's stages with the grade's
constraints (`constraints/cavally_egr_1200_*.sdc`, with an 80 ps limit on every clock path) and
settings (`flow/settings_1200/`). Its configuration is `signoff/cavally_egr_1200.toml`.

Release 2.0 is commit 0645f1a. A `make signoff` from a clean checkout of that commit (76 min at
4 threads) rebuilt releases 1.0 and 1.1 bit for bit with SIGNOFF PASS for both, built the grade to
GDS (`final.def` SHA-256 71d701070b9f5b4b, the layout of commit 30340af) and gave SIGNOFF PASS for
`signoff/cavally_egr_1200.toml` (29 checks passed, five not applicable), and every own check passed
on all three layouts, the grade's clock check with the slew limit among them.
`signoff run signoff/cavally_egr_1200.toml --release` on the same build gave SIGNOFF PASS with
nothing open. `make check-pins` finds its outline, 778 pins and block view equal to release 1.1's.

![Release 2.0 layout](doc/images/layout_1200.png)

The routed release 2.0 layout, drawn by `make grade-doc-picture`: the macros stand where release
1.x has them.

Release 2.1 is release 2.0 with its power recovered: 31.55 mW at the sustained workload against
33.43 mW, within the goal of 32.4 mW (`signoff/cavally_egr_1200_low_power.toml`). The patch
`low_power/rtl.patch` over release 1.1's sources puts 153 more clock gates on the registers that
load rarely, each enable containing its registers' exact load, which stays in their D logic. The
layout, made by `make low-power-<target>` in `build/g1200_low_power` with the grade's constraints,
pins and settings and those of `flow/settings_1200_low_power/`, has BUFx6f clock tree leaves and
clocks the row buffer, descriptor and accumulator SRAMs one tree level earlier, which removes most
of the hold buffers before their write data. `make low-power-prove-rtl` proves the patched RTL
equal to release 1.1's. The way there, lever by lever, is in the plan (Power recovery of the
1.2 GHz grade) and in `runs/14_grade_power_breakdown.rst` to `runs/21_low_power_signoff.rst`.

Release 2.1 is commit 7b8c584. A `make signoff` from a clean checkout of that commit (120 min at
4 threads) rebuilt releases 1.0, 1.1 and 2.0 bit for bit with SIGNOFF PASS for each, built release
2.1 to GDS (`final.def` SHA-256 6ecceee4aafc7180, the layout of commit 32ebdbe) and gave SIGNOFF PASS
for `signoff/cavally_egr_1200_low_power.toml` (29 checks passed, five not applicable), and every own
check passed on all four layouts. `signoff run signoff/cavally_egr_1200_low_power.toml --release` on
the same build gave SIGNOFF PASS with nothing open.

![Release 2.1 layout](doc/images/layout_1200_low_power.png)

The routed release 2.1 layout, drawn by `make low-power-doc-picture`.

Release 2.2 is release 2.1 with spare cells in the base layers of its routed layout, for metal-only
fixes once the grade is built: 60 clusters of 29 cells (4 SDFHx1, 21 gates at x1, 4 BUFx2), one in
each 20 um tile with standard cells and two in each tile of the control column, and 603 tie cells,
2,343 cells in all (`signoff/cavally_egr_1200_spares.toml`). A scripted stage (`make spares-layout`,
in `build/g1200_spares`) packs them into free sites of release 2.1's layout and routes their tie
nets on M1 and M2 with every released net held, so no cell of release 2.1 moved and no wire of M3 to
M7 changed (`[frozen]`). The 240 spare flops stand outside the 8 scan chains with their clocks tied,
and the spare list for the block owner is `doc/spares_1200.tsv`. The plan (Spare cells in the base
layers of the grade) and `runs/22_spares_trial.rst` to `runs/24_spares_signoff.rst` give the way
there.

Release 2.2 is commit 0705628. A `make signoff` from a clean checkout of that commit (70 min, the
releases' chains side by side at 4 threads each) rebuilt releases 1.0, 1.1, 2.0 and 2.1 bit for bit
with SIGNOFF PASS for each, built release 2.2 to GDS (`final.def` SHA-256 9b5cf4238a10f3f2, the layout
of commit 8eab662) and gave SIGNOFF PASS for `signoff/cavally_egr_1200_spares.toml` (30 checks passed,
four not applicable), every own check passed on all five layouts, and the checkout was left as
checked out. `signoff run signoff/cavally_egr_1200_spares.toml --release` on the same build gave
SIGNOFF PASS with nothing open.

![Release 2.2 spare cells](doc/images/spares_1200.png)

Where the clusters stand on the release 2.1 layout, drawn by `make spares-picture` from the spare
check's list.

Release 2.3 is release 2.2 with register CTRL (offset 0x05C, core domain) made in its metal layers
from release 2.2's spares. Its bit 0, SHARE_OFF, turns off fetch sharing in the duplicate filter, so
that every lookup fetches its own row, and a core reset clears it (the interface specification,
Sharing switch). The RTL, model and bench changes are patches in `eco/` over release 2.1's sources.
`make share-off-layout` applies the change list `eco/share_off.tcl` to a copy of release 2.2's routed
database in `build/g1200_share_off`: 17 spares leave their tie nets, 35 released pins move, and 38
nets are routed with every other net held. No cell of release 2.2 was added, removed, moved or
resized, and M8 and M9 did not change (`[frozen]` in `signoff/cavally_egr_1200_share_off.toml`). The
CTRL flop joins scan chain 1, which grows to 1,191 flops, and `doc/spares_1200_share_off.tsv` marks
each spare that the change uses with its role. The plan (Metal-only change on the grade: a switch
that turns fetch sharing off), `runs/25_share_off_trial.rst` and `runs/26_share_off_change.rst`
give the way there.

Release 2.3 is commit 9f06559. A `make signoff` from a clean checkout of that commit (77 min, the
releases' chains side by side at 4 threads each) rebuilt releases 1.0 to 2.2 bit for bit (`final.def`
SHA-256 5ad15166442fec27, 817c65d951a24a0a, 71d701070b9f5b4b, 6ecceee4aafc7180, 9b5cf4238a10f3f2)
with SIGNOFF PASS for each, built release 2.3 to GDS (`final.def` SHA-256 ccc140a5364c25ab, the
layout of commit 49ef426) and gave SIGNOFF PASS for `signoff/cavally_egr_1200_share_off.toml`
(30 passed, four not applicable), and every own check passed on all six layouts. The checkout stood
outside the folder of the locked files, so the first five runs had no lock to compare; `signoff lock`
on the checkout passed. `signoff run signoff/cavally_egr_1200_share_off.toml --release` on the same
build gave SIGNOFF PASS with nothing open.

![Release 2.3 change](doc/images/share_off_1200.png)

The change on the release 2.2 layout, drawn by `make share-off-picture`: the spares that write and
reset CTRL (red), the CTRL flop (green) and its read (orange) in cluster 39 of the control column,
the clear of the filter's `shareable` flags and its two buffers (blue), and the wiring of the 38
routed nets (grey).

![Release 2.3 layout](doc/images/layout_1200_share_off.png)

The routed release 2.3 layout, drawn by `make share-off-doc-picture`.

Release 3.0 is release 2.3's function laid out anew in the slot of 186 x 93 um that the buffer's
next die gives each engine, 12% smaller than the 198.18 x 99.09 um of releases 1.0 to 2.3. Its
RTL is release 2.3's patched sources, so CTRL is now a register synthesized in standard cells, and
its flop stands in a core scan chain. `make compact-<target>` synthesizes it and lays it out in
`build/g1200_compact` with the grade's constraints, release 2.1's settings and those of
`flow/settings_1200_compact/`, and its configuration is `signoff/cavally_egr_1200_compact.toml`,
whose limits are release 2.1's with a die area of at most 17,298 um2. The die is 185.976 x 92.88 um.
The same 776 ports stand on the same edges in release 1.1's order along each edge, placed afresh
for the new floorplan, so release 3.0 has a block view of its own. The bump view
`flow/bumps/cavally_egr_compact.bumps` is made again from the die and holds the same 8 bumps in the
same places. 2,220 spare cells in 58 clusters, 232 of them flops and 538 tie cells, are placed after
the clock tree, held fixed and routed with the design, and `doc/spares_1200_compact.tsv` lists them.
The plan (Area recovery of the grade: a smaller outline), `runs/28_compact_floorplan.rst`,
`runs/29_compact_route.rst` and `runs/30_compact_signoff.rst` give the way there.

Release 3.0 is commit ffb58e7. A `make signoff` from a clean checkout of that commit (101 min, with
release 2.3's layout made first and then four chains side by side at 4 threads each) rebuilt releases
1.0 to 2.3 bit for bit (`final.def` SHA-256 5ad15166442fec27, 817c65d951a24a0a, 71d701070b9f5b4b,
6ecceee4aafc7180, 9b5cf4238a10f3f2, ccc140a5364c25ab) with SIGNOFF PASS for each (29, 30, 29, 29, 30
and 30 checks passed, lock among them), built release 3.0 to GDS (`final.def` SHA-256
0248c1182af0f432, the layout of commit 2227b26) and gave SIGNOFF PASS for
`signoff/cavally_egr_1200_compact.toml` (30 passed, four not applicable), every own check passed on
all seven layouts, and the checkout was left unmodified. `signoff run
signoff/cavally_egr_1200_compact.toml --release` on the same build gave SIGNOFF PASS with nothing
open.

![Release 3.0 floorplan](doc/images/floorplan_1200_compact.png)

Release 3.0's floorplan beside release 2.3's at one scale, drawn by `make compact-floorplan-picture`:
die, core and slot outlines, macros with their halos, blocked gaps, pin groups, channel widths and
bumps.

![Release 3.0 layout](doc/images/layout_1200_compact.png)

The routed release 3.0 layout, drawn by `make compact-doc-picture`.

The verdict lines are in `runs/signoff_excerpt.txt`, the release notes in `doc/` give each
release's contents and limits, and the run records in `runs/` give the way there.
The list of open items is `tb/pending`, and it is empty.

## Targets and results

Every release 1.0 figure below comes from its release run, whose layout is the one that the flow of
commit 594ffb4 builds (first signed off as build/r2 in `runs/08_closure_margins_eco.rst`), and
every release 1.1 figure from its release run, whose layout equals that of commit 81c7bda
(`runs/10_release_1_1_eco.rst`), and every release 2.0 figure from the sign-off of the grade's
layout at commit 30340af (`runs/13_grade_signoff.rst`), which its release run rebuilt bit for bit,
and every release 2.1 figure from the sign-off and own checks of its layout at commit 32ebdbe
(`runs/21_low_power_signoff.rst`), which its release run rebuilt bit for bit, unless the row names another run. Every release 2.2 figure comes from the sign-off and own checks of its
layout at commit 8eab662 (`runs/24_spares_signoff.rst`), and its hand-off reports are
`runs/timing_excerpt_1200_spares.txt` and `runs/ir_peak_excerpt_1200_spares.txt`. In the release 2.3
column each figure names its run. [25] is the logic group of the sign-off on the layout of commit
49ef426 (`runs/25_share_off_trial.rst`), and [26] the timing and layout groups on the same layout
(`runs/26_share_off_change.rst`). [checks] is `make share-off-checks` on that layout at commit
f919430, whose hand-off reports are `runs/timing_excerpt_1200_share_off.txt` and
`runs/ir_peak_excerpt_1200_share_off.txt`. [bench] is `make share-off-bench` with the bench patch of
commit 11842ad. [27] is the full sign-off of commit
11842ad (`runs/27_share_off_signoff.rst`). In the release 3.0 column each figure names its run too.
[28] is the floorplan and placement of commit 2227b26 (`runs/28_compact_floorplan.rst`), and [29]
its spares, routing and repair (`runs/29_compact_route.rst`). [30] is the sign-off of that layout
with `--record`, run at commit d14e9b6, and `make compact-checks` on the same layout
(`runs/30_compact_signoff.rst`), whose hand-off reports are `runs/timing_excerpt_1200_compact.txt`
and `runs/ir_peak_excerpt_1200_compact.txt`. [31] is `make spec-measure`, a copy of the bench that
takes the DRAM latency as a setting, on release 1.0's and release 3.0's sources
(`runs/31_spec_measure.rst`). Release 2.1's hand-off reports
are `runs/timing_excerpt_1200_low_power.txt` and `runs/ir_peak_excerpt_1200_low_power.txt`. The grade's hand-off reports are `runs/timing_excerpt_1200.txt`
and `runs/ir_peak_excerpt_1200.txt`. The hand-off reports of release 1.0 are
`runs/ir_peak_excerpt.txt` and `runs/timing_excerpt.txt`, and the integration notes in `doc/` give
the figures that chip integration needs. The SRAM views are typical only, so every figure that
rests on a macro is an estimate.

| target (the requirements, Targets) | required | release 1.0 | release 1.1 | release 2.0 (1.2 GHz) | release 2.1 (1.2 GHz, power recovered) | release 2.2 (2.1 with spare cells) | release 2.3 (2.2 with CTRL in metal) | release 3.0 (2.3's function in the 186 x 93 um slot) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| core clock, setup at SS (27 ps uncertainty, 5% OCV) | 909 ps, slack >= 0 (+15 ps planned) | +40.8 ps func, +4.33 ns shift | +40.8 ps func, +4.33 ns shift | 833 ps: +35.3 ps func (+22.4 ps on the hand-off parasitics), +4.34 ns shift | 833 ps: +35.9 ps func (+25.4 ps on the hand-off parasitics), +4.37 ns shift | 833 ps: +35.9 ps func (+25.4 ps on the hand-off parasitics), +4.37 ns shift | 833 ps: +35.9 ps func [26] (+25.4 ps on the hand-off parasitics [checks]), shift +4.35 ns [27] | 833 ps: +23.4 ps func (+13.3 ps on the hand-off parasitics), shift +4.37 ns [30] |
| fabric clock 400 MHz, scan shift 100 MHz | slack >= 0 | 36 of 36 slack items pass (func and shift at SS, TT, FF) | 36 of 36 | 36 of 36 | 36 of 36 | 36 of 36 | slack check passes [26], 36 of 36 in the full sign-off [27] | 36 of 36 slack items pass (func and shift at SS, TT, FF) [30] |
| hold (8 ps uncertainty) | slack >= 0 (+5 ps planned) | +9.30 ps at FF, +33.9 ps at SS, both modes | +10.16 ps at FF, +37.2 ps at SS | +13.2 ps at FF, +29.7 ps at SS, both modes | +12.5 ps at FF, +27.8 ps at SS, both modes | +12.5 ps at FF, +27.8 ps at SS, both modes | +12.5 ps at FF, +27.8 ps at SS, both modes [26] | +13.5 ps at FF, +33.4 ps at SS, both modes [30] |
| port budgets (north 450/480 ps, south 330 ps, west 1.1 ns) | as stated | sdc and slack checks pass, worst port 9.3 ps hold at FF | sdc and slack checks pass | sdc and slack checks pass, north inputs +33.9 ps setup at SS, worst port hold +13.6 ps at FF | sdc and slack checks pass, north inputs +31.7 ps setup at SS, north outputs +41.8 ps, worst port hold +19.2 ps at FF | sdc and slack checks pass, north inputs +32.0 ps setup at SS, north outputs +42.1 ps, north inputs +20.4 ps hold at FF | sdc and slack checks pass [26], north inputs +33.0 ps setup at SS, north outputs +53.9 ps, north inputs +21.5 ps hold at FF [checks] | sdc and slack checks pass, north inputs +23.1 ps setup at SS, north outputs +43.6 ps, north inputs +22.7 ps hold at FF [30] |
| latency, last row beat to first pooled beat | <= 16 cycles | 12 (`+test=latency`) | 12 | 12 | 12 | 12 | 12 [bench] | 12 [30] |
| sustained rate, random bags among 16 open, measured with rows back within 20 to 60 cycles of their request (`+test=workload`; seed 1 in the sign-off runs, seeds 1 to 32 in `make spec-measure`) | 8.0 cycles a row | 8.000 at seed 1, 7.996 to 8.001 over seeds 1 to 32 [31] | 8.000 at seed 1 | 7.999 at seed 1 | 7.999 at seed 1 | 7.999 at seed 1 | 7.999 at seed 1 [bench] | 7.999 at seed 1 [30], 7.993 to 8.004 over seeds 1 to 32 [31] |
| the same run with rows back within 40 to 140 cycles, and 250 cycles (`make spec-measure`, seeds 1 to 32) | 8.0 cycles a row | missed: 7.992 to 8.030, above 8.004 in 25 of 32 runs, and 9.10 to 9.54 [31] | not measured | not measured | not measured | not measured | not measured; release 3.0's sources and period | missed: 7.999 to 8.030, above 8.004 in 21 of 32 runs, and 9.12 to 9.60 [31] |
| outline | near 2:1, long edges north and south | 198.18 x 99.09 um (2.000), 19,637.7 um2 | the same (frozen) | the same (`make check-pins`) | the same (`make check-pins`) | the same (`make check-pins`, `[frozen]`) | the same (`make check-pins` [checks], `[frozen]` [25]) | 185.976 x 92.88 um (2.002) within the 186 x 93 um slot [28], 17,273.5 um2, floorplan check and `goals` pass [30] |
| starting utilization | 54% | 53.9% at the floorplan (55.5% placed, 58.4% final) | 58.4% final | 54.2% at the floorplan (55.7% placed, 58.5% final) | 54.5% at the floorplan (56.0% placed, 58.2% final) | 54.5% at the floorplan and 56.0% placed (release 2.1's), 59.6% final | 54.5% at the floorplan and 59.6% final, release 2.2's cells in their places (`[frozen]` [25]), utilization check passes [checks] | 62.3% at the floorplan (the plan's 62.2% within 1; the slot fixes the die, the requirement's 54% sized release 1.x's outline), 64.2% placed, 68.2% final [30] |
| signal layers | M1 to M7, M8 and M9 power only | routing check passes, no signal wire above M7 | the same | the same | the same | the same; tie nets on M1 and M2, M3 to M7 unchanged (`[frozen]`) | the same, the 38 routed nets on M1 to M7, M8 and M9 unchanged (`[frozen]` [25]), routing check passes [26] | 0 router violations [29], routing check passes, no signal wire above M7 [30] |
| SLVT share | <= 35% of cells | 3.1% (1,199 of 39,036) | 3.1% (1,199 of 39,053) | 4.6% (1,806 of 39,387) | 3.8% (1,476 of 38,773) | 3.6% (1,476 of 41,116) | 3.6% (1,476 of 41,116), release 2.2's cells (`[frozen]` [25]), Vt check passes [checks] | 3.8% (1,577 of 41,126), Vt check passes [30] |
| static IR drop | <= 3% at 1.25 x peak | 1.83% VDD, 1.80% VSS (`make ir-report`); sign-off 1.31% at peak | 1.83% VDD, 1.80% VSS; sign-off 1.31% | 2.31% VDD, 2.23% VSS at 1.25 x its own peak; sign-off 1.66% | 1.91% VDD, 1.92% VSS at 1.25 x its own peak | 1.91% VDD, 1.92% VSS at 1.25 x its own peak | 1.91% VDD, 1.92% VSS at 1.25 x its own peak [checks], sign-off 1.32% VDD, 1.22% VSS at peak [26] | 1.66% VDD, 2.27% VSS at 1.25 x its own peak, sign-off 1.23% VDD, 1.57% VSS at peak [30] |
| full scan | every flop in a chain | 8 chains: 7 x 1,189 on core_clk, 149 on fabric_clk | 3 core chains of 1,190, 4 of 1,189, 149 | 3 core chains of 1,190, 4 of 1,189, 149 | 3 core chains of 1,190, 4 of 1,189, 149 | release 2.1's chains; the 240 spare flops stand outside them, clock pins tied | 8 chains with 8,476 flops, CTRL in chain 1 (1,191 flops), the 239 free spare flops outside [checks] | 8 chains with 8,476 flops (4 core chains of 1,190, 3 of 1,189, 149), CTRL's flop among them, the 232 spare flops outside, clock pins tied [30] |
| clock gating | register banks behind clock gates | 120 clock gates in the netlist | the same | the same | 273 clock gates | 273 clock gates | 273 clock gates, release 2.2's cells [25] | release 2.3's RTL synthesized again, `equiv` and `rtl` 6 of 6 [30] |
| DRC and LVS | no class beyond a stock block's | 0 violations beyond the kit's stock markers, LVS passes | the same | the same | the same | the same | 0 violations beyond the kit's stock markers, LVS 7 of 7 [27] | 0 violations beyond the kit's stock markers, LVS 7 of 7 [30] |
| power at the sustained workload, SS | release 2.1 at most 32.4 mW | 30.67 mW | 30.67 mW | 33.43 mW | 31.55 mW | 31.55 mW (3 uW above release 2.1) | 31.555 mW (2 uW above release 2.2) [26] | 31.592 mW (release 2.3: 31.555 mW) [30] |
| cells | at most 64,000 | 31,271 synthesized, 39,036 final | 31,767 resynthesized, 39,053 final | 31,859 synthesized, 39,387 final | 32,196 synthesized, 38,773 final | 32,196 synthesized, 41,116 final (2,343 spare cells) | 32,179 synthesized again (the reference of `equiv`), 41,116 final with 17 spares in use [25] | 32,179 synthesized, 41,126 final (2,220 spare cells) [30] |

Other figures of release 1.0: clock latency 268 ps and skew 34 ps at SS, clock slew 27 ps, port skew
22 ps, wire length 253,819 um, power 30.7 mW (18.9 mW of it in the macros at the figures of the
requirements), line coverage 99.6%, branch coverage 99.4%, mutants 100% (control 95%). Release 1.1
moves none of them by more than 0.2% (power 30.672 mW, wire length 254,124 um). Release 2.0: clock
latency 282.6 ps and skew 31.9 ps at SS, worst clock slew 68.6 ps at SS against the limit of 80 ps,
wire length 253,344 um, power 33.4 mW (20.6 mW in the macros at the grade's figures), line coverage
99.6%, branch coverage 99.4%, mutants 96.7% (29 of 30, control 95%). Release 2.1: clock latency
275.1 ps and skew 38.7 ps at SS, worst clock slew 74.4 ps at SS, wire length 251,150 um, power
31.55 mW (10.98 mW in the cells, 20.57 mW in the macros), line coverage 99.6%, branch coverage 98.7%
(two new hold branches run only in scan shift), mutants 96.7% (29 of 30, control 95%). Release 2.2:
clock latency 275.0 ps and skew 38.7 ps at SS, worst clock slew 74.4 ps, 240 spare flops outside the 8 chains beside their
8,475 flops, the nearest cluster within 16.6 um of every core logic cell and the second nearest
within 17.3 um in the control column, power 3 uW above release 2.1 (2.2 uW of it leakage). Release
2.3: `core_clk` skew 38.6 ps at SS, 30.0 ps at TT and 26.3 ps at FF, worst clock slew 74.4 ps at SS
[checks], port skew of `core_clk` 16.1 ps at SS and clock slew 47.0 ps at TT [26], 17 spares in use
and 2,326 free with the reach of release 2.2 [checks], CTRL's D +109.5 ps of setup at SS and its scan
input +26.45 ps of hold at FF (`runs/share_off_paths_excerpt.txt`), line and branch coverage and
mutants 99.57% lines and 98.75% branches, mutants 29 of 30 (control 19 of 20) [27]. Release 2.3's
figures of CTRL's leaf now come from the clock check (`make share-off-check-clocks`), which reports
the leaf of a named flop, in place of a query run once: `spare_39_sdfh_1` on
`clknet_leaf_42_core_clk`, 16 sinks arriving at 259.1 to 263.4 ps at SS (spread 4.3 ps), the flop
at 259.5 ps with a clock pin slew of 39.6 ps. Release 3.0: `core_clk` skew 35.2 ps at SS, 26.7 ps at
TT and 23.8 ps at FF, latency 285.7 to 320.9 ps at SS, worst clock-tree pin 77.6 ps at SS at the
input of row-buffer bank 2's SRAM clock buffer, CTRL's flop `u_core_regs.share_off` on
`clknet_leaf_23_core_clk` with 18 sinks spread over 1.1 ps, the flop at 294.7 ps with a clock pin
slew of 39.3 ps at SS (26.3 ps at TT, 19.9 ps at FF) (all by the clock check), port skew of
`core_clk` 13.3 ps at SS and clock slew 47.9 ps at TT, wire length 251,998 um, every core cell within
14.66 um of a spare cluster and 16.64 um of a second one in the control column, line coverage 99.57%
(693 of 696), branch coverage 98.75% (316 of 320), mutants 29 of 30 (control 19 of 20) with the
survivors of release 2.3 [30], and the eighth nearest spare flop within 17.61 um of every cell of
the control column (release 2.2: 24.69 um, `make compact-spare-reach`).

## Known limits

- The SRAM views are typical only and carry no real power, so SRAM timing, power and drop are
  estimates.
- One mutant of the lookup-order queue (a link written for an entry that leaves in the same cycle)
  survives the bench. A formal comparison with the RTL shows equal outputs for 8 cycles after reset
  only. The unbounded proof (`make prove-order-queue`, outside CI) ends undecided at its time-out
  and counts as failed (the verification plan, Results).
- The two drop solvers agree on the average drop but differ by up to 0.25 points at the worst pin
  on the same inputs (the layout tool 1.83%, plain OpenROAD 1.59% on VDD at 1.25 x peak). The
  layout tool's coarser mesh is the likely cause, which was not shown. The hand-off report keeps
  the higher reading (the plan, Drop at 1.25 times peak).
- Release 1.x's constraints set no limit on clock paths, so the clock check holds their trees to
  none. Release 2.0's constraints limit every clock path to 80 ps, and the check holds its tree to
  that at every corner in both modes.
- Release 2.0: a mutant of the lane's alignment subtraction (`egr_lane.sv:132`) survives the bench
  at 833 ps, which release 1.1's run at 909 ps killed. The bench is locked. A unit bench of the lane
  kills it (`make lane-test-mutant`, in CI), but the sign-off command's figure counts the system
  bench alone (the verification plan, Release 2.0).
- Release 2.0: the hand-off parasitics read 11.6% more wire capacitance than sign-off's, and the
  worst core endpoint 12.9 ps lower (+22.4 against +35.3 ps). The drop at 1.25 x peak rose to 2.31%,
  26% above release 1.1 for 9% more power: its worst point is at the open end of a rail fed from one
  side, where a core clock leaf buffer moved onto the same rail piece
  (`runs/15_grade_drop_rise.rst`).
- Release 2.1: the clock skew at SS (38.7 ps) is 2.9 ps within the clock check's limit and the worst
  tree pin (74.4 ps) 5.6 ps within 80 ps. The filter's key copies (148 flops, about 0.19 mW) still
  load every cycle. Drive-strength recovery after routing gave nothing, because the router's power
  recovery took back its step in each of three trials (`runs/20_low_power_drive_strength.rst`).
- Release 2.2: a spare x1 gate with a 28 um route takes about 60 ps at SS, so a change near the
  tightest paths (the filter's counts, the accumulator's sums) can use a spare only where the path
  keeps that much slack (`runs/24_spares_signoff.rst`). The spare flops stand where no released M2
  wire crosses them, up to 31 um from their cluster's centroid, and around cells of the control
  column the eighth nearest spare flop lies within 24.7 um, not 20 um. A cluster has 7 to 14 tie
  cells, not 2, since a tie net on M1 and M2 cannot leave its row.
- Release 2.3: the change keeps to logic with large slack, because a spare gate with its route costs
  about 60 ps at SS and cannot go near the tightest paths. A metal-only change removes no cell, so
  `_28963_` with its AND3x1 `_52139_`, and `net1703` with its buffer `rebuffer1703`, stay without a
  load. Cluster 39, which gave 14 of its cells to the change, has no NAND2x1 left. The CTRL flop's
  leaf (`clknet_leaf_42_core_clk`) now spreads over 4.3 ps at SS instead of 0.7 ps, and the slew at
  its sinks rose from 35 ps to at most 43 ps. A lookup in flight across a CTRL write may share or
  fetch (the interface specification, CTRL write against lookups). The limits above on mutants and
  on the SRAM views hold for release 2.3 too.
- Release 3.0: setup at SS is +23.4 ps, 8.4 ps above the +15 ps margin and 12.5 ps below release
  2.3's. Its worst path runs from the row buffer (`u_row_buffer.grp_data[7]`) into lane 0's alignment
  across the lane region, which is lower and denser than in release 2.x. The worst clock-tree pin
  (77.6 ps) is 2.4 ps within 80 ps. The hand-off parasitics read 11.5% more capacitance and 31% more
  resistance than sign-off's extraction, for a cause not traced, so the hand-off report gives
  +13.3 ps against +23.4 ps. The drop at 1.25 x peak is 2.27% on VSS, higher than release 2.3's
  1.92% at about the same power, with its worst points at the row-buffer SRAM clock buffers, and the
  grid's straps were not thinned. The project's path and hand-off reports time the port budgets under
  the router's timer, where the procedure that picks their reference register chooses another one than
  the sign-off run does, so they err low (`po_ready` +24.46 ps against +25.08 ps, design review CR-9).
  The sign-off DRC ran on 38 of the die's 190 windows. The limits above on mutants and on the SRAM
  views hold for release 3.0 too.
- The sustained rate of one row every 8 cycles is measured only with rows back within 20 to 60
  cycles of their request. With rows back within 40 to 140 cycles the bench's run reads 7.992 to
  8.030 cycles a row over seeds 1 to 32 on releases 1.0 and 3.0, above 8.004 (the highest figure at
  20 to 60 cycles) in 46 of the 64 runs, and with rows back after 250 cycles 9.10 to 9.60: a
  miss. With the bench's bags of 1 to 8 lookups, all 16 bag numbers are often held by closed bags
  that wait to leave in open order, so no lookup can be offered, and beyond about 200 cycles the
  32 slots, each held from the filter until its row's last group is read, run out (the plan,
  Throughput, `runs/31_spec_measure.rst`). Meeting it would take an RTL change.
- Release 1.1: the bench checks ERR_REUSE exactly in its `reuse` run only, and elsewhere leaves
  bit 5 out of the comparison after a lookup that may have waited. The reference model has no
  cycles, and the three-cycle delay from a wait to the bit is not checked (the verification plan,
  Release 1.1).
- Only `LANES` = 8 is supported. The sign-off DRC ran on 40 of the die's 200 windows, glitch power
  is not counted, and the crossing check does not search the shift mode.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the sources (lock, design, bench), the lane's
unit bench on the RTL and on two mutants (`make lane-test-mutant`), synthesis,
equivalence of the synthesized and the placed netlists with the RTL, the flow through placement,
the early sign-off on the placed layout, and the project's floorplan, scan and four-state checks.
For release 1.1 it also runs the sign-off command on the patched sources (lock, design, bench) and
checks that the patched bench fails on the release 1.0 RTL at its first ERR_REUSE read
(`make eco-bench-on-1.0`). `make signoff` rebuilds every result from a clean checkout to GDS and
runs the sign-off command and the project's own checks, then writes the hand-off views, reads them
back and writes the drop report at 1.25 times peak. It then does the same for release 1.1:
`make eco` (the change on the routed release 1.0 database, with the resynthesized patched RTL),
the sign-off command on `signoff/cavally_egr_eco.toml`, and `make eco-checks`, the own checks,
views and drop report on the changed layout. `make eco-paths` reports the paths that the change
touches or sits beside in both layouts, and `make ir-compare` solves the drop in two solvers. `make views` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
SDC) into `build/views`, and `make check-views` reads them back. `make ir-report` and
`make timing-report` write the hand-off drop and timing reports from the routed layout.
`make model` runs the protocol models, outside CI. `make spec-measure`, also outside CI, runs a copy
of the bench that takes the DRAM latency, the bag length, the reuse share, interleaved row beats and
a stalled output as settings (`tests/cases/bench_measure.patch`; the locked bench stays as it is) on
release 1.0's and release 3.0's sources, the rate runs on seeds 1 to 32 (about 55 min), and `make
spec-measure-record` writes its table to `runs/spec_measure.tsv`.

For release 2.0, CI also runs the sign-off command on the grade's sources (lock, design, bench at
833 ps), its synthesis, equivalence of its synthesized and placed netlists with the RTL, its flow
through placement, the early sign-off on its placed layout, its floorplan and utilization checks
and the comparison of its pins with release 1.0's placed layout. `make grade-<target>` makes any
target of the release's rules for the grade (`grade-final`, `grade-signoff`, `grade-checks`,
`grade-timing-report`, `grade-ir-report`), in `build/g1200` and always with 4 threads, since the
layout differs with the thread count. `make grade-checks` runs the own checks on the grade, with
the clock-path slew limit required and its pins compared with release 1.1's.

For release 2.1, CI also runs the sign-off command on its sources (lock, design, bench at 833 ps),
the proof of its RTL against release 1.1's (`make low-power-prove-rtl`), its synthesis and Vt
check, equivalence of its synthesized and placed netlists with the RTL, its flow through placement,
the early sign-off on its placed layout, its floorplan and utilization checks and the comparison of
its pins with release 1.0's placed layout. `make low-power-<target>` makes any target of the
release's rules for release 2.1 (`low-power-final`, `low-power-signoff`, `low-power-checks`), in
`build/g1200_low_power` with 4 threads. `make power-breakdown`, `make register-group-power`,
`make register-group-slacks`, `make macro-hold` and `make drop-compare` give the figures of the
power records, and `make power-trend` the workload's power at a stage before routing.

For release 2.2, CI also runs the sign-off command on its sources (lock, design) and the scan
check's self-test on release 1.0's placed netlist (a flop taken out of its chain fails it, listed as
a spare or not). `make spares-<target>` makes any target of the release's rules for release 2.2
(`spares-layout`, `spares-signoff`, `spares-checks`, `spares-check-spares`), in
`build/g1200_spares` with 4 threads. `make check-spares-selftest`, `check-clocks-spare-selftest` and
`check-floorplan-spare-selftest` show the spare, clock and floorplan checks failing on bad copies of
its layout, and `make spare-reach` measures a spare gate's reach on its extraction. These three
self-tests need the routed layout, which CI does not build, so they run outside CI.

For release 2.3, CI also runs the sign-off command on its patched sources (lock, design, bench at
833 ps, `make share-off-front`), the model's tests and scenarios with SHARE_OFF (`make
share-off-model`), and the patched bench on release 2.2's RTL, which must fail at its first access to
CTRL (`make share-off-bench-on-2.2`). These three need only the patched sources, which CI makes
first, so they run beside the other steps. `make share-off-<target>`
makes any target of the release's rules for release 2.3, in `build/g1200_share_off` with 4 threads:
`share-off-layout` (the change on a copy of release 2.2's routed database), `share-off-signoff`,
`share-off-checks` (release 2.2's checks with the list of free spares, the spare check with the used
ones, and the pin check), `share-off-bench` (the patched bench on the patched RTL),
`share-off-paths` (every endpoint that the changed nets reach, before and after the change),
`share-off-picture` (the picture of the change) and `share-off-list` (the spare list with each
spare's role). `make share-off-bench-selftest` and `make share-off-check-spares-selftest` show the
bench and the spare check failing on bad copies. `make signoff` makes release 2.3's layout first and
then runs the releases' chains side by side, four at a time: 1.0 then 1.1, 2.0, 2.1 then 2.2 then
2.3, and 3.0.
Reports and excerpts stay under `build/`, and `make timing-excerpt` and `make ir-excerpt` (with a
release's prefix) copy a release's excerpt into `runs/`.

For release 3.0, the shipped design, CI also runs `ci-compact` beside the other steps: the sign-off
command on its sources (lock, design, bench at 833 ps, coverage and mutants, `compact-front`), its synthesis, Vt check and equivalence with the RTL
(`compact-synth`, `compact-check-vt-synth`, `compact-equiv-synth`), its flow through placement
(`compact-ci-place`), equivalence of the placed netlist (`compact-equiv-place`), the early sign-off on
the placed layout (`compact-early`), and the floorplan and utilization checks on that placement
(`compact-ci-check-floorplan`, `compact-ci-check-utilization`). CI runs four lines side by side:
release 1.0's steps and then release 2.1's, the grade's steps once release 1.0's are done (both
compare their pins with its placed layout), release 2.3's steps, and release 3.0's; each release
checks in folders of its own. CI runs 51 steps, 0 failed, in 24 min 59 s from a clean clone with an
empty HOME at a1b1873 (39 min 47 s on the same machine at 73a254c, before coverage and mutants moved
to release 3.0's sources, `runs/32_ci_shipped_design.rst`). `make compact-<target>` makes any target of the release's rules for release
3.0, in `build/g1200_compact` with 4 threads: `compact-final` (the layout to GDS), `compact-spares`
(the stage that places the spares after the clock tree), `compact-signoff`, `compact-checks` (the own
checks, and the self-tests of the slot, utilization, drop-view and spare checks),
`compact-report-place` (timing and congestion per layer of a stage before routing, named by
`REPORT_STAGE`), `compact-density` (the placement density against release 2.1's),
`compact-floorplan-picture`, `compact-spares-list` (the spare list) and `compact-spare-reach` (the
reach of a spare gate and of the eighth nearest spare flop in the control column). In `make signoff`
release 3.0 is a chain of its own, which starts after release 2.3's layout is made, because its
sign-off holds its pin order to that layout.

The project needs the installed sign-off command `signoff`, OpenROAD and KLayout with the ASAP7
platform, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`,
which also says which tool runs each step.

## Contents

| folder | contents |
| --- | --- |
| `doc/` | the plan (specification, floorplan, clocking), interface, integration notes, design review, verification plan |
| `rtl/` | the RTL, one module per file, and the macros' simulation models |
| `tb/` | the self-checking testbench, locked since release 1.1, and the list of open items (`tb/pending`) |
| `model/` | the reference model, its vector generator and the protocol models |
| `constraints/` | the functional and shift-mode constraints, of release 1.x and of the 1.2 GHz grade |
| `eco/` | the RTL, model and bench patches and the change list for the routed database, of release 1.1 and of release 2.3 (`share_off_*`) |
| `low_power/` | release 2.1: the clock-gating patch over release 1.1's RTL |
| `flow/` | the layout stages, the release 1.1 change stages, the release 2.2 spare stages, the release 2.3 change stages, the settings by stage of the grade and of releases 2.1 to 3.0, the bump and pin views and their generators |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools: synthesis script, make include, versions |
