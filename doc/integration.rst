=============================
Cavally-EGR integration notes
=============================

Cavally-EGR is a flat hard block (``cavally_egr``) on ASAP7 that gathers
and reduces embeddings for one DDR5 subchannel. The CXL memory buffer
carries four copies, one per subchannel. Each copy sits between the
host-side transaction layer, which abuts its north edge, and the
subchannel's channel controller, which abuts its south edge. The
configuration fabric reaches it on the west edge. It is fed from the
package's bumps through its own bump view and power grid.

The ports, registers and resets are specified in the interface
specification. The design, floorplan and budgets are in the plan.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Source and rule
   * - ``core_clk``
     - 1.1 GHz (909 ps)
     - The clock of the host-side transaction layer and the channel
       controller. The ``lk_``, ``po_``, ``rq_`` and ``rr_`` ports are
       synchronous to it.
   * - ``fabric_clk``
     - 400 MHz (2.5 ns)
     - The configuration fabric's AHB clock, asynchronous to
       ``core_clk``.

In scan shift both clock ports run at 100 MHz from the tester. The block's
own clock trees start at the two west pins. The port budgets below count
from the mean arrival of each clock at the block's port registers, so the
chip-level tree must deliver the partners' clocks at that arrival.

.. list-table:: Mean clock arrival at the port registers
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 257 ps
     - 187 ps
     - 147 ps
   * - ``fabric_clk``
     - 97 ps
     - 70 ps
     - 55 ps

These arrivals come from the sign-off run of the frozen RTL (build/final),
in both modes. The port registers of ``core_clk`` lie within 10 ps of its
mean at the slow corner, and those of ``fabric_clk`` within 4 ps.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted and
released asynchronously. Each is synchronized inside the block by two
flops of its own clock. Each must stay low for at least 40 ``fabric_clk``
cycles and at least 100 ns, with both clocks running. The partners on
``lk_``, ``po_``, ``rq_`` and ``rr_`` must be reset with ``core_rst_n``,
because transfers in flight at a core reset are lost on both sides. Either
reset can be applied alone. The interface specification, Resets, gives
what each does and what the other domain sees.

In ``test_mode`` each reset pin drives its domain's reset directly. In
functional operation ``scan_en`` and ``test_mode`` must be held at 0.

Port timing
===========

Each port is timed with a BUFx4 driver on inputs and a 5 fF load on
outputs. The outside delays below are the chip's share of the period, and
the block meets its own share.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 18 18

   * - Edge
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - North
     - ``lk_``, ``po_``
     - core
     - 450 ps
     - 480 ps
   * - South
     - ``rr_``, ``rq_``
     - core
     - 330 ps
     - 330 ps
   * - West
     - ``ahb_``
     - fabric
     - 1.1 ns
     - 1.1 ns
   * - Every edge
     - Every port in scan shift
     - both
     - 5 ns
     - 5 ns

Every input is registered before any logic, and every output, ready
signals included, comes from a register. No path runs from an input to an
output inside the block. The reset pins have no delay budget. They reach
only the first flop of their synchronizer, bounded to one core period
inside the block.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 14 14

   * - Edge
     - Ports and position
     - Pins
     - Layers
     - Partner
   * - North
     - ``lk_`` over the west part of the edge
     - 66
     - M5, M7
     - transaction layer
   * - North
     - ``po_`` over the east part of the edge
     - 263
     - M5, M7
     - transaction layer
   * - South
     - ``rr_`` under the row buffer, west of the middle
     - 264
     - M5, M7
     - channel controller
   * - South
     - ``rq_`` over the west part of the edge
     - 55
     - M5, M7
     - channel controller
   * - West
     - ``ahb_``, ``core_clk``, ``fabric_clk``, ``core_rst_n``,
       ``fabric_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 128
     - M4, M6
     - fabric and test

The exact pin positions are in the block's LEF. The east edge has no pins.
Signals inside the block use M1 to M7, and M8 and M9 carry only its power
grid, so chip-level signals must not cross the block.

Power
=====

Supply entry
------------

The package fixes supply entry at a checkerboard of 50 um squares aligned
to the block origin. Each square whose centre lies on the die holds a bump
at its centre, VDD where its column and row indices add to an even number
and VSS elsewhere. The block's bump view lists these bumps, and its grid is
fed from them alone, through an M9 mesh under the bumps. For the final
outline of 198.18 x 99.09 um there are 8 bumps, 4 of each net, at x = 25, 75, 125 and 175 um and
y = 25 and 75 um, with VDD at (25, 25), (125, 25), (75, 75) and (175, 75).
The bump view is generated from the final die size by
``flow/bumps/make_bumps.tcl``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Source
   * - Supply at sign-off (SS)
     - 0.63 V
     - requirement
   * - Macro power at full activity
     - 18.7 mW
     - requirement, per macro
   * - Standard-cell power at peak
     - 11.7 mW
     - sign-off power run, estimate
   * - Total power at peak
     - 30.6 mW
     - sign-off power run, estimate
   * - Static IR drop limit at peak, per rail
     - 2.4% (15.1 mV)
     - 3% at 1.25 times peak
   * - Static IR drop at peak
     - 1.52% on VDD, 1.29% on VSS
     - sign-off IR run, estimate

Peak power is the testbench's sustained workload on random BF16 rows with
all lanes busy. The measured figures come from the sign-off run of the
frozen RTL (build/final) at the slow corner. They are estimates, because
the macros' power is only the requirement's figures and the activity comes
from a simulation without cell delays. The drop limit covers the path from the bumps to the
cells, and drop in the package is outside it.

Scan
====

The block has 8 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Contents
   * - 0 to 6
     - ``core_clk``
     - Core-domain flops, lengths equal within 1%
   * - 7
     - ``fabric_clk``
     - Fabric-domain flops

In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
``scan_en`` opens every clock gate. A chain may invert, because the kit's
scan flop has only an inverted output. The length and polarity of each
chain are read from the stitched netlist. The macros are not scanned.

Hand-off views
==============

``make views`` builds the hand-off views from the final layout and puts
them in ``views`` under the build folder (``build/views`` by default, and
``build/final/views`` for the sign-off run of the frozen RTL):

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - View
     - File
     - Content
   * - GDS
     - ``cavally_egr.gds``
     - The layout with the cells merged in
   * - Netlist
     - ``cavally_egr.v``
     - The final netlist with scan stitched
   * - LEF
     - ``cavally_egr.lef``
     - The abstract, with pins, obstructions and supply pins
   * - Liberty
     - ``cavally_egr_SS.lib``, ``cavally_egr_TT.lib``, ``cavally_egr_FF.lib``
     - Timing views at the slow, typical and fast corners, written without
       the port drivers
   * - SPEF
     - ``cavally_egr.spef``
     - The extracted parasitics, one set, since the kit has one extraction
       corner
   * - SDC
     - ``cavally_egr_func.sdc``, ``cavally_egr_shift.sdc``
     - The functional and shift constraints

The SRAM timing views that the block's timing rests on are typical only,
so every timing figure of the block is an estimate until the macros have
characterized views.
