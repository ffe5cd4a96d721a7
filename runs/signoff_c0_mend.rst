Whole sign-off run of C0's second layout
========================================

C0's second layout (``make c0`` at commit ``327fbc6``) carries the mend of
the slave's outputs in reset (``runs/reset_response.rst``), the routed step
that lengthens a clock tree still more than 5 ps short of A0's mean, and
allowances of 7 ps early inputs and 12 ps of output hold taken from the first
layout's gap (``runs/c0_port_gap.rst``). On this netlist the flavour restore
brought ``hclk`` within 1.3 ps of its target, so the step added no buffer.
It was judged by ``make signoff-c0 SIGNOFF_ARGS=--record THREADS=8``.

The run was still in its constraint audit (the timing group's exceptions,
constrained, clocks and sdc checks, which A1's run took 2 h 25 min over)
when this record was written, and the end of that working session stopped
it, so it has no verdict and wrote no figures. Every check that had
reported passed::

  PASS  crossings    8 of 8 items passed, 422 s
  PASS  equiv        6 of 6 items passed, 491 s
  PASS  frozen       4 of 4 items passed, 696 s
  PASS  rtl          6 of 6 items passed, 782 s
  PASS  lvs          7 of 7 items passed, 948 s
  PASS  electrical   13 of 13 items passed, 1352 s
  PASS  slack        39 of 39 items passed, 1362 s
  PASS  ir           2 of 2 items passed, 2505 s
  PASS  drc          3 of 3 items passed, 2780 s
  PASS  mutants      2 of 2 items passed, 2856 s

The slacks below are read from the run's timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``); the verdict, the goals
and the recorded figures are not given here.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (``38603f5``)
     - Second layout
   * - Setup slack, func, SS / TT / FF
     - +38.0 / +144.5 / +196.5 ps
     - +64.9 / +154.0 / +203.6 ps
   * - Hold slack, func, SS / TT / FF
     - +23.9 / +16.5 / +7.9 ps
     - +17.0 / +15.1 / +7.3 ps
   * - Setup slack, shift, SS
     - +625.9 ps
     - +553.5 ps
   * - ``cell_area_um2`` (goal at most 13,189.7 um2)
     - 12,984.1 um2
     - 13,084.0 um2 (own check)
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
     - not run: it reads the finished run's timing tables
