=============================
Cavally-EGR integration notes
=============================

Cavally-EGR is a flat hard block (``cavally_egr``) on ASAP7 that gathers
and reduces embeddings for one DDR5 subchannel. The CXL memory buffer
carries four copies, one per subchannel. Each copy sits between the
host-side transaction layer, which abuts its north edge, and the
subchannel's channel controller, which abuts its south edge. The
configuration fabric and the tester reach it on the west edge. It is fed
from the package's bumps through its own bump view and power grid.

The ports, registers and resets are specified in the interface
specification. The design, floorplan and budgets are in the plan. Unless a
figure names another run, it comes from the sign-off run of the frozen
RTL's layout (``build/final``).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Functional
     - Scan shift
     - Ports
   * - ``core_clk``
     - 1.1 GHz (909 ps)
     - 100 MHz
     - ``lk_``, ``po_``, ``rq_``, ``rr_``, ``core_rst_n``, scan chains 0 to 6
   * - ``fabric_clk``
     - 400 MHz (2.5 ns)
     - 100 MHz
     - ``ahb_``, ``fabric_rst_n``, scan chain 7

The two clocks are asynchronous in functional operation. Both clock trees
start at their west pins.

.. list-table:: Mean clock arrival, from the clock pin to the registers (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Registers
     - SS
     - TT
     - FF
   * - ``core_clk``, port registers
     - 257.1
     - 186.6
     - 146.9
   * - ``core_clk``, every register
     - 262.0
     - 191.4
     - 151.6
   * - ``fabric_clk``, port registers
     - 97.3
     - 69.8
     - 54.6
   * - ``fabric_clk``, every register
     - 99.3
     - 71.5
     - 56.2

The port-register figures are the sign-off report's (``clock_arrival_*``),
the same in both modes. The figures over every register come from
``make check-views`` on the same layout (see Hand-off views). The port
budgets count from the mean over every register, so the chip-level tree
must deliver each partner's clock at that arrival. The port registers of
``core_clk`` lie within 10 ps of their mean at the slow corner, and those
of ``fabric_clk`` within 4 ps.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Synchronized on
     - Minimum low time
   * - ``core_rst_n``
     - ``core_clk``
     - 40 ``fabric_clk`` cycles and 100 ns, with both clocks running
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 40 ``fabric_clk`` cycles and 100 ns, with both clocks running

Both resets are active low and may be asserted and released
asynchronously. Each is synchronized by two flops of its own clock, so its
domain enters and leaves reset at the second or third rising edge after
the pin changes. Either reset can be applied alone. The partners on
``lk_``, ``po_``, ``rq_`` and ``rr_`` must be reset with ``core_rst_n``,
because transfers in flight at a core reset are lost on both sides. The
interface specification, Resets, gives what each reset does and derives
its minimum length.

Port timing
===========

Every input is registered before any logic, and every output comes from
a register, so no path runs from an input to an output. Each budget counts
from the mean clock arrival over the block's registers, and the block is
signed off with a BUFx4 driving every input and 5 fF on every output.

The slacks below are the worst over each edge, timed in two ways by
``make check-views``, run on the sign-off layout with views written by
``make views`` with the view writer of commit 525582f. Flat is the routed block with its
parasitics and its own constraints. View is a one-instance top built from
the abstract and the Liberty view, with the partners' clocks at the mean
arrival and 5% on-chip variation.

.. list-table:: Functional mode, slack in ps
   :header-rows: 1
   :widths: 12 10 16 15 15 16 16

   * - Edge
     - Ports
     - Budget outside
     - Setup SS, flat
     - Setup SS, view
     - Hold FF, flat
     - Hold FF, view
   * - North
     - in
     - 450 ps
     - 44.7
     - 68.1
     - 15.3
     - 27.3
   * - North
     - out
     - 480 ps
     - 88.2
     - 98.0
     - 35.0
     - 40.1
   * - South
     - in
     - 330 ps
     - 156.7
     - 180.1
     - 20.1
     - 32.1
   * - South
     - out
     - 330 ps
     - 338.9
     - 348.5
     - 31.0
     - 36.0
   * - West
     - in
     - 1.1 ns
     - 1,016.8
     - 1,025.9
     - -0.5
     - 4.4
   * - West
     - out
     - 1.1 ns
     - 1,159.5
     - 1,161.3
     - 38.5
     - 40.4

In scan shift every port has a budget of 5 ns on its chain's clock, and the
worst setup slack is 4,340.3 ps flat (``core_rst_n`` at SS). The hold
slacks are those of the functional mode, since the minimum delays are the
same. The reset pins and the scan ends have no budget in functional
operation. The block bounds each of their wires to one core period, which
leaves at least 672 ps at SS.

The view reads the inputs better than the flat block by up to 23.6 ps at
SS, 15.9 ps at TT and 12.4 ps at FF on ``core_clk``. The flat block counts
an input's budget from its reference register's late clock arrival for
setup and its early one for hold, which lie 8 to 9% either side of the
mean. The top takes the partner's clock at the mean, because the chip's
own tree and variation stand in for the rest. The outputs agree within
12 ps. The check holds every port to 10% of its clock's mean arrival plus
5 ps.

Timing for both modes
=====================

The tables of this section come from ``make timing-report``.

Margins at the boundary
=======================

The tightest boundary paths are the north inputs, with 44.7 ps of setup
slack at SS (``po_ready``). Hold at the AHB write data inputs is at zero at
FF. The check's timer reads -0.5 ps on ``ahb_hwdata[19]``, and sign-off
reads +0.38 ps on its worst hold path, which starts at an AHB input. The
fabric's own hold margin on ``ahb_hwdata`` must therefore cover any skew
between its clock and the block's mean ``fabric_clk`` arrival. The block's
static drop at 1.25 times peak is 1.90% on VDD and 1.61% on VSS, which
leaves 1.10% and 1.39% of the 3% limit for any drop at the chip level that
adds to the block's.

Pins
====

North and south pins are on M5 and M7, which pass over the macros. West
pins are on M4 and M6. The east edge has no pins. Signals inside the block
use M1 to M7, and M8 and M9 carry only its power grid, so chip-level
signals must not cross the block. Supply pins are described under Power.

The bits of each bus are ordered along the edge by the pin placer, not by
index. The tables below are written by ``make pin-map`` from the routed DEF.

.. include:: pin_map.rst

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Chains
     - Clock
     - Flops each
     - Contents
   * - 0 to 6
     - ``core_clk``
     - 1,189
     - Core-domain flops
   * - 7
     - ``fabric_clk``
     - 149
     - Fabric-domain flops

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. In shift,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
``scan_en`` opens every clock gate, and ``test_mode`` makes each reset pin
drive its domain's reset directly. Every chain inverts, because the kit's
scan flop has only an inverted output. The lengths and polarities above
were read from the stitched netlist by the scan shift simulation of the
sign-off run. The macros are not scanned. In functional operation
``scan_en`` and ``test_mode`` must be held at 0.

Power
=====

Supply entry
------------

The package fixes supply entry at a checkerboard of 50 um squares aligned
to the block origin. Each square whose centre lies on the die holds a bump
at its centre, VDD where its column and row indices add to an even number
and VSS elsewhere. The block's bump view lists these bumps, and its grid is
fed from them alone, through an M9 mesh under the bumps. The die of
198.18 x 99.09 um holds 8 bumps.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - Bumps at (x, y) um
     - Pin shapes
   * - VDD
     - (25, 25), (125, 25), (75, 75), (175, 75)
     - M9, 104 um2 under each bump
   * - VSS
     - (75, 25), (175, 25), (25, 75), (125, 75)
     - M9, 104 um2 under each bump

The abstract LEF carries the M9 shapes as the supply pins. The bump view is
``flow/bumps/cavally_egr.bumps``, generated from the die size by
``flow/bumps/make_bumps.tcl``.

Power per rail
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - VDD
     - VSS
   * - Supply at sign-off (SS)
     - 0.63 V
     - 0 V
   * - Current at peak (30.6 mW)
     - 48.5 mA
     - 48.5 mA
   * - Mean current per bump
     - 12.1 mA
     - 12.1 mA
   * - Static drop at peak
     - 1.52% (9.6 mV)
     - 1.29% (8.1 mV)
   * - Static drop limit at peak
     - 2.4% (15.1 mV)
     - 2.4% (15.1 mV)

Peak power is the testbench's sustained workload on random BF16 rows with
all lanes busy, 18.9 mW of it in the macros at the requirements' figures.
The figures are estimates, because the macros' power is only those
figures and the activity comes from a simulation without cell delays. The
drop limit covers the path from the bumps to the cells, and drop in the
package is outside it.

Hand-off views
==============

``make views`` writes the views from the final layout into ``views`` under
the build folder (``VIEW_DEF`` and ``VIEW_GDS`` name the layout,
``VIEW_DIR`` the folder). ``make check-views`` reads them back, and fails
when a view is missing or unreadable, when an edge has no timed path, or
when a port's slack at the top differs from the flat block's by more than
the tolerance above. The netlist under the top gives the flat block's slack
within 4 ps at every port, corner and mode, and is held to 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Read back
   * - GDS
     - ``cavally_egr.gds``
     - Equal byte for byte to the layout's merged GDS, which sign-off
       checked for DRC and LVS.
   * - LEF
     - ``cavally_egr.lef``
     - Read at the one-instance top, whose ports are its pins.
   * - Liberty
     - ``cavally_egr_SS.lib``, ``cavally_egr_TT.lib``,
       ``cavally_egr_FF.lib``, ``cavally_egr_shift_SS.lib``,
       ``cavally_egr_shift_TT.lib``, ``cavally_egr_shift_FF.lib``
     - Each timed at the top against the budgets of its mode, port by
       port against the flat block at its corner.
   * - Netlist
     - ``cavally_egr.v``
     - Read under the one-instance top with the SPEF and the block's own
       constraints, port by port against the flat block.
   * - SPEF
     - ``cavally_egr.spef``
     - Read by the flat timing of the routed DEF, one corner per session,
       and under the top with the netlist (``read_spef -path``).
   * - SDC
     - ``cavally_egr_func.sdc``, ``cavally_egr_shift.sdc``
     - Equal to the committed constraints. Run with and without
       ``::hand_off_views``, each sets the drivers only without it.

Each Liberty view is written in a session of its own, with one corner
loaded, on the handed-over SPEF. It is written without the port drivers
(``::hand_off_views``), because the timing model counts the driver of the
clock port into every arc, which the chip would count a second time with
its own driver. The SDC files keep the drivers for sign-off.

The check was seen to fail on bad inputs. A Liberty view with the timing
arcs of ``po_ready`` deleted failed with that port timed flat but not at
the top, and so did a netlist without the output buffer of
``po_data[255]``. A GDS other than the layout's failed the comparison. A Liberty view cut short failed as unreadable. A functional SDC
without the driver condition failed, both as a copy that differs from the
committed file and, given as the committed file, on its drivers. The views
of ``build/final/views``, written before commit 525582f, failed with up to
162 ps of difference (``po_last``) and a hold miss at the top of 20 ps on
the north outputs, because their timing saw no wires, and they have no
shift views. They must be written again with ``make views``.

Known limits
============

* The timing model is written at nominal delay whatever derates the
  session sets, so the top must apply its own on-chip variation to the
  block's arcs.
* The view turns the functional bounds on the reset and scan pins into
  clocked arcs and leaves out the bound on ``scan_out``. In functional
  operation these pins are therefore not timed correctly from the view.
* The SRAM timing views are typical only, so every timing figure through
  a macro is an estimate until the macros have characterized views.
* Read under a top with ``read_spef -path``, the netlist loses the delay
  of the wire from an output's last cell to its pin, up to 4 ps.
* The check restates the budgets and clocks of the constraints for the
  top, so a change to them must be made in both.
