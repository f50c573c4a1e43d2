Back end on the frozen outline
==============================

The back end ran on the first placement of the frozen outline (2,336.16 x 1,459.08 um
core, commit fc246b3 of the front flow), with the back-end scripts of commit bf93ce6.
Two things decided the run: the macro branch had to take the clock port itself, and
finishing stopped on markers of the power grid that came with the placed design.

Macro branch
------------

On this tree no level above the gate gave the aimed 0.75 ns::

    macro lead on the balanced tree: 0.120 ns
    gate clock on clknet_3_0_0_clk: lead 0.612 ns foretold, 0.601 measured
    gate clock on clknet_1_0_0_clk: lead 0.767 ns foretold, 0.682 measured
    gate clock on clk: lead 0.973 ns foretold, 0.721 measured

The clock tree stage stopped at first, since it looked only for levels at or beyond the
aim. It now takes the level with most lead inside 0.5 to 1.0 ns, here the clk port net.
The lead was 0.706 ns at the slow corner after timing repair and 0.758 ns on extracted
wires, and 0.26 to 0.31 ns at the fast corner. The gate on the port net passed sign-off's
electrical and clocks checks.

Grid markers
------------

Finishing stopped with 21 markers of the router's check, all on VDD: cut shorts, cut
spacing and minimum cut on TopVia1, and Metal5 spacing, in one column at x = 1,746.6 to
1,747.0 um from y = 22 to 960 um, beside the east macro column. The same check on the
placed database, before any back-end stage, found the same 21 markers, so they came with
the power grid. The stage wrote its DEF and failed as it should. The grid has since been
changed in the front flow, and a later build of all stages on the new grid finished with
no marker.

Sign-off's own routing check passed on this DEF, since it leaves spacing between supply
shapes to the DRC deck, which was not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Route (router's extraction)
     - Sign-off
   * - setup WNS, slow corner (ns)
     - +0.494
     - +0.770
     - +0.768
   * - setup TNS (ns)
     - 0.000
     - 0.000
     - 0.000
   * - hold WNS (ns)
     - +0.052
     - +0.079
     - +0.052
   * - router violations
     -
     - 21 (grid)
     - 0 (supply spacing not judged)
   * - standard cells
     - 57,817
     - 58,058
     -

Sign-off ran slack, clocks, electrical, parasitics, antenna and routing on the final DEF,
and all six passed (clock latency 2.283 ns, clock skew 0.261 ns, port skew 0.149 ns,
clock slew 55 ps).

Not done or not checked
-----------------------

- No GDS or views were built from this layout, since finishing failed.
- The DRC deck, LVS and the logic checks were not run on it.
