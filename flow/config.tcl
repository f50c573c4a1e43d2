proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# SPEED GRADE
# Release 1.0's settings are the 133 MHz grade's. The 150 MHz grade gives its own value of a
# setting beside 1.0's, in the stage that uses it.
set grade [env_or FLOW_GRADE 133]
proc by_grade {values} {
  if {![dict exists $values $::grade]} {
    error "no value for grade $::grade in {$values}"
  }
  return [dict get $values $::grade]
}

# DESIGN AND RUN
set design_top mtr_top
set build_dir [env_or FLOW_BUILD build/mtr]
set netlist [env_or FLOW_NETLIST build/mtr/synth/mtr.v]
set sdc_file [env_or FLOW_SDC constraints/mtr_func.sdc]
set threads [env_or FLOW_THREADS 4]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_master RM_IHPSG13_1P_256x48_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lef $sram_dir/lef/$macro_master.lef
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $sram_dir/lib/${macro_master}_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $sram_dir/lib/${macro_master}_fast_1p32V_m55C.lib]]
set timing_corner slow

# FLOORPLAN
set site CoreSite
set site_width 0.48
set row_height 3.78
# Frozen at 53%: 957,091 um2 of placed cells and 850,199 um2 of macros over 3.409 mm2.
set core_sites 4867                      ;# 2,336.16 um
set core_rows 386                        ;# 1,459.08 um
set core_margin_x 10.08                  ;# 21 sites
set core_margin_y 11.34                  ;# 3 rows, so the rows start on the core edge
set target_utilization 53.0
set utilization_tolerance 3.0
set die_ratio_min 1.55                   ;# die width over height, near 1.6:1
set die_ratio_max 1.65
set outline_frozen 1                     ;# the target binds once the outline is frozen
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_tracks {TopMetal1 {2.28 1.46} TopMetal2 {4.0 2.0}}
set signal_min_layer Metal1
set signal_max_layer TopMetal1

# MACROS
set channel_width 80.0
set pair_gap 20.0
set macro_halo 2.0
set row_min_width 14.0
set mouth_depth 30.0
set mouth_density 30
# column, then pairs from the south
set macro_columns {
  west {u_chip_pair0 u_chip_pair1 u_out_pair0}
  east {u_chip_pair2 u_chip_pair3 u_out_pair1}
}

# PINS
set north_ports {
  det_valid det_ready det_data
  m_axi_araddr m_axi_arlen m_axi_arvalid m_axi_arready
  m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid m_axi_rready
  m_axis_tdata m_axis_tvalid m_axis_tready m_axis_tlast
}
set west_ports {
  clk rst_n reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata
  test_mode scan_en scan_in scan_out bist_mode bist_start bist_done bist_fail
}
set north_pin_layer Metal4
set west_pin_layer Metal3
set pin_corner_keepout 20.0
set west_pin_margin 10.0                 ;# clear of the macro column's top

# SCAN
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set max_fanout 8                         ;# the Liberty limit, also for the scan enable tree
set clock_gate_master sg13g2_slgcp_1
# Release 2.1 has register clock gates from synthesis, which come with their test pins tied.
set clock_gating [env_or FLOW_CLOCK_GATING 0]
set clk_chains 7
set chain_balance 0.05
set reg_clk_chain 7
set chain_end_barred {stage_first}
set scan_band_height 60.0
set scan_enable_buffer sg13g2_buf_4
# The layout times a free scan_en on clk, for hold repair of the shift paths. Its setup
# belongs to the 40 ns shift clock, so the 150 MHz grade leaves it out of the layout's setup.
set scan_enable_setup [by_grade {133 1 150 0}]

# VIEWS
set spef_cap_scale {slow 1.12 typ 1 fast 0.88}  ;# sign-off's RC corners

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.44
set macro_strap {width 2.0 pitch 16.0 offset 4.0}
set top1_strap {width 6.0 pitch 75.6 offset 18.9}
set top2_strap {width 6.0 pitch 75.6 offset 18.9}
set top1_dense_over_columns 0            ;# the second TopMetal1 set over the centre alone
set south_taps 3
set east_taps 2
set tap_depth 12.0
set tap_width 10.0

# SPARE CELLS
# Release 2.1 carries spare cells for a metal-only fix such as a sticky flag on the q clamp
# of the sharpness unit, reported by the drain. Each group has two of each common gate, and
# spare flops stand beside both units, each unit's behind a spare clock gate.
set spares [env_or FLOW_SPARES 0]
set spare_prefix spare_
set spare_units {u_sharp u_drain}
set spare_grid {4 3}                     ;# columns and rows over the core
set spare_group {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
  sg13g2_buf_2 sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
  sg13g2_xor2_1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_flops_near 6                   ;# up to a fanout limit behind each spare gate

# RELEASE 2.3 BASE LAYERS
# The core reset gets a tree of its own and the registers without a reset get ties of their
# own, both placed after global placement and kept from repair. The spare flops take the
# core reset.
set b0 [env_or FLOW_B0 0]
# Release 1.3 takes the reset tree and ties alone: with 1.0's settings, repair strung its core
# reset through some 20 buffers, 6.4 ns from rst_n to the macro enables.
set reset_tree [env_or FLOW_RESET_TREE $b0]
set reset_fanout 8                        ;# the Liberty limit
set reset_stages_max 4                    ;# buffers from the multiplexer to a reset pin
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_root_cell sg13g2_buf_16
set tie_high_cell sg13g2_tiehi
set tie_low_cell sg13g2_tielo
set tie_fanout 8

# RELEASE 2.4
# Release 2.4 lays out 3.1's netlist with 2.3's settings and two of 3.0's tree settings. With
# 2.3's placement a collar's gate stood 300 um from its leaf buffer, whose registers then came
# 0.35 ns after the earliest (run r24_layout_1), so each gate moves beside its registers. The
# builder's skew on purpose then padded the tree to 23 to 32 stages and 2.50 ns of mean
# insertion (run r24_layout_2), so the tree is built for balance alone.
set gates_beside [env_or FLOW_GATES_BESIDE 0]
set tree_balance_only [env_or FLOW_TREE_BALANCE_ONLY 0]
# A cell at a row end beside a macro broke rule NW.b1 in 2.4 as in 3.0 (run record_r24), so
# 2.4 keeps those sites free as 3.0 does.
set row_ends_free [env_or FLOW_ROW_ENDS_FREE 0]

# REPAIR
# In the gated grade, timing repair on global routes left reset nets up to 20% over the slew
# limit, so its route stage repairs the design rules once more after timing, and sizes the
# reset drivers by their extracted load after detailed routing.
set repair_rules_after_timing $clock_gating
set repair_rules_after_route $clock_gating

# PLACE
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set place_density 0.60
set worst_paths 200
set wns_goal -0.38

# RELEASE 3.0 COMPACT OUTLINE
# Release 3.0 is 2.3's netlist in a slot of its own, at most 2,800,000 um2 near 1.58:1. The
# macro columns, pins, grid and trees follow the core as 2.3's do.
set compact [env_or FLOW_COMPACT 0]
if {$compact} {
  set core_sites 4340                    ;# 2,083.20 um
  set core_rows 346                      ;# 1,307.88 um, die 2,103.36 x 1,330.56 um
  set target_utilization 67.0
  set place_density 0.65
  # The north band holds 2.3's cells in two thirds of the height, so its Metal1 rails carry
  # more current a row. The second TopMetal1 set runs over the whole width to feed them.
  set top1_dense_over_columns 1
}
