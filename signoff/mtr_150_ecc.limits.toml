# Unurgunite-MTR, protected-memory derivative of the 150 MHz gated grade's revision B0: the
# twelve buffers in 256x64 macros with an error-correcting code on every stored sample, in an
# outline of its own: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the planned 32,000 cells
cells = 64000

[limits]
# 2% static drop at 1.25 times the peak workload's power is 1.6% at the workload's own power
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# TIMING
# Slew at most 15% of the grade's period, below the library's 1.263 ns table point, so
# no delay is read from the tables' last and coarsest step. The crossing bound is one clk period.
[timing]
max_slew_ns = 1.0
max_delay_ns = 6.666

# CLOCKS
# the core clock of func and bist is the grade's; the rest are level mtr's
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# PORT BUDGETS
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["det_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# test outputs that come from clk registers outside scan shift
[[timing.port]]
name = ["bist_done", "bist_fail", "scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.75]

# scan inputs outside scan shift reach only scan multiplexers, timed like the scan outputs
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.75]

# tester budget in scan shift, a quarter of the 40 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drive and load of every port in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# THROUGHPUT
# cycles between reports in the sustained workload, 18 passes of at most 2,144 cycles
[[goal]]
figure = "bench_target_cycles"
max = 39000

# OUTLINE
# near 1.6:1 at 53%, until the derivative's RTL freeze fixes the die: 1,010,000 to
# 1,070,000 um2 of cells and the twelve macros' 1,118,166 um2 give a die near 4,150,000 um2,
# and the window spans 56% of the smaller and 50% of the larger
[[goal]]
figure = "die_area_um2"
min = 3850000
max = 4500000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65

# POWER
# over the peak workload at 150 MHz: revision B0's 68.63 mW, about 2 mW for the larger
# die's tree and wires, about 5 mW for the wider macros, the code and its registers, and
# 2 mW to spare
[[goal]]
figure = "power_mw"
max = 78.0

# PROTECTED MEMORIES
# One bench run holds the flip cases and prints these figures; the workload's run prints
# none of them. With one bit flipped in stored samples no stream beat may differ from the
# error-free output, and the design counts every read that meets a flipped sample.
[[goal]]
figure = "bench_max_ecc_single_mismatches"
max = 0

[[goal]]
figure = "bench_ecc_single_corrections"
min = 1

[[goal]]
figure = "ecc_single_uncounted"
value = "bench_ecc_single_expected - bench_ecc_single_corrections"
min = 0
max = 0

# with two bits flipped in one stored sample, every target whose reads meet it flags it
[[goal]]
figure = "bench_ecc_double_flags"
min = 1

[[goal]]
figure = "ecc_double_unflagged"
value = "bench_ecc_double_targets - bench_ecc_double_flags"
min = 0
max = 0
