Sharing switch: first trial with the logic checks
=================================================

The first build of release 2.3 (``make share-off-layout`` at 4 threads,
the layout of commit 49ef426, ``final.def`` SHA-256 ccc140a5364c25ab) was
read by ``signoff run signoff/cavally_egr_1200_share_off.toml --only logic
--out build/signoff/share_off_trial`` (81 s). The question was what the
logic group makes of a register that is a spare flop under its spare name
(``spare_39_sdfh_1``), of released pins moved between nets, and of a
``[frozen]`` table that holds the base layers. ``equiv`` compares the
changed layout with the patched RTL synthesized again (``make
share-off-synth``, 32,179 cells), and ``rtl`` with the patched RTL itself.

.. list-table::
   :header-rows: 1

   * - check
     - result on the trial
   * - ``size``
     - pass, 2 of 2
   * - ``structure``
     - pass, 7 of 7: no undriven net or pin, no constant output. The
       released nets left without a load are not findings.
   * - ``crossings``
     - pass, 5 of 5, 96 crossings, all under the configuration's entries
   * - ``equiv``
     - pass, 6 of 6: the CTRL flop was matched to the synthesized CTRL
       register under its spare name, and the moved pins gave the patched
       function
   * - ``rtl``
     - pass, 6 of 6
   * - ``frozen``
     - pass, 9 of 9: ports, pins, pin order, outline, ``base_layers`` and
       ``clock_tree`` 0 changes, ``layer/M8`` and ``layer/M9`` 0 changes,
       no ``except`` name unused
   * - ``frozen`` figures
     - cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
       nets_rerouted 41

Lines from the report:

.. code-block:: text

   equiv/registers     pass  8476 of 8476 registers' next states proved equal to the synthesised netlist
   equiv/clocks        pass  8476 of 8476 registers' clocks and edges proved equal to the synthesised netlist
   frozen/base_layers  pass  0 changes
   frozen/clock_tree   pass  0 changes
   frozen note: clock_tree: frozen.except allows 1 changes

``base_layers`` counts fill and tie cells as well, so the check confirms
that the change stage added, removed and moved nothing, fill included.
The clock tree counts the CTRL flop as a new sink, and the ``except``
entry with its reason covers exactly that one change. ``nets_rerouted``
came out at 41, the bound derived from the change list before the run,
so the goal has no room to spare and any further connection needs the
bound counted again.

Nothing in the trial called for an ``[[allow]]`` entry or a row in
``signoff/pending``, neither a miss nor a fault of the command.

Not checked on the trial: ``lock``, ``design``, ``bench``, coverage,
mutants, ``gatesim``, the timing, layout and deck groups, and ``goals``
(the ``frozen`` figures above meet every bound). ``equiv`` and
``rtl`` compare with ``scan_en`` and ``test_mode`` at 0, so CTRL's place
in chain 1 is left to the scan shift simulation.
