run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth_first_n64,489fd72,synthesis,-1.104,-134.08,,,,1696110,51381,"N = 64; 48,917 cells without buffers and ties; slack by fan-out wires and ideal clocks; area with the twelve macros (850,199 um2); hold not timed"
synth_first_n32,489fd72,synthesis,-1.122,-144.73,,,,1637299,49100,"N = 32 from a build-folder copy of mtr_pkg; 46,944 cells without buffers and ties; slack by fan-out wires and ideal clocks; area with the twelve macros; hold not timed"
place_first,2e17a8e,place,0.635,0.000,-0.293,30,,1796949,53962,"N = 32; flow scripts of 886e62f; slow corner, scan_en held low, 5% derates and uncertainty from the SDC; hold at the fast corner with ideal clocks; overflow from a trial global route (edges over the adjusted capacity); not routed, so no DRC; area with the twelve macros (850,199 um2); utilization 58.2%"
