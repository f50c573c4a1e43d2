Baseline of release 2.1
=======================

Release 2.0's layout (final DEF d58af203, rebuilt from commit 3f80a10's flow) was run through
sign-off's power check alone before any change:

.. code-block:: text

   signoff run signoff/mtr_150.toml --only power -j 4 --out build/signoff/base_150
   PASS  power        4 of 4 items passed, 218 s
           note: activity is counted from 510652 to 1.49887e+06 ns of the run's 1.50921e+06
   figures: power_mw=95.08

``scripts/power_groups.py`` sums sign-off's instance table by group, by unit and by stage of
the clock tree, with the groups taken from the DEF's connectivity: a cell is a tree cell if
it lies on the clock network below the clk or reg_clk port, and a leaf driver if it drives a
register or macro clock pin. The sum equals power_mw to 0.001 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power
   * - registers
     - 8,423
     - 59.76 mW
   * - combinational logic, port and repair buffers
     - 49,368
     - 13.78 mW
   * - clock tree, leaf drivers
     - 1,187
     - 10.26 mW
   * - clock tree, upper stages (trunk, macro gate and delay cells included)
     - 345
     - 8.29 mW
   * - macros
     - 12
     - 3.00 mW
   * - total
     -
     - 95.08 mW

By unit (registers and logic; tree cells are counted under the tree):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Logic
     - Total
   * - ``u_fft``
     - 16.40 mW
     - 4.59 mW
     - 20.99 mW
   * - ``u_phase``
     - 3.49 mW
     - 2.73 mW
     - 6.23 mW
   * - ``u_search``
     - 6.07 mW
     - 0.13 mW
     - 6.20 mW
   * - ``u_fetch``
     - 4.77 mW
     - 0.03 mW
     - 4.80 mW
   * - top level (port, repair and hold buffers)
     - 0.00 mW
     - 4.43 mW
     - 4.43 mW
   * - ``u_drain``
     - 3.75 mW
     - 0.02 mW
     - 3.77 mW
   * - ``u_sharp``
     - 2.70 mW
     - 0.92 mW
     - 3.61 mW
   * - ``u_regs``
     - 3.39 mW
     - 0.00 mW
     - 3.39 mW
   * - ``u_interp``
     - 2.28 mW
     - 0.69 mW
     - 2.97 mW
   * - ``u_corr``
     - 2.79 mW
     - 0.16 mW
     - 2.94 mW
   * - each chip pair (with its four macros)
     - 2.03 to 2.07 mW
     - 0.02 mW
     - 2.78 to 2.83 mW
   * - each output pair (with its two macros)
     - 1.99 to 2.00 mW
     - 0.00 mW
     - 2.02 mW
   * - ``u_queue``
     - 1.60 mW
     - 0.00 mW
     - 1.60 mW
   * - ``u_mbist``, ``u_test_ctrl``
     - 0.34 mW
     - 0.00 mW
     - 0.34 mW

The clock tree by stage from the port: the 23 stages of the trunk and the inverter pairs
draw under 0.35 mW each down to stage 19, and the last four stages 16.82 mW of the 18.55 mW
(stage 20: 32 cells, 1.65 mW; 21: 156 cells, 4.33 mW; 22: 1,025 cells, 9.40 mW; 23: 166
cells, 1.44 mW).

Enables and their duties
------------------------

Release 2.0's netlist holds its enables as multiplexers, which sign-off's activity does not
name. We measured each enable on the gates themselves: release 2.1's synthesis turns every
enable of four bits or more into gates, each gate's GATE pin is the enable of the registers
that its clock reaches, and sign-off's power check simulates that netlist on the same peak
workload and gives the activity of every pin (run gated_trial_8, ``--gates`` table of
``scripts/power_groups.py``). A register is assigned to its enable by the netlist: the gate
above it on the clock network. The duty is the share of the peak window in which the GATE
pin is high, and the table gives the mean over the unit's registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Enables
     - Gates
     - Registers
     - Mean duty
     - Their power, gated
   * - ``u_search``
     - 32
     - 122
     - 705
     - 1.48%
     - 0.10 mW
   * - ``u_drain``
     - 32
     - 107
     - 636
     - 20.94%
     - 0.79 mW
   * - ``u_fetch``
     - 26
     - 97
     - 557
     - 0.17%
     - 0.01 mW
   * - ``u_corr``
     - 19
     - 71
     - 403
     - 1.99%
     - 0.22 mW
   * - chip pairs 0 to 3
     - 8 to 10 each
     - 36 each
     - 208 each
     - 2.78 to 2.81%
     - 0.21 to 0.24 mW each
   * - output pairs 0 and 1
     - 8 and 9
     - 36 each
     - 208 each
     - 1.43%
     - 0.36 to 0.37 mW each
   * - ``u_queue``
     - 8
     - 32
     - 192
     - under 0.01%
     - 0.00 mW
   * - ``u_sharp``
     - 6
     - 21
     - 118
     - 33.03%
     - 0.33 mW
   * - ``u_fft``
     - 3
     - 6
     - 24
     - 3.11%
     - 0.01 mW
   * - ``u_mbist``
     - 2
     - 4
     - 20
     - under 0.01%
     - 0.00 mW

The 181 enables give 676 gates over 3,903 registers, since a gate drives at most eight.
Single duties range from 0 to 99.5% (a ``u_search`` enable of one pass register) and 100%
(a ``u_drain`` enable that loads in every cycle of the drain). The mean over all gated
registers is 5.7%, and their clock power falls from about 27.7 mW in 2.0 to 3.05 mW.

Not measured
------------

- The enables of registers that stay ungated (the configuration registers of ``u_regs``,
  the reg_clk registers and sets under four bits) have no gate, so their duty was not read.
- Quiet registers without an enable (about 900) were not looked at.
