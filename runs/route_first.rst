First back-end run
==================

The back-end stages ran for the first time on the real design, from the placement of the
first placement record (RTL at commit 2e17a8e, N = 32, front flow scripts of 886e62f), with
the back-end scripts of commit 4f89569. ``make views`` took the block from the placed
database through the clock tree, routing, finishing and the GDS to the hand-off views in
2 min 22 s with four threads. ``make eco`` then ran one round against sign-off's own
parasitics in 28 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Route (router's extraction)
     - Sign-off
   * - setup WNS, slow corner (ns)
     - +0.814
     - +0.750
     - +0.696
   * - setup TNS (ns)
     - 0.000
     - 0.000
     - 0.000
   * - hold WNS (ns)
     - +0.050
     - +0.051
     - +0.049
   * - macro lead, slow corner (ns)
     - 0.798
     - 0.745
     -
   * - macro lead, fast corner (ns)
     - 0.336
     - 0.313
     -
   * - global route overflow
     -
     - 0
     -
   * - router violations
     -
     - 0
     - 0
   * - standard cells
     - 57,706
     - 58,003
     - 58,003
   * - standard cell area (um2)
     - 982,628
     - 984,747
     - 984,747

Hold in the stage columns is at the fast corner with 0.15 ns of hold uncertainty on the
macro clock pins and scan_en free. Sign-off's figures are the worst over the func, shift
and bist modes at the slow, typical and fast corners, with scan_en held by each mode.
Utilization with the twelve macros is 59.4%, and 96.9% with fill (109,666 cells).

The sign-off command ran placement, macros, grid, routing, antenna, parasitics, corners,
slack, clocks and electrical on the final DEF, and all ten passed::

    PASS  parasitics   3 of 3 items passed, 472 s
    PASS  slack        63 of 63 items passed, 475 s
    PASS  routing      6 of 6 items passed, 802 s
    PASS  clocks       24 of 24 items passed, 982 s
    figures: ... setup_slack_ns=0.69608 hold_slack_ns=0.049342

A second run, from a copy of the sign-off configuration with ``[decks] extra_rules =
false``, passed drc (3 of 3 items) and lvs (10 of 10) on the final GDS in 22 minutes, with
the SRAMs as black boxes. The kit's extra rules and density were not checked.

The timing run's other figures: clock latency 2.021 ns, clock skew 0.288 ns, port skew
0.143 ns, clock slew 58 ps, 3,251,007 um of signal wire and 456,358 vias. The worst hold, 0.049 ns, is at
the fast corner in every mode.

Clock tree
----------

The clk tree has 8,114 sinks, 2,421 buffers and 14 to 15 levels, with 189 ps of skew by the
builder. reg_clk has 119 sinks under 21 buffers. On this placement the builder kept the
0.25 ns skew bound by driving most leaves with four registers, not eight. A trial at
0.35 ns gave 1,399 buffers and 250 ps of skew, 0.035 ns less setup slack and 2,600 um2
less area, so the bound stayed at 0.25 ns.

The macro branch was placed by measuring each level of the tree above the gate::

    macro lead on the balanced tree: 0.140 ns
    gate clock on clknet_5_1_0_clk: lead 0.536 ns foretold, 0.538 measured
    gate clock on clknet_4_0_0_clk: lead 0.675 ns foretold, 0.661 measured
    gate clock on clknet_3_0_0_clk: lead 0.811 ns foretold, 0.801 measured
    removing clkbuf_leaf_0_clk, which drove only the gate
    removing clkbuf_8_9__f_clk, which drove only the gate
    sg13g2_buf_1 ahead of the gate: lead 0.687 ns

The gate hangs on clknet_3_0_0_clk with no delay cell, since a buffer would have taken the
lead further from 0.75 ns. The lead is 0.798 ns at the slow corner after timing repair and
0.745 ns on extracted wires. The fast corner runs 0.31 to 0.34 ns ahead.

What changed on the way
-----------------------

A first pass ran on an earlier placement of the same flow, with the scripts of 56fa988.
Sign-off's parasitics check failed there on 409 nets of the scan enable tree:

    fail slow_1p08V_125C: 409 of 58313 loaded nets have no or partial parasitics
    (unrouted or open?): scan_enable_tree_1, scan_enable_tree_100, ...

Each of these nets bears the name of the buffer that drives it. The SPEF names inner nodes
NET:INDEX, which reads back as a pin of that buffer, so part of each net was dropped. The
clock tree stage now renames such nets (1,223 on this design) before anything is
extracted. The same pass also left a clock buffer driving nothing, the leaf that had fed
only the macro gate before the gate moved up the tree. The stage now removes those.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (earlier placement)
     - This run
   * - sign-off parasitics
     - fail, 409 nets
     - pass
   * - sign-off setup WNS (ns)
     - +0.648
     - +0.696
   * - sign-off hold WNS (ns)
     - +0.021
     - +0.049
   * - clock buffers driving nothing
     - 1
     - 0

Logic
-----

The structure check passed on the final netlist. The equivalence check against
``files.synth`` failed on 74 registers of the transform, with 214 and 124 registers left
without a partner. Synthesis had been run again on newer transform RTL after this
placement was made, so that netlist is not the one the layout was built from. Against a
netlist written from the placed database, with its nets renamed as the clock tree stage
does, the final netlist passed the same check (6 of 6 items, scan_en and test_mode at 0).

ECO
---

The round read sign-off's SPEF for the slow and fast corners and found nothing to repair.
Its timing before the round equalled sign-off's (setup +0.696 ns, hold +0.049 ns), and it
changed no cell, rerouted no net and passed its checks.

Not done or not checked
-----------------------

- The kit's extra DRC rules and the density rules were not run. The kit's own deck, run
  directly on a trial GDS of the front flow's stand-in netlist, found 9,216 markers of
  metal1_pin_Offgrid inside the twelve SRAMs, whose own layout holds 513 Metal1 pin
  shapes off the 5 nm grid. Sign-off takes the SRAM as a black box and did not count them.
- The sign-off checks power, ir, sdc, constrained, exceptions, the function checks and the
  logic checks other than structure and equivalence were not run here.
- The hand-off views were written but not read back by a parent design. In a session with
  one corner loaded and scan_en held low, the router reads the transform's worst path at
  +0.47 ns, against +0.75 ns with scan_en free and +0.696 ns at sign-off. The cause was not
  found, and the timing views come from such sessions.
- Both SPEF views carry the same nominal parasitics, since the kit's rules hold one model.
