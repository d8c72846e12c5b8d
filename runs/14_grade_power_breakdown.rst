Speed grade 1.2 GHz: where the cells' power goes
================================================

The power recovery of release 2.1 starts from the sign-off power check's
per-instance figures, taken on the sustained workload at SS. Each row of
that table gives one instance's internal, switching and leakage power, and
the switching is that of the nets that the instance drives.
``scripts/power_breakdown.py`` groups the rows by kind, unit, clock and
register group. It reads the routed DEF for what the table does not hold:
the clock networks from ``core_clk`` and ``fabric_clk`` through buffers and
clock gates, the chains of hold buffers, and the flops below each gate.

Two sign-off runs were read, each with the layout that it checked:

.. list-table::
   :header-rows: 1

   * - release
     - sign-off run
     - layout
     - per-instance table
   * - 2.0 (833 ps)
     - ``cavally_egr-1200``
     - commit 0645f1a, ``build/g1200/flow/final.def``
     - ``build/signoff/cavally_egr-1200/power/instances.tsv``
   * - 1.0 (909 ps)
     - ``cavally_egr``
     - commit b0ca403, ``build/flow/final.def``
     - ``build/signoff/cavally_egr/power/instances.tsv``

Later sign-off runs empty their folders, so both tables were first copied
to ``build/power`` (``rel20_instances.tsv`` and ``rel10_instances.tsv``).
Both DEFs are byte for byte the ones in the runs' own ``layout`` folders.
The reports ``build/power/rel20_breakdown.txt`` and
``build/power/rel10_breakdown.txt`` come from::

  make power-breakdown
  make power-breakdown POWER_TSV=build/power/rel10_instances.tsv \
    POWER_DEF=build/flow/final.def POWER_OUT=build/power/rel10_breakdown.txt

The script fails on a missing file, a line of the table that it cannot
read, a total that is not the sum of its row's parts, an instance that the
DEF does not hold (and the reverse, or a different cell), a net with two
drivers, and any table whose sums differ from the table's own by more than
0.1%. ``make check-power-breakdown-selftest`` passes only when it stops at
the cut last line of ``tests/cases/power_breakdown_bad.tsv``::

  power_breakdown: FAIL: tests/cases/power_breakdown_bad.tsv:10: 3 fields where 6 are expected: u_order_queue.next_entry[0]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 1.0
  check-power-breakdown-selftest: PASS

By kind
-------

A flop is an SDF or DFF cell and a clock gate an ICG cell. A tree buffer is
a buffer that the clock networks pass through. Hold repair names its
buffers ``hold`` and a number, and the count of such names equals the sum
of the repair's "Inserted N hold buffers" lines in the stage logs on both
layouts. The macro rows carry only the switching of the nets that the
macros drive, since the check adds the macros' fixed figures (18.70 and
20.40 mW) outside this table, so the cells' total is the table's total
less those rows.

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0 cells
     - mW
     - release 2.0 cells
     - mW
     - the plan's mW, 1.0 and 2.0
   * - scan flops
     - 8,472
     - 4.980 (4.518 internal)
     - 8,475
     - 5.426 (4.932 internal)
     - 4.98 and 5.43
   * - clock tree buffers
     - 539 (482 BUFx12, 57 BUFx16f)
     - 2.306 (1.344 switching)
     - 490 (417 BUFx12, 73 BUFx16f)
     - 2.248 (1.345 switching)
     - 2.31 and 2.25
   * - clock gates
     - 120
     - 0.190
     - 120
     - 0.345
     - 0.19 and 0.35
   * - hold buffers
     - 4,638
     - 1.009
     - 4,523
     - 1.110
     - 1.01 and 1.11
   * - other logic
     - 25,267
     - 3.326
     - 25,779
     - 3.732
     - 3.33 and 3.73
   * - cells, macros apart
     - 39,036
     - 11.812
     - 39,387
     - 12.861
     - 11.81 and 12.86
   * - macro rows
     - 8
     - 0.157
     - 8
     - 0.169
     -

The sign-off reports of the same runs split the cells three ways, and the
kinds add up to each: sequential 4.980 and 5.426 mW (the flops), clock
2.497 and 2.593 mW (tree buffers and gates), combinational 4.334 and 4.842
mW (hold buffers and other logic). Their macro figures, 18.857 and 20.569
mW, are the fixed figures and the macro rows together.

Fill, decap and tap cells (49,933 and 50,446) draw nothing and are left
out of the counts. The hold buffers were classified by the pin at the end
of their chain, followed through buffers and inverters. On the grade 1,179
hold buffers reach a write-data pin only through an inverter, and would end
at logic if only buffers were followed.

.. list-table::
   :header-rows: 1

   * - end of the hold chain
     - release 1.0
     - release 2.0
   * - SRAM write data (``wd_in``, ``wdata_in``)
     - 2,573, 0.801 mW
     - 2,350, 0.831 mW
   * - flop D
     - 1,450, 0.182 mW
     - 1,508, 0.233 mW
   * - scan in (SI)
     - 518, 0.013 mW
     - 538, 0.017 mW
   * - other SRAM inputs (addresses, enables)
     - 53, 0.009 mW
     - 66, 0.023 mW
   * - logic, or more than one kind
     - 44, 0.003 mW
     - 61, 0.006 mW

Every accumulator ``wd_in`` (512), row buffer ``wdata_in`` (256) and
descriptor ``wd_in`` (46) pin has a hold chain in both layouts, and the
order queue's ``wdata_in`` has one on 8 of 64 pins in release 1.0 and on 7
in release 2.0.

By unit
-------

The netlist is flat, and the cells that synthesis and repair created
carry no unit in their names: 24,082 logic cells of release 2.0 (3.32 mW)
and the tree, hold, port and repair buffers.
The second total shares each such cell among the units in proportion to the
named pins that it reaches forward through other cells without a unit. A
tree buffer goes to the units of the flops and gates below it, and a hold
buffer to the unit of the pin that it delays.

.. list-table::
   :header-rows: 1

   * - unit (release 2.0)
     - named cells
     - by name (mW)
     - with the cells without a unit shared out (mW)
   * - ``u_accum``
     - 1,463
     - 2.602
     - 6.205
   * - ``u_row_buffer``
     - 814
     - 0.745
     - 1.983
   * - ``u_output``
     - 2,384
     - 0.572
     - 1.314
   * - ``u_order_queue``
     - 941
     - 0.762
     - 1.311
   * - ``u_dup_filter``
     - 1,652
     - 0.578
     - 1.067
   * - ``u_intake``
     - 850
     - 0.290
     - 0.521
   * - ``u_bag_tracker``
     - 367
     - 0.129
     - 0.215
   * - ``u_reorder``, ``u_core_regs``, ``u_cdc_bridge``, ``u_ahb_regs``, synchronizers
     - 507
     - 0.092
     - 0.202
   * - output ports
     -
     -
     - 0.044
   * - logic without a unit
     - 24,082
     - 3.316
     -
   * - clock tree buffers
     - 490
     - 2.248
     -
   * - hold buffers
     - 4,523
     - 1.110
     -
   * - other buffers without a unit (port and repair buffers)
     - 1,314
     - 0.416
     -
   * - cells, macros apart
     - 39,387
     - 12.861
     - 12.861

Flops by clock
--------------

A flop's clock runs every cycle when its CLK pin is reached from the port
through buffers only, and is gated when a clock gate lies on the way. No
gate drives another gate.

.. list-table::
   :header-rows: 1

   * - clock
     - release 1.0 flops
     - mW
     - uW per flop
     - release 2.0 flops
     - mW
     - uW per flop
   * - ``core_clk``, every cycle
     - 1,569
     - 1.653
     - 1.054
     - 1,572
     - 1.824
     - 1.161
   * - ``core_clk``, gated
     - 6,754
     - 3.321
     - 0.492
     - 6,754
     - 3.596
     - 0.532
   * - ``fabric_clk``, every cycle
     - 14
     - 0.005
     - 0.390
     - 14
     - 0.005
     - 0.393
   * - ``fabric_clk``, gated
     - 135
     - 0.000
     - 0.004
     - 135
     - 0.000
     - 0.004

The gated flops that draw the most are behind gates that open often at
the workload: the accumulator's 1,438 flops (2.21 mW in release
1.0, 2.38 mW in release 2.0) and the row buffer's return skid and group
data (422 flops).

The 1,586 flops of release 2.0 whose clock runs every cycle fall into 112
register groups (name without indices and ``$_`` suffix). The largest 20
hold 1.602 of their 1.830 mW:

.. list-table::
   :header-rows: 1

   * - register group (release 2.0)
     - flops
     - mW
     - uW per flop
   * - ``u_order_queue.next_entry``
     - 384
     - 0.425
     - 1.106
   * - ``u_dup_filter.count``
     - 224
     - 0.258
     - 1.153
   * - ``u_dup_filter.group_index``
     - 128
     - 0.161
     - 1.260
   * - ``u_order_queue.head_entry``
     - 96
     - 0.103
     - 1.072
   * - ``u_order_queue.tail_entry``
     - 96
     - 0.103
     - 1.070
   * - ``u_order_queue.free_map``
     - 64
     - 0.077
     - 1.196
   * - ``u_row_buffer.beat_count``
     - 64
     - 0.075
     - 1.172
   * - ``u_bag_tracker.order``
     - 64
     - 0.067
     - 1.048
   * - ``u_row_buffer.row_complete``
     - 32
     - 0.040
     - 1.249
   * - ``u_dup_filter.slot_valid``
     - 32
     - 0.038
     - 1.172
   * - ``u_intake.table_valid``
     - 32
     - 0.037
     - 1.152
   * - ``u_dup_filter.shareable``
     - 32
     - 0.035
     - 1.101
   * - ``u_row_buffer.waiting``
     - 32
     - 0.035
     - 1.101
   * - ``u_accum.stage_group``
     - 15
     - 0.032
     - 2.120
   * - ``u_dup_filter.group_table``
     - 20
     - 0.025
     - 1.274
   * - ``u_accum.stage_bag``
     - 20
     - 0.022
     - 1.107
   * - ``u_accum.finished``
     - 16
     - 0.018
     - 1.118
   * - ``u_order_queue.head_valid``
     - 16
     - 0.017
     - 1.088
   * - ``u_bag_tracker.bag_open``
     - 16
     - 0.017
     - 1.086
   * - ``u_order_queue.list_valid``
     - 16
     - 0.017
     - 1.065

The report lists the largest 50 groups. Release 1.0 has the same order at
the top (``next_entry`` 0.390 mW, ``count`` 0.237 mW).

Clock gates and leaf clock nets
-------------------------------

A gate's figure is its own row of the table. Its switching is that of its
GCLK net, so the wire from the gate to its flops or first buffers is
inside it, while the tree buffers below it are counted apart. A gate's
fanout is the number of flop CLK pins reached from GCLK through buffers.
The band's figures are means over its gates, and the power per flop is the
band's gate power over its flops.

.. list-table::
   :header-rows: 1

   * - flops per gate
     - gates
     - mean gate power, 1.0 (uW)
     - mean gate power, 2.0 (uW)
     - range, 2.0 (uW)
     - buffers below, 2.0 (uW per gate)
     - gated flop, 2.0 (uW)
   * - 1 to 4
     - 0
     -
     -
     -
     -
     -
   * - 5 to 8
     - 16
     - 0.478
     - 0.419
     - 0.373 to 0.546
     - 0
     - 0.066
   * - 9 to 16
     - 4
     - 2.191
     - 3.105
     - 0.579 to 7.690
     - 3.749
     - 0.536
   * - 17 to 64
     - 76
     - 1.743
     - 3.742
     - 0.208 to 13.695
     - 4.489
     - 0.624
   * - over 64
     - 24
     - 1.734
     - 1.723
     - 0.613 to 3.450
     - 15.686
     - 0.448

The 16 gates of 8 flops are the order queue's list caches, which open
rarely and drive their flops without a buffer. The band of 17 to 64 holds
the accumulator lanes' gates, which open on most cycles. In release 2.0,
14 of the lanes' 16 gates of 32 and 40 flops drive their flops straight
from GCLK and carry 11.4 to 13.7 uW each. In release 1.0 each had two
buffers below it, and the gate drew 2.2 to 2.8 uW with 16.3 to 18.6 uW in
the buffers, so the band's mean doubled while the gate and buffers together
fell. A band's mean therefore follows how often its gates open and
whether the tree put buffers below them, not its fanout alone.

A leaf is a tree buffer whose output net has a load other than a tree
buffer. The switching per pin is the sum of the leaves' switching (their
output nets) over the sum of the load pins on those nets:

.. list-table::
   :header-rows: 1

   * - ungated leaves, by what they drive
     - release 1.0 leaves, pins
     - uW per pin
     - release 2.0 leaves, pins
     - uW per pin
   * - flops only
     - 68, 1,583
     - 0.263
     - 68, 1,586
     - 0.288
   * - clock gates (with or without buffers)
     - 26, 159
     - 1.27
     - 23, 165
     - 1.42
   * - macros
     - 8, 13
     - 10.98
     - 8, 13
     - 12.01
   * - all
     - 102, 1,755
     - 0.434
     - 99, 1,764
     - 0.480

The flop-only leaves give the clock-net switching that a flop's clock pin
costs when its clock runs every cycle: 0.288 uW at 833 ps (median over the
leaves 0.281 uW). The leaf buffers' own internal power adds 0.205 uW per
pin on those leaves. The leaves that drive clock gates cost about five
times as much per pin. Their nets span 48 um on average (half perimeter
of the pins' bounding box, from the placement, measured once outside the
script) for 7 pins, against 16 um for 23 pins on the flop leaves. A gate's
own figure does not include its share of that leaf.

Against the plan
----------------

The kind table agrees with the plan's figures to the rounding for both
releases. The plan's own text differs from these reports in the following
places:

* Other logic of release 1.0 is counted as about 24,900 cells in the plan,
  which fits 25,267 less the 381 tie cells. The count for release 2.0 (about
  25,800) includes them.
* The plan puts about 2,650 hold buffers (0.81 mW) of release 1.0 before
  SRAM write-data pins. The chains that end at write-data pins alone are
  2,573 (0.801 mW). With every SRAM input pin counted they are 2,626 (0.810
  mW), which matches the plan's power.
* The plan gives the accumulator's 1,438 flops 1.91 mW in release 1.0.
  That is their internal power. Their total is 2.21 mW (2.38 mW in release
  2.0).
* The plan says that about 3,340 flops of release 1.0 draw 0.7 to 3.8 uW
  because their clock runs every cycle. The table has 3,302 flops at 0.7
  uW or more, up to 4.46 uW, and only 1,569 of them are on an ungated
  clock. The other 1,733 sit behind gates that open on most cycles (1,336
  in the accumulator, 385 in the row buffer, 12 in the intake).
* The plan gives the ungated registers with a load enable (``next_entry``
  to ``table_valid``) about 1.22 mW as a release 1.0 figure. They draw
  1.114 mW in release 1.0 and 1.219 mW in release 2.0 (1,088 flops).
* The plan takes about 0.2 uW of leaf switching per gated flop. The
  flop-only ungated leaves switch 0.263 uW per pin in release 1.0 and
  0.288 uW in release 2.0. The 0.2 uW matches the leaf buffers' internal
  power per pin (0.192 and 0.205 uW).
* A gate of 8 flops draws 0.35 to 0.58 uW in release 1.0 and 0.37 to 0.55
  uW in release 2.0, against the plan's 0.35 to 0.56 uW.

Not checked
-----------

Only the two sign-off tables and their DEFs were read, so every figure is
the check's at SS on the sustained workload, with the macros' switching
but none of their fixed figures. Release 1.1 was not read. The script
takes pin directions from the output pin names of the ASAP7 cells and the
SRAM macros, which were compared with the LEF files once by hand, and does
not read the LEF files. The shares of the second unit table are an allocation
by connectivity and were not checked against anything else. The figures
for gates and leaves are those of the existing tree. What a new gate would
cost at its place in the tree, with its enable logic, was not measured.
The check that a table's sums match the table's own total was seen to
fail only with the script altered to drop a group, since no input can
reach it.
