Release 1.3
===========

Release 1.3 is release 1.2 with the sharpness level's high byte squared in 16 bits, at
133 MHz in 1.0's footprint (plan, section Release 1.3). The patches of release 1.1, of 1.2 and
then its own apply to a copy, which is synthesized with 1.1's settings and laid out with
1.0's settings, 2.3's reset tree and the macro clock gate kept off the clk port. Its figures
come from run record_r13 (``make signoff-r13 SIGNOFF_FLAGS=--record`` at 2151cc3, final DEF
27ae74f5), which wrote them into runs/signoff.csv. The layout was built at 4 threads, the release
run's count.

.. code-block:: text

   SIGNOFF PASS mtr_r13: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... bench_workload_transform_flags=0 synth_cells=49035 die_area_um2=3.4915e+06
            cell_area_um2=1.0008e+06 wire_length_um=3.2599e+06 power_mw=84.11 period_ns=7.518
            setup_slack_ns=0.84179 hold_slack_ns=0.059608 ...
   PASS clock tree: every macro clock pin leads the clk registers by 0.5 to 1.0 ns at slow
   PASS ir drop: worst 0.853% at 1.25 times the workload's power (limit 2.0%)
   PASS reset order: clear at the macro enables 3.306 ns, at most 5.293 ns at 7.518 ns
   PASS reset tree: at most 4 stages to 1518 reset pins, 6897 held pins on ties of at most 8,
        recovery and removal within their floors
   own-checks: OPEN eco-model-check, release 1.1 model, which 1.3 keeps: ...
   9 passed, 0 failed, 1 open

Release 1.3 is commit e5627c2. From a clean checkout beside the locked files, with an empty
build folder and an empty HOME, ``make signoff SIGNOFF_FLAGS=--release`` built 1.0's layout,
which the footprint checks start from, and then built and signed off 1.3, 2.4 and 3.1 side by
side at five sign-off threads each (run release_1_3):

.. code-block:: text

   signoff: releases 1.3, 2.4 and 3.1 side by side, logs in build/signoff/logs
   signoff: r13
     SIGNOFF PASS mtr_r13: 31 passed; not applicable: rebuilt, levels, faults
     own-checks: OPEN eco-model-check, release 1.1 model, which 1.3 keeps: ...
     9 passed, 0 failed, 1 open
   signoff: r24
     SIGNOFF PASS mtr_150_r24: 31 passed; not applicable: rebuilt, levels, faults
     9 passed, 0 failed, 0 open
   signoff: b1
     SIGNOFF PASS mtr_150_compact_b1: 31 passed; not applicable: rebuilt, levels, faults
     9 passed, 0 failed, 0 open
   exit 0 after 1804 s

The final DEFs were those of the record runs: 1.3 27ae74f5, 2.4 4abb806f and 3.1 14071cb2,
and 1.0's frozen start 8a6c01e3. Coverage was 99.15% and 97.95% for 1.3 and 99.10% and
97.76% for 2.4 and 3.1, with 29 of 30 mutants caught and 19 of 20 in control logic in each.
The run's memory was not measured. CI on a fresh clone with an empty HOME passed 18 of 18
steps in 466 s (run ci_r13).

Fault and repair
----------------

Release 1.2 carried release 1.1's ``mtr_sharp``, which squares the level q by bytes and kept
the high byte's square in 15 bits (``level_high_sq``). 1.1 moved the level's rounding to 2^10
and its clamp to 65,535, so from q = 46,592, a high byte of 182, the square's bit 15 was lost
and each such output added 2^31 too little to its pass's sharpness. An output of about 6,908
in I or Q reaches that level, which a focused bright ship does without any clamp, so the
sharpness, best pass, rate, output exponent and chip of such a target could be wrong. Release
2.2 had mended the same lines for the 150 MHz line, and 2.4 and 3.1 carry its square.

eco/release_1_3/rtl_level_square.patch keeps the square in 16 bits and adds it whole into
``energy``, as 2.2 does, without 2.2's level clamp flag. The rest of the level's path was read
for widths up to q = 65,535 (plan, section Release 1.3) and then driven through every level by
a bench of the unit alone.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and bench
     - Result
   * - unmended_1_2
     - 1.2's RTL with 1.3's bench
     - bench 15 of 16: the store_clamp run stops at target 0 (descriptor 0) report beat 2,
       got ``0x087bc990``, expected ``0x887bc990``
   * - record_r13
     - 1.3's RTL with 1.3's bench
     - 16 of 16
   * - level_check
     - ``make r13-level-check`` on 1.3's, 1.2's and 3.1's ``mtr_sharp``
     - 1.3: 65,536 of 65,536 levels and 131,105 results in 149,344 cycles, pass. 1.2: fails
       first at q = 46,592, 309,774 mismatches. 3.1 (with a copy of the bench that declares
       its flag output): pass

The level_square case (tests/cases/README.rst) has two targets under WALK_GAIN = 512, each
gathered by pass 6 into one output. Tones of 7,000 give q = 47,852, a sharpness of
2,289,813,904 and 142,330,256 with the short square. Hard-limited tones clamp at 16,383 in the
inverse transform (q = 65,535). The exact sums keep best pass 6 with output exponent 5, and
the short square moves the best pass to 13 with output exponent 4, so 992 of the 1,024 chip
beats change. Run without the bench's first-error stop, the unmended copy showed 995
mismatches: beat 2 of target 0, beats 1 and 2 of target 1 and 992 chip beats. The case's
generator fails unless both effects hold.

The case takes its scene stride as one chip row (128 bytes) rather than the 64 KB of a large
scene, because the bench's scene memory holds 1 MB and one chip at that stride spans 4 MB. The
hard-limited target was written from the description of a target with its centroid at bin 29.
The model puts that target's centroid at bin 0, because its 32 frequency bins carry equal
power and only the limiter's distortion is left in the lag-one sum, and its sums are
4,542,572,024 exact and 2,609,407,848 at pass 13 with the short square, where that
description gave 4,380,878,196 and 2,941,914,015. Best pass 6 against 13 and output exponent
5 against 4 agree with it.

Layout
------

The new netlist has 49,047 cells by synthesis's own count (49,035 by sign-off's), 24 more
than 1.2's. Three layouts were run in 1.0's footprint.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Result
   * - r13_layout_1
     - 1.0's
     - route +0.797 ns, DEF 4c21a18f (the same at 8 and 4 threads). rst_n reached the macro
       enables 6.395 ns after the pin at slow with a 5% late derate, through 20 buffers of
       repair on the core reset, over the 5.293 ns that the memory test's reset order
       allows at 133 MHz (1.2 had 4.668 ns)
   * - r13_layout_2
     - with 2.3's reset tree (FLOW_RESET_TREE=1)
     - route +0.785 ns, 218 tree buffers in four stages, rst_n at 3.432 ns derated. Sign-off
       passed (run signoff_r13_2, 30 checks), but the read-back of the views found 113 ports
       on clk 0.072 to 0.073 ns from sign-off at slow, over its 0.070 ns: the search for an
       early macro branch had put the macro clock gate on the clk port's own net, 2.19 mm
       from the west pin, with a slew of 0.555 ns at the first cell
   * - r13_layout_3
     - and the macro clock gate off the port (FLOW_MACRO_GATE_ON_PORT=0)
     - route +0.868 ns, DEF 27ae74f5. The port drives the tree's root alone over 317 um, the
       gate hangs on the tree's first level with 0.703 to 0.720 ns of lead, rst_n at
       3.306 ns derated. Sign-off passed (run record_r13), and the read-back 7 of 7 (run
       r13_readback)

The first layout's reset arrival was found by ``make reset-arrival`` while its sign-off ran.
No check held it, so ``check-reset-order`` now joins the own checks of every release: it
fails r13_layout_1's views and passes 1.3, 2.4 (2.889 ns) and 3.1 (3.675 ns against
4.441 ns). FLOW_RESET_TREE builds 2.3's tree without 2.3's other settings, and
FLOW_MACRO_GATE_ON_PORT=0 is the 150 MHz grade's choice. 2.4 and 3.1 were laid out again
after each of these flow changes and came to their recorded DEFs, 4abb806f and 14071cb2.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - 1.2 (record_r12)
     - 1.3 (record_r13)
   * - Setup at slow: func and bist; shift
     - +0.506 ns; +2.487 ns
     - +0.842 ns; +2.720 ns
   * - Hold at fast, every mode
     - +0.082 ns, and a removal check of +0.017 ns in shift (rst_n at its synchronizer)
     - +0.060 ns, and a removal check of +0.071 ns in shift (reg_rst_n at its synchronizer)
   * - Recovery at slow; removal at fast (func, bist)
     - +1.720 ns; +0.307 ns
     - +4.994 ns; +0.305 ns
   * - rst_n at the macro enables, slow with a 5% late derate
     - 4.668 ns
     - 3.306 ns (at most 5.293 ns)
   * - Power over the peak workload
     - 85.03 mW
     - 84.11 mW
   * - Drop at 1.25 times, VDD / VSS
     - 0.860% / 0.843%
     - 0.853% / 0.835%
   * - Worst current density at 1.25 times
     - 0.675 of the bar (a Metal1 VSS rail)
     - 0.654 of the bar (a Metal1 VSS rail)
   * - Utilization; cells from synthesis; placed cells
     - 54.4%; 49,011; 58,361
     - 54.3%; 49,035; 57,399
   * - clk tree at slow: insertion min / mean / max, skew, cells
     - 2.409 / 2.503 / 2.706 ns, 0.297 ns, 1,438
     - 1.777 / 1.861 / 2.003 ns, 0.227 ns, 1,269
   * - Macro clock pins at slow, lead on the mean register
     - 1.818 to 1.837 ns, 0.666 to 0.685 ns
     - 1.141 to 1.158 ns, 0.703 to 0.720 ns
   * - Coverage (lines, branches); mutants (all, control)
     - 99.04%, 97.64%; 96.67%, 95%
     - 99.15%, 97.95%; 96.67%, 95% (survivors 6 and 104, as before)
   * - Own checks
     - 7 passed, 1 open
     - 9 passed, 1 open (the same model check); reset order and reset tree added
   * - Read-back of the views
     - 7 of 7
     - 7 of 7

Open
----

- eco-model-check, as for 1.1, whose model 1.3 keeps (signoff/pending).
- The tree's skew of 0.227 ns at slow has no budget in 1.0's plan, as in 1.0.
- The power-up is judged from one random state a bench run, with bist_mode low.
- The level_square scene stride is one chip row, not a full scene's, and its hard-limited
  target also depends on the inverse transform's clamp.
