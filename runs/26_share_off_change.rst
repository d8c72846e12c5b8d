Sharing switch: the change on release 2.2's layout
==================================================

Release 2.3 is made by the change list ``eco/share_off.tcl``: 17 spares,
the decode pin ``_52141_``/B2, the D pin of ``u_cdc_bridge.held_rdata[0]``
and the 32 reset pins of the ``shareable`` flags' last gates. ``make
share-off-layout`` applied it at 4 threads to a copy of release 2.2's
routed database (``final.def`` SHA-256 9b5cf4238a10f3f2) in 16 s, and the
layout of commit 49ef426 has ``final.def`` SHA-256 ccc140a5364c25ab.

The list names release 2.2's nets wherever the patched RTL needs a signal
that the release already computes. They were found by random-pattern
signatures of release 2.2's routed netlist (``scripts/net_signatures.py``,
2,048 patterns, ports and register outputs free, the request and word
addresses drawn near words 0x010 to 0x017 so that both decodes are
exercised). Each query names a function, for example ``word_address[2:0]
== 7`` or ``~request_wdata[32]``, and lists the nets whose signature
equals it or its complement. The fabric-side decode came out as one
OA332x1 whose term for word 7 moves onto the pin beside it, so no spare is
needed there. The ``shareable`` flags' last gates are found in the stage
itself, by tracing each flag's D to its driver, and the stage fails unless
each last gate has exactly one pin on the three reset nets and 32 pins
move.

Lines from the stage's logs:

.. code-block:: text

   share off: _52141_/B2 from _28963_ to _28962_
   share off: ctrl               spare_39_sdfh_1        SDFHx1 at (11.58, 73.31), 5.2 um from (16, 76)
   share off: ctrl scan enable on net912
   share off: ctrl stitched between _08353_ and u_core_regs.response_valid$_SDFF_PP0_
   share off: released nets left without a load: _28963_, net1703, spare_tie_39_1
   share off: 17 spares used, 41 nets changed, 24 of them had wiring
   share off route: 40905 nets held as 790212 special shapes, 38 nets to route
   share off route: 0 violations after detailed routing
   share off finish: 17 spares used, 2326 left with dont_touch, 603 tie nets

The first build stopped in the routing session. A held tie net had a
patch of 9 x 11 nm, which the database refuses as special wiring. Held
patches that are an odd number of nm wide in both directions now grow by
1 nm in that session only. Its held wiring is never written back, and
only the 38 routed nets are spliced into the layout.

Paths
-----

``make share-off-paths`` times every endpoint that the 41 changed nets
reach, 728 with the loads of the reset and scan enable nets, on release
2.2's and release 2.3's sign-off parasitics. From
``runs/share_off_paths_excerpt.txt``:

.. code-block:: text

   Worst setup, functional mode at SS, endpoints that the change touches
      after   before  startpoint -> endpoint
      34.20    36.93  po_ready -> u_output.held[2]$_SDFF_PP0_/D

   Worst hold, functional mode at FF, endpoints that the change touches
      after   before  startpoint -> endpoint
      26.45      new  u_cdc_bridge.serving$_SDFFE_PP0P_/QN -> spare_39_sdfh_1/SI

   Setup, functional mode at SS, endpoints named by the change
      after   before  startpoint -> endpoint
      84.58    87.00  u_dup_filter.group_index[84]$_DFF_P_/QN -> u_dup_filter.shareable[8]$_SDFF_PP0_/D

``u_output.held[2]`` lost 2.7 ps because one of the changed reset nets,
which reaches its D logic, was routed again. That was corrected later: the
loss is a change of the port budgets' reference register, and the path
itself did not change (run record Register CTRL in metal: sign-off of
release 2.3). CTRL's D has +109.5 ps at SS from
``request_address[2]``, and its QN reaches the SI of ``response_valid``
with +43.2 ps of hold at FF. No endpoint came near the margins, so no hold
buffer was needed.

Timing and layout
-----------------

``signoff run signoff/cavally_egr_1200_share_off.toml --only
timing,layout --out build/signoff/share_off_tl1`` (13 min) passed every
check of both groups: ``placement``, ``macros``, ``grid``, ``routing``,
``power``, ``ir``, ``corners``, ``parasitics``, ``slack``, ``clocks``,
``electrical``, ``sdc``, ``constrained`` and ``exceptions``. ``antenna`` is not applicable, since the kit has no antenna
rules, and the stage's own antenna check found 0 net and 0 pin
violations.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - setup, func at SS, sign-off
     - +35.909 ps
     - +35.909 ps, the same endpoint (``u_accum.accum[215]`` to
       ``align_small[0]`` of lane 6)
   * - hold at FF and at SS, sign-off
     - +12.5 and +27.8 ps
     - +12.5 and +27.8 ps
   * - ``power_mw``, sustained workload at SS
     - 31.553 mW
     - 31.555 mW
   * - ``core_clk`` skew at SS (clock check), worst tree pin
     - 38.7 ps, 74.4 ps
     - 38.6 ps, 74.4 ps
   * - ``clknet_leaf_42_core_clk`` at SS, sinks and arrival
     - 15, 259.0 to 259.7 ps
     - 16, 259.1 to 263.4 ps (CTRL 259.5 ps)
   * - sink slew on that leaf
     - 35 ps
     - 39 to 43 ps
   * - worst touched setup, ``shareable`` D setup
     - +36.93 ps, +87.00 ps
     - +34.20 ps, +84.58 ps
   * - chain 1, flops outside the chains
     - 1,190, 240 spare flops
     - 1,191, 239 spare flops
   * - router violations
     - 0
     - 0

The sign-off's own drop check, with ideal supplies at the M9 pins, read
1.324% on VDD and 1.216% on VSS. The port skew of ``core_clk`` at SS is
16.1 ps and the clock slew at TT 47.0 ps.

The path report reads +34.20 ps at ``u_output.held[2]``, under the
sign-off's worst setup of +35.909 ps at SS, so the two analyses differ on
that input path by at least 1.7 ps. The difference has not been
explained here (it is explained in run record Register CTRL in metal:
sign-off of release 2.3).

Own checks
----------

The spare check with the list of used spares passes: 2,343 spares in 60
clusters, 17 used and 2,326 free, nearest cluster at most 16.634 um from
every core logic cell and the second nearest in the control column at
most 17.293 um, counted from the centroids of all cells, used ones
included. Its self-test fails as it must with the CTRL flop left out of
the used list and with its D moved back onto a tie net. The scan check
traces 8,476 flops in 8 chains (1,189, 1,191, 1,190, 1,189, 1,189, 1,190,
1,189 and 149) with the 239 free spare flops outside, and the shift
simulation passes on every chain. The clock check leaves out the 239
listed spare flops and measures all 8,476 flops: ``core_clk`` skew 38.6 ps
at SS, 30.0 ps at TT and 26.3 ps at FF, worst tree pin 74.4 ps at SS.

The first run of the own checks gave release 2.1's rules the patched
synthesis folder, because the checks' variables named it. Some of the
checks' rules reach release 2.1's flow stages, and with the patched
netlist named as their input, make laid release 2.1's stages 1 to 6 out
again in release 2.1's folder before the run was stopped. The checks now
keep release 2.1's synthesis and flow folders, which they only read, and
the patched synthesis serves ``equiv`` alone (design review MR-13).

Not yet run or not checked: the whole sign-off with ``lock``, ``design``,
``bench``, coverage, mutants, ``gatesim``, ``goals``, DRC and LVS, the
drop report at 1.25 times release 2.3's own peak, the hand-off timing
report, the views' read-back, the other own checks and the patched bench.
Release 2.1's stage databases must be made again by its own rules, and
that its layout then comes out bit for bit as before (``final.def``
SHA-256 6ecceee4aafc7180) is not checked yet.
