#!/usr/bin/env bash
set -euo pipefail

# Each proof is the fetch unit with a shadow copy of a mutated register beside the real one.
# The good proofs must pass. The bad ones, whose shadow does differ where it is read, must not
# pass: the flag one fails from reset, and the count one fails induction, since a difference
# needs two sweeps of 1,024 beats, deeper than the base case reaches.
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
out=${FORMAL_BUILD:-$root/build/formal}
passed=0
failed=0

for tool in sby yosys yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal: $tool is missing, so the proofs cannot run"
    exit 1
  fi
done

# A bad proof is its good one with the shadow's update changed by one sed edit.
prove() {
  local name=$1 shadow=$2 expect=$3 edit=${4:-}
  local work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp "$root/rtl/mtr_pkg.sv" "$work/"
  if ! grep -q '^endmodule' "$root/rtl/mtr_fetch.sv"; then
    echo "formal: no endmodule in rtl/mtr_fetch.sv"
    exit 1
  fi
  cp "$root/tests/formal/$shadow.sv" "$work/shadow.sv"
  if [ -n "$edit" ]; then
    sed -i "$edit" "$work/shadow.sv"
    if cmp -s "$root/tests/formal/$shadow.sv" "$work/shadow.sv"; then
      echo "formal: the edit '$edit' changed nothing in $shadow.sv"
      exit 1
    fi
  fi
  awk -v props="$work/shadow.sv" '
    /^endmodule/ { while ((getline line < props) > 0) print line; print ""; }
    { print }' "$root/rtl/mtr_fetch.sv" > "$work/mtr_fetch.sv"
  cat > "$work/$name.sby" <<SBY
[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_slang --top mtr_fetch mtr_pkg.sv mtr_fetch.sv
prep -top mtr_fetch

[files]
mtr_pkg.sv
mtr_fetch.sv
SBY
  local result
  (cd "$work" && sby -f "$name.sby" > sby.log 2>&1) || true
  result=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR)' "$work/sby.log" | tail -1 | awk -F'(' '{print $2}')
  if [ "$result" = "$expect" ] || { [ "$expect" = "not PASS" ] && [ -n "$result" ] && [ "$result" != PASS ]; }; then
    echo "formal: $name $result as expected"
    passed=$((passed + 1))
  else
    echo "formal: $name gave '${result:-no result}', expected $expect (log $work/sby.log)"
    failed=$((failed + 1))
  fi
}

prove fetch_flags fetch_flags PASS
prove fetch_flags_bad fetch_flags FAIL 's/if (state == IDLE) begin/if (state == DONE) begin/'
prove fetch_count fetch_count PASS
prove fetch_count_bad fetch_count 'not PASS' "s/if (sweep_begin) begin/if (1'b0) begin/"

echo "formal: $passed passed, $failed failed"
test "$failed" -eq 0
