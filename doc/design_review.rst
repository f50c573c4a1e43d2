Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the
plan, each working concrete cases through it. A second reading of the plan and the
requirements added cases S1 and S2. Every finding below changed the plan, and each names the
test or run that shows the fix. Bench runs are those of the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A focused ship with its peak at 2,047 gives a 44-bit sum of ``|y|^4`` near its top, and two
       half-amplitude neighbours wrap it, so the sharpest candidate scores lowest.
     - high
     - ``|y|^2`` rounded to 16 bits before squaring, and 2,048 terms summed in a 44-bit
       saturating accumulator, which can hold at most 2^43.
     - model check on impulse and random-phase chips; bench run targets (impulse_random)
   * - R2
     - Full-scale random-phase data clips in the 12-bit words after the forward transform,
       and a refocused ship exceeds the output word by two bits.
     - high
     - Chip exponent puts the peak at 10 bits (two guard bits), the inverse output keeps 15
       bits, each pass records its peak, pass 18 scales by the best pass's peak and reports
       the output exponent, and sticky flags report any clamp.
     - model check and bench run targets (smeared, impulse_random)
   * - R3
     - A one-sample-a-cycle transform at N = 128 has a tail of about 150 cycles, over the
       96-cycle budget, so a target would take 39,600 cycles.
     - high
     - N limited to 32 or 64, and the tail shared out per unit (3 + 4 + 3 + 75 + 6, 5
       spare).
     - assertion in ``mtr_search`` on every pass; bench run workload (target_cycles)
   * - R4
     - Address, data and request each through their own synchronizer let a clk edge inside
       the capture window take the new request with an old address bit and write the wrong
       register.
     - high
     - Only the request and acknowledge levels are synchronized; the buses are held and
       taken after the synchronized level, bounded by set_max_delay of one clk period.
     - bench run regs (random extra cycle, swept phase, walking ones, register shadow);
       sign-off crossings
   * - R5
     - bist_start, bist_done and bist_fail had only the shift budget, 2.7 ns short against
       clk, and bist_mode raised mid-target froze the engine.
     - high
     - bist_mode and bist_start synchronized, bist_done and bist_fail from registers with
       3.75 ns of clk, bist_mode stops intake and BIST waits for idle, enables held low a
       cycle each side of A_BIST_EN edges.
     - bist mode timing in sign-off; bench runs bist, bist_midpass and the A_BIST_EN monitor
   * - R6
     - A configuration write landing mid-target changed the centre rate of later passes, and
       a two-register update could land half applied at a target start.
     - medium
     - Staging registers with a one-cycle commit, a snapshot when a descriptor enters fetch
       that travels with its chip bank, and the commit count in the report.
     - bench run config
   * - R7
     - Stepping phase and walk from bin 0 to N - 1 splits a slow ship's spectrum at the wrap
       and shows two peaks about 6 dB down.
     - medium
     - Phase and walk use the signed frequency about the measured centroid.
     - model check and bench run targets (point targets at 0, +-0.25 and +-0.45 PRF)
   * - R8
     - The reg_clk domain holds about 150 flip-flops, not 900, so the chain arithmetic was
       wrong.
     - medium
     - Seven balanced clk chains of about 1,000 and one reg_clk chain.
     - placed-design check in CI (chain lengths); scan shift simulation
   * - R9
     - A_MEN and A_WEN need up to 1 ns of setup, which the plan gave as negative.
     - low
     - Text corrected; the macro clock arrives 0.5 to 1.0 ns early and the enable registers
       sit in the channel.
     - setup and hold at every macro pin in sign-off
   * - S1
     - A reset of one domain cleared the register port's held buses while the other domain
       was sampling them, so with reset-tree skew a write could hit the wrong register, and
       a read acknowledged just before rst_n returned zeros.
     - high
     - Address, write enable, write data and read data are unreset and loaded only for a new
       access; an access acknowledged before rst_n completes with its original data.
     - bench run resets (each reset in each phase of a transfer)
   * - S2
     - March C- writes whole words, so a write-mask bit stuck at enabled passes the memory
       test, and every half-word write then corrupts the other sample.
     - high
     - A write-mask step after March C-: the inverse background under a checkerboard mask,
       then the complementary mask, each read back.
     - bench run bist_fault (mask bit stuck at enabled)

Back-end review
---------------

A reading of the signed-off layout, the views and the run records (run signoff_frozen) found
B1 to B4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - The Metal5 straps over the logic ran parallel to the Metal1 rails, halfway between
       them, and met none. Sign-off's current file showed at most 0.46 mA (VDD) and 0.68 mA
       (VSS) on them, all of it shared between TopMetal1 straps near the south taps, while
       they took Metal5 tracks.
     - low
     - Metal5 straps kept over the macros only, with the reason in the grid script. Drop at
       1.25 times power 0.838% before and 0.846% after; the worst Metal1 rail 0.63 and 0.67
       of the 70% bar; no layer or cut above 0.67.
     - run signoff_grid (power, ir, slack, routing) and release_1_0
   * - B2
     - The router's timer read the transform's worst path at +0.41 ns where sign-off reads
       +0.76 ns, and the timing views came from such sessions, so a parent saw the block
       slower than signed off.
     - medium
     - Cause: the router's timer takes gate inputs that carry one signal as switching
       together, which slows stacked gates by 10 to 50%. The views turn that off through the
       tools' hook. Their parasitics had a second fault: the router's extraction gave 4% more
       capacitance than sign-off's and no RC corners. OpenROAD now extracts them as sign-off
       does, with its capacitance scaling of 1.12 at slow and 0.88 at fast, and the three
       SPEF files equal sign-off's. The views' slow session reads +0.76 ns on the frozen
       layout and +0.69 ns on the released one, as sign-off does.
     - run signoff_grid; views of release_1_0 and their read-back
   * - B3
     - The worst paths of the final sign-off were not committed, so the hold margin of
       +0.035 ns could not be placed in a path class.
     - low
     - Excerpts of the worst setup path at slow and the worst hold path at fast of each mode,
       with their classes, are in the release record. The worst hold is a port path
       (m_axi_rdata into the fetch's beat register), and the macro inputs hold +0.19 ns.
     - release_1_0
   * - B4
     - The bist mode reads the func constraints, which looked like a mode timed twice by
       mistake.
     - low
     - The sign-off note (section Modes) says what bist adds: nothing beyond func, because
       bist_mode is not constant in func, and why it stays a mode of its own.
     - release_1_0 (both modes timed at every corner)

Release 1.1 review
------------------

The change of release 1.1 (plan, section Release 1.1 change) was reviewed by two readers who
had no part in it and had only the requirements and the changed plan. They worked chips
through it from the plan's rules with programs of their own. Rows E1 to E8 are their
findings. They also found, outside the change, that one -32,768 word forces e = 6 and halves
the whole chip's scale (listed under Known weaknesses).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A chirp over all 32 lines at 32,767 refocuses to an output peak of 1,447 with e_o = 3
       in 1.0 and 1,448 with e_o = 1 in 1.1, and nothing in the report tells the releases
       apart, so a host that rebuilds o x 2^(e + e_o) reads every 1.1 target 12 dB low.
     - high
     - The report carries e_o + 2, so o x 2^(output exponent) keeps 1.0's meaning. The shift
       rule is unchanged.
     - model (report beat 1); bench run store_clamp, whose ship 0x703 reports 3
   * - E2
     - On a chirp whose true offset is u = 9 and whose sharpness at u = 8 is 0.17% lower,
       1.0 picks u = 9 on 150 of 150 seeds and 1.1 on 122, since the two lost bits of the
       store raise the noise on that difference from 0.06% to 0.23%.
     - medium
     - None after the store. The plan states 1.1's rate resolution (a sixteenth of
       RATE_STEP where the sharpness margin exceeds about 0.8%, one fine step otherwise).
       The model's point check still asks for the true offset and fails on the ship at
       Doppler 0 (u = 8, margin 0.26%). It asks more than 1.1 specifies and stays as a
       listed miss, not restated.
     - make store-effect (runs/store_effect.txt); make eco-model-check (check_point)
   * - E3
     - Pass 18 repeats the best pass exactly, so every output is at most the peak, and
       v >>> e_o always fits 12 bits. The output flag can never be set, in either release.
     - low
     - None: the flag stays as a consistency check, as in 1.0 (section Known weaknesses).
     - bench (every report's flags against the model)
   * - E4
     - The plan's store bound gave the 45-degree tone as 11,585 stored as 2,896, and the
       transform's rounding as at most 3. Each component of that tone is 8,192 (one step
       over), a hard-limited tone reaches 10,397 (stored 2,599, 21% clamped), and the
       rounding reached 4.46 on random input and 4.74 on a tone at bin 1, which then reaches
       8,190 and clamps.
     - low
     - Figures corrected in the plan (section Store bound), the negative threshold of
       -8,195 added, and the rounding given as found, not as proved.
     - model check check_store_bound (tone on an axis)
   * - E5
     - The plan said that e_o is about two lower in 1.1. A full-scale impulse keeps e_o = 0
       in both releases with its peak going from 2,046 to 512, and a chip whose 1.0 peak is
       just over a power of two drops by one, not two.
     - low
     - The plan and the interface note give e_o as max(0, 1.0's e_o - 2), or one less at a
       power-of-two edge, and say that peaks under 1,024 use one or two fewer output bits.
     - runs/store_effect.txt (e_o of both releases on every case)
   * - E7
     - Range bins 0 to 31 each hold a hard-limited tone cut just below the store's limit, and
       a walk of 4,096 gathers them into one output at pass 6, which reaches 18,352 and
       clamps in the inverse. The transform flag is set with a clean store, which the
       interface note did not allow for.
     - low
     - The interface note now says that the flag also marks inverse clamps. No design
       change: 1.0 sets the same flag there.
     - no bench case; found by review
   * - E8
     - On a ship that walks one range bin per frequency bin at 32,700, q clamps at 65,535 on
       one or two outputs a pass, the sharpness dips at the true u = 9 and peaks at u = 7 and
       11, and the best pass lands at u = 7 with every flag clear. 1.0 flags this chip
       (store and phase clamps).
     - low
     - None in 1.1: the plan states that the q clamp raises no flag. Raising one, or a 19-bit
       q with its squarer, would add cones to the ECO for a chip that needs a walk of a whole
       range bin per frequency bin.
     - no bench case; found by review
   * - E6
     - A chip with no lag-one correlation (all zeros, or a lone impulse) gives C_I = C_Q = 0,
       and the CORDIC returns 18,182, so n_dc = 9 and the report shows a velocity and an
       offset. This holds in 1.0 as well.
     - low
     - None in 1.1, which changes no arithmetic of the centroid. The known weakness below now
       gives the bin at N = 32.
     - no test; listed under Known weaknesses

Release 2.0 review
------------------

The plan of the 150 MHz grade (plan, section Release 2.0 speed grade) was reviewed by two
readers who had no part in it and had only the requirements, the grade's limits and the
changed plan. One worked the timing through it, the other the footprint, area and power.
Rows G1 to G11 are their findings, and the plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The pin is at the north-west corner and the far registers about 3 mm away, so a trunk
       buffered every 320 um needs some nine stages, not four, and the budgets of 10
       stages and 1.80 ns of insertion had no basis.
     - medium
     - The tree is built from a trunk to the registers' centre, and the budgets follow from
       the distance (2.40 ns, 0.12 ns of skew, 1,600 cells, 21 mW). Stages are reported.
     - own clock tree check and the clock census in the grade's record; clock power in
       sign-off's power check
   * - G2
     - With the gate below the port net and the registers at 1.80 ns, the macro pins at
       1.35 ns give L = 0.45 ns, under the window, and at L = 0.45 ns hold at the macro
       inputs at fast falls to +0.077 ns.
     - medium
     - The gate hangs on a trunk net, each of which adds about 0.14 ns of lead, up to
       1.08 ns at the root's output. Macro input hold is repaired with 0.15 ns of
       uncertainty at the macro clock pins.
     - own clock tree check (window 0.5 to 1.0 ns); sign-off hold at fast
   * - G3
     - The interface note gives the 160 ns reset as 22 clk cycles, which at 6.666 ns is
       146.7 ns, under the 8 reg_clk cycles that the reset needs.
     - medium
     - The minimum stays 160 ns, which is 24 clk cycles at 150 MHz. The bench holds its
       resets for 160 ns, not a count of cycles. The note and the plan give the grade's count.
     - bench run resets at 6.666 ns (sign-off's bench on the grade's design file)
   * - G4
     - The 5.25 ns stage budget left out the tree's skew and reconvergence (0.13 ns each on
       the worst baseline path), so about 5.0 ns remain.
     - low
     - The plan gives about 5.0 ns, or 17 to 20 cells.
     - grade sign-off setup at slow
   * - G5
     - The port figures were the period less the input delay, without uncertainty and
       setup, and gave no outputs. The AXI input keeps 2.69 ns, not 3.27.
     - low
     - The plan gives every port path's budget after uncertainty and setup, and says that
       budgets count from the mean register clock arrival.
     - grade sign-off slack on the port paths in func, bist and shift
   * - G6
     - The clock gate's enable is checked at the gate's clock pin, ahead of the registers by
       L and the branch below the gate (about 2 ns in 1.1), not by L alone.
     - low
     - The plan bounds the window's top end with that figure, which still leaves a cycle
       less about 2 ns.
     - grade sign-off gating setup in func and bist
   * - G7
     - Older sections give 133 MHz for the memory test, 7.518 ns for the clock and
       3,570 targets a second, which read false for the grade.
     - low
     - The plan's section Figures by grade gives the grade's values beside 1.x's.
     - none needed (text)
   * - G8
     - The plan gave one current density figure without its power. At 1.25 times the power
       the worst rail would reach 0.945 of the bar if the 0.67 were taken at 1.0 times, and
       1.045 with 10.6% more cells.
     - high
     - The 0.67 is at 1.25 times the power already, so the grade's estimate is 0.76 and 0.84
       with the whole cell growth. The plan says so. The measured figure decides.
     - own current density check on the grade's sign-off at 1.25 times the peak workload
   * - G9
     - The plan had no area budget: at 56% the frozen core holds at most 1,058,642 um2 of
       cells, 10.6% over the frozen design, and the plan's own growth factors reach 56.3%.
     - medium
     - The plan gives the budget of 1,058,600 um2. The grade's placement and routed block are
       held to 53% with 3 points either way.
     - CI floorplan check on the grade's placement; own utilization check
   * - G10
     - The chip sees about 12% more current per tap at the same footprint, and a chip grid
       sized for 1.0 can overrun its share of the drop.
     - medium
     - The integration note gives each grade's tap currents and asks the chip to size its
       grid for the grade it takes.
     - the grade's power tables (current per tap) in its hand-off views
   * - G11
     - The plan kept the half registers in the channels because the read path holds the
       access time, yet the read path has +1.05 ns and the half register path -0.160 ns.
     - low
     - The reason is the channel: a half register in the centre takes 96 read bits out of a
       pair instead of 24, about 192 signals against 190 Metal3 tracks. The plan says so.
     - grade global route overflow 0; grade sign-off setup on half to transform paths

Release 2.1 review
------------------

The section Release 2.1 register clock gating of the plan was reviewed by two readers who had
no part in it and had only the requirements and the changed plan. One worked the function,
reset, scan and spare cells through it, the other the timing, tree and power budgets. Rows C1
to C10 merge their findings, and the plan was corrected for each. The cases that held are
these: an enable that rises in the cycle before its registers capture opens the latch in the
low phase before that edge; every latch reloads in each low phase, and rst_n lasts 24 clk
cycles with the enables from cleared registers, so every gate is known before release; a
register port write lands in the ungated configuration registers; every gate is open in
shift, follows its enable in capture and in bist; and the first descriptor after rst_n opens
the queue's gates in the low phase before its capture edge.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The enable budget left out clock to output, skew and reconvergence, and synthesis,
       with ideal clocks, cannot see that a gate's clock pin leads its registers by about
       0.45 ns, so it would keep gates whose enables the layout cannot close.
     - high
     - The budget is restated at about 4.8 ns, and the gated grade's synthesis checks every
       gate with 0.5 ns of setup, so a late enable keeps its multiplexer.
     - sign-off slack (gating checks) in func and bist at slow; worst enable slack by unit in
       the release record
   * - C2
     - A skew budget of 0.20 ns, with reconvergence grown on a deeper tree, leaves an ordinary
       stage 0.1 ns less than 2.0's, so 2.0's near paths can fail unchanged.
     - medium
     - The tree is built of inverters, which took 0.6 ns of insertion off the buffered tree,
       and the skew budget is set from the measured tree (plan, section Clock tree).
     - own clock tree check with the budgets; sign-off setup at slow
   * - C3
     - More skew and insertion take about 0.05 ns off the hold of scan_in[4] into a gated
       u_search register, and the port window is not given in nanoseconds.
     - low
     - Hold is repaired at fast with 0.05 ns of margin as in 2.0, and the gated port
       registers are balanced with the rest, which the clocks check holds to its window.
     - sign-off hold at fast; sign-off clocks (port registers)
   * - C4
     - With the registers' mean arrival up to 0.6 ns later, 2.0's trunk tap would put the
       macro lead at about 1.37 ns, over the window.
     - medium
     - The macros' gate is placed on the trunk net measured nearest the aim after the tree
       is built, with delay cells for the rest, as in 2.0.
     - own clock tree check, lead window at slow; macro input hold at fast
   * - C5
     - The table of gated bits did not add up to its stated totals (3,716 against 3,903
       bits), and one row had fewer than four bits a gate.
     - medium
     - The table is made from the netlist by script, each gate with the registers that its
       clock reaches.
     - scripts/power_groups.py on the release run
   * - C6
     - The estimate stood 0.2 mW under the goal, less than any of its errors, and a clock
       tree at its own budget would miss the goal.
     - high
     - The inverter tree saves about 2 mW, the clock power budget is 18 mW, and the 450
       configuration bits of ``mtr_regs`` (3.4 mW) are named as the fallback, gated in RTL.
     - sign-off power goal of 76.0 mW on the routed block
   * - C7
     - A Metal1 rail carries the current of its own row, and the ungated transform stays, so
       the worst rail does not fall with total power.
     - low
     - The plan quotes the measured figure only.
     - own current density check at 1.25 times the power
   * - C8
     - Each spare clock gate drove its six flops directly, over the clock slew limit, and the
       spare area left out the tie cells and the gates.
     - medium
     - A spare gate gets a buffer below it like every register gate, and the area counts
       every spare, tie and gate cell.
     - sign-off clocks (slew at the registers); own utilization check
   * - C9
     - The spare flops are in no scan chain, their clock stops in func, and the nearest
       register's reset could be a reg_clk or synchronizer reset.
     - low
     - A unit's spare flops take the reset net of the nearest register of that unit. As
       built, that is the buffered tie-high net of registers without reset for all twelve
       (plan, section Spare cells), so a fix that uses a flop moves its reset pin to the core
       reset in the same metal change, as 2.2 does. They stay out of the chains, so the
       chains are the stitching's, and a fix that uses them stitches them in the same metal
       change.
     - sign-off constrained and clocks; own scan shift check
   * - C10
     - The requirements ask that every cell serve the function, and the spares serve none.
     - low
     - None: the release asks for spare cells for a later metal-only fix, and they are
       named and counted so that they can be told apart.
     - none

Release 2.2 review
------------------

The section Release 2.2 level clamp flag of the plan and the changed interface note were
reviewed by a reader who had no part in them and had only the requirements, the changed plan
and the changed note. The reader modelled the rules cycle by cycle with programs of their own
and worked these cases, which held: a clamp in pass 17 sets the flag before pass 18 can start
(53 cycles to stage 1 against at least 66 to the next dependent pass), and the next target's
pass 1 outputs pass the level register with ``valid[0]`` low; a target without a clamp right
after one with a clamp reports 0, because ``best_clear`` comes before its search passes; rst_n
in mid-target clears both flops at once, and the first target after it is cleared by its own
``best_clear``; in shift the spare gate is open on scan_en, in capture and bist it follows its
enable, now held high, and the five unused flops behind each gate load their tied inputs and
drive nothing; an exhaustive truth table of the mapped gates matches the rule; and the counts
of spares used and left add up. The reader also showed that pass 1 outputs do exceed the
level's range (a constant 45-degree tone gives q = 131,072 at bin 0), so the valid
qualification is needed. Rows D1 to D7 are the findings, and the plan and note were
corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - With a sink that takes one beat in 1,100 cycles, a model in which the drain takes a
       result only once it is idle takes target 1 after target 2's ``best_clear``, and
       every report shows bit 62 clear. The plan did not say when the take comes.
     - medium
     - No design change: pass 18 starts only when the drain has released the output bank,
       and the take comes at ``result_valid`` at the end of pass 18, so a slow sink holds
       pass 18 back, not the take, as it already must for ``best_pass`` and
       ``best_sharpness``. The plan now says so.
     - bench stalls (every report field against the model under sink stalls); bench
       level_clamp
   * - D2
     - The note said that with bit 62 set the offset may be off. The azimuth offset and the
       relocated line come from the pass 1 centroid and are unchanged on the E8 ship.
     - low
     - The note now names the best pass, the rate, the sharpness and the chip samples, and
       says that every saturated inverse output of a search pass sets bit 62 too.
     - bench level_clamp (every beat of the E8 case against the model)
   * - D3
     - The note's window table said bit 59 marks a transform output that saturated. A
       constant 45-degree tone sets it by a store clamp alone (2,048 clamped to 2,047) while
       passes 2 to 17 peak at q = 511, so bit 59 is set and bit 62 clear.
     - low
     - Wording corrected: a transform output or a stored spectrum component.
     - bench store_clamp (release 1.1's store clamp case)
   * - D4
     - The plan's timing table covered four endpoints. Five nets of 2.1 gain load, among them
       ``net3109``, which drives the enables of the report registers' clock gates, and the
       new scan hops and the flops' reset pins were not estimated.
     - medium
     - Sign-off times every endpoint of the ECO layout in func, bist and shift at every
       corner; the release record gives the gate enables, the scan hops and the resets of
       the two flops from it.
     - sign-off slack and electrical on mtr_150_gated_eco; runs/release_2_2.rst
   * - D5
     - The table set placement estimates beside 2.1's extracted sign-off figures, so the
       difference mixes two methods.
     - low
     - The release record compares 2.2 and 2.1 by the same sign-off on routed, extracted
       layouts.
     - runs/release_2_2.rst
   * - D6
     - The fallback of taking the flag a stage later would fire falsely if it decoded
       ``level_2`` = 65,535: I = 8,118 and Q = 1,098 give q = 65,535 exactly with no clamp.
     - low
     - Not used. The plan now says a later flag must register the clamp term itself.
     - none (the fallback is not built)
   * - D7
     - The plan did not say how the chains are known after the change, nor which chains
       grow.
     - low
     - The own scan shift check traces the chains from 2.2's own netlist and layout, and the
       release record gives which chains grew and their lengths.
     - own scan shift check on 2.2; runs/release_2_2.rst

The reader's questions were answered from the design: bits 59 to 61 are copied for the
report at the last output of pass 18, before any output of the next target (now in the note);
the clamp net ``u_sharp/_1388_`` is taken after the rounding constant, and the beat 0 select
``u_drain/_0292_`` is high in beat 0 of a report alone, which sign-off's rtl check proves on
the ECO netlist against the patched RTL; and slew and antennas on the long new nets are
judged by sign-off's electrical and antenna checks.

The bench of the flag then found the 15-bit square of the level's high byte (Known
weaknesses), and the section grew by its fix. A second reader with the same three documents
reviewed the fix. The cases that held: the six gates equal bit 15 of b^2 (b at 182 or more)
for all 256 high bytes; for all 65,536 levels the new bit 31 is the old one exclusive-or that
bit, the lower 31 bits are unchanged, the sum equals q^2 and stays under 2^32, and the old sum
lost exactly 2^31 for each level from 46,592 up; the new flop takes ``level_2`` in the same
stage as the other 15 bits; the chains grow by two and one flops as stated; and the spare
counts add up. Rows F1 to F5 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The plan said 2.2's reports differ from 2.1's only in bit 62 and that only a clamping
       ship reaches the fault. A single output at I = 7,000 (q = 47,852) is summed as
       142,330,256 by 2.1 and 2,289,813,904 by 2.2 with bit 62 clear, and a pass peaking at
       q = 49,994 loses the best pass to one peaking at 40,000 in 2.1 and wins it in 2.2.
     - high
     - Plan corrected: 2.2 also changes the sharpness, and with it the best pass, rate,
       output exponent and chip, on every target with a search-pass level of 46,592 or more.
     - bench level clamp case (sharpness of every target against the model)
   * - F2
     - The interface note said that all else a reader sees is 2.1's, and its release 1.1 table
       did not give the loss.
     - high
     - Note corrected in both places.
     - review of the note; bench as F1
   * - F3
     - Neither new endpoint was in the plan's timing table: ``energy[31]`` now runs from the
       adder's top bit 218 um to the xor2 and back, and the comparison is five gates from
       ``level_2``.
     - high until timed
     - Timed by sign-off on the routed ECO (run record_metal): ``energy[31]`` keeps +0.265 ns
       of setup at slow (2.1: +1.128 ns) and is 2.2's worst setup path; the comparison's flop
       keeps +4.79 ns. The nearest other xor2 (grid group at 1,484 um, 1,232 um) is as far
       away.
     - sign-off slack on mtr_150_gated_eco; runs/release_2_2.rst
   * - F4
     - The plan gave the square's bit 15 the core reset while its RTL register has none, a
       reset mismatch for the equivalence checks.
     - low
     - Its flop keeps the tie-high reset of 2.1, as every register without reset is built.
       On the core reset, sign-off's rtl and equiv checks could not pair it (run
       metal-try4).
     - sign-off rtl and equiv on mtr_150_gated_eco
   * - F5
     - Counts left from the flag alone: "both" flops where there are three, five unused flops
       behind each gate where ``mtr_sharp``'s has four, and ``level_2[8]`` listed though
       unused.
     - low
     - Wording corrected.
     - none

Release 2.3 review
------------------

The section Release 2.3 base layers of the plan and the interface note were reviewed by a
reader who had no part in them and had only the requirements, the plan and the note, before
the release's layout run. The reader worked the cases of reset release at the nearest and the
farthest register, rst_n in mid-traffic, shift with test_mode, a gate's enable at its worst,
hold from a gated to a free register at fast, scan through the gated subtrees, bist with the
configuration gate and a COMMIT in the cycle of a descriptor's entry. Recovery and power held
with margin in the reader's own arithmetic (about +3.9 ns of recovery, 4.6 ns of logic for
``u_cfg_cg``'s enable). Rows H1 to H11 are the findings, and the plan and note were
corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The driver counts (198, 25, 4) assume full clusters, which halving the box until a
       cluster holds eight or fewer does not give, so a fifth stage could appear. The tie
       count was the minimum too, and the load counts were 2.1's.
     - high
     - The split is by count: each cut gives each half its share of ceil(n/8) clusters, so
       every cluster holds seven or eight and every pin is exactly four stages down. The
       place stage stops above four stages. Counts are 2.3's netlist's (1,570 and 12 spare
       flops, 6,845 held pins).
     - place stage log (cluster sizes by level); own reset tree check (stages to every pin)
   * - H2
     - The tree's long nets carry no repeaters, since repair keeps off them, and their
       slew and delay were not derived. The case said 2.4 ns where the estimate gave 2.1.
     - medium
     - The plan gives each level's longest span from the first placement (400, 480 and
       710 um) and relies on sign-off's slew check of those nets. Figures made consistent.
     - sign-off electrical (slew at slow); record (recovery and removal at both ends)
   * - H3
     - rst_n reaches a port's register about 2.7 ns after it falls, so a handshake at a clk
       edge in that window can complete and then be cleared.
     - medium
     - No design change: the window follows from an asynchronous clear through any buffer
       tree and was longer in 2.1 and 2.2 (up to 33 repair cells). The interface note gives
       the delay from rst_n to every register at slow.
     - interface note, section Resets; record (rst_n to reset pins)
   * - H4
     - The plan said both that the test_mode leg is untimed (2.1's synthesis) and that
       recovery is judged in shift; removal in shift at fast could go negative with a short
       tree.
     - medium
     - The shift constraints time rst_n from the tester's clock, and sign-off checks
       recovery and removal in shift at every corner. The untimed leg was 2.1's synthesis
       setting alone. The plan says so.
     - sign-off slack (removal/shift at fast)
   * - H5
     - The skew budget is a slow figure, while hold between gated and free registers binds
       at fast, where cell-heavy gated branches and wire-heavy free leaves scale differently.
     - medium
     - The clock tree check reports free and gated registers at every corner; hold is
       repaired at fast with 0.05 ns on every path and checked by sign-off in every mode,
       scan hops included. The builder balances at slow, as the plan now states.
     - own clock tree check; sign-off slack (hold in func, bist and shift)
   * - H6
     - The worst enable (m_axis_tready into the skid buffer's gates) was not named, and
       ``u_cfg_cg``'s lead rests on the builder's estimate.
     - low
     - Named in the plan; the record gives gating setup by unit and the spread below
       ``u_cfg_cg`` after routing.
     - record (gate slack by unit)
   * - H7
     - The skew budget took the builder's limit as its result, while 2.1's builder left
       0.137 ns at the same limit, and the text did not say when the figure was fixed.
     - high
     - The budget is now 0.137 and 0.097 ns, rounded up to 0.24 ns, fixed in this review
       before the release's layout run and not to be raised.
     - own clock tree check at 0.24 ns
   * - H8
     - A COMMIT in the exact cycle of a descriptor's entry is not forced by the bench, and
       its hold path joins two gated subtrees.
     - medium
     - No bench change: the rule follows from both registers loading at one edge, and the
       path is timed for hold by sign-off. The cycle-exact case stays open as a known
       weakness.
     - sign-off hold; design review, section Known weaknesses
   * - H9
     - The power split counted the configuration registers twice (as the gate's saving and
       as fewer sinks), and said current density scales with total power.
     - low
     - The plan gives the measured groups: ungated registers down 2.92 mW for 448
       registers, tree 2.41 mW and gates 0.41 mW for 618 fewer sinks, and measures current
       density.
     - record (power by group and unit; own current density check)
   * - H10
     - If a clock were defined at the gate's output, the crossing bound to clk would no
       longer reach the configuration registers.
     - low
     - No clock is defined at any gate; clk propagates through ``u_cfg_cg`` and the bounds
       from reg_clk reach those registers as before.
     - sign-off crossings and constrained
   * - H11
     - Text: bist reads go through ``x_rdata`` on clk, not through the gate; a tie cannot
       stand a few microns from eight pins.
     - low
     - Corrected. The note's 22 clk cycles for 160 ns at 133 MHz (21.3) was left as it
       stands, since it rounds up a minimum.
     - none needed

Release 3.0 review
------------------

The section Release 3.0 compact outline of the plan was reviewed, with the interface note,
by a reader who had no part in it and had only the requirements with the derivative's
limits, the plan and the note, before the release's first layout run. The reader worked the
west pins against the height above the west column, the north pins at the shorter edge's
pitch, the read buses across the narrower centre, the channels' tracks, density by region
with what repair and the trees add, the clk and reset spans, the skew and insertion bounds,
tap currents and straps for the north band, the die in whole sites and rows, spare density
and the global route before detailed routing. The pins, read buses, channels, density,
trunk, drop, die and global route cases held in the reader's own arithmetic (706 Metal3
tracks for 99 pins, 2,798,647 um2 at 1.581, five trunk stages over about 1,560 um). Rows K1
to K6 are the findings, and the plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - The skew budget of 0.22 ns added 2.3's routing growth to the builder's nominal limit,
       while earlier builders left up to 0.137 ns (2.1) and routing added up to 0.097 ns
       (2.0): 0.234 ns before any detour of the denser placement.
     - medium
     - The budget is 2.3's 0.24 ns, the most the derivative may take, fixed before the
       first layout run and not to be raised.
     - own clock tree check at 0.24 ns
   * - K2
     - A Metal1 rail carries its own row's current between TopMetal1 straps, which grows with
       the cell density (1.29 times in the centre, 1.67 times in the north band), so 2.3's
       worst rail at 0.58 of the bar could reach 0.75 or more. The north band's second
       TopMetal2 set runs parallel to the rails and feeds none of them.
     - medium
     - The second TopMetal1 set runs over the whole width, not the centre alone, which halves
       the mean span between a net's straps above the columns.
     - own current density check at 1.25 times
   * - K3
     - The strap estimate ignored the north band: its TopMetal2 straps fall from about 12 to
       8 a net, 1.5 times the current each (0.29 of the limit to about 0.44), and no tap
       current of 3.0 was estimated.
     - low
     - Estimates corrected by region in the plan; the record gives 3.0's tap currents and
       the integration note passes them on.
     - own current density check; record (tap currents)
   * - K4
     - The insertion bound of 1.90 ns left 0.07 ns over the estimate of 1.83 ns, where the
       mean has moved 0.1 to 0.25 ns between the tree's estimate and routing.
     - low
     - The bound is 1.95 ns, the most that stays below 2.3's 1.964 ns with some margin;
       the plan says why the room is less than 2.3's.
     - own clock tree check at 1.95 ns
   * - K5
     - A three by three spare grid gives 3.3 groups a mm2 against 2.3's 3.5 and 143 spare
       gates instead of 182 for the same logic.
     - low
     - The four by three grid stays: twelve groups, 4.4 a mm2, at most 340 um from any point.
     - floorplan check (spare flops off the chains); record (spare count)
   * - K6
     - The longest reset span is not a driver's 707 um but the root's net to the four
       third-level drivers, up to about 2 mm, with no repeaters and dont_touch.
     - low
     - Named in the plan; sign-off's slew check bounds it and the record gives its slew.
     - sign-off electrical (slew at slow); record (root net slew)

Release 3.1 review
------------------

The plan's section on the memory test's reset order (then "Release 3.1 reset order") was
reviewed, with the interface note, by a reader who had no part in it and had only the requirements and the plan, before the
release's sign-off record. The reader worked a reset edge by edge in a running test (early
and late synchronizer), in the test's entry and exit, in functional traffic and at power-up
with random contents, a second reset just after release, bist_start and bist_mode held
through a reset, reg_rst_n alone, the flags at the pins, and the new paths' timing. Those
cases held. Rows L1 to L4 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - In scan shift the macro clock gate is open through scan_en while A_BIST_EN,
       A_BIST_MEN and A_MEN shift chain data, so the macros see random accesses next to
       changes of A_BIST_EN on shift edges, in every release. A reset held during shift
       would let the sequencer and A_BIST_EN shift too in 3.1.
     - medium
     - No change in 3.1. The macros' contents are not kept across scan test, and the
       block's function starts from rst_n after it. Shift runs with the reset pins high,
       since a cleared register cannot shift. Closing the macros' gate in test mode would
       change the shift mode's clock structure in every release, so it is listed as a known
       weakness.
     - known weaknesses below
   * - L2
     - Edge k can serve an access when rst_n falls up to about 4 ns before it, not only
       inside the macro's setup window, because the clear takes up to 2.7 ns through the
       reset tree. Part of that window moves the enables inside the macro's setup and hold
       window.
     - low
     - The plan gives the real window. The access lies at least one clean edge before any
       change of A_BIST_EN, and its data are never read after a reset.
     - bench run bist_reset (resets at random points)
   * - L3
     - The order was given as five clk cycles of rst_n. It needs up to six edges, and with
       the 40 ns tester clock 160 ns holds only four.
     - low
     - The plan gives six edges. The memory test cannot run with test_mode high, since its
       mode is decoded with test_mode low.
     - bench run bist_reset
   * - L4
     - The core reset's assertion reaches the new synchronizer through the clear of the
       reset synchronizer, not only through the test_mode leg, and is untimed there. The
       sequencer's inputs are cleared by the same edge, so its own abort or any state can
       take bc_en low as early as edge k, which the stated edge k + 2 did not allow.
     - low
     - The plan describes the assertion as asynchronous and the release as the timed path,
       and gives A_BIST_EN's change from macro edge k + 2 to k + 5 with edge k + 1 clean in
       every case. The tail counter's load during the reset is stated.
     - bench run bist_reset; sign-off crossings and setup and hold

Releases 1.2 and 2.4 review
---------------------------

The plan's section Reset order of the memory test, which carries 3.1's order to 1.1's
function at 133 MHz (1.2, with 1.0's flow settings and reset net) and to 2.3's layout
settings (2.4), was reviewed by a reader who had no part in it and had only the requirements
and the plan. The reader worked a reset at every point of a running test at 133 and 150 MHz,
power-up, test_mode, scan shift, bist_start held through a reset and reg_rst_n alone, and
recomputed the timing figures. The order held in each release. Rows M1 to M5 are the
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - With clk stopped while rst_n is low, as with a clock that starts only at release, the
       sequencer is reset only at the third edge after release while the collars and the
       flags leave their clear at once, so A_BIST_EN can be random next to a test access.
     - medium
     - None in the design. The reset must be held for 160 ns with both clocks running, which
       the interface note now says, and gives the order at least 21 edges.
     - bench resets run (power-up from a random state with both clocks running)
   * - M2
     - Scan shift moves A_BIST_EN and the enables on shift edges with the macro clock open.
     - medium
     - As row L1, a known weakness in every release.
     - known weaknesses below
   * - M3
     - The plan's timing sums stopped at the collars' reset pins and left out the
       registers' clear-to-output, the wire to the macro, derate and uncertainty.
     - low
     - The plan gives the arrival at the macro enables with a 5% late derate, and adds the
       macro's setup and the clock uncertainty: 5.90 ns against 6.52 ns in 1.2, and 4.53 ns
       in 1.3.
     - own reset order check (make check-reset-order); sign-off setup and hold
   * - M4
     - The interface note gave 2.3's and 3.0's reset arrival (2.7 and 2.13 ns), which 2.4
       and 3.1 differ from (2.55 and 3.20 ns), and none for 1.2.
     - low
     - The interface note gives each release's arrival.
     - make reset-arrival
   * - M5
     - The plan's closing size paragraph fitted 3.1 alone.
     - low
     - It gives each release's cell count and layout settings.
     - sign-off size (synth_cells)

Known weaknesses
----------------

- Release 1.0 stores its spectra in 12-bit words at the transform's scale. A chip of
  constant full amplitude and random phase keeps a per-component deviation of about its
  peak through the scaled transform, so the model's workload case clamps 158 to 180 of 4,096
  components per target (largest 3,298 to 4,114), and the transform flag is set on every
  workload report. An earlier version of this note gave 10 to 18, which was wrong. R2's fix
  holds for the refocused output, not for this store. Release 1.1 stores a quarter of the
  output and clamps none of them (section Release 1.1 review, and the plan).
- Scaled samples lie in -1,024 to 1,024, so the chip exponent leaves one guard bit, and the
  input and output saturation flags can never be set. They stay, at a few cells, as checks.
- The CORDIC never shifts a small correlation up, so below 2^16 its angle error grows to
  about 140 of 65,536. A zero correlation (an impulse chip) reads as 18,182, centroid bin 9
  at N = 32.
- One word of -32,768 makes the peak 32,768, so e = 6 and every sample lands at 512 or less:
  a random-phase chip at 32,767 then stores at most 531 instead of 998. Taking the peak as
  min(32,767, ...) would avoid it, and no release does.
- The candidate grid never tries RATE_CENTRE itself (offsets are odd multiples of half a
  step), and fine passes reach only odd sixteenths.
- Release 2.1's worst setup path in func and bist is a reset recovery check (+0.690 ns, run
  release_2_1): ``u_test_ctrl/u_rst_sync/stage_last`` through the test_mode multiplexer and 26
  buffers in series (load_slew and rebuffer cells, 18 of them sg13g2_buf_2, 4.94 ns) to the
  RESET_B of ``u_fetch/m_axi_rready``. Release 2.0's worst recovery check in the same run is
  +1.124 ns. The core reset is grown by repair instead of built as a planned tree from the
  synchronizer. A metal-only change cannot move or size those buffers, so 2.2 keeps it.
  Release 2.3, the next revision of the base layers, builds the core reset as a tree of four
  buffer stages from the multiplexer, placed after global placement and kept from repair
  (plan, section Release 2.3 base layers).
- The plan set 2.1's skew budget at 0.25 ns after the own clock tree check had failed
  gated_trial_8 at 0.15 ns (0.220 ns measured against 2.0's 0.161 ns). The cause is the wire
  from each register gate to its sg13g2_buf_4, whose delay the tree builder balances by
  estimate. Two trials narrowed it to 0.205 and 0.189 ns for more insertion and tree cells and
  were not kept (runs/gated_layout.rst). Release 2.3 derives its budget before its layout run
  (0.24 ns) from the builder's result and the growth measured after routing.
- 2.1's clock tree lost only 0.6 mW against 2.0: its 676 gates, with at most eight registers
  each on 181 enables, stand at the leaves, so the tree above them still reaches 5,198 sinks
  and toggles every cycle. Release 2.3 cuts the always-toggling sinks to 4,581 with the
  register file's RTL gate and up to eight registers behind each inferred gate, and keeps the
  gates at the leaves, since placement already holds each gate's registers together (plan).
- Releases 1.1, 1.2, 2.0 and 2.1 square the level's high byte into 15 bits, while 1.1's
  rounding lets q reach 65,535. Every output with q from 46,592 up adds 2^31 too little to
  its pass's sharpness, so a pass whose outputs reach that level is summed short and can lose
  the best pass to one that does not. No committed case of 1.1 reaches that level; the first
  bench of release 2.2's level clamp case did (beat 2 of the E8 ship 2^31 under the model).
  Releases 2.2 and 1.3 keep the square's bit 15 (plan, sections Release 2.2 level clamp flag
  and Release 1.3).
- rst_n asserts through the multiplexer and the reset net, 2.67 ns at slow in release 1.3,
  2.55 ns in 2.4 and 3.20 ns in 3.1, so a handshake at a clk edge inside that window can
  still complete at a port whose register has not yet cleared, and is then lost to the reset
  (row H3).
- A COMMIT in the exact clk cycle of a descriptor's entry into fetch is not forced by the
  bench. The rule that the snapshot takes the older set follows from both registers loading
  at one edge, and sign-off times the path between them for hold (row H8).
- Release 3.0's clock tree settings came from a series of layout trials (runs/release_3_0.rst).
  The builder's insertion moved between 1.76 and 2.10 ns, and its depth between 8 and 30
  stages, with changes elsewhere that had no reason to move it, so a later change anywhere
  ahead of the tree can move the skew and insertion again and must be judged on the routed
  layout. 3.0 met its budgets with 0.045 ns of skew and 0.18 ns of insertion to spare. Its
  twelve macro clock pins spread over 0.101 ns at slow, which no budget bounds.
- In scan shift, in every release, the macro clock gate is open through scan_en while the
  macros' enables and A_BIST_EN shift chain data, so the macros see random accesses and
  changes of A_BIST_EN next to them (row L1). Their contents are not kept across scan test.
