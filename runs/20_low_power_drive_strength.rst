Power recovery: drive strength after routing
============================================

The last lever gives the setup slack above the margin back as smaller and
higher-Vt cells, after routing. The estimate before the run was -0.1 to
-0.3 mW. It was tried in the post-route repair's slow session of run
``t2b``'s settings, after the setup repair, as::

  repair_timing -recover_power $eco_recover_power -setup_margin $margin -skip_cell_moves

on the router's extraction of the routed layout, with ``eco_recover_power``
and the margin in a route-stage settings file of each trial. The repair
reports each step and takes a whole step back when it ends under the
margin:

.. list-table::
   :header-rows: 1

   * - trial
     - percent of paths, margin
     - cells resized in the step
     - WNS after the step (router's extraction)
     - outcome
   * - t4
     - 100, 18 ps (the repair's setup margin)
     - 2,930 (-0.5% area)
     - +16.8 ps, 2 ends under the margin
     - taken back
   * - t4p50, t4p20
     - 50 and 20, 18 ps
     - 2,930
     - +16.8 ps
     - taken back, the same step
   * - t4m15
     - 100, 15 ps (the sign-off target)
     - 3,070
     - +14.3 ps, 3 ends
     - taken back
   * - t4m10
     - 100, 10 ps
     - 3,013
     - +9.6 ps, 3 ends
     - taken back

From the log of t4m10::

       3f |       0 |    3013 |        0 |      0 |     0 |    -0.5% |    9.570 |       -0.6 |      3 | u_accum.u_lane\[2\].u_lane.align_small\[12\]$_DFF_P_/D
  [INFO RSZ-9930] The repair is taken back (WNS 9.570, TNS -0.6, area -0.9%): it saved no area, or it cost slack.

The step resizes about 3,000 cells at once and each time ends a few
picoseconds under whatever margin it is given, at the lanes' alignment
registers, so the repair keeps nothing of it. The percentage of paths did
not change the step. Each trial's layout is therefore the same as run
``t2b``'s except for the route being run again, and no power figure was
taken from them. The lever gave nothing, and the option was taken out of
the flow again. A downsizing pass of its own, with a timing update after
each cell and a stop at the margin, was not written. The goal is met
without it (run record Power recovery: sign-off of release 2.1).
