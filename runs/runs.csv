run,date,commit or RTL snapshot,stage reached,WNS_ps,TNS_ps,hold_WNS_ps,overflow,drc_count,cell_area_um2,utilization_pct,note
flow-01,2026-12-22,706a0a0 with RTL in progress,4_cts,-214.7,-2661018,-291.0,,,,,ideal port budgets kept beside the tree's; hold chains on inputs (flow-01-cts-ideal-budgets.rst)
flow-02,2026-12-22,706a0a0 with RTL in progress,4_cts,-177.9,-91371,1.5,,,,,scan_en into hclk and TAP gates over the crossing bound (flow-02-cts-scan-enable.rst)
flow-03,2026-12-22,706a0a0 with RTL in progress,4_cts,-68.7,-17479,3.2,,,15861,71,scan_en bounded to one hclk period; macros 58.6 ps early at FF
flow-03a,2026-12-22,706a0a0 with RTL in progress,4_place,-8.9,-40,-8.9,,,14764,68.0,placement density 0.55 raised to 0.61; array region 62.8% (flow-03-array-density.rst)
flow-03b,2026-12-22,706a0a0 with RTL in progress,4_place,-9.8,-104,-7.7,,,14894,68.6,one free site beside array-region cells; array region 60.6%
flow-04,2026-12-22,706a0a0 with RTL in progress,5_route (global),-93.8,-34544,-16.8,124,,,,no access point on 3543 macro pins (flow-04-route-macro-access.rst)
flow-05,2026-12-22,706a0a0 with RTL in progress,5_route (detailed),-88.6,-11315,0.8,73,1228,,,M4 violations at register-file sides; filler error (flow-05-route-regfile-strips.rst)
flow-06,2026-12-22,706a0a0 with RTL in progress,5_route (detailed),-64.7,-14384,-2.6,,704,,,slack at global route; extraction refused the router's shorts (flow-06-first-routed-pass.rst)
flow-07,2026-12-22,706a0a0 with RTL in progress,6_final (GDS),-119.2,-51102,1.8,145,1217,17924,73,first GDS; 0 unrouted; SS setup misses on AXI ready paths (flow-06-first-routed-pass.rst)
flow-07a,2026-12-22,706a0a0 with RTL in progress,6_final (GDS),-104.8,-73096,0.6,142,0,17899,73,register-file pin edges under their own M5 straps; slack from the extracted routing (flow-07-regfile-access.rst)
eco-01a,2026-12-22,965d08f with flow edits in progress,5_eco (detailed),-10.1,-443,8.2,,0,,74,area priced lower in repair; ECO with one register clocked earlier; earlier power grid (eco-01.rst)
eco-01b,2026-12-22,965d08f with flow edits in progress,6_final (GDS),-49.8,-13332,0.9,,0,,74,setup repair at global route taken back for its hold cost; 46 registers clocked earlier (eco-01.rst)
eco-01,2026-12-22,965d08f with flow edits in progress,6_final (GDS),-22.9,-1353,9.3,,0,,74,hold repaired before setup at global route; ECO stage; scan_en gating paths left (eco-01.rst)
ir-01,2026-12-22,965d08f with working tree,6_final (GDS),-51.5,-13516,1.0,104,0,,74,M8/M9 mesh at a seventh of the bump pitch over the die and three more M5 pairs in each register file; static drop VDD 1.28% and VSS 1.70% (ir-01-grid.rst)
flow-10,2026-12-22,96fa078,6_final (GDS) after 5_eco,-19.7,-777,8.2,,0,29746,75,final layout of this pass: scan_en held low only in functional sign-off; ECO stage; denser mesh (signoff-01.rst)
flow-11,2026-12-22,RTL of 10777b0 with the activation lanes staged by macro (taken back),6_final (GDS),-19.9,-2890,0.9,,0,,,sign-off slack check; new placement lost more than the change gained (eco-02.rst)
eco-02,2026-12-22,10777b0 RTL with this flow,6_final (GDS) after 5_eco,-7.9,-19,7.7,,0,,74,three macros clocked one buffer later in the ECO stage; sign-off slack check only; IR at the profiled window VDD/VSS worst 1.66% (eco-02.rst)
eco-03,2026-12-22,10777b0 RTL with this flow,6_final (GDS) after 5_eco,+1.1,0,7.7,,0,,75,registers and macros clocked one buffer later and SLVT on late paths in the ECO stage; sign-off slack check only (eco-03.rst)
flow-12,2026-12-22,ef9cfac (inv_busy waits for stale walks) with the ECO stage of eco-03,6_final (GDS) after 5_eco,-10.1,-97,5.1,,0,,75,new netlist of 85653 cells; PE row 2 column 0 and AXI port paths; sign-off slack check slack-f (eco-04.rst)
eco-04,2026-12-22,ef9cfac RTL with this flow,6_final (GDS) after 5_eco,-0.3,-0.3,3.9,,0,,75,SPEF before SDC in the ECO stage; functional pick of early launches; registers in the SLVT swap; sign-off slack check slack-h (eco-04.rst)
eco-05,2026-12-22,ef9cfac RTL with this flow,6_final (GDS) after 5_eco,-5.7,-7.3,3.8,,0,,75,a buffer back on four input ports in the ECO stage; whole sign-off final-05 (eco-04.rst)
flow-13,2026-12-23,ef9cfac RTL; port budgets restated against the tree in the flow,6_final (GDS) after 5_eco,-10.8,,,,0,,75,flow times outputs as sign-off does; functional SS from the flow's one-corner timer on its own extraction; eight write-select ends and m_axi_arvalid miss (flow-13-port-alignment.rst)
flow-14,2026-12-23,ef9cfac RTL; flow-13 with m_axi_wready in the middle of the write-data pins,6_final (GDS) after 5_eco,+2.9,0,2.9,,0,,75,sign-off slack check slack-j passes all 48 timing items; correlation with the flow in runs/timing-correlation.tsv (flow-13-port-alignment.rst)
flow-15,2026-12-23,8e984d0 (ECO summary with scan_en low),6_final (GDS) after 5_eco,+0.9,0,3.4,,0,,75,rebuild from scratch; final DEF byte-identical to flow-14; the flow's own slow WNS is now the at-speed one (ci-01.rst)
final-06,2026-12-23,b1513bd on flow-14,whole sign-off stopped in faults,+2.9,0,2.9,,0,,75,every finished check passed but clocks: one clock pin at 66.2 ps slew at TT against 60 (signoff-06.rst)
flow-16,2026-12-23,7545947 (early clocks within 40 um of the upper driver),6_final (GDS) after 5_eco,+0.9,0,3.4,,0,,75,ECO stage again on the route of flow-14; 16 early clocks instead of 18; whole sign-off final-07
final-07,2026-12-23,7545947 on flow-16,whole sign-off with --record,+3.0,0,3.4,,0,18332,75,SIGNOFF PASS: 30 checks passed; runs/signoff.csv written (signoff-07.rst)
release-01,2026-12-23,cd1ca90 clean checkout (flow rebuilt = flow-16),make signoff with --release,+3.0,0,3.4,,0,18332,75,SIGNOFF PASS at the release bars: 31 checks passed incl. record against final-07 (release-01.rst)
eco1-6,2026-12-23,d2b0475 (ECO 1 on flow-16),ECO 1 routed and filled (make eco1),+1.1,,4.3,,0,,,script's own timing on its extraction; 160 cells removed and 163 added; earlier tries eco1-1 to eco1-5 in eco1-dev.rst
eco1-c,2026-12-23,1bdc37b on eco1-6,sign-off --only lock frozen equiv slack goals,+2.6,0,3.5,,0,,,frozen and equiv pass; goals failed on 453 rerouted nets over a first bound of 400 (eco1-dev.rst)
eco1-01,2026-12-23,2397727 on eco1-6,whole sign-off of mxu_eco1 with --record,+2.6,0,3.5,,0,18326,75,SIGNOFF PASS: 31 checks passed; 160 cells removed and 163 added and 0 moved; runs/signoff.csv written (eco1-01.rst)
release-11,2026-12-23,12dee8a clean checkout (1.0 rebuilt = flow-16; ECO 1 = eco1-6),make signoff with --release (mxu_eco1),+2.6,0,3.5,,0,18326,75,SIGNOFF PASS at the release bars: 32 checks passed incl. frozen and faults 28 of 28 and record against eco1-01; own and hand-off checks passed (release-11.rst)
ci-02,2026-12-23,6b5d90a clean checkout (tag v1.1),.ci/run (make ci: function and layout branches side by side),+0.9,,3.4,,0,,,passed in 964 s with empty HOME; route check and every proof passed (ci-02.rst)
1g6-t0,2026-12-24,4399814 (release 1.1 layout = eco1-6),1.1 routed layout timed at 625 ps on release-11's SS extraction,-37.7,,,,,,,1356 ends under 0 ps by class (1g6-01-timing-at-625.rst)
1g6-p0,2026-12-24,4399814 (1.1 RTL at 625 ps),4_place,-54.7,-28652.5,16.1,,,,,no threshold budget (1g6-02-closure-trials.rst)
1g6-f1,2026-12-24,1dc4924 (1.1 RTL at 625 ps),5_eco and sign-off slack 1g6-s1,-28.0,,,,0,,,Vt budget: placed -35.9; flow's ECO stage -27.6; sign-off 68 ends fail (1g6-02-closure-trials.rst)
1g6-f7,2026-12-24,6ea669d with axi patch (first form),5_eco and sign-off slack 1g6-s7,-9.7,,,,0,,,array/tlb/agu/mbist/buffers patches; flow's ECO stage -13.0; sign-off 9 ends fail (1g6-02-closure-trials.rst)
1g6-f9,2026-12-24,6ea669d with reset gate (first form),5_eco and sign-off slack 1g6-s9,-93.5,,,,0,,,port reset synchronizer in the band: rst_n paths across the die (1g6-02-closure-trials.rst)
1g6-f10,2026-12-24,7d6919a with per-corner port references,5_eco,-80.4,-18018.2,,,0,,,inputs as numbers lose the common-path credit; setting taken out (1g6-02-closure-trials.rst)
1g6-f11,2026-12-24,7d6919a,5_eco and sign-off slack 1g6-s11,-3.1,,2.8,,0,,,flow's ECO stage -8.1 ps; sign-off: one end fails (m_axi_wvalid from the port reset synchronizer) (1g6-02-closure-trials.rst)
1g6-f13,2026-12-24,8989162 with the reset gate as an OR,5_eco,-38.2,-126.5,,,0,,,ready paths lost 30 ps; taken back (1g6-02-closure-trials.rst)
1g6-f14,2026-12-24,8989162,6_final,-8.1,-12.9,2.2,,0,31181,78,rebuild of 1g6-f11 (same ECO-stage summary); the grade's layout of the whole run 1g6-01
1g6-01,2026-12-24,519e66d on 1g6-f14,whole sign-off of mxu_1g6 with --record,-3.1,-3.1,2.8,,0,20289,,SIGNOFF OPEN: 29 checks passed; slack open on one AXI output (m_axi_wvalid); faults 28 of 28; IR 1.39/1.47% (1g6-03-signoff-01.rst)
ci-03,2026-12-24,9d208a2 clean checkout,.ci/run (make ci: function layout and grade branches side by side),,,,,0,,,passed in 1157 s with empty HOME; grade flow rebuilt 1g6-f14 and both grade proofs EQUIVALENT; ci-03a on 45d4411 failed the grade route check (ci-03.rst)
1g6-f15,2026-12-24,cb873ea,6_final and sign-off slack 1g6-s15,0.6,,2.8,,0,20289,,flow's ECO stage -0.9 ps (TNS -1.0); port clock buffer on the AXI reset synchronizer; m_axi_wvalid closed (1g6-02-closure-trials.rst)
1g6-02,2026-12-24,18583f5 on 1g6-f15,whole sign-off of mxu_1g6 with --record,0.6,0,2.8,,0,20289,,SIGNOFF PASS: 30 checks passed; faults 28 of 28; IR 1.39/1.47%; own checks: utilization and TAP FF timing checks miss (1g6-04-signoff-02.rst)
1g6-03,2026-12-24,4ef9247 on 1g6-f15,whole sign-off of mxu_1g6 without --record,0.6,0,2.8,,0,20289,,SIGNOFF PASS: 31 checks passed; record 25 of 25 against 1g6-02 (1g6-05-signoff-03.rst)
ci-04,2026-12-24,027e166 clean checkout,.ci/run (make ci: function layout and grade branches side by side),,,,,0,,,passed in 913 s with empty HOME; grade flow rebuilt 1g6-f15; both grade proofs EQUIVALENT (ci-04.rst)
fold,2026-12-25,fba3f50 (ECO 1 folded into rtl/; settings of 1.0),6_final after 5_eco,-7.2,-16.8,5.2,,0,,,flow's ECO stage; worst u_axi.u_aw_slots.select[1]; placed -16.1 ps (flow-17-mended-layout.rst)
try1,2026-12-25,fba3f50 with SLVT budget and recovery and port clock buffer,6_final after 5_eco,-2.5,-3.0,1.0,,0,,,placed -7.2 ps; array density 64.0% (flow-17-mended-layout.rst)
try2,2026-12-25,fba3f50 with the grade's settings,6_final after 5_eco,1.8,0,1.5,,0,,,array density 65.0% fails the floorplan check (flow-17-mended-layout.rst)
try3,2026-12-25,0665bb5 (mended) with the grade's settings,6_final after 5_eco,1.6,0,1.6,,0,,,placed -26.2 ps; array density 64.8% (flow-17-mended-layout.rst)
flow-17,2026-12-25,a532544 (mended; grade settings without the band; = try4),6_final after 5_eco,1.8,0,4.7,,0,19243,,array density 63.9%; whole sign-off final-08 (flow-17-mended-layout.rst)
final-08,2026-12-25,c632367 on flow-17,whole sign-off of mxu with --record,2.5,0,4.1,,0,19243,,SIGNOFF FAIL: 27 passed; gatesim reset_host seed 2 (store AGU); port skew 46.8 ps; faults' form (signoff-08.rst)
1g6-f16,2026-12-25,eccab17 (grade patches on the mended copy),6_final after 5_eco,-8.4,-120.5,,,0,,,43 failing ends at SS; the grade keeps the sources of 1g6-f15 (flow-17-mended-layout.rst)
no-band,2026-12-25,70fd48b (store AGU change) without the band,6_final after 5_eco,-42.3,-9289.1,,,0,,,312 ends: AXI read data capture registers; placed -23.0 ps (flow-17-mended-layout.rst)
flow-18,2026-12-25,5965587 (= try6; with the band),6_final after 5_eco,2.5,0,3.5,,0,,,array density 65.0% at its limit; port groups within 15.5 ps of the mean (flow-17-mended-layout.rst)
final-09,2026-12-25,b5a2d62 on flow-18,whole sign-off of mxu with --record,3.1,0,3.8,,0,18752,74,SIGNOFF PASS: 30 checks passed; gatesim 24 of 24; port skew 17.1 ps; faults 35 of 35; IR 1.42/1.25% (signoff-09.rst)
final-10,2026-12-25,9bb3efa clean checkout on flow-18,whole sign-off of mxu with --release,3.1,0,3.8,,0,18752,74,SIGNOFF PASS: 31 checks passed; record 25 of 25; faults 35 of 35; every figure as in final-09 (signoff-10.rst)
release-111,2026-12-25,3cec099 clean checkout on flow-18,whole sign-off of mxu with --release (release 1.1.1),3.1,0,3.8,,0,18752,74,SIGNOFF PASS: 31 checks passed; record 25 of 25; faults 36 of 36; every figure as in final-09 (release-111.rst)
faults-37,2026-12-25,3bc06eb working checkout,sign-off faults check alone (--only faults),,,,,,,,37 of 37 faults caught with slow_snapshot and revert_precheck_live; SIGNOFF PARTIAL as any --only run (crossing-bounds.rst)
1g6-faults-37,2026-12-25,0e3f79a working checkout (grade on the mended sources),sign-off faults check of mxu_1g6 alone (--only faults),,,,,,,,36 of 37 faults caught; slow_snapshot missed by crossing_bounds at 626 ps; SIGNOFF FAIL on that one check (grade-mends.rst)
1g6-function-m,2026-12-25,0e3f79a working checkout (grade on the mended sources),sign-off lock design and bench of mxu_1g6 (--only),,,,,,,,3 checks passed; bench 17 of 17 at 625 ps; MAC utilization 96.73%; directed tests 11 of 11 on the grade (grade-mends.rst)
ci-07,2026-12-25,93b5bd5 clean checkout,.ci/run (make ci: function layout and grade branches side by side),,,,,0,,,passed in 870 s with empty HOME; directed tests 11 of 11 with precheck_cancel and crossing_bounds; flow-18 and 1g6-f15 rebuilt byte for byte (ci-07.rst)
ci-06,2026-12-25,80b3282 clean checkout,.ci/run (make ci: function layout and grade branches side by side),,,,,0,,,passed in 882 s with empty HOME; directed tests 9 of 9; flow-18 and 1g6-f15 rebuilt byte for byte (ci-05.rst)
ci-05,2026-12-25,6693848 clean checkout,.ci/run (make ci: function layout and grade branches side by side),,,,,0,,,passed in 1090 s with empty HOME beside the own checks; flow-18 and 1g6-f15 rebuilt byte for byte; directed tests not yet in CI (ci-05.rst)
flow-19,2026-12-25,bce154c (staging mend; flow of flow-18),6_final after 5_eco,2.6,0,3.0,,0,,,array region 65.6% after placement fails the floorplan check (flow-19-staging-mend.rst)
p19a-f,2026-12-25,bce154c with trial placement settings,4_place,,,,,,,,array region: partial blockage refused by both placers; overflow 0.05 65.6%; padding 64.9%; strips of 4% 63.7% and 6% 63.2% (flow-19-staging-mend.rst)
flow-19f,2026-12-25,bce154c with strips of 6%,6_final after 5_eco,-5.3,-22.1,,,0,,,10 ends: m_axi_araddr from an AR select register clocked 41 ps late (flow-19-staging-mend.rst)
flow-19e,2026-12-25,bce154c with strips of 4%,6_final after 5_eco,-0.9,-1.2,2.2,,0,,,m_axi_awvalid and m_axi_rready from the reset synchronizer; array region 63.7% (flow-19-staging-mend.rst)
flow-20,2026-12-25,3fcd924 (strips of 4% and the ECO stage's exact rules),6_final after 5_eco,-0.9,-1.2,2.2,,0,,,as flow-19e; inside +2.7 ps; the two outputs pending as the flow's own reading (flow-19-staging-mend.rst)
s20,2026-12-25,3fcd924 on flow-20,sign-off slack and electrical (--only),2.9,0,,,,,,slack 48 of 48 (m_axi_awvalid +2.9 ps and m_axi_rready +3.6 ps where the flow reads -0.9 and -0.3); electrical 13 of 13; clocks not finished (flow-19-staging-mend.rst)
1g6-f17,2026-12-25,38f4259 (grade with the eight mends),6_final after 5_eco,-26.7,-79.8,,,0,,,12 ends: m_axi_wdata[164] from W select registers 25 ps late; a deskew end -14.9 ps (1g6-06-mended-layout.rst)
1g6-f18,2026-12-25,bd7d572 (hold buffers by their own delay),6_final after 5_eco,-26.7,-65.2,2.0,,0,,,11 ends; deskew end -0.6 ps; floorplan 64.25% and 69.8% (1g6-06-mended-layout.rst)
1g6-f19,2026-12-25,a972ffa (port registers aligned after the tree),6_final after 5_eco,-31.7,-1719.6,,,0,,,233 registers moved; upper clock nets slowed; 129 ends; taken out (1g6-06-mended-layout.rst)
final-11,2026-12-25,0d84838 on flow-20,whole sign-off of mxu with --record,2.9,0,1.3,,0,19164,75,SIGNOFF PASS: 30 checks passed; gatesim 24 of 24; faults 38 of 38; port skew 20.4 ps; IR 1.82/1.28%; own checks and hand-off 26 of 26 passed (signoff-11.rst)
1g6-04,2026-12-25,2eaadb4 on 1g6-f18,whole sign-off of mxu_1g6 with --record,-25.4,-78.5,1.4,,0,20227,,SIGNOFF OPEN: 29 checks passed; slack open (-25.4 ps at m_axi_wdata[164] and -8.9 ps into the W select registers at SS); faults 38 of 38; IR 1.28/1.31% (1g6-07-signoff-04.rst)
1g6-faults-38,2026-12-25,4510b79 working checkout (grade on the mended sources),sign-off faults check of mxu_1g6 alone (--only faults),,,,,,,,38 of 38 faults caught in 2548 s with stage_not_idle; slow_snapshot caught by crossing_bounds' placed slot fills (9 misses at 626 ps); SIGNOFF PARTIAL as any --only run (crossing-bounds.rst)
faults-38,2026-12-25,4510b79 working checkout,sign-off faults check alone (--only faults),,,,,,,,38 of 38 faults caught in 1765 s with stage_not_idle; slow_snapshot missed 22 times by crossing_bounds; SIGNOFF PARTIAL as any --only run (crossing-bounds.rst)
ci-08,2026-12-25,d0c10b2 clean checkout,.ci/run (make ci: function layout and grade branches side by side),,,,,0,,,passed in 778 s with empty HOME; directed tests 12 of 12 on the block and on the grade; flow-20 and 1g6-f18 rebuilt byte for byte (ci-08.rst)
release-112,2026-12-25,b399b8b clean checkout on flow-20,whole sign-off of mxu with --release (release 1.1.2),2.9,0,1.3,,0,19164,75,SIGNOFF PASS: 31 checks passed; record 25 of 25; faults 38 of 38; every figure as in final-11; own checks passed (release-112.rst)
