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
}

# SPARE CELLS USED
# Instance, pin and net: a net of 2.1 by its role above, or a new net. The pins named here
# leave their tie nets.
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
# The stream's bit 62 takes the flag in beat 0 ahead of the skid and output registers.
set moved_pins {
  {u_drain\/_1922_}                  A1  u_drain/stream_data_62_flagged
  {u_drain\/skid_data\[62\]$_DFFE_PP_} D   u_drain/stream_data_62_flagged
}

# FLOPS USED
# Each takes the core reset and scan enable of the nearest reset register of its unit whose
# reset and scan enable nets have room for one more load under the fanout limit of 8, and goes
# into that register's chain just ahead of it.
set used_flops {
  spare_u_sharp_flop0  u_sharp
  spare_u_drain_flop0  u_drain
}
