C0's layout
===========

C0's layout is ``make c0`` at commit ``38603f5``: the RTL of trial 3 in
``runs/c0_rtl.rst`` through B0's stages at C0's constraints. Two builds of
it in separate folders, and CI's build on a clean checkout through
placement, came out byte for byte the same (final DEF ``315b03d9…``, placed
DEF ``79cfcdeb…``).

Stages
------

The flow's own timing at SS (setup) and at FF in its own mode (hold), and the
band of ``clk_core`` at SS as the flow times it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Band of ``clk_core`` at SS
   * - Placement (ideal clocks)
     - -49.7 ps, 31 endpoints (the reset paths to the ready outputs)
     - +19.5 ps
     -
   * - Tree
     - +11.2 ps
     - +8.0 ps
     - -19.6 to +15.6 ps about a mean of 392.3 ps (35.3 ps)
   * - Global route, before and after repair
     - -106.3 ps, then +12.5 ps
     - -5.5 ps, then +11.6 ps
     - 36.3 ps
   * - Repair on extracted wires (``eco``)
     - +22.9 ps
     - +6.5 ps
     - -17.5 to +17.2 ps about 391.3 ps (34.7 ps)
   * - Final (fill)
     - +22.9 ps
     - +8.5 ps
     -

At the tree stage 1,987 of the 2,003 input port buffers that feed registers
alone took a hold delay cell, 17 input port buffers on paths under 40 ps of
setup slack took their SLVT twin, and the 783 output port buffers moved to
their pins in LVT. The 29 spare groups hold 413.1 um2, 3.43% of the cell area
at that stage. The router left no violation.

Hold cells by class
-------------------

Every cell that serves hold, counted in the flow's own mode at FF by ``make
hold-buffers`` (``make c0-reports``), beside A0's and B0's second drop from
``runs/hold_cells.rst``:

.. list-table::
   :header-rows: 1

   * - Class
     - A0
     - B0, second drop
     - C0
   * - Input ports
     - 7,559
     - 4,632
     - 4,191 (1,987 of them port buffers made delay cells)
   * - Scan hops across clock leaves
     - 652
     - 1,141
     - 864
   * - Functional paths across gated branches
     - 201
     - 641
     - 607
   * - Paths to outputs
     - 84
     - 0
     - 0
   * - Functional paths within one branch
     - 0
     - 2
     - 0
   * - Macro pins
     - 179
     - 117
     - 110
   * - All
     - 8,675
     - 6,533
     - 5,772

Worst paths
-----------

The ten worst setup paths at SS and hold paths at FF in ``func``, as the
flow times the final layout (``make c0-reports``; B0's from ``make
b0-reports`` on release 1.2's layout, at 0.909 ns). C0, setup at SS::

  label                        slack levels bufs hold in hold    cell    wire  c2q/in    skew   crpr  start -> end
  worst1                        22.9     14    0    0     0.0   600.1     1.5   131.1   -20.5   31.9  g_lane[1].u_lane.s2_req[92]/QN -> g_lane[1].u_lane.s3_base_decrement/D
  worst2                        30.4     14    0    0     0.0   596.8     1.5   131.1   -20.5   31.9  g_lane[1].u_lane.s2_req[92]/QN -> g_lane[1].u_lane.s3_top_decrement/D
  worst3                        30.8      2    1    0     0.0   109.6     8.8   814.9       -    0.0  dev0_awvalid -> u_ingress.g_hold[1].u_hold_gate.u_icg/ENA
  worst4                        32.6      2    1    0     0.0   101.7     7.3   823.9       -    0.0  dev1_arvalid -> u_ingress.g_hold[2].u_hold_gate.u_icg/ENA
  worst5                        35.4     14    0    0     0.0   605.8     1.5   131.1   -20.5   31.9  g_lane[1].u_lane.s2_req[92]/QN -> g_lane[1].u_lane.s3_top_increment/D
  worst6                        35.8      7    2    0     0.0   298.5    16.4   771.1       -    0.0  mem2_arready -> u_ingress.g_credit[4].count[2]/D
  worst7                        35.8      7    2    0     0.0   283.6    12.0   773.0       -    0.0  mem1_awready -> u_ingress.g_credit[3].count[2]/D
  worst8                        39.8      2    1    0     0.0    86.8     8.9   830.8       -    0.0  dev2_arvalid -> u_ingress.g_hold[4].u_hold_gate.u_icg/ENA
  worst9                        41.4      7    2    0     0.0   293.0    11.9   773.0       -    0.0  mem1_awready -> u_ingress.g_credit[3].count[1]/D
  worst10                       42.1      2    1    0     0.0    87.9     7.1   829.4       -    0.0  dev1_awvalid -> u_ingress.g_hold[3].u_hold_gate.u_icg/ENA

B0, setup at SS::

  label                        slack levels bufs hold in hold    cell    wire  c2q/in    skew   crpr  start -> end
  worst1                        17.8     25    1    1    33.8   682.4     8.1    99.5   -47.0   23.3  g_lane[0].u_lane.s5_top[4]/QN -> g_lane[0].u_lane.s6_request[0]/D
  worst2                        20.3     15    2    0     0.0   399.5     9.9   750.4       -    0.0  memtag_addr[42] -> u_missq.u_validator.cap_ok/D
  worst3                        20.4     22    2    1    31.3   712.4    11.2    64.5   -48.4   23.3  u_sweep.range_base[3]/QN -> g_lane[0].u_lane.s4_hazard/D
  worst4                        29.2      8    5    1   102.9   369.9    18.9   750.9       -    0.0  memtag_valid -> u_missq.u_tagcache.g_way[3].u_tag.u_macro/addr_in[2]
  worst5                        29.5     12    1    0     0.0   337.4    12.3   750.7       -    0.0  memtag_addr[42] -> u_missq.u_fill.u_address_gate.u_icg/ENA
  worst6                        29.6     14    3    0     0.0   403.0    19.8   750.4       -    0.0  memtag_addr[42] -> u_missq.u_fill.ar_addr[28]/D
  worst7                        30.1     14    3    0     0.0   403.0    19.9   750.4       -    0.0  memtag_addr[42] -> u_missq.u_fill.ar_addr[32]/D
  worst8                        31.0     18    0    0     0.0   668.0     9.5   113.4   -29.8   33.1  g_lane[0].u_lane.s4_req[75]/QN -> g_lane[0].u_lane.s5_base[40]/D
  worst9                        31.1     16    2    0     0.0   399.2     7.3   750.4       -    0.0  memtag_addr[42] -> u_missq.entry_state[2][1]/D
  worst10                       31.7      8    5    1   102.5   370.3    16.0   750.9       -    0.0  memtag_valid -> u_missq.u_tagcache.g_way[3].u_tag.u_macro/addr_in[1]

C0, hold at FF::

  label                        slack levels bufs hold in hold    cell    wire  c2q/in    skew   crpr  start -> end
  worst1                         8.5      2    2    1    26.2    48.7     8.6   203.3       -    0.0  memfill_rdata[76] -> u_missq.u_fill.cap_data[76]/D
  worst2                         8.9      0    0    0     0.0     0.0     0.1    41.8    17.5   14.9  u_missq.g_entry[8].stored_req[3]/QN -> g_lane[1].u_lane.s4_req[8]/SI
  worst3                         8.9      0    0    0     0.0     0.0     0.3    43.0    19.3   14.9  g_lane[1].u_lane.s3_req[128]/QN -> g_lane[1].u_lane.s4_req[199]/SI
  worst4                         9.0      2    2    1    28.6    50.5     6.1   203.4       -    0.0  memfill_rdata[75] -> u_missq.u_fill.cap_data[75]/D
  worst5                         9.8      0    0    0     0.0     0.0     0.0    38.2    12.8   19.7  u_egress.g_channel[0].g_slot[2].entry_req[20]/QN -> u_egress.g_channel[0].g_slot[1].entry_req[82]/SI
  worst6                        10.4      3    3    2    32.5    55.0     8.7   203.4       -    0.0  memfill_rdata[9] -> u_missq.u_fill.cap_data[9]/D
  worst7                        10.7      2    2    1    29.3    51.4     7.0   203.6       -    0.0  memfill_rdata[114] -> u_missq.u_fill.cap_data[114]/D
  worst8                        11.4      0    0    0     0.0     0.0     0.6    46.0    21.5   13.6  u_tracker.g_entry[34].burst_q[50]/QN -> u_tracker.g_entry[38].burst_q[6]/SI
  worst9                        11.4      0    0    0     0.0     0.0     0.2    36.2    11.2   21.0  u_tracker.cpl_same$_SDFF_PP0_/QN -> u_egress.g_channel[6].g_slot[0].entry_req[64]/SI
  worst10                       11.5      2    2    0     0.0    45.6    12.3   204.5       -    0.0  memfill_rdata[97] -> u_missq.u_fill.cap_data[97]/D

B0, hold at FF::

  label                        slack levels bufs hold in hold    cell    wire  c2q/in    skew   crpr  start -> end
  worst1                        13.6      0    0    0     0.0     0.0     0.1    36.9     9.1   25.1  u_egress.g_channel[5].g_slot[2].entry_req[52]/QN -> u_egress.g_channel[5].g_slot[1].entry_req[59]/SI
  worst2                        14.3      0    0    0     0.0     0.0     0.1    31.1     0.9   33.3  u_ingress.samp_id[43]/QN -> u_ingress.samp_id[44]/SI
  worst3                        14.4      2    2    1    16.5    60.9     0.5   200.3       -    0.0  dev0_awaddr[24] -> u_ingress.g_hold[1].hold[231]/D
  worst4                        14.5      0    0    0     0.0     0.0     0.1    39.6     9.2   24.4  u_ingress.g_hold[3].hold[209]/QN -> u_ingress.g_hold[2].hold[181]/SI
  worst5                        14.8      0    0    0     0.0     0.0     0.1    31.8     0.6   32.6  g_lane[1].u_lane.s4_req[190]/QN -> g_lane[1].u_lane.s4_req[193]/SI
  worst6                        15.0      0    0    0     0.0     0.0     0.1    30.2    -0.0   35.3  u_egress.g_channel[1].head_valid/QN -> u_egress.g_channel[1].slot_valid[1]/SI
  worst7                        15.1      0    0    0     0.0     0.0     0.4    41.4    12.1   27.8  u_egress.g_channel[0].g_slot[0].entry_req[8]/QN -> u_egress.g_channel[2].g_slot[1].entry_req[39]/SI
  worst8                        15.1      0    0    0     0.0     0.0     0.2    38.2     8.5   25.1  u_egress.g_channel[5].g_slot[1].entry_req[62]/QN -> u_egress.g_channel[5].g_slot[0].entry_req[53]/SI
  worst9                        15.2      0    0    0     0.0     0.0     0.2    40.7    11.0   23.2  u_egress.g_channel[4].g_slot[2].entry_req[29]/QN -> u_egress.g_channel[4].g_slot[0].entry_req[74]/SI
  worst10                       15.3      0    0    0     0.0     0.0     0.2    40.1    11.2   27.8  u_egress.g_channel[2].g_slot[1].entry_req[13]/QN -> u_egress.g_channel[2].g_slot[0].entry_req[27]/SI

C0's setup paths are the lanes' S2 decode corrections (+22.9 ps), where the
lane patch moved them, and the ingress's input port paths; B0's at 0.909 ns
were the paths that fail at 0.833 ns. C0's hold paths at FF begin at the
fill's read data, whose port delay cells leave them at +8.5 to +11.5 ps, and
at scan hops.
