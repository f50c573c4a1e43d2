#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."
B=${UNIT_BUILD:-build/unit}/search
S=tests/unit/search
mkdir -p "$B"

UNITS="rtl/mtr_pkg.sv rtl/mtr_sine_table.sv rtl/mtr_interp.sv rtl/mtr_phase.sv rtl/mtr_sharp.sv"
STANDINS="$S/standin_mem_pair.sv $S/standin_fft.sv $S/standin_corr.sv"
VFLAGS="--binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style"
SEEDS=${SEEDS:-"1 2"}

simulate() {  # top files-and-arguments...
  local top=$1; shift
  tools/simulate --threads=2 --build="$B/simulator" --top="$top" "$@"
}

passed=0
failed=0
result() {  # name status
  if [ "$2" -eq 0 ]; then passed=$((passed + 1)); echo "search: PASS $1"
  else failed=$((failed + 1)); echo "search: FAIL $1"; fi
}
refused() {  # name status: a broken input must make the check fail
  if [ "$2" -ne 0 ]; then passed=$((passed + 1)); echo "search: PASS $1 fails as it must"
  else failed=$((failed + 1)); echo "search: FAIL $1 passed a broken input"; fi
}

tools/simulate --version >/dev/null
result "simulator is installed" $?

# TRANSFORM SIZE
LOG2N=$(sed -n 's/^ *localparam int LOG2N = \([0-9]*\);.*/\1/p' rtl/mtr_pkg.sv)
[ -n "$LOG2N" ]
result "transform size from the package (LOG2N = ${LOG2N:-none})" $?

# GENERATED TABLE AND REFERENCE
python3 scripts/gen_sine_table.py --out "$B/mtr_sine_table.sv"
cmp -s "$B/mtr_sine_table.sv" rtl/mtr_sine_table.sv
result "sine table matches its generator" $?
python3 $S/check_model.py
result "reference agrees with the model" $?

# LINT
for unit in interp phase sharp search; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM $UNITS rtl/mtr_search.sv --top-module mtr_$unit \
    >"$B/lint_$unit.log" 2>&1
  result "lint mtr_$unit" $?
done

# UNIT BENCHES
sim_run() {  # top dir files...
  local top=$1 dir=$2; shift 2
  simulate "$top" "$@" "+dir=$dir" >"$dir.sim.log" 2>&1
}
build_verilator() {  # top files...
  local top=$1; shift
  rm -rf "$B/v_$top"
  verilator $VFLAGS --top-module "$top" --Mdir "$B/v_$top" -o sim "$@" >"$B/v_$top.build.log" 2>&1
}

for unit in interp phase sharp; do
  files="$UNITS $S/tb_$unit.sv"
  extra=""
  [ "$unit" = sharp ] && extra="--long-pass 140000"
  build_verilator "tb_$unit" $files
  built=$?
  for seed in $SEEDS; do
    dir=$B/$unit.seed$seed
    python3 $S/gen_vectors.py $unit "$dir" --seed "$seed" $extra
    sim_run "tb_$unit" "$dir" $files
    result "$unit seed $seed, simulator" $?
    if [ $built -eq 0 ]; then
      "$B/v_tb_$unit/sim" "+dir=$dir" >"$dir.verilator.log" 2>&1
      result "$unit seed $seed, Verilator" $?
    else
      result "$unit Verilator build" 1
    fi
  done
done

# SEARCH BENCH
SEARCH_FILES="$UNITS rtl/mtr_search.sv $STANDINS $S/tb_search.sv"
build_verilator tb_search $SEARCH_FILES
search_built=$?
run_search() {  # name seed targets drain simulator [rtl files]
  local name=$1 seed=$2 targets=$3 drain=$4 sim=$5
  local dir=$B/$name
  rm -rf "$dir"
  python3 $S/search_case.py make "$dir" --seed "$seed" --targets "$targets" || return 1
  if [ "$sim" = simulator ]; then
    simulate tb_search ${6:-$SEARCH_FILES} "+dir=$dir" "+targets=$targets" "+drain=$drain" >"$dir.log" 2>&1 || return 1
  else
    [ $search_built -eq 0 ] || return 1
    "$B/v_tb_search/sim" "+dir=$dir" "+targets=$targets" "+drain=$drain" >"$dir.log" 2>&1 || return 1
  fi
  steady=""
  [ "$drain" -gt 30000 ] && steady="--steady 1000000"
  python3 $S/search_case.py check "$dir" "$dir/search.log" --seed "$seed" --targets "$targets" $steady \
    >"$dir.check.log" 2>&1
  local st=$?
  grep -E "cycles since|passed" "$dir.check.log" | tail -2
  return $st
}
run_search search_sim 1 3 1100 simulator
result "search, three targets, simulator" $?
run_search search_verilator 2 3 1100 verilator
result "search, three targets, Verilator" $?
run_search search_slow_drain 3 2 45000 simulator
result "search, drain slower than a target, simulator" $?

# the team's transform in place of the stand-in, with the model giving the data
FFT="rtl/mtr_fft_butterfly.sv rtl/mtr_fft_twiddle.sv rtl/mtr_fft_last.sv rtl/mtr_fft.sv"
dir=$B/search_transform
rm -rf "$dir"
python3 $S/search_case.py make "$dir" --seed 5 --targets 2 &&
  simulate tb_search --param=REAL_FFT=1 $UNITS rtl/mtr_search.sv $FFT $STANDINS $S/tb_search.sv \
    "+dir=$dir" +targets=2 >"$dir.log" 2>&1 &&
  python3 $S/search_case.py check "$dir" "$dir/search.log" --seed 5 --targets 2 --real-transform >"$dir.check.log" 2>&1
st=$?
tail -1 "$dir.check.log" 2>/dev/null
result "search with the team's transform against the model, simulator" $st

dir=$B/search_transform_verilator
rm -rf "$dir" "$B/v_tb_search_fft"
python3 $S/search_case.py make "$dir" --seed 6 --targets 2 &&
  verilator $VFLAGS -GREAL_FFT=1 --top-module tb_search --Mdir "$B/v_tb_search_fft" -o sim $UNITS rtl/mtr_search.sv \
    $FFT $STANDINS $S/tb_search.sv >"$B/v_tb_search_fft.build.log" 2>&1 &&
  "$B/v_tb_search_fft/sim" "+dir=$dir" +targets=2 >"$dir.log" 2>&1 &&
  python3 $S/search_case.py check "$dir" "$dir/search.log" --seed 6 --targets 2 --real-transform >"$dir.check.log" 2>&1
st=$?
tail -1 "$dir.check.log" 2>/dev/null
result "search with the team's transform against the model, Verilator" $st

# OTHER TRANSFORM SIZE
# The same benches with a copy of the package at the other size the RTL takes.
other=$(( ${LOG2N:-0} == 5 ? 6 : 5 ))
size=$((1 << other))
mkdir -p "$B/n$size"
sed "s/localparam int LOG2N = ${LOG2N:-0};/localparam int LOG2N = $other;/" rtl/mtr_pkg.sv >"$B/n$size/mtr_pkg.sv"
if ! grep -q "localparam int LOG2N = $other;" "$B/n$size/mtr_pkg.sv"; then
  result "package copy at N = $size" 1
else
  UNITS_OTHER="$B/n$size/mtr_pkg.sv ${UNITS#rtl/mtr_pkg.sv}"
  for unit in interp phase sharp; do
    dir=$B/n$size/$unit
    MTR_LOG2N=$other python3 $S/gen_vectors.py $unit "$dir" --seed 3
    sim_run "tb_$unit" "$dir" $UNITS_OTHER $S/tb_$unit.sv
    result "$unit at N = $size, simulator" $?
  done
  dir=$B/n$size/search
  rm -rf "$dir"
  MTR_LOG2N=$other python3 $S/search_case.py make "$dir" --seed 7 --targets 2 &&
    simulate tb_search $UNITS_OTHER rtl/mtr_search.sv $STANDINS $S/tb_search.sv "+dir=$dir" +targets=2 >"$dir.log" 2>&1 &&
    MTR_LOG2N=$other python3 $S/search_case.py check "$dir" "$dir/search.log" --seed 7 --targets 2 >"$dir.check.log" 2>&1
  st=$?
  tail -1 "$dir.check.log" 2>/dev/null
  result "search at N = $size, simulator" $st
fi

# BROKEN INPUTS
for unit in interp phase sharp; do
  dir=$B/$unit.broken
  python3 $S/gen_vectors.py $unit "$dir" --seed 9 --break-expect
  sim_run "tb_$unit" "$dir" $UNITS $S/tb_$unit.sv
  st=$?
  grep -q "^$unit: FAIL" "$dir.sim.log" || st=0
  refused "$unit bench with one wrong expected value" $st
done
python3 $S/check_model.py --break >"$B/model_broken.log" 2>&1
st=$?
grep -q "model: [1-9][0-9]* disagreements" "$B/model_broken.log" || st=0
refused "model comparison with a rounding fault" $st

# search mutants: each must fail the case check
mutant() {  # name sed-expression description
  local name=$1 expression=$2 description=$3
  sed "$expression" rtl/mtr_search.sv >"$B/mtr_search_$name.sv"
  if cmp -s rtl/mtr_search.sv "$B/mtr_search_$name.sv"; then
    result "mutant $name does not apply" 1
    return
  fi
  run_search "search_$name" 1 1 1100 simulator "$UNITS $B/mtr_search_$name.sv $STANDINS $S/tb_search.sv"
  st=$?
  grep -q "passed, [1-9][0-9]* failed" "$B/search_$name.check.log" || st=0
  refused "$description" $st
}
mutant unreversed 's/write_addr <= {out_bin\[LOG2R-1:2\], out_rev\[LOG2N-1:1\]};/write_addr <= {out_bin[LOG2R-1:2], out_pos[LOG2N-1:1]};/' \
  "search check with pass 1 writes in natural order"
mutant half 's/read_half <= p2_freq\[0\];/read_half <= 1'"'"'b0;/' \
  "search check with every read from the lower half"
mutant late_free 's/assign free_bank = flight\[0\].valid \&\& flight\[0\].last/assign free_bank = flight[1].valid \&\& flight[1].last/' \
  "search check with the bank freed a cycle late"

# a tail limit a few cycles below the measured tail must trip the pass-bound assertion
tail=$(sed -n 's/^search: longest tail \([0-9]*\) cycles.*/\1/p' "$B/search_sim.check.log" 2>/dev/null)
limit=$(( ${tail:-0} - 4 ))
sed "s/localparam int TAIL_LIMIT = 96;/localparam int TAIL_LIMIT = $limit;/" rtl/mtr_pkg.sv >"$B/mtr_pkg_short_tail.sv"
if [ -z "$tail" ]; then
  result "tail measured in the three-target run" 1
elif cmp -s rtl/mtr_pkg.sv "$B/mtr_pkg_short_tail.sv"; then
  result "mutant of the tail limit" 1
else
  python3 $S/search_case.py make "$B/search_short_tail" --seed 1 --targets 1
  simulate tb_search "$B/mtr_pkg_short_tail.sv" ${SEARCH_FILES#rtl/mtr_pkg.sv} \
    "+dir=$B/search_short_tail" +targets=1 >"$B/search_short_tail.log" 2>&1
  st=$?
  # The bench itself finishes its report, so a failure can only come from the assertions.
  grep -q "search: 1 reports by cycle" "$B/search_short_tail.log" || st=0
  grep -q "mtr_search\.sv" "$B/search_short_tail.log" || st=0
  refused "pass-bound assertion with a $limit-cycle tail limit, the tail being $tail" $st
fi

echo "search: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
