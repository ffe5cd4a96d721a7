Port path slacks of the flow and the sign-off on B0's first drop
================================================================

The flow's sessions from the clock tree on load the slow and fast corners
together and count the port budgets from one register, the one nearest the
mean clock arrival at both corners at once. The sign-off times each corner
alone and counts from that corner's own mean. This run measures how far
apart the two timers read the port paths of one layout, B0's first drop
(``build/b0_drop1/final.odb``), against that layout's whole sign-off run
(``build/signoff/b0_drop1_signoff``), with the block's constraints and with
the B0 flow constraints (``constraints/dorsten_cbu_b0_flow.sdc``), which add
to each side of a port delay the offset of the reference register from the
mean at that side's corner.

How it was run
--------------

``make port-gap`` does three steps. ``scripts/port_gap.py select`` takes from
the sign-off's timing tables of mode ``func`` the 20 worst paths of four
sets: input hold at FF, input setup at SS, output hold at FF and output setup
at SS. An input path is one whose start is a port with a port budget, so the
resets and scan ports stay out. The session ``flow/port_gap.tcl`` then opens
the layout as the routed stages do: both corners as in ``flow/setup.tcl``,
``SDC_MODE=func`` (earliest input at 0), ``::clock_tree_built`` set, the
constraints read before any wire is extracted, then the flow's own extraction
with the platform's rules and the M8 and M9 resistances. It times each path
between the same start and end points at the check's corner, and again on
the placement estimate with clock wires on M5, as the tree stage estimates
them. ``scripts/port_gap.py table`` joins both timers' slacks and writes the
tables below. The two runs were::

  make port-gap PORT_GAP_LAYOUT=build/b0_drop1/final.odb \
    PORT_GAP_SIGNOFF=build/signoff/b0_drop1_signoff PORT_GAP_DIR=DIR
  make port-gap PORT_GAP_LAYOUT=build/b0_drop1/final.odb \
    PORT_GAP_SIGNOFF=build/signoff/b0_drop1_signoff PORT_GAP_DIR=DIR \
    PORT_GAP_SDC=constraints/dorsten_cbu_b0_flow.sdc

Each session took about 20 s with 4 threads. The B0 flow constraints were
those of SHA-256 ``217cf717c9e0``. Every one of the 80 paths was found by
both timers, and on none of them did the other corner give a worse slack
than the check's own.

Results
-------

The gap is the flow's slack minus the sign-off's, in ps, on extracted wires.

.. list-table::
   :header-rows: 1

   * - Set
     - Block constraints, mean (range)
     - B0 flow constraints, mean (range)
   * - Input hold, FF
     - +1.0 (-2.3 to +3.3)
     - +0.2 (-2.0 to +1.9)
   * - Input setup, SS
     - +2.6 (-0.0 to +3.7)
     - +3.0 (+0.4 to +4.1)
   * - Output hold, FF
     - -17.3 (-17.6 to -16.8)
     - -17.6 (-17.9 to -17.1)
   * - Output setup, SS
     - -50.1 (-69.0 to -38.9)
     - -50.5 (-69.4 to -39.3)

On inputs the two timers agree within 4 ps. Of the 20 worst input hold
paths, 13 are AHB-Lite write data in ``hclk`` (gap +1.4 to +3.3 ps) and 7
are ``clk_core`` inputs (-2.3 to +0.7 ps). The flow's reference registers lie
close to the sign-off's at both corners: ``g_lane[1].u_lane.s5_base[48]``
arrives 3.6 ps before the sign-off's FF reference and 1.2 ps before its SS
reference, as the flow's session sees them on extracted wires. In the
flow's own mode the earliest input is 10 ps earlier, which takes 10 ps off
every input hold figure here, so on this layout that mode reads the input
hold of these paths 7 to 12 ps below the sign-off.

On outputs the flow reads 17 ps less hold and 39 to 69 ps less setup than
the sign-off. The choice of register does not explain it. On the worst
output hold path (``head_req[13]`` to ``mem0_arcache[2]``) the flow's session
reads 3.7 ps less, not more, with the sign-off's register in place of its own:

.. list-table::
   :header-rows: 1

   * - Reference pin in the flow's session
     - Slack
   * - The flow's own, ``g_lane[1].u_lane.s5_base[48]``
     - 27.8 ps
   * - The sign-off's FF reference, ``u_missq.g_entry[2].stored_req[36]``
     - 24.1 ps
   * - Sign-off
     - 45.3 ps

The flow takes the reference pin as a capture clock: its late arrival at FF
(234.0 ps for the sign-off's pin) with the common path's pessimism given back
(12.4 ps). The sign-off's figure is matched within 0.5 ps by the pin's early
arrival (199.9 ps) without that credit: 253.7 - (199.9 + 8) = 45.8 ps. On
the worst output setup path (``pick_sel[7]`` to ``dev3_awready``, flow
78.4 ps, flow with the sign-off's SS reference 75.5 ps, sign-off 117.3 ps) the
same reading, late arrival instead of early and no credit, gives 122.6 ps,
5 ps above the sign-off. The sign-off's own path reports of these ports were
not available (its reports hold five paths a group), so this reading is
inferred from the figures. Note that the 22 ps by which B0's output port
buffers aim past the hold margin comes on top of a flow figure that is
already 17 ps below the sign-off's on these paths.

The B0 flow constraints move the input delays by +0.3 ps (``clk_core``, FF)
and -0.4 ps (SS), and by -1.4 and -2.9 ps for ``hclk``. They measure the
offset when the constraints are read, which in the routed stages is before
any wire is extracted. On extracted wires the same register lies 3.6 ps
before the sign-off's FF reference, so the correction of +0.3 ps removes
about a tenth of that offset. It does not reach the output gap, which
comes from the reading above.

On the placement estimate the input hold gap grows to +10.9 ps on average
(+1.6 to +29.1 ps), and the input setup gap turns to -6.2 ps, so the tree
stage reads input hold optimistically and setup pessimistically against the
sign-off. The reference register is the one chosen before extraction in
this column too. The tree stage reads its constraints again after the tree
and may choose another.

A session with the fast corner alone, like the per-corner report sessions
of ``flow/open_layout.tcl``, chose a third register,
``u_tracker.g_entry[16].burst_q[25]``, and read 9.9 ps on the worst output
hold path. That session was a one-off check and is not part of
``make port-gap``.

Checks of the script
--------------------

``scripts/port_gap.py`` was seen to fail (exit 1) on each bad input below,
and ``make port-gap`` failed when the sign-off's table named an endpoint
that the layout lacks (``u_ahb.hs_wdata_x[12]$_DFF_P_/D``: the session
stopped at ``get_pins``).

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - No sign-off folder
     - ``.../timing/func/SS/sta.tsv: no such file``
   * - A slack row cut to six fields
     - ``sta.tsv:12695: unparsed slack row``
   * - A timing table without its end row
     - ``no end row, so the table is cut short``
   * - ``--count 800``
     - ``output hold at FF: 763 paths, fewer than 800``
   * - A path that the flow's session did not find
     - ``1 of the sign-off's paths not found by the flow on extracted wires``
   * - A flow path not in the list
     - ``1 of the flow's paths not in the sign-off's list``
   * - Flow results without the end line
     - ``no session or end line, so the session did not finish``
   * - A list with 15 output setup paths
     - ``output setup SS: 15 paths, fewer than 20``
   * - No constraints file from the session
     - ``no such file``

What was not checked
--------------------

* Only mode ``func`` and only B0's first drop were timed. Mode ``shift``, the
  typical corner and the second drop were not.
* The sign-off's table gives the worst path of each endpoint. An input path
  into an endpoint whose worst path starts at a register is not seen, even
  where it would rank among the 20 worst input paths.
* The sign-off was not run again, and its reading of the reference pin on
  outputs is inferred from two paths.
* No layout was built with the B0 flow constraints, and the tree stage's own
  choice of reference register was not reproduced.

Tables of the runs
------------------

The tables below are written by ``scripts/port_gap.py`` as ``make
port-gap`` runs it. The placement columns are the flow's slack on the
placement estimate.

Block constraints
~~~~~~~~~~~~~~~~~

Layout ``build/b0_drop1/final.odb``, mode ``func``, flow constraints ``constraints/dorsten_cbu.sdc``. A gap is the flow's slack minus the sign-off's, in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Paths
     - Mean gap
     - Smallest
     - Largest
     - Mean gap, placement
     - Smallest
     - Largest
   * - input
     - hold FF
     - 20
     - +1.0
     - -2.3
     - +3.3
     - +10.9
     - +1.6
     - +29.1
   * - input
     - setup SS
     - 20
     - +2.6
     - -0.0
     - +3.7
     - -6.2
     - -15.4
     - -3.5
   * - output
     - hold FF
     - 20
     - -17.3
     - -17.6
     - -16.8
     - -22.7
     - -22.9
     - -21.8
   * - output
     - setup SS
     - 20
     - -50.1
     - -69.0
     - -38.9
     - -46.6
     - -93.6
     - +2.3

.. list-table::
   :header-rows: 1

   * - Timer
     - Clock
     - Side
     - Reference pin
     - Arrival in the sign-off
     - Arrival in the flow
     - Input delays
   * - sign-off, SS
     - clk_core
     - both
     - ``u_regs.sweep_base_hi[14]$_DFF_P_/CLK``
     - 365.2
     - 362.9
     -
   * - sign-off, SS
     - hclk
     - both
     - ``u_ahb.hs_wdata[9]$_DFF_P_/CLK``
     - 128.9
     - 129.5
     -
   * - sign-off, FF
     - clk_core
     - both
     - ``u_missq.g_entry[2].stored_req[36]$_DFF_P_/CLK``
     - 220.3
     - 216.9
     -
   * - sign-off, FF
     - hclk
     - both
     - ``u_ahb.hs_wdata[22]$_DFF_P_/CLK``
     - 71.4
     - 71.7
     -
   * - flow, SS
     - clk_core
     - max
     - ``g_lane[1].u_lane.s5_base[48]$_DFF_P_/CLK``
     -
     - 361.7
     - 365.0, 410.0
   * - flow, FF
     - clk_core
     - min
     - ``g_lane[1].u_lane.s5_base[48]$_DFF_P_/CLK``
     -
     - 213.3
     - 0.0
   * - flow, SS
     - hclk
     - max
     - ``u_ahb.ahb_hrdata[0]$_DFF_P_/CLK``
     -
     - 131.7
     - 1000.0
   * - flow, FF
     - hclk
     - min
     - ``u_ahb.ahb_hrdata[0]$_DFF_P_/CLK``
     -
     - 73.8
     - 0.0

.. csv-table::
   :header: Set, Start, End, Sign-off, Flow, Gap, "Flow, placement", "Gap, placement", Worse at the other corner

   input hold FF, ``ahb_hwdata[12]``, ``u_ahb.hs_wdata[12]$_DFF_P_/D``, 20.3, 22.6, +2.4, 30.4, +10.2, 
   input hold FF, ``ahb_hwdata[17]``, ``u_ahb.hs_wdata[17]$_DFF_P_/D``, 20.5, 22.8, +2.2, 29.6, +9.1, 
   input hold FF, ``ahb_hwdata[5]``, ``u_ahb.hs_wdata[5]$_DFF_P_/D``, 21.0, 24.3, +3.3, 35.0, +14.0, 
   input hold FF, ``ahb_hwdata[16]``, ``u_ahb.hs_wdata[16]$_DFF_P_/D``, 21.0, 23.5, +2.5, 30.3, +9.3, 
   input hold FF, ``ahb_hwdata[4]``, ``u_ahb.hs_wdata[4]$_DFF_P_/D``, 21.3, 23.8, +2.5, 32.1, +10.8, 
   input hold FF, ``ahb_hwdata[10]``, ``u_ahb.hs_wdata[10]$_DFF_P_/D``, 21.5, 23.7, +2.2, 31.7, +10.2, 
   input hold FF, ``ahb_hwdata[1]``, ``u_ahb.hs_wdata[1]$_DFF_P_/D``, 21.5, 24.7, +3.2, 37.1, +15.6, 
   input hold FF, ``ahb_hwdata[7]``, ``u_ahb.hs_wdata[7]$_DFF_P_/D``, 21.5, 24.1, +2.6, 36.6, +15.1, 
   input hold FF, ``ahb_hwdata[2]``, ``u_ahb.hs_wdata[2]$_DFF_P_/D``, 21.7, 24.2, +2.5, 34.3, +12.7, 
   input hold FF, ``ahb_hwdata[0]``, ``u_ahb.hs_wdata[0]$_DFF_P_/D``, 22.0, 23.4, +1.4, 34.1, +12.1, 
   input hold FF, ``dev0_awuser[62]``, ``u_ingress.g_hold[1].hold[62]$_DFF_P_/D``, 22.1, 19.9, -2.3, 27.1, +5.0, 
   input hold FF, ``dev0_awuser[66]``, ``u_ingress.g_hold[1].hold[66]$_DFF_P_/D``, 22.2, 20.0, -2.2, 26.5, +4.4, 
   input hold FF, ``ahb_hwdata[14]``, ``u_ahb.hs_wdata[14]$_DFF_P_/D``, 22.4, 24.4, +1.9, 30.3, +7.9, 
   input hold FF, ``memfill_rdata[67]``, ``u_missq.u_fill.cap_data[67]$_DFF_P_/D``, 23.6, 24.3, +0.7, 29.6, +6.0, 
   input hold FF, ``ahb_hwdata[3]``, ``u_ahb.hs_wdata[3]$_DFF_P_/D``, 23.8, 26.1, +2.3, 40.7, +16.9, 
   input hold FF, ``ahb_hwdata[8]``, ``u_ahb.hs_wdata[8]$_DFF_P_/D``, 24.5, 25.9, +1.4, 30.6, +6.1, 
   input hold FF, ``dev1_araddr[41]``, ``u_ingress.g_hold[2].hold[248]$_DFF_P_/D``, 24.8, 22.6, -2.1, 26.3, +1.6, 
   input hold FF, ``memfill_rdata[37]``, ``u_missq.u_fill.cap_data[37]$_DFF_P_/D``, 24.8, 24.2, -0.6, 40.7, +16.0, 
   input hold FF, ``dev0_awuser[13]``, ``u_ingress.g_hold[1].hold[13]$_DFF_P_/D``, 24.9, 22.9, -2.0, 30.4, +5.5, 
   input hold FF, ``memtag_addr[13]``, ``u_missq.u_tagcache.g_way[1].u_line.u_macro/addr_in[3]``, 25.1, 23.9, -1.2, 54.2, +29.1, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.u_validator.cap_ok$_DFFE_PP_/D``, 15.1, 18.9, +3.7, -0.2, -15.4, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[4][0]$_DFFE_PP_/D``, 20.2, 20.2, -0.0, 11.0, -9.1, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[0][0]$_DFFE_PP_/D``, 24.4, 27.4, +3.1, 19.2, -5.2, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[0][1]$_DFFE_PP_/D``, 24.4, 27.4, +3.1, 19.2, -5.1, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.u_validator.compare_need$_DFFE_PP_/D``, 25.3, 25.7, +0.4, 21.8, -3.5, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[8][1]$_DFFE_PP_/D``, 25.4, 27.6, +2.2, 19.6, -5.8, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[5][1]$_DFFE_PP_/D``, 25.9, 28.0, +2.2, 20.7, -5.2, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[1][1]$_DFFE_PP_/D``, 25.9, 29.1, +3.1, 19.7, -6.2, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[1][0]$_DFFE_PP_/D``, 26.3, 29.6, +3.3, 21.0, -5.3, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[2][0]$_DFFE_PP_/D``, 27.8, 30.6, +2.8, 22.2, -5.6, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_result[4][0]$_DFFE_PP_/D``, 28.1, 31.1, +2.9, 21.5, -6.7, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[10][1]$_DFFE_PP_/D``, 28.6, 31.6, +3.0, 22.7, -5.9, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[2][1]$_DFFE_PP_/D``, 29.0, 31.7, +2.7, 22.6, -6.4, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[3][0]$_DFFE_PP_/D``, 29.2, 32.4, +3.1, 24.0, -5.2, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[7][0]$_DFFE_PP_/D``, 29.2, 32.5, +3.2, 23.9, -5.3, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[7][1]$_DFFE_PP_/D``, 29.9, 32.6, +2.7, 25.7, -4.2, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[10][0]$_DFFE_PP_/D``, 29.9, 32.9, +3.0, 24.0, -5.9, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[5][0]$_DFFE_PP_/D``, 30.0, 32.3, +2.4, 25.3, -4.6, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[3][1]$_DFFE_PP_/D``, 30.1, 33.1, +2.9, 24.2, -5.9, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[11][1]$_DFFE_PP_/D``, 30.5, 33.2, +2.7, 22.7, -7.8, 
   output hold FF, ``u_egress.g_channel[0].head_req[13]$_DFF_P_/QN``, ``mem0_arcache[2]``, 45.3, 27.8, -17.5, 22.4, -22.9, 
   output hold FF, ``u_egress.g_channel[0].head_req[21]$_DFF_P_/QN``, ``mem0_arlen[0]``, 45.9, 28.4, -17.5, 23.4, -22.5, 
   output hold FF, ``u_egress.g_channel[0].head_req[64]$_DFF_P_/QN``, ``mem0_araddr[29]``, 46.3, 28.8, -17.5, 23.5, -22.7, 
   output hold FF, ``u_egress.g_channel[0].head_req[71]$_DFF_P_/QN``, ``mem0_araddr[36]``, 46.4, 28.8, -17.6, 23.7, -22.6, 
   output hold FF, ``u_egress.g_channel[0].head_req[67]$_DFF_P_/QN``, ``mem0_araddr[32]``, 46.4, 29.0, -17.4, 23.8, -22.6, 
   output hold FF, ``u_egress.g_channel[0].head_req[29]$_DFF_P_/QN``, ``mem0_arid[0]``, 46.5, 29.3, -17.2, 23.6, -22.9, 
   output hold FF, ``u_egress.g_channel[0].head_req[49]$_DFF_P_/QN``, ``mem0_araddr[14]``, 46.6, 29.2, -17.4, 23.8, -22.7, 
   output hold FF, ``u_egress.g_channel[1].head_req[18]$_DFF_P_/QN``, ``mem0_awsize[0]``, 46.6, 29.0, -17.6, 24.8, -21.8, 
   output hold FF, ``u_egress.g_channel[0].head_req[48]$_DFF_P_/QN``, ``mem0_araddr[13]``, 46.6, 29.6, -17.0, 23.7, -22.9, 
   output hold FF, ``u_egress.g_channel[0].head_req[60]$_DFF_P_/QN``, ``mem0_araddr[25]``, 46.6, 29.5, -17.2, 23.9, -22.8, 
   output hold FF, ``u_egress.g_channel[0].head_req[81]$_DFF_P_/QN``, ``mem0_araddr[46]``, 46.7, 29.3, -17.4, 24.0, -22.6, 
   output hold FF, ``u_egress.g_channel[0].head_req[76]$_DFF_P_/QN``, ``mem0_araddr[41]``, 46.7, 29.6, -17.2, 23.8, -22.9, 
   output hold FF, ``u_egress.g_channel[0].head_req[58]$_DFF_P_/QN``, ``mem0_araddr[23]``, 46.8, 29.4, -17.4, 24.0, -22.7, 
   output hold FF, ``u_egress.g_channel[0].head_req[22]$_DFF_P_/QN``, ``mem0_arlen[1]``, 46.9, 29.6, -17.3, 23.9, -22.9, 
   output hold FF, ``u_egress.g_channel[0].head_req[42]$_DFF_P_/QN``, ``mem0_araddr[7]``, 46.9, 30.1, -16.8, 24.2, -22.7, 
   output hold FF, ``u_egress.g_channel[0].head_req[75]$_DFF_P_/QN``, ``mem0_araddr[40]``, 46.9, 29.4, -17.6, 24.0, -22.9, 
   output hold FF, ``u_egress.g_channel[0].head_req[11]$_DFF_P_/QN``, ``mem0_arcache[0]``, 47.0, 29.6, -17.4, 24.3, -22.6, 
   output hold FF, ``u_egress.g_channel[0].head_req[66]$_DFF_P_/QN``, ``mem0_araddr[31]``, 47.0, 29.7, -17.3, 24.4, -22.6, 
   output hold FF, ``u_egress.g_channel[0].head_req[70]$_DFF_P_/QN``, ``mem0_araddr[35]``, 47.1, 29.9, -17.2, 24.1, -22.9, 
   output hold FF, ``u_egress.g_channel[0].head_req[33]$_DFF_P_/QN``, ``mem0_arid[4]``, 47.1, 29.7, -17.3, 24.3, -22.7, 
   output setup SS, ``u_ingress.u_arbiter.pick_sel[7]$_DFF_P_/QN``, ``dev3_awready``, 117.3, 78.4, -38.9, 88.0, -29.3, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``mem3_awvalid``, 126.8, 80.6, -46.2, 33.2, -93.6, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``mem3_arvalid``, 127.9, 81.4, -46.6, 36.6, -91.4, 
   output setup SS, ``u_ingress.u_arbiter.pick_sel[11]$_DFF_P_/QN``, ``dev1_awready``, 128.4, 76.8, -51.6, 114.8, -13.5, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``dev3_arready``, 137.9, 94.4, -43.4, 66.3, -71.6, 
   output setup SS, ``u_capcache.walk_done$_DFFE_PP_/QN``, ``memfill_rready``, 145.4, 96.3, -49.0, 106.2, -39.2, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``mem2_awvalid``, 149.3, 102.2, -47.1, 59.0, -90.3, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``mem1_awvalid``, 155.6, 107.9, -47.6, 74.3, -81.2, 
   output setup SS, ``u_ingress.u_arbiter.pick_sel[12]$_DFF_P_/QN``, ``dev2_arready``, 158.2, 112.9, -45.3, 128.7, -29.5, 
   output setup SS, ``u_ingress.u_arbiter.pick_sel[10]$_DFF_P_/QN``, ``dev1_arready``, 161.9, 107.5, -54.4, 142.9, -19.0, 
   output setup SS, ``u_ingress.u_arbiter.pick_sel[13]$_DFF_P_/QN``, ``dev2_awready``, 169.9, 122.7, -47.1, 138.8, -31.0, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``dev0_arready``, 170.5, 115.4, -55.1, 93.6, -76.9, 
   output setup SS, ``u_capcache.walk_done$_DFFE_PP_/QN``, ``memtag_ready``, 180.6, 133.4, -47.2, 145.4, -35.2, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``mem2_arvalid``, 187.9, 140.9, -47.0, 100.3, -87.6, 
   output setup SS, ``u_egress.g_channel[0].head_valid$_DFF_P_/QN``, ``mem0_arvalid``, 192.2, 139.3, -52.9, 180.5, -11.7, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``memfill_arvalid``, 208.4, 151.0, -57.4, 148.2, -60.2, 
   output setup SS, ``u_egress.g_channel[1].head_valid$_DFF_P_/QN``, ``mem0_awvalid``, 210.8, 163.2, -47.6, 213.1, +2.3, 
   output setup SS, ``u_ingress.u_arbiter.pick_sel[9]$_DFF_P_/QN``, ``dev0_awready``, 215.0, 163.3, -51.7, 186.0, -29.0, 
   output setup SS, ``u_missq.u_fill.ar_id$_DFFE_PP_/QN``, ``memfill_arid``, 233.1, 175.9, -57.2, 227.5, -5.6, 
   output setup SS, ``u_egress.g_channel[0].head_req[26]$_DFF_P_/QN``, ``mem0_arlen[5]``, 239.2, 170.2, -69.0, 200.1, -39.1, 

B0 flow constraints
~~~~~~~~~~~~~~~~~~~

Layout ``build/b0_drop1/final.odb``, mode ``func``, flow constraints ``constraints/dorsten_cbu_b0_flow.sdc``. A gap is the flow's slack minus the sign-off's, in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Paths
     - Mean gap
     - Smallest
     - Largest
     - Mean gap, placement
     - Smallest
     - Largest
   * - input
     - hold FF
     - 20
     - +0.2
     - -2.0
     - +1.9
     - +10.0
     - +1.9
     - +29.4
   * - input
     - setup SS
     - 20
     - +3.0
     - +0.4
     - +4.1
     - -5.8
     - -15.0
     - -3.1
   * - output
     - hold FF
     - 20
     - -17.6
     - -17.9
     - -17.1
     - -23.0
     - -23.2
     - -22.1
   * - output
     - setup SS
     - 20
     - -50.5
     - -69.4
     - -39.3
     - -47.0
     - -94.0
     - +1.9

.. list-table::
   :header-rows: 1

   * - Timer
     - Clock
     - Side
     - Reference pin
     - Arrival in the sign-off
     - Arrival in the flow
     - Input delays
   * - sign-off, SS
     - clk_core
     - both
     - ``u_regs.sweep_base_hi[14]$_DFF_P_/CLK``
     - 365.2
     - 362.9
     -
   * - sign-off, SS
     - hclk
     - both
     - ``u_ahb.hs_wdata[9]$_DFF_P_/CLK``
     - 128.9
     - 129.5
     -
   * - sign-off, FF
     - clk_core
     - both
     - ``u_missq.g_entry[2].stored_req[36]$_DFF_P_/CLK``
     - 220.3
     - 216.9
     -
   * - sign-off, FF
     - hclk
     - both
     - ``u_ahb.hs_wdata[22]$_DFF_P_/CLK``
     - 71.4
     - 71.7
     -
   * - flow, SS
     - clk_core
     - max
     - ``g_lane[1].u_lane.s5_base[48]$_DFF_P_/CLK``
     -
     - 361.7
     - 364.6, 409.6
   * - flow, FF
     - clk_core
     - min
     - ``g_lane[1].u_lane.s5_base[48]$_DFF_P_/CLK``
     -
     - 213.3
     - 0.3
   * - flow, SS
     - hclk
     - max
     - ``u_ahb.ahb_hrdata[0]$_DFF_P_/CLK``
     -
     - 131.7
     - 997.1
   * - flow, FF
     - hclk
     - min
     - ``u_ahb.ahb_hrdata[0]$_DFF_P_/CLK``
     -
     - 73.8
     - -1.4

.. csv-table::
   :header: Set, Start, End, Sign-off, Flow, Gap, "Flow, placement", "Gap, placement", Worse at the other corner

   input hold FF, ``ahb_hwdata[12]``, ``u_ahb.hs_wdata[12]$_DFF_P_/D``, 20.3, 21.2, +0.9, 29.0, +8.7, 
   input hold FF, ``ahb_hwdata[17]``, ``u_ahb.hs_wdata[17]$_DFF_P_/D``, 20.5, 21.3, +0.8, 28.2, +7.6, 
   input hold FF, ``ahb_hwdata[5]``, ``u_ahb.hs_wdata[5]$_DFF_P_/D``, 21.0, 22.8, +1.9, 33.6, +12.6, 
   input hold FF, ``ahb_hwdata[16]``, ``u_ahb.hs_wdata[16]$_DFF_P_/D``, 21.0, 22.1, +1.1, 28.8, +7.8, 
   input hold FF, ``ahb_hwdata[4]``, ``u_ahb.hs_wdata[4]$_DFF_P_/D``, 21.3, 22.3, +1.0, 30.6, +9.3, 
   input hold FF, ``ahb_hwdata[10]``, ``u_ahb.hs_wdata[10]$_DFF_P_/D``, 21.5, 22.3, +0.8, 30.3, +8.8, 
   input hold FF, ``ahb_hwdata[1]``, ``u_ahb.hs_wdata[1]$_DFF_P_/D``, 21.5, 23.3, +1.7, 35.6, +14.1, 
   input hold FF, ``ahb_hwdata[7]``, ``u_ahb.hs_wdata[7]$_DFF_P_/D``, 21.5, 22.7, +1.1, 35.2, +13.6, 
   input hold FF, ``ahb_hwdata[2]``, ``u_ahb.hs_wdata[2]$_DFF_P_/D``, 21.7, 22.8, +1.1, 32.9, +11.2, 
   input hold FF, ``ahb_hwdata[0]``, ``u_ahb.hs_wdata[0]$_DFF_P_/D``, 22.0, 22.0, -0.0, 32.7, +10.7, 
   input hold FF, ``dev0_awuser[62]``, ``u_ingress.g_hold[1].hold[62]$_DFF_P_/D``, 22.1, 20.2, -2.0, 27.4, +5.3, 
   input hold FF, ``dev0_awuser[66]``, ``u_ingress.g_hold[1].hold[66]$_DFF_P_/D``, 22.2, 20.3, -1.9, 26.9, +4.7, 
   input hold FF, ``ahb_hwdata[14]``, ``u_ahb.hs_wdata[14]$_DFF_P_/D``, 22.4, 22.9, +0.5, 28.9, +6.4, 
   input hold FF, ``memfill_rdata[67]``, ``u_missq.u_fill.cap_data[67]$_DFF_P_/D``, 23.6, 24.6, +1.0, 29.9, +6.3, 
   input hold FF, ``ahb_hwdata[3]``, ``u_ahb.hs_wdata[3]$_DFF_P_/D``, 23.8, 24.7, +0.9, 39.3, +15.5, 
   input hold FF, ``ahb_hwdata[8]``, ``u_ahb.hs_wdata[8]$_DFF_P_/D``, 24.5, 24.5, -0.0, 29.2, +4.7, 
   input hold FF, ``dev1_araddr[41]``, ``u_ingress.g_hold[2].hold[248]$_DFF_P_/D``, 24.8, 22.9, -1.8, 26.6, +1.9, 
   input hold FF, ``memfill_rdata[37]``, ``u_missq.u_fill.cap_data[37]$_DFF_P_/D``, 24.8, 24.5, -0.3, 41.1, +16.3, 
   input hold FF, ``dev0_awuser[13]``, ``u_ingress.g_hold[1].hold[13]$_DFF_P_/D``, 24.9, 23.2, -1.7, 30.7, +5.9, 
   input hold FF, ``memtag_addr[13]``, ``u_missq.u_tagcache.g_way[1].u_line.u_macro/addr_in[3]``, 25.1, 24.2, -0.9, 54.5, +29.4, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.u_validator.cap_ok$_DFFE_PP_/D``, 15.1, 19.3, +4.1, 0.2, -15.0, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[4][0]$_DFFE_PP_/D``, 20.2, 20.6, +0.4, 11.5, -8.7, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[0][0]$_DFFE_PP_/D``, 24.4, 27.8, +3.5, 19.6, -4.7, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[0][1]$_DFFE_PP_/D``, 24.4, 27.8, +3.5, 19.7, -4.7, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.u_validator.compare_need$_DFFE_PP_/D``, 25.3, 26.1, +0.8, 22.2, -3.1, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[8][1]$_DFFE_PP_/D``, 25.4, 28.0, +2.7, 20.0, -5.4, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[5][1]$_DFFE_PP_/D``, 25.9, 28.5, +2.6, 21.1, -4.8, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[1][1]$_DFFE_PP_/D``, 25.9, 29.5, +3.5, 20.1, -5.8, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[1][0]$_DFFE_PP_/D``, 26.3, 30.0, +3.7, 21.4, -4.9, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[2][0]$_DFFE_PP_/D``, 27.8, 31.0, +3.2, 22.6, -5.2, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_result[4][0]$_DFFE_PP_/D``, 28.1, 31.5, +3.3, 21.9, -6.3, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[10][1]$_DFFE_PP_/D``, 28.6, 32.0, +3.4, 23.1, -5.5, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[2][1]$_DFFE_PP_/D``, 29.0, 32.1, +3.2, 23.0, -6.0, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[3][0]$_DFFE_PP_/D``, 29.2, 32.8, +3.6, 24.4, -4.8, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[7][0]$_DFFE_PP_/D``, 29.2, 32.9, +3.6, 24.4, -4.9, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[7][1]$_DFFE_PP_/D``, 29.9, 33.0, +3.1, 26.1, -3.8, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[10][0]$_DFFE_PP_/D``, 29.9, 33.3, +3.4, 24.4, -5.5, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[5][0]$_DFFE_PP_/D``, 30.0, 32.8, +2.8, 25.7, -4.2, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[3][1]$_DFFE_PP_/D``, 30.1, 33.5, +3.3, 24.6, -5.5, 
   input setup SS, ``memtag_addr[42]``, ``u_missq.entry_state[11][1]$_DFFE_PP_/D``, 30.5, 33.6, +3.1, 23.1, -7.4, 
   output hold FF, ``u_egress.g_channel[0].head_req[13]$_DFF_P_/QN``, ``mem0_arcache[2]``, 45.3, 27.5, -17.8, 22.1, -23.2, 
   output hold FF, ``u_egress.g_channel[0].head_req[21]$_DFF_P_/QN``, ``mem0_arlen[0]``, 45.9, 28.1, -17.8, 23.1, -22.8, 
   output hold FF, ``u_egress.g_channel[0].head_req[64]$_DFF_P_/QN``, ``mem0_araddr[29]``, 46.3, 28.5, -17.8, 23.2, -23.0, 
   output hold FF, ``u_egress.g_channel[0].head_req[71]$_DFF_P_/QN``, ``mem0_araddr[36]``, 46.4, 28.5, -17.9, 23.4, -22.9, 
   output hold FF, ``u_egress.g_channel[0].head_req[67]$_DFF_P_/QN``, ``mem0_araddr[32]``, 46.4, 28.7, -17.7, 23.5, -22.9, 
   output hold FF, ``u_egress.g_channel[0].head_req[29]$_DFF_P_/QN``, ``mem0_arid[0]``, 46.5, 29.0, -17.5, 23.3, -23.2, 
   output hold FF, ``u_egress.g_channel[0].head_req[49]$_DFF_P_/QN``, ``mem0_araddr[14]``, 46.6, 28.9, -17.7, 23.5, -23.0, 
   output hold FF, ``u_egress.g_channel[1].head_req[18]$_DFF_P_/QN``, ``mem0_awsize[0]``, 46.6, 28.7, -17.9, 24.5, -22.1, 
   output hold FF, ``u_egress.g_channel[0].head_req[48]$_DFF_P_/QN``, ``mem0_araddr[13]``, 46.6, 29.3, -17.3, 23.4, -23.2, 
   output hold FF, ``u_egress.g_channel[0].head_req[60]$_DFF_P_/QN``, ``mem0_araddr[25]``, 46.6, 29.2, -17.5, 23.6, -23.1, 
   output hold FF, ``u_egress.g_channel[0].head_req[81]$_DFF_P_/QN``, ``mem0_araddr[46]``, 46.7, 29.0, -17.7, 23.7, -22.9, 
   output hold FF, ``u_egress.g_channel[0].head_req[76]$_DFF_P_/QN``, ``mem0_araddr[41]``, 46.7, 29.3, -17.5, 23.5, -23.2, 
   output hold FF, ``u_egress.g_channel[0].head_req[58]$_DFF_P_/QN``, ``mem0_araddr[23]``, 46.8, 29.1, -17.7, 23.7, -23.0, 
   output hold FF, ``u_egress.g_channel[0].head_req[22]$_DFF_P_/QN``, ``mem0_arlen[1]``, 46.9, 29.3, -17.6, 23.6, -23.2, 
   output hold FF, ``u_egress.g_channel[0].head_req[42]$_DFF_P_/QN``, ``mem0_araddr[7]``, 46.9, 29.8, -17.1, 23.9, -23.0, 
   output hold FF, ``u_egress.g_channel[0].head_req[75]$_DFF_P_/QN``, ``mem0_araddr[40]``, 46.9, 29.1, -17.9, 23.7, -23.2, 
   output hold FF, ``u_egress.g_channel[0].head_req[11]$_DFF_P_/QN``, ``mem0_arcache[0]``, 47.0, 29.3, -17.7, 24.0, -23.0, 
   output hold FF, ``u_egress.g_channel[0].head_req[66]$_DFF_P_/QN``, ``mem0_araddr[31]``, 47.0, 29.4, -17.6, 24.1, -22.9, 
   output hold FF, ``u_egress.g_channel[0].head_req[70]$_DFF_P_/QN``, ``mem0_araddr[35]``, 47.1, 29.6, -17.5, 23.8, -23.2, 
   output hold FF, ``u_egress.g_channel[0].head_req[33]$_DFF_P_/QN``, ``mem0_arid[4]``, 47.1, 29.4, -17.7, 24.0, -23.0, 
   output setup SS, ``u_ingress.u_arbiter.pick_sel[7]$_DFF_P_/QN``, ``dev3_awready``, 117.3, 78.0, -39.3, 87.6, -29.7, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``mem3_awvalid``, 126.8, 80.2, -46.6, 32.8, -94.0, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``mem3_arvalid``, 127.9, 81.0, -47.0, 36.1, -91.8, 
   output setup SS, ``u_ingress.u_arbiter.pick_sel[11]$_DFF_P_/QN``, ``dev1_awready``, 128.4, 76.4, -52.0, 114.4, -14.0, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``dev3_arready``, 137.9, 94.0, -43.8, 65.9, -72.0, 
   output setup SS, ``u_capcache.walk_done$_DFFE_PP_/QN``, ``memfill_rready``, 145.4, 95.9, -49.4, 105.8, -39.6, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``mem2_awvalid``, 149.3, 101.8, -47.5, 58.6, -90.7, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``mem1_awvalid``, 155.6, 107.5, -48.1, 73.9, -81.6, 
   output setup SS, ``u_ingress.u_arbiter.pick_sel[12]$_DFF_P_/QN``, ``dev2_arready``, 158.2, 112.5, -45.8, 128.3, -29.9, 
   output setup SS, ``u_ingress.u_arbiter.pick_sel[10]$_DFF_P_/QN``, ``dev1_arready``, 161.9, 107.1, -54.8, 142.4, -19.5, 
   output setup SS, ``u_ingress.u_arbiter.pick_sel[13]$_DFF_P_/QN``, ``dev2_awready``, 169.9, 122.3, -47.6, 138.4, -31.5, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``dev0_arready``, 170.5, 115.0, -55.5, 93.2, -77.3, 
   output setup SS, ``u_capcache.walk_done$_DFFE_PP_/QN``, ``memtag_ready``, 180.6, 133.0, -47.6, 145.0, -35.6, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``mem2_arvalid``, 187.9, 140.5, -47.4, 99.9, -88.0, 
   output setup SS, ``u_egress.g_channel[0].head_valid$_DFF_P_/QN``, ``mem0_arvalid``, 192.2, 138.9, -53.4, 180.1, -12.1, 
   output setup SS, ``u_core_reset.held$_DFF_PN0_/QN``, ``memfill_arvalid``, 208.4, 150.6, -57.8, 147.8, -60.6, 
   output setup SS, ``u_egress.g_channel[1].head_valid$_DFF_P_/QN``, ``mem0_awvalid``, 210.8, 162.8, -48.0, 212.7, +1.9, 
   output setup SS, ``u_ingress.u_arbiter.pick_sel[9]$_DFF_P_/QN``, ``dev0_awready``, 215.0, 162.9, -52.1, 185.6, -29.4, 
   output setup SS, ``u_missq.u_fill.ar_id$_DFFE_PP_/QN``, ``memfill_arid``, 233.1, 175.5, -57.6, 227.1, -6.0, 
   output setup SS, ``u_egress.g_channel[0].head_req[26]$_DFF_P_/QN``, ``mem0_arlen[5]``, 239.2, 169.8, -69.4, 199.6, -39.5, 

Second drop
-----------

B0's flow now reads the constraints again once a stage's wires have values
(``tools/pnr_b0_hooks.tcl``), so the session here does the same when it is
given B0's hooks (``PORT_GAP_HOOKS=tools/pnr_b0_hooks.tcl``): its reference
register is picked on the extracted wires. The allowances of the second
drop were set from the gap on trial 3 of ``runs/b0_drop2_layout.rst``,
against a sign-off run of that layout limited to ``corners``,
``parasitics``, ``slack`` and ``clocks`` (``--only``, its own ``--out``;
the first three passed, the clocks item was stopped before it ended)::

  make port-gap PORT_GAP_LAYOUT=build/b0/final.odb \
    PORT_GAP_SIGNOFF=build/signoff/b0_t3_timing \
    PORT_GAP_SDC=constraints/dorsten_cbu_b0_flow.sdc \
    PORT_GAP_HOOKS=tools/pnr_b0_hooks.tcl PORT_GAP_DIR=build/exp/gap_t3

.. list-table::
   :header-rows: 1

   * - Set (20 paths each)
     - Extracted wires, mean (range)
     - Placement estimates, mean (range)
   * - Input hold, FF
     - -0.1 (-1.2 to +1.1)
     - +6.0 (+0.3 to +14.5)
   * - Input setup, SS
     - -2.6 (-7.1 to -1.3)
     - -8.3 (-16.1 to +5.1)
   * - Output hold, FF
     - -21.5 (-22.2 to -20.6)
     - -17.2 (-18.6 to -13.4)
   * - Output setup, SS
     - -46.0 (-63.5 to -38.4)
     - -52.8 (-97.9 to +5.4)

The flow's allowances come from this table and are never smaller than the
gap that they cover:

* The flow's own mode takes the inputs' earliest arrival 2 ps before the
  sign-off's 0, in place of the block's 10 ps: on extracted wires the flow
  read input hold at most 1.1 ps better than the sign-off.
* The tree stage's input port buffers aim 15 ps past the hold margin: on
  placement estimates the flow read input hold up to 14.5 ps better.
* The flow's mode gives 13 ps of output hold back: it read every output hold
  path 13.4 to 22.2 ps worse than the sign-off, on either kind of wire, because
  it takes the late clock arrival at the reference register for an output's
  hold check, as the first drop's table showed. The first drop's outputs
  instead aimed 22 ps past the margin.
* Setup needs no allowance: the flow reads both kinds of setup path worse.

On the signed-off layout
~~~~~~~~~~~~~~~~~~~~~~~~

``make b0-port-gap`` times the second drop's final layout against its whole
sign-off run (``runs/signoff_b0_drop2.rst``), with B0's constraints and
hooks:

.. list-table::
   :header-rows: 1

   * - Set (20 paths each)
     - Extracted wires, mean (range)
     - Placement estimates, mean (range)
   * - Input hold, FF
     - +2.2 (+0.1 to +7.2)
     - +0.7 (-10.3 to +13.1)
   * - Input setup, SS
     - +1.4 (+0.1 to +3.1)
     - +11.1 (-4.4 to +21.9)
   * - Output hold, FF
     - -17.8 (-18.3 to -17.2)
     - -12.1 (-13.9 to -9.9)
   * - Output setup, SS
     - -41.8 (-50.8 to -34.8)
     - -71.5 (-114.1 to -14.3)

The gap moved between the two layouts. On this one the flow read input hold
up to 7.2 ps better than the sign-off on extracted wires, more than the
2 ps of early inputs, and the least by which it read an output's hold worse
on placement estimates was 9.9 ps, less than the 13 ps given back. The
allowances therefore fall short of this layout's gap by 5.2 ps on inputs
and 3.1 ps on outputs. The sign-off passed hold on it (+12.9 ps at FF,
outputs +44.3 ps), since the routed repair works to a 5 ps margin on the
extracted wires. A next layout of B0 should take its allowances from the
larger of the two tables.
