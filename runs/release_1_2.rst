Release 1.2
===========

Release 1.2 is release 1.1's function with the memory test's reset order, at 133 MHz in 1.0's
footprint (plan, section Reset order of the memory test). Release 1.1's patches and then its
own apply to a copy, which is synthesized with 1.1's settings and laid out with 1.0's. Its figures come from run record_r12 (``make signoff-r12 SIGNOFF_FLAGS=--record``
at ea480e3, final DEF 720893e3), which wrote them into runs/signoff.csv. The layout was built
at 4 threads, the release run's count.

.. code-block:: text

   SIGNOFF PASS mtr_r12: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... bench_workload_transform_flags=0 synth_cells=49011 die_area_um2=3.4915e+06
            cell_area_um2=1.0026e+06 wire_length_um=3.2522e+06 power_mw=85.028 period_ns=7.518
            setup_slack_ns=0.50643 hold_slack_ns=0.016519 ...
   PASS clock tree: every macro clock pin leads the clk registers by 0.5 to 1.0 ns at slow
   PASS ir drop: worst 0.860% at 1.25 times the workload's power (limit 2.0%)
   own-checks: OPEN eco-model-check, release 1.1 model, which 1.2 keeps: ...
   7 passed, 0 failed, 1 open

Releases 1.2 and 2.4 are commit 98fc074. From a clean checkout beside the locked files, with
an empty build folder and an empty HOME, ``make signoff SIGNOFF_FLAGS=--release`` built 1.0's
layout, which the footprint checks start from, and then built and signed off 1.2, 2.4 and 3.1
side by side at five sign-off threads each (run release_1_2):

.. code-block:: text

   signoff: releases 1.2, 2.4 and 3.1 side by side, logs in build/signoff/logs
   signoff: r12
     SIGNOFF PASS mtr_r12: 31 passed; not applicable: rebuilt, levels, faults
     own-checks: OPEN eco-model-check, release 1.1 model, which 1.2 keeps: ...
     7 passed, 0 failed, 1 open
   signoff: r24
     SIGNOFF PASS mtr_150_r24: 31 passed; not applicable: rebuilt, levels, faults
     8 passed, 0 failed, 0 open
   signoff: b1
     SIGNOFF PASS mtr_150_compact_b1: 31 passed; not applicable: rebuilt, levels, faults
     8 passed, 0 failed, 0 open
   exit 0 after 2070 s

The final DEFs were those of the record runs: 1.2 720893e3, 2.4 4abb806f and 3.1 14071cb2,
3.1's as released, and 1.0's frozen start 8a6c01e3. The benches held the cut at a running
peak over 2048 (section Fault and repair), which the record runs had not: coverage was 99.04% and 97.64% for 1.2 and 99.10% and 97.76% for 2.4 and 3.1, with 29 of
30 mutants caught and 19 of 20 in control logic in each. Memory peaked at 38,441 MiB.
CI on a fresh clone with an empty HOME passed 17 of 17 steps in 466 s (run ci_r12).

Fault and repair
----------------

Releases 1.0 to 3.0 cleared every collar's A_BIST_EN and A_BIST_MEN registers and the macro
clock gate's enable at once on rst_n. A reset in a running memory test left the macros' last
edge with an access at A_BIST_EN high, gave no edge while A_BIST_EN fell, and served the first
access after the reset at the next edge with A_BIST_EN low. Power-up gave the same pattern
when the collars and the gate started high. The macro models' guard reports it as "access in
the cycle before A_BIST_EN went from 1 to 0". Release 3.1 repaired it for the compact slot
(runs/release_3_1.rst). Its RTL patch applies after 1.1's patches with an offset, so 1.2
carries the same changes as a patch written against 1.1's sources, and 2.4 takes 3.1's copy
and netlist.

3.1's bench patch was brought to 1.1's bench for 1.2, and both gained a power-up: the resets
run now starts from the simulator's random state with both resets high and both clocks
running for six reg_clk cycles, then pulls both resets for 160 ns and checks a target. The
guard judges every macro edge after rst_n first falls, taking the edge before it as the
previous edge, and the port monitors and the design's assertions wait for the first fall of
each reset. Before, the guard ignored each macro's first three edges.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and bench
     - Result
   * - unmended_1_1
     - 1.1's RTL with 1.2's bench
     - bench 15 of 16: the resets run stops at the cut 12 cycles after bist_start,
       "access in the cycle before A_BIST_EN went from 1 to 0" at ``u_out_pair0.u_ram0``
   * - unmended_2_3
     - 2.3's RTL with 3.1's bench
     - bench 15 of 16, the same cut and message
   * - r12_bench, b1_bench_power_up
     - 1.2's and 3.1's RTL with their benches
     - 16 of 16
   * - power_up_seeds
     - the power-up alone over simulator seeds 1 to 200
     - 79 of 200 fail with 1.1's RTL and 79 with 2.3's, every one with the guard's message
       at the first fetch; none fail with 1.2's or 3.1's

Sign-off gives the bench seed 1, from which the unrepaired power-up happened to start with the
macro clock gate closed, so the unrepaired runs stopped at the cuts rather than at power-up.
The seed sweep ran the bench binary of each copy with ``+test=power_up`` and
``+verilator+seed+N``, four at a time.

The power-up's six free cycles let the random state settle, and the resets run then missed
a register left out of the reset: the record runs' mutant check let mutant 12
(``u_sharp.peak_run`` never reset) survive, which the older bench had caught only by the
luck of its random start. The held-target step cut a workload target, whose pass peaks stay
under 2048, so the report's output exponent could not show a stale peak. The resets run now
also cuts pass 17 of store_clamp descriptor 3 while its running peak is at 2048 or more and
holds that descriptor across the release (run peak_cut_bench). Starting the targets run from
a random state was tried first and not kept, because a clear that is low from time zero sees
no fall in simulation and acts only at a clock edge (run targets_random_start).

Layout
------

One layout run with 1.0's settings (run r12_layout_1) routed clean with +0.585 ns of setup
at slow, extracted, 58,361 cells and no overflow. A first sign-off of it (run
signoff_r12_first) passed every check of the command but the record row, which a new
configuration lacks until a run with ``--record``. The own checks passed but 1.1's model
check, which stays open as at 1.1.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - 1.1 (eco_record)
     - 1.2 (record_r12)
   * - Setup at slow: func and bist; shift
     - +0.692 ns; +2.727 ns
     - +0.506 ns; +2.487 ns
   * - Hold at fast, every mode
     - +0.073 ns
     - +0.082 ns, and a removal check of +0.017 ns in shift (rst_n at its synchronizer)
   * - Recovery at slow; removal at fast (func, bist)
     - not measured
     - +1.720 ns; +0.307 ns
   * - Power over the peak workload
     - 85.05 mW
     - 85.03 mW
   * - Drop at 1.25 times, VDD / VSS
     - 0.854%
     - 0.860% / 0.843%
   * - Worst current density at 1.25 times
     - 0.677 of the bar
     - 0.675 of the bar (a Metal1 VSS rail)
   * - Utilization; cells from synthesis; placed cells
     - 54.5%; 48,770; an ECO on 1.0's layout
     - 54.4%; 49,011; 58,361
   * - clk tree at slow: insertion min / mean / max, skew, cells
     - 2.110 ns mean, 0.187 ns, 1,435
     - 2.409 / 2.503 / 2.706 ns, 0.297 ns, 1,438
   * - Macro clock pins at slow, lead on the mean register
     - within 0.5 to 1.0 ns
     - 1.818 to 1.837 ns, 0.666 to 0.685 ns
   * - Own checks
     - 7 passed, 1 open
     - 7 passed, 1 open (the same model check)

Open
----

- eco-model-check, as for 1.1, whose model 1.2 keeps (signoff/pending).
- The shift mode's removal check at the reset synchronizer's first stage has +0.017 ns at
  fast, and the tree's skew of 0.297 ns at slow has no budget in 1.0's plan, as in 1.0.
- The core reset reaches the registers through the repair buffers of 1.0's flow, 4.76 ns
  from the pin at slow, as in 1.0 and 1.1. The memory test's order holds with 0.62 ns to
  spare at 133 MHz (plan, section Reset order of the memory test).
- The power-up is judged from one random state a bench run, with bist_mode low.
