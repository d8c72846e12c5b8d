=========================
Cavally-EGR design review
=========================

The plan was read against the requirements before design work, by working
concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries, the clock and power plans, and
the design's own hazards. Each finding below has a failing case, and the
plan and the interface specification carry each fix. Rows DR-1 to DR-10
come from the first reading. Rows R2-1 to R2-4 come from a second reading,
which looked at descriptor updates, AHB transfers across a reset and row
staleness. Rows DR-11 to DR-16 come from a reading of the plan's section on
the 1.2 GHz speed grade (release 2.0), against release 1.1's sign-off and
hand-off reports. Rows DR-17 to DR-21 come from a reading of the plan's
section on the power recovery of the grade (release 2.1), against release
2.0's per-instance sign-off power. Rows SR-1 to SR-5 come from a reading of
the plan's section on spare cells in the base layers of the grade (release
2.2), and rows SR-6 to SR-8 from its one-cluster trial and insertion runs.
Rows MR-1 to MR-5 come from a reading of the plan's section on the
metal-only change that turns fetch sharing off (release 2.3). Rows MR-6 to
MR-10 answer, from the change's runs, the points that this reading did not
reach, and rows MR-11 to MR-13 are findings of those runs. Rows CR-1 to CR-8
come from a reading of the plan's section on the area recovery of the grade
(release 3.0) against the requirements, the locked limits and the
floorplan, grid, bump, clock-tree, spare and check scripts of the built
releases, and rows CR-9 to CR-11 are findings of release 3.0's runs.
The clock-gating patch of release 2.1 has a review of its own, in the last
section.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Row A starts in cycle 0, reading group g in cycle g and writing it
       in g+5 to bank g mod 2. Row B starts in cycle 9 after a one-cycle
       gap and reads bank 0 while A writes group 4 there. Gaps of 1 and 3
       clash with a loop of 5, and drains in idle cycles clash the same
       way.
     - serious
     - A free-running parity bit names the reading bank, and rows and
       drains start only on even parity.
     - ``+test=gaps``, row starts at every gap from 0 to 8 cycles and
       drains at random gaps, with bit-exact sums.
   * - DR-2
     - With 16 bags open and lookups to random bags, about 70% of bags
       finish out of open order. A drain that waits only 16 cycles for a
       free read slot stalls the lanes, giving 8.2 to 8.6 cycles a row
       against 8.0.
     - serious
     - Per-bag order with oldest-ready selection, a direct path to an
       output buffer of 8 beats, drains that start in idle cycles or beside
       a first row's group 0, only first rows starting while a drain reads,
       first rows preferred while a drain waits, a lane stall only after
       512 cycles.
     - ``+test=workload``, FIGURE row_cycles of at most 8.0 with lookups
       to random bags among 16 open and rows back within 20 to 60 cycles
       (8.000 on seeds 1 to 4 at RTL aab81fd). ``+test=order``, bags finishing far out of open order.
   * - DR-3
     - Lookups A0, B0, A1 arrive and B0's row is late. A1's last beat
       enters with the lanes idle, bag A oldest and output ready, but A1
       waits behind B0 in a single queue for hundreds of cycles against
       the bound of 16.
     - serious
     - The lookup-order queue keeps one list per bag, and the reorder
       stage takes the oldest bag whose head is ready.
     - ``+test=latency`` on exactly this case, FIGURE latency_cycles of at
       most 16 (12 at RTL aab81fd).
   * - DR-4
     - Lookup A (table 3, index 5) fetches base_old + 5. Descriptor 3 is
       rewritten, and lookup B of the same row hits A's slot and is summed
       with the old row. Also, an error lookup that took a slot without a
       fetch left a later valid lookup of the same row waiting forever.
     - serious
     - Descriptor checks come before the filter, each slot has a
       shareable bit that a write of its table's descriptor clears, and
       error lookups take no slot and match nothing.
     - ``+test=sharing``, a rewrite between two lookups of one row, and
       invalid then valid lookups of one row.
   * - DR-5
     - ``lk_ready`` depended on this cycle's ``lk_data`` through the filter
       match. 450 ps in, 480 ps out and 27 ps of uncertainty exceed the
       909 ps period before any logic.
     - serious
     - Skid buffers on every valid/ready input, and every output port,
       ready included, from a register.
     - Sign-off timing of the port budgets in ``func`` at the slow
       corner, and the early sign-off run in CI.
   * - DR-6
     - The table valid bits lay in the descriptor SRAM, which reset does
       not clear. A gate simulation started from all ones reads an unwritten
       table as valid and issues a request where the model expects an
       error.
     - serious
     - Valid bits in flops cleared by the core reset. No SRAM content is
       assumed after reset.
     - Gate-level runs from random and all-ones starts. ``+test=errors``,
       lookups to unwritten tables after reset.
   * - DR-7
     - A core reset alone with 32 reads outstanding. After it a lookup
       takes slot 0, and the old row for tag 0 arrives and is summed into
       the new bag.
     - serious
     - The partners on ``lk_``, ``po_``, ``rq_`` and ``rr_`` share
       ``core_rst_n`` and drop transfers in flight. A beat for a slot that
       is not waiting is dropped and counted.
     - ``+test=core_reset`` in mid-traffic with the DRAM model reset
       alongside and a stale tag after it. ``+test=errors``, beats for
       free and complete slots.
   * - DR-8
     - The plan gave 12 cycles for a drained first beat. The banks are
       busy until cycle 10, so it is 14, or 19 when the drain waits for the
       whole bag.
     - minor
     - Figures corrected. The requirement's conditions always take the
       direct path, which counts 12 cycles at most with parity.
     - ``+test=latency``, the case of DR-3 and a case with the output
       stalled.
   * - DR-9
     - A fabric reset in mid-transfer cleared the bridge's held data while
       the core side could still write it into a descriptor.
     - minor
     - Held address, data and write flag have no reset, and the minimum
       fabric reset covers the acknowledge's return to zero.
     - ``+test=fabric_reset``, a fabric reset in each cycle of a
       descriptor write, then a read-back.
   * - DR-10
     - The lanes' band between the macro rows was 12.6 um, under the 14 um
       channel rule, and the macro rows overlapped in x. The 263 ``po_``
       pins need about 25 um of M5 at two tracks a pin.
     - minor
     - Macro rows in separate columns, lanes in the south-east region, the
       14 um rule only for vertical channels, ``po_`` pins on M5 and M7
       over the channel and the banks.
     - The first placement, the tap check of the early sign-off run, and
       the floorplan check in CI.
   * - R2-1
     - A descriptor write takes effect while lookups of that table are in
       the skid buffer or the intake stages. They reach the filter after the
       shareable bits were cleared and insert slots fetched with the old
       descriptor, which later lookups then share. If the
       table was invalid and is now written, a lookup already past the
       descriptor read with an unwritten descriptor word fetches a random
       address.
     - serious
     - The write holds ``lk_ready`` low until the skid buffer and every
       intake stage are empty, then writes the SRAM word and the valid
       bit and clears the shareable bits in one cycle.
     - ``+test=sharing``, a rewrite with the intake full and every slot
       taken. ``+test=random``, rewrites under traffic.
   * - R2-2
     - A transfer to this slave is selected while it is in fabric reset,
       because the port has separate ``ahb_hready`` and ``ahb_hreadyout``
       and another slave ended its data phase. The transfer is lost but
       answered OKAY after the reset.
     - serious
     - A flop with no reset records a pending data phase of this slave,
       and the slave ends it with ERROR after the reset. A read waiting
       for the bridge when the reset began ends with ERROR too.
     - ``+test=fabric_reset``, a transfer selected during the reset and
       one pending when it begins, on a bus where another slave drives
       ``ahb_hready``.
   * - R2-3
     - A descriptor is 46 bits and takes two AHB writes. Lookups between
       the two writes see a descriptor that is half old and half new.
     - serious
     - DESC_LO is staged in the fabric domain. The DESC_HI write sends all
       46 bits and the valid bit through the bridge, and they are written
       in one SRAM cycle. Software writes DESC_LO and then DESC_HI.
     - ``+test=sharing``, two-word updates under traffic.
       ``+test=errors``, a DESC_HI write with no word staged.
   * - R2-4
     - A popular row is shared by every lookup while its slot is held, and
       the slot is held as long as new lookups keep sharing it. A row
       updated in DRAM can then stay stale without limit.
     - serious
     - The slot's shareable bit clears when its row's last beat is written,
       so a returned row is never shared. A lookup may return the row as
       read by a fetch already outstanding when it was accepted.
     - ``+test=sharing``, a shared row updated in DRAM after it returned,
       then looked up again.
   * - DR-11
     - With the pins kept where release 1.1 has them, the ``lk_`` inputs
       read -1.9 ps and the ``po_`` outputs +3.2 ps of setup at SS on
       833 ps. The ``lk_`` paths are also the worst hold paths at FF
       (+9.3 ps), so making them faster costs hold.
     - serious
     - The ``lk_`` skid registers and the ``po_`` output registers are
       placed at their pins, and both groups are closure items with the
       plan's margins (setup +15 ps at SS, hold +5 ps at FF).
     - Sign-off port budgets at SS and FF on the grade, and the grade's
       hand-off timing report per port group (north inputs +33.9 ps setup
       at SS and +17.3 ps hold at FF, north outputs +59.8 ps and +43.9 ps,
       run record Speed grade sign-off).
   * - DR-12
     - The plan named five paths at +41 to +47 ps and a miss of 35 ps, but
       the hand-off parasitics read the worst core endpoint at +25.8 ps,
       so -50 ps at 833 ps, and every endpoint under +76 ps at 909 ps
       fails. The stage budget left out the 34 ps of skew.
     - serious
     - Budget redone with skew (about 680 ps of logic and wire). Closure
       sized from the full list of failing endpoints, and judged on both
       the sign-off and the hand-off parasitics.
     - Release 1.1 timed at 833 ps (344 failing endpoints, worst
       -41.8 ps) and the grade's first placement, each with its endpoint
       histogram (run record Speed grade trial). The grade's hand-off
       timing report with no negative slack (+22.4 ps at SS).
   * - DR-13
     - The three stages of the accumulator loop miss by 30 to 35 ps each at
       833 ps, so moving logic between them recovers nothing. The plan
       forbade the one RTL fallback that works, on the false ground that
       the loop has forwarding. At 8 lanes it has none, and a 7-cycle loop
       still writes a word before its next read in cycle 8.
     - serious
     - Fallback after Vt and placement: the loop goes from 5 to 7 cycles,
       with the parity scheme unchanged and a latency of about 14 of 16.
     - The locked bench (bit-exact sums, bank-parity assertions, gap
       patterns), FIGURE latency_cycles at most 16, a review of any RTL
       patch. The fallback was not needed: the loop stages closed by Vt
       and placement, and the grade keeps release 1.1's RTL (latency 12).
   * - DR-14
     - The outline is kept while the starting utilization is still held to
       54% within 1. The release's scan netlist stands at 53.9%, so the
       grade's netlist may grow by only about 195 um2 (3.6%). Closing
       50 ps by upsizing would exceed that.
     - serious
     - Vt first, since an ASAP7 SLVT cell has the footprint of its
       twins, then placement, and upsizing last. The 54% within 1 check
       stays as it is.
     - The project's utilization check at the floorplan, placed and final
       stages of the grade (54.2%, 55.7% and 58.5%).
   * - DR-15
     - The plan counted the latency as 10 cycles, where release 1.1
       measured 12. A 7-cycle loop gives 14, not 12.
     - minor
     - Baseline 12 in the plan.
     - FIGURE latency_cycles on the grade (12 at 833 ps).
   * - DR-16
     - The macros' fixed figures are full-activity rates at 1.1 GHz.
       Unchanged at 1.2 GHz they understate the grade's peak by about
       1.7 mW (5%). The release also reports 18.9 mW in the macros where
       the fixed figures add up to 18.7 mW.
     - minor
     - The grade's limits scale the figures by 12/11 (2.18, 4.91, 1.31
       and 0.55 mW), and the grade's power record reconciles the macro
       total.
     - Sign-off power and drop on the grade (macros 20.57 mW, of which
       20.40 mW are the fixed figures and 0.17 mW the switching of the
       nets that the macros drive), and ``make ir-report`` at 1.25 times
       the grade's peak.
   * - DR-17
     - Clock tree sizing was put at -0.6 to -0.9 mW. Of the tree's
       2.31 mW, 1.34 mW is the switching of the clock nets, which the
       buffers' size does not change. Every BUFx12 made a BUFx4 saves at
       most 0.59 mW at 833 ps and breaks the 80 ps limit (87 ps at 22 fF),
       so BUFx6f gives about 0.4 mW. Without clock gating the other levers
       give 0.71 mW at their low ends, so the goal does not survive any
       one lever falling short.
     - serious
     - Tree sizing re-estimated at about -0.4 mW with BUFx6f as the
       smallest leaf. Clock gating is the first lever and the one that the
       goal needs.
     - Run record Power recovery: clock tree leaves by load (tree
       internal power 0.827 to 0.691 mW, switching 1.249 to 1.242 mW,
       sign-off power -0.37 mW). The clock check of release 2.1 with the
       80 ps limit at every tree pin (74.4 ps at SS), and the port slacks
       of its timing report.
   * - DR-18
     - The hold-buffer lever aimed at scan chains and flop D pins. Traced
       to their ends, about 2,650 of the 4,638 buffers (0.81 mW) lie
       before SRAM write-data pins, whose views ask 50 ps of hold. Scan-in
       pins take 518 buffers and 0.013 mW, and the tree stage already
       orders the chains by clock leaf.
     - serious
     - The lever works on the SRAMs' clock arrival against the registers
       that write them, keeping the SRAM inputs' setup, the 80 ps limit and
       hold at FF of at least +5 ps in both modes.
     - Run record Speed grade 1.2 GHz: where the cells' power goes (hold
       chains by end). Run record Power recovery: SRAM clocks against the
       registers that write them (2,010 to 239 buffers before SRAM write
       data). Hold at FF and SS in both modes at the sign-off of release
       2.1.
   * - DR-19
     - A gate's enable is timed at the gate. An ICGx2 asks 62 to 71 ps of
       enable setup at SS and adds 41 ps to its flops, against about 35 ps
       of AO cell and 21 to 41 ps of D setup today, so an enable loses
       about 40 ps. The filter's counts load on slot allocation, from the
       match-and-insert path, and the order queue's pointers on push and
       pop. They carry 0.82 mW of the 1.22 mW that can be gated, and an
       enable under about +55 ps today falls under the +15 ps margin.
     - serious
     - Each enable's slack measured on release 2.0 on both parasitics
       before the patch. An enable under about +55 ps is replaced at the
       gate by a wider one from registers, and the exact update stays in
       the D logic.
     - Run record Power recovery: enable slacks before the clock gates.
       The new gates' enable slacks on both parasitics of release 2.1
       (run record Power recovery: sign-off of release 2.1), the locked
       testbench, and equivalence of the netlists to the patched RTL.
   * - DR-20
     - The gating list counted the row buffer's return skid and group data
       (422 flops, 0.52 mW), which are gated already and load on four
       cycles of eight, and the filter's key copies, which have no load
       enable. The base is 1.22 mW, not 1.74 mW.
     - minor
     - List corrected. The smallest worthwhile group width derived from a
       gate's 0.35 to 0.56 uW at 8 flops and about 0.2 uW of leaf
       switching per gated flop.
     - Power by unit and by register group before and after the patch
       (``make power-breakdown``, ``make register-group-power``: 1,219 uW
       on release 2.0, 26 uW on release 2.1).
   * - DR-21
     - Levers judged before detailed routing miss what routing changes.
       The post-route repair added 685 hold buffers on release 1.0, and the
       router's extraction reads 11.6% more capacitance than sign-off.
     - minor
     - Placement and tree runs give trends, and each lever is judged by
       the sign-off power check on the routed layout.
     - Sign-off power of each lever's run in the run table. At placement
       the first patch showed -0.80 mW and at sign-off -0.67 mW. After the
       tree, release 2.1's cells showed 1.81 mW less than release 2.0's,
       and at sign-off 1.88 mW less.
   * - SR-1
     - The clock check expects every DFF, SDF, DHL and DLL instance to be
       a clock sink and fails on one that no clock reaches. Each spare
       SDFHx1 has its clock pin on a tie net, so release 2.2 would fail the
       check on all 240 spare flops.
     - serious
     - The clock check takes the spare list and leaves out exactly the
       listed flops whose clock pin is on their own tie net, and still
       fails on any other flop without a clock. The floorplan check's chain
       coverage takes the list in the same way.
     - The clock check on release 2.2 (240 of 240 spare flops left out,
       8,475 of 8,475 flops measured in both modes at SS, TT and FF) and
       without the list (fails on the 240). ``make
       check-clocks-spare-selftest``: fails on a copy with one functional
       flop's clock cut, with and without that flop in the list. ``make
       check-floorplan-spare-selftest``: fails when the list leaves out one
       spare flop.
   * - SR-2
     - Reach was budgeted by wire delay. A 28 um route is about 5 fF on
       its driver, which adds tens of ps to a small gate at SS, against
       +25.4 ps on the worst endpoint. Ten of the first list's 17 kinds
       were ``xp`` cells, which the flow never uses.
     - serious
     - Kinds are x1 or larger cells of the netlist's own set, and reach is
       budgeted as gate plus wire delay at SS with the routed load.
     - ``make spare-reach`` on release 2.2's extraction: a spare x1 gate
       with a 28 um route takes 57 to 65 ps (60 to 68 ps derated); one
       spare inserted before the filter's count or the accumulator's sum
       leaves -84 to -106 ps 20 um away and -27 to +3 ps at the nearest
       spare (run record Spare cells: sign-off of release 2.2).
   * - SR-3
     - Release 1.1's change needs about 31 cells of the spare kinds, not
       20, and a cluster with 2 flops and 1 buffer gave too few cells
       within reach of a 4-flop change.
     - serious
     - A cluster of 29 cells (4 SDFHx1, 21 gates at x1, 4 BUFx2) and its
       tie cells, one per 20 um tile with standard cells and two in the
       control column: 60 clusters.
     - The spare check (list, kinds per cluster, reach) on release 2.2:
       PASS, 60 clusters, nearest cluster at most 16.6 um and second
       nearest in the control column at most 17.3 um. The utilization
       check at the final stage: 59.6%.
   * - SR-4
     - ``[frozen]`` placement and clock tree compare cells, places and
       sinks, not wires. The router moves neighbouring wires and clock
       trunks when it routes new nets, and release 2.1 has 2.9 ps of skew
       and 5.6 ps of tree-pin slew in hand.
     - serious
     - Tie nets routed on M1 and M2 with every released net held as
       special wiring, their wiring spliced in. ``[frozen]`` holds the
       wires of M3 to M7 and V2 to V7, and the goals allow no moved,
       resized or removed cell and no routed net but the tie nets.
     - ``[frozen]`` on release 2.2: 18 of 18 items, M3 to M7 and V2 to V7
       with 0 changes, nets_rerouted 603 (the tie nets). Sign-off skew
       37.9 ps and setup +35.9 ps, as release 2.1, and the clock check.
   * - SR-5
     - Do-not-touch on a spare stops the tools from connecting it, so a
       later metal-only change could not use the spares as left.
     - minor
     - The metal-only change clears do-not-touch on each spare that it
       uses before it connects it. The integration notes say so.
     - The metal-only change that follows.
   * - SR-6
     - The rails on M1 and M2 run along every row, so a tie net on those
       layers cannot leave its row. The legalizer spread a cluster over up
       to 12 rows and the router left 2,738 violations, mostly shorts to
       VDD and VSS.
     - serious
     - Clusters are packed into free runs of sites found by query, and
       each row group of gates gets its own tie cell.
     - Run record Spare cells: insertion and tie routing (attempts 1 and
       2), and the spare check's rule that every input sits on a tie net
       of its own row.
   * - SR-7
     - SDFHx1 has M2 pins and obstructions on five of the row's six M2
       tracks and is reached only along the track of D from its left edge.
       A released M2 wire over a spare flop shorts with it or shuts its
       pins in (50 to 522 violations), and XOR2 and XNOR2 have M2 pins too.
     - serious
     - Each spare flop gets its own tie cell at its left edge and stands
       where no released M2 wire crosses it and its tie, and so do XOR2
       and XNOR2. Released wire ends are kept 0.08 um away.
     - Run record Spare cells: insertion and tie routing (attempts 5 to 7,
       0 violations). Sign-off ``routing`` and ``drc`` on release 2.2.
   * - SR-8
     - Because the flops avoid released M2 wires, they stand up to 31 um
       from their cluster's centroid (median 5 um), while the spare check
       measures reach to centroids.
     - minor
     - Reach by kind is given in the run record: every core logic cell has
       4 spare flops within 19.7 um and 4 BUFx2 within 22.4 um, and every
       cell of the control column 8 spare flops within 24.7 um.
     - A known limit of release 2.2. The spare check does not fail on
       reach by kind.
   * - MR-1
     - After a write of 0, one outcome for every lookup accepted after the
       response cannot hold. With SHARE_OFF at 1 and ``rq_ready`` low,
       lookup L1 (table 0, index 5) waits in the filter stage, software
       writes 0, and L2 of the same row is accepted after the response.
       If the request FIFO drains after CTRL loads, L1 allocates a
       shareable slot and L2 shares. If it drains before, L1's slot is not
       shareable and L2 fetches. L1 fetches in both runs, so the ports
       cannot tell them apart.
     - serious
     - A lookup accepted after the response to a write of 0 may share or
       fetch when every outstanding fetch of its row came from a lookup
       accepted before the response. The testbench marks such rows free
       and checks one outcome for every other lookup. After a write of 1,
       every lookup accepted after the response fetches.
     - The patched bench's sharing run: a SHARE_OFF write in
       mid-traffic in each direction with ``rq_ready`` held low across the
       write, the fetch or share outcome of every lookup accepted after
       the response checked, the rows above marked free.
   * - MR-2
     - The locked bench's error run reads 0x05C and expects ERROR, so on
       release 2.3 it ends OKAY and the bench fails on the patched RTL and
       on every netlist.
     - serious
     - The bench patch moves that read probe to 0x060, which stays outside
       the map, and the specification's ERROR list follows.
     - The patched bench's error run on the patched RTL and on the
       synthesized and routed netlists. The patched bench's sharing
       run on release 2.2's RTL, which must fail at its first CTRL access.
   * - MR-3
     - A leaf of the tree near the CTRL flop can be a gated clock. The
       nearest clock net of most spare flops in the west third is a gated
       leaf (one enabled only in the descriptor capture) or a
       ``fabric_clk`` net, on which CTRL would miss its writes and its
       reset.
     - minor
     - The CTRL flop takes its clock from an ungated
       ``clknet_leaf_<n>_core_clk`` net near it,
       ``clknet_leaf_42_core_clk``, which also clocks ``request_valid``
       and ``response_valid``.
     - ``equiv`` on the changed layout: 8,476 of 8,476 registers' clocks
       and edges proved equal to the patched RTL synthesized again. The
       clock check on release 2.3: every flop measured, CTRL on its leaf.
   * - MR-4
     - Pooled results are not the same either way for a row written in
       DRAM while a fetch of it is outstanding. Sharing gives the old
       data, and a fresh fetch the new.
     - minor
     - The claim is limited to rows not written while a fetch of them is
       outstanding. The rule on row updates already allows either data.
     - The interface specification's text (Sharing switch). The bench's
       comparison of pooled data with SHARE_OFF at 1.
   * - MR-5
     - The ``shareable`` flags clear one edge after CTRL loads, so one
       lookup at the filter can still share while CTRL already reads 1.
     - minor
     - The interface specification states the one-cycle lag in its
       Sharing switch section.
     - The patched bench's sharing run: exact outcomes for the
       lookups accepted after each write's response.
   * - MR-6
     - A new sink on a leaf moves that leaf's delay, and the tree had
       2.9 ps of skew in hand. The skew of the chosen leaf was not
       reached by the reading.
     - minor
     - None needed. At SS in ``func`` the leaf's 15 sinks arrived at
       259.0 to 259.7 ps, and its 16 sinks arrive at 259.1 to 263.4 ps
       with CTRL, their slew 39 to 43 ps against 35 ps.
     - The clock check on release 2.3: ``core_clk`` skew 38.6 ps at SS
       against 41.6 ps (38.7 ps on release 2.2), worst tree pin 74.4 ps
       against 80 ps, all 8,476 flops measured.
   * - MR-7
     - Routing the changed leaf net could add a branch to its wiring or
       route the net anew, which moves every sink of the leaf. The
       reading did not reach which.
     - minor
     - The changed nets, the clock leaf among them, lose their wiring and
       are routed anew, with every other net held as special wiring. The
       skew is read after routing, not assumed.
     - The clock check on release 2.3 (MR-6). ``frozen`` on the trial:
       ``clock_tree`` 0 changes beyond the excepted CTRL flop,
       ``nets_rerouted`` 41.
   * - MR-8
     - Antennas on the new nets were not reached by the reading.
     - minor
     - None needed.
     - The antenna check of the stage's last step: 0 net and 0 pin
       violations. The sign-off ``antenna`` check is not applicable,
       since the kit has no antenna rules.
   * - MR-9
     - Hold at FF on the real routes was not reached by the reading. The
       new scan link into CTRL and the moved reset pins are short paths.
     - minor
     - None needed. A miss would be repaired with a spare buffer.
     - ``make share-off-paths`` on the sign-off parasitics: +26.45 ps at
       the CTRL flop's SI from ``u_cdc_bridge.serving``, the worst of the
       change's endpoints. Sign-off hold at FF of the block +12.5 ps.
   * - MR-10
     - The structure of the fabric-side map's decode in the netlist was
       not reached by the reading, so the cost of adding word 0x017 was
       unknown.
     - minor
     - Random-pattern signatures found the decode's OA332x1 ``_52141_``,
       in which one moved pin (B2 from ``_28963_`` to ``_28962_``) adds
       the word with no spare.
     - ``equiv`` and ``rtl`` on the changed layout, 6 of 6 each. The
       patched bench's sharing run (read-back of CTRL).
   * - MR-11
     - Moving the pins leaves released logic without a load: ``net1703``
       and its buffer ``rebuffer1703`` (its 13 loads were all reset pins
       of the ``shareable`` flags), ``_28963_`` and its driver, the AND3x1
       ``_52139_``, and ``spare_tie_39_1``, the CTRL flop's tie net. A
       metal-only change may remove no cell.
     - minor
     - The cells stay, with their outputs open. The change stage lists
       every released net left without a load, and fails on a new net
       without one.
     - The stage's list (``_28963_``, ``net1703``, ``spare_tie_39_1``).
       ``structure`` on the trial, 7 of 7. Sign-off power 31.555 mW
       against 31.553 mW on release 2.2.
   * - MR-12
     - The routing session holds every other net as special wiring, and
       the first build stopped on a tie net's 9 x 11 nm patch, which the
       database cannot hold as special wiring.
     - minor
     - A held patch that is an odd number of nm wide in both directions
       grows by 1 nm in the routing session only. Held wiring never leaves
       that session, and only the routed nets are spliced in.
     - ``frozen`` on the trial (base layers, M8 and M9, 0 changes).
       Sign-off ``routing`` on release 2.3: 0 violations, 0 shorts, 0
       open nets.
   * - MR-13
     - The first run of release 2.3's own checks gave release 2.1's rules
       the patched synthesis folder. Some checks' rules reach release 2.1's
       flow stages, so make laid stages 1 to 6 out again in release 2.1's
       folder from the patched netlist before the run was stopped.
     - serious
     - The checks keep release 2.1's synthesis and flow folders, which
       they only read. The patched synthesis serves ``equiv`` alone.
     - Run record Sharing switch: the change on release 2.2's layout. A
       ``make signoff`` from a clean checkout, which must rebuild
       releases 2.1 and 2.2 bit for bit beside release 2.3.
   * - CR-1
     - Spares placed before the clock tree: the tree stage removes every
       buffer and inverter whose output drives nothing, so about 540 spare
       BUFx2 and INVx1 cells would be deleted, or the stage would stop on
       their dont_touch.
     - serious
     - The spares go in as a stage of their own after the clock tree
       (``6_spares``), on free sites found by query, fixed and
       dont_touch, with no cell of the design moved. Routing starts from
       that stage and routes their tie nets with the design.
     - The spare check on the routed layout: 2,220 spares in 58 clusters,
       every planned spare present, inputs on tie nets, outputs open (run
       record Area recovery: sign-off and checks).
   * - CR-2
     - Release 2.x's 18 um row-buffer channels and 24 um accumulator
       channel in a core 11.9 um narrower leave 7.4 um between the
       order-queue macro and the row buffer. The 14 um rule blocks that
       gap, so the request FIFO's rows vanish and the 55 ``rq_`` pins fall
       back under the order-queue macro.
     - serious
     - The channels go to the plan's minimums, 14 um for the row buffer
       and 20 um for the accumulator, which leaves a gap of 19.2 um beside
       the order queue. The 264 ``rr_`` pins still fit across the two
       row-buffer channels on M5 and M7.
     - The floorplan check (channels 14.03, 14.03 and 20.02 um, pin sides,
       keep-outs) and the placement trial's density map (run record Area
       recovery: floorplan and placement).
   * - CR-3
     - The starting utilization (5,489 + 4,538) / 16,088 um2 is 62.3%,
       against the requirement's 54% and the utilization check's 54 within
       1, so the check would fail on every compact build.
     - serious
     - The slot fixes the die, so the 54% that sized release 1.x's outline
       does not apply to release 3.0. Its starting utilization is the
       plan's derived 62.2%, held within 1 point and reported beside 54%.
     - The utilization check of release 3.0 (62.33%) and its self-test
       with 54% as target. The README's targets table.
   * - CR-4
     - A die area of at most 17,300 um2 would exceed 186 x 93 = 17,298 um2
       and cannot hold the edges: a die of 186.516 x 92.61 um passes while
       0.5 um wider than the slot. The floorplan check read release 1.x's
       outline from the common settings and would fail on any compact die.
     - serious
     - The limit is 17,298 um2, and the floorplan check reads the compact
       outline from the layout's own settings and holds each edge to the
       slot from the origin.
     - ``goals`` in the sign-off (17,273 um2). The floorplan check in CI
       on the compact placement, and its self-test with a die one site
       wider, one row taller and one site off the origin.
   * - CR-5
     - The spare check's reference layout defaulted to release 2.1's
       ``final.def``, so its tiles, clusters and reach would be release
       2.1's and not release 3.0's.
     - serious
     - The spare check takes release 3.0's own database before the spares
       (``6_cts.def``) as reference, and the control column's east edge at
       61.992 um, a third of the new die.
     - The spare check (43 tiles, 15 in the control column) and its
       self-test on release 3.0's layout.
   * - CR-6
     - A core of 181.68 x 88.68 um lies off the site and row grid (3,364.4
       sites, 328.4 rows).
     - minor
     - The core is 3,364 sites by 328 rows (181.656 x 88.56 um) in a die of
       3,444 sites by 344 rows (185.976 x 92.88 um).
     - The floorplan check (outline, core on the grid).
   * - CR-7
     - The lane region under the banks is about 40 um high, not 38 (46.0 in
       release 2.x), and cannot widen toward the row buffer, whose east
       halo ends at bank 0's west edge.
     - minor
     - About 88 x 40 um, from the banks' foot at 43.92 um and the row
       buffer's east edge at 95.3 um.
     - The placement trial's density map (lanes 54.1% of their free rows).
   * - CR-8
     - The rows outside the macros, halos and blocked gaps (about
       10,240 um2) fill to about 62% with release 2.3's 6,337 um2 of cells,
       not 60%.
     - minor
     - Corrected in the plan.
     - The density map's free rows (10,320 um2) and the utilization
       check's final figure (68.2%).
   * - CR-9
     - The project's path report and the hand-off timing report read the
       port budgets' reference register through the sign-off helper that
       picks the register whose clock arrival is nearest the mean. Under
       the router's own timer the helper takes a fallback that also counts
       the SRAM clock pins, so it picks another register than the sign-off
       run does. On release 2.3 the report read ``po_ready`` to
       ``u_output.held[2]`` 3.9 ps lower than the sign-off (+34.2 against
       +38.1 ps), and the 2.7 ps loss from release 2.2 that its record gave
       to a rerouted reset net is that choice alone.
     - minor
     - The reports err on the low side, so they hide no miss. The
       figures stand as recorded, and the records name the cause.
     - Run record Area recovery: sign-off and checks, the path compared
       term by term in both analyses on releases 2.3 and 3.0.
   * - CR-10
     - A change to a layout script shared by every release (the floorplan
       stage's pin order view, the route stage's start, the spare stage's
       options) redoes the stages that read it in every build folder.
     - minor
     - Each new behaviour stands behind a setting or variable whose default
       keeps the released path, and ``make signoff`` from a clean checkout
       rebuilds every release.
     - Release 2.1's stages rebuilt locally with the changed scripts gave
       ``final.def`` 6ecceee4aafc7180 again. The release run of ``make
       signoff``.
   * - CR-11
     - A run of release 2.1's utilization check, made to keep its report
       for comparison with the changed script, lost the quoting of release
       2.1's settings lists, so make laid release 2.1's stages from the
       clock tree to the end out again with the floorplan settings alone,
       in release 2.1's own folder.
     - minor
     - Release 2.1 was laid out again by its own rules to the same
       ``final.def`` (6ecceee4aafc7180) and ``final.odb``, and the checks
       of release 3.0 hold its layout files with ``-o`` so that no check
       starts a layout run.
     - The release run of ``make signoff``, which rebuilds release 2.1 bit
       for bit.

Review of the clock-gating patch
================================

The patch of release 2.1 (``low_power/rtl.patch``) was read against
release 1.1's RTL, register group by register group, for the coverage of
each enable, resets, scan, timing and what it leaves out. Rows LP-1 to LP-7
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - An enable narrower than its group's exact load drops an update,
       and nothing in the D logic would show it.
     - serious
     - Every enable contains the exact load term of its registers, and
       every register keeps its exact update in its D logic, so a wider
       enable only costs power.
     - ``make low-power-prove-rtl``: release 2.1's RTL against release
       1.1's, flop by flop with each gate as a load enable, and with the
       gates as latch cells. It fails on a copy whose link gates close
       during any pop (``make low-power-prove-rtl-selftest``). The locked
       testbench, twelve runs at 833 ps.
   * - LP-2
     - A register with a synchronous reset behind a gate that stays shut
       during reset keeps its old value.
     - serious
     - The free map, the row buffer's slot flags and the table valid bits
       open their gates while the synchronized reset is low. The other
       gated registers have no reset, as in release 1.1.
     - The proof of LP-1, and the four-state check of the synthesized and
       routed netlists.
   * - LP-3
     - A gate without a test enable stops its flops in scan shift.
     - serious
     - All 153 new gates take ``scan_en`` on their test enable.
     - The scan shift simulation through all 8 chains of the routed
       netlist (``make check-scan``).
   * - LP-4
     - The filter count's gate opened on any lookup. Under the sustained
       workload stage d holds a lookup while it waits for a free slot, and
       ``lookup_valid`` stays high, so the gate was open 98% of the time
       and the counts kept 253 of their 258 uW.
     - serious
     - The gate opens on a lookup that offers or matches its slot, or on
       the slot's release. The 32-way hit stays in the D logic.
     - Run record Power recovery: clock gates on the registers that load
       rarely, and the group power of release 2.1 (counts 3.3 uW).
   * - LP-5
     - The count gate's new enable takes the slot's match, a compare of
       two registers, which DR-19 asked to keep out of an enable.
     - minor
     - The match comes before the 32-way hit and the allocation that the
       D pins wait for, so the enable has more slack than those D pins.
     - The count gates' enable slacks on both parasitics of release 2.1.
   * - LP-6
     - The filter's key copies (148 flops, 0.19 mW on release 2.0) load
       every cycle. They change only when stage d loads, but a gate on that
       load holds only while the copies equal stage d's key, an invariant
       that the flop-by-flop proof cannot use.
     - minor
     - Not gated in release 2.1.
     - A known limit of the release.
   * - LP-7
     - The bag tracker's order moves onto the age gate, so that gate now
       drives 320 flops, and a new port (``slot_offer``) joins the filter
       and the row buffer.
     - minor
     - The age gate's enable (a bag opens) is exactly the order's load.
       The port is inside the block, and the block's ports are unchanged.
     - The clock check (slew at every tree pin), the pin check against
       release 1.1, and the proof of LP-1.
