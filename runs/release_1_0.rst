Release 1.0
===========

Release 1.0 is commit df8f846. We cloned the repository afresh at that commit, linked an
empty folder as build/, and ran ``make signoff SIGNOFF_FLAGS=--release`` once with an empty
HOME. It rebuilt synthesis, every layout stage, the GDS and the views, ran the whole sign-off
under the release bars with eight cores, then the project's own checks and the hand-off
tables. It ended with exit status 0 after 2,084 s (34.7 minutes): 4.8 minutes to the views,
24.2 minutes of sign-off, and 5.7 minutes of own checks and tables.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 499 s
   PASS  gatesim      22 of 22 items passed, 1082 s
   PASS  ir           2 of 2 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 1328 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 1367 s
   PASS  mutants      2 of 2 items passed, 1449 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_target_cycles=37062 synth_cells=48765 die_area_um2=3.4915e+06 power_mw=85.002 setup_slack_ns=0.69175 hold_slack_ns=0.026843
   SIGNOFF PASS mtr: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS scan shift: 8 chains
   PASS reset x: rtl
   PASS reset x: netlist
   PASS utilization: 54.4% against 53 +/- 3%
   PASS clock tree: every macro clock pin leads the clk registers by 0.5 to 1.0 ns at slow
   PASS pin order: north as the fabric's, the rest west; listing in build/mtr/views/pin_order.csv
   PASS current density: every layer and via within 70% of the LEF limit
   PASS ir drop: worst 0.853% at 1.25 times the workload's power (limit 2.0%)
   7 passed, 0 failed
   PASS power results: tables in build/mtr/views/power
   manifest of 18 files at commit df8f846803fa14f190e3ac066159c59c039e47f3

CI (``.ci/run``, which calls ``make ci``) ran on a second fresh clone of the released commit
with an empty HOME: 8 passed, 0 failed, in 17.7 minutes, the fetch proofs included.

The record check compared the run with runs/signoff.csv, which the run signoff_record
(commit 7baf6d3, every check but DRC and LVS, with ``--record``) had written, and all 18
figures agreed. The final DEF has the same checksum as that of signoff_grid and
signoff_record, so the three runs judged one layout.

The hand-off views, the pin listing as built, the power results and the manifest are in
``build/mtr/views`` after that command. Release 1.0 has nothing in signoff/pending.

Layout picture
--------------

.. image:: ../doc/layout_placed.png
   :width: 480

The picture shows the placed design on the frozen outline (flow of commit d348206): two
macro columns on the south edge with their channels open to the datapath in the centre, and
the port logic in the north band under the pins.

The README of the released commit shows this picture. The commit that declared the release
(b99cb5e) put the routed block of release 1.0 in its place as doc/layout_routed.png, which
now holds release 1.1's routed block (runs/release_1_1.rst, section Layout picture).

Targets
-------

The README's targets table at release. Figures come from run release_1_0 unless a row names
another run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Specification
     - Measured
     - Run
   * - Cycles between reports (sustained workload)
     - at most 39,000
     - 37,062
     - release_1_0
   * - Setup slack, every mode, slow corner with OCV
     - not negative
     - +0.692 ns
     - release_1_0
   * - Hold slack, every mode, fast corner
     - not negative
     - +0.027 ns (a port path), +0.194 ns at the macro inputs
     - release_1_0
   * - Static IR drop at 1.25 times the peak workload's power
     - at most 2%
     - 0.853% (0.682% at 1.0 times)
     - release_1_0, own check
   * - DC current density at 1.25 times power
     - under 70% of the LEF limit
     - worst Metal1 rail at 0.68 of that bar
     - own check
   * - Power over the peak workload
     - none
     - 85.0 mW
     - release_1_0
   * - Die area (frozen outline)
     - 3,490,000 to 3,493,000 um2
     - 3,491,500 um2 (2,356.32 x 1,481.76 um)
     - release_1_0
   * - Utilization (cells after placement repair and macros over the core)
     - 53% +/- 3 points
     - 54.4% routed
     - own check
   * - Cells
     - planned 32,000, corrected to 49,000
     - 48,765 synthesized, 58,038 routed
     - release_1_0
   * - Macro clock lead, slow corner
     - 0.5 to 1.0 ns
     - 0.736 to 0.762 ns
     - own check
   * - Scan chains
     - seven on clk within 5%, one on reg_clk
     - 1,186 to 1,187 flops, and 119
     - own scan shift check
   * - Coverage (lines, branches)
     - 90%
     - 98.7%, 97.4%
     - release_1_0
   * - Mutants caught (all, control)
     - 85%, 70%
     - 96.7%, 95% (2 survivors, proved harmless)
     - release_1_0
   * - DRC, LVS, router markers
     - none
     - 0, LVS clean, 0
     - release_1_0

Closed at release
-----------------

- Specification, interface note, design review table with the back-end review (B1 to B4),
  and the integration notes (doc/).
- Bit-exact reference model and generated test cases (model/, tests/cases/).
- Full RTL at N = 32, frozen at commit 895ba05, and its unit benches (rtl/, tests/unit/).
- Self-checking testbench with eleven runs (tb/), coverage and mutants. Of the four survivors
  of signoff_frozen, two now fail the bench (the macro clock gate's tail and the CORDIC at a
  sum of -2^b), and two are proved to change nothing where the fetch unit is read
  (tests/formal/).
- Constraints for func, shift and bist (constraints/), synthesis, and the layout flow from
  floorplan to GDS, hand-off views and a scripted ECO stage (flow/). The views carry
  sign-off's parasitics and timing, and were read back once into a parent netlist.
- The project's own checks (checks/): scan shift through every chain on the final netlist,
  outputs known after reset, utilization, clock tree and macro lead, pin order as built,
  current density and IR drop at 1.25 times power.

What changed against signoff_frozen
-----------------------------------

- The locked limits now give scan_in a budget in func and bist and hold the frozen die area
  as a goal, so the configuration's own scan_in entry is gone.
- The logic has no Metal5 straps (design review, B1; run signoff_grid).
- Power and drop are taken over the workload's peak window, from the second target's report
  to the last (575.6 to 1,690.2 us of the 1,701.8 us run), not over the whole run.
- The bench checks the macro clock gate and drives the CORDIC to a sum of exactly -2^b.
- The views carry sign-off's parasitics and timing (design review, B2), and ``make signoff``
  adds the pin listing with the taps, the power results and a manifest.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_frozen
     - release_1_0
   * - verdict
     - PASS (29 passed)
     - PASS under the release bars (30 passed, record included)
   * - setup slack, slow corner
     - +0.758 ns
     - +0.692 ns
   * - hold slack, fast corner
     - +0.035 ns
     - +0.027 ns
   * - power
     - 84.2 mW over the whole workload
     - 85.0 mW over the peak window
   * - static drop at 1.0 and 1.25 times power
     - 0.671%, 0.838%
     - 0.682%, 0.853%
   * - worst current density, share of the 70% bar
     - 0.63 (Metal1, VSS)
     - 0.68 (Metal1, VSS)
   * - signal wire, Metal5 of it
     - 3,282,368 um, 642,717 um
     - 3,275,685 um, 660,885 um
   * - cells routed
     - 58,045
     - 58,038
   * - mutants caught, all and control
     - 93.3%, 90% (4 survivors)
     - 96.7%, 95% (2 survivors, 1 proved equivalent by sign-off)
   * - coverage, lines and branches
     - 98.7%, 97.4%
     - 98.7%, 97.4%
   * - bench_target_cycles
     - 37,062
     - 37,062
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
   * - whole run
     - 57 minutes
     - 34.7 minutes from an empty build folder

Every figure of the README's targets table (section Targets above) was compared with this run
and its own checks, and each agrees.

Surviving mutants
-----------------

The draw is that of signoff_frozen, since the RTL is unchanged. Two of its four survivors
now die:

- Row 14, the macro clock gate's tail counter stuck at 1. The plan (section Memories) now says
  when the macro clock stops, and the bench counts the edges at every macro's clock pins
  through the SRAM model. Sign-off caught it in the bist_fault run on u_chip_pair2/u_ram1,
  and on a mutated copy of the RTL seven other runs fail as well.
- Row 104, the CORDIC's normalisation at a sum of exactly -2^b, here the x test at bit 29.
  The case centroid_edge in the targets run drives C_I to exactly -2^29 and C_Q to -2^27, and
  the run catches it (report beat 3 reads ...7ae6 where ...7ae8 is due). The CORDIC unit bench
  covers -2^b on each axis for b from 22 to 35, which the ports reach only up to b = 31 (33
  with a fabric that returns larger data in the second sweep).

Two survive, and no sequence at the ports can tell them from the design:

- Row 6, the fetch's AXI error and saturation flags cleared in IDLE rather than in CLAMP.
  The flags reach the rest of the design only with the fill, which the search samples while
  fill_done is high, and fill_done is high only in HANDOVER. CLAMP is entered only from IDLE,
  neither version sets a flag in CLAMP, and both leave it with the flags low and apply the same
  set-only updates from there. The flags therefore differ only in IDLE and CLAMP, where
  nothing reads them, and an rst_n anywhere forces IDLE and clears fill_done.
- Row 105, the fetch's beat counter without a reset. Each sweep is entered only through a
  state that raises sweep_begin, which clears the counter before its first beat, so the end of
  each sweep is seen alike. Between sweeps a stale count reaches only the fill address and
  group, which a macro takes only while fill_we is high, and fill_we needs a beat of the
  second sweep.

``make formal`` proves both by k-induction on the fetch unit with a shadow copy of the
mutated register beside the real one: the shadows agree with the real registers wherever
they are read (PASS). A shadow that does differ where it is read does not pass: flags cleared
in DONE fail from reset, and a count never cleared fails induction (UNKNOWN), because the
difference needs two sweeps of 1,024 beats, deeper than the base case reaches. Sign-off
still lists both as survivors, and they stay within its bars.

Worst paths
-----------

runs/release_1_0_paths.txt holds the worst setup path at slow and the worst hold path at
fast of each mode, written by ``scripts/path_excerpts.py`` from this run's reports.

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup, slow
     - Class
     - Worst hold, fast
     - Class
   * - func
     - +0.692 ns, ``u_chip_pair3/g_half.half_q[2]`` to ``u_fft/g_32.u_stage0/out_i[13]``
     - register to register
     - +0.027 ns, ``m_axi_rdata[9]`` to ``u_fetch/beat_data[9]``
     - port
   * - shift
     - +2.727 ns, ``u_regs/x_addr[5]`` to ``u_regs/live_q[7]``
     - crossing (reg_clk to clk, bounded)
     - +0.027 ns, as in func
     - port
   * - bist
     - +0.692 ns, as in func
     - register to register
     - +0.027 ns, as in func
     - port

The worst hold sits at an input port with a minimum delay of zero, not at the macros. The
worst hold at a macro input is +0.194 ns at fast (``u_chip_pair3/f0_din_q[42]`` into A_DIN),
which holds the margin that the plan asked for there. The macro read path (A_DOUT into the
capture registers) has +1.90 ns of setup at slow. bist reads the func constraints, so its
paths are those of func (sign-off note, section Modes).

Read-back of the views
----------------------

``make readback`` read mtr.lef and the slow and the fast Liberty of this run into a parent
netlist that instantiates mtr_top, in the router with one corner a session, and compared them
with this run's sign-off.

.. code-block:: text

   PASS pins: 343 the same in all four, LEF within 0.000 um of the listing
   FAIL port slack slow: 158 disagreements with sign-off over 341 ports
   PASS clock latency slow: sign-off's mean arrival lies within the model's tree, give or take 5%
   PASS pins: 343 the same in all four, LEF within 0.000 um of the listing
   FAIL port slack fast: 167 disagreements with sign-off over 341 ports
   PASS clock latency fast: sign-off's mean arrival lies within the model's tree, give or take 5%
   readback: 4 of 6 items pass

- Pins agree: the same 343 signal pins and directions in the LEF, the Liberty, the netlist
  and the as-built listing, and the LEF's pin centres equal the listing's. The 25 pins
  without arcs in the Liberty (det_data[63:48], m_axi_araddr[2:0], m_axi_arlen[7:4], scan_en
  and test_mode) are those that sign-off leaves untimed.
- Port slack disagrees by the reference arrival. Sign-off measures the budgets from a
  register near the mean clock arrival (2.229 ns at slow and 0.877 ns at fast for clk, 0.431
  and 0.193 ns for reg_clk), while the parent here applies them at its clock port. Every clk
  input then fails hold in the parent (m_axi_rdata -0.840 ns at fast against +0.027 ns), and
  the late outputs fail setup at slow (m_axis_tvalid -0.137 ns against +2.076 ns).
- With that arrival taken out, the rest lies within -0.03 to +0.18 ns at slow and -0.03 to
  +0.09 ns at fast on every synchronous port, the model reading the better slack. The rest
  comes from the derates (the model's arcs lie close to nominal), from sign-off's use of the
  reference's late edge for setup and early edge for hold, and from the reconvergence credit
  that a model cannot carry. rst_n reads 0.96 ns worse in the model, whose arc holds only the
  rising edge, and bist_mode and bist_start about 1.8 ns better, since the model folds the
  synchronizer's clock latency into their arcs.
- The clock latency that the models carry (pin arrival plus tree path) spans 1.48 to 2.40 ns
  at slow and 0.58 to 0.97 ns at fast for clk, against sign-off's register arrivals of 2.152
  to 2.353 ns and 0.849 to 0.932 ns. The models' low end comes from the early macro branch.

The integration notes (section Port timing) tell the parent to place its port timing against
the registers' arrival, and give the margin that the models need. The two failing items stay
as the read-back reports them. At the released commit ``make readback`` still exited 0 on
them, because its comparison ran through tee without pipefail; commit 963f605 mends that,
and the figures above are those that the comparison printed.

Not run or not checked
----------------------

- The kit's density rules, on the block or for the chip's fill, and its extra DRC rules,
  which sign-off leaves out at release for a design of over 10,000 cells.
- The insides of the SRAM macros (black boxes in DRC and LVS).
- The read-back at the typical corner and in the shift and bist modes.
- Glitch power, since the workload's activity comes from a run without cell delays.
- The timing models carry port budgets from the block's register clock arrival, so a parent
  must time the ports against that arrival (integration notes, section Port timing). Section
  Read-back of the views lists what remains between the models and sign-off.
- The SPEF views rest on the kit's single nominal extraction model, with sign-off's
  capacitance scaling as RC corners.
