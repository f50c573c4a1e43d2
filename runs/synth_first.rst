First synthesis at N = 64 and N = 32
=====================================

The engine was synthesized whole for the first time at commit 489fd72, once as committed
(N = 64) and once with a copy of ``mtr_pkg`` that sets LOG2N to 5 (N = 32). The copy lives in
the build folder only. Both runs used the sources of ``design.json``, the slow corner of the
cells and the SRAM, and the functional constraints at 7.518 ns. Both netlists were proved
equal to their RTL by the equivalence check, in functional mode with scan off.

Size
----

N = 32 comes nearer 32,000 cells, so by the plan (section Units) N is set to 32. The choice
saves only 2,000 cells, all in the transform. At either N the engine is about 1.5 times the
planned size, and the overshoot is spread over most units.

.. list-table:: Cells by unit (all cells, and without buffers and ties)
   :header-rows: 1

   * - Unit
     - Plan
     - N = 64
     - N = 64 without
     - N = 32
     - N = 32 without
   * - u_fft
     - 8,000
     - 13,513
     - 13,305
     - 11,635
     - 11,445
   * - u_corr (with its CORDIC)
     - 3,600
     - 6,661
     - 6,381
     - 6,612
     - 6,395
   * - u_phase
     - 2,800
     - 5,336
     - 5,278
     - 5,121
     - 5,082
   * - six memory pairs
     - 2,500
     - 5,812
     - 5,139
     - 5,792
     - 5,218
   * - u_fetch
     - 2,000
     - 4,408
     - 4,156
     - 4,399
     - 4,129
   * - u_search
     - 1,500
     - 3,985
     - 3,762
     - 3,933
     - 3,728
   * - u_drain
     - 1,200
     - 3,024
     - 2,716
     - 3,045
     - 2,750
   * - u_sharp
     - 1,500
     - 2,966
     - 2,885
     - 3,005
     - 2,921
   * - u_regs
     - 1,200
     - 2,233
     - 2,047
     - 2,176
     - 2,028
   * - u_interp
     - 1,200
     - 1,459
     - 1,414
     - 1,422
     - 1,389
   * - top-level glue
     -
     - 1,011
     - 917
     - 982
     - 929
   * - u_queue
     - 400
     - 713
     - 661
     - 721
     - 676
   * - u_mbist
     - 2,000
     - 242
     - 238
     - 239
     - 236
   * - u_test_ctrl
     - 200
     - 18
     - 18
     - 18
     - 18
   * - total
     - 28,100
     - 51,381
     - 48,917
     - 49,100
     - 46,944

Registers are 9,201 at N = 64 and 8,247 at N = 32. Cell area without the macros is
845,911 um2 at N = 64 and 787,100 um2 at N = 32, against the 640,000 um2 that the plan
(section Main sizes) allows after scan and repair. The core of about 2,220 x 1,390 um was sized
on that figure, so it should be checked again before the floorplan is frozen.

Timing
------

Timed with wires by fan-out and ideal clocks, both netlists miss 7.518 ns by about 1.1 ns.
The synthesis estimate of the layout, which counts buffering that layout will add, meets the
clock by 0.18 ns at N = 64 and 0.11 ns at N = 32. Placement will show which is nearer, and
the long paths are the same under both. From the summary of the N = 64 run::

    unit                  all    logic register buffer_or_tie    macro  worst_ns  failing
    u_corr               6661     5890      491      280        0    -1.047       76
    u_fft               13513    10858     2447      208        0    -1.104      130
    u_phase              5336     4927      351       58        0    -1.095       38
    total               51381    39704     9201     2464       12    -1.104      319
    cells without buffers and ties: 48917

The latest path into each unit follows. Depth counts the logic cells between the two
registers, against the 20 to 25 that the plan (section Timing budget) allows.

.. list-table:: Latest path by unit
   :header-rows: 1

   * - Unit
     - Slack N = 64 (ns)
     - Slack N = 32 (ns)
     - Depth
     - Path
   * - u_corr
     - -1.05
     - -1.12
     - 30 to 33
     - ``last_i`` to ``real_high`` and ``imag_high``: the high half of the lag-one products
       and their difference in one stage
   * - u_fft
     - -1.10
     - -0.99
     - 27 to 35
     - N = 64: ``u_stage4/out_first`` to ``u_stage5/head_i``, select, add and clamp of the
       last stage. N = 32: ``u_twiddle1/d_reg`` to ``real_high``, the twiddle product's high
       half
   * - u_phase
     - -1.10
     - -0.99
     - 32 to 34
     - ``i_1`` and ``sum_iq`` to ``imag_high``: rotation products summed in the same stage
   * - u_search
     - -0.44
     - -0.94
     - 32 to 34
     - ``target_bank`` to ``rate_sum`` (39-bit shift and add) and ``walk_sum`` to
       ``pass_walk``
   * - u_interp
     - -0.83
     - -0.82
     - 26 to 28
     - ``u_search/p1_ks`` to ``shift_m``: the walk times the signed frequency in one stage
   * - u_fetch
     - -0.74
     - -0.51
     - 30 to 32
     - ``bin_address`` to ``bin_address``: the 32-bit address sum of a range bin
   * - u_sharp
     - -0.35
     - -0.54
     - 23 to 30
     - ``sum_run`` to ``best_sharpness`` (44-bit compare and select) and ``level_2`` to
       ``level_cross``
   * - memory pairs
     - 1.55
     - 1.55
     - 0
     - macro read into the capture registers
   * - u_drain, u_regs, u_queue, u_mbist, u_test_ctrl
     - 0.40 or more
     -
     - 15 or less
     - met

Constraints
-----------

The early sign-off run on the N = 64 netlist passes its lock, sdc, constrained and exceptions
checks in all three modes::

    PASS  exceptions   3 of 3 items passed, 60 s
    PASS  constrained  26 of 26 items passed, 61 s
            note: timed by set_max_delay alone, with no port budget: bist_mode, bist_start
    PASS  sdc          30 of 30 items passed, 62 s
    figures: timed_endpoints=40415 exceptions=20 excepted_endpoints=3124 max_delays_ns=7.518

Not checked
-----------

Hold is not timed by synthesis. Neither figure above has placed wires, a clock tree or the
0.18 ns that scan adds to each path, so the slacks rank the paths rather than predict sign-off.
The crossings check needs the final netlist and was not run.
