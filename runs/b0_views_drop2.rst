B0's timing models judged against A0's
======================================

The comparison of B0's hand-off views with A0's now judges the timing
models as well as listing their differences. At every point of the SS, TT
and FF models it checks that no output transition exceeds A0's by more than
10%. At the constraints' load and input transitions it reads every port's
clock-to-output delays and setup and hold constraints, judges each against
the port budgets, and lists the ports that moved by more than 10 ps against
A0 at any corner. ``make compare-views`` runs the checks by default and fails
on either one. It writes its reports to ``VIEWS_REPORTS``, which defaults to
the candidate's views folder, and the list of moved ports to
``port_timing_changes.rst`` beside them. ``make port-timing-changes`` renews
``doc/port_timing_changes.rst`` for the integration notes from the last
comparison.

This record gives the checks' results on both B0 drops. The first drop's
views are those of *Hand-off views of B0 against A0*::

  make compare-views VIEWS_CANDIDATE=build/b0_drop1/views \
    VIEWS_REFERENCE=build/dorsten_cbu/views VIEWS_REPORTS=build/h_views/drop1

The second drop's were written and compared by ``make b0-views`` at
``dd3520d`` (trial 11 of ``runs/b0_drop2_layout.rst``); its results come
after the first drop's.

Port budgets
------------

The constraints give every device and memory-side port an input or output
delay on ``clk_core``, and every AHB-Lite port one on ``hclk``. Each delay
is counted from a register next to the mean clock arrival *M*, so the SoC's
register beyond a port is clocked at *M*. The constraints derate the clock at
that register like any other clock path, and so it is taken late (1.05 *M*)
where it launches an input for setup or holds an output, and early
(0.95 *M*) where it captures an output or launches an input for hold. *M* is
A0's mean arrival at each corner, because the SoC was timed against A0's
views. B0's own mean lies within 6 ps of it. A port is inside its budget
*B* when the model's value meets these rules, with *P* the period:

.. list-table::
   :header-rows: 1

   * - Model value
     - Inside the budget when
     - Memory-side port at SS
   * - Input setup constraint *S*
     - *S* <= *P* - 27 ps - 1.05 *M* - *B*
     - *S* <= 132.1 ps
   * - Input hold constraint *H* (input hold delay 0)
     - *H* <= 0.95 *M* - 8 ps
     - *H* <= 340.3 ps
   * - Largest clock-to-output delay
     - at most *P* + 0.95 *M* - 27 ps - *B*
     - at most 865.3 ps
   * - Smallest clock-to-output delay (output hold delay 0)
     - at least 1.05 *M* + 8 ps
     - at least 392.9 ps
   * - ``rst_core_n`` to an output
     - at most 909 ps, the constraints' bound on the reset, less the
       output's *B*
     - at most 544 ps

Clock pins must have a minimum pulse width of at most half the period and a
minimum period of at most *P*. The models are read at 4 fF on every output.
Every input, clock pins included, is taken as driven by
``BUFx2_ASAP7_75t_R`` into its own pin capacitance, from the kit's Liberty
of the same corner. The delays, loads, periods, uncertainties and derates
come from A0's written constraints of ``func``, and *M* from
``flow/a0_clock_means.txt``. The check does not judge the clock insertion
tables, the resets' setup constraints or the smallest delays from
``rst_core_n``, because none of them has a port budget or a hold check.
They are still compared.

Results of the first drop
-------------------------

The transition check failed at every corner. The budget check passed at
every corner, and the abstract's pins matched A0's exactly::

  FAIL: 5891 output transition points at 187 ports exceed the reference's by more than 10%
  FAIL: 5715 output transition points at 196 ports exceed the reference's by more than 10%
  FAIL: 5703 output transition points at 228 ports exceed the reference's by more than 10%
  compare_liberty: 2769 ports moved by more than 10 ps at some corner, in 218 buses and single ports

The 132 memory-side outputs with a hold delay cell as port buffer fail
throughout. Their tables stop at 23.04 fF, the delay cell's
``max_capacitance``, where A0's stop at 92.16 fF. The first drop's record
gives 2.07 ns at 92 fF for them, but that figure is an extrapolation beyond
B0's own table. On both tables the worst point is 23.04 fF::

  FAIL: mem1_arcache[0] corner SS clk_core rising_edge rise_transition at 23.04 fF: reference 178.25 ps, candidate 522.33 ps (+193.0%)
  FAIL: mem1_arcache[0] corner SS clk_core rising_edge rise_transition at 92.16 fF: reference 702.53 ps, candidate 2072.07 ps (+194.9%) (candidate extrapolated)

Other outputs fail at 92.16 fF on both grids, at 7 ports at SS, 15 at TT
and 38 at FF, and by up to 41% (``mem2_awaddr[37]`` at FF, 404.5 ps against
307.3 ps). One or two more fail at 2.88 fF. Between 47 and 56 ports per
corner fail only below 2.88 fF, by at most 4.9 ps. Nearly all of those
points are index points of one table only, where the other table is
interpolated or extrapolated (all but 15, 16 and 7 of 249, 260 and 260
points). The check counts them too, because the 10% rule holds at every
point::

  FAIL: ahb_hresp corner SS hclk rising_edge rise_transition at 0.596 fF: reference 11.91 ps, candidate 13.41 ps (+12.6%) (candidate interpolated)

The largest changes against A0 at the constraints' load and transitions, in
ps, B0 less A0:

.. list-table::
   :header-rows: 1

   * - Kind
     - SS
     - TT
     - FF
   * - Clock to output, largest
     - -194.1 (``mem0_arlen[7]``)
     - -125.5
     - -86.7
   * - Clock to output, smallest
     - -198.8 (``mem0_arlen[7]``)
     - -128.5
     - -89.6
   * - Input setup
     - +157.7 (``memfill_rdata[119]``)
     - +108.6
     - +98.9
   * - Input hold
     - -126.7 (``memfill_rdata[43]``)
     - -99.5
     - -91.1
   * - Output transition
     - +61.6 (``mem1_araddr[21]``)
     - +37.8
     - +25.4
   * - ``rst_core_n`` to output
     - -92.8 (``mem0_awvalid``)
     - -61.6
     - -45.3
   * - Minimum period
     - -115.3 (``hclk``)
     - -74.8
     - +126.0 (``clk_core``)

Over every point of the tables, loads up to 92.16 fF included, the largest
changes are +612.2 ps in a clock-to-output delay (``mem1_araddr[9]``, SS)
and +1,371.6 ps in an output transition (``mem1_awaddr[5]``, SS). Ports
whose clock-to-output, setup or hold moved by more than 10 ps at the
constraints' point number 2,710 at SS, 2,390 at TT and 2,104 at FF, and
2,769 at any corner. Counted at any table point they number 3,064, 3,064
and 3,023.

Each worst margin against the budgets is given below in ps, with A0's in
parentheses. None is negative:

.. list-table::
   :header-rows: 1

   * - Kind
     - SS
     - TT
     - FF
   * - Input setup
     - +24.1 (+36.1), ``memtag_addr[42]``
     - +163.4 (+169.1)
     - +226.4 (+233.0)
   * - Input hold
     - +64.7 (+50.7)
     - +46.8 (+29.8)
     - +31.4 (+17.2), ``dev0_awuser[62]``
   * - Clock to output, largest
     - +117.0 (+94.0)
     - +216.9 (+188.7)
     - +268.7 (+239.6)
   * - Clock to output, smallest
     - +75.0 (+77.7)
     - +46.4 (+51.3)
     - +29.0 (+34.4), ``mem0_arcache[2]``
   * - ``rst_core_n`` to output
     - +130.1 (+126.5)
     - +231.8 (+229.2)
     - +288.7 (+283.9)
   * - Minimum period
     - +26.1 (+40.4)
     - +269.9 (+282.6)
     - +283.8 (+409.8)

Checks seen failing and passing
-------------------------------

The first drop is the transition check's bad input. For the budget check,
A0's views were compared with themselves under a copy of A0's mean arrivals
with ``clk_core`` 60 ps later (``VIEWS_CLOCK_MEANS``). The check failed at
SS on 30 ports and at FF on 568::

  FAIL: memtag_addr[40] corner SS setup fall: 96.02 ps at the operating point, 26.9 ps outside the budget (reference 96.02 ps, margin -26.9 ps)
  FAIL: mem2_awid[4] corner FF clock to output min fall: 268.99 ps at the operating point, 28.6 ps outside the budget (reference 268.99 ps, margin -28.6 ps)

A0 against itself and A1 against A0 passed every check at every corner,
with no port moved. A missing or unparsed constraints file, a corner
missing from the arrival file and an unknown driving cell each ended the
run with FAIL.

Against the sign-off's timing
-----------------------------

The model check is no substitute for the sign-off. On the ports
compared, its margins are 9 to 13 ps wider than the sign-off's slack of the
first drop for inputs and 16 ps narrower for output hold:

.. list-table::
   :header-rows: 1

   * - Path
     - Model check
     - Sign-off
   * - ``memtag_addr[42]`` setup, SS
     - +24.1 ps
     - +15.1 ps
   * - ``ahb_hwdata[12]`` hold, FF
     - +33.4 ps
     - +20.3 ps
   * - Worst output hold, FF
     - +29.0 ps
     - +45.3 ps
   * - ``rst_core_n`` to ``dev3_awready`` delay, SS
     - 365.9 ps
     - 390.9 ps

Part of the difference is where the budgets start. The sign-off counts from
B0's own register next to its mean, which for ``hclk`` at FF lies about
9 ps before A0's mean. The rest lies in the models, whose delays fall short of the
sign-off's by up to 25 ps on the reset path. The extraction in the view
writer's sessions may leave out coupling capacitance, but that was not
checked.

Not checked
-----------

* The second drop's views, which were not yet built.
* The ``shift`` mode, for which no timing model is written.
* The SoC's wire on the ports. The input transitions come from the driving
  cell and the port's pin capacitance alone.
* The clock insertion tables, which have no port budget. Their largest
  change is -26.3 ps in the smallest insertion at SS and +33.5 ps in the
  largest, at the tables' largest clock transition.
* The outputs' lower ``max_capacitance`` is reported, not judged. A load over
  23.04 fF on those 132 ports is legal with A0's views and a violation with
  B0's.

Results of the second drop
--------------------------

``make b0-views`` on the second drop passed the abstract's comparison (``PASS:
macro, outline and every pin agree exactly``) and the budget check at every
corner, and failed the transition check at small loads only:

.. list-table::
   :header-rows: 1

   * - Corner
     - Transition points over A0's by more than 10%
     - Ports
     - Largest load among them
     - Largest excess
     - Points inside both tables
   * - SS
     - 35
     - 8
     - 0.93 fF
     - 2.5 ps
     - 2
   * - TT
     - 67
     - 17
     - 0.93 fF
     - 2.1 ps
     - 7
   * - FF
     - 146
     - 39
     - 1.44 fF
     - 2.4 ps
     - 13

No output is over by more than 10% at any load above 1.44 fF. The largest
change of an output transition at any point is a fall, of 198.9 ps at SS
(``mem0_araddr[4]`` at 92.16 fF).
Most of the points over lie below the first index of one of the two tables,
where the check extrapolates that table in a straight line; the points
inside both tables are those of ``memfill_arid`` and ``memfill_rready``, by
at most 1.6 ps (+23%) at 0.93 fF and less. Trial 9, whose port buffers stood
up to 7 um from their pins, failed at 38 outputs at FF by up to 79.6 ps at
92.16 fF, and trial 10, whose port buffers moved to their pins without their
feeding inverters, failed at 225 outputs at FF at loads up to 1.44 fF by up
to 6.1 ps. The transition target stays open (``signoff/pending``).

Worst budget margins of the second drop, with A0's in parentheses:

.. list-table::
   :header-rows: 1

   * - Kind
     - SS
     - TT
     - FF
   * - Input setup
     - +14.1 (+36.1), ``memtag_addr[42]``
     - +158.3 (+169.1)
     - +221.2 (+233.0)
   * - Input hold
     - +61.9 (+50.7)
     - +41.2 (+29.8)
     - +24.7 (+17.2), ``dev0_awaddr[24]``
   * - Smallest clock-to-output
     - +74.6 (+77.7)
     - +45.7 (+51.3)
     - +28.4 (+34.4), ``mem0_awsize[0]``

Largest changes against A0 at the constraints' load and input transitions:

.. list-table::
   :header-rows: 1

   * - Kind
     - SS
     - TT
     - FF
   * - Clock to output (largest, rise)
     - -185.6 ps (``mem0_arlen[7]``)
     - -116.0 ps
     - -77.0 ps
   * - Clock to output (smallest, rise)
     - -191.4 ps (``mem0_arlen[7]``)
     - -120.6 ps
     - -81.4 ps
   * - Input setup (rise)
     - +142.8 ps (``memfill_rdata[127]``)
     - +91.9 ps
     - -72.6 ps
   * - Input hold (rise)
     - -113.1 ps (``dev3_awuser[10]``)
     - -84.2 ps
     - -65.6 ps
   * - Ports moved by more than 10 ps
     - 2,499
     - 1,994
     - 1,428

The clock-to-output delays of the memory-side outputs fell because A0's fed
their port buffers through hold buffers, which B0's outputs do not need. The
input constraints moved with the delay cells in the input port buffers. The
ports that moved by more than 10 ps at any corner, 2,512 in 216 buses and
single ports, are listed in ``doc/port_timing_changes.rst``, generated from
this comparison.

