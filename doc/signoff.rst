Unurgunite-MTR sign-off
=======================

The engine is signed off as one flat level with top module mtr_top. The sign-off command
judges each release from a configuration of its own and the locked limits it includes, and
only its SIGNOFF PASS counts. The releases on offer use ``signoff/mtr_r13.toml`` (1.3, under
1.0's limits), ``signoff/mtr_150_r24.toml`` (2.4, under 2.3's) and
``signoff/mtr_150_compact_b1.toml`` (3.1, under 3.0's). ``signoff/mtr.toml`` is 1.0's, which
the sections below describe, and the others belong to the replaced releases. A few questions of the plan lie
outside what it judges, and eight short checks of our own in ``checks/`` answer them. The
releases with the planned reset tree (1.3, 2.3, 2.4, 3.0 and 3.1) add a ninth, the reset tree
check, and 1.3 adds 1.1's model checks.

What the sign-off command judges
--------------------------------

``make signoff`` writes the views and runs every check of the command for each release on
offer. It reads the release's design file (``design.json`` of its patched copy), the RTL and
the bench, the synthesized netlist, the final DEF and GDS,
and the three mode constraints (func, shift and bist). The checks fall in these groups:

- function: the bench on the RTL, line, branch and mutant coverage, and the bench again on
  the synthesized and the final netlist from random starts
- logic: cell count, equivalence of the final netlist to the synthesized one and to the
  RTL, netlist structure, and every clock-domain crossing against its listed scheme
- layout: placement, macros, the supply grid, routing, antennas, power over the workload's
  peak window (from the second target's report to the last), and
  the static drop at that power (limit 1.6%, which is the plan's 2% at 1.25 times power)
- decks: the kit's DRC and LVS on the GDS
- timing: every mode at the slow, typical and fast corner on extracted parasitics, with
  slack, clock slew, port budgets, electrical limits and the constraints themselves
- project: the locked files, the goals and the run record. The specification sets two
  goals: at most 39,000 cycles between target reports in the bench (bench_target_cycles),
  and the frozen outline, a die area of 3,490,000 to 3,493,000 um2 (die_area_um2)

Flat timing across a hierarchy (``read_spef -path`` over hardened blocks) does not apply
here, because mtr is a single flat level with no hardened block below it. The levels check
has nothing to judge for the same reason.

Modes
-----

The specification names three modes, and each is timed at every corner:

- func holds test_mode and scan_en low. bist_mode and bist_start stay free, because they are
  asynchronous pins that reach the logic only through their synchronizers.
- shift holds test_mode and scan_en high, with the tester's 40 ns clock on clk and reg_clk
  and its 10 ns budgets on every port.
- bist reads the func constraints unchanged.

The bist mode adds no path of its own. Because bist_mode is not constant in func, the memory
test's paths are timed there already: the BIST controller into the collar registers
(``b_*_q`` in each ``mtr_mem_pair``), the collar registers into the macros' A_BIST_* pins
with their setup and hold against A_BIST_CLK, and the read data into the fail compare. We
keep bist as a mode of its own on purpose, so that the memory test is signed off by name,
and so that a later constant on bist_mode in func would show as a difference between the two
modes' reports rather than as a silently untimed collar.

What it leaves to us
--------------------

The command does not trace scan chains, looks at unknown outputs only through the bench,
does not hold the utilization to the plan's target, reports clock latency and skew without
the macro branch's lead, does not know the fabric's pin order, does not judge current
density, and does not time the reset's assertion against the memory test's reset order. The
own checks cover these.

.. list-table::
   :header-rows: 1
   :widths: 16 34 28 22

   * - Check
     - Reads
     - Limit
     - Make target
   * - scan shift
     - final netlist ``build/mtr/views/mtr.v``, typical Liberty of the standard cells, the
       clock gate model of the infrastructure benches, a port shell of the SRAM
     - every chain shifts by exactly its traced length, every scan flop on a chain
     - ``check-scan-shift``
   * - reset unknowns
     - RTL of ``design.json``, synthesized netlist ``build/mtr/synth/mtr.v``, the bench's
       SRAM model, the kit's cell models
     - no control output unknown after reset, in RTL and netlist
     - ``check-reset-x``
   * - utilization
     - final DEF, the LEFs named in ``flow/config.tcl``
     - 53% +/- 3 points once ``outline_frozen`` is 1, else reported only
     - ``check-utilization``
   * - clock tree
     - final DEF, LEFs, slow and fast Liberty, ``constraints/mtr_func.sdc``
     - every A_CLK pin 0.5 to 1.0 ns ahead of the clk registers' mean at the slow corner
     - ``check-clock-tree``
   * - pin order
     - final DEF, the Ports table of the interface note
     - north pins west to east in the table's order, least significant bit first, the rest
       on the west edge
     - ``check-pin-order``
   * - current density
     - ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of a whole sign-off run, its copy of
       the layout, the kit's technology LEF
     - 70% of DCCURRENTDENSITY at 1.25 times the current
     - ``check-current-density``
   * - static drop
     - ``report.json`` of a whole sign-off run
     - 2% at 1.25 times the drop
     - ``check-ir-drop``
   * - reset order
     - final netlist and slow SPEF of the views, slow Liberty and LEFs
     - rst_n's fall at the macro enables, slow with a 5% late derate, at most the clk period
       less 2.225 ns (plan, section Reset order of the memory test)
     - ``check-reset-order``

``make own-checks`` runs all eight, goes on after a failure, prints ``N passed, N failed``
and exits non-zero if any failed. Each target also runs alone. The checks build nothing:
they read what the flow and the last sign-off run left in ``build/``, and a missing input,
an unread line or a tool that cannot run fails the check. Paths can be moved with
``CHECKS_FINAL_NETLIST``, ``CHECKS_SYNTH_NETLIST``, ``CHECKS_RESET_NETLIST`` (the
synthesized netlist unless set; releases 2.2 to 3.1 set their final netlist), ``CHECKS_DEF``,
``CHECKS_SIGNOFF_RUN`` and ``CHECKS_PIN_ORDER``. ``CHECKS_RESET_TREE=1`` adds the reset tree
check and ``CHECKS_EXTRA`` names further targets, which 1.3 uses for 1.1's model checks. Work files go to ``build/checks``, and no check uses more than
``CHECKS_THREADS`` (3) threads.

Scan shift
----------

The chains are stitched in layout after global placement, so only the final netlist has
them. The script first traces each chain from ``scan_in[k]`` to ``scan_out[k]`` through
buffers, delay cells and inverters, counts its flops and their polarity, and fails on a
fork, a loop, a wrong end or a scan flop left off every chain. It then builds the netlist
in Verilator with the cells read from Liberty by Yosys (no delays), the clock gate model of
``tests/unit/infra/models`` and a port shell of the SRAM, whose read data never reaches a
chain in shift.

The bench holds test_mode and scan_en high and both resets released, drives clk and
reg_clk from one 40 ns tester clock, and feeds each chain its own 32-bit LFSR stream for the
longest chain plus 256 cycles. For each chain it finds the smallest delay at which the
output repeats the input to the end. That delay must equal the traced flop count, and the
script prints both. The netlist must be newer than the final DEF, so a stale view fails
instead of passing.

A spare flop (``spare_*``) may stay off the chains only while it is unused: its D, SCD and SCE
on a tie cell, directly or through repeaters, and its Q driving nothing. A spare flop that a
metal change has used is a scan flop like any other and must be on a chain. The floorplan
check applies the same rule to the placed layout.

Reset unknowns
--------------

``checks/reset_x_tb.sv`` runs the RTL and the synthesized netlist in the simulator in four
states, through ``tools/simulate``. Every input but the clocks and resets holds an idle
level (test pins low, AXI ready, stream ready), both resets are held low for 200 ns and
released together, and from four reg_clk cycles later the eight control outputs
(det_ready, m_axi_arvalid, m_axi_rready, m_axis_tvalid, m_axis_tlast, reg_ack, bist_done,
bist_fail) are sampled on every falling clk edge for 200 cycles. One unknown sample fails
the run. The netlist uses the kit's cell models without specify blocks, and both runs use
the bench's SRAM model. On a final netlist with used spare flops (release 2.2), the Q of
each used spare flop on a reset net is sampled with the control outputs, so a flop that a
metal change added must be known after reset. A used spare flop whose reset pin stays tied
plays a register without reset in the RTL, which loads the idle datapath's unknowns as the
registers beside it do; it is named in the output and not watched. Unused spare flops drive
nothing and are left out. The check failed on a copy of 2.2's netlist whose report flag flop
took its D from an undriven net.

Utilization and outline
-----------------------

The script adds the LEF areas of the standard cells and macros of a DEF and divides by the
core, which is the box around the rows. Fill and decap cells (LEF class CORE SPACER) are
left out, so the final DEF gives the same figure as the placed one would with its repair
cells. It prints the die and core size, and judges the target and tolerance of
``flow/config.tcl`` once ``outline_frozen`` is set there. ``--enforce`` judges them before.
It also holds the die's width over its height to ``die_ratio_min`` and ``die_ratio_max``
(1.55 to 1.65, near 1.6:1), for every release. Release 3.0's settings (``FLOW_COMPACT=1``)
give its own core and its planned 67% within 3 points.

Clock tree
----------

``checks/clock_tree.tcl`` runs in OpenROAD on the final DEF with the func constraints and
propagated clocks. It extracts the routed wires with the platform's rules and reads them
back as SPEF, because the timer takes extracted parasitics only that way. An arrival is the
mid-point of the early and late arrival, so the constraints' derates cancel. For clk and
reg_clk it reports the earliest, mean and latest arrival at the flop clock pins (macros and
the clock gate left out) and their spread as skew, at the slow and the fast corner. Each of
the twelve A_CLK pins must lead the clk registers' mean by 0.5 to 1.0 ns at the slow corner,
the timing corner of the plan. The fast corner's lead is reported only. Skew, insertion and
tree cells have limits only where a release passes the plan's budgets
(``CHECKS_CLOCK_BUDGETS``, releases 2.3, 2.4, 3.0 and 3.1); otherwise the sign-off clocks
check holds the register tree.

A spare flop without a clock in func is left out only while it is unused (its D, SCD and
SCE tied and its Q driving nothing); a used spare flop without a clock fails the check. A used
spare gate's flops have a clock, and count in the spread like any register.

Pin order
---------

The fabric order comes from the Ports table of the interface note: the det, m_axi and
m_axis ports in the table's order, each bus least significant bit first, west to east on
the north edge. Every other port must be on the west edge, and the DEF must have exactly the
table's ports with the table's directions. On a pass the script writes the pins as built to
``build/mtr/views/pin_order.csv`` (edge, index along the edge, port, direction, layer,
centre and size in um, and the index in the fabric order), the north edge west to east and
the west edge north to south, followed by the ten supply taps, which must each lie on an
edge (``--supply``). A layout whose edges are its own, as release 3.0's, is judged by count
(``--taps-per-rail south=3 east=2``): each supply net must have exactly that many TopMetal2
taps on each edge and none elsewhere. Releases 1.3 and 2.4, like 1.2 and 2.0 to 2.3 before
them, compare their taps with 1.0's instead (``--taps-from``). On a failure it writes no
listing and removes an old one. The floorplan check holds the pin sides of the
placed design in CI, and this one adds the order as built on the final layout.

Current density
---------------

The sign-off ir check writes the current of every resistor of its supply network in
amperes, and judges no density. Our script scales each current by 1.25 and judges it
against 70% of the layer's or cut's DCCURRENTDENSITY in the kit's technology LEF (mA per um
of width, or per cut).

- A wire segment takes its width from the DEF shape that holds it: a strap, a rail, a
  supply pin of the die, a macro's supply pin or the metal of a via array. Where shapes
  overlap, the widest counts, since they carry the current together.
- A via array takes the current of all its resistors, shared evenly among its cuts. The
  network's nodes on either side can lie a few microns off the array, at the next node of
  each wire, so a via resistor goes to the nearest array within 10 um.
- Resistors inside a standard cell's own supply pins feed only that cell, are left to the
  cell library, and are counted in the output.
- A resistor on no shape fails the check, so the script reads the run's own copy of the
  layout (``layout/final.def`` in the run folder), never a newer one.

It prints the worst segment of each layer and the worst array of each cut layer, with the
current, width or cut count and place.

Static drop
-----------

The drop scales with current, and so with power at a fixed supply. The script reads the
ir check's ``ir_drop_pct`` at the workload's power from ``report.json``, multiplies it by
1.25 and holds it to 2%, and fails if the ir check did not run. The sign-off limit of 1.6%
at the workload's power is the same bound, so this check restates it in the plan's terms
and prints the drop of each net.

Seen to fail
------------

Each check was run once on a bad input made by hand in ``build/checks``, and failed:

- scan shift: one flop's scan enable tied low in a copy of the final netlist
- reset unknowns: the reset of the m_axis_tvalid flop removed and its input tied to its
  output in a copy of the synthesized netlist
- utilization: the placed DEF of the first layout, at 58.2% with the target enforced
- clock tree: the macro clock gate moved onto a leaf net of the register tree in a copy of
  the final DEF
- pin order: det_valid and det_ready swapped in a copy of the final DEF; by count, one of
  2.3's east VDD taps moved into the die in a copy of its final DEF
- utilization's die ratio: a copy of 2.3's final DEF with the die 100 um shorter (1.705:1),
  which the floorplan check failed too
- current density: one TopMetal2 current multiplied by four, a current file with a cut
  line, and the current files read against a newer layout than their own
- static drop: a report with the drop raised to 1.7%, and one without the ir check
- reset order: the views of release 1.3's first layout (run r13_layout_1), whose clear
  reached the macro enables 6.395 ns after rst_n against 5.293 ns

Not covered
-----------

- The scan shift run has no delays, so shift timing is left to the sign-off shift mode.
  Capture is not simulated.
- The reset run checks the eight control outputs only, with idle inputs, and not the data
  outputs or any traffic.
- The plan does not name a corner for the macro branch's lead. We judge it at the slow
  corner, where the flow aims it. At the fast corner the present layout's lead is under
  0.5 ns.
- Current density is judged at the workload's own current pattern, scaled. Resistors
  inside standard cells are not judged.
