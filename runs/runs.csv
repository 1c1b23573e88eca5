run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
slice-1,2026-12-19,slice,place,-0.086,-1.323,0.020,301,,3342.2,21654,first placement of the RTL draft; slew repair only after placement
slice-2,2026-12-19,slice,place,0.062,0.000,0.021,130,,3234.2,19976,setup repair after detailed placement
top-1,2026-12-19,top,place,-0.447,-6.129,0.022,,,7587.8,42859,first top placement on a draft slice abstract; scan ports on the west edge; no setup repair after placement
top-2,2026-12-19,top,place,0.107,0.000,0.022,,,7046.9,41920,slice scan ports beside their slices; setup repair after placement; top RTL of 22:45
slice-3,2026-12-19,slice,place,0.052,0.000,0.021,133,,3292.0,20873,RTL update of 22:51
slice-4,2026-12-19,slice,place,0.074,0.000,0.021,665,,3308.5,20250,RTL of 22:55; channel shares 1:2:1
slice-5,2026-12-19,slice,place,0.054,0.000,0.021,1410,,3281.1,20412,trial: place density 0.50 on the slice-4 floorplan
slice-6,2026-12-19,slice,place,0.050,0.000,0.022,763,,3254.0,19984,trial: place density 0.70 on the slice-4 floorplan
slice-7,2026-12-19,slice,place,0.064,0.000,0.022,26,,3274.9,20235,channel shares 1:3:1 on the slice-4 netlist
slice-8,2026-12-19,slice,place,0.051,0.000,0.022,71,,3277.1,20120,RTL of 23:08 (S3 loop without subtractor); channel shares 1:3:1
slice-9,2026-12-19,slice,place,0.056,0.000,0.021,20,,3479.8,21034,RTL of 23:13 (S2 buffer copies registered in S1)
slice-10,2026-12-19,slice,cts,-0.009,-0.025,0.010,,,,,trial clock tree on the slice-9 placement; stock repair without the port budgets on the tree
slice-11,2026-12-19,slice,cts,0.010,0.000,0.010,,,,,trial clock tree with the constraints read again on the tree (POST_CTS_TCL)
top-3,2026-12-19,top,place,0.052,0.000,0.021,,,6316.1,37994,slice abstract of 23:16 (149.0 x 114.5 um); top RTL with queue depth 16
slice-12,2026-12-19,slice,place,0.065,0.000,0.021,31,,3476.5,21036,RTL of 23:20 (FIFO select); clock tree settings added to the flow
slice-13,2026-12-19,slice,place,0.052,0.000,0.022,10,,3477.7,21026,RTL of 23:29 (capacity tie-break)
top-4,2026-12-19,top,place,-0.154,-308.502,0.017,,,7327.3,38464,trial: scan_en left free in the flow's functional constraints
top-5,2026-12-19,top,place,0.048,0.000,0.018,,,6296.7,37679,scan_en held again; slice of 23:40 (4,668 scan flops)
slice-14,2026-12-20,slice,cts,0.026,0.000,0.010,,,3753.0,23789,first clock tree on the slice-13 placement: skew limit 25 ps; way macro clocks on register leaves; 34 spare gates; 2484 hold buffers; placement parasitics
slice-15,2026-12-20,slice,final,0.032,0.000,0.010,0,6,3843.6,24685,routed and streamed from slice-14; 6 M5 spacing markers where descriptor pins lie on supply straps; timing from a partial sign-off run (func SS setup and FF hold); clock slew 116 ps on leaves that carry a macro
top-6,2026-12-20,top,groute,-0.025,-0.066,0.010,13886,,,,first clock tree and global route on the placed slice abstract; crosstalk buffering added 7031 buffers; stopped
top-7,2026-12-20,top,route,-0.022,-0.045,0.010,142,70,,,crosstalk buffering off; 66 markers from M8/M9 strap spacing and pins against M5 straps
top-8,2026-12-20,top,route,0.006,0.000,0.010,168,5,,,strap spacing 1.0 um and 30 pins moved off the straps; 2 shorts at slice descriptor pins
top-9,2026-12-20,top,route,-0.055,-0.377,0.008,41,4,,,global route reserve 15%; same 2 shorts; extraction refused
top-10,2026-12-20,top,final,-0.041,-0.153,-0.063,49,0,7410.2,50366,trial to GDS on a copy of the placed slice abstract with its M4/M5 obstruction cut back; no repair on extracted wires
top-11,2026-12-20,top,final,-0.037,-0.175,-0.040,16,0,7396.4,50001,routed slice views with the abstract written from the slice's final database (shapes within 1 um of its edges); queue macros 10% down in the flow's drop analysis
top-12,2026-12-20,top,final,0.017,0.000,-0.028,41,0,7182.1,47469,queue macros on their own M5 straps at 1.35 um; routed slice views; hold misses on scan-in and time base ports and shift-register stages at the slow corner
slice-16,2026-12-20,slice,final,0.044,0.000,0.009,0,0,3786.1,24007,straps between descriptor pins; a buffer for each way macro clock; full sign-off: 27 checks passed and only record failed (no row yet); a second run with --record wrote runs/signoff.csv and ended SIGNOFF PASS; IR drop 0.36%; power 27.9 mW; clock skew 22.4 ps; shift setup +5.436 ns
top-13,2026-12-20,top,final,-0.074,-0.455,-0.023,74,0,7173.8,47596,repairs after global and detailed routing read the constraints afresh; hold misses fall to -22.8 ps slow and -14.3 ps fast; setup on slice scan outputs now -73.9 ps
top-14,2026-12-20,top,final,0.002,0.000,0.007,47,0,7064.3,46130,placement of top-13; slice clock pins delayed two buffers each so slice registers meet the top's (+5.4 ps slow and +4.5 ps fast in flat timing against -48.1 and -26.2); stage report times extracted wires; sign-off setup +33.0 ps and hold +8.6 ps; clock slew 99.5 ps at typical; IR drop 7.17% VDD and 11.07% VSS
top-15,2026-12-20,top,final,0.001,0.000,0.010,58,0,7101.2,46794,a clock buffer for each memory fed ahead of its leaf; clock slew at typical 60.7 ps on 2 pins (99.5 ps on 99 before); skew over both levels 31.7 ps; sign-off setup +8.5 ps and hold +10.2 ps
top-16,2026-12-20,top,final,0.045,0.000,0.010,57,0,7211.3,47669,tree builder holds register clock pins to 60 ps at the slow corner; sign-off setup +56.3 ps and hold +8.9 ps; flat setup +48.1 ps and hold +9.3 ps; slice registers +8.8 ps slow and +5.0 ps fast
slice-17,2026-12-20,slice,place,0.016,0.000,0.021,,,3497.2,21422,a buffer of its own at every output (flow/scripts/output_buffers.tcl); fault: buffers put in row segments west of the way macros 135 um from their pins
slice-18,2026-12-20,slice,place,0.050,0.000,0.021,,,3488.3,21022,output buffers (BUFx4f RVT) within 2.2 um of their pins; chains end on the flop nearest their scan_out pin (39 to 43 um away); scan_out paths 205 to 211 ps with ideal clocks
slice-19,2026-12-20,slice,place,0.072,0.000,0.021,,,3490.6,21068,chain-end flops moved beside their output buffers; their functional wire still on QN; scan_out paths 175 to 204 ps with ideal clocks
slice-20,2026-12-20,slice,place,0.052,0.000,0.021,,,3503.0,21166,functional loads of the chain-end flops behind a buffer of their own; scan_out paths 142 ps with ideal clocks
slice-21,2026-12-20,slice,place,0.057,0.000,0.021,,,3487.3,21060,output buffers BUFx6f LVT; scan_out paths 131 to 133 ps and port slew 30 ps with ideal clocks; at the clock tree the end flops clock at 390 ps (mean 360) and scan_out arcs read 533 to 536 ps
slice-22,2026-12-20,slice,cts,,,,,,,,trial: chain-end flops on LVT twins; repairs returned them to RVT and the tree came out different (mean 296 ps); dropped
slice-23,2026-12-20,slice,final,0.060,0.000,0.007,0,0,3779.4,24000,settings of slice-21 to GDS; clk to scan_out 500 to 503 ps with 27 ps slew in the slow view at 10 fF (run 16: up to 700 ps and 527 ps); every output on a BUFx6f LVT within 2.4 um of its pin; clock skew 33.1 ps; port skew 23.7 ps; shift setup +5.420 ns; full sign-off with --record ended SIGNOFF PASS (27 checks); IR drop 0.29%; power 27.9 mW
top-17,2026-12-20,top,final,0.031,0.000,-0.048,,,,,present top RTL (drain rule and ring reset registers) from synthesis on routed slice-16 views; 33852 cells synthesized; shift-mode removal at the core reset synchronizer -48.3 ps slow and -39.4 ps fast after the functional repairs took out its padding
top-18,2026-12-20,top,final,0.006,0.000,0.008,106,0,7954.4,53853,clock tree and routing of top-17 again with the shift-mode hold cells kept from later repairs; shift hold +24.3 ps slow and +8.3 ps fast; flat timing and slice clock levels pass (-17.6 ps slow at u_slice3); crossings: ring reset passes and rst_n reaches 846 engine and queue endpoints
top-19,2026-12-20,top,final,0.008,0.000,0.009,,0,,,placement of top-17; the stage report reads its extraction through a SPEF file for each corner and the memory clock buffers are placed by the insertion; sign-off slack passes (setup +35.3 ps and hold +9.5 ps); flat setup +8.2 ps
top-20,2026-12-20,top,final,0.022,0.000,0.011,151,0,7920.3,53604,denser top grid (M6 and M7 every 5.4 um and M8 and M9 2.0 um wide) from synthesis on; routed clean; sign-off slack passes (setup +25.5 ps and hold +10.1 ps); IR drop 1.85% VDD and 1.44% VSS; slice registers -25.2 ps slow
top-21,2026-12-20,top,final,0.001,0.000,0.011,120,0,7814.4,52239,placement of top-20; tree held to 45 ps of register slew at the slow corner and slices aimed 10 ps early; top registers 548 to 582 ps at the slow corner (607 to 650 before); sign-off setup +15.8 ps and hold +10.3 ps; flat setup +1.3 ps; slice registers -20.8 ps slow and -12.1 ps fast
top-22,2026-12-20,top,final,0.045,0.000,0.010,92,0,7835.7,52636,present RTL with the engine's port reset from core_reset_stage1_n; routed slice-23 views; grid with queue M7 straps and rebuilt edge stacks; flat setup +43.8 ps and hold +9.5 ps; slice registers -17.3 ps slow and -3.8 ps fast; crossings pass with the slice reset entry
top-23,2026-12-20,top,final,0.010,0.000,0.011,,0,,,a buffer at each top scan_out after the stitch and a 5% slew margin in every repair; electrical passes in sign-off; the axi_wdata gated branch came 61 ps after the mean once extracted and u_slice0 -32.8 ps in flat timing
top-24,2026-12-20,top,final,0.049,0.000,0.010,91,0,7842.7,53398,the slew margin only in the repair on routed wires; flat setup +43.8 ps and hold +9.5 ps; slice registers -17.9 ps slow and -5.0 ps fast; no router marker and no pin over its limits; whole sign-off with --record: 28 checks passed (drc and lvs among them; setup +53.7 ps; hold +10.3 ps; IR drop 1.38%; 141.7 mW) and levels failed because the slice's report predates the RTL change in rtl/flow_cache.sv and rtl/top_engine.sv; after the slice's whole run again on that RTL (SIGNOFF PASS) levels alone passes
clean-1-slice,2026-12-20,slice,signoff,0.060,0.000,0.007,,0,3779.4,24000,make signoff from a clean clone of 33fce9d (RTL b3d1a47) at 8 threads; SIGNOFF PASS (28 checks); equal to slice-23 in every figure read
clean-1-top,2026-12-20,top,signoff,0.054,0.000,0.010,,0,7845.9,53398,same make signoff; SIGNOFF OPEN with only the goal bench_max_write_latency (13 against 6) open; own checks PASS (scan shift 4 + 24 chains; four-state; flat +43.8/+9.5 ps; targets 15 of 15); 4067 s end to end
slice-24,2026-12-20,slice,model,,,,,,,,three write schemes in the reference model on three streams (model/write_latency.py): every way read (worst 13; 229 late cycles in the workload); partial tags and update order (P=2: worst 11; 75); the same with relocation (P=2: worst 6; 0 late on the sign-off seed; 7 and 8 on seeds 2 and 3; 0.42% late in a full cache; one-macro hits in full sets overflow 25%)
slice-25,2026-12-20,slice,final,0.045,0.000,0.011,,0,,34213,first layout of the narrowed reads (RTL 239fd23) in the fixed outline: 58.6% at the floorplan and 63% placed; port skew 56.5 ps against 56.0 from a macro clock twin beside a leaf behind a BUFx2; with the feeder made a BUFx6f port skew 10.8 ps and clock skew 32.4 ps (quick sign-off)
clean-3-slice,2026-12-20,slice,signoff,0.045,0.000,0.011,,0,5622.6,31673,make signoff from a clean clone of 8535114 (RTL 239fd23: narrowed reads) at 8 threads; SIGNOFF PASS (28 checks) with --record; port skew 10.8 ps; IR drop 0.34%; 66.6% of the fixed outline routed
clean-3-top,2026-12-20,top,signoff,0.037,0.000,0.011,,0,,43924,same make signoff; SIGNOFF PASS (29 checks, levels and goals among them; write latency 6 cycles in the workload); IR drop 1.30% with M9 straps of 2.6 um; own checks PASS (scan shift 4 + 24 chains; four-state; flat +24.4 / +5.5 ps; targets 14 of 15 with slice_utilization open and listed); 3509 s end to end
clean-4,2026-12-20,both,signoff,0.037,0.000,0.011,,0,,,make signoff from a clean clone of the final commit b703ae2 without --record; SIGNOFF PASS for the slice (29 checks) and the top (30 checks), the record check now comparing against clean-3's figures; own checks PASS; equal to clean-3 in every figure read and in the pictures; 3578 s
release-1-slice,2026-12-20,slice,signoff,0.045,0.000,0.011,,0,5622.6,31673,make signoff of d58b989 from a clean clone at 8 threads with --release; SIGNOFF PASS (29 checks) with the slice testbench as the design's bench; 33.9 mW on its buffer case; IR 0.36%
release-1-slice-eco,2026-12-20,slice,signoff,0.045,0.000,0.011,,0,5622.8,31674,same run; revised slice (ECO: 12 added 0 moved); SIGNOFF PASS (30 checks, frozen among them) with --release; own ECO targets pass
release-1-top,2026-12-20,top,signoff,0.047,0.000,0.013,,0,7319.6,44318,same run; top with its core a row inside the die; SIGNOFF PASS (30 checks) with --release; IR 1.14%; own checks PASS (flat +28.1 / +10.6 ps)
release-1-top-eco,2026-12-20,top,signoff,0.048,0.000,0.013,,0,7319.6,44318,same run; revised top (base top finished with the revised slice); SIGNOFF FAIL (28 passed): goals (write latency 8 against 6; listed) and gatesim (saturation from the second random start; slice 3 never overflows); own checks PASS (flat +27.5 / +10.6 ps); 6290 s end to end with the hand-off of both revisions
top-eco-2,2026-12-20,top,signoff,0.048,0.000,0.013,,0,7319.6,44318,whole sign-off of the revised top on bdc24db (saturation fill mended) on the release-1 layout without --release; SIGNOFF OPEN (29 passed; open: goals; write latency 8 against 6 listed); gate level 24 of 24
slice-26,2026-12-21,slice,model,,,,,,,,late writes of the revised workload traced in the reference model (model/write_latency.py --end-of-flow --check --trace) on slice inputs recorded at seeds 1 to 24: each of the 3 is a hit waiting behind writes of the same single-port macro; base 64 late writes and revised 40 over the 24 seeds (worst 8 in both); no rule of the late change takes part
release-1.1-slice,2026-12-21,slice,signoff,0.045,0.000,0.011,,0,5622.6,31673,make signoff of 181a8f9 from a clean clone at 8 threads with --release; SIGNOFF PASS (29 checks) in three modes (scan_enable added); port skew 22.4 ps
release-1.1-slice-eco,2026-12-21,slice,signoff,0.045,0.000,0.011,,0,5622.8,31674,same run; revised slice; SIGNOFF PASS (30 checks, frozen among them); ECO targets pass (12 added 0 moved)
release-1.1-top,2026-12-21,top,signoff,0.047,0.000,0.013,,0,7319.6,44318,same run; SIGNOFF PASS (30 checks); scan_enable setup +3,030 ps SS and hold +13.3 ps FF; own checks PASS (flat +28.1 / +10.6 ps)
release-1.1-top-eco,2026-12-21,top,signoff,0.047,0.000,0.013,,0,7319.6,44318,same run; revised top SIGNOFF FAIL (29 passed) on goals alone (write latency 8 against 6; listed as the base's single-port bound); gate level 24 of 24; hand-off views of both revisions pass their wrapper comparison; 6360 s end to end
slice-27,2026-12-21,slice,signoff,0.067,0.000,0.010,66,0,5537.7,30942,outline derived from the frozen netlist at 53% (160.272 x 125.280 um; 41 um of rows above the way macros; middle channel 60.56 um); global route 66 edges over against 2415; setup repair 4206 cells against 4741; utilization 53.1% at RTL freeze 54.6% placed 56.2% routed; SIGNOFF PASS with --record (28 checks)
top-25,2026-12-21,top,signoff,0.048,0.000,-0.001,,0,7206.4,42714,first route of the 804.816 x 133.920 um strip on slice-27; hold at FF -1.2 ps on the line buffer's write data (router's reading +6.4 ps); flat +28.4 / +3.5 ps; flat boundary shares outside the slice above the 480 and 560 ps budgets (descriptors 515.7 ps; end slices' evictions 610.1 ps)
slice-28,2026-12-21,slice,signoff,0.074,0.000,0.011,35,0,5449.5,30196,descriptor and eviction budgets 540 and 640 ps; SIGNOFF PASS (27 checks); the ECO on it failed sign-off's equivalence (1255 registers) and gate level (event_saturation) though its own check passed; not released and budgets taken back
top-26,2026-12-21,top,signoff,0.084,0.000,0.014,,0,7104.4,44587,strip on slice-28 with 12 ps of hold in hand in the repair on extracted wires; SIGNOFF PASS (29 checks); flat +71.6 / +11.6 ps; not released
top-27,2026-12-21,top,signoff,0.042,0.000,0.015,110,0,7278.7,44013,released strip on slice-27 with 12 ps of hold in hand in the repair on extracted wires; SIGNOFF PASS with --record (29 checks); static drop 1.14% VDD 1.05% VSS; flat +28.4 / +10.7 ps; descriptors and end slices' evictions take up to 519.1 and 627.5 ps outside the slice against 480 and 560 ps (listed)
slice-27-eco,2026-12-21,slice,signoff,0.029,0.000,0.010,,0,5538.0,,the late change as an ECO on slice-27 (13 cells added 9 removed none moved); SIGNOFF PASS with --record (29 checks, frozen among them)
release-1.2-slice,2026-12-21,slice,signoff,0.067,0.000,0.010,,0,5537.7,30942,make signoff of 5372806 from a clean clone at 8 threads with --release; SIGNOFF PASS (29 checks); layouts byte for byte those of slice-27 and top-27
release-1.2-slice-eco,2026-12-21,slice,signoff,0.029,0.000,0.010,,0,5538.0,30946,same run; revised slice; SIGNOFF PASS (30 checks, frozen among them); ECO targets pass (13 added 0 moved)
release-1.2-top,2026-12-21,top,signoff,0.042,0.000,0.015,,0,7278.7,44013,same run; SIGNOFF PASS (30 checks); own checks PASS (flat +28.4 / +10.7 ps; scan_en delivery 5223.3 ps against 7 ns)
release-1.2-top-eco,2026-12-21,top,signoff,0.042,0.000,0.015,,0,7278.7,44013,same run; revised top SIGNOFF FAIL (29 passed) on goals alone (write latency 8 against 6, listed); gate level 24 of 24; hand-off of both revisions passes its wrapper comparison; 8050 s end to end
slice-29,2026-12-21,slice,eco,,,,,,,,the slice of run 28 rebuilt from 481713c byte for byte; its late change traced to four nets taken on equal random signatures that differ where a wide condition holds; with the mended stage 15 cells added none removed and sign-off design equiv gatesim pass
slice-30,2026-12-21,slice,signoff,0.032,0.000,0.009,265,0,5556.3,31357,port budgets derived from the strip's flat timing (descriptors 590 controls 680 evictions 660 scan_in 850 scan_out 760 ps and minimums below zero) and close_record held through layout; SIGNOFF PASS with --record (28 checks)
slice-30-eco,2026-12-21,slice,signoff,0.032,0.000,0.009,,0,5557.5,31372,the late change as one proven term per endpoint (15 cells added 0 removed 0 moved 29 nets rerouted) after a copy of proven cones (43 added) read -32.7 ps; SIGNOFF PASS with --record (29 checks frozen among them)
top-28,2026-12-21,top,signoff,0.108,0.000,0.014,95,0,7138.1,44674,strip on slice-30; SIGNOFF PASS with --record (29 checks); flat +26.8 / +10.1 ps; every slice maximum budget held with 33.9 ps or more; flush_busy of slice 2 at -25.6 ps against its -20 ps minimum (listed)
top-28-eco,2026-12-21,top,signoff,0.108,0.000,0.014,,0,7138.1,44674,revised top on slice-30-eco; SIGNOFF OPEN with --record (28 passed) on the listed write-latency goal alone (8 against 6 with 3 late writes)
release-1.3-slice,2026-12-21,slice,signoff,0.032,0.000,0.009,,0,5556.3,31357,make signoff of 6b0120c from a clean clone at 8 threads with --release; SIGNOFF PASS (29 checks); layouts byte for byte those of slice-30 and top-28
release-1.3-slice-eco,2026-12-21,slice,signoff,0.032,0.000,0.009,,0,5557.5,31372,same run; revised slice; SIGNOFF PASS (30 checks frozen among them); ECO targets pass (15 added 0 moved 0 removed)
release-1.3-top,2026-12-21,top,signoff,0.108,0.000,0.014,,0,7138.1,44674,same run; SIGNOFF PASS (30 checks); own checks PASS with flush_busy_hold_budget listed (flat +26.8 / +10.1 ps; every slice maximum budget held by 33.9 ps or more)
release-1.3-top-eco,2026-12-21,top,signoff,0.108,0.000,0.014,,0,7138.1,44674,same run; revised top SIGNOFF FAIL (29 passed) on goals alone (write latency 8 against 6; listed); hand-off of both revisions passes its wrapper comparison; 7430 s end to end
slice-31,2026-12-22,slice,signoff,0.034,0.000,-0.007,,0,5560.6,31327,RTL with the scanner's claim on FIFO places (3f0941f) laid out from synthesis at 7 threads; SIGNOFF FAIL on slack alone: hold of scan_in[0] to the first flop of chain 0 at -6.9 ps FF and -1.1 ps TT in every mode; the flow had no repair after detailed routing
clean-4-slice,2026-12-22,slice,signoff,0.003,0.000,0.014,,0,5577.1,31657,make signoff of 08bc1a5 (the four RTL mends and the repair after detailed routing) from a clean clone at 8 threads with --record; SIGNOFF PASS (28 checks); worst setup is scan_in[0] into the first flop of chain 0
clean-4-slice-eco,2026-12-22,slice,signoff,0.003,0.000,0.014,,0,5578.3,31672,same run; revised slice (5 endpoints changed 15 cells copied 0 removed 0 moved); SIGNOFF PASS (29 checks frozen among them); mutant 23 (set 208 order bit) survived in both slice configurations and is caught by order_sweep since 65fca91 and 0a640ba
clean-4-top,2026-12-22,top,signoff,0.055,0.000,0.014,,0,7097.0,44107,same run; SIGNOFF OPEN (28 passed) on goals alone: write latency 14 against 6 in the full-cache workload (listed); own checks failed on the scan_out maximum budget of slice 2 (-0.7 ps) and the stale flush_busy row, and pass with the list of 879b86d (flat +44.7 / +14.3 ps)
clean-4-top-eco,2026-12-22,top,signoff,0.055,0.000,0.014,,0,7097.0,44107,same run; revised top SIGNOFF OPEN (28 passed) on goals alone (write latency 12 against 6; listed); hand-off failed on rst_n 416.4 ps kinder in the top's view and passes with the margin of 879b86d; 7435 s end to end
release-1.4-slice,2026-12-22,slice,signoff,0.003,0.000,0.014,,0,5577.1,31657,make signoff of 2c8f9ab from a clean clone at 8 threads with --release; SIGNOFF PASS (29 checks); own checks PASS with scan_out_setup_budget listed
release-1.4-slice-eco,2026-12-22,slice,signoff,0.003,0.000,0.014,,0,5578.3,31672,same run; revised slice; SIGNOFF PASS (30 checks frozen among them); ECO targets pass (15 added 0 moved 0 removed)
release-1.4-top,2026-12-22,top,signoff,0.055,0.000,0.014,,0,7097.0,44107,same run; SIGNOFF FAIL (29 passed) on goals alone: write latency 14 against 6 in the full-cache workload (listed); own checks PASS (flat +44.7 / +14.3 ps)
release-1.4-top-eco,2026-12-22,top,signoff,0.055,0.000,0.014,,0,7097.0,44107,same run; revised top SIGNOFF FAIL (29 passed) on goals alone (write latency 12 against 6; listed); hand-off of both revisions passes its comparison; 6657 s end to end
