run,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,area um2,cells,note
r01-first-place,ea88cdf,placement (scan stitched; legalized; no clock tree),-0.572,-220.719,0.035,not routed,not routed,16660,58812,"func at SS with ideal clocks, placement parasitics, 5% derates and 35 ps uncertainty; shift -0.557, capture -0.572; hold is the flow SDC's worst; placer density overflow 0.0986"
r02-chain-order,a95a121,placement (scan stitched; legalized; no clock tree),-0.577,-220.977,-0.003,not routed,not routed,16713,58855,synchronizer stages kept together in the chains; hold is func at FF with ideal clocks (into SRAM pins); SS hold +0.038 in the flow SDC; placer density overflow 0.0990
r03-fixed-period,21eecb9,placement (scan stitched; legalized; no clock tree),0.035,0.000,-0.004,not routed,not routed,16699,59483,"synthesis at a fixed 1150 ps period; setup met at SS in all modes (shift +0.050); hold is func at FF with ideal clocks, into SRAM pins; placer density overflow 0.0995"
r04-first-route,c598cce,sign-off (routed; GDS),0.046,0.000,0.008,7,358,17098,59634,"sign-off figures (area with the SRAMs, cells without fill and taps): func at SS; shift +0.050 capture +0.046; hold at FF; overflow in tracks (all edges with free tracks); DRC is sign-off's M7.W.2 markers in 85 of 425 windows, router 1 marker; SIGNOFF FAIL: ir, drc, clocks, record"
r05-clock-fix,61a3063,sign-off clocks slack electrical (routed; GDS),0.041,0.000,0.007,22,not run,17027,,"SRAM clocks on own buffers, whole clk tree delayed behind the shift-clock generator; clock slew at TT 127 to 35 ps, port skew met; only clocks, slack and electrical run"
r06-clean-signoff,adc741a,sign-off (make signoff from a clean clone),0.041,0.000,0.007,22,300,17027,58687,"sign-off figures: shift at SS is the worst setup (func +0.043), hold at FF; DRC is M7.W.2 in 85 of 425 windows; SIGNOFF FAIL in the clone (ir, drc), both pending"
r07-grid-fix,2555b53,sign-off timing layout decks and shift ir (routed; GDS),0.034,0.000,0.008,16,0,17013,,sign-off figures with --only: func at SS (shift +0.058); hold at FF (func); DRC is sign-off's judged markers in 85 of 425 windows; IR 1.48% func and 0.77% shift; function and logic groups not rerun (same RTL and netlist as r06)
r08-outline,95b68db,final (routed; GDS; flow timing and floorplan check),0.019,0.000,0.007,15,0,16907,,"new outline 237.870 x 160.110 um, 54.0% of the L; flow timing (no sign-off): func at SS, hold at FF in shift (func +0.010); overflow over T0 and at S1's corner"
r09-sram-stacks,a6cd333,detailed route (final report failed),,,,0,0,,,"SRAM stacks on every other stripe; final report stopped on VDD shapes cut off from the grid (the stacks' landing patches left behind); no timing"
r10-sram-stacks,350f592,global route (stopped by the overflow guard),,,,1,not routed,,,"stacks and patches removed on every other stripe; one track left in the strip between S1 and O0 and the notch"
r11-strip-density,0e580c6,sign-off timing layout decks goals (routed; ECO; GDS),0.027,0.000,0.012,0,0,16914,59029,"sign-off figures with --only: func at SS (shift +0.042), hold at FF in every mode; strip over S1 and O0 held to 30% in global placement; ECO added 293 cells; drc on 82 of 408 windows; IR 1.84%; goals erred only for want of the bench figure"
r12-tree-region,0e580c6,placement (experiment in a separate checkout),,,,not routed,not routed,,,"a guide region for the tree's and accumulator's registers in the array's middle emptied the box and pushed lanes 3 and 7 into the result channel; not adopted"
r13-closure,131fd92,sign-off (make signoff from a clean clone: both configurations and every check; own and view checks),0.026,0.000,0.014,0,0,16976,59820,"SIGNOFF PASS for vpu and vpu-shift; func at SS (shift +0.042), hold at FF in every mode; ECO added 1,084 cells; IR 1.53% / 1.84% func and 0.86% / 0.78% shift; 54.20% of the L; the scan view check failed on its own tracer limit and passed after the fix"
r14-release,7802e1c,sign-off --release of both configurations (layout of r13-closure),0.026,0.000,0.014,0,0,16976,59820,"SIGNOFF PASS for vpu and vpu-shift with the release bars; record check passes against r13-closure; release 1.0 is this commit"
r15-eco1-names,3a2ef05,release 1.1 ECO on release 1.0's routed database; sign-off logic timing layout goals only,0.026,0.000,-0.003,not reported,0,16995,59981,"ECO added 161 cells (9 flops, 152 gates) and routed 437 nets, 0 markers; new flops named without the database's escaped brackets, so 38 nets had no parasitics in sign-off, hold -3.4 ps on a new scan link, power and IR could not run; equiv against a stale synthesis"
r16-release11,2497199,sign-off (make signoff from a clean clone: both releases' databases; vpu; vpu-shift; vpu-eco1; vpu-eco1-shift; own and view checks of both),0.026,0.000,0.011,not reported,0,16995,59981,"release 1.1 figures (release 1.0 rebuilt as r13-closure: SIGNOFF PASS vpu and vpu-shift); vpu-eco1 and vpu-eco1-shift fail only equiv (82 lane registers undecided); ECO added 161 cells; moved 0; 456 nets rerouted; hold +11.0 ps on the new reset-to-flag path; IR 1.53% / 1.83% func and 0.86% / 0.78% shift; 54.26% of the L; own and view checks pass"
r17-eco1-cause,6f05faf,synthesis only: the released RTL and ten variants with release 1.0's record of choices,,,,,,,,"released RTL gives release 1.0's netlist byte for byte; order, ID and logic without registers leave all 8 lane products as release 1.0; any added register changes some; release 1.1 (6,742 registers) 473 of 531 operators alike, lanes 2 to 5 and 7 with other operand gates"
r18-release11-cause,12565e4,sign-off (make signoff from a clean clone: both releases' databases; vpu; vpu-shift; vpu-eco1; vpu-eco1-shift at release 1.0's patience; own and view checks of both),0.026,0.000,0.011,0 (the ECO's incremental route),0,16995,59981,"SIGNOFF PASS vpu and vpu-shift; vpu-eco1 and vpu-eco1-shift OPEN, only equiv (82 lane registers undecided, on the pending list with r17's cause); own equivalence of the patched RTL with its synthesis exit 0; release 1.1 shift switching scaled to its own 20.74 mW; figures as r16-release11"
r19-eco1-apart,76e5215,synthesis only: the nine flag registers in a module synthesized apart and the design around it as a black box (two variants) beside r17's variants,,,,,,,,"the design's run holds no new register in either variant; clip decode in the requantizers: 472 of 531 operators alike, lanes 1 and 3 as release 1.0; clip decode in the box: 479 of 506, lanes 0,1,4,5 rebuilt as with one added register; not carried into the ECO, sign-off's equiv not run (82 stays)"
r20-own-shift-power,d4913a1,sign-off (make signoff from a clean clone: both releases' databases; vpu; vpu-shift; vpu-eco1; vpu-eco1-shift; own checks of each release after its shift run; view checks of both),0.026,0.000,0.011,0 (the ECO's incremental route),0,16995,59981,"SIGNOFF PASS vpu and vpu-shift; vpu-eco1 and vpu-eco1-shift OPEN, only equiv (82 lane registers undecided); release 1.0 shift switching scaled to its own 20.72 mW (busiest cycle 27.48 mW staggered, 77.60 mW one clock); databases byte for byte r18-release11-cause's"
r21-grade-numbers,f5e8375,release 1.0's routed database timed at 1.111 ns and SLVT-swapped on a copy; the grade's flow to global route in seven attempts (run 7 routed on),-0.120,-66.975,0.014,0 (run 7),not judged,,59820,"release 2.0: release 1.0's layout at 1.111 ns, func at SS, its own SPEF; swapped copy +5.7 ps with 8,999 SLVT (15.0%), hold at FF +6.2 ps; attempts: floorplan repair at the grade's period (+62 um2 placed, 928 SLVT outside the step), tree-stage setup repair without Vt swaps (+276 um2), global route 6, 6, 3, 2 and 0 edges over (strip at 20%, M6 holding back 20% then 15%)"
r22-grade-signoff,f5e8375,"sign-off of release 2.0 (vpu-900, vpu-900-shift; no --record); own checks and view checks of the grade",0.021,0.000,0.011,0,0,17049,60330,"SIGNOFF FAIL in both only on record (no row yet), 28 checks passed each; setup func +21.1 ps, shift +170.1 ps at SS; SLVT 4.90% of the final cells; the L at 54.44% (73 um2 over release 1.0); IR 2.22% func (SRAM top-up 1.37 mW), 0.84% shift; area is sign-off's cell plus SRAM area"
r23-release20,5c355c3,"sign-off (make signoff from a clean clone), ended by a machine restart after three of six configurations; no own or view check ran",0.021,0.000,0.011,0,0,17049,60330,"interrupted: SIGNOFF PASS vpu and vpu-900, vpu-eco1 OPEN on equiv; vpu-shift, vpu-eco1-shift and vpu-900-shift not ended; --record wrote vpu-900's rows (commit 3de7e93); databases compared byte for byte with r20's and r22's before the restart; the build and logs were lost; r24-release20 (signoff run --release of vpu-900 beside it) lost with it, no verdict"
r25-release20,3de7e93,"sign-off (make signoff from a clean clone: three releases' databases; vpu; vpu-shift; vpu-eco1; vpu-eco1-shift; vpu-900; vpu-900-shift; own checks of each release after its shift run; view checks of each)",0.021,0.000,0.011,0,0,17049,60330,"SIGNOFF PASS vpu, vpu-shift, vpu-900 and vpu-900-shift; vpu-eco1 and vpu-eco1-shift OPEN, only equiv (82 lane registers); --record added vpu-900-shift's rows; make exit 2: releases 1.0 and 1.1 view checks stopped in the top harness on an unset crossing bound, passed after the fix 817c9cc on the same databases; release 2.0 own and view checks pass; grade: setup func +21.1 ps, shift +170.1 ps at SS, hold +11.4 ps at FF, SLVT 4.90%, L 54.44%, IR 1.71/2.22% func and 1.19/1.44% shift; release 1.0 and 1.1 databases byte for byte a rebuild of d4913a1's"
r26-release20,1769bca,"sign-off with the release bars (signoff run --release) of vpu-900 and vpu-900-shift on r25-release20's layout, nothing rebuilt",0.021,0.000,0.011,0,0,17049,60330,"SIGNOFF PASS vpu-900 and vpu-900-shift with the release bars, record check 20 of 20 each; figures equal r25-release20's (45.69 and 36.87 mW; drop 2.22% and 1.44% on the worst rail)"
r27-respin-numbers,45e0e2a,"release 1.2: bottom-up synthesis and the lane comparison with a variant; two layouts without spares (SPARES=0) to global routing, stopped there",-0.0727,-0.0809,,1,,17033,,"lanes byte for byte against the variant with a register outside them; placed setup at SS -72.7 ps on one lane-4 path (5.8% of the period); global routing 6 edges over with release 1.0's settings, 1 with the strip at 20% and M6 at 0.15; L 54.02% after the routing stage's hold repair; spare budget about 55 um2"
r28-respin-layout,45e0e2a,"release 1.2 with spares: layouts spare 1 to 6; sign-off of vpu-12 and vpu-12-shift, own and view checks on spare 5 (45e0e2a); spare 6 (be6e868) to GDS",0.046,0.000,0.008,0,0,17099,60065,"spare 5: every sign-off check passes but record (no --record run yet); IR 1.53/1.58% softmax, 0.71/0.75% shift; 40.5 and 20.7 mW; L 54.23% with 35.5 um2 of spares; own checks pass but latency, shares and shift switching, which could not read the joined netlist's assigns and buses; spare 6 (join without them, ECO hold margin 5 ps) L 54.30%, spare and floorplan checks pass"
r29-release12,9b32de6,"sign-off (make signoff from a clean clone: four releases' databases, releases 2.0 and 1.2 laid out side by side; vpu; vpu-shift; vpu-eco1; vpu-eco1-shift; vpu-900; vpu-900-shift; vpu-12; vpu-12-shift; own checks of each release after its shift run; view checks of each)",0.044,0.000,0.009,0,0,17119,60247,"make exit 0 in 3 h 21 min; SIGNOFF PASS vpu, vpu-shift, vpu-900, vpu-900-shift, vpu-12 and vpu-12-shift; vpu-eco1 and vpu-eco1-shift OPEN, only equiv; --record added vpu-12's and vpu-12-shift's rows (8093429); release 1.2: setup +44.4 ps at SS, hold +9.5 ps at FF, L 54.30% with 35.5 um2 of spares, IR 1.52/1.58% softmax and 0.63/0.75% shift, 40.3 and 20.7 mW; every own and view check of the four releases passes; releases 1.0 and 1.1 byte for byte r25's, release 2.0's figures r25's"
r30-release12,8093429,"sign-off with the release bars (signoff run --release) of vpu-12 and vpu-12-shift on r29-release12's layout, nothing rebuilt",0.044,0.000,0.009,0,0,17119,60247,"SIGNOFF PASS vpu-12 and vpu-12-shift with the release bars, record check 20 of 20 each; figures equal r29-release12's (40.29 and 20.66 mW; drop 1.58% and 0.75% on the worst rail)"
r31-mends,6a39ad0,"sign-off (make signoff of 6a39ad0: releases 1.0, 2.0 and 1.2 laid out with the mends of the ring node, the assertions in test mode and the capture timing; vpu; vpu-shift; vpu-900; vpu-900-shift; vpu-12; vpu-12-shift; own checks of each release after its shift run; view checks of each); trials 1 to 8 of the flow before it",0.044,0.000,0.008,0,0,16982,60071,"release 1.2 figures (area: sign-off's 7,852.6 um2 of cells plus 9,129 um2 of SRAM outlines; cells: the layout picture's count): SIGNOFF PASS vpu-12 and vpu-12-shift, IR 1.52/1.59% softmax and 0.80/0.78% shift, 40.34 and 20.67 mW, L 54.22% with spares; SIGNOFF FAIL vpu and vpu-shift (gatesim test=shift on the final netlist: 2 result words between test mode and the reset; shift power and ir could not run), setup +49.1 ps, hold +10.1 ps; SIGNOFF FAIL vpu-900 and vpu-900-shift (the same gatesim item; port skew of clk 88.4 ps at SS against 55.6), setup +13.6 ps, hold +10.1 ps, L 54.71% over the grade's budget; --record rows of vpu-12 and vpu-12-shift committed, the others' rows kept from the signed-off layouts"
r32-release12,c09174f,"sign-off with the release bars (signoff run --release) of vpu-12 and vpu-12-shift on r31-mends' layout, nothing rebuilt",0.044,0.000,0.008,0,0,16982,60071,"SIGNOFF PASS vpu-12 and vpu-12-shift with the release bars, record check 20 of 20 each; figures equal r31-mends'"
r33-reset-hold,3086bc3,"sign-off (make signoff of 3086bc3: releases 1.0, 2.0 and 1.2 laid out with the reset held after test mode, the quarter multiplexers on one clk net and the core reset synchronizer delayed to the quarters; vpu; vpu-shift; vpu-900; vpu-900-shift; vpu-12; vpu-12-shift; own checks of each release after its shift run; view checks of each); trials 1 to 4 of the flow before it",0.019,0.000,0.0055,0,0,16966,59390,"WNS and worst hold are the worst of the three releases (release 2.0, func); area and cells are release 1.0's (sign-off's 7,836.9 um2 of cells plus 9,129 um2 of SRAM outlines; placed cells); make exit 0 in 2 h 59 min; SIGNOFF PASS for all six configurations; release 1.0 setup +30.8 ps, hold +11.4 ps, L 54.17%; release 2.0 setup +19.1 ps, hold +5.5 ps, port skew of clk 18.7 ps, L 54.49%, SLVT 5.26%; release 1.2 setup +53.6 ps, hold +11.9 ps, L 54.27% with spares; IR at most 1.78% softmax and 1.41% shift; every own and view check passes; --record rows of all six configurations committed (9b5f940)"
