run,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,area um2,cells,note
r01-first-place,ea88cdf,placement (scan stitched; legalized; no clock tree),-0.572,-220.719,0.035,not routed,not routed,16660,58812,"func at SS with ideal clocks, placement parasitics, 5% derates and 35 ps uncertainty; shift -0.557, capture -0.572; hold is the flow SDC's worst; placer density overflow 0.0986"
r02-chain-order,a95a121,placement (scan stitched; legalized; no clock tree),-0.577,-220.977,-0.003,not routed,not routed,16713,58855,synchronizer stages kept together in the chains; hold is func at FF with ideal clocks (into SRAM pins); SS hold +0.038 in the flow SDC; placer density overflow 0.0990
r03-fixed-period,21eecb9,placement (scan stitched; legalized; no clock tree),0.035,0.000,-0.004,not routed,not routed,16699,59483,"synthesis at a fixed 1150 ps period; setup met at SS in all modes (shift +0.050); hold is func at FF with ideal clocks, into SRAM pins; placer density overflow 0.0995"
r04-first-route,c598cce,sign-off (routed; GDS),0.046,0.000,0.008,7,358,17098,59634,"sign-off figures (area with the SRAMs, cells without fill and taps): func at SS; shift +0.050 capture +0.046; hold at FF; overflow in tracks (all edges with free tracks); DRC is sign-off's M7.W.2 markers in 85 of 425 windows, router 1 marker; SIGNOFF FAIL: ir, drc, clocks, record"
r05-clock-fix,61a3063,sign-off clocks slack electrical (routed; GDS),0.041,0.000,0.007,22,not run,17027,,"SRAM clocks on own buffers, whole clk tree delayed behind the shift-clock generator; clock slew at TT 127 to 35 ps, port skew met; only clocks, slack and electrical run"
r06-clean-signoff,adc741a,sign-off (make signoff from a clean clone),0.041,0.000,0.007,22,300,17027,58687,"sign-off figures: shift at SS is the worst setup (func +0.043), hold at FF; DRC is M7.W.2 in 85 of 425 windows; SIGNOFF FAIL in the clone (ir, drc), both pending"
r07-grid-fix,2555b53,sign-off timing layout decks and shift ir (routed; GDS),0.034,0.000,0.008,16,0,17013,,sign-off figures with --only: func at SS (shift +0.058); hold at FF (func); DRC is sign-off's judged markers in 85 of 425 windows; IR 1.48% func and 0.77% shift; function and logic groups not rerun (same RTL and netlist as r06)
