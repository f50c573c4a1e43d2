Unurgunite-MTR back end
=======================

The back end takes the placed block, with its scan chains stitched, to a routed and
filled layout, its GDS and the views that a parent design needs. Every stage runs in the
router, reads the previous stage's database and saves its own .odb and .def. A stage
runs again only when the hash of its inputs changes, as in the front of the flow.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Writes (under ``build/mtr``)
   * - ``cts``
     - ``flow/cts.tcl``
     - ``place/placed.odb``
     - ``cts/cts.odb``, ``cts.def``, ``cts.rpt``
   * - ``route``
     - ``flow/route.tcl``
     - ``cts/cts.odb``
     - ``route/route.odb``, ``route.def``, ``route.rpt``
   * - ``final``
     - ``flow/finish.tcl``
     - ``route/route.odb``
     - ``final/final.odb``, ``final.def``, ``final.rpt``
   * - ``gds``
     - ``flow/gds.py``
     - ``final/final.def``
     - ``final/final.gds``
   * - ``views``
     - ``flow/views.tcl``
     - ``final/final.odb``
     - ``views/``: see Views below
   * - ``eco``
     - ``flow/eco.tcl``
     - ``final/final.odb``
     - ``eco/eco.odb``, ``eco.def``, ``eco.gds``, ``eco.rpt``

Sign-off reads ``final/final.def`` and ``final/final.gds``. The ``views`` target also
builds the GDS, so ``make signoff`` builds the whole chain. On the first real run the chain
took about two and a half minutes with four threads.

The stages time the layout with the slow and fast libraries loaded together, the SRAM's
included (its fast view is the one at -55 C). Shift paths stay timed (``scan_en_free``),
so they get hold repair too. A free scan_en is timed on clk, and its paths into the
reg_clk chain would cross to an unrelated clock, so the stages set a false path from
scan_en to reg_clk. The shift mode times those paths with one tester clock on both ports.

Clock tree
----------

Before the tree, the stage renames every net that bears the name of an instance (the
scan enable tree's buffers and their nets share names). SPEF writes a net's inner nodes
as NET:INDEX, which reads back as a pin of the instance, and sign-off then found 409 nets
with partial parasitics.

Both trees are built in one call:

- at most 8 sinks a leaf buffer, the fanout limit of the kit's Liberty, which binds clock
  nets as well
- 160 um between buffers of the root, which the builder exceeds where rows lie apart
  across the macro columns
- 0.25 ns of skew at most, which leaves the port registers well inside sign-off's
  window around the mean arrival
- no copies of gates in the clock network

The builder balances the gated macro branch against the registers like any other
branch. The plan wants the twelve macros' clock pins (A_CLK and A_BIST_CLK, 24 pins on
the gate's output net) 0.5 to 1.0 ns ahead of the register tree. We read that at the slow
corner, where the read path out of the macro binds and where the plan gives the macro's
clock to output. The fast corner then runs about 0.3 ns ahead, since every delay of the
tree shrinks by half there.

The stage gets the lead after the tree is built:

1. It follows the gate's clock input up the tree to the port and measures, for each net
   on the way with the same polarity and fewer than eight loads, the lead that the macros
   would have with the gate hung there.
2. The gate is hung on the nearest of these nets that gives at least 0.75 ns, or, where
   none does, on the one with most lead inside 0.5 to 1.0 ns. A leaf buffer that fed only
   the gate now drives nothing and is removed, with its parent if that too is left without
   loads.
3. Levels of the tree lie 0.1 to 0.5 ns apart, so delay cells (``sg13g2_buf_1`` or
   ``sg13g2_dlygate4sd1_1`` to ``sd3_1``) go in front of the gate's clock pin while they
   bring the lead closer to 0.75 ns.
4. The stage stops with an error if the lead ends outside 0.5 to 1.0 ns.

The lead is the mean arrival over the registers of clk less the mean over the 24 macro
pins, each the midpoint of early and late arrival. The tree is then kept as it stands
(``clock_tree_synthesis -keep_tree``), so that timing repair does not rebalance it.

Timing repair
~~~~~~~~~~~~~

After the tree the stage sets ``::clock_tree_built`` and reads the constraints again, so
the port budgets count from the mean clock arrival. Repair then aims at these margins:

.. list-table::
   :header-rows: 1

   * - Check
     - Clock tree
     - Global route
     - ECO
   * - setup
     - 0.20 ns
     - 0.05 ns
     - 0
   * - hold
     - 0.05 ns
     - 0.05 ns
     - 0.03 ns
   * - hold into the macros
     - +0.10 ns
     - +0.10 ns
     - +0.10 ns

Setup reads worse at global route than after the tree and better again once extracted,
so the tree stage keeps most of the setup margin. The extra hold margin into the macros
is set as a hold uncertainty of 0.15 ns on their clock pins (the constraints' 0.05 ns and
0.10 ns more), which only these stages read. Their hold times reach 0.4 ns at the fast
corner.

Routing
-------

Signals use Metal1 to TopMetal1, and TopMetal2 is left to the supply. Global routing
keeps this share of each layer in reserve:

.. list-table::
   :header-rows: 1

   * - Layer
     - Adjustment
   * - Metal1
     - 0.50
   * - Metal2
     - 0.65
   * - Metal3
     - 0.50
   * - Metal4, Metal5, TopMetal1
     - 0.15

Metal2 carries most of the pin access. The router treats the reserve as soft and uses
free tracks beyond it, so the adjustments steer wires upward without causing overflow by
themselves. A global route that overflows the real capacity stops the stage, since the
team judges floorplan and placement ideas at global route.

On the global routes the stage repairs design rules and timing inside an incremental
routing session, then repairs antennas with ``sg13g2_antennanp`` diodes at a ratio margin
of 20%. Detailed routing follows, and the router cures what antenna faults are left
with metal jumpers. The database is saved before extraction, which would drop the
router's patches, and the stage report gives the timing on extracted parasitics, the
router's violation count and the macro lead again.

Finishing
---------

- Up to three rounds of antenna repair and detailed routing, while ``check_antennas``
  finds a fault.
- Fill with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only. Decap cells break the kit's
  Metal1 rule M1.b.
- ``global_connect`` for the new cells.
- Checks: placement, antennas, wiring, the router's design-rule check on the whole block,
  both supply grids connected, and no input pin without a net.

The stage writes ``final.odb`` and ``final.def`` and then fails if any check found a
fault. A loop of metal on one net is reported apart and does not fail the stage, since it
changes no connection.

GDS
---

``flow/gds.py`` streams the final DEF with KLayout through the platform's layer map and
puts the kit's cell and SRAM layouts in place of their LEF views. The map draws pins on
datatype 2 and their labels on datatype 25, which is what the kit's decks read. The LEF
files are named by full path: the platform's technology file would look for them beside
the DEF, and a missing LEF only costs the signal vias with a warning. The script fails if
a cell that the DEF places has no layout. The SRAM's own layout holds a few empty cells
of its bit kit, and these are left as they are.

Views
-----

Each file below comes from a session of its own. A timing view written with several
corners loaded takes the slow corner's clock to output, which hides hold misses at the
parent.

.. list-table::
   :header-rows: 1

   * - Session
     - Libraries
     - Writes
   * - netlist
     - slow
     - ``mtr.v`` (without fill cells), ``mtr_fill.v`` (with them), ``mtr.lef`` (abstract)
   * - func, shift, bist
     - slow
     - ``mtr_func.sdc``, ``mtr_shift.sdc``, ``mtr_bist.sdc``
   * - extract (OpenROAD)
     - none
     - ``mtr_slow.spef``, ``mtr_typ.spef``, ``mtr_fast.spef``
   * - slow, typ, fast
     - that corner's
     - ``mtr_CORNER.lib``, read with that corner's SPEF

The GDS (``mtr.gds``) is the merged final GDS with the kit's SRAM layouts. The kit needs no
tap cells, so the netlists differ only in the fill cells.

Each mode's constraints are written as the timer reads the mode's file, so the reference
pins of the port budgets are resolved on this layout and the parent needs no helper script.

The timing views are written from a copy of the functional constraints without
``set_driving_cell``, since a view would count the slow buffer at each input into every
arc. Their parasitics come from an OpenROAD session on the final DEF that extracts exactly
as sign-off does: the kit's rules file and the technology LEF's resistance of each cut
(20 ohm for Via1 to Via4, where the layout stages carry the platform's 2 ohm). The kit's rules
hold one nominal model, and sign-off makes its RC corners by scaling capacitance by 1.12 at
slow and 0.88 at fast through the SPEF's capacitance unit, so the views do the same. The
three SPEF files then equal sign-off's line for line, but for the date. The router's own
extraction of the same layout gave 4% more capacitance, so it does not write them.

The router's timer takes gate inputs that carry one signal as switching together, which
sign-off's timer does not. On the frozen layout this read the transform's worst path
(``u_fft/g_32.u_twiddle1`` into ``k2_low[23]``) at +0.41 ns against +0.76 ns, the same
gates each 10 to 50% slower. The views sessions turn that reading off through the tools'
hook, so the timing views carry sign-off's arcs. The layout stages keep it, as a margin for
repair.

ECO
---

``make eco`` runs one scripted round on the final layout:

1. Read sign-off's extracted parasitics (``build/signoff/mtr/parasitics``), one file for
   each corner, or extract afresh if a corner has none.
2. Take out the fill, open an incremental global route, and repair design rules, setup
   and hold without moving any standing cell. Repair runs only if setup, hold, slew,
   capacitance or fanout misses, so a clean layout comes through unchanged.
3. Lock every cell that the repair left alone and legalize the rest.
4. Destroy the wires of every net whose pins were added, removed, resized or moved, close
   the incremental route, and route in detail.
5. Repair antennas as in finishing, fill again, connect the supplies and check.

The result goes to ``build/mtr/eco`` with its own GDS. Sign-off still reads the final
layout, so the ECO's DEF and GDS take the place of the final ones only by a change of
the sign-off files. The round times the functional mode only. ``ECO_SPEF_DIR`` names
another folder of sign-off parasitics, for a sign-off run with its own output folder.

Checks seen to fail
-------------------

Each check of the back end was run once on a broken input and stopped the stage:

- a global route on Metal1 and Metal2 alone overflowed and stopped the route stage
- an obstruction drawn across routed Metal2 gave two shorts in the router's check, and
  inputs left without a net were counted, so finishing stopped after writing its files
- a merge without the cell layouts named each missing cell and wrote no GDS
- a window of 0.55 to 0.60 ns for the macro lead, which no level of the tree with delay
  cells reached, stopped the clock tree stage

Results
-------

On the first real run the layout met every timing check that sign-off ran, and the
router's own figures came within 0.06 ns of sign-off's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route stage
     - Sign-off
   * - setup WNS (ns)
     - +0.750
     - +0.696
   * - hold WNS (ns)
     - +0.051
     - +0.049
   * - macro lead, slow corner (ns)
     - 0.745
     -
   * - global route overflow
     - 0
     -
   * - router violations
     - 0
     - 0
   * - standard cells
     - 58,003
     - 58,003

Each run is recorded in ``runs/``.

Open points
-----------

- Sign-off's drc and lvs passed on the first real GDS without the kit's extra rules and
  density. Run directly on a trial GDS, the kit's deck flags Metal1 pin shapes inside the
  SRAM layout that lie off the 5 nm grid (``metal1_pin_Offgrid``), as the kit ships them.
  Sign-off takes the SRAM as a black box.
- With one corner loaded and scan_en held low, the router reads the worst path about
  0.2 ns worse than with scan_en free or at sign-off. The timing views are written from
  such sessions and may be pessimistic by that much.
- Both SPEF views carry nominal parasitics. Sign-off scales capacitance by 1.12 and 0.88
  for its slow and fast corners.
