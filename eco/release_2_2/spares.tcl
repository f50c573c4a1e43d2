# NETS OF RELEASE 2.1
# Each net is found by the pin that drives it, and its name is compared with the one that
# 2.1's final DEF (addb8094) gives it, so a rebuilt 2.1 with other names stops the stage.
# The inverse of best_clear is taken after its repair buffer, whose net already runs to the
# sharpness unit; the nand4 ahead of it gave 1.10 ns of slew over the extra 417 um.
set start_nets {
  level_clamp      {{u_sharp\/_3879_} X {u_sharp\/_1388_}}
  sample_valid     {{u_sharp\/valid\[0\]$_DFF_PP0_} Q {u_sharp\/valid\[0\]}}
  best_clear_n     {rebuffer3341 X net3341}
  report_take      {rebuffer3109 Y net3109}
  beat_0           {{u_drain\/_1403_} X {u_drain\/_0292_}}
  stream_data_62   {{u_drain\/_1921_} Y {u_drain\/_0810_}}
  level_8          {{u_sharp\/level_2\[8\]$_DFF_P_} Q {u_sharp\/level_2\[8\]}}
  level_9          {{u_sharp\/level_2\[9\]$_DFF_P_} Q {u_sharp\/level_2\[9\]}}
  level_10         {{u_sharp\/level_2\[10\]$_DFF_P_} Q {u_sharp\/level_2\[10\]}}
  level_11         {{u_sharp\/level_2\[11\]$_DFF_P_} Q {u_sharp\/level_2\[11\]}}
  level_12         {{u_sharp\/level_2\[12\]$_DFF_P_} Q {u_sharp\/level_2\[12\]}}
  level_13         {{u_sharp\/level_2\[13\]$_DFF_P_} Q {u_sharp\/level_2\[13\]}}
  level_14         {{u_sharp\/level_2\[14\]$_DFF_P_} Q {u_sharp\/level_2\[14\]}}
  level_15         {{u_sharp\/level_2\[15\]$_DFF_P_} Q {u_sharp\/level_2\[15\]}}
  energy_31        {{u_sharp\/_3358_} Y {u_sharp\/_0867_}}
}

# SPARE CELLS USED
# Instance, pin and net: a net of 2.1 by its role above, or a new net. The pins named here
# leave their tie nets, and the others stay tied (the mux2's A1 gives its constant 0). The
# square's bit 15 is level_2[15:8] >= 182, built as b7 & (b6 | b5 & b4 & (b3 | b2 & b1)).
set spare_pins {
  spare_u_sharp_9        A1   sample_valid
  spare_u_sharp_9        A2   level_clamp
  spare_u_sharp_9        B1   u_sharp/level_clamped
  spare_u_sharp_9        Y    u_sharp/level_clamp_hold_n
  spare_u_sharp_4        A    best_clear_n
  spare_u_sharp_4        Y    u_sharp/best_clear
  spare_u_sharp_2        A    u_sharp/level_clamp_hold_n
  spare_u_sharp_2        B    u_sharp/best_clear
  spare_u_sharp_2        Y    u_sharp/level_clamped_next
  spare_u_sharp_flop0    D    u_sharp/level_clamped_next
  spare_u_sharp_flop0    Q    u_sharp/level_clamped
  spare_u_sharp_7        A    level_10
  spare_u_sharp_7        B    level_9
  spare_u_sharp_7        X    u_sharp/level_high_9_10
  spare_u_sharp_8        A    level_11
  spare_u_sharp_8        B    u_sharp/level_high_9_10
  spare_u_sharp_8        X    u_sharp/level_high_9_11
  spare_u_sharp_0        A    level_13
  spare_u_sharp_0        B    level_12
  spare_u_sharp_0        Y    u_sharp/level_high_12_13_n
  spare_u_sharp_11       A0   u_sharp/level_high_9_11
  spare_u_sharp_11       S    u_sharp/level_high_12_13_n
  spare_u_sharp_11       X    u_sharp/level_high_9_13
  spare_u_sharp_10       A1   level_14
  spare_u_sharp_10       A2   u_sharp/level_high_9_13
  spare_u_sharp_10       B1   level_15
  spare_u_sharp_10       Y    u_sharp/level_high_square_15_n
  spare_u_sharp_1        A    u_sharp/level_high_square_15_n
  spare_u_sharp_1        B    u_sharp/level_high_square_15_n
  spare_u_sharp_1        Y    u_sharp/level_high_square_15_next
  spare_u_sharp_flop1    D    u_sharp/level_high_square_15_next
  spare_u_sharp_flop1    Q    u_sharp/level_high_square_15
  spare_u_sharp_12       A    energy_31
  spare_u_sharp_12       B    u_sharp/level_high_square_15
  spare_u_sharp_12       X    u_sharp/energy_31_next
  spare_u_sharp_5        Y    spare_u_sharp_gate_enable
  spare_u_sharp_clock_gate GATE spare_u_sharp_gate_enable
  spare_u_drain_11       A0   u_drain/report_clamped
  spare_u_drain_11       A1   u_sharp/level_clamped
  spare_u_drain_11       S    report_take
  spare_u_drain_11       X    u_drain/report_clamped_next
  spare_u_drain_flop0    D    u_drain/report_clamped_next
  spare_u_drain_flop0    Q    u_drain/report_clamped
  spare_u_drain_7        A    beat_0
  spare_u_drain_7        B    u_drain/report_clamped
  spare_u_drain_7        X    u_drain/report_clamped_beat
  spare_u_drain_8        A    stream_data_62
  spare_u_drain_8        B    u_drain/report_clamped_beat
  spare_u_drain_8        X    u_drain/stream_data_62_flagged
  spare_u_drain_5        Y    spare_u_drain_gate_enable
  spare_u_drain_clock_gate GATE spare_u_drain_gate_enable
}

# LOADS MOVED
# The stream's bit 62 takes the flag in beat 0 ahead of the skid and output registers, and
# bit 31 of the level's square takes the square's bit 15.
set moved_pins {
  {u_sharp\/energy\[31\]$_DFF_P_}  D   u_sharp/energy_31_next
  {u_drain\/_1922_}                  A1  u_drain/stream_data_62_flagged
  {u_drain\/skid_data\[62\]$_DFFE_PP_} D   u_drain/stream_data_62_flagged
}

# FLOPS USED
# Each takes the scan enable of the nearest reset register of its unit whose reset and scan
# enable nets have room for one more load under the fanout limit of 8, and goes into that
# register's chain just ahead of it. A flop of a register with a reset in the RTL takes that
# register's core reset too. The square's bit 15 has no reset in the RTL, as the other 15
# bits, so its flop keeps the tie-high reset that 2.1 gave it: on the core reset, sign-off's
# equivalence checks could not pair it with the RTL's register.
set used_flops {
  spare_u_sharp_flop0  u_sharp  core
  spare_u_sharp_flop1  u_sharp  none
  spare_u_drain_flop0  u_drain  core
}
