{
  "top": "mtr_top",
  "files": [
    "rtl/mtr_pkg.sv",
    "rtl/mtr_sync.sv",
    "rtl/mtr_reset_sync.sv",
    "rtl/mtr_clock_gate.sv",
    "rtl/mtr_sram.sv",
    "rtl/mtr_mem_pair.sv",
    "rtl/mtr_mbist.sv",
    "rtl/mtr_regs.sv",
    "rtl/mtr_test_ctrl.sv",
    "rtl/mtr_desc_queue.sv",
    "rtl/mtr_fetch.sv",
    "rtl/mtr_fft_butterfly.sv",
    "rtl/mtr_fft_twiddle.sv",
    "rtl/mtr_fft_last.sv",
    "rtl/mtr_fft.sv",
    "rtl/mtr_interp.sv",
    "rtl/mtr_sine_table.sv",
    "rtl/mtr_phase.sv",
    "rtl/mtr_sharp.sv",
    "rtl/mtr_cordic.sv",
    "rtl/mtr_corr.sv",
    "rtl/mtr_search.sv",
    "rtl/mtr_drain.sv",
    "rtl/mtr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mtr_tb",
    "files": ["tb/mtr_sram_model.sv", "tb/mtr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=targets +seed=1",
      "+test=stalls +seed=2",
      "+test=edges +seed=3",
      "+test=regs +seed=4",
      "+test=config +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2",
      "+test=bist +seed=7",
      "+test=bist_fault +sram_fault=u_chip_pair2/u_ram1 +sram_fault_kind=data +sram_fault_bit=29",
      "+test=bist_fault +sram_fault=u_out_pair1/u_ram0 +sram_fault_kind=mask +sram_fault_bit=6",
      "+test=bist_midpass +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mtr_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/mtr_func.sdc"]},
  "goal": {"figure": "bench_target_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
