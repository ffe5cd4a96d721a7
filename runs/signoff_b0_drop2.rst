Whole sign-off run of B0's second drop
======================================

The second drop's layout (``make b0`` at commit ``dd3520d``, trial 11 of
``runs/b0_drop2_layout.rst``) was judged by ``make signoff-b0
SIGNOFF_ARGS=--record THREADS=8``: the whole run of the sign-off command,
``signoff run signoff/dorsten_cbu_b0.toml -j 8 -D b0=build/b0 --record``,
against the resynthesized A1 RTL with the ``[frozen]`` table holding its
ports, pins, pin order and outline to A0's, then the project's own checks on
the same layout.

The run gave SIGNOFF PASS: 29 checks passed, and antenna, rebuilt, levels,
faults and record do not apply, as in the first drop's run. It took
95 minutes at ``-j 8``, most of it in the constraint audit, and the own
checks after it 26 minutes more::

  PASS  frozen       4 of 4 items passed, 423 s
  PASS  slack        39 of 39 items passed, 789 s
  PASS  clocks       16 of 16 items passed, 5718 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS dorsten_cbu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The recorded figures in ``runs/signoff.csv`` under ``dorsten_cbu_b0`` are
now the second drop's.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First drop
     - Second drop
   * - Setup slack, func, SS / TT / FF
     - +15.1 / +160.7 / +221.1 ps
     - +9.9 / +152.7 / +213.9 ps
   * - Hold slack, func, SS / TT / FF
     - +31.0 / +19.6 / +9.7 ps
     - +28.3 / +23.8 / +12.9 ps
   * - Output hold, func, FF
     - +45.3 ps
     - +44.3 ps (``mem0_awsize[0]``)
   * - Setup slack, shift, SS
     - +495.3 ps
     - +509.6 ps
   * - Port register skew against the mean, SS (at most 45.45 ps)
     - 43.1 ps
     - 18.0 ps (``u_ingress.g_hold[0].hold[135]``)
   * - Clock-pin slew at TT (at most 60 ps)
     - 52.9 ps
     - 48.8 ps
   * - Static IR drop (estimate)
     - 2.35%
     - 2.35%
   * - Power at TT on the bench's workload (estimate)
     - 72.9 mW
     - 73.0 mW
   * - ``cell_area_um2`` (goal at most 12,800)
     - 12,665.1 um2
     - 12,706.1 um2
   * - Placed cells
     - 76,901
     - 77,019
   * - Routed wire
     - 1.054 m
     - 1.050 m
   * - Router violations, DRC, LVS
     - 0, 0, passed
     - 0, 0, passed (DRC on 84 of the die's 420 windows)
   * - Line and branch coverage
     - 99.2% and 98.7%
     - 99.2% and 98.7%
   * - Mutants caught, all / control
     - 96.7% / 100%
     - 96.7% / 100%
   * - Frozen against A0: ports, pins, pin order, outline
     - 0 changes each
     - 0 changes each

The worst paths by the sign-off::

  setup/func/SS  0.009855 ns (at least 0), memtag_addr[42] to u_missq.u_validator.cap_ok$_DFFE_PP_/D
  hold/func/FF   0.012941 ns (at least 0), u_egress.g_channel[5].g_slot[2].entry_req[52]$_DFF_P_/QN to u_egress.g_channel[5].g_slot[1].entry_req[59]$_DFF_P_/SI
  output_hold/func/FF  0.044338 ns (at least 0), u_egress.g_channel[1].head_req[18]$_DFF_P_/QN to mem0_awsize[0]
  port_skew/func/SS/clk_core  0.017981 ns (at most 0.04545), u_ingress.g_hold[0].hold[135]$_DFF_P_/CLK at 0.3456, mean 0.3636; 0 of 3232 port registers over

The setup path at SS is the first drop's, the tag-change address into the
validator, now 5.2 ps tighter. The earliest port register lies 18.0 ps
before the mean at SS, 27.5 ps inside the sign-off's window, against 2.4 ps
in the first drop.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the final netlist with A1's RTL
     - passed (``EQUIVALENT``, exit 0)
   * - Scan shift through every chain
     - passed: 16 chains, 18,177 flops
   * - Four-state reset check on B0's RTL
     - passed
   * - Assertions bound into the check lane and the error log
     - passed, with both controls firing
   * - Utilization and outline, SLVT share, spare cells
     - passed
   * - Clock skew and insertion at SS (40 / 450 ps)
     - passed: skew 32.8 ps (``u_tracker.g_entry[14].burst_q[18]`` at
       345.9 ps to ``u_egress.g_channel[4].head_req[25]`` at 378.7 ps),
       insertion 378.7 ps, in ``func`` and ``shift``
   * - Mean clock arrival against A0's, SS / TT / FF (within 10 ps)
     - passed: ``clk_core`` -4.1 / -3.1 / -2.2 ps, ``hclk`` -4.1 / -5.6 /
       -6.2 ps, in ``func`` and ``shift``
   * - Views against A0's (``make b0-views``)
     - LEF pins equal; port budgets met at every port and corner; output
       transition over by more than 10% at small loads
       (``runs/b0_views_drop2.rst``)
   * - B0 without change 1 (``B0_CHANGES=change2``)
     - builds to GDS (12,548 um2 of cells by the flow's report, +18.0 ps
       setup and +10.8 ps hold in the flow's own timing), its final netlist
       is proved equal to its RTL, and its bench passes (lock, design and
       bench through the sign-off command); the sign-off command was not
       run on its layout

Lines from the clock check::

  SS func clk_core: 18656 pins, insertion 378.7 ps at u_egress.g_channel[4].head_req[25]$_DFF_P_/CLK, earliest 345.9 ps at u_tracker.g_entry[14].burst_q[18]$_DFF_P_/CLK, skew 32.8 ps, clock-pin slew up to 66.5 ps  pass
  SS func clk_core: mean arrival 362.5 ps, reference 366.6 ps, -4.1 ps  pass

Hold cells by class
-------------------

``make b0-reports`` counts every cell that serves hold (``runs/hold_cells.rst``):

.. list-table::
   :header-rows: 1

   * - Class
     - A0
     - First drop
     - Second drop
   * - Scan hops across leaves
     - 652
     - 1,307
     - 1,141
   * - Functional paths across gated branches
     - 201
     - 946
     - 641
   * - Functional paths within one branch
     - 0
     - 41
     - 2
   * - Input ports
     - 7,559
     - 4,459
     - 4,632
   * - Paths to outputs
     - 84
     - 137
     - 0
   * - Macro pins
     - 179
     - 185
     - 117
   * - All
     - 8,675
     - 7,092
     - 6,533

Worst paths
-----------

``make worst-paths`` on the final layout, one corner a session in ``func`` on
the layout tool's extraction, beside the first drop's. On the second drop
these reports read the worst setup path at SS 7.9 ps better than the
sign-off does, on another path, and the worst hold path at FF 0.7 ps better,
on the same path.

Setup paths, ``func`` at SS:

.. list-table::
   :header-rows: 1

   * - #
     - First drop (ps)
     - First drop path
     - Second drop (ps)
     - Second drop path
   * - 1
     - 6.1
     - ``memtag_addr[44]`` to ``u_missq.u_validator.cap_ok/D``
     - 17.8
     - ``g_lane[0].u_lane.s5_top[4]/QN`` to ``g_lane[0].u_lane.s6_request[0]/D``
   * - 2
     - 15.0
     - ``memtag_addr[44]`` to ``u_missq.u_validator.compare_need/D``
     - 20.3
     - ``memtag_addr[42]`` to ``u_missq.u_validator.cap_ok/D``
   * - 3
     - 15.3
     - ``g_lane[0].u_lane.s5_top[1]/QN`` to ``g_lane[0].u_lane.s6_request[0]/D``
     - 20.4
     - ``u_sweep.range_base[3]/QN`` to ``g_lane[0].u_lane.s4_hazard/D``
   * - 4
     - 17.2
     - ``memtag_addr[44]`` to ``u_missq.entry_state[4][0]/D``
     - 29.2
     - ``memtag_valid`` to ``u_missq.u_tagcache.g_way[3].u_tag.u_macro/addr_in[2]``
   * - 5
     - 21.7
     - ``g_lane[0].u_lane.s5_top[1]/QN`` to ``g_lane[0].u_lane.s6_request[2]/D``
     - 29.5
     - ``memtag_addr[42]`` to ``u_missq.u_fill.u_address_gate.u_icg/ENA``
   * - 6
     - 23.2
     - ``memtag_addr[44]`` to ``u_missq.entry_state[1][0]/D``
     - 29.6
     - ``memtag_addr[42]`` to ``u_missq.u_fill.ar_addr[28]/D``
   * - 7
     - 23.3
     - ``memtag_addr[44]`` to ``u_missq.entry_state[5][0]/D``
     - 30.1
     - ``memtag_addr[42]`` to ``u_missq.u_fill.ar_addr[32]/D``
   * - 8
     - 24.2
     - ``memtag_addr[44]`` to ``u_missq.entry_state[6][1]/D``
     - 31.0
     - ``g_lane[0].u_lane.s4_req[75]/QN`` to ``g_lane[0].u_lane.s5_base[40]/D``
   * - 9
     - 24.7
     - ``memtag_addr[44]`` to ``u_missq.u_validator.step[0]/D``
     - 31.1
     - ``memtag_addr[42]`` to ``u_missq.entry_state[2][1]/D``
   * - 10
     - 25.2
     - ``memtag_valid`` to ``u_missq.u_tagcache.g_way[2].u_line.u_macro/ce_in``
     - 31.7
     - ``memtag_valid`` to ``u_missq.u_tagcache.g_way[3].u_tag.u_macro/addr_in[1]``

Hold paths, ``func`` at FF:

.. list-table::
   :header-rows: 1

   * - #
     - First drop (ps)
     - First drop path
     - Second drop (ps)
     - Second drop path
   * - 1
     - 7.0
     - ``u_tracker.g_entry[28].burst_q[8]/QN`` to ``u_tracker.g_entry[15].burst_q[8]/SI``
     - 13.6
     - ``u_egress.g_channel[5].g_slot[2].entry_req[52]/QN`` to ``u_egress.g_channel[5].g_slot[1].entry_req[59]/SI``
   * - 2
     - 7.3
     - ``u_egress.g_channel[5].head_req[63]/QN`` to ``mem2_awaddr[28]``
     - 14.3
     - ``u_ingress.samp_id[43]/QN`` to ``u_ingress.samp_id[44]/SI``
   * - 3
     - 7.4
     - ``u_egress.g_channel[4].head_req[77]/QN`` to ``mem2_araddr[42]``
     - 14.4
     - ``dev0_awaddr[24]`` to ``u_ingress.g_hold[1].hold[231]/D``
   * - 4
     - 7.9
     - ``u_egress.g_channel[5].head_req[65]/QN`` to ``mem2_awaddr[30]``
     - 14.5
     - ``u_ingress.g_hold[3].hold[209]/QN`` to ``u_ingress.g_hold[2].hold[181]/SI``
   * - 5
     - 8.0
     - ``u_egress.g_channel[4].head_req[48]/QN`` to ``mem2_araddr[13]``
     - 14.8
     - ``g_lane[1].u_lane.s4_req[190]/QN`` to ``g_lane[1].u_lane.s4_req[193]/SI``
   * - 6
     - 8.4
     - ``u_egress.g_channel[7].head_req[19]/QN`` to ``mem3_awsize[1]``
     - 15.0
     - ``u_egress.g_channel[1].head_valid/QN`` to ``u_egress.g_channel[1].slot_valid[1]/SI``
   * - 7
     - 8.5
     - ``u_egress.g_channel[7].head_req[78]/QN`` to ``mem3_awaddr[43]``
     - 15.1
     - ``u_egress.g_channel[0].g_slot[0].entry_req[8]/QN`` to ``u_egress.g_channel[2].g_slot[1].entry_req[39]/SI``
   * - 8
     - 8.6
     - ``u_egress.g_channel[5].head_req[58]/QN`` to ``mem2_awaddr[23]``
     - 15.1
     - ``u_egress.g_channel[5].g_slot[1].entry_req[62]/QN`` to ``u_egress.g_channel[5].g_slot[0].entry_req[53]/SI``
   * - 9
     - 8.7
     - ``u_egress.g_channel[7].head_req[16]/QN`` to ``mem3_awburst[0]``
     - 15.2
     - ``u_egress.g_channel[4].g_slot[2].entry_req[29]/QN`` to ``u_egress.g_channel[4].g_slot[0].entry_req[74]/SI``
   * - 10
     - 8.8
     - ``u_egress.g_channel[7].head_req[21]/QN`` to ``mem3_awlen[0]``
     - 15.3
     - ``u_egress.g_channel[2].g_slot[1].entry_req[13]/QN`` to ``u_egress.g_channel[2].g_slot[0].entry_req[27]/SI``

Power
-----

73.0 mW at TT on the bench's workload (the sign-off's estimate, with
typical-only macro models): 58.3 mW in the macros, 3.8 mW in the clock
network, 1.7 mW of leakage. The first drop drew 72.9 mW and A0 74.7 mW.

What was not checked
--------------------

* The DRC check ran on 84 of the die's 420 windows.
* The sign-off command was not run on B0 without change 1.
* The own clock check's skew at TT and FF was 31.8 and 36.5 ps; it judges
  the 40 ps limit at SS only.
