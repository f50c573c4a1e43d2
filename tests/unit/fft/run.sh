#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
here=$root/tests/unit/fft
out=${UNIT_BUILD:-$root/build/unit}/fft
threads=${UNIT_THREADS:-2}
sources=(rtl/mtr_pkg.sv rtl/mtr_fft_butterfly.sv rtl/mtr_fft_twiddle.sv rtl/mtr_fft_last.sv
         rtl/mtr_fft.sv tests/unit/fft/mtr_fft_tb.sv)
passed=0
failed=0

for tool in python3 verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "fft: $tool is missing, so the benches cannot run"
    exit 1
  fi
done
if ! "$root/tools/simulate" --version > /dev/null; then
  echo "fft: the simulator is missing, so the benches cannot run"
  exit 1
fi
simulate=("$root/tools/simulate" --threads=1 --build="$out/simulator" --top=mtr_fft_tb)
mkdir -p "$out"
cd "$root"

# One bench run. A run passes only if the simulator exits 0 and reports words checked without errors.
bench() {
  local name=$1 vectors=$2
  shift 2
  local log=$vectors/$name.log
  local cycles
  cycles=$(wc -l < "$vectors/stimulus.hex")
  if "$@" +stimulus="$vectors/stimulus.hex" +expected="$vectors/expected.hex" +cycles="$cycles" \
       > "$log" 2>&1 && grep -Eq "[1-9][0-9]* words checked, 0 errors" "$log"; then
    return 0
  fi
  return 1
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

# The unit reference and the project model must agree, and a changed word must show.
result=fail
python3 "$here/compare_model.py" && result=pass
record "reference agrees with the model" pass "$result"
result=fail
python3 "$here/compare_model.py" --corrupt > /dev/null && result=pass
record "comparison catches a changed word" fail "$result"

for log2n in 6 5; do
  vectors=$out/n$log2n
  python3 "$here/gen_fft.py" --log2n "$log2n" --out "$vectors"

  result=fail
  bench simulator "$vectors" "${simulate[@]}" --param=LOG2N="$log2n" "${sources[@]}" \
    && result=pass
  record "simulator N=$((1 << log2n))" pass "$result"

  model=$out/verilator$log2n
  result=fail
  if verilator --binary --timing --assert -j "$threads" --Mdir "$model" -GLOG2N="$log2n" --top-module mtr_fft_tb \
       "${sources[@]}" > "$out/verilator$log2n.log" 2>&1 \
     && bench verilator "$vectors" "$model/Vmtr_fft_tb"; then
    result=pass
  fi
  record "verilator N=$((1 << log2n))" pass "$result"
done

# The bench must catch a wrong word, a wrong latency and a wrong tag.
for corrupt in word latency tag; do
  vectors=$out/broken_$corrupt
  python3 "$here/gen_fft.py" --log2n 6 --out "$vectors" --corrupt "$corrupt" > /dev/null
  result=fail
  bench simulator "$vectors" "${simulate[@]}" --param=LOG2N=6 "${sources[@]}" && result=pass
  record "simulator catches a broken $corrupt" fail "$result"
done
result=fail
bench verilator "$out/broken_word" "$out/verilator6/Vmtr_fft_tb" && result=pass
record "verilator catches a broken word" fail "$result"

# A gap inside a frame or a misplaced first sample breaks the input rules, which
# the unit's own assertions report.
for corrupt in gap:no_gap first:frame_shape; do
  vectors=$out/broken_${corrupt%%:*}
  python3 "$here/gen_fft.py" --log2n 6 --out "$vectors" --corrupt "${corrupt%%:*}" > /dev/null
  result=silent
  if ! bench simulator "$vectors" "${simulate[@]}" --param=LOG2N=6 "${sources[@]}" \
     && grep -q "${corrupt#*:}" "$vectors/simulator.log"; then
    result=reported
  fi
  record "simulator assertion reports a broken ${corrupt%%:*}" reported "$result"
  result=silent
  if ! bench verilator "$vectors" "$out/verilator6/Vmtr_fft_tb" \
     && grep -q "${corrupt#*:}" "$vectors/verilator.log"; then
    result=reported
  fi
  record "verilator assertion reports a broken ${corrupt%%:*}" reported "$result"
done

echo "fft: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
