Release 2.0
===========

Release 2.0 is commit 7bb824b: release 1.1's function at 150 MHz, in a layout of its
own inside 1.0's footprint (plan, section Release 2.0 speed grade). From a clean checkout
with an empty build folder and an empty HOME, ``make signoff SIGNOFF_FLAGS=--release`` built
and signed off releases 1.0, 1.1 and 2.0 in turn, with their own checks and hand-off views,
in 106 minutes (run release_2_0).

.. code-block:: text

   SIGNOFF PASS mtr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   7 passed, 0 failed, 0 open
   SIGNOFF PASS mtr_eco: 32 passed; not applicable: levels, faults
   own-checks: OPEN eco-model-check, release 1.1 model: check_point picks pass 6 (u = 8) ...
   7 passed, 0 failed, 1 open
   figures: ... synth_cells=49243 ... cell_area_um2=1.0118e+06 wire_length_um=3.3129e+06 power_mw=95.08
            period_ns=6.666 setup_slack_ns=0.62121 hold_slack_ns=0.049207 ... max_delays_ns=6.666
   SIGNOFF PASS mtr_150: 31 passed; not applicable: rebuilt, levels, faults
   PASS scan shift: 8 chains
   PASS reset x: rtl
   PASS reset x: netlist
   PASS utilization: 54.6% against 53 +/- 3%
   PASS clock tree: every macro clock pin leads the clk registers by 0.5 to 1.0 ns at slow
   supply taps: all 10 as in build/mtr/final/final.def by net, layer and box
   PASS pin order: north as the fabric's, the rest west; listing in build/mtr_150/views/pin_order.csv
   PASS current density: every layer and via within 70% of the LEF limit
   PASS ir drop: worst 0.989% at 1.25 times the workload's power (limit 2.0%)
   7 passed, 0 failed, 0 open
   PASS power results: tables in build/mtr_150/views/power
   exit 0

The command exited 0 after 106 minutes, most of it in the three sign-off runs' DRC.

Final DEFs: 1.0 8a6c01e3 and 1.1 87aa2794, as released, and 2.0 d58af203, the layout of runs
grade_tree_trunk and record_150. The pin listings of the three releases are equal.

What the release is
-------------------

Release 2.0 is a 150 MHz speed grade (clk at 6.666 ns) of release 1.1's function, for a
chip that takes the engine in the same slot. It has a layout of its own in 1.0's outline,
with 1.0's signal pins and ten supply taps, so the chip can take either grade. The RTL is
1.1's patched copy, synthesized at the grade's period. The flow is 1.0's, with the grade's
settings beside 1.0's by stage (``FLOW_GRADE=150``) and the period, crossing bound and slew
limit passed to the constraints as the sign-off modes pass them. The plan's section Release
2.0 speed grade gives the budgets, the clock tree and the footprint, and the design review
its rows G1 to G11. Releases 1.0 and 1.1 build as before (final DEFs 8a6c01e3 and 87aa2794).
Release 2.0 is signed off by ``signoff/mtr_150.toml`` with the grade's locked limits and a
frozen table that holds ports, pins, pin order and outline to 1.0's.

Layout pictures
---------------

.. image:: ../doc/layout_units_2_0.png
   :width: 640

.. image:: ../doc/layout_routed_2_0.png
   :width: 480

The placement of release 2.0 (``make grade-image``) with each unit in a colour of its own and
the macros named, and its routed block from run release_2_0's final DEF
(``make grade-image-routed``, supply grid hidden).

Targets
-------

The README's targets table at release. Figures come from run release_2_0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Specification or plan
     - Measured
     - Run
   * - Setup at slow (func, bist; shift)
     - 0 ns at 6.666 ns, 5% OCV, 225 ps uncertainty
     - +0.621 ns; +2.077 ns
     - release_2_0
   * - Hold at fast, every mode
     - 0 ns, 50 ps uncertainty
     - +0.049 ns (scan_in[4] into a scan flip-flop)
     - release_2_0
   * - Slew, capacitance, fanout
     - slew at most 1.0 ns on every net
     - passed
     - release_2_0
   * - Longest crossing bound
     - at most 6.666 ns
     - 6.666 ns
     - release_2_0
   * - Footprint against 1.0
     - outline, signal pins and taps equal
     - frozen check passed; taps equal (own check); pin listing equal to 1.0's; LEF differs
       only in the pins' antenna figures
     - release_2_0
   * - Utilization
     - 53% +/- 3 points
     - 54.6%
     - release_2_0
   * - Cells
     - at most 64,000
     - 59,324 placed, 49,243 synthesized
     - release_2_0
   * - Cycles between reports
     - under 39,000
     - 37,062 (4,048 targets a second)
     - release_2_0
   * - Static drop at 1.25 times the peak workload, VDD / VSS
     - 2% (1.6% at the workload's power)
     - 0.989% / 0.951% (0.791% / 0.761%); 1.0's worst point (243, 1452 um) 0.769% on VDD
     - release_2_0
   * - Current density at 1.25 times the peak workload
     - under 70% of the limit
     - worst a Metal1 VSS rail, 0.752 of the bar
     - release_2_0
   * - Power over the peak workload (clock share)
     - clock at most 21 mW (plan)
     - 95.08 mW (18.55 mW)
     - release_2_0
   * - clk tree at slow: insertion, skew, cells
     - 2.40 ns, 0.12 ns, 1,600 (plan)
     - 2.27 ns mean, 0.161 ns (a miss of the plan's budget), 1,511
     - release_2_0
   * - Macro clock lead at slow
     - 0.5 to 1.0 ns
     - 0.731 to 0.760 ns
     - release_2_0
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 98.6%, 97.3%; 96.7%, 95% (the RTL is 1.1's)
     - release_2_0
   * - DRC, LVS, router markers
     - none
     - passed, passed, 0
     - release_2_0
   * - Read-back of the views
     - like with like
     - 7 of 7
     - release_2_0

Against release 1.1
-------------------

Release 1.1 at 133 MHz is run release_1_1, and at 6.666 ns run baseline_150 (timing) with
baseline_150_power and baseline_150_ir (power, drop and current density, the bench at
6.666 ns). Clock figures of the released tree come from the own clock tree check and
``scripts/clock_census.tcl``. Current density is the own check's worst segment at 1.25 times
the workload's power, against its bar of 70% of the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 at 7.518 ns
     - 1.1 at 6.666 ns
     - 2.0 at 6.666 ns
   * - setup at slow, func and bist
     - +0.692 ns
     - -0.160 ns (30 endpoints)
     - +0.621 ns
   * - setup at slow, shift
     - +2.727 ns
     - +1.875 ns
     - +2.077 ns
   * - hold at fast, func and bist; shift
     - +0.075; +0.073 ns
     - +0.075; +0.073 ns
     - +0.049; +0.049 ns (scan_in[4] into a scan flip-flop)
   * - pins over the 1.0 ns slew limit
     - no limit
     - 327
     - 0
   * - clk insertion at slow, min / mean / max
     - 2.037 / 2.110 / 2.224 ns
     - the same tree
     - 2.205 / 2.270 / 2.366 ns
   * - clk skew at slow
     - 0.187 ns
     - the same tree
     - 0.161 ns
   * - clk tree cells, stages to the registers
     - 1,435, 13
     - the same tree
     - 1,511 (6 of them the trunk), 22 to 23
   * - macro lead at slow
     - 0.737 to 0.763 ns
     - the same tree
     - 0.731 to 0.760 ns
   * - clock power over the peak workload
     - 17.34 mW
     - 19.54 mW
     - 18.55 mW
   * - total power over the peak workload
     - 85.05 mW
     - 95.87 mW
     - 95.08 mW
   * - placed cells, utilization
     - 58,283, 54.5%
     - the same layout
     - 59,324, 54.6%
   * - static drop, worst rail (at 1.25 times)
     - 0.683% (0.854%)
     - 0.770% (0.962%)
     - 0.791% (0.989%)
   * - drop at 1.0's worst point (243, 1452 um), VDD
     - 0.683%
     - 0.770%
     - 0.769%
   * - worst current density at 1.25 times (a Metal1 VSS rail)
     - 0.677 of the bar
     - 0.763 of the bar
     - 0.752 of the bar

The grade's worst drop sits at the north-west corner (VDD at 12, 1459 um), 20 um from 1.0's
worst point, which is still the corner farthest from the taps.

What closed the grade
---------------------

- Every baseline miss lay between registers. Synthesis at 6.666 ns and repair at the grade's
  period closed them, and the slew limit split the group-select net of the worst baseline
  path (1.46 ns of slew). The worst setup path of 2.0 is in runs/release_2_0_paths.txt.
- The clock tree grows from a trunk to the registers' centre (runs/grade_layout.rst).
- Grid, macros, pins and taps are 1.0's. The drop rose with the power, by 0.11 points.

Footprint
---------

Sign-off's frozen table holds ports, pins, pin order and outline to 1.0's final DEF. The own
pin-order check compares the ten supply taps with 1.0's by net, layer and box and passes.
On a copy of 1.0's DEF with one VDD tap moved 3 um east it fails::

   VDD tap at (1200.780 6.000) on TopMetal2, 10.000 x 12.000 um moved to (1203.780 6.000)
   FAIL pin order: 1 faults, no listing written

In the release build the pin listing of 2.0 equals 1.0's and 1.1's byte for byte. The LEF of 2.0 equals 1.0's in
every pin, shape, layer and obstruction. The two differ in 705 lines, every one a pin's
antenna figure, which follows the wires behind the pin::

   $ diff build/mtr/views/mtr.lef build/mtr_150/views/mtr.lef | grep '^[<>]' | grep -vc ANTENNA
   0
   $ diff build/mtr/views/mtr.lef build/mtr_150/views/mtr.lef | grep -c '^[<>].*ANTENNA'
   705

Views and read-back
-------------------

``build/mtr_150/views`` holds the GDS, LEF, Liberty and SPEF at three corners, netlists with
and without fill, the SDC of each mode, the pin listing with the ten taps, the power tables
and the manifest. The read-back (``make readback`` with the grade's views and the release
run's sign-off folder, in the release build) passed 7 of 7: pins agree across LEF, Liberty, netlist and listing, port slack agrees with
sign-off within 0.010 ns (0.070 ns on clk), and clock latency lies within the models' tree.

CI
--

CI on a fresh clone of commit ee41ede with an empty HOME ran its four chains side by side
and passed 14 of 14 steps in 742 s (12.4 minutes), while the release run loaded the same
machine. The two benches of 1.0 and 1.1 with their mutants set the time (651 and 655 s), the
unit benches took 536 s, and the grade's steps together 394 s. An earlier fresh-clone run of
the same CI beside a sign-off run took 659 s. Release 1.0's CI took 17.7 minutes and 1.1's
21.4 to 23.9, one step after another. On commit 4fe1467, after the release records, a fresh
clone with an empty HOME passed 14 of 14 in 565 s (9.4 minutes) on an idle machine.

Open and not checked
--------------------

- The clk tree's skew over every register, 0.161 ns after routing, is over the plan's budget
  of 0.12 ns. The tree builder held 0.064 ns on its own estimate before routing. No limit of
  the specification binds skew, and setup and hold pass with it.
- The LEF differs from 1.0's in the pins' antenna figures, as above.
- The kit's extra DRC rules and density were not run, as for 1.0 and 1.1.
- The SPEF corners are sign-off's scaling of the kit's one nominal extraction model.
