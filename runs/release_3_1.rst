Release 3.1
===========

Release 3.1 is revision B1 of the compact derivative: release 3.0 with the memory test's reset
order repaired, from a synthesis of its own, laid out in 3.0's outline with 3.0's flow
settings (plan, section Reset order of the memory test). Its figures come from run record_b1
(``make signoff-b1 SIGNOFF_FLAGS=--record`` at faf5016, final DEF 14071cb2), which wrote them
into runs/signoff.csv. The layout was built at 4 threads, the release run's count.

.. code-block:: text

   SIGNOFF PASS mtr_150_compact_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... synth_cells=42084 die_area_um2=2.7986e+06 core_area_um2=2.7246e+06
            cell_area_um2=9.7576e+05 ... power_mw=68.932 period_ns=6.666
            setup_slack_ns=0.64106 hold_slack_ns=0.037865 ... die_aspect_ratio=1.5808
   PASS clock tree: every macro clock pin leads the clk registers by 0.5 to 1.0 ns at slow,
        and the tree is within its budgets
   PASS reset tree: at most 4 stages to 1532 reset pins, 6897 held pins on ties of at most 8,
        recovery and removal within their floors
   8 passed, 0 failed, 0 open

Release 3.1 is commit 5936736. From a clean checkout beside the locked files, with an empty
build folder and an empty HOME, ``make signoff SIGNOFF_FLAGS=--release`` built and signed off
1.0, 1.1 and 3.0 in one chain, 2.0 then 2.3 in a second, and 2.1, 2.2 and 3.1 in a third, at
five sign-off threads each (run release_3_1):

.. code-block:: text

   signoff: releases 1.0, 1.1 and 3.0, 2.0 and 2.3, and 2.1, 2.2 and 3.1 side by side, logs in build/signoff/logs
   signoff: releases_1
     SIGNOFF PASS mtr: 30 passed; not applicable: frozen, rebuilt, levels, faults
     7 passed, 0 failed, 0 open
     SIGNOFF PASS mtr_eco: 32 passed; not applicable: levels, faults
     7 passed, 0 failed, 1 open
   signoff: release_3_0
     SIGNOFF PASS mtr_150_compact: 31 passed; not applicable: rebuilt, levels, faults
   ...
   signoff: release_3_1
     SIGNOFF PASS mtr_150_compact_b1: 31 passed; not applicable: rebuilt, levels, faults
     8 passed, 0 failed, 0 open
   exit 0 after 5797 s

2.0, 2.1, 2.2 and 2.3 gave SIGNOFF PASS with 31 checks passed and their own checks 7, 7, 7
and 8 of 8. The open item is release 1.1's model check, listed open as at 1.1. Final DEFs:
1.0 8a6c01e3, 1.1 87aa2794, 2.0 d58af203, 2.1 addb8094, 2.2 7149ce55, 2.3 47835aeb and 3.0
f2294fa0, as released, and 3.1 14071cb2, the layout of run record_b1. Memory peaked at
40.6 GB, and the third chain, now the longest, set the run's length.

Fault and repair
----------------

In 1.0 to 3.0, rst_n cleared every collar's A_BIST_EN and A_BIST_MEN registers and the macro
clock gate's enable at once. A reset in a running memory test therefore left the macros'
last edge with an access at A_BIST_EN high, gave no edge while A_BIST_EN fell, and served
the first access after the reset at the next edge, with A_BIST_EN low. The macro models'
guard reports that as "access in the cycle before A_BIST_EN went from 1 to 0" at all twelve
macros.

The repair keeps the clears on the access enables, and takes the test sequencer, the
collars' A_BIST_EN and the macro clock gate to a clocked copy of the core reset
(``u_mem_reset_sync``), with the gate open while it is low. A_BIST_EN then falls two to five
edges after rst_n with the macros' enables already clear and their clock running. The patch
(eco/release_3_1/rtl_reset_order.patch) changes ``mtr_test_ctrl``, ``mtr_mbist``,
``mtr_mem_pair`` and ``mtr_top`` and adds two registers and a few gates.

The bench patch (eco/release_3_1/tests_bist_reset.patch) adds 38 memory tests cut by rst_n
to the resets run, from the entry to the last cycle before bist_done (doc/verification.rst,
section Benches of releases 1.2, 2.4 and 3.1). It was written from the interface note and the fault's
description, not from the RTL patch.

.. list-table::
   :header-rows: 1

   * - Bench, signoff --only design,bench
     - RTL of 3.0 (2.3's copy)
     - RTL of 3.1
   * - 2.3's bench (runs b0 bench, b1_bench_first)
     - 16 of 16
     - 16 of 16
   * - 3.1's bench (runs b1_unfixed_bench, b1_bench)
     - 15 of 16: the resets run stops at the cut 12 cycles after bist_start with the guard's
       error
     - 16 of 16

Layout and sign-off
-------------------

One layout run (b1_layout_1), with nothing changed from 3.0's settings. The tree came out
better than 3.0's on skew and a little longer, and the macro clock pins bunched.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0 (record_compact)
     - Release 3.1 (record_b1)
   * - cells from synthesis; placed cells
     - 42,120; 51,998
     - 42,084; 51,340
   * - setup at slow, func and bist; shift
     - +0.813 ns (``u_phase/imag_high[18]``); +1.916 ns
     - +0.641 ns (``u_corr/u_cordic/x[34]``); +2.082 ns
   * - hold at fast, every mode
     - +0.045 ns (a scan input of ``u_regs``)
     - +0.038 ns (``u_bist_mode_sync`` first stage into a scan input of ``u_regs``)
   * - recovery at slow; removal at fast
     - +4.116 ns; +0.240 ns
     - +4.209 ns; +0.238 ns
   * - clk tree at slow: insertion min / mean / max; skew; cells
     - 1.772 ns mean; 0.195 ns; 2,072
     - 1.855 / 1.910 / 1.995 ns; 0.140 ns; 1,959
   * - macro lead on the mean clk register at slow; macro clock pins' skew
     - 0.590 to 0.691 ns; 0.101 ns
     - 0.735 to 0.760 ns; 0.025 ns
   * - worst hold at a macro input, fast
     - +0.177 ns (``u_chip_pair0`` A_ADDR[4])
     - +0.179 ns (``u_chip_pair2`` A_BIST_BM[1])
   * - power over the peak workload
     - 69.578 mW
     - 68.932 mW
   * - static drop at 1.25 times, VDD / VSS
     - 0.667% / 0.526%
     - 0.666% / 0.524%
   * - worst current density at 1.25 times
     - Metal1 VSS rail, 0.558 of the bar; TopMetal2 0.298
     - Metal1 VDD rail, 0.676 of the bar; TopMetal2 0.297
   * - utilization; outline, pins, taps
     - 66.8%; 2,103.36 x 1,330.56 um
     - 67.0%; 3.0's (pin section of the DEF equal)
   * - coverage, lines and branches; mutants, all and control
     - 98.68%, 97.46%; 96.67%, 95%
     - 99.10%, 97.76%; 96.67%, 95%

The builder's insertion moved again with a netlist that differs in a few cells: its estimate
at the tree stage was 1.775 to 1.894 ns against 3.0's 1.635 to 1.752 ns. The budgets of 3.0
held (1.95 ns mean, 0.24 ns skew), with 0.040 ns of insertion to spare, which is less than
3.0 had. The worst Metal1 rail is a VDD rail at (1,031.58, 68.04) um beside the middle south
tap, 0.4733 mA/um at 1.25 times against the bar of 0.700. The new worst setup path is inside
the CORDIC, and the worst hold is again a scan input path.

The worst path of each mode and check, with every stage, is in runs/release_3_1_paths.txt
(``scripts/path_excerpts.py``, each within 0.005 ns of sign-off's slack).

Views and read-back
-------------------

``make signoff-b1`` writes 3.1's views, pin listing, power results and manifest into
``build/mtr_150_compact_b1/views``. ``make b1-readback`` read them as a parent against run
record_b1 and passed 7 of 7. Run first without 3.1's variables, the parent's constraints took
1.0's period and 241 ports read 0.852 ns off, so the target now sets them.

.. code-block:: text

   rest on clk within -0.003 (m_axis_tdata[62] setup) and +0.002 ns (m_axi_arlen[2] hold), tolerance 0.070 ns
   rest on reg_clk within -0.002 (scan_out[7] setup) and +0.001 ns (scan_out[7] hold), tolerance 0.010 ns
   PASS port slack slow: 341 ports within 0.010 ns of sign-off, those on clk within 0.070 ns
   readback: 7 of 7 items pass

Continuous integration
----------------------

CI gained 3.1's bench with mutants, placement, equivalence, floorplan check and early
sign-off. The first run on a fresh clone with an empty HOME (ci_b1_first) passed 35 of 35
but took 1,538 s, over the 20-minute aim, because one chain held three bench runs with
mutants (386, 423 and 518 s) and 3.1's layout steps. With the five bench runs with mutants
spread over three chains, 3.1's layout steps after 2.1's, and the copies of 2.3 and 3.1 made
before the chains start, the next run (ci_b1) passed 35 of 35 in 1,062 s.

Not run or not checked
----------------------

- The kit's density rules, as for every release.
- The macros' behaviour in scan shift, where their gate is open through scan_en and their
  enables and A_BIST_EN shift chain data (design review, row L1).
- The macro models' guard ignored each macro's first three clock edges, so a bad power-up
  state in those edges would not be seen. The bench of releases 1.2 and 2.4 changed that for
  3.1 too (runs/release_1_2.rst), and run release_1_2 signed off 3.1 again with it.
- An access cut by rst_n inside the macro's setup and hold window at the first edge after the
  reset's start (plan, section Reset order of the memory test, and row L2) is not simulated, since
  the models have no timing.
