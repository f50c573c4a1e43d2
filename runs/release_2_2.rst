Release 2.2
===========

Release 2.2 is commit cc57990: release 2.1 with the report flag of the level clamp (beat 0,
bit 62) and a 16-bit square of the level's high byte, as a metal-only ECO on 2.1's routed
database (plan, section Release 2.2 level clamp flag). Every cell of 2.1, spares, tie cells,
tree and fill included, keeps its master, place and orientation; the new logic is 15 of 2.1's
182 spare gates and 3 of its 12 spare flops, wired where they stand.

From a clean checkout with an empty build folder and an empty HOME,
``make signoff SIGNOFF_FLAGS=--release`` built and signed off 1.0 and 1.1 in one chain, 2.0
in a second, and 2.1 then 2.2 in a third, at five sign-off threads each (run release_2_2):

.. code-block:: text

   signoff: releases 1.0 and 1.1, 2.0, and 2.1 and 2.2 side by side, logs in build/signoff/logs
   signoff: releases_1
     SIGNOFF PASS mtr: 30 passed; not applicable: frozen, rebuilt, levels, faults
     7 passed, 0 failed, 0 open
     SIGNOFF PASS mtr_eco: 32 passed; not applicable: levels, faults
     7 passed, 0 failed, 1 open
   signoff: release_2_0
     SIGNOFF PASS mtr_150: 31 passed; not applicable: rebuilt, levels, faults
     7 passed, 0 failed, 0 open
   signoff: release_2_1
     SIGNOFF PASS mtr_150_gated: 31 passed; not applicable: rebuilt, levels, faults
     7 passed, 0 failed, 0 open
   signoff: release_2_2
     SIGNOFF PASS mtr_150_gated_eco: 31 passed; not applicable: rebuilt, levels, faults
     7 passed, 0 failed, 0 open
   exit 0 after 3605 s

The open item is release 1.1's model check, listed open as at 1.1. Final DEFs: 1.0 8a6c01e3,
1.1 87aa2794, 2.0 d58af203 and 2.1 addb8094, as released, and 2.2 7149ce55, the layout of the
record runs. 2.2's figures in this run equal the record's (74.56 mW, setup +0.265 ns, hold
+0.066 ns, 58 nets rerouted, no cell changed, clamp_flag_reports 2).

The first release run, at commit 2d17b88, passed 1.0 to 2.1 in 3,308 s but stopped 2.2's
chain before its sign-off: the rule of 2.2's synthesis named its patched copy through a
variable that the tools' make include reads before the release's rules set it, so on an empty
build folder synthesis ran before the copy existed. The rule names the path now (cc57990).
CI on a fresh clone with an empty HOME passed 21 of 21 in 911 s at 2d17b88 and in 761 s at
cc57990, each beside a release run; 2.2's bench with coverage and mutants (442 s) and the
ECO chain (about 12 minutes) set its time.

What the release is
-------------------

Release 2.2 is release 2.1 with a report flag for the clamp of the sharpness level (beat 0,
bit 62), which design review row E8 left open, and a 16-bit square of the level's high byte,
whose 15-bit form summed every output from q = 46,592 up 2^31 short in releases 1.1 to 2.1
(found by the flag's first bench). It is a metal-only ECO on 2.1's routed database: every
cell of 2.1 keeps its master and place, and 15 spare gates and 3 spare flip-flops are wired
where they stand (``eco/release_2_2/spares.tcl``, ``flow/eco_metal.tcl``). The plan's section
Release 2.2 level clamp flag gives the cones and their spares, the interface note the bit's
rule, and the design review its rows D1 to D7 and F1 to F5. Release 2.2 is signed off by
``signoff/mtr_150_gated_eco.toml`` with 2.1's locked limits, its cells held to 2.1's final
DEF by sign-off's frozen check.

Layout picture
--------------

.. image:: ../doc/layout_eco_2_2.png
   :width: 640

The changed nets of release 2.2 (``make metal-image``, drawn from run record_metal's final
DEF) over 2.1's placement, with the used spares in yellow and the unused ones in grey: the
groups beside ``mtr_drain`` (left) and ``mtr_sharp`` (right), the flag's wire between them,
and the longer nets of 2.1 that gained a pin (the reset, scan enable and chain nets, the
``take`` and beat 0 selects).

Targets
-------

The README's targets table at release. Figures come from the record runs record_metal and
record_metal_2 (final DEF 7149ce55), which run release_2_2 repeated exactly.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Specification or plan
     - Measured
     - Run
   * - Cells added, removed, moved, resized against 2.1
     - 0 each
     - 0, 0, 0, 0 (frozen check, base layers held)
     - record_metal
   * - Nets rerouted
     - at most 128 (goal)
     - 58
     - record_metal
   * - Spares used; left
     - from the 182 gates and 12 flops of 2.1
     - 15 gates, 3 flops; 167 gates, 9 flops
     - record_metal
   * - Reports with bit 62 in the level clamp case
     - at least 1 (goal)
     - 2
     - record_metal
   * - Power over the peak workload
     - at most 76.0 mW
     - 74.56 mW (2.1: 74.45 mW)
     - record_metal
   * - Setup at slow (func, bist; shift)
     - 0 ns at 6.666 ns
     - +0.265 ns (``energy[31]`` through the new xor2; 2.1: +0.690 ns); +1.837 ns
     - record_metal
   * - Hold at fast, every mode
     - 0 ns
     - +0.066 ns (det_data[3]); new paths from +0.181 ns (scan hops)
     - record_metal
   * - Clock gate enables at slow (setup; hold at fast)
     - 0 ns
     - +1.132 ns (u_sharp); +0.160 ns (u_drain)
     - record_metal, ``scripts/gate_slack.tcl``
   * - Static drop at 1.25 times, VDD / VSS
     - 2% (1.6% at the workload's power)
     - 0.736% / 0.698% (0.589% / 0.559%)
     - record_metal
   * - Current density at 1.25 times 2.2's peak power
     - under 70% of the limit
     - worst a Metal1 VSS rail, 0.598 of the bar
     - record_metal
   * - Utilization
     - 2.1's
     - 53.6%
     - record_metal
   * - clk tree at slow: insertion, skew, cells
     - 2.40 ns, 0.25 ns, 2,600 (plan)
     - 2.045 ns mean, 0.220 ns, 2,508 (8,316 registers with the 12 spare flops)
     - record_metal, own check
   * - Macro clock lead at slow
     - 0.5 to 1.0 ns
     - 0.646 to 0.684 ns
     - record_metal
   * - Coverage, mutants (patched RTL)
     - 90%; 85% and 70%
     - 98.68%, 97.45%; 96.67%, 95%
     - record_metal
   * - DRC, LVS, router markers
     - none
     - passed, passed, 0
     - record_metal
   * - Read-back of the views
     - like with like
     - 7 of 7; LEF equal to 2.1's
     - record_metal

ECO runs
--------

Each run is ``make metal-layout`` on 2.1's final database (addb8094) at four threads, which
took under a minute, routing included (2.2 s of detailed routing), then sign-off with
``--only`` on the ECO's DEF.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Change
     - Result
   * - metal-try1
     - the flag alone: five spare gates, two flops, the inverse of ``best_clear`` at its
       nand4 (``_2168_``), the drain flop on the reset and chain of ``u_drain/write_ptr[0]``,
       emptied tie nets removed
     - frozen, equiv, rtl, slack passed; electrical failed on slew (``spare_u_sharp_4/A``
       1.102 ns against 1.0) and fanout (``rebuffer4960`` 9 against 8); frozen counted 6
       cells removed: the tie cells left with no connection
   * - metal-try2
     - the inverse of ``best_clear`` after ``rebuffer3341``, reset and scan enable nets
       chosen with room under the fanout limit (the drain flop then went to
       ``send_state[1]``)
     - electrical, slack, frozen, equiv passed; setup +0.654 ns (reset recovery, 2.1:
       +0.690 ns)
   * - metal-try3
     - tie nets left on their tie cells with no load
     - frozen: cells_removed 0, 34 nets rerouted
   * - metal-try4
     - the square's bit 15: seven spare gates, a flop on the core reset, an xor2 on
       ``energy[31]``
     - rtl and equiv failed: neither could pair ``spare_u_sharp_flop1`` with
       ``u_sharp.level_high_sq[15]``, which has no reset in the RTL, so ``energy[31]`` was
       unmatched; setup +0.262 ns at ``energy[31]`` (the stage's own extraction read +0.308 ns)
   * - metal-try5
     - that flop keeps its tie-high reset, as every register without reset is built
     - rtl, equiv, frozen passed (58 nets rerouted)
   * - record_metal
     - the layout of metal-try5 (final DEF 7149ce55), whole sign-off with ``--record``
     - SIGNOFF PASS mtr_150_gated_eco (30 passed); its equiv and synth_cells read a netlist
       that the equivalence target had made again without clock gates (48,883 cells), so
       after the fix (commit 5ace3fb) run record_metal_2 renewed the figures of every check
       but the decks, coverage, mutants and gate simulation with the gated synthesis

The first bench of the level clamp case (outside these runs, on the patched RTL before the
square's fix) stopped on beat 2 of the E8 ship: sharpness ``f2c3235b`` against the model's
``172c3235b``, 2^31 short. Release 1.1's square of the level's high byte kept 15 bits while its
rounding lets q reach 65,535, so every output from q = 46,592 lost 2^31. The fix joined the
change (plan, and design review rows F1 to F5).

Against release 2.1
-------------------

Release 2.1 is run signoff_2_1 (``make signoff-gated`` on the same build, SIGNOFF PASS, own
checks 7 of 7, final DEF addb8094 rebuilt). Power is sign-off's instance table over the peak
workload, summed by ``scripts/power_groups.py``; gate slack ``scripts/gate_slack.tcl`` on
sign-off's parasitics; clock figures the own clock tree check at slow; current density the
own check's worst segment at 1.25 times the workload's power against its bar of 70% of the
limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - standard cells without fill (181,609 instances with fill and macros)
     - 53,076
     - 53,076, each with 2.1's name, master and place (frozen check: 0 added, removed,
       moved, resized)
   * - nets rerouted
     -
     - 58 (goal at most 128)
   * - spare gates used, by group
     -
     - ``mtr_sharp``'s 11 of 13 (a21oi, two inv, nor2, and2, or2, two nand2, mux2,
       o21ai, xor2); ``mtr_drain``'s 4 of 13 (mux2, and2, or2, inv); grid groups none
   * - spare gates and flops left
     - 182 and 12
     - 167 and 9 (``mtr_sharp``'s group keeps a nor2 and its buf_2)
   * - power over the peak workload
     - 74.45 mW
     - 74.56 mW (goal at most 76.0 mW)
   * - registers ungated; gated with the spare flops
     - 36.75 mW; 3.05 mW
     - 36.76 mW; 3.13 mW
   * - clock tree; register clock gates
     - 16.24 mW; 1.68 mW
     - 16.26 mW; 1.68 mW
   * - combinational logic; macros
     - 13.74 mW; 3.00 mW
     - 13.74 mW; 3.00 mW
   * - setup at slow, func and bist
     - +0.690 ns (reset recovery), registers +0.735 ns
     - +0.265 ns (``energy[31]``), reset recovery +0.658 ns
   * - setup at slow, shift
     - +1.837 ns
     - +1.837 ns
   * - hold at fast, every mode
     - +0.066 ns
     - +0.066 ns
   * - worst enable setup at slow; hold at fast
     - +1.142 ns (u_sharp); +0.160 ns (u_drain)
     - +1.132 ns (u_sharp); +0.160 ns (u_drain)
   * - clk registers in the tree check; insertion mean; skew
     - 8,304; 2.045 ns; 0.220 ns
     - 8,316 (the 12 spare flops now clocked); 2.045 ns; 0.220 ns
   * - static drop at 1.25 times, VDD / VSS
     - 0.734% / 0.697%
     - 0.736% / 0.698%
   * - worst current density at 1.25 times
     - Metal1 VSS rail, 0.597 of the bar
     - Metal1 VSS rail, 0.598 of the bar
   * - utilization
     - 53.6%
     - 53.6%
   * - scan chains on clk (flops)
     - 1,186, 1,186, 1,186, 1,187, 1,186, 1,186, 1,187
     - 1,186, 1,186, 1,186, 1,187, 1,187, 1,188, 1,187
   * - scan chain on reg_clk
     - 119
     - 119

The new paths at slow (setup) and fast (hold), func mode, from sign-off's timing of run
record_metal (shift and bist give the same hold; every new path is listed in the run's
``sta.tsv``):

.. code-block:: text

   setup  0.265  u_sharp/energy[31]/D        <- u_sharp/level_cross[1]/Q, through the xor2
   setup  1.101  spare_u_sharp_flop0/D       <- u_sharp/i_low_sq[7]/Q, the level's adder
   setup  1.841  m_axis_tdata[62]/D          <- u_drain/send_state[0]/Q
   setup  2.265  skid_data[62]/D             <- u_drain/send_state[0]/Q
   setup  3.994  spare_u_drain_flop0/D       <- u_drain/own/Q, through take
   setup  4.793  spare_u_sharp_flop1/D       <- u_sharp/level_2[9]/Q, the comparison
   recov  2.295  spare_u_sharp_flop0/RESET_B <- u_test_ctrl/u_rst_sync/stage_last
   recov  3.384  spare_u_drain_flop0/RESET_B <- u_test_ctrl/u_rst_sync/stage_last
   hold   0.181  spare_u_sharp_flop0/SCD     <- u_sharp/energy[8]/Q (scan hop)
   hold   0.187  u_sharp/sum_run[4]/SCD      <- spare_u_sharp_flop1/Q (scan hop)
   hold   0.202  spare_u_drain_flop0/SCD     <- u_drain/send_state[0]/Q (scan hop)
   hold   0.226  u_drain/send_state[1]/SCD   <- spare_u_drain_flop0/Q (scan hop)
   hold   0.233  spare_u_sharp_flop1/SCD     <- spare_u_sharp_flop0/Q (scan hop)
   hold   0.255  spare_u_sharp_flop0/D       <- u_sharp/valid[0]/Q
   hold   0.309  u_sharp/energy[31]/D        <- spare_u_sharp_flop1/Q

``energy[31]`` was +1.128 ns in 2.1. The xor2 stands 218 um from the adder's last bit and
from the register, and costs 0.86 ns with its two wires; no spare xor2 stands nearer. The
worst recovery check lost 0.032 ns, since the flag flops' reset pins hang on the core reset
tree that repair grew. The worst paths with every stage are in runs/release_2_2_paths.txt.

Function, spares and views
--------------------------

Sign-off's rtl check proved the ECO netlist against the patched RTL (8,426 registers, the
three spare flops paired with ``u_sharp.level_clamped``, ``u_sharp.level_high_sq[15]`` and
``u_drain.report_clamped`` under their spare names), and equiv proved it against the gated
synthesis of the patched RTL. The bench passed 16 of 16 on the patched RTL, with the level
clamp case inside the store clamp run (FIGURE clamp_flag_reports 2, workload transform flags
0, 37,062 cycles a target), coverage 98.68% of lines and 97.45% of branches, and mutants
96.67% and 95%. Sign-off's sample drew no mutant on the new lines; the hand-made ones are in
doc/verification.rst.

The own checks passed 7 of 7 on 2.2's layout: the scan shift through all eight chains with
the three used flops on them and the nine unused ones off; the reset check on the final
netlist, with both flag flops known after reset and the square's flop named and left out;
the clock tree with both spare branches; utilization 53.6% as 2.1's; pin order and taps as
1.0's; and drop and current density at 1.25 times 2.2's own power. The scan shift and
floorplan checks now exempt only an unused spare flop, and each failed on a copy of 2.1 with
a used spare off the chains; the clock tree check failed on a used spare without a clock.

The views of 2.2 are in ``build/mtr_150_gated_eco/views``; their LEF equals 2.1's, and the
read-back against run record_metal passed 7 of 7 (343 pins, port slack within 0.010 ns and
0.070 ns on clk, clock latency within the models' tree). A first read-back without the
grade's variables timed the views at 7.518 ns and disagreed on 241 ports; it is not a result.

Findings of 2.1's review
------------------------

2.1's plan, README and review row C9 said that the spare flops' reset pins sit on the core
reset of clk. In 2.1's final DEF all twelve sit on the buffered tie-high net of registers
without reset (``spare_u_sharp_flop2`` on ``net10444``, driven by ``fanout10636`` through
four more repair cells from the tie-high cell ``_4004_``): the layout script took the reset
net of the nearest register, and the registers nearest the spares have no reset. Those
documents now say what was built, and 2.2 moves the two flag flops to the core reset. The
corrected comments of the spare script rebuilt 2.1 from placement to the same final DEF
(addb8094).

Open and noted
--------------

- ``energy[31]`` keeps +0.265 ns of setup, the block's worst path: the new xor2 stands 218 um
  from the adder's last bit and from the register, and no spare xor2 stands nearer.
- The worst reset recovery path fell from +0.690 to +0.658 ns, since the two flag flops hang
  on the core reset tree that repair grew (runs/release_2_1.rst, section Open and noted).
- The flop of the square's bit 15 keeps 2.1's tie-high reset, since its RTL register has no
  reset, not the core reset that the release's plan first gave every used flop; on the core
  reset, sign-off's rtl and equiv checks could not pair it. The own reset check names it and
  does not watch it.
- Two hand-made mutants of the flag (no valid qualification, no reset) pass the bench,
  because no port sequence shows them (doc/verification.rst). The bench misses the mutant
  without the valid qualification by zero cycles at the take: that is how narrowly it
  escapes, not a margin of the design, whose flag never takes an unqualified sample.
- The group next to ``mtr_sharp`` keeps only a nor2 and its buf_2 for a later change.
- Releases 1.1 to 2.1 keep the 15-bit square of the level (design review, section Known
  weaknesses); 2.1's three base-layer weaknesses (runs/release_2_1.rst, section Open and
  noted) hold for 2.2 as well.

What went unchecked
-------------------

- The kit's density rules, as for every release.
- Power of glitches, which the workload's activity leaves out.
- The nine unused spare flops are clocked in func and bist now and drive nothing; no timing
  check judges them beyond their clock pins.
- No proof covers the two hand-made mutants of the flag that no port sequence shows.
- The patched model's own checks are no own check of 2.2. Run once in the copy, the new
  check of the flag passes, and check_point and check_smeared fail as they do on 1.1's model
  (listed open for 1.1 as eco-model-check).
