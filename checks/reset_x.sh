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
  grep -E ' (known|unknown)[, ]' "$log" | sed "s/^/$name: /"
  if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "FAIL reset x: $name (exit $status, log $log)"
    failed=$((failed + 1))
  else
    echo "PASS reset x: $name"
  fi
}

run rtl "${models[@]}" $rtl "${bench[@]}"
run netlist --no-specify "${models[@]}" "$netlist" "${bench[@]}"
[ $failed -eq 0 ]
