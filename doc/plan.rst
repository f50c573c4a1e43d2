Unurgunite-MTR plan
===================

Unurgunite-MTR refocuses and relocates moving ships that the detector of an onboard SAR
processor has found. For each detection it fetches a chip of 2,048 complex samples around the
hit, searches a bank of azimuth FM rates for the sharpest image, measures the Doppler
centroid, and streams the refocused chip with a report. The block is built flat in IHP SG13G2
at 133 MHz, with about 49,000 cells around twelve 256x48 single-port SRAMs. This plan is the
specification: what the ports and registers show is in the interface note, and every rule
that the model, the RTL and the bench share is here.

The RTL was frozen at commit 895ba05. From then on an RTL change needs a reason from a
report, a review or a failing test, and the outline below is fixed.

N is the transform length and R = 2048/N the range bins of a chip. The first synthesis set
N = 32, so R = 64 (section Units). The RTL takes N = 32 or 64 from ``mtr_pkg``.

Data flow
---------

A target passes through three stages, which overlap across targets.

- Fetch takes a descriptor from the four-entry queue, places the chip, reads it twice over
  AXI4 and writes it, scaled to 12-bit I/Q, into the idle chip bank.
- Search runs 18 passes over the filled bank and writes the refocused chip into the output
  bank in the last one.
- Drain streams the report and the output bank.

While search works on one chip bank, fetch fills the other. The banks swap when the fill is
complete and the searched target's pass 18 has issued its last read.

Datapath arithmetic
-------------------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right (floor), ``sat_w(x)``
clamps x to the signed w-bit range, and ``bitlen(x)`` is the number of bits of a
non-negative x (bitlen(0) = 0). Products and sums are exact unless a width is given.

Chip placement
~~~~~~~~~~~~~~

For a descriptor with range bin ``rb`` and azimuth line ``az``:

- r0 = max(0, min(rb - R/2, SCENE_BINS - R))
- a0 = max(0, min(az - N/2, SCENE_LINES - N)), with bit 0 then cleared
- the geometry flag is set if SCENE_BINS < R, SCENE_LINES < N or SCENE_LINES is odd

Range bin i of the chip (0 <= i < R) starts at byte address
A_i = SCENE_BASE + (r0 + i) x SCENE_STRIDE + 4 a0, computed modulo 2^32 with bits 2:0 of base
and stride taken as zero. Its N samples are 4N bytes. If they cross a 4 KB boundary, the bin
is read as two bursts, the first of (4096 - A_i mod 4096)/8 beats. Bursts go out in order of
bins, and each sweep issues the same bursts.

Fetch sweeps and exponent
~~~~~~~~~~~~~~~~~~~~~~~~~

A beat that returns SLVERR or DECERR counts as two zero samples and sets the AXI error flag.

- Sweep 1 finds peak = the largest ``|I|`` or ``|Q|`` of the chip's N R/2 beats (``|-32768|`` = 32768).
- The chip exponent is e = bitlen(peak) - 10, from -10 to 6.
- Sweep 2 scales each component v to s = v << -e if e <= 0, else
  (v + 2^(e-1)) >>> e. The result is sat_12(s), which sets the input saturation flag when it
  clamps.

The peak then lands at 10 bits (at most 1,024 after rounding), which leaves a guard bit in
the 12-bit word for transform growth and refocusing gain.

Chip bank layout
~~~~~~~~~~~~~~~~

Sample n of range bin r lives in group g = r mod 4, at address (r div 4) x N/2 + n div 2,
in the lower half (bits 23:0) if n is even and the upper half (bits 47:24) if n is odd. A half
holds I in bits 11:0 and Q in bits 23:12. The output bank uses the same layout.

Transform
~~~~~~~~~

The transform is a radix-2^2 decimation in frequency over N points with one scaling bit on
every second stage. Its input is 12-bit, its output is 15-bit and in bit-reversed order.
Forward and inverse share it: the inverse conjugates the input and the output. The inverse
negates Q exactly on the way in (-2,048 enters as +2,048), and applies sat_15 after
conjugating the output.

Twiddle W(t) for 0 <= t < N has real part floor(16384 cos(2 pi t/N) + 0.5) and imaginary
part -floor(16384 sin(2 pi t/N) + 0.5). A product a x W is rounded per component as
(v + 8192) >>> 14.

With x the input array (conjugated for the inverse), for each stage pair p = 0, 1, ... while
blocks are four or more long, with L = N / 4^p and Q = L/4, for every block of L elements:

1. First butterfly: for n < L/2, (x[n], x[n + L/2]) becomes (x[n] + x[n + L/2], x[n] - x[n + L/2]).
2. Second butterfly: in each half of the block, for n < Q, (a, b) = (x[n], x[n + Q]) becomes
   (a + b', a - b'), where b' = b in the first half and b' = -j b in the second half.
3. Scaling: every component v becomes (v + 1) >>> 1.
4. Twiddle, unless no stage follows: the element at offset qQ + n of the block
   (quarter q, 0 <= n < Q) is multiplied by W(n x r_q x N/L), with r = (0, 2, 1, 3)
   by quarter.

At N = 32 a last radix-2 stage follows on blocks of two: (x[0], x[1]) becomes
(x[0] + x[1], x[0] - x[1]), with no scaling. The element at position k then holds
frequency bitrev(k). Each output component is sat_15, which sets the transform flag when it
clamps. Intermediate values are kept exact: they fit in 18 bits.

Forward pass
~~~~~~~~~~~~

Pass 1 reads each range bin's N time samples in order, transforms them, and writes output
position k of bin r to sample bitrev(k) of the same bin. Each output component v is stored as
sat_12((v + 2) >>> 2), and a clamp sets the transform flag. The bank then holds each bin's
spectrum in natural frequency order, at a quarter of the transform's scale. Release 1.0
stored sat_12(v) (section Release 1.1 change).

On the way in, pass 1 sums the lag-one correlation over the chip's time samples:

- C_I = sum over r and n = 1..N-1 of I[n] I[n-1] + Q[n] Q[n-1]
- C_Q = sum over r and n = 1..N-1 of Q[n] I[n-1] - I[n] Q[n-1]

Both fit in 36 bits.

Centroid
~~~~~~~~

The centroid angle theta, signed 16-bit in 2^-16 turns, is a vectoring CORDIC on (C_I, C_Q):

1. s = max(0, bitlen(max(``|C_I|``, ``|C_Q|``)) - 22); X = C_I >>> s; Y = C_Q >>> s; z = 0.
2. If X < 0: X = -X, Y = -Y, z = 32768.
3. For i = 0 to 15: if Y >= 0, then (X, Y, z) = (X + (Y >>> i), Y - (X >>> i), z + A[i]),
   else (X - (Y >>> i), Y + (X >>> i), z - A[i]). Both updates use the old X and Y.
   A[i] = floor(65536 atan(2^-i) / (2 pi) + 0.5).
4. theta = z mod 2^16, read as signed.

From theta and the target's configuration snapshot:

- centroid bin n_dc = ((theta x N + 32768) >>> 16) mod N
- walk_dc = (theta x WALK_DC_SCALE) >>> 16
- radial velocity = (theta x VEL_SCALE) >>> 16
- azimuth offset = (theta x OFFSET_SCALE) >>> 16
- relocated line = (az + azimuth offset) mod 2^16, with az from the descriptor

Signed frequency
~~~~~~~~~~~~~~~~

Bin k of a spectrum has signed frequency k_s = ((k - n_dc + N/2) mod N) - N/2, so a target's
spectrum around the centroid is never split at the wrap.

Candidates
~~~~~~~~~~

A candidate is an offset u, in sixteenths of RATE_STEP:

- passes 2 to 9 (coarse, c = 0 to 7): u = 16c - 56
- passes 10 to 17 (fine, j = 0 to 7): u = u_best + 2j - 7, with u_best the best coarse pass's
- pass 18: the u of the best of passes 2 to 17

For a candidate, rate p = (RATE_CENTRE + ((u x RATE_STEP) >>> 4)) mod 2^32, and walk
w = sat_16(walk_dc + WALK_GAIN x u), in 2^-12 range bins per frequency bin.

Search pass
~~~~~~~~~~~

A search pass reads, for each output range bin r = 0..R-1 and each frequency k = 0..N-1
in that order, two adjacent bins of the stored spectra:

- d = w x k_s; m = d >>> 12; f = (d >>> 6) mod 64
- a = r + m and b = a + 1; X_a and X_b are the stored samples at frequency k, or zero for a
  bin outside 0..R-1 (then no read is made)
- interpolation, per component: v = (X_a (64 - f) + X_b f + 32) >>> 6
- phase: phi = (p x k_s^2) mod 2^32 and idx = phi >>> 22 (10 bits)
- rotation by the table: I' = sat_12((I c + Q s + 1024) >>> 11),
  Q' = sat_12((Q c - I s + 1024) >>> 11), with c = COS[idx] and s = SIN[idx]; a clamp sets
  the phase flag
- inverse transform of each bin's N rotated samples

The table is built from S[i] = floor(2047 sin(2 pi i/1024) + 0.5) for i = 0..256: SIN[i] is
S[i] for i <= 256, S[512 - i] for i <= 512, -S[i - 512] for i <= 768 and -S[1024 - i] above,
and COS[i] = SIN[(i + 256) mod 1024].

Two adjacent bins always lie in different groups, so both reads happen in one cycle.

Sharpness, peak and best pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each inverse output y (15-bit I and Q):

- q = min(65535, (I^2 + Q^2 + 512) >>> 10), which is release 1.0's q, (I^2 + Q^2 + 8192) >>> 14,
  at the quarter-scale store
- the pass's sharpness is min(2^44 - 1, the sum of q^2 over the pass), which never wraps
- the pass's peak is the largest ``|I|`` or ``|Q|`` of the pass

The best coarse pass is the one of passes 2 to 9 with the highest sharpness, and the best pass
the one of passes 2 to 17. Ties keep the lower pass number.

Final pass
~~~~~~~~~~

Pass 18 repeats the best pass. The output exponent is e_o = max(0, bitlen(peak) - 11), with
the best pass's peak, and each output component is sat_12(v >>> e_o). The pass writes
position k of output bin r to sample bitrev(k) of bin r of the output bank. The output flag is
set if a clamp happens. The report carries p, the sharpness and the pass number of the best
pass, and e_o + 2 as the output exponent (release 1.0 reported e_o, section Release 1.1
change).

Pass schedule and throughput
----------------------------

A pass issues one read a cycle, 2,048 in all. Its last result must arrive at most 96 cycles
after its last read, so a pass takes at most 2,144 cycles. The tail is shared out as follows at
N = 64, the longer transform. At N = 32 the transform takes 42 cycles and 38 are spare.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycles
   * - memory (address register, macro, capture and select)
     - 3
   * - interpolator
     - 4
   * - phase rotation
     - 3
   * - transform (63 in delay lines, 6 in butterflies, two 3-cycle twiddle stages)
     - 75
   * - sharpness
     - 6
   * - spare
     - 5

Passes that do not depend on each other go back to back, so the tail is paid only at the
dependencies: forward to coarse, coarse to fine, fine to final, and final to the next target's
forward pass where the output bank is still in use. A target then takes 18 x 2,048 + 4 x 96
= 37,248 cycles, 3,570 targets a second at 133 MHz. The serial bound is 18 x 2,144 = 38,592,
under the specification's 39,000. Each sweep of the next target's fetch takes about 1,100
cycles with a ready fabric, and the drain 1,028 with a ready sink, so both hide behind search.
``mtr_search`` asserts the tail and pass bounds on every pass.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Module
     - Job
     - Estimate (cells)
   * - mtr_fft
     - radix-2^2 single-path delay-feedback transform, one sample a cycle, both directions
     - 8,000
   * - mtr_interp
     - walk shift per frequency and the two-tap interpolator
     - 1,200
   * - mtr_phase
     - quadratic phase, sine and cosine table, complex multiplier
     - 2,800
   * - mtr_sharp
     - rounded power, square, 44-bit saturating sum, peak and best-pass tracking
     - 1,500
   * - mtr_corr, mtr_cordic
     - lag-one correlator, CORDIC, centroid, walk, velocity and offset scaling
     - 3,600
   * - mtr_search
     - pass sequencing, candidates, bank ownership, chip and output bank addresses
     - 1,500
   * - mtr_fetch
     - chip placement, AXI4 read master, exponent sweep, scaling, bank writes
     - 2,000
   * - mtr_desc_queue
     - four-entry descriptor queue
     - 400
   * - mtr_drain
     - report assembly, output bank reads, AXI4-Stream
     - 1,200
   * - mtr_mem_pair
     - one face-to-face macro pair: read capture, bank and half select, write fan-out, BIST
       collar (six instances)
     - 2,500
   * - mtr_regs
     - register port handshake on reg_clk and register file on clk
     - 1,200
   * - mtr_mbist
     - March C- and write-mask controller for all twelve macros
     - 2,000
   * - mtr_test_ctrl
     - mode decode, clock gate test enable, reset bypass
     - 200
   * - wrappers
     - mtr_sram, mtr_clock_gate, mtr_sync, mtr_reset_sync
     -

The estimates sum to about 28,000 cells before timing repair, and the plan was 32,000. The
first synthesis (recorded in runs/) counted 51,241 cells at N = 64 and 49,240 at N = 32, with
buffers and ties. N = 32 comes nearer the planned size, so it is the design's size, and the
planned size is corrected to about 49,000 cells. The largest overruns are the transform
(11,603 cells at N = 32), the correlator with its CORDIC (6,621), the phase rotation (5,214),
the search controller (3,938) and the sharpness unit (2,993). The two twiddle multipliers
alone are about 7,000 cells. No function was cut to reach the planned figure.

Unit interfaces
~~~~~~~~~~~~~~~

Every unit uses ``clk`` and the synchronized ``rst_n``, and the shared sizes and records of
``mtr_pkg``. Streams are a valid bit with data, one element a cycle, without back-pressure.

- ``mtr_fft``: ``in_valid``, ``in_first`` (sample 0 of a frame), ``in_inverse``, ``in_tag``,
  ``in_i`` and ``in_q`` (12-bit); ``out_valid``, ``out_first``, ``out_inverse``, ``out_tag``,
  ``out_i`` and ``out_q`` (15-bit), ``out_sat``. A frame is N samples on consecutive cycles,
  with gaps allowed only between frames, and frames of both directions may follow each other
  directly. Output position k of a frame leaves exactly ``FFT_LATENCY`` cycles after input
  sample k. The tag (``TAG_W`` bits) and direction are taken at ``in_first`` and shown for the
  whole output frame.
- ``mtr_interp``: walk side ``ks_valid``, ``ks``, ``walk`` to ``shift_valid``, ``shift_m``,
  ``shift_f`` one cycle later; sample side ``in_valid``, ``in_f``, ``in_a_i``, ``in_a_q``,
  ``in_b_i``, ``in_b_q``, ``in_side`` to ``out_valid``, ``out_i``, ``out_q``, ``out_side``
  ``INTERP_LATENCY`` cycles later.
- ``mtr_phase``: issue side ``issue_valid``, ``issue_ks``, ``issue_rate``, taken
  ``MEM_LATENCY + INTERP_LATENCY`` cycles before the matching sample; sample side
  ``in_valid``, ``in_i``, ``in_q``, ``in_side`` to ``out_valid``, ``out_i``, ``out_q``,
  ``out_sat``, ``out_side`` ``PHASE_LATENCY`` cycles later.
- ``mtr_sharp``: ``in_valid``, ``in_last`` (last sample of a pass), ``in_pass``, ``in_i``,
  ``in_q``; ``best_clear``; ``result_valid`` with ``result_pass``, ``result_sharpness``,
  ``result_peak`` at most ``SHARP_LATENCY`` cycles after ``in_last``; ``best_pass``,
  ``best_sharpness``, ``best_peak`` over the passes since ``best_clear``.
- ``mtr_corr``: ``clear``, ``in_valid``, ``in_first`` (sample 0 of a range bin), ``in_i``,
  ``in_q``, ``finish``, the snapshot scales and ``hit_line``; ``result_valid`` with
  ``angle``, ``centroid_bin``, ``walk_dc``, ``velocity``, ``azimuth_offset``,
  ``relocated_line``. It runs ``mtr_cordic`` (``start``, ``x_in``, ``y_in`` to ``done``,
  ``angle``).
- ``mtr_search``: from fetch ``fill_we``, ``fill_bank``, ``fill_group``, ``fill_addr``,
  ``fill_data``, and ``fill_done`` with ``fill_target`` (``target_t``); to fetch
  ``bank_free[1:0]``; the ports of the four chip pairs and the write side of the two output
  pairs; from the drain ``out_free``; to the drain ``result_valid`` with ``result``
  (``result_t``); ``idle``.
- ``mtr_drain``: the result, the read side of the output pairs, the stream ports, and
  ``out_free``.
- ``mtr_mem_pair``: per macro ``en``, ``we``, ``addr``, ``wdata``, ``wmask``; ``rd_sel`` and
  ``rd_half`` taken with the read; ``rd_word`` (48-bit) and ``rd_sample`` (24-bit) valid
  in the third cycle after the request (request in cycle t, input registers at edge t+1,
  macro at edge t+2, capture at edge t+3); the BIST collar's lines from ``mtr_mbist`` and
  its two sticky fail bits.

Memories
--------

All twelve macros are RM_IHPSG13_1P_256x48_c2_bm_bist behind ``mtr_sram``, with A_DLY tied
high and A_CLK and A_BIST_CLK on the gated macro clock. Each pair sits in ``mtr_mem_pair``:

.. list-table::
   :header-rows: 1

   * - Pair instance
     - Macro u_ram0
     - Macro u_ram1
   * - u_chip_pair0 to u_chip_pair3
     - u_chip0_ram0 to u_chip0_ram3 (bank 0, group g)
     - u_chip1_ram0 to u_chip1_ram3 (bank 1, group g)
   * - u_out_pair0
     - u_out_ram0
     - u_out_ram1
   * - u_out_pair1
     - u_out_ram2
     - u_out_ram3

Ownership of a bank is exclusive: fetch or search for a chip bank, pass 18 or the drain for the
output bank. Fetch writes whole words. The forward pass and pass 18 write one 24-bit half at a
time with the bit mask. In the forward pass bin r is read from group r mod 4 while the output of
bin r-1 or r-2 is written to another group, which holds while the transform latency stays under
3N cycles. A chip pair selects the searched bank and the sample half in its channel, so only 24
read bits of each group leave it. The drain reads whole words from the output pairs.

To save power the macro clock stops when fetch, search, the drain and the memory test are all
idle. The macro clock pins then see at most TAIL_CYCLES = 3 edges after the one that serves the
last busy cycle (the drain is busy until its last beat is taken), and the clock restarts before
the next macro access.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional and bist
     - Shift
   * - clk
     - 7.518 ns (133 MHz), uncertainty 225 ps setup, 50 ps hold
     - 40 ns from the tester
   * - reg_clk
     - 20 ns, asynchronous to clk, uncertainty 0.6 ns setup, 50 ps hold
     - 40 ns from the tester

The register port crosses with a four-phase handshake. Only the request and acknowledge levels
pass through ``mtr_sync``. The address, write enable and write data sit in reg_clk registers
loaded while the port is idle, and the internal request rises one cycle after them. The clk
side takes them once it sees the synchronized request, carries out the access, sets the read
data and only then raises the acknowledge. The reg_clk side takes the read data once it sees
the synchronized acknowledge. These buses are qualified crossings, bounded by a
set_max_delay of one clk period.

Both resets assert asynchronously and release through ``mtr_reset_sync``. Their effect and
minimum length are in the interface note.

The modes are func, shift and bist. In shift, test_mode and scan_en are high, every clock gate
is open through its test pin, and both clock ports carry the tester's clock. test_mode also
replaces the synchronized resets by the reset pins. In bist, bist_mode is high and
``mtr_mbist`` runs at 133 MHz. bist_mode and bist_start pass through ``mtr_sync``.

The twelve macro clock pins hang on their own gated branch, which is balanced to arrive
0.5 to 1.0 ns before the register tree at the slow corner (about half that at the fast
corner, where every delay shrinks). Clock to data out of a macro is 5.3 to 5.6 ns at the
slow corner, so the early clock adds to the read path's margin and eases the macro's input
hold times.

Test
----

Full scan with sg13g2 scan flip-flops in eight chains: seven balanced chains on clk, within
5% (1,186 or 1,187 flip-flops each in the frozen design), and the eighth holding the reg_clk domain, so no lockup
latches are needed. No chain ends on a synchronizer's first stage. Clock gates are
sg13g2_slgcp_1 with the test pin on scan_en.

``mtr_mbist`` tests all twelve macros in parallel through their BIST ports. It runs March C-
(up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; either r0) with a solid and a checkerboard
background, then a write-mask step: it writes the inverse background under a checkerboard bit
mask, reads back the mixed word, and repeats with the complementary mask. Without that step a
mask bit stuck at enabled passes March C-, and half-word writes would corrupt the other
sample. Each pair's collar expands the pattern and compares locally, so only address,
operation and pattern lines are broadcast. A_MEN and A_BIST_MEN are low for one cycle before
and after each edge of A_BIST_EN. Fail bits are sticky, one a macro, and are summarized on
bist_fail.

Timing budget
-------------

At the slow corner a stage has 7.518 ns less 0.225 ns of uncertainty, about 0.35 ns of derate,
0.5 ns of clock to output and 0.2 ns of setup, so about 6.2 ns of logic, or 20 to 25 cells.
Multipliers of 12 x 12 bits and more are cut into two stages. Macro outputs go straight into a
register in the channel. Port inputs arrive 3.4 ns into the cycle at worst, so they meet a
register within about 3 ns of wire and buffering.

Floorplan
---------

The core is 2,336.16 x 1,459.08 um (1.6 to 1), sized at RTL freeze so that standard cells
and macros fill 53% of it. The macros stay unrotated (R0 and MX), so their Metal4 supply pins
run upright under Metal5 straps.

- Macros stand in two columns flush with the south edge, each 596 um wide. A column holds three
  face-to-face pairs with an 80 um channel between the pin edges, and the pairs stand back to
  back 20 um apart, so a column is about 995 um tall.
- From the south, the west column holds chip pairs 0 and 1 and then output pair 0; the east
  column chip pairs 2 and 3 and then output pair 1.
- The channels open toward the centre, which holds the interpolator, phase, transform,
  sharpness and correlator, as far south as the macros allow.
- The north band of about 466 um holds the queue, fetch and the port registers under their
  pins, the drain under the stream pins, and the register file, BIST controller and test
  control at the west.
- Read buses pass through the channels, not over the macros, where Metal5 and TopMetal1 carry
  the grid. Signals use Metal1 to TopMetal1.

Power grid
----------

The chip's core ring feeds the block through five TopMetal2 taps per rail, three on the south
edge and two on the east. Metal1 rails run under every row. Metal5 straps cross the macros'
Metal4 supply pins and stay over the macros, since over the logic they would run parallel to
the rails and meet none of them. TopMetal1 straps run north to south over the
whole core and TopMetal2 straps east to west, both denser over the north band and the
centre, which are farthest from the taps and draw the most current. The specification allows
2% of static drop and 70% of each layer's and via's DC current density limit, both at 1.25
times the peak workload's power. Drop scales with power, so at the workload's own power the
limit is 2% / 1.25 = 1.6%.

Main sizes
----------

- Period: 1 / 133 MHz = 7.518 ns.
- Core area at 53%: twelve macros of 596.48 x 118.78 um are 850,199 um2. The first
  synthesis at N = 32 gave 788,400 um2 of standard cells. Scan and repair add about a quarter
  (closing notes of the sign-off tool: 11 to 13% for scan, 15 to 20% for the tree and repair),
  so about 985,000 um2 was expected. At RTL freeze the placed design holds 957,091 um2 of
  standard cells after placement repair, so the core needs (850,199 + 957,091) / 0.53 =
  3.410 mm2. At 1.6:1 that is 2,336 x 1,460 um, and whole sites and rows give
  2,336.16 x 1,459.08 um (4,867 sites of 0.48 um, 386 rows of 3.78 um), with a die of
  2,356.32 x 1,481.76 um. This outline is a goal of the specification: the die area must lie
  between 3,490,000 and 3,493,000 um2 (3,491,500 um2 as frozen).
- Column: three pairs of 2 x 118.78 + 80 um, with 20 um between pairs, is 3 x 317.6 + 2 x 20
  = 993 um.
- Channel: 80 um holds about 190 Metal3 tracks at 0.42 um pitch for about 120 signals of a
  chip pair (two macros' address, enables, data and mask, and 24 read bits).

Release 1.1 change
------------------

Release 1.0 stored the forward spectrum as sat_12 of the 15-bit transform output. On
full-scale random-phase chips a component of that output has a standard deviation of about
1,000, so 150 to 210 of a chip's 4,096 stored components clamped, and the transform flag was
set on every report of the peak workload. Release 1.1 stores a quarter of the output,
rounded, and leaves every other rule as it was except the sharpness's rounding.

What the quarter scale means downstream:

- Search passes keep their arithmetic. The interpolator and the rotation see a quarter of
  1.0's values, so the phase flag, which 1.0 raised on every clamped chip, is set only where
  a stored magnitude exceeds 2,047.
- The inverse transform keeps its 12-bit input and 15-bit output. Its output is a quarter of
  1.0's, rounded.
- The sharpness rounds I^2 + Q^2 at 2^10 instead of 2^14, so q and the sharpness keep 1.0's
  scale. q now needs the clamp at 65,535 (15-bit outputs reach 2^19 at that rounding). It
  acts only where an output reaches 8,192, which one range bin cannot give (at most 4,096):
  the walk must gather some 32 full-scale bins into one. It raises no flag.
- The peak and the output shift e_o keep their rules, applied to the quarter-scale inverse
  output, so e_o is max(0, e_o of 1.0 - 2), or one less where 1.0's peak lay just over a
  power of two. The report carries e_o + 2 (2 to 6), so that o x 2^(reported exponent) keeps
  1.0's meaning. A chip whose 1.1 peak is under 1,024, such as a point target, uses one or two
  fewer bits of the output word than in 1.0.
- The centroid comes from the chip's time samples and does not change.

Store bound
~~~~~~~~~~~

Scaled samples have ``|I|`` and ``|Q|`` of at most 1,024, so a sample's magnitude is at most
1,448. A component of the forward output is at most a quarter of the sum of the bin's 32
magnitudes, plus the transform's rounding, which reached 4.74 on a tone at bin 1 and is not
proved to stop there (it is exactly 3 at bin 0, where no twiddle acts). The store clamps only
where (v + 2) >>> 2 leaves -2,048 to 2,047, so v must reach 8,190 or fall below -8,195, which
needs the 32 samples of a bin to add in phase at one Doppler frequency with a mean projected
magnitude above 1,023.

- A chip of random phase adds in phase at no frequency. Its stored components have a
  standard deviation of about 250, and 2,047 lies more than eight deviations away.
- A coherent tone at full scale does clamp. On an axis, or at 45 degrees with both
  components at 1,024, each component reaches 8,192 and is stored as 2,048, one step over the
  limit. The largest clamp comes from a hard-limited tone (every component +-1,024, following
  one Doppler frequency), whose output reaches 10,397, stored as 2,599 and clamped to 2,047
  (21% lost, and the stored phase moves from 5.6 to 7.1 degrees). Such a chip holds one Doppler line at full scale over the whole chip, not a
  ship's band-wide response, and the transform flag reports it. A further bit of scale would
  cost every spectrum resolution to cover it, so it is accepted.

Candidates
~~~~~~~~~~

We counted at synthesis the cells in the fan-in cones of the registers that each candidate
changes, which is what an ECO must carry into the routed block. Release 1.0's own cones of
the same registers are given for comparison.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Registers changed
     - Cone cells (1.0)
     - Store clamps on random-phase chips
   * - store at half scale
     - 26 in mtr_search
     - 328 (261)
     - 35 of 240 targets clamp one or two components
   * - store at a quarter scale
     - 26 in mtr_search
     - 314 (261)
     - none, but ties and flips of the best pass on 10 of 36 committed targets
   * - quarter scale, power rounded at 2^10
     - 26 in mtr_search, 16 in mtr_sharp
     - 642 (551)
     - none
   * - the same, with e_o + 2 in the report (chosen)
     - 26 in mtr_search, 16 in mtr_sharp, 3 in mtr_drain
     - 655 (566)
     - none
   * - quarter scale, inverse output times four into the sharpness
     - 131 in mtr_search and mtr_sharp
     - 1,167 (1,210)
     - none

The half scale leaves clamps, and the quarter scale alone rounds most of the sharpness away,
so two candidate rates often tie. The chosen change is the smallest that removes the clamps
without that rounding. It changes two register groups outside the search unit: the
sharpness unit's rounded power (``level_2``) and the three bits of the drain's report beat 1
that carry the output exponent. The last adds 13 cells to the chosen candidate's cones, 655
in all.

The stored spectrum still loses two bits, and the best pass shows it where neighbouring
candidates differ little. On a chirp whose true offset is u = 9 and whose sharpness at
u = 8 is 0.17% lower, 1.0 picks u = 9 on every seed and 1.1 on about four in five, because
the noise on that difference grows from 0.06% to 0.23%. At twice the RATE_STEP the margin is
0.69% and 1.1 misses 2 of 100. Release 1.1 therefore resolves the rate to a sixteenth of
RATE_STEP only where the sharpness margin exceeds about 0.8%, and to one fine step otherwise.

Measured effect
~~~~~~~~~~~~~~~

``make store-effect`` runs both releases' models on every committed case and on 240 new
random-phase targets at full scale (half at amplitude 32,000, half at 32,767), and writes
runs/store_effect.txt.

.. list-table::
   :header-rows: 1

   * - Targets
     - Release
     - With store clamps
     - Largest stored
     - Output shift e_o
     - Transform flag set
   * - 36 committed
     - 1.0
     - 9 (up to 189 components)
     - 5,779
     - 0 to 2
     - 9
   * - 36 committed
     - 1.1
     - 0
     - 1,445
     - 0
     - 0
   * - 240 random-phase
     - 1.0
     - 240 (up to 207 components)
     - 4,778
     - 1 and 2
     - 240
   * - 240 random-phase
     - 1.1
     - 0
     - 1,194
     - 0
     - 0

The centroid is the same on every target. The best pass changes on 5 of the 36 committed
targets:

- centroid_edge (both chips) and the random-phase chip of impulse_random clamped 17 to 189
  components in 1.0. The change there is the clamp's removal.
- point's ship at Doppler 0 moves from pass 14 (u = 9, the true offset) to pass 6 (u = 8),
  and config's second set's ship at -0.30 PRF from pass 5 (u = -8) to pass 13 (u = -9), both
  a sixteenth of RATE_STEP from 1.0's choice. 1.0's margin between the best and the
  second-best pass was 0.24% and 0.02% there, and 1.1's is 0.26% and 0.33%. The quarter
  scale drops two bits of every stored component, and these flips are that loss of
  resolution. The model's point check, which asks for the true offset, fails on the first.

On random-phase chips the best pass changes on 58 of 240, where the median margin is 0.8%:
such chips have no focus, so their best pass is decided by noise in either release.

Release 2.0 speed grade
-----------------------

Release 2.0 is release 1.1's function at 150 MHz, for a second chip that takes the engine in
the same slot. It gets a layout of its own, inside release 1.0's outline, with 1.0's signal
pins (names, edges, layers, places and order) and 1.0's ten supply taps, so that the chip can
take either grade. Releases 1.0 and 1.1 stay as they are. The grade's limits are level mtr's
with the core clock at 6.666 ns in func and bist, a slew limit of 1.0 ns on every net and a
crossing bound of one clk period (6.666 ns). Scan shift keeps its 40 ns tester clock, and
the port budgets keep their values in nanoseconds.

We prefer no RTL change. The grade synthesizes release 1.1's patched copy of the RTL at its
own period, and an RTL change for timing comes only after a timing report that the layout
cannot close.

Grade budgets
~~~~~~~~~~~~~

At the slow corner a stage now has 6.666 ns less 0.225 ns of uncertainty, about 0.33 ns of
derate, 0.5 ns of clock to output and 0.35 ns of setup (a scan flip-flop's), and up to
0.12 ns of skew and 0.13 ns of reconvergence that pessimism removal leaves on a deep tree.
That is about 5.0 ns of logic, or 17 to 20 cells. Release 1.0's 6.2 ns counted 0.2 ns of
setup and no tree.

Port budgets count from the mean clock arrival at the registers, so the tree's insertion
does not move a port path. They keep their nanoseconds, so the block keeps 0.852 ns less of
each port path. After uncertainty and setup, the block has:

.. list-table::
   :header-rows: 1

   * - Port path
     - Budget at 6.666 ns
   * - AXI input (3.4 ns outside) to its register
     - 2.69 ns
   * - descriptor input (2.7 ns)
     - 3.39 ns
   * - the stream's ready (3.75 ns)
     - 2.34 ns
   * - register to an AXI or descriptor output (3.4 or 2.7 ns)
     - 3.04 or 3.74 ns
   * - register to a stream or test output (3.75 ns)
     - 2.69 ns

Every input and output sits on a register next to its pin, so each of these holds a wire
and a buffer or two.

The slew limit is 15% of the period. The flow sets it from the constraints, so placement
repair and every later repair hold each net to it. Release 1.1 has 327 pins over 1.0 ns at
the slow corner, all on long data nets that repair never looked at, since the Liberty
default is 2.5 ns.

Baseline
~~~~~~~~

We timed release 1.1's routed block under the grade's limits before changing anything (run
baseline_150, sign-off's own extraction). Every failing endpoint lies between registers, in
func and bist at the slow corner. Shift, the ports, the macro pins and every hold check pass.

.. list-table::
   :header-rows: 1

   * - Class of endpoint
     - Failing endpoints
     - Worst slack
   * - chip pair 3's half register into the transform's first stage
     - 2
     - -0.160 ns
   * - within the sharpness unit
     - 10
     - -0.138 ns
   * - within the phase unit
     - 3
     - -0.122 ns
   * - transform into the search unit
     - 1
     - -0.083 ns
   * - within the transform
     - 4
     - -0.072 ns
   * - within the correlator
     - 9
     - -0.056 ns
   * - chip pair 3's half register into the correlator
     - 1
     - -0.036 ns
   * - macro outputs into their capture registers
     - 0
     - +1.052 ns
   * - register into macro inputs (hold at fast)
     - 0
     - +3.006 ns (+0.204 ns)
   * - ports
     - 0
     - +0.557 ns

The worst path shows the causes. The group select in front of the transform is a
sg13g2_nand2_1 that drives 157 fF at 1.46 ns of slew for 1.20 ns, and the gate after it takes
0.73 ns more. The slew limit splits that net. The rest of the misses are between 36 and
160 ps on paths that repair at 7.518 ns had no reason to shorten, and repair at the grade's
period will. The clock tree costs the worst path 0.13 ns of reconvergence that the tree's
depth leaves after pessimism removal, and 0.13 ns of skew.

Clock tree
~~~~~~~~~~

The released tree on clk drives 8,304 registers and 24 macro clock pins through 1,435 cells
(1,297 of them sg13g2_buf_4 leaves). A register sits 13 stages below the port and a macro pin
6, and insertion is 2.04 to 2.22 ns at slow with 0.19 ns of skew (own clock tree check on
release 1.1). The port drives 311 fF at 0.50 ns of slew, because both the root inverter and
the macro clock gate hang on the port net, and the root stands 200 um from the pin.

The clk pin sits at the top of the west edge, in the north-west corner. The farthest
registers lie near the south-east corner, about 2.3 mm east and 1.4 mm south of it, so a
tree grown from the pin spends most of its stages crossing the core in small steps. The
registers' centre lies near the middle of the core (1,095, 819 um in the grade's placement).
For the grade the tree is built as follows:

- The port drives one sg13g2_buf_16 placed at the pin, and nothing else.
- A trunk of sg13g2_buf_16, one every 400 um, runs east along the top row and then south to
  the registers' centre: 1.7 mm in six cells.
- The tree builder grows the register tree from the trunk's end, with leaves of at most 8
  sinks (the Liberty fanout limit), tree cells at most 320 um apart and a skew limit of
  0.12 ns. Leaves follow the register density, so the dense transform and correlator get
  many short leaf nets. The macro gate's own branch and reg_clk get trees of their own.
- The macro clock gate takes its clock from the trunk net that gives the lead below, never
  from the port net.

Insertion follows from the distance. From the trunk's end the farthest register is about
1.9 mm away, so the trunk (about 0.7 ns at slow) and the tree below it (about 1.6 ns) give
about 2.3 ns. The budgets below leave a little for routing. Stages are reported, not
budgeted, because the builder sizes its cells to the load and uses more, smaller stages
where that costs less.

.. list-table::
   :header-rows: 1

   * - Figure at slow (clk)
     - Release 1.1
     - Grade budget
   * - insertion, mean
     - 2.11 ns
     - 2.40 ns
   * - skew over the registers
     - 0.19 ns
     - 0.12 ns
   * - tree cells, trunk included
     - 1,435
     - 1,600
   * - clock power at the grade's peak workload
     - 19.54 mW (release 1.1's layout at 6.666 ns, run baseline_150_power)
     - 21 mW

Macro clock lead
~~~~~~~~~~~~~~~~

The macro clock pins lead the mean clk register by L at slow, and by about 0.41 L at fast.
Two checks bound L in the baseline, which has L = 0.76 ns:

- The read path. A macro's clock to data out is 5.15 to 5.57 ns at slow before the 5%
  derate, and the capture register sits in the channel. The baseline's read paths have
  +1.05 ns, so each 0.1 ns less of lead costs 0.1 ns of that, and at L = 0.5 ns the read path
  keeps 0.79 ns.
- Hold at the macro inputs at fast, which the lead eases. The baseline has +0.204 ns with a
  fast lead of 0.31 ns. The flow repairs these inputs with 0.15 ns of hold uncertainty at the
  macro clock pins, so at the window's low end (a fast lead of 0.21 ns) repair adds the
  delay that the lead no longer gives.

Macro input setup has +3.0 ns and binds nothing. The gate's enable is checked at the gate's
clock pin, which runs ahead of the registers by L plus the branch below the gate (about
1.4 ns in all at L = 0.76 ns), so the enable has a cycle less about 2 ns, more than its
registers need. The grade keeps the window of 0.5 to 1.0 ns at slow with the aim at
0.75 ns, and the own clock tree check holds the grade to it. The trunk reaches that lead:
each trunk net toward the pin adds about 0.14 ns of lead, and the gate hangs on the one
nearest the aim.

Footprint and floorplan
~~~~~~~~~~~~~~~~~~~~~~~

The outline, the signal pins and the ten taps are 1.0's, so the north and west pin edges
and the south and east tap edges stay. The macros stay in their two columns flush with the
south edge, where their Metal4 supply pins meet the Metal5 straps, which the TopMetal1 and
TopMetal2 straps join to the taps, and every read bus leaves its channel toward the centre.
The read paths have 1.05 ns of slack at 6.666 ns, so a macro gains nothing by moving.

The half registers that select the searched bank and the sample half stay in the channels.
Each pair sends 24 read bits out of its channel. A half register in the centre would take
all 96 read bits of the pair out instead, which with the rest of the pair's signals makes
about 192 signals against the channel's 190 Metal3 tracks. The long wire is the group
select after them, about 1.1 mm from the east column to the transform, which the slew limit
now buffers.

The centre region and the north band keep 1.0's assignment. The grade's repair adds cells.
The utilization target of 53% with 3 points either way leaves at most 1,058,600 um2 of
standard cells in the frozen core (3,408,644 um2, with 850,199 um2 of macros), 10.6% over the
frozen 957,091 um2. The floorplan check holds the grade's placement to it, and the
utilization check the routed block.

Power grid
~~~~~~~~~~

The grade keeps 1.0's straps. Dynamic power scales with the clock: release 1.1's layout
draws 95.87 mW over the peak workload at 6.666 ns (run baseline_150_power) against 85.05 mW
at 7.518 ns, and drop and current scale with it. Release 1.1's drop of 0.683% becomes about
0.77% at the workload's power (0.96% at 1.25 times), against 1.6% and 2%. The own current
density check works at 1.25 times the power, where release 1.0's worst Metal1 rail stands at
0.67 of its bar, so the grade's comes to about 0.76. With the whole 10.6% of cell growth that
the utilization window allows it would reach 0.84, still inside. The grade's own sign-off and
the own current density check give the measured figures, and the worst point of 1.0's drop
(near 243, 1452 um, the north-west corner farthest from the taps) is measured again. A strap
may be added where the measurement asks for it, with a strap of each net left under every
tap.

The chip sees the same taps with more current: about 12% more per tap at the same share.
The integration note gives each grade's tap currents, and the chip's grid must be sized for
the grade that it takes.

Figures by grade
~~~~~~~~~~~~~~~~

The sections above this one give release 1.x's figures. For the grade they read as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 and 1.1
     - Release 2.0
   * - clk period in func and bist, and ``mtr_mbist``'s clock
     - 7.518 ns (133 MHz)
     - 6.666 ns (150 MHz)
   * - crossing bound of the register port and the test pins
     - 7.518 ns
     - 6.666 ns
   * - slew limit
     - Liberty's 2.5 ns
     - 1.0 ns
   * - minimum reset length (160 ns)
     - 8 reg_clk and 21.3 clk cycles
     - 8 reg_clk and 24.0 clk cycles
   * - targets a second, at the measured 37,062 cycles a target (37,248 planned)
     - 3,589 (3,571)
     - 4,048 (4,027)
   * - logic in a stage at slow
     - about 6.1 ns
     - about 5.0 ns

The cycles per target, the pass bound and every rule of the function are the same in both.

Release 2.1 register clock gating
---------------------------------

Release 2.1 is release 2.0's grade (release 1.1's function at 150 MHz, in 1.0's footprint)
at a fifth less power over the peak workload: at most 76.0 mW against 2.0's 95.08 mW. It
gets a layout of its own, with 1.0's outline, signal pins and ten supply taps, and carries
spare cells for a later metal-only fix. Releases 1.0, 1.1 and 2.0 stay as they are.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's instance table of release 2.0 over the peak workload (run baseline_gated) sums to
its 95.08 mW as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power
   * - registers (scan flip-flops, mostly the internal power of their clock pins)
     - 8,423
     - 59.76 mW
   * - clock tree leaf drivers
     - 1,187
     - 10.26 mW
   * - clock tree above the leaves, trunk included
     - 345
     - 8.29 mW
   * - combinational logic and repair buffers
     - 49,368
     - 13.78 mW
   * - macros
     - 12
     - 3.00 mW

A clk register costs 7.1 mW per thousand for its clock pin alone, whether or not it changes.
Most registers that hold a configuration, an address or a result are loaded a few times a
target and hold their value for the rest of it, so a gate that stops their clock while
their enable is low saves nearly all of that.

Gated registers
~~~~~~~~~~~~~~~

Synthesis infers the gates. Every enable that at least four register bits share gets the
kit's integrated clock gate (sg13g2_slgcp_1, the macros' gate), with up to eight registers
behind each gate, which is the Liberty fanout limit. The RTL stays release 1.1's, so
sign-off's rtl and equiv checks prove the gated netlist against 1.1's RTL with each gate taken
as an enable, and 1.1's bench, coverage and mutants stand. The synthesis script bars both kit
gates for releases 1.0, 1.1 and 2.0 and frees this one for 2.1 alone, by the grade's
variables.

Synthesis infers a gate only for registers whose asynchronous clear is timed to their clock.
The clears come through the test_mode leg of the reset bypass, which the constraints leave
untimed, so for 2.1's synthesis alone the reset pins and test_mode are given an input delay
of zero on their clocks in place of the crossing bounds. Layout and sign-off keep the
crossing bounds.

The synthesis gives 676 gates over 3,903 register bits, on 181 enables. By unit, with the
duty of each gate's enable over the peak window (run gated_trial_8, from the netlist by
``scripts/power_groups.py``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Enables
     - Gates
     - Gated bits
     - Mean enable duty
   * - ``mtr_search``
     - 32
     - 122
     - 705
     - 1.5%
   * - ``mtr_drain``
     - 32
     - 107
     - 636
     - 21%
   * - ``mtr_fetch``
     - 26
     - 97
     - 557
     - 0.2%
   * - ``mtr_corr``
     - 19
     - 71
     - 403
     - 2.0%
   * - ``u_chip_pair0`` to ``u_chip_pair3``
     - 36
     - 144
     - 832
     - 2.8%
   * - ``u_out_pair0`` and ``u_out_pair1``
     - 17
     - 72
     - 416
     - 1.4%
   * - ``mtr_desc_queue``
     - 8
     - 32
     - 192
     - under 0.1%
   * - ``mtr_sharp``
     - 6
     - 21
     - 118
     - 33%
   * - ``mtr_fft`` and ``mtr_mbist``
     - 5
     - 10
     - 44
     - 1.7%

These registers are left ungated, with the reason:

- Registers without an enable: the transform's pipeline (1,580 of the 1,604 registers of
  ``mtr_fft``, loaded every cycle while a pass streams), and the datapath registers of the
  interpolator, the phase unit, the sharpness unit and the correlator. A gate would open in
  every cycle of a pass.
- The configuration registers on clk in ``mtr_regs`` (450 bits). Their write enable comes
  from the held request of the register port, which the crossing bound constrains, and
  synthesis keeps the multiplexer of an enable under a timing exception. They cost about
  3.4 mW, and the goal is met without them, so no RTL gate is written for them.
- The 119 reg_clk registers of ``mtr_regs``, named in the synthesis settings. They run at
  50 MHz on their own scan chain and cost about 0.8 mW in all.
- Enables of fewer than four bits (103 bits). At four bits a gate and its buffer save about
  28 uW at a duty under 2%, against about 3 uW that the gate's clock pin costs.

A register is assigned to its enable by synthesis: the gate's GATE pin is the enable of the
registers that its output clocks, as the netlist shows. The duty is the share of the peak
window in which that pin is high, from sign-off's simulation of the netlist on the peak
workload.

Test enable
~~~~~~~~~~~

Synthesis ties the test pin (SCE) of the gates that it infers. The layout's scan stage
connects each to the scan enable beside the macros' gate, as ``mtr_test_ctrl`` drives it
(scan_en), and removes the tie cells. Every gate is then open in scan shift, so every
register shifts and captures as in 2.0, and bist runs as before: bist holds scan_en low, and
the gates follow their enables.

Gate timing
~~~~~~~~~~~

A gate is a latch that is open while its clock is low, so its enable is checked for setup at
the gate's clock pin, at slow in func and bist. That pin runs ahead of the gate's registers by
the gate and the buffer below it, about 0.45 ns at slow. An enable launched by a register
therefore has 6.666 ns less 0.225 ns of uncertainty, about 0.33 ns of derate, 0.5 ns of clock
to output, the 0.45 ns lead, about 0.1 ns of the gate's own setup and up to 0.25 ns of skew
and reconvergence: about 4.8 ns of logic, a little less than an ordinary stage. Synthesis
times with ideal clocks and cannot see the lead, so the gated grade's synthesis checks every
gate with 0.5 ns of setup (set_clock_gating_check), and an enable that misses it keeps its
multiplexer. Sign-off times every gate's setup and hold with the built tree, and the release
record gives the worst enable slack by unit.

One enable comes from a port: the stream's ready (m_axis_tready) feeds the skid buffer's
enables, as it fed their multiplexers in 2.0, so its 3.75 ns outside the block, the lead and
the gate's setup leave it about 2.2 ns inside. Hold at the gate's enable pin is the latch's:
the enable must not change before the gate's clock rises, and the gate's clock runs ahead of
the register that launches the enable, which helps hold.

Clock tree
~~~~~~~~~~

The tree keeps 2.0's structure: the port drives one sg13g2_buf_16 at the pin, a trunk of six
sg13g2_buf_16 runs to the registers' centre, and the builder grows the tree from the trunk's
end, with leaves of at most eight sinks, cells at most 320 um apart and 0.12 ns of skew in its
own estimate. Each register gate drives its registers through one sg13g2_buf_4 placed at
their centre, because the gate cell alone gives edges over the clock slew limit (402 ps
against 150 ps at typical, run gated_trial_2). The gate and its buffer are the tree below
the gate: the builder is not asked to build there, and it takes each gate's clock pin as a
sink with the delay behind it, so the gated and free registers are balanced together.

Budgets at slow for clk, after routing, as the own clock tree check measures them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1 budget
   * - insertion, mean
     - 2.29 ns
     - 2.40 ns
   * - skew over every register
     - 0.161 ns
     - 0.25 ns
   * - tree cells below the port (trunk, builder's cells, gates and gate buffers)
     - 1,511
     - 2,600
   * - stages from the port to a register
     - 22 to 23
     - reported
   * - clock power (tree, gates and gate buffers)
     - 18.55 mW
     - 18.5 mW

The skew budget is the builder's limit of 0.12 ns and what routing and the gates add. The
builder keeps back about 0.125 ns of its limit for what cells, legalization and routing add,
and the delay behind each gate, which the builder balances by its estimate, varies after
routing with the wire from the gate to its buffer (runs/, layout of release 2.1). At 0.25 ns
of skew an ordinary stage has about 4.9 ns of logic, and the grade's paths keep more than
0.6 ns of slack after routing.

The builder builds with inverters alone (sg13g2_inv_4 and sg13g2_inv_8). Given the whole
library, it chose buffers below the trunk for 2.1, whose two stages cost more and gave
0.45 ns more insertion than inverters on the same placement (runs gated_trial_5 and
gated_trial_6). The trunk keeps sg13g2_buf_16, the gates are sg13g2_slgcp_1 with
sg13g2_buf_4 below them, and delay cells stand only ahead of the macros' gate. Clock nets route on Metal1 to TopMetal1 like every signal, and the builder gives
a non-default rule to half of its levels, never to the nets at the registers.

The gated registers arrive with the free ones, so hold at a gated register is as in 2.0.
2.0's worst hold endpoint (scan_in[4] into u_search/walk_sum[7], +0.049 ns) is a gated
register in 2.1, and its hold is repaired at fast with the same 0.05 ns margin. Sign-off
holds port registers to 0.5 ns around the mean clock arrival at slow, and a gated port
register stays in it only because the builder balances the gates, which the clocks check
shows.

Macro clock lead
~~~~~~~~~~~~~~~~

The macros' gate keeps 2.0's placement on the trunk net nearest the aim of 0.75 ns, with
delay cells in front of its clock pin, and the own check holds it to 0.5 to 1.0 ns.

Power estimate
~~~~~~~~~~~~~~

From the first full build of the flow (run gated_trial_8), by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0
     - Release 2.1 estimate
   * - registers left ungated (4,520)
     - 59.76 mW for all 8,423
     - 36.75 mW
   * - gated registers (3,903 and 12 spare flops), at their measured duties
     -
     - 3.05 mW
   * - clock tree, gate buffers included
     - 18.55 mW
     - 16.24 mW
   * - register clock gates (678)
     -
     - 1.68 mW
   * - combinational logic and macros
     - 16.78 mW
     - 16.74 mW
   * - total
     - 95.08 mW
     - 74.45 mW

That leaves 1.55 mW under the goal. The fallback, if a later change eats it, is an RTL gate
on the 450 configuration bits of ``mtr_regs`` (about 3.3 mW).

Drop scales with total power: 2.0's 0.791% at 95.08 mW (0.989% at 1.25 times) becomes about
0.62% (0.77%). Current density does not scale the same way, because a Metal1 rail carries
the current of its own row and the ungated transform stays where it was, so the release
record gives the measured figure only.

Spare cells
~~~~~~~~~~~

The fix that review rows E7 and E8 leave open is a flag raised when q clamps in
``mtr_sharp``: an OR of the clamp into a sticky register that the pass start clears, carried
with the pass result and reported by ``mtr_drain`` in a flag bit. That takes two or three
flip-flops and about six gates across the two units. With three times that, the layout
carries:

- near ``mtr_sharp`` and near ``mtr_drain``: a group of 13 gates (two each of nand2, nor2,
  inv; one each of buf_2, and2, or2, a21oi, o21ai, mux2 and xor2) and six sg13g2_sdfrbpq_1;
- on a grid of four by three sites over the core, off the macros: one such group of gates at
  each site.

That is 182 gates and 12 flip-flops, with a tie cell for each spare cell and its gate, and
two spare clock gates with a sg13g2_buf_4 below each, as every register gate has: about
3,500 um2, 0.1 point of utilization. Every spare cell is named with the
prefix ``spare_``, so that a later frozen table can list them. Their inputs are tied low,
each cell by a tie cell of its own, and their outputs are open. The gates are dont_touch so
that repair leaves them. The six flip-flops of a unit take their clock from a spare clock
gate of their own, whose enable is tied low and whose test pin is on scan_en like every gate,
so they draw no clock power in func and bist, where their clock stops. Their reset pins were
meant for the core reset of clk. The layout script takes the reset net of the nearest register
of the unit, and most registers near the spares have no reset: in the final layout
(addb8094) all twelve reset pins sit on the buffered tie-high net that holds those
registers' RESET_B (``spare_u_sharp_flop2`` on ``net10444``, which ``fanout10636`` drives
through four more repair cells from the tie-high cell ``_4004_``). A fix that uses a flop
moves its reset pin in the same metal change, as release 2.2 does. They are
in no scan chain, so the chains are those of the stitching, and a fix that uses them stitches
them in the same metal change. Their D, scan data and scan enable pins are tied low.

Release 2.2 level clamp flag
----------------------------

Release 2.2 is release 2.1 with one more report flag: the clamp of the sharpness level q,
which review rows E7 and E8 leave unreported. It is a metal-only change on 2.1's routed
layout (final DEF addb8094): every cell of 2.1 keeps its master and its place, and the new
logic is made of 2.1's spare cells. Releases 1.0 to 2.1 stay as they are.

Function
~~~~~~~~

The level of an inverse output is q = (I^2 + Q^2 + 512) >>> 10, clamped at 65,535. On the
ship of row E8 (one range bin of walk per frequency bin at 32,700) q clamps on one or two
outputs a pass, the best pass lands at u = 7 against the true 9, and every flag stays clear.
Beat 0, bit 62 now reports that a level clamped:

- ``mtr_sharp`` sets ``level_clamped`` when a valid sample (``valid[0]``, stage 1) has
  ``power[29:26]`` not zero, the same term that clamps ``level_2``. ``best_clear`` clears it,
  so it starts again with pass 2 of each target. Outputs of pass 1 and pass 18 also pass
  through ``level_2`` (it loads every cycle), but ``sharp_in_valid`` is high only in passes 2
  to 17, so they never set the flag.
- The flag then holds from the last sample of pass 17 until the next target's pass 2, as
  ``best_pass`` and ``best_sharpness`` do, and ``mtr_search`` hands it to the drain in the
  result with them. The drain loads it into ``report_clamped`` on ``take``, beside
  ``report_head``, and sends it as bit 62 of beat 0.
- Both flag registers are reset by the core reset to 0.

Back to back, the next target's pass 1 outputs follow pass 18 of the target before, and its
pass 2 starts only after the report has been taken. Pass 18 starts only when the drain has
released the output bank (``out_free``) and the search has not claimed it, and the drain
takes a result only at ``result_valid``, the cycle after pass 18's last write, so the take
comes at the end of pass 18 however slow the stream's sink is: a slow sink holds pass 18 back,
not the take. ``best_clear`` comes later, with the next target's centroid after its pass 1.
So the flag of each report is its own target's, as ``best_pass`` and ``best_sharpness``
already are. Bits 59 to 61 are copied for the report at the last output of pass 18, before
any output of the next target. No bit of the report moves. With the fix below, 2.2's reports
also differ from 2.1's wherever a search-pass level reaches 46,592, clamped or not.

The first bench of the flag found a fault of release 1.1 that such a ship reaches.
``mtr_sharp`` squares the level's high byte into ``level_high_sq``, which has 15 bits, while
release 1.1's rounding lets q reach 65,535. From q = 46,592 (a high byte of 182) the square
needs 16 bits, so each such output adds 2^31 too little to its pass's sharpness, and every
target that clamps is summed short: on the E8 ship the best pass's sharpness came out 2^31
under the model's. A level of 46,592 needs an output of about 6,908 in I or Q, so a
focused ship reaches it without a clamp too: one output at I = 7,000 (q = 47,852) is summed
as 142,330,256 instead of 2,289,813,904, and a pass peaking there can lose the best pass to
a weaker one. Releases 1.1, 1.2, 2.0 and 2.1 have this fault (design review, section Known
weaknesses), and on such targets 2.2's sharpness, best pass, rate, output exponent and chip
can differ from 2.1's with bit 62 clear. Release 2.2 keeps the square's bit 15 and adds it
at bit 31 of ``energy``, which then holds every sum exactly (at most 4,294,836,225, under
2^32). Release 1.3 does the same on 1.2 (section Release 1.3).

Cones
~~~~~

The patched RTL differs from 1.1 in three registers (``level_clamped``, ``report_clamped`` and
``level_high_sq[15]``), in the stream's bit 62 and in bit 31 of ``energy``. The square's bit 15
is the high byte b at 182 or more, b7 and (b6 or b5 and b4 and (b3 or b2 and b1)), and bit 31
of the new sum is the old sum's bit 31 exclusive-or that bit. In 2.1's
netlist the cone inputs exist as nets, so the change needs 13 gates and three flip-flops,
and an inverter for each spare clock gate, all from the spares next to ``mtr_sharp`` and
``mtr_drain``. The mapping, with the distance from
each spare to the pins it reaches (placement of 2.1, Manhattan):

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - Spare
     - Cell
     - Inputs
     - Output and distance
   * - spare_u_sharp_9
     - a21oi
     - A1 ``u_sharp/valid[0]`` (280 um), A2 the clamp term ``u_sharp/_1388_`` of the or2
       ``u_sharp/_3879_`` (19 um), B1 ``level_clamped``
     - not (clamp and valid, or held)
   * - spare_u_sharp_4
     - inv
     - ``net3341``, the inverse of ``best_clear`` after its repair buffer ``rebuffer3341``
       (414 um from the buffer, 224 um from its nearest load)
     - ``best_clear``
   * - spare_u_sharp_2
     - nor2
     - the a21oi, ``best_clear``
     - next state of ``level_clamped``, to the flop (17 um)
   * - spare_u_sharp_flop0
     - sdfrbpq
     - D from the nor2
     - ``level_clamped``, to the a21oi and to the drain's mux (247 um)
   * - spare_u_sharp_7, _8, _0, _11, _10, _1
     - and2, or2, nand2, mux2, o21ai, nand2
     - ``u_sharp/level_2[15:9]`` (the flops stand 10 to 80 um from the group); the mux2's A1
       stays on its tie cell as the constant 0, and the second nand2 takes the o21ai on both
       inputs as an inverter
     - b at 182 or more, to the flop
   * - spare_u_sharp_flop1
     - sdfrbpq
     - D from the comparison
     - ``level_high_sq[15]``, to the xor2
   * - spare_u_sharp_12
     - xor2
     - bit 31 of the sum ``u_sharp/_0867_`` of ``u_sharp/_3358_`` (218 um), the flop
     - new bit 31, to ``energy[31]`` (218 um), which leaves ``_0867_``
   * - spare_u_drain_11
     - mux2
     - A0 ``report_clamped``, A1 ``level_clamped``, S ``take`` (``net3109``, the enable of
       ``report_head``'s gates)
     - next state of ``report_clamped``, to the flop (35 um)
   * - spare_u_drain_flop0
     - sdfrbpq
     - D from the mux2
     - ``report_clamped``
   * - spare_u_drain_7
     - and2
     - the beat 0 select ``u_drain/_0292_`` (158 um), ``report_clamped``
     - flag in beat 0
   * - spare_u_drain_8
     - or2
     - bit 62 of the stream word ``u_drain/_0810_`` (136 um), the and2
     - new bit 62, to ``skid_data[62]`` and the ``m_axis_tdata[62]`` multiplexer (263 and 281
       um), which leave ``_0810_``

The three flops sit behind their unit's spare clock gate. An inverter of the same group
(spare_u_sharp_5, spare_u_drain_5), whose input stays on its tie cell, drives the gate's
enable high, so the other flops behind each gate (four at ``mtr_sharp``, five at
``mtr_drain``) are clocked too but stay tied and unread. Each used flop takes the scan enable
and scan chain of the nearest register of its unit that has the core reset and room under
the fanout limit of 8 on its reset and scan enable nets (``u_sharp/sum_run[4]`` for both
flops of ``mtr_sharp``, 119 and 134 um, and ``u_drain/send_state[1]``, 189 um): it goes into
that register's chain just ahead of it, so the chain of ``sum_run[4]`` grows by two flops
and that of ``send_state[1]`` by one. The two flag flops take that register's core reset as
well. The square's bit 15 has no reset in the RTL, like the other 15 bits, so its flop keeps
the buffered tie-high reset that 2.1 gave it, as every register without reset is built. The
used pins leave their tie nets; a tie net left with no load stays on its tie cell, and every
tie cell stays.

Every input above is a net of 2.1 that the script finds by its driver and checks by name, so
a 2.1 rebuilt with other names stops the stage. The first ECO run took the inverse of
``best_clear`` at its nand4 (``_2168_``, 417 um away), which gave 1.10 ns of slew against the
limit of 1.0 ns, and the drain flop's reset from ``u_drain/write_ptr[0]``, whose reset buffer
then drove 9 loads against the library's 8; the mapping above is the second run's. No spare buffer is needed for the timing
below, and the 14 groups keep 167 gates and 9 flops for a later change; the group next to
``mtr_sharp`` keeps only its buf_2 and a nor2.

Timing
~~~~~~

Setup at slow and hold at fast, at 6.666 ns, estimated from 2.1's placement with the new
connections before any routing (a scratch session that makes the edits and estimates every
net from placement):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow
     - Hold, fast
     - 2.1 setup (sign-off)
   * - ``spare_u_sharp_flop0`` D
     - 1.165 ns
     - 0.246 ns
     - new
   * - ``spare_u_drain_flop0`` D
     - 4.147 ns
     - 0.318 ns
     - new
   * - ``m_axis_tdata[62]`` D
     - 2.160 ns
     - 0.285 ns
     - 2.278 ns
   * - ``skid_data[62]`` D
     - 2.558 ns
     - 0.425 ns
     - 2.703 ns

The path into ``level_clamped`` is the level's own adder (to ``u_sharp/_3879_`` at 6.75 ns of
8.17 ns required) and two gates, so it keeps most of the level's margin (``level_2[15]`` has
1.06 ns). The flag could also be taken a stage later if the adder path had no margin, by
registering the clamp term in a third flop; it is not needed. Decoding ``level_2`` = 65,535
instead would be wrong, because q reaches exactly 65,535 without a clamp (I = 8,118,
Q = 1,098). These are placement estimates against 2.1's extracted sign-off figures; the
release record compares the routed and extracted 2.2 with 2.1 by the same sign-off, with the
enables of the gates on ``take``, the new scan hops in shift, the reset of the flag flops and
the two new endpoints of the square.

Release 2.3 base layers
-----------------------

Release 2.3 is base-layer revision B0 of the gated grade: release 2.2's function (release
1.1's, with the level clamp flag of beat 0 bit 62 and the 16-bit square of the level) built
as a new layout in 1.0's footprint, at most 71.0 mW over the peak workload against 2.2's
74.56 mW. The flag and the square now come from synthesis instead of spare cells. The core
reset gets a tree that the flow plans, the registers without a reset get tie cells of their
own, the configuration registers of ``mtr_regs`` get a clock gate in the RTL, and the clock
tree is built with fewer always-toggling sinks. Outline, signal pins, pin order, the ten
supply taps, the floorplan and the macro places are 1.0's, unchanged. Releases 1.0 to 2.2
stay as they are.

Source
~~~~~~

The design is release 2.2's patched copy (release 1.1's patches, then 2.2's) with the
patches of release 2.3 on top, in a copy of its own. The one RTL change is in ``mtr_regs``:

- The staging registers and the live set with its commit count (456 bits, of which synthesis
  keeps 450) move from clk to ``cfg_clk``, the output of a ``mtr_clock_gate`` instance
  (``u_cfg_cg``, the kit's sg13g2_slgcp_1). Its enable is ``do_access``, which is high in
  exactly the clk cycle in which an access is carried out, read or write, and its test pin is
  scan_en through ``mtr_test_ctrl``, as for the macros' gate. ``done_q``, ``x_ack`` and
  ``x_rdata`` stay on clk.
- The write decode stays as it was (``do_access && x_we`` and the address), so each register
  keeps its multiplexer behind the gate. Reads open the gate for one cycle and change nothing.

``do_access`` is ``~done_q & ~x_ack & req_sync``, three clk registers, so no bit of the held
buses (``x_we``, ``x_addr``, ``x_wdata``) reaches the gate's enable. Those buses still reach
clk registers only at the multiplexers' data and select inputs, in the cycle that
``u_req_sync`` shows the request, which is the qualified crossing that the constraints bound
by one clk period. The gate's enable is an ordinary clk path and is timed as every gate's
(section Gate timing below).

With the gate the register file draws clock power only in access cycles. Sign-off's power
table of 2.2 gives ``u_regs`` 3.39 mW, of which about 2.4 mW is the clock pins of these
registers. The 119 reg_clk registers keep their multiplexers, as in 2.1.

Synthesis is 2.1's gated synthesis with at most eight registers behind one gate (the
fanout limit, named by the synthesis settings). It gives 505 inferred gates for 3,904 bits on
95 enables, against 676 gates in 2.1, whose synthesis split an enable's registers at about
six. With ``u_cfg_cg`` and the macros' gate there are 507 gates in the netlist. The 450
configuration bits are not inferred: their enable lies under the crossing bound, so synthesis
keeps their multiplexers, as in 2.1.

Reset distribution
~~~~~~~~~~~~~~~~~~

The core reset is the output of the test_mode multiplexer behind ``u_test_ctrl``'s
synchronizer. In 2.1 and 2.2 timing repair buffered it like any net, and the worst recovery
path ran through 26 buffers in series (+0.658 ns in 2.2). In 2.3 the place stage builds the
tree after global placement and before repair (``flow/reset_tree.tcl``):

- The loads of the multiplexer's net (in 2.3's netlist 1,570 register reset pins, and the
  twelve spare flops) are split by place and by count into ceil(n/8) clusters of equal size:
  the loads are sorted along the longer side of their box and cut at the share that gives
  each half its count of clusters, and each half again. Each cluster gets a driver at its
  centre: sg13g2_buf_4 at the first level, sg13g2_buf_8 at the second, sg13g2_buf_16 above.
  The drivers of one level are clustered the same way for the next, until at most eight are
  left, which one sg13g2_buf_16 beside the multiplexer drives.
- For 1,582 loads that is 198 drivers of seven or eight loads, 25 of seven or eight and 4 of
  six or seven, and the root: four buffers from the multiplexer to every reset pin. Every
  level has the same depth by construction, so every pin is exactly four stages from the
  multiplexer. The plan's bound is four stages, and the place stage stops if the tree would
  need more (up to 4,096 loads fit).
- Buffers that timing-driven placement had put on the net go first. The tree's cells and nets
  are dont_touch, so timing repair, the repair of the design rules and the repair after
  routing leave them alone. If sign-off's electrical check should need a change, the record
  says which.

The clusters are sparse, since reset registers are a fifth of the registers: on the first
placement the longest distance from a driver's place to one of its loads is about 400 um at
the first level, 480 um at the second and 710 um at the third, and the root drives the four
third-level drivers from beside the multiplexer. These nets carry no repeaters, since repair
keeps off them, so sign-off's slew check on them (1.0 ns at slow) is what bounds their
length, and the record gives it.

Recovery at slow, estimated: the synchronizer's clock to output (0.5 ns), the multiplexer
(0.3 ns) and four stages with their wires (about 1.3 ns) give about 2.1 ns, against 6.666 ns
less 0.225 ns of uncertainty, the recovery time (about 0.2 ns) and up to 0.24 ns of clock
skew: about +3.9 ns, against the goal of at least +2.0 ns in func and bist. Removal at fast
has the same four stages (about 0.6 ns) against under 0.1 ns of skew and removal time, so it
stays positive.

Every reset pin sees the release about 2.1 ns after the clk edge that moves the
synchronizer's last stage, and recovery is met at each with margin, while removal is met at
the nearest, so the nearest and the farthest register leave reset at the same next edge.
Sign-off's recovery and removal checks cover every pin, and the record gives both ends. In
shift, test_mode takes the reset pin rst_n in place of the synchronizer through the same
multiplexer and tree. The shift constraints time rst_n from the tester's clock, and
sign-off checks recovery and removal in shift at every corner as in func. The reg_clk reset
(``u_reg_rst_sync``) has seven loads and keeps its net, with one driver.

Assertion is asynchronous but not instant: rst_n reaches a register's reset pin through the
multiplexer and the four stages, about 2.7 ns at slow from the pin (measured on the layout),
so a clk edge inside that window can
still complete a handshake at a port whose register has not yet cleared. This holds for
every release (2.1 and 2.2 had up to 33 repair cells on the same path), and the interface
note gives the figure.

The reset pins of registers without a reset are held high by tie cells. 2.1's synthesis gave
all 6,845 of them one tie-high cell, which repair spread over buffers and over inverters of
tie-low nets (2.1's ``spare_u_sharp_flop2`` was held through five repair cells from
``_4004_``). In 2.3 the same script collects every reset pin that traces to a tie-high cell,
or to a tie-low one through an odd count of inverters, splits them into clusters of at most
eight by place and count, as above, and gives each cluster a sg13g2_tiehi at its centre: 856
tie cells of seven or eight pins each. The old ties and repair cells that no longer drive
anything go. These ties are dont_touch as well.

Clock gates and tree
~~~~~~~~~~~~~~~~~~~~

Where the power goes in 2.2 (run release_2_2): the tree 16.26 mW, the register gates
1.68 mW, ungated registers 36.76 mW, ``u_regs`` 3.39 mW. The tree reaches 5,199 sinks that
toggle every cycle: 4,401 ungated clk registers, 679 gate clock pins and 119 reg_clk
registers. Three changes lower that count:

.. list-table::
   :header-rows: 1

   * - Sinks toggling every cycle
     - Release 2.2
     - Release 2.3
   * - ungated clk registers
     - 4,401
     - 3,953 (the configuration registers move behind ``u_cfg_cg``)
   * - gate clock pins
     - 679
     - 509 (505 inferred, ``u_cfg_cg``, the macros' gate and two spare gates)
   * - reg_clk registers
     - 119
     - 119
   * - total
     - 5,199
     - 4,581

Each inferred gate stands where placement puts it, beside its registers, and drives them
through one sg13g2_buf_4 at their centre, as in 2.1: one stage below the gate, fanout eight.
A trial moved registers between the gates of one enable by place, one region to each gate
(trial b0_place_regions on the first placement): the gated nets' span fell from 38,248 to
37,417 um in all, 2%, since placement already keeps each gate's registers together. It is
not kept.

``u_cfg_cg`` clocks 450 registers, more than one leaf takes. Its net gets a tree of its own
from the builder, built first, in a call of its own. The main tree is built after it, with
the gate's clock pin as a sink and the tree behind it timed as that sink's delay, which the
builder balances against every other sink, as it does each gate with its buffer. Built in
the same call as the main tree, the gate's tree was not balanced: in trial b0_trial_1 the clk
registers arrived 2.532 to 3.217 ns at slow, the configuration registers last. Built first
(b0_trial_2), they arrived 2.002 to 2.123 ns, with the builder's skew at 0.121 ns.

The tree keeps 2.1's structure otherwise: one sg13g2_buf_16 at the pin, the trunk of
sg13g2_buf_16 to the registers' centre, the builder's inverters (sg13g2_inv_4 and inv_8)
with leaves of at most eight sinks, cells at most 320 um apart and 0.12 ns of skew in its own
estimate, and the macros' gate on the trunk with delay cells ahead of it for a lead of 0.5 to
1.0 ns at slow (aim 0.75 ns).

Budgets at slow for clk after routing, as the own clock tree check measures them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 budget
     - Release 2.3 budget
   * - skew over every clk register
     - 0.25 ns
     - 0.24 ns
   * - insertion, mean
     - 2.40 ns
     - 2.20 ns
   * - tree cells below the port (trunk, builder's cells, gates and gate buffers)
     - 2,600
     - 2,500
   * - macro lead on the mean register
     - 0.5 to 1.0 ns
     - 0.5 to 1.0 ns

The skew budget is the most that the builder has left at its limit of 0.12 ns before
routing, 0.137 ns on 2.1, and the most that routing has added to a built tree here, 0.097 ns
on 2.0 (0.064 to 0.161 ns) against 0.083 ns on 2.1 (0.137 to 0.220 ns): 0.234 ns, rounded up
to 0.24 ns. The figure was fixed in the review of this section, after trials b0_trial_1 and
b0_trial_2 and before the release's layout run, and it is not raised after a run. Trial
b0_trial_2 read 0.121 ns in the builder and 0.194 ns after routing. The builder balances at
slow. The record gives the free and the gated registers' skew apart, at slow and at fast.
The insertion bound is 2.1's measured 2.044 ns and 0.15 ns, and the tree cells' bound is
2,398 in b0_trial_2 and about 4%.

Gate timing
~~~~~~~~~~~

A gate's enable is checked for setup at the gate's clock pin, which runs ahead of its
registers by the gate and what is below it: about 0.45 ns at slow for a gate with its leaf
buffer, as in 2.1, and about 0.7 ns for ``u_cfg_cg`` (the gate and its tree of three levels,
0.55 ns in the builder's estimate). An enable launched by a clk register therefore keeps
about 4.8 ns of logic at a leaf gate, as in 2.1. ``do_access`` is three registers and two
gates, so ``u_cfg_cg`` keeps about 4 ns of slack. The tightest enable is the port one, as in
2.1: m_axis_tready into the skid buffer's gates, with 3.75 ns outside the block, keeps about
2 ns inside. The record gives the worst gating setup by unit and the spread from
``u_cfg_cg``'s clock pin to its registers after routing.

Skew between a gated subtree and the free leaves is what the builder leaves after balancing,
inside the 0.24 ns budget at slow. The gated branches are mostly cell delay and the free
leaves carry more wire, so the spread at fast is not the slow one scaled, and the clock tree
check reports free and gated registers at fast too. Hold is repaired at fast with 0.05 ns of
margin on every path, gated or not, and sign-off checks it in func, bist and shift at every
corner, scan hops into and out of the gated subtrees included. No clock is defined at any
gate's output: the constraints name clk at its port, and the crossing bounds from reg_clk
reach the configuration registers through ``u_cfg_cg`` as they reached them before.

Power
~~~~~

From trial b0_trial_2 (sign-off's power check alone on its final layout, summed by group):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.2
     - Release 2.3 estimate
   * - registers left ungated
     - 36.76 mW (4,520)
     - 33.84 mW (4,072)
   * - gated registers at their duties
     - 3.13 mW (3,915)
     - 3.05 mW (4,366, spare flops included)
   * - clock tree, gate buffers included
     - 16.26 mW
     - 13.85 mW
   * - register clock gates
     - 1.68 mW (678)
     - 1.27 mW (508)
   * - combinational logic and macros
     - 16.74 mW
     - 16.63 mW
   * - total
     - 74.56 mW
     - 68.63 mW

That leaves 2.37 mW (3.3%) under the goal of 71.0 mW. The ungated registers fall by 2.92 mW
for 448 registers, which are mostly the configuration registers, now gated (about 6.5 uW
each, near 2.1's 7.1 uW). The tree falls by 2.41 mW and the gates by 0.41 mW with 618 fewer
always-toggling sinks, of which 448 are those registers and 170 are gates. In the table by
unit ``u_regs`` falls from 3.39 to 0.49 mW. Drop scales about with the total. Current density
does not, since a Metal1 rail carries its own row's current, and both are measured at 1.25
times 2.3's own peak power.

Spare cells
~~~~~~~~~~~

The spare cells are 2.1's: 182 gates and 12 flip-flops behind two spare clock gates, at the
same sites, with their inputs tied. Each spare flip-flop's reset pin is on the core reset, as
a load of the reset tree's nearest driver, so a metal fix can use it as a register with a
reset. The own checks exempt spare cells by their connections, as in 2.2.

Review cases
~~~~~~~~~~~~

- Reset release: the synchronizer's last stage rises at one clk edge. Every reset pin, the
  nearest and the farthest, sees it about 2.1 ns later at slow, under the period less
  recovery and skew, and removal holds at the nearest, so all registers leave reset at the
  next edge (bench run resets, sign-off's recovery and removal checks, the own reset tree
  check).
- rst_n alone in mid-traffic: asserts asynchronously through the same tree, every register
  clears within about 2.7 ns at slow, and release is as above (bench run resets). A
  handshake at a clk edge inside that window can still complete, as in every release, and the interface
  note says so.
- Shift: test_mode selects the rst_n pin in place of the synchronizer at the same
  multiplexer, so the tree serves both modes, every gate is open through scan_en, and the
  chains run through the gated subtrees (own scan shift check).
- A gated register's enable at its worst: the enable at the gate's clock pin, 0.45 to 0.7 ns
  ahead of its registers, the port enable m_axis_tready the tightest (sign-off's gating setup
  check, by unit in the record).
- Hold from a gated register to a free one at fast: within the skew budget, repaired with a
  margin (sign-off's hold check).
- bist: bist holds scan_en low, so ``u_cfg_cg`` follows ``do_access``. The host reads the bist
  status during bist through ``x_rdata``, which stays on clk, and each read opens
  ``u_cfg_cg`` for one cycle without changing a register (bench runs bist and bist_fault).
- A configuration write in the cycle of a commit: accesses are carried out one at a time, so
  a staging write and a COMMIT never share a cycle, and a COMMIT copies the staging values
  from before its own cfg_clk edge. A COMMIT in the cycle that a descriptor enters fetch
  loads the live set at the same edge as the descriptor's snapshot register loads from it,
  so the snapshot takes the set from before the commit, as the interface note gives, and
  the path from the live set to the snapshot is checked for hold at fast like any other
  (sign-off's hold check). The bench's config run straddles commits and targets but does not
  force a COMMIT into the exact cycle of a descriptor's entry.

Release 3.0 compact outline
---------------------------

Release 3.0 is a derivative of release 2.3 for a later chip with a smaller slot. It builds
2.3's function, netlist and constraints unchanged in an outline of at most 2,800,000 um2
with a width to height ratio from 1.55 to 1.65, the specification's limits of this level.
Ports, pin edges and pin order, the five TopMetal2 taps per rail (three south, two east),
the 150 MHz targets, the port budgets and the power limit of 71.0 mW are 2.3's. Releases 1.0
to 2.3 keep the engine's first slot and its 53% utilization.

Starting point
~~~~~~~~~~~~~~

The netlist is the one that 2.3's synthesis makes from 2.3's patched copy. 2.3's layout
(run release_2_3) gives the figures this section is sized from:

.. list-table::
   :header-rows: 1

   * - Release 2.3, run release_2_3
     - Figure
   * - cell area after synthesis, after placement, after the tree, final
     - 742,135, 919,522, 966,805, 970,318 um2
   * - final cells in the centre, the north band, the channels and their mouths
     - 480,401, 327,695, 162,222 um2
   * - utilization of the 2,336.16 x 1,459.08 um core
     - 53.4%
   * - clk trunk
     - six sg13g2_buf_16 over 1,760 um, to the registers' centre at (1,096, 781) um
   * - clk insertion at slow, estimated after the tree and after routing
     - 2.002 to 2.123 ns, then 1.889 to 2.083 ns (mean 1.964 ns)
   * - clk skew at slow after routing
     - 0.194 ns (free registers 0.139 ns, gated 0.183 ns)
   * - reset tree
     - four stages to 1,582 pins, longest span of a driver 707 um, recovery +4.155 ns
   * - worst current density at 1.25 times
     - Metal1 rail 0.58 of the bar, TopMetal2 0.29, TopMetal1 0.23

So scan adds about 126,000 um2 to the synthesized cells (8,426 flops at about 15 um2 more
each), placement repair, the reset tree and the ties about 51,000 um2, and the tree about
47,000 um2: together 31% on top of synthesis.

Outline
~~~~~~~

The macros take 850,199 um2 whatever the outline. With 2.3's 970,318 um2 of cells, an
outline of 2,800,000 um2 fills its core to about 67%. We take the largest outline under
the limit at a ratio near 1.58, so that the north band, which sets the west pins' room, is
as tall as the ratio allows while staying clear of both ends of the band:

- Core 4,340 sites by 346 rows, 2,083.20 x 1,307.88 um (2,724,576 um2), with 2.3's margins of
  21 sites and three rows.
- Die 2,103.36 x 1,330.56 um: 2,798,645 um2, ratio 1.581.

Cells: the netlist is 2.3's, and scan, the ties and the reset tree are the same. Shorter
spans should need fewer repair buffers and one trunk stage less, and a denser placement
more detours. We plan on 2.3's 970,000 um2 within 2%, which gives 66.8%. The floorplan
check judges utilization at 67% within 3 points (64% to 70%).

Macros
~~~~~~

The macros keep 2.3's arrangement: two columns of three face-to-face pairs, flush with the
south, west and east edges, chip pairs 0 and 1 and output pair 0 in the west column, chip
pairs 2 and 3 and output pair 1 in the east. The data flow is unchanged, so the reasons
hold. The chip pairs' channels open toward the interpolator in the centre, the taps stay
near the macros and the datapath on the south edge, and the output pairs lie next to the
north band, where the drain reads them. Channels stay 80 um (about 190 Metal3 tracks for
about 120 signals of a chip pair), pairs 20 um apart, each column 992.68 um tall, with the
same blockages between pairs and at the channel mouths.

Other arrangements give nothing back. A macro is 596.48 um wide, so two output macros side
by side do not fit in the 890 um centre, and four pairs in one column (1,330 um) are taller
than the core. Output pairs in the north band would stand under the north pins.

- Centre between the columns: 2,083.20 - 2 x 596.48 = 890.24 um wide (2.3: 1,143.20 um), as
  tall as the columns.
- North band above the columns: 1,307.88 - 992.68 = 315.20 um (2.3: 466.40 um).

Density by region, with 2.3's cells where 2.3 placed them:

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - 2.3's cells there (um2)
     - Density in 3.0
     - Density in 2.3
   * - centre
     - 883,700
     - 480,401
     - 54%
     - 42%
   * - north band
     - 656,600
     - 327,695
     - 50%
     - 30%
   * - channels
     - 286,300
     - 162,222
     - 57%
     - 57%
   * - all rows
     - about 1,826,700
     - 970,318
     - 53%
     - 39%

The average over the rows is 53%, so placement's density target goes from 0.60 to 0.65,
which leaves it room to move cells toward their paths. u_fft's ring, which left its centre
empty in 2.3, and the empty north-east of the north band take the cells that 2.3 spread
over the wider centre. Every pass reads two chip macros at once and their 24-bit read buses
cross the centre into u_interp, which now lies at most 445 um from either column's mouths
instead of 572 um, so the read paths get shorter. A global route with no overflow is the
condition for any detailed route, and each placement is judged at global route first.

Pins
~~~~

The pins keep release 1.0's ports, edges and order, placed by the same script from the port
order.

- North edge, Metal4: 244 pins over 2,103.36 - 2 x 20 um, 8.46 um apart (2.3: 9.49 um), each
  on a Metal4 track. They lie over the north band, where no macro stands, so every one is
  reachable. The AXI read, descriptor and stream registers stay under their pins, at most
  315 um from the edge.
- West edge, Metal3: 99 pins from 10 um above the west column (y = 1,014.02 um) to 20 um
  below the top edge (y = 1,310.56 um), 296.54 um in all, 2.995 um apart. At 1.0's pitch
  of 3.84 um they would need 380 um. Metal3 runs east to west at a 0.42 um pitch, and each
  pin is rounded to the nearest track, seven or eight tracks from the next (706 tracks for
  99 pins), so each has its own track into the core, where u_regs, u_mbist and
  u_test_ctrl stand. No west pin stands beside a macro.

Power grid
~~~~~~~~~~

Layers and widths are 2.3's: Metal1 rails, Metal5 straps over the macros, TopMetal1 north
to south and TopMetal2 east to west at a 75.6 um pitch for a VDD and VSS pair, each with a
second set a quarter pitch on. TopMetal2's second set lies over the north band as in 2.3.
TopMetal1's second set, over the centre alone in 2.3, runs over the whole width in 3.0, so
that it also feeds the north band's rails above the columns. The taps stay three on the south edge at a sixth, a half and five sixths of the
width and two on the east edge at a quarter and three quarters of the height, on the
nearest strap.

- The current is 2.3's: 68.6 mW, so about 57 mA a rail, or 72 mA at 1.25 times. The five
  taps of a rail share it as in 2.3, where an east tap carried up to 19.5 mA at 1.25 times.
  The upper east tap moves from y = 1,126 um, inside 2.3's north band, to about 998 um, just
  below 3.0's, and takes about the same share. The record gives 3.0's tap currents.
- The north band keeps 2.3's 327,695 um2 of cells in 315 um instead of 466 um, so its
  TopMetal2 straps fall from about 12 to 8 a net and each carries up to 1.5 times 2.3's
  current: the worst TopMetal2 strap, 0.29 of the limit in 2.3 (0.41 of the bar of 70%),
  rises to about 0.44 of the limit. TopMetal1 straps, base and second set, fall from 46 to 39
  a net over the centre's and the new width, 1.2 times the current each, 0.23 of the limit
  to about 0.28.
- A Metal1 rail carries the current of its own row between two TopMetal1 straps, so it
  grows with the cell density along the row: 1.29 times in the centre and 1.67 times in the
  north band. 2.3's worst rail (0.58 of the bar, at the south edge beside a tap) would reach
  0.75 at the centre's density with 2.3's straps. The second TopMetal1 set over the whole
  width halves the mean span between a net's straps above the columns, as it does over the
  centre, which takes the north band's rails back under 2.3's figure.
- Drop: the north band is farthest from the taps, and in 3.0 it is 150 um nearer the south
  taps. Even 1.67 times 2.3's 0.66% at 1.25 times is 1.1%, under 2%. The own drop and
  density checks judge both at 1.25 times 3.0's own power.

Clock and reset
~~~~~~~~~~~~~~~

2.3's structures stay: register clock gates with up to eight registers, each driving them
through one sg13g2_buf_4, the register file's gate tree built first, an inverter tree below
a trunk of sg13g2_buf_16 every 400 um, and the macros' gate hung on a trunk net 0.5 to
1.0 ns ahead of the registers.

- Trunk: from the clk pin at y = 1,309 um along the top row and down to the registers'
  centre, which 2.3's placement scaled into the new core puts near (980, 730) um: about
  1,540 um, so five sg13g2_buf_16 instead of six (four after the first layout runs, below).
- Insertion: one trunk stage less saves about 0.13 ns, and the leaf spans are shorter, so
  about 1.83 ns is expected. The bound is a mean of 1.95 ns at slow after routing, below
  2.3's 1.964 ns. It leaves 0.12 ns over the estimate, less than 2.3's 0.24 ns of room, since
  the bound must lie under 2.3's figure.
- Skew: the builder has left 0.121 ns (2.3) to 0.137 ns (2.1) at its limit of 0.12 ns, and
  routing has added 0.073 ns (2.3) to 0.097 ns (2.0). The worst of both is 0.234 ns before
  any detour of the denser placement, so the budget at slow after routing stays 2.3's
  0.24 ns, the most the derivative may take. It is not raised after a run, and the record
  gives free and gated registers apart.
- Tree cells stay within 2.3's bound of 2,500.
- Reset: the core reset's tree is 2.3's, four stages of 8 loads at most for 1,582 pins, with
  ties of at most eight pins. The tree's spans shrink with the core, whose half perimeter
  falls from 3,795 um to 3,391 um. The longest net is the root's: a sg13g2_buf_16 beside the
  multiplexer at the west of the north band drives the four third-level drivers, up to about
  2 mm away in the east half. It has no repeaters, so sign-off's slew check at slow bounds
  it, and the record gives its slew. Recovery at slow stays about +4 ns (goal at
  least +2.0 ns) and removal at fast positive. rst_n's assertion reaches the farthest
  register within about 2.7 ns at slow, as in 2.3.

The first layout with these settings (run compact_layout_1) met timing with 0.82 ns to spare
but gave 0.319 ns of skew and 2.023 ns of insertion after routing, against 0.115 ns at the
tree stage. The growth came from nets that the builder's estimates did not foresee, and the
tree was changed as follows before any sign-off run (runs/release_3_0.rst gives each trial):

- The builder's estimates come from the extraction rules, not the wire values alone.
- Placement leaves a register clock gate where its enable pulls it, up to 740 um from its
  registers. Each gate now stands beside its buffer at the registers' centre, and a gate
  whose registers span more than 200 um gets a sg13g2_buf_8 below it instead of a buf_4.
- A leaf could take registers from two channels with a macro between them. The sinks of
  each pair's channel get a sg13g2_buf_8 root at their centre and a tree built first, like
  the register file's gate, which the main tree times as one sink.
- The trunk has four sg13g2_buf_16 at 520 um instead of five at 400 um, and the builder adds
  no skew on purpose. With it, small changes elsewhere had moved insertion between 1.76 and
  2.10 ns and the depth to 25 stages, and setup has 0.3 ns or more to spare.
- reg_clk gets a sg13g2_buf_8 root beside its pin, as clk has. In 2.3 the pin drove three
  inverters 220 um away, a net that a parent reading the timing model counts twice, which
  put 2.3's reg_clk port slack 0.013 to 0.017 ns off sign-off's in the read-back.

With these, the own check gives 0.210 ns of skew and a mean insertion of 1.886 ns at slow
after routing (run compact_layout_5), within the budget of 0.24 ns and the bound of 1.95 ns.

Spare cells
~~~~~~~~~~~

The spare groups are renewed for the layout at 2.3's density. 2.3 had twelve groups on a
four by three grid over 3.41 mm2 of core, 3.5 a mm2 and at most 380 um from any point. 3.0
keeps the four by three grid over 2.72 mm2: twelve groups for the same logic, 4.4 a mm2 and
at most 340 um from any point. A three by three grid would leave 3.3 a mm2 and 410 um. The
spare flops beside u_sharp and u_drain and their gates stay, and each spare flop's reset is
on the core reset's tree.

Review cases
~~~~~~~~~~~~

- West pins: 99 pins at 2.995 um in 296.5 um above the west column, one Metal3 track each
  (floorplan check, pin order check).
- North pins: 244 at 8.46 um over the north band, port paths within their budgets
  (sign-off's port budgets).
- Read buses: eight chip macros into u_interp across an 890 um centre (sign-off's setup at
  slow).
- Channels: 80 um, 190 Metal3 tracks for about 120 signals of a pair, as in 2.3 (global route
  overflow).
- Density: 54% in the centre and 50% in the north band against 42% and 30% in 2.3, placement
  at 0.65. Global placement sees synthesis and scan alone (about 868,000 um2, 47.5% of the
  rows), and repair and the trees add about 12% of the cells after it (global route
  overflow before any detailed route, utilization band).
- Clock and reset spans: trunk of five stages, insertion at most 1.95 ns, skew at most
  0.24 ns, reset in four stages with recovery over +2.0 ns (own clock tree and reset tree
  checks).
- Supply: taps, straps and the north band's rails for 3.0's own power at 1.25 times (own
  drop and current density checks, tap currents in the record).

Reset order of the memory test
------------------------------

Releases 1.3, 2.4 and 3.1 keep the macros' A_BIST_EN rule (section Test) through rst_n, from
any state and at power-up. Releases 1.0, 1.1 and 2.0 to 3.0 clear A_BIST_EN together with the
access enables and the macro clock gate, which breaks that rule at the next macro edge, and
these three replace them. 1.3 also replaces 1.2, which has the same order. Release 1.3 has
release 1.1's function with the exact sharpness sum (section Release 1.3), and 2.4 and 3.1
have 2.3's, from syntheses of their own (2.4 and 3.1 share one). 1.3 is laid out with 1.0's
settings and the two changes of section Release 1.3, in 1.0's footprint at 133 MHz, 2.4 with
2.3's settings and three of 3.0's (below), in 1.0's footprint at 150 MHz, and 3.1 with 3.0's
settings in 3.0's outline. Ports, registers, pins, taps, targets and power limits are those of
1.1, 2.3 and 3.0, and so are the reports but for 1.3's sharpness sum.

Design
~~~~~~

The asynchronous clear stays wherever it stops an access, and the rest of the memory test's
state moves to clock edges. The change is one patch to four files.

- The collars' A_BIST_MEN, A_BIST_WEN and A_BIST_REN registers and the functional enables
  keep their clears, so every access stops when rst_n falls.
- ``mtr_test_ctrl`` gets a two-stage synchronizer without a clear (``u_mem_reset_sync``, a
  ``mtr_sync``) on the core reset. Its output ``mem_reset_n`` is low from the second clk edge
  after rst_n falls to the second edge after the core reset releases.
- ``mtr_mbist``'s sequencer (state, counters, ``bist_running`` and every bc_* line) takes
  its reset from ``mem_reset_n`` at a clock edge. bist_done and bist_fail keep the clear,
  since they drive pins.
- The collars' A_BIST_EN register has no reset and follows bc_en.
- The macro clock gate's enable and tail counter have no clear, and the gate stays open
  while ``mem_reset_n`` is low.

Take rst_n falling between register edges k - 1 and k of a running test, and count the
macro edges, which lead the register edges by 0.5 to 1.0 ns, by the register edge that
follows them.

- The clear takes the macros' enables low at most 3.31 ns after the pin in 1.3, 2.89 ns in
  2.4 and 3.68 ns in 3.1, through the reset tree (slow corner with a 5% late derate,
  sign-off's parasitics, ``make reset-arrival``).
  Edge k can still serve an access when rst_n falls less than that and the macro's setup
  time of up to 1 ns before it. For a narrow part of that window the enables fall inside
  the macro's setup and hold window, and what that access does is not specified, as for a
  functional access cut by rst_n in every release. The data of an access cut by a reset are
  never read, because fetch and pass 18 rewrite every word before it is read.
- From edge k + 1 on no edge carries an access until the reset ends. Macro edge k + 1 comes
  at least the period less a lead of up to 1.0 ns after register edge k, 6.52 ns at 133 MHz
  and 5.67 ns at 150 MHz. The clear, the setup time and the clock's 0.225 ns of uncertainty
  take at most 4.53 ns in 1.3, 4.11 ns in 2.4 and 4.91 ns in 3.1. The own reset order check
  fails a layout whose derated clear exceeds the period less 2.225 ns (5.29 ns at 133 MHz,
  4.44 ns at 150 MHz).
- ``mtr_mbist`` sees ``mem_reset_n`` low at edge k + 2 (k + 3 if the synchronizer's first
  stage resolves late) and lowers bc_en. It can lower it earlier through its own abort,
  because the cleared bist_mode synchronizer reaches it at edge k, and inputs cleared near
  edge k may give it any state. Its registers change only at edges, so the collars take
  bc_en low at edge k + 1 at the earliest and k + 4 at the latest, and the macros see
  A_BIST_EN low from edge k + 2 at the earliest and k + 5 at the latest.
- Edge k + 1 has the old level and no access in every case, and the edges after the change
  carry no access, since the gate stays open and the enables stay clear. The tail counter
  loads TAIL_CYCLES while ``mem_reset_n`` is low, so the gate also stays open for three
  edges after it rises.

The order takes at most six clk edges of rst_n, well inside the minimum reset length of 160 ns
(over 21 clk cycles at 133 MHz and 24 at 150 MHz), which does not change. At power-up with
rst_n low the enables are clear from the start, the synchronizer fills within two edges, and
A_BIST_EN settles at most three edges later with the gate open. With test_mode high the memory
test cannot run, since its mode is decoded with test_mode low.

After release ``mem_reset_n`` stays low for two more edges with the sequencer idle. The
bist_start synchronizer is cleared by the core reset and its edge detector by
``mem_reset_n``, so a bist_start held high through the reset shows as a rising level at the
sequencer's first edge out of reset and starts a test, as before. The pins see no change. The
macros now take clock edges through every reset, which costs power only while rst_n is low.

The core reset's assertion reaches the first stage of ``u_mem_reset_sync`` asynchronously,
through the clear of the core reset's synchronizer or, with test_mode high, through the
test_mode leg, which is why the copy has two stages. Its release is an ordinary clk path,
timed for setup and hold like any other. The patch adds two registers. Synthesis gives
49,035 cells for 1.3 against 1.1's 48,770, and 42,084 for 2.4 and 3.1 against 2.3's 42,120
(sign-off's count), so each release keeps the floorplan, grid and settings of the release
that it replaces: 1.0's for 1.3, with no clock gates or spare cells and with the two
changes of section Release 1.3, 2.3's for 2.4 and 3.0's for 3.1.

Release 2.4 takes three of 3.0's layout settings on top of 2.3's, each added after a layout
run of 2.4 missed without it (the release's run record):

- Every register clock gate is moved beside its registers before the tree is built, since
  placement left a collar's gate 300 um from them.
- The tree is built for balance alone, with over 0.5 ns of setup margin.
- The row ends beside the macros are kept free for rule NW.b1.

Release 1.3
-----------

Release 1.3 is release 1.2 with the sharpness square of release 2.2 (section Release 2.2 level
clamp flag), and replaces 1.2. ``level_high_sq`` keeps 16 bits and ``energy`` adds it whole,
so every output adds exactly q^2 and a pass's sharpness is the exact sum that section
Sharpness, peak and best pass specifies. 2.2's level clamp flag is not part of 1.3, and
report beat 0 bit 62 stays zero. Release 1.2, like 1.1, summed each output with q of 46,592
or more 2^31 short.

The rest of the level's path holds every value up to q = 65,535:

- The halves of I^2 and Q^2 keep their ranges: the high byte's square is at most 4,096 in
  13 bits, the signed cross product lies from -16,320 to 16,065 in 15 bits and the low
  byte's square is at most 65,025 in 16 bits. The rounded power, at most 2^29 + 512, has 30
  bits, and the clamp acts from 2^26.
- The three products of the level are at most 65,025 each, in 16 bits, and ``energy`` is at
  most 4,294,836,225, under 2^32.
- The pass sum has 45 bits ahead of its saturation at 2^44 - 1. A pass of 2,048 outputs
  reaches at most 8.80 x 10^12, under 2^43, so the saturation never acts within one pass.

``make r13-level-check`` drives ``mtr_sharp`` alone through every level from 0 to 65,535,
the clamp, the saturating sum and the best pass, and the bench's level_square case holds
two targets whose reports and chips depend on the square (verification, section Benches of
releases 1.3, 2.4 and 3.1).

Release 1.3 is laid out with 1.0's settings and two changes, each from a layout of 1.3 that
missed without it (the release's run record):

- 2.3's reset tree and ties (section Release 2.3 base layers). With 1.0's settings alone,
  repair strung the core reset through about 20 buffers, and the clear reached the macro
  enables 6.40 ns after the pin with the 5% derate, over the 5.29 ns that the memory test's
  reset order allows at 133 MHz.
- The macro clock gate stays off the clk port's net, as at 150 MHz. The search for an early
  macro branch had taken the port's own net, 2.2 mm long from the west pin to the gate, so
  the pin saw a slew of 0.55 ns at slow and the timing model's port timing lay 0.072 ns from
  sign-off's.
