#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."
ROOT=$PWD
B=${UNIT_BUILD:-$ROOT/build/unit}/ports
mkdir -p "$B"
T=$ROOT/tests/unit/ports
R=$ROOT/rtl
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODEL=$ROOT/tests/unit/infra/models/sg13g2_slgcp_1.sv
SEEDS=${SEEDS:-"1 2 3"}
THREADS=2

# The kit's SRAM model needs FUNCTIONAL, which every bench gets.
KIT_SRAM="$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
INFRA="$R/mtr_pkg.sv $R/mtr_sync.sv $R/mtr_reset_sync.sv $R/mtr_clock_gate.sv $R/mtr_sram.sv
       $R/mtr_mem_pair.sv $R/mtr_test_ctrl.sv"
VFLAGS="--binary --timing -j $THREADS --build-jobs $THREADS -Wno-fatal -Wno-lint -Wno-style
        -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --unroll-count 4 --x-assign unique --x-initial unique
        +define+FUNCTIONAL"

passed=0
failed=0
result() {  # name status
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ports: PASS $1"
  else
    failed=$((failed + 1))
    echo "ports: FAIL $1"
  fi
}

command -v verilator >/dev/null || { echo "ports: verilator is not installed"; exit 1; }
tools/simulate --version >/dev/null || { echo "ports: the simulator is not installed"; exit 1; }

# name top sources... ; sources are shared by both simulators
run_bench() {
  local name=$1 top=$2
  shift 2
  local log

  for s in $SEEDS; do
    log=$B/$name.simulator.seed$s.log
    tools/simulate --threads=$THREADS --build="$B/simulator" --top="$top" --seed="$s" --define=FUNCTIONAL \
      --library="$CELLS/sg13g2_stdcell.v" --library="$CELLS/sg13g2_udp.v" "$@" +seed=$s >"$log" 2>&1
    local st=$?
    grep -q ": PASS" "$log" || st=1
    grep -E ": PASS|: FAIL|ERROR" "$log" | head -3
    result "$name simulator seed $s" $st
  done

  rm -rf "$B/$name.vl"
  if verilator $VFLAGS --top-module "$top" --Mdir "$B/$name.vl" -o sim "$@" "$GATE_MODEL" \
       >"$B/$name.vl.build.log" 2>&1; then
    for s in $SEEDS; do
      log=$B/$name.verilator.seed$s.log
      "$B/$name.vl/sim" +seed=$s +verilator+seed+$s +verilator+rand+reset+2 >"$log" 2>&1
      local st=$?
      grep -q ": PASS" "$log" || st=1
      grep -E ": PASS|: FAIL|ERROR" "$log" | head -3
      result "$name verilator seed $s" $st
    done
  else
    tail -20 "$B/$name.vl.build.log"
    result "$name verilator build" 1
  fi
}

run_bench queue mtr_desc_queue_tb $R/mtr_desc_queue.sv $T/mtr_desc_queue_tb.sv
run_bench fetch mtr_fetch_tb $R/mtr_pkg.sv $R/mtr_fetch.sv $T/mtr_fetch_tb.sv
run_bench drain mtr_drain_tb $INFRA $R/mtr_drain.sv $KIT_SRAM $T/mtr_drain_tb.sv

DESIGN=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || DESIGN=""
if [ -n "$DESIGN" ]; then
  run_bench smoke mtr_top_smoke_tb $DESIGN $KIT_SRAM $T/mtr_top_smoke_tb.sv
else
  result "smoke: no file list in design.json" 1
fi

echo "ports: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
