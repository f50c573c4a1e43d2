Baseline of the 150 MHz grade
=============================

Before any layout work for release 2.0 we timed release 1.1's routed block under the
grade's limits (``signoff/mtr_150.toml``, clk at 6.666 ns, slew limit 1.0 ns, crossing bound
6.666 ns). Run baseline_150 is sign-off's timing group on ``build/eco/final/final.def``
(sha256 87aa2794) with its own extraction::

   signoff run signoff/mtr_150.toml --only timing -D grade_build=build/eco --out build/signoff/baseline_150

Run baseline_150_power is sign-off's power check on the same layout, whose bench runs the
workload at the grade's period::

   .../activity/obj/bench +verilator+seed+1 +test=workload +case_dir=build/eco/source/tests/cases +period_ns=6.666 ...
   FIGURE target_cycles 37062
   BENCH PASS
   period/clk | the workload test=workload,case_dir=cases runs clk at 6.666 ns, and the mode func signs it off at 6.666 ns

Timing
------

.. code-block:: text

   FAIL  electrical   22 of 28 items passed
     fail slew/func/slow_1p08V_125C: 327 pins over; worst u_drain/_3662_/B 1.753 ns (at most 1)
     fail slew/func/typ_1p20V_25C: 2 pins over; worst u_drain/_3662_/B 1.022 ns (at most 1)
   FAIL  slack        61 of 63 items passed
     fail setup/func/slow_1p08V_125C: -0.16025 ns (at least 0), u_chip_pair3/g_half.half_q[2]$_DFF_PP0_/Q
       to u_fft/g_32.u_stage0/out_i[13]$_DFF_P_/D; 30 of 19368 endpoints miss, by 1.864 ns in all
   PASS  corners, parasitics, clocks, sdc, constrained, exceptions
   figures: period_ns=6.666 setup_slack_ns=-0.16025 hold_slack_ns=0.073178 max_delays_ns=6.666

``scripts/endpoint_classes.py`` sorts sign-off's own endpoint table by class. The misses are
the same in func and bist (slow corner). Shift, the typical and fast corners, every hold
check, the ports and the macro pins pass.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack
   * - register to register, u_chip_pair3 to u_fft
     - 2
     - -0.160 ns
   * - register to register, within u_sharp
     - 10
     - -0.138 ns
   * - register to register, within u_phase
     - 3
     - -0.122 ns
   * - register to register, u_fft to u_search
     - 1
     - -0.083 ns
   * - register to register, within u_fft
     - 4
     - -0.072 ns
   * - register to register, within u_corr
     - 9
     - -0.056 ns
   * - register to register, u_chip_pair3 to u_corr
     - 1
     - -0.036 ns
   * - macro outputs (setup at slow)
     - 0
     - +1.052 ns
   * - macro inputs (setup at slow, hold at fast)
     - 0
     - +3.006 ns, +0.204 ns
   * - ports (setup at slow, hold at fast)
     - 0
     - +0.557 ns, +0.075 ns
   * - shift mode
     - 0
     - +1.875 ns, +0.073 ns

The whole worst paths of each mode are in runs/baseline_150_paths.txt. The worst setup path
spends 1.20 ns in a sg13g2_nand2_1 of the group select that drives 156.9 fF at 1.457 ns of
slew, and 0.73 ns in the sg13g2_a21o_2 after it. Its clock path has 13 stages, and the clk
port net carries 311.7 fF at 0.503 ns.

Clock tree and power
--------------------

``scripts/clock_census.tcl`` walks the tree from each clock port in the final DEF.

.. code-block:: text

   clk      sinks 8304 registers 24 macro pins, 1435 tree cells, 1 diodes, sinks at 6 to 13 stages
   clk        sg13g2_buf_4  1297   sg13g2_buf_8  61   sg13g2_buf_2  39   sg13g2_buf_16  9   inverters 25
   reg_clk  sinks 119 registers 0 macro pins, 21 tree cells, 0 diodes, sinks at 5 to 5 stages

The own clock tree check on the same layout reads clk insertion at slow of 2.037 to
2.224 ns (mean 2.110 ns) with 0.187 ns of skew, and the macro pins 0.737 to 0.763 ns ahead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 7.518 ns (release_1_1)
     - Release 1.1 at 6.666 ns (baseline_150_power)
   * - total power over the peak workload
     - 85.05 mW
     - 95.87 mW
   * - clock power
     - 17.34 mW
     - 19.54 mW
   * - peak window
     - 575,634 to 1,690,163 ns
     - 510,652 to 1,498,873 ns (the same 148,248 cycles)

Run baseline_150_ir (sign-off's power and drop on the same layout at 6.666 ns) gave 0.770% of
drop on VDD (0.962% at 1.25 times), 0.770% at 1.0's worst point (243, 1452 um), and the own
current density check put the worst Metal1 rail at 0.763 of its bar at 1.25 times. It ran
after the plan was written and is compared in the release record.

These figures set the grade's plan (plan, section Release 2.0 speed grade).
