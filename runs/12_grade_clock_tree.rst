Speed grade 1.2 GHz: clock tree under the clock-path slew limit
===============================================================

The grade's constraints limit every clock path to 80 ps of transition
(the plan, Speed grade 1.2 GHz, Clock edges), and the clock check now
reads the slew at every pin of each tree at SS, TT and FF in both modes
and fails where one is over. Release 1.x's tree had never been held to a
limit. The runs below were made one after the other in ``build/g1200``
with 4 threads, each from the stage that its change touched. The first
trial with release settings failed the check on two counts::

  core_clk func SS: 8326 flops, latency 252.0 to 301.4 ps (mean 265.2, limit 416.5), skew 49.4 ps (limit 41.6), ...
  core_clk func SS: 9502 pins of the tree, slew at most 91.5 ps (sram_clock_u_accum_u_bank_1__u_sram_u_macro_buffer/A), over the limit of 80.0
  check_clock_tree func SS: FAIL

That trial was made with 2 threads, because a check started with another
thread count rebuilt the grade's layout. The grade's make rules now pin
the thread count at 4.

Skew
----

The tree builder spends skew on timing unless a limit bounds it, and its
skew at the flops came to 49.4 ps against the check's 5% of 833 ps. With
``-max_skew 35`` in the grade's tree settings the skew was 32.8 ps, and it
is 31.9 ps on the final layout. The builder reported::

  [INFO CTS-0911] The tree is balanced: 48 ps are kept back for what cells, legalizing and routing may add ...
  [WARNING CTS-0912] The tree of core_clk has a skew of 28.1 ps, and routing may add 24.7 ps. That passes -max_skew.

SRAM clock branches
-------------------

Each SRAM hangs on a leaf buffer of its own, a sibling of the nearest
ungated register leaf, placed at the macro's clock pin. The registers
around the accumulator banks are all gated, so their nearest ungated leaf
lies 86 and 110 um away, and that length hung on the leaf's input net. Three
arrangements were tried:

.. list-table::
   :header-rows: 1

   * - run
     - arrangement
     - worst clock slew at SS
     - worst macro clock offset
   * - 1
     - buffer at the macro pin (release 1.x)
     - 91.5 ps at the accumulator buffer's input
     - 56.8 ps
   * - 2
     - buffer beside the leaf, the long wire on its output
     - 104.2 ps at the accumulator's clock pin
     - 37.4 ps
   * - 3
     - as 2, a repeater every 40 um
     - 87.4 ps at the order queue buffer's output
     - 76.4 ps (limit 83.3)
   * - 4
     - buffer at the macro pin, a repeater on branches over 60 um
     - 80.0 ps at a row buffer buffer's output
     - 55.5 ps

Arrangement 4 keeps the release's buffer at the pin, which drives the
macro's large clock pins over a short wire, and splits only the two long
branches of the accumulator. It is the grade's setting
(``macro_clock_branch_length 60``).

Row buffer clock pins
---------------------

Run 4 still left 80.0 ps, on the limit, at the BUFx12 that drives each row
buffer bank's two 25 fF clock pins (78.4 ps in the flow's own extraction).
Making those buffers BUFx16f in the tree stage changed placement around the
row buffer and left router violations at the banks' M4 edge pins:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router violations left after routing
   * - 5
     - BUFx16f for every SRAM leaf buffer in the tree stage
     - 19, two reroute rounds
   * - 6
     - as 5, four reroute rounds
     - 3 after routing, 18 after the hold repair
   * - 7
     - as 5, the nets of the pins within 1 um of each fault routed again too
     - 24, then 26

The faults were the ones that release 1.x had met at the same pins
(spacing and end-of-line rules between the router's M4 landing and the
macro), which rerouting cleared there in one round. So the sizing moved
to the slow round of the post-route repair, which sizes a clock buffer
whose net reads over 72 ps up by one size and routes only its nets again.
Its first version read the load pins alone, where the flow's extraction
gives 60 ps, and sized nothing. Reading every pin of the net, it sized
five buffers::

  eco: sram_clock_u_order_queue_u_ram_u_macro_buffer from BUFx12_ASAP7_75t_R to BUFx16f_ASAP7_75t_R, 77.7 ps on its net
  eco: sram_clock_u_row_buffer_u_bank_0__u_sram_u_macro_buffer from BUFx12_ASAP7_75t_R to BUFx16f_ASAP7_75t_R, 78.4 ps on its net
  ...

and routing stayed clean. The clock check on the final layout:

.. list-table::
   :header-rows: 1

   * - corner (both modes)
     - skew at the flops
     - worst slew on the tree
     - limit
   * - SS
     - 31.9 ps
     - 68.6 ps
     - 80 ps
   * - TT
     - 25.4 ps
     - 55.1 ps
     - 80 ps
   * - FF
     - 23.5 ps
     - 51.3 ps
     - 80 ps

The check failed in runs 1 to 3 on real layouts, each time on the pin and
figure shown above, and passed on run 4 at exactly 80.0 ps, so it passes a
pin that equals the limit. Not checked: the slew of the routed clock nets
in the sign-off command's own extraction beyond its electrical check, which
passed on the SDC's 80 ps limit.
