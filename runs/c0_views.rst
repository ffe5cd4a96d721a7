C0's views against A0's
=======================

``make c0-views`` wrote C0's hand-off views of the signed-off layout (final
DEF ``315b03d9…``), each corner's timing model in a session of its own, from
C0's constraints written out as one file without driving cells, and compared
them with A0's views at every port. The port budgets are judged at C0's
period, 833 ps, from A0's mean clock arrival, because the SoC timed its
instances against A0's views.

The abstract's macro, outline and every pin agree with A0's exactly::

  PASS: macro, outline and every pin agree exactly

Port budgets
------------

Worst margin of each kind at C0's period; a negative margin lies outside the
budget. A0's own views at 833 ps are given for comparison: they fail, which is
why C0 is laid out afresh.

.. list-table::
   :header-rows: 1

   * - Kind
     - C0 at SS
     - C0 at TT
     - C0 at FF
     - A0 at SS, at 833 ps
   * - Input setup
     - +44.8 ps (``dev0_awvalid``)
     - +151.4 ps
     - +207.0 ps
     - -39.9 ps (``memtag_addr[40]``)
   * - Input hold
     - +42.1 ps
     - +27.3 ps
     - +13.2 ps (``dev2_arid[4]``)
     - +50.7 ps
   * - Clock to output, largest
     - +78.5 ps (``dev0_awready``)
     - +151.4 ps
     - +190.9 ps
     - +18.0 ps
   * - Clock to output, smallest (output hold)
     - +83.1 ps
     - +49.8 ps
     - +30.8 ps (``ahb_hrdata[20]``)
     - +77.7 ps
   * - ``rst_core_n`` to output
     - +107.8 ps
     - +182.6 ps
     - +222.8 ps
     - +50.5 ps
   * - Minimum period
     - +22.9 ps
     - +224.0 ps
     - +237.3 ps
     - -35.6 ps

Every port keeps inside its budget at every corner. 2,583 ports in 217 buses
and single ports moved by more than 10 ps against A0's at one corner or more;
``doc/port_timing_changes_c0.rst`` lists them (``make
c0-port-timing-changes``), and the integration notes include it.

Output transition
-----------------

The models' output transitions exceed A0's by more than 10% at 2 points of 1
output at SS, 24 points of 8 outputs at TT and 75 points of 29 outputs at FF,
all at loads of 0.27 fF and less, where A0's tables are extrapolated below
their first index (``mem0_araddr[4]`` at FF: 3.97 ps against 2.24 ps at
0.21 fF). This is B0's rule and B0's miss, at fewer points; no attempt was
made on it for C0::

  FAIL: mem0_araddr[4] corner SS clk_core rising_edge rise_transition at 0.2141 fF: reference 6.5 ps, candidate 7.89 ps (+21.4%) (reference extrapolated)
  FAIL: 2 output transition points at 1 ports exceed the reference's by more than 10%

The views' sessions also read their constraints again once the wires are
extracted, through B0's hooks, which name ``SDC_FILE``. Those sessions now
get the constraints without driving cells there too. B0's timing models
written again that way came out the same byte for byte, so the models of
release 1.2 stand; only B0's written ``func`` constraints lose their driving
cells.
