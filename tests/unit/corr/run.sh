#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
here=$root/tests/unit/corr
out=${UNIT_BUILD:-$root/build/unit}/corr
threads=${UNIT_THREADS:-2}
cordic_sources=(rtl/mtr_pkg.sv rtl/mtr_cordic.sv tests/unit/corr/mtr_cordic_tb.sv)
corr_sources=(rtl/mtr_pkg.sv rtl/mtr_cordic.sv rtl/mtr_corr.sv tests/unit/corr/mtr_corr_tb.sv)
passed=0
failed=0

for tool in python3 verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "corr: $tool is missing, so the benches cannot run"
    exit 1
  fi
done
if ! "$root/tools/simulate" --version > /dev/null; then
  echo "corr: the simulator is missing, so the benches cannot run"
  exit 1
fi
simulate=("$root/tools/simulate" --threads=1 --build="$out/simulator")
mkdir -p "$out"
cd "$root"

# A run passes only if the simulator exits 0 and its summary shows checks without errors.
cordic_bench() {
  local name=$1 vectors=$2
  shift 2
  local count
  count=$(wc -l < "$vectors/cordic_expected.hex")
  "$@" +stimulus="$vectors/cordic_stimulus.hex" +expected="$vectors/cordic_expected.hex" +count="$count" \
    > "$vectors/$name.log" 2>&1 && grep -Eq "[1-9][0-9]* vectors checked, 0 errors" "$vectors/$name.log"
}

corr_bench() {
  local name=$1 vectors=$2
  shift 2
  local cycles targets
  cycles=$(wc -l < "$vectors/corr_stimulus.hex")
  targets=$(wc -l < "$vectors/corr_expected.hex")
  "$@" +stimulus="$vectors/corr_stimulus.hex" +expected="$vectors/corr_expected.hex" +cycles="$cycles" \
    +targets="$targets" > "$vectors/$name.log" 2>&1 \
    && grep -Eq "([1-9][0-9]*) of \1 results checked, 0 errors" "$vectors/$name.log"
}

record() {
  local name=$1 want=$2 result=$3
  if [ "$result" = "$want" ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (wanted $want, got $result)"
  fi
}

verilate() {
  local top=$1 model=$2
  shift 2
  verilator --binary --timing --assert -j "$threads" --Mdir "$model" --top-module "$top" "$@" > "$model.log" 2>&1
}

vectors=$out/n6
python3 "$here/gen_corr.py" --log2n 6 --out "$vectors"
result=fail
cordic_bench simulator_cordic "$vectors" "${simulate[@]}" --top=mtr_cordic_tb "${cordic_sources[@]}" \
  && result=pass
record "simulator CORDIC" pass "$result"
result=fail
verilate mtr_cordic_tb "$out/verilator_cordic" "${cordic_sources[@]}" \
  && cordic_bench verilator_cordic "$vectors" "$out/verilator_cordic/Vmtr_cordic_tb" && result=pass
record "verilator CORDIC" pass "$result"

for log2n in 6 5; do
  vectors=$out/n$log2n
  [ "$log2n" = 6 ] || python3 "$here/gen_corr.py" --log2n "$log2n" --out "$vectors"
  result=fail
  corr_bench simulator_corr "$vectors" "${simulate[@]}" --top=mtr_corr_tb --param=LOG2N="$log2n" \
    "${corr_sources[@]}" && result=pass
  record "simulator correlator N=$((1 << log2n))" pass "$result"
  result=fail
  verilate mtr_corr_tb "$out/verilator_corr$log2n" -GLOG2N="$log2n" "${corr_sources[@]}" \
    && corr_bench verilator_corr "$vectors" "$out/verilator_corr$log2n/Vmtr_corr_tb" && result=pass
  record "verilator correlator N=$((1 << log2n))" pass "$result"
done

# Both benches must catch a wrong expected word.
for corrupt in angle offset; do
  vectors=$out/broken_$corrupt
  python3 "$here/gen_corr.py" --log2n 6 --out "$vectors" --corrupt "$corrupt" > /dev/null
done
result=fail
cordic_bench simulator_cordic "$out/broken_angle" "${simulate[@]}" --top=mtr_cordic_tb "${cordic_sources[@]}" \
  && result=pass
record "simulator catches a broken CORDIC angle" fail "$result"
result=fail
corr_bench simulator_corr "$out/broken_offset" "${simulate[@]}" --top=mtr_corr_tb --param=LOG2N=6 \
  "${corr_sources[@]}" && result=pass
record "simulator catches a broken azimuth offset" fail "$result"
result=fail
corr_bench verilator_corr "$out/broken_offset" "$out/verilator_corr6/Vmtr_corr_tb" && result=pass
record "verilator catches a broken azimuth offset" fail "$result"
result=fail
corr_bench simulator_late "$out/n6" "${simulate[@]}" --top=mtr_corr_tb --param=LATENCY=38 "${corr_sources[@]}" \
  && result=pass
record "simulator catches a wrong result latency" fail "$result"

echo "corr: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
