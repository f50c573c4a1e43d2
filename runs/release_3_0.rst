Release 3.0
===========

Release 3.0 is the compact derivative of release 2.3: 2.3's function, netlist and
constraints in a slot of its own of 2,103.36 x 1,330.56 um (2,798,645 um2, 1.581:1), for a
later chip, with the macro columns, pins, grid, trees and spares laid out anew for the
smaller core (plan, section Release 3.0 compact outline). Its figures come from run
record_compact (``make signoff-compact SIGNOFF_FLAGS=--record``, final DEF f2294fa0), which
wrote them into runs/signoff.csv. The layout was built at 8 threads for that run and again
at 4 threads, the release run's count, to the same final DEF.

.. code-block:: text

   SIGNOFF PASS mtr_150_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... synth_cells=42120 die_area_um2=2.7986e+06 core_area_um2=2.7246e+06
            cell_area_um2=9.6956e+05 ... power_mw=69.578 period_ns=6.666
            setup_slack_ns=0.81314 hold_slack_ns=0.044608 ... die_aspect_ratio=1.5808
   PASS die ratio: 1.581:1 against 1.55 to 1.65
   PASS utilization: 66.8% against 67 +/- 3%
   PASS clock tree: every macro clock pin leads the clk registers by 0.5 to 1.0 ns at slow,
        and the tree is within its budgets
   8 passed, 0 failed, 0 open

Release 3.0 is commit 7d43f17. From a clean checkout beside the locked files, with an empty
build folder and an empty HOME, ``make signoff SIGNOFF_FLAGS=--release`` made 2.3's patched
copy and synthesis once, then built and signed off 1.0, 1.1 and 3.0 in one chain, 2.0 then
2.3 in a second, and 2.1 then 2.2 in a third, at five sign-off threads each (run
release_3_0):

.. code-block:: text

   signoff: releases 1.0, 1.1 and 3.0, 2.0 and 2.3, and 2.1 and 2.2 side by side, logs in build/signoff/logs
   signoff: releases_1
     SIGNOFF PASS mtr: 30 passed; not applicable: frozen, rebuilt, levels, faults
     7 passed, 0 failed, 0 open
     SIGNOFF PASS mtr_eco: 32 passed; not applicable: levels, faults
     7 passed, 0 failed, 1 open
   signoff: release_3_0
     SIGNOFF PASS mtr_150_compact: 31 passed; not applicable: rebuilt, levels, faults
     8 passed, 0 failed, 0 open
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
   exit 0 after 4260 s

The open item is release 1.1's model check, listed open as at 1.1. Every configuration passed
its lock item, and 3.0 its goals (die area, ratio, power, no transform flag on the workload,
2 flagged reports in the level clamp case) and its record check against runs/signoff.csv.
Final DEFs: 1.0 8a6c01e3, 1.1 87aa2794, 2.0 d58af203, 2.1 addb8094, 2.2 7149ce55 and 2.3
47835aeb, as released, and 3.0 f2294fa0, the layout of run record_compact, whose figures this
run repeats (69.578 mW, setup +0.813 ns, hold +0.045 ns, 42,120 synthesized cells). Memory
peaked at 40.3 GB of 48, sampled every 20 s.

The first attempt (run release_3_0_first, commit fd5bcf5) passed 1.0 to 2.3 in 3,708 s and
exited 0, but 3.0 never ran: the chain's first group ended with the shell's exit, which
left the chain before 3.0, and the summary did not miss the absent log. The group is now a
subshell, and a chain without a log fails the run (commit 7d43f17).

What the release is
-------------------

The netlist is the one that 2.3's synthesis makes from 2.3's patched copy, so the RTL, model,
bench and constraints are 2.3's, and sign-off's rtl and equiv checks prove 3.0's final
netlist against that RTL and netlist. The ports, their edges and their order are release
1.0's, which sign-off's frozen check holds against 1.0's final DEF; the outline, pin places
and taps are 3.0's own. ``signoff/mtr_150_compact.toml`` signs it off under its locked limits:
2.3's, with the die at most 2,800,000 um2 and its width over height from 1.55 to 1.65 in
place of the first slot's outline, and power at most 71.0 mW. The make targets are
``compact-*`` and ``signoff-compact`` (``derivative/compact.mk``), the flow's settings
``FLOW_COMPACT=1`` over 2.3's.

Layout picture
--------------

.. image:: ../doc/layout_compact_3_0.png
   :width: 640

The final placement of release 3.0 by unit (``make compact-image``, drawn from run
record_compact's final DEF), with the register clock gates as white dots and the reset
tree's buffers as diamonds: red for the root and the four third-level drivers, orange for
the second level and yellow for the first. The macro columns are 2.3's, the centre between
them 890 um wide instead of 1,143 um and the north band 315 um tall instead of 466 um.
``u_fft``'s ring still leaves its centre empty.

Against release 2.3
-------------------

Release 2.3 is run release_2_3 (final DEF 47835aeb). Power is sign-off's instance table over
the peak workload, summed by ``scripts/power_groups.py``. Clock figures are the own clock
tree check after routing, sink counts ``scripts/clock_census.tcl``, gate slack
``scripts/gate_slack.tcl`` on sign-off's parasitics, reset figures the own reset tree check,
drop and current density the own checks at 1.25 times each release's own power, and tap
currents ``scripts/power_results.py`` in the views.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.3
     - 3.0
   * - die; core
     - 2,356.32 x 1,481.76 um (3,491,500 um2, 1.590:1); 2,336.16 x 1,459.08 um
     - 2,103.36 x 1,330.56 um (2,798,645 um2, 1.581:1); 2,083.20 x 1,307.88 um
   * - centre between the columns; north band
     - 1,143.20 um; 466.40 um
     - 890.24 um; 315.20 um
   * - utilization (plan)
     - 53.4% (53% +/- 3)
     - 66.8% (67% +/- 3)
   * - cell area; cells placed; synthesized
     - 970,318 um2; 52,078; 42,120
     - 969,555 um2; 51,998; 42,120
   * - wire length
     - 3,139,820 um
     - 3,063,440 um
   * - power over the peak workload
     - 68.63 mW
     - 69.58 mW (goal at most 71.0 mW)
   * - registers ungated; gated
     - 33.84 mW; 3.05 mW
     - 33.80 mW; 3.01 mW
   * - clock tree (upper levels; leaf drivers, gate buffers included)
     - 13.85 mW (8.16; 5.69)
     - 15.08 mW (9.05; 6.03)
   * - register clock gates; combinational logic; macros
     - 1.27 mW; 13.63 mW; 3.00 mW
     - 1.24 mW; 13.44 mW; 3.00 mW
   * - largest units: ``u_fft``, ``u_phase``, ``u_sharp``, ``u_interp``
     - 20.91, 6.32, 3.26, 2.95 mW
     - 20.89, 6.27, 3.24, 2.94 mW
   * - clk trunk
     - six sg13g2_buf_16 over 1,760 um
     - four sg13g2_buf_16 at 520 um over 1,557 um
   * - tree cells below clk, gates included; stages to a register
     - 2,398; up to 20
     - 2,072; 12 to 20
   * - clk sinks toggling every cycle (registers; gate clock pins), and reg_clk's
     - 4,462 (3,953; 509) and 119
     - 4,462 (3,953; 509) and 119
   * - clk insertion at slow: earliest, mean, latest
     - 1.889, 1.964, 2.083 ns
     - 1.696, 1.772, 1.891 ns (bound 1.95 ns mean)
   * - skew at slow: every register; free; gated
     - 0.194; 0.139; 0.183 ns
     - 0.195; 0.169; 0.171 ns (budget 0.24 ns)
   * - skew at fast: every register; free; gated
     - 0.103; 0.077; 0.092 ns
     - 0.105; 0.105; 0.068 ns
   * - macro lead at slow; macro clock pins' skew
     - 0.739 to 0.766 ns; 0.027 ns
     - 0.590 to 0.691 ns; 0.101 ns
   * - reg_clk insertion at slow; pin to first tree cell
     - 0.368 ns; three inverters 220 to 245 um from the pin
     - 0.364 ns; a sg13g2_buf_8 root beside the pin
   * - core reset: stages; buffers; longest first-level span
     - 4; 228; 403 um
     - 4; 228; 440 um
   * - reset pins of registers without reset
     - 6,845 on 856 tie-high cells
     - 6,845 on 856 tie-high cells
   * - worst recovery at slow (func, bist); removal at fast
     - +4.155 ns; +0.267 ns
     - +4.116 ns (goal at least +2.0 ns); +0.240 ns (``u_reg_rst_sync`` to ``u_regs/req_p``)
   * - rst_n to the farthest reset pin at slow
     - about 2.7 ns
     - 2.13 ns (sign-off's shift report, to ``u_chip_pair2/hold_q``)
   * - worst enable setup at slow, by unit; worst enable hold at fast
     - u_drain +1.086, u_sharp +1.113 ns; +0.198 ns
     - u_drain +1.037, u_sharp +1.119, u_chip_pair1 +1.689 ns; +0.223 ns (u_drain)
   * - setup at slow: func and bist; shift
     - +0.493 ns (``u_phase/real_low[19]``); +2.061 ns
     - +0.813 ns (``u_phase/imag_high[18]``); +1.916 ns
   * - hold at fast, every mode
     - +0.040 ns (m_axi_rdata[1])
     - +0.045 ns (``u_search/record[0][180]`` into the scan input of ``u_regs/live_q[66]``)
   * - worst hold at a macro input, fast
     - not recorded
     - +0.177 ns (``u_chip_pair0`` A_ADDR[4])
   * - static drop at 1.25 times, VDD / VSS
     - 0.656% / 0.609%
     - 0.667% / 0.526%
   * - worst current density at 1.25 times
     - Metal1 VSS rail, 0.578 of the bar
     - Metal1 VSS rail, 0.558 of the bar; TopMetal2 0.298 of the bar
   * - tap currents at 1.25 times: south; east (VDD)
     - 12.69, 12.38, 8.35; 19.46, 18.61 mA
     - 13.10, 12.07, 9.12; 20.04, 18.14 mA
   * - global route overflow; router markers; antennas
     - 0; 0; 0
     - 0; 0; 0
   * - scan chains on clk; reg_clk
     - 1,186 or 1,187 flops; 119
     - 1,186 or 1,187 flops; 119
   * - spare cells
     - 182 gates, 12 flops in 14 groups
     - 182 gates, 12 flops in 14 groups (four by three grid and two beside units)

Power is 0.94 mW over 2.3's, all of it in the tree: the gates that moved beside their
registers, the sg13g2_buf_8 below 44 wide gates and the 22 channel roots and splitters
(15.08 against 13.85 mW). The registers, the logic and the macros are within 0.2 mW of
2.3's, and the shorter wires took 76,000 um off the total. Setup gained 0.32 ns with the
shorter paths, and its worst is still inside ``u_phase``.

The tree's planned spread held after the trials below. The macro lead stayed inside its
window, but lower than 2.3's, and the twelve macro clock pins spread over 0.101 ns at slow
(2.3: 0.027 ns), since the gated branch now shares the channels with their trees. The worst
hold of +0.045 ns is a scan input (SCD) path from ``u_search`` into ``u_regs``, which every
mode times. 2.3's worst was the port path m_axi_rdata[1]; 3.0's m_axi_rdata ports keep
+0.063 ns at fast (read-back table).

The worst TopMetal2 strap, at the upper east tap, carries 3.34 mA/um at 1.25 times, 0.298 of
the bar, where the plan had allowed for 1.5 times in the north band. This record first gave
0.426, the density divided by the bar and again by 0.7, and 2.3's 0.414 beside it is left
out, since its source was not kept. Run ir_check_3_0 repeated the figure from 3.0's final
DEF. The second TopMetal1 set
over the whole width kept the worst Metal1 rail under 2.3's (0.558 against 0.578 of the
bar). The east taps still carry the most, 20.04 and 18.14 mA on VDD at 1.25 times.

The worst path of each mode and check, with every stage, is in runs/release_3_0_paths.txt
(``scripts/path_excerpts.py``, each within 0.005 ns of sign-off's slack).

Layout runs
-----------

Every run below is in runs/runs.csv. Runs compact_place_1 to compact_layout_2 and the trials
used the flow's working tree at commit da5fe81 with trial settings from the environment;
compact_layout_5 and 6 are the committed settings.

The first layout (compact_layout_1) placed at 64.9%, routed with no overflow and met timing
with 0.82 ns to spare, but its tree gave 0.319 ns of skew and 2.023 ns of insertion at slow
after routing, against 0.115 ns at the tree stage, and the builder warned that it built the
tree for 1.6 times the slew and load limits (tools/logs/tree_compact.txt). Channel registers
arrived last and ``u_fft`` first. Lowering the placement density to 0.60 (compact_layout_2)
removed the warning but gave a tree of 18 to 30 stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew; mean insertion at slow (ns)
     - Kept
   * - compact_layout_1
     - the plan's settings
     - 0.319; 2.023
     - yes
   * - compact_trial_a, b
     - builder skew limit 0.19 ns; sg13g2_inv_16 in the tree
     - same tree; 16 to 30 stages
     - no
   * - compact_trial_c
     - estimates from the extraction rules
     - 0.557; 1.967
     - yes
   * - compact_trial_d
     - register clock gates beside their registers
     - 0.300; 1.854
     - yes
   * - compact_trial_e
     - sg13g2_buf_8 below gates whose registers span over 200 um
     - 0.254; 1.763
     - yes
   * - compact_trial_f
     - sink clusters at most 100 um across
     - 0.254; 1.873
     - no
   * - compact_trial_g
     - a tree built first for each pair's channel, root at its mouth
     - 0.174; 1.967
     - yes, moved
   * - compact_trial_h1, h2, h3
     - root at the sinks' centre; two roots a channel; groups of eight instead of trees
     - 0.278; 2.073, 0.276; 1.993, 0.239; 1.957
     - h1
   * - compact_trial_i, j1
     - a sg13g2_buf_8 below every gate (on h3, on h1)
     - 0.494; 1.864, 0.187; 2.164
     - no
   * - compact_trial_j2
     - trunk of four sg13g2_buf_16 at 520 um
     - 0.206; 1.765
     - yes
   * - compact_layout_4
     - a root at the reg_clk pin
     - 0.175; 2.104
     - yes
   * - compact_layout_5
     - no skew on purpose in the tree
     - 0.210; 1.886
     - yes
   * - compact_layout_6
     - channel roots split to eight loads, row ends beside macros kept free
     - 0.195; 1.772
     - release

The causes, read from the paths of the late registers:

- The tree's estimates came from the wire values alone, and routed nets ran slower than
  they foretold (trial c).
- Placement leaves a register clock gate where its enable pulls it. In compact_layout_1 a
  gate stood up to 740 um from its buffer, and one sg13g2_slgcp_1 drove 0.092 pF with
  0.555 ns of delay. 443 gates now stand beside their registers (trial d), with no loss of
  enable slack (worst +1.037 ns).
- Eight registers of one gate can span a channel: a buf_4 drove 0.166 pF at 0.275 ns of
  slew. 44 such gates get a sg13g2_buf_8 (trial e).
- The builder groups sinks by distance, and a leaf took ``u_chip_pair2/cap1_q[13]`` and
  ``u_chip_pair3/cap0_q[14]``, whose channels have two macros between them, so its wire ran
  over them (trial e); another branch mixed ``u_out_pair1``'s channel with the north band
  (trial f). Each channel's sinks now get a root and a tree built first (trial g).
- The builder's skew on purpose padded the tree to 17 to 25 stages where a small change
  elsewhere, the reg_clk root, had no reason to move the clk tree at all (compact_layout_4,
  2.104 ns). Built for balance alone (compact_layout_5), insertion came to 1.886 ns, and the
  four-stage trunk (trial j2) saves about 0.1 ns over five at 400 um.
- A try to move registers to a leaf of their own channel after the tree was built
  (compact_trial_r) lost 46 registers' clk arrival in the tree report and was dropped.

A first sign-off of compact_layout_5 (8 threads) passed all but two checks. The electrical
check found five channel roots over the fanout limit of 8 (28 loads on
``clock_channel_u_out_pair0_0``): the builder hangs a channel's gates on the root itself. The
DRC found rule NW.b1 once, at (1495.91, 997.10): a clock gate in the last site of a row
2.08 um from ``u_out_pair1``'s macro, whose NWell reaches 0.3 um past the cell and left
1.78 um of PWell to the macro's NWell. The roots' loads are now split into groups of eight
behind 16 buffers, and the last site of the 390 row ends beside a macro is kept free from the
route stage on (compact_layout_6, run record_compact).

Views and read-back
-------------------

``make compact-views`` writes 3.0's views into ``build/mtr_150_compact/views``, one corner's
timing model a session, and ``make signoff-compact`` adds the pin listing, the power results
and the manifest. The read-back (``make readback`` on these views against run
record_compact) passed 7 of 7, with every reg_clk port within 0.001 ns of sign-off's slack:

.. code-block:: text

   rest on clk within -0.002 (rst_n setup) and +0.001 ns (m_axi_rdata[4] setup), tolerance 0.070 ns
   rest on reg_clk within -0.001 (reg_ack setup) and +0.000 ns (reg_rdata[15] hold), tolerance 0.010 ns
   PASS port slack fast: 341 ports within 0.010 ns of sign-off, those on clk within 0.070 ns
   readback: 7 of 7 items pass

2.3's read-back left reg_clk's ports 0.013 to 0.017 ns off. The cause is 2.3's layout: its
reg_clk pin drives three sg13g2_inv_8 220 to 245 um away (470 ohm, 0.1308 pF at slow). A
parent reading the Liberty view counts that net twice, once as its own driver's delay into
the whole pin capacitance and again in the model's arcs, which start from an ideal ramp at
the pin, so every reg_clk register reads 0.0158 ns late at slow and 0.0135 ns at fast. clk
has a root beside its pin and agrees within 0.002 ns. No change to how the views are made
brings 2.3 within the tolerance (a lumped pin net put it 0.010 ns off the other way), so
3.0's layout has a root beside the reg_clk pin, and no released view or DEF of 1.0 to 2.3
changes. 2.3's read-back stays 5 of 7, as recorded.

Not run or not checked
----------------------

- The kit's density rules, as for every release.
- Sign-off's rtl check rests 654 of 28,039 compare points on 20,000 random cycles rather
  than a proof.
- The macro clock pins' spread of 0.101 ns at slow is within the lead window but was not
  given a budget of its own.
