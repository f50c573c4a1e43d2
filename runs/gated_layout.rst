Layout of release 2.1
=====================

Release 2.1 runs release 2.0's flow with ``FLOW_CLOCK_GATING=1`` and ``FLOW_SPARES=1`` on a
netlist that synthesis builds with register clock gates (plan, section Release 2.1 register
clock gating). Each run below decided something about synthesis, the tree, the repairs or
the spare cells. Trial runs took the placement of the build folder into a folder of their
own under ``/var/cache/trials`` and ran the tree, route and final stages there. Power is
sign-off's power check alone (``--only power``) on the trial's final DEF, and the skew after
routing is the own clock tree check on that DEF.

Synthesis without gates
-----------------------

The first gated synthesis inferred no gate at all: zero gates, and 459 bits with "a late or
untimed enable" (tools/logs/synth_gated.txt).

A small design of one enable register and a reset synchronizer with the test_mode bypass
showed the cause. Synthesis gave it two gates with the reset taken straight from the
synchronizer, and none ("no enable can be taken") with the bypass, unless the reset pin and
test_mode both had an input delay and no set_max_delay covered the pin. It gates only
registers whose clear it takes to be timed to their clock. For the gated grade's synthesis
alone the constraints now time the reset pins and test_mode from the clock edge
(``CLOCK_GATING_SYNTHESIS``), and the build gave 474 gates for 3,700 bits at a smallest
group of 12 bits. The 450 bits that stay ungated "with a late or untimed enable" are the
configuration registers of ``mtr_regs`` on clk, whose write enable comes from the register
port's held request under the crossing bound. A smallest group of 4 bits gave 676 gates for
3,903 bits (2 bits: 681 for 3,918), and the gating setup of 0.5 ns changed no gate.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk insertion at slow, flow
     - Setup, hold after routing (flow)
     - Power
   * - gated_trial_1
     - a synthesis that did not keep every register (7,542 registers, 398 gates), every gated
       net given to the builder
     - 2.062 to 3.872 ns
     - +0.695, +0.051 ns
     - not measured
   * - gated_trial_2
     - registers kept (474 gates at 12 bits), gated nets left to their gates
     - 2.485 to 2.644 ns
     - +0.667, +0.054 ns
     - 75.81 mW
   * - gated_trial_3
     - gates from 4 bits (676), spare cells with 12 flops behind one gate across the core
     - 2.187 to 3.311 ns
     - +0.801, +0.048 ns
     - 76.05 mW
   * - gated_trial_4
     - a sg13g2_buf_4 below each gate
     - 2.691 to 3.803 ns, macro lead 0.550 ns
     - +0.755, +0.066 ns
     - 76.12 mW
   * - gated_trial_5
     - six spare flops beside each of two units behind a spare gate of their own
     - 2.608 to 2.775 ns
     - +0.882, +0.082 ns
     - 76.82 mW
   * - gated_trial_6
     - tree of inverters (sg13g2_inv_2 to inv_16)
     - 2.220 to 2.309 ns
     - +0.892, +0.072 ns
     - 74.59 mW
   * - gated_trial_7a
     - inverters sg13g2_inv_2, inv_4 and inv_8
     - 2.152 to 2.274 ns
     - +0.829, +0.062 ns
     - 74.38 mW
   * - gated_trial_7b
     - inverters sg13g2_inv_4 and inv_8
     - 2.064 to 2.200 ns
     - +0.837, +0.055 ns
     - 73.77 mW
   * - gated_trial_8
     - the flow of commit 125e9f4, a full build
     - 2.089 to 2.226 ns
     - +0.735, +0.061 ns
     - 74.45 mW

gated_trial_1 dropped 881 registers that sign-off's RTL check pairs by name, because the
trial script had left out the setting that keeps every register, and the builder gave each of the 398 small
gated nets two cells of its own without balancing them against the rest (the builder
reported a tree built to end up to 1.19 ns later than it could, to spare hold). From gated_trial_2 on, a gate of up to
eight registers is a leaf of the tree, and the builder times it as a sink with the delay
behind it.

gated_trial_2 failed sign-off's clocks check on its edges:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 402.28 ps (at most 150), u_search/record[1][86]$_DFFE_PP_/CLK;
        2654 of 8423 pins over

A sg13g2_slgcp_1 cannot drive eight clock pins sharply, so from gated_trial_4 on each gate
drives its registers through a sg13g2_buf_4 at their centre. The buffer put 0.45 ns into
every gated branch, which the builder balanced by delaying the rest, and the macros' gate
could no longer run far enough ahead (0.550 ns on the trunk's first net). Given the whole
library the builder had built the tree below the trunk of buffers (sg13g2_buf_4 to buf_16
leaves at 12.9 to 38.6 uW each, against 2.0's sg13g2_inv_4 leaves at 8.4 uW). An inverter
tree (gated_trial_6) took 0.45 ns of insertion and 2.2 mW off the same placement, and leaving
out inv_2 and inv_16 (gated_trial_7b) 0.8 mW more, which the release keeps.

The spare flops of gated_trial_3 shared one gate across the core, and the builder's tree of
that net arrived 1 ns after the rest. gated_trial_5 gave each unit's six flops a gate of its
own, which is a leaf like every register gate.

Reset nets over the slew limit
------------------------------

Every trial from gated_trial_2 on failed sign-off's electrical check on a few reset pins:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst
        u_chip_pair2/f1_din_q[31]$_DFFE_PP_/RESET_B 1.051 ns (at most 1)

The net is driven by ``rebuffer1048``, a sg13g2_buf_1 that timing repair put 150 um from its
four resets. Repair of the design rules after timing (gated_trial_8) and a slew margin of
10% in that repair (gated_trial_10 and gated_trial_11: 1.042 and 1.039 ns) did not help,
since both work on global routes. A slew margin in placement (gated_trial_5) also split the
reg_rst_n port net, which then met the reset synchronizer without a buffer (sign-off's
port_buffers item). The route stage now repairs once more after detailed routing, on the
extracted wires, 10% under the limit, and routes the changed nets anew
(``flow/route_repair.tcl``).

Skew after routing
------------------

The own clock tree check reads gated_trial_8's skew over every clk register as 0.220 ns at
slow after routing (insertion 1.970 / 2.044 / 2.190 ns), against the flow's 0.137 ns after
the tree. Per register, the gated registers spread over 0.214 ns and the free ones over
0.112 ns, and the 78 latest registers sit behind 13 gates. The builder balances a gate by
its estimate of the delay behind it, and after routing that delay varies with the wire from
the gate to its buffer. The builder says as much about its own limit (tools/logs/tree_gated.txt): it
kept back 125 ps of its 120 ps limit for what cells, legalization and routing add, and gave
about 152 ps as a limit that leaves room.

Release 2.0's tree had the same report (133 ps kept back, about 170 ps to leave room), and
it had built that tree with skew on purpose. Its 0.064 ns was the builder's balance before that
reserve, and the routed 0.161 ns lies within what it foretold. A fresh estimate of 2.0's
placed tree (``scripts/tree_arrivals.tcl``) reads 0.139 ns and its extraction 0.161 ns, so
the difference to the builder's figure lies in the estimate, not in routing detours.

Two trials on gated_trial_8's placement tried to narrow 2.1's spread. Moving each gate beside
its buffer (gated_trial_9) gave 0.205 ns, but 2.251 ns of insertion and 3,194 tree cells
against 2,508. A sg13g2_buf_8 below each gate with a builder limit of 0.08 ns (gated_trial_12)
gave 0.189 ns, with 2.344 ns of insertion and 2,838 cells. Neither was kept: the plan's skew
budget of 0.25 ns holds without them.

Checks seen to fail
-------------------

- The flow's variables record: ``make image-units FLOW_BUILD=build/mtr_150`` without the
  grade's variables stopped before any stage, with "flow: build/mtr_150 was built with
  FLOW_VARS='FLOW_GRADE=150 CLK_PERIOD_NS=6.666 CROSSING_BOUND_NS=6.666 MAX_SLEW_NS=1.0',
  not ''".
- The reset check with gated clocks: a copy of the gated netlist with one gate's enable
  driven by x (``u_search/clockgate$_1``) failed with "gated clocks: 1 of 677 unknown", and
  the netlist itself passed with 677 of 677 known.
- The clock tree budgets: gated_trial_8 failed the own check at a skew budget of 0.15 ns
  ("skew 0.220 ns over the budget of 0.15 ns") and at 2,400 tree cells ("2508 tree cells over
  the budget of 2400").

What went unchecked
-------------------

- Trial power is sign-off's power check alone, and gated_trial_1, 9 and 12 had no sign-off run.
- The trials share gated_trial_8's or gated_trial_5's placement, so a change of placement
  was judged on one draw.
