First placement
===============

The layout stages ran for the first time on the full RTL at commit 2e17a8e (N = 32), from
the netlist of ``make synth`` whose input hashes match that commit, with the flow scripts of
commit 886e62f. ``make place`` ran the
six stages (floorplan, macros, pins, scan swap, power grid, placement) in 37 s with four
threads, synthesis included. The outline is still the architecture's 2,220.00 x
1,391.04 um core, as the plan (section Main sizes) keeps it until the outline is frozen.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the floorplan
     - After placement
   * - standard cells
     - 49,031
     - 53,962
   * - standard cell area (um2)
     - 784,628
     - 946,750
   * - utilization with the macros
     - 52.9%
     - 58.2%
   * - setup WNS, slow corner (ns)
     -
     - +0.635
   * - setup TNS (ns)
     -
     - 0.000
   * - hold WNS, fast corner, ideal clocks (ns)
     -
     - -0.293

Placement added 4,931 cells: 1,223 buffers of the scan enable tree, 316 port buffers, 853
buffers from design repair and the rest mostly from timing-driven placement. Of the 162,122
um2 of added area, the scan swap alone took 119,200 um2, since each scan twin is 3.84 um
wider (14.5 um2 more).

Setup is met with 0.635 ns to spare, well inside the goal of -0.38 ns. The figures hold
scan_en low, as sign-off's func mode does, and take the 5% derates and the uncertainty from
the constraints. With scan_en left free the worst slack is -0.197 ns, on the path from the
scan_en port (3.75 ns input delay) through the scan enable tree into the clk flops. That
path is timed at 40 ns in shift mode, where it has ample room. Hold is not meaningful before
the clock tree.

From the placement log::

    [INFO GPL-1013] Total timing-driven delta area: 33967.38 (+3.84%)
    [INFO GPL-1019] Final overflow: 0.0992
    [INFO RSZ-0038] Inserted 853 buffers in 787 nets.
    [INFO DPL-0009] Utilization: 59.1%
    max displacement          135.0 u

Worst paths
-----------

The 200 worst setup endpoints are grouped by the unit of their start and end points.
Paths inside u_regs and at the register port are on reg_clk and have 2.8 ns or more.

.. list-table::
   :header-rows: 1

   * - Start -> end
     - Worst slack (ns)
     - Endpoints
   * - u_fft -> u_fft
     - 0.635
     - 48
   * - u_chip_pair1 -> u_fft
     - 0.707
     - 7
   * - u_search -> u_search
     - 0.775
     - 10
   * - u_chip_pair0 -> u_chip_pair0
     - 0.883
     - 15
   * - u_phase -> u_phase
     - 0.906
     - 16
   * - u_corr -> u_corr
     - 0.914
     - 26
   * - port -> u_drain
     - 1.091
     - 36

The worst single paths::

    slack lvl cell_ns wire_ns dist_um  start -> end
    0.635  31   5.83   0.02     384  u_fft/g_32.u_twiddle0/a_sum[2]$_DFF_P_/Q -> u_fft/g_32.u_twiddle0/real_high[19]$_DFF_P_/D
    0.695  32   5.71   0.01      95  u_fft/g_32.u_twiddle1/d_reg[0]$_DFF_P_/Q -> u_fft/g_32.u_twiddle1/real_low[23]$_DFF_P_/D
    0.707  24   5.38   0.16    1470  u_chip_pair1/cap1_q[12]$_DFF_P_/Q -> u_fft/g_32.u_stage0/line_q[0][13]$_DFF_P_/D
    0.775  31   5.27   0.01     273  u_search/record[1][149]$_DFFE_PP_/Q -> u_search/rate_sum[35]$_DFFE_PP_/D
    0.883   1   0.34   0.03     432  u_chip_pair0/u_ram1/u_macro/A_DOUT[13] -> u_chip_pair0/cap1_q[13]$_DFF_P_/D
    0.906  33   5.62   0.01     183  u_phase/sum_iq[3]$_DFF_P_/Q -> u_phase/imag_low[20]$_DFF_P_/D

The transform's twiddle multipliers, the search's rate sums and the phase rotation are
logic-bound (30 levels or more within a few hundred um). The read path from the chip pair
to the transform is distance-bound: 1,470 um from the west channel to the centre. The macro
read into the capture registers has 0.883 ns with ideal clocks, before the early macro
clock branch that the plan gives it. Distances are between instance centres, so a macro's
distance is taken from its middle.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0, 3
     - clk
     - 1,155
   * - 1, 2, 4, 5, 6
     - clk
     - 1,156
   * - 7
     - reg_clk
     - 119

The seven clk chains are within 0.09% of their mean. With 8,090 clk flip-flops they are
about 1,156 long, not the 1,000 of the plan, since the design grew. No chain ends on a
synchronizer's first stage. The one clock gate has its test pin on scan_en. The scan
enable tree was built with 1,223 buffers in 5 levels. Design repair then added repeaters on
its long upper branches, to 1,415 buffers and inverters in 11 levels, none with a fanout
above 8.

Checks
------

- The floorplan check passed 64 items with 0 failures. It reported the utilization of
  58.2% without judging it, since the outline is not frozen.
- A trial global route of the placed design, outside the flow, found 30 gcell edges over
  the adjusted capacity and none over the real one. The tightest gcell, at (388.8, 432.0) um
  over macro u_chip_pair1/u_ram0, reached 104% of what detailed routing can fill.
- The early sign-off run (``signoff run signoff/mtr.toml --early``) on the placed DEF
  ended SIGNOFF FAIL. lock, exceptions and constrained passed. sdc failed on input_delay in
  func and bist mode: scan_in[0] to scan_in[7] carry a 3.75 ns input delay there, and the
  limits give no input budget for these ports in those modes.

Not done or not checked
-----------------------

- Hold, clock skew and latency are unjudged before the clock tree.
- The power grid was checked only for connection (check_power_grid on both nets). IR drop,
  current density and the grid's DRC were not run.
- The scan chains were traced in the DEF but not flushed in simulation, and the netlist
  with scan was not put through the equivalence check.
- Antennas, detailed routing and DRC belong to later stages and were not run here.
- The utilization target of 53% is not judged until the outline is frozen.
