First whole sign-off
====================

We ran the whole sign-off (``signoff run signoff/mtr.toml -j 8``, 26 minutes) on the first
routed layout, before the RTL and the outline were frozen. The layout came from the
architecture's 2,220 x 1,391 um core and from a netlist synthesized while the last timing
changes were landing, so the netlist and RTL it was compared with were newer than the
layout.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  structure    4 of 6 items passed
   FAIL  gatesim      18 of 22 items passed
   FAIL  equiv        5 of 6 items passed
   FAIL  rtl          5 of 6 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL mtr (not signed off): 25 passed; failed: gatesim, equiv, rtl, structure, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - setup slack, slow corner (func, bist)
     - +0.696 ns
   * - hold slack, fast corner
     - +0.049 ns
   * - static IR drop at the workload's power
     - 0.745% (limit 1.6%)
   * - power on the workload
     - 83.3 mW
   * - DRC markers, router violations
     - 0, 0
   * - clock skew, clock slew
     - 0.288 ns, 58 ps

Causes and fixes:

- structure: m_axi_araddr[2:0] and m_axi_arlen[7:4] are constant and det_data[63:48] is
  unread, as the interface note defines them. They are listed under ``[[allow]]`` (commit
  b5379a9).
- gatesim: the two bist_fault runs failed on both netlists because the SRAM model's fault
  select did not match the flattened instance name u_u_chip_pair2.u_ram1.u_macro, so no
  fault was injected. The model now matches inside a name (commit 7be25b4), and the rebuilt
  netlist run reports the faulty macro.
- equiv and rtl: the layout was older than the netlist and the RTL. A rebuild from the
  frozen RTL answers both.
- record: runs/signoff.csv had no row; it is written by the first clean run with
  ``--record``.
