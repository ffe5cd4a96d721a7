First routed design
===================

The placed design went through spare cells, the clock tree, global and
detailed routing, a repair on extracted wires and fill in about 12 minutes of
wall time on 8 threads (clock tree 2.5, routing 4, repair 1.5, fill and checks
1 minute). Timing is in the flow's own mode (``scan_en`` and ``test_mode``
free), setup at SS and hold at FF, both corners in one session.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
   * - clock tree, on placement
     - -54.1
     - -1,231
     - +5.3
     -
     -
   * - global route, before repair
     - -97.8
     -
     - -20.3
     - 0
     -
   * - global route, after repair
     - -20.1
     - -71
     - +5.0
     - 0
     -
   * - detailed route, extracted
     - -29.4
     - -222
     - -0.9
     -
     - 0
   * - repair on extracted wires
     - +4.4
     - 0
     - +6.3
     -
     - 0

The global route kept every gcell within its real capacity (504 tracks over
the adjusted capacity, all with free tracks). The worst path after the clock
tree, -54 ps, runs from ``test_mode`` through the reset gating to
``dev0_arready``. It exists only in the flow's own mode, which gives
``test_mode`` an input delay on ``hclk`` and so times it into a ``clk_core``
output; in ``func`` the input is held at 0 and in ``shift`` the budget is
4 ns. The detailed route does not start while setup misses by more than
60 ps on global routes, a bound that this path sets. The worst true path on
global routes was ``u_missq.g_entry[6].stored_req[204]`` to
``u_tracker.trk_room[1]`` (-19.4 ps), which the repair on extracted wires
closed in its first round: setup slack +4.4 ps, hold slack +6.3 ps, no pin at
or over its limits (``tools/log_excerpts.rst``).

Hold repair added about 13,000 buffers after the clock tree, most of them on
scan paths (flop output to the next flop's scan input) at the fast corner.

The spare cells came to 2.96% of the final cell area (410.6 of 13,857 um2),
because the tree and the repairs grew the cells by 21% after the groups were
sized at 3.5% of the placed area. Larger groups did not route (see the
record of the larger spare groups), so this miss stays listed.

The project's clock check on this layout (the platform's extraction rules,
no derates) gave, at SS in ``func``, an insertion delay of 266 ps and a skew
of 59.8 ps for ``clk_core`` (limit 40 ps), and 121 ps and 12.9 ps for
``hclk``. At TT the clock pins' slew stays under 40 ps. The router's own report, with derates, read 387 ps to 495 ps for
``clk_core``, the latest at a tag-bit line macro.

Not checked here: sign-off's timing, DRC and LVS, and the drop on the grid.
