Unurgunite-MTR integration notes
================================

The engine is delivered as one hardened block, mtr_top, built flat in IHP SG13G2 with twelve
RM_IHPSG13_1P_256x48_c2_bm_bist macros inside it. These notes tell the chip team how to place,
supply, clock, reset and test it, and which views to use. Releases 1.3 (133 MHz) and 2.4
(150 MHz) take 1.0's slot, and 3.1 (150 MHz) takes the compact slot of 3.0. They replace 1.0
to 1.2, 2.0 to 2.3, and 3.0, whose sections below stay because each release on offer takes
from them what its own section names. The views that those sections name are built at
commit 5936736, and 1.2's at 7022575. The figures come from the release run release_1_0
(runs/, release record) unless a line names another run, and section Releases 1.3, 2.4 and
3.1 gives each release's own power, drop, tree, scan and tap figures.

Views
-----

``make signoff`` writes the views of each release on offer, with the pin listing, the power
results and a manifest, into ``build/mtr_r13/views`` (1.3), ``build/mtr_150_r24/views``
(2.4) and ``build/mtr_150_compact_b1/views`` (3.1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``mtr.gds``
     - layout with the kit's SRAM layouts merged, top cell mtr_top
   * - ``mtr.lef``
     - abstract: size, pins, and every layer from Metal1 to TopMetal2 obstructed over the
       whole block
   * - ``mtr.v``, ``mtr_fill.v``
     - final netlist without and with the fill cells (the kit needs no tap cells)
   * - ``mtr_slow.lib``, ``mtr_typ.lib``, ``mtr_fast.lib``
     - timing models of the func mode, one corner each
   * - ``mtr_slow.spef``, ``mtr_typ.spef``, ``mtr_fast.spef``
     - sign-off's parasitics: one nominal extraction, with capacitance scaled by 1.12 at
       slow and 0.88 at fast
   * - ``mtr_func.sdc``, ``mtr_shift.sdc``, ``mtr_bist.sdc``
     - the block's constraints of each mode as signed off
   * - ``pin_order.csv``
     - every signal pin and supply tap as built: edge, layer, centre, size, and the
       signal's index in the fabric order
   * - ``power/``
     - drop per rail, worst current density per layer and cut, current per tap
   * - ``MANIFEST.txt``
     - size and SHA-256 of every file, and the commit it was built from

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,356.32 x 1,481.76 um, origin at its lower left corner
   * - core
     - 2,336.16 x 1,459.08 um, from (10.08, 11.34) um
   * - signal routing
     - Metal1 to TopMetal1
   * - supply grid
     - Metal1 rails, Metal5 over the macros, TopMetal1 straps north to south and TopMetal2
       straps east to west over the whole core
   * - signal pins
     - 244 on the north edge in Metal4, 99 on the west edge in Metal3
   * - supply pins
     - five taps a rail in TopMetal2, on the south and east edges

The block uses every layer over its whole area, so nothing may be routed over it. The parent
reaches the signal pins from outside the die edge on the pin's own layer. The north pins
follow the fabric's order from west to east, each bus least significant bit first (interface
note, section Ports), so the fabric's buses arrive without crossing.

Supply
------

The chip's core ring must meet each rail at its five TopMetal2 taps. The south taps are
10 x 12 um, each over a TopMetal1 strap of its net, and the east taps are 12 um deep and
6 um wide, each at the end of a TopMetal2 strap. The ring on the south and east sides of the
block must reach all ten. The currents below are at the peak workload, back-to-back targets
of full-scale random-phase data with fetch, search and drain overlapped (85.0 mW, 70.8 mA a
rail).

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD at (x, y) um
     - VDD mA
     - VSS at (x, y) um
     - VSS mA
   * - south 0
     - (369.18, 6.00)
     - 12.19
     - (406.98, 6.00)
     - 15.06
   * - south 1
     - (1,200.78, 6.00)
     - 11.38
     - (1,181.88, 6.00)
     - 13.98
   * - south 2
     - (1,956.78, 6.00)
     - 8.14
     - (1,994.58, 6.00)
     - 11.09
   * - east 0
     - (2,350.32, 1,126.44)
     - 20.67
     - (2,350.32, 1,107.54)
     - 16.80
   * - east 1
     - (2,350.32, 370.44)
     - 18.46
     - (2,350.32, 332.64)
     - 13.90

The east taps carry the most, 20.7 mA at the workload and 25.8 mA at 1.25 times it. With
ideal supplies at the taps, the block's own static drop is 0.682% on VDD and 0.680% on VSS at
that power, and 0.853% and 0.850% at 1.25 times it, against the specification's 2%. Every
strap and via array stays within 70% of its DC current density limit at 1.25 times the power.
The highest is a Metal1 rail of VSS at 0.68 of that bar, and the highest above Metal1 a
TopVia1 array of VSS at 0.49. The ring's own drop comes on top of these figures.

Clocks
------

clk runs at 133 MHz (7.518 ns) and reg_clk at 50 MHz (20 ns). Both trees are balanced inside
the block. The insertion delays below run from the clock pin, with an ideal edge there, to the
register clock pins (own clock tree check, routed parasitics).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, min / mean / max (ns)
     - Skew (ns)
   * - clk
     - slow
     - 2.037 / 2.109 / 2.224
     - 0.187
   * - clk
     - fast
     - 0.868 / 0.896 / 0.957
     - 0.089
   * - reg_clk
     - slow
     - 0.419 / 0.422 / 0.428
     - 0.009
   * - reg_clk
     - fast
     - 0.179 / 0.184 / 0.191
     - 0.012

The twelve macro clock pins hang on their own branch from the clk pin, behind the macro clock
gate. They are reached after 1.359 ns at slow and 0.580 ns at fast, 0.74 to 0.76 ns and 0.31
to 0.32 ns ahead of the registers, which gives the macros' read data time to settle. clk and
reg_clk are asynchronous to each other, and the block crosses between them only through its
own synchronizers, so the parent needs no relation between the two trees.

reg_clk may stop while no register access is in progress. The clk domain does not need it.

In scan shift the tester drives clk and reg_clk at 25 MHz (40 ns).

Port timing
-----------

Sign-off counts each port budget from the clock arrival at a reference register near the
block's mean arrival, with the block's 5% derates: the late arrival for setup checks and the
early one for hold. Each is measured from the edge at the sg13g2_buf_4 that drives the pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, late
     - Slow, early
     - Fast, late
     - Fast, early
   * - clk
     - 2.340 ns
     - 2.117 ns
     - 0.921 ns
     - 0.833 ns
   * - reg_clk
     - 0.453 ns
     - 0.409 ns
     - 0.202 ns
     - 0.183 ns

A budget of 3.4 ns on an input thus means that the data arrives at most 3.4 ns after the
clock edge reaches the block's registers. The timing models carry the clock tree from the
pin, so a parent that applies the budgets at its own clock port sees every input fail hold
and the late outputs fail setup by about that arrival. A parent that times with the models
sets each input's max delay to the budget plus the late arrival and its min delay to the
early arrival, and each output's max delay to the budget less the late arrival and its min
delay to minus the early arrival. It derates its own cells but not the block, whose arcs
already hold the block's derates, and bounds rst_n and reg_rst_n only where they rise. The
read-back (``make readback``) does exactly that.

Placed this way, the models agree with sign-off to 0.001 ns on every reg_clk port. On clk
ports they part by up to 0.058 ns, because a Liberty model holds the clk pin as one
capacitance and starts its arcs from a ramp there, so the 0.31 pF net up to the first tree
inverter is counted twice. Input setup and output hold then read up to 0.050 ns better than
sign-off at slow and 0.036 ns better at fast, and input hold and output setup up to 0.058 and
0.042 ns worse. Keep 0.06 ns at slow and 0.04 ns at fast on clk port paths, or time flat with
``mtr.v`` and the SPEF. The block's worst hold, +0.027 ns at fast on m_axi_rdata, reads
-0.013 ns in the model. bist_mode, bist_start and rst_n read about 1.79 ns better at slow
(0.74 ns at fast), and reg_rst_n 0.40 ns (0.18 ns), because the model folds the
synchronizer's clock latency into their arcs. These inputs are asynchronous and are bounded by
the crossing rules of the interface note, not by the models.

Up to release 1.0 the views wrote the clock-to-output arcs at nominal delay, while the checks
held the derates, so outputs read up to 0.22 ns better than sign-off at slow. The views of
every later release now scale those arcs by the early and late derates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Timing view
     - Constraints
   * - func
     - ``mtr_slow.lib``, ``mtr_typ.lib``, ``mtr_fast.lib``
     - ``mtr_func.sdc``
   * - bist
     - the func views, since bist times the same paths
     - ``mtr_bist.sdc``
   * - shift
     - none: time flat with ``mtr.v`` and the SPEF, since the models hold scan_en low
     - ``mtr_shift.sdc``

Resets
------

rst_n resets the clk domain and reg_rst_n the reg_clk domain. Each asserts asynchronously and
releases through a two-stage synchronizer. Each must be held low for at least 160 ns (eight
reg_clk cycles and 22 clk cycles) with both clocks running, so that the other domain sees the
register handshake clear before release. The outputs
that hold a level during reset are listed in the interface note, section Resets.

Test
----

test_mode and scan_en must be held low in operation. In scan test test_mode is high, so every
clock gate is open and the reset pins reach the flops directly, and scan_en selects shift.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - scan_in[0] to scan_in[6]
     - clk
     - 1,186 or 1,187 each
   * - scan_in[7]
     - reg_clk
     - 119

The chains have no lockup latches. Chain 7 holds the whole reg_clk domain, so each chain
stays in one clock domain.

The memory test runs on clk with test_mode low:

1. Raise bist_mode. det_ready falls and descriptors wait at the port.
2. Raise bist_start at least three clk cycles after bist_mode, and hold it high for at least
   three clk cycles, since both pins pass through two-stage synchronizers. A bist_start that
   rises while bist_mode is low starts nothing. A test started while the engine is busy waits
   until the engine is idle.
3. bist_done rises when the test ends, at most 7,700 clk cycles after bist_start on an idle
   engine, or after the engine has become idle. The design takes 7,695. bist_fail then shows
   whether any macro failed, and BIST_STATUS (interface note, section Registers) holds a
   sticky fail bit for each macro. bist_done, bist_fail and the BIST_STATUS done bit stay set
   until the next test starts or rst_n.
4. Keep bist_mode high until bist_done, because dropping it earlier aborts the test without
   a done indication. Then lower bist_start and bist_mode.

Fill
----

Fill cells are placed in every free site, without decap cells. The block has no metal fill,
and the kit's density rules were not run on it. The chip's fill must be added over the merged
layout with the block in place, and its density windows must count the block's own metal.

Release 1.1
-----------

Release 1.1 is an ECO of release 1.0's routed block. The floorplan, the pins and their order,
the outline, the supply taps and the clock tree are those of 1.0, and the LEF is the same
file. What changes for the chip team:

- Function: the forward spectrum is stored at a quarter scale, so full-scale random-phase
  chips no longer clamp and the transform flag is clear on the peak workload. The rate is
  resolved to a sixteenth of RATE_STEP where the sharpness margin exceeds about 0.8%, and to
  one fine step otherwise.
- Report: the output exponent field carries e_o + 2, so o x 2^(output exponent) keeps 1.0's
  meaning. Output chips of point targets use one or two fewer bits of the word (interface
  note, section Output stream).
- Timing: setup +0.692 ns and hold +0.073 ns in every mode (run eco_record), against +0.692
  and +0.027 ns in 1.0. The port budgets, the reference arrivals of section Port timing and
  the read-back's agreement are the same.
- Power and supply: 85.05 mW over the peak window and 0.683% of drop, within 0.1% of 1.0's,
  so the ring and tap sizing stand.
- Views: at commit 5936736, ``make signoff`` writes 1.1's views to ``build/eco/views`` by the same rules as 1.0's
  (``build/mtr/views``). Replace the netlists, the timing models, the SPEF and the GDS. The
  LEF and the pin listing need no change.

Release 2.0 at 150 MHz
----------------------

Release 2.0 is release 1.1's function at 150 MHz (clk at 6.666 ns), in a layout of its own
that takes 1.0's place. The outline, every signal pin (name, edge, layer, place and order)
and the ten supply taps are 1.0's, so the chip's floorplan, pin routing and ring stay. The
pin listing equals 1.1's, which equals 1.0's, and the LEF differs from 1.0's only in the
pins' antenna figures, which follow the block's own wires. Everything else is new: replace
the netlists, the timing models, the SPEF, the GDS and the power tables with those in
``build/mtr_150/views``.

- Clocks: the parent drives clk at 6.666 ns in func and bist. reg_clk stays at 20 ns, and
  scan shift at 40 ns on both ports. The crossing bound is 6.666 ns, and every net of the
  block meets a slew limit of 1.0 ns.
- Port timing: the budgets keep their nanoseconds and count, as in 1.0, from a reference
  register near the mean clock arrival. The clk tree now starts with a trunk from the pin, so
  the arrivals are later than 1.0's (clk 2.454 ns late and 2.221 ns early at slow, 1.067 and
  0.965 ns at fast; reg_clk 0.450, 0.407, 0.205 and 0.185 ns). A parent sets its port delays
  from these as section Port timing describes. The read-back of the grade's views (7 of 7)
  agrees with sign-off within 0.010 ns on every port and within 0.070 ns on clk ports.
- Resets: the minimum stays 160 ns, which is 24 clk cycles at 150 MHz.
- Power and supply: 95.08 mW over the peak workload at 1.2 V, against 85.0 mW for 1.0, with
  0.791% of drop on VDD and 0.761% on VSS (0.989% and 0.951% at 1.25 times). The taps carry
  about 12% more current, so the chip's ring and its own share of the drop must be sized
  for the grade that it takes:

.. list-table::
   :header-rows: 1

   * - Tap
     - Release 1.0, mA at 1.0 and 1.25 times
     - Release 2.0, mA at 1.0 and 1.25 times
   * - VDD south 0, 1, 2
     - 11.95, 11.37, 8.05; 14.94, 14.22, 10.07
     - 13.66, 12.58, 9.11; 17.08, 15.72, 11.38
   * - VDD east 0, 1
     - 20.51, 18.27; 25.64, 22.84
     - 23.23, 20.66; 29.04, 25.83
   * - VSS south 0, 1, 2
     - 14.77, 14.12, 10.94; 18.46, 17.65, 13.67
     - 16.87, 15.50, 12.42; 21.09, 19.37, 15.52
   * - VSS east 0, 1
     - 16.63, 13.72; 20.79, 17.15
     - 18.88, 15.57; 23.60, 19.46

Tap currents of 2.0 come from run record_150; at commit 5936736 the release run writes them
again into ``build/mtr_150/views/power``.

Release 2.1 at 150 MHz with clock gating
----------------------------------------

Release 2.1 is release 2.0's grade with register clock gates and spare cells, in a layout of
its own in the same place. The outline, signal pins and ten taps are 1.0's, and the clocks,
resets, modes and port budgets are 2.0's, so the chip takes 2.1 where it takes 2.0. Replace
the netlists, timing models, SPEF, GDS and power tables with those in
``build/mtr_150_gated/views``.

- Clocks: as 2.0. The port registers' mean clock arrival is 2.119 ns at slow and 0.895 ns at
  fast on clk (0.369 and 0.159 ns on reg_clk), all within 0.066 ns of it, and the read-back
  of the views agrees with sign-off (7 of 7).
- Scan: the 678 clock gates are open while scan_en is high, so every register shifts as in
  2.0. The chains hold the same registers in a new order, since they are stitched by place,
  and the 12 spare flip-flops (``spare_*``) are in no chain.
- Power and supply: 74.45 mW over the peak workload at 1.2 V, 22% under 2.0, with 0.588% of
  drop on VDD and 0.558% on VSS (0.734% and 0.697% at 1.25 times). A tap now carries about a
  fifth less than in 2.0:

.. list-table::
   :header-rows: 1

   * - Tap
     - Release 2.0, mA at 1.0 and 1.25 times
     - Release 2.1, mA at 1.0 and 1.25 times
   * - VDD south 0, 1, 2
     - 13.66, 12.58, 9.11; 17.08, 15.72, 11.38
     - 10.54, 10.02, 7.17; 13.17, 12.52, 8.96
   * - VDD east 0, 1
     - 23.23, 20.66; 29.04, 25.83
     - 18.07, 16.24; 22.59, 20.30
   * - VSS south 0, 1, 2
     - 16.87, 15.50, 12.42; 21.09, 19.37, 15.52
     - 13.00, 12.33, 9.76; 16.25, 15.41, 12.20
   * - VSS east 0, 1
     - 18.88, 15.57; 23.60, 19.46
     - 14.71, 12.25; 18.39, 15.31

Tap currents of 2.1 come from run release_2_1, which writes them into
``build/mtr_150_gated/views/power``.

Release 2.2, a metal-only fix of 2.1
------------------------------------

Release 2.2 is release 2.1 changed in its metal layers only: every cell stands where 2.1 has
it, and 15 of its spare gates and 3 of its spare flip-flops are wired into the function. The
outline, pins, ten taps, clocks, resets, modes and port budgets are 2.1's, and the LEF equals
2.1's. Replace the netlists, timing models, SPEF, GDS and power tables with those in
``build/mtr_150_gated_eco/views``. What the chip sees:

- Report beat 0, bit 62 is set when the sharpness level clamped in a search pass of that
  target (interface note, section Release 2.2). It was zero before; a host that ignored bit
  62 can go on doing so.
- The sharpness is summed exactly where a level reaches 46,592. Releases 1.1, 1.2, 2.0 and
  2.1 summed each such output 2^31 short, so on those targets the sharpness, best pass,
  rate, output exponent and chip of 2.2 can differ from 2.1's.
- Scan: the three used flops are on the chains, which a tester must take from 2.2's netlist.
  Chains 4 and 5 (``scan_in[4]``, ``scan_in[5]`` to their outputs) are one and two flops
  longer than in 2.1 (1,187 and 1,188 flops), and the other chains are unchanged.
- Power and supply: 74.56 mW over the peak workload, 0.11 mW over 2.1, since the spare flops
  behind the two spare clock gates now take the clock. Drop is 0.589% on VDD and 0.559% on
  VSS (0.736% and 0.698% at 1.25 times).

.. list-table::
   :header-rows: 1

   * - Tap
     - Release 2.2, mA at 1.0 and 1.25 times
   * - VDD south 0, 1, 2
     - 10.55, 10.03, 7.18; 13.19, 12.54, 8.97
   * - VDD east 0, 1
     - 18.11, 16.27; 22.64, 20.34
   * - VSS south 0, 1, 2
     - 13.02, 12.35, 9.78; 16.27, 15.43, 12.22
   * - VSS east 0, 1
     - 14.73, 12.27; 18.41, 15.34

Tap currents of 2.2 come from run record_metal, which writes them into
``build/mtr_150_gated_eco/views/power``.

Release 2.3, base layers B0
---------------------------

Release 2.3 is a new layout of release 2.2's function. The outline, pins, pin order, ten
supply taps, clocks, resets, modes and port budgets are 2.2's, and so is everything a reader
of the ports sees, report beat 0 bit 62 included. Replace the netlists, LEF, timing models,
SPEF, GDS and power tables with those in ``build/mtr_150_b0/views``. What the chip sees:

- Power: 68.63 mW over the peak workload (2.2: 74.56 mW). Drop is 0.525% on VDD and 0.487% on
  VSS (0.656% and 0.609% at 1.25 times).
- Reset: rst_n reaches the farthest clk register about 2.7 ns after the pin at slow (2.2:
  about 6.0 ns), through a tree of four buffer stages. The minimum reset length stays 160 ns.
- Scan: seven clk chains of 1,186 or 1,187 flops and the reg_clk chain of 119, in a new
  order, which a tester must take from 2.3's netlist. The configuration registers shift
  through their own clock gate, which scan_en holds open like every gate.
- Timing: the hand-off models change with the layout. Their reg_clk port slack lies up to
  0.017 ns off sign-off's (the read-back's tolerance is 0.010 ns), and clk ports agree
  within 0.002 ns.

.. list-table::
   :header-rows: 1

   * - Tap
     - Release 2.3, mA at 1.0 and 1.25 times
   * - VDD south 0, 1, 2
     - 10.15, 9.91, 6.68; 12.69, 12.38, 8.35
   * - VDD east 0, 1
     - 15.57, 14.89; 19.46, 18.61
   * - VSS south 0, 1, 2
     - 12.41, 12.01, 9.02; 15.51, 15.02, 11.28
   * - VSS east 0, 1
     - 12.60, 11.16; 15.75, 13.95

Tap currents of 2.3 come from run record_b0, which writes them into
``build/mtr_150_b0/views/power``.

Release 3.0, compact outline
----------------------------

Release 3.0 is release 2.3's function and netlist in a smaller slot, for a later chip. Ports,
clocks, resets, modes, port budgets, registers and reports are 2.3's, and so is everything a
reader of the ports sees. The outline, pin places, taps and views are its own, in
``build/mtr_150_compact/views``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
   * - die, origin at its lower left corner
     - 2,103.36 x 1,330.56 um (2,798,645 um2), core 2,083.20 x 1,307.88 um
   * - north pins, Metal4
     - 244, from det_valid at x = 24.00 um to m_axis_tlast at x = 2,079.36 um, 8.46 um
       apart, in the fabric's order as in every release
   * - west pins, Metal3
     - 99, from clk at y = 1,309.14 um down to bist_fail at y = 1,015.56 um, about 3.0 um
       apart (seven or eight tracks), in 1.0's order
   * - VDD taps, TopMetal2
     - south, 10 x 12 um, at x = 369.18, 1,049.58 and 1,748.88 um; east, 12 x 6 um, at
       y = 294.84 and 975.24 um
   * - VSS taps, TopMetal2
     - south at x = 350.28, 1,030.68 and 1,767.78 um; east at y = 332.64 and 1,013.04 um
   * - abstract
     - every layer from Metal1 to TopMetal2 blocked over the whole die, as for 1.0 to 2.3

The pin listing as built (``pin_order.csv`` in the views) gives every pin's place, and the
ring meets the taps as for 1.0, three on the south edge and two on the east. What else the
chip sees:

- Power: 69.58 mW over the peak workload (2.3: 68.63 mW). Drop is 0.533% on VDD and 0.421%
  on VSS (0.667% and 0.526% at 1.25 times).
- Reset: rst_n reaches the farthest clk register 2.13 ns after the pin at slow (2.3: about
  2.7 ns). The minimum reset length stays 160 ns.
- Scan: seven clk chains of 1,186 or 1,187 flops and the reg_clk chain of 119, in a new
  order, which a tester must take from 3.0's netlist.
- Timing: reg_clk has a root beside its pin, as clk has, so the models' reg_clk port slack
  lies within 0.001 ns of sign-off's (2.3: up to 0.017 ns off), and clk within 0.002 ns.

.. list-table::
   :header-rows: 1

   * - Tap
     - Release 3.0, mA at 1.0 and 1.25 times
   * - VDD south 0, 1, 2 (west to east)
     - 10.48, 9.66, 7.30; 13.10, 12.07, 9.12
   * - VDD east 0, 1 (north, south)
     - 16.03, 14.51; 20.04, 18.14
   * - VSS south 0, 1, 2
     - 11.65, 10.49, 8.21; 14.56, 13.11, 10.26
   * - VSS east 0, 1 (north, south)
     - 14.52, 13.12; 18.15, 16.40

Tap currents of 3.0 come from run record_compact, which writes them into
``build/mtr_150_compact/views/power``.

Releases 1.3, 2.4 and 3.1
-------------------------

Releases 1.3, 2.4 and 3.1 keep the macros' A_BIST_EN rule through rst_n (plan, section Reset
order of the memory test). Release 1.3 has the function, ports, registers and reports of 1.1,
with the sharpness summed exactly as in 2.2 (interface note, section Releases 1.2, 1.3, 2.4
and 3.1), in 1.0's footprint at 133 MHz. Release 2.4 has those of 2.3 in the same footprint
at 150 MHz, and 3.1 those of 3.0 in the compact slot. Outline, signal pins, pin order, supply
taps, clocks, modes and port budgets are those of 1.0 for 1.3, of 2.3 for 2.4 and of 3.0 for
3.1. A chip that moves from 1.0 to 1.3 sees 1.1's reports (chip samples a quarter of 1.0's,
output exponent e_o + 2), and one that moves from 2.0 or 2.1 to 2.4 sees 2.3's (report bit 62
and the exact sum). The netlists, timing models, SPEF, GDS and power tables are their own,
and a tester must take the scan order from each release's netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.3 (record_r13)
     - 2.4 (record_r24)
     - 3.1 (record_b1)
   * - power over the peak workload
     - 84.11 mW
     - 67.97 mW
     - 68.93 mW
   * - drop on VDD and VSS at 1.0 times (1.25 times)
     - 0.682%, 0.668% (0.853%, 0.835%)
     - 0.525%, 0.490% (0.656%, 0.612%)
     - 0.533%, 0.420% (0.666%, 0.524%)
   * - clk registers at slow: insertion, skew
     - 1.777 to 2.003 ns, 0.227 ns
     - 1.897 to 2.127 ns, 0.230 ns
     - 1.855 to 1.995 ns, 0.140 ns
   * - macro clock pins at slow, lead on the registers' mean
     - 1.141 to 1.158 ns, 0.703 to 0.720 ns
     - 1.262 to 1.291 ns, 0.717 to 0.747 ns
     - 1.150 to 1.175 ns, 0.735 to 0.760 ns
   * - rst_n to the farthest clk register at slow
     - 2.67 ns
     - 2.55 ns
     - 3.20 ns
   * - scan chains on clk; reg_clk
     - 1,186 or 1,187 flops; 119
     - 1,187; 119
     - 1,187; 119

The minimum reset length stays 160 ns with both clocks running. The macros' clock now runs
while rst_n is low, which costs power only then.

.. list-table::
   :header-rows: 1

   * - Tap, mA at 1.0 and 1.25 times
     - 1.3
     - 2.4
     - 3.1
   * - VDD south 0, 1, 2 (west to east)
     - 11.94, 10.92, 8.09; 14.93, 13.65, 10.11
     - 10.26, 9.74, 6.58; 12.83, 12.18, 8.22
     - 10.43, 9.51, 7.21; 13.03, 11.89, 9.02
   * - VDD east 0, 1 (north, south)
     - 20.75, 18.40; 25.94, 23.00
     - 15.38, 14.68; 19.23, 18.35
     - 15.94, 14.35; 19.93, 17.94
   * - VSS south 0, 1, 2
     - 14.78, 13.49, 11.05; 18.48, 16.86, 13.81
     - 12.51, 11.87, 8.87; 15.64, 14.84, 11.09
     - 11.60, 10.32, 8.11; 14.49, 12.90, 10.14
   * - VSS east 0, 1 (north, south)
     - 16.89, 13.88; 21.11, 17.35
     - 12.42, 10.97; 15.53, 13.71
     - 14.45, 12.97; 18.06, 16.21

Tap currents come from the record runs named in the first table, which write them into each
release's ``views/power``.

Not checked
-----------

- The kit's density rules, on the block and at the chip.
- The SRAM layouts from the kit are black boxes to our checks. Their GDS carries 513 Metal1
  pin labels (layer 8, datatype 2) off the 5 nm grid. Sign-off's DRC passes the merged layout,
  and we did not judge them further.
- Timing with the parent's own clock tree, drivers and loads. The block was timed with a
  sg13g2_buf_4 on each input and 15 fF on each output.
- The SPEF files rest on the kit's single nominal extraction model. Their RC corners are
  sign-off's capacitance scaling, not extractions of their own.
- Power of glitches: the workload's activity comes from a run without cell delays.
