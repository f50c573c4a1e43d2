ECO of the quarter-scale store
==============================

Release 1.1 changes the function of release 1.0's routed block: the forward pass stores a
quarter of the transform output, the sharpness rounds the power at 2^10, and the report
carries e_o + 2 (plan, section Release 1.1 change). We built it as an ECO on 1.0's final
database with ``make eco-layout``: the patched copy of the RTL is synthesized, the fan-in
cones of the 45 changed registers (``eco/changed_registers.txt``) are carried from that
netlist into the database by ``flow/eco_cones.py`` and ``flow/eco_function.tcl``, and the
stage repairs against 1.0's sign-off SPEF. Sign-off is ``signoff/mtr_eco.toml``. Figures
below come from run eco_record (commit 2677438's files, ``--record``) unless named.

How the stage works
-------------------

- Synthesis of the patched RTL gives 655 cells in the cones of the changed registers
  (26 in mtr_search, 16 in mtr_sharp, 3 in mtr_drain). Their inputs are 144 nets driven by
  registers, macros and ports, found in the database by the driver's name.
- Each changed register's D pin leaves its old net and takes its new cone's output. Gates
  that then drive nothing are swept back to registers and ports: 463 cells, repair buffers
  of 1.0 among them.
- A new cell starts at the mean of its connected pins and is legalized with every start cell
  locked. Repair runs with every start cell under dont_touch, so only buffers are added and
  nothing of 1.0 is resized.
- Nets whose pins changed or are new lose their wires, the router's incremental global and
  detailed routes follow, then fill and the checks. The whole stage takes under a minute on
  four threads.

.. code-block:: text

   parasitics     1.0 sign-off SPEF from build/eco/spef
   before   wns_ns 0.656  tns_ns 0.000 (slow)  hold_ns 0.044 (fast) 0.275 (slow)
   changed  wns_ns 0.618  tns_ns 0.000 (slow)  hold_ns 0.044 (fast) 0.275 (slow)
   repaired wns_ns 0.618  tns_ns 0.000 (slow)  hold_ns 0.091 (fast) 0.281 (slow)
   extracted wns_ns 0.763  tns_ns 0.000 (slow)  hold_ns 0.084 (fast) 0.259 (slow)
   cone_cells     655
   added_cells    708
   removed_cells  463
   resized_cells  0
   moved_cells    0
   rerouted_nets  967
   antennas       0
   drc            0

The stage's own timing reads new nets by estimate, since 1.0's SPEF does not hold them, and
its last line is the router's own extraction. Sign-off judges the block with its own
extraction.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff_record)
     - Release 1.1 (eco_record)
   * - Setup slack, slow
     - +0.692 ns
     - +0.692 ns (the same transform path)
   * - Hold slack, fast
     - +0.027 ns (m_axi_rdata[9] into fetch)
     - +0.073 ns (reg_rst_n into its synchronizer in shift; m_axi_rdata[42] +0.075 in func)
   * - Hold at macro inputs, fast
     - +0.194 ns
     - +0.204 ns
   * - Cells placed
     - 58,038
     - 58,283
   * - Cells added, removed, resized, moved
     - none
     - 708, 463, 0, 0 (bounds 721, none, 0, 0)
   * - Nets rerouted
     - none
     - 1,764 (bound 1,835)
   * - Power over the peak window
     - 85.0 mW
     - 85.05 mW
   * - IR drop at the workload's power
     - 0.682%
     - 0.683%
   * - Utilization
     - 54.4%
     - 54.5%
   * - Workload reports with the transform flag
     - 6 of 6
     - 0 of 6

The router rerouted 1,764 nets: 708 new nets of the added cells, 463 of the removed ones,
259 whose pins changed, and some 330 signal nets and 5 clock leaf nets beside new pins. The
hold of 1.0's worst path, m_axi_rdata[9], rose because the stage's repair put two hold buffers
on it (below), and no path of 1.0's worst classes got worse. The LEF of 1.1 equals 1.0's, and
the pin listing holds the same 343 pins on the same edges, layers and places.

The patched bench on release 1.0's RTL (``make eco-bench-release-1-0``) shows the miss that
1.1 removes: the workload run prints ``FIGURE workload_transform_flags 6``, and the
store_clamp run ends with

.. code-block:: text

   store_clamp: target 0 (tag 0700) reports a transform clamp
   store_clamp: target 1 (tag 0701) reports a transform clamp
   store_clamp: target 2 (tag 0702) reports a transform clamp
   store_clamp: 4 reports, 3 with the transform flag
   BENCH FAIL 3125 errors

On release 1.1 the same runs print ``workload_transform_flags 0`` and
``store_clamp: 4 reports, 0 with the transform flag``.

Worst hold path of 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's worst hold path runs from m_axi_rdata[9] through input6640 into
u_fetch/beat_data[9]$_DFF_P_ (D). No wire change moved it. The stage's ``repair_timing``
(hold margin 0.03 ns) found this endpoint its narrowest at +0.044 ns and put two hold buffers
(hold12767 and hold12797, both sg13g2_buf_1) between net6640 and the D pin. They are 2 of the
48 hold buffers of 1.1, which pad 46 endpoints, 36 of them fetch's beat_data registers.

We read the path again in OpenROAD (``-no_init``) with sign-off's own databases, fast SPEF and
``constraints/mtr_func.sdc``, for runs signoff_record and eco_record. Both reproduce sign-off's
slack (+0.0268 and +0.1060 ns, the same in all three modes). Times in ns at fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Release 1.0
     - Release 1.1
     - Change
   * - Launch reference (register nearest the mean)
     - 0.8328 (u_out_pair1/f1_bm_q[30])
     - 0.8331 (u_fft/g_32.u_stage1/line_q[2][9])
     - +0.0003
   * - Mean clock arrival of clk (8,304 registers)
     - 0.8767
     - 0.8769
     - +0.0002
   * - input6640/X to D
     - 0.0032 (wire)
     - 0.0897 (two buffers and wires)
     - +0.0865
   * - Data arrival at D
     - 0.9034
     - 0.9903
     - +0.0869
   * - Capture clock at CLK (clknet_leaf_680_clk)
     - 0.9266
     - 0.9267
     - +0.0001
   * - Library hold time
     - -0.1001
     - -0.0925
     - +0.0076
   * - Hold slack
     - +0.0268
     - +0.1060
     - +0.0792

The buffers sharpen the slew at D from 0.054 to 0.015 ns, which raises the hold time by
7.6 ps, so the slack gains 79 ps of the 87 ps of delay. The typical and slow corners gain
+0.121 and +0.190 ns. The setup slack of the path falls from 3.590 to 3.501 ns.

The wires, from the two final DEFs (ROUTED statements) and sign-off's fast SPEF:

.. list-table::
   :header-rows: 1

   * - Net
     - Wiring
     - Wire capacitance 1.0, 1.1
     - Resistance 1.0, 1.1
   * - net6640 (input6640/X)
     - Metal5 trunk of 235.2 um with Metal2 to Metal4 drops, kept. In 1.1 its end goes to
       hold12767/A over 1.4 um of Metal3 and 4.6 um of Metal2 instead of the 0.8 um Metal2 stub
       to D.
     - 19.93 fF, 20.57 fF
     - 272 ohm, 275 ohm
   * - net12690 (hold12767/X to hold12797/A)
     - new, 0.9 um of Metal1
     - none, 0.08 fF
     - none, 0.7 ohm
   * - net12720 (hold12797/X to D)
     - new, 4.3 um of Metal3 and 2.9 um of Metal2
     - none, 0.83 fF
     - none, 83 ohm
   * - clknet_leaf_680_clk (capture leaf)
     - unchanged
     - 7.74 fF, 7.83 fF
     - 394 ohm, 394 ohm

The five rerouted clock leaf nets are clknet_leaf_948_clk, 950, 963, 965 and 1056. None of
them clocks the capture flop or either reference register, and together with the other
rerouted wires they move the mean clock arrival by 0.2 ps. The port net m_axi_rdata[9] keeps
its wiring and its 1.12 fF. We did not reread the typical and slow corners in OpenROAD (their
figures above are sign-off's own), nor the shift and bist modes.

What failed on the way
----------------------

- The first stage run stopped in the sweep (``dbNet_getBTerms: the object was destroyed``),
  because a net reached the work list twice. The list now holds names, looked up afresh.
- Sign-off's frozen check could not read 1.0's database (schema 0.139 against its 0.129), so
  [frozen] starts from 1.0's final DEF.
- The patched design file pointed the specification into the copy, which has no doc/; the
  copy now keeps the project's plan.
- The first ECO (42 registers, before review E1 added the report's exponent) gave +0.321 ns
  at the stage's extraction and +0.261 ns in its sign-off trial (every check passed but the
  goals, for want of the bench's new figure, and the record): its new level_2 adder was
  slower than 1.0's repaired one. The
  final change resynthesized to a faster adder, and sign-off reads +0.692 ns, 1.0's own path.
- eco_record's bench, coverage, mutants and gatesim failed on one run: the bench still
  expected output exponent 0 on the reset set's zero chip, which 1.1 reports as 2. The
  bench's expectation was corrected, and every run then passed (design and bench, 16 of 16).
  Those four checks were judged again in the release run.
- The first bound on nets rerouted (1,760, from the 42-register trial's 1,689) was set before
  the report's exponent joined the change. The bound now comes from that change's first
  trial route (1,765).

Not checked here: the kit's extra DRC rules and density (as in 1.0), and the held-net
method, which would keep the 335 neighbours' wires.
