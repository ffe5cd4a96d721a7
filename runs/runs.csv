run,stage reached,WNS (ps),TNS (ps),hold (ps),overflow (tracks),DRC count,area (um2)
floorplan_grid,floorplan (failed),,,,,,
place_channel_blockage,place (failed),,,,,,
place_first,place,-72.0,-1458.4,,1627,not routed,20062
place_fill_pins,place,-46.6,-300.3,,1864,not routed,20021
early_scan_ports,place,,,,,not routed,20037
place_tag_notices,place,-48.1,-873.6,-5.2,1959,not routed,20018
place_lane_regions,place,-629.1,-126572.0,-5.3,59558,not routed,20213
ci_failing_steps,floorplan to place (failed on purpose),,,,,,
place_current,place,-10.1,-21.1,-5.3,1198,not routed,20006
cts_trunk,cts (trunk dropped),,,,,not routed,
route_macro_stack,route (4 violations),0.3,0.0,5.6,0,4,
route_first,final,4.4,0.0,6.3,0,0,22440
route_spare_share,route (3 violations),,,,0,3,
signoff_second,final (whole sign-off),0.9,0.0,7.3,0,4 rules,22414
route_pdn_stacks,final (DRC check only),-38.7,,6.8,0,2 rules,
place_port_buffers,route (2 violations),-112.4,-3931.9,2.6,0,2,
signoff_third,final (whole sign-off from a clean checkout),-29.4,-222.6,4.4,0,162 (2 rules),13814
route_black_box_gds,final (DRC check only),,,,,130 and 32 (2 rules of the old grid),
route_port_slvt_scan (g),final (slack and electrical),74.9,0.0,1.6,0,not judged,
route_port_slvt_scan (g4),final (slack and electrical),25.6,0.0,2.6,0,not judged,
route_port_slvt_scan (g6),final (slack and electrical),33.2,0.0,-0.9,0,not judged,
route_port_slvt_scan (g8),final (slack and electrical),24.1,0.0,13.3,0,not judged,
signoff_fourth,final (whole sign-off from a clean checkout; SIGNOFF PASS),24.1,0.0,13.3,0,0,13245
cts_gate_placement (base),final,6.8,0.0,8.4,0,0,
cts_gate_placement (t1),final,7.7,0.0,9.4,0,0,
cts_gate_placement (t2),final,22.0,0.0,6.2,0,0,
cts_gate_placement (t3),final,20.1,0.0,8.2,0,0,
cts_gate_placement (t4),final,23.9,0.0,8.1,0,0,
signoff_fifth,final (whole sign-off from a clean checkout; SIGNOFF PASS; A0 frozen),34.6,0.0,6.1,0,0,13190
signoff_a1_first,A1 final (whole sign-off, clean checkout of e2dd4a4; SIGNOFF FAIL on slew),27.9,0.0,6.1,0,0,13190
a1_without_change1,A1 final with change 2 alone (flow timing; sign-off command not run),12.4,0.0,8.9,0,not run,13190
signoff_release A0,final (release run on a clean clone of f05a25f; SIGNOFF PASS with --release),34.6,0.0,6.1,0,0,13190
signoff_release A1,A1 final (release run on a clean clone of f05a25f; SIGNOFF PASS with --release),26.4,0.0,6.1,0,0,13190
b0 trial 1 (moves up one level; tree evened first),final (flow timing; sign-off command not run),2.5,,7.9,0,not run,13024
b0 trial 3 (moves up with slower gates),final (flow timing; sign-off command not run),3.2,0.0,6.8,0,not run,13053
b0 trial 5 (input port buffers as hold delay cells),final (flow timing; sign-off command not run),-8.2,,6.1,0,not run,12875
b0 trial 7 (ingress -28 ps; mean by RVT levels),final (flow timing; sign-off command not run),-26.0,,7.1,0,not run,12880
b0 trial 9 (fill address branch held back by a pad),final (flow timing; sign-off command not run),7.5,0.0,7.2,0,not run,12811
b0 trial 12 (tree builder bound 40 ps),final (flow timing; sign-off command not run),6.0,0.0,5.6,0,not run,12697
b0 trial 18 (output port buffers as delay cells; SLVT input buffers),final (flow timing; sign-off command not run),3.1,0.0,7.0,0,not run,12686
b0 trial 19 (hclk mean held to A0's; the layout signed off),final (flow timing),18.9,0.0,9.7,0,see signoff_b0,12665
b0 without change 1 (B0_CHANGES=change2),final (flow timing; sign-off command not run; proved equal to its RTL),11.7,0.0,11.1,0,not run,12541
signoff_b0,final (first whole run of B0 at 343c34e with --record; SIGNOFF PASS),15.1,0.0,9.7,0,0,12665
release_1_1 B0,final (release run on a clean clone of 3966bff; SIGNOFF PASS with --release),15.1,0.0,9.7,0,0,12665
b0 drop 2 trial 3 (band -20 to +18 ps; allowances from the first drop's gap),final (flow timing; own skew 40.3 ps at SS),8.1,0.0,5.8,0,not run,
b0 drop 2 trial 3b (band -24 to +14 ps),final (flow timing; the band was not reached),,,,,not run,
b0 drop 2 trial 4 (outputs' registers out of the band's early part),final (flow timing; output credit of the wrong sign),16.6,0.0,9.2,0,not run,
b0 drop 2 trial 5 (credit mended; band -19 to +17 ps),final (flow timing; own skew 36.1 ps),,,,,not run,
b0 drop 2 trial 6 (allowances from the second drop's gap),final (flow timing; own skew 34.3 ps; clock slew 103.9 ps at SS),20.7,0.0,5.3,0,not run,
b0 drop 2 trial 7 (band swaps held to 60 ps of slew),final (flow timing; own skew 40.9 ps),15.3,0.0,6.3,0,not run,
b0 drop 2 trial 8 (slew to 80 ps; band from the mean target),final (flow timing; own skew 39.9 ps),20.0,0.0,8.1,0,not run,
b0 drop 2 trial 9 (band -18 to +15 ps),final (flow timing; own skew 36.3 ps; views over at 92 fF),16.4,0.0,5.8,0,not run,
b0 drop 2 trial 10 (output port buffers at their pins),final (flow timing; own skew 33.7 ps; views over at small loads),12.2,0.0,10.9,0,not run,
b0 drop 2 trial 11 (the cells that feed them moved along; the second drop),final (flow timing; own skew 32.8 ps at SS),12.9,0.0,13.5,0,see signoff_b0_drop2,
signoff_b0_drop2,final (whole run of the second drop at dd3520d with --record; SIGNOFF PASS),9.9,0.0,12.9,0,0,12706
release_1_2,final (make signoff at e3a1e90 with --release on a clean checkout; SIGNOFF PASS for A0 A1 and B0; own skew of A0 and A1 missed),34.6 / 26.4 / 9.9 (A0 / A1 / B0),0.0,6.1 / 6.1 / 12.9 (A0 / A1 / B0),0,0,13190 / 13190 / 12706
c0_b0_paths (B0's second drop timed at 0.833 ns; runs/c0_b0_paths.rst),final (layout timer at SS; sign-off command -66.1 ps),-58.2,-7357.4,,,,
c0 trial 0 (A1's RTL through C0's flow; runs/c0_rtl.rst),final (flow timing),-49.1,-2206.1,13.6,0,,
c0 trial 1 (first forms of the timing patches),place,4.7,0.0,,,,
c0 trial 2 (notice and tracker patches extended),final (flow timing),21.0,0.0,7.3,0,,
c0 trial 3 (lane compares as trees; the layout of 38603f5; runs/c0_layout.rst),final (flow timing; placed -49.7),22.9,0.0,8.5,0,0,
signoff_c0,final (whole run of C0 at 38603f5 with --record; SIGNOFF PASS; own hclk mean and allowance checks failed),38.0,0.0,7.9,0,0,12984
c0 hclk trial A (BUFx4 after hclk's root; allowances 7 and 12; runs/c0_hclk_trials.rst),final (sign-off slack and electrical only; own hclk mean +12.5 ps at SS),33.8,0.0,8.7,0,,
c0 hclk trial B (BUFx16f after hclk's root; allowances 7 and 12; not landed),final (sign-off slack and electrical only; own hclk mean -1.3 / -3.8 / -4.7 ps),33.8,0.0,8.7,0,,
a1 with the reset response mended (metal-only stage after the changes; runs/reset_response.rst),final (flow timing SS / FF),4.9,0.0,8.9,0,0,13190
signoff_a1_mend,final (whole run of A1 at 327fbc6 with --record; SIGNOFF FAIL on one exception matching no path; runs/signoff_a1_mend.rst),26.4,0.0,6.1,0,0,13190
b0 with the reset response mended (runs/reset_response.rst),final (flow timing; placed -79.1; sign-off command not run),13.5,0.0,7.4,0,not run,12611
c0 with the reset response mended and the tree lengthening step (runs/reset_response.rst),final (flow timing; placed -37.4; no tree lengthened),24.7,0.0,7.1,0,,13084
signoff_a1_mend_2,final (whole run of A1 at 2d8d19b with --record on the layout of 7c06ec6; SIGNOFF PASS, 30 passed; runs/signoff_a1_mend.rst),26.4,0.0,6.1,0,0,13190
signoff_b0_mend,final (whole run of B0 with the reset response mended at 2d8d19b with --record; SIGNOFF FAIL on IR drop 3.05%/3.39% and one clock pin slew 77.3 ps at TT; runs/signoff_b0_mend.rst),18.9,0.0,6.4,0,0,12611
b0_drop_and_slew_1,final (keep-out and buffers at clock pins over their driver's slew by 20 ps; --only ir: 2.26%/2.35%; 11 clock pins over 60 ps at TT in its timing tables; runs/b0_drop_and_slew.rst),11.1,0.0,5.4,0,not run,
b0_drop_and_slew_2,final (keep-out and buffers at clock pins over 65 ps at SS; 123 buffers; flow hold -41.4 ps; not judged; runs/b0_drop_and_slew.rst),9.4,0.0,-41.4,0,not run,
b0_drop_and_slew_3,final (attempt 2 with the tree aimed at 45 ps; --only slack/electrical/ir passed but the ir pending row; clock pins at most 50.9 ps at TT; clk_core registers over 65 ps at SS; runs/b0_drop_and_slew.rst),8.3,0.0,11.1,0,not run,
b0_drop_and_slew_4,eco (failed: attempt 2 with the band's slew bound at 60 ps; 185 clock pins over 65 ps at SS; 118 router violations after the buffers; runs/b0_drop_and_slew.rst),,,,,,
signoff_c0_mend_3,final (whole run of C0 second layout at 99513f1 with --record; SIGNOFF PASS, 29 passed; own checks and allowances pass; runs/signoff_c0_mend.rst),27.4,0.0,7.3,0,0,13084
