Unurgunite-MTR interface
========================

The engine sits behind the ship detector. It takes detection descriptors, reads chips of the
scene over an AXI4 read port, and streams a report and the refocused chip for each target.
A register port on its own clock carries the configuration. This note gives everything that
is seen at the ports and registers. The arithmetic behind the report is in the plan, section
"Datapath arithmetic".

Parameters used below: N = 32 azimuth samples and R = 2048/N = 64 range bins per chip.

Ports
-----

Every input is registered next to its pin and every output comes from a register. The
north edge carries the three wide interfaces, west to east in the order of this table and
least significant bit first. The west edge carries the rest.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Clock
     - Use
   * - det_valid
     - in
     - clk
     - descriptor valid
   * - det_ready
     - out
     - clk
     - descriptor accepted when both are high on a rising edge
   * - det_data[63:0]
     - in
     - clk
     - descriptor (table below)
   * - m_axi_araddr[31:0]
     - out
     - clk
     - burst byte address, a multiple of 8
   * - m_axi_arlen[7:0]
     - out
     - clk
     - beats minus one (at most N/2 - 1)
   * - m_axi_arvalid
     - out
     - clk
     - read address valid
   * - m_axi_arready
     - in
     - clk
     - read address ready
   * - m_axi_rdata[63:0]
     - in
     - clk
     - read data, two scene samples a beat
   * - m_axi_rresp[1:0]
     - in
     - clk
     - read response; anything but OKAY is an error
   * - m_axi_rlast
     - in
     - clk
     - last beat of a burst
   * - m_axi_rvalid
     - in
     - clk
     - read data valid
   * - m_axi_rready
     - out
     - clk
     - read data ready
   * - m_axis_tdata[63:0]
     - out
     - clk
     - report and chip beats
   * - m_axis_tvalid
     - out
     - clk
     - stream valid
   * - m_axis_tready
     - in
     - clk
     - stream ready
   * - m_axis_tlast
     - out
     - clk
     - last beat of a target
   * - clk
     - in
     -
     - core clock, 133 MHz
   * - rst_n
     - in
     - async
     - core reset, active low
   * - reg_clk
     - in
     -
     - register port clock, 50 MHz, asynchronous to clk
   * - reg_rst_n
     - in
     - async
     - register port reset, active low
   * - reg_req
     - in
     - reg_clk
     - access request level
   * - reg_we
     - in
     - reg_clk
     - 1 for a write
   * - reg_addr[5:0]
     - in
     - reg_clk
     - word address
   * - reg_wdata[31:0]
     - in
     - reg_clk
     - write data
   * - reg_ack
     - out
     - reg_clk
     - access done
   * - reg_rdata[31:0]
     - out
     - reg_clk
     - read data, valid while reg_ack is high
   * - test_mode
     - in
     - static
     - scan test; replaces internal resets by the pins
   * - scan_en
     - in
     - tester
     - scan shift enable
   * - scan_in[7:0]
     - in
     - tester
     - chain inputs (seven clk chains, chain 7 on reg_clk)
   * - scan_out[7:0]
     - out
     - tester
     - chain outputs, low until the chains are stitched
   * - bist_mode
     - in
     - async
     - memory test mode; stops descriptor intake
   * - bist_start
     - in
     - async
     - a rising level starts the memory test; hold it high for at least three clk cycles
   * - bist_done
     - out
     - clk
     - memory test finished
   * - bist_fail
     - out
     - clk
     - memory test found a fault

The AXI port has one ID, issues INCR bursts of full 64-bit beats (AxSIZE = 3, AxBURST = 1,
which the fabric takes as its defaults), never crosses a 4 KB boundary in a burst, and keeps
at most four bursts outstanding. It accepts read data in the order of the addresses. The
stream follows AXI4-Stream with every byte valid.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - range bin of the detection
   * - 31:16
     - azimuth line of the detection
   * - 47:32
     - tag, returned in the report
   * - 63:48
     - ignored

The queue holds four descriptors. det_ready is low while the queue is full, while rst_n is
low or its release is in progress, and while bist_mode is high, except for the first two
cycles after a reset (table of cases below, row "First cycle after a reset ends").

Scene
-----

The scene is stored range bin by range bin, each bin holding its azimuth lines in order. The
sample of range bin r and line a is the 32-bit word at byte address
SCENE_BASE + r x SCENE_STRIDE + 4a, with I in bits 15:0 and Q in bits 31:16, both signed.
Bits 2:0 of SCENE_BASE and SCENE_STRIDE are taken as zero. SCENE_BINS must be at least R and
SCENE_LINES even and at least N. A size that breaks these rules gives the geometry flag in the
report, and the target is still processed with the addresses that the formulas give.

Output stream
-------------

Each target leaves as four report beats and then 1,024 chip beats. m_axis_tlast is high on
the last chip beat only. Chip beat j holds range bin j div (N/2) and azimuth samples
t = 2 (j mod N/2) (bits 31:0) and t + 1 (bits 63:32). A sample holds I in bits 15:0 and Q in
bits 31:16, each a 12-bit value sign-extended to 16 bits. Reports leave in descriptor order.

.. list-table:: Report beats
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 15:0
     - tag
   * - 0
     - 31:16
     - chip range origin r0
   * - 0
     - 47:32
     - chip azimuth origin a0
   * - 0
     - 55:48
     - commit count of the configuration used (modulo 256)
   * - 0
     - 63:56
     - flags (table below)
   * - 1
     - 7:0
     - chip exponent, signed
   * - 1
     - 15:8
     - output exponent
   * - 1
     - 23:16
     - best pass, 2 to 17
   * - 1
     - 31:24
     - centroid bin n_dc
   * - 1
     - 63:32
     - best rate p_best
   * - 2
     - 43:0
     - sharpness of the best pass
   * - 2
     - 63:44
     - zero
   * - 3
     - 15:0
     - Doppler centroid angle, in 2^-16 turns
   * - 3
     - 31:16
     - radial velocity
   * - 3
     - 47:32
     - azimuth offset
   * - 3
     - 63:48
     - relocated azimuth line

.. list-table:: Report flags (beat 0)
   :header-rows: 1

   * - Bit
     - Set when
   * - 56
     - a read beat of this target came back with SLVERR or DECERR
   * - 57
     - the scene geometry breaks the rules above
   * - 58
     - the fetch scaling saturated a sample
   * - 59
     - a transform output saturated in any pass
   * - 60
     - the phase rotation saturated a sample in any pass
   * - 61
     - the final output scaling saturated a sample
   * - 62
     - the sharpness level clamped in a search pass (release 2.2; zero before)
   * - 63
     - zero

Release 1.1
~~~~~~~~~~~

Release 1.1 stores the forward spectrum at a quarter of release 1.0's scale (plan, section
"Release 1.1 change"). The ports, the register map, the beat layout and the timing of the
stream do not change. What a reader of the stream sees:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Field
     - Release 1.0
     - Release 1.1
   * - output chip samples
     - the best pass's inverse output, shifted right by e_o
     - a quarter of 1.0's inverse output, shifted right by e_o. A chip whose 1.1 peak is
       under 1,024 (a point target) uses one or two fewer bits of the word than in 1.0
   * - output exponent (beat 1, bits 15:8)
     - e_o, the output shift, 0 to 4
     - e_o + 2, 2 to 6, so that o x 2^(output exponent) has 1.0's meaning. The shift e_o
       itself is max(0, 1.0's e_o - 2), or one less where 1.0's peak lay just over a power of
       two
   * - sharpness
     - sum of q^2 with q = (I^2 + Q^2 + 8192) >>> 14
     - the same scale, with q = (I^2 + Q^2 + 512) >>> 10 on the quarter-scale output; each
       output with q of 46,592 or more adds 2^31 too little in 1.1, 1.2, 2.0 and 2.1
   * - transform flag (bit 59)
     - set on every full-scale random-phase chip, by clamps in the store
     - set by a store clamp, which needs a coherent Doppler line near full scale (plan,
       section "Store bound"), or by an inverse clamp where the walk gathers many full-scale
       range bins into one output
   * - phase flag (bit 60)
     - set with the store clamps, since a clamped component can rotate past 12 bits
     - set only where a stored magnitude exceeds 2,047
   * - best pass, rate and centroid
     - as specified
     - the centroid is unchanged. The best pass is the same on 31 of 36 committed targets.
       It changes on three that clamped in 1.0 and on two where 1.0's two best passes lay
       within 0.3% of each other. The rate is resolved to a sixteenth of RATE_STEP where
       the sharpness margin exceeds about 0.8%, and to one fine step otherwise

Release 2.2
~~~~~~~~~~~

Release 2.2 adds bit 62 of beat 0 (plan, section "Release 2.2 level clamp flag") and sums the
sharpness exactly where a level q reaches 46,592. Releases 1.1, 1.2, 2.0 and 2.1 add 2^31 too
little for each such output, so on those targets the sharpness, best pass, rate, output
exponent and chip of 2.2 can differ from 2.1's even with bit 62 clear. Everything else a reader
of the stream sees is release 2.1's, and so is the footprint. The flags differ in their
windows:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Bit
     - Set by
     - Cleared
   * - 59
     - a transform output or a stored spectrum component that saturated, in any pass of the
       target
     - with the first pass 1 output of the next target
   * - 60
     - a phase rotation that saturated, in any pass
     - at the end of pass 18
   * - 61
     - an output sample that saturated in pass 18
     - at the end of pass 18
   * - 62
     - a level q = (I^2 + Q^2 + 512) >>> 10 over 65,535, which clamps at 65,535, on any
       inverse output of the search passes 2 to 17
     - when the target's search starts (pass 2)

Bits 59 to 61 are copied for the report at the last output of pass 18, and bit 62 with the
result at the end of pass 18. Bit 62 counts only the search passes. The outputs of pass 1,
pass 18 and the next target never set it, so with targets back to back each report carries
its own target's flag, and a target without a clamp reports 0 right after one with a clamp.
After reset it is 0. Every saturated inverse output of a search pass also clamps the level,
so it sets bit 62 as well as bit 59.

A set bit 62 means the sharpness of some pass was cut, so the best pass, the rate and the
sharpness may be off, as on the ship of review row E8 (the best pass at u = 7 against the
true 9), and the chip samples of pass 18 follow that best pass. The centroid, velocity,
azimuth offset and relocated line come from pass 1, so bit 62 says nothing about them.

Release 2.3
~~~~~~~~~~~

Release 2.3 is a new layout of release 2.2's function in the same footprint (plan, section
"Release 2.3 base layers"). The configuration registers change only in the clk cycle of a
register port access, behind a clock gate of their own. Ports, registers, reports, reset
behaviour and the minimum reset length are those of release 2.2.

Release 3.0
~~~~~~~~~~~

Release 3.0 is release 2.3's netlist in a smaller outline (plan, section "Release 3.0
compact outline"). Ports, registers, reports, reset behaviour and the minimum reset length
are those of release 2.3.

Releases 1.2, 1.3, 2.4 and 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.2, 1.3, 2.4 and 3.1 order the memory test's reset (plan, section "Reset order of
the memory test"). After rst_n, from any state and at power-up, the macros see a clock edge
with the old A_BIST_EN level and no access, then the change, then edges with no access,
before the next access. Ports, registers, reports, what the pins show of a reset, and the
minimum reset length are those of release 1.1 for 1.2 and 1.3, of 2.3 for 2.4 and of 3.0
for 3.1, with one difference in 1.3: it sums the sharpness exactly where a level q reaches
46,592, as 2.2 does, and has no level clamp flag (beat 0 bit 62 is zero). On targets with
such a level, 1.3's sharpness, best pass, rate, output exponent and chip can differ from
1.1's and 1.2's (plan, section "Release 1.3").

Register port
-------------

The host drives reg_we, reg_addr and reg_wdata together with reg_req and holds them until it
sees reg_ack. reg_ack rises with reg_rdata valid, and stays high until reg_req falls. The host
raises reg_req again only after reg_ack has fallen. An access takes at most eight reg_clk
cycles from reg_req to reg_ack, and up to two more for a request raised while the reg_rst_n
synchronizer releases. The time is spent in the pin register, the held buses, the internal
request, and two-stage synchronizers in both directions. The address, write enable and write data are held in
unreset reg_clk registers, loaded only when a new access starts, and the read data in unreset
clk registers, loaded only when an access is carried out.

Accesses reach the register file in the clk domain. Writes of fields narrower than 32 bits
ignore the upper bits, and reads return them as zero. Unlisted addresses read as zero and
ignore writes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 18 8 12 54

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4D545201
     - block identifier
   * - 0x02
     - SCENE_BASE
     - RW
     - 0
     - scene byte address; bits 2:0 read back as written and are taken as zero in addresses
   * - 0x03
     - SCENE_STRIDE
     - RW
     - 0
     - bytes between range bins; bits 2:0 read back as written and are taken as zero in
       addresses
   * - 0x04
     - SCENE_SIZE
     - RW
     - 0
     - 15:0 SCENE_BINS, 31:16 SCENE_LINES
   * - 0x05
     - RATE_CENTRE
     - RW
     - 0
     - centre phase rate, signed, in 2^-32 turns per bin squared
   * - 0x06
     - RATE_STEP
     - RW
     - 0
     - coarse step, signed, same unit
   * - 0x07
     - WALK_GAIN
     - RW
     - 0
     - 15:0, signed, walk per sixteenth of a step, in 2^-12 range bins per frequency bin
   * - 0x08
     - WALK_DC_SCALE
     - RW
     - 0
     - 15:0, signed, walk per turn of centroid
   * - 0x09
     - VEL_SCALE
     - RW
     - 0
     - 15:0, signed, radial velocity per turn of centroid
   * - 0x0A
     - OFFSET_SCALE
     - RW
     - 0
     - 15:0, signed, azimuth offset per turn of centroid
   * - 0x0B
     - COMMIT
     - WO, RO
     - 0
     - a write copies every staging register into the live set and adds one to the commit
       count; a read returns the commit count in 7:0
   * - 0x0C
     - STATUS
     - RO
     - 0x1
     - 0 idle (queue, fetch, search and drain; the memory test shows in BIST_STATUS bit 18),
       1 queue full, 2 search busy (from a target's first pass until pass 18 has written its
       last sample, the wait for the output bank included), 3 drain busy, 15:8 reports sent,
       counted when the target's last chip beat has been taken (modulo 256)
   * - 0x0D
     - BIST_STATUS
     - RO
     - 0
     - 11:0 fail bit of each macro (table below), 16 done, 17 fail, 18 running

Registers 0x02 to 0x0A are staging registers: reads return what was written. The engine uses
the live set, which a COMMIT write loads from all of them in one clk cycle. The live set is
copied into a snapshot when a descriptor enters fetch, and the snapshot stays with that
target's chip bank through its passes and its report. A configuration written and committed
during a target therefore takes effect from the next descriptor that enters fetch, and never
half-applied.

.. list-table:: BIST fail bits
   :header-rows: 1

   * - Bits
     - Macros
   * - 3:0
     - chip bank 0, groups 0 to 3 (u_chip0_ram0 to u_chip0_ram3)
   * - 7:4
     - chip bank 1, groups 0 to 3 (u_chip1_ram0 to u_chip1_ram3)
   * - 11:8
     - output bank, groups 0 to 3 (u_out_ram0 to u_out_ram3)

Resets
------

rst_n resets the clk domain and reg_rst_n the reg_clk domain. Each asserts asynchronously,
releases through a two-stage synchronizer, and must be held low for at least 160 ns (eight
reg_clk cycles and 22 clk cycles) with both clocks running. That length lets the other domain
see the request or acknowledge fall and clear its side of the handshake before release, and
gives the memory test's reset order the six clk edges that it takes. At 150 MHz the same
160 ns is 24 clk cycles, and the minimum stays 160 ns.

Assertion reaches the registers through the synchronizer's clear and the test_mode multiplexer,
then through the reset's buffer tree. At slow it reaches the farthest clk register 2.67 ns
after the rst_n pin in release 1.3, 2.55 ns in 2.4 and 3.20 ns in 3.1 (``make reset-arrival``).
A transfer at a clk edge inside that window can still complete at a port whose register has not
yet cleared, and the reset then discards it, so a host counts nothing accepted from rst_n
falling on.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Outputs while low
   * - rst_n
     - queue, fetch, search, drain, register file (staging and live set, commit count),
       memory test state and flags, clk side of the register handshake
     - det_ready, m_axi_arvalid, m_axi_rready, m_axis_tvalid, bist_done and bist_fail low
   * - reg_rst_n
     - reg_clk side of the register handshake
     - reg_ack low

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Chip bank swap
     - Fetch fills the idle chip bank while search works on the other. The banks swap only
       when the fill is complete and the previous target's pass 18 has issued its last read.
       Fetch of the next descriptor starts right after the swap.
   * - Output bank hand-over
     - Pass 18 of a target starts only after the drain has read the last word of the
       previous target's chip. The drain of a target starts once its pass 18 has written its
       last sample.
   * - Configuration write during a target
     - Staging registers change at once, the live set at the COMMIT, the snapshot only when
       the next descriptor enters fetch. Two writes and a commit that straddle a target start
       give that target either the whole old set or the whole new set.
   * - COMMIT in the same clk cycle as a descriptor entering fetch
     - The snapshot takes the set from before the commit.
   * - Descriptor while bist_mode is high
     - det_ready is low; descriptors wait at the port.
   * - bist_start while the engine is busy
     - The memory test waits until the queue is empty and the engine is idle, then runs.
       bist_mode must stay high through the test. Dropping it aborts the test without a
       done indication. Dropping bist_mode also cancels a test that is still waiting.
   * - bist_mode and bist_start held high through rst_n
     - Both synchronizers restart from low, so the release shows a rise of bist_start with
       bist_mode high, and a new memory test starts after the release.
   * - rst_n alone, mid-traffic
     - The clk domain clears at once. Outstanding AXI bursts and a partly sent target are
       abandoned, so the fabric and the stream sink must be reset with rst_n. A register
       access in progress waits and is carried out after release against the reset values.
       If the clk side had already raised its acknowledge and the reg_clk side saw it, the
       access completes with its original read data and is not repeated.
   * - reg_rst_n alone
     - reg_ack falls and stays low. An access whose request had reached the clk side may have
       been carried out once. The host repeats the access after release.
   * - Both resets together
     - Both domains clear. No access is carried out.
   * - First cycle after a reset ends
     - The first clk cycle after the rst_n synchronizer releases may accept a descriptor
       and a register request. A reg_req that is high when reg_rst_n releases starts an
       access two reg_clk cycles later. With bist_mode high, det_ready can also be high in
       the first two clk cycles after the rst_n synchronizer releases, until bist_mode has
       passed its own synchronizer. Up to two descriptors are then taken, and a memory test
       requested afterwards waits for them.
   * - Register read and write of one register at once
     - Accesses are serial on the port, so they never meet.
   * - COMMIT write repeated after rst_n
     - Harmless: the live set takes the reset staging values and the count becomes 1.
   * - COMMIT write repeated after reg_rst_n
     - If the first attempt had reached the clk side, the live set is loaded twice with the
       same staging values and the commit count rises by two. Reports then show a count one
       higher than the host expects, and the configuration is unchanged.
