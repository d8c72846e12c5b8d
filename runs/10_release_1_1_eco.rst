Release 1.1: ERR_REUSE on the routed release 1.0 database
=========================================================

Release 1.1 adds ERR_STATUS bit 5, ERR_REUSE, which is set in every cycle in which the lookup at
the intake's decision stage waits because its bag is closed. The RTL, model and testbench changes
are patches in ``eco/`` that make applies to a copy in the build folder. The release 1.0 sources and
layout stay as they are.

The change
----------

The patched RTL registers the waiting condition in the intake (``ev_err_reuse``) and again in the
core registers (``error_event[5]``), as for bits 0 to 4, and keeps the sticky bit in
``error_status[5]``. The clear of bit 5 travels through the bridge in bit 5 of the staged
descriptor word, which only descriptor writes use. So the change adds three registers and changes
the next state of two: ``u_cdc_bridge.held_wdata[5]`` and ``u_cdc_bridge.held_rdata[5]``.

The cells come from ``eco/err_reuse.tcl``, a list written against the released database's
instance and net names. The resynthesized patched RTL was compared with the release netlist by
random-pattern signatures of every register input (256 patterns, flop outputs and ports as free
inputs, the request address drawn near ERR_STATUS so that its decode is exercised). Exactly the
five registers above differ. The release already holds both halves of the closed-bag term inside
``go``, the reset in 20 buffered copies and the ERR_STATUS decode, so the list reuses them:

.. list-table::
   :header-rows: 1

   * - Register
     - Cells added
     - Taken from the release
   * - ``u_intake.ev_err_reuse``
     - SDFHx1, NAND2x1, AO221x1, AND3x1
     - closed-bag halves, push_last, d_valid, core reset
   * - ``u_core_regs.error_event[5]``
     - SDFHx1, NOR2x1
     - core reset
   * - ``u_core_regs.error_status[5]``
     - SDFHx1, two INVx1, OA331x1
     - clear decode, request_wdata[5], core reset
   * - ``u_cdc_bridge.held_rdata[5]``
     - AND5x1, OR2x2 ahead of its D pin
     - ERR_STATUS read select (not a descriptor, address 0)
   * - ``u_cdc_bridge.held_wdata[5]``
     - AO22x1 ahead of its D pin
     - is_desc and its inverse, hwdata[5]

ERR_STATUS read 0 in bit 5 in release 1.0, so the read data gains the new bit by an OR on that
address alone, and no released gate loses its load.

Bounds, derived before the first run
------------------------------------

The sign-off configuration of release 1.1 holds these as goals on the frozen figures.

* cells_moved 0 and cells_resized 0. The released cells are locked and marked do-not-touch during
  the repair, which fails the stage if one changes.
* cells_added at most 245. The list adds 13 cells. Eleven timing ends are new or see a new driver:
  five D pins (three new registers, held_rdata[5], held_wdata[5]) and six scan inputs (the three
  new registers and the three released flops that now follow them in their chains). At FF a BUFx2
  adds about 8 ps against the release's 10 ps hold margin, so each end needs two hold buffers at
  most, 22 in all. The new paths are short against 909 ps and need no setup buffer. If fill is
  counted, each of these 35 cells opens at most two gaps in its row, closed by at most three fill
  cells each: 210.
* cells_removed at most 140, all fill: at most four fill cells under each of the 35.
* nets_rerouted at most 150. The list makes 57 pin connections, one net each at most, and a hold
  buffer touches two nets (44). The router may take up neighbouring wires where it fits the new
  ones in, allowed for with half as much again.

The stage
---------

``make eco`` runs the stage on ``build/flow/final.odb``, the release 1.0 layout (``final.def``
SHA-256 5ad15166442fec27), in a folder of its own:

1. ``flow/change.tcl`` takes the fill out, records the released cells, adds the list's cells and
   places each at the centre of the released pins that its nets reach, with every released cell
   locked, so that the legalizer moves only the new ones (at most 1.0 um from their targets). A
   list of buffered copies of one signal (the reset, push_last) is resolved to the copy nearest the
   cell. Each new register is clocked from the nearest leaf buffer of the ungated core clock
   (``clknet_leaf_66``, ``_35`` and ``_41``, 1.1 to 5.9 um away) and enters the scan chain ahead
   of the nearest released flop of that clock, so three core chains grow from 1,189 to 1,190 flops.
   Only the 43 nets whose pins changed lose their wires and are routed again.
2. ``flow/change_repair.tcl`` repairs hold at FF and then setup and hold at SS, each on extracted
   parasitics in a session of its own, with the release's margins (18 ps setup, 10 ps hold). The
   released cells are locked and marked do-not-touch, and the stage fails if one of them changes.
3. ``flow/change_finish.tcl`` puts the released fill back wherever no new cell stands (47,263 of
   47,289 cells), closes the gaps with new fill, and the GDS is streamed as for release 1.0.

The stage checks its own list. A misspelt released net and a new net with no load each stopped it
(``FLOW-FAIL: change list names net _11172x_, which the database lacks`` and ``new net
eco_reuse_pair_outx has 1 drivers and 0 loads``), and the repair stopped once on a released
inverter that hold repair had shifted by one site to make room, before the released cells were
locked in it too.

.. image:: ../doc/images/eco_change.png

The picture (``make eco-picture``) marks the 13 cells of the list in red and the 4 hold buffers
in blue on the die, with the macros in grey. The intake's cells sit above the row buffer macros
near the middle of the die, and the cells of the core registers and the bridge in the west third.

Two findings on the way:

* Hold repair by default also pads ends that meet the margin narrowly. With the released cells
  held it inserted 53 buffers on paths at 10.0 ps, so the stage asks for the missed ends only.
  The repair at FF then added four buffers: two on the new scan links (error_status[5] to
  desc_rdata[4], key_index[30] to error_event[5]) and two on the input paths of ``lk_data[7]`` and
  ``lk_data[47]``, which the one-corner session read under the 10 ps margin. The repair at SS
  changed nothing.
* A fresh checkout gives every source a newer date than a copied build, and the own checks of
  the change, run on that build, rebuilt the release layout from the patched netlist. The layout
  stages of both releases now wait on content stamps of their inputs, and the own checks of
  release 1.1 never name the patched netlist as the release's.

Results
-------

The sign-off command on the release 1.1 layout (``signoff/cavally_egr_eco.toml``, commit 81c7bda)
passed 29 checks, with 4 not applicable and ``record`` still to be written, and every goal:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 100 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  rtl          6 of 6 items passed, 374 s
   PASS  slack        36 of 36 items passed, 391 s
   PASS  gatesim      24 of 24 items passed, 1048 s
   PASS  goals        8 of 8 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.1
   * - cells_added
     - 245
     - 17 (the 13 of the list and 4 hold buffers, fill not counted)
   * - cells_removed, cells_moved, cells_resized
     - 140, 0, 0
     - 0, 0, 0
   * - nets_rerouted
     - 150
     - 52

The clock tree keeps its cells and places. Its only changes are the three new sinks, which the
configuration lists under ``except``, so the tree is frozen with them.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.0
     - Release 1.1
   * - setup, func SS / FF
     - +40.76 / +235.1 ps
     - +40.76 / +235.0 ps
   * - setup, shift SS / FF
     - +4,332.8 / +4,632.2 ps
     - +4,333.9 / +4,632.0 ps
   * - hold, func and shift, SS / FF
     - +33.88 / +9.30 ps
     - +37.18 / +10.16 ps
   * - clock skew / latency at SS
     - 33.5 / 268.2 ps
     - 33.6 / 268.3 ps
   * - cells, placed
     - 39,036
     - 39,053
   * - cell area
     - 6,115.2 um2
     - 6,117.6 um2
   * - wire length
     - 253,819 um
     - 254,124 um
   * - power, sustained workload at SS
     - 30.668 mW
     - 30.672 mW
   * - drop at peak (sign-off)
     - 1.306%
     - 1.306%
   * - drop at 1.25 times peak, VDD / VSS (``make ir-report``)
     - 1.832% / 1.797%
     - 1.832% / 1.797%

Every own check passed on the release 1.1 layout (``make eco-checks``): SLVT 3.1% (1,199 of 39,053),
utilization 53.9 / 55.5 / 58.4%, the placement and floorplan checks, clocks in both modes at SS, TT
and FF (8,326 core and 149 fabric flops, skew 35.2 ps at SS), scan shift through all eight chains
(``SCAN PASS: 8475 flops in 8 chains``, lengths 1,189 to 1,190), four-state reset of the patched
synthesis netlist and of the final one, the views read back in 12 of 12 steps, and the drop above.

``make eco-paths`` times every endpoint that the change touches (the D and scan inputs of the new
registers, the rewired D pins, the flops that now follow the new ones in their chains and those
behind a new buffer) and every flop within 10 um of a new cell, 2,717 endpoints, in both layouts on
their sign-off parasitics with the project's constraints. The five worst of each kind are in
``runs/eco_paths_excerpt.txt``. The worst setup path that the change touches has +169 ps (the read
path of ERR_STATUS into held_rdata[5], +219 ps before), and the neighbours' setup moved by 0.5 ps at
most. The worst hold path that it touches is the new scan link into error_status[5] at +10.2 ps,
and the neighbours' hold moved by 0.6 ps at most. The project's constraints read the ``lk_data``
input paths up to 0.8 ps lower than the sign-off command's port model.

Release run
-----------

A ``make signoff THREADS=4`` from a clean checkout of commit b18e530 took 65 minutes. It rebuilt
the release 1.0 layout bit for bit (``final.def`` SHA-256 5ad15166442fec27), which gave SIGNOFF PASS
with 29 checks passed, and the release 1.1 layout bit for bit as above (SHA-256 817c65d951a24a0a),
which gave SIGNOFF PASS with 30 passed, the record included. Every own check of both passed.
``signoff run signoff/cavally_egr_eco.toml --release`` on the same build gave SIGNOFF PASS with
nothing open. The verdict lines are in ``runs/signoff_excerpt.txt``. CI (``.ci/run`` from a clean
clone with an empty HOME) passed 14 steps with none failed in 8 min 14 s at commit 81c7bda.

Not checked
-----------

* The sign-off DRC ran on 40 of the die's 200 windows, as for release 1.0.
* The random-pattern comparison of the two netlists only guided the change list. The proof is the
  sign-off command's equivalence of the final netlist with the resynthesized patched RTL and with
  the patched RTL itself.
* The patched bench checks bit 5 exactly in the ``reuse`` run only (the verification plan,
  Release 1.1), and the model has no cycles.
* The views of release 1.1 were read back, but no chip-level timing was run with them.
