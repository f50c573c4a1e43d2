Unurgunite-MTR verification
===========================

The top-level testbench ``mtr_tb`` drives ``mtr_top`` at its ports and checks every report
and chip beat that leaves it against the reference model's expectations in ``tests/cases``.
It stands in for the descriptor source, the AXI4 fabric, the stream sink and the register
host, and the twelve macros run on our behavioural model of RM_IHPSG13_1P_256x48_c2_bm_bist.
The bench never looks inside the design, so every check below is made at the ports or at
the macro pins. One build serves all runs, and ``+test=NAME`` selects the run.

Bench parts
-----------

- The descriptor source offers descriptors from a list, keeps an offer stable until it is
  taken and, where a run asks for it, leaves random gaps and puts random values in the
  ignored bits 63:48.
- The AXI4 slave serves the case's scene from ``mem_base``. A beat outside the scene returns
  DECERR with zero data, and a beat in the case's SLVERR or DECERR window returns that
  response with random data, which the design must count as two zero samples. arready and
  rvalid can be held off at random, and one target's last read beat can be held back on
  purpose.
- The stream sink drives tready at random or holds it low for a long stretch.
- The register host follows the four-phase handshake on reg_clk. In the regs run it keeps
  reg_req up for a few cycles after reg_ack, puts random values on the address and data
  while idle, and moves every reg_clk edge by up to 1.5 ns against clk.
- The macro model gives one-cycle reads, the bit mask and write-through, selects the BIST
  port with A_BIST_EN, and holds A_DOUT between reads. It raises ``$error`` on any access
  (A_MEN or A_BIST_MEN high) at the last clock edge with the old A_BIST_EN level, the first
  edge with the new level, or the edge after it, from its third clock edge on. It also
  raises ``$error`` on a functional access other than a whole-word write while fetch fills
  its bank. A fill runs from the whole-word write to address 0 up to the one to address 255,
  in the order in which a chip's beats arrive. A fill that rst_n cuts short starts again at
  address 0, and A_BIST_EN ends a fill.
  ``+sram_fault=TEXT`` picks the instances whose path contains TEXT (``/`` and ``.`` match
  each other), ``+sram_fault_kind=data`` makes bit ``+sram_fault_bit`` read as 1, and
  ``mask`` keeps that mask bit enabled on every write.

Each source of randomness has its own generator seeded from ``+seed``, and the host and the
test steps act 1 ns after a clock edge, so the stimulus is the same in every simulator.

Checks in every run
-------------------

- Every report and chip beat equals the expected word of its descriptor. Reports come in
  descriptor order and m_axis_tlast is high on beat 1,027 of a target only.
- The commit count in report beat 0 lies between the commits acknowledged before the
  target could enter fetch (its acceptance, or the end of the previous target's fill) and
  the commits requested before its first read address. That commit must have held one whole
  configuration set of the case, and the beats are compared with that set's expectations.
- A commit of the reset values (count 0, or a COMMIT of all-zero staging registers) puts
  every bin of the chip at byte address 0. No case maps a scene word below 4N bytes, so every
  read beat is a DECERR and the chip holds zeros. The bench then works out the whole target
  itself: r0 = a0 = 0, flags 0x03, chip exponent -10, best pass 2 (every pass ties at zero
  sharpness), rate 0, output exponent 0, centroid angle 18,182 (the sum of the CORDIC step
  angles, so n_dc = 9), zero velocity and offset, and a zero chip. A case whose scene does
  reach those addresses fails such a report.
- The read bursts of each target are exactly those of the plan's chip placement for its
  set, bin by bin, twice, split at 4 KB boundaries. Addresses are multiples of 8, arlen is
  at most N/2 - 1, no burst crosses 4 KB and at most four bursts are outstanding. A report
  may only start after its target's last read beat.
- arvalid with its address and length, and tvalid with its data and tlast, stay stable until
  accepted. det_ready, arvalid, rready, tvalid and reg_ack are never unknown after reset.
- det_ready is low from the fifth cycle after bist_mode rises, and is not held low for more
  than eight cycles while fewer than four descriptors wait (outside reset release and bist
  mode).
- While rst_n is low, det_ready, m_axi_arvalid, m_axi_rready, m_axis_tvalid, bist_done and
  bist_fail are low, both 0.1 ns after rst_n falls and at every clk edge. reg_ack is low while
  reg_rst_n is low. The first edge of the starting reset is not judged, because it may still
  show a random start state.
- reg_ack never rises without a request, stays high with stable reg_rdata until reg_req
  falls, and falls within 400 reg_clk cycles of it.
- A watchdog ends a run that passes its cycle budget or shows no port progress for 60,000
  cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 38 30 18

   * - Run
     - Drives
     - Checks
     - Passes when
   * - workload
     - the six workload targets back to back at +period_ns, fabric and sink always ready
     - beats, ordering, the mean interval between report starts from the second target on
     - all beats match and the interval is at most 39,000 cycles
   * - targets
     - the point, smeared, impulse_random and centroid_edge cases one after another, 10%
       random stalls on arready, rvalid and tready
     - beats, ordering, bursts, idle STATUS and commit count at the end
     - all beats match
   * - stalls
     - the workload case with 40% arready and rvalid stalls, 30% tready stalls, 30% gaps and
       random bits 63:48 on the descriptors, seven descriptors offered at once, then tready
       low for 40,000 cycles at chip beat 500 of the first target
     - the queue stops at four waiting descriptors with STATUS bits 1:0 = 10; the first
       target's beats after the stall, which the second target's final pass would overwrite
       if it did not wait for the drain; both targets' beats
     - both targets match; the run ends with the rest still queued
   * - edges
     - the edges and geometry cases, 15% stalls on arready and rvalid, 10% on tready
     - scene edges and clamps, the 4 KB split, SLVERR and DECERR beats, the geometry flag
     - all beats match
   * - regs
     - reg_clk with random phase, 1.5 ns edge jitter and a slow drift against clk
     - reset values of all 64 addresses, walking ones in every staging register, random
       values, walking ones on the address, writes to unlisted and read-only addresses, 257
       commits, all against a register shadow
     - every read matches the shadow
   * - config
     - the config case, with commits alternating between its two sets: one across the start
       of each of the four targets (held descriptor or held last read beat released 0 to 13
       cycles after the commit request), one in each sweep, one in each of the first
       target's 18 passes, four in the second target's passes and one in each drain
     - commit count bounds, whole-set match and bursts of every target
     - all beats match
   * - resets
     - both resets from a random start state (``+verilator+rand+reset+2``); rst_n alone at 15
       delays from a register request (read, write or COMMIT) during fetch, with a descriptor
       held across the release; rst_n alone 3,500 cycles after a full-scale target's fill
       (in pass 2), with a descriptor held across the release that then runs on the reset
       live set; reg_rst_n alone at 9 delays while that target runs, the host repeating the
       access across the release; rst_n alone in the drain; both resets together at 4 delays
       from a write; every reset 160 ns long
     - outputs low in reset; the access is carried out once, before the reset if its
       acknowledge was seen and after the release if the reset came within 46.5 ns of the
       request (the earliest the clk side can see it); a repeated COMMIT after reg_rst_n
       counts one or two; after both resets nothing was carried out; the reset-set target
       matches the bench's own report up to chip beat 500, so its output exponent is 0 and
       owes nothing to the peak of the pass that rst_n cut; at least one report of the
       reset set was checked; the last target matches
     - all checks hold
   * - bist
     - bist_mode dropped 600 cycles into a test, then a whole test with a descriptor waiting
       on the port, then that descriptor
     - no done after the abort, BIST_STATUS while running and after, no descriptor taken in
       bist mode, the later target's beats
     - BIST_STATUS = 0x00010000 and the target matches
   * - bist_fault (two runs)
     - a stuck-at-1 data bit 29 in u_chip_pair2/u_ram1, and a mask bit 6 stuck at enabled in
       u_out_pair1/u_ram0
     - bist_fail and exactly the faulty macro's fail bit (bits 6 and 10)
     - BIST_STATUS shows done, fail and that bit only
   * - bist_midpass
     - bist_mode and bist_start raised 5,000 cycles into the first target's passes, a second
       descriptor offered meanwhile
     - no test runs and no done until the target's last beat, the target's beats, a clean
       test afterwards, the held descriptor taken once bist_mode falls
     - all checks hold and the A_BIST_EN guard stays quiet

Benches of releases 1.3, 2.4 and 3.1
------------------------------------

Releases 1.3, 2.4 and 3.1 patch the bench of the release that each replaces: the patches of
eco/release_1_2 and eco/release_1_3 apply to 1.1's bench for 1.3, and 3.1's
(eco/release_3_1) to 2.3's, which 2.4 shares. Both add the same three parts to the resets
run, and 1.3 adds the level_square case.

The resets run now starts from the simulator's random state with both resets high and both
clocks running for six reg_clk cycles, then pulls both resets for 160 ns, commits a
configuration and checks one target against the reference. Collars and a macro clock gate
that start inside a test access must keep the A_BIST_EN rule when the resets first fall.
The macro models' A_BIST_EN guard judges every macro edge after rst_n first falls, taking the
last edge before it as the previous edge. The port monitors and the design's assertions
judge nothing before each reset first falls, since the state is random until then.

The resets run also pulls rst_n in pass 17 of the store_clamp case's descriptor 3, 34,500
cycles after its chip is read, while the pass's running peak is at 2048 or more (from about
33,980 cycles to the pass's end at 35,000), and holds that descriptor across the release.
The held target runs on the reset live set, so its report must show output exponent 2, which
it does only if the reset clears the running peak. No workload or ship case reaches that
peak, and the step depends on the pass timing staying within about 500 cycles of today's.

The memory tests cut by rst_n come at the end of the run. One whole test gives the length
(7,695 cycles from bist_start to bist_done). rst_n is then pulled for 160 ns, falling and
rising at least 1 ns clear of a clk edge, at every cycle from 0 to 24 after bist_start (the
wait, the hold, the rise of A_BIST_EN and the first accesses), at four points of the march
drawn from the seed, and 20, 12, 8, 6, 5, 4, 3, 2 and 1 cycles before bist_done (the fall of
A_BIST_EN). bist_start
alternately stays high through the release or falls while rst_n is low.

- Checks: no done before the cut, BIST_STATUS running before a deep cut, bist_done and
  bist_fail low in reset and for 64 cycles after it, BIST_STATUS zero after a cut with
  bist_start dropped (a held bist_start starts a new test, whose done and fail bits must be
  clear), then two targets after the last cut against the reference, and a last whole test
  with done and no fail.
- The det_ready check counts a release with bist_mode high as a rise of bist_mode, since
  bist_mode passes a synchronizer that rst_n clears (interface note, row First cycle after
  a reset ends).
- Seen to fail: with 1.1's RTL and 1.3's bench without the level_square case, and with 2.3's
  RTL and 3.1's bench, the resets run stops at the cut 12 cycles after bist_start with "access
  in the cycle before A_BIST_EN went from 1 to 0" (runs unmended_1_1 and unmended_2_3). With
  the repaired RTL it passes.
- Sign-off starts the bench from one random state, so one power-up is judged a run, and the
  netlist runs add four starts each. Of 200 simulator seeds of the power-up alone, 79 failed
  with the RTL before the repair on each line and none after it (run power_up_seeds).
  The power-up is tried with bist_mode, bist_start and test_mode low, and the resets fall
  1 ns after a clk edge.

The store_clamp run of 1.3's bench then runs the level_square case (tests/cases/README.rst)
from a fresh power-on, with no stalls. Its two targets are gathered by a walk of one range
bin per frequency bin into single outputs with q of 47,852 and 65,535. The first report's
sharpness and the second target's best pass, output exponent and chip depend on the level's
square holding 16 bits, and the case's generator fails unless a square 2^31 short for each
such output changes them. With 1.2's RTL the run stops at the first target's report beat 2
(``0x087bc990`` against ``0x887bc990``), and with 1.3's it passes (runs unmended_1_2 and
record_r13).

``make r13-level-check`` (eco/release_1_3/sharp_level_tb.sv, in CI) drives the copy's
``mtr_sharp`` alone through 149,344 cycles: one single-output pass at every level from 0 to
65,535, every I and every Q from -16,384 to 16,383 with the other at 0, the four corners and
the inputs either side of the clamp at a power of 2^26, passes whose sum stays just under
and just over 2^44 - 1 and one far past 2^45, and the best pass with ties. Each result is
compared with q = min(65535, (I^2 + Q^2 + 512) >> 10) summed and saturated as the plan
specifies. With 1.2's ``mtr_sharp`` it fails first at q = 46,592 (309,774 mismatches).
3.1's ``mtr_sharp``, which 2.4 shares, passes a copy of the bench that declares 3.1's level
flag output (run level_check).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Line
     - Run
     - Meaning
   * - ``FIGURE target_cycles N``
     - workload
     - mean clk cycles between report starts of targets 1 to 5, rounded (bench_target_cycles)
   * - ``FIGURE peak_from_ns N``, ``FIGURE peak_to_ns N``
     - workload
     - simulation time of the report starts of target 1 and of the last target, the window
       over which sign-off takes power and drop

Every run that ends idle checks the macro clock gate at the SRAM models' clock pins. The
macros may see at most TAIL_CYCLES + 1 = 4 clock edges after the last stream beat, and none
in a further 64 idle cycles. The bist_fault runs check the same 64 cycles after the memory
test. The models count their edges into a package, so the check needs no design hierarchy
and runs unchanged on the netlists.

The centroid_edge case drives the correlation sums to exactly -2^29 (first target, C_I) and
-2^27 (second target, C_Q), where the CORDIC's normalisation changes its shift. The CORDIC's
own unit bench covers -2^b on each axis for every b from 22 to 35.

The runs also print each case they load, the report start cycles, the memory test length,
and for each reset the release-to-acceptance delay of the held descriptor.

Seeing the checks fail
----------------------

Each check below was seen to fail once on a bad input: a one-line change to a copy of the
RTL, a changed copy of a case file, or a changed copy of the bench. The copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Bad input
   * - beat compare
     - one bit flipped in an expected chip word
   * - tlast position
     - the drain drives m_axis_tlast low
   * - commit count bounds
     - COMMIT adds two to the count
   * - whole set, and reads of the reported set
     - the bench leaves out the workload's commit; the bench shifts the set of the reads
   * - burst plan, multiple of 8, length, 4 KB, four outstanding
     - fetch adds 8 or 4 to the address, reads one beat too many, never splits, allows five
       bursts
   * - arvalid and tvalid hold rules
     - fetch drops arvalid without arready; the drain reloads its output while stalled
   * - det_ready in bist mode and with room in the queue
     - the queue ignores bist_mode; the queue stops at three; det_ready stuck low
   * - outputs low in reset
     - m_axis_tvalid resets high
   * - register shadow, protocol and stability
     - unlisted addresses read their own address; reg_ack falls early or never; reg_rdata
       toggles while reg_ack is high
   * - STATUS at idle
     - the reports counter counts by two
   * - access once across rst_n, nothing across both resets
     - the clk side's request synchronizer resets high
   * - A_BIST_EN guard
     - A_BIST_MEN rises in the cycle after A_BIST_EN
   * - fill ownership in the macro model
     - the enable of u_chip_pair2's bank 0 macro held high
   * - report of the reset set
     - the sharpness unit's running peak keeps its value through rst_n (a non-zero output
       exponent reported, 0 expected)
   * - reset values with a scene at address 0, and a reset-set report in the resets run
     - a copy of the workload case with mem_base 0; the bench takes the held descriptor
       after the commit instead of across the release
   * - memory test waits, abort, fail bits
     - the test starts without waiting for idle; dropping bist_mode does not abort; a fault
       on bit 48, which does not exist; no ``+sram_fault``
   * - throughput limit
     - the limit lowered to 37,000 cycles
   * - case files
     - an expected file one word short, a missing scene, a report origin that disagrees with
       the placement
   * - watchdog
     - the drain never raises m_axis_tvalid
   * - macro clock gate
     - the gate's tail counter stuck at 1 (8 of 11 runs fail)
   * - CORDIC at a sum of -2^b
     - the normalisation's test of the x component at bit 29 removed (targets fails on
       centroid_edge, and the unit bench on two vectors)

No bad input was tried for the checks on unknown outputs, a stream beat or a read address
with no descriptor, a report before its reads, reg_ack without an access, the BIST_STATUS
running bit, and the run's cycle limit.

Mutants that no port sequence shows
-----------------------------------

Two mutants of the fetch unit survive the bench, and ``make formal`` proves that they change
nothing where the fetch is read.

- The AXI error and input saturation flags cleared in IDLE rather than in CLAMP. The flags
  leave the fetch only with the fill, which the search samples when fill_done is high, and
  fill_done is high only in HANDOVER. Both versions leave CLAMP with the flags low and set
  them alike from there, so they differ only in IDLE and CLAMP, where nothing reads them.
- The beat counter without a reset. Every sweep clears it before its first beat, so the end
  of a sweep is seen alike, and between sweeps the stale count reaches only the fill address,
  which a macro takes only while its write enable is high.

Each proof runs the fetch unit with a shadow copy of the mutated register beside the real one
and shows by k-induction that they agree wherever they are read. A shadow that really
differs (flags cleared in DONE, a count never cleared) does not pass.

Release 2.2 adds two mutants of the level clamp flag, made by hand since sign-off's sample
drew none on the new lines, that no port sequence shows. They were run on release 2.2's bench
and both pass it.

- The flag set by any sample, not only by valid ones. Invalid samples that clamp come from
  pass 1 of the next target, from 2 to 2,018 cycles after the take and cleared by that
  target's ``best_clear`` 33 cycles after the last of them, and from pass 18, which repeats
  the best pass output for output and so clamps only where a search pass already set the
  flag. The first pass 1 sample reaches stage 1 in the take's own cycle, so the bench misses
  this mutant by zero cycles: a drain that took the result one cycle later would show it.
  That is how narrowly the mutant escapes the bench, not a margin of the design, which
  qualifies the flag and never lets pass 1 set it.
- The flag without a reset. Every take follows its own target's ``best_clear`` (the first
  one 4,498 cycles after power-on, and 4,461 cycles after a reset in the E8 ship), so no
  value from before it reaches a port. The own reset check watches the flag's flop in the
  final netlist.

No proof was written for these two, unlike the fetch mutants above.

Release 2.3 gates the configuration registers of ``mtr_regs`` by ``u_cfg_cg``, whose enable is
``do_access``. The regs run gained a case for it (``eco/release_2_3/tests_config_gate.patch``,
written from the interface note by a reader of the specification, not of the RTL): ten rounds
of patterns through all nine staging registers with back-to-back accesses, reads that must
change nothing, writes to 16 read-only and unused addresses, COMMITs right after a staging
write and back to back, a staging write right after a COMMIT, 4,000 idle cycles, and two
targets that must report the set committed last. It was seen to fail once with one expected
value changed (``staging write right after a commit: WALK_GAIN reads 00008421, expected
00008420``). The regs run grew from 59,727 to 158,186 clk cycles, and the twelve runs stay
within sign-off's limit.

Sign-off's draw of mutants falls on no line of the gate, so mutants of its enable and test
pin were made by hand in a copy of 2.3's source and run on the whole bench (sign-off's design
and bench checks):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Output
     - Bench
   * - enable tied low
     - no write lands
     - fails (6 of 16 items)
   * - enable one cycle late (``done_q``)
     - no write lands
     - fails
   * - enable two cycles late (``x_ack``)
     - no write lands
     - fails
   * - enable inverted
     - no write lands
     - fails
   * - enable on reads only (``do_access & ~x_we``)
     - no write lands
     - fails
   * - enable on odd addresses only (``do_access & x_addr[0]``)
     - half the registers never load
     - fails
   * - enable tied high (gate held open)
     - none
     - passes
   * - enable on the synchronized request (``req_sync``, open longer)
     - none
     - passes
   * - enable on writes only (``do_access & x_we``)
     - none
     - passes
   * - test pin tied low
     - none in func; the configuration registers would not shift
     - passes

Every mutant that changes an output fails a run, mostly with "commit count 0, expected a commit
from 1 to 1". The four that pass only open the gate in more cycles, close it in cycles that
change nothing, or act in shift, which no run enters. A gate held open costs the 450
registers' clock pins, about 2.9 mW by the power tables of 2.2 and 2.3, and changes no output:
sign-off's rtl check, run with the held-open mutant as the RTL against 2.3's final netlist
(run proof_held_open), proved 144 of 144 outputs and the clocks, resets and sets of 8,426 of
8,426 registers equal, with 7,772 of 8,427 next states by proof and the rest over 64 random
runs of 20,000 cycles without a difference, as for the RTL itself. The test pin tied low is
the scan shift check's to find, on a netlist where it would stop 450 registers from shifting.
It was not run on such a netlist.

Not tested
----------

- The pass-bound assertions (96-cycle tail, 2,144-cycle pass) live in ``mtr_search``. The
  bench sees only the interval between reports.
- The exact clk cycle in which a descriptor enters fetch is not visible, so a COMMIT in that
  same cycle is covered by the commit-count bounds, not by the rule that the older set wins.
- A target on the reset live set is checked only with a zero chip. A case with an all-zero
  set and a scene at address 0 would check that configuration on real data.
- The bist_fault runs cover one data fault and one mask fault in two of the twelve macros.
  Address decoder faults and coupling faults are not injected.
- The bench checks that det_ready rises again once fewer than four descriptors wait, with
  eight cycles of grace. A queue that drops det_ready for a cycle or two near full passes.
- Scan shift and the scan chains: test_mode and scan_en stay low in every run, and scan_out is
  not judged.
- Clock periods other than +period_ns and 20 ns, and any timing of the ports within a cycle.
