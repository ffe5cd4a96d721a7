Hand-off views of B0 against A0
===============================

``make b0-views`` wrote B0's abstract, the timing model of SS, TT and FF
(each in a session with that corner alone), the netlist, SPEF, GDS and the
SDC of ``func`` and ``shift`` from the final B0 layout of commit ``343c34e``
(the layout that ``runs/signoff_b0.rst`` judges), and compared the abstract
and the three timing models with A0's release views
(``scripts/compare_lef_pins.py`` and ``scripts/compare_liberty.py``).

Abstract
--------

The LEF check passed: the macro, its size and all 3,107 pins with their 3,143
shapes, layers and order are A0's exactly::

  Pins compared: 3107
  Pin shapes compared: 3143
  PASS: macro, outline and every pin agree exactly

Timing models
-------------

Every port and arc of A0's models is in B0's (3,266 ports, 6,172 arcs,
15,471 tables at each corner). The comparison gives, for each table, its
largest difference over the table's points; the models index load and slew
differently, so both are compared on the union of their grids. The largest
differences by kind of arc, in ps:

.. list-table::
   :header-rows: 1

   * - Arc
     - Table
     - SS
     - TT
     - FF
     - Port at SS
   * - clock to output (``rising_edge``)
     - cell_rise
     - +612.2
     - +377.1
     - +245.1
     - ``mem1_araddr[9]``
   * - clock to output
     - rise_transition
     - +1,371.6
     - +844.7
     - +568.3
     - ``mem1_awaddr[5]``
   * - input hold (``hold_rising``)
     - rise_constraint
     - +133.1
     - +102.0
     - -82.1
     - ``memtag_addr[34]``
   * - input hold
     - fall_constraint
     - -127.5
     - -102.7
     - -93.3
     - ``dev0_aruser[167]``
   * - port to port (``combinational``)
     - cell_rise
     - -133.6
     - -94.2
     - -67.3
     - ``mem0_awvalid``
   * - clock insertion (``max_clock_tree_path``)
     - cell_rise
     - +33.5
     - +31.0
     - +27.8
     - ``clk_core``

The clock-to-output differences lie at the largest load of the tables
(92 fF), where the 132 memory-side outputs whose port buffer is now a hold
delay cell drive far more weakly than A0's BUFx2: at SS their rise
transition there is 2.07 ns against 0.70 ns. The constraints load every
output with 4 fF, at which the sign-off command found no slew or capacitance
over a limit, and that load is what the SoC must keep to on these ports
(``doc/integration.rst``). The input hold constraints fall by up to 127 ps
where the device and memory-side inputs' port buffers became hold delay
cells, and their setup constraints rise by the same delay. The model's
largest clock insertion is 28 to 34 ps later than A0's, because the latest
registers (the tracker's) are later in B0, while the mean arrival that the
port budgets count from is within 6 ps of A0's at every corner.

The largest pin capacitance difference is -7.25 fF at ``dev0_aruser[156]``,
and 2,473 other pin attributes (capacitances and transition limits of the
changed port buffers) differ. The full tables are written to
``build/b0/views/compare_*.txt`` by ``make b0-views``.

Not checked
-----------

The comparison reports the worst point of each table and does not judge a
limit (no ``VIEWS_MAX_DIFF`` was given). The differences at the constraints'
own 4 fF load were not tabulated separately.
