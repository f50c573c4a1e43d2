#!/usr/bin/env bash
# Unit benches of the infrastructure RTL (memory pair, MBIST, register port,
# test control). Builds in build/unit/infra with Verilator (the simulator of
# sign-off), runs each bench with a few seeds, and runs the pair and MBIST benches
# once more in the simulator with the kit's own clock gate model. Exits non-zero
# on any failure.
set -uo pipefail
cd "$(dirname "$0")/../../.."
ROOT=$PWD
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
T=tests/unit/infra
# RTL_DIR (default rtl) and B (build folder) may be set by mutants.sh; ONLY=pair|mbist|regs|simulator
# runs one group (regs includes test control).
R=${RTL_DIR:-rtl}
B=${B:-${UNIT_BUILD:-$ROOT/build/unit}/infra}
ONLY=${ONLY:-all}
mkdir -p "$B"
RTL="$R/mtr_pkg.sv $R/mtr_sync.sv $R/mtr_reset_sync.sv $R/mtr_clock_gate.sv $R/mtr_sram.sv
     $R/mtr_mem_pair.sv $R/mtr_mbist.sv $R/mtr_regs.sv $R/mtr_test_ctrl.sv"
KIT_SRAM="$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
VFLAGS="--binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-assign unique --x-initial unique"
SEEDS=${SEEDS:-"1 2 3"}

passed=0; failed=0
result() {  # name status
  if [ "$2" -eq 0 ]; then passed=$((passed + 1)); echo "infra: PASS $1"
  else failed=$((failed + 1)); echo "infra: FAIL $1"; fi
}

build() {  # name top files...
  local name=$1 top=$2; shift 2
  rm -rf "$B/$name"
  verilator $VFLAGS --top-module "$top" --Mdir "$B/$name" -o sim "$@" >"$B/$name.build.log" 2>&1
  local st=$?
  [ $st -ne 0 ] && tail -20 "$B/$name.build.log"
  return $st
}

run_seeds() {  # name plusargs...
  local name=$1; shift
  local tag; tag=$(echo "$*" | tr -cd 'a-z_')
  for s in $SEEDS; do
    local log=$B/$name${tag:+.$tag}.seed$s.log
    timeout 300 "$B/$name/sim" +verilator+seed+$s +verilator+rand+reset+2 "$@" >"$log" 2>&1
    local st=$?
    grep -E "PASS|FAIL|Error|error" "$log" | tail -4
    result "$name seed $s $*" $st
  done
}

want() { [ "$ONLY" = all ] || [ "$ONLY" = "$1" ]; }

# 1. Memory pair against the kit model, gated clock from mtr_test_ctrl
if ! want pair; then :
elif build pair tb_pair $RTL +define+FUNCTIONAL $KIT_SRAM $T/models/sg13g2_slgcp_1.sv $T/tb_pair.sv; then
  run_seeds pair
else result "pair build" 1; fi

# 2. MBIST: good run on the kit model; faults on the bench-side fault model
if ! want mbist; then :
elif build mbist_kit tb_mbist $RTL +define+FUNCTIONAL $KIT_SRAM $T/models/sg13g2_slgcp_1.sv $T/tb_mbist.sv; then
  run_seeds mbist_kit +good_only
else result "mbist_kit build" 1; fi
if ! want mbist; then :
elif build mbist_fault tb_mbist +define+FAULT_MODEL $RTL $T/models/sram_fault_model.sv $T/models/sg13g2_slgcp_1.sv $T/tb_mbist.sv; then
  run_seeds mbist_fault
else result "mbist_fault build" 1; fi

# 3. Register port: random clock phases and periods, random resets
if ! want regs; then :
elif build regs tb_regs $RTL $T/models/sg13g2_slgcp_1.sv $T/tb_regs.sv; then
  run_seeds regs
  run_seeds regs +slow_clk
else result "regs build" 1; fi

# 4. Test control: reset synchronizers, test_mode bypass, mode decode, gate tail
if ! want regs; then :
elif build test_ctrl tb_test_ctrl $RTL $T/models/sg13g2_slgcp_1.sv $T/tb_test_ctrl.sv; then
  SEEDS=1 run_seeds test_ctrl
else result "test_ctrl build" 1; fi

# 5. The pair and MBIST benches in the simulator with the kit's clock gate and SRAM models
SIMULATE="tools/simulate --threads=2 --build=$B/simulator --library=$CELLS/sg13g2_stdcell.v --library=$CELLS/sg13g2_udp.v"
if ! want simulator; then :
elif ! tools/simulate --version >/dev/null; then
  result "simulator is installed" 1
else
  $SIMULATE --top=tb_pair --seed=7 --define=FUNCTIONAL $RTL $KIT_SRAM $T/tb_pair.sv >"$B/pair_simulator.log" 2>&1
  st=$?
  grep -E "PASS|FAIL" "$B/pair_simulator.log" | tail -3
  result "pair simulator (kit clock gate model)" $st
  $SIMULATE --top=tb_mbist --seed=5 --define=FAULT_MODEL $RTL $T/models/sram_fault_model.sv $T/tb_mbist.sv \
    >"$B/mbist_simulator.log" 2>&1
  st=$?
  grep -E "PASS|FAIL" "$B/mbist_simulator.log" | tail -3
  result "mbist_fault simulator (kit clock gate model)" $st
fi

echo "infra: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
