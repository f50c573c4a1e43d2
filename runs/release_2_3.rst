Release 2.3
===========

Release 2.3 is base-layer revision B0 of the gated grade: release 2.2's function as a new
layout in 1.0's footprint, with the core reset built as a planned tree, ties of their own for
the registers without a reset, a clock gate in the RTL for the configuration registers and
fewer always-toggling clock sinks (plan, section Release 2.3 base layers). Its figures come
from run record_b0 (``make signoff-b0 SIGNOFF_FLAGS=--record``, final DEF 47835aeb), which
wrote them into runs/signoff.csv. The layout was built at 8 threads for that run and again at
4 threads, the release run's count, to the same final DEF.

.. code-block:: text

   SIGNOFF PASS mtr_150_b0: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... synth_cells=42120 ... power_mw=68.634 period_ns=6.666 setup_slack_ns=0.49285
            hold_slack_ns=0.039716 ...
   PASS reset tree: at most 4 stages to 1582 reset pins, 6845 held pins on ties of at most 8,
        recovery and removal within their floors
   8 passed, 0 failed, 0 open

Release 2.3 is commit 89f042a. From a clean checkout beside the locked files, with an empty
build folder and an empty HOME, ``make signoff SIGNOFF_FLAGS=--release`` built and signed off
1.0 and 1.1 in one chain, 2.0 then 2.3 in a second, and 2.1 then 2.2 in a third, at five
sign-off threads each (run release_2_3):

.. code-block:: text

   signoff: releases 1.0 and 1.1, 2.0 and 2.3, and 2.1 and 2.2 side by side, logs in build/signoff/logs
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
   signoff: release_2_3
     SIGNOFF PASS mtr_150_b0: 31 passed; not applicable: rebuilt, levels, faults
     8 passed, 0 failed, 0 open
   exit 0 after 3618 s

The open item is release 1.1's model check, listed open as at 1.1. Every configuration passed
its lock item, 2.3's goals (no transform flag on the workload, 2 flagged reports in the level
clamp case) and its record check against runs/signoff.csv. Final DEFs: 1.0 8a6c01e3, 1.1
87aa2794, 2.0 d58af203, 2.1 addb8094 and 2.2 7149ce55, as released, and 2.3 47835aeb, the
layout of run record_b0, whose figures this run repeats (68.634 mW, setup +0.493 ns, hold
+0.040 ns, 42,120 synthesized cells). Memory peaked at 38.3 GB of 48.

Two earlier attempts did not count. The first (commit 67eff83) ran 2.3 in a fourth chain
beside the others, and 19 minutes in the machine's memory reached 48.3 GB and the kernel
killed 2.0's sign-off run, so 2.3 now follows 2.0 (commit 322b12b). The second ran from a
checkout that could not reach the locked files, so the lock item read not applicable, and it
was stopped after 1.0, 2.0 and 2.1 had passed.

The worst path of each mode and check, with every stage, is in runs/release_2_3_paths.txt
(``scripts/path_excerpts.py``, each within 0.005 ns of sign-off's slack).

What the release is
-------------------

Release 2.3 is base-layer revision B0 of the gated grade: release 2.2's function (the level
clamp flag and the 16-bit square, now from synthesis) as a new layout in 1.0's footprint,
with less power and a planned reset. The configuration registers of ``mtr_regs`` sit behind a
clock gate of their own (``eco/release_2_3/rtl_config_gate.patch``), synthesis puts up to
eight registers behind each inferred gate, the core reset reaches its 1,582 pins through a
tree of exactly four buffer stages that repair leaves alone, and the registers without a
reset get a tie cell for each seven or eight of them (``flow/reset_tree.tcl``). The plan's
section Release 2.3 base layers derives the tree, the budgets and the power, the design
review gives its rows H1 to H11, and runs/release_2_3.rst compares 2.3 with 2.2. Release 2.3
is signed off by ``signoff/mtr_150_b0.toml`` under its locked limits (power at most
71.0 mW), with 1.0's outline and pins held by sign-off's frozen check.

Layout picture
--------------

.. image:: ../doc/layout_b0_2_3.png
   :width: 640

The final placement of release 2.3 by unit (``make b0-image``, drawn from run record_b0's
final DEF), with the register clock gates as white dots and the reset tree's buffers as
diamonds: red for the root beside ``u_test_ctrl``'s multiplexer and the four third-level
drivers, orange for the 25 second-level and yellow for the 198 first-level drivers.

Targets
-------

The README's targets table at release. Figures come from the record run record_b0 (final DEF
47835aeb), which run release_2_3 repeated exactly.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Specification or plan
     - Measured
     - Run
   * - Power over the peak workload
     - at most 71.0 mW
     - 68.63 mW (2.2: 74.56 mW)
     - record_b0
   * - Clock tree and gates; ``u_regs``
     - 15.12 mW and 0.49 mW in trial b0_trial_2 (plan)
     - 15.12 mW (2.2: 17.94 mW); 0.49 mW (2.2: 3.39 mW)
     - record_b0
   * - clk sinks toggling every cycle
     - 4,581 with reg_clk's (plan)
     - 4,462 and reg_clk's 119 (2.2: 5,199)
     - record_b0, ``scripts/clock_census.tcl``
   * - Reset stages from the multiplexer to a reset pin
     - 4 (plan)
     - 4 at every one of 1,582 pins
     - record_b0, own check
   * - Recovery at slow (func, bist); removal at fast
     - at least +2.0 ns; not negative
     - +4.155 ns (2.2: +0.658 ns); +0.267 ns
     - record_b0
   * - Setup at slow (func, bist; shift)
     - 0 ns at 6.666 ns
     - +0.493 ns (``u_phase``); +2.061 ns
     - record_b0
   * - Hold at fast, every mode
     - 0 ns
     - +0.040 ns (m_axi_rdata[1])
     - record_b0
   * - Clock gate enables at slow (setup; hold at fast)
     - 0 ns
     - +1.086 ns (u_drain), ``u_cfg_cg`` +3.787 ns; +0.198 ns
     - record_b0, ``scripts/gate_slack.tcl``
   * - clk tree at slow: insertion, skew, cells
     - 2.20 ns, 0.24 ns, 2,500 (plan)
     - 1.964 ns mean, 0.194 ns (free 0.139, gated 0.183), 2,398
     - record_b0, own check
   * - Macro clock lead at slow
     - 0.5 to 1.0 ns
     - 0.739 to 0.766 ns
     - record_b0
   * - Static drop at 1.25 times, VDD / VSS
     - 2% (1.6% at the workload's power)
     - 0.656% / 0.609%
     - record_b0
   * - Current density at 1.25 times 2.3's peak power
     - under 70% of the limit
     - worst a Metal1 VSS rail, 0.578 of the bar
     - record_b0
   * - Utilization
     - 53% +/- 3 points
     - 53.4%
     - record_b0
   * - Scan chains
     - seven on clk within 5%, reg_clk's
     - 1,186 or 1,187 flops, 119
     - record_b0, own check
   * - Coverage, mutants (patched RTL)
     - 90%; 85% and 70%
     - 98.68%, 97.46%; 96.67%, 95%
     - record_b0
   * - DRC, LVS, router markers
     - none
     - passed, passed, 0
     - record_b0

Against release 2.2
-------------------

Release 2.2 is run release_2_2 (final DEF 7149ce55). Power is sign-off's instance table over
the peak workload, summed by ``scripts/power_groups.py``. Clock figures are the own clock
tree check after routing, sink counts ``scripts/clock_census.tcl``, gate slack
``scripts/gate_slack.tcl`` on sign-off's parasitics, reset figures the own reset tree check,
and current density the own check's worst segment at 1.25 times each release's own power
against its bar of 70% of the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.3
   * - power over the peak workload
     - 74.56 mW
     - 68.63 mW (goal at most 71.0 mW)
   * - registers, ungated
     - 36.76 mW (4,520)
     - 33.84 mW (4,072)
   * - registers, gated
     - 3.13 mW (3,915)
     - 3.05 mW (4,366)
   * - clock tree, gate buffers included
     - 16.26 mW (leaf drivers 6.93)
     - 13.85 mW (leaf drivers 5.69)
   * - register clock gates
     - 1.68 mW (678)
     - 1.27 mW (508)
   * - enables: in synthesis; nets at the gates in the layout, where repair splits an enable
       over buffers
     - 96; 183
     - 95; 158
   * - combinational logic; macros
     - 13.74 mW; 3.00 mW
     - 13.63 mW; 3.00 mW
   * - ``u_regs``
     - 3.39 mW
     - 0.49 mW
   * - cells placed; synthesized
     - 53,076; 42,186
     - 52,078; 42,120
   * - clk sinks toggling every cycle (registers; gate clock pins), and reg_clk's
     - 5,080 (4,401; 679) and 119
     - 4,462 (3,953; 509) and 119
   * - tree cells below clk, gates included; stages to a register
     - 2,508; up to 22
     - 2,398; up to 20
   * - clk insertion at slow: earliest, mean, latest
     - 1.970, 2.045, 2.190 ns
     - 1.889, 1.964, 2.083 ns (budget 2.20 ns mean)
   * - skew at slow: every register; free; gated
     - 0.220; 0.112; 0.214 ns
     - 0.194; 0.139; 0.183 ns (budget 0.24 ns)
   * - skew at fast: every register; free; gated
     - 0.100 ns; not split
     - 0.103; 0.077; 0.092 ns
   * - macro lead at slow
     - 0.646 to 0.684 ns
     - 0.739 to 0.766 ns
   * - core reset: stages from the multiplexer to a reset pin
     - 4 to 33 buffers and inverters of repair
     - 4 (228 buffers, 1,582 pins, fanout at most 8)
   * - reset pins of registers without reset
     - 6,854 on one tie-high cell through repair cells
     - 6,845 on 856 tie-high cells of 7 or 8 pins
   * - worst recovery at slow (func, bist)
     - +0.658 ns
     - +4.155 ns (goal at least +2.0 ns)
   * - worst removal at fast (func, bist)
     - +0.225 ns
     - +0.267 ns (``u_reg_rst_sync`` to ``u_regs/reg_ack``)
   * - rst_n to the farthest clk register at slow
     - about 6.0 ns
     - about 2.7 ns
   * - worst enable setup at slow, by unit
     - u_sharp +1.132 ns, u_drain +1.252 ns
     - u_drain +1.086, u_sharp +1.113, u_chip_pair2 +1.700, u_chip_pair0 +1.981,
       u_fetch +1.996 ns; ``u_cfg_cg`` +3.787 ns; the rest over +2.0 ns
   * - worst enable hold at fast
     - +0.160 ns (u_drain)
     - +0.198 ns (u_fft)
   * - setup at slow: func and bist; shift
     - +0.265 ns (``energy[31]``); +1.837 ns
     - +0.493 ns (``u_phase/real_low[19]``); +2.061 ns
   * - hold at fast, every mode
     - +0.066 ns
     - +0.040 ns (m_axi_rdata[1] into ``u_fetch/beat_data[1]``)
   * - static drop at 1.25 times, VDD / VSS
     - 0.736% / 0.698%
     - 0.656% / 0.609%
   * - worst current density at 1.25 times
     - Metal1 VSS rail, 0.598 of the bar
     - Metal1 VSS rail, 0.578 of the bar
   * - utilization
     - 53.6%
     - 53.4%
   * - scan chains on clk; reg_clk
     - 1,186 to 1,188 flops; 119
     - 1,186 or 1,187 flops; 119

The register file's gate took ``u_regs`` from 3.39 to 0.49 mW, and with it the ungated
registers fell by 2.92 mW. The tree fell by 2.41 mW and the gates by 0.41 mW with 618 fewer
always-toggling sinks. The transform, the phase unit and the interpolator run every cycle of
a pass and stay as they were.

``energy[31]``, 2.2's worst path through the spare xor2, keeps +0.884 ns of setup at slow
once synthesized. The square's bit 15 (``u_sharp/level_high_sq[15]``), 2.2's flop with a
tie-high reset, is now a synthesized register without a reset: its reset pin sits on
``reset_tie_819_net`` with six other registers of ``u_sharp``, and its input keeps +1.162 ns.

The reset tree's recovery path at slow runs 1.451 ns from the synchronizer's output to the
farthest pin (``u_chip_pair2/b_addr_q[2]``): the multiplexer 0.223 ns and four buffers with
their wires. Sign-off's electrical check passed every slew, capacitance and fanout with the
tree's nets untouched by repair. The spare flops' reset pins now sit on the tree, and their
clock stops in func, so sign-off notes their RESET_B as timed in no mode.

The skew budget of 0.24 ns was fixed in the plan's review before this run, and the run read
0.194 ns. ``u_cfg_cg``'s 450 registers arrive at slow inside the gated registers' spread
above. The worst hold, the port path m_axi_rdata[1], is 26 ps under 2.2's and is a port path
of the fetch unit, not a path between gated and free registers.

Function and checks
-------------------

Sign-off's rtl check proved the final netlist, with its 507 gates taken as enables, against
2.3's patched RTL: 144 of 144 outputs, clocks, resets and sets of 8,426 registers, and 7,772
next states by proof with the rest over 64 random runs of 20,000 cycles. Equivalence to the
synthesized netlist passed, and the bench's twelve runs passed with the level clamp case (2
flagged reports) and the register file case. Coverage and mutants passed on the patched RTL.

The own checks passed 8 of 8: scan shift through every chain (seven on clk within 5%, the
reg_clk chain, the 12 spare flops off the chains), outputs known after reset on the final
netlist with 509 gated clocks known, utilization 53.4%, the clock tree within its budgets,
pins and ten taps as 1.0's, current density and drop at 1.25 times, and the reset tree.

The reset tree check was seen to fail on 2.2's layout and sign-off run, as a layout whose
reset is left to repair:

.. code-block:: text

   reset    core reset _2419_ from _3374_ (sg13g2_mux2_2): 1570 reset pins
   ...
   ties     6854 reset pins held high by 1 tie nets, at most 6854 pins a net, 6853 through
            buffers or inverters
     33 stages from the driver to a reset pin, over the plan's 4
     6853 held reset pins reach their tie through repair cells, as spare_u_drain_flop1
     through 5 (rebuffer20 next to the tie)
     1 tie nets hold more than 8 reset pins
     recovery in func at slow_1p08V_125C is +0.658 ns, under +2.0
     recovery in bist at slow_1p08V_125C is +0.658 ns, under +2.0
   FAIL reset tree: 5 misses

The read-back of the views (``make readback`` with the grade's variables) passed 5 of 7:
pins, cells and clock latency agree, and port slack agrees with sign-off within 0.002 ns on
clk, but the reg_clk ports part by 0.013 to 0.017 ns against a tolerance of 0.010 ns at both
corners (2.2: within 0.004 ns). 2.3's reg_clk tree has two stages of inverters where 2.2's had
four, and the model's latency for it lies 0.012 ns off sign-off's mean. The read-back is no
own check, and this stays open.

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - synthesis trials
     - up to 32 registers behind a gate, then 32 with ``-free_trees``
     - 505 gates of up to eight either way, which the gate's fanout limit sets; the release
       names eight
   * - b0_place_1
     - reset tree script, each buffer dont_touch as made
     - stopped (ODB-0369) when the next level connected it; the marks now come last
   * - b0_place_2
     - the core reset and ties taken from the nets as they stood
     - a tree on 10 loads and ties on 2 pins, since timing-driven placement had buffered the
       reset (272 buffers) and spread the tie over inverters of tie-low nets; pins are now
       traced up through buffers and inverters
   * - b0_place_regions
     - the registers of one enable moved between its gates by place
     - gated nets' span 38,248 to 37,417 um (2%); not kept
   * - b0_trial_1
     - first full build, the register file gate's net in the builder's main call
     - clk 2.532 to 3.217 ns at slow, the configuration registers last
   * - b0_trial_2
     - that gate's tree built in a call of its own first
     - clk 2.002 to 2.123 ns; 68.634 mW, setup +0.493 ns, recovery +4.155 ns, skew 0.194 ns
       after routing
   * - record_b0
     - the release's flow, with the stage bound and the level report in the place stage
     - SIGNOFF PASS, own checks 8 of 8, final DEF 47835aeb

Ten mutants of the register file gate were run on the whole bench (doc/verification.rst):
six that change an output fail, and four that only open the gate longer, close it in
cycles that change nothing or act in shift pass. Sign-off's rtl check proved the held-open
mutant equal to 2.3's final netlist at every output (run proof_held_open).

CI
--

CI on a fresh clone with an empty HOME passed 26 of 26 steps in 731 s at commit 97d3bb3 and
in 720 s at commit 1a11215, after the release records. It adds 2.3's bench with coverage and
mutants (354 s), synthesis and placement (34 s), equivalence of the placed netlist (25 s),
the floorplan check (3 s) and early sign-off (131 s), inside the time of 1.0's and 1.1's
benches.

Open and noted
--------------

- The read-back of 2.3's views passes 5 of 7: the reg_clk ports' slack in the Liberty
  models lies 0.013 to 0.017 ns off sign-off's, over the 0.010 ns tolerance, since the
  two-stage reg_clk tree's latency is modelled 0.012 ns off (section Function and checks).
- The worst hold is +0.040 ns (2.2: +0.066 ns), on a port path of the fetch unit.
- A COMMIT in the exact cycle of a descriptor's entry is not forced by the bench, and the
  register file gate's test pin tied low was not run through the scan shift check.
- rst_n takes about 2.7 ns at slow to reach the farthest register (interface note, section
  Resets).

What went unchecked
-------------------

- The kit's density rules, as for every release.
- Power of glitches, which the workload's activity leaves out.
- A COMMIT in the exact cycle of a descriptor's entry is not forced by the bench (design
  review, row H8).
- The test pin of ``u_cfg_cg`` tied low was not run through the scan shift check.
- The spare flops' clock stops in func and bist, so no timing check covers their reset.
