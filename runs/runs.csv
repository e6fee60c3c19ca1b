run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth-w4,synthesis,,,,,,18954
place-ci-1,global placement (not timing-driven; legalized),-695,,,,,21155
ci-3e4b164,global placement (CI stage; not timing-driven; legalized),-849,,,,,19482
repair-1,design repair only (no timing repair; ideal clocks),-452,-1095980,,,,19180
place-w4-1,detailed placement after timing repair (scan enable unbuffered),-14.9,-417,12.7,,,20499
place-w4-2,detailed placement after timing repair (test pins timed at 560 ps),-58.1,-29210,12.6,,,20554
place-w4-3,detailed placement after timing repair (test pins buffered and timed at 0 ps),-42.9,-13381,12.7,,,20538
scan-1,scan stitching (eight chains; repair_design and legalization),,,,,,
cts-1,clock tree with hold and setup repair (slow and fast corners; estimated wires),-105.0,-90831,-92.5,,,
grt-0,global route at 40/30/20% adjustment after 30 rip-up passes (stopped in repair),-2201.3,,-701.0,0,,
grt-try-a,global route at 40/30/20% adjustment with no rip-up passes (congestion picture),-186.9,-226245,,5949,,
grt-try-b,global route at 10% adjustment (slow corner only),-403.1,-674822,,0,,
grt-1,global route at 10% adjustment (stage of make grt; no repair),-403.1,-674822,-259.8,0,,
grt-try-c,global route at 10% adjustment with clock nets on the signal range M2 to M7,-171.8,-206854,-117.1,0,,
grt-2,global route at 10% adjustment with clock nets on the signal range (stage of make grt),-171.8,-206854,-117.1,0,,
route-1,detailed route from grt-1 (stopped at 80% of the first pass; 42649 violations so far),,,,,,
route-2,detailed route from grt-2 at eight threads (first pass 1 h 56 min; 47.8 GB peak; stopped 11% into the second pass),,,,,77128,
grt-3,global route with 30% of M2 and 20% of M3 free and 10% above (stage of make grt),-162.3,-191575,-119.8,0,,
route-3,detailed route from grt-3 at eight threads (first pass 1 h 47 min; 47.8 GB peak; second pass ended with the machine),,,,,62667,
route-4,detailed route from grt-3 at eight threads; one pass (1 h 52 min; 47.8 GB peak),,,,,62667,
signoff-1,make signoff on route-4 (functional SS setup; functional SS hold; shift hold -362.8 ps; router checker markers),-233.5,-216100,-99.0,,45292,22066
synth-2,synthesis with register arrays mapped first (143129 cells; RTL comparison 4519 of 18432 registers on its floorplan),,,,,,19525
place-2,placement at density 0.52 routability-driven (29 min),-30.0,-8311,12.7,,,
cts-2a,clock tree with leaf-level clock gates (stopped in its report; database not written),,,,,,
cts-2,clock tree with leaf-level clock gates and a fabric delay chain (10881 hold buffers),-95.1,,,,,
grt-4,global route with 50% of M2 and 35% of M3 free and trunks on M6 and M7 (one extra iteration),-208.9,-251635,-2.5,0,,
route-5,detailed route from grt-4 at eight threads (31 passes in 1 h 22 min; first pass 25 min and 40236 violations; 47.8 GB peak),-196.2,-234280,-22.2,,2,
eco-1,ECO on route-5 (stopped in setup repair with RSZ-0074 after hold repair),,,,,,
eco-2,ECO on route-5 with changed nets estimated from placement (stopped in rebuffering with RSZ-0074),,,,,,
eco-3,ECO on route-5 with setup repair by sizing only (-41.8 ps after repair; stopped at incremental global route with GRT-0116),-41.8,,5.5,,,
eco-4,ECO on route-5 with congestion allowed at the incremental global route (stopped by hand 30% into the router's first pass; 8696 nets),-41.8,,,,5329,
grt-try-d,global route of the cts-2 database with setup repair and the trunks routed again (trial; trunk guides below M6 421 to 0),-68.5,-16027,-11.9,0,,
synth-3,synthesis with equal registers kept apart (145030 cells; 18428 flops; floorplan 52.3%),,,,,,19755
place-3,placement at density 0.52 routability-driven (netlist of synth-3),-5.8,-39,12.6,,,20720
scan-2,scan stitching of the place-3 database (eight chains of 2304 or 2303 flops),,,,,,
cts-3,clock tree with the pin trunk and scan chains reordered by leaf driver (3680 hold buffers),-17.4,-117,,,,
grt-5,global route with setup repair by sizing and buffering and the trunks routed again on M6 and M7,-7.4,-59,-14.5,0,,
cts-try-a,SRAM clock buffers one tree level up on the cts-3 database (trial; SRAM clock arrival 379 to 426 ps against 465 to 494 ps),,,,,,
route-6,detailed route from grt-5 at eight threads (5 passes in 1 h 21 min; first pass 25 min and 42159 violations; 47.6 GB peak),-61.9,-3590,-15.4,,0,
eco-5,ECO on route-6 (495 hold buffers and 101 resized; stopped after three router passes with DRT-0206 on the stored core_clk pin wire),,,,,96,
eco-6,ECO on route-6 with nets of off-track block pins routed anew (1333 nets rerouted in 42 min; 0 violations),-34.6,-1025,5.4,,0,
closure2-checks,signoff run --only rtl parasitics slack clocks electrical power ir drc lvs routing on the final database of eco-6 (rtl drc lvs pass; shift hold -66.3 ps on 2 endpoints),-34.6,-1025,-66.3,,,
cts-try-b,clock buffers and gates swapped to SLVT on the cts-3 database (trial; flop clock arrival 353.9 to 411.2 ps against 417.5 to 484.6 ps at SS with estimated wires),,,,,,
cts-try-c0,clock tree check on the tree database of run cts-3 at SS with placement estimates (LVT clock cells; 493.5 ps insertion and 76.0 ps skew),,,,,,
cts-try-c1,SLVT clock cells on the scanned database of run scan-2 (trial; 426.7 ps insertion and 101.9 ps skew at SS with placement estimates; SRAMs earliest),,,,,,
cts-try-c2,SLVT clock cells with clusters of 40 in 110 um (trial; 461.9 ps and 142.1 ps),,,,,,
cts-try-c3,SLVT clock cells with BUFx8 to BUFx16f and clusters of 40 in 110 um (trial; 402.8 ps and 92.3 ps),,,,,,
cts-try-c4,SLVT clock cells with BUFx8 to BUFx16f and clusters of 20 in 80 um (trial; 385.7 ps and 75.8 ps),,,,,,
cts-try-c5,SLVT clock cells with BUFx12 and BUFx16f and clusters of 30 in 100 um (trial; 406.7 ps and 96.6 ps),,,,,,
cts-try-c6,SLVT clock cells with BUFx8 to BUFx16f and clusters of 20 in 50 um (trial; 374.0 ps and 61.4 ps; taken into the stage),,,,,,
cts-try-c7,SLVT clock cells with BUFx8 to BUFx16f and clusters of 12 in 40 um (trial; 375.2 ps and 60.0 ps),,,,,,
synth-4,synthesis with ABC unbuffer after sizing from an empty build folder (133298 cells; 142 mapping buffers; floorplan 51.0%),,,,,,18897
place-4,placement at density 0.52 routability-driven (netlist of synth-4; 156856 cells),-30.0,-799,12.6,,,
cts-4,clock tree of SLVT cells with 50 um clusters (mean arrival core 323.2 ps and fabric 316.9 ps at SS estimated; 1640 hold buffers),-8.1,-26,,,,
grt-6,global route with slew repair and setup repair on the global routes and the trunks routed again on M6 and M7 (trunk guides below M6 508 to 0),-24.8,-177,0.1,0,,
route-7,detailed route from grt-6 at eight threads (5 passes in 1 h 19 min; first pass 23 min and 40823 violations; 47.8 GB peak),-68.7,-3649,-7.0,,0,
eco-7,ECO on route-7 with slew repair on the extracted wires (8 slew buffers; 288 hold buffers; 52 resized; 762 nets rerouted in 45 min; 0 violations),-30.0,-936,-0.4,,0,
closure3-checks,signoff run --only rtl parasitics slack clocks electrical power ir drc lvs routing on the final database of eco-7 (rtl drc lvs parasitics power pass; slew on 110 clock gate test inputs; shift hold -0.4 ps at FF on 1 endpoint),-30.0,-936,-0.4,,,
eco-try-a,slew repair with test_mode freed on the final database of eco-7 (trial outside the flow; 5 nets; 3 buffers; 142 to 80 violating pins with changed nets estimated),,,,,,
release-1,make signoff SIGNOFF_ARGS=--record in a fresh clone of c2994db on the final database of eco-7 (SIGNOFF OPEN: 25 pass; slack electrical and the rate goal open; own checks: rules report 139 and insertion 378.5 ps at SS fail; views built),-30.0,-936,-0.4,,,
release-1-bars,signoff run --release beside release-1 at c2994db (SIGNOFF FAIL: slack electrical goals and record; record compared with the figures of signoff-1),-30.0,-936,-0.4,,,
eco-try-b,test_mode tree split on the ECO database of eco-7 (trial outside the flow; not routed; 119 buffers for groups of at most 16 loads in 20 um; worst test input 384.5 to 235.2 ps with new nets estimated; two hold buffers took shift hold from -0.4 to +0.7 ps),,,0.7,,,
eco-try-c,setup repair by sizing on the ECO database of eco-7 with every net extracted (trial outside the flow; not routed; 70 resized and 6 pin swaps; setup -30.0 to +5.4 ps),5.4,0,,,,
eco-8,ECO on route-7 with the test_mode tree split (119 buffers) and hold mend (415 cells added; 48 resized; 897 nets rerouted in 36 min 33 s; 0 violations; 47.7 GB peak),-25.1,-978,-0.5,,0,
eco2-1,second ECO round on the database of eco-8 (21 cells added; 57 resized; 210 nets rerouted in 39 min 13 s; 0 violations; 47.8 GB peak),-10.6,-45,7.1,,0,
eco2-checks,signoff run --only slack electrical clocks on the final database of eco2-1 (electrical and clocks pass; hold passes; setup -10.6 ps on 8 endpoints),-10.6,-45,7.1,,,
eco3-1,third ECO round on the database of eco2-1 against the functional constraints with 10 ps more setup uncertainty on core_clk (7 cells added; 65 resized; 261 nets rerouted in 36 min 58 s; 0 violations; 47.8 GB peak; setup -4.4 ps on 12 endpoints against those constraints; every failing path in core_clk),,,7.0,,0,
release-1.1,make signoff SIGNOFF_ARGS=--record at 02a212e on the final database of eco3-1 (SIGNOFF OPEN: 27 pass; goals open; own checks: clock-tree insertion 378.7 ps at SS and rules 139 fail; views built; 1 h 53 min),5.65,,7.0,,0,21660
release-1.1-bars,signoff run --release -j 6 at d426022 on the final database of eco3-1 (SIGNOFF FAIL: 28 pass; goals fails; record passes 20 of 20; 1 h 23 min),5.65,,7.0,,0,21660
ci-rehearsal-02a212e,.ci/run on a fresh clone of 02a212e with an empty HOME on five cores beside release-1.1 (pass; 18 min 29 s),,,,,,
ci-rehearsal-1e2d643,.ci/run on a fresh clone of the tag v1.1 (1e2d643) with an empty HOME on five cores (pass; 16 min 55 s),,,,,,
trunk-1,trial: trunk nets detail-routed alone on the grt-6 database with M2 to M5 blocked outside 0.9 um windows round each trunk pin's cell (4 passes; 18 min 51 s; 37.4 GB; rules report 74 trunk segments),,,,,0,
trunk-2,trial: as trunk-1 with 0.35 um windows (5 passes 690 to 92 violations on M5 against the blockage edges and straps; stopped at 47 GB and 21 GB of swap),,,,,92,
trunk-3,trial: as trunk-1 with 0.9 um windows per cell and 2350 walls across overlapping windows (6 passes; 22 min 1 s; 37.6 GB; rules report 8 trunk segments),,,,,0,
route-trunk-1,trial: route stage script on the trunk-3 database (7 passes in 1 h 27 min; first pass 41754 violations; 47.8 GB peak; rules report 14/0/0; clock insertion 378.9 ps and skew 66.6 ps at SS against 378.4 and 64.9 on route-7),,,,,0,
eco-trunk-1,trial: first ECO round (flow/eco.tcl) on the route-trunk-1 database (386 cells added; 39 resized; 827 nets rerouted; 6 passes to 0 violations; 1 h 1 min; 48.9 GB peak; rules report still 14/0/0),-20.6,-796,-0.9,,0,
ci-rehearsal-48651b8,.ci/run on a fresh clone of 48651b8 with an empty HOME on five cores (pass; 17 min 28 s),,,,,,
trunk-repair-trial,repair sessions outside make on the trunk-3 database (first: segmentation fault in dbITerm::setAccessPoint after routing four nets; second: stopped by the script's check as the router removed the held nets' wiring; then three sessions to 0 trunk segments with walls cut round every trunk cell leaving 1 on clknet_leaf_2 and 0 once cut only round the routed nets' cells; not kept),,,,,0,
trunk-4,trunk stage (make trunk) on the grt-6 database: first session as trunk-3 (20 min 26 s; 37.2 GB; 8 trunk segments) then one round of three repair sessions (4; 3 and 1 nets; 1 to 2 min each; up to 10.1 GB) to 0 trunk segments; 28 min,,,,,0,
route-8,detailed route from trunk-4 with the 184 trunk nets held fixed (6 passes in 1 h 13 min; first pass 21 min 37 s and 40953 violations; 47.8 GB peak; rules report 0/0/0),-77.5,-3855,-8.0,,0,
eco-9,first ECO round on route-8 with the trunk nets held fixed (395 cells added; 57 resized; 861 nets rerouted in 32 min 20 s; 0 violations; 47.8 GB peak; rules report 0/0/0),-38.0,-1473,0.8,,0,
eco2-2,second ECO round on eco-9 with the trunk nets held fixed (22 cells added; 72 resized; 239 nets rerouted in 30 min 17 s; 0 violations; 47.8 GB peak; rules report 0/0/0),-13.9,-56,5.8,,0,
eco3-2,third ECO round on eco2-2 against 10 ps more setup uncertainty on core_clk with the trunk nets held fixed (6 cells added; 64 resized; 240 nets rerouted in 29 min 39 s; 0 violations; 47.8 GB peak; setup -21.3 ps on 115 endpoints against those constraints; final database rules report 0/0/0 and clock insertion 382.1 ps at SS),,,9.1,,0,
ci-rehearsal-db22d36,.ci/run on a fresh clone of db22d36 with an empty HOME on five cores beside the final checks of closure pass 6 (pass; 16 min 45 s),,,,,,
slack-6,signoff run --only slack -j 8 on the final database of eco3-2 (setup -11.3 ps at SS func on 15 of 40667 endpoints; TT +248.3; FF +350.5; hold +8.3 ps at FF; 1416 s),-11.3,-33,8.3,,,
ci-rehearsal-2864907,.ci/run on a fresh clone of 2864907 with an empty HOME on five cores (pass; 16 min 26 s),,,,,,
vt-1,trial: threshold swap script outside make on the eco3-2 database with swaps through swapMaster and each cell's hold read between swaps (157 swapped in two rounds; the timer read setup -1408.9 ps on 3 endpoints after the first round and +343.6 ps with TNS -20471 ps after the second; not kept),,,,,,
vt-2,trial: as vt-1 with swaps through replace_cell (same figures; not kept),,,,,,
vt-probe-1,probe: three cells of the worst path swapped in a batch on the eco3-2 database then timed (setup -15.42 ps against the margin constraints) and the written database timed in a fresh session (-15.42 ps),,,,,,
vt-3,trial: threshold swap with hold read before a batch of swaps (154 then 3 cells; setup +0.2 ps against the margin constraints; fresh session agrees; not kept),,,9.1,,,
vt-fault-1,fault: vt-3's script with the fresh session timed on the second ECO round's parasitics at a tolerance of 0.5 ps (setup 0.1 against 0.2 ps and hold 9.3 against 9.1 ps passed; the check missed the bad input),,,,,,
vt-fault-2,fault: as vt-fault-1 at the stage's tolerance of 0.05 ps (stopped: hold WNS 9.106 ps in the session against 9.306 ps fresh; exit 1),,,,,,
eco4-1,threshold swap stage (make eco4) on the eco3-2 database against the margin constraints (157 logic cells to SLVT in two rounds; 1 refused for hold; 0 undone; setup -21.3 ps on 115 endpoints to +0.2 ps; no wire changed; fresh session agrees; 349 s),,,9.1,,,
whole-7,make signoff SIGNOFF_ARGS=--record in a fresh clone of da8b505 on cores 0 to 7; stopped after 52 min with no verdict to free the machine; items judged: drc fails (99 markers: M3.S.6 25; M4.S.2 64; M5.S.2 10) and lvs fails (1 short _000204_ to clknet_leaf_105_core_clk); slack passes (+10.2 ps at SS func; hold +8.3 ps at FF); lock; design; size; structure; bench; coverage; placement; equiv; gatesim; rtl; mutants; electrical; parasitics; corners; crossings; power and grid pass,10.2,,8.3,,,
drc-probe-1,probe: the router's own check (drt::check_drc) on the whole-7 final database in the window 195 to 215 by 95 to 115 um with every net regular (49 markers: 13 corner spacing; 27 end-of-line keep-out; 6 end-of-line spacing; 3 metal spacing; 25 between a trunk net and a signal net; 24 naming one signal net); the same check over the whole die stopped at 31 GB,,,,,,
reroute-1,reroute stage (make reroute) on the eco3-2 database with no net held (500 violations after the first pass; 499; 499; 8; 0 after five passes; 32 min 43 s of routing; 47.8 GB peak; rules report 14 trunk segments below M6 on 7 nets; 0 reserved-track shapes; 0 unpadded cells),,,,,0,
eco4-2,threshold swap stage (make eco4) on the reroute-1 database against the margin constraints (144 logic cells to SLVT in three rounds; 1 refused for hold; setup -22.6 ps on 130 endpoints to +0.1 ps; hold 8.8 ps; fresh session agrees; 377 s),,,8.8,,,
drc-probe-2,probe: drt::check_drc on the reroute-1 database in the drc-probe-1 window (24 markers; each names one signal net and each was in drc-probe-1; the 25 between a trunk net and a signal net are gone),,,,,,
ci-rehearsal-6bcbc8a,.ci/run on a fresh clone of 6bcbc8a with an empty HOME on five cores beside the whole sign-off whole-8 (pass; 17 min 22 s),,,,,,
whole-8,make signoff SIGNOFF_ARGS=--record in a fresh clone of 6bcbc8a on cores 0 to 7 (SIGNOFF OPEN: 27 pass; goals open on the rate goal; drc 0 judged markers; lvs 0 shorts; setup +10.08 ps at SS func; hold +6.66 ps at FF; then own checks: rules-report fails 14/0/0; clock-tree fails 380.3 ps at SS; SLVT share; utilization; reset X; scan shift and views pass; 5979 s),10.1,,6.7,,0,21658.4
drc-probe-3,probe: drt::check_drc over the whole eco3-2 database (the input of reroute-1) in 48 windows of 40 by 40 um in two sessions of about 10 GB (2693 markers; 766 name a clock net and another net; 395 signal nets among those),,,,,,
release-1.2-bars,signoff run signoff/oce.toml --release -j 6 in a fresh clone of 6c01eb2 on cores 8 to 14 (SIGNOFF FAIL on the rate goal alone; 28 pass; record 20 of 20; 4923 s),10.1,,6.7,,0,
ci-rehearsal-f7fd3d9,.ci/run on a fresh clone of the tag v1.2 (f7fd3d9) with an empty HOME on five cores (pass; 19 min 23 s),,,,,,
reroute-diff-1,probe: 5_eco3.odb and 5_reroute.odb of closure pass 7 written as DEF and compared net by net (414 nets changed; 84 of them trunk nets; 4 of the 7 trunk nets with wire below M6 afterwards had no marker of the router's check on the input),,,,,,
mend-fault-1,fault: the mend stage's copy session with OCE_MEND_FAULT=1 (each copy one database unit off at its first point) on the reroute-1 database (stopped: clknet_0_fabric_clk: the copied wiring differs from its source; no database written; on the scripts of e2b371d and 7d94ae7),,,,,,
mend-1,mend stage (make gds) on the reroute-1 database (rules report 14 trunk segments on 7 nets before; 7 nets copied from 5_eco3.odb; 0 nets beside them by the router's check in 7 windows; router not run; rules report 0/0/0 after; about 4 min; 6.6 GB),,,,,0,
eco4-3,threshold swap stage (make eco4) on the mend-1 database against the margin constraints (162 logic cells to SLVT in three rounds; 1 refused for hold; setup -22.1 ps on 127 endpoints to +0.8 ps; hold 9.1 ps; fresh session agrees; 451 s; mend to gds byte-identical over three runs),,,9.1,,,
whole-9,"make signoff SIGNOFF_ARGS=""--record -j 6"" in a fresh clone of e2b371d on cores 8 to 14 (the mend-1 database); stopped after 51 min to free the machine; items judged: lvs fails (1 short _098705_ to clknet_leaf_2_core_clk); 19 other checks pass (drc; slack; electrical; grid; power among them); 3 not applicable; clocks; ir; goals; constraint checks and own checks not run",,,,,,
ci-rehearsal-e2b371d,.ci/run on a fresh clone of e2b371d with an empty HOME on five cores beside the whole sign-off whole-9 (pass; 17 min 1 s),,,,,,
mend-2,mend stage (make gds) at 7d94ae7 on the reroute-1 database with every net copied before the router's check (7 nets copied; 1 net beside them: _098705_ beside clknet_leaf_2_core_clk; router 12; 8; 8; 0 violations in four passes; 32 min 11 s; 47.8 GB peak; rules report 0/0/0 after; about 39 min),,,,,0,
eco4-4,threshold swap stage (make eco4) on the mend-2 database against the margin constraints (161 logic cells to SLVT in three rounds; 1 refused for hold; setup -22.5 ps on 131 endpoints to +0.3 ps; hold 9.0 ps; fresh session agrees; 389 s),,,9.0,,,
clean-1,make synth to make trunk one stage at a time from an empty build folder in a fresh clone of 7d05d43 on cores 0 to 7; the clone moved to e2b371d during grt; whose stage inputs up to reroute are those of 7d05d43 (synth 8 min 20 s; floorplan 23 s; place 24 min; scan 49 s; cts 17 min 3 s; grt 11 min 33 s; trunk 27 min 45 s at 38.0 GB; every database and stamp byte-identical to those of the build folder of closure pass 7; paused before route to leave the machine to the sign-off runs),,,,,,
whole-10,"make signoff SIGNOFF_ARGS=""--record -j 6"" in a fresh clone of 7d94ae7 on cores 8 to 14 (SIGNOFF OPEN: 27 pass; goals open on the rate goal; drc 0 judged markers; lvs 0 shorts; setup +10.33 ps at SS func; hold +7.24 ps at FF; then own checks: rules-report passes 0/0/0; clock-tree fails 380.0 ps at SS (skew 65.9); FF 269.2/51.7 and TT 305.7/55.3 pass; scan shift; reset X; SLVT 17.01%; utilization 50.99% and views pass (38.0/27.7/22.5 ps); 6576 s)",10.3,,7.2,,0,
mend-diff-1,probe: 5_reroute.odb and the mend-2 database written as DEF and compared net by net with the reroute's input (10 nets changed against the reroute: _098705_; net12949; the 7 copied trunk nets and clknet_0_core_clk; the 3 copied leaf nets equal their wiring on 5_eco3.odb; the other 4 copied nets and clknet_0_core_clk have new pin connections within their pin-access boxes),,,,,,
ci-rehearsal-f1561de,.ci/run on a fresh clone of f1561de with an empty HOME on five cores (pass; 18 min 6 s),,,,,,
ci-rehearsal-3264d67,.ci/run on a fresh clone of 3264d67 with an empty HOME on five cores (pass; 17 min 16 s),,,,,,
fn-old-1,signoff run --only lock;design;bench with the bench of this change on the RTL of 9ccffd9 (before the mend); bench 13 of 16: capacity (60 inserts took 178 cycles after dropped pairs); reset_edges (OKAY with hrdata 0 at fabric edge 1 of a slave reset); resets (a cut-short write ended OKAY),,,,,,
fn-1,signoff run --only lock;design;bench;coverage;mutants on the RTL of 2ec8c42 with the new bench; bench 16 of 16; coverage 100% lines 98.5% branches; mutants 28 of 30 and 17 of 20 (the same five survivors as whole-10); 9 min 40 s on seven cores,,,,,,
rate-w5-1,make rate-w5 on the RTL of 2ec8c42: workload run at five walkers; BENCH PASS; 71.20 walker-cycles per query (62.48 at four); 0 of 970 inserts waited,,,,,,
mended-synth,synthesis of the RTL of 2ec8c42 (make synth in a clone; 131094 cells against 133298 on the RTL before; ABC's delay after upsizing 927.1 ps and after downsizing 926.0 ps; 7 min 23 s),,,,,,
abc-ceiling-1,probe: synthesis of the RTL of 7d94ae7 and of 2ec8c42 with ABC's delay printed after each sizing step (old: 133298 cells as synth-4; 856.6 ps after upsizing and 855.6 after downsizing; new: 927.1 and 926.0; with dnsize -D 850 the new netlist is unchanged; downsizing relaxes every path up to the delay that upsizing leaves),,,,,,
mended-place,placement of mended-synth (157954 cells; 5211 endpoints failing before repair; 25 min 22 s; against place-4: -30.0 ps and -0.8 ns),-83.2,-124600,12.7,,,
mended-cts,clock tree of mended-place (mean arrival core 321.9 ps and fabric 354.7 ps at SS estimated after 12 chain buffers; setup -209.8 ps before repair; 1541 hold buffers; 36 min 19 s; against cts-4: -8.1 ps and -26 ps),-99.3,-76915,,,,
mended-grt,global route of mended-cts (setup -148.4 ps and -253.0 ns after routing; -138.8 and -235.9 ns after slew repair; -18.0 and -1.1 ns after sizing with 2638 VT swaps; -38.2 and -0.955 ns after setup repair; trunk guides below M6 380 to 0; 24 min 19 s; against grt-6: -24.8 ps and -177 ps),-38.2,-955,-10.6,0,,
ci-17,CI rehearsal: .ci/run in a fresh clone of db13b92 with an empty HOME on cores 10 to 14 beside the mended chain (pass; 19 min 14 s),,,,,,
mended-trunk,trunk stage on mended-grt (179 trunk nets; 11 trunk segments below M6 after the first session; repair of 6 then 2 nets; 0 after; 27 min 11 s; 37.9 GB peak),,,,,0,
mended-route,detailed route of mended-trunk with the 179 trunk nets held fixed (22 passes in 1 h 9 min; first pass 22 min 14 s and 40781 violations; 5964; 3960; 139; then 1 for 18 passes: an M2 short between net15796 and the held clknet_leaf_92_core_clk; 47.8 GB peak and 5 GB of swap; 1 h 13 min),,,,,1,
mended-eco-1,first ECO round on mended-route (setup -41.8 ps and -5.1 ns on 430 endpoints and hold -15.4 ps before repair; 372 cells added and 165 resized; 1143 nets to route again; the router stopped twice on a pin without an access point (DRT-1231: net24601 then _012039_) and the stage routed again in the same session; the third routing attempt was killed by the kernel's out-of-memory killer at 48.5 GB resident with the 24 GB swap full; 1 h 27 min; no database),,,,,,
mended-eco-2,first ECO round on mended-route again with a second swap file (32 GB) and later a third (40 GB): the same two DRT-1231 retries (net24601 at 1557 s; _012039_ at 5265 s); 45 GB of swap in use by the third attempt; 2 h 14 min in its third attempt had 4029 violations after its first pass and was still routing; stopped by hand at 2 h 14 min before the end of the working session; no database,,,,,,
ci-18,CI rehearsal: .ci/run in a fresh clone of 4c50db1 with an empty HOME on cores 10 to 14 with the machine otherwise idle (pass; 17 min 12 s),,,,,,
mended-eco-3,first ECO round on mended-route at c602689 with every signal net but the 179 held trunk nets routed again from its global route (setup -41.8 ps and -5.1 ns on 430 endpoints and hold -15.4 ps before; 265 hold buffers; setup repair by sizing and VT swaps -41.8 to -41.0 ps; 372 cells added and 165 resized; 1143 nets with new global routes; 157436 signal wires removed; 23 passes: 40762 violations after the first (18 min 39 s); 5880; 4151; 111; 5; then 1: the M2 short between net15796 and the held clknet_leaf_92_core_clk as in mended-route; 237 setup endpoints failing; 47.8 GB peak; 1 h 22 min),-23.5,-2405,8.8,,1,
skew-1,probe: OpenSTA on the netlist and extracted wires of mended-eco-3 against the functional constraints (setup -23.5 ps on 237 endpoints; hold +8.8 ps): the failing endpoints sit behind 76 leaf clock gates (ICGx2 in SLVT); at the twelve worst their registers' outgoing paths have 94 to 412 ps of setup slack and their incoming paths 11.4 to 19.4 ps of hold at FF; each gate swapped alone to LVT gives its registers 5.8 to 8.6 ps more setup and 0 to 3.5 ps less hold with the output slew at SS from 28 to 60 ps up to 32 to 69 ps; to RVT 15.6 to 23.0 ps more setup; 0 to 10.0 ps less hold (up to 6.5 ps of it in the step from LVT); slew at SS up to 85 ps; the twelve registers of the worst gate swapped to SLVT gave nonsense figures (setup WNS -1108 ps) and that swap is not used,,,,,,
mended-eco2-1,second ECO round on mended-eco-3 with every signal net but the held trunk routed again (13 test_mode tree buffers; 24 hold buffers; setup repair on estimates -23.5 to -37.4 ps; 40 cells added and 52 resized; 246 nets with new global routes; 22 passes: 40965; 5920; 3999; 140; then 1 (the same M2 short); 48.9 GB peak; 1 h 22 min; worst path now u_walker[3] stage2_near_square to stage3_total with LVT and RVT cells on it),-31.1,-1039,8.7,,1,
vt-mended-1,trial: threshold swap stage (flow/eco_vt.tcl with the clock gate step in a first version; outside make) on the mended-eco2-1 database against the margin constraints (setup -41.1 ps on 252 endpoints; 399 logic cells to SLVT in three rounds; none undone; setup -22.4 ps on 134 endpoints; hold 8.7 ps; the clock gate step slowed no gate: it looked gates up in the database by the timer's names; those carry no escapes before brackets (with lookups through the timer's objects the next trial found 48 gates); fresh session agrees; 7 min),,,8.7,,,
vt-mended-2,trial: flow/eco_vt.tcl with the clock gate step in a second version (gates looked up through the timer's objects; port-path registers from path searches with -from and -to) on the database of vt-mended-1 (no logic cell left to swap; 48 gates in front of failing endpoints; 43 refused as on port paths since the stage frees scan_en; 5 for hold; the in-session figures then read setup WNS -1109.6 ps and TNS -9.6 us against -22.4 ps in the fresh session; the stage stopped on that mismatch as written),,,,,,
vt-mended-3,trial: flow/eco_vt.tcl as committed with the clock gate step (port-path registers from a walk of the netlist; delays read again before figures) on the database of vt-mended-1 against the margin constraints (352 registers on port paths; round 1: 48 gates in front of failing endpoints; 5 refused for hold; 43 slowed; round 2: 37; 22 refused for hold; 15 slowed from LVT to RVT; 58 gates slowed; none put back; setup -22.4 ps to -22.5 ps; TNS -1398.5 to -467.4 ps; failing endpoints 134 to 72; hold 8.7 ps; the worst endpoints are stack registers whose gates were refused for hold; fresh session agrees; 11 min; 4.1 GB),-22.5,-467,8.7,,,
mended-eco3-1,third ECO round on mended-eco2-1 against the margin constraints (10 ps more setup uncertainty on core_clk) with every signal net but the held trunk routed again (setup -41.1 ps and -2.9 ns on 252 endpoints against those constraints before; 15 hold buffers; setup repair by sizing and VT swaps to -6.6 ps on its estimates; 15 cells added and 98 resized; 392 nets with new global routes; 25 passes: 41279; 5903; 4077; 97; 12; then 1 (the same M2 short); routed result -41.2 ps and -4.6 ns on 343 endpoints against the margin constraints; 48.5 GB peak; 1 h 36 min),-41.2,-4642,8.7,,1,
vt-mended-4,trial: flow/eco_vt.tcl with the scan-predecessor step added to the clock gate step (run again after a refactor as committed in 9f508cc with the same figures) on the database of vt-mended-1 against the margin constraints (six gate rounds; 76 gate swaps kept and 5 put back; 46 scan predecessors slowed; setup -22.4 to -13.1 ps; TNS -1398.5 to -217.3 ps; failing endpoints 134 to 49; hold 8.7 ps; the worst endpoints are still stack registers of u_walker[0] from stage3_context; fresh session agrees; 15 min),-13.1,-217,8.7,,,
mended-reroute-1,reroute stage on mended-eco3-1 with no net held (first pass at 80% with 448 violations after 15 min 31 s; then the router stopped on two pins without an access point (DRT-1231: SE of u_walker[0].u_walker.g_stack[0].g_level[1].minimum[29] and D of u_walker[0].u_walker.g_stack[1].g_level[4].minimum[14]); the stage failed as written; 48.3 GB peak; 23 min 45 s; no database),,,,,,
pins-probe-1,probe: the four scan registers named by DRT-1231 in runs mended-eco-1; mended-eco-2 and mended-reroute-1 read in the databases of mended-route; mended-eco-3; mended-eco2-1 and mended-eco3-1 (each SDFHx1 in LVT with the same location and orientation in all four; every signal pin holds one stored access point in each),,,,,,
vt-mended-5,trial: flow/eco_vt.tcl of 9f508cc on the mended-eco3-1 database (before the reroute) against the margin constraints (setup -41.2 ps and -4.6 ns on 343 endpoints; 155 logic cells to SLVT in six rounds; then six gate rounds: 90 gate swaps kept; 48 scan predecessors slowed; setup -31.0 ps; TNS -1541.4 ps on 155 endpoints; hold 8.7 ps; worst endpoints stack registers of u_walker[0] from stage3_context; fresh session agrees; 22 min),-31.0,-1541,8.7,,,
reroute-ap-1,trial: the reroute stage's routing on the mended-eco3-1 database with the stored access points of all 554843 signal pins cleared first (outside the chain; the first pass counted as in mended-reroute-1 (295 violations at 70%; 448 at 90%) and stopped on the same two pins with DRT-1231; no database),,,,,,
ci-19,CI rehearsal: .ci/run in a fresh clone of a3cc94f with an empty HOME on cores 10 to 14 with the machine otherwise idle (pass; 19 min 37 s),,,,,,
mended-reroute-2,reroute stage of 0dea390 (flow/reroute.sh) on the mended-eco2-1 database: session 1 (incremental; nothing cleared) stopped on DRT-1231 on SE of u_walker[0].u_walker.stage2_offset[1][15] (net24601; 311 violations at 50% of the first pass); session 2 with net24601 routed from its global route stopped on D of u_walker[0].u_walker.g_stack[1].g_level[4].minimum[14] (425 violations at 80%); stopped by hand at 40 min before its full-route session; no database,,,,,,
vt-mended-6,trial: a variant of flow/eco_vt.tcl (not committed) whose gate step also slows the cell driving a register input that lacks hold where that input and the cell's output keep 30 ps of setup room; on the vt-mended-1 database against the margin constraints: 41 hold-path cells slowed; setup -13.1 ps; TNS -216.7 ps on 49 endpoints; hold 8.7 ps (against -13.1 ps and -217.3 ps in vt-mended-4: no gain; not kept; 15 min),-13.1,-217,8.7,,,
vt-mended-7,trial: vt-mended-6's variant with scan registers on failing paths also swapped to SLVT (not committed); on the vt-mended-1 database against the margin constraints: 121 registers swapped (setup -22.4 to -21.8 ps; TNS -1398.5 to -880.4 ps); the gate step then refused 35 of 45 gates for hold in its first round and ended at setup -30.1 ps; TNS -556.8 ps on 73 endpoints; hold 8.7 ps; fresh session agrees (worse than vt-mended-4; not kept; 16 min),-30.1,-557,8.7,,,
mended-reroute-3,reroute stage of 74634d0 on the mended-eco2-1 database with the nets on three listed pins (net24601; net24895; net5524) routed from their global routes in session 1: the first pass finished (514 violations; 20 min); the second left 486; the third stopped on DRT-1231 on D of u_walker[3].u_walker.g_stack[1].g_level[3].mask[7]; stopped by hand at the start of session 2 (44 min in all); no database,,,,,,
mended-reroute-4,reroute stage of 364270b (flow/reroute.sh full) on the mended-eco2-1 database: wiring of 158724 signal nets removed and routed from their global routes with the 179 trunk nets regular and kept; seven passes (28816; 3611; 2001; 59; 6; 6; 0 violations); 0 router violations; 1 h 35 min of routing (1 h 40 min for the stage); 47.8 GB peak,,,,,0,
mended-mend-1,mend stage of 364270b on mended-reroute-4: the rules report counted 13 trunk segments below M6 on 9 nets (0 on the reroute's input); 9 nets copied; the router's check named one net beside each of 4 of them; incremental routing of those 4 and the nets on the 4 listed pins: session 1 stopped 8 min into its first pass on DRT-1231 on SE of u_walker[3].u_walker.stage3_total[0][3] (net24884); session 2 with that net added: 58; then 10 violations and 0 after its later passes (42 min 30 s; 47.8 GB peak); rules report after the mend: 3 trunk segments below M6 on fabric_clk and clknet_0_fabric_clk (M4 and M5; before: 13); 1 h 8 min for the stage,,,,,0,
mended-eco4-1,threshold swap stage (flow/eco_vt.tcl of 364270b) on mended-mend-1 against the margin constraints: setup -42.4 to -32.6 ps; TNS -7888.2 to -2660.9 ps; failing endpoints 546 to 203; hold 8.4 ps; 449 cells to SLVT (WNS unchanged by them); 105 gate swaps kept; 50 scan predecessors slowed; fresh session agrees; worst path u_walker[0].u_walker.stage3_context to g_stack[0].g_level[0].minimum[11] (gate already LVT); 17 min 42 s,-32.6,-2661,8.4,,,
mended-final-1,final and gds stages of 364270b on mended-eco4-1: 969062 filler instances; GDS with 1132781 cell instances and 1814037 vias; 55 s for both,,,,,,
own-mended-1,own checks on the final database of mended-final-1 at 364270b beside whole-11 (cores 10 and 11): make rules-report fails (3 trunk segments below M6 on fabric_clk and clknet_0_fabric_clk; 0 reserved-track shapes; 0 unpadded cells); make clock-tree fails at SS (insertion 383.4 ps against 350; skew 76.9 ps) and passes at FF (272.4; 64.1) and TT (308.8; 67.9); make picture (runs/mended_final.png); 14 min,,,,,,
ci-20,CI rehearsal: .ci/run in a fresh clone of 683a2ad with an empty HOME on cores 12 to 14 beside whole-11 (pass; 28 min 51 s),,,,,,
whole-11,signoff run signoff/oce.toml -j 10 --record on the final database of mended-final-1 in the chain's clone at 364270b on cores 0 to 9 (stopped by hand after 1 h 14 min before the end of the working session; no verdict and no record; pass: lock; size; design; structure; bench 16 of 16; coverage; placement; equiv; crossings; grid; lvs; gatesim 24 of 24; mutants; drc; rtl; parasitics; corners; power; fail: slack on setup at SS func -22.6 ps (116 of 40565 endpoints; -1.022 ns); electrical on data slew (3 pins at SS up to 323.7 ps; 13 at FF up to 327.6 ps; both modes); every hold item passes; not judged: macros; routing; ir; clocks; sdc; constrained; exceptions; goals),-22.6,-1022,,,,
ci-21,CI rehearsal: .ci/run in a fresh clone of eb97650 with an empty HOME on cores 10 to 14 with the machine otherwise idle (pass; 19 min 39 s),,,,,,
skew-probe-1,probe: OpenSTA on the database of mended-eco4-1 against the margin constraints (203 failing endpoints; every one of the 116 worst behind the 50 stack clock gates of u_walker[0]; their registers keep 76 to 110 ps of hold at FF on D and 9 to 17 ps on SI; outgoing setup 26.5 to 554 ps; the worst path crosses about 120 to 160 um three times between stage3_context at x 65 um and the stack registers at x 165 to 186 um),-32.6,-2661,8.4,,,
skew-trial-1,trial: flow/eco_skew.tcl outside make on the database of mended-eco4-1 (not kept: the gate step read path slacks through a unit conversion that inflated them; so every gate took the cap of four buffers: 195 buffers; setup -25.1 ps on 8 endpoints after hold repair; 130 hold buffers; 13 pins still over the slew limit),-25.1,-77,10.0,,,
skew-trial-2,trial: flow/eco_skew.tcl outside make on the database of mended-eco4-1 with the slack read fixed (95 buffers at 50 gates: setup -17.4 ps on 4 endpoints; 3 threshold swaps: +0.1 ps; net6907 and _062960_ split: 0 pins over the slew limit; 79 hold buffers: hold +10.0 ps; placement estimates for the changed nets; not routed),0.1,0,10.0,,,
mended-eco5-1,eco5 stage of b3dda55 (flow/eco5.sh) on the database of mended-eco4-1: 95 skew buffers at 50 clock gates (setup -32.6 to -17.4 ps against the margin constraints); 41 threshold swaps (+0.1 ps); net6907 (32 far loads) and _062960_ (2) split; 79 hold buffers (hold +10.0 ps); 176 cells added and 41 resized; 379 nets routed again in one incremental session (722; 53; 43; 0 violations; 48 min; 47.8 GB peak); routed result on its own extracted wires: 0 pins over the slew limit; rules report 20 trunk segments below M6; 1 h 6 min,1.2,0,1.0,,0,
mended-final-2,final and gds stages on the database of mended-eco5-1 (1 min 12 s),,,,,,
own-mended-2,own checks on the final database of mended-final-2 in the chain's clone at b3dda55: rules report 20/0/0 (fail: 2 on fabric_clk and clknet_0_fabric_clk and 18 on leaf and skew-buffer nets that eco5 routed again); SLVT share 14.14% (pass); utilization 50.62% (pass); reset X fail (ahb_hresp unknown at the fifth fabric_clk edge after the pins fall); scan shift 0 of 8 chains fail (4867 cycles); clock tree at SS insertion 441.8 ps and skew 135.1 ps (fail); FF 285.4 and 76.8 ps (pass); TT 339.2 and 98.1 ps (skew fail),,,,,,
reset-x-synth-1,probe: checks/reset_x.sh on the mended RTL's synthesis netlist build/flow/synth/synth.v (fail as on the final netlist: ahb_hresp unknown at 1 edge at 21.620 ns; the response flops are kept out of the reset),,,,,,
skew-trial-3,trial: the eco5 gate step with the registers' clock arrival capped at the earliest register's plus 80 ps less a 6 ps guard (380.5 ps) and one buffer a gate a round on the database of mended-eco4-1 (not kept: 25 buffers at 25 gates in four rounds; setup -29.7 ps against the margin constraints; latest arrival 392.1 ps; the threshold swap that follows then read -40.7 ps; stopped during slew repair),-29.7,-1243,,,,
whole-12,signoff run signoff/oce.toml -j 10 --record on the final database of mended-final-2 in the chain's clone at b3dda55 on cores 0 to 9 (stopped by hand after 1 h 8 min to remove the two pending rows that nothing failed under any more; no verdict and no record; pass: lock; design; size; bench 16 of 16; structure; coverage; equiv; placement; lvs; gatesim 24 of 24; rtl; drc; mutants; grid; crossings; power; parasitics; corners; fail only on their stale pending rows: slack (setup at SS func +11.2 ps; TT +265.5 ps; FF +375.1 ps; hold +0.96 ps at FF in func and shift on u_regs.counter[69] SI) and electrical (data slew at most 314.1 ps); not judged: macros; routing; ir; clocks; sdc; constrained; exceptions; goals),11.2,0,0.96,,,
ci-22,CI rehearsal: .ci/run in a fresh clone of 2038b0c with an empty HOME on cores 10 to 14 beside whole-13 (pass; 24 min 32 s),,,,,,
whole-13,signoff run signoff/oce.toml -j 10 --record on the final database of mended-final-2 in the chain's clone at 2038b0c on cores 0 to 9 (SIGNOFF OPEN: 27 checks pass; open: goals (62.48 walker-cycles per query against 48); not applicable: frozen; antenna; rebuilt; levels; faults; record; setup at SS +11.2 ps; hold +0.96 ps at FF in both modes; data slew within 320 ps; drc; lvs; clocks 16 of 16; routing 6 of 6 pass; IR drop 2.67%; power 74.35 mW; 1 h 48 min; excerpt runs/whole13_signoff.txt),11.2,0,0.96,,0,
ci-23,CI rehearsal: .ci/run in a fresh clone of 976e2d4 with an empty HOME on cores 10 to 14 with the machine otherwise idle (pass; 20 min 53 s),,,,,,
fn-2,signoff run --only lock;design;bench;coverage;mutants -j 7 on the RTL of 018460c (the slave holds a data phase only while ahb_hready is low) on cores 8 to 14: bench 16 of 16; coverage 100% lines and 98.5% branches; mutants 28 of 30 and 17 of 20 with the same five survivors; about 8 min 30 s,,,,,,
ahb-reset-x-1,checks/ahb_reset_x.sh (four-state simulation of oce_ahb behind the fabric reset synchronizer in Icarus from an unknown power-up state) on the slave of 018460c: pass (both outputs known at 52 of 52 checked edges); on the slave of 2ec8c42 (tests/cases/oce_ahb_unknown_pending.sv): fail (ahb_hresp unknown at 1 edge; the fifth fabric_clk edge after the fall); under a second each,,,,,,
reset-x-synth-2,checks/reset_x.sh on the synthesis netlist of 018460c (pass: every control output known at every edge; 625 core_clk and 312 fabric_clk edges; 39 s),,,,,,
pass9-synth,synthesis of the RTL of 018460c from an empty build folder in the clone /work/chain on cores 0 to 7 (129900 cells; 10 min 9 s),,,,,,
pass9-place,placement of pass9-synth (4979 endpoints failing before repair at -304.1 ps; 26 min 46 s; against mended-place: -83.2 ps and -124.6 ns; the stack registers of u_walker[0] lie at x 75 to 96 um beside its third stage at x 30 to 78 um),-25.7,-4091,13.3,,,20615
ci-24,CI rehearsal: .ci/run in a fresh clone of 47789bb with an empty HOME on cores 10 to 14 beside the clock tree and global routing of closure pass 9 (pass; 24 min 54 s),,,,,,
pass9-scan,scan stitching of pass9-place (1 min 3 s),,,,,,
pass9-cts,clock tree of pass9-place (mean arrival core 322.9 ps and fabric 320.3 ps at SS estimated after 11 chain buffers; setup -158.0 ps and hold -73.3 ps before repair; 1914 hold buffers; setup -23.4 ps after repair; 29 min 50 s; against mended-cts: -209.8 ps before repair and 1541 hold buffers),,,,,,
pass9-grt,global route of pass9-cts (setup -77.7 ps and -45.3 ns after routing; -67.4 ps after slew repair; -12.9 ps after sizing; -13.3 ps and -84 ps after setup repair; hold -1.1 ps; overflow 0; trunk guides below M6 219 to 0; 18 min 10 s; against mended-grt: -38.2 ps and -955 ps),-13.3,-84,-1.1,0,,
pass9-trunk,trunk stage on pass9-grt (181 trunk nets; 9 trunk segments below M6 after the first session; repair of 7 nets; 0 after; 32 min 5 s),,,,,0,
pass9-route,detailed route of pass9-trunk with the 181 trunk nets held fixed (5 passes: 40888; 6297; 4427; 173; 0 violations; 1 h 12 min 40 s of routing; 47.8 GB peak; 1 h 16 min 29 s for the stage; against mended-route: 22 passes ending on 1 violation),,,,,0,
pass9-eco,first ECO round (make eco) on pass9-route: routed database at SS setup -46.7 ps and -1.44 ns on 178 endpoints; hold -9.0 ps on 19; 28 test_mode tree buffers; 370 hold buffers; setup repair on estimated wires -46.7 to +0.5 ps (43 cells resized; 21 pin swaps); 930 nets with new global routes; wiring of 157185 signal nets removed and routed again in 6 passes (41189; 6171; 4554; 149; 1; 0 violations; 1 h 25 min of routing with up to 12 GB in swap; 47.8 GB peak); routed result on its own extracted wires: setup -67.1 ps and -1.20 ns on 83 endpoints; hold +4.4 ps; worst path u_walker[3].u_walker.state[0][0] to result_data[19] through a 139 ps wire and seven RVT cells; 1 h 43 min 43 s,-67.1,-1202,4.4,,0,
vt-pass9-1,trial: flow/eco_vt.tcl of 018460c on the pass9-eco database outside the chain (OCE_VT_IN and OCE_VT_OUT set; against the margin constraints): setup -77.1 ps and -2.69 ns on 250 endpoints to -33.3 ps and -129 ps on 7; 697 logic cells to SLVT in five rounds (none undone for hold); 10 clock gates slowed and 4 put back; 4 scan predecessors slowed; hold +4.4 ps; 10 min 15 s on cores 0 to 7,-33.3,-129,4.4,,,
ci-25,CI rehearsal: .ci/run in a fresh clone of ece1ca0 (the flow comments and the records of closure pass 9 through detailed routing) with an empty HOME on cores 10 to 14 beside the eco_vt trial vt-pass9-1 (pass; 22 min 37 s),,,,,,
ci-26,CI rehearsal: .ci/run in a fresh clone of 170b350 with an empty HOME on cores 10 to 14 with the machine otherwise idle (pass; 25 min 5 s; over the 20 min aim),,,,,,
