run,date,commit,stage,wns_clk_ns,tns_clk_ns,wns_hclk_ns,hold_ns,overflow,drc,cell_area_um2,util_pct,note
place_first,2026-12-19,uncommitted,place,0.095,0.000,3.494,-0.300,0.0996,-,1310013,60.3,first full-size placement and 35134 supply pins left open
place_supply,2026-12-19,uncommitted,place,0.095,0.000,3.494,-0.300,0.0996,-,1310013,60.3,supply pins joined after repair
place_rtl2,2026-12-19,uncommitted,place,0.141,0.000,3.134,-0.300,0.0990,-,1307163,60.3,later RTL with 61807 cells and flow-ci passing
place_rtl3,2026-12-19,uncommitted,place,0.118,0.000,4.298,-0.300,0.0993,-,1306990,60.3,RTL with 61524 cells
place_rtl4,2026-12-19,uncommitted,place,-0.016,-0.016,3.483,-0.300,0.0981,-,1301262,60.2,RTL with the AHB reset crossed from an hclk register
scan_stitch_first,2026-12-20,uncommitted,scan_stitch,-7.303,-53057.580,-,-,-,-,1316870,61.0,scan_en buffered by repair_design in eleven levels and timed across the clock crossing bound
scan_stitch_tree,2026-12-20,uncommitted,scan_stitch,-0.480,-3.000,-,-,-,-,1328818,61.0,eight chains and a four-level scan enable tree built by location
cts_first,2026-12-20,uncommitted,cts,-0.180,-0.400,-,0.050,-,-,1475031,65.0,own root buffers and pad rounds; clk 2.035 to 2.637 ns and skew 0.603 ns
cts_pad_floor,2026-12-20,uncommitted,cts,0.000,0.000,-,0.050,-,-,1470207,65.0,pad counts rounded down; clk 1.784 to 2.353 ns and skew 0.569 ns
rtl_margin,2026-12-20,04ed54b,place,0.391,0.000,-,-,-,-,1354049,-,RTL with carry-save multipliers and one more stage in the wire transforms
grt_via_rows,2026-12-20,uncommitted,grt,-0.843,-171.110,-,-,21937,-,-,65.0,probe of five rounds; rail to strap via rows wall off Metal2 to Metal4 under every Metal5 strap
grt_short_stacks,2026-12-20,uncommitted,grt,-,-,-,-,1837,-,-,65.0,probe of five rounds after the via rows became short stacks; rest over the middle SRAM row
grt_no_repair,2026-12-20,uncommitted,grt,-2.260,-191.620,-,-0.180,0,-,1470816,65.0,ten rounds to no overflow; no timing repair; 276 slew misses on the test_mode net and SRAM inputs
grt_repair,2026-12-20,uncommitted,grt,-1.910,-24.440,-,-0.080,0,-,1494549,65.0,test_mode tree and clock fanout split; repair ended at -0.50 ns and legalization left -1.91 ns on a chain of 25 rebuffer cells
r2_cts,2026-12-20,f59b6db,cts,0.000,0.000,-,0.050,-,-,-,-,second back-end pass; clk insertion 2.450 ns and skew 0.569 ns by scripts/report_clock_tree.tcl
r2_grt,2026-12-20,f59b6db,grt,-0.220,-0.290,-,-,0,-,-,-,second back-end pass; no overflow; setup after repair at global route
power_cts,2026-12-20,uncommitted,cts,-,-,-,-,-,-,-,-,power_report on the first clock-tree database: idle 1.830 mW one group 37.764 mW full load 71.490 mW at the typical corner
final_first,2026-12-20,uncommitted,final,-1.283,-11.420,-,-0.260,0,0,1470900,65.0,routed from the global route without timing repair; extracted slack; sign-off placement grid macros routing antenna pass
cts_fanout,2026-12-20,uncommitted,cts,-0.010,-0.010,-,0.050,-,-,1475782,65.0,clock nets over fanout 8 split before the pad rounds and test_mode given a tree; clk 1.773 to 2.342 ns and skew 0.569 ns
final_second,2026-12-20,uncommitted,final,-1.480,-14.040,-,-0.120,0,0,1494600,65.0,repaired global route; extracted slack; 29 setup endpoints behind a rebuffer string; sign-off layout groups pass
r2_signoff,2026-12-20,f59b6db,final,-0.724,-3.286,-,-0.329,0,-,-,65.0,full sign-off run on the second pass; 14 setup endpoints behind long nets; hold -0.297 ns fast; gate-level test_mode run fails on the synthesized netlist; LVS and routing pass; the decks extra0 and extra4 were stopped after 3.5 hours
eco_second,2026-12-20,f59b6db,eco,-0.420,-0.469,-,0.017,0,0,-,65.0,ECO on the r2 final with the sign-off's SPEF; sign-off slack group on the new final; hold met at every corner
r3_place,2026-12-20,3adca58,place,0.000,0.000,-,-,-,-,1369603,60.0,third pass; registered clock-gate enables in u_engine and u_roi; short supply via stacks from the grid stage
r3_scan_stitch,2026-12-20,3adca58,scan_stitch,-0.800,-3.280,-,-,-,-,1389209,61.0,third pass; chains stitched by location
r3_cts,2026-12-20,3adca58,cts,0.000,0.000,-,0.050,-,-,1553091,65.0,third pass; clk insertion 2.564 ns and skew 0.564 ns by scripts/report_clock_tree.tcl (placement parasitics); 714 hold buffers
r3_grt,2026-12-20,3adca58,grt,0.000,0.000,-,0.010,0,-,1559226,65.0,third pass; no overflow; -0.75 ns before repair
r3_drt,2026-12-20,3adca58,drt,-,-,-,-,0,0,-,65.0,third pass; 0 router markers and 0 antenna violations; 87 minutes on 8 threads
r3_signoff,2026-12-20,3adca58,final,-0.949,-5.305,-,-0.067,0,-,-,65.0,full sign-off run on the third pass stopped after 85 minutes by a kill meant for the second pass; through sdc: 130 slew and 45 capacitance pins over and clock pin slew 525 ps; LVS routing antenna grid placement pass; rtl gatesim mutants ir power and the decks did not report
r3eco_check,2026-12-20,6644b33,eco,-0.504,-0.902,-,0.009,0,0,-,65.0,ECO round on the third pass's final; sign-off slack electrical and clocks groups; hold met at every corner; 105 slew and 34 capacitance pins over
r4_place,2026-12-20,7f0dbc5,place,0.000,0.000,-,-,-,-,1371145,60.0,fourth pass; register clock gates with their test enable tied low until stitching
r4_scan_stitch,2026-12-20,7f0dbc5,scan_stitch,-0.540,-3.960,-,-,-,-,1389441,61.0,fourth pass; 182 register clock gates join the scan enable tree
r4_cts,2026-12-20,7f0dbc5,cts,0.000,0.000,-,0.040,-,-,1551059,65.0,fourth pass; clk insertion 2.534 ns and skew 0.568 ns on placement estimates
r4_grt,2026-12-20,7f0dbc5,grt,0.000,0.000,-,-0.070,0,-,1558630,65.0,fourth pass; no overflow; -0.25 ns before repair
r4_drt,2026-12-20,7f0dbc5,drt,-,-,-,-,0,0,-,65.0,fourth pass; 0 router markers and 0 antenna violations
r4_gatesim_grt,2026-12-20,7f0dbc5,grt,-,-,-,-,-,-,-,-,sign-off gatesim on the synthesized and global-route netlists; 24 of 24 items including test_mode
r4_signoff,2026-12-20,7f0dbc5,final,-1.244,-2.066,-,-0.155,0,-,-,65.0,sign-off of the fourth pass without the kit's decks and the RTL-only mutants and coverage; IR 0.35% VDD and 0.10% VSS; gatesim 24 of 24
r4_clock_tree_final,2026-12-20,7f0dbc5,final,-,-,-,-,-,-,-,-,scripts/report_clock_tree.tcl on the routed fourth pass with the sign-off's slow SPEF; clk insertion 3.255 ns and skew 1.204 ns
r4_power_final,2026-12-20,7f0dbc5,final,-,-,-,-,-,-,-,-,scripts/power_report on the routed fourth pass with the sign-off's typical SPEF: idle 2.051 mW one group 40.797 mW full load 76.978 mW (2.7% and 53.0%); 99.4% of flops gated
r4_scan_shift,2026-12-20,7f0dbc5,final,-,-,-,-,-,-,-,-,scripts/scan_shift_sim on the final netlist: 8 chains shift (7 x 1651 or 1652 on clk and 131 on hclk)
r4_reset_xcheck,2026-12-20,7f0dbc5,rtl,-,-,-,-,-,-,-,-,scripts/reset_xcheck: no control output unknown after reset
r4_record,2026-12-20,7f0dbc5,final,-1.244,-,-,-0.155,-,-,1558800,-,signoff run --record on the fourth pass (placement grid parasitics slack clocks electrical ir power goals); wrote runs/signoff.csv
r4_rtlcheck,2026-12-20,7f0dbc5,final,-,-,-,-,-,-,-,-,sign-off rtl group on the fourth pass's final with hresetn declared asynchronous in design.json: 7 of 7; 61 compare points on random simulation only
r5_grt,2026-12-20,3b419ee,grt,0.000,0.000,-,-0.070,0,-,1558629,65.0,fifth pass with the 40 um middle gap; -0.25 ns before repair; clk 2.939 ns insertion and 0.929 ns skew at global route; stopped in detailed routing
r6_place,2026-12-20,31cb7a7,place,0.000,0.000,-,-,-,-,1371191,60.0,sixth pass; spectrum SRAMs 160 um apart; stages to global route on four threads
r6_scan_stitch,2026-12-20,31cb7a7,scan_stitch,-1.040,-4.360,-,-,-,-,1389255,61.0,sixth pass
r6_cts,2026-12-20,31cb7a7,cts,0.000,0.000,-,0.050,-,-,1553625,65.0,sixth pass; 454 clock pads; report_clock_latency 1.79 to 2.54 ns on placement estimates
r6_grt,2026-12-20,31cb7a7,grt,0.000,0.000,-,0.000,0,-,1556855,65.0,sixth pass; -0.15 ns before repair; clk 2.728 ns insertion and 0.717 ns skew at global route
r7_grt,2026-12-20,uncommitted,grt,-0.080,-0.080,-,-0.010,0,-,1556216,65.0,register clock gates moved up their unit's tree on the sixth pass's placement; clk 2.845 ns and 0.822 ns at global route; not kept
r6_drt,2026-12-20,31cb7a7,drt,-,-,-,-,0,0,-,65.0,sixth pass; detailed route 30 min on eight threads; 0 router markers and 0 antenna violations after one repair round
r6_signoff,2026-12-20,31cb7a7,final,0.000,0.000,-,-0.055,0,927,-,65.0,full sign-off of the sixth pass on eight workers; setup met; hold -0.055 ns on 21 endpoints (fast); 67 slew and 14 capacitance pins over (slow); clock pin slew 295 ps on 31 pins; back-end deck 607 M1.b and 320 M1.e; every other deck 0 markers (extra0 and extra4 after 3.3 hours); main process killed by the out-of-memory killer before its verdict
r6_eco,2026-12-20,31cb7a7,eco,0.012,0.000,-,0.045,0,-,1560513,65.2,ECO of 31cb7a7 (repair_design sizing hold) on the sixth pass with its sign-off SPEF; setup and hold met; 89 slew and 13 capacitance pins over; layout groups gatesim IR 0.43% and LVS pass
r6_eco2,2026-12-20,f35db0e,eco,0.001,0.000,-,0.046,0,-,-,65.2,ECO with driver buffers on 44 long nets after repair_design; setup and hold met; 47 slew and 0 capacitance pins over (slow); clock pin slew 248 ps
r6_eco2_clock_tree,2026-12-20,f35db0e,eco,-,-,-,-,-,-,-,-,scripts/report_clock_tree.tcl on the r6_eco2 final with the sign-off's slow SPEF; clk insertion 2.993 ns and skew 0.918 ns
r6_eco2_scan_shift,2026-12-20,f35db0e,eco,-,-,-,-,-,-,-,-,scripts/scan_shift_sim on the r6_eco2 final netlist: 8 chains shift (11563 flops on clk and 131 on hclk)
r8_place,2026-12-20,f0a53fb,place,0.000,0.000,-,-,-,-,1371191,60.0,eighth pass; Metal5 rail straps centred on their rails; placement equal to the sixth pass's
r8_cts,2026-12-20,f0a53fb,cts,0.000,0.000,-,0.050,-,-,1553625,65.0,eighth pass; 454 clock pads
r8_grt,2026-12-20,f0a53fb,grt,0.000,0.000,-,0.020,0,-,1556924,65.0,eighth pass; no overflow
r8_drt,2026-12-20,f0a53fb,drt,-,-,-,-,0,0,-,65.0,eighth pass; detailed route 25 min on eight threads; two antenna rounds; 0 router markers and 0 antenna violations
r8_signoff,2026-12-20,f0a53fb,final,0.000,0.000,-,-0.091,0,0,-,65.2,full sign-off of the eighth pass on eight workers; setup met; hold -0.091 ns (slow) and -0.064 ns on 11 endpoints (fast); 62 slew and 20 capacitance pins over (slow); clock pin slew 309 ps on 32 pins; back-end extra1 extra2 extra5 and wells decks 0 markers; front-end extra0 extra3 and extra4 decks unfinished when the run was stopped
r8_eco,2026-12-20,6855e74,eco,0.090,0.000,-,-0.106,0,-,1563180,65.3,ECO of 6855e74 on the eighth pass (52 driver buffers; sizing; 213 hold buffers) and sign-off of every check but the decks with --record; setup met; hold -0.106 ns on 2 and -0.011 ns on 1 u_ict_ram0 data inputs (slow and typical) and fast met; 1 slew pin (SRAM data input) and 0 capacitance pins over; clock pin slew 302 ps on 32 pins
r8_eco_clock_tree,2026-12-20,6855e74,eco,-,-,-,-,-,-,-,-,scripts/report_clock_tree.tcl on the r8_eco final with the sign-off's slow SPEF; clk insertion 2.969 ns and skew 0.901 ns; hclk 1.037 ns and 0.562 ns
r8_eco_scan_shift,2026-12-20,6855e74,eco,-,-,-,-,-,-,-,-,scripts/scan_shift_sim on the r8_eco final netlist: 8 chains shift (11563 flops on clk in 7 and 131 on hclk)
r8_reset_xcheck,2026-12-20,6855e74,rtl,-,-,-,-,-,-,-,-,scripts/reset_xcheck: no control output unknown after reset
r8_eco_views,2026-12-20,6855e74,eco,-,-,-,-,-,-,-,-,flow/views.tcl on the r8_eco final: LEF netlist SDC and SPEF and Liberty for slow and fast each in a session of its own; all seven written
r8_eco_power,2026-12-20,6855e74,eco,-,-,-,-,-,-,-,-,scripts/power_report on the r8_eco final with the sign-off's typical SPEF: idle 1.837 mW one group 40.304 mW full load 76.210 mW (2.4% and 52.9%); 99.4% of flops gated
r8_eco_pass2,2026-12-20,362d370,eco,0.090,0.000,-,0.050,0,0,-,65.3,second ECO pass on the r8_eco database timed with its own extraction: 26 hold buffers and 1 SRAM pin buffer; own extraction after routing hold +0.052 slow +0.069 typ +0.050 fast; sign-off figures from r8_verdict
r8_verdict,2026-12-20,8ade6c9,final,0.090,0.000,-,0.050,0,0,-,65.3,full signoff run with --record on the r8_eco_pass2 final on eight workers from 18:06 to 21:20: SIGNOFF OPEN with 27 checks passed; clocks (302 ps on 32 pins) and electrical (1 SRAM slew pin) open; every kit deck 0 markers; density not run; see the record Sign-off verdict
r8_eco_pass2_clock_tree,2026-12-20,8ade6c9,eco,-,-,-,-,-,-,-,-,scripts/report_clock_tree.tcl on the r8_eco_pass2 final with the sign-off's slow SPEF; clk insertion 2.969 ns and skew 0.901 ns (tree unchanged by the ECO)
r8_eco_pass2_scan_shift,2026-12-20,8ade6c9,eco,-,-,-,-,-,-,-,-,scripts/scan_shift_sim on the r8_eco_pass2 final netlist: every chain shifts
r8_eco_pass2_power,2026-12-20,8ade6c9,eco,-,-,-,-,-,-,-,-,scripts/power_report on the r8_eco_pass2 final with the sign-off's typical SPEF: idle 1.837 mW one group 40.305 mW full load 76.213 mW (2.4% and 52.9%); 99.4% of flops gated
r8_eco_pass2_views,2026-12-20,8ade6c9,eco,-,-,-,-,-,-,-,-,flow/views.tcl on the r8_eco_pass2 final: LEF netlist SDC and SPEF and Liberty for slow and fast each in a session of its own; all seven written
r9_cts,2026-12-20,362d370,cts,0.000,0.000,-,0.040,-,-,1556942,65.0,ninth pass on the eighth pass's placement on four threads; 41 leaf groups shared out again (856 sinks) and 85 wide leaves split; 501 clock pads; fitted wire values; clk 1.874 to 2.537 ns on placement estimates
r9_grt,2026-12-20,362d370,grt,-0.070,-0.150,-,-0.010,0,-,1562106,65.0,ninth pass; -0.37 ns before repair; clk 2.645 ns insertion and 0.716 ns skew at global route; 6 clock pins over 150 ps by estimate (1 register) against 44 on r8_grt
r9_drt,2026-12-20,362d370,drt,-,-,-,-,0,0,-,65.0,ninth pass; detailed route on four threads 85 min with one antenna round (18 diodes); 0 router markers and 0 antenna violations
r9_preeco,2026-12-20,6416dd2,final,0.082,0.000,-,-0.004,0,-,-,65.0,signoff run --only parasitics clocks slack electrical on the ninth pass's final before its ECO; clock pin slew 162 ps on 1 pin at typical (32 pins and 302 ps on the eighth); hold -0.004 ns fast on 2 endpoints; 28 slew and 6 capacitance pins over
r9_clock_tree,2026-12-20,6416dd2,final,-,-,-,-,-,-,-,-,scripts/report_clock_tree.tcl on the ninth pass's final before its ECO with the sign-off's slow SPEF; clk insertion 3.025 ns and skew 1.005 ns; latest sinks behind a split leaf on the twiddle multiplier
r8_eco_pass3,2026-12-20,6416dd2,eco,0.090,0.000,-,0.050,0,0,-,65.3,the second ECO pass run again on the r8_eco_pass2 database: 2 SRAM pin buffers and 1 hold buffer; signoff run --only parasitics slack electrical clocks corners routing antenna lvs equiv structure: slack and electrical pass; every slew and capacitance limit met (the check fails only on the pending electrical row that this final no longer needs); clock pin slew 302 ps on 32 pins; LVS passes
r10_grt,2026-12-20,uncommitted,grt,-0.020,-0.020,-,-0.020,0,-,-,65.0,the ninth pass with wide leaves on the latest branch kept whole (1 of 85 by placement estimates); clk 2.748 ns insertion and 0.819 ns skew at global route against 2.645 and 0.716 on r9_grt; not kept
r9_eco,2026-12-20,6416dd2,eco,0.081,0.000,-,0.035,0,0,-,65.3,two ECO passes of 6416dd2 on the ninth pass (7 driver buffers and 71 SRAM pin buffers and 110 hold buffers; then 7 hold buffers); signoff run --only parasitics slack electrical clocks corners routing antenna lvs equiv structure: slack and LVS pass; every slew and capacitance limit met (the check fails only on the pending electrical row); clock pin slew 162.66 ps on 1 pin
r9_eco_clock_tree,2026-12-20,6416dd2,eco,-,-,-,-,-,-,-,-,scripts/report_clock_tree.tcl on the r9_eco final with the sign-off's slow SPEF; clk insertion 2.981 ns and skew 0.963 ns; hclk 1.120 ns and 0.531 ns
r9_eco_scan_shift,2026-12-20,6416dd2,eco,-,-,-,-,-,-,-,-,scripts/scan_shift_sim on the r9_eco final netlist: 8 chains shift (11563 flops on clk in 7 and 131 on hclk)
r9_eco_power,2026-12-20,6416dd2,eco,-,-,-,-,-,-,-,-,scripts/power_report on the r9_eco final with the sign-off's typical SPEF: idle 1.877 mW one group 40.589 mW full load 76.745 mW (2.4% and 52.9%); 99.4% of flops gated
r11_grt,2026-12-20,uncommitted,grt,-0.240,-0.240,-,0.030,0,-,-,65.0,the ninth pass with clock_branch_sink_buffers set to 1 (the rule is committed beside this row and set to 0): 61 far sinks on branch nets buffered; clk 2.595 ns insertion and 0.678 ns skew at global route (r9_grt 2.645 and 0.716); no register clock pin over 150 ps by estimate; hold -0.68 ns before repair and setup -0.24 ns after
fp_fixed,2026-12-20,uncommitted,place,-,-,-,-,-,-,1079798,52.95,the frozen RTL placed with the outline fixed as numbers (core 2341.92 x 1674.54 um at 22.56 15.12; die 2387.04 x 1704.78 um = 4069378 um2); floorplan check passes and fails on a copy with the die widened to 2400 um (die and die-area lines); the outline equals the eighth pass's
mutants_check,2026-12-20,f6890f8,function,-,-,-,-,-,-,-,-,signoff run --only mutants with the main bench: all modules 26 of 30 caught and control 15 of 20; survivors 3 8 10 23 95 100 104 105 110
mutants_check_extra,2026-12-20,f6890f8,function,-,-,-,-,-,-,-,-,signoff run --only mutants with the idle checks as an extra bench (tb/decon_idle_checks.sv): all modules 26 of 30 and control 17 of 20; mutants 100 (u_iwt root gate open while idle) and 110 (u_oct_ram0 enabled without a write) caught by the idle run; survivors 3 8 10 23 95 104 105; an extra bench does not count at a release
r12_cts,2026-12-20,uncommitted,cts,0.000,0.000,-,0.040,-,-,-,65.0,first pass of the clock trunk (four buf_16 stages to four taps from the pin; 77 clock gate copies by region and by 256 sinks at the centre of their loads) on the ninth pass's placement; clk 2.023 to 2.595 ns (skew 0.572) on placement estimates after pads; a variant with every gate fixed at its tap read 3.27 ns before pads and was dropped
r12_grt,2026-12-20,uncommitted,grt,0.000,0.000,-,0.040,0,-,-,65.0,r12_cts routed globally: setup -0.97 ns before repair; clk 2.054 to 2.979 ns (skew 0.925) at global route; the latest sink sits behind a split buffer whose net crosses the delay-line SRAM (0.48 ns in one stage)
r13_cts,2026-12-20,uncommitted,cts,-,-,-,-,-,-,-,65.0,r12 with at most 64 registers a gate copy (168 copies): clk 2.024 to 2.594 ns on placement estimates; no gain over 256 and not kept
eq_r12,2026-12-20,uncommitted,grt,-,-,-,-,-,-,-,-,signoff run --only equiv structure crossings on the r12_grt database: all pass with the 77 clock gate copies (equiv compared with scan_en 0)
r14_cts,2026-12-20,uncommitted,cts,0.000,0.000,-,0.030,-,-,-,65.0,r12 with gate copies kept apart above and below the delay-line SRAM (106 copies) and every sink on a branch net grouped behind a leaf buffer: clk 1.961 to 2.522 ns (skew 0.561) on placement estimates; 0 clock pins on branch nets
r14_grt,2026-12-20,uncommitted,grt,0.000,0.000,-,0.040,0,-,-,65.0,r14_cts routed globally: setup -0.33 ns before repair; clk 1.980 to 2.744 ns (skew 0.764) at global route against 2.645 and 0.716 on r9_grt; the latest sink sits behind five pads set on placement estimates (u_axis_in root gate) and the earliest is an SRAM clock pin; not routed
r15_grt,2026-12-21,uncommitted,grt,0.000,0.000,-,0.040,0,-,-,65.0,r14 with the pads judged on global-route parasitics in the tree stage (window 0.4 ns): clk 2.011 to 2.580 ns there; after the global-route stage clk 2.002 to 2.607 ns (skew 0.605); setup -0.34 ns before repair; not kept
r16_grt,2026-12-21,uncommitted,grt,0.000,0.000,-,0.040,0,-,-,65.0,r15 with a pad window of 0.3 ns: clk 2.117 to 2.591 ns (skew 0.475) at global route against 2.645 and 0.716 on r9_grt; 14 stages to the latest sink (u_engine twiddle multiplier behind a root gate copy above the delay-line SRAM); setup -1.14 ns before repair and 0 after; hold +0.04 ns; 0 clock pins on branch nets; own clock tree check passes
r9_eco_branch,2026-12-21,c8dc1ef,eco,-,-,-,-,-,-,-,-,scripts/report_clock_tree.tcl on the r9_eco final (placement estimates): 58 register clock pins on branch nets and the check fails as it must; skew 0.714 ns
r16_power,2026-12-21,c8dc1ef,grt,-,-,-,-,-,-,-,-,scripts/power_report --stage place on the r16_grt database with placement parasitics: idle 3.786 mW one group 42.486 mW full load 78.613 mW (4.8% and 54.0%); 99.4% of flops gated; passes
ci_c8dc1ef,2026-12-21,c8dc1ef,ci,-,-,-,-,-,-,-,-,.ci/run from a fresh clone with an empty HOME: ci 4 passed 0 failed (model self-test; function sign-off with the idle extra bench; flow through global placement with the fixed-outline floorplan check; early sign-off)
r9_eco_integration,2026-12-21,9663a4a,eco,-,-,-,-,-,-,-,-,scripts/integration_figures on the r9_eco final with its own sign-off extraction (signoff/eco): outline pins straps SRAM ties clock insertion and pin slew and port slack tables of the integration notes; clk 2.018 to 2.981 ns slow and 0.848 to 1.428 ns fast; fails on a missing or truncated SPEF and on the extraction of another final
r17_grt,2026-12-21,uncommitted,grt,-0.030,-0.030,-,0.050,0,-,-,65.0,r16 with the north taps moved west beside the delay-line SRAM's halo on the band's centre line (north arms 438 um and south 585 um): clk 2.079 to 2.572 ns (skew 0.493) at global route against 2.117 to 2.591 on r16_grt; no gain that would pay for unequal arms; not kept
r18_cts,2026-12-21,uncommitted,cts,-,-,-,-,-,-,-,65.0,r16 with the tree builder replaced by bisection trees of eights below every tap and gate (1728 buffers; every load below one driver at one depth): clk 1.089 to 3.613 ns before pads on global-route parasitics; 240 leaves wider than 200 um split; stopped in the tree stage and not kept
r19_grt,2026-12-21,uncommitted,grt,-0.030,-0.030,-,0.050,0,-,-,65.0,r16 with each root gate copy that drives only register gates (37 of them) driving them through one buf_16 beside it instead of a two-level tree: clk 2.051 to 2.507 ns (skew 0.456) at global route against 2.117 to 2.591 (0.475) on r16_grt; routing started on four threads and stopped once the trunk of r16 had met both limits routed (rel1_routed_clock_tree); not kept
rel1_cts,2026-12-21,c8dc1ef,cts,0.000,0.000,-,0.030,-,-,-,65.0,make signoff THREADS=8 from a clean clone of c8dc1ef with build/ on an empty folder: every stage from synthesis; the tree stage equals r16 (106 gate copies; 286 62 and 2 pads; clk 2.121 to 2.581 ns on global-route parasitics)
rel1_grt,2026-12-21,c8dc1ef,grt,0.000,0.000,-,0.040,0,-,-,65.0,clean-checkout run: setup -1.14 ns before repair and 0 after; clk 2.117 to 2.591 ns (skew 0.475) at global route by scripts/report_clock_tree.tcl; equal to r16_grt
rel1_drt,2026-12-21,c8dc1ef,drt,-,-,-,-,0,0,-,65.0,clean-checkout run: detailed route on eight threads in 52 min with one antenna round (1 diode); 0 router markers and 0 antenna violations
rel1_routed_clock_tree,2026-12-21,c8dc1ef,routed,-,-,-,-,-,-,-,-,scripts/report_clock_tree.tcl on the clean-checkout run's routed database before its ECO with the sign-off's slow SPEF (make routed-parasitics): clk 2.019 to 2.574 ns (skew 0.555) and hclk 0.695 to 1.115 ns; 0 clock pins on branch nets; CLOCK TREE CHECK PASSED (limits 2.7 and 0.6 ns)
rel1_routed_subset,2026-12-21,c8dc1ef,routed,0.261,0.000,-,-0.032,0,0,-,65.0,signoff run --only parasitics clocks slack electrical on the routed database before its ECO: clock pin slew met (the pending slew row has nothing left to hold and fails for that); setup +0.261 ns; hold -0.032 ns fast on 2 SRAM address endpoints; 179 slew pins over (worst clock_gate_copy93/SCE 4.962 ns against 2.507 at slow) and 4 capacitance pins (352 fF against 300)
rel1_routed_power,2026-12-21,c8dc1ef,routed,-,-,-,-,-,-,-,-,scripts/power_report on the routed database before its ECO with the sign-off's typical SPEF: idle 3.766 mW one group 42.092 mW full load 77.849 mW (4.8% and 54.1%); 99.4% of flops gated; passes
rel1_routed_scan_shift,2026-12-21,c8dc1ef,routed,-,-,-,-,-,-,-,-,scripts/scan_shift_sim on the routed netlist before its ECO: 8 chains shift (11563 flops on clk in 7 and 131 on hclk); passes
rel1_eco,2026-12-21,c8dc1ef,eco,-,-,-,-,-,-,-,-,"clean-checkout run: ECO pass 1 (6 driver buffers,  67 SRAM pin buffers,  51 hold buffers,  10 diodes; hold +0.044 ns fast by its own extraction) then pass 2 stopped in detailed route with DRT-0206 (checkConnectivity) on two clock trunk nets with the double-width rule; make signoff went on to rebuild the ECO for the next step and was stopped; no final"
r9_eco_views,2026-12-21,c8dc1ef,eco,0.081,0.000,-,0.035,-,-,-,-,make views and make check-views on the r9_eco final: nine views (GDS LEF netlist SPEF and Liberty at slow and fast and SDC for func and shift); VIEWS CHECK PASS 329 of 329 port checks on 183 pins; fails on a truncated or missing Liberty view and on one with arcs removed; flat timing of the views equals the sign-off's slack; see the record Hand-off views
ci_a70900c,2026-12-21,a70900c,ci,-,-,-,-,-,-,-,-,.ci/run from a fresh clone with an empty HOME: ci 4 passed 0 failed
rel1_final,2026-12-21,ef5d806,eco,0.000,0.000,-,0.050,0,-,-,65.3,"clean-checkout run resumed on ef5d806 from its routed stage (every earlier stage kept by content): ECO pass 1 (6 driver buffers,  67 SRAM pin buffers,  51 hold buffers; the 6 trunk nets routed again without their rule) and pass 2 (5 hold buffers); hold +0.050 ns fast by its own extraction; final and GDS"
rel1_final_subset,2026-12-21,953ba87,final,0.218,0.000,-,0.032,0,0,-,65.3,signoff run --only parasitics clocks slack electrical routing antenna lvs equiv structure crossings corners on the rel1 final with an empty pending list for these groups: parasitics clocks slack electrical routing antenna equiv structure crossings corners and lvs pass (SIGNOFF PARTIAL with 11 passed); setup +0.218 ns and hold +0.032 ns
rel1_final_clock_tree,2026-12-21,953ba87,final,-,-,-,-,-,-,-,-,scripts/report_clock_tree.tcl on the rel1 final with the sign-off's slow SPEF: clk 2.021 to 2.575 ns (skew 0.555) and hclk 0.696 to 1.116 ns; 0 clock pins on branch nets; clk tree 3584 buffers and inverters and 290 clock gates and 833 dummy loads; CLOCK TREE CHECK PASSED
rel1_final_power,2026-12-21,953ba87,final,-,-,-,-,-,-,-,-,scripts/power_report on the rel1 final with the sign-off's typical SPEF: idle 3.761 mW one group 42.096 mW full load 77.865 mW (4.8% and 54.1%); clock 3.460 31.931 mW idle and full load; 99.4% of flops gated; passes
rel1_final_scan_shift,2026-12-21,953ba87,final,-,-,-,-,-,-,-,-,scripts/scan_shift_sim on the rel1 final netlist: 8 chains shift (11563 flops on clk in 7 and 131 on hclk); passes
rel1_views,2026-12-21,ef5d806,final,-,-,-,-,-,-,-,-,make views and make check-views in the clean-checkout run on the rel1 final: nine views; VIEWS CHECK PASS 329 of 329 port checks on 183 pins; clk mean register arrival 2.164 ns slow and 0.967 ns fast
rel1_final_integration,2026-12-21,d973928,final,-,-,-,-,-,-,-,-,scripts/integration_figures on the rel1 final with the sign-off's extraction (rel1_final_subset): clk 2.021 to 2.575 ns slow and 0.896 to 1.158 ns fast; hclk 0.696 to 1.116 ns slow and 0.301 to 0.484 ns fast; passes
ci_9f9d0aa,2026-12-21,9f9d0aa,ci,-,-,-,-,-,-,-,-,.ci/run from a fresh clone with an empty HOME: ci 4 passed 0 failed
rel2_final,2026-12-21,603249d,final,0.000,0.000,-,0.050,0,-,-,65.3,make signoff THREADS=8 from a fresh clone of 603249d with build/ linked to an empty folder: synthesis to the final GDS from 04:12 to 06:43 and the views by 06:48; every stage's database from the floorplan to the final (ODB DEF and netlist) and the Liberty LEF netlist and SDC views byte-identical to those of rel1_final (the GDS and SPEF differ only in their time stamps); VIEWS CHECK PASS 329 of 329; scan shift and reset check pass
rel2_release_error,2026-12-21,9a9b25f,final,-,-,-,-,-,-,-,-,the same make signoff (checkout moved to 9a9b25f whose Makefile added --release to the full run): SIGNOFF ERROR at once since the command takes no --record with --release (CI and releases compare figures with the record); clock-tree-final power-final and integration-figures then failed for want of the sign-off's extraction; fixed in b1bf9cb
rel1_record,2026-12-21,603249d,final,0.218,0.000,-,0.032,0,0,1563184,65.3,signoff run --record -j 4 (make signoff from a clean clone of 603249d on the kept stages of rel1_final) from 04:14 to 08:00: SIGNOFF FAIL with 28 passed and equiv failed (2 of 2012 macro inputs not proved: A_CLK of u_rsp_ram and u_oct_ram0 behind clock_gate_copy21 and clock_gate_copy9 which found no partner; 11697 registers compared); every kit deck 0 markers; LVS clean; IR 0.34% VDD 0.07% VSS; 94.44 mW; coverage 99.6% lines 99.4% branches; mutants 26 of 30 and 17 of 20 (15 of 20 by the main bench); clock slew 84.46 ps; writes runs/signoff.csv
rel1_equiv_only,2026-12-21,603249d,final,-,-,-,-,-,-,-,-,"signoff run --only equiv on the same final and synthesised netlist (byte-identical files) six times at -j 1 2 and 4 and once as --only equiv, rtl -j 4 between 06:31 and 08:12: 7 of 7 pass (11701 of 11701 registers and 2012 of 2012 macro inputs proved in 68 to 144 s); the equiv of rel1_record took 36 minutes beside the deck jobs and a routing run and compared 4 registers fewer"
rel1_record_own,2026-12-21,603249d,final,-,-,-,-,-,-,-,-,make signoff's own steps on the rel1_record extraction: scan shift (8 chains) and reset check pass; clock tree clk 2.021 to 2.575 ns (0.555) and hclk 0.696 to 1.116 ns; power idle 3.761 one group 42.096 full load 77.865 mW (4.8% and 54.1%) with 99.4% of flops gated; integration figures pass; 1 of 9 steps failed (the record run)
rel2_release,2026-12-21,118b3fb,final,0.218,0.000,-,0.032,0,0,1563184,65.3,make signoff THREADS=8 in the clone of rel2_final moved to 118b3fb (the committed record) with every stage kept by content: signoff run --release -j 4 from 08:01 to 08:55: SIGNOFF PASS with 30 checks passed and frozen rebuilt levels faults not applicable; equiv proves 11701 registers and 2012 macro inputs; record 23 of 23 within their bars; mutants 26 of 30 and 15 of 20 by the main bench (survivors 3 8 10 23 95 100 104 105 110); coverage 99.6% lines 99.4% branches; the kit's front back and wells decks 0 markers (the extra decks are not run at a release of over 10000 cells; they gave 0 markers in rel1_record); density not checked; IR 0.34% VDD; 94.44 mW
rel2_release_own,2026-12-21,118b3fb,final,-,-,-,-,-,-,-,-,the same make signoff's own steps on the release run's extraction: views check 329 of 329; scan shift through 8 chains (11563 flops on clk in 7 and 131 on hclk); reset check; clock tree clk 2.021 to 2.575 ns (0.555) and hclk 0.696 to 1.116 ns with 0 clock pins on branch nets; power idle 4.8% one group 54.1% of 77.865 mW with 99.4% of flops gated; integration figures; make signoff: 0 of 9 steps failed; every figure equal to rel1_record_own
rel2_release_floorplan,2026-12-21,118b3fb,final,-,-,-,-,-,-,-,52.95,scripts/check_floorplan.tcl on the release final (PLACED_ODB of rel2_release) run after that make signoff: utilization at the floorplan 52.95% and aspect 1.40; core and die equal to the fixed numbers; die 4069378 um2; 7 macros in place with their halos; 0 cells in keep-outs; 0 of 183 pins off their side; routing to Metal5; 11694 of 11694 flops on scan; FLOORPLAN CHECK PASSED; make signoff runs it since as floorplan-final
ci_04ceccd,2026-12-21,04ceccd,ci,-,-,-,-,-,-,-,-,.ci/run from a fresh clone with an empty HOME and an empty build folder: ci 4 passed 0 failed
rel10_grt,2026-12-21,b3671cf,grt,-,-,-,-,-,-,-,-,"make final THREADS=8 from a fresh copy of b3671cf (release 1.0's flow) with an empty build folder; scripts/report_clock_tree.tcl on its grt database with global-route parasitics: clk 2.117 to 2.591 ns (skew 0.475) and hclk 0.644 to 1.072 ns; 3584 buffers and inverters, 290 clock gates, 833 dummy loads; CLOCK TREE CHECK PASSED"
rel10_grt_power,2026-12-21,209612d,grt,-,-,-,-,-,-,-,-,"scripts/power_report --stage grt with the new clock split on the rel10 grt database (stored guides): clk network 33.045 mW at full load, leaf buffers 16.510 (2551, 2254 of them buf_16), gate trees 5.339, wire 5.317, sink pins 2.096, pads 1.599, dummy loads 0.633 (833); classes within 0.01% of OpenSTA's clock group"
cp1_grt,2026-12-21,uncommitted,grt,0.000,0.000,-,0.050,-,-,-,-,"attempt 1 of the clock power job: the tree builder kept with -dont_use_dummy_load, every tree buffer sized for its load (leaves 100 ps, above them 60 ps at typical), pads buf_1, reset and enable trees: clk 2.301 to 2.790 ns (skew 0.488) at global route, over the 2.7 ns limit; 3554 buffers and inverters; clk network 13.942 mW at full load; standard cells 60.710 mW, idle 4.2%, one group 54.4%"
cp2_grt,2026-12-21,209612d,grt,0.058,0.000,-,0.047,-,-,-,-,"attempt 2: local trees grown by the tree stage in eights from the sinks up, one buffer beside each clock gate, sized as cp1; no dummy loads: clk 2.120 to 2.577 ns (skew 0.457) at global route; 2431 buffers and inverters, 0 clock pins on branch nets; clk network 12.335 mW at full load; standard cells 58.974 mW, idle 4.0%, one group 54.3%; worst setup path again im_1_q[2]_reg to im_part_q[29]_reg (+0.058 ns, last stage a buf_2 driving 216 fF)"
cp2_grt_tree,2026-12-21,209612d,grt,-,-,-,-,-,-,-,-,"scripts/report_clock_tree.tcl on the cp2 grt database with global-route parasitics: clk 2.120 to 2.577 ns (skew 0.457), hclk 0.549 to 0.990 ns; clk tree 2431 buffers and inverters, 290 clock gates, 0 dummy loads; 12 stages to the latest sink; CLOCK TREE CHECK PASSED"
cp3_grt,2026-12-21,8541f4f,grt,0.130,0.000,-,0.040,-,-,-,-,"cp2 with registers across an SRAM from their logic moved beside it (30 registers of the first twiddle multiplier): into im_part_q[29]_reg +1.04 ns (cp2 +0.06), worst func setup +0.13 ns at a register gate's enable, hold +0.04 ns, with scan_en held at 0; clk 2.057 to 2.511 ns (skew 0.454), 2386 buffers and inverters, 291 clock gates, 0 dummy loads, 0 clock pins on branch nets"
rel10_final_power,2026-12-21,8541f4f,final,-,-,-,-,-,-,-,-,"scripts/power_report --stage final on the rel10 final (release 1.0's flow rebuilt from b3671cf) with the sign-off's typical extraction of it (signoff run --only parasitics): standard cells 77.865 mW at full load, clock group 31.931 mW, idle 4.8%, one group 54.1%, as rel1_final_power; clk network by class 31.778 mW: leaf buffers 16.509 (2551), gate trees 5.330 (665), wire 4.063, sink pins 2.096, pads 1.598, dummy loads 0.634 (833), gates 0.845, tap trees 0.499, trunk 0.205"
ndr_eco,2026-12-21,b3671cf,eco,-,-,-,-,-,-,-,-,"make eco THREADS=4 on the rel10 routed stage with flow/eco.tcl of b3671cf less its section that takes the trunk rule off: pass 1 routes with 0 markers; pass 2 stops with DRT-0206 (clk_trunk_sw_net 1 pin and clk_trunk_junction_net 2 pins not visited); the pass-1 database already holds the south-west arm's last Metal5 path as a single point at x 1148.30 um, 28 um short of the turn buffer"
cp2_final,2026-12-21,209612d,final,0.137,0.000,-,0.024,0,0,1442300,-,"make final THREADS=8 of cp2 (flow of 209612d, started before the register move was judged): detailed routing 0 markers and 0 antenna violations; ECO pass 1 78 instances and 6 trunk nets routed without their rule, pass 2 2 instances; final and GDS"
cp2_final_subset,2026-12-21,209612d,final,0.137,0.000,-,0.024,0,0,1442300,-,"signoff run --only parasitics,clocks,slack,electrical,routing,antenna,placement -j 6 on the cp2 final: SIGNOFF PARTIAL with 7 passed (slack 39 of 39, clocks 16 of 16, electrical 19 of 19); setup +0.137 ns, hold +0.024 ns; die 4069400 um2"
cp2_final_clock_tree,2026-12-21,209612d,final,-,-,-,-,-,-,-,-,"scripts/report_clock_tree.tcl on the cp2 final with the sign-off's slow SPEF: clk 1.980 to 2.466 ns (skew 0.485) and hclk 0.555 to 0.994 ns; 2431 buffers and inverters, 290 clock gates, 0 dummy loads, 0 clock pins on branch nets; CLOCK TREE CHECK PASSED"
cp2_final_paths,2026-12-21,bdda76d,final,0.137,-,-,0.024,-,-,-,-,"scripts/report_paths.tcl on the cp2 final, one corner a session with the sign-off's SPEF: worst setup the gating check of _96616_ (+0.137 ns, its enable from a nor3_1 driving 83 fF); worst hold u_fsb_ram A_ADDR[0] (+0.024 ns); core_rst_n recovery +5.107 ns at slow and removal +0.620 ns at fast over 429 flip-flops"
cp2_final_power,2026-12-21,bdda76d,final,-,-,-,-,-,-,-,-,"scripts/power_report --stage final on the cp2 final with the sign-off's typical extraction (cp2_final_subset): standard cells 56.833 mW at full load, clock group 11.288 mW (1.0: 31.931), idle 3.8%, one group 54.3%, 99.4% of flops gated; clk network 11.242 mW: leaf buffers 1.924 (1657), gate trees 1.830 (381), wire 3.488, sink pins 2.097, pads 0.611 (370), gates 0.824, tap trees 0.259, trunk 0.208; no dummy load"
cp4_grt,2026-12-21,802e75b,grt,0.210,0.000,-,0.030,-,-,-,-,"main's flow (register move and enable buffer beside a far driver) to global route: worst func setup +0.21 ns (delay line), im_part_q[29]_reg +0.92 ns, hold +0.03 ns, with scan_en held at 0; clk 2.120 to 2.578 ns (skew 0.458), 2434 buffers and inverters, 291 clock gates, 0 dummy loads, 0 clock pins on branch nets; power not measured; not routed"
rel10_final_paths,2026-12-21,bdda76d,final,-,-,-,0.032,-,-,-,-,"scripts/report_paths.tcl on the rel10 final (release 1.0's flow rebuilt) with the sign-off's SPEF of it, one corner a session: core_rst_n recovery +2.382 ns at slow (u_engine/g_twiddle[1].u_rotator/u_multiplier/valid_4_q_reg) and removal +0.658 ns at fast over 429 flip-flops; worst hold +0.032 ns"
ci_d511b16,2026-12-21,d511b16,ci,-,-,-,-,-,-,-,-,".ci/run from a fresh clone with an empty HOME and an empty build folder: ci 4 passed 0 failed (model self-test, function sign-off, flow through global placement with its checks, early sign-off)"
ndr_eco2,2026-12-21,d31d124,eco,-,-,-,0.050,-,0,-,-,both ECO passes of b3671cf's flow on the rel10 routed stage and extraction with d31d124's flow/eco.tcl and flow/trunk_wires.tcl (six threads; 20:55 to 21:42): the six nets with the trunk rule routed whole with it in each pass; 0 router and 0 antenna markers in each; trunk nets open after routing 0 in each pass and in the standalone check of the second pass's database; the same check on ndr_eco's first-pass database reports clk_trunk_junction_net (5 pins in 2 parts) and clk_trunk_sw_net (2 pins in 2 parts); hold after the ECO +0.050 ns fast by the ECO's own extraction; no sign-off check run on it
rc1_grt,2026-12-21,c5beab7,grt,-,-,-,0.030,-,-,-,-,"make final THREADS=8 in a fresh clone of c5beab7 with build/ linked to an empty folder (release 1.1 candidate), its global-route stage; scripts/report_clock_tree.tcl with global-route parasitics: clk 2.120 to 2.578 ns (skew 0.458; latest u_wt/bank2[86]_reg 12 stages, earliest u_oct/complete_info_q[39]_reg) and hclk 0.549 to 0.988 ns; 2434 buffers and inverters, 291 clock gates, 0 dummy loads, 0 clock pins on branch nets; CLOCK TREE CHECK PASSED; the same figures as cp4_grt; the stage's own report: worst func gating check +0.033 ns at slow (scan_en to _96642_ in the flow's constraints, which leave scan_en free), hold +0.030 ns"
rc1_grt_power,2026-12-21,c5beab7,grt,-,-,-,-,-,-,-,-,"scripts/power_report --stage grt on the rc1 grt database (stored guides): clk network 12.345 mW at full load (rel10_grt_power 33.045): trunk 0.210 (10), tap trees 0.260 (13), root gates 0.272 (74), register gates 0.554 (217), gate trees 1.839 (380), leaf buffers 1.928 (1658: 1006 buf_2, 485 buf_4, 166 buf_1, 1 buf_8), pads 0.616 (373 buf_1), dummy loads 0, sink pins 2.097, wire 4.569 (2726 nets); hclk 0.054; classes within 0.00% of OpenSTA's clock group; POWER REPORT PASS"
rel10_final_clock_tree,2026-12-22,af73580,final,-,-,-,-,-,-,-,-,"scripts/report_clock_tree.tcl on the rel10 final (release 1.0's flow rebuilt) with the sign-off's slow SPEF of it: clk 2.021 to 2.575 ns (skew 0.555; latest u_axis_in/enable_q_reg behind four buf_4 pads and a root gate, earliest u_iwt/tag_2_address_q[6]_reg) and hclk 0.696 to 1.116 ns; 3584 buffers and inverters, 290 clock gates, 833 dummy loads; the same figures as rel1_final_clock_tree"
rc1_final,2026-12-21,d31d124,final,-,-,-,0.048,0,0,-,-,"the rc1 clean-checkout run (make final THREADS=8, fresh clone of c5beab7, build/ linked to an empty folder) stopped as its ECO started and resumed with the ECO of d31d124, every earlier stage kept by content: pass 1 from the sign-off's extraction of the routed block (setup -0.348 ns at slow on the scan enable path of u_rst_sync in the flow's constraints; 33 driver buffers, 55 SRAM pin buffers, 7 cells resized, 47 hold buffers, 46 diodes), pass 2 3 hold buffers; 6 trunk nets routed whole with their rule in each pass, 0 router and 0 antenna markers, 0 trunk nets open; final and GDS 20:25 to 22:56"
rc1_final_own,2026-12-21,af73580,final,0.078,-,-,0.048,-,-,-,-,"the own steps on rc1_final with signoff run --only parasitics of it: clock tree clk 1.993 to 2.562 ns (skew 0.568) pass; worst setup +0.078 ns slow, hold +0.048 ns fast in the flow's constraints; power clock group 11.353 mW, clk network 11.306 mW, standard cells 57.255 mW, idle 3.8%, one group 54.3%; floorplan check, integration figures, views (329 of 329), scan shift (8 chains) pass"
rc1_record,2026-12-22,af73580,final,-,-,-,-,-,-,-,-,"make signoff-record SIGNOFF_JOBS=4 on rc1_final from 22:56: electrical fails (capacitance at slow in func and shift: place21345/X 305.7 fF against 300 fF); equiv fails (2 of 2012 macro inputs, A_CLK of u_rsp_ram and u_oct_ram0 behind clock_gate_copy21 and clock_gate_copy9 with no partner, as in rel1_record); lock design size structure placement crossings antenna grid parasitics slack corners coverage bench lvs constrained exceptions clocks sdc routing macros power ir gatesim rtl mutants pass; the kit's extra DRC decks were still running after three hours at 02:20 and the run was left to the end of the session unread; not a release record, since the final is replaced by rc2_final"
rc2_final,2026-12-22,fda999f,final,0.086,0.000,-,0.050,0,0,1445513,62.3,"make final THREADS=8 in a fresh clone of fda999f on the rc1 stages to the routed block, copied: the ECO again, pass 2 timing each corner with its own extraction scaled 1.12 at slow and 0.88 at fast: pass 1 as rc1; pass 2 1 driver buffer (the net of place21345) and 1 hold buffer; 6 trunk nets routed whole with their rule in each pass, 0 router and 0 antenna markers, 0 trunk nets open; 23:18 to 00:09"
rc2_final_subset,2026-12-22,fda999f,final,0.086,0.000,-,0.050,0,0,1445513,62.3,"signoff run --only parasitics,electrical,slack,clocks,corners,sdc,routing,antenna,placement,lvs -j 4 on rc2_final: SIGNOFF PARTIAL with 10 passed (electrical 19 of 19, slack 39 of 39, clocks 16 of 16, LVS 11 of 11); setup +0.086 ns func slow, hold +0.050 ns fast; shift +6.034 and +0.050 ns; clock pin slew 116.99 ps; 83363 placed cells; die 4069378 um2"
rc2_final_clock_tree,2026-12-22,fda999f,final,-,-,-,-,-,-,-,-,"scripts/report_clock_tree.tcl on rc2_final with the sign-off's slow SPEF: clk 1.993 to 2.561 ns (skew 0.568; latest u_engine/g_stage[2].u_delay/line_q[39]_reg 12 stages through two gate copies, earliest u_wt/a_valid_q_reg behind ten buf_1 pads) and hclk 0.567 to 0.990 ns; 2434 buffers, 291 clock gates, 0 dummy loads, 0 clock pins on branch nets; CLOCK TREE CHECK PASSED"
rc2_final_paths,2026-12-22,fda999f,final,0.086,-,-,0.050,-,-,-,-,"make paths-final on rc2_final with the sign-off's SPEF, one corner a session: clk setup +0.086 ns slow (in_data[3]_reg to common_operand[16]_reg of g_twiddle[0], capture clock 0.32 ns earlier than launch), +2.751 fast; clk hold +0.155 slow, +0.050 fast (window_write_data[2]_reg to u_rsp_ram write_data[2]_reg); hclk setup +3.439 and +6.605, hold +0.246 and +0.064; core_rst_n recovery +5.172 slow and +6.925 fast, removal +1.720 slow and +0.613 fast over 429 flip-flops"
rc2_final_power,2026-12-22,fda999f,final,-,-,-,-,-,-,-,-,"make power-final on rc2_final with the sign-off's typical extraction: standard cells 57.252 mW at full load, clock group 11.353 mW (1.0: 31.931), idle 3.8%, one group 54.3%, 99.4% of flops gated; clk network 11.306 mW: leaf buffers 1.923 (1658), gate trees 1.830 (380), wire 3.546, sink pins 2.097, pads 0.615 (373 buf_1), register gates 0.555, root gates 0.272, tap trees 0.259, trunk 0.208, dummy loads 0; POWER REPORT PASS"
rc2_final_integration,2026-12-22,fda999f,final,-,-,-,-,-,-,-,-,"make integration-figures on rc2_final with the sign-off's extraction: pins, straps and SRAM ties as release 1.0; mean register arrival clk 2.175 ns slow and 0.943 fast, hclk 0.788 and 0.336; clock pin edges clk 49.8/46.7 ps and hclk 50.9/47.5 ps at slow; INTEGRATION FIGURES PASS"
rc2_views,2026-12-22,fda999f,final,-,-,-,-,-,-,-,-,"make views and make check-views on rc2_final: nine views; VIEWS CHECK PASS 329 of 329 port checks on 183 pins; Liberty mean arrivals clk 2.122 ns slow and 0.925 fast, hclk 0.735 and 0.318"
rc2_final_scan_shift,2026-12-22,fda999f,final,-,-,-,-,-,-,-,-,"make scan-shift on rc2_final's netlist: 8 chains (1651, 6 x 1652 on clk; 131 on hclk) shift their traced length; 11563 and 131 scan flops; SCAN SHIFT PASS"
rc2_final_floorplan,2026-12-22,fda999f,final,-,-,-,-,-,-,-,-,"make floorplan-final on rc2_final: outline, macros, tracks and 11694 of 11694 flip-flops on scan; FLOORPLAN CHECK PASSED; picture runs/layout_1_1.png by make pictures-layout"
eq_rc1,2026-12-22,20ba2b1,final,-,-,-,-,-,-,-,-,"signoff run --only equiv -j 1 on rc1_final (the files of rc1_record, during its deck jobs): PASS 6 of 6 in 56 s, every register and 2012 of 2012 macro inputs proved; rc1_record's own equiv failed 2 macro inputs (A_CLK of u_rsp_ram and u_oct_ram0, gate copies 21 and 9 with no partner)"
eq_rc2,2026-12-22,20ba2b1,final,-,-,-,-,-,-,-,-,signoff run --only equiv -j 1 on rc2_final at the same time: PASS 6 of 6 in 58 s
rc1_routed_enable,2026-12-22,c07bf80,routed,-,-,-,-,-,-,-,-,"signoff run --only parasitics,electrical on the rc1 routed block before its ECO (the routed stage of rc1 and rc2): electrical fails with 34 slew pins (worst _82071_/B1 3.054 ns at slow; 23 SRAM data inputs) and 30 capacitance pins (worst coef_sum_q[11]_reg/Q 377.3 fF), which the ECO mends; scripts/check_enable_nets.tcl on its reports: 64 pins, 0 of them on a clock gate's enable or test enable net; ENABLE NETS PASS"
rel10_routed_enable,2026-12-22,c07bf80,routed,-,-,-,-,-,-,-,-,"the same on the rel10 routed block (release 1.0's flow rebuilt): 179 slew pins (worst clock_gate_copy93/SCE 4.962 ns) and 4 capacitance pins, as rel1_routed_subset; scripts/check_enable_nets.tcl: 183 pins, 153 of them on clock gate enable nets (test_mode_tree_1_0/X reaches 46 gate SCE pins); ENABLE NETS FAIL, the check's bad input"
ci_bbcc438,2026-12-22,bbcc438,ci,-,-,-,-,-,-,-,-,".ci/run from a fresh clone with an empty HOME and an empty build folder: ci 4 passed 0 failed in 869 s (model self-test, function sign-off, flow through global placement with its checks, early sign-off)"
rel11_final,2026-12-22,89ca378,final,0.086,0.000,-,0.050,0,0,1445513,62.3,"make final THREADS=8 in a fresh clone of 89ca378 with build/ linked to an empty folder under /var/cache: synthesis 02:48 to 02:50, placement 02:54, clock tree 03:12, global route 03:18, detailed route 04:21, the routed block's extraction 04:25, ECO pass 1 04:50 and pass 2 05:14, final GDS 05:16; every database from synthesis to the final (ODB, DEF, netlists) byte-identical to rc1's to the routed block and to rc2_final after it; the GDS equal to rc2_final's record for record outside the time stamps (11,122,480 records; against 1.0's final GDS 9,116,673 differ); 0 trunk nets open before and after each ECO pass"
rel11_views,2026-12-22,89ca378,final,-,-,-,-,-,-,-,-,"make views, check-views and pictures-layout on rel11_final: Liberty (slow, fast), LEF, netlist and SDC (func, shift) byte-identical to rc2_views; SPEF and GDS differ only in their time stamps; Liberty mean arrivals clk 2.122 ns slow and 0.925 fast, hclk 0.735 and 0.318; VIEWS CHECK PASS 329 of 329 port checks on 183 pins; picture runs/layout.png"
rc2_record,2026-12-22,89ca378,final,0.086,0.000,-,0.050,0,0,1445513,62.3,"make signoff-record SIGNOFF_JOBS=4 on rc2_final (the kept rc2 build, checkout moved to 89ca378 with every stage kept by content) from 02:48 to 06:50: SIGNOFF FAIL with 27 passed and equiv and rtl failed; equiv: 2 of 2012 macro inputs (A_CLK of u_rsp_ram and u_oct_ram0, clock_gate_copy21 and clock_gate_copy9 without a partner) as in rel1_record and rc1_record; rtl: 1091 of 11888 registers and 10 of 2012 macro inputs, 70 RTL and 90 final registers without a partner; electrical 19 of 19; slack 39 of 39 (setup +0.086 func slow, hold +0.050 fast); power 73.828 mW (clock 11.352, SRAMs 16.431); IR 0.36% VDD 0.06% VSS; LVS 11 of 11; drc 3 of 3 (the kit's decks and the extra decks 0 markers, density not checked; finished after 14561 s); bench 16 of 16; gatesim 24 of 24; coverage 99.6% lines 99.4% branches; mutants 26 of 30 and 15 of 20 by the main bench; 21 figures written to runs/signoff.csv"
eqrtl_rc2,2026-12-22,89ca378,final,-,-,-,-,-,-,-,-,"signoff run --only equiv,rtl -j 2 on the files of rc2_record, during its deck jobs: equiv 6 of 6 (every register and 2012 of 2012 macro inputs proved, 151 s) and rtl 7 of 7 (61 of 37554 compare points on 20000 random cycles, 483 s); the same files failed both checks inside rc2_record"
