Whole sign-off run of B0 with the reset response mended
=======================================================

B0's layout with the mend of the slave's outputs in reset (``make b0`` at
commit ``327fbc6``, ``runs/reset_response.rst``; its stages were current
at ``2d8d19b`` and were not redone) was judged by ``make signoff-b0
SIGNOFF_ARGS=--record THREADS=8``: the whole run of the sign-off command,
``signoff run signoff/dorsten_cbu_b0.toml -j 8 -D b0=build/b0 --record``,
against the resynthesized A1 RTL with the mend, with the ``[frozen]`` table
holding its ports, pins, pin order and outline to A0's, then the project's
own checks on the same layout.

The run gave SIGNOFF FAIL: 27 checks passed, and two failed, the static IR
drop and the clock-pin slew. It took 2 h 15 min at ``-j 8``, most of it in
the constraint audit::

  PASS  equiv        6 of 6 items passed, 360 s
  PASS  frozen       4 of 4 items passed, 543 s
  PASS  lvs          7 of 7 items passed, 766 s
  PASS  slack        39 of 39 items passed, 1291 s
  PASS  drc          3 of 3 items passed, 2005 s
  PASS  mutants      2 of 2 items passed, 2054 s
  FAIL  ir           0 of 2 items passed, 2071 s
          fail drop/VDD: 3.0454 % (at most 3), 21.3 mV at clkbuf_leaf_40_clk_core (111.186, 42.93)
          fail drop/VSS: 3.3899 % (at most 3), 23.7 mV at clkbuf_leaf_40_clk_core (111.186, 43.2)
  PASS  exceptions   (13 exceptions)
  FAIL  clocks       14 of 16 items passed, 7706 s
          fail slew/func/TT: 77.325 ps (at most 60), u_regs.tag_base_lo[5]$_DFF_P_/CLK; 1 of 18732 pins over
          fail slew/shift/TT: 77.325 ps (at most 60), u_regs.tag_base_lo[5]$_DFF_P_/CLK; 1 of 18732 pins over
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF FAIL dorsten_cbu_b0 (not signed off): 27 passed; failed: ir, clocks; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote the mended layout's figures to ``runs/signoff.csv``:
setup slack +18.9 ps at SS, hold slack +6.4 ps at FF, cell area
12,611.1 um2, 13 exceptions, power 72.8 mW at TT. The clock-pin slew
miss is one pin, ``u_regs.tag_base_lo[5]``, whose clock pin reads 77.3 ps
at TT against 60 ps; the project's own clock check reported it as the
latest pin at TT and FF (insertion 289.6 ps at TT) and does not judge
slew. Its cause was not read this session.

The timing reports (``timing/MODE/CORNER/hold.rpt``) give +6.4 ps of hold at
FF in ``func``, on a scan hop in the miss queue
(``u_missq.g_entry[8].stored_src[1]`` to ``g_entry[12].stored_req[132]``).

IR drop
-------

The static drop check failed on both rails: 3.05% on VDD (21.3 mV) and
3.39% on VSS (23.7 mV) against 3%, both at ``clkbuf_leaf_40_clk_core`` at
(111.19, 42.93) um. The second drop before the mend read 2.35% on the same
grid. The worst nodes all lie in one short stretch of rows, x = 110.4 to
118.7 um and y = 39.7 to 43.2 um, between the tag-bit cache's way 3 macros
on the west and bank 0's data macro on the east. That pocket's rails meet
only one strap of each rail, an M5 strap (VDD at x = 115.5 um, VSS at
115.3 um) that runs 41 um down the channel from y = 1.9 um; the M5 straps
above it start at y = 45.6 um, past the line macro's edge. On this layout
the clock tree put a cluster of clock cells in the pocket: the leaf buffers
``clkbuf_leaf_40_clk_core`` (a ``BUFx6f`` driving spare flip-flops) and
``clkbuf_leaf_8_clk_core``, the gated trees' buffers ``clkbuf_0__019045_``,
``clkbuf_0__019046_``, ``clkbuf_0__019049_`` and ``clkbuf_leaf_5__019057_``,
``clkbuf_1_0_0_clk_core`` and the tracker's burst clock gates, which
switch every cycle. The drop is local (average drop 1.8 mV on VDD).

The fix is left for the next layout of B0: keep the clock tree's cells out
of pockets fed by a single strap, or give the pocket a second strap. No
change was made in this session, and B0's layout with the mend is not signed
off (``signoff/pending``, with the slew miss). Release 1.2's B0 (the second drop before the
mend, ``runs/signoff_b0_drop2.rst``) stays the signed-off B0.

The project's own checks
------------------------

The make target stops at the sign-off command's failure, so the own checks
were run by hand on the same layout: ``make b0-checks THREADS=4`` and
``make b0-scan-shift b0-reset-xcheck b0-lane-checks``; the equivalence ran
before the command, as the target's first step.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the final netlist with A1's RTL and the mend
     - passed (``EQUIVALENT``, exit 0)
   * - Scan shift through every chain
     - passed: 16 chains, 18,177 flops
   * - Four-state reset check, bound assertions
     - passed
   * - Utilization and outline, SLVT share, spare cells
     - passed: 50.0% at the start, SLVT 6.5% of 75,965 cells, spares 3.17%
       of the cell area in 29 groups with every point within 28.1 um
   * - Clock skew and insertion at SS (40 / 450 ps)
     - passed: skew 34.9 ps, insertion 376.3 ps, in ``func`` and ``shift``
       (41.4 ps at TT and 47.3 ps at FF, not judged)
   * - Mean clock arrival against A0's, SS / TT / FF (within 10 ps)
     - passed: ``clk_core`` -6.9 / -4.4 / -1.5 ps, ``hclk`` -5.6 / -5.5 /
       -5.6 ps


Views against A0's
------------------

``make b0-views THREADS=4`` wrote the views of this layout (each corner's
timing model in a session of its own, from the constraints without driving
cells) and compared them with A0's. The target fails, on the two checks
below that it judges as faults and on the output transitions.

* The abstract: macro, outline and all 3,107 pins (3,143 shapes) agree with
  A0's exactly.
* Port budgets: every port keeps inside its budget at every corner. The
  smallest margins are, at SS, +16.1 ps of input setup (``memtag_addr[40]``)
  and +116.5 ps of the largest clock to output (``dev1_arready``); at FF,
  +21.9 ps of input hold (``dev1_awuser[11]``) and +30.3 ps of the smallest
  clock to output (``mem1_araddr[31]``).
* Output transition over A0's + 10%: 49 points at 11 outputs at SS, 85 at 17
  at TT and 140 at 31 at FF, all at loads of 0.47 fF and less and by at most
  2.7 ps. Inside both models' tables only ``memfill_rready`` exceeds it (4
  points at TT, 8 at FF, by at most 0.9 ps); every other point lies below
  the first index of A0's table, where the comparison extrapolates it. The
  second drop before the mend exceeded it at 146 points at FF, up to 1.44 fF
  and 2.5 ps. This stays B0's miss (``signoff/pending``).
* Five arcs differ in kind from A0's at every corner, and the comparison
  lists them as faults. Four are the mend's: ``hresetn`` to
  ``ahb_hreadyout`` (negative unate) and to ``ahb_hresp`` (positive unate),
  each with and without its ``sdf_cond``. The fifth is a fall constraint of
  ``hresetn``'s setup check to ``hclk``, which A0's model lacks. Both come
  from the slave's reset synchronizer, whose test-mode select synthesis
  builds as a gate with a consensus term: the timer passes ``hresetn``
  through it, although with ``test_mode`` low its output follows the
  synchronizer's second flop. The same term gives ``hresetn`` a rise
  constraint of 356.8 ps at SS (A0 -21.1 ps). ``doc/integration.rst``
  states both for the SoC.
* 2,419 ports moved by more than 10 ps at some corner (2,512 before the
  mend); ``make port-timing-changes`` renewed
  ``doc/port_timing_changes.rst``. ``ahb_hreadyout`` and ``ahb_hresp`` leave
  up to 190 ps later after ``hclk`` at SS than in A0, through the mend's
  gates, and keep more than 600 ps of their budget.

Hold cells by class
-------------------

``make b0-reports THREADS=4`` counts every cell that serves hold, in the
flow's mode at FF (``runs/hold_cells.rst``):

.. list-table::
   :header-rows: 1

   * - Class
     - A0
     - Second drop
     - With the mend
   * - Scan hops across leaves
     - 652
     - 1,141
     - 729
   * - Functional paths across gated branches
     - 201
     - 641
     - 603
   * - Functional paths within one branch
     - 0
     - 2
     - 4
   * - Input ports
     - 7,559
     - 4,632
     - 4,602
   * - Paths to outputs
     - 84
     - 0
     - 0
   * - Macro pins
     - 179
     - 117
     - 59
   * - All
     - 8,675
     - 6,533
     - 5,997

The input-port cells are 1,886 port buffers made delay cells and 2,716 more
delay and repair cells; the plan's 1,890 stays missed, and so do the scan
hops' and gated branches' counts against A0's (``signoff/pending``).

The worst paths of the same make target, in the flow's own timing: setup at
SS +12.0 ps (``memtag_addr[40]`` to ``u_missq.u_validator.cap_known/D``),
hold at FF +7.4 ps (a scan hop in the miss queue).
