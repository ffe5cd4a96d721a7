Whole sign-off run of C0's second layout
========================================

C0's second layout (``make c0`` at commit ``327fbc6``) carries the mend of
the slave's outputs in reset (``runs/reset_response.rst``), the routed step
that lengthens a clock tree still more than 5 ps short of A0's mean, and
allowances of 7 ps early inputs and 12 ps of output hold taken from the first
layout's gap (``runs/c0_port_gap.rst``). On this netlist the flavour restore
brought ``hclk`` within 1.3 ps of its target, so the step added no buffer.
It was judged by ``make signoff-c0 SIGNOFF_ARGS=--record THREADS=8``,
which ran the sign-off command and then the project's own checks below
(3 h 40 min in all).

The sign-off command gave SIGNOFF PASS: 29 passed, with antenna, rebuilt,
levels, faults and record not applicable. The run took 3 h 10 min at
``-j 8``, of which the constraint audit was about 2 h 10 min::

  PASS  slack        39 of 39 items passed, 1450 s
  PASS  ir           2 of 2 items passed, 2283 s
  PASS  drc          3 of 3 items passed, 2948 s
  PASS  mutants      2 of 2 items passed, 3022 s
  PASS  exceptions   3 of 3 items passed, 11383 s
  PASS  clocks       16 of 16 items passed, 11385 s
  PASS  constrained  19 of 19 items passed, 11385 s
  PASS  sdc          23 of 23 items passed, 11389 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dorsten_cbu_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

This is the third whole run on the layout, made at commit ``99513f1``,
whose stages came out current. The first had stopped in the constraint
audit at the end of a working session; the second, made the same way, gave
SIGNOFF PASS with the same 20 figures, but the end of a working session
stopped its own checks and its ``--record`` was not kept. This run wrote
``runs/signoff.csv``'s C0 figures.

Sign-off figures
----------------

The slacks are the run's per-corner figures (``report.json``). The first
form of this record read setup at SS as +64.9 ps from a report of the
stopped run; the run's own figure, over every path group, is +27.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (``38603f5``)
     - Second layout
   * - Setup slack, func, SS / TT / FF
     - +38.0 / +144.5 / +196.5 ps
     - +27.4 / +143.4 / +192.0 ps
   * - Hold slack, func, SS / TT / FF
     - +23.9 / +16.5 / +7.9 ps
     - +17.0 / +15.1 / +7.3 ps
   * - Setup slack, shift, SS
     - +625.9 ps
     - +553.5 ps
   * - ``cell_area_um2`` (goal at most 13,189.7 um2)
     - 12,984.1 um2
     - 13,084.0 um2
   * - Static IR drop, VDD / VSS (at most 3%)
     - 2.45% / 2.56%
     - 2.45% / 2.56%
   * - Power at TT on the bench's workload
     - 80.7 mW
     - 80.7 mW
   * - Line and branch coverage
     - 99.3% and 98.8%
     - 99.3% and 98.8%
   * - Mutants caught, all / control
     - 93.3% / 90%
     - 93.3% / 90%, the same four survivors (1, 12, 93, 105)
   * - Placed setup slack at SS (aim about 5% of the period)
     - -49.7 ps (6.0%)
     - -37.4 ps (4.5%)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Final netlist against C0's RTL
     - passed
   * - Scan shift through every chain
     - passed: 16 chains, 18,799 flops
   * - Four-state reset check, bound assertions
     - passed
   * - Utilization, SLVT share, spare cells
     - passed
   * - ``clk_core`` skew at SS, ``func`` and ``shift``
     - 39.0 ps, passed (37.1 ps at TT, 43.4 ps at FF)
   * - Mean arrival against A0's at SS / TT / FF, ``clk_core``
     - -4.1 / -2.9 / -2.2 ps, passed
   * - Mean arrival against A0's at SS / TT / FF, ``hclk``
     - -1.2 / -3.6 / -4.9 ps, passed (the first layout missed by 5 to 7 ps)
   * - Ports of A1 and C0 in the bench's hit windows (``make c0-compare``)
     - passed: 2,043 cycles, 1,599,669 output bits equal
   * - Tree compare and tracker co-simulation
     - passed
   * - Views against A0's at 0.833 ns (``make c0-views``)
     - every port inside its budget at every corner; output transition over
       A0's + 10% at 2 / 25 / 72 points at SS / TT / FF, all at 0.27 fF and
       less; 2,632 ports moved by more than 10 ps
       (``doc/port_timing_changes_c0.rst``). The comparison also listed at
       every corner five arcs that differ in kind from A0's, which the first
       form of this record left out: ``hresetn`` to ``ahb_hreadyout`` and
       to ``ahb_hresp`` (each with and without its condition), from the
       mend, and a fall constraint of ``hresetn``'s setup check, from the
       consensus term of the slave's reset synchronizer. The comparison
       now takes exactly these from ``flow/views_expected_reset_response.txt``
       with their reasons and fails where one is missing; run again on the
       same views it found all five and fails only on the output
       transitions (``runs/reset_response.rst``)
   * - Flow's allowances against the gap (``make c0-allowances``)
     - passed on this run's tables: input hold at FF, largest gap +2.5 ps
       on extracted wires against 7.0 ps of early inputs; output hold at
       FF, the flow reads it at least 15.6 ps worse on extracted wires and
       14.9 ps worse on placement wires, against 12.0 ps given back
