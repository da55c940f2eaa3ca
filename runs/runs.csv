run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,notes
tile-synth-1,2026-12-19,78d85fb,mbf_tile,synthesis,-0.738,-40.81,,,,18009,337404,ideal clocks and wires; estimate misses 7.5 ns by 0.08 ns
tile-place-1,2026-12-19,78d85fb,mbf_tile,placement,0.504,0.000,0.289,0.099,,20280,410176,slow corner; ideal clocks; 49.9% of a 1065.60 x 771.12 um core sized for 58%
top-place-1,2026-12-19,d335b62,mbf_top,placement,1.396,0.000,-0.631,0.0996,,10931,227168,slow corner; ideal clocks; hold unrepaired; 80 um feed gap: 2389 gcell edges short of free tracks at global route
top-place-2,2026-12-19,fcca7ae,mbf_top,placement,1.384,0.000,-0.589,0.0998,,10969,226354,slow corner; ideal clocks; hold unrepaired; 286 um feed gap: none short of free tracks; 48.9% utilization
tile-place-2,2026-12-19,733fcfd,mbf_tile,placement,0.581,0.000,0.289,0.1000,,20250,409829,slow corner; ideal clocks; 1046.88 x 816.48 um outline for a 378 um spine at the top; 50.0% of the core
top-place-3,2026-12-19,de1c836,mbf_top,placement,1.305,0.000,-0.635,0.0995,,10865,220339,five tiles; 294.84 um spine; 17247 tracks over the router's share and congestion left at global route; 49.0% utilization
top-place-4,2026-12-19,7ea0dbd,mbf_top,placement,1.407,0.000,-0.639,0.0991,,10421,216110,five tiles; 378 um spine; 14 tracks over the router's share and all edges with free tracks at global route; 44.1% utilization
tile-route-1,2026-12-19,7dd49c3,mbf_tile,routed,0.366,0.000,0.072,0,0,22187,428982,slow and fast corners on extracted wires; clock insertion 1.198 ns at the slow corner; 8 chains of 504 to 505 flops; sign-off +0.445 ns setup and +0.078 ns hold; gatesim fails from random starts as the RTL does
top-route-1,2026-12-20,9c375f4,mbf_top,routed,1.236,0.000,0.102,0,0,13553,241328,slow and fast corners on extracted wires; tile clock pins delayed to the view's shortest path; 8 chains of 2797 to 2803 flops through the tiles; sign-off +0.862 ns setup and +0.091 ns hold with all checks but levels (AXI RTL changed during the run) and record; flat: beam 0's output registers 0.164 ns behind the top's at the slow corner
top-route-2,2026-12-20,837f235,mbf_top,routed,0.906,0.000,0.097,0,0,14240,247992,synthesized again from the changed AXI slave; tile clock pins delayed to the mean of the view's paths; sign-off PASS at +0.788 ns setup and +0.081 ns hold; flat timing +0.565 ns setup and +0.081 ns hold over both modes and corners with every cross-level clock gap within 0.13 ns
tile-route-2,2026-12-20,d339141,mbf_tile,routed,0.393,0.000,0.064,0,0,22013,430122,record floorplan-3; slow and fast corners on extracted wires; 999.36 x 771.12 um outline; 57.8% of a 984.00 x 756.00 um core sized from the routed growth of tile-route-1 (8.3%); clock insertion 1.136 ns at the slow corner; sign-off PASS at +0.439 ns setup and +0.065 ns hold
top-route-3,2026-12-20,d339141,mbf_top,routed,1.181,0.000,0.083,0,0,13327,239733,record floorplan-3; slow and fast corners on extracted wires; 3082.56 x 1926.60 um die at 1.6:1; 48.1% utilization; 1089 tracks over the router's share at global route with all edges free; sign-off PASS at +1.171 ns setup and +0.034 ns hold; flat timing +0.497 ns setup and +0.034 ns hold
top-route-4,2026-12-20,9f42886,mbf_top,routed,0.942,0.000,0.096,0,0,13582,241620,record reset-sync-1; both resets synchronized on aclk for assertion and release; slow and fast corners on extracted wires; sign-off of 18 checks (no bench, DRC or LVS) at +0.690 ns setup and +0.082 ns hold; worst path the core reset into the response data register's synchronous clear; flat timing unchanged at +0.497 ns and +0.034 ns
make-signoff-4,2026-12-20,1b7464f,mbf_top,sign-off passed; own check open,0.590,0.000,0.082,0,0,13626,241965,record make-signoff-4; clean make signoff: SIGNOFF PASS at the tile (28 checks) and the top (31 checks); own checks 8 of 9, the top's utilization (48.2%) open; flat handoff gap +0.115 ns slow and +0.077 ns fast
top-place-5,2026-12-20,0fb6583,mbf_top,placement,-2.529,-11.424,-0.669,,,10417,219268,record floorplan-4; read data over the sums and west tiles mirrored on a 317.52 um spine; 7205 tracks over the share at placement; worst path aresetn to the AXI readies through logic merged past the reset bypass
top-place-6,2026-12-20,0fb6583,mbf_top,placement,-2.832,-12.535,-0.657,,,10379,219934,record floorplan-4; Metal3 share 0.15; 1735 tracks over the share; the same reset path
top-place-7,2026-12-20,c0b5c45,mbf_top,placement,1.112,0.000,-0.672,0.0997,,10263,217227,record floorplan-4; serializer pins beside the north strip; reset bypass as a kept mux cell; 684 tracks over the share
top-place-8,2026-12-20,68e6e61,mbf_top,placement,1.080,0.000,-0.660,0.0988,,10145,216826,record floorplan-4; east space 56 um and east end 22 um; 85 tracks over the share
tile-route-3,2026-12-20,68e6e61,mbf_tile,routed,0.348,0.000,0.054,0,0,21841,432272,record floorplan-4; 983.04 x 786.24 um outline for a 317.52 um spine; 57.9% of a 967.68 x 771.12 um core; before extraction
top-route-5,2026-12-20,68e6e61,mbf_top,routed,0.771,0.000,0.058,0,0,13011,238196,record floorplan-4; 3033.60 x 1896.00 um die; 53.1% utilization; 495 tracks over the share at global route with no edge short; slow and fast corners on extracted wires
handoff-1,2026-12-20,7788f59,mbf_top,hand-off,0.590,0.000,0.082,,,,,record handoff-1; make handoff on a clean make signoff build of commit 57caab4 with the figures of make-signoff-4: views of both levels in func and shift at three corners within 21 ps of flat timing; plain SDC read back to sign-off's slack; every check passed and each failed on its changed input; 5 min 43 s
fill-1,2026-12-20,db05543,mbf_top,filled,1.175,0.000,0.063,0,49,13407,240642,record fill-1; metal fill by the platform's rules on Metal1 to TopMetal1 (the tile Metal1 to Metal4); top rebuilt from its floorplan on the filled tile's views; sign-off drc fails on density rules alone (49 markers at the top: global Activ and Metal1 to Metal4 and TopMetal2 and 43 windows on Metal2 to Metal4; 7 global minimums at the tile); lvs connections clean at both levels but the top's inside/mbf_tile unchecked while the tile's drc fails; tile slack unchanged as sign-off's extraction leaves the fill out
make-signoff-5,2026-12-20,dd3357e,mbf_tile,sign-off passed,0.496,0.000,0.053,0,0,21841,432237,record make-signoff-5; clean make signoff with --record; SIGNOFF PASS (28 checks); 57.9% of a 967.68 x 771.12 um core; 983.04 x 786.24 um outline; IR 0.146%; 23.7 mW
make-signoff-5,2026-12-20,dd3357e,mbf_top,sign-off open on density,0.348,0.000,0.089,0,0,13469,244802,record make-signoff-5; clean make signoff with --record; SIGNOFF OPEN (29 passed; drc open on the pending density rows); 3033.60 x 1896.00 um die; 53.5% utilization; own checks 8 of 8; flat +0.348/+0.077 ns; handoff clock gap 0.140 ns slow
release-1.0,2026-12-20,dd3357e,mbf_tile,release passed,0.496,0.000,0.053,0,0,21841,432237,record release-1.0; signoff run --release on the make-signoff-5 build; SIGNOFF PASS (29 checks)
release-1.0,2026-12-20,dd3357e,mbf_top,release failed on density,0.348,0.000,0.089,0,0,13469,244802,record release-1.0; signoff run --release on the make-signoff-5 build; SIGNOFF FAIL (30 passed; drc failed on the density rows that a release may not leave open); make handoff and make handoff-broken passed
release-1.1,2026-12-20,081c948,mbf_tile,sign-off passed,0.496,0.000,0.053,0,0,21841,432237,record release-1.1; clean make signoff with --record; SIGNOFF PASS (28 checks); --release SIGNOFF PASS (29); layout byte-identical to release 1.0
release-1.1,2026-12-20,081c948,mbf_top,sign-off passed,0.348,0.000,0.089,0,0,13469,244802,record release-1.1; clean make signoff with --record; SIGNOFF PASS (30 checks); --release SIGNOFF PASS (31); own checks 9 of 9; flat +0.348/+0.077 ns; handoff clock gap 0.140 ns slow; make handoff and make handoff-broken passed
eco-1,2026-12-20,4ba3d53,mbf_top_eco1,routed ECO,0.360,0.000,0.089,0,0,13579,246804,record eco-1; FIRINGS register and ID 0x4D424602 by script on release 1.1's routed top; 159 cells added 49 removed 0 moved; 355 nets rerouted; equiv and rtl proved
release-1.2,2026-12-20,4ba3d53,mbf_tile,sign-off passed,0.496,0.000,0.053,0,0,21841,432237,record release-1.2; clean make signoff with --record; SIGNOFF PASS (28 checks); --release SIGNOFF PASS (29)
release-1.2,2026-12-20,4ba3d53,mbf_top,sign-off passed,0.348,0.000,0.089,0,0,13469,244802,record release-1.2; release 1.1's top rebuilt by the same make signoff; SIGNOFF PASS (30 checks); own checks passed
release-1.2,2026-12-20,4ba3d53,mbf_top_eco1,sign-off passed; own checks open,0.360,0.000,0.089,0,0,13579,246804,record release-1.2; SIGNOFF PASS (31 checks); --release SIGNOFF PASS (32); own checks 12 of 14: utilization 53.58% and handoff clock gap 0.217 ns fail; make handoff and make handoff-broken passed on ECO 1's top
eco-1,2026-12-21,a0c2db4,mbf_top_eco1,routed ECO (third run),0.374,0.000,0.089,0,0,13588,246905,record eco-1; frozen clock tree left as released: clock rule spacing held by obstructions and keep-outs; gate on a flop-only leaf; tap buffers; resets' trees and rule-less clock leaves one spacing wider; 167 cells added 48 removed 0 moved; 354 nets rerouted; 0 clock spacing faults; handoff clock gap 0.141 ns
release-1.3,2026-12-21,a0c2db4,mbf_tile,sign-off passed,0.496,0.000,0.053,0,0,21841,432237,record release-1.3; clean make signoff with --record; SIGNOFF PASS (28 checks); --release SIGNOFF PASS (29)
release-1.3,2026-12-21,a0c2db4,mbf_top,sign-off passed,0.348,0.000,0.089,0,0,13469,244802,record release-1.3; release 1.1's top rebuilt by the same make signoff; SIGNOFF PASS (30 checks); own checks passed
release-1.3,2026-12-21,a0c2db4,mbf_top_eco1,sign-off passed; own check open,0.374,0.000,0.089,0,0,13588,246905,record release-1.3; SIGNOFF PASS (31 checks); --release SIGNOFF PASS (32); own checks: utilization 53.58% fails; handoff clock gap 0.141 ns passes; 1210 frozen endpoints moved over 10 ps; make handoff and make handoff-broken passed on ECO 1's top
eco-2,2026-12-21,460bbf6,mbf_top_eco2,routed ECO,0.421,0.000,0.090,0,0,13466,244715,record eco-2; 38 cells resized (at most 88) and 122 repair buffers removed; 0 added 0 moved; 326 nets rerouted (at most 404); utilization 53.46%; worst slacks within 0.6 ps of ECO 1's but slow setup +47.6 ps; 0 clock spacing faults; handoff clock gap 0.139 ns
release-1.4,2026-12-21,460bbf6,mbf_tile,sign-off passed,0.496,0.000,0.053,0,0,21841,432237,record release-1.4; clean make signoff with --record; SIGNOFF PASS (28 checks); --release SIGNOFF PASS (29)
release-1.4,2026-12-21,460bbf6,mbf_top,sign-off passed,0.348,0.000,0.089,0,0,13469,244802,record release-1.4; release 1.1's top rebuilt by the same make signoff; SIGNOFF PASS (30 checks); own checks passed
release-1.4,2026-12-21,460bbf6,mbf_top_eco1,sign-off passed,0.374,0.000,0.089,0,0,13588,246905,record release-1.4; intermediate database; SIGNOFF PASS (31 checks); flat timing passed; layout the same as release-1.3's
release-1.4,2026-12-21,460bbf6,mbf_top_eco2,signed off,0.421,0.000,0.090,0,0,13466,244715,record release-1.4; SIGNOFF PASS (31 checks); --release SIGNOFF PASS (32); own checks passed: utilization 53.46%, recovery check, scan shift, flat timing with handoff clock gap 0.139 ns; make handoff and make handoff-broken passed on ECO 2's top
tile6-outline-1,2026-12-21,2f91dfd,mbf_tile6,sign-off passed,0.425,0.000,0.057,0,0,21875,432357,record tile6-outline-1; the tile's flow at a 550 um spine: 2159 sites x 190 rows; first run failed only the record (no row yet); SIGNOFF PASS (28 checks) with --record
top6-floorplan-1,2026-12-21,d3c40c9,mbf_top6,global route (run 1),0.210,0.000,0.100,1870,,13767,250556,record top6-floorplan-1; no regions; collector 900 um west of the serializer pins; sums and feed across the SRAM rows' 60 um spaces
top6-floorplan-1,2026-12-21,d3c40c9,mbf_top6,global route stopped (runs 4 to 7),,,,,,,,record top6-floorplan-1; regions in the centre strip pushed port buffers and bank registers into the strips; GRT-1285 with 1465 to 1778 nets across the west end
top6-floorplan-1,2026-12-21,d3c40c9,mbf_top6,global route (run 8),-2.855,-8.479,0.095,3957,,14349,257189,record top6-floorplan-1; feeder region in the middle gap: a read address select drove 1.2 mm of wire
top6-floorplan-1,2026-12-21,d3c40c9,mbf_top6,global route (run 9),0.622,0.000,0.101,2630,,14500,259572,record top6-floorplan-1; end columns for capture and collector; north feed and sums across the rows' 20 um spaces
top6-floorplan-1,2026-12-21,d3c40c9,mbf_top6,global route (run 10),0.188,0.000,0.090,374,,14343,257198,record top6-floorplan-1; repeaters and sum return registers in regions of their strips; chosen
top6-route-1,2026-12-21,5cfb619,mbf_top6,sign-off failed,-0.038,-0.038,,0,,14350,256086,record top6-route-1; recovery by slack alone (382 cells resized); capacitance 305.6 and 301.9 fF over 300 fF; setup miss through a resized buffer on a long wire
top6-route-1,2026-12-21,2f91dfd,mbf_top6,sign-off (slack and electrical),0.246,0.000,0.033,0,,14346,257298,record top6-route-1; the same layout without recovery; passed
top6-closure-1,2026-12-21,2f91dfd,mbf_top6,sign-off passed,0.098,0.000,0.102,0,0,14390,256779,record top6-closure-1; recovery within half the Liberty's limits (211 cells resized); SIGNOFF PASS (30 checks) with --record; own checks passed: utilization 52.82%; flat timing with handoff clock gap 0.042 ns
release-1.5,2026-12-21,07f9ee6,mbf_tile,sign-off passed,0.496,0.000,0.053,0,0,21841,432237,record release-1.5; clean make signoff with --record; SIGNOFF PASS (28 checks); --release SIGNOFF PASS (29); DEF and netlist as release-1.4's
release-1.5,2026-12-21,07f9ee6,mbf_top,sign-off passed,0.348,0.000,0.089,0,0,13469,244802,record release-1.5; release 1.1's top rebuilt by the same make signoff; SIGNOFF PASS (30 checks); own checks passed; DEF and netlist as release-1.4's
release-1.5,2026-12-21,07f9ee6,mbf_top_eco1,sign-off passed,0.374,0.000,0.089,0,0,13588,246905,record release-1.5; intermediate database; SIGNOFF PASS (31 checks); DEF and netlist as release-1.4's
release-1.5,2026-12-21,07f9ee6,mbf_top_eco2,signed off,0.421,0.000,0.090,0,0,13466,244715,record release-1.5; SIGNOFF PASS (31 checks); --release SIGNOFF PASS (32); own checks passed; DEF and netlist as release-1.4's; hand-off passed
release-1.5,2026-12-21,07f9ee6,mbf_tile6,signed off,0.425,0.000,0.057,0,0,21875,432357,record release-1.5; SIGNOFF PASS (28 checks); --release SIGNOFF PASS (29); utilization 58.09%; scan shift passed
release-1.5,2026-12-21,07f9ee6,mbf_top6,signed off,0.098,0.000,0.102,0,0,14390,256779,record release-1.5; SIGNOFF PASS (30 checks); --release SIGNOFF PASS (31); own checks passed: utilization 52.82%, scan shift, flat timing with handoff clock gap 0.042 ns, four-state reset; hand-off passed
grade-tile-1,2026-12-21,c953699,mbf_tile6,timing at 6.666 ns,-0.425,-17.392,0.065,,,21875,432357,record grade-tile-1; the derivative's routed tile timed against the grade's constraints (flow extraction, slow); accumulator top bits -0.42 ns; rotator products -0.27 ns
grade-tile-1,2026-12-21,91b65d3,mbf_tile6_150,sign-off run,0.428,0.000,0.051,0,0,21899,433636,record grade-tile-1; synthesis at 6.666 ns; derivative's outline; every check passed but the record (no row yet); 26.86 mW
grade-closure-1,2026-12-21,91b65d3,mbf_top6_150,slack check,-0.357,,0.091,0,,14448,259519,record grade-closure-1; first layout (derivative's scripts and settings on the grade's netlist); return registers to collector -0.357 ns; configuration bus -0.187 ns
grade-closure-1,2026-12-21,1b7c993,mbf_top6_150,slack check,0.305,0.000,0.065,0,,14030,255302,record grade-closure-1; reset tree, return registers beside the repeaters, input cones in capture's region, scan chain ends, repair margins; reset tree nets without parasitics in this run
grade-floorplan-1,2026-12-21,705ce3d,mbf_top6_150,global route,0.337,0.000,0.096,0,,13977,254588,record grade-floorplan-1; the derivative's outlines kept; 1181 tracks over the router's share, all with free tracks; floorplan check 52.74%
handoff-names-1,2026-12-21,8db756d,mbf_top6,hand-off,,,,,,,,record handoff-names-1; cell names of the copies as settings; with the default names build/handoff (release 1.1's top) and build/handoff6 the same byte for byte apart from the manifest's commit line; handoff6-renamed (mbf_top6 and mbf_tile6) and the grade's names on the derivative's layout passed every check; each check failed on a copy that keeps a module name; figures of the layouts not measured here
release-1.6,2026-12-21,a04550d,mbf_tile,sign-off passed,0.496,0.000,0.053,0,0,21841,432237,record release-1.6; SIGNOFF PASS (28 checks); --release SIGNOFF PASS (29); DEF and netlist as release-1.5's
release-1.6,2026-12-21,a04550d,mbf_top,sign-off passed,0.348,0.000,0.089,0,0,13469,244802,record release-1.6; release 1.1's top rebuilt by the same make signoff; SIGNOFF PASS (30 checks); own checks passed; DEF and netlist as release-1.5's
release-1.6,2026-12-21,a04550d,mbf_top_eco1,sign-off passed,0.374,0.000,0.089,0,0,13588,246905,record release-1.6; intermediate database; SIGNOFF PASS (31 checks); DEF and netlist as release-1.5's
release-1.6,2026-12-21,a04550d,mbf_top_eco2,signed off,0.421,0.000,0.090,0,0,13466,244715,record release-1.6; SIGNOFF PASS (31 checks); own checks passed; DEF and netlist as release-1.5's
release-1.6,2026-12-21,a04550d,mbf_tile6,signed off,0.425,0.000,0.057,0,0,21875,432357,record release-1.6; SIGNOFF PASS (28 checks); --release SIGNOFF PASS (29); DEF and netlist as release-1.5's
release-1.6,2026-12-21,a04550d,mbf_top6,signed off,0.098,0.000,0.102,0,0,14390,256779,record release-1.6; SIGNOFF PASS (30 checks); --release SIGNOFF PASS (31); own checks passed; DEF and netlist as release-1.5's
release-1.6,2026-12-21,a04550d,mbf_tile6_150,signed off,0.428,0.000,0.051,0,0,21899,433636,record release-1.6; SIGNOFF PASS (28 checks); --release SIGNOFF PASS (29); utilization 58.26%; scan shift passed
release-1.6,2026-12-21,a04550d,mbf_top6_150,signed off,0.066,0.000,0.081,0,0,14138,256005,record release-1.6; SIGNOFF PASS (30 checks); --release SIGNOFF PASS (31); own checks passed: utilization 52.78%, scan shift, flat timing with handoff clock gap 0.149 ns, four-state reset
make-signoff-6,2026-12-22,7fe963d,mbf_tile,sign-off passed,0.496,0.000,0.053,0,0,21841,432237,record make-signoff-6 run 2 on a new machine; SIGNOFF PASS (28 checks); figures as release-1.6 in runs/signoff.csv; DEF and netlist as run 1 of ef7ab1d
make-signoff-6,2026-12-22,7fe963d,mbf_top,sign-off passed,0.348,0.000,0.089,0,0,13469,244802,record make-signoff-6 run 2 on a new machine; SIGNOFF PASS (30 checks); figures as release-1.6 in runs/signoff.csv; DEF and netlist as run 1 of ef7ab1d
make-signoff-6,2026-12-22,7fe963d,mbf_top_eco1,sign-off passed,0.374,0.000,0.089,0,0,13588,246905,record make-signoff-6 run 2 on a new machine; SIGNOFF PASS (31 checks); figures as release-1.6 in runs/signoff.csv; DEF and netlist as run 1 of ef7ab1d
make-signoff-6,2026-12-22,7fe963d,mbf_top_eco2,sign-off passed,0.421,0.000,0.090,0,0,13466,244715,record make-signoff-6 run 2 on a new machine; SIGNOFF PASS (31 checks); figures as release-1.6 in runs/signoff.csv; DEF and netlist as run 1 of ef7ab1d
make-signoff-6,2026-12-22,7fe963d,mbf_tile6,sign-off passed,0.425,0.000,0.057,0,0,21875,432357,record make-signoff-6 run 2 on a new machine; SIGNOFF PASS (28 checks); figures as release-1.6 in runs/signoff.csv; DEF and netlist as run 1 of ef7ab1d
make-signoff-6,2026-12-22,7fe963d,mbf_top6,sign-off passed,0.098,0.000,0.102,0,0,14390,256779,record make-signoff-6 run 2 on a new machine; SIGNOFF PASS (30 checks); figures as release-1.6 in runs/signoff.csv; DEF and netlist as run 1 of ef7ab1d
make-signoff-6,2026-12-22,7fe963d,mbf_tile6_150,sign-off passed,0.428,0.000,0.051,0,0,21899,433636,record make-signoff-6 run 2 on a new machine; SIGNOFF PASS (28 checks); figures as release-1.6 in runs/signoff.csv; DEF and netlist as run 1 of ef7ab1d
make-signoff-6,2026-12-22,7fe963d,mbf_top6_150,sign-off passed,0.066,0.000,0.081,0,0,14138,256005,record make-signoff-6 run 2 on a new machine; SIGNOFF PASS (30 checks); figures as release-1.6 in runs/signoff.csv; DEF and netlist as run 1 of ef7ab1d
