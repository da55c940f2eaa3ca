run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,notes
tile-synth-1,2026-12-19,78d85fb,mbf_tile,synthesis,-0.738,-40.81,,,,18009,337404,ideal clocks and wires; estimate misses 7.5 ns by 0.08 ns
tile-place-1,2026-12-19,78d85fb,mbf_tile,placement,0.504,0.000,0.289,0.099,,20280,410176,slow corner; ideal clocks; 49.9% of a 1065.60 x 771.12 um core sized for 58%
