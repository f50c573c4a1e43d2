#!/usr/bin/env bash
set -uo pipefail

work=${RESET_X_WORK:-build/checks/reset_x}
simulate=${RESET_X_SIMULATE:-tools/simulate}
netlist=${RESET_X_NETLIST:-build/mtr/synth/mtr.v}
spare_prefix=${RESET_X_SPARE_PREFIX:-spare_}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(--library=$cells/sg13g2_stdcell.v --library=$cells/sg13g2_udp.v)
bench=(tb/mtr_sram_model.sv checks/reset_x_tb.sv)
mkdir -p "$work"

for path in "$simulate" "$netlist" "${bench[@]}" $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v; do
  if [ ! -f "$path" ]; then
    echo "FAIL reset x: missing input $path"
    exit 1
  fi
done
if ! rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); then
  echo "FAIL reset x: cannot read the source list of design.json"
  exit 1
fi

# WATCHED SIGNALS
# The bench reaches each watched pin by name, through a module of its own that this script
# writes.
watcher() {
  local file=$1 module=$2
  shift 2
  {
    echo "module $module;"
    echo "  localparam int COUNT = $#;"
    if [ $# -eq 0 ]; then
      echo "  wire [0:0] values = 1'b0;"
    else
      printf '  wire [COUNT-1:0] values = {'
      local first=1
      for name in "$@"; do
        [ $first -eq 1 ] || printf ',\n    '
        printf '%s' "$name"
        first=0
      done
      echo '};'
    fi
    echo "endmodule"
  } > "$file"
}

pin_reference() {
  if [[ $1 == \\* ]]; then
    echo "reset_x_tb.dut.$1 .$2"
  else
    echo "reset_x_tb.dut.$1.$2"
  fi
}

# GATED CLOCKS
# The RTL's one gate of the macros, or each gate cell of the netlist.
watcher "$work/gates_rtl.sv" reset_x_gates "reset_x_tb.dut.u_test_ctrl.u_mem_cg.u_cg.GCLK"
mapfile -t gate_names < <(grep -oE '^\s*sg13g2_slgcp_1\s+\S+' "$netlist" | awk '{print $2}')
if [ ${#gate_names[@]} -eq 0 ]; then
  echo "FAIL reset x: no clock gate in $netlist"
  exit 1
fi
references=()
for name in "${gate_names[@]}"; do
  references+=("$(pin_reference "$name" GCLK)")
done
watcher "$work/gates_netlist.sv" reset_x_gates "${references[@]}"
echo "reset x: ${#gate_names[@]} clock gates in $netlist"

# SPARE FLOPS
# Only a final netlist holds the spare cells. A used spare flop need not reach a control
# output, so the bench watches its Q as well. A used flop whose reset pin stays tied plays a
# register without reset in the RTL, which loads the idle datapath's unknowns as the
# registers beside it do, so it is named and left out. An unused one (D, SCD and SCE tied, Q
# open) drives nothing and is left out, although it has no reset and its clock stops.
sort_spares='
import sys
sys.path.insert(0, sys.argv[3])
from scan_shift import read_netlist, spare_use
try:
    cells, assigns, ports = read_netlist(sys.argv[1])
except ValueError as error:
    sys.exit(str(error))
reset_tied = {}
used, unused = spare_use(cells, assigns, ports, sys.argv[2], reset_tied)
print("\n".join([("loaded " if reset_tied[name] else "used ") + name for name in used]
                + ["unused " + name for name in unused]))
'
if ! spare_use=$(python3 -B -c "$sort_spares" "$netlist" "$spare_prefix" "$(dirname "$0")"); then
  echo "FAIL reset x: cannot sort the spare flops of $netlist by use"
  exit 1
fi
mapfile -t used_flops < <(sed -n 's/^used //p' <<< "$spare_use")
mapfile -t loaded_flops < <(sed -n 's/^loaded //p' <<< "$spare_use")
unused_count=$(grep -c '^unused ' <<< "$spare_use")
watcher "$work/flops_rtl.sv" reset_x_flops
references=()
for index in "${!used_flops[@]}"; do
  references+=("$(pin_reference "${used_flops[$index]}" Q)")
  echo "reset x: spare flop $((${#used_flops[@]} - 1 - index)) is ${used_flops[$index]}"
done
watcher "$work/flops_netlist.sv" reset_x_flops "${references[@]}"
for name in "${loaded_flops[@]}"; do
  echo "reset x: used spare flop $name not watched: its reset pin is tied, as for a register without reset"
done
if [ $((${#used_flops[@]} + ${#loaded_flops[@]} + unused_count)) -gt 0 ]; then
  echo "reset x: ${#used_flops[@]} used spare flops on a reset watched, ${#loaded_flops[@]} without" \
    "one and $unused_count unused ones left out"
fi

# RUNS
# The RTL instantiates the kit's clock gate, so it reads the kit models too.
failed=0
run() {
  local name=$1
  shift
  local log=$work/$name.log
  timeout 600 "$simulate" --top=reset_x_tb --seed=1 --threads=1 --build="$work/$name.build" \
    "$@" > "$log" 2>&1
  local status=$?
  grep -E ' (known|unknown)([, ]|$)' "$log" | sed "s/^/$name: /"
  if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "FAIL reset x: $name (exit $status, log $log)"
    failed=$((failed + 1))
  else
    echo "PASS reset x: $name"
  fi
}

run rtl "${models[@]}" $rtl "${bench[@]}" "$work/gates_rtl.sv" "$work/flops_rtl.sv"
run netlist --no-specify "${models[@]}" "$netlist" "${bench[@]}" "$work/gates_netlist.sv" \
  "$work/flops_netlist.sv"
[ $failed -eq 0 ]
