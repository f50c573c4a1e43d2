#!/usr/bin/env bash
set -uo pipefail

work=${RESET_X_WORK:-build/checks/reset_x}
simulate=${RESET_X_SIMULATE:-tools/simulate}
netlist=${RESET_X_NETLIST:-build/mtr/synth/mtr.v}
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

# GATED CLOCKS
# The bench watches the output of every clock gate, which it reaches by name: the RTL's one
# gate of the macros, or each gate cell of the netlist.
watcher() {
  local file=$1
  shift
  {
    echo "module reset_x_gates;"
    echo "  localparam int GATES = $#;"
    printf '  wire [GATES-1:0] clocks = {'
    local first=1
    for name in "$@"; do
      [ $first -eq 1 ] || printf ',\n    '
      printf '%s' "$name"
      first=0
    done
    echo '};'
    echo "endmodule"
  } > "$file"
}
watcher "$work/gates_rtl.sv" "reset_x_tb.dut.u_test_ctrl.u_mem_cg.u_cg.GCLK"
mapfile -t gate_names < <(grep -oE '^\s*sg13g2_slgcp_1\s+\S+' "$netlist" | awk '{print $2}')
if [ ${#gate_names[@]} -eq 0 ]; then
  echo "FAIL reset x: no clock gate in $netlist"
  exit 1
fi
references=()
for name in "${gate_names[@]}"; do
  if [[ $name == \\* ]]; then
    references+=("reset_x_tb.dut.$name .GCLK")
  else
    references+=("reset_x_tb.dut.$name.GCLK")
  fi
done
watcher "$work/gates_netlist.sv" "${references[@]}"
echo "reset x: ${#gate_names[@]} clock gates in $netlist"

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

run rtl "${models[@]}" $rtl "${bench[@]}" "$work/gates_rtl.sv"
run netlist --no-specify "${models[@]}" "$netlist" "${bench[@]}" "$work/gates_netlist.sv"
[ $failed -eq 0 ]
