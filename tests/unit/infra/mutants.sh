#!/usr/bin/env bash
# Seeded bugs in a copy of the infrastructure RTL: each must make its bench
# fail. Shows that the benches' checks can fail. Run by hand (a few minutes):
#   bash tests/unit/infra/mutants.sh
set -uo pipefail
cd "$(dirname "$0")/../../.."
ROOT=$PWD
W=${UNIT_BUILD:-$ROOT/build/unit}/infra/mutants
rm -rf "$W"; mkdir -p "$W"

# name @@ bench group @@ file @@ text @@ replacement
# GROUP=pair|mbist|regs limits the run to one bench's mutants, NAME=PREFIX to some.
MUTANTS=$(cat <<'LIST'
pair_latency_short@@pair@@mtr_mem_pair.sv@@assign rd_word = sel_q[2]@@assign rd_word = sel_q[1]
pair_mask_ignored@@pair@@mtr_mem_pair.sv@@f0_bm_q  <= ram0_wmask;@@f0_bm_q  <= '1;
pair_half_swapped@@pair@@mtr_mem_pair.sv@@half_q[2] ? rd_word[47:24] : rd_word[23:0]@@half_q[2] ? rd_word[23:0] : rd_word[47:24]
pair_hold_ignored@@pair@@mtr_mem_pair.sv@@f0_men_q <= ram0_en & ~hold_q;@@f0_men_q <= ram0_en;
gate_enable_unregistered@@pair@@mtr_test_ctrl.sv@@.enable      (gate_en_q),@@.enable      (any_busy),
mbist_no_mask_step@@mbist@@mtr_mbist.sv@@if (elem_q == 3'd6) begin@@if (elem_q == 3'd5) begin
mbist_en_falls_early@@mbist@@mtr_mbist.sv@@        S_EXIT1: begin\n          bc_men  <= 1'b0;@@        S_EXIT1: begin\n          bc_en   <= 1'b0;\n          bc_men  <= 1'b0;
mbist_no_enter_gap@@mbist@@mtr_mbist.sv@@            bc_en   <= 1'b1;\n            state_q <= S_ENTER;@@            bc_en   <= 1'b1;\n            bc_men  <= 1'b1;\n            state_q <= S_ENTER;
mbist_fail_map@@mbist@@mtr_mbist.sv@@chip_fail[1][0], chip_fail[0][0]};@@chip_fail[0][0], chip_fail[1][0]};
mbist_no_idle_wait@@mbist@@mtr_mbist.sv@@end else if (engine_idle) begin@@end else if (1'b1) begin
mbist_done_on_abort@@mbist@@mtr_mbist.sv@@if (!abort_q) begin@@if (1'b1) begin
collar_expect_wrong@@mbist@@mtr_mem_pair.sv@@b_exp_odd_q  <= bg_odd ^ (bc_inv & bm_odd);@@b_exp_odd_q  <= bg_odd ^ bc_inv;
collar_no_clear@@mbist@@mtr_mem_pair.sv@@end else if (b_clear_q) begin@@end else if (1'b0) begin
regs_bus_always_loaded@@regs@@mtr_regs.sv@@if (start_access) begin@@if (1'b1) begin
regs_no_ack_fall_wait@@regs@@mtr_regs.sv@@(rstate_q == R_IDLE) & req_p & ~ack_sync;@@(rstate_q == R_IDLE) & req_p;
regs_ack_no_req_fall@@regs@@mtr_regs.sv@@else if (!req_sync) x_ack <= 1'b0;@@else x_ack <= 1'b0;
regs_commit_no_count@@regs@@mtr_regs.sv@@live_q.commit_count + 8'd1@@live_q.commit_count + 8'd0
regs_commit_wrong_field@@regs@@mtr_regs.sv@@live_q.scene_bins    <= stg_scene_size[15:0];@@live_q.scene_bins    <= stg_scene_size[31:16];
regs_rdata_reset@@regs@@mtr_regs.sv@@  always_ff @(posedge clk) begin\n    if (do_access) x_rdata@@  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) x_rdata <= '0; else if (do_access) x_rdata
reset_sync_one_stage@@regs@@mtr_reset_sync.sv@@assign rst_n_out = rst_n_in & (stage_last | test_mode);@@assign rst_n_out = rst_n_in & (stage_first | test_mode);
reset_sync_no_bypass@@regs@@mtr_reset_sync.sv@@assign rst_n_out = rst_n_in & (stage_last | test_mode);@@assign rst_n_out = rst_n_in & stage_last;
gate_no_tail@@regs@@mtr_test_ctrl.sv@@tail_q <= TW'(TAIL_CYCLES);@@tail_q <= '0;
mode_no_test_block@@regs@@mtr_test_ctrl.sv@@assign mode_bist  = bist_mode_sync & ~test_mode;@@assign mode_bist  = bist_mode_sync;
LIST
)

caught=0; missed=0
while read -r line; do
  [ -z "$line" ] && continue
  name=${line%%@@*}; line=${line#*@@}
  group=${line%%@@*}; line=${line#*@@}
  file=${line%%@@*}; line=${line#*@@}
  old=${line%%@@*}; new=${line#*@@}
  [ -n "${GROUP:-}" ] && [ "$GROUP" != "$group" ] && continue
  [ -n "${NAME:-}" ] && [[ "$name" != $NAME* ]] && continue
  d=$W/$name
  mkdir -p "$d/rtl"
  cp rtl/*.sv "$d/rtl/"
  python3 - "$d/rtl/$file" "$old" "$new" <<'PY'
import sys
p, old, new = sys.argv[1], sys.argv[2].replace('\\n', '\n'), sys.argv[3].replace('\\n', '\n')
s = open(p).read()
if old not in s:
    sys.exit("mutant text not found in " + p)
open(p, 'w').write(s.replace(old, new, 1))
PY
  if [ $? -ne 0 ]; then echo "mutants: ERROR $name (text not found)"; missed=$((missed + 1)); continue; fi
  RTL_DIR=$d/rtl B=$d/build ONLY=$group SEEDS="1 2" bash tests/unit/infra/run.sh >"$d/log" 2>&1
  st=$?
  if grep -q "FAIL .*build" "$d/log"; then
    missed=$((missed + 1)); echo "mutants: ERROR $name (does not build)"
  elif [ $st -ne 0 ]; then
    caught=$((caught + 1))
    echo "mutants: caught $name: $(grep -h -m1 -E '^FAIL|RULE|Fatal' "$d"/build/*.log 2>/dev/null | head -1 | cut -c1-110)"
  else
    missed=$((missed + 1)); echo "mutants: MISSED $name"
  fi
done <<<"$MUTANTS"
echo "mutants: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
