include = "signoff/mtr.limits.toml"
design = "$r13_design"

# Release 1.3: release 1.1's function with the memory test's reset order repaired and the
# sharpness level squared exactly, from its own patched copy and synthesis, as a new layout in
# 1.0's footprint with 1.0's flow settings.
[vars]
r13_design = "build/mtr_r13/source/design.json"
r13_build = "build/mtr_r13"

[files]
synth = "$r13_build/synth/mtr.v"
def = "$r13_build/final/final.def"
gds = "$r13_build/final/final.gds"

# FOOTPRINT
# The supply taps are compared by the project's pin-order check.
[frozen]
start = "build/mtr/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the release takes 1.0's place in the chip, so its outline and signal pins are 1.0's; cells, tree, grid straps and wires are its own"

# FUNCTION
[[goal]]
figure = "bench_workload_transform_flags"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mtr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mtr_bist.sdc"]

# POWER
# The peak workload: from the second target's report to the last, with fetch, search and
# drain overlapped on back-to-back targets of full-scale random-phase data.
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/mtr_sram_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the test pins hold functional mode"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]"]
reason = "bursts start on 64-bit beats, so the byte address is a multiple of 8"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "a range bin is N/2 = 16 beats at N = 32, so a burst is at most 16 beats long"

[[allow]]
what = "unread_input"
names = ["det_data[48]", "det_data[49]", "det_data[50]", "det_data[51]", "det_data[52]", "det_data[53]", "det_data[54]", "det_data[55]", "det_data[56]", "det_data[57]", "det_data[58]", "det_data[59]", "det_data[60]", "det_data[61]", "det_data[62]", "det_data[63]"]
reason = "descriptor bits 63:48 are not used by the engine (interface note, section Descriptor)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "reset pins, asserted at once and released through u_test_ctrl.u_rst_sync and u_test_ctrl.u_reg_rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode", "bist_start"]
reason = "asynchronous memory test pins, each into its own two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.x_req"]
reason = "register port request level into u_regs.u_req_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.x_ack"]
reason = "register port acknowledge level into u_regs.u_ack_sync on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.x_we", "u_regs.x_addr", "u_regs.x_wdata"]
reason = "held on reg_clk while an access is open; clk reads them only after u_regs.u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.x_rdata"]
reason = "held on clk from a cycle before the acknowledge rises; reg_clk loads reg_rdata only after u_regs.u_ack_sync shows it"
