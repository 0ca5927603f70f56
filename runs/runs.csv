run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_note
slice-synth,slice,1_synth,,,,,,330900,"ENGINES=12: 23709 cells, 22080 without ABC buffers"
slice-place-1,slice,3_place,0.439,0.000,-0.285,0,,398284,"52.0% starting, 54.8% placed; one tie cell per tied SRAM pin"
check-floorplan-bad,slice,3_place,,,,,,,"deliberately broken copy: 4 of 343 checks fail as intended"
slice-place-2,slice,3_place,0.946,0.000,-0.292,0,,397918,"SRAM tie cells shared; 52.0% starting, 54.9% placed"
top-synth-1,top,1_synth,,,,,,288500,"17350 cells, 16130 without ABC buffers"
top-pdn-1,top,2_floorplan,,,,,,,"grid check fails: Metal1 rails cut off in the slice channels"
top-place-1,top,3_place,-0.027,-0.255,-0.558,206678,,455647,"3851 tie cells, slice pins obstructed, main channel 120.96 um"
top-place-2,top,3_place,0.056,0.000,-0.555,135571,,427326,"shared ties, notched slice LEF, main channel 109.62 um, 50.2% starting"
top-channel-35,top,3_place,0.093,0.000,-0.375,33114,,420389,"experiment: 35% starting, main channel 170.10 um"
top-channel-28,top,3_place,0.114,0.000,-0.569,5863,,422414,"experiment: 28% starting, main channel 215.46 um"
ci-slice-1,slice,3_3_place_gp,,,,,,,"CI target: grid check fails on unlegalized cells, now -floorplanning"
ci-slice-2,slice,3_3_place_gp,0.898,0.000,-0.340,,,397847,"CI target in 2 min at 8 threads; halo check on cells fails, now on rows"
slice-cts-1,slice,4_cts,0.030,0.000,0.100,,,,"SRAM clock pin landed on a leaf behind the rotator's clock gate; leaves now traced back to the port"
slice-cts-2,slice,4_cts,0.030,0.000,0.100,,,,"clusters of 8, 100 um trunk buffers, SRAM clock on an ungated register leaf 72.5 um away, 480 hold buffers"
slice-route-1,slice,5_2_route,0.200,0.000,0.100,0,0,,"global route estimate; 0.65/0.5/0.15 adjustments, 33 more hold buffers, 6 diodes, no decaps; router clean"
top-tall-place-1,top,3_place,0.175,0.000,-0.444,,,420097,"variant tall: 26% starting, main channel 234.36 um, die 5223.84 x 1527.12 um"
top-tall-cts-1,top,4_cts,-3.25,,-13.57,,,,"macro clock pins on far register leaves (up to 1016 um); hold repair stopped at RSZ-0060 after 5016 buffers"
top-tall-cts-2,top,4_cts,-0.62,,0.100,,,,"each macro clock pin on its own buffer from a leaf's parent, slices four levels up; only scan_en paths fail (flow only); 1377 hold buffers"
top-tall-grt-1,top,5_1_grt,,,,,,,"0.65/0.5/0.15 adjustments and 1210 slice-pin diodes: still overflowing at extra iteration 15 of 30 after 9 min, stopped"
slice-signoff-1,slice,6_final,0.823,0.000,0.065,0,0,450733,"full signoff run: FAIL on structure only (bc_chip unread); allowed with a reason, --only structure passes"
top-base-cts-1,top,4_cts,,,,,,,"variant base (50%): detailed_placement failed (DPL-0036) in u_regs and u_merge after the tie moves and scan_mode repair"
top-tall-grt-2,top,5_1_grt,-2.29,,-1.20,2025,,,"0.3 on every layer, 30 rounds in 25 min: overflow beside the ADC and under the centre column; repair reroute too slow, stopped"
top-tall-grt-3,top,5_1_grt,-0.95,-105.48,-0.43,5344,,,"three rounds, no repair, antennas left to detailed route; taken on to detailed routing"
slice-signoff-2,slice,6_final,0.823,0.000,0.065,0,0,450733,"full signoff run with bc_chip allowed: SIGNOFF PASS"
top-tall-drt-1,top,5_2_route,,,,5344,6034,,"full search stopped after five rounds and 32 min, no database"
top-tall-route-1,top,6_final,-1.656,,-0.185,5344,11637,509454,"three rounds only; signoff FAIL: routing, slack, electrical, antenna, ir 4.65%, macros, equiv; clocks/sdc/constrained cannot run (buffered ADC analog inputs)"
top-synth-2,top,1_synth,,,,,,,"per-set accumulator adders: 18747 cells (17350 before)"
top-tall-place-2,top,3_3_place_gp,,,,,,,"wing flops in EXCLUSIVE fence regions: global placement diverged (GPL-0305), fences dropped"
top-tall-place-3,top,3_place,-0.496,-0.613,-0.486,,,471280,"wing flops held under their slices; ports meeting only macro pins left unbuffered, which also left scan ports unbuffered"
top-base-place-3,top,3_place,0.063,0.000,-0.579,171319,,443907,"variant base (50%) with the same changes: overflow after 5 rounds (0.65/0.5/0.15), Metal3 at 98.6%"
top-tall-place-4,top,3_place,0.107,0.000,-0.524,,,429051,"only analog ports unbuffered; 24425 cells"
top-tall-grt-4,top,5_1_grt,,,,85089,,,"placement top-tall-place-3, 30 rounds at 0.3 on every layer: the spread placement doubled the wire demand (1.37 M against 0.80 M)"
top-tall-place-4-cong,top,3_place,,,,7959,,,"placement top-tall-place-4, 5 rounds at 0.65/0.5/0.15 (same estimate as top-channel-28: 5863)"
top-tall-grt-5,top,5_1_grt,,,,5308,,,"placement top-tall-place-4, 30 rounds at 0.3 to Metal3 and 0.15 above: 4248 of it at zero capacity over slice 1, from a full channel under its east end"
top-tall-place-5,top,3_place,0.183,0.000,-0.664,4140,,408382,"rows in the accumulator pin channels (main channel 196.56 um, die 5223.84 x 1489.32 um, 26%): 22944 cells, overflow after 5 rounds at 0.65/0.5/0.15"
top-base-place-4,top,3_place,-0.008,-0.008,-0.681,134419,,413845,"variant base (50%) with the pin-channel rows: main channel 71.82 um, die 5223.84 x 1364.58 um; overflow after 5 rounds (0.65/0.5/0.15)"
top-tall-grt-6,top,5_1_grt,-2.96,,-0.85,3511,,,"pin-channel rows, 30 rounds at 0.3 to Metal3 and 0.15 above: 3013 of it from 35 nets sent across slice 1; repair then failed to legalize 11 buffers on those detours (DPL-0036)"
top-tall-grt-7,top,5_1_grt,,,,683,,,"experiment: Metal3 at 0.15 and 12 rounds; 78 of it over macros"
top-tall-grt-8,top,5_1_grt,,,,318,,,"Metal3 at 0.15 and 30 rounds: 123 over macros from 7 nets; taken as the flow setting"
top-tall-cts-3,top,4_cts,0.13,0.00,0.100,,,,"pin-channel rows: 1469 hold buffers; top registers 2.90 to 3.51 ns (slow), slice clock pins 2.76 to 2.82 ns plus 1.95 ns inside, ADC 21 ps from its capture registers; scan shift passes on both levels' 4_cts"
top-tall-grt-9,top,5_1_grt,-3.45,,-2.30,318,,,"flow setting (Metal3 at 0.15, 30 rounds); hold repair made no move in 20 min, twice; repair skipped (ROUTE_REPAIR=0)"
top-tall-drt-2,top,5_2_route,,,,318,271,,"ROUTE_REPAIR=0 and ROUTE_ANTENNAS=0: router violations 28829, 9464, 8628, 1000, 622, 427, 271 after rounds 0 to 6 (26 min at 8 threads); not finished in this round"
slice-route-2,slice,5_route,,,,0,0,,"rebuilt from the clock tree with the committed flow (SRAM clock on its own buffer): 0 router and 0 antenna violations after 7 min at 8 threads"
slice-signoff-2,slice,signoff,0.867,,0.062,,0,450762,"signoff run in full on the second routed slice: SIGNOFF PASS (18 min, -j 8)"
top-tall-cts-4,top,4_cts,-0.62,-58.69,0.100,,,,"slice clock pins fed by latency: pins 1.98 to 2.24 ns + 1.548 ns inside against the registers' mean 3.47 ns (+0.06 to +0.32 ns); 1858 hold buffers; setup misses start at scan_en (held in every sign-off mode)"
top-tall-grt-10,top,5_1_grt,-2.88,,-2.19,310,,,"after the latency-fed slice clocks, any layer for clocks: gated accumulator clock nets detour (4,524 um of guides for 860 um HPWL, 2.56 ns of wire at the fast corner)"
top-tall-grt-11,top,5_1_grt,-3.67,-343.34,-1.63,393,,,"clock nets on Metal4 and Metal5 (route_prepare.tcl): hold -1.63 ns; nets from the accumulator pin channels still detour round the SRAM columns (u_replay/_1828_: 5,155 um of guides for 320 um)"
top-tall-grt-12,top,5_1_grt,-2.32,,-1.79,331,,,"experiment tall_tm: TopMetal1 at 0 (three tracks to a routing cell in place of two), Metal5 at 0.15: 5954745 um, 9 min"
top-tall-grt-13,top,5_1_grt,-2.97,,-1.74,0,,,"experiment tall_tm5, taken as the flow setting: Metal5 and TopMetal1 at 0: no overflow, 5455872 um of wire (-12%), 3 min; hold misses from gated accumulator clock leaves that run round slice 1 (clknet_5_0_0 of gen_set[0].row_clk: 3,704 um of guides for five flops)"
top-tall-grt-14,top,5_1_grt,-1.67,-198.92,-2.34,0,,,"experiment tall_ck: as the flow setting but clocks on any layer: hold 984 endpoints (748 with scan_en at 0), TNS -614 ns, against 222 (181) and -62 ns with clocks on Metal4 and Metal5; setup -1.67 against -2.97 (one endpoint, 19 at all with scan_en at 0)"
slice-eco-test,slice,5_3_eco,0.51,,0.10,,0,,"test of the ECO stage on the routed slice (variant eco_t2, hold margin 0.1): 37 hold buffers, 74 nets routed again, 0 router violations; hold 0.07 to 0.10 ns on the flow's extraction. Extracting in the routing session stopped the router (DRT-1010), hence extract.tcl"
top-tall-drt-3,top,5_2_route,,,,0,0,,"full stage from the overflow-free global route: 0 router violations after the first pass (round 14, about 45 min); the late antenna round (346 nets) went 23,911 to 333 in 11 rounds of up to 20 min and was stopped; nothing saved"
top-tall-drt-4,top,5_2_route,-2.97,-205.68,-1.74,0,0,,"variant tall_dr, ROUTE_END_ITERATION=30 (no antenna round): 0 router violations after round 16 (39 min), 346 nets over the antenna ratio; copied in as tall's 5_route and streamed with TOP_ECO=0 (slack from 6_final's global-route estimate)"
top-tall-signoff-1,top,signoff,-6.699,-188.22,-1.370,0,,,"signoff run in full on tall (route without antenna round, no ECO), stopped in DRC after 82 min (7 of 9 deck runs 0 errors) with no verdict; LVS, bench, coverage pass; slack, clocks, electrical, antenna, shorts at the slice edges, IR 6.22%, gatesim seed2, scan_in at the slices open"
top-tall-crossings-2,top,signoff,,,,,,,"--only crossings after listing the slices' rst_n pins (synchronized inside the slice): PASS, 5 of 5"
top-tall-own-1,top,own checks,-6.699,,-1.370,,,,"make own-checks on both routed 6_final: scan shift PASS (8 top chains of 2088-2089 flops, 4 slice chains of 813), reset X PASS, flat timing FAIL (equal to sign-off's worst paths), ADC interface met at both corners, clock report PASS (top skew 2.797 ns slow), ADC supply PASS 0.11 mV"
top-tall-recheck-1,top,signoff,,,,,,,"--only structure placement grid parasitics corners constrained exceptions sdc power macros, after the stale pending rows were removed: all 10 PASS"
top-tall-eco-1,top,5_3_eco,-2.809,-52.78,,0,1,,"variant tall_eco2 (ECO on the signed-off route): 83 + 494 buffers, 209 resized, 1,471 nets rerouted, 1 router violation after 30 rounds; sign-off --only slack,clocks,electrical,antenna,routing: hold met, recovery -0.594 ns, 116 slew / 79 cap pins, 378 antenna nets, 4 shorts"
top-tall-eco-drc,top,signoff,,,,,0,,"signoff --only drc with the kit's extra rules on variant tall_eco2 (-j 4): back, front, wells and extra1-3, extra5 0 errors in 9 to 33 min, extra0 0 errors after 144 min, extra4 still running after 160 min; the extra rules are left out of the top's runs from here on, as a release run leaves them out over 10,000 cells"
top-tall-cts-5,top,4_cts,0.03,,0.10,,,,"second pass from synthesis: rows cut under the slices, leaf buffers moved to their registers (46 leaves, 23 parents), RTL slice scan wiring; 502 hold buffers (1858 before), 1 min; slices 0.57, -0.31, 0.03, 0.44 ns from the registers' mean 3.53 ns"
top-tall-grt-15,top,5_1_grt,-0.49,-11.44,-1.85,0,,,"clocks on Metal4 to TopMetal1, diodes at global route (361 jumpers, 115 diodes, 0 antenna violations left), 3 min, 5392260 um; functional mode (scan_en 0) +0.18 ns setup at the slow corner"
top-tall-grt-16,top,5_1_grt,-1.15,-8.37,-0.61,0,,,"experiment tall_cl, not kept: each accumulator clock gate split, a twin for its main-channel registers (34, 77, 28 and 50 registers); 1467 hold buffers at the tree; setup -1.15 ns in the functional mode on gen_set[0].write_data"
top-tall-drt-5,top,5_2_route,-1.43,-19.84,-1.44,0,0,,"first pass to 0 router violations after round 14, 47 min; 117 nets over the antenna ratio (346 before); slack on the ECO's extraction with scan_en free"
top-tall-antenna-test,top,5_4_antenna,,,,0,0,,"experiment tall_ant / tall_ant2 on top-tall-drt-5 (4 threads): 183 diodes, 117 nets routed again, 13 nets left (31 min); a second round on that left 1 (11 min)"
slice-signoff-3,slice,signoff,0.867,,0.062,,0,450762,"signoff run in full on the same routed slice after the bench change (rst_n falling edge before the first clock edge): SIGNOFF PASS, 26 min, -j 6"
top-tall-eco-2,top,5_3_eco,0.70,,-1.26,0,0,,"ECO on top-tall-drt-5: 86 buffers in 270 nets, 949 hold buffers, 1086 cells changed, 1991 nets routed again, 0 router violations after 21 rounds (90 min); functional mode on a fresh extraction in the flow's view: setup +0.70 ns slow, 730 hold endpoints to -1.26 ns; 204 antenna nets"
top-tall-signoff-2,top,signoff,-3.941,-49.07,-0.027,0,0,511176,"signoff run in full on tall_e (ECO database without the antenna stage, extra DRC rules left out), 24 min: FAIL only on the stale pending rows of equiv, rtl, routing, ir and drc"
top-tall-signoff-3,top,signoff,-3.941,-49.07,-0.027,0,0,511176,"the same run after removing those rows: SIGNOFF OPEN, 25 passed; open slack (setup 71 endpoints through the ECO's hold buffers, hold 5 SRAM inputs by 27 ps), clocks (7 pins at 1012 ps, port skew 0.639 ns), electrical (85/73 pins), antenna (204 nets), mutants (25 of 30); DRC, LVS, IR 0.164%/0.168%, equiv, rtl, gatesim pass"
top-tall-own-2,top,own checks,-3.941,,-0.027,,,,"make own-checks pieces on tall_e: scan shift PASS, reset X PASS, flat timing FAIL (equal to sign-off), ADC interface met both corners, clock report PASS (top skew 2.213 ns slow), ADC supply PASS 0.11 mV, IR split PASS (VDD 0.214%, VSS 0.217% over both levels)"
top-u50-place-1,top,3_place,0.027,0.000,-0.668,,,415349,"variant u50 (fourth attempt): 50% starting, PLACE_DENSITY 0.60, main channel 71.82 um, die 5223.84 x 1364.58 um, 63.1% placed; 841 nets across x = 1700 um against 160 Metal3 and 189 Metal5 channel tracks and 563 Metal5 tracks over history bank 2"
top-u50-cts-1,top,4_cts,,,,,,,"variant u50: hold repair inserted 2151 buffers and detailed placement failed on 9 instances (DPL-0036), as top-base-cts-1; no database"
top-u50-grt-1,top,5_1_grt,,,,64384,,,"variant u50p: the flow's global route (30 rounds, Metal5 and TopMetal1 at 0, clocks on Metal4 to TopMetal1) on u50's placed database without a clock tree: Metal2 13473, Metal3 31300, Metal4 3472, Metal5 14261, TopMetal1 1878; 8540272 um, 39 min; 20139 of the listed 28106 over the slices at zero capacity; slack not comparable; antenna round stopped after 40 min"
top-u29-place-1,top,3_place,0.404,0.000,-0.680,,,411470,"variant u29: 29% starting (first sizing, die margins counted), main channel 170.10 um, die 5223.84 x 1462.86 um, 36.5% placed; 863 nets across x = 1700 um against 782 channel tracks"
top-u29-cts-1,top,4_cts,-1.23,-253.55,0.01,,,,"variant u29: 15 hold buffers (RSZ-0064); setup misses on scan_en paths only, +0.29 ns with scan_en at 0 (placement parasitics)"
top-u29-grt-1,top,5_1_grt,-6.75,,-0.41,130,,,"variant u29, 30 rounds: Metal2 4, Metal3 26, Metal4 10, Metal5 90, all at x = 1250 to 2000 um under slice 1's east end; 6233551 um, 7 min; slack right after global routing; antenna round stopped after 31 min, no database"
top-u27-place-1,top,3_place,0.015,0.000,-0.676,,,409403,"variant u27: 27% starting (channel sized for 863 crossing nets), main channel 189.00 um, die 5223.84 x 1481.76 um, 33.7% placed; 839 nets across x = 1700 um against 865 channel tracks"
top-u27-cts-1,top,4_cts,-0.66,-27.14,0.10,,,,"variant u27: 1443 hold buffers (502 in tall); setup misses on scan_en paths only, +0.13 ns with scan_en at 0 (placement parasitics)"
top-u27-grt-1,top,5_1_grt,0.28,0.00,-1.44,0,,,"variant u27, 30 rounds: no overflow, 5314788 um, 2.6 min; 292 jumpers and 194 diodes, no antenna violation left; with scan_en at 0 +0.28 ns setup and -1.44 ns hold (tall +0.18 and -1.85); hold TNS -139.5 ns against tall's -113.5 ns"
top-tall-view-1,top,probe,,,-0.027,,,,"tall_e 6_final in the flow's session set-up (func): fast corner alone with sign-off's SPEF -0.03 ns hold, slow and fast loaded -0.03 ns at the fast scene, flow's extraction -0.06 ns (func and scan_en free); the flow's SPEF equals sign-off's on all 27,722 nets; the -1.26 ns of top-tall-eco-2 not reproduced"
top-tall-grt-17,top,5_1_grt,-2.45,-10.24,-0.60,0,,,"variant tall_g on tall's 4_cts: repair on global-route parasitics in func, hold with leave to break setup: before repair -0.11 / -2.11 ns; 86 buffers; 13 wire buffers over the slices unplaceable (DPL-0036, also at 600 um reach) and taken out; incremental route needed -allow_congestion (GRT-0116); stopped after the hold repair"
top-tall-cts-6,top,4_cts,0.92,0.00,0.10,,,,"experiment tall_c, not kept: clock gates fed from higher up the tree (history rows 0.19 to 0.39 ns late brought to within 0.03 ns) and every SRAM clock pin 0.8 ns ahead of its input registers; 967 hold buffers"
top-tall-grt-18,top,5_1_grt,-0.82,,-2.16,0,,,"tall_c before repair (stopped there): hold -2.16 against -2.11 ns without the clock changes"
top-tall-cts-7,top,4_cts,0.14,0.00,0.10,,,,"experiment tall_c2, not kept: gates fed higher, only the accumulator write port (B_CLK) led by 0.8 ns; 1281 hold buffers"
top-tall-cts-8,top,4_cts,0.14,0.00,0.10,,,,"experiment tall_c3, not kept: as tall_c2 with hold repaired with scan_en free; 1282 hold buffers, so the rise comes from the clock changes"
top-tall-cts-9,top,4_cts,0.19,0.00,0.10,,,,"variant tall_d, the committed tree stage: setup in func (+0.19 ns against +0.03 with scan_en free), hold with scan_en free, 502 hold buffers; shift hold +0.10 ns"
top-tall-grt-19,top,5_1_grt,-1.57,-26.24,-1.43,0,,,"variant tall_d: repair_design 56 buffers, 17 resized, 5 over the slices taken out, no setup miss; hold repair keeping setup -2.23 to -1.52 ns, then legalization (up to 155 um) and reroute took setup to -1.57 ns; hold left to the ECO in the committed flow"
slice-release-1,slice,signoff,0.832,,0.066,,0,450755,"release build (make signoff from a clean checkout, build emptied): the slice rebuilt from synthesis with the repairs in the signed-off modes, 13 min to GDS; signoff run SIGNOFF PASS (29 checks, twice, once after the run was resumed) and signoff run --release SIGNOFF PASS (30 checks)"
top-tall-release-cts-1,top,4_cts,-0.04,,0.10,,,,"release build, top re-synthesized and placed against the release slice: hold -1.69 ns at 915 endpoints before repair, 1796 hold buffers; func setup +0.01 after repair; slices 0.12 to 0.52 ns after the registers' mean"
top-tall-release-grt-1,top,5_1_grt,0.04,0.00,-0.27,0,,,"release build: thirty congestion rounds left 50 of overflow (Metal3 10, Metal5 39) and the antenna repair's incremental reroute had not ended after 25 min, so the run was stopped and resumed with sixty rounds (commit d2e206c): 0 overflow; repair on global-route parasitics in func: setup -1.70 to +0.04 ns, hold -0.27 ns left to the ECO; 0 antenna violations after 131 diodes"
top-tall-release-drt-1,top,5_2_route,,,,0,0,,"release build: 0 router violations after 45 min at 8 threads; 139 nets over the antenna ratio"
top-tall-release-eco-1,top,5_3_eco,-2.97,-159.51,-0.35,0,0,,"release build, ECO on the corner-scaled extraction (1.12 slow, 0.88 fast): before it setup -2.97 ns (func, slow), hold -0.35 ns; 111 buffers in 557 nets and 63 resized for slew and capacitance, 73 resized for setup, 181 hold buffers (RSZ-0064: not every hold endpoint within margin); 421 cells changed, 908 nets routed again, 0 router violations after about 55 min; unscaled extraction after it: setup 0.00, hold +0.05 ns; 176 nets over the antenna ratio"
top-tall-release-preview-1,top,signoff,-1.159,-29.38,-0.104,0,0,,"signoff run --only slack,clocks,electrical,antenna,routing on the release ECO database streamed without the antenna stage (variant tall_p), since the antenna stage was still running at the end of the session: setup -1.159 ns (65 of 9,194 endpoints, against -3.941 and 71 in top-tall-signoff-3), hold -0.104 ns fast (2 endpoints, u_history.gen_bank[4] A_ADDR[8]), clock slew 196 ps on 2 pins (1,012 ps on 7), port skew 0.644 ns (2 of 144), 114 slew and 53 capacitance pins at slow (85 and 73), 176 antenna nets (204); routing passes"
top-tall-release-antenna-test-1,top,5_4_antenna,,,,,94,,"antenna stage alone on the release ECO database (variant tall_a), with a count of cells that the diodes' legalization moved (0) and the router stopped at 8 rounds: 316 diodes on 176 nets; 94 router violations left (90 shorts, 4 spacing), 60 of them on Metal5 at y 330 to 349 um along x 1,350 to 4,500 um (the top edge of the history row) and 33 on Metal2 to Metal4 near (1,750, 540) um; the release build's own run of the stage had 67 at its 11th round, each late round taking 12 to 15 min on one thread"
top-tall-release-eco2-test-1,top,signoff,-0.586,-10.44,0.040,0,0,,"a second ECO round on the release ECO database (variant tall_e2, with the scratch script that became eco.tcl at commit 6358ffb), with the changed nets estimated from placement at the corner-scaled layer values: before it setup -1.16 ns and hold -0.10 ns in the flow (as sign-off); 167 buffers in 480 nets for slew and capacitance, 7 buffers and 7 resized for setup (+0.002 ns in the flow), 30 hold buffers (-0.022 ns left at u_slice1/scan_en); 241 cells changed, 459 nets routed again, 0 router violations; signoff run --only slack,clocks,electrical,antenna,routing: setup -0.586 ns (42 endpoints), hold +0.040 ns, 110 slew and 27 capacitance pins at slow, 194 antenna nets, clock slew 195 ps on 2 pins, port skew 0.652 ns, routing passes"
top-tall-release-eco3-test-1,top,signoff,-0.489,-3.38,0.025,0,0,,"a third ECO round (eco.tcl of commit c5f051d) on the second round's database (variant tall_e3): 106 slew and 258 capacitance violations found, 10 buffers in 344 nets, 10 resized and 5 pin swaps for setup, 6 hold buffers; 28 cells changed, 63 nets routed again, 12 min; signoff run --only slack,clocks,electrical,antenna,routing: setup -0.489 ns (17 endpoints, u_replay/row_tag[17] to u_replay/central_data[86]), hold +0.025 ns"
top-tall-release-antenna-1,top,5_4_antenna,,,,,0,,"release build's antenna stage (commit 318fa0d's flow) on its ECO database: round 1 put 316 diodes on 176 nets and its router cleared at the 14th round after 97 min (67 violations at the 11th), leaving 12 nets over the ratio; round 2 put 21 diodes on them, router clean after 22 min, 2 nets left; about two hours in all at 8 threads"
top-mutants-1,top,signoff,,,,,,,"signoff run --only bench,mutants -j 2 on commit 318fa0d with the clock-gate table and check in the working tree (sign-off bench unchanged): bench 15 of 15, mutants 25 of 30 and control 19 of 20 (1,280 s); the same survivors 2, 11, 22, 30, 31"
clock-gates-1,top,rtl,,,,,,,"tb/clock_gates.sh on the committed RTL: 12 of 12 bench runs pass with 972,879 to 5,213,578 gate pulses a run as the specification's table asks; on scratch RTL with survivor 11's change or engine 8 kept on in a block's last pass, 12 of 12 fail while the bench's own checks pass"
top-tall-release-1,top,signoff,-1.167,-30.44,-0.433,0,0,7779969,"release 1.0: signoff run --record on the release build's top (one ECO round, antenna stage, 6_final; resumed at commit 318fa0d): SIGNOFF OPEN, 24 checks pass (DRC on the main rules, LVS, routing, IR VDD 0.210% VSS 0.357%, equiv, gatesim 24 of 24, bench, coverage 99.87%/98.32%); open: setup -1.167 ns slow (62 endpoints), hold -0.433 ns slow and -0.208 ns fast (u_accum/gen_set[0].write_data[8] to B_DIN[8]), clock slew 189 ps on 2 pins, port skew 0.649 ns, 117 slew and 51 capacitance pins at slow, 2 antenna nets, mutants 25 of 30, die-area goal; 28,271 placed cells, 165.4 mW"
top-tall-release-own-1,top,checks,,,,,,,"make -k own-checks on release 1.0's layouts: scan shift PASS (slice 4 chains of 813, top 8 of 2,088 to 2,089, 0 mismatches), reset PASS, IR split PASS (VDD 0.259%, VSS 0.406% for both levels), ADC supply PASS (0.11 mV, 6.9% of the current limit); flat timing FAIL as sign-off (setup -1.167, hold -0.433 slow, -0.208 fast), slice budgets FAIL (boundary setup -0.125 ns, hold 0.066 ns), clock budget FAIL (31 of 33 groups; registers 2.950 to 4.264 ns, slice 1 +0.863 ns, slice 3 -0.550 ns)"
top-tall-release-handoff-1,top,handoff,,,,,,,"make handoff and make check-handoff on release 1.0's layouts: views of both levels written; check_handoff PASS, every Liberty port slack within 1 ps of flat timing (305 at the top, 549 at the slice, slow and fast)"
top-tall-release-bars-1,top,signoff,-1.167,,-0.433,0,0,7779969,"signoff run --release on release 1.0's top: SIGNOFF FAIL, 25 checks pass (record included); mutants, antenna, slack, clocks, electrical and goals fail, since a release run counts each pending row as a miss"
top-tall-eco-rounds-1,top,5_3_eco,-1.21,,-0.04,0,0,,"eco.tcl of commit c5f051d as the first ECO round from the release build's route (second build folder, slice and top up to 5_route copied): 239 buffers in 553 nets for slew and capacitance, 5 buffers and 43 resized for setup (+0.008 ns in its view), 46 hold buffers; 541 cells changed, 1,111 nets routed again, router clean after 2 h 55 min; at the second round's extraction setup -1.21 ns and hold -0.04 ns (func, corner-scaled, as sign-off)"
top-tall-release-eco-after-antenna-test-1,top,signoff,-3.878,,0.038,0,0,,"eco.tcl of commit c5f051d run once on release 1.0's antenna database (variant tall_f): before it setup -1.17 and hold -0.43 ns in the flow; 194 buffers in 500 nets for slew and capacitance, 5 for setup, 28 hold buffers; 262 cells changed, 495 nets routed again (router 37 min); signoff run --only slack,clocks,electrical,antenna,routing: setup -3.878 ns (80 endpoints), hold +0.038 ns, 104 slew and 32 capacitance pins at slow (worst 8.2 ns), 35 antenna nets; not kept"
top-tall-eco-rounds-2,top,signoff,-0.883,-13.04,0.041,0,0,,"the committed flow's second ECO round after top-tall-eco-rounds-1 (58 cells, 129 nets, router 12 min), streamed with TOP_ANTENNA=0; signoff run --only slack,clocks,electrical,antenna,routing: setup -0.883 ns (37 endpoints, u_merge/pair_low_mag[31] to u_merge/peak_lag[0]), hold +0.041 ns, 52 slew and 20 capacitance pins at slow, clock slew 191 ps on 2 pins, port skew 0.625 ns, 217 antenna nets, routing passes"
top-tall-wire-rc-fit-1,top,5_route,,,,,,,"scripts/wire_rc_fit.py on release 1.0's route (5_route, DEF written from the database) and its extraction (5_route.spef of top-tall-eco-rounds-1, unscaled): 24,783 nets over 5 um; C per um Metal2 0.151, Metal3 0.212, Metal4 0.151, Metal5 0.218, TopMetal1 0.105 fF (platform 0.169, 0.183, 0.166, 0.086, none); R 0.43 to 0.44 ohm/um on Metal2 to Metal5, 20.1 ohm a via; R2 0.978 (C) and 0.9997 (R). The global-route estimate of the same layout read wire C 0.66 of the extraction and setup +0.04 ns against -2.97 ns extracted; with the fitted values 0.98 and -2.52 ns. Stops on a corner-scaled SPEF (5_route_slow.spef)"
top-tall-fitted-rc-1,top,5_1_grt,,,,66,,,"third build folder (slice and top to 4_cts copied from release 1.0's build), commit 34d98a1: fitted wire values at global route, 0.3 ns setup margin, Metal5 halved in the two routing-cell rows either side of the history banks' pin edge; global route ended with 66 of overflow (0 without the halving), stopped at its repair"
slice-fitted-rc-1,slice,signoff,1.532,,0.042,0,0,816542,"the slice rebuilt from its tree with the fitted wire values at global route (commit 21c5ad3): global-route estimate -0.61 ns before repair, +0.15 after; signoff run --record: SIGNOFF PASS, 29 checks (release 1.0: setup +0.832, hold +0.066 ns)"
top-tall-clock-eco-test-1,top,signoff,-0.334,-1.236,0.015,0,0,,"eco.tcl with the register clock-pin repair (commit 8686f4d's, copied) as a third round on top-tall-eco-rounds-2's database (variant tall_k): 2 buffers beside flops on a level-4 write-clock net, 11 delay buffers ahead of 3 early port registers, 217 cells changed, 423 nets routed again (router 4 min); signoff run --only slack,clocks,electrical,antenna,routing: clocks pass (slew 120.8 ps, port skew 0.406 ns), setup -0.334 ns (10 endpoints), hold +0.015 ns fast, 43 slew and 7 capacitance pins at slow, 221 antenna nets, routing passes"
top-tall-fitted-rc-2,top,5_3_eco,-5.63,-7.56,-1.53,0,,,"the third build folder again, commit 21c5ad3 (fitted wire values, no Metal5 halving, diodes after the repairs): global-route estimate +0.15 ns after the repairs and -6.62 ns (10.1 ns slew on nets with diodes) after the antenna repair; detailed route 26.6 min to 0 violations; extracted route setup -5.63 ns (TNS -7.56), hold -1.53 ns; first ECO round (incremental) 813 cells, 1,542 nets routed again, 686 router violations after 6 rounds in 48 min, stopped"
top-tall-antenna-first-1,top,5_route,-3.04,-3.88,-1.66,0,0,,"global_route.tcl with the diodes ahead of the repairs (commit d488f3b's, copied) from the same tree (variant tall_g): estimate -4.51 ns at the stage's end; detailed route 34.6 min to 0 violations; extracted route setup -3.04 ns (TNS -3.88), hold -1.66 ns"
top-tall-antenna-stage-test-1,top,5_4_antenna,,,,,,,"the committed antenna stage on top-tall-clock-eco-test-1's database (variant tall_k): 221 nets, 408 diodes, 221 nets routed again; router 7,867, 811, 608, 247, 174, 135, 113, 101, 91, 91 violations in its first ten rounds, the tenth 25 min 44 s on one thread; stopped in its eleventh round after 47 min"
top-tall-antenna-keep-test-1,top,5_4_antenna,,,,,,,"the antenna stage with the diode nets' wires kept (variant tall_k2): router 7,867, 811, 608 violations in its first three rounds, as with the wires taken out; stopped"
top-tall-antenna-stage-test-2,top,5_4_antenna,,,,,,,"the committed antenna stage with the router's report after every round, stopped after nine (variant tall_k3): 91 violations left, so the stage kept its input; 61 of them at x 1,700 to 1,800 um and y 450 to 550 um (the main channel under slice 1's south-east corner and the 42 um gap to the first accumulator column, Metal2 to Metal5), 30 Metal5 shorts along the history banks' pin edge at x 1,500 to 2,300 um; cell density in a 168 x 128 um box there 58%, as elsewhere in the channel (55 to 57%)"
slice-antenna-first-1,slice,signoff,1.534,,0.041,0,0,816542,"the slice rebuilt from its tree with commit ae9c2d4's global route (fitted wire values, diodes ahead of the repairs), third build folder; signoff run --record: SIGNOFF PASS, 29 checks"
top-tall-fitted-rc-3,top,5_route,-0.16,-0.33,-1.67,0,0,,"the third build folder at commit ae9c2d4 (fitted wire values, 0.3 ns setup margin, diodes ahead of the repairs), from the tree of release 1.0: global-route estimate -14.30 ns before its repairs and +0.15 ns at the stage's end (TNS 0); detailed route 28.7 min to 0 violations; extracted route setup -0.16 ns (TNS -0.33 ns), hold -1.67 ns (left to the ECO). First ECO round (845 cells, 1,588 nets, every net routed again from its guide): 46,392, then 17,899, 16,973, 3,576, 1,962, 1,766, 1,722 router violations, still over 1,600 after 10 rounds and 1 h 15 min"
top-tall-eco-full-reroute-1,top,5_3_eco,,,,,,,"the first ECO round of commit ae9c2d4 (every signal net routed again from its guide past 500 rerouted nets) on top-tall-antenna-first-1's route (variant tall_g): 14 clock-pin buffers, 119 buffers for slew and capacitance, 163 hold buffers; 870 cells, 1,645 nets; router 38,372, 13,688, 12,568, 2,694, 1,659, 1,271, 1,076, 925, 811, 753, 461, 290, 264, 240, 204, 202 violations in 16 rounds over 2 h 20 min, no faster than the incremental rounds"
top-tall-eco-split-test-1,top,5_3_eco,,,,,,,"a first ECO round with only the clock pins and hold (ECO_REPAIRS, eco.tcl copied from main) on top-tall-fitted-rc-3's route (variant tall_h), rerouted incrementally: 14 clock-pin buffers and 102 hold buffers (529 endpoints), but 694 cells counted as changed and 1,290 nets routed again; router 39,906 violations in its first round, 1,044 after six rounds, about 25 minutes in"
top-tall-clock-eco-test-2,top,signoff,-0.334,-1.236,0.015,0,,7779969,"full signoff run on top-tall-clock-eco-test-1's layout (variant tall_k: release 1.0's route, two ECO rounds of commit c5f051d, a third with the clock-pin repair and the fitted values; no antenna stage), GDS merged afterwards: 19 checks pass; clocks pass but for the pending row that no longer matches; open: slack (setup -0.334 ns), electrical (43/7 at slow), antenna (221 nets), mutants (25 of 30), goals (die area); size, equiv, gatesim, drc and lvs were run again once the netlist and GDS were in place (see the next row); 165.6 mW"
top-tall-eco-diag-1,top,5_3_eco,,,,,,,"top-tall-eco-split-test-1's round (clock pins and hold) on top-tall-fitted-rc-3's route again (variant tall_i), stopped after legalization with every changed cell listed: all 694 are new, none resized or moved; 680 are sg13g2_dlygate4sd3_1 hold cells (459 at the top level, 97 in the history bank 2 wrapper, 52 in u_accum, the rest in accumulator bank wrappers) and 14 clock-pin buffers, while repair_timing -hold reported 102 hold buffers for 529 endpoints"
top-tall-clock-eco-test-3,top,signoff,,,,,0,7779969,"signoff run --only size,equiv,gatesim,drc,lvs on top-tall-clock-eco-test-1's layout once its GDS was merged (do-gds) and the synthesized netlist copied beside it: all five pass (DRC on the kit's main rules 812 s, LVS 700 s)"
top-tall-hold-grt-1,top,5_1_grt,-2.72,-48.06,-0.44,0,,,"global route of commit d488f3b with ROUTE_HOLD_REPAIR=1 from top-tall-fitted-rc-3's tree (variant tall_j): setup +0.154 ns after its repair, then the hold repair (775 endpoints, -1.667 ns, TNS -145.96, at SRAM inputs; leave to break setup) reached -0.429 ns and took setup to -2.72 ns (TNS -48.06 ns) at the stage's end; detailed route 18.0 min to 0 violations; extracted route setup -3.28 ns (TNS -62.38 ns), hold -0.45 ns; its first ECO round (eco.tcl of commit 302d954) changed 215 cells and routed 430 nets again, and its router still had 319 violations after 9 rounds (505, 415, 374, 347, 319 in the last five), about 15 minutes in; stopped"
top-tall-clock-hold-trace-1,top,5_route,,,-1.16,,,,"top-tall-fitted-rc-3's route timed at the fast corner alone on its extraction: 329 hold misses, 169 in history bank 2 (91 row registers' removal, 78 SRAM inputs, to -1.16 ns); its row gate's clock crosses delaynet_18_clk (0.80 ns) and delaynet_12_clk (0.69 ns), about 4 mm each for 730 and 705 um of half-perimeter; 9 clock nets over twice their half-perimeter plus 200 um, the same in the global route's guides; at x = 1,760 um the main channel carries 398 Metal3 and 388 Metal5 nets against 486 tracks each"
top-tall-clock-layers-1,top,5_1_grt,,,-1.04,0,,,"global route with clocks on Metal3 to TopMetal1 (from top-tall-fitted-rc-3's tree, variant tall_x1): 40 rounds, 8 long clock nets (to 4,586 um of guides), 313 hold misses at the fast corner (-90.76 ns, worst -1.04 ns) on the GRT estimate; no change from the committed flow"
top-tall-clock-layers-2,top,5_1_grt,0.19,0.00,-0.12,0,,,"global route with clocks on Metal4 to TopMetal2 (variant tall_x2): 13 rounds, 4 long clock nets (to 1,764 um), 41 hold misses at the fast corner (-1.73 ns, worst -0.12 ns), setup +0.19 ns slow after the repairs; 180 signal nets got TopMetal2 guides from layer assignment and the detailed router stopped on them (DRT-0155); against the specification's layer rule for the top's signals, not kept"
top-tall-clock-first-1,top,5_2_route,,,,,,,"every clock net routed alone (global and detailed, 597 nets, 0 violations), then the rest globally (26,500 nets, 41 rounds) and in detail (variant tall_x4): the detailed route stopped with DRT-1231 on 20 pins without an access point"
top-tall-clock-first-2,top,5_2_route,,,,,,,"only the trunk clock nets (sinks all buffers or clock gates, 231 routed, their cells made FIRM) routed first (variant tall_x5): global route of the rest 42 rounds, setup +0.19 ns after the repairs; the detailed route stopped with DRT-1231 on 28 pins (leaf buffers' outputs, scan inputs of flops beside them); a geometric check found no clock wire near most of them"
top-tall-clock-reroute-1,top,5_1_grt,,,,0,,,"after the committed flow's global route, the 9 long clock nets and the 6,285 signal nets across their pin boxes marked for an incremental reroute, three times (variant tall_x6): the same 9 nets stayed long; stopped"
top-tall-grt-critical-1,top,5_1_grt,,,,0,,,"global route with -critical_nets_percentage 10 (variant tall_x8): 41 rounds and the same demand (680,718) as the committed flow; stopped"
top-tall-grt-rounds-1,top,5_1_grt,,,,105,,,"global route with 12 congestion rounds (variant tall_x7): 105 of overflow left (653,465 of demand); the antenna repair's incremental reroute did not end; stopped"
top-tall-grt-adjust-1,top,5_2_route,0.17,0.00,-0.13,0,,,"global route with Metal3 and Metal4 at adjustment 0 instead of 0.15 (variant tall_x9, the tree of top-tall-fitted-rc-3): 14 rounds, 5,236,848 um of wire against 5,611,082, 2 long clock nets (to 1,721 um), 32 hold misses at the fast corner (-1.38 ns, worst -0.13 ns), setup +0.17 ns after the repairs; detailed route (12 threads) 44,705 / 17,314 / 16,546 / 2,765 / 1,692 / 1,173 / 1,006 / 974 / 920 / 825 / 369 violations in its first eleven rounds, stopped after 58 minutes to free the cores"
top-tall-grt-adjust-3,top,5_1_grt,,,,35,,,"global route with Metal3 and Metal4 at adjustment 0.07 on top-tall-grt-adjust-2's tree (variant tall_x10): all 60 rounds, 35 of overflow left, 5,573,196 um of wire (against 16 rounds, no overflow and 5,357,289 um at 0); stopped in the antenna repair's incremental reroute"
top-tall-grt-adjust-2,top,5_2_route,0.04,0.00,-0.32,0,199,,"make TOP_VARIANT=tall final-top at commit 6ed5526 in the third build folder (placement and tree rebuilt with 3 threads, route with 10): global route 16 rounds, 5,357,289 um, setup +0.04 ns after its repairs; make clock-guides: 7 long clock nets (delaynet_18_clk 3,326 um for 1,385 um), 235 hold misses at the fast corner (-17.03 ns, worst -0.32 ns, 180 at accumulator SRAM inputs); detailed route 43,722 / 17,012 / 16,135 / 3,081 / 1,882 / 1,671 / 1,522 / 1,480 / 1,365 / 1,298 / 640 / 280 / 229 / 206 / 199 violations in 15 rounds, still in the 16th, 2 h 40 min in, when the session ended; no violation report written"
slice-signoff-4,slice,signoff,1.534,,0.041,,0,450740,"make final-slice abstract-slice at commit 23c54c0 in an empty build folder (8 threads), then signoff run signoff/siena_slice.toml -j 4 --record: SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record not applicable), die 816,540 um2"
top-tall-grt-adjust-4,top,5_2_route,0.04,0.00,-0.32,0,640,,"make TOP_VARIANT=tall route-top NUM_CORES=8 at commit 23c54c0 in an empty build folder: the same global route as top-tall-grt-adjust-2 (16 rounds, 5,357,289 um; make clock-guides: 7 long clock nets, 235 hold misses at the fast corner, -17.03 ns, worst -0.32 ns), so placement and tree came out the same at 8 threads as at 3; the detailed route repeated that run's counts round for round (43,722 ... 1,298, 640 after eleven rounds); each round's violation report put 932 of 1,671 (round 6) and 454 of 640 (round 11) in x 1,740 to 1,830 um, y 380 to 560 um, where the main channel meets the gap between slice 1 and the west accumulator stack; still routing when the session landed"
top-tall-corner-adjust-1,top,5_1_grt,,,,1901,,,"from top-tall-grt-adjust-4's tree, the committed global route with a region adjustment of 0.4 on Metal2 to Metal5 over x 1,700 to 1,830 um, y 400 to 548 um (variant tall_k, 6 threads): all 60 rounds, 1,901 of overflow left (Metal5 814, Metal3 803), 5,857,012 um; its congestion report gave every layer about twice the resources of the committed flow's (Metal3 1,199,936 against 612,801), which was not explained; stopped, not kept"
slice-signoff-5,slice,signoff,1.413,,0.030,,1,449447,"Metal5 straps drawn across the slice core and per-corner scaled views, make abstract-slice (8 threads) from an empty build folder, signoff run signoff/siena_slice.toml -j 5 --record: SIGNOFF FAIL on drc alone, one M2.b notch at (293.28, 121.63) from a 5 nm router jog in _07958_; 0 router violations"
slice-signoff-6,slice,signoff,1.413,,0.030,,0,449447,"as slice-signoff-5 with the scripted reroute of _07958_ (flow/tcl/reroute.tcl, REROUTE_NETS), whose views came out byte for byte the same; signoff -j 4 --record: SIGNOFF PASS (29 passed), IR drop VDD 0.049%, VSS 0.052%"
slice-signoff-7,slice,signoff,1.413,,0.030,,0,449447,"the slice rebuilt from its route through the reroute stage of commit dca09df (views byte for byte the same as slice-signoff-6), signoff -j 4 --record: SIGNOFF PASS (29 passed)"
top-tall-views-1,top,5_2_route,0.30,0.00,-0.45,0,350,,"make TOP_VARIANT=tall route-top NUM_CORES=8 from an empty folder on the per-corner slice views with Metal5 straps (slice-signoff-5 layout): tree 1,663 hold buffers for 949 endpoints; global route 19 rounds, 5,364,064 um, setup +0.30 ns, hold -0.45 ns after its repairs; detailed route 42,769 / 16,739 / 15,811 / 3,382 / 2,151 / 1,441 / 1,162 / 1,012 / 890 / 783 / 435 / 252 / 219 / 159 / 158 / 132 / 126 / 350 in 18 rounds, stopped in the 19th; round 4: 1,162 of 3,382 and round 11: 249 of 435 in x 1,740 to 1,830 um, y 380 to 560 um"
top-tall-outer-channel-1,top,5_2_route,0.18,,-0.52,0,886,,"as top-tall-views-1 with an 80 um channel without rows between slice 1 and the west stack (and the east stack and slice 2): die 5,300.64 x 1,485.54 um, main channel 192.78 um, global route 5,236,329 um; detailed route rounds 4 to 8: 2,928 / 1,571 / 1,189 / 1,000 / 886, with 661 / 390 / 408 / 400 / 328 in the corner; stopped, not kept"
top-tall-density-1,top,5_2_route,-2.34,,-0.74,0,1760,,"as top-tall-views-1 with PLACE_DENSITY 0.45 (4 threads): setup -2.34 ns after the global-route repairs; detailed route rounds 4 and 5: 2,877 and 1,760 (631 and 584 in the corner); stopped, not kept"
top-tall-views-2,top,5_2_route,,,,0,219,,"flow/tcl/detail_route.tcl on top-tall-views-1's 5_1_grt with ROUTE_END_ITERATION=12 (8 threads): the same first 13 rounds, 219 violations left, 338 antenna pins; copied into the tall folder and make -t brought the stamps up to date with the committed ROUTE_END_ITERATION"
top-tall-signoff-4,top,signoff,-0.345,-4.985,-0.272,,212,,"make TOP_VARIANT=tall TOP_ECO=0 TOP_ANTENNA=0 final-top on top-tall-views-2, signoff run -D variant=tall -j 10 --record (16 min): SIGNOFF FAIL, 21 passed; routing (212 router violations, 98 shorts), drc (31 markers), lvs (19 shorts) failed; mutants 25 of 30, antenna 302 nets, hold -0.272 / -0.259 / -0.263 ns, clock slew 269.4 ps on 3 pins, 34 slew and 7 capacitance pins, die area open; recovery +1.666 ns and removal +0.412 ns worst; 165.4 mW"
top-tall-reroute-1,top,5_5_reroute,,,,,352,,"flow/tcl/reroute.tcl on top-tall-views-2's route with REROUTE_REPORT=5_route_drc.rpt (75 nets), a global-route adjustment of 0.5 over x 1,740 to 1,830 um, y 380 to 560 um, ROUTE_END_ITERATION=6, 4 threads: 2,293 / 676 / 545 / 444 / 427 / 393 / 352 violations; not used"
top-tall-signoff-4-own,top,own checks,-0.345,,-0.272,,,,"make -k TOP_VARIANT=tall own-checks on top-tall-signoff-4: scan_shift, reset_x, ir_split (VDD 0.283%, VSS 0.23%) and adc_supply (0.11 mV) pass; flat_timing fails (setup -0.345, hold -0.272 ns); slice_budgets fails (cand of slice 1, scan of all four; boundary slack at least +2.051 setup, +0.145 hold); clock_report fails 27 of 33 groups (registers 2.993 to 4.219 ns), slices -0.029 to -0.162 ns from the top's mean; make broadcast-stages: +0.272 / +1.794 / +3.808 / +4.694 ns"
top-tall-signoff-5,top,signoff,-0.345,-4.985,-0.272,,212,,"the layout of top-tall-signoff-4 with signoff/pending of commit 8a5f60e (rows narrowed to the failing items), signoff -D variant=tall -j 8 --out build/signoff/siena_acq_rows, not recorded: SIGNOFF OPEN, 22 passed; open mutants, routing, antenna, drc, lvs, slack, clocks, electrical, goals"
top-tall-grt-adjust-5,top,5_1_grt,,,,113,,,"commit 7c45019 with ROUTE_ADJUSTMENTS Metal2 0.3 Metal3-Metal4 0.15 Metal5-TopMetal1 0 (5 threads, from placement): global route 60 rounds, 113 of overflow left (Metal3 33, Metal4 8, Metal5 70, Metal2 2), 5,652,842 um; stopped in its antenna repair, not kept"
top-tall-grt-adjust-6,top,5_1_grt,,,,79,,,"top-tall-views-1's tree with ROUTE_ADJUSTMENTS Metal2 0.3 Metal3 0.15 Metal4 0 Metal5-TopMetal1 0 (5 threads): global route 60 rounds, 79 of overflow left (Metal3 24, Metal5 50), 5,637,924 um; stopped, not kept"
top-tall-gap-adjust-1,top,5_1_grt,,,,,,,"top-tall-views-1's tree with set_global_routing_region_adjustment 0.5 on Metal2 and Metal4 over both gaps beside the accumulator stacks: the resource report derated Metal2 from 506,830 to 6,561,433 and Metal4 from 522,260 to 6,737,182 (a region adjustment raises the resources in this OpenROAD); stopped, not kept"
top-tall-corner-blockage-1,top,5_1_grt,-5.72,,-0.47,0,,,"placement blockages at both corners, full over 40 x 150 um and 50% (setMaxDensity) over 292 x 200 um (5 threads): detailed placement cleared the 50% boxes as full ones (average displacement 8.7 um, largest 897.7 um); global route 41 rounds, 6,002,114 um, setup -5.72 ns before its repairs; stopped in the repairs, not kept"
top-tall-corner-adjust-2,top,5_1_grt,,,,,,,the blockages of top-tall-corner-blockage-1 with ROUTE_ADJUSTMENTS Metal3-Metal4 0.15: stopped in global routing round 31 once top-tall-grt-adjust-5 had shown that 0.15 does not clear; no result
top-tall-corner-keepout-1,top,5_2_route,0.06,,-0.40,0,1335,,"commit 7c45019 with the corner keep-outs of commit 0909764 (full blockage from 40 um under the slice to the stack, channel's top 150 um) and ROUTE_END_ITERATION=40 (5 threads): detailed placement average displacement 3.0 um; global route 10 rounds, 5,237,769 um, setup -2.15 ns before and +0.06 ns after its repairs, hold -0.40 ns; detailed route 45,360 / 18,611 / 16,518 / 2,568 / 1,335 in the first rounds, with 248 and 163 in x 1,700 to 1,850 um, y 380 to 560 um after the fourth and fifth (1,330 and 981 in top-tall-views-1); stopped when the committed build reached the same counts"
top-tall-corner-keepout-2,top,5_1_grt,,,,,,,as top-tall-corner-keepout-1 with the keep-outs 80 um under the slice and 180 um deep: stopped in placement when top-tall-corner-keepout-1's route came clear of the corner; no result
top-tall-keepout-build-1,top,5_4_antenna,-0.05,,-0.11,0,0,,"make TOP_VARIANT=tall NUM_CORES=8 final-top at commit 0909764 from an empty top folder on the slice of slice-signoff-7 (153 min): tree 1,695 hold buffers for 1,067 endpoints; global route 10 rounds, 5,237,769 um, setup +0.06 / hold -0.40 ns after repairs; detailed route 0 violations after 20 rounds (71 min); ECO round 1 381 cells, 759 nets, router clean after 17 rounds; ECO round 2 22 cells, 44 nets, clean after 9 rounds (its extraction: setup -0.05, hold -0.11 ns); antenna stage 312 nets, 610 diodes, 22 left, 46 diodes, 3 left, router clean"
top-tall-signoff-6,top,signoff,-0.038,,-0.098,,0,,"signoff run -D variant=tall -j 10 on top-tall-keepout-build-1 with the pending rows of 7c45019, not recorded (16 min): SIGNOFF FAIL, 21 passed; routing, DRC and LVS clean, failing only on stale rows; antenna 3 nets (ratios 250 to 641), setup -0.038 ns, hold -0.037 typical / -0.098 fast, 6 slew pins"
top-tall-keepout-build-2,top,6_final,,,,,0,,"make TOP_VARIANT=tall NUM_CORES=8 final-top at commit a153562 (antenna stage up to three rounds), 30 min: the stage repeated rounds 1 and 2, round 3 put 8 diodes on 3 nets, router clean, 1 net left over the ratio"
top-tall-signoff-7,top,signoff,-0.038,,-0.098,,0,,"signoff run -D variant=tall -j 10 --record on top-tall-keepout-build-2 with the rewritten pending rows (16 min): SIGNOFF OPEN, 25 passed; open mutants (25 of 30), antenna (1 net, 605.93 on Metal3), slack (setup -0.038 ns on 1 endpoint; hold typ -0.037, fast -0.098 ns), electrical (6 SRAM input pins over slew at slow), goals (die area); IR VDD 0.25%, VSS 0.17%; 165.7 mW"
top-tall-signoff-7-own,top,own checks,-0.038,,-0.098,,,,"make -k TOP_VARIANT=tall own-checks on top-tall-signoff-7: scan_shift, reset_x, ir_split (VDD 0.299%, VSS 0.223%) and adc_supply (0.11 mV) pass; flat_timing fails (setup -0.038, hold -0.098 ns); slice_budgets fails (cand of slice 1, scan of all four; boundary at least +1.940 setup, +0.140 hold); clock_report fails 26 of 33 groups (registers 3.179 to 4.488 ns), slices -0.063 to +0.059 ns from the top's mean; make broadcast-stages: +0.209 / +1.312 / +4.409 / +4.952 ns"
top-tall-keepout-handoff-1,both,handoff,,,,,,,"make handoff (slice views, then top views of top-tall-keepout-build-2) and make TOP_VARIANT=tall check-handoff: PASS, 28 checks; port slacks of both Liberty models within 1 ps of flat timing (305 top, 549 slice)"
ci-3d9ee74,both,ci,,,,,,,".ci/run (make ci) on a clean clone of commit 3d9ee74 with an empty HOME, 16 min, exit 0: bench at both levels and coverage at the top pass, top mutants open (25 of 30), reset_x PASS, tb/clock_gates.sh PASS (12 of 12 runs, 972,879 to 6,522,600 gate pulses a run as the specification's table asks), slice to global placement with check_floorplan 343 checks pass (starting utilization 52.0%, placed 54.8%, four chains of 813 flops), early sign-off of the placed slice and the synthesized top"
slice-diodes-build-1,slice,6_final,,,,,,,"make NUM_CORES=8 final-slice abstract-slice at commit 363f0a8 (its reach of 15 um for cells) from an empty build folder on a new machine: 260 diodes before global routing (44 SRAM inputs, 216 gates on input ports), 6 more after the repairs, 0 router violations after the reroute stage; final stage's diode check: every guarded pin within reach (farthest 24.86 um from an SRAM pin, 11.77 um from a gate). A first build at a reach of 10 um stopped at the final stage with one port load 10.32 um from its diode"
slice-signoff-8,slice,signoff,1.376,,0.031,,0,450766,"signoff run signoff/siena_slice.toml -j 4 --record on slice-diodes-build-1: SIGNOFF PASS (29 passed), antenna 0 nets, DRC 0, LVS pass, IR VDD 0.049% VSS 0.052%, power 20.67 mW"
antenna-gds-slice-1,slice,6_final,,,,,,,"python3 scripts/antenna_gds.py on the GDS of slice-diodes-build-1 (3 threads, about 5 minutes): 31 rules run, 0 markers"
