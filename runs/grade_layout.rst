Layout of the 150 MHz grade
===========================

The grade's layout runs the flow of release 1.0 on release 1.1's RTL, synthesized at
6.666 ns, with the grade's settings by stage (``FLOW_GRADE=150``) and the constraints'
period, crossing bound and slew limit from ``grade/grade.mk``. Synthesis gives 49,255 cells
with a worst estimated slack of -0.856 ns (fan-out wires, ideal clocks), and placement
+0.139 ns at 53.4% (55,449 cells). The slew limit, now in the constraints, lets placement
repair split the long group-select nets that release 1.0 left at up to 1.46 ns. Each run
below decided something about the clock tree, which the plan had left to the first trees
(plan, section Release 2.0 speed grade).

First tree
----------

Run grade_cts_first asked the tree builder for a sg13g2_buf_16 root, a trunk of
sg13g2_buf_16 and sg13g2_buf_8, tree cells 320 um apart, leaf clusters of at most 60 um and
0.12 ns of skew, and then moved the root to the pin. It gave the worst tree of all:

.. code-block:: text

   clk      slow  registers  8304  latency 2.526 to 2.599, mean 2.568 ns
   clk      sinks 8304 registers 24 macro pins, 1794 tree cells, sinks at 11 to 18 stages
   wns_ns         -0.268 (slow)   scan_en -> u_test_ctrl/u_mem_cg/u_cg/SCE

The miss is a path that exists only in the layout's timing. The flow leaves scan_en free
and times it on clk, so that shift paths get hold repair. Its setup to the macro clock
gate's test enable, whose clock now runs 2 ns ahead of the registers, then has 6.666 ns
less the port budget. Sign-off holds scan_en low in func and bist and times it on the 40 ns
tester clock in shift. The grade's layout therefore leaves scan_en's setup out
(``scan_enable_setup`` in the settings) and keeps its hold. Release 1.0's layout still times
it, so its results do not change.

To find which request made the tree worse, each was tried alone on the same placement (runs
grade_cts_a to grade_cts_d, all with the root moved to the pin and the gate off the port
net):

.. list-table::
   :header-rows: 1

   * - Run
     - Request
     - Mean insertion, skew at slow
     - Tree cells, stages
     - Slack after repair
   * - grade_cts_a
     - 1.0's (cells 160 um apart)
     - 2.206 ns, 0.093 ns
     - 1,282, 8 to 15
     - +0.101 ns
   * - grade_cts_b
     - cells 320 um apart
     - 2.026 ns, 0.107 ns
     - 1,529, 11 to 19
     - +0.150 ns
   * - grade_cts_c
     - sg13g2_buf_16 root and trunk
     - 2.146 ns, 0.062 ns
     - 1,279, 7 to 13
     - +0.032 ns
   * - grade_cts_d
     - leaf clusters of 60 um
     - stopped: no net of the tree put the macro clock 0.5 ns ahead (0.491 ns at the root's
       output), so the stage failed before measuring
     - not measured
     - none

The 60 um clusters are what spoiled the first tree. They split the dense transform and
correlator into many small leaves, and the register tree grew so deep at its bottom that
the macro branch could no longer run far enough ahead. The builder picks its own cells
where it is not told, and the longer spacing alone gave the lowest insertion.

Tree from the pin and tree from a trunk
---------------------------------------

With 320 um spacing, the root at the pin and scan_en's setup left out, run grade_tree_pin
went to a routed block (the settings of commit ca265d2 without the trunk). Its sign-off
run passed every check of the grade but the record, which had no row yet. The tree itself was the deepest yet: the builder crosses the core from the
north-west corner in 17 stages of inverter pairs to the middle of the core.

.. code-block:: text

   clk      slow  registers  8304  latency 2.425 to 2.576, mean 2.543 ns
   clk      sinks 8304 registers 24 macro pins, 1372 tree cells, sinks at 16 to 19 stages
   figures: power_mw=98.324 setup_slack_ns=0.77497 hold_slack_ns=0.070574

Run grade_tree_trunk (commit ca265d2) puts a chain of six sg13g2_buf_16, one every 400 um,
from the pin east along the top row and south to the registers' centre at (1,095, 819 um),
and grows the register tree from its end. Its sign-off run (``-D grade_build=build/mtr_150t``,
the same DEF as ``build/mtr_150`` at sha256 d58af203) passed every check that read the
layout. Size, equivalence and the gate-level simulation of the synthesized netlist failed
only because that trial folder had no netlist of its own, and the record had no row. Run
record_150 (``--record``, every check but drc and lvs) then passed 28 of 28 on
``build/mtr_150``.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade_tree_pin
     - grade_tree_trunk
   * - clk insertion at slow, mean (flow, after the tree)
     - 2.543 ns
     - 2.338 ns
   * - skew at slow (flow, after the tree)
     - 0.151 ns
     - 0.064 ns
   * - own clock tree check: insertion, skew at slow
     - not run
     - 2.205 to 2.366 ns, 0.161 ns
   * - tree cells, stages to the registers
     - 1,372, 16 to 19
     - 1,511 with the trunk, 22 to 23
   * - macro lead at slow (own check)
     - 0.740 ns (flow)
     - 0.731 to 0.760 ns
   * - cells, utilization
     - 57,988, 54.4%
     - 59,324, 54.6%
   * - setup, hold (sign-off)
     - +0.775, +0.071 ns
     - +0.621, +0.049 ns
   * - power over the peak workload
     - 98.32 mW
     - 95.08 mW
   * - router markers, overflow, DRC
     - 0, 0, passed
     - 0, 0, passed

The trunk took 0.2 ns of insertion and 3.2 mW off the tree from the pin, and halved its skew
in the flow. The tree from the pin kept 0.15 ns more setup slack, which the grade does not
need. We kept the trunk, which is the plan's tree, and the plan's budgets (2.40 ns, 0.12 ns,
1,600 cells, 21 mW) were set from these runs. The own check reads the skew as 0.161 ns over
every register after routing, against the flow's 0.064 ns before it: it measures each
register's extracted arrival, where the tree builder counted its own estimate. That is over
the plan's 0.12 ns budget and is listed in the release record.

What went unchecked
-------------------

- The first tree and the four single-request runs stopped at the tree stage, so their slack
  is the flow's estimate after repair.
- Clock power is sign-off's clock share of the workload's power. It was read for the chosen
  layout only (release record).
