Clock gates at their registers, clock nets on upper layers, signals from M2
==========================================================================

Five layouts were built from one netlist (57,380 synthesized cells) with the
flow at commit ``7e320d4`` and the changes below, each with ``make final`` at
4 threads (8 for the late stages). They were judged with the project's own
clock check at SS and with the flow's own timing after the last repair.

Causes
------

* The placer leaves each clock gate beside the logic of its enable. Before the
  tree, the 128 gates sat 55 um on average from the centre of their registers,
  and the 14 miss-queue entry gates and the lane 1 gates 100 to 147 um, with
  their registers spread over 200 by 70 um. Each gated branch then starts far
  from its registers.
* The tree builder prices clock wire by the layers it will be routed on
  (``set_routing_layers -clock M4-M7``), but the router took the short leaf
  nets onto M2 and M3 anyway: 24.5 of 50.8 mm of leaf wire on the base layout.
* The project's own skew check extracted the routed wires but never gave the
  parasitics to the timer, so every skew figure it printed before this run
  held no wire delay (insertion 234 ps where the tree builder reports about
  360 ps). Two layouts that differ only in their routes, t3 and t4, gave the
  same figure to the tenth of a picosecond, which showed it. The check now
  writes the extracted parasitics to SPEF and reads them back.
* Signals were routed from M1. The respin must not cut or add M1 wire, so the
  lowest signal layer is now M2, and the trial shows what that costs.

Trials
------

``base`` is the layout of the fourth whole run's settings. ``t1`` to ``t4``
route signals from M2 and use the LVT XNOR2 in the spare groups (see below).

.. list-table::
   :header-rows: 1

   * - Layout
     - Gates moved
     - Clock nets held to M4-M7
     - Gate copies
     - Skew SS func, old check (ps)
     - Skew SS func, with wires (ps)
     - Setup / hold (ps)
     - Hold buffers
     - Placed cells
   * - base
     - no
     - no
     - no
     - 58.2
     - 58.4
     - +6.8 / +8.4
     - 9,905
     - 82,887
   * - t1
     - 125
     - yes
     - yes (543 gates)
     - 64.5
     - 50.8
     - +7.7 / +9.4
     - 10,781
     - 84,340
   * - t2
     - no
     - yes
     - no
     - 62.6
     - 55.2
     - +22.0 / +6.2
     - 9,423
     - 82,355
   * - t3
     - 125
     - yes
     - no
     - 60.1
     - 45.9
     - +20.1 / +8.2
     - 8,675
     - 81,501
   * - t4
     - 125
     - no
     - no
     - 60.1
     - 53.7
     - +23.9 / +8.1
     - 8,710
     - 82,165

Setup and hold are the flow's own figures at SS and FF after the repair on
extracted wires. Placed cells count the final DEF's components without fill
and taps. Every layout routed with 0 violations.

On t3 the leaf clock wire lies on M4 to M7 but for 0.4 mm of pin access
(t4: 24.6 mm on M2 and M3). Moving the gates took the skew from 55.2 to 45.9
ps with the clock layers held, and holding the layers took it from 53.7 to
45.9 ps with the gates moved. Gate copies made the tree deeper (insertion
441 ps against 394 ps) and cost 13 ps of setup, so they were dropped. Routing
signals from M2 cost nothing measurable: every M2 layout has more setup slack
than base.

The t3 settings are kept. On t3 the clock pins of ``clk_core`` arrive
between 348.1 and 394.0 ps at SS, with 98% of them within 33.8 ps. The
earliest are the S3 registers of lane 1 (``g_lane[1].u_lane.s3_req``,
``s3_tag``, ``s3_data``), the latest the tracker's ``burst_q`` registers and
the ingress hold registers. The skew of 45.9 ps still misses the plan's 40
ps. In mode ``shift`` it is 43.6 ps over the 1,483 pins that the old check
reached.

Spare XNOR2
-----------

The RVT XNOR2's fast view has six timing groups where its slow and typical
views have four, and the layout tool passes by the two that the slow view
lacks (with a warning, ``tools/log_excerpts.rst``), so hold through an RVT XNOR2 spare would be timed on fewer
arcs at FF. The spare groups now hold the LVT XNOR2, whose three views agree.
Every other spare kind has the same groups at SS, TT and FF.

Not run
-------

The sign-off command was not run on these layouts. The skew figures with
wires come from the corrected check, run by hand on each layout's final DEF.
