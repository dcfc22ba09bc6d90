run,stage,lookup_contexts,cells,cell_area_um2,utilization_pct,wns_clk_core_ps,wns_clk_div2_ps,wns_clk_div4_ps,wns_1250_clk_core_ps,wns_1250_clk_div2_ps,wns_1250_clk_div4_ps,tns_ps,hold_ps,overflow,drc,record
r01,synthesis,8,31908,5997.4,,met by estimate,met by estimate,met by estimate,,,,,,,,r01_first_synthesis.rst
r02,global placement,8,36986,7484.6,55.9 start / 57.2 placed,45.5,138.2,441.0,,,,0.0,8.7,0.099,not routed,r01_first_synthesis.rst
r03,global placement with planted faults,8,,,,,,,,,,,,,,r03_flow_stops.rst
r04,global placement (scan flops resizable),8,36987,7477.6,55.9 start / 57.2 placed,23.6,293.6,488.8,,,,0.0,7.2,,not routed,r04_equivalence.rst
r05,global placement (RTL update),8,36978,7496.0,55.9 start / 57.2 placed,60.1,81.0,426.9,,,,0.0,7.8,0.099,not routed,
r06,global placement,14,48100,10451.8,56 start / 58 placed,33.1,202.9,482.2,,,,0.0,7.7,,not routed,r06_lookup_contexts.rst
r07,final views (flow),14,62934,11838.6,61.5,117.7,178.4,350.9,,,,0.0,4.9,3 tracks on 3 edges,9,r07_back_end.rst
r08,sign-off (whole run on r07),14,62934,11838.8,61.5,122.5,183.2,346.2,,,,0.0,4.4,,9,r08_signoff.rst
r09,final views (flow),14,63434,11836.8,61.5,82.5,172.3,361.7,,,,0.0,5.4,2 tracks on 2 edges,9,r08_signoff.rst
r10,sign-off (whole run on r09),14,63434,11836.8,61.5,89.1,177.7,360.8,,,,0.0,4.3,,9,r08_signoff.rst
r11,final views (flow),14,63441,11836.9,61.5,83.4,170.5,360.9,,,,0.0,5.4,3 tracks on 3 edges,9,r08_signoff.rst
r12,sign-off (whole run on r11),14,63441,11836.9,61.5,90.1,175.3,363.6,,,,0.0,4.7,,9,r08_signoff.rst
r13,final views (flow),14,68493,12331.6,62.9,98.7,149.7,356.4,,,,0.0,4.8,2 tracks on 2 edges,9,r13_sram_clocks.rst
r14,sign-off (whole run on r13),14,68493,12331.6,62.9,104.9,155.6,356.9,,,,0.0,4.1,,9,r13_sram_clocks.rst
r15,final views (flow),14,66583,12097.3,62.2,102.9,156.9,354.1,,,,0.0,4.6,2 tracks on 2 edges,0,r15_staging_gap.rst
r16,sign-off (whole run on r15),14,66583,12097.3,62.2,106.4,,,,,,0.0,3.8,,0,r15_staging_gap.rst
r17,final views (flow),14,53208,11009.0,59.1,93.0,237.3,345.0,,,,0.0,7.9,4 tracks on 4 edges,0,r17_hold_repair.rst
r18,sign-off subset timing and electrical (on r17),14,53208,11009.0,59.1,96.7,,,,,,0.0,7.9,,,r17_hold_repair.rst
r19,final views (flow),14,53042,10960.7,59.0,72.6,71.5,317.5,,,,0.0,7.2,5 tracks on 5 edges,0,r17_hold_repair.rst
r20,final views (flow),14,51868,10882.1,58.8,107.8,128.1,319.5,,,,0.0,8.4,10 tracks on 10 edges,0,r17_hold_repair.rst
r21,sign-off subset timing and electrical (on r20),14,51868,10882.1,58.8,112.6,,,,,,0.0,7.4,,,r17_hold_repair.rst
r22,sign-off subset power (on r20),14,51868,10882.1,58.8,,,,,,,,,,,r17_hold_repair.rst
r23,final views (flow),14,60567,12547.5,60.56 start / 63.5 routed,64.9,117.4,312.5,,,,0.0,9.5,73 tracks on 72 edges,0,r23_review_fixes.rst
r24,sign-off (whole run on r23),14,60567,12547.5,63.5,68.0,,,,,,0.0,9.2,,0,r23_review_fixes.rst
r25,final views (flow; trial of the delay-cell move),14,60556,12534.1,63.5,42.4,114.4,322.7,,,,0.0,10.1,74 tracks on 73 edges,0,r23_review_fixes.rst
r26,final views (flow),14,60556,12534.1,60.56 start / 63.5 routed,42.4,114.4,322.7,,,,0.0,10.1,74 tracks on 73 edges,0,r23_review_fixes.rst
r27,sign-off (whole run on r26),14,60556,12534.1,63.5,45.6,,,,,,0.0,8.6,,0,r23_review_fixes.rst
r28,clean rebuild to GDS with sign-off and own checks (make signoff),14,60556,12534.1,60.56 start / 63.5 routed,45.6,,,,,,0.0,9.5,74 tracks on 73 edges,0,r28_release.rst
r29,release run (signoff --release on r28),14,60556,12534.1,63.5,45.6,,,,,,0.0,9.5,,0,r28_release.rst
r30,global placement (sweep of LOOKUP_CONTEXTS),9,46213,9484.1,53.54 start / 55 placed,53.3,127.5,444.3,,,,0.0,7.6,,not routed,r30_lookup_contexts.rst
r30,global placement (sweep of LOOKUP_CONTEXTS),10,48356,10005.5,54.99 start / 56 placed,10.4,323.6,475.8,,,,0.0,8.6,,not routed,r30_lookup_contexts.rst
r30,global placement (sweep of LOOKUP_CONTEXTS),11,50339,10500.8,56.35 start / 58 placed,32.2,49.8,377.5,,,,0.0,8.2,,not routed,r30_lookup_contexts.rst
r30,global placement (sweep of LOOKUP_CONTEXTS),12,51738,10983.1,57.66 start / 59 placed,28.7,111.8,404.8,,,,0.0,8.5,,not routed,r30_lookup_contexts.rst
r31,sign-off subset design bench coverage (RTL at 11),11,,,,,,,,,,,,,,r30_lookup_contexts.rst
r32,sign-off subset mutants without +test=flows (scratch configuration),11,,,,,,,,,,,,,,r30_lookup_contexts.rst
r33,global route (scan chain order: 1.0 and nearest flop),11,,,,70.6,,,,,,0.0,8.7,121 tracks on 120 edges,not routed,r33_layout.rst
r34,repair (port registers on own leaves; trial aims 25 ps),11,,,,64.2,59.8,303.3,,,,0.0,10.5,,not routed,r33_layout.rst
r35,global route (staging column order; reserves; face strip),11,,,,53.6,142.5,301.3,,,,0.0,5.5,0,0,r33_layout.rst
r36,repair (trial of commit c9ef690),11,,,,85.2,86.8,317.5,,,,0.0,8.4,,not routed,r33_layout.rst
r37,global route (trial of commit d0521be),11,50194,,,45.5,111.7,305.4,,,,0.0,8.6,86 tracks on 85 edges,not routed,r33_layout.rst
r38,final views (flow of commit e85db89) and a scratch sign-off run,11,,,,87.2,102.9,356.1,,,,0.0,6.4,2 tracks on 2 edges,0,r33_layout.rst
r39,final views (trial of the reserve of 0.10),11,,,,87.3,102.3,347.8,,,,0.0,6.4,0,0,r33_layout.rst
r40,final views (flow of commit 4023d4a),11,54642,10962.3,56.35 start / 59.02 routed,51.0,105.3,334.9,,,,0.0,6.5,0,0,r33_layout.rst
r41,sign-off (whole run on r40; --record),11,54642,10962.3,59.02,67.6,,,,,,0.0,5.9,,0,r41_release.rst
r42,clean rebuild to GDS with sign-off and own checks (make signoff),11,54642,10962.3,56.35 start / 59.02 routed,67.6,,,,,,0.0,5.9,0,0,r41_release.rst
r43,release run (signoff --release on r42),11,54642,10962.3,59.02,67.6,,,,,,0.0,5.9,,0,r41_release.rst
r44,testbench on the RTL at 6 to 8 and 11 14 16 contexts (make bench-contexts),6-16,,,,,,,,,,,,,,r44_testbench_contexts.rst
r45,sign-off function checks at 11 (lock design bench coverage gatesim mutants),11,54642,10962.3,,,,,,,,,,,,r44_testbench_contexts.rst
r46,sign-off (whole run on the layout of r40; --record),11,54642,10962.3,59.02,67.6,,,,,,0.0,5.9,,0,r46_release.rst
r47,clean rebuild to GDS with sign-off and own checks (make signoff),11,54642,10962.3,56.35 start / 59.02 routed,67.6,,,,,,0.0,5.9,0,0,r46_release.rst
r48,release run (signoff --release on r47),11,54642,10962.3,59.02,67.6,,,,,,0.0,5.9,,0,r46_release.rst
r49,Murphi models with --full (flow-table pipeline with count reads at the wait limit of 8),,,,,,,,,,,,,,,r46_release.rst
r50,sign-off (whole run on the gated RTL's first layout; record failed on release 1.2's figures),11,,10752,,67.1,not read,not read,,,,0.0,2.5,,0,r50_release13.rst
r51,sign-off slack electrical power (--only; layout with recovery and the ECO hold margin),11,,,,56.5,not read,not read,,,,0.0,5.3,,,r50_release13.rst
r52,sign-off (whole run; --record; failed clocks on register clock slew at TT),11,,10712,,50.0,not read,not read,,,,0.0,3.6,,0,r50_release13.rst
r53,sign-off (whole run on the layout of commit 96eb046; --record),11,51906,10723.7,56.36 start / 58.29 routed,50.9,60.8,348.5,,,,0.0,6.8,0,0,r50_release13.rst
r54,sign-off (whole run on the layout of commit 64d6a9e; --record),11,52040,10756.7,56.36 start / 58.43 routed,54.4,91.0,350.2,,,,0.0,5.1,0,0,r50_release13.rst
r55,clean rebuild to GDS with sign-off and own checks (make signoff),11,52040,10756.7,56.36 start / 58.43 routed,54.4,91.0,350.2,,,,0.0,5.1,0,0,r50_release13.rst
r56,release run (signoff --release on r55),11,52040,10756.7,58.43,54.4,91.0,350.2,,,,0.0,5.1,,0,r50_release13.rst
r57,ECO 1 first patch (new compare copied); sign-off --only frozen slack routing (setup and frozen placement failed),11,52067,not read,not read,-16.9,not read,not read,,,,-104.0,5.3,0,0,r57_eco1.rst
r58,ECO 1 joined tie term; whole sign-off run (all passed but record),11,52074,10760.2,58.44 routed,30.8,90.2,350.2,,,,0.0,5.3,0,0,r57_eco1.rst
r59,ECO 1 whole sign-off run with --record (SIGNOFF PASS),11,52074,10760.2,58.44 routed,30.8,90.2,350.2,,,,0.0,5.3,0,0,r57_eco1.rst
r60,clean make signoff of commit 301174e: release 1.3 and ECO 1 both SIGNOFF PASS; own skew check fails on the gate pairs,11,52074,10760.2,58.44 routed,30.8,90.2,350.2,,,,0.0,5.3,0,0,r57_eco1.rst
r61,release run of ECO 1 (signoff --release on r60; SIGNOFF PASS),11,52074,10760.2,58.44 routed,30.8,90.2,350.2,,,,0.0,5.3,,0,r57_eco1.rst
r62,report of the SRAM clock gates on release 1.4's layout (r58; gate pairs -156.1 to -104.1 ps),11,52074,10760.2,58.44 routed,30.8,90.2,350.2,,,,0.0,5.3,0,0,r62_gate_skew.rst
r63,SRAM clock gates as ICGx1 at their SRAM pins; stopped at global route (overflow at the staging pin face),11,not reached,not reached,not reached,not reached,not reached,not reached,,,,,,1,not routed,r62_gate_skew.rst
r64,ICGx8DC gates at the SRAM pins; routed; sign-off timing groups failed the clock slew at TT (60.2 ps),11,not read,not read,not read,60.3,62.1,328.2,,,,0.0,4.1,0,not read,r62_gate_skew.rst
r65,port leaf slew rule and shift hold by the shift constraints; stopped at power recovery (overflow 1 at the staging gap),11,not reached,not reached,not reached,not reached,not reached,not reached,,,,,,1,not routed,r62_gate_skew.rst
r66,reserve 0.05 on M4 to M7; routed to GDS (the layout of r67),11,52003,10764.8,58.46 routed,58.7,59.1,342.8,,,,0.0,4.7,0,0,r62_gate_skew.rst
r67,whole sign-off run of r66 with --record (SIGNOFF PASS; shift hold +4.7 ps at FF under the +5 ps floor),11,52003,10764.8,58.46 routed,58.7,59.1,342.8,,,,0.0,4.7,0,0,r62_gate_skew.rst
r68,clean make signoff of commit 3efbadd (SIGNOFF PASS; constraints read again in the ECO stage),11,52007,10765.0,56.36 start / 58.46 routed,58.7,59.1,342.8,,,,0.0,7.6,0,0,r62_gate_skew.rst
r69,release run (signoff --release on r68; SIGNOFF PASS),11,52007,10765.0,58.46,58.7,59.1,342.8,,,,0.0,7.6,,0,r62_gate_skew.rst
r70,release 1.5 layout (r68 rebuilt byte for byte) timed by sign-off at 1.25 GHz (--only timing; 149 ends miss),11,52007,10765.0,58.46 routed,58.7,59.1,342.8,-78.2,-73.6,225.5,0.0,7.6,0,0,r70_speed_grade.rst
r71,"flow optimized at 1.25 GHz; final stage, flow extraction; own skew check failed (clk_core 88.6 ps)",11,53801,10916.0,56.38 start / 58.88 routed,,,,39.9 (flow),88.7 (flow),233.2 (flow),,10.1 (flow),0,log not kept,r70_speed_grade.rst
r72,"staging gates may take delay buffers, SRAM_GATE_SKEW_MAX 50; skew 73.3 ps",11,52821,10842.5,58.67 routed,,,,34.7 (flow),54.9 (flow),189.7 (flow),,10.3 (flow),0,0,r70_speed_grade.rst
r73,SRAM_GATE_SKEW_MAX 60; skew 63.4 ps; sign-off parasitics failed on three nets named as their buffers,11,52676,10797.9,58.55 routed,,,,41.4,61.2,204.7,,6.8,0,0,r70_speed_grade.rst
r74,delay buffer nets named apart; sign-off parasitics and timing at 1.25 GHz passed,11,52676,10797.9,56.38 start / 58.55 routed,,,,41.4,61.2,204.7,,6.8,0,0,r70_speed_grade.rst
r75,"clean make signoff of 6588ae3, stopped: 1.0625 GHz SIGNOFF FAIL on the record check alone (figures of release 1.5)",11,52676,10797.9,58.55 routed,178.3,193.9,304.6,,,,0.0,6.8,0,0,r70_speed_grade.rst
r76,whole sign-off runs of r74 with --record at both grades (1.0625 GHz SIGNOFF PASS; 1.25 GHz power and drop run again with the workload at 0.8 ns),11,52676,10797.9,58.55 routed,178.3,193.9,304.6,41.4,61.2,204.7,0.0,6.8,0,0,r70_speed_grade.rst
r77,clean make signoff of commit cce359b (SIGNOFF PASS at both grades; every own check passing; exit 0),11,52676,10797.9,56.38 start / 58.55 routed,178.3,193.9,304.6,41.4,61.2,204.7,0.0,6.8,0,0,r70_speed_grade.rst
r78,release runs (signoff --release of both configurations; SIGNOFF PASS),11,52676,10797.9,56.38 start / 58.55 routed,178.3,193.9,304.6,41.4,61.2,204.7,0.0,6.8,0,0,r70_speed_grade.rst
r79,"whole flow with 65 spare groups at 10 contexts; sign-off logic checks PASS with the spares, 1.25 GHz timing passed but hold +4.6 ps at FF at a staging SRAM write input, under the 5 ps target",10,51184,,55.32 start,,,,49.3,52.9,238.1,0.0,4.6,0,0,r79_spare_cells.rst
r80,r79 with 14 ps of flow-only hold uncertainty at the SRAM clock pins; whole sign-off runs with --record at both grades (SIGNOFF PASS),10,51386,10387.9,55.32 start / 57.39 routed,223.3,243.2,342.8,86.3,110.5,260.9,0.0,8.9,0,0,r79_spare_cells.rst
r81,"release 1.6 rebuilt on 4 threads, the baseline of the hold cell separation (DEF equal to r74's; 1,587 hold cells, 884 on SRAM write data)",11,52676,,56.38 start,,,,36.7 (flow),53.1 (flow),199.7 (flow),0.0,10.2 (flow),0,0,r79_spare_cells.rst
r82,"r81 with SRAM_CLOCK_DELAYS=0: 2,655 hold cells (1,647 on SRAM write data); clk_core skew 88.6 ps, fails",11,,,56.38 start,,,,39.9 (flow),88.7 (flow),233.2 (flow),0.0,10.1 (flow),0,0,r79_spare_cells.rst
r83,"r81 optimized at 1.0625 GHz (func.sdc): 863 hold cells (313 on SRAM write data); one track over at one gcell edge at the recover stage, carried on for the count only",11,,,56.38 start,41.5 (flow),39.8 (flow),316.4 (flow),,,,0.0,10.1 (flow),1 (let through),0,r79_spare_cells.rst
r84,"r81 with both changes off: release 1.5's layout byte for byte (DEF md5 85b8579a), 1,042 hold cells (497 on SRAM write data)",11,,,56.38 start,49.9 (flow),52.0 (flow),334.9 (flow),,,,0.0,10.1 (flow),0,0,r79_spare_cells.rst
r85,"r81 with the staging SRAM gates also fed from the clock branch of their write data's launches: 1,500 hold cells (532 on SRAM write data), clk_core skew 59.0 ps",11,,,56.38 start,,,,36.4 (flow),54.5 (flow),197.5 (flow),0.0,9.4 (flow),0,0,r79_spare_cells.rst
r86,"r85's tree change on r80's placement: 1,494 hold cells (608 on SRAM write data) against r80's 1,471 (555); not taken",10,,,55.32 start,,,,77.1 (flow),118.3 (flow),258.8 (flow),0.0,9.7 (flow),0,0,r79_spare_cells.rst
r87,"clock tree stage's skew estimate on six layouts of release 1.6's placement (SRAM_GATE_SKEW_MAX 20 to 60 ps): within 7.3 ps of the routed clk_core skew with the SRAMs at SS and FF; the stop at 72 ps stopped the three that route over 80 ps and two that route at 73.3 and 79.0 ps; on r80's placement 58.8 ps estimated, 54.0 ps routed, tree unchanged",11,,,56.38 start,,,,,,,,,,,r79_spare_cells.rst
r88,"clean make signoff SIGNOFF_RUN_OPTIONS=--release of commit 59579a6 on a fresh clone: DEF byte for byte r80's, SIGNOFF PASS at both grades with the release bars, every own check and bad input as it should, views and LEF equal to release 1.6's abstract, exit 0 (63 min)",10,51386,10387.9,55.32 start / 57.39 routed,223.3,243.2,342.8,86.3,110.5,260.9,0.0,8.9,0,0,r79_spare_cells.rst
r89,"ECO 2 stage, first form: the AO22 on the AO21's B input with the compare kept on A1; 11 masks (routes up to M5 and M6); not taken",10,51386,10387.9,57.39 routed,,,,75.4 (stage),,,0.0,,0,0,r89_eco2.rst
r90,"ECO 2 stage, form taken: the AO22 of g018 on the credit compare; 24 nets on M2 to M4, 7 masks, 0 cells changed; sign-off's logic checks (--only) PASS",10,51386,10387.9,57.39 routed,,,,33.6 (stage),,,0.0,,0,0,r89_eco2.rst
r91,"whole sign-off of ingress_edge_eco2 with --record (SIGNOFF PASS, 30 checks, five faults caught)",10,51386,10387.9,57.39 routed,184.2,243.2,290.1,,,,0.0,8.9,0,0,r89_eco2.rst
r92,"whole sign-off of ingress_edge_1250_eco2 with --record (SIGNOFF PASS, 29 checks)",10,51386,10387.9,57.39 routed,,,,47.2,110.5,165.9,0.0,8.9,0,0,r89_eco2.rst
r93,"clean make signoff SIGNOFF_RUN_OPTIONS=--release of commit 752cf8c on a fresh clone: release 1.7 byte for byte (DEF 81bbef5a) and ECO 2 on it (DEF 97420b57); SIGNOFF PASS for all four configurations with the release bars, every own check and bad input as it should, ECO abstract equal to release 1.7's, exit 0 (126 min)",10,51386,10387.9,55.32 start / 57.39 routed,184.2,243.2,290.1,47.2,110.5,165.9,0.0,8.9,0,0,r89_eco2.rst
r94,"own throughput check (make check-throughput) on the RTL of commit 061bb09, release 1.7 and ECO 2: workload traffic 1000/500 met; push128 500/250, three160 and three190 750/250, one_flow and even_flows 998/499 beats/headers per kcycle missed, listed in signoff/pending; the same at 6 and 16 contexts",10,,,,,,,,,,,,,,r94_throughput.rst
r95,"clean make signoff SIGNOFF_RUN_OPTIONS=--release of commit 061bb09 on a fresh clone: release 1.7 and ECO 2 rebuilt byte for byte (DEF 81bbef5a, 97420b57); SIGNOFF PASS for all four configurations with the throughput row pending; own checks pass but throughput, open with the listed figures; exit 0 (131 min)",10,51386,10387.9,55.32 start / 57.39 routed,184.2,,,47.2,,,0.0,8.9,0,0,r94_throughput.rst
