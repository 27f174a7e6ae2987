run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,slvt_pct,note
place-1,working tree 2026-12-21 23:45,detailed placement,-389.9,-175307,not run,not run,not run,133268,16722,59.0,5.2,no setup repair after placement
place-2,working tree 2026-12-21 23:45,detailed placement,-243.2,-107696,not run,not run,not run,133717,16791,59.2,8.4,setup repair after placement (916 s)
place-3,86cddaa,detailed placement,-336.6,-146659,not run,not run,not run,126668,16049,59.3,8.5,setup repair after placement (805 s)
ci-4,86cddaa,detailed placement,-262.4,-81546,not run,not run,not run,117306,15192,57.4,6.4,scan strips ordered in bands; no setup repair after placement
place-5,86cddaa,detailed placement,-218.4,-22193,not run,not run,not run,117749,15256,57.5,9.3,ci-4 with setup repair after placement (739 s)
abc0,192e56b (working tree 2026-12-22 01:32),detailed placement,-138.6,-9123,not run,not run,not run,113894,,56.3,7.3,ABC_AREA = 0; no setup repair after placement
abc1,192e56b (working tree 2026-12-22 01:32),detailed placement,-80.4,-690,not run,not run,not run,118993,,55.6,18.9,ABC_AREA = 1; no setup repair after placement
lead1,working tree 2026-12-22 02:06 (close to 2edeef3),detailed placement,-1.5,-2.4,not run,not run,not run,118543,,55.7,16.6,ABC_AREA = 1; setup repair after placement (27 s)
place-6,ff1efe7,detailed placement,-76.0,-2603,not run,global route stopped after 20 min in overflow iterations,not run,117504,15248,57.3,8.3,full flow with setup repair (755 s)
place-7,ff1efe7,detailed placement,-76.0,-2609,not run,not run,not run,118162,15459,57.8,8.2,place-6 rerun from the resize step with scan_en buffered (repair 730 s)
rc,94a0fa9,detailed placement,4.4,0,not run,not run,not run,119508,,56.2,16.7,clean checkout; ABC_AREA = 1; setup repair after placement (25 s)
tim4,5a8344e,detailed placement,-15.4,-615,not run,not run,not run,118543,,,16.6,ABC_AREA = 1; no setup repair; all 66 failing endpoints m_axis_tdata behind the reset gating
tim6,bf7f9bf,detailed placement,-27.5,-28.5,not run,not run,not run,122334,,,20.0,ABC_AREA = 1; no setup repair; output beat cleared when idle
tim8,5d8ca77,detailed placement,-48.2,-295,not run,not run,not run,121987,,,19.4,ABC_AREA = 1; no setup repair; lane operand registers vary 30 to 50 ps between placements
tim9,fe53380,detailed placement,20.5,0,not run,not run,not run,120243,,,19.0,ABC_AREA = 1; no setup repair; closest paths step_read +20 and lane multiplicand +24
rc3,fe53380,detailed placement,20.5,0,not run,not run,not run,120243,,56.2,19.0,clean checkout; ABC_AREA = 1; setup repair after placement found no violation (24 s)
r2,fe53380,sign-off after detailed route,-55.5,-2593,-2.7,0,0,,,,18.8,placement of rc3 through the flow of a769b86; sign-off extraction; SIGNOFF FAIL (slack; clocks; electrical; rtl; record); runs/full-1.rst
r3,fe53380,sign-off after detailed route,-83.7,-3856,-5.5,0,0,126839,16417.2,53.0,18.8,flow of 83c41ba from synthesis (registers kept); sign-off extraction; SIGNOFF FAIL (slack; clocks; electrical); rtl passes; runs/full-2.rst
r3-eco,fe53380,ECO detailed route,,,,0,1310,,,,,ECO of r3 with sign-off parasitics; estimate +6.0 ps setup and +5.0 ps hold; routing stopped at 1310 violations after 9 rounds; no result; runs/full-2.rst
r4a,b9ec5c9,global route,,,,22,not run,,,,,fixed outline; one-hot register-file selects; slew margin 25%; setup margin 10 ps; GRT M2 0.35 M4 0.05 M6 0.05; 22 overflow on the strap column; stopped in the first incremental route; runs/full-3.rst
r4,b9ec5c9,detailed route,13.1,,1.9,0,1588,,,,,GRT M2 0.30 M4 0.0 M6 0.0 (commit 51fbd48); GRT estimate WNS and hold; DRT stalled on the strap column at 1588 violations after 13 rounds; stopped; runs/full-3.rst
r4b,b9ec5c9,global route,,,,,not run,,,,,region adjustment on M2 to M4 along the register-file edge; GRT-0113 capacity underflow; stopped at once; runs/full-3.rst
r4c,b9ec5c9,detailed route,10.3,,-14.6,0,3,,,,,GRT M2 0.35 M4 0.05 M6 0.0 (commit a613e32); GRT estimate WNS and hold; DRT at 3 violations after 42 rounds and still running when recorded; runs/full-3.rst
r5a,b9ec5c9,global route,,,,66,not run,,,,,region edge off the strap column at x = 136.4 um with 55% density (52.6 um tall); hold margin 20 ps; 13972 hold buffers after the tree; 66 gcells over capacity on the new west edge after 25 rounds; stopped; runs/full-4.rst
r5,b9ec5c9,detailed route,11.0,,-19.3,0,273,,,,,region 32.2 x 64.3 um at 45% (commit 54b1d63); hold margin 10 ps; GRT estimate WNS and hold; DRT stopped after 21 rounds at 273 violations (eight minutes a round); no routed database; runs/full-4.rst
r6,b9ec5c9,sign-off after detailed route,-23.8,-103.2,-0.7,0,0,121251,15956.4,57.4,19.5,r5's synthesis; read and write multiplexers in the register-file region (commit e38a36c); GRT clean after 2 rounds; DRT clean after 7 rounds in 23.9 min; SIGNOFF FAIL (slack; clocks and electrical with stale pending rows); runs/full-4.rst
eco1,b9ec5c9,sign-off after ECO round 1,5.6,,6.4,0,0,121575,15990,57.5,19.5,ECO on r6 with sign-off parasitics; touched nets only; 324 cells; DRT clean after 6 rounds in 11.3 min; 6 slew pins at SS on new repeaters; runs/full-4.rst
eco,b9ec5c9,sign-off after ECO round 2,13.7,,6.9,0,0,121592,,57.5,19.5,second round on eco1; 17 cells on 45 nets; DRT clean after 5 rounds in 10.7 min; every check met (pending and record rows of r6 aside); runs/full-4.rst
c1,b9ec5c9,sign-off after ECO round 2,13.7,0,6.9,0,0,121592,15991,57.5,19.5,make signoff on a clean clone of 72f83e6 (no locked limits beside it: lock not applicable); SIGNOFF PASS 28; eco database byte-identical to the release; 1 h 46 min; runs/clean-1.rst
c2,b9ec5c9,sign-off after ECO round 2,13.7,0,6.9,0,0,121592,15991,57.5,19.5,make signoff on a clean clone of b7c5e3e with the locked limits compared; SIGNOFF PASS 29; eco database byte-identical to the release; own checks and make handoff pass; 1 h 52 min; runs/clean-1.rst
c3,b9ec5c9,sign-off after ECO round 2,13.7,0,6.9,0,0,121592,15991,57.5,19.5,make signoff on a clean clone of 3c310fb; SIGNOFF PASS 29; eco database byte-identical to the release (sha256 ce4b70dc7b6fd8e1...); power by kind and group in runs/power-1.rst
r7,252af53,detailed routing (stopped in round 6),10.0,,-6.9,0,7875,119769,,55.6,18.6,make signoff on a clean clone of 9c7a225 (release 1.1 RTL and flow); WNS and hold are global-route estimates after repair; global routing needed 11 extra rounds; detailed routing 40859/14395/12748/9057/8358/7875 violations after rounds 0 to 5 when the session ended; runs/full-5.rst
r8,8893aec,sign-off after ECO round 1 (round 2 stopped),-73.2,-210,0.03,0,0,118752,15612,,,make signoff on a clean clone of 8893aec resumed after commits 8a4690f and b037fc6; sign-off of the eco1 database FAIL (slack on four outputs, electrical 8 slew pins, clock slew 100 read data flops); power 43.79 mW; runs/full-6.rst
r9,351d686,ECO round 1 detailed routing (stopped in round 1),-64.9,-709.8,-8.5,0,20147,,,,,"make signoff in the working checkout; synthesis to placement from ff478cb (mended AHB slave and BUSY), tree stage and ECO from 351d686; base routed clean in 11 rounds; WNS, TNS and hold are sign-off parasitics on the routed block before the ECO; 34 clock pins over 60 ps at TT on the register file (own OpenSTA reading); runs/full-7.rst"
r10-eco1,31672a9,sign-off of ECO round 1 on r9's routed block,-109.7,-732.5,-7.0,0,1742,118554,15596,,,"make signoff SIGNOFF_VARIANT=eco in the working checkout, every stage to the final report kept from r9; ECO round 1 with 15 clock buffers upsized and 45 port registers moved; its detailed route ended with 1,742 router violations unchanged from round 13 to 64, while sign-off's routing and DRC passed; sign-off FAIL: crossings (configuration name, corrected in d56481d), open slack, clocks (75 pins, 76.3 ps), electrical (4 pins); power 43.96 mW; port skew 69.1 ps; runs/full-8.rst"
r10-eco,117bfae,sign-off of ECO round 2 on round 1's result,-9.2,-14.6,-44.7,0,0,118829,15617,,,"make flow-eco FLOW_VARIANT=eco ECO_FROM=eco1 with round 1's sign-off SPEF; four register-file leaf buffers moved into the region, seven clock buffers upsized, 266 hold buffers; detailed route clean in 1 h 26 min; write_db wrote the database and then stopped the script, and the final report and GDS were made from it; sign-off FAIL: slack (setup 3 endpoints; hold at every corner, 156 endpoints at FF below clkbuf_4_13__f_core_clk_regs), clocks (24 pins, 67.6 ps), electrical only on stale pending rows; power 44.01 mW; runs/full-8.rst"
r11-base,aa4a6f1,routed block of the flow (variant base),-78.0,-689.9,-7.1,0,0,,,,,"make flow-final from an empty build folder in the working checkout (synthesis to placement on e4aee20's flow inputs, equal to aa4a6f1's); detailed route clean in 55 minutes, 1 h 41 min to GDS; sign-off's parasitics, slack, clocks and electrical only: 17 clock pins over 60 ps at TT (68.4 ps, clknet_leaf_69_core_clk_regs), port skew 43.2 ps at SS, 2 data slew pins (323.3 ps); TNS is the ECO's reading of the same parasitics; runs/full-9.rst"
r11-eco1,aa4a6f1,ECO round 1 (clock edits) on r11's routed block,-77.5,-718.8,-26.8,0,0,,,,,"make flow-eco FLOW_VARIANT=eco1 ECO_FROM=base ECO_STEPS=clock with base's sign-off parasitics; 18 port registers moved, one branch buffer moved 40.1 um, three register-file leaf buffers moved into the region, three leaf buffers upsized; routed clean in 40 minutes; sign-off's parasitics, slack, clocks and electrical only: clock slew met (56.3 ps at TT), port skew 42.0 ps, hold -26.8 ps at FF on 172 endpoints; runs/full-9.rst"
r11-eco,aa4a6f1,sign-off of ECO round 2 (repair) on round 1's result,-120.8,-333.8,5.7,0,1868,119144,15638.4,52.6,20.4,"make flow-eco FLOW_VARIANT=eco ECO_FROM=eco1 ECO_STEPS=repair with round 1's sign-off parasitics; 36 slew buffers, 50 cells resized for setup, 1,027 hold buffers; detailed route restarted after DRT-1231 and ended with 1,868 router violations (381 shorts) over and west of the register-file region; signoff run -D variant=eco --record FAIL with 25 passed: setup -120.8 ps at SS on 4 endpoints, 80 data slew pins (574.6 ps), one capacitance pin; hold and clock slew met, and the check failed on their stale pending rows; routing and DRC (101 windows) passed; power 43.93 mW; own checks passed; runs/full-9.rst"
r12-eco,ad09d47 without its rule on neighbours' clock nets,ECO round 2 (repair) on r11's round 1,-30.6,,4.6,0,0,,,,,"make flow-eco FLOW_VARIANT=eco ECO_FROM=eco1 ECO_STEPS=repair with r11 eco1's sign-off parasitics; the same repair as r11's (1,027 hold buffers), 221 of them joined the register-file group; detailed route clean, no DRT-1231 (48 min); whole sign-off --record FAIL with 25 passed: setup -30.6 ps at SS on 2 endpoints, 81 data slew pins at SS (466.0 ps), clock slew 65.96 ps at TT on clknet_leaf_67_core_clk_regs; power 43.92 mW; own checks passed; runs/full-10.rst"
r12-eco2,ad09d47,ECO round 3 (clock edits),-31.4,,-11.4,0,0,,,,,"one branch buffer moved 12.4 um, two register-file leaf buffers moved into the region, one leaf buffer upsized; 76 nets routed again, clean (34 min); sign-off's parasitics, slack, clocks and electrical only: clock slew still 65.9 ps on leaf_67; runs/full-10.rst"
r12-eco3,598b235,ECO round 4 (clock edits on clknet_leaf_67_core_clk_regs alone),-31.2,,-11.4,0,0,,,,,"make flow-eco ... ECO_STEPS=clock ECO_CLOCK_NETS=clknet_leaf_67_core_clk_regs; the leaf's buffer moved into the region at its sinks' centre; 26 nets routed again, clean (33 min); partial sign-off: clocks passed; runs/full-10.rst"
r12-eco4,598b235,ECO round 5 (repair),14.5,,-10.2,0,0,,,,,"19 slew buffers, 36 cells resized for setup, 76 hold buffers (26 into the register-file group); 2,199 nets routed again, clean (36 min); partial sign-off: clocks passed, 13 data slew pins at SS on four nets (449.5 ps), hold -10.2 ps on 1 endpoint; runs/full-10.rst"
r12-eco5,df8d8d2,ECO round 6 (repair with slew buffers beside drivers): release 1.1,18.3,,9.6,0,0,119250,15647,52.6,20.4,"make flow-eco FLOW_VARIANT=eco5 ECO_FROM=eco4 ECO_STEPS=repair ECO_CLEAR_NETS=net10712 (a first run restarted after DRT-1231 and stalled at 726 violations); 4 BUFx4f beside drivers of nets over the slew limit, 6 hold buffers, 3 cells resized; routed clean (33 min); signoff run -D variant=eco5 --record SIGNOFF PASS with 28 passed, then --release on 8c9742a SIGNOFF PASS with 29 passed; power 43.91 mW; own checks and make handoff passed; runs/full-10.rst"
r13-eco1,189f738,ECO round 1 (clock edits) on run r13's routed block,,,,0,0,,,,,"make signoff in a clean clone with an empty build folder; the flow to GDS at 4b8bacb (detailed route clean in 38 min), the round again after commit 189f738 (a first attempt put nine port registers on clknet_4_0__leaf_core_clk_regs and read 95.7 ps of clock slew at TT); 19 port registers moved, 21 kept on their leaves, one branch buffer moved 54.6 um, two leaf buffers upsized; signoff --only parasitics,clocks: 70.8 ps at TT on 10 flops of clknet_leaf_23_feature_clk; runs/full-11.rst"
r13-eco2,91f9e68,rounds eco (repair) and eco2 (leaf_23 and repair) on the first attempt's eco1,-0.9,,,0,0,,,,,"both rounds started from the stale 5_2_route.odb of the first attempt's eco1; whole sign-off stopped after slack and clocks: setup -0.9 ps at SS (s_axis_tvalid), clock slew 93.3 ps at TT on reference_fill_data[17]; set aside; runs/full-11.rst"
r13-eco,729f183,ECO round eco (leaf_23 and repair) on the second attempt's eco1,-0.15,-0.15,4.8,0,0,116812,15427.7,56.3,,"make eco-round ECO_IN=eco1 ECO_OUT=eco ECO_STEPS=all ECO_CLOCK_NETS=clknet_leaf_23_feature_clk, then make signoff-run: SIGNOFF FAIL, 26 passed; failed: slack (setup -0.15 ps at SS, 1 endpoint), record (runs/signoff.csv holds run r12's figures); power 43.59 mW; runs/full-11.rst"
r13-a3-eco2,bd8dfda,ECO round eco2 (repair) on the third attempt's eco,1.4,0,7.7,0,0,116868,15431.8,56.3,20.2,"make eco-round ECO_IN=eco ECO_OUT=eco2 ECO_STEPS=repair: 3 slew buffers, 16 cells resized, 53 hold buffers, 1,132 nets routed again, clean (21 min); make signoff-run SIGNOFF_RECORD=--record: SIGNOFF PASS, 27 passed; --release at b38dc03 in the same clone: SIGNOFF PASS, 28 passed (lock not applicable there); own checks passed; power 43.60 mW; runs/full-11.rst"
r14,938bff8 and ff0a27b,make signoff from an empty build folder (flow and ECO rounds eco1 eco eco2),9.6,0,7.6,0,0,116694,15419.2,56.3,,"clean clone, 12 flow threads; flow inputs of 938bff8 (synthesis to the tree byte for byte run r13's), ECO of ff0a27b in every round (parasitics read before the constraints); eco: 557 hold buffers, eco2: 48; every detailed route clean; sign-off SIGNOFF PASS, 28 passed (record against run r13's eco2); power 43.58 mW; runs/full-12.rst"
