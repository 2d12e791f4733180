run,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
synth_first,02305b3 (RTL),synthesis,,,,,,16945.5,32931
place_scan_enable_chain,7b2c39b + working tree (RTL 832d298),global placement,-1967.9,-3680273.2,not run,0.098,not run,18040,not recorded
place_scan_enable_tree,d34187d (RTL e795422),detailed placement,+101.5,0,not run,0.099,not run,17734,36584
grid_pitch_5um,d34187d (RTL e795422),static drop estimate,,,,,,,
place_grid_4um,d34187d + 4 um grid (RTL 15a1659),detailed placement,+57.8,0,not run,0.0997,not run,17804,37087
place_scan_enable_aside,7d2e7f4 (RTL 15a1659),detailed placement,+85.1,0,-8.7 ideal clocks,0.098,not run,17800,37043
cts_first_tree,7d2e7f4 + working tree (RTL 15a1659),clock tree (repair stopped by RSZ-0060),-79.6 before repair,,-190.5 before repair,,,,
cts_branch_balance_depth8,7d2e7f4 + working tree (RTL 15a1659),clock tree,+29.6,0,+3.0,,,18345,43020
cts_branch_balance,7d2e7f4 + working tree (RTL 8d05cfd),global route,+26.5,0,+4.8,0,not run,18981,
cts_leaf_split,17c63ab (RTL 8d05cfd),global route,+17.0,0,+7.1,0,not run,18996,45992
route_first,1d3654b (RTL 8d05cfd),GDS and hand-off views,+40.8 SS extracted,0,+5.1 SS / +0.8 FF extracted,0,0,18996,45992 without fill
eco_slew,20d2272 + working tree (RTL 8d05cfd),ECO on 6_final: GDS,+58.8 SS extracted,0,+4.5 SS / +0.2 FF extracted,,0,18996,45993 without fill
rebuild_staging_rules,8b026c6 (RTL f9e1f47),ECO on 6_final: GDS and hand-off views,+112.9 SS extracted,0,+12.1 SS / +5.6 FF extracted,0,0,19083,41858
signoff_corrected_limits,09adced (RTL f9e1f47),ECO on 6_final: GDS and hand-off views,+112.9 SS extracted,0,+12.1 SS / +5.6 FF extracted,0,0,19083,41858
release_1_0,29cf129 (RTL f9e1f47),clean rebuild to GDS and hand-off views; sign-off and --release,+112.9 SS extracted,0,+12.1 SS / +5.6 FF extracted,0,0,19083,41858
release_1_1_first,cc4495b (RTL f9e1f47),clean rebuild to GDS and hand-off views; sign-off and --release,+104.6 SS extracted,0,+25.1 SS / +9.9 FF extracted,0,0,18963,40668
release_1_1,1bb91d0 (RTL f9e1f47; layout as d0a3e87),clean rebuild to GDS and hand-off views in one make signoff; sign-off and --release,+86.1 SS extracted,0,+16.4 SS / +7.9 FF extracted,0,0,18920,40557
release_1_2,c163a0e (RTL f9e1f47 with eco/eco1; make signoff started at 675abe7),ECO on release 1.1's database through views; make signoff (no --release),+87.2 SS extracted,0,+14.5 SS / +7.9 FF extracted,0,0,18926,40640
trial_1_2_rtl,201df7c (1.2 RTL in rtl/),GDS and hand-off views (flow report),+94.0 SS,0,+10.1 FF,0,0,not recorded,not recorded
repaired_first,32a4036 + working tree (6 threads),ECO stage; sign-off logic layout timing (IR stopped),+61.2 SS extracted,0,+3.5 extracted,0,0,19372 (die 37623 um2),not recorded (synth 42774)
repaired_frozen_outline,stage inputs of cf57f0c,GDS and hand-off views; whole sign-off with record,+59.5 SS extracted,0,+19.3 SS / +9.8 FF extracted,0,0,19388,45110
release_1_3,cf57f0c (RTL 32a4036),clean rebuild to GDS and hand-off views in one make signoff with --release,+59.5 SS extracted,0,+19.3 SS / +9.8 FF extracted,0,0,19388,45110
mode_change_bench,10e51b8 (RTL 32a4036; make signoff started at 2ad0bf0),clean rebuild to GDS and hand-off views in one make signoff; sign-off SIGNOFF OPEN (bench mode_change cases fail),+59.5 SS extracted,0,+19.3 SS / +9.8 FF extracted,0,0,not recorded (die 36448 um2),45110
ring_first_layout,49a93df (flow of 49a93df),GDS and hand-off views (flow report; ECO route 618 markers),+9.5 SS flow,0,+5.3 FF flow,0,618 router markers,24012,71376
release_1_4_dev,6063668 (RTL 49a93df),GDS and hand-off views; whole sign-off with record (SIGNOFF FAIL: slack and electrical),-6.1 SS extracted,-6.6,+8.5 FF extracted,0,0 (422 router markers),24277 (die 36448 um2),73854
