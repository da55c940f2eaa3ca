run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,notes
tile-synth-1,2026-12-19,78d85fb,mbf_tile,synthesis,-0.738,-40.81,,,,18009,337404,ideal clocks and wires; estimate misses 7.5 ns by 0.08 ns
tile-place-1,2026-12-19,78d85fb,mbf_tile,placement,0.504,0.000,0.289,0.099,,20280,410176,slow corner; ideal clocks; 49.9% of a 1065.60 x 771.12 um core sized for 58%
top-place-1,2026-12-19,d335b62,mbf_top,placement,1.396,0.000,-0.631,0.0996,,10931,227168,slow corner; ideal clocks; hold unrepaired; 80 um feed gap: 2389 gcell edges short of free tracks at global route
top-place-2,2026-12-19,fcca7ae,mbf_top,placement,1.384,0.000,-0.589,0.0998,,10969,226354,slow corner; ideal clocks; hold unrepaired; 286 um feed gap: none short of free tracks; 48.9% utilization
