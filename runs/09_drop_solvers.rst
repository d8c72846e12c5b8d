Drop report in two solvers
==========================

The hand-off drop report (``make ir-report``) read 1.86% on VDD at 1.25 times peak on build/final's
layout in the layout tool, and the same script run in plain OpenROAD read 3.09%. The release kept
this as a known limit. ``make ir-compare`` was written to find the cause. It loads one layout in
each solver, gives every instance the power of the last ``make ir-report`` (``instance_power.tsv``,
macros at the specification's figures, all times 1.25), writes the kit's layer and via resistances
into the technology, and prints per layer the value in the technology and the one that the analysis
reports. It then solves both rails four times: with a source at each bump centre, with a 16 um
pad at each bump, and twice more with the pads after the session has read the libraries,
parasitics and workload activity as the report does, once with the figures and once with every
figure set to 0 W. The router also runs it from the routed database, and plain OpenROAD refuses
that file (``incompatible database schema revision 0.139 > 0.129``), so both solvers read the DEF
written with it.

Both solvers use the same resistances, from M1 at 1.2675 ohm per square to M9 at 0.356, and 17.2 to
6.3 ohm per cut for V1 to V8. Doubling every value doubled both readings, so neither falls back to
values of its own. The router's log warns that the technology LEF gives no resistance for V9 and
the Pad layer and that it guesses them, and neither layer carries the supply. In the hand-off
report's own log the same warning names every layer, because the report extracts parasitics
before it sets the kit's values. The comparison sets them first and reproduces the report's
figures exactly, so the report's analysis uses the kit's values.

The cause is the power, not the grid. Once a session has read the libraries, plain OpenROAD's
solver gives every cell the power that its own timer computes and adds the power set by
``set_pdnsim_inst_power`` on top, while its report counts only the latter. With the figures at
0 W it reported a total power of 0 and still dropped 6.9 mV on VDD::

  case                rail  given_mW solver_mW  worst_mV worst_pct average_mV  solver_mV     x_um     y_um resistors
  pad                 VDD     38.566    38.600     9.988     1.585      1.879      9.990    40.93    34.29    511363
  pad_libraries       VDD     38.566    38.600    16.876     2.679      2.736     16.900    40.93    34.29    511363
  pad_libraries_zero  VDD      0.000     0.000     6.887     1.093      0.857      6.890    40.93    34.29    511363

The average drops add up exactly (1.879 + 0.857 = 2.736 mV), as a linear network must when the two
powers are summed. The timer's own figure was 12.05 mW, so the cells were fed 2.25 times their peak
power instead of 1.25 times. The router takes the given figures alone, with or without libraries.
On build/final's layout the same case gives 3.10% in plain OpenROAD, against the 3.09% first seen.

With identical inputs the two solvers still differ at the worst pin. They agree on the average drop
over the cells' supply pins (1.880 and 1.879 mV on VDD), but the router reads 1.83% where plain
OpenROAD reads 1.59%, at the same place next to the first row-buffer pair. The router's network has
about a third of the resistors, and the same count on both layouts although their cells differ, so
it meshes the rails more coarsely than OpenROAD, whose count follows the cells.
Changing one resistance at a time on VDD (single probe runs outside ``make ir-compare``, on the
released layout, figures and pads as above) agrees with this. The router is three times as sensitive to M1 and far less to V1:

.. list-table::
   :header-rows: 1

   * - change
     - router
     - plain OpenROAD
   * - none
     - 1.83%
     - 1.59%
   * - every layer and via times 2
     - 3.66%
     - 3.17%
   * - M1 times 10
     - 3.18%
     - 2.03%
   * - V1 times 10
     - 1.86%
     - 1.82%
   * - M9 times 10
     - 1.97%
     - 1.80%
   * - no resistance set
     - 1.53% (guessed, with the warning above)
     - stops (PSM-0020, PSM-0021)

The source model is not the cause. A point source at each bump raises the drop in both solvers by
0.34 to 0.49 points, since a whole bump's current enters at one M9 node. The pad is the physical
model, and the report keeps it. The readings at 1.25 times peak, from
``make ir-compare THREADS=4`` with ``IR_DEF`` naming the released final.def (SHA-256
5ad15166442fec27) and again with ``IR_DIR=build/h_ir IR_DEF=build/final/flow/final.def``:

.. list-table::
   :header-rows: 1

   * - case
     - router VDD / VSS
     - plain OpenROAD VDD / VSS
   * - released layout, pads (hand-off model)
     - 1.832% / 1.797%
     - 1.585% / 1.553%
   * - released layout, one point a bump
     - 2.197% / 2.227%
     - 2.070% / 1.898%
   * - released layout, pads, libraries read
     - 1.832% / 1.797%
     - 2.679% / 2.599%
   * - released layout, pads, libraries read, figures at 0 W
     - 0 / 0
     - 1.093% / 1.046%
   * - build/final, pads
     - 1.861% / 1.811%
     - 1.855% / 1.568%
   * - build/final, pads, libraries read
     - 1.861% / 1.811%
     - 3.099% / 2.626%

The router's readings from the routed database equal those from the DEF in every case. The
hand-off figures (1.83% and 1.80%) stand, and the README no longer lists the drop as depending
on the solver. The plan, Drop at 1.25 times peak, gives both source models in both solvers and
the rule that plain OpenROAD must be given the figures before it reads a library.

The check was seen to fail on two bad inputs: a power table cut to 999 instances, and a copy of
the kit's resistance script without V4, which both solvers stopped on before solving. Not checked:
how the router meshes the rails, which can only be inferred from its resistor count and its
sensitivity to M1, so the 0.25-point difference at the worst pin is not explained in detail. The
one-at-a-time changes were run on VDD only. The sign-off command's solver was not run again. Its
reports of the same layout read 1.31% on VDD and 1.27% on VSS at its own 30.7 mW, with sources on
the same M9 strap pieces and M7 to M9 at 0.401 ohm per square. Scaled to the report's 38.57 mW
that is 1.64% and 1.60%, near plain OpenROAD's readings rather than the router's.
