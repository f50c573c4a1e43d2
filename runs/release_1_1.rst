Release 1.1
===========

Release 1.1 is commit 2677438. We cloned the repository afresh at that commit, linked an
empty folder as build/, and ran ``make signoff SIGNOFF_FLAGS=--release`` once with an empty
HOME. It rebuilt release 1.0 to GDS and its views, signed it off, ran its own checks and
tables, and then built release 1.1: the patched copy, its synthesis, the ECO stage on 1.0's
final database against that run's SPEF, the views, the sign-off of ``signoff/mtr_eco.toml``
and its own checks. Both sign-offs passed under the release bars. The command ended with exit
status 2 after 3,666 s (61 minutes), because the last step, the power tables of 1.1's
hand-off, failed its layout check (below).

.. code-block:: text

   SIGNOFF PASS mtr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   7 passed, 0 failed, 0 open
   PASS power results: tables in build/mtr/views/power

   PASS  bench        16 of 16 items passed, 105 s
   PASS  frozen       7 of 7 items passed, 454 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  mutants      2 of 2 items passed, 1172 s
           note: survivor 6 (all): .../eco/source/rtl/mtr_fetch.sv:454: bit 0 of a constant inverted in 'state == CLAMP', in the logic of u_fetch.axi_error
           note: survivor 105 (control): .../eco/source/rtl/mtr_fetch.sv:334: u_fetch.beat_count is never reset
   PASS  drc          3 of 3 items passed, 1335 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_workload_transform_flags=0 synth_cells=48770 power_mw=85.05 setup_slack_ns=0.69175 hold_slack_ns=0.073178
   SIGNOFF PASS mtr_eco: 32 passed; not applicable: levels, faults

   PASS scan shift: 8 chains
   PASS reset x: rtl
   PASS reset x: netlist
   PASS utilization: 54.5% against 53 +/- 3%
   PASS clock tree: every macro clock pin leads the clk registers by 0.5 to 1.0 ns at slow
   PASS pin order: north as the fabric's, the rest west; listing in build/eco/views/pin_order.csv
   PASS current density: every layer and via within 70% of the LEF limit
   PASS ir drop: worst 0.854% at 1.25 times the workload's power (limit 2.0%)
   own-checks: OPEN eco-model-check, release 1.1 model: check_point picks pass 6 (u = 8) ...
   7 passed, 0 failed, 1 open
   FAIL power results: build/eco/final/final.def differs from the run's layout build/signoff/mtr_eco/layout/final.def

The power tables' check compared the ECO's DEF byte for byte with sign-off's copy of the
layout. The ECO's new cells carry plain slashes in their names while 1.0's cells carry escaped
ones, and sign-off then writes its copy again with every slash plain and the objects in name
order, so the files differ with the same layout. Commit 6003406 compares the two as sorted
lines with plain slashes, and still fails on 1.0's DEF against 1.1's run. The hand-off step
was then run alone in the same clone at that commit: ``PASS power results: tables in
build/eco/views/power`` and a manifest of 18 files. Nothing else was run again.
The views of 1.1 are in ``build/eco/views``.

The final DEF of 1.1 has the checksum 87aa2794 of run eco_record, and 1.0's the checksum
8a6c01e3 of release_1_0, so the record's layout and the released one are the same. 1.1's LEF
equals 1.0's, and its pin listing holds the same 343 pins on the same edges, layers and
places (``diff`` of the two views folders). The figures agree with the README's table
(section Targets), which was written from eco_record.

CI (``.ci/run``, which calls ``make ci``) ran on a second fresh clone of the released commit
with an empty HOME, beside the release run: 9 passed, 0 failed, in 1,431 s (23.9 minutes),
over the 20 minutes it aims at since it now runs the bench, coverage and mutants of both
releases. Release 1.1's mutants there and in the release run leave the same two survivors of
the fetch unit as 1.0 (96.7% and 95%). The patches do not touch ``mtr_fetch.sv``, so their
argument in release 1.0's record and the proofs of ``make formal`` (in CI) hold unchanged.
Coverage of 1.1 is 98.6% of lines and 97.3% of branches.

What the release is
-------------------

Release 1.1 stores the forward spectrum at a quarter of 1.0's scale, so the store no longer
clamps on full-scale random-phase chips and the transform flag is clear on the peak workload
(plan, section Release 1.1 change). It is built as an ECO on release 1.0's routed database:
the RTL, model and test changes are patches in eco/, which make applies to a copy under
build/eco, and ``flow/eco_function.tcl`` carries the changed registers' cones into 1.0's
layout. Release 1.0 stays buildable and signed off beside it, and ``make signoff`` runs both.
Release 1.1 is signed off by ``signoff/mtr_eco.toml``, with the same locked limits, a frozen
table against 1.0's final layout, and its own targets.

Layout picture
--------------

.. image:: ../doc/layout_routed.png
   :width: 480

The routed block of release 1.1 (2,356.32 x 1,481.76 um, drawn from run release_1_1's final
DEF; 1.0's floorplan and placement, with 708 cells of the ECO), with the supply grid hidden: two
macro columns on the south edge with their channels open to the datapath in the centre, and
the port logic in the north band under the pins.

Targets
-------

The README's targets table at release:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Specification or ECO bound
     - Measured
     - Run
   * - Workload reports with the transform flag
     - 0 (1.0: 6 of 6)
     - 0
     - release_1_1
   * - Cycles between reports (sustained workload)
     - at most 39,000
     - 37,062
     - release_1_1
   * - Setup slack, every mode, slow corner with OCV
     - not negative
     - +0.692 ns
     - release_1_1
   * - Hold slack, every mode, fast corner
     - not negative
     - +0.073 ns, +0.204 ns at the macro inputs
     - release_1_1
   * - Static IR drop at 1.25 times the peak workload's power
     - at most 2%
     - 0.854% (0.683% at 1.0 times)
     - release_1_1, own check
   * - Power over the peak window
     - none
     - 85.05 mW
     - release_1_1
   * - Cells added, removed, resized, moved
     - at most 721 added (655 of the cones and a tenth for repair), none resized or moved
     - 708, 463, 0, 0
     - release_1_1
   * - Nets rerouted
     - at most 1,835
     - 1,764
     - release_1_1
   * - Against 1.0: ports, pin shapes and order, die and core outline, the places of 1.0's
       cells, and the clock tree's cells, places and sinks (not its wires)
     - unchanged
     - unchanged, with the 463 removed cells listed as exceptions; 5 clock leaf nets were
       rerouted; the LEF and the pin listing equal 1.0's
     - release_1_1
   * - Coverage, mutants on the patched RTL
     - 90%; 85% and 70%
     - 98.6%, 97.3%; 96.7%, 95% (the two fetch survivors of 1.0)
     - release_1_1
   * - DRC, LVS, router markers
     - none
     - 0, LVS clean, 0
     - release_1_1

Read-back of the views
----------------------

``make readback`` ran on 1.1's views against run eco_record (same layout) and on 1.0's views
against 1.0's record run, after the views' clock-to-output arcs took the derates and the
parent placed the budgets against the late and early register arrival: 7 of 7 items pass for
each. What changed in 1.0's views is only the delay tables of those arcs (5% up or down),
which moved outputs by up to 0.22 ns at slow against the views of release_1_0.

.. code-block:: text

   PASS pins: 343 the same in all four, LEF within 0.000 um of the listing
   rest on clk within -0.058 (m_axis_tdata[55] setup) and +0.050 ns (m_axis_tdata[50] hold), tolerance 0.070 ns
   rest on reg_clk within -0.001 (scan_out[7] setup) and +0.001 ns (scan_out[7] hold), tolerance 0.010 ns
   PASS port slack slow: 341 ports within 0.010 ns of sign-off, those on clk within 0.070 ns
   PASS port slack fast: 341 ports within 0.010 ns of sign-off, those on clk within 0.070 ns
   readback: 7 of 7 items pass

Worst paths
-----------

runs/release_1_1_paths.txt and runs/release_1_0_paths.txt now give each worst setup path at
slow and hold path at fast of every mode whole, from the two release runs: launch clock
path, each cell with its delay, capture clock path, uncertainty and library time. 1.1's
setup path is 1.0's (+0.692 ns, a chip pair's read half into the transform). Its worst hold
is reg_rst_n into its synchronizer in shift (+0.073 ns) and m_axi_rdata[42] into fetch in func
(+0.075 ns), where 1.0 had m_axi_rdata[9] at +0.027 ns.

Not run or open
---------------

- The kit's extra DRC rules and density, for both releases.
- eco-model-check, listed in signoff/pending (design review, E2): the patched model's point
  check asks for the true rate offset and gets one sixteenth of RATE_STEP less for the ship
  at Doppler 0 (sharpness margin 0.26%), and its smeared check no longer finds an output
  shift on that case.
- The held-net method for the ECO's reroute.
- The q clamp raises no flag, and the transform flag also marks inverse clamps (design
  review, E7 and E8).

After the release
-----------------

Three commits after it only remove repetition. The views and the read-back share one reader
of the SDC's derates (``flow/sdc_derates.tcl``), and the ECO's synthesis runs the synthesis
rule itself with the copy's sources and folder. A rebuilt slow view equals the one before
byte for byte, the read-back's comparison on 1.0's views is unchanged (7 of 7), and
``make eco-layout`` reran neither synthesis nor the ECO stage (final DEF 87aa2794). The layout
picture in the README then became 1.1's, drawn from that DEF (section Layout picture).
