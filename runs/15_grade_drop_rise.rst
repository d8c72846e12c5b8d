Speed grade 1.2 GHz: rise of the drop
=====================================

The grade's drop report reads 2.311% on VDD and 2.231% on VSS at 1.25
times peak, against 1.832% and 1.797% for release 1.1, while the power
given to the grid rose 9.0%. The average drop over the cells' supply pins
rose with the power (7.0% on VDD), and the worst drop 26%. In both layouts
the worst point of each rail is the clock buffer of
``u_row_buffer.u_bank[0]``, so the rise was traced at that cell.

``make drop-compare`` (``scripts/compare_drop.py``) reads each report's
instance power and voltage files and the routed DEF that it solved, and
prints the worst points, the loads near them, the rail piece that each
worst point lies on and the macros' clock buffers. It was run on copies
of the two reports' files, with the released layouts (release 1.1
``final.def`` SHA-256 817c65d951a24a0a, the grade's 71d701070b9f5b4b)::

  make drop-compare DROP_BEFORE_IR=build/drop_compare/r11 DROP_AFTER_IR=build/drop_compare/g1200

Cause
-----

The rails of the channel between row-buffer banks 0 and 1 run from
x = 40.392 to 54.324 um and are fed from the core's M5 straps at
x = 45.852 and 51.252 um (VDD) and 45.66 and 51.06 um (VSS). The straps
of the pair before them, at x = 40.452 um (VDD) and 40.26 um (VSS), begin
only above bank 0's halo (y = 38.0 and 37.8 um), so the first 5.46 um of
each VDD rail and 5.27 um of each VSS rail in the channel are fed from one
end. Both layouts place bank 0's clock
buffer at that open end, next to the macro's clock pin, and most of the
worst drop is IR along that piece of rail::

  release 2.0: VDD rail at y = 35.370 um, open piece from the via at 45.852 um to the rail end at 40.392 um (5.46 um)
    worst point 4.758 um from the nearest via
    drop at the via 4.128 mV (node 0.102 um from it), local rail drop 10.432 mV
    current times shared length 355.4 uA um, so 29.4 ohm per um of rail
         uA     x_um    uA_um      mV  class                      instance
      61.49   41.094    292.6   8.589  SRAM clock buffer BUFx16f  sram_clock_u_row_buffer_u_bank_0__u_sram_u_macro_buffer
      23.20   43.848     46.5   1.365  clock buffer BUFx12        clkbuf_leaf_30_core_clk

On a piece fed from one end, each load adds its current times the length
of rail that it shares with the worst point, times the rail's resistance.
Fitted to the report's own voltages this resistance is 28.6 ohm per um in
release 1.1 and 29.4 in release 2.0, close to the 27.9 ohm per um of the
kit's M1 and M2 rails of 0.018 um in parallel (70.4 and 46.2 ohm per um).
The drop at the via follows the power, and the rise is on the rail piece.

.. list-table::
   :header-rows: 1

   * - figure, VDD unless named
     - release 1.1 (909 ps)
     - release 2.0 (833 ps)
     - ratio
   * - power given to the grid
     - 38.572 mW
     - 42.047 mW
     - 1.090
   * - average drop
     - 1.881 mV
     - 2.012 mV
     - 1.070
   * - worst drop, VDD / VSS
     - 11.542 / 11.320 mV
     - 14.560 / 14.053 mV
     - 1.261 / 1.241
   * - worst point, VDD
     - (40.932, 34.290) um
     - (41.094, 35.370) um
     -
   * - bank 0's clock buffer
     - BUFx12, N at (40.500, 34.020) um, 33.17 uW
     - BUFx16f, FS at (40.500, 35.370) um, 38.74 uW
     - 1.168
   * - its distance from the via
     - 4.92 um
     - 4.76 um
     -
   * - drop at the via
     - 3.725 mV
     - 4.128 mV
     - 1.108
   * - drop along the rail piece
     - 7.817 mV
     - 10.432 mV
     - 1.335
   * - loads on the piece, current times shared length
     - 273.8 uA um
     - 355.4 uA um
     - 1.298
   * - power within 5 um of the worst point
     - 121.0 uW
     - 126.9 uW
     - 1.048
   * - power within 10 um of the worst point
     - 443.2 uW
     - 349.2 uW
     - 0.788

The powers in the table are those given to the grid (1.25 times peak).
The script divides the rise on VDD between the via and the rail piece::

  rise of the worst drop 3.018 mV: 0.403 mV at the via (1.108 times), 2.615 mV on the rail (1.335 times)
    of the rail's rise, 2.330 mV follows from the loads at release 1.1's 28.6 ohm per um:
       uA_um    uA_um      mV  instance
         0.0     46.5  +1.328  clkbuf_leaf_30_core_clk
       259.0    292.6  +0.958  sram_clock_u_row_buffer_u_bank_0__u_sram_u_macro_buffer

By cause, with release 1.1's resistance for the rail piece:

.. list-table::
   :header-rows: 1

   * - part
     - mV
   * - drop at the via, from the grid as a whole
     - +0.40
   * - ``clkbuf_leaf_30_core_clk`` (BUFx12 of the duplicate filter's flops), on the piece 2.0 um from the via
     - +1.33
   * - bank 0's clock buffer, 9% more current from the faster clock
     - +0.66
   * - bank 0's clock buffer, BUFx16f for BUFx12
     - +0.30
   * - flops and logic on the piece
     - +0.04
   * - fitted resistance 29.4 against 28.6 ohm per um
     - +0.29
   * - total
     - +3.02

The larger buffer draws 7% more than a BUFx12 would at 833 ps (the
descriptor's BUFx12 rose 8.9% with the clock), and its wider cell puts
its centre 0.16 um nearer the via, so the upsizing itself adds only about
0.3 mV. The largest single part is the core clock leaf buffer that the
grade's placement put on the same open piece, where release 1.1 had flops
of the order queue. VSS shows the same split: 0.42 mV at the via, 1.21 mV
for the leaf buffer and 0.91 mV for bank 0's clock buffer.

The rise does not come from more power in the area. Within 5 um of the
worst point the power rose 4.8%, and within 10 um it fell 21%. Release
1.1 also had two core clock leaf buffers within 3.8 um
(``clkbuf_leaf_59_core_clk`` and ``clkbuf_leaf_63_core_clk``), but on
other rails. What matters is how much current shares the one open rail
piece with the worst point and how far out on it it stands. The row
buffer's other clock buffers show this too: banks 1 and 3 got BUFx16f and
more current, but were placed nearer their vias, and their drop fell.

.. list-table::
   :header-rows: 1

   * - clock buffer
     - release 1.1
     - release 2.0
   * - bank 0
     - BUFx12, 33.17 uW, 4.92 um from the via, 11.54 mV
     - BUFx16f, 38.74 uW, 4.76 um, 14.56 mV
   * - bank 1
     - BUFx12, 33.11 uW, 2.53 um, 7.94 mV
     - BUFx16f, 38.40 uW, 1.02 um, 6.15 mV
   * - bank 2
     - BUFx12, 33.18 uW, 4.00 um, 10.79 mV
     - BUFx16f, 38.40 uW, 3.84 um, 13.03 mV
   * - bank 3
     - BUFx16f, 35.08 uW, 3.34 um, 10.05 mV
     - BUFx16f, 38.39 uW, 1.99 um, 9.14 mV

Each of these buffers stands on an open rail piece at its channel's edge.
The drop meets the 3% limit with 0.69 points to spare, so nothing was
changed. A strap pair at the channel's west edge, or keeping clock
buffers off the last few um of those rails, would act on the cause. Neither
was tried.

Checks and what was not checked
-------------------------------

The script stops on a missing file and on any line that it cannot read,
naming the file and line. It was seen to fail on a power table cut short
in its third row (``tests/cases/drop_compare_cut_power.tsv``)::

  compare_drop: ERROR tests/cases/drop_compare_cut_power.tsv:3: not understood: 'sram_clock_u_row_buffer_u_bank_0__u_sram_u_macro_buffer\tBUFx16f_ASAP7_75t_R\t3.0993e-05'

``make drop-compare-selftest`` passes only when the script exits 1 with
that message and with a missing table. Given the full table in place of
the cut one, it reported FAIL. Copies of the DEF and the voltage file with
one line changed (a component, a route segment, a voltage row) and a DEF
without its last line were rejected in the same way.

The resistance model is fitted to the router's voltages. Run record Drop
report in two solvers found that the router meshes the rails coarsely and
reads the worst pin up to 0.25 points higher than plain OpenROAD, so the
drop along the open pieces may be smaller in another solver. Neither
layout was solved again for this record, in the router or elsewhere. The
0.29 mV from the change in the fitted resistance is not explained. The
split of bank 0's buffer into clock and size rests on the descriptor's
BUFx12, which kept its cell. Why the grid leaves out the strap beside bank
0 was not examined.
