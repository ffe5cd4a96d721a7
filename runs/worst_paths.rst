Worst paths of the frozen A0 layout and the respin's logic
===========================================================

This run reports the worst paths of the A0 layout that the respin starts
from (layout scripts of ``2824e91``; the files are those of
``runs/a0_rebuild.rst``), in mode ``func``, setup at SS and hold at FF. Each
corner was timed in a session of its own on the layout tool's extraction, as
the flow's repair on extracted wires does it, with ``make worst-paths``.

Levels count every cell on the data path, and hold buffers (``bufs``) are
those that hold repair inserted. ``c2q/in`` is the launch register's clock to
output, or for an input its arrival at the port. Skew is the capture clock
edge after the launch edge as the check sees it, with the derates and the
common path's pessimism (``crpr``) given back. For setup a negative skew
costs slack, for hold a positive one does. Figures are in ps.

Setup at SS
-----------

::

  label                        slack levels bufs hold in hold    cell    wire  c2q/in    skew   crpr  start -> end
  worst1                        36.1      9    3    0     0.0   323.6    56.0    58.5       -   17.2  u_core_reset.held/QN -> memfill_arvalid
                             cells: INVx4_ASAP7_75t_SL 2, BUFx3_ASAP7_75t_SL 2, OA222x2_ASAP7_75t_SL 1, INVx8_ASAP7_75t_SL 1
  worst2                        40.4     18    1    0     0.0   633.2    32.1   108.8   -53.5   17.2  u_sweep.range_top[0]/QN -> u_sweep.next_idx[1][1]/D
                             cells: OA332x1_ASAP7_75t_L 4, OA21x2_ASAP7_75t_SL 2, AO21x1_ASAP7_75t_SL 2, INVx2_ASAP7_75t_R 1
  worst3                        41.1     20    1    0     0.0   684.8    20.9    80.5   -28.0   37.3  u_ingress.samp_id[6]/QN -> u_tracker.trk_room[0]/D
                             cells: INVx1_ASAP7_75t_SL 2, AND3x2_ASAP7_75t_SL 2, BUFx2_ASAP7_75t_SL 1, AO32x1_ASAP7_75t_R 1
  worst4                        42.9     15    3    0     0.0   385.4    10.6   749.3       -    0.0  memtag_addr[40] -> u_missq.u_validator.compare_need/D
                             cells: BUFx4_ASAP7_75t_R 1, XNOR2x1_ASAP7_75t_SL 1, AO221x1_ASAP7_75t_SL 1, OR5x1_ASAP7_75t_SL 1
  worst5                        43.4     15    3    0     0.0   385.1    10.6   749.3       -    0.0  memtag_addr[40] -> u_missq.u_validator.cap_known/D
                             cells: BUFx4_ASAP7_75t_R 1, XNOR2x1_ASAP7_75t_SL 1, AO221x1_ASAP7_75t_SL 1, OR5x1_ASAP7_75t_SL 1
  worst6                        45.2     23    0    0     0.0   671.0    10.1   104.2   -21.4   32.7  g_lane[0].u_lane.s5_top[4]/QN -> g_lane[0].u_lane.s6_request[1]/D
                             cells: OAI21x1_ASAP7_75t_L 3, AO32x1_ASAP7_75t_L 2, AO32x1_ASAP7_75t_SL 2, OA331x1_ASAP7_75t_SL 2
  worst7                        45.5     16    2    0     0.0   390.8     8.2   749.3       -    0.0  memtag_addr[40] -> u_missq.u_fill.ar_id/D
                             cells: INVx1_ASAP7_75t_SL 3, INVx4_ASAP7_75t_SL 2, BUFx4_ASAP7_75t_R 1, XNOR2x1_ASAP7_75t_SL 1
  worst8                        45.7     18    1    0     0.0   681.1    20.3    80.5   -27.1   37.3  u_ingress.samp_id[6]/QN -> u_missq.room_count[2]/D
                             cells: INVx1_ASAP7_75t_SL 2, AND3x2_ASAP7_75t_SL 2, BUFx2_ASAP7_75t_SL 1, AO32x1_ASAP7_75t_R 1
  worst9                        45.9     14    4    0     0.0   395.1     9.2   749.3       -    0.0  memtag_addr[40] -> u_missq.u_validator.bit_known/D
                             cells: BUFx4_ASAP7_75t_R 1, XNOR2x1_ASAP7_75t_SL 1, AO221x1_ASAP7_75t_SL 1, OR5x1_ASAP7_75t_SL 1
  worst10                       46.2      7    1    0     0.0   265.0    59.4    58.5       -   17.2  u_core_reset.held/QN -> dev3_awready
                             cells: INVx3_ASAP7_75t_SL 2, OA222x2_ASAP7_75t_SL 1, INVx4_ASAP7_75t_SL 1, INVx8_ASAP7_75t_SL 1

What limits each:

* ``worst1`` and ``worst10`` end at output ports (``memfill_arvalid``,
  ``dev3_awready``) behind the synchronized core reset: the output budgets of
  365 and 410 ps leave 544 and 499 ps, and the reset's fan-out to every
  channel takes most of it.
* ``worst2`` is the sweep's range compare into the next index (18 levels).
* ``worst3`` and ``worst8`` are the room counts of the tracker and the miss
  queue from the sampled request (20 and 18 levels).
* ``worst4``, ``worst5``, ``worst7`` and ``worst9`` start at the tag notice
  input ``memtag_addr[40]`` (365 ps budget, arrival 749 ps with the mean
  clock arrival), with 2 to 4 of its own hold buffers on the path.
* ``worst6`` is the lane's bounds check from S5 to S6 (23 levels).

Hold at FF
----------

::

  label                        slack levels bufs hold in hold    cell    wire  c2q/in    skew   crpr  start -> end
  worst1                         8.9      1    0    0     0.0    18.4    12.3    58.2    22.1   22.1  u_missq.u_fill.line_data[26]/QN -> u_missq.u_tagcache.g_way[2].u_line.u_macro/wd_in[26]
                             cells: INVx4_ASAP7_75t_R 1
  worst2                         9.6      1    0    0     0.0    18.4    13.7    58.2    22.8   22.1  u_missq.u_fill.line_data[26]/QN -> u_missq.u_tagcache.g_way[3].u_line.u_macro/wd_in[26]
                             cells: INVx4_ASAP7_75t_R 1
  worst3                        10.5      0    0    0     0.0     0.0     0.1    37.7    11.7   23.0  u_egress.g_channel[2].g_slot[1].entry_req[12]/QN -> u_egress.g_channel[2].g_slot[0].entry_req[12]/SI
                             cells:
  worst4                        10.7      1    0    0     0.0    26.1     8.3    62.6    28.3   22.1  u_missq.u_fill.line_data[48]/QN -> u_missq.u_tagcache.g_way[1].u_line.u_macro/wd_in[48]
                             cells: INVx3_ASAP7_75t_R 1
  worst5                        10.8      0    0    0     0.0     0.0     0.3    40.0    14.2   15.8  u_missq.g_entry[4].stored_req[165]/QN -> u_missq.g_entry[7].stored_req[165]/SI
                             cells:
  worst6                        11.0      0    0    0     0.0     0.0     0.4    43.7    18.2   15.8  u_missq.g_entry[2].stored_req[228]/QN -> u_missq.g_entry[10].stored_req[233]/SI
                             cells:
  worst7                        11.0      0    0    0     0.0     0.0     0.2    38.5    12.3   15.6  u_missq.u_validator.handle[36]/QN -> g_lane[0].u_lane.s2_req[157]/SI
                             cells:
  worst8                        11.2      1    0    0     0.0    26.1     9.2    62.6    28.6   22.1  u_missq.u_fill.line_data[48]/QN -> u_missq.u_tagcache.g_way[0].u_line.u_macro/wd_in[48]
                             cells: INVx3_ASAP7_75t_R 1
  worst9                        11.6      0    0    0     0.0     0.0     0.2    39.4    13.8   23.0  u_egress.g_channel[0].head_req[74]/QN -> u_egress.g_channel[0].g_slot[0].entry_req[19]/SI
                             cells:
  worst10                       11.6      0    0    0     0.0     0.0     0.2    38.4    12.8   13.3  g_lane[0].u_lane.s5_handle[36]/QN -> u_sweep.top_q[52]/SI
                             cells:

What limits each: ``worst1``, ``worst2``, ``worst4`` and ``worst8`` run from
the fill line register into the tag-bit cache macros' write data, whose clock
pins arrive 22 to 29 ps after the launch register (the macro models are
typical-only, so these are estimates). The others are direct scan hops with
no cell between the flops, limited by clock-to-output against the SI hold
time and the hold uncertainty.

The respin's logic
------------------

Setup at SS::

  label                        slack levels bufs hold in hold    cell    wire  c2q/in    skew   crpr  start -> end
  lane0_hit_inputs             128.1     10    0    0     0.0   583.5    10.0    98.5   -18.7   30.5  g_lane[0].u_lane.s3_req[145]/QN -> g_lane[0].u_lane.s4_match/D
                             cells: INVx1_ASAP7_75t_R 2, XOR2x2_ASAP7_75t_R 1, OR4x1_ASAP7_75t_R 1, OR5x1_ASAP7_75t_R 1
  lane0_hit_to_tracker         153.3     14    0    0     0.0   515.3    32.5   125.0   -29.3   30.5  g_lane[0].u_lane.s4_hazard/QN -> u_tracker.trk_room[0]/D
                             cells: AND3x1_ASAP7_75t_SL 2, INVx4_ASAP7_75t_SL 1, INVx5_ASAP7_75t_SL 1, AO21x1_ASAP7_75t_SL 1
  lane0_hit_to_missq           103.6     11    1    0     0.0   378.9    59.4   125.7  -170.4   22.5  g_lane[0].u_lane.s4_hazard/QN -> u_missq.g_entry[6].u_gate.u_icg/ENA
                             cells: INVx2_ASAP7_75t_SL 2, INVx4_ASAP7_75t_SL 1, INVx5_ASAP7_75t_SL 1, AND3x1_ASAP7_75t_SL 1
  lane0_hit_any                103.6     11    1    0     0.0   378.9    59.4   125.7  -170.4   22.5  g_lane[0].u_lane.s4_hazard/QN -> u_missq.g_entry[6].u_gate.u_icg/ENA
                             cells: INVx2_ASAP7_75t_SL 2, INVx4_ASAP7_75t_SL 1, INVx5_ASAP7_75t_SL 1, AND3x1_ASAP7_75t_SL 1
  lane0_sweep_compare          373.1      7    0    0     0.0   340.0     3.0   100.8   -29.5   22.5  u_sweep.next_idx[1][8]/QN -> g_lane[0].u_lane.s4_hazard/D
                             cells: INVx1_ASAP7_75t_L 1, AO32x1_ASAP7_75t_SL 1, OA211x2_ASAP7_75t_SL 1, OR2x2_ASAP7_75t_SL 1
  lane0_sweep_write            373.1      7    0    0     0.0   340.0     3.0   100.8   -29.5   22.5  u_sweep.next_idx[1][8]/QN -> g_lane[0].u_lane.s4_hazard/D
                             cells: INVx1_ASAP7_75t_L 1, AO32x1_ASAP7_75t_SL 1, OA211x2_ASAP7_75t_SL 1, OR2x2_ASAP7_75t_SL 1
  lane1_hit_inputs             190.1      7    0    0     0.0   461.9    27.8   147.6   -24.2   22.5  g_lane[1].u_lane.s3_req[13]/QN -> g_lane[1].u_lane.s4_match/D
                             cells: XOR2x2_ASAP7_75t_R 1, AO221x1_ASAP7_75t_R 1, OR5x1_ASAP7_75t_R 1, OR3x1_ASAP7_75t_SL 1
  lane1_hit_to_tracker         237.5     12    0    0     0.0   471.5     4.8   102.0   -39.5   22.5  g_lane[1].u_lane.s4_hazard/QN -> u_tracker.trk_room[0]/D
                             cells: INVx1_ASAP7_75t_R 3, AND2x2_ASAP7_75t_SL 1, AO31x2_ASAP7_75t_SL 1, AO21x1_ASAP7_75t_R 1
  lane1_hit_to_missq            90.1      8    2    0     0.0   433.1    45.9   102.0  -169.6   27.0  g_lane[1].u_lane.s4_hazard/QN -> u_missq.g_entry[9].u_gate.u_icg/ENA
                             cells: AND2x2_ASAP7_75t_SL 1, AO31x2_ASAP7_75t_SL 1, OR3x2_ASAP7_75t_SL 1, OR4x2_ASAP7_75t_SL 1
  lane1_hit_any                 90.1      8    2    0     0.0   433.1    45.9   102.0  -169.6   27.0  g_lane[1].u_lane.s4_hazard/QN -> u_missq.g_entry[9].u_gate.u_icg/ENA
                             cells: AND2x2_ASAP7_75t_SL 1, AO31x2_ASAP7_75t_SL 1, OR3x2_ASAP7_75t_SL 1, OR4x2_ASAP7_75t_SL 1
  lane1_sweep_compare          215.9      6    1    0     0.0   404.8    36.8   140.2   -28.6   22.5  u_sweep.next_idx[1][1]/QN -> g_lane[1].u_lane.s4_hazard/D
                             cells: INVx1_ASAP7_75t_R 1, AO32x1_ASAP7_75t_R 1, AO33x2_ASAP7_75t_R 1, AND5x1_ASAP7_75t_R 1
  lane1_sweep_write            215.9      6    1    0     0.0   404.8    36.8   140.2   -28.6   22.5  u_sweep.next_idx[1][1]/QN -> g_lane[1].u_lane.s4_hazard/D
                             cells: INVx1_ASAP7_75t_R 1, AO32x1_ASAP7_75t_R 1, AO33x2_ASAP7_75t_R 1, AND5x1_ASAP7_75t_R 1
  errlog_log_valid_in          310.9      9    2    0     0.0   385.8    26.5   111.4   -30.5   17.2  g_lane[0].u_lane.s6_valid/QN -> u_errlog.log_valid/D
                             cells: INVx2_ASAP7_75t_SL 1, INVx3_ASAP7_75t_SL 1, OR2x2_ASAP7_75t_SL 1, BUFx2_ASAP7_75t_SL 1
  errlog_log_valid_out         156.9      9    1    0     0.0   472.4    67.7   101.0   -41.4   23.3  u_errlog.log_valid/QN -> u_regs.hs_rdata[11]/D
                             cells: INVx2_ASAP7_75t_SL 2, INVx1_ASAP7_75t_SL 1, AND4x2_ASAP7_75t_SL 1, AND2x2_ASAP7_75t_SL 1
  errlog_capture_gate          158.9      9    3    0     0.0   398.7    41.4   113.4  -126.6   22.5  g_lane[0].u_lane.s6_valid/QN -> u_errlog.u_info_gate.u_icg/ENA
                             cells: INVx2_ASAP7_75t_SL 1, INVx3_ASAP7_75t_SL 1, OR2x2_ASAP7_75t_SL 1, BUFx2_ASAP7_75t_SL 1
  errlog_info                  176.8     10    4    0     0.0   461.4    60.1   113.4   -19.2   22.5  g_lane[0].u_lane.s6_valid/QN -> u_errlog.log_info[1]/D
                             cells: INVx2_ASAP7_75t_SL 2, BUFx3_ASAP7_75t_SL 2, INVx3_ASAP7_75t_SL 1, OR2x2_ASAP7_75t_SL 1
  status_write                 246.1      5    0    0     0.0   422.3    44.8   117.0   -34.4   23.3  u_regs.command_write/QN -> u_regs.status_sweep_done/D
                             cells: INVx1_ASAP7_75t_R 2, OR2x4_ASAP7_75t_R 1, OR2x2_ASAP7_75t_R 1, OA331x1_ASAP7_75t_R 1
  status_read                  144.3     10    3    0     0.0   477.7    82.9   117.5   -16.9   44.9  u_regs.command_addr[9]/QN -> u_regs.hs_rdata[11]/D
                             cells: AND4x2_ASAP7_75t_SL 1, BUFx2_ASAP7_75t_L 1, AND4x1_ASAP7_75t_SL 1, BUFx3_ASAP7_75t_SL 1
  status_read_any              144.3     10    3    0     0.0   477.7    82.9   117.5   -16.9   44.9  u_regs.command_addr[9]/QN -> u_regs.hs_rdata[11]/D
                             cells: AND4x2_ASAP7_75t_SL 1, BUFx2_ASAP7_75t_L 1, AND4x1_ASAP7_75t_SL 1, BUFx3_ASAP7_75t_SL 1
  paths: reading build/dorsten_cbu/reports/paths_FF.txt

Hold at FF::

  label                        slack levels bufs hold in hold    cell    wire  c2q/in    skew   crpr  start -> end
  lane0_hit_inputs              20.4      1    0    0     0.0     8.1     0.2    41.7    14.6   17.7  g_lane[0].u_lane.s3_hazard/QN -> g_lane[0].u_lane.s4_hazard/D
                             cells: OAI21x1_ASAP7_75t_R 1
  lane0_hit_inputs_scan         20.1      0    0    0     0.0     0.0     0.1    40.8     5.7    9.9  u_tracker.g_entry[5].burst_q[64]/QN -> g_lane[0].u_lane.s4_match/SI
                             cells:
  lane0_hit_to_tracker         152.1     10    0    0     0.0   124.7     3.7    46.9     7.3   17.7  g_lane[0].u_lane.s4_epoch/QN -> u_tracker.free_count[1]/D
                             cells: XOR2x2_ASAP7_75t_L 1, AND3x1_ASAP7_75t_SL 1, AO21x1_ASAP7_75t_SL 1, INVx2_ASAP7_75t_SL 1
  lane0_hit_to_missq            83.9      4    1    0     0.0    69.3     2.1    46.9    18.5    9.9  g_lane[0].u_lane.s4_epoch/QN -> u_missq.entry_result_epoch[13]/D
                             cells: OAI22x1_ASAP7_75t_R 1, BUFx2_ASAP7_75t_R 1, AO33x2_ASAP7_75t_R 1, AO332x1_ASAP7_75t_L 1
  lane0_hit_any                 83.9      4    1    0     0.0    69.3     2.1    46.9    18.5    9.9  g_lane[0].u_lane.s4_epoch/QN -> u_missq.entry_result_epoch[13]/D
                             cells: OAI22x1_ASAP7_75t_R 1, BUFx2_ASAP7_75t_R 1, AO33x2_ASAP7_75t_R 1, AO332x1_ASAP7_75t_L 1
  lane0_hit_any_scan            32.0      0    0    0     0.0     0.0     0.4    46.1     0.4   30.0  g_lane[0].u_lane.s4_epoch/QN -> g_lane[0].u_lane.s4_dep/SI
                             cells:
  lane0_sweep_compare           20.4      1    0    0     0.0     8.1     0.2    41.7    14.6   17.7  g_lane[0].u_lane.s3_hazard/QN -> g_lane[0].u_lane.s4_hazard/D
                             cells: OAI21x1_ASAP7_75t_R 1
  lane0_sweep_write             55.8      3    0    0     0.0    40.8     0.7    48.9    19.7   13.3  u_sweep.next_idx[0][7]/QN -> g_lane[0].u_lane.s4_hazard/D
                             cells: AO221x1_ASAP7_75t_R 1, OR5x1_ASAP7_75t_R 1, OAI21x1_ASAP7_75t_R 1
  lane1_hit_inputs              25.5      2    1    1    17.5    25.6     0.4    43.9    28.5   13.3  g_lane[1].u_lane.s3_epoch/QN -> g_lane[1].u_lane.s4_epoch/D
                             cells: INVx1_ASAP7_75t_R 1, BUFx4_ASAP7_75t_R 1
  lane1_hit_inputs_scan         14.2      0    0    0     0.0     0.0     0.1    30.9     0.4   30.5  g_lane[1].u_lane.s4_match/QN -> g_lane[1].u_lane.s4_hazard/SI
                             cells:
  lane1_hit_to_tracker         132.4      9    0    0     0.0   109.8     1.4    43.2     5.9   13.3  g_lane[1].u_lane.s4_epoch/QN -> u_tracker.free_count[1]/D
                             cells: INVx1_ASAP7_75t_R 2, XNOR2x2_ASAP7_75t_SL 1, AO31x2_ASAP7_75t_SL 1, AO21x1_ASAP7_75t_R 1
  lane1_hit_to_missq            92.9      4    1    0     0.0    72.8     7.2    43.8    14.8    9.9  g_lane[1].u_lane.s4_epoch/QN -> u_missq.entry_result_epoch[9]/D
                             cells: AO21x1_ASAP7_75t_R 1, OAI21x1_ASAP7_75t_R 1, BUFx2_ASAP7_75t_R 1, AO332x1_ASAP7_75t_L 1
  lane1_hit_any                 88.0      6    0    0     0.0    65.4     0.7    43.2     5.3   13.3  g_lane[1].u_lane.s4_epoch/QN -> g_lane[1].u_lane.s5_valid/D
                             cells: INVx1_ASAP7_75t_R 2, XNOR2x2_ASAP7_75t_SL 1, AO31x2_ASAP7_75t_SL 1, AND3x1_ASAP7_75t_R 1
  lane1_hit_any_scan            14.2      0    0    0     0.0     0.0     0.1    30.9     0.4   30.5  g_lane[1].u_lane.s4_match/QN -> g_lane[1].u_lane.s4_hazard/SI
                             cells:
  lane1_sweep_compare          100.8      3    1    0     0.0    53.5    30.7    50.1    28.6   13.3  g_lane[1].u_lane.s3_hazard/QN -> g_lane[1].u_lane.s4_hazard/D
                             cells: INVx1_ASAP7_75t_R 1, AO21x1_ASAP7_75t_R 1, BUFx3_ASAP7_75t_R 1
  lane1_sweep_compare_scan      14.2      0    0    0     0.0     0.0     0.1    30.9     0.4   30.5  g_lane[1].u_lane.s4_match/QN -> g_lane[1].u_lane.s4_hazard/SI
                             cells:
  lane1_sweep_write            129.0      4    1    0     0.0    78.8    31.1    48.9    25.0   13.3  u_sweep.next_idx[1][6]/QN -> g_lane[1].u_lane.s4_hazard/D
                             cells: AO32x1_ASAP7_75t_R 1, AND5x1_ASAP7_75t_R 1, AO21x1_ASAP7_75t_R 1, BUFx3_ASAP7_75t_R 1
  errlog_log_valid_in           48.1      1    0    0     0.0    22.0     0.2    41.8     0.5   33.0  u_regs.err_release/QN -> u_errlog.log_valid/D
                             cells: AO32x1_ASAP7_75t_R 1
  errlog_log_valid_in_scan      43.9      0    0    0     0.0     0.0     1.2    54.8     0.1   33.0  u_tracker.g_entry[29].rank_q[2]/QN -> u_errlog.log_valid/SI
                             cells:
  errlog_log_valid_out          72.6      2    0    0     0.0    46.0     1.1    41.0     0.0   33.5  u_errlog.log_valid/QN -> u_errlog.log_valid/D
                             cells: INVx1_ASAP7_75t_SL 1, AO32x1_ASAP7_75t_R 1
  errlog_log_valid_out_scan     24.2      0    0    0     0.0     0.0     0.1    40.1     0.5   33.0  u_errlog.log_valid/QN -> u_regs.err_release/SI
                             cells:
  errlog_capture_gate          162.1      3    1    0     0.0    62.2    13.6    41.0   -42.5    9.9  u_errlog.log_valid/QN -> u_errlog.u_info_gate.u_icg/ENA
                             cells: INVx1_ASAP7_75t_SL 1, AOI21x1_ASAP7_75t_R 1, BUFx2_ASAP7_75t_L 1
  errlog_info                   20.8      1    0    0     0.0    11.2     0.7    40.8    19.9   15.8  g_lane[1].u_lane.s6_handle[15]/QN -> u_errlog.log_info[15]/D
                             cells: OAI22x1_ASAP7_75t_R 1
  errlog_info_scan              18.2      0    0    0     0.0     0.0     0.2    40.3     8.2   28.5  u_errlog.log_info[96]/QN -> u_errlog.log_info[60]/SI
                             cells:
  status_write                  43.8      2    0    0     0.0    18.6     0.2    41.6     0.6   33.0  u_sweep.ignored/QN -> u_regs.status_sweep_ignored/D
                             cells: INVx1_ASAP7_75t_R 1, OA331x1_ASAP7_75t_R 1
  status_write_scan             26.3      0    0    0     0.0     0.0     0.1    41.8     0.4   33.0  u_regs.err_release/QN -> u_regs.status_sweep_done/SI
                             cells:
  status_read                  141.8      5    2    0     0.0    89.6    28.2    38.1     5.3   25.5  u_regs.command_addr[5]/QN -> u_regs.hs_rdata[17]/D
                             cells: BUFx3_ASAP7_75t_SL 1, INVx1_ASAP7_75t_SL 1, AND4x2_ASAP7_75t_SL 1, AO221x1_ASAP7_75t_SL 1
  status_read_scan              28.1      0    0    0     0.0     0.0     0.6    46.8     5.0   25.5  u_regs.command_addr[9]/QN -> u_regs.hs_rdata[16]/SI
                             cells:
  status_read_any               75.9      3    1    0     0.0    41.8    13.8    44.0    14.8    9.9  u_errlog.log_info[103]/QN -> u_regs.hs_rdata[4]/D
                             cells: OA331x2_ASAP7_75t_R 1, NAND2x1_ASAP7_75t_SL 1, BUFx2_ASAP7_75t_SL 1
  status_read_any_scan          23.7      0    0    0     0.0     0.0     0.1    40.2     0.9   31.2  u_regs.hs_rdata[19]/QN -> u_regs.hs_rdata[30]/SI
                             cells:
  PASS: path tables written
  hold buffers: tracing in the flow's own mode at FF
  hold buffers: 1000 traced
  hold buffers: 2000 traced
  hold buffers: 3000 traced
  hold buffers: 4000 traced
  hold buffers: 5000 traced
  hold buffers: 6000 traced
  hold buffers: 7000 traced
  hold buffers: 8000 traced
  hold buffers: 8675 traced into /work/main/build/dorsten_cbu/reports/hold_buffers.txt.partial
  python3 scripts/hold_buffers.py --listing build/dorsten_cbu/reports/hold_buffers.txt
  hold buffers: reading build/dorsten_cbu/reports/hold_buffers.txt
  hold buffers: 8675 buffers, 3626 clocked instances on their paths

Each lane's commit-stage hit has at least 90.1 ps of setup slack (lane 1,
into a miss-queue entry's clock gate enable) and the sweep compare into the
hazard flop 215.9 ps. The error log's write and full condition have at least
156.9 ps and the STATUS read and write paths 144.3 and 246.1 ps. The
smallest hold slack on this logic is 14.2 ps, on scan hops.

Not run
-------

The sign-off command times the same layout in its own way. These figures
come from the layout tool's extraction, in mode ``func`` only.
