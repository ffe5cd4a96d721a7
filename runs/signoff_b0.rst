First whole sign-off run of B0
==============================

The B0 layout of commit ``343c34e`` (``make b0``, trial 19 of
``runs/b0_layout.rst``) was judged by a whole run of the sign-off command,
``signoff run signoff/dorsten_cbu_b0.toml -j 8 -D b0=build/b0 --record``,
against the resynthesized A1 RTL, with ``[frozen]`` holding its ports, pins,
pin order and outline to A0's final layout. The project's own checks ran on
the same layout.

The run gave SIGNOFF PASS: 29 checks passed, and antenna, rebuilt,
levels, faults and record do not apply (no antenna rules in the kit's
technology LEF, no committed view, no hardened block, no planted fault in
this configuration; the record was written, not compared). It took 94
minutes at ``-j 8``, most of it in the constraint audit::

  PASS  frozen       4 of 4 items passed, 400 s
  PASS  slack        39 of 39 items passed, 651 s
  PASS  clocks       16 of 16 items passed, 5597 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS dorsten_cbu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The recorded figures are in ``runs/signoff.csv`` under ``dorsten_cbu_b0``.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (release run)
     - B0
   * - Setup slack, func, SS / TT / FF
     - +34.6 / +165.2 / +224.2 ps
     - +15.1 / +160.7 / +221.1 ps
   * - Hold slack, func, SS / TT / FF
     - +33.4 / +22.5 / +6.1 ps
     - +31.0 / +19.6 / +9.7 ps
   * - Output hold, func, FF
     - 
     - +45.3 ps
   * - Setup slack, shift, SS
     - +684.8 ps
     - +495.3 ps
   * - Port register skew against the mean, SS (at most 45.45 ps)
     - 
     - 43.1 ps (``u_ingress.g_hold[7].hold[47]``)
   * - Clock-pin slew at TT (at most 60 ps)
     - 
     - 52.9 ps
   * - Static IR drop, VDD / VSS (estimate)
     - 2.35%
     - 2.25% / 2.35%
   * - Power at TT on the bench's workload (estimate)
     - 74.7 mW
     - 72.9 mW
   * - ``cell_area_um2`` (goal at most 12,800)
     - 13,189.7 um2
     - 12,665.1 um2
   * - Routed wire
     - 
     - 1.054 m
   * - Router violations, DRC, LVS
     - 0, 0, passed
     - 0, 0, passed
   * - Line and branch coverage
     - 99.2% and 98.7%
     - 99.2% and 98.7%
   * - Mutants caught, all / control
     - 96.7% / 100%
     - 96.7% (29 of 30, the one left proved equivalent) / 100%
   * - Frozen against A0: ports, pins, pin order, outline
     - 
     - 0 changes each

The worst setup path at SS is the tag-change address into the validator::

  setup/func/SS  0.015142 ns (at least 0), memtag_addr[42] to u_missq.u_validator.cap_ok$_DFFE_PP_/D
  hold/func/FF   0.009739 ns (at least 0), u_tracker.g_entry[16].burst_q[38]$_DFF_P_/QN to u_tracker.g_entry[19].burst_q[47]$_DFF_P_/SI
  port_skew/func/SS/clk_core  0.043098 ns (at most 0.04545), u_ingress.g_hold[7].hold[47]$_DFF_P_/CLK at 0.3221, mean 0.3652; 0 of 3232 port registers over

The ingress hold registers come within 2.4 ps of the sign-off's window for
registers on port paths (5% of the period) at SS; moving them further ahead
would break it.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the final netlist with A1's RTL (``make
       b0-final-equivalence``)
     - passed (``EQUIVALENT``, exit 0)
   * - Scan shift through every chain (``make b0-scan-shift``)
     - passed: 16 chains, 18,177 flops
   * - Four-state reset check on B0's RTL (``make b0-reset-xcheck``)
     - passed: 0 unknown outputs in 359 core and 162 ``hclk`` samples
   * - Assertions bound into the check lane and the error log (``make
       b0-lane-checks``)
     - passed, with both controls firing
   * - Utilization and outline
     - passed: 50.0%, 411.59 x 90.72 um (4.54:1)
   * - SLVT share
     - passed: 6.7% of 76,901 cells
   * - Spare cells
     - passed: 3.16% of the cell area, every point within 27.9 um
   * - Mean clock arrival against A0's, SS / TT / FF (within 10 ps)
     - passed: ``clk_core`` -1.3 / -1.7 / -2.0 ps, ``hclk`` -1.7 / -4.3 /
       -5.6 ps, in ``func`` and ``shift``
   * - Clock skew and insertion at SS (40 / 450 ps)
     - failed: skew 78.3 ps (``u_ingress.g_hold[7].hold[47]`` at 321.6 ps
       to ``u_tracker.g_entry[12].burst_q[0]`` at 399.9 ps), insertion
       399.9 ps, in ``func`` and ``shift``; listed in ``signoff/pending``
   * - LEF pins against A0's (``make b0-views``)
     - passed: 3,107 pins and 3,143 shapes equal
   * - B0 without change 1, bench (``make b0-bench B0_CHANGES=change2``)
     - passed: lock, design and bench, throughput 2.0 and latency 7

Lines from the clock check::

  SS func clk_core: 18656 pins, insertion 399.9 ps at u_tracker.g_entry[12].burst_q[0]$_DFF_P_/CLK, earliest 321.6 ps at u_ingress.g_hold[7].hold[47]$_DFF_P_/CLK, skew 78.3 ps, clock-pin slew up to 62.9 ps  FAULT: skew over 40
  SS func clk_core: mean arrival 365.3 ps, reference 366.6 ps, -1.3 ps  pass
  FF func clk_core: mean arrival 213.8 ps, reference 215.8 ps, -2.0 ps  pass

The mean-arrival check was seen to fail once, on A0's own layout against a
reference 30 ps earlier than A0's mean::

  SS func clk_core: mean arrival 366.6 ps, reference 336.6 ps, +30.0 ps  FAULT: more than 10 ps from the reference

Hold buffers by class
---------------------

``make hold-buffers`` on the final layout, in the flow's own mode at FF, beside
A0's frozen layout (``runs/hold_buffers.rst``):

.. list-table::
   :header-rows: 1

   * - Class
     - A0
     - B0
     - B0 median skew (ps)
   * - Scan hops within a clock leaf
     - 0
     - 0
     -
   * - Scan hops across leaves
     - 652
     - 1,283
     - 25.0
   * - Functional paths across gated branches
     - 201
     - 742
     - 25.8
   * - Functional paths within one branch
     - 0
     - 3
     - 0.0
   * - Input ports
     - 7,559
     - 2,339
     - 17.3
   * - Macro pins
     - 179
     - 72
     - 2.6
   * - Other (paths to outputs)
     - 84
     - 1
     -
   * - All
     - 8,675
     - 4,440
     -

B0's hold buffers are hold delay cells (``HB1xp67`` to ``HB4xp67``) and take
274.3 um2 against A0's 722.6 um2 of BUFx2 and BUFx4. The scan hops and the
functional paths across gated branches take more buffers than in A0: B0's
tree is built with a skew bound of 40 ps and is not evened out after the
ingress branches move, so its leaves spread further (``runs/b0_layout.rst``).

Worst paths
-----------

``make worst-paths`` on the final layout, one corner a session in ``func`` on
the layout tool's extraction, beside A0's release layout. On A0 these reports
read 1.5 ps more setup slack and 2.8 ps more hold slack than the sign-off
command; on B0 they read 9.0 ps less setup slack (a different path, the same
input) and 2.7 ps less hold slack.

Setup paths, ``func`` at SS:

.. list-table::
   :header-rows: 1

   * - #
     - B0 slack (ps)
     - B0 path
     - A0 slack (ps)
     - A0 path
   * - 1
     - 6.1
     - ``memtag_addr[44]`` to ``u_missq.u_validator.cap_ok/D``
     - 36.1
     - ``u_core_reset.held/QN`` to ``memfill_arvalid``
   * - 2
     - 15.0
     - ``memtag_addr[44]`` to ``u_missq.u_validator.compare_need/D``
     - 40.4
     - ``u_sweep.range_top[0]/QN`` to ``u_sweep.next_idx[1][1]/D``
   * - 3
     - 15.3
     - ``g_lane[0].u_lane.s5_top[1]/QN`` to ``g_lane[0].u_lane.s6_request[0]/D``
     - 41.1
     - ``u_ingress.samp_id[6]/QN`` to ``u_tracker.trk_room[0]/D``
   * - 4
     - 17.2
     - ``memtag_addr[44]`` to ``u_missq.entry_state[4][0]/D``
     - 42.9
     - ``memtag_addr[40]`` to ``u_missq.u_validator.compare_need/D``
   * - 5
     - 21.7
     - ``g_lane[0].u_lane.s5_top[1]/QN`` to ``g_lane[0].u_lane.s6_request[2]/D``
     - 43.4
     - ``memtag_addr[40]`` to ``u_missq.u_validator.cap_known/D``
   * - 6
     - 23.2
     - ``memtag_addr[44]`` to ``u_missq.entry_state[1][0]/D``
     - 45.2
     - ``g_lane[0].u_lane.s5_top[4]/QN`` to ``g_lane[0].u_lane.s6_request[1]/D``
   * - 7
     - 23.3
     - ``memtag_addr[44]`` to ``u_missq.entry_state[5][0]/D``
     - 45.5
     - ``memtag_addr[40]`` to ``u_missq.u_fill.ar_id/D``
   * - 8
     - 24.2
     - ``memtag_addr[44]`` to ``u_missq.entry_state[6][1]/D``
     - 45.7
     - ``u_ingress.samp_id[6]/QN`` to ``u_missq.room_count[2]/D``
   * - 9
     - 24.7
     - ``memtag_addr[44]`` to ``u_missq.u_validator.step[0]/D``
     - 45.9
     - ``memtag_addr[40]`` to ``u_missq.u_validator.bit_known/D``
   * - 10
     - 25.2
     - ``memtag_valid`` to ``u_missq.u_tagcache.g_way[2].u_line.u_macro/ce_in``
     - 46.2
     - ``u_core_reset.held/QN`` to ``dev3_awready``

Hold paths, ``func`` at FF:

.. list-table::
   :header-rows: 1

   * - #
     - B0 slack (ps)
     - B0 path
     - A0 slack (ps)
     - A0 path
   * - 1
     - 7.0
     - ``u_tracker.g_entry[28].burst_q[8]/QN`` to ``u_tracker.g_entry[15].burst_q[8]/SI``
     - 8.9
     - ``u_missq.u_fill.line_data[26]/QN`` to ``u_missq.u_tagcache.g_way[2].u_line.u_macro/wd_in[26]``
   * - 2
     - 7.3
     - ``u_egress.g_channel[5].head_req[63]/QN`` to ``mem2_awaddr[28]``
     - 9.6
     - ``u_missq.u_fill.line_data[26]/QN`` to ``u_missq.u_tagcache.g_way[3].u_line.u_macro/wd_in[26]``
   * - 3
     - 7.4
     - ``u_egress.g_channel[4].head_req[77]/QN`` to ``mem2_araddr[42]``
     - 10.5
     - ``u_egress.g_channel[2].g_slot[1].entry_req[12]/QN`` to ``u_egress.g_channel[2].g_slot[0].entry_req[12]/SI``
   * - 4
     - 7.9
     - ``u_egress.g_channel[5].head_req[65]/QN`` to ``mem2_awaddr[30]``
     - 10.7
     - ``u_missq.u_fill.line_data[48]/QN`` to ``u_missq.u_tagcache.g_way[1].u_line.u_macro/wd_in[48]``
   * - 5
     - 8.0
     - ``u_egress.g_channel[4].head_req[48]/QN`` to ``mem2_araddr[13]``
     - 10.8
     - ``u_missq.g_entry[4].stored_req[165]/QN`` to ``u_missq.g_entry[7].stored_req[165]/SI``
   * - 6
     - 8.4
     - ``u_egress.g_channel[7].head_req[19]/QN`` to ``mem3_awsize[1]``
     - 11.0
     - ``u_missq.g_entry[2].stored_req[228]/QN`` to ``u_missq.g_entry[10].stored_req[233]/SI``
   * - 7
     - 8.5
     - ``u_egress.g_channel[7].head_req[78]/QN`` to ``mem3_awaddr[43]``
     - 11.0
     - ``u_missq.u_validator.handle[36]/QN`` to ``g_lane[0].u_lane.s2_req[157]/SI``
   * - 8
     - 8.6
     - ``u_egress.g_channel[5].head_req[58]/QN`` to ``mem2_awaddr[23]``
     - 11.2
     - ``u_missq.u_fill.line_data[48]/QN`` to ``u_missq.u_tagcache.g_way[0].u_line.u_macro/wd_in[48]``
   * - 9
     - 8.7
     - ``u_egress.g_channel[7].head_req[16]/QN`` to ``mem3_awburst[0]``
     - 11.6
     - ``u_egress.g_channel[0].head_req[74]/QN`` to ``u_egress.g_channel[0].g_slot[0].entry_req[19]/SI``
   * - 10
     - 8.8
     - ``u_egress.g_channel[7].head_req[21]/QN`` to ``mem3_awlen[0]``
     - 11.6
     - ``g_lane[0].u_lane.s5_handle[36]/QN`` to ``u_sweep.top_q[52]/SI``

Power and what was not run
--------------------------

The power at TT on the bench's workload is 72.9 mW against A0's 74.7 mW,
with the macros' power from their Liberty and the project's figures alone, so
it and the IR drop are estimates. No release run (``--release``) was made on
B0, and ``make signoff`` was not run whole with B0 in it: the sign-off
command, the final equivalence and the project's own checks were run one by
one on the layout that ``make b0`` built at ``343c34e``. The DRC deck ran on
84 of the die's 420 windows.
