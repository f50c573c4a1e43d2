Release 2.4
===========

Release 2.4 is release 2.3's function with the memory test's reset order, in 1.0's footprint
at 150 MHz (plan, section Reset order of the memory test). It lays out release 3.1's patched
copy and netlist, which are 2.3's with the order repaired, with 2.3's flow settings and three
of 3.0's layout settings. Its figures come from run record_r24 (``make signoff-r24
SIGNOFF_FLAGS=--record`` at cbf50d2, final DEF 4abb806f), which wrote them into
runs/signoff.csv. The layout was built at 4 threads, the release run's count.

.. code-block:: text

   SIGNOFF PASS mtr_150_r24: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... synth_cells=42084 die_area_um2=3.4915e+06 power_mw=67.970 period_ns=6.666
            setup_slack_ns=0.68733 hold_slack_ns=0.056511 ...
   clk      slow   8309 registers  insertion 1.897 / 2.009 / 2.127 ns  skew 0.230 ns
   PASS clock tree: every macro clock pin leads the clk registers by 0.5 to 1.0 ns at slow,
        and the tree is within its budgets
   PASS reset tree: at most 4 stages to 1532 reset pins, 6897 held pins on ties of at most 8,
        recovery and removal within their floors
   8 passed, 0 failed, 0 open

Layout runs
-----------

The first layout took 2.3's settings unchanged (run r24_layout_1). It routed clean with
+0.712 ns of setup, but the own clock tree check failed on skew:

.. code-block:: text

   clk      slow   8309 registers  insertion 1.981 / 2.096 / 2.326 ns  skew 0.345 ns
     skew 0.345 ns over the budget of 0.24 ns
   clk      slow   4354 gated     insertion 1.981 / 2.110 / 2.326 ns  skew 0.345 ns (reported)

The 32 registers over 2.2 ns sat behind four register clock gates in the chip pairs' collars.
``u_chip_pair2/clockgate$_4`` stood at (1,947, 178) um and its leaf buffer and registers near
(1,924, 472) um, so the gate drove 300 um of wire (0.071 pF, 0.19 ns of slew at fast) that the
builder does not see when it balances the tree. Placement leaves a gate where its enable pulls
it, which 3.0 met in its denser core and mended by moving each gate to its registers' centre
before the tree is built.

The second layout moved the gates (454 moved, run r24_layout_2). The skew fell to 0.159 ns,
but the mean insertion rose to 2.497 ns against the budget of 2.20 ns. The builder's log
showed why: its skew on purpose had built the main tree 23 to 32 stages deep (the first run:
10 to 16), with a latency of 1.74 to 1.81 ns. 3.0 had seen that padding too, and builds its
tree for balance alone (``-no_timing``), which setup allows with over 0.5 ns to spare. The
third layout took both settings (run r24_layout_3):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at route (slow, extracted)
     - clk insertion at slow (min / mean / max)
     - Skew
     - Tree cells, stages
   * - r24_layout_1, 2.3's settings
     - +0.712 ns
     - 1.981 / 2.096 / 2.326 ns
     - 0.345 ns
     - 2,252, up to 22
   * - r24_layout_2, gates moved
     - +0.744 ns
     - 2.428 / 2.497 / 2.587 ns
     - 0.159 ns
     - 2,477, up to 38
   * - r24_layout_3, gates moved, tree for balance
     - +0.599 ns
     - 1.910 / 2.011 / 2.133 ns
     - 0.223 ns
     - 2,176, up to 20

The third layout met the budgets of 2.20 ns, 0.24 ns and 2,500 cells. Its record run (run
record_r24_first) failed DRC on one NW.b1 (1.8 um of PWell between NWells) at (1748.87,
210.99), a cell at a row end 2.08 um from the east macro column, the case that 3.0's route
stage keeps free. The fourth layout keeps those 390 row ends free (run r24_layout_4): the
tree is unchanged, and after routing its skew reads 0.230 ns at slow, with 0.010 ns to spare,
and its mean insertion 2.009 ns. The three settings are flow variables of their own
(``FLOW_GATES_BESIDE``, ``FLOW_TREE_BALANCE_ONLY``, ``FLOW_ROW_ENDS_FREE``), so 2.3's and
3.0's layouts do not change. A first sign-off of layout 1 (run signoff_r24_first) had passed
every check of the command but the record row, and failed only the own clock tree check.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - 2.3 (record_b0)
     - 2.4 (record_r24)
   * - Setup at slow: func and bist; shift
     - +0.493 ns; +2.061 ns
     - +0.687 ns; +1.791 ns
   * - Hold at fast, every mode
     - +0.040 ns (a port path)
     - +0.057 ns (a scan input path)
   * - Recovery at slow; removal at fast (func, bist)
     - +4.155 ns; +0.267 ns
     - +4.123 ns; +0.227 ns
   * - Power over the peak workload (at most 71.0 mW)
     - 68.63 mW
     - 67.97 mW
   * - Drop at 1.25 times, VDD / VSS
     - 0.656% / 0.609%
     - 0.656% / 0.612%
   * - Worst current density at 1.25 times
     - 0.578 of the bar
     - 0.577 of the bar (a Metal1 VSS rail)
   * - Utilization; cells from synthesis; placed cells
     - 53.4%; 42,120
     - 53.5%; 42,084; 51,489
   * - clk tree at slow: insertion min / mean / max, skew, cells (2.20 ns, 0.24 ns, 2,500)
     - 1.964 ns mean, 0.194 ns, 2,398
     - 1.897 / 2.009 / 2.127 ns, 0.230 ns, 2,176
   * - Macro clock pins at slow, lead on the mean register
     - within 0.5 to 1.0 ns
     - 1.262 to 1.291 ns, 0.717 to 0.747 ns
   * - Own checks
     - 8 of 8
     - 8 of 8
   * - Read-back of the views
     - 5 of 7 (reg_clk ports up to 0.017 ns off)
     - 7 of 7 (run r24_readback)

Open
----

- The tree met its skew budget with 0.010 ns to spare, from one layout run.
- Release 2.3's open items that the netlist carries stay: its register file's gate and the
  level clamp flag as in 2.3, and the known weaknesses of the design review.
- The power-up is judged from one random state a bench run, with bist_mode low.
