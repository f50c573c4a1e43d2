run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth_first_n64,489fd72,synthesis,-1.104,-134.08,,,,1696110,51381,"N = 64; 48,917 cells without buffers and ties; slack by fan-out wires and ideal clocks; area with the twelve macros (850,199 um2); hold not timed"
synth_first_n32,489fd72,synthesis,-1.122,-144.73,,,,1637299,49100,"N = 32 from a build-folder copy of mtr_pkg; 46,944 cells without buffers and ties; slack by fan-out wires and ideal clocks; area with the twelve macros; hold not timed"
