B0's layouts at C0's period
===========================

C0 runs ``clk_core`` at 0.833 ns at SS. Before any change, B0's second drop
(release 1.2's layout, final DEF ``936830de…``) was timed at that period to
find what fails and why. ``make c0-b0-paths`` times B0's placed and routed
databases at SS in ``func`` with C0's constraints, in the layout tool's timer
(placed: placement estimates and ideal clocks; routed: extracted wires and the
built tree), lists every failing setup endpoint with its worst path, and sorts
them by unit and by cause with ``scripts/c0_path_table.py``. The sign-off
command's timing check was also run on B0's final layout against C0's limits
(``signoff run signoff/dorsten_cbu_c0.toml --only slack,sdc -D c0=build/b0``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Timer
     - Worst setup slack at SS, ``func``
     - Failing endpoints
     - Total negative slack
   * - Layout timer, B0 placed
     - -133.0 ps
     - 335
     - -14.39 ns
   * - Layout timer, B0 routed
     - -58.2 ps
     - 431
     - -7.36 ns
   * - Sign-off command, B0 routed
     - -66.1 ps (``memtag_addr[42]`` to ``u_missq.u_validator.cap_ok``)
     - 295 of 37,298
     - -6.29 ns

The sign-off reads the routed layout 7.9 ps worse than the layout timer at the
worst endpoint. Its ``sdc`` check in the same run is listed below.

A path's cause is the first of these that holds: a port at either end (port
budget), an SRAM at either end (macro), a net of 32 loads or more on it
(select), ends 80 um or more apart (strip wire), and otherwise logic depth.
The table is the script's output, unchanged:

===================  ===========  ======  =================  ======  =================
Unit                 Cause        Placed  Worst placed (ps)  Routed  Worst routed (ps)
===================  ===========  ======  =================  ======  =================
u_missq.u_validator  port budget  14      -133.0             13      -55.7
g_lane[1].u_lane     strip wire   1       -113.0             1       -26.6
g_lane[0].u_lane     strip wire   1       -106.8             1       -55.6
u_tracker            select       99      -104.1             88      -38.5
u_missq              port budget  56      -98.9              55      -44.9
u_missq.u_fill       port budget  53      -87.5              47      -46.5
g_lane[0].u_lane     logic depth  4       -82.2              8       -58.2
u_tracker            strip wire   10      -74.3              12      -35.0
(ports)              port budget  30      -66.2              0       -
g_lane[1].u_lane     logic depth  4       -64.9              19      -41.2
u_sweep              strip wire   21      -54.5              0       -
u_missq.u_tagcache   port budget  6       -26.2              43      -46.8
g_lane[0].u_lane     select       23      -30.8              47      -45.0
u_missq              logic depth  1       -8.9               6       -34.8
u_tracker            logic depth  1       -22.4              39      -31.9
g_lane[1].u_lane     select       1       -2.5               37      -29.9
u_sweep              logic depth  3       -27.2              2       -10.1
u_ingress            port budget  6       -26.6              0       -
u_sweep              port budget  0       -                  9       -24.3
g_lane[1].u_lane     port budget  1       -9.6               0       -
u_sweep              select       0       -                  2       -8.4
u_regs               logic depth  0       -                  1       -5.9
u_missq              strip wire   0       -                  1       -0.2
all                               335     -133.0             431     -58.2
===================  ===========  ======  =================  ======  =================

Endpoint groups of the routed layout, worst first (count, worst slack, its start, levels, cell and wire delay, largest fanout, distance):

- ``g_lane[*].u_lane.s6_request[*]``: 8, -58.2 ps from ``g_lane[0].u_lane.s5_top[4]$_DFF_P_/QN``, 25 levels, 682 + 8 ps, fanout 4, 17 um (logic depth)
- ``u_missq.u_validator.cap_ok``: 1, -55.7 ps from ``memtag_addr[42]``, 15 levels, 400 + 10 ps, fanout 3, 102 um (port budget)
- ``g_lane[*].u_lane.s4_hazard``: 2, -55.6 ps from ``u_sweep.range_base[3]$_DFF_P_/QN``, 22 levels, 712 + 11 ps, fanout 11, 88 um (strip wire)
- ``u_missq.u_tagcache.g_way[*].u_tag.u_macro/addr_in[*]``: 9, -46.8 ps from ``memtag_valid``, 8 levels, 370 + 19 ps, fanout 8, 58 um (port budget)
- ``u_missq.u_fill.u_address_gate.u_icg/ENA``: 1, -46.5 ps from ``memtag_addr[42]``, 12 levels, 337 + 12 ps, fanout 4, 109 um (port budget)
- ``u_missq.u_fill.ar_addr[*]``: 44, -46.4 ps from ``memtag_addr[42]``, 14 levels, 403 + 20 ps, fanout 19, 111 um (port budget)
- ``g_lane[*].u_lane.s5_base[*]``: 90, -45.0 ps from ``g_lane[0].u_lane.s4_req[75]$_DFF_P_/QN``, 18 levels, 668 + 10 ps, fanout 53, 18 um (select)
- ``u_missq.entry_state[*][*]``: 28, -44.9 ps from ``memtag_addr[42]``, 16 levels, 399 + 7 ps, fanout 15, 68 um (port budget)
- ``u_missq.u_validator.compare_need``: 1, -40.0 ps from ``memtag_addr[42]``, 17 levels, 398 + 3 ps, fanout 4, 38 um (port budget)
- ``u_tracker.g_entry[*].rank_q[*]``: 89, -38.5 ps from ``g_lane[0].u_lane.s6_request[32]$_DFF_P_/QN``, 20 levels, 668 + 20 ps, fanout 40, 42 um (select)
- ``u_missq.u_validator.pending[*]``: 2, -36.6 ps from ``memtag_addr[42]``, 16 levels, 397 + 5 ps, fanout 15, 16 um (port budget)
- ``u_missq.u_tagcache.g_way[*].u_line.u_macro/ce_in``: 2, -36.4 ps from ``memtag_valid``, 11 levels, 349 + 18 ps, fanout 12, 124 um (port budget)
- ``u_tracker.sample_base[*]``: 4, -35.0 ps from ``u_tracker.scan_idx[1]$_DFFE_PP_/QN``, 14 levels, 601 + 83 ps, fanout 31, 150 um (strip wire)
- ``u_missq.entry_result_epoch[*]``: 14, -34.9 ps from ``memtag_addr[42]``, 16 levels, 394 + 7 ps, fanout 15, 59 um (port budget)
- ``u_missq.replay_src[*]``: 3, -34.8 ps from ``u_missq.age_bits[58]$_DFF_P_/QN``, 12 levels, 642 + 7 ps, fanout 14, 28 um (logic depth)
- ``u_missq.u_tagcache.g_way[*].u_tag.u_macro/ce_in``: 2, -33.5 ps from ``memtag_valid``, 12 levels, 361 + 17 ps, fanout 12, 77 um (port budget)
- ``u_tracker.trk_room[*]``: 2, -33.2 ps from ``u_missq.g_entry[5].stored_req[204]$_DFF_P_/QN``, 19 levels, 600 + 15 ps, fanout 10, 96 um (strip wire)
- ``u_missq.u_tagcache.g_way[*].u_line.u_macro/addr_in[*]``: 28, -31.9 ps from ``memtag_addr[15]``, 6 levels, 291 + 72 ps, fanout 8, 126 um (port budget)
- ``u_tracker.g_entry[*].marked_q``: 38, -31.9 ps from ``u_tracker.sample_top[2]$_DFF_P_/QN``, 22 levels, 578 + 21 ps, fanout 9, 54 um (logic depth)
- ``u_missq.u_validator.install_pending``: 1, -30.6 ps from ``memtag_valid``, 13 levels, 384 + 10 ps, fanout 5, 12 um (port budget)
- ``u_missq.u_fill.ar_id``: 1, -30.1 ps from ``memtag_addr[42]``, 14 levels, 394 + 4 ps, fanout 4, 41 um (port budget)
- ``g_lane[*].u_lane.s4_top_decrement``: 2, -27.5 ps from ``g_lane[0].u_lane.s3_req[93]$_DFF_P_/QN``, 17 levels, 635 + 4 ps, fanout 5, 25 um (logic depth)
- ``u_missq.u_validator.step[*]``: 3, -26.3 ps from ``memtag_addr[42]``, 15 levels, 395 + 3 ps, fanout 4, 37 um (port budget)
- ``g_lane[*].u_lane.s4_base_decrement``: 2, -24.8 ps from ``g_lane[0].u_lane.s3_req[93]$_DFF_P_/QN``, 17 levels, 635 + 4 ps, fanout 5, 26 um (logic depth)
- ``u_sweep.tflush_idx[*]``: 8, -24.3 ps from ``memtag_valid``, 10 levels, 361 + 16 ps, fanout 10, 75 um (port budget)
- ``u_sweep.tflush_active``: 1, -23.4 ps from ``memtag_valid``, 11 levels, 383 + 16 ps, fanout 10, 34 um (port budget)
- ``u_missq.u_validator.bit_known``: 1, -22.4 ps from ``memtag_addr[42]``, 15 levels, 402 + 3 ps, fanout 4, 41 um (port budget)
- ``g_lane[*].u_lane.s4_top_increment``: 2, -21.0 ps from ``g_lane[0].u_lane.s3_req[93]$_DFF_P_/QN``, 17 levels, 646 + 4 ps, fanout 5, 25 um (logic depth)
- ``u_missq.replay_bank``: 1, -20.6 ps from ``u_missq.entry_valid[8]$_DFFE_PP_/QN``, 16 levels, 656 + 10 ps, fanout 14, 10 um (logic depth)
- ``u_missq.entry_result[*][*]``: 13, -20.6 ps from ``memtag_addr[42]``, 15 levels, 377 + 7 ps, fanout 15, 61 um (port budget)
- ``g_lane[*].u_lane.s4_base_increment``: 2, -19.3 ps from ``g_lane[0].u_lane.s3_req[93]$_DFF_P_/QN``, 18 levels, 631 + 4 ps, fanout 8, 26 um (logic depth)
- ``u_tracker.free_count[*]``: 4, -19.0 ps from ``u_ingress.samp_id[22]$_DFF_P_/QN``, 19 levels, 648 + 21 ps, fanout 18, 82 um (strip wire)
- ``u_missq.u_validator.cap_known``: 1, -17.3 ps from ``memtag_addr[42]``, 15 levels, 386 + 4 ps, fanout 4, 39 um (port budget)
- ``u_missq.u_tagcache.g_way[*].u_tag.u_macro/we_in``: 1, -14.8 ps from ``memtag_valid``, 11 levels, 339 + 19 ps, fanout 12, 77 um (port budget)
- ``u_tracker.sample_top[*]``: 2, -14.7 ps from ``u_tracker.scan_idx[5]$_DFFE_PP_/QN``, 16 levels, 602 + 63 ps, fanout 20, 172 um (strip wire)
- ``u_missq.replay_valid``: 1, -14.6 ps from ``u_missq.age_bits[19]$_DFF_P_/QN``, 12 levels, 624 + 10 ps, fanout 13, 14 um (logic depth)
- ``u_missq.u_tagcache.g_way[*].u_tag.u_macro/wd_in[*]``: 1, -13.8 ps from ``memtag_valid``, 10 levels, 343 + 14 ps, fanout 9, 77 um (port budget)
- ``u_missq.u_fill.ar_valid``: 1, -13.2 ps from ``memtag_addr[42]``, 13 levels, 378 + 4 ps, fanout 4, 42 um (port budget)
- ``u_missq.u_validator.bit_value``: 1, -12.1 ps from ``memtag_addr[42]``, 14 levels, 380 + 3 ps, fanout 4, 41 um (port budget)
- ``g_lane[*].u_lane.s5_hi[*]``: 3, -11.3 ps from ``g_lane[1].u_lane.s4_req[195]$_DFF_P_/QN``, 18 levels, 644 + 13 ps, fanout 24, 54 um (logic depth)

The worst endpoint groups of the routed layout (count, worst slack, start,
logic levels, cell and wire delay, largest fanout, distance, cause):

- ``g_lane[*].u_lane.s6_request[*]``: 8, -58.2 ps from ``g_lane[0].u_lane.s5_top[4]$_DFF_P_/QN``, 25 levels, 682 + 8 ps, fanout 4, 17 um (logic depth)
- ``u_missq.u_validator.cap_ok``: 1, -55.7 ps from ``memtag_addr[42]``, 15 levels, 400 + 10 ps, fanout 3, 102 um (port budget)
- ``g_lane[*].u_lane.s4_hazard``: 2, -55.6 ps from ``u_sweep.range_base[3]$_DFF_P_/QN``, 22 levels, 712 + 11 ps, fanout 11, 88 um (strip wire)
- ``u_missq.u_tagcache.g_way[*].u_tag.u_macro/addr_in[*]``: 9, -46.8 ps from ``memtag_valid``, 8 levels, 370 + 19 ps, fanout 8, 58 um (port budget)
- ``u_missq.u_fill.u_address_gate.u_icg/ENA``: 1, -46.5 ps from ``memtag_addr[42]``, 12 levels, 337 + 12 ps, fanout 4, 109 um (port budget)
- ``u_missq.u_fill.ar_addr[*]``: 44, -46.4 ps from ``memtag_addr[42]``, 14 levels, 403 + 20 ps, fanout 19, 111 um (port budget)
- ``g_lane[*].u_lane.s5_base[*]``: 90, -45.0 ps from ``g_lane[0].u_lane.s4_req[75]$_DFF_P_/QN``, 18 levels, 668 + 10 ps, fanout 53, 18 um (select)
- ``u_missq.entry_state[*][*]``: 28, -44.9 ps from ``memtag_addr[42]``, 16 levels, 399 + 7 ps, fanout 15, 68 um (port budget)
- ``u_missq.u_validator.compare_need``: 1, -40.0 ps from ``memtag_addr[42]``, 17 levels, 398 + 3 ps, fanout 4, 38 um (port budget)
- ``u_tracker.g_entry[*].rank_q[*]``: 89, -38.5 ps from ``g_lane[0].u_lane.s6_request[32]$_DFF_P_/QN``, 20 levels, 668 + 20 ps, fanout 40, 42 um (select)
- ``u_missq.u_validator.pending[*]``: 2, -36.6 ps from ``memtag_addr[42]``, 16 levels, 397 + 5 ps, fanout 15, 16 um (port budget)
- ``u_missq.u_tagcache.g_way[*].u_line.u_macro/ce_in``: 2, -36.4 ps from ``memtag_valid``, 11 levels, 349 + 18 ps, fanout 12, 124 um (port budget)
- ``u_tracker.sample_base[*]``: 4, -35.0 ps from ``u_tracker.scan_idx[1]$_DFFE_PP_/QN``, 14 levels, 601 + 83 ps, fanout 31, 150 um (strip wire)
- ``u_missq.entry_result_epoch[*]``: 14, -34.9 ps from ``memtag_addr[42]``, 16 levels, 394 + 7 ps, fanout 15, 59 um (port budget)
- ``u_missq.replay_src[*]``: 3, -34.8 ps from ``u_missq.age_bits[58]$_DFF_P_/QN``, 12 levels, 642 + 7 ps, fanout 14, 28 um (logic depth)
- ``u_missq.u_tagcache.g_way[*].u_tag.u_macro/ce_in``: 2, -33.5 ps from ``memtag_valid``, 12 levels, 361 + 17 ps, fanout 12, 77 um (port budget)
- ``u_tracker.trk_room[*]``: 2, -33.2 ps from ``u_missq.g_entry[5].stored_req[204]$_DFF_P_/QN``, 19 levels, 600 + 15 ps, fanout 10, 96 um (strip wire)
- ``u_missq.u_tagcache.g_way[*].u_line.u_macro/addr_in[*]``: 28, -31.9 ps from ``memtag_addr[15]``, 6 levels, 291 + 72 ps, fanout 8, 126 um (port budget)
- ``u_tracker.g_entry[*].marked_q``: 38, -31.9 ps from ``u_tracker.sample_top[2]$_DFF_P_/QN``, 22 levels, 578 + 21 ps, fanout 9, 54 um (logic depth)
- ``u_missq.u_validator.install_pending``: 1, -30.6 ps from ``memtag_valid``, 13 levels, 384 + 10 ps, fanout 5, 12 um (port budget)
- ``u_missq.u_fill.ar_id``: 1, -30.1 ps from ``memtag_addr[42]``, 14 levels, 394 + 4 ps, fanout 4, 41 um (port budget)
- ``g_lane[*].u_lane.s4_top_decrement``: 2, -27.5 ps from ``g_lane[0].u_lane.s3_req[93]$_DFF_P_/QN``, 17 levels, 635 + 4 ps, fanout 5, 25 um (logic depth)

What the table decides
----------------------

* The tag change notice (``memtag_valid``, ``memtag_addr``) reaches the
  validator, the miss queue's entries, the fill master and the tag-bit macros'
  pins through 8 to 17 levels, inside the 468 ps that the port budget of
  365 ps leaves. No depth of logic fits there at 0.833 ns: the notice is
  registered behind the port.
* Lane 0's and lane 1's bounds stages (``s4_req`` to ``s5_base``, ``s5_top``
  to ``s6_request``, ``s3_req`` to the S4 corrections) are logic depth and a
  select of 53 loads: decode and bounds work move to earlier stages.
* The sweep's range registers reach a lane's hazard bit over 88 to 203 um
  through 22 levels, in change 1's look-ahead: the range compare becomes the
  last select of that look-ahead, in a patch of change 1's own.
* The tracker's rank, mark, room and free count are logic depth behind a
  select of 40 loads and strip wires from its scan index: the rank and mark
  are written a cycle after the grant, and the scan select is one-hot.
* The miss queue's replay pick (``replay_src``, ``replay_bank``,
  ``replay_valid``) is logic depth from its age matrix: its blocked flags are
  registered.
* The paths from ``rst_core_n`` to the device and memory ready outputs (placed
  only, up to -66.2 ps) are bounded by one core period; B0's routed layout
  meets them after repair, so they are left to the flow.

