run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth_first_n64,489fd72,synthesis,-1.104,-134.08,,,,1696110,51381,"N = 64; 48,917 cells without buffers and ties; slack by fan-out wires and ideal clocks; area with the twelve macros (850,199 um2); hold not timed"
synth_first_n32,489fd72,synthesis,-1.122,-144.73,,,,1637299,49100,"N = 32 from a build-folder copy of mtr_pkg; 46,944 cells without buffers and ties; slack by fan-out wires and ideal clocks; area with the twelve macros; hold not timed"
place_first,2e17a8e,place,0.635,0.000,-0.293,30,,1796949,53962,"N = 32; flow scripts of 886e62f; slow corner, scan_en held low, 5% derates and uncertainty from the SDC; hold at the fast corner with ideal clocks; overflow from a trial global route (edges over the adjusted capacity); not routed, so no DRC; area with the twelve macros (850,199 um2); utilization 58.2%"
route_first_cts,4f89569,cts,0.814,0.000,0.050,,,1832827,57706,"placement of place_first (2e17a8e); slow and fast corners together, estimated wires; hold at the fast corner with 0.15 ns of uncertainty at the macro clock pins; macro lead 0.798 ns slow, 0.336 fast; area with the twelve macros"
route_first_route,4f89569,route,0.750,0.000,0.051,0,0,1834946,58003,"router's extraction; overflow 0 against the real capacity; router violations 0, antennas 0; macro lead 0.745 ns slow, 0.313 fast; area with the twelve macros"
route_first_final,4f89569,final,0.696,0.000,0.049,0,0,1834946,58003,"sign-off figures, worst over func, shift and bist at three corners; placement, macros, grid, routing, antenna, parasitics, corners, slack, clocks, electrical and structure passed; drc and lvs passed without the extra rules and density; 109,666 fill cells; area with the twelve macros"
route_first_eco,4f89569,eco,0.696,0.000,0.049,,0,1834946,58003,"sign-off SPEF read for slow and fast; nothing missed, so no cell changed and no net rerouted"
signoff_first,4f89569,signoff,0.696,0.000,0.049,0,0,3166959,58003,"whole sign-off on the pre-freeze layout (2,220 x 1,391 um core); IR 0.745%; power 83.3 mW; failed structure, gatesim, equiv, rtl, record; area is the die"
route_frozen_cts,bf93ce6,cts,0.494,0.000,0.052,,,1852468,57817,"frozen outline (fc246b3); macro gate on the clk port net, lead 0.706 ns slow, 0.262 fast; hold at the fast corner with 0.15 ns of uncertainty at the macro clock pins; area with the twelve macros"
route_frozen_route,bf93ce6,route,0.770,0.000,0.079,0,21,1854919,58058,"router's extraction; the 21 router markers are VDD grid vias that the placed design already held, so finishing stopped; sign-off slack +0.768 and hold +0.052 on the failed final DEF; area with the twelve macros"
signoff_frozen,d348206,signoff,0.758,0.000,0.035,0,0,3491500,58045,"frozen RTL 895ba05; SIGNOFF PASS; IR 0.671% (0.838% at 1.25x); power 84.2 mW; utilization 54.4% routed; area is the die"
signoff_grid,1bc1432,signoff,0.692,0.000,0.027,0,0,3491500,58038,"power, ir, slack and routing only, on the grid without logic Metal5 straps; power 84.1 mW over the whole workload; IR 0.677% (0.846% at 1.25x); area is the die"
signoff_record,7baf6d3,signoff,0.692,0.000,0.027,0,,3491500,58038,"every check but drc and lvs, with --record (27 passed); power 85.0 mW over the peak window; IR 0.682%; mutants 96.7% and 95%; area is the die"
release_1_0,df8f846,signoff,0.692,0.000,0.027,0,0,3491500,58038,"release 1.0 from a clean checkout, make signoff SIGNOFF_FLAGS=--release, 34.7 min; SIGNOFF PASS (30 passed); own checks 7 of 7; IR 0.682% (0.853% at 1.25x); power 85.0 mW over the peak window; area is the die"
eco_first,6a7c00c,signoff,0.261,0.000,0.073,0,0,3491500,58277,"ECO of the first change (42 changed registers, no exponent in the report); every check passed but goals (no figure of the new bench yet) and record; cells 696 added, 457 removed, 1,689 nets rerouted; power 85.04 mW; area is the die"
eco_record,e22e7f5,signoff,0.692,0.000,0.073,0,0,3491500,58283,"release 1.1 ECO (45 changed registers) with --record; bench, coverage, mutants and gatesim failed on the resets run, whose expected zero-chip exponent the bench then corrected; frozen and goals passed; 708 added, 463 removed, 1,764 nets rerouted; power 85.05 mW; IR 0.683%; area is the die"
release_1_1,2677438,signoff,0.692,0.000,0.073,0,0,3491500,58283,"release 1.1 from a clean checkout after release 1.0, make signoff SIGNOFF_FLAGS=--release, 61 min; SIGNOFF PASS for mtr (30) and mtr_eco (32); own checks 7 passed and 1 open; exit 2 from 1.1's power tables, passed alone after commit 6003406; IR 0.683% (0.854% at 1.25x); power 85.05 mW; area is the die"
baseline_150,f6f2097,signoff,-0.160,-1.864,0.073,0,,3491500,58283,"release 1.1's routed block (final DEF 87aa2794) under signoff/mtr_150.toml, timing group only; 30 endpoints miss in func and bist at slow, 327 pins over the 1.0 ns slew limit; power 95.87 mW (clock 19.54 mW) at 6.666 ns in run baseline_150_power; area is the die"
grade_cts_first,454cdf3,cts,-0.268,-0.268,0.050,,,1878053,59890,"grade placement (53.4%); tree with a sg13g2_buf_16 root and trunk, 320 um spacing, 60 um leaf clusters, root moved to the pin; insertion 2.568 ns mean at slow, 18 stages, 1,794 tree cells; the miss is scan_en into the macro clock gate's test enable, a layout-only path; area with the twelve macros"
grade_tree_pin,ca265d2,signoff,0.775,0.000,0.071,0,0,3491500,57988,"settings of ca265d2 without the trunk; tree from the pin, insertion 2.543 ns mean, 16 to 19 stages; every check passed but record (no row yet); power 98.32 mW; utilization 54.4%; area is the die"
grade_tree_trunk,ca265d2,signoff,0.621,0.000,0.049,0,0,3491500,59324,"trunk of six sg13g2_buf_16 to the registers' centre; insertion 2.338 ns mean in the flow; every layout check passed, drc and lvs included; size, equiv, gatesim failed on the trial folder's missing netlist, record had no row; power 95.08 mW; final DEF d58af203; area is the die"
record_150,7bb824b,signoff,0.621,0.000,0.049,0,,3491500,59324,"release 2.0 layout with --record, every check but drc and lvs (28 passed); IR 0.791% (0.989% at 1.25x); worst Metal1 rail 0.752 of the bar at 1.25x; area is the die"
release_2_0,7bb824b,signoff,0.621,0.000,0.049,0,0,3491500,59324,"releases 1.0, 1.1 and 2.0 from a clean checkout, make signoff SIGNOFF_FLAGS=--release, 106 min; SIGNOFF PASS for mtr (30), mtr_eco (32) and mtr_150 (31); own checks 7, 7 with 1 open, 7; final DEFs 8a6c01e3, 87aa2794, d58af203; 2.0 IR 0.791% (0.989% at 1.25x), power 95.08 mW; area is the die"
baseline_gated,3f80a10,signoff,,,,,,3491500,59324,"release 2.0's layout (final DEF d58af203), sign-off power check alone: 95.08 mW; registers 59.76, tree 18.55 (leaf drivers 10.26), logic 13.78, macros 3.00 mW; area is the die"
gated_trial_2,125e9f4,route,0.667,0.000,0.054,0,0,3491500,,"474 gates at 12 bits driving their registers directly; power 75.81 mW; sign-off clocks failed (clock slew 402 ps at typical, 2,654 pins) and electrical (reset slew 1.031 ns); trial on the flow before that commit; area is the die"
gated_trial_5,125e9f4,route,0.882,0.000,0.082,0,0,3491500,52977,"676 gates from 4 bits with a sg13g2_buf_4 below each, spare flops by unit; builder's buffer tree; power 76.82 mW; clocks passed; electrical failed (reset slew 1.205 ns, reg_rst_n port net split by a slew margin in placement); trial on the flow before that commit; area is the die"
gated_trial_6,125e9f4,route,0.892,0.000,0.072,0,0,3491500,52205,"inverter tree sg13g2_inv_2 to inv_16 on gated_trial_5's placement; insertion 2.258 ns; power 74.59 mW; clocks and slack passed; area is the die"
gated_trial_7b,125e9f4,route,0.837,0.000,0.055,0,0,3491500,51993,"inverters sg13g2_inv_4 and inv_8 alone; insertion 2.103 ns; power 73.77 mW; area is the die"
gated_trial_8,125e9f4,route,0.735,0.000,0.061,0,0,3491500,53076,"full build of commit 125e9f4; power 74.45 mW; clocks, constrained, slack passed; electrical failed (5 reset pins at 1.051 ns); own clock check skew 0.220 ns, insertion 2.044 ns, 2,508 tree cells; area is the die"
gated_trial_9,125e9f4,route,0.624,0.000,0.084,0,0,3491500,53090,"each gate moved beside its buffer; own check skew 0.205 ns, insertion 2.251 ns, 3,194 tree cells; not kept; area is the die"
gated_trial_12,125e9f4,route,0.912,0.000,0.050,0,0,3491500,52905,"sg13g2_buf_8 below each gate and a builder limit of 0.08 ns; own check skew 0.189 ns, insertion 2.344 ns, 2,838 tree cells; not kept; area is the die"
gated_trial_14,2b560cb,route,0.736,0.000,0.061,0,0,3491500,53076,"reset drivers sized by extracted load after routing (21 resized, 37 nets routed anew); sign-off electrical, slack and power passed: setup +0.690 ns, hold +0.066 ns, 74.45 mW; area is the die"
record_gated,2b560cb,signoff,0.690,0.000,0.066,0,0,3491500,53076,"make signoff-gated SIGNOFF_FLAGS=--record: SIGNOFF PASS mtr_150_gated (30 passed); power 74.45 mW; own checks 6 of 7 (scan shift failed on the 12 spare flops off the chains, then passed after commit 275d569); IR 0.588% (0.734% at 1.25x); Metal1 VSS rail 0.597 of the bar; final DEF addb8094; area is the die"
release_2_1_first,924a299,signoff,0.690,0.000,0.066,0,0,3491500,53076,"first release run of 1.0, 1.1, 2.0 and 2.1 side by side from a clean checkout, 51 min, exit 0; SIGNOFF PASS mtr (30), mtr_eco (32), mtr_150 (31), mtr_150_gated (31); own checks 7, 7 with 1 open, 7, 7; final DEFs 8a6c01e3, 87aa2794, d58af203, addb8094; CI on that commit failed 2.1's floorplan step on the spare flops (fixed in 76a6901); an attempt at 50b7c3a stopped on the release 1.1 source stamp race; area is the die"
release_2_1,76a6901,signoff,0.690,0.000,0.066,0,0,3491500,53076,"releases 1.0 and 1.1 in one chain, 2.0 and 2.1 beside it, from a clean checkout, make signoff SIGNOFF_FLAGS=--release, 47 min, exit 0; SIGNOFF PASS mtr (30), mtr_eco (32), mtr_150 (31), mtr_150_gated (31); own checks 7, 7 with 1 open, 7, 7; final DEFs 8a6c01e3, 87aa2794, d58af203, addb8094; 2.1 power 74.45 mW, IR 0.588% (0.734% at 1.25x); area is the die"
metal-try1,4d2aad4,eco,0.654,0.000,0.066,0,0,3491500,53076,"flag alone on 2.1's final DEF: 5 spare gates and 2 flops wired, routed clean in 2.2 s; sign-off frozen, equiv, rtl, slack passed, electrical failed (slew 1.102 ns at spare_u_sharp_4/A from the nand4 _2168_, fanout 9 on rebuffer4960); 6 tie cells left unconnected counted as removed; area is the die"
metal-try2,3c05011,eco,0.654,0.000,0.066,0,0,3491500,53076,"inverse of best_clear after rebuffer3341, reset and scan enable nets with room under the fanout limit; electrical, slack, frozen, equiv passed; worst setup the reset recovery path (2.1: 0.690); area is the die"
metal-try3,3c05011,eco,,,,0,0,3491500,53076,"tie nets kept on their tie cells with no load: frozen cells_removed 0, 34 nets rerouted; area is the die"
metal-try4,0ca1ced,eco,0.262,0.000,0.066,0,0,3491500,53076,"square's bit 15 added (7 gates, a flop on the core reset, an xor2 on energy[31]); rtl and equiv failed to pair spare_u_sharp_flop1 with u_sharp.level_high_sq[15], which has no reset in the RTL; 59 nets rerouted; area is the die"
metal-try5,c5ecf5b,eco,,,,0,0,3491500,53076,"that flop keeps its tie-high reset; rtl, equiv, frozen passed, 58 nets rerouted; final DEF 7149ce55; area is the die"
signoff_2_1,f15e843,signoff,0.690,0.000,0.066,0,0,3491500,53076,"make signoff-gated on the rebuilt 2.1 (final DEF addb8094): SIGNOFF PASS mtr_150_gated (31), own checks 7 of 7; area is the die"
record_metal,73095bb,signoff,0.265,0.000,0.066,0,0,3491500,53076,"signoff run signoff/mtr_150_gated_eco.toml --record: SIGNOFF PASS (30 passed), power 74.56 mW, IR 0.589% (0.736% at 1.25x); its equiv and synth_cells read a netlist made again without clock gates by the equivalence target (48,883 cells), so the record was renewed by record_metal_2; own checks 7 of 7; read-back 7 of 7; area is the die"
record_metal_2,5ace3fb,signoff,0.265,0.000,0.066,0,0,3491500,53076,"--record --only lock,design,bench,logic,timing,layout after the fix of the equivalence target: 24 passed, synth_cells 42,186 with 678 gates; area is the die"
release_2_2_first,2d17b88,signoff,,,,0,0,3491500,53076,"first release run of 1.0 to 2.2 from a clean checkout, 3,308 s, exit 2: SIGNOFF PASS mtr (30), mtr_eco (32), mtr_150 (31), mtr_150_gated (31) with own checks 7, 7 with 1 open, 7, 7; 2.2's chain stopped before sign-off, since its synthesis rule named its patched copy by a variable not yet set and ran before the copy existed (fixed in cc57990); final DEFs 8a6c01e3, 87aa2794, d58af203, addb8094, 7149ce55; CI at that commit 21 passed in 911 s; area is the die"
release_2_2,cc57990,signoff,0.265,0.000,0.066,0,0,3491500,53076,"releases 1.0 and 1.1, 2.0, and 2.1 then 2.2 in three chains from a clean checkout with an empty HOME, make signoff SIGNOFF_FLAGS=--release, 3,605 s, exit 0; SIGNOFF PASS mtr (30), mtr_eco (32), mtr_150 (31), mtr_150_gated (31), mtr_150_gated_eco (31); own checks 7, 7 with 1 open, 7, 7, 7; final DEFs 8a6c01e3, 87aa2794, d58af203, addb8094, 7149ce55; 2.2 power 74.56 mW, 58 nets rerouted, no cell changed; CI at this commit 21 passed in 761 s; area is the die"
b0_place_1,458f74d,placement,,,,,,3491500,,"first place stage of release 2.3 with the reset tree script: stopped with ODB-0369, since the script marked each new buffer dont_touch before the next level connected its input (the marks now come once the tree is built)"
b0_place_2,458f74d,placement,,,,,,3491500,,"reset tree built on a net of 10 loads and ties on 2 pins: timing-driven global placement had already buffered the core reset (272 buffers) and spread synthesis' one tie-high net of 6,845 reset pins over inverters of tie-low nets and buffers; the script now traces each reset pin up through buffers and inverters"
b0_place_regions,458f74d,placement,,,,,,3491500,,"registers of one enable moved between its gates by place, one region to each gate: 137 enables with several gates, 1,047 clock pins moved, gated nets' span 38,248 to 37,417 um (2%); not kept"
b0_trial_1,458f74d,route,0.483,0.000,0.066,0,0,3491500,51711,"first full build of 2.3 (reset tree of 4 stages, 856 ties), the register file gate's net given to the builder in the main call: clk arrivals 2.532 to 3.217 ns at slow in the tree stage, the configuration registers last; area is the die"
b0_trial_2,ed3e4d7,route,0.526,0.000,0.035,0,0,3491500,51517,"the register file gate's tree built in a call of its own ahead of the main tree: clk 2.002 to 2.123 ns at slow in the tree stage; sign-off power, slack, clocks and electrical passed: 68.634 mW, setup +0.493, hold +0.040, recovery +4.155 ns; own clock check skew 0.194 ns after routing (free 0.139, gated 0.183); area is the die"
record_b0,142173f,signoff,0.493,0.000,0.040,0,0,3491500,52078,"make signoff-b0 SIGNOFF_FLAGS=--record at 8 threads (layout at 8 and at 4 threads both final DEF 47835aeb): SIGNOFF PASS mtr_150_b0 (30 passed), power 68.634 mW (goal 71.0), recovery +4.155 ns, IR 0.656% at 1.25x; own checks 8 of 8 with the reset tree check; area is the die"
ci_b0,97d3bb3,ci,,,,,,,,"make ci on a fresh clone with an empty HOME, five chains: 26 passed, 0 failed in 731 s; 2.3's bench with coverage and mutants 354 s, placement 34 s, equivalence 25 s, floorplan 3 s, early sign-off 131 s"
release_2_3_first,67eff83,signoff,,,,,,3491500,,"first release run of 1.0 to 2.3 from a clean checkout with four sign-off chains side by side: memory reached 48.3 GB 19 minutes in and the kernel killed 2.0's sign-off run (7.0 GB), so 2.0's own checks failed on its missing report; stopped by hand; 2.3 now follows 2.0 in its chain"
release_2_3_second,322b12b,signoff,,,,,,3491500,,"second release run, from a clean checkout in a folder where the locked files could not be reached: SIGNOFF PASS mtr (29, lock not applicable), mtr_150 (30) and mtr_150_gated (30) with own checks 7 of 7 each, peak memory 41.5 GB; stopped by hand 45 minutes in, since the release must judge the lock too, and the machine's disk then filled with earlier scratch builds, which were removed"
release_2_3,89f042a,signoff,0.493,0.000,0.040,0,0,3491500,52078,"releases 1.0 and 1.1, 2.0 then 2.3, and 2.1 then 2.2 in three chains from a clean checkout beside the locked files with an empty HOME, make signoff SIGNOFF_FLAGS=--release, 3,618 s, exit 0, memory peak 38.3 GB; SIGNOFF PASS mtr (30), mtr_eco (32), mtr_150 (31), mtr_150_gated (31), mtr_150_gated_eco (31), mtr_150_b0 (31); own checks 7, 7 with 1 open, 7, 7, 7, 8; final DEFs 8a6c01e3, 87aa2794, d58af203, addb8094, 7149ce55, 47835aeb; 2.3 power 68.634 mW; area is the die"
ci_b0_release,1a11215,ci,,,,,,,,"make ci on a fresh clone of the release records with an empty HOME: 26 passed, 0 failed in 720 s"
compact_place_1,da5fe81,placement,0.173,0.000,,,,2798645,47552,"first placement of release 3.0 in its 2,103.36 x 1,330.56 um die at density 0.65: utilization 64.9%, worst path the scan chain end u_phase/q_1[5] to scan_out[0] over 2,183 um; reset tree of 4 stages, 856 ties; area is the die"
compact_layout_1,da5fe81,route,0.819,0.000,0.069,0,0,2798645,51339,"first full layout: the builder warned that it built the tree for 1.6 times the slew and load limits, 8 to 16 stages; own clock check skew 0.319 ns and insertion 2.023 ns mean at slow after routing against 0.115 ns at the tree stage, channel registers late and u_fft early; area is the die"
compact_layout_2,da5fe81,route,0.590,0.000,0.070,0,0,2798645,51337,"placement density 0.60: no such warning, but the tree 18 to 30 stages deep and 2.383 ns mean at the tree stage; density back to 0.65; area is the die"
compact_trial_a,da5fe81,route,0.819,0.000,0.069,0,0,2798645,51339,"builder skew limit 0.19 ns, as its own message asked: the same tree as compact_layout_1; not kept"
compact_trial_b,da5fe81,route,0.694,0.000,0.074,0,0,2798645,52306,"sg13g2_inv_16 allowed in the tree: no such warning, 16 to 30 stages, 2.414 ns mean at the tree stage; not kept"
compact_trial_c,da5fe81,route,0.659,0.000,0.018,0,0,2798645,51145,"the builder's estimates from the extraction rules: 6 to 16 stages, own check insertion 1.967 ns mean, skew 0.557 ns from gated registers whose gate stood up to 740 um from its buffer (slgcp_1 driving 0.092 pF, 0.555 ns)"
compact_trial_d,da5fe81,route,0.834,0.000,0.020,0,0,2798645,50598,"and 443 register clock gates moved to their registers' centre: skew 0.300 ns, insertion 1.854 ns; one gate's eight registers 344 um apart behind a buf_4 driving 0.166 pF late"
compact_trial_e,da5fe81,route,0.702,0.000,0.055,0,0,2798645,50766,"and a buf_8 below the 44 gates whose registers span over 200 um: skew 0.254 ns, insertion 1.763 ns; the late leaf drove registers in two channels with a macro between"
compact_trial_f,da5fe81,route,0.403,0.000,0.048,0,0,2798645,50921,"and a sink cluster diameter of 100 um: skew 0.254 ns, insertion 1.873 ns, u_out_pair1's channel late; not kept"
compact_trial_g,da5fe81,route,0.891,0.000,0.066,0,0,2798645,50782,"trial e with each pair's channel sinks behind a buf_8 root at the channel's mouth and a tree built first: skew 0.174 ns, insertion 1.967 ns (over the bound of 1.95 ns)"
compact_trial_h1,da5fe81,route,0.891,0.000,0.066,0,0,2798645,50782,"channel roots at the centre of their sinks: skew 0.278 ns, insertion 2.073 ns"
compact_trial_h2,da5fe81,route,0.546,0.000,0.037,0,0,2798645,50846,"two roots a channel: skew 0.276 ns, insertion 1.993 ns; not kept"
compact_trial_h3,da5fe81,route,0.368,0.000,0.066,0,0,2798645,51637,"channel registers in groups of eight behind a buf_4 each instead of trees: skew 0.239 ns, insertion 1.957 ns; not kept"
compact_trial_i,da5fe81,route,0.381,0.000,0.046,0,0,2798645,50655,"trial h3 with a buf_8 below every gate: skew 0.494 ns from three channel gates on one leaf driving 0.270 pF; not kept"
compact_trial_r,da5fe81,tree,,,,,,2798645,,"registers moved to a leaf of their own channel after the tree was built: broke the tree (46 registers lost their clk arrival in the report, skew 0.765 ns); dropped"
compact_trial_j1,da5fe81,route,0.544,0.000,0.056,0,0,2798645,51796,"trial h1 with a buf_8 below every gate: skew 0.187 ns, insertion 2.164 ns; not kept"
compact_trial_j2,da5fe81,route,0.625,0.000,0.049,0,0,2798645,50840,"trial h1 with a trunk of four buf_16 at 520 um: skew 0.206 ns, insertion 1.765 ns, within the budgets"
compact_layout_4,da5fe81,route,0.329,0.000,0.063,0,0,2798645,,"trial j2 in the flow's own settings with a root at the reg_clk pin: the builder's skew on purpose made the tree 17 to 25 stages deep, skew 0.175 ns, insertion 2.104 ns"
compact_layout_5,aac287b,route,0.831,0.000,0.068,0,0,2798645,52273,"and the tree built without skew on purpose: skew 0.210 ns, insertion 1.886 ns; sign-off (8 threads) failed DRC NW.b1 once beside a macro and fanout on five channel roots (28 loads), the rest passed: 69.26 mW, setup +0.813 ns, hold +0.040 ns"
compact_layout_6,64d6ada,route,0.827,0.000,0.064,0,0,2798645,51998,"channel roots split into groups of eight behind 16 buffers, 390 row ends beside macros kept free: skew 0.195 ns, insertion 1.772 ns; final DEF f2294fa0 at 8 and at 4 threads"
record_compact,64d6ada,signoff,0.813,0.000,0.045,0,0,2798645,51998,"make signoff-compact SIGNOFF_FLAGS=--record at 8 sign-off threads (layout at 8 and at 4 threads both final DEF f2294fa0): SIGNOFF PASS mtr_150_compact (30 passed), power 69.578 mW (goal 71.0), die 2,798,645 um2 at 1.581:1, utilization 66.8%, IR 0.667% at 1.25x; own checks 8 of 8, skew 0.195 ns and insertion 1.772 ns at slow; area is the die"
ci_compact,64d6ada,ci,,,,,,,,"make ci on a fresh clone with an empty HOME beside run record_compact (at a lower priority): 30 passed, 0 failed in 1,029 s; 3.0 placement 20 s, equivalence 25 s, floorplan 3 s, early sign-off 163 s"
release_3_0_first,fd5bcf5,signoff,,,,,,,,"first release run of 1.0 to 3.0 from a clean checkout beside the locked files with an empty HOME, three chains: SIGNOFF PASS mtr (30), mtr_eco (32), mtr_150 (31), mtr_150_gated (31), mtr_150_gated_eco (31), mtr_150_b0 (31), own checks 7, 7 with 1 open, 7, 7, 7, 8, memory peak 36.7 GB, exit 0 after 3,708 s; but 3.0 never ran: the exit of the group that held 1.0 and 1.1 ended their chain, and the run did not miss the absent log (fixed in 7d43f17)"
release_3_0,7d43f17,signoff,0.813,0.000,0.045,0,0,2798645,51998,"releases 1.0, 1.1 then 3.0, 2.0 then 2.3, and 2.1 then 2.2 in three chains from a clean checkout beside the locked files with an empty HOME, make signoff SIGNOFF_FLAGS=--release, 4,260 s, exit 0, memory peak 40.3 GB; SIGNOFF PASS mtr (30), mtr_eco (32), mtr_150 (31), mtr_150_gated (31), mtr_150_gated_eco (31), mtr_150_b0 (31), mtr_150_compact (31); own checks 7, 7 with 1 open, 7, 7, 7, 8, 8; final DEFs 8a6c01e3, 87aa2794, d58af203, addb8094, 7149ce55, 47835aeb, f2294fa0; 3.0 power 69.578 mW; area is the die"
ci_compact_release,b67ecaa,ci,,,,,,,,"make ci on a fresh clone of the release records with an empty HOME: 30 passed, 0 failed in 730 s; 3.0 early sign-off 140 s"
ci_compact_review,557c69a,ci,,,,,,,,"make ci on a fresh clone with an empty HOME after the tree stage procedure and README headers: 30 passed, 0 failed in 727 s"
b1_bench_first,c94ed57,bench,,,,,,,,"release 3.1's RTL patch on 2.3's copy with 2.3's bench (before the bench patch), signoff --only design,bench: 16 of 16, bench_target_cycles 37062"
b1_layout_1,faf5016,route,0.662,0.000,0.058,0,0,2798645,51340,"release 3.1's netlist (42,096 cells from synthesis) in 3.0's outline with 3.0's settings at 4 threads, one run: route stage slack +0.662 ns extracted, macro lead 0.715 ns at slow; final DEF 14071cb2; tree estimate 1.775 to 1.894 ns (3.0: 1.635 to 1.752)"
b1_unfixed_bench,faf5016,bench,,,,,,,,"seen to fail: 2.3's copy (3.0's RTL) with release 3.1's bench patch, signoff --only design,bench: resets run fails at the cut 12 cycles after bist_start, access in the cycle before A_BIST_EN went from 1 to 0; 15 of 16"
b1_bench,faf5016,bench,,,,,,,,"make b1-bench: 16 of 16, the resets run with 38 memory test cuts by rst_n passes"
ir_check_3_0,faf5016,signoff,,,,,,,,"signoff --only design,bench,parasitics,power,ir on 3.0's final DEF f2294fa0, then checks/current_density.py on it: worst Metal1 VSS rail 0.3906 mA/um (0.558 of the bar), worst TopMetal2 3.3396 mA/um at the upper east tap (0.298 of the bar, not 0.426 as recorded before); power 69.578 mW"
record_b1,faf5016,signoff,0.641,0.000,0.038,0,0,2798645,51340,"make signoff-b1 SIGNOFF_FLAGS=--record at 8 sign-off threads: SIGNOFF PASS mtr_150_compact_b1 (30 passed), power 68.932 mW (goal 71.0), setup +0.641 ns, shift +2.082 ns, hold +0.038 ns (a scan input path), recovery +4.209 ns, removal +0.238 ns, IR 0.666% at 1.25x, worst current density a Metal1 VDD rail at 0.676 of the bar; own checks 8 of 8, skew 0.140 ns and insertion 1.910 ns at slow, 1,959 tree cells, macro pins 1.150 to 1.175 ns; coverage 99.10% lines and 97.76% branches, mutants 96.67% and 95%; 2,052 s"
b1_readback,20e495c,views,,,,,,,,"make b1-readback on 3.1's views against run record_b1: 7 of 7 (reg_clk ports within 0.002 ns); a first read-back without the revision's variables took 1.0's period and put 241 ports 0.852 ns off"
release_3_1,5936736,signoff,0.641,0.000,0.038,0,0,2798645,51340,"releases 1.0, 1.1 then 3.0, 2.0 then 2.3, and 2.1, 2.2 then 3.1 in three chains from a clean checkout beside the locked files with an empty HOME, make signoff SIGNOFF_FLAGS=--release, 5,797 s, exit 0, memory peak 40.6 GB; SIGNOFF PASS mtr (30), mtr_eco (32, own check eco-model-check open as listed), mtr_150, mtr_150_gated, mtr_150_gated_eco, mtr_150_b0, mtr_150_compact and mtr_150_compact_b1 (31 each); final DEFs 8a6c01e3, 87aa2794, d58af203, addb8094, 7149ce55, 47835aeb, f2294fa0 unchanged and 3.1 14071cb2 as recorded"
ci_b1_first,eceff2e,ci,,,,,,,,"make ci (.ci/run) on a fresh clone with an empty HOME: 35 passed, 0 failed in 1,538 s, over the 20-minute aim: the bench chain ran three bench runs with mutants (386, 423 and 518 s) and 3.1's layout steps; b1-ci-bench 518 s, b1-place 30 s, b1-equiv 22 s, b1-floorplan 4 s, b1-early about 150 s"
ci_b1,a83ec1e,ci,,,,,,,,"make ci (.ci/run) on a fresh clone with an empty HOME after the chains were rebalanced: 35 passed, 0 failed in 1,062 s"
b1_workaround,6a306b1,bench,,,,,,,,"the integration notes' workaround for 1.0 to 3.0 checked: 2.3's copy (3.0's RTL) with 3.1's bench patch and, in a scratch copy of the bench, bist_mode lowered 16 clk cycles before each of the 38 rst_n cuts, resets run alone: passes, no A_BIST_EN guard error (without the wait it fails, run b1_unfixed_bench)"
r12_layout_1,ea480e3,route,0.585,0.000,0.070,0,0,3491500,58361,"release 1.2's netlist (49,023 cells by synthesis's own count, 49,011 by sign-off's) in 1.0's footprint with 1.0's settings at 4 threads, one run, built before commit ea480e3 from the same files and rebuilt there to the same final DEF 720893e3; route stage slack +0.585 ns extracted"
signoff_r12_first,ea480e3,signoff,0.506,0.000,0.017,0,0,3491500,58361,"make signoff-r12 on r12_layout_1: 30 checks passed, record failed (no row for mtr_r12 yet); own checks 7 passed, 1 open (eco-model-check); power 85.028 mW; the bench patches were rebuilt during the run, so its later checks saw the new bench"
r24_layout_1,2eeda54,route,0.712,0.000,0.061,0,0,3491500,51610,"release 3.1's netlist in 1.0's footprint with 2.3's settings unchanged (make rules not yet committed): routed clean, but the own clock tree check gave skew 0.345 ns at slow against 0.24 ns, 32 registers over 2.2 ns behind four collar gates, one gate 300 um from its leaf buffer"
signoff_r24_first,2eeda54,signoff,0.679,0.000,0.051,0,0,3491500,51610,"make signoff-r24 on r24_layout_1: 30 checks passed, record failed (no row yet); own checks 7 passed, check-clock-tree failed on the skew of 0.345 ns"
r24_layout_2,2eeda54,route,0.744,0.000,0.020,0,0,3491500,52077,"as r24_layout_1 with each register clock gate moved beside its registers (454 moved): skew 0.159 ns, but mean insertion 2.497 ns against 2.20 ns, the builder's skew on purpose building the main tree 23 to 32 stages deep"
r24_layout_3,ea480e3,route,0.599,0.000,0.054,0,0,3491500,51547,"gates moved and the tree built for balance alone (-no_timing), as in 3.0: insertion 1.910 / 2.011 / 2.133 ns, skew 0.223 ns, 2,176 tree cells, own clock tree check passed; final DEF e9362fbd"
record_r24_first,ea480e3,signoff,0.540,0.000,0.055,0,1,3491500,51547,"make signoff-r24 SIGNOFF_FLAGS=--record on r24_layout_3: power 68.015 mW; SIGNOFF FAIL on one DRC, NW.b1 at (1748.87, 210.99), a cell at a row end beside the east macro column; 8 own checks passed; mutants 28 of 30 (12, u_sharp.peak_run never reset, survived)"
r24_layout_4,cbf50d2,route,0.719,0.000,,0,0,3491500,,"r24_layout_3 with the row ends beside the macros kept free (390 sites), as in 3.0: skew 0.230 ns, mean insertion 2.009 ns at slow, own clock tree check passed; final DEF 4abb806f"
r12_bench,ea480e3,bench,,,,,,,,"make r12-bench: 16 of 16, the resets run with the power-up from a random state and 38 memory test cuts passes"
b1_bench_power_up,ea480e3,bench,,,,,,,,"make b1-bench with 3.1's bench patch holding the power-up: 16 of 16"
unmended_1_1,ea480e3,bench,,,,,,,,"seen to fail: 1.1's copy (before the repair) with 1.2's bench patch, signoff --only design,bench: 15 of 16, the resets run stops at the cut 12 cycles after bist_start with access in the cycle before A_BIST_EN went from 1 to 0 (power-up from sign-off's seed started with the macro clock gate closed)"
unmended_2_3,ea480e3,bench,,,,,,,,"seen to fail: 2.3's copy with 3.1's bench patch: 15 of 16, the same cut and message; both runs repeated with the bench patches of 9afbbd0 (with the peak cut): 15 of 16 each, the same cut and message"
power_up_seeds,ea480e3,bench,,,,,,,,"the power-up case alone (+test=power_up) over simulator seeds 1 to 200 on each copy's bench binary, four at a time: 79 of 200 fail with 1.1's RTL and 79 with 2.3's, each with the guard's message at the first fetch; 0 of 200 with 1.2's and 3.1's"
record_r12,ea480e3,signoff,0.506,0.000,0.017,0,0,3491500,58361,"make signoff-r12 SIGNOFF_FLAGS=--record: SIGNOFF PASS mtr_r12 (30 passed), power 85.028 mW, setup +0.506 ns, shift +2.487 ns, hold +0.082 ns and a shift removal check of +0.017 ns, recovery +1.720 ns, IR 0.860% at 1.25x, worst current density 0.675 of the bar; own checks 7 passed, 1 open (eco-model-check); coverage 99.04% and 97.64%, mutants 93.33% and 95% (12, u_sharp.peak_run never reset, survived); skew 0.297 ns, 1,438 tree cells"
r12_readback,cbf50d2,views,,,,,,,,"make r12-readback on 1.2's views against run record_r12: 7 of 7"
mutant_12_trials,cbf50d2,bench,,,,,,,,"mutant 12 (u_sharp.peak_run without reset) by hand in a copy of 1.2, before run peak_cut_bench: the resets run passes, and the power-up alone passes at seeds 1 to 16, since six free cycles settle the random state; the held-target step cuts a workload target whose peaks stay under 2048, so the output exponent cannot show it"
targets_random_start,cbf50d2,bench,,,,,,,,"not kept: the targets run started from the simulator's random state fails on the repaired RTL at seeds 2, 4 and 6 (guard at 11 ns) and on 3.1's with a commit count of 83, because a clear that is low from time zero sees no fall in simulation and acts only at a clock edge, which a gated register never gets"
peak_cut_bench,9afbbd0,bench,,,,,,,,"the resets run's cut in pass 17 of store_clamp descriptor 3: with u_sharp.peak_run made without a reset by hand, the resets run fails on 1.2's and 3.1's copies (held target's report beat 1 0x...0203f6, expected 0x...0202f6); the real copies pass 16 of 16; make r12-ci-bench: coverage 99.04% and 97.64%, mutants 96.67% and 95% (survivors 6 and 104)"
ci_r12,98fc074,ci,,,,,,,,"make ci (.ci/run) on a fresh clone beside the locked files with an empty HOME: 17 passed, 0 failed in 466 s; r12-ci-bench 394 s, b1-ci-bench 461 s, r12-early and r24-early about 110 s each"
release_1_2,98fc074,signoff,0.506,0.000,0.017,0,0,3491500,58361,"releases 1.2, 2.4 and 3.1 side by side from a clean checkout beside the locked files with an empty HOME, make signoff SIGNOFF_FLAGS=--release, 2,070 s, exit 0, memory peak 38,441 MiB; SIGNOFF PASS mtr_r12, mtr_150_r24 and mtr_150_compact_b1 (31 each); own checks 7 with 1 open (eco-model-check), 8, 8; final DEFs 720893e3, 4abb806f, 14071cb2 as recorded, 1.0's frozen start 8a6c01e3; coverage 99.04/97.64% (1.2) and 99.10/97.76% (2.4, 3.1), mutants 96.67% and 95% each"
record_r24,cbf50d2,signoff,0.687,0.000,0.057,0,0,3491500,51489,"make signoff-r24 SIGNOFF_FLAGS=--record on r24_layout_4: SIGNOFF PASS mtr_150_r24 (30 passed), power 67.970 mW, setup +0.687 ns, shift +1.791 ns, hold +0.057 ns (a scan input path), recovery +4.123 ns, removal +0.227 ns, IR 0.656% at 1.25x, worst current density 0.577 of the bar; own checks 8 of 8, skew 0.230 ns and mean insertion 2.009 ns at slow, 2,176 tree cells; final DEF 4abb806f; coverage 99.10% and 97.76%, mutants 93.33% and 95% (the bench before run peak_cut_bench)"
r24_readback,cbf50d2,views,,,,,,,,"make r24-readback on 2.4's views against run record_r24: 7 of 7, every port within 0.010 ns of sign-off (2.3: 5 of 7)"
ci_r12_final,c8e59d7,ci,,,,,,,,"make ci (.ci/run) on a fresh clone beside the locked files with an empty HOME after the document commits: 17 passed, 0 failed in 501 s"
reset_arrival,c2fe1fc,views,,,,,,,,"make reset-arrival on the final views: 1.2 (record_r12) 4.764 ns to the farthest clk register, 4.668 ns to the macro enables with a 5% late derate; 2.4 (record_r24, layout 4) 2.547 and 2.889 ns; 3.1 (record_b1) 3.198 and 3.675 ns. The documents had given 2.4's as 3.21 and 3.61 ns, read on r24_layout_1's views"
ci_r12_mends,638e7b5,ci,,,,,,,,"make ci (.ci/run) on a fresh clone beside the locked files with an empty HOME after the patched-copy rule was made one: 17 passed, 0 failed in 448 s"
unmended_1_2,ad81f5a,bench,,,,,,,,"1.3's bench (with the level_square case) on 1.3's copy with eco/release_1_3/rtl_level_square.patch reversed, that is 1.2's RTL: bench 15 of 16, the store_clamp run fails at target 0 report beat 2 (0x087bc990, expected 0x887bc990); the same copy with the patch passes 16 of 16"
level_check,ad81f5a,unit,,,,,,,,"make r13-level-check: 65,536 of 65,536 levels, 131,105 results over 149,344 cycles, pass; 1.2's mtr_sharp fails first at q = 46,592 with 309,774 mismatches; 3.1's mtr_sharp passes a copy of the bench that declares its level flag output"
r13_layout_1,ad81f5a,route,0.797,0.000,0.063,0,0,3491500,58280,"release 1.3's netlist (49,047 cells by synthesis's own count) in 1.0's footprint with 1.0's settings, DEF 4c21a18f at 8 and at 4 threads; make reset-arrival: rst_n at 6.440 ns to the farthest clk register and 6.395 ns to the macro enables with a 5% late derate, over the reset order's 5.293 ns (20 repair buffers on the core reset); two sign-off runs of it were stopped unfinished"
r13_layout_2,3e96670,route,0.785,0.000,0.046,0,0,3491500,57887,"FLOW_RESET_TREE=1: 218 buffers in four stages over 1,519 reset pins, DEF 0189854b; rst_n at 2.647 ns to the registers and 3.432 ns derated to the macro enables"
relayout_flow_reset_tree,3e96670,route,,,,,,,,"make b1-layout and r24-layout after FLOW_RESET_TREE was split from FLOW_B0: DEFs 14071cb2 and 4abb806f, as recorded"
reset_order_check,3e96670,views,,,,,,,,"make check-reset-order: FAIL on r13_layout_1's views (6.395 ns against 5.293 ns), PASS on r13_layout_2 (3.432), record_r24 (2.889 against 4.441) and record_b1 (3.675 against 4.441)"
signoff_r13_2,3e96670,signoff,0.739,0.000,0.062,0,0,3491500,57887,"make signoff-r13 SIGNOFF_FLAGS=--record on r13_layout_2: SIGNOFF PASS mtr_r13 (30 passed), power 84.069 mW, setup +0.739 ns, shift +2.738 ns, hold +0.062 ns, shift removal +0.072 ns, recovery +5.026 ns; own checks 8 passed, 1 open (eco-model-check; the reset tree check was left out by the rule and passed alone); coverage 99.15% and 97.95%, mutants 96.67% and 95%; make r13-readback 6 of 7: 113 clk ports 0.072 to 0.073 ns from sign-off at slow, the clk port's net 2.19 mm long to the macro clock gate with a slew of 0.555 ns"
r13_layout_3,2151cc3,route,0.868,0.000,0.052,0,0,3491500,57399,"FLOW_RESET_TREE=1 FLOW_MACRO_GATE_ON_PORT=0: the clk port drives the root alone over 317 um, the macro clock gate on the tree's first level with 0.700 ns of lead at slow, DEF 27ae74f5; rst_n at 2.666 ns to the registers and 3.306 ns derated to the macro enables; 2.4 and 3.1 laid out again after the flow change came to 4abb806f and 14071cb2"
record_r13,2151cc3,signoff,0.842,0.000,0.060,0,0,3491500,57399,"make signoff-r13 SIGNOFF_FLAGS=--record on r13_layout_3: SIGNOFF PASS mtr_r13 (30 passed), power 84.110 mW, setup +0.842 ns, shift +2.720 ns, hold +0.060 ns, shift removal +0.071 ns, recovery +4.994 ns, removal +0.305 ns, IR 0.853% at 1.25x, worst current density 0.654 of the bar; own checks 9 passed, 1 open (eco-model-check); coverage 99.15% and 97.95%, mutants 96.67% and 95%; skew 0.227 ns, 1,269 tree cells; bench 16 of 16 with the level_square case"
r13_readback,2151cc3,views,,,,,,,,"make r13-readback on 1.3's views against run record_r13: 7 of 7, every port within 0.010 ns of sign-off"
release_1_3,e5627c2,signoff,0.842,0.000,0.060,0,0,3491500,57399,"releases 1.3, 2.4 and 3.1 side by side from a clean checkout beside the locked files with an empty HOME, make signoff SIGNOFF_FLAGS=--release, 1,804 s, exit 0; SIGNOFF PASS mtr_r13, mtr_150_r24 and mtr_150_compact_b1 (31 each); own checks 9 with 1 open (eco-model-check), 9, 9; final DEFs 27ae74f5, 4abb806f, 14071cb2 as recorded, 1.0's frozen start 8a6c01e3; coverage 99.15/97.95% (1.3) and 99.10/97.76% (2.4, 3.1), mutants 96.67% and 95% each; memory not measured"
ci_r13,e5627c2,ci,,,,,,,,"make ci (.ci/run) on a fresh clone beside the locked files with an empty HOME: 18 passed, 0 failed in 466 s; r13-ci-bench 406 s, r13-level-check under 1 s, b1-ci-bench 459 s"
ci_r13_extra,c2be254,ci,,,,,,,,"make ci (.ci/run) on a fresh clone beside the locked files with an empty HOME after the own checks took CHECKS_EXTRA: 18 passed, 0 failed in 455 s; own checks of 1.3 on record_r13's results with the new rule: 9 passed, 1 open (eco-model-check)"
