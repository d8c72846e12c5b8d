Power recovery: SRAM clocks against the registers that write them
=================================================================

The SRAM views ask 50 ps of hold at every input. Each SRAM hung on a leaf
buffer of its own beside the nearest ungated register leaf, and the
accumulator banks had a repeater on their way too, while the registers that
write the SRAMs sit behind clock gates one level up. At FF the SRAM clocks
therefore arrived 25 to 60 ps after those registers' clocks, and hold
repair built the difference from buffers: 2,010 hold buffers before SRAM
write data (0.74 mW) on the tree run. The estimate before the run was -0.3
to -0.5 mW.

The tree stage now takes a named SRAM's clock some tree levels above its
leaf (``macro_clock_tap_levels`` in ``flow/cts.tcl``, empty for the
releases). The SRAM's inputs lose the same time in setup. At SS on the
sign-off parasitics of the tree run they had:

::

  u_order_queue.u_ram.u_macro/raddr_in            53.6 ps
  u_accum.u_bank[1].u_sram.u_macro/addr_in        59.6 ps
  u_accum.u_bank[0].u_sram.u_macro/addr_in        59.7 ps
  u_accum.u_bank[1].u_sram.u_macro/ce_in         142.3 ps
  u_row_buffer.u_bank[0].u_sram.u_macro/ren_in   211.6 ps
  u_intake.u_desc.u_macro/addr_in                248.3 ps

A tree level is 30 to 45 ps on these paths (FF to SS), so the order
queue's SRAM keeps its leaf. Two runs started from the placement of the tree run, with each SRAM
on a BUFx16f, which drives a row buffer bank's two clock pins within the
72 ps at which the post-route repair sizes clock buffers up, so that no SRAM
clock changes after its hold buffers are in. Run ``t2a`` took the row buffer
and descriptor SRAMs one level up, run ``t2b`` the accumulator banks too.

Hold at FF and the clock arrival at the SRAMs on the sign-off parasitics
(``make macro-hold``), worst and median slack over each SRAM's write-data
pins::

  tree run                                  pins     count  worst   median   clock
  u_accum.u_bank[0].u_sram.u_macro         wd_in      256    24.4     37.8    208.9
  u_accum.u_bank[1].u_sram.u_macro         wd_in      256    20.4     32.7    212.1
  u_intake.u_desc.u_macro                  wd_in       46    20.6     26.2    173.8
  u_row_buffer.u_bank[0].u_sram.u_macro    wdata_in    64    23.6     37.9    176.7
  run t2b
  u_accum.u_bank[0].u_sram.u_macro         wd_in      256    17.2     30.0    162.0
  u_accum.u_bank[1].u_sram.u_macro         wd_in      256    15.3     28.1    164.5
  u_intake.u_desc.u_macro                  wd_in       46    31.2     36.0    143.1
  u_row_buffer.u_bank[0].u_sram.u_macro    wdata_in    64    20.6     25.7    147.1

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - tree run
     - t2a
     - t2b
   * - hold buffers to SRAM write data
     - 2,010, 0.738 mW
     - 1,151, 0.513 mW
     - 239, 0.084 mW
   * - all hold buffers
     - 4,503, 1.025 mW
     - 3,765, 0.830 mW
     - 2,735, 0.362 mW
   * - other logic (mW)
     - 3.848
     - 3.824
     - 3.942
   * - cells (mW)
     - 11.820
     - 11.580
     - 11.235
   * - ``power_mw``
     - 32.39
     - 32.15
     - 31.80
   * - setup at SS, hold
     - +33.5 ps, +13.3 ps
     - +26.4 ps, +11.6 ps
     - +32.7 ps, +11.4 ps
   * - accumulator address setup at SS
     - +59.6 ps
     -
     - +42.9 ps

The lever gave 0.59 mW against the estimate of 0.3 to 0.5 mW. The hold
buffers before flop D and scan-in pins stayed as they were (1,511 and 681
against 1,551 and 711). The worst setup slack at SS stayed
at +32.7 ps, and the accumulator's address lost 16.7 ps. The settings of run
``t2b`` are release 2.1's. The setup of the SRAM inputs on the hand-off
parasitics is read on the release layout.
