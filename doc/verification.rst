===============================
Cavally-EGR verification plan
===============================

The verification of Cavally-EGR rests on a self-checking top-level
testbench, written against the interface specification, which drives the
ports as the transaction layer, the channel controller and the AHB fabric
would. A reference model sets the expected results, protocol models check
the tag and duplicate-filter protocol before and beside the RTL, and the
sign-off command and the project's own scripts check the netlists and the
layout. A check that cannot run fails, and is never counted as a pass.

Reference model
===============

The reference model (``model/egr_model.py``) implements the interface
specification at the port level: descriptors and their checks, the row
address and shard, bag order, and the arithmetic of BF16 to FP32, FP32
addition in lookup order and rounding to BF16. It has no timing, so it
cannot say which lookups share a fetch, and gives FETCH_COUNT as a range.
The pooled sums do not depend on it, so the model predicts every pooled
beat bit for bit. Row-return errors are not modelled.

``model/test_model.py`` checks the model's arithmetic against exact
rational arithmetic with its own rounding, on directed and random
additions, every BF16 value, random roundings and the worked examples of
the interface specification. ``model/gen_vectors.py`` writes arithmetic
vectors and two port-level scenarios (one with every lookup error and edge
values, one with a table rewritten under traffic) into ``tests/cases``.
``make model`` runs these checks, replays the scenarios through the model
and runs the protocol models below. It runs outside CI.

The testbench's scoreboard implements the same rules in SystemVerilog and
checks itself against the worked examples of the interface specification.
Sign-off runs the bench in Verilator without DPI, so the scoreboard does not
call the model.

Testbench
=========

The bench (``tb/``) is written from the interface specification by an author
other than the RTL's. It contains a DRAM model on ``rq_`` and ``rr_`` with
configurable latency, reordering, gaps and stalls, a host model on ``lk_``
and ``po_``, an AHB-Lite master, and the scoreboard. Every run ends with
``BENCH PASS`` or ``BENCH FAIL``, has a watchdog, and all runs together stay
under 40 seconds. The runs are chosen by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - Sustained traffic over 8 tables with 16 bags open, every lookup to
       a random bag among the open ones, bags of 1 to 8 lookups, 3% of
       lookups repeating a recent row, rows returned within 20 to 60
       cycles and the output always ready. Prints FIGURE row_cycles over a
       window of 8,000 lookups (goal at most 8.0), and FIGURE
       sustained_start_ns and sustained_end_ns, the window from which the
       power run takes its activity. The rate is measured at these round
       trips only; at longer ones it is missed (the plan, Throughput).
   * - ``latency``
     - The latency case of the requirement, for a three-row bag and a
       one-row bag, the case where another bag's row is late, and the
       output stalled. Prints FIGURE latency_cycles (goal at most 16).
   * - ``gaps``
     - Row starts at every gap from 0 to 8 cycles, for one bag, two
       alternating bags and distinct bags, bags of edge values
       (infinities, NaN, overflow, flushed results), then drains in idle
       cycles at random gaps.
   * - ``order``
     - Bags that finish out of open order with rows returned far out of
       order, a finished bag waiting behind the oldest while the lanes stay
       busy, a lookup that joins a bag as its only queued lookup starts
       its row, a bag number used again in the cycle after its last beat,
       and a lookup for a closed bag.
   * - ``sharing``
     - Sharing while a fetch is outstanding, a descriptor rewrite between
       two lookups of one row, an error lookup followed by a valid one of
       the same row, a row updated in DRAM after it returned, a rewrite
       with the intake full, and two-word descriptor updates under traffic.
   * - ``errors``
     - Lookups to unwritten tables after reset, every check and its
       precedence, error lookups in every position of a bag, every ERROR
       response of the register map, back-to-back transfers (also with
       ``core_clk`` slowed to 3 ns), write one to clear, beats for free and
       complete slots, and a wrong ``rr_last``.
   * - ``core_reset``
     - A core reset alone in mid-traffic, with a bridge access in flight,
       accesses during the reset, and a lookup and a register read in the
       first cycle after it, once at the minimum length. A stale tag after
       the reset, and a reset with the output and rows stalled.
   * - ``fabric_reset``
     - A fabric reset alone in mid-traffic, a fabric reset in each cycle of
       a descriptor write through the bridge with a read-back, a fabric
       reset while a descriptor write waits for the intake, a transfer
       selected during the reset and one pending when it begins, on a bus
       where another slave drives ``ahb_hready``.
   * - ``both_resets``
     - Both resets together at their minimum length at random points of
       traffic, and overlapping, then an access and a lookup in the first
       cycle after. Resets in ``test_mode``, where each pin acts on its
       domain directly.
   * - ``backpressure``
     - Random stalls on every port, every slot taken, the order queue full
       of lookups that share one held row, the request FIFO full, and the
       output stalled while bags finish.
   * - ``random``
     - Everything at once with random settings and descriptor rewrites.
   * - ``reuse``
     - Release 1.1 only. Lookups that wait at the filter for their closed
       bag, clears and resets of ERR_REUSE, and a bag number used again in
       the first cycle after its last beat (see Release 1.1).

Every run uses the functional clock periods, except for 12 pairs of
back-to-back descriptor reads in the ``errors`` run, which are made with
``core_clk`` at 3 ns. At 909 ps the first read's acknowledge can still be
high on the fabric side when the second read is ready to launch, but it
falls at the edge at which the request would rise, because the
synchronizers of an RTL simulation never take the third cycle that the
interface specification (Resets, Minimum length) allows for. The bridge's
busy condition then changes only the number of wait states, which the
interface leaves free. With the slower core clock the acknowledge is still
high when the second request rises, so a bridge that launched without
waiting for it would end the second read with the first read's data.

The scoreboard checks every pooled beat against the expected sum, the
order of bags, ``po_bag`` and ``po_last``, that every request names a valid
row of its table with a tag not in use, that a row is fetched again only
when the rules allow it, and the counters and error bits against its own
counts.

Gate-level simulation
=====================

Sign-off runs every bench run on the synthesized netlist and on the final
netlist, from three random start states and from all ones, with the kit's
cell models and no delays. Memories and uninitialized variables start
random too, so these runs show that no state is assumed after reset that
reset does not set.

Mutants and coverage
====================

Sign-off inserts mutants into the RTL: 30 drawn over all modules, of which
the runs must catch 26, and 20 in control logic, of which they must catch
14. This check runs from the first landing whose testbench passes, and a
surviving mutant is answered with a better test. Line and branch coverage
of all runs together must reach 90%. CI runs bench, coverage and mutants on
the shipped design, release 3.0's sources with its sign-off configuration
(``make compact-front``), and the bench alone on release 1.0's sources.

Equivalence
===========

The equivalence tool proves the synthesized netlist and the placed netlist
equal to the RTL, in CI and in ``make signoff``. Scan is held off
(``scan_en`` at 0) and the scan outputs are left out of the comparison.
Sign-off also compares the final netlist with the synthesized netlist and
with the RTL, register by register.

Protocol models
===============

The tag protocol (slot allocation, sharing, out-of-order return, per-bag
order and release) and the duplicate filter's same-cycle match, insert and
release were model-checked in Murphi (``model/murphi``) before their RTL was
written. ``make model`` runs both with the rumur model checker, its C
compiled with ``-O2 -mcx16``, outside CI, and fails a model that runs
past five minutes.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Model
     - Contents and size
     - Run
   * - ``tag_protocol``
     - Messages between the units and the memory, one step each. A message
       that the receiving state does not expect is an error. 2 slots, 2
       bags, 2 tables of one index each, 3 order-queue entries, rows of 2
       beats.
     - 1,470,689 states in 48 s, no error
   * - ``intake_pipeline``
     - The skid buffer, the intake stages, the filter, the reference counts
       and the lookup-order queue with its SRAM and head cache, cycle by
       cycle, with only the stalls and bypasses of the plan. 2 slots, 2
       bags, 1 key, 3 entries, rows of 2 beats and 2 lane cycles, at most 6
       lookups and 1 descriptor write from reset.
     - 1,804,229 states in 128 s, no error

Both check ownership (a slot's count equals the lookups that still need its
row, and no lookup names a free slot), data (a lookup reduces a row of its
own key from a fetch outstanding when it was matched or issued later, and
never one issued before a descriptor write that preceded its match), bag
and row order, and freedom from deadlock. Deadlock freedom means that from
every reachable state a state with nothing in flight can be reached, with
the memory returning every request and the host stopping. Switches in each
model put in one known fault at a time, and ``make model-faults`` checks
that each of them fails.

Larger sizes ran past five minutes and were cut. The message model leaves
out timing, the request FIFO, counters and error bits, the kinds of error
lookup, the accumulator and output (a bag leaves in one step when it is
oldest and reduced), and resets. The pipeline model leaves out the parity
wait and forced drains, output back-pressure, error lookups, a full
request FIFO, the ``rr_`` input register, descriptor contents and range
checks, and resets. Those parts are covered by the bench.

The findings and the rules that follow from them are in the plan, Protocol
model findings. Each counterexample is a directed case in a bench run:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Case
     - Counterexample
     - Bench case
   * - F1
     - Pop and append on a one-entry list in one cycle
     - ``+test=order``, a lookup that joins a bag as its only queued
       lookup starts its row, at 12 offsets for each of the 16 bags
   * - F2
     - Back-to-back lookups of one row
     - ``+test=backpressure``, 64 lookups of one held row, exactly one
       request
   * - F3
     - Increment and decrement of one count in one cycle
     - None, the case cannot be reached
   * - F4
     - Lookup for a closed bag with an older bag open
     - ``+test=order``, a bag number used again in the cycle after its
       last beat, the legal edge. The host error itself deadlocks by
       design and is not run.
   * - F5
     - A younger bag fills the queue while the oldest waits
     - ``+test=order``, a finished bag waits behind the oldest while 120
       lookups of younger bags keep the lanes busy

Timing, layout and power
========================

The sign-off command checks setup and hold in ``func`` and ``shift`` at the
slow and fast corners with extracted parasitics and 5% on-chip variation,
the port budgets, clock crossings, slew, capacitance and fanout,
placement, routing, the power grid, static IR drop at the workload's power,
DRC and LVS. ``signoff run --early`` checks the constraints and taps on the
placed layout in CI.

Own checks
==========

These scripts cover what the sign-off command does not measure, and run in
``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Check
     - Pass condition
     - Make target
   * - Scan shift
     - A pattern shifted through every chain in ``shift`` arrives at its
       ``scan_out`` after the chain's length, with its polarity
     - ``check-scan``
   * - Four-state reset
     - After both resets at their minimum length, no control output is
       unknown, on the synthesized and the final netlist
     - ``check-xprop``
   * - Vt mix
     - SLVT at most 35% of cells in the synthesized netlist and in the
       final layout
     - ``check-vt-synth``, ``check-vt``
   * - Utilization
     - The scan netlist and the macros at the floorplan within 1 point of
       54%, and the placed and final layouts at most 75%, fill excluded
     - ``check-utilization``
   * - Macros and supplies
     - Every macro placed inside the core, on the grid, facing west or
       east, apart from the others, and every supply pin on its net
     - ``check-placed``
   * - Clock tree
     - Every flop and SRAM clock pin measured once, in both modes. Skew
       over the flops at most 5% of the period, insertion delay at most
       half of it, and SRAM clock pins within 10% of it from the flops'
       mean, for each clock at every corner and mode, and no pin of a tree
       over a clock-path slew limit of the constraints
     - ``check-clocks``
   * - Floorplan
     - Outline fixed at 198.18 x 99.09 um, 2:1 with long edges north and
       south, halos and
       blocked channels, pin sides and layers, macro orientation R0 or MY,
       8 chains with 0 to 6 balanced within 1%, no signal above M7
     - ``check-floorplan``

The latency and throughput targets are bench figures that sign-off reads as
goals, and the IR drop target is judged by sign-off at the workload's power
with the limit of 2.4%.

Each check was run once on a damaged copy of its input from build/final
and once on the input itself, through its make target with the input
named on the command line. The damaged files were kept out of the
repository.

.. list-table::
   :header-rows: 1
   :widths: 18 42 24 16

   * - Check
     - Damaged input
     - Result on it
     - On the input itself
   * - ``check-scan``
     - Final netlist with the scan input of one flop in chain 5 tied to 0
     - Fail, chain 5 passes no pulse within 40,000 cycles
     - Pass
   * - ``check-xprop``
     - Synthesized netlist with the D input of the ``po_valid`` flop
       tied to x
     - Fail, 200 unknown samples of ``po_valid``
     - Pass on both netlists
   * - ``check-vt-synth``
     - Synthesized netlist with every second cell renamed to SLVT
     - Fail, SLVT 53.4%
     - Pass, 6.8%
   * - ``check-vt``
     - Final DEF with every second cell renamed to SLVT
     - Fail, SLVT 52.2%
     - Pass, 4.3%
   * - ``check-utilization``
     - Placed DEF without the northern tenth of its rows
     - Fail, 60.6%
     - Pass, 54.4%
   * - ``check-utilization``
     - The placed DEF given as the floorplan's layout
     - Fail, 55.0% against 54% within 1
     - Pass, 53.9% at the floorplan
   * - ``check-floorplan``
     - Placed DEF with its die enlarged to 199.26 x 99.63 um, still 2:1
     - Fail, outline not the fixed one
     - Pass
   * - ``check-placed``
     - Placed DEF with ``u_accum.u_bank[1]`` turned to R180
     - Fail, orientation
     - Pass
   * - ``check-placed``
     - Placed DEF with ``u_accum.u_bank[1]`` moved by 1 nm in x and y
     - Fail, off the 48 nm macro step and off the edge-pin track
     - Pass
   * - ``check-floorplan``
     - Placed DEF with ``lk_valid`` moved to the south edge
     - Fail, pin sides
     - Pass
   * - ``check-clocks``
     - Functional SDC with the ``core_clk`` period halved to 454.5 ps
     - Fail at SS, skew 36.5 ps over 22.7 ps and latency 286.8 ps over
       227.2 ps
     - Pass at every corner and mode
   * - ``check-clocks``
     - Final DEF with the clock pin of ``u_accum.accum[0]`` disconnected
     - Fail at SS, 8,471 of 8,472 flops measured
     - Pass
   * - ``check-clocks``
     - Shift SDC with a 30 ps clock-path slew limit on ``core_clk``
     - Fail at SS, 79.8 ps at an SRAM clock leaf buffer
     - Pass
   * - ``check-clocks``
     - The check with the case analysis on ``scan_en`` kept, shift at SS
     - Fail, 1,583 of 8,472 flops measured
     - Pass
   * - ``check-clocks``
     - Final DEF with one leaf clock buffer shrunk to BUFx2
     - Pass (a miss of the check): flop clock slew 119.5 ps at SS, skew
       38.2 ps, and no clock-path slew limit is set
     - Pass
   * - ``macro_power_view.py``
     - A macro view whose power was already removed
     - Fail, no internal power group
     - Writes the view

The floorplan places each macro on a 48 nm step in y and with an M5 track
18 nm outside its edge pins in x. ``check-placed`` first compared the origin
only with the 1 nm manufacturing grid, which every DEF location at 1,000
units per micron is on, so the macro moved by 1 nm passed it and
``check-floorplan`` alike. It now reads the floorplan's settings and holds
each macro to that step and that track, and fails the moved macro.

``check-clocks`` times the routed layout with its extracted parasitics at
SS, TT and FF, once with each mode's constraints. In every mode the case
analysis on ``scan_en`` is released in the check's own session, because
the timer passes no rising edge through a clock gate whose test enable is
held at 1, and the gate's rising clock arc does not depend on that enable.
Before this the check saw 1,583 of the 8,472 flops in shift. It counts the
registers of the layout by master (8,472) and the SRAM clock pins (13),
and fails unless each is measured exactly once with a finite arrival. It
also reads the slew at every pin of each clock tree and fails where a pin
is over a clock-path limit of the constraints, which set none, so clock
slew is reported and held to no limit. The shrunk leaf buffer above is
therefore not caught by the project's check. The sign-off command's own
limit of 60 ps at TT on the flops' clock pins was not run on that copy.

Results
=======

The release run, a ``make signoff`` from a clean checkout of commit
b0ca403, gives these results, with SIGNOFF PASS and every own check
passing. Its layout is that
of build/r2 (the run records, closure with margins), on which the run
record was written again. Earlier runs of the
frozen RTL (build/final, and clean checkouts of 25237b8 and e032c32) gave
the same bench, coverage, mutant and equivalence results on the first
layout.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - Testbench on the RTL
     - All 11 runs pass (seed 1). FIGURE row_cycles 8.000 over 7,999
       lookups in 63,992 cycles, FIGURE latency_cycles 12.
   * - Gate-level simulation
     - All 11 runs pass on the synthesized and the final netlist, from
       three random starts and from all ones.
   * - Coverage
     - Lines 99.6% (679 of 682), branches 99.4% (310 of 312), against 90%.
   * - Mutants
     - 30 of 30 caught over all modules, and 19 of 20 in control logic,
       in the clean-checkout runs of e032c32, 16488ae and b0ca403. The survivor is the
       same-cycle pop term of the link write in ``egr_order_queue`` stuck
       at 0 (mutant 105). The build/final run, before the slow-clock
       descriptor reads, also left ``bridge_busy`` stuck at 0 in the
       launch of ``egr_ahb_regs`` (mutant 3) alive, at 29 of 30. Twelve
       draws were set aside by the command's rule, because each changes
       only a RAM's idle pins, unused reads, word order or scan mode, and
       were redrawn.
   * - Equivalence
     - The synthesized and the final netlist are equal to the RTL, and the
       final netlist to the synthesized one, at all 352 outputs, 8,472
       registers and 1,312 macro inputs, with ``scan_en`` and
       ``test_mode`` at 0.
   * - Clock crossings
     - Every crossing in ``func`` is listed and of its declared kind.
   * - Timing, layout and power
     - Pass at every mode and corner. The figures are in the plan,
       Sign-off results.
   * - Scan shift
     - 8 chains, 7 of 1,189 flops and one of 149, every chain inverting.
   * - Four-state reset
     - No control output unknown, on the synthesized and the final
       netlist.
   * - Vt mix, utilization, macros, clock tree, floorplan
     - Pass. SLVT is 3.1% of cells. Utilization is 53.9% at the
       floorplan, 55.5% placed and 58.4% final. The clock check measured
       8,472 of 8,472 flops and 13 of 13 SRAM clock pins in both modes at
       every corner.

After the ``errors`` run gained the descriptor reads at a slow core clock
(see Testbench), ``signoff run signoff/cavally_egr.toml -D
build=build/final --only bench,mutants`` was run again on the frozen RTL.
All 11 runs passed, in 1.9 s of simulation together, with FIGURE
row_cycles 8.000 and latency_cycles 12. The draw was the same. 30 of 30
mutants were caught over all modules and 19 of 20 in control logic.
Mutant 3 is now caught by the ``errors`` run, where a second read returns
the first read's word. The mutant was also built into a copy of
the RTL, and in Verilator the ``errors`` run failed on it at the first
slow-clock pair and passed on the RTL.

Mutant 105 survives, and no port shows it. It drops the condition that
skips the link write of ``egr_order_queue`` when a lookup joins a bag in
the cycle in which that bag's only queued entry leaves. The extra write
goes to the link of the leaving entry, which is freed at the same edge. A
link is read only when its entry leaves with a successor behind it, and
appending that successor writes the link again first, so the extra value
is never read. No bench check was added. The RTL also leaves old values
in the links of free entries and of each list's tail, so an assertion on
the links would have to tell an old value from the extra one, and none
was found that holds on the RTL and fails on the mutant. An earlier
side-by-side simulation in Verilator (4 seeds of 1,000,000 cycles, the
case reached about 54,000 times a seed) found no differing output. Its
harness was not kept.

``make prove-order-queue`` (``formal/``, outside CI) compares the two
designs formally. A script makes the mutated copy from the RTL at run time
and stops if the term is not found exactly once. The miter gives both
copies the same inputs and the same arbitrary start state, resets them in
the first cycle, and asserts that every output is equal in every cycle.
The inputs are constrained as the intake and the reorder stage drive them.
A push comes only after a cycle out of reset with ``queue_full`` low, a pop
takes only a bag whose ``head_valid`` is set, and ``scan_en`` is 0.
Resets may come at any cycle. The SRAM is the project's macro model, in
which a read of the word being written gives free data in each copy. The
kit's clock gate is replaced by a latch model, and the clock toggles at
every solver step, so a cycle is two steps.

The invariants for induction are asserted in every step after the first.
Both copies agree on the free list, tails, open lists, head valid bits,
head caches, SRAM words and the fill after a pop, and on the head of every
open list. Links may differ only for free entries and for the tail of an
open list. Every open list's head and tail are live and belong to that
list, where a recorded owner per entry gives the bag of its push. The link
of every other live entry names a live entry of the same bag that recorded
this entry as the tail at its push, so no two links name the same entry.
While the bag's list is open, the named entry is not the bag's head.

That last invariant was first stated for every bag, open or not, and it
kept induction from closing. It is true in every reachable state but is
not inductive. To find the counterexample quickly, the prove task was run
at depth 1 with Yices. A failure is read from its trace, so it does not
rest on the solver's passes. The one-step window fails on that assertion.
In the trace, bag 6 holds one entry, 60, as head and tail, and the old
link of entry 60 names entry 20. Entry 20 is live with owner 6 but is not
in the list, and its link names itself, which the other invariants allow.
The pop of bag 6 frees entry 60 and empties the list, and
``head_entry[6]`` loads the old link. The head of the empty bag then
equals the successor of entry 20. The RTL leaves the head of an empty bag
at whatever link its last pop read, so no invariant can bound it. A pop
reads ``head_entry`` only for a bag with ``head_valid`` set, which implies
an open list, so the comparison is now made for open lists only. The links
of the two copies were not the gap. The mutant's extra write goes to an
entry that is freed at the same edge, which the comparison of links
already leaves out, and the counterexample involves the reference copy
alone.

Each assertion of the changed set was then checked alone for one step,
with the whole set assumed in the step before, by the SAT solver built
into Yosys. These checks ran on copies of the miter and RTL reduced to 8
entries and 4 bags, once with the latch model and two steps a cycle and
once with one step a cycle. Every assertion holds in both, and the first
form of the head comparison fails in both. On the full-size copy with one
step a cycle, the checks of the link comparison between the copies and of
the live successor, its owner and the head comparison had no result in 10
to 20 minutes each, and of the other checks only two were run there
(both hold). The four had no result in 15 minutes either when two more
invariants were assumed (distinct successors for every pair of entries,
and no successor equal to any open list's head), so these were not added.
The reduced copies and their scripts are not kept, and they prove nothing
about the full-size block. They indicate that the changed set is
inductive and that the solver, not a missing invariant, now limits the
proof.

``make prove-order-queue FORMAL_DIR=build/formal_h3 FORMAL_TIMEOUT=1800
FORMAL_JOBS=2`` was run on the RTL of release 1.0 with the changed miter.
The target fails because two tasks end without a result:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Task
     - Engine
     - Result
   * - ``fault``: ``pop_single`` dropped from the same term
     - abc bmc3, 40 steps
     - FAIL as required, in 81 s. ``head_slot`` and ``head_last``
       differ at step 16 (the eighth cycle after reset).
   * - ``bounded``: mutant 105
     - abc bmc3, 40 steps
     - No result in 1,800 s. Steps 0 to 17 passed (the reset cycle and 8
       cycles after it), the last one after 390 s.
   * - ``prove``: mutant 105 with the invariants above
     - smtbmc z3, k-induction, depth 4
     - No result in 1,800 s. The base case passed to depth 4 in 2 s.
       Induction had not decided the one-step window when the time ran
       out.

The same target at commit b0ca403, with the first form of the head
comparison, gave the same results for ``fault`` (in 127 s) and
``bounded`` (step 17 after 622 s). Its induction found a counterexample in
the one-step window after 21 minutes and in the two-step window after 8 s,
and had not decided the three-step window in 1,800 s. Two more runs on
that miter changed the depth or the engine. At depth 1, z3 had not decided
the one-step window within 1,800 s. abc pdr, with all assertions joined
into one output, did not converge within 1,500 s. On the changed miter,
abc pdr with one output per assertion was stopped after 5 minutes without
a result, and the induction command of ABC, with all assertions joined
into one output, had no result in 25 minutes.

Mutant 105 is therefore shown equal at the ports for 8 cycles after a
reset and not proved beyond, and it still counts as failed. The invariants
are not proved either. The survivor remains a known weakness of the
mutant score.

The bench's sustained run was also run on seeds 1 to 4 at RTL aab81fd
with the bench of a402a3e, and gave FIGURE row_cycles 8.000 on each.

Release 1.1
===========

Release 1.1 adds ERR_REUSE, bit 5 of ERR_STATUS (the interface
specification, Registers). The RTL, bench and model of release 1.0 stay
frozen. The change is three patches in ``eco/``, for the RTL, the model and
the bench, which ``make eco-source`` applies to a copy of the sources in
``build/eco/src``. The copy has its own ``design.json`` and file lists, and
its bench has a twelfth run, ``+test=reuse +seed=1``. ``make eco-model``,
``make eco-bench`` and ``make eco-bench-on-1.0`` run the model's self-test,
the patched bench on the patched RTL, and the patched bench on the frozen
RTL.

The scoreboard compares six bits of ERR_STATUS. It sees a lookup taken for
a bag that is closed and has not left, but not whether that lookup reached
the filter before the bag left. After such a lookup it therefore leaves bit
5 out of the comparison until the bench has read the bit in a directed
case. The ``order`` and ``fabric_reset`` runs take such lookups, and a copy
of the bench that compared bit 5 in every case failed both on the patched
RTL with ERR_STATUS at 0x21 where 0x01 was expected. Bit 5 is checked
exactly in the ``reuse`` run, in which the bench controls when each bag
leaves. The scoreboard checks every pooled beat and every counter in that
run as in the others.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case of the ``reuse`` run, in order
     - Check
   * - After reset
     - ERR_STATUS reads 0
   * - A lookup for bag 3 after its last lookup, with ``po_ready`` held
       low, read 40 cycles later
     - ERR_REUSE reads 1, and bag 3 has not left
   * - A write of 1 to bit 5 during that wait
     - ERR_REUSE still reads 1
   * - ``po_ready`` released, both instances of bag 3 leave
     - ERR_REUSE reads 1. Sums, LOOKUP_COUNT and ERR_LOOKUP_COUNT are as
       the scoreboard counts them, so the wait is no error lookup
   * - A DESC_LO write of all ones, then a write of 0 to ERR_STATUS
     - ERR_REUSE reads 1, so bit 5 of the staged word does not clear it
   * - A write of 1 to bits 4 to 0
     - ERR_REUSE reads 1
   * - A write of 1 to bit 5 after the wait
     - ERR_STATUS reads 0
   * - Two lookups of bag 5 on consecutive cycles, both with last set,
       the first one's row held
     - ERR_REUSE reads 1. After the row and both bags have left, a write
       of 1 clears it
   * - A fabric reset after a wait has ended
     - ERR_REUSE reads 1 after the reset
   * - A core reset while a lookup for bag 7 waits
     - Once STATUS bit 0 is clear, ERR_STATUS reads 0
   * - Bag 9 used again in the first cycle after its fourth pooled beat,
       four times, with the new lookup last or not
     - Each new lookup is taken one cycle after the beat, and ERR_REUSE
       reads 0 at the end

The model sets ERR_REUSE for a lookup that its caller marks as offered
before the bag left, and for the lookup that stalls the engine for good.
It has no cycles, so the clears that meet a wait are left to the bench.
Its self-test checks the bit, the writes of 0 and of 1, the counters, and
the sum of a bag opened by such a lookup.

Each new check was run once on a damaged input. The damaged copies of the
patched RTL were built in Verilator outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Damaged copy
     - Result of the ``reuse`` run
   * - Frozen RTL of release 1.0 (``make eco-bench-on-1.0``)
     - Fail at cycle 274, ``ERR_STATUS is 00000000, expected 00000020 with
       ERR_REUSE 1, after a lookup waiting for its closed bag``. The other
       11 runs pass
   * - ERR_REUSE set by any lookup at the filter
     - Fail at cycle 1974, ERR_STATUS 0x20 where 0 was expected after the
       bag numbers used again in the first cycle after their last beat
   * - Bit 5 of the clear taken from the staged DESC_LO word on every write
     - Fail at cycle 595, ERR_REUSE 0 after the write of 0
   * - Bit 5 of the clear taken from bit 4 of the write data
     - Fail at cycle 639, ERR_REUSE 0 after the write of 1 to bits 4 to 0
   * - Patched RTL given to ``make eco-bench-on-1.0`` as the frozen RTL
     - The target fails, since the ``reuse`` run passes

Results on the patched copy:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make eco-bench``
     - All 12 runs pass in Verilator (103 s with the build), with FIGURE
       row_cycles 8.000 and latency_cycles 12, and in the simulator in
       four states (7.0 s for all)
   * - ``make eco-bench-on-1.0``
     - Passes. The ``reuse`` run fails on ERR_REUSE as above and the other
       11 pass
   * - ``make eco-model``
     - The self-test and both scenarios pass
   * - ``signoff run signoff/cavally_egr_eco.toml --only lock,design,bench``
     - PASS for lock, design and bench, 12 of 12 runs in 1.9 s of
       simulation, 49 s in all
   * - The same with ``--only coverage,mutants``
     - PASS. Lines 99.6% (681 of 684), branches 99.4% (310 of 312).
       Mutants 30 of 30 over all modules and 19 of 20 in control logic,
       where the survivor is mutant 105 of release 1.0. 177 s

The lookup right behind the closing lookup of its bag is seen closed one
cycle earlier than the bag state shows it, but later cycles of the same
wait set the bit as well, so the case checks the bit and not that first
cycle. The delay of three cycles and a clear within three cycles of the
end of a wait are not checked, since every access is made at least 10
cycles after a wait begins or ends. Gate-level runs of the patched copy
were not part of this work.

Release 2.0
===========

Release 2.0, the 1.2 GHz speed grade, runs release 1.1's RTL and bench
unchanged. Its design description (``build/g1200/design.json``, made by
``make grade-source``) is release 1.1's with the core clock at 0.833 ns, so
the sign-off command runs every bench run with ``+period_ns=0.833``. The
fabric clock stays at 2.5 ns, so the interleaving of AHB transfers with
core cycles differs from release 1.1's runs.

On the grade's sign-off run, all 12 runs passed (FIGURE row_cycles 7.999,
latency_cycles 12), coverage was 99.6% of lines and 99.4% of branches, and
the gate-level runs passed. Mutants: 29 of 30 over all modules and 19 of
20 in control logic. The survivor in control logic is mutant 105 of release
1.0. The other survivor is new at 833 ps:

  ``egr_lane.sv:132``, bit 5 of ``big_extended`` stuck at 0 in
  ``big_extended - small_extended``, lane 4.

Release 1.1's run at 909 ps killed all 30 mutants of its draw. At 833 ps
no run of the bench shows this fault at the outputs. The bench is locked,
so a unit bench of the lane (``tests/unit/lane_tb.sv``, ``make
lane-test``) drives ``egr_lane`` directly with 17,995 operand pairs from
the reference model's arithmetic (``tests/unit/make_lane_vectors.py``):
every alignment shift for addition and subtraction, carry and borrow runs
ending at each bit, near-cancellation, rounding ties, special values and
random pairs, back to back, with gaps and with random stage enables. It
checks every sum bit for bit and fails on a hole in its coverage of shifts,
operand bits, carries and the position of the leading one. ``make
lane-test-mutant``, which CI runs, applies the surviving mutant and a
second one (the sticky bit of the addition) to a copy of the lane and
passes only if the bench fails on each. It kills both (3,834 and 237
mismatches). The sign-off command's mutation figure counts the system
bench alone, so it still lists the survivor.

Release 2.1
===========

Release 2.1 adds 153 clock gates to release 1.1's RTL (``low_power/rtl.patch``)
and runs release 1.1's locked bench unchanged at 833 ps, from its own design
description (``build/g1200_low_power/design.json``). Its function is shown
to be release 1.1's in three ways:

* The bench. On release 2.1's sign-off run all 12 runs passed (FIGURE
  row_cycles 7.999, latency_cycles 12), and so did the gate-level runs of
  the synthesized and routed netlists from four start states.
* A proof against release 1.1's RTL (``make low-power-prove-rtl``, in CI).
  The equivalence tool does not take RTL on both sides, so Yosys writes the
  patched RTL as generic gates, which are first proved equal to the patched
  RTL. These gates are then proved equal to release 1.1's RTL twice: with
  every flop paired with its release 1.1 twin and each gate taken as the
  load enable of its flops, and with the gates as latch cells and the flops
  free, where every behaviour of release 2.1 is one of release 1.1. No input
  is held. The proof fails both ways on a copy whose link gates close during
  any pop (``make low-power-prove-rtl-selftest``).
* The sign-off command's own proofs of the synthesized netlist against the
  patched RTL and of the routed netlist against the synthesized one, each
  over 8,475 registers and 1,312 macro inputs.

Each gate's enable contains its registers' exact load term, and each
register keeps that term in its D logic (design review LP-1). A gate that
stays open therefore changes no value: the sign-off command's mutation run
proved the mutant that holds a count gate's enable at 1 equivalent. Scan
shift runs through every new gate, since each takes ``scan_en`` on its test
enable (``make check-scan``, 8,475 flops in 8 chains).

Coverage was 99.6% of lines and 98.7% of branches. Two of the branches not
taken are new, the hold branches of the bag tracker's order
(``egr_bag_tracker.sv:83``) and of the table valid bits
(``egr_intake.sv:200``): their gates open only when the update is due or in
reset, so these branches run only with ``scan_en`` high. Mutants: 29 of 30 over
all modules and 19 of 20 in control logic. The survivors are those of
release 2.0: the lane's alignment subtraction at ``egr_lane.sv:132``,
which ``make lane-test-mutant`` kills, and the order queue's link write for
a leaving entry (mutant 106 of this draw, 105 of release 1.0's).

Release 2.2
===========

Release 2.2 adds spare cells to release 2.1's routed layout and leaves its
RTL, netlist of the function and bench as they are. The sign-off command
proves the routed netlist equal to release 2.1's synthesized netlist and to
its patched RTL (``equiv`` and ``rtl``, 8,475 registers), runs the locked
bench at 833 ps on the RTL and the gate-level netlist (all 12 runs, FIGURE
row_cycles 7.999, latency_cycles 12), and finds no fault in the spares'
structure: tied inputs, open outputs and the spare flops' tied clocks pass
``structure``, ``equiv``, ``rtl``, ``gatesim`` and ``constrained`` without
an entry (run record Spare cells: one-cluster trial). Coverage and mutants
are release 2.1's (99.6% of lines, 98.7% of branches, 29 of 30 mutants),
since the RTL is the same.

The project's checks on the layout with spares, each seen to fail on a bad
input:

.. list-table::
   :header-rows: 1

   * - Check
     - On release 2.2
     - Bad input that fails it
   * - Spare check (``make spares-check-spares``)
     - PASS: 2,343 cells in 60 clusters, inputs on their row's tie nets,
       outputs open, none in a macro halo, reach 16.6 um and 17.3 um
     - a copy with cluster 0 removed, and a copy with a spare output joined
       to a functional net (``make check-spares-selftest``)
   * - Clock check
     - PASS: 240 of 240 spare flops left out, 8,475 of 8,475 flops and 13
       SRAM clock pins measured in both modes at SS, TT and FF
     - the layout without the spare list, and a copy with one functional
       flop's clock cut, listed or not (``make check-clocks-spare-selftest``)
   * - Scan check
     - PASS: 8 chains, 8,475 flops in chains, the 240 spare flops the only
       ones outside, shift simulation through all chains
     - a netlist with one flop taken out of its chain, listed as a spare or
       not (``make check-scan-spare-selftest``, in CI on release 1.0's
       placed netlist)
   * - Floorplan check, chain coverage
     - PASS: 8,475 of 8,715 scan flops in chains, 240 listed spare flops
     - a spare list that leaves out one spare flop (``make
       check-floorplan-spare-selftest``)

The spares have no function, so no run exercises them. A metal-only change
that uses them needs its own proof of the changed netlist against its new
RTL, as release 1.1's change had.

Release 2.3
===========

Release 2.3 adds register CTRL (offset 0x05C, bit 0 SHARE_OFF) to release
2.2 in the metal layers. Its RTL is release 2.1's with
``eco/share_off_rtl.patch``, and its model and bench are patched by
``eco/share_off_model.patch`` and ``eco/share_off_bench.patch``. ``make
share-off-source`` applies these after release 2.1's patches to a copy of
the frozen sources in ``build/g1200_share_off/src``, and the bench runs at
833 ps from the copy's design description
(``build/g1200_share_off/design.json``).

The bench patch changes the locked bench in two places. The ``errors`` run
probed 0x05C as an offset outside the map and expected ERROR, which release
2.3 answers with OKAY, so that probe moves to 0x060, which stays outside
the map (design review MR-2). The checks of CTRL are added to the
``sharing`` run, after its own cases have drained, because the sign-off
command takes at most twelve runs. The bench keeps its 12 runs.

The scoreboard is told when each CTRL write begins and when its response
arrives. A lookup that is in the intake when a write begins, or that is
accepted before the response, may share or fetch. A lookup accepted after
the response to a write of 1 must fetch, and the scoreboard fails if it
shares. After a write of 0, a lookup is required to share only when the
outstanding fetch of its row came from a lookup accepted after the same
response, so a fetch of a lookup taken before the response leaves a later
lookup free (design review MR-1). When the scoreboard has
given a request to an earlier lookup that may share, and a later lookup
that must fetch is then left without a request, the two change places.
Every pooled beat, counter and error bit is checked as in the other runs.

The CTRL cases of the ``sharing`` run, in order:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Check
   * - Read of CTRL after the run's own cases
     - Reads 0, its reset value
   * - Writes of 1, 0xFFFFFFFE and 0xFFFFFFFF
     - CTRL reads 1, 0 and 1, so bits 31:1 read 0
   * - A lookup with a reserved bit set, a write of 1 to CTRL, then a
       write of 1 to ERR_STATUS bit 0
     - The CTRL write leaves ERR_RESERVED set, although its bit 0 crosses
       the bridge where that clear does. The clear still works, and CTRL
       reads 1 after it
   * - A fabric reset alone
     - CTRL still reads 1
   * - A core reset of 300 ns, with a write and a read of CTRL after
       STATUS bit 0 reads 1
     - Both end with ERROR. After the reset, STATUS bit 0 is clear and
       CTRL reads 0
   * - CTRL at 1, a core reset of the minimum length, then a read or a
       write of CTRL starting 0 to 7 fabric cycles after the reset ends,
       16 accesses
     - A read that ends OKAY returns 0. A write that ends OKAY reads back
       1, and one that ends with ERROR reads back 0. An access that starts
       7 fabric cycles after the reset must be served
   * - SHARE_OFF written 0 to 1 and 1 to 0 in mid-traffic, the first
       write of each direction with ``rq_ready`` held low across it
     - The read requests of each row, in the next table
   * - 300 core cycles of random traffic with SHARE_OFF at 1 (30% of
       lookups repeat a row, rows return after 10 to 100 cycles), then a
       core reset of the minimum length
     - STATUS bit 0 clears and CTRL reads 0. With the tables written
       again, two lookups of one held row give one request, so sharing is
       back on
   * - 400 lookups of random traffic with SHARE_OFF at 1 (4 tables, bags
       of 6, 40% of lookups repeating a row, 4% error lookups, rows after
       5 to 80 cycles)
     - SHARE_COUNT does not move, no lookup shares, and the pooled beats
       and counters are as the scoreboard counts them
   * - 12 writes of SHARE_OFF, alternately 0 and 1, at random points 50 to
       399 core cycles apart in random traffic, with ``rq_ready`` low in
       40% of cycles and rows returning after 40 to 200 cycles
     - Outcomes within the scoreboard's rules, counters as counted, CTRL
       reads 1 at the end. After a last write of 0, LOOKUP_COUNT equals
       FETCH_COUNT + SHARE_COUNT + ERR_LOOKUP_COUNT

In the directed writes, the DRAM model holds every row, so that each fetch
stays outstanding, and the bench counts the read requests per row on
``rq_``. In the first case of each direction, ``rq_ready`` is held low and
five misses of other rows (F1 to F5) fill the request register and FIFO,
so that A1 or L1 waits at the filter while the write is made. Each count
is exact unless a range is given:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Row
     - Lookups
     - Read requests
   * - SHARE_OFF written 1
     -
     -
   * - B
     - B1 fetched before the write, B2 accepted after the response
     - 2
   * - A
     - A1 waits at the filter, A2 accepted after the response
     - 2
   * - C
     - C1 to C3, all accepted after the response
     - 3
   * - E
     - E1 fetched before the write, E2 accepted before the response behind
       A1, E3 accepted after it
     - 2 or 3, since E2 is free
   * - S
     - S1 fetched and S2 shared it well before the write, S3 accepted after
       the response
     - 2
   * - F1 to F5
     - one lookup each
     - 1 each
   * - SHARE_OFF written 0
     -
     -
   * - G
     - G1 fetched with SHARE_OFF at 1, G2 and G3 accepted after the
       response
     - 1 or 2, since G2 finds only G1's fetch (MR-1)
   * - L
     - L1 waits at the filter, L2 accepted after the response
     - 1 or 2 (MR-1)
   * - H
     - H1 to H3, all accepted after the response
     - 1
   * - F1 to F5
     - one lookup each
     - 1 each

After the write of 1, SHARE_COUNT must also end where it stood just after
the response. After each case the rows are released, the bench drains and
every counter is compared with the scoreboard's.

The reference model takes SHARE_OFF when the engine is made or by a write
between two lookups, and keeps bit 0 only. With SHARE_OFF at 1 its
FETCH_COUNT is exact and SHARE_COUNT is 0. A write of 0 does not drain the
intake, so from such a write on the model counts the lookups taken while
SHARE_OFF was 1 as possibly shared, and FETCH_COUNT is a range again. Its
tests run one sequence of lookups and a descriptor write with and without
SHARE_OFF (the same pooled sums, counters, error bits and request
addresses, and FETCH_COUNT 6 against 4 to 6), writes of CTRL with bits
31:1 set, and the fetch and share ranges across writes of 1 and 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make share-off-bench``
     - All 12 runs pass in Verilator at 833 ps, with FIGURE row_cycles
       7.999 and latency_cycles 12, the figures of release 2.2's RTL
       (``make share-off-bench-figures`` compares them)
   * - ``make share-off-bench-on-2.2``, in CI
     - Passes. On release 2.2's RTL the ``sharing`` run fails at its first
       access to CTRL (``read of 0000005c ended with ERROR``) and the other
       11 runs pass
   * - ``make share-off-bench-selftest``
     - Passes. The ``sharing`` run fails, as it must, on a copy of the
       patched RTL whose filter ignores SHARE_OFF
       (``tests/cases/share_off_filter_ignored.patch``), and the target
       requires that the first failure names SHARE_OFF
   * - ``make share-off-bench-sim``
     - The 12 runs in the simulator in four states.
       All 12 pass (8 s); the workload's rate reads 8.000 row cycles there against 7.999 with Verilator.
   * - ``make share-off-model``
     - The model's tests pass, and both scenarios pass with sharing on and
       with SHARE_OFF set from reset: ``scenario_basic`` 37 bags with
       FETCH_COUNT 223 and SHARE_COUNT 0, ``scenario_descriptor`` 30 bags
       with FETCH_COUNT 143
   * - ``make share-off-front``, in CI (lock, design, bench)
     - Lock, design and bench pass, 12 of 12 runs, row_cycles 7.999 and latency 12 (SIGNOFF PARTIAL, as --only gives)
   * - Sign-off bench on the RTL and gate-level runs
     - bench 16 of 16 items and gatesim 24 of 24 in the full sign-off (run record Register CTRL in metal: sign-off of release 2.3)
   * - Coverage and mutants
     - 99.57% lines and 98.75% branches, mutants 29 of 30 (control 19 of 20)

The sign-off command's logic group was first run on the changed layout
alone (run record Sharing switch: first trial with the logic checks).
``equiv`` proved the next states, clocks and edges of all 8,476 registers
equal to the patched RTL synthesized again (``make share-off-synth``,
32,179 cells) and matched the CTRL flop under its spare name
(``spare_39_sdfh_1``). ``rtl`` passed 6 of 6 against the patched RTL,
``structure`` 7 of 7 and ``crossings`` 5 of 5. ``frozen`` passed 9 of 9,
with no change in the ports, pins, pin order, outline, base layers, M8,
M9 or clock tree beyond the CTRL flop, which its ``except`` entry names,
and 41 nets routed again against a bound of 41 counted from the change
list. Both proofs hold ``scan_en`` and ``test_mode`` at 0, so CTRL's place
in chain 1 rests on the scan shift simulation. The same checks in the full
sign-off: equiv 6 of 6, rtl 6 of 6 and frozen 9 of 9 again, and goals 9 of 9.

The checks of the spares, the scan chains and the clock tree take the
spare list of release 2.3, in which each spare is free or marked with its
role in the change:

.. list-table::
   :header-rows: 1

   * - Check
     - On release 2.3
     - Bad input that fails it
   * - Spare check (``make share-off-check-spares``)
     - PASS: 2,343 spares in 60 clusters, 17 in use with every input off
       the tie nets and an output loaded, 2,326 free with tied inputs and
       open outputs, reach 16.634 um and 17.293 um
     - the used list without the CTRL flop, failing on its four inputs off
       the tie nets, and a copy with its D moved back onto a tie net
       (``make share-off-check-spares-selftest``, after the layout as built
       passes)
   * - Scan check
     - PASS: 8 chains of 1,189, 1,191, 1,190, 1,189, 1,189, 1,190, 1,189
       and 149 flops, 8,476 in all, the 239 free spare flops the only ones
       outside, shift simulation through every chain, chain 1 included
     - release 2.2's self-test (``make check-scan-spare-selftest``, in CI
       on release 1.0's placed netlist)
   * - Clock check
     - PASS: 239 listed spare flops left out, 8,476 of 8,476 flops
       measured, ``core_clk`` skew 38.6 ps at SS (limit 41.6 ps), 30.0 ps
       at TT and 26.3 ps at FF, worst tree pin 74.4 ps at SS (limit 80 ps)
     - release 2.2's self-test (``make check-clocks-spare-selftest``), not
       run on release 2.3's layout

The CTRL flop's leaf, ``clknet_leaf_42_core_clk``, had 15 sinks arriving
at 259.0 to 259.7 ps at SS in ``func`` and has 16 arriving at 259.1 to
263.4 ps, CTRL at 259.5 ps. The other own checks of ``make
share-off-checks`` passed too: Vt, utilization, four-state reset, the
views read back in 12 of 12 steps, the drop report, the pin check against
release 1.1, the timing report, placement and floorplan.

The bench sees the filter only through the ports. For a lookup accepted
before the response to a write, it cannot tell on which side of the write
the lookup reached the filter, so those outcomes and the one-cycle lag of
the ``shareable`` flags behind CTRL (design review MR-5) are not checked
cycle by cycle. The CTRL cases run on seed 1 only. No proof compares the
patched RTL with release 2.1's while SHARE_OFF is 0, so the claim that
release 2.3 with sharing on behaves as release 2.2 rests on the 12 runs and
on the workload and latency figures. The 2,326 free spares have no
function, and no run exercises them.

Release 3.0
===========

Release 3.0 lays release 2.3's function out anew in a smaller outline. Its
RTL is release 2.3's, release 2.1's patched sources with
``eco/share_off_rtl.patch``, synthesized again at 833 ps, so CTRL is a
register in standard cells and its flop ``u_core_regs.share_off`` stands in
a core scan chain. The bench is release 2.3's: the locked bench of ``tb/``
with ``eco/bench.patch`` and ``eco/share_off_bench.patch``, both locked
now, run at ``+period_ns=0.833``. No run, case or model check was added.

The sign-off with ``--record`` on the layout of commit 2227b26 gave these
results (run record Area recovery: sign-off and checks):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - Testbench on the RTL
     - bench 16 of 16 items, FIGURE row_cycles 7.999 and latency_cycles 12
   * - Gate-level simulation
     - gatesim 24 of 24
   * - Coverage
     - Lines 99.57% (693 of 696), branches 98.75% (316 of 320)
   * - Mutants
     - 29 of 30 over all modules and 19 of 20 in control logic. The
       survivors are those of every release at 833 ps,
       ``egr_lane.sv:132`` and ``egr_order_queue.sv:130``
   * - Equivalence
     - ``equiv`` 6 of 6 against release 3.0's synthesized netlist (32,179
       cells) and ``rtl`` 6 of 6 against the patched RTL
   * - Ports
     - ``frozen`` 2 of 2, the ports and their order along each edge equal
       to release 2.3's ``final.def``

The project's checks of release 3.0 take its own outline, slot, starting
utilization and bump view. ``make compact-checks`` ran them on the routed
layout, then ``make compact-checks-selftest`` and ``make
compact-check-spares-selftest``, and each new rule was seen to fail on a
bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - On release 3.0
     - Bad input that fails it
   * - Floorplan check, slot rule
     - PASS on the placed and the routed layout: die 185.976 x 92.880 um
       from the origin within 186 x 93 um, channels 14.03, 14.03 and
       20.02 um, every port on its side
     - copies of the placed layout one site wider (186.054 um), one row
       taller (93.270 um) and one site off the origin, each read with
       settings whose outline is that die, so that the slot rule and not
       the outline rule fails them
   * - Utilization check
     - PASS: 62.33% at the floorplan against the plan's 62.2% within 1,
       the requirement's 54% reported beside it, 64.2% placed, 68.2% final
     - the same layout with the requirement's 54% as the target
   * - Drop report, bump view
     - PASS: 1.661% VDD and 2.272% VSS at 1.25 times its peak of
       31.781 mW
     - release 1.x's bump view, made for a die of 198.180 x 99.090 um, and
       the compact view less one bump
   * - Spare check, on release 3.0's database before the spares
     - PASS: 2,220 spares in 58 clusters, inputs on tie nets, outputs
       open, reach 14.66 um and 16.64 um
     - a copy with cluster 0 removed, and a copy with the output of
       ``spare_0_nand2_0`` joined to a functional net
   * - Clock check, leaf of a named flop
     - PASS: ``u_core_regs.share_off`` on ``clknet_leaf_23_core_clk``,
       18 sinks spread over 1.1 ps, clock pin slew 39.3 ps at SS.
       ``core_clk`` skew 35.2 ps at SS (limit 41.6 ps), worst tree pin
       77.6 ps (limit 80 ps), the 232 spare flops left out
     - a named flop that is not in the layout, and a spare flop whose
       clock pin is tied
   * - Scan check
     - PASS: 8 chains (4 of 1,190, 3 of 1,189, and 149), 8,476 flops, the
       232 spare flops the only ones outside, shift simulation through
       all 8 chains
     - release 2.2's self-test (``make check-scan-spare-selftest``, in CI
       on release 1.0's placed netlist)

The other own checks passed too: Vt (3.8%), four-state reset, placement,
the views read back in 12 of 12 steps and the hand-off timing report. In
CI, the floorplan and utilization checks run on release 3.0's placed
layout, which has no spares yet, so every scan flop must be in a chain
there. Their self-tests need the routed layout, which CI does not build,
so they run in ``make compact-checks`` outside CI.

In CI release 3.0's sources go through lock, design, bench, coverage and
mutants with release 3.0's own sign-off configuration (``make
compact-front``), so coverage and mutants are judged on the RTL that is
shipped; release 1.0's sources go through lock, design and bench. The
sign-off runs the bench on release 3.0's own netlists. The spares have
no function, and no run exercises them. No layout with ``LANES`` = 4 was
made, glitch power is not counted, the crossing check does not search
shift, the DRC deck ran on 38 of the die's 190 windows, and the SRAM views
are typical only.

Not covered
===========

The schedule at 4 lanes is not verified, and only ``LANES`` = 8 is run. A
stray beat for a slot that is waiting cannot be detected by the design, so
no run checks it. The glitch-freedom and reconvergence of the clock
crossings are not proved. The bridge's handshake is instead exercised by
resets in each cycle of a transfer. The crossing check searches only
``func``, and leaves pulse widths and the stability of held data to the
bench. The ASAP7 kit has no LVS deck, so the layout's metal and vias are
traced to the cells' pins and no device is extracted, and the DRC deck
runs on 40 of the die's 200 windows. Gate-level runs have no cell delays,
so glitch power is left out of the power figures.
