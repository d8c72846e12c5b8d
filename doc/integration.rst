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
figure names another run, it comes from the signed-off layout, which the
flow of commit 594ffb4 builds (``final.def`` SHA-256 5ad15166442fec27),
and from the sign-off run on it.

These notes serve releases 1.0, 1.1, 2.0, 2.1, 2.2, 2.3 and 3.0. Release
2.0, the 1.2 GHz speed grade, release 2.1, the grade with its power
recovered, release 2.2, release 2.1 with spare cells, release 2.3, release
2.2 with a register that turns fetch sharing off, and release 3.0, release
2.3's function in a smaller outline, have sections of their own below.
Release 1.1 adds ERR_STATUS bit 5 and keeps the ports, pins, outline, grid,
clock tree and budgets of release 1.0. Its views come from ``make eco-checks``, and its
figures differ from those here by the amounts that the release notes give
(hold at FF +10.16 ps in place of +9.30 ps, 17 more cells).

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
     - 268.2
     - 195.8
     - 154.5
   * - ``core_clk``, every register
     - 272.8
     - 200.1
     - 158.8
   * - ``fabric_clk``, port registers
     - 97.2
     - 69.5
     - 54.2
   * - ``fabric_clk``, every register
     - 99.0
     - 71.0
     - 55.6

The port-register figures are the sign-off report's (``clock_arrival_*``),
the same in both modes. The figures over every register come from
``make check-views`` on the same layout (see Hand-off views). The port
budgets count from the mean over every register, so the chip-level tree
must deliver each partner's clock at that arrival. The skew over the port
registers at the slow corner is 22.0 ps (the sign-off report's
``port_skew_ns``).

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
     - 40 cycles of each clock and 100 ns, with both clocks running
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 40 cycles of each clock and 100 ns, with both clocks running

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
``make check-views``, run on the signed-off layout with the views that
``make views`` wrote from it. Flat is the routed block with its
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
     - 74.1
     - 97.3
     - 9.8
     - 22.6
   * - North
     - out
     - 480 ps
     - 79.2
     - 88.2
     - 37.9
     - 43.3
   * - South
     - in
     - 330 ps
     - 127.9
     - 151.0
     - 10.9
     - 23.8
   * - South
     - out
     - 330 ps
     - 283.7
     - 292.9
     - 37.9
     - 43.3
   * - West
     - in
     - 1.1 ns
     - 1,002.8
     - 1,012.0
     - 14.6
     - 19.6
   * - West
     - out
     - 1.1 ns
     - 1,136.2
     - 1,138.1
     - 43.3
     - 45.3

In scan shift every port has a budget of 5 ns on its chain's clock, and the
worst setup slack is 4,509.3 ps flat (a west input at SS). The hold
slacks are those of the functional mode, since the minimum delays are the
same. The reset pins and the scan ends have no budget in functional
operation. The block bounds each of their wires to one core period, which
leaves at least 650 ps at SS.

The view reads the inputs better than the flat block by up to 23.4 ps at
SS, 16.8 ps at TT and 13.2 ps at FF on ``core_clk``. The flat block counts
an input's budget from its reference register's late clock arrival for
setup and its early one for hold, which lie 8 to 9% either side of the
mean. The top takes the partner's clock at the mean, because the chip's
own tree and variation stand in for the rest. The outputs agree within
10 ps. The check holds every port to 10% of its clock's mean arrival plus
5 ps.

Timing for both modes
=====================

The tables of this section come from ``make timing-report``, which times
the routed layout with the handed-over SPEF in one session for each mode
and corner. The report and its excerpt are written under ``timing`` in the
build folder, and ``make timing-excerpt`` copies the excerpt to
``runs/timing_excerpt.txt`` (``make ir-excerpt`` does the same for the drop
report), so a sign-off run leaves ``runs`` as checked out. No endpoint fails
setup or hold in either mode at any corner, and every one of the 8,480
register clock pins is clocked in both modes. The SPEF is the layout
tool's extraction, which carries about 12% more wire capacitance than the
sign-off command's own, so setup reads up to 15 ps worse here than at
sign-off (+25.8 ps against +40.8 ps at SS) and hold within 1 ps.

.. list-table:: Functional mode, slack and clock figures in ps
   :header-rows: 1
   :widths: 10 14 15 15 30 16

   * - Corner
     - Clock
     - Setup WNS
     - Hold WNS
     - Latency min / mean / max
     - Skew
   * - SS
     - ``core_clk``
     - 25.80
     - 34.61
     - 260.5 / 272.7 / 295.7
     - 35.3
   * - SS
     - ``fabric_clk``
     - 1002.82
     - 42.38
     - 96.1 / 99.0 / 102.3
     - 6.2
   * - TT
     - ``core_clk``
     - 179.08
     - 17.49
     - 188.8 / 200.1 / 215.6
     - 26.9
   * - TT
     - ``fabric_clk``
     - 1110.63
     - 24.79
     - 67.9 / 71.0 / 74.4
     - 6.5
   * - FF
     - ``core_clk``
     - 233.03
     - 9.84
     - 147.6 / 158.8 / 172.5
     - 24.9
   * - FF
     - ``fabric_clk``
     - 1170.23
     - 14.55
     - 52.4 / 55.6 / 59.2
     - 6.8

.. list-table:: Scan shift, slack and clock figures in ps
   :header-rows: 1
   :widths: 10 14 15 15 30 16

   * - Corner
     - Clock
     - Setup WNS
     - Hold WNS
     - Latency min / mean / max
     - Skew
   * - SS
     - ``core_clk``
     - 4315.58
     - 34.61
     - 260.5 / 272.7 / 295.7
     - 35.3
   * - SS
     - ``fabric_clk``
     - 4602.82
     - 42.38
     - 96.1 / 99.0 / 102.3
     - 6.2
   * - TT
     - ``core_clk``
     - 4513.71
     - 17.49
     - 188.8 / 200.1 / 215.6
     - 26.9
   * - TT
     - ``fabric_clk``
     - 4710.63
     - 24.79
     - 67.9 / 71.0 / 74.4
     - 6.5
   * - FF
     - ``core_clk``
     - 4619.72
     - 9.84
     - 147.6 / 158.8 / 172.5
     - 24.9
   * - FF
     - ``fabric_clk``
     - 4770.23
     - 14.55
     - 52.4 / 55.6 / 59.2
     - 6.8

The port-group slacks of the functional mode are those of the flat
timing under Port timing. In scan shift every port has 5 ns outside, and
the worst port slack is 4,509 ps for setup (west inputs at SS) and 9.8 ps
for hold (north inputs at FF, as in the functional mode).

Margins at the boundary
=======================

The tightest boundary paths for setup are the north inputs, with 74.1 ps
of slack at SS flat. For hold they are the lookup and row-return inputs
into their skid buffers, with 9.3 ps at FF at sign-off (``lk_data[7]``)
and 9.8 ps by the flat timing above. These margins are what the
block leaves for skew between the partners' clocks and the block's mean
arrival, and for the few picoseconds that flat timing at the top reads
worse than the block alone. The block's static drop at 1.25 times peak is
1.83% on VDD and 1.80% on VSS by the hand-off report, which leaves 1.17%
and 1.20% of the 3% limit for any drop at the chip level that adds to the
block's.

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
   * - Current at peak (30.9 mW)
     - 49.0 mA
     - 49.0 mA
   * - Mean current per bump
     - 12.2 mA
     - 12.2 mA
   * - Static drop at 1.25 times peak, hand-off report
     - 1.83% (11.5 mV)
     - 1.80% (11.3 mV)
   * - Static drop limit at 1.25 times peak
     - 3% (18.9 mV)
     - 3% (18.9 mV)

Peak power is the testbench's sustained workload on random BF16 rows with
all lanes busy, 18.7 mW of it in the macros at the requirements' figures.
The power and drop come from ``make ir-report``, described in the plan,
Drop at 1.25 times peak, whose excerpt is ``runs/ir_peak_excerpt.txt``.
The sign-off command's own solver reads 1.31% at peak on the worse rail.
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

The SPEF holds every net that has a wire. The drivers that it leaves
without parasitics are outputs that drive nothing, listed below. With no
load they are timed at zero load whether annotated or not, and no path
passes through them, so they need no parasitics. A net without a wire has
nothing to extract, and a pin without a net cannot be named in a SPEF.
The tie cells (381 in each layout) drive routed nets and are annotated,
and so is every port. ``make timing-report`` lists these drivers in
``unannotated.txt`` beside each session's summary and fails when one of
them has a load, which ``make timing-annotation-selftest`` shows on a
SPEF with one loaded net taken out. The totals are those of the timing
excerpts of releases 1.0, 2.0 and 2.1.

.. list-table:: Drivers without parasitics in the hand-off SPEF
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Driver
     - 1.0
     - 1.1
     - 2.0
     - 2.1
   * - Read data bits 8 to 63 of the order queue's SRAM
       (``u_order_queue.u_ram.u_macro/rdata_out``), which stores an 8-bit
       payload
     - 56
     - 56
     - 56
     - 56
   * - Inverted carry (``CON``) of a full adder (FAx1) whose carry is
       unused, on a net with no other pin
     - 36
     - 36
     - 36
     - 38
   * - The same, with the pin left unconnected
     - 8
     - 8
     - 5
     - 1
   * - Total
     - 100
     - 100
     - 97
     - 95

The check was seen to fail on bad inputs. A Liberty view with the timing
arcs of ``po_ready`` deleted failed with that port timed flat but not at
the top, and so did a netlist without the output buffer of
``po_data[255]``. A GDS other than the layout's failed the comparison. A Liberty view cut short failed as unreadable. A functional SDC
without the driver condition failed, both as a copy that differs from the
committed file and, given as the committed file, on its drivers. Views
written before commit 525582f failed with up to 162 ps of difference
(``po_last``) and a hold miss at the top of 20 ps on the north outputs,
because their timing saw no wires.

Speed grade 1.2 GHz (release 2.0)
=================================

Release 2.0 has release 1.1's function and drops into the same slot. Its
outline (198.18 x 99.09 um), bump view and pins are release 1.1's, shape for
shape: ``make check-pins`` compares the routed DEF and the abstract LEF of
the grade with release 1.1's and finds no difference in the outline, the
778 pins or the block view. The ports, budgets at the ports, register map,
resets and scan chains are release 1.1's, and so is the pin map.

What differs is below. The grade's views come from ``make grade-checks``
into ``build/g1200/views``, with the same names as release 1.x's, and
``make grade-check-views`` read them back in all 12 steps.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.x
     - Release 2.0
   * - Core clock
     - 909 ps (1.1 GHz)
     - 833 ps (1.2 GHz)
   * - Liberty views
     - written at 909 ps
     - written at 833 ps, from ``constraints/cavally_egr_1200_*.sdc``
   * - Clock-path slew
     - no limit in the constraints
     - 80 ps on every clock path, both modes (``set_max_transition
       -clock_path``); worst 68.6 ps at SS, 55.1 ps at TT, 51.3 ps at FF
   * - Clock latency at the flops, SS (mean), skew
     - 272.7 ps, 35.3 ps
     - 282.6 ps, 31.9 ps
   * - Tightest boundary paths, setup at SS
     - north inputs +74.1 ps
     - north inputs +33.9 ps, north outputs +59.8 ps
   * - Tightest boundary paths, hold at FF
     - north inputs +9.8 ps
     - fabric inputs +13.6 ps, north inputs +17.3 ps
   * - Power at the workload
     - 30.67 mW
     - 33.43 mW, 20.57 mW of it in the macros at the grade's figures
   * - Drop at 1.25 times peak, VDD and VSS
     - 1.83% and 1.80%
     - 2.31% and 2.23% (``runs/ir_peak_excerpt_1200.txt``)

The boundary figures come from the grade's hand-off timing report
(``runs/timing_excerpt_1200.txt``). A top that drives the block's north
inputs at 833 ps keeps the budget of 450 ps, since the grade's inputs are
timed to it. The clock slews inside the block were read with each clock
port driven as the constraints model it (BUFx4), so a top that drives the
clock ports with a slower edge must time the tree again.

Power recovery of the grade (release 2.1)
=========================================

Release 2.1 is release 2.0 with 153 more clock gates, smaller clock tree
leaves and its SRAMs clocked earlier, and draws 31.55 mW at the workload
against 33.43 mW. It has release 1.1's function and drops into release
2.0's slot: ``make check-pins`` finds no difference from release 1.1 in
the outline, the 778 pins or the block view. The ports, budgets at the
ports, register map, resets, scan chains (8, with 8,475 flops), clocks and
clock-path limit are release 2.0's. Its views come from ``make
low-power-checks`` into ``build/g1200_low_power/views``, with the same
names, and read back in all 12 steps.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.0
     - Release 2.1
   * - Power at the workload
     - 33.43 mW, 12.86 mW in the cells
     - 31.55 mW, 10.98 mW in the cells
   * - Clock gates
     - 120
     - 273 (the order queue's links, pointers and free map, the filter's
       counts, the row buffer's slot flags and the intake's table valid
       bits), each with ``scan_en`` on its test enable
   * - Clock tree
     - 417 BUFx12 and 73 BUFx16f
     - 550 BUFx6f, 47 BUFx12 and 34 BUFx16f
   * - SRAM clocks from the flops' mean at SS
     - the SRAMs on leaves beside the registers
     - -61.6 to +5.4 ps, the row buffer, descriptor and accumulator SRAMs
       one tree level earlier
   * - Clock latency at the flops, SS (mean), skew
     - 282.6 ps, 31.9 ps
     - 275.1 ps, 38.7 ps
   * - Worst clock edge at SS
     - 68.6 ps
     - 74.4 ps (limit 80 ps)
   * - Tightest boundary paths, setup at SS
     - north inputs +33.9 ps, north outputs +59.8 ps
     - north inputs +31.7 ps, north outputs +41.8 ps
   * - Tightest boundary paths, hold at FF
     - north inputs +17.3 ps
     - fabric inputs +19.2 ps, north inputs +20.6 ps
   * - Drop at 1.25 times peak, VDD and VSS
     - 2.31% and 2.23%
     - 1.91% and 1.92% (``runs/ir_peak_excerpt_1200_low_power.txt``)

The boundary figures come from release 2.1's hand-off timing report
(``runs/timing_excerpt_1200_low_power.txt``). The north outputs lost 18 ps
of setup against release 2.0 and keep 26.8 ps over the margin. A top that
balances its tree to the block's clock latency must use release 2.1's
(275.1 ps at SS, 200.5 ps at TT and 159.0 ps at FF), about 7 ps less than
release 2.0's at SS.

Spare cells of the grade (release 2.2)
======================================

Release 2.2 is release 2.1 with 2,343 spare cells in free sites of its
routed layout, so that a later fix of the grade can be made in the metal
layers alone. Everything at the block's boundary is release 2.1's: ``make
check-pins`` finds no difference from release 1.1 in the outline, the 778
pins or the block view, and the ports, budgets, register map, resets,
clocks, clock tree, scan chains (8, with 8,475 flops) and timing arcs are
unchanged. No cell of release 2.1 moved or changed, and no wire of M3 to M7
changed (the ``[frozen]`` check of the sign-off). Its views come from
``make spares-checks`` into ``build/g1200_spares/views`` and read back in
all 12 steps.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.1
     - Release 2.2
   * - Cells, utilization at the final stage
     - 38,773, 58.2%
     - 41,116, 59.6%
   * - Spare cells
     - none
     - 60 clusters: 240 SDFHx1, 360 NAND2x1, 240 NOR2x1, 300 INVx1,
       120 AOI22x1, 60 OAI22x1, 60 AOI21x1, 60 XOR2x1, 60 XNOR2x1,
       240 BUFx2 and 603 TIELOx1
   * - Flops outside the scan chains
     - none
     - the 240 spare flops, each with its clock pin on its tie net
   * - Power at the workload
     - 31.55 mW
     - 31.55 mW (3 uW more, 2.2 uW of it leakage)
   * - Setup at SS, hold at FF (sign-off)
     - +35.9 ps, +12.5 ps
     - +35.9 ps, +12.5 ps
   * - Tightest boundary paths, setup at SS
     - north inputs +31.7 ps, north outputs +41.8 ps
     - north inputs +32.0 ps, north outputs +42.1 ps
   * - Tightest boundary paths, hold at FF
     - north inputs +20.6 ps
     - north inputs +20.4 ps
   * - Drop at 1.25 times peak, VDD and VSS
     - 1.91% and 1.92%
     - 1.91% and 1.92%

The boundary figures come from release 2.2's hand-off timing report
(``make spares-timing-report``), which also counts the 240 spare flops as
register clock pins reached by no clock and their 1,740 open outputs
among the drivers without parasitics.

Each cluster stands near the centre of a 20 um tile that holds standard
cells, two in each tile of the control column (see
``doc/images/spares_1200.png``). Every input of a spare, a flop's D, SI,
SE and CLK included, is on a tie net ``spare_tie_<cluster>_<n>`` that a
TIELOx1 ``spare_<cluster>_tie_<n>`` in the same row drives, routed on M1
and M2. Every output is open. The spare list, with each cell's instance,
kind, cluster, place and tie net, is ``doc/spares_1200.tsv`` (written by
``make spares-list``). Around every cell of the core logic, a cluster's
centroid lies within 16.6 um, 4 spare flops within 19.7 um, 24 spare gates
(buffers aside) within 20.4 um and 4 spare BUFx2 within 22.4 um. Around
every cell of the control column, a second centroid lies within 17.3 um
and 8 spare flops within 24.7 um.

A metal-only change uses the spares as follows:

1. Clear do-not-touch on each spare and tie net that it takes, since the
   tools do not connect a do-not-touch cell.
2. Take each input of the spare off its tie net and connect it. Leave a
   tie cell in place while any of its row's spares remain on its net.
3. Connect a spare flop's clock to a leaf buffer of the tree near it and
   stitch it into the nearest chain ahead of a flop of the same clock (four
   more flops on one core chain give 1,194 against 1,189).
4. Route only the changed nets, and keep ``base_layers`` frozen against
   release 2.2's ``final.def``, so that the base layers stay as built.

A spare x1 gate with a 28 um route takes about 60 ps at SS, so near the
tightest paths (the filter's counts, the accumulator's sums) a change can
use a spare only where the path keeps that much slack.

Sharing switch of the grade (release 2.3)
=========================================

Release 2.3 is release 2.2 with register CTRL (offset 0x05C, core domain,
read-write) made in its metal layers. Its bit 0, SHARE_OFF, turns off fetch
sharing in the duplicate filter, so that every lookup fetches its own row.
A core reset clears it, so the block starts with sharing on, as earlier
releases run. Its behaviour, and the outcomes of lookups in flight across
a write, are specified in the interface specification (Sharing switch).

Everything at the block's boundary is release 2.2's. The ``[frozen]``
check of the sign-off finds no change in the ports, pins, pin order or
outline, none in the base layers, where every cell of release 2.2 keeps
its place and master, and none in the wires of M8 and M9. The budgets,
resets, clocks and clock tree are release 2.2's, the CTRL flop being one
more sink on a leaf. Only connections changed, on M1 to M7. Its views
come from ``make share-off-checks`` into ``build/g1200_share_off/views``,
with the same names as release 2.2's.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.2
     - Release 2.3
   * - Offset 0x05C
     - outside the map, an access ends with ERROR
     - CTRL, bit 0 SHARE_OFF, bits 31:1 read 0
   * - Spare cells
     - 2,343, all free
     - 17 used, 2,326 free
   * - Flops in the scan chains
     - 8,475
     - 8,476
   * - Scan chain 1
     - 1,190 flops, does not invert
     - 1,191 flops, inverts
   * - Flops outside the scan chains
     - the 240 spare flops
     - the 239 free spare flops
   * - Power at the workload
     - 31.553 mW
     - 31.555 mW
   * - Setup at SS, hold at FF (sign-off)
     - +35.9 ps, +12.5 ps
     - +35.9 ps, +12.5 ps
   * - Skew of ``core_clk`` at SS, worst clock edge
     - 38.7 ps, 74.4 ps
     - 38.6 ps, 74.4 ps

The CTRL flop stands in chain 1 between ``u_cdc_bridge.serving`` and
``u_core_regs.response_valid``. Test patterns of release 2.2 must be
generated again for chain 1, whose length and polarity change. The other
seven chains are release 2.2's.

The change uses 17 spares, each marked with its role in
``doc/spares_1200_share_off.tsv`` (written by ``make share-off-list``),
which lists every spare of release 2.3:

* 14 cells of cluster 39 in the control column, all 6 of its NAND2x1
  among them: the write decode and strobe of CTRL, its next state and
  reset, the CTRL flop itself (``spare_39_sdfh_1``) and its read into bit 0
  of the response word.
* ``spare_41_nand2_0``, which makes the clear of the filter's
  ``shareable`` flags from the core reset and SHARE_OFF.
* ``spare_42_buf_0`` and ``spare_27_buf_1`` (BUFx2), which drive that
  clear to the north and the south half of the flags.

The 2,326 spares left are free as in release 2.2, with do-not-touch set
and every input on its tie net, and the way of using them is unchanged.
Cluster 39 has 15 cells left, none of them a NAND2x1.

Some released logic is left without a load, because a metal-only change
removes no cell. ``net1703`` and its buffer ``rebuffer1703`` lost their 13
loads, the reset pins of the ``shareable`` flags that moved. ``_28963_``
and its driver, the AND3x1 ``_52139_``, lost the decode pin that now
admits word 0x017. ``spare_tie_39_1`` and its tie cell lost the inputs of
the CTRL flop.

Area recovery of the grade (release 3.0)
========================================

Release 3.0 is release 2.3's function laid out anew in the slot of
186 x 93 um that the buffer's next die gives each engine. Its ports, their
edges and their order along each edge, the budgets at the ports, the
register map with CTRL, the resets, the clocks and the clock-path limit
are release 2.3's, and so are the places of the 8 bumps. A chip top that
takes release 3.0 in place of release 2.3 must change the outline, the pin
places, the block view, the bump view, the timing views and the spare
list, as below. Its views come from ``make compact-views`` into
``build/g1200_compact/views``, with the same names as release 2.3's, and
read back in all 12 steps.

Outline and pins
----------------

The die is 185.976 x 92.88 um (17,273.5 um2) with its origin at (0, 0), so
every edge lies within the slot. The core is 181.656 x 88.56 um, 2.16 um
inside each edge. The 776 ports stand on release 1.1's edges and in its
order along each edge, and the pin placer gave each group new places
within its region:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 28 18

   * - Ports
     - Edge
     - Pins
     - Region along the edge (um)
     - Layers
   * - ``lk_``
     - north
     - 66
     - 2.16 to 61.99
     - M5, M7
   * - ``po_``
     - north
     - 263
     - 97.27 to 183.82
     - M5, M7
   * - ``rq_``
     - south
     - 55
     - 10.57 to 29.83
     - M5, M7
   * - ``rr_``
     - south
     - 264
     - 38.19 to 52.19 and 72.91 to 86.91
     - M5, M7
   * - AHB, clocks, resets, scan, ``test_mode``
     - west
     - 128
     - 0 to 92.88
     - M4, M6

The ``rr_`` pins lie under the two row-buffer channels and the ``po_``
pins over the accumulator, so that each 256-bit flow crosses the block in
one column. The east edge has no pins, and M8 and M9 carry only the power
grid, as before. The pin map of the Pins section holds for releases 1.0
to 2.3 only, and ``make check-pins`` against release 1.1 does not apply.
The exact places are those of the block view. The sign-off's ``[frozen]``
check found the ports and their order along each edge equal to release
2.3's.

Bumps
-----

The bump view is ``flow/bumps/cavally_egr_compact.bumps``, made from the
new die by ``make compact-bumps``. The same 8 bumps stand at the same
places, VDD at (25, 25), (125, 25), (75, 75) and (175, 75) um and VSS at
the other four, with the same supply pins on M9 in the block view. The
grid is fed from that view alone.

Changes at the boundary
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.3
     - Release 3.0
   * - Die
     - 198.18 x 99.09 um
     - 185.976 x 92.88 um
   * - Core
     - 193.86 x 94.77 um
     - 181.656 x 88.56 um
   * - CTRL
     - the spare flop ``spare_39_sdfh_1`` and spare gates, made in metal
     - the synthesized register ``u_core_regs.share_off``, a scan flop in
       a core chain
   * - Scan chains
     - 1,189, 1,191, 1,190, 1,189, 1,189, 1,190, 1,189 and 149 flops
     - 4 core chains of 1,190, 3 of 1,189, and 149, 8,476 flops in all
   * - Spare cells
     - 2,343 in 60 clusters, 17 used
     - 2,220 in 58 clusters, none used
   * - Power at the workload
     - 31.555 mW
     - 31.592 mW
   * - Setup at SS, hold at FF (sign-off)
     - +35.9 ps, +12.5 ps
     - +23.4 ps, +13.5 ps
   * - Mean clock latency of ``core_clk`` at SS, TT, FF
     - 275.1, 200.5, 159.0 ps
     - 308.0, 224.3, 177.4 ps
   * - Skew of ``core_clk`` at SS, worst clock edge
     - 38.6 ps, 74.4 ps
     - 35.2 ps, 77.6 ps
   * - Tightest boundary paths, setup at SS
     - north inputs +33.0 ps, north outputs +53.9 ps
     - north inputs +23.1 ps, south inputs +23.4 ps, north outputs
       +43.6 ps
   * - Tightest boundary paths, hold at FF
     - north inputs +21.5 ps
     - north inputs +22.7 ps
   * - Drop at 1.25 times peak, VDD and VSS
     - 1.91% and 1.92%
     - 1.66% and 2.27% (``runs/ir_peak_excerpt_1200_compact.txt``)

The boundary figures and latencies come from release 3.0's hand-off timing
report (``runs/timing_excerpt_1200_compact.txt``), which also counts the
232 spare flops as register clock pins reached by no clock and their open
outputs among its 1,760 drivers without parasitics. The budgets at the
ports are unchanged. A top that balances its tree to the block's clock
latency must use release 3.0's, about 33 ps more than release 2.3's at
SS. Every chain is stitched anew, so test patterns must be generated again
for all eight.

Spares
------

The spare list is ``doc/spares_1200_compact.tsv`` (written by ``make
compact-spares-list``), with each cell's instance, kind, cluster, place
and tie net. Each of the 58 clusters holds 4 SDFHx1, 6 NAND2x1, 4 NOR2x1,
5 INVx1, 2 AOI22x1, 1 OAI22x1, 1 AOI21x1, 1 XOR2x1, 1 XNOR2x1 and
4 BUFx2, 232 spare flops in all, beside 538 TIELOx1 tie cells. The spares
were placed after the clock tree and are held fixed and dont_touch, with
their inputs on tie nets, their outputs open and the flops' clock pins
tied, outside the chains. Around every cell of the core logic a cluster
lies within 14.66 um, around every cell of the control column a second
one within 16.64 um, and the eighth nearest spare flop within 17.61 um. A
metal-only change uses them as for release 2.2, with ``base_layers``
frozen against release 3.0's ``final.def``.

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
