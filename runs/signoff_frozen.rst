Whole sign-off of the frozen design
===================================

We rebuilt the frozen RTL (commit 895ba05) on the frozen outline with the flow of commit
d348206 (synthesis, floorplan to placement, clock tree, routing, finishing, GDS and views)
and ran the whole sign-off with ``--record`` (``signoff run signoff/mtr.toml --record -j 8``,
57 minutes, most of it the DRC deck), then ``make own-checks``.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 367 s
   PASS  gatesim      22 of 22 items passed, 823 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  lvs          10 of 10 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 3419 s
           note: density was not checked
   figures: bench_target_cycles=37062 synth_cells=48765 power_mw=84.196 setup_slack_ns=0.75836 hold_slack_ns=0.035048
   SIGNOFF PASS mtr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS ir drop: worst 0.838% at 1.25 times the workload's power (limit 2.0%)
   PASS current density: every layer and via within 70% of the LEF limit
   PASS clock tree: every macro clock pin leads the clk registers by 0.5 to 1.0 ns at slow
   7 passed, 0 failed

Two fixes decided this run. On the frozen outline a dense ground strap of TopMetal1 fell
across the east macro column's edge, and its vias met the macro grid's: 21 router markers
(cut short, cut spacing, minimum cut). The dense straps now stop a strap and a half short
of a macro, and the route had none. The clock tree stage found no tree level putting the
macro branch 0.75 ns ahead, and now takes the latest level inside 0.5 to 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole sign-off
     - Frozen design
   * - core
     - 2,220.00 x 1,391.04 um
     - 2,336.16 x 1,459.08 um
   * - setup slack, slow corner
     - +0.696 ns
     - +0.758 ns
   * - hold slack, fast corner
     - +0.049 ns
     - +0.035 ns
   * - static drop at the workload's power
     - 0.745%
     - 0.671%
   * - power
     - 83.3 mW
     - 84.2 mW
   * - mutants caught, all and control
     - 93.3%, 90%
     - 93.3%, 90%
   * - verdict
     - FAIL (structure, gatesim, equiv, rtl, record)
     - PASS

Not checked: the kit's density rules, and the insides of the SRAM macros (black boxes).
Four mutants survive and are allowed by the bars. Three change nothing at the ports: the AXI
error flag cleared in IDLE rather than CLAMP, the fetch beat counter without a reset (it is
cleared at every sweep start), and the macro clock gate's enable tail stuck open. The fourth
is in the CORDIC's normalisation and shows only for a correlation sum of exactly -2^b
(b at least 22), which no case produces.
