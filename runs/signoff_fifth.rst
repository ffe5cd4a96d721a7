Fifth whole sign-off run: SIGNOFF PASS, A0 frozen
=================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
``b5919be`` with an empty build folder and an empty home folder. Its layout
scripts are those of ``2824e91``, the layout of trial t3 in
``cts_gate_placement.rst``: signals routed from M2, clock gates at the centre
of their registers, clock nets held to M4 to M7, and the LVT XNOR2 in the
spare groups. The build gave the same files as two other builds of those
scripts (``a0_rebuild.rst``). This is the layout at which revision A0 is
frozen and from which the respin starts.

.. code-block:: text

   PASS  lock, size, structure, design, crossings, coverage, equiv, bench, placement,
         lvs, grid, rtl, macros, parasitics, electrical, corners, power, routing, ir,
         gatesim, goals
   PASS  slack        39 of 39 items passed, 1289 s
   PASS  drc          3 of 3 items passed, 2682 s
         note: the deck ran on 84 of the die's 420 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2902 s
         note: survivor 0 (all): rtl/cbu_ingress.sv:76: '~credit_taken[s]' stuck at 1, in the logic of u_ingress.credit_ok
   PASS  exceptions, clocks, constrained, sdc (5617 s)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dorsten_cbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off run took 94 minutes, most of it in the constraint audit.
``runs/signoff.csv`` is the file that it wrote with ``--record``. The one
surviving mutant is proved equivalent by ``make proof-credit``.

The project's own checks after it, as that commit has them:

.. code-block:: text

   scan-shift: PASS (16 chains, 18176 flops, 6 s)
   reset-xcheck: PASS (0 s)
   starting utilization 50.0% (target 50% within 2 points); die 411.59 x 90.72 um, outline 4.54:1
   SLVT share 6.2% of 81489 cells (most 28%)
   spares: 29 groups, 2842 cells, 471.9 um2, 3.58% of the cell area (least 3.0%); farthest core point 28.3 um
   SS func clk_core: 18742 pins, insertion 394.0 ps, earliest 348.1 ps, skew 45.9 ps  FAULT: skew over 40

``make signoff`` therefore ends with the clock skew check's failure, its last
step. That commit's check reaches only 1,483 clock pins in mode ``shift``; the
check of ``583939c`` reaches all of them (below).

Figures against the fourth run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (``c964428``)
     - This run (``b5919be``)
   * - Setup, func, SS / TT / FF (ps)
     - +24.1 / +160.7 / +229.3
     - +34.6 / +165.2 / +224.2
   * - Hold, func, SS / TT / FF (ps)
     - +37.7 / +23.8 / +13.3
     - +33.4 / +22.5 / +6.1
   * - Setup, shift, SS (ps)
     - +613.9
     - +684.8
   * - Static IR drop
     - 2.35%
     - 2.35%
   * - Power at TT
     - 74.7 mW
     - 74.7 mW
   * - Placed cells (synthesized)
     - 82,875 (57,368)
     - 81,489 (57,368)
   * - Hold buffers
     - 9,905
     - 8,675
   * - Wire on M1
     - not reported
     - 0 um
   * - clk_core skew at SS, own check
     - 58.2 ps (no wire delay)
     - 45.9 ps (extracted wires)
   * - Mutants caught, all / control
     - 93% / 95%
     - 96.7% / 100%

The skew check of ``583939c``, which frees ``scan_en`` in mode ``shift`` so
that the clock reaches the registers behind the gates, run by hand on the same
layout (``make check-clocks``):

.. code-block:: text

   SS func clk_core: 18742 pins, insertion 394.0 ps, earliest 348.1 ps at g_lane[1].u_lane.s3_req[7], skew 45.9 ps  FAULT: skew over 40
   SS shift clk_core: 18742 pins, insertion 394.0 ps, earliest 348.1 ps, skew 45.9 ps  FAULT: skew over 40
   SS func hclk: 88 pins, skew 5.4 ps  pass

The skew target of 40 ps stays open at 45.9 ps, the best of three attempts
(the routed tree's evening, the trunk, and the clock gates at their registers
with the clock nets on M4 to M7). The earliest pins are lane 1's S3
registers and the latest the ingress hold and tracker registers. The flow's
hold at FF fell to +6.1 ps, the smallest in any whole run so far.
