Grid without logic Metal5 straps, and the views' timer
======================================================

Two findings of the back-end review (design review, B1 and B2) were settled on the frozen
design before the release.

Metal5 straps over the logic
----------------------------

The frozen grid had Metal5 straps of 1.6 um every 52.92 um over the logic, halfway between
two Metal1 rails and parallel to them. They joined only TopMetal1. We read sign-off's current
file of run signoff_frozen on the 4,031 segments that lie on those straps' centre lines. The
largest currents were 0.46 mA on VDD and 0.68 mA on VSS, near the middle south tap, and all
of it ran between TopMetal1 straps. No rail drew from them, since no via joins a strap to a
rail. We removed them (commit 1bc1432) and kept the macro grid's Metal5 straps, which cross
the macros' Metal4 supply pins. The layout was rebuilt from the grid stage with four threads
(build ``build/b1``), and ``signoff run --only power,ir,slack,routing -j 8`` judged it
through an uncommitted copy of the configuration, b1_trial, whose files point at that build
(run signoff_grid).

.. code-block:: text

   PASS  slack        63 of 63 items passed, 236 s
   PASS  power        4 of 4 items passed, 402 s
   PASS  ir           2 of 2 items passed, 709 s
   figures: wire_length_um=3.2757e+06 power_mw=84.14 period_ns=7.518 setup_slack_ns=0.69175 hold_slack_ns=0.026843
   SIGNOFF PARTIAL b1_trial (not signed off): 4 passed

Power and drop here are taken over the whole workload run, as in signoff_frozen; the release
takes them over the workload's peak window. The own current density check ran on both
sign-off folders, at 1.25 times the workload's power. Density is in mA/um for a layer and mA per cut for a cut layer, against 70% of the
technology LEF's limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_frozen
     - signoff_grid
   * - static drop at 1.25 times power, VDD / VSS
     - 0.838% / 0.836%
     - 0.846% / 0.843%
   * - Metal1, VDD / VSS (bar 0.70)
     - 0.410 / 0.440
     - 0.424 / 0.469
   * - Via1 to Via3, VDD / VSS (bar 0.28)
     - 0.018 / 0.021
     - 0.019 / 0.022
   * - Metal4, VDD / VSS (bar 1.40)
     - 0.272 / 0.303
     - 0.272 / 0.306
   * - Via4, VDD / VSS (bar 0.28)
     - 0.018 / 0.023
     - 0.019 / 0.023
   * - Metal5, VDD / VSS (bar 1.40, over the macros)
     - 0.414 / 0.612
     - 0.414 / 0.618
   * - TopVia1, VDD / VSS (bar 0.98)
     - 0.233 / 0.469
     - 0.236 / 0.474
   * - TopMetal1, VDD / VSS (bar 10.5)
     - 2.490 / 2.892
     - 2.513 / 2.831
   * - TopVia2, VDD / VSS (bar 7.0)
     - 1.368 / 1.093
     - 1.359 / 1.090
   * - TopMetal2, VDD / VSS (bar 11.2)
     - 4.273 / 3.465
     - 4.265 / 3.467
   * - signal wire on Metal5
     - 642,717 um
     - 660,885 um
   * - setup / hold slack
     - +0.758 / +0.035 ns
     - +0.692 / +0.027 ns

The drop rose by 0.008 points and the worst Metal1 rail by 7%, both far inside their limits.
The new placement and routing lost 0.066 ns of setup and 0.008 ns of hold, on other paths
than before (the worst setup path now runs from a chip pair's half select into the
transform's first stage). The layout of this build is the released one: the final DEF of the
release build has the same checksum.

The views' timer
----------------

In a router session with one corner loaded, the transform's worst path of the frozen layout
read +0.41 ns, where sign-off reads +0.76 ns. We timed the same database and SPEF in three
ways:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst setup, func, slow
     - ``u_fft/g_32.u_twiddle1/k2_low[23]``
   * - router, its own extraction, as the views were written
     - +0.41 ns
     - +0.415 ns
   * - router, sign-off's SPEF
     - +0.43 ns
     - +0.430 ns
   * - router, sign-off's SPEF, joint inputs off
     - +0.76 ns
     - +0.926 ns
   * - OpenROAD, sign-off's SPEF
     - +0.76 ns
     - +0.926 ns

Driving cells, case analysis and the SDC made no difference. The path through the router's
timer had the same gates, loads and slews as sign-off's, but stacked gates each 10 to 50%
slower: the router's timer takes gate inputs that carry one signal as switching together,
and sign-off's does not. The views now turn that off through the tools' hook (commit 60428c4).

The parasitics differed too. The router's extraction of the layout gave 496.5 pF of total
net capacitance, sign-off's 476.9 pF, and sign-off times the slow corner with capacitance
scaled by 1.12 and the fast corner by 0.88. The views' SPEF now comes from OpenROAD with
sign-off's extraction and scaling (commit 866c084), and the three files equal sign-off's but
for the date line. The views' slow session then reads +0.69 ns on the released layout, as
sign-off does.

Not run here: DRC, LVS and the function checks, which the release run covers.
