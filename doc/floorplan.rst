Unurgunite-MTR floorplan
========================

The engine is laid out flat on a core of 2,336.16 x 1,459.08 um. Two columns of six
SRAMs stand on the south edge at the west and east sides, with the datapath in the centre
between them and the port logic in a band along the north edge. The layout flow builds
this in stages (floorplan, macros, pins, scan swap, power grid, placement), each saving
its database, and the floorplan check holds the placed design to the numbers below.

.. figure:: layout_placed.png
   :width: 800

   The placed design of the first placement run: macros in green, cells in grey, the
   blockages hatched, pins on the north and west edges. ``make image`` draws it from the
   placed DEF with ``flow/image.tcl``.

Outline
-------

The core is a whole number of sites and rows, so nothing is lost to snapping:

- width: 4,867 sites of 0.48 um = 2,336.16 um
- height: 386 rows of 3.78 um = 1,459.08 um, a ratio of 1.601 to 1
- core area: 3,408,685 um2

The die adds 10.08 um (21 sites) at the west and east and 11.34 um (3 rows) at the
south and north, so the rows and the Metal1 to Metal5 tracks start on the core edge. The
die is 2,356.32 x 1,481.76 um.

Metal1 to Metal5 carry tracks at 0.48 um in x and 0.42 um in y, which is the cells' pin
grid. The kit's own track file misses that grid. TopMetal1 has tracks at 2.28 um and
TopMetal2 at 4.0 um. Signals are routed on Metal1 to TopMetal1, and TopMetal2 carries
only the supply.

Utilization
~~~~~~~~~~~

Utilization counts standard cells and macros over the core. The twelve macros of
596.48 x 118.78 um take 850,199 um2, which is 24.9% of the core. The outline was frozen
with the RTL: the frozen design places 957,091 um2 of standard cells after placement
repair, and (957,091 + 850,199) / 0.53 = 3,409,981 um2, which the whole sites and rows
above meet at 53.0%. The check judges the target from then on (``outline_frozen`` in the
flow's settings). The first placement used the architecture's 2,220 x 1,391 um core. The figures of each run are in the run records.

Macros
------

The macros stand unrotated in two columns flush with the south edge. The west column
starts at the core's west edge and the east column ends at its east edge. The macro's
signal pins lie on its south edge in the LEF view, so the south macro of a pair (u_ram0)
is mirrored (MX) to face its pins north, and the north macro (u_ram1) stays in R0 with its
pins facing south. The two pin edges face each other across the channel.

.. list-table::
   :header-rows: 1

   * - Pair
     - Column
     - u_ram0 (MX) y
     - u_ram1 (R0) y
   * - u_chip_pair0
     - west, x = 10.08
     - 11.34
     - 210.12
   * - u_chip_pair1
     - west
     - 348.90
     - 547.68
   * - u_out_pair0
     - west
     - 686.46
     - 885.24
   * - u_chip_pair2
     - east, x = 1,749.76
     - 11.34
     - 210.12
   * - u_chip_pair3
     - east
     - 348.90
     - 547.68
   * - u_out_pair1
     - east
     - 686.46
     - 885.24

The sizes follow from the macro and the channel:

- pair: 2 x 118.78 + 80 = 317.56 um
- column: 3 x 317.56 + 2 x 20 = 992.68 um, from y = 11.34 to 1,004.02 um
- north band: 1,459.08 - 992.68 = 466.40 um
- centre: 2,336.16 - 2 x 596.48 = 1,143.20 um, from x = 606.56 to 1,749.76 um
- channel: 80 um holds 190 Metal3 tracks for the pair's 120 or so signals

Keep-outs
~~~~~~~~~

- The rows are cut 2 um clear of every macro, and a row piece shorter than 14 um is
  dropped.
- The 20 um gaps between back-to-back pairs are closed to cells. Their rows would reach
  the logic from one end only, 596 um away.
- The last 30 um of each channel, at its mouth toward the centre, is held to 30% cell
  density. The pair's buses leave the channel there.

The rest of the channel is open. It holds the pair's input, capture and select
registers, next to the macro pins.

Pins
----

The three wide interfaces take the north edge on Metal4, west to east in the order of the
Ports table of the interface note, with bus bits least significant first. The pins are
spread evenly over the edge, 20 um clear of the corners: 244 pins at 9.02 um.

Every other port is on the west edge on Metal3, in the order of the same table from north
to south. These pins stay in the north band, above the west macro column, where the
register file, memory test and test control sit: 99 pins at 3.84 um from
y = 1,014.02 to 1,393.72 um. Positions are computed from the port order, and each pin
sits on a track of its layer.

Power grid
----------

VDD and VSS join the macros' VDD!, VDDARRAY! and VSS! pins. The grid has these layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - Metal1
     - rails under every row
     - 0.44
     - 7.56
   * - Metal4
     - the macros' own supply pins, upright
     -
     -
   * - Metal5, over macros
     - straps across the macros' Metal4 pins
     - 2.0
     - 16.0
   * - TopMetal1
     - north to south over the whole core
     - 6.0
     - 75.6, halved over the centre
   * - TopMetal2
     - east to west over the whole core
     - 6.0
     - 75.6, halved over the north band

The rails reach TopMetal1 through via stacks at every TopMetal1 strap. The logic has no
Metal5 straps. Metal5 runs east to west like the rails, so a strap there would meet no rail
and only share current between TopMetal1 straps, which TopMetal2 already does, while it
took Metal5 tracks from the router. The second set of TopMetal1 and TopMetal2 straps is a quarter pitch from the first, so over
the centre and the north band the straps of the two nets alternate every 18.9 um. These
regions are farthest from the taps and draw the most current.

The chip's core ring feeds each net through five TopMetal2 block pins:

- three on the south edge, 10 x 12 um, each over the TopMetal1 strap of its net nearest
  to one sixth, one half and five sixths of the width, joined to it by vias
- two on the east edge, 12 um deep, each at the end of the TopMetal2 strap of its net
  nearest to a quarter and three quarters of the height

The grid stage fails if either net has a part that is not joined to the rest.

Scan
----

Every flip-flop is replaced by its sg13g2 scan twin after the floorplan and before the
power grid. The clock gates (sg13g2_slgcp_1) keep their test pin on scan_en, which the
stage checks. The chains are stitched after the first global placement, by location:

- The clk flip-flops are ordered along horizontal bands 60 um tall, west to east and back,
  and the order is cut into seven chains of equal length (chains 0 to 6).
- Chain 7 holds every reg_clk flip-flop, in the same order, so no chain changes clock and
  no lockup latch is needed.
- No chain ends on a synchronizer's first stage (a name containing ``stage_first``). Where
  the order would end on one, the last other flip-flop of the chain is moved to its end.
- scan_in[k] feeds chain k and scan_out[k] takes its last flip-flop. The tie cell that
  held scan_out[k] low is removed.

scan_en drives a buffer tree. The loads are split in halves along the longer side of
their spread until at most eight are left, a buffer stands at the middle of each group,
and the buffers are grouped the same way up to one root. Design repair then adds
repeaters on the long upper branches.

Checks
------

``flow/check_floorplan.py`` reads the placed DEF and the flow's settings and checks:

- die and core size, and utilization once the outline is frozen
- the position, orientation and fixed status of each macro, the channel widths and the
  gaps between pairs
- the blockages over the gaps and the channel mouths, and no cell inside a macro's halo
  or a gap
- every signal port on its edge and layer, and the north pins in interface order
- five TopMetal2 taps per supply net, three south and two east
- no signal pin or wire above TopMetal1
- eight chains traced from scan_in to scan_out through buffers, the seven clk chains
  within 5% of their mean, chain 7 holding every reg_clk flop and no other, and no chain
  ending on a synchronizer's first stage

It prints a line for each item and exits non-zero on any miss or when it cannot read its
inputs.
