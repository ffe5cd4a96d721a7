Release runs of both revisions: SIGNOFF PASS, release 1.0
=========================================================

A clean clone of commit ``f05a25f`` with an empty build folder and an empty
home folder ran ``make signoff SIGNOFF_ARGS="--release --record"``. It built
A0 to GDS, A1 by both change stages on A0's final database, A1's synthesis
and the GDS XOR (which passed), but the sign-off command refused both
configurations at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff SIGNOFF_ARGS=--release`` then ran in the same clone on those
builds, which make found up to date. A0's final DEF and A1's final DEF and
netlist had the same checksums as the builds in the development checkout
(A0 ``e67e4053``, A1 DEF ``211af038``), so the release judged the layouts
that every earlier record describes.

.. code-block:: text

   signoff run signoff/dorsten_cbu.toml -j 8 --release
   PASS  lock, size, placement, structure, design, bench, grid, coverage, crossings,
         equiv, rtl, lvs, parasitics, electrical, slack (39 of 39), corners, macros,
         power, routing, gatesim, ir, drc, mutants, exceptions, clocks, constrained,
         sdc, goals
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dorsten_cbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/dorsten_cbu_a1.toml -j 8 --release
   PASS  lock, size, placement, structure, grid, bench, crossings, design, coverage,
         equiv, frozen (11 of 11), lvs, rtl, macros, power, parasitics, electrical,
         slack (39 of 39), corners, gatesim, ir, routing, drc, mutants, exceptions,
         clocks, constrained, sdc, goals
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dorsten_cbu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each sign-off run took about 95 minutes, most of it in the constraint audit.
The A1 record it was compared with held the first A1 layout's figures; a
partial run with ``--record`` on the final A1 layout renewed them afterwards
(setup at SS +26.4 ps for +27.9).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - A1
   * - Setup slack, func, SS / TT / FF
     - +34.6 / +165.2 / +224.2 ps
     - +26.4 / +165.0 / +223.8 ps
   * - Hold slack, func, SS / TT / FF
     - +33.4 / +22.5 / +6.1 ps
     - +34.3 / +22.8 / +6.1 ps
   * - Setup slack, shift, SS
     - +684.8 ps
     - +684.8 ps
   * - IR drop, power at TT
     - 2.35%, 74.7 mW
     - 2.35%, 74.8 mW
   * - Placed cells, DRC, router violations
     - 81,489, 0, 0
     - 81,489, 0, 0
   * - Lines and branches covered, mutants caught (all / control)
     - 99.2%, 98.7%, 96.7% / 100%
     - 99.2%, 98.7%, 96.7% / 100%
   * - Hit checks a cycle, hit latency
     - 2.0, 7 cycles
     - 2.0, 7 cycles

The project's own checks in the same make run:

.. code-block:: text

   A0  scan-shift: PASS (16 chains, 18176 flops, 6 s)
   A0  reset-xcheck: PASS; lane-checks: passed
   A0  SLVT share 6.2% of 81489 cells; spares 3.58% of the cell area, farthest core point 28.3 um
   A0  SS func clk_core: 18742 pins, insertion 394.0 ps, skew 45.9 ps  FAULT: skew over 40
   A1  equivalence: build/a1/final.v against the A1 RTL (change1 change2)
   A1  equivalence: passed
   A1  scan-shift: chain 8: 1207 flops, clock clk_core, inverting
   A1  scan-shift: PASS (16 chains, 18177 flops, 6 s)
   A1  lane-checks: passed in build/a1/src (both controls fire)
   A1  SLVT share 6.2%; spares 3.58%
   A1  SS func clk_core: 18742 pins, insertion 394.6 ps, skew 46.5 ps  FAULT: skew over 40
   gds_xor: layers compared: 46; differing below V1: 0, on V1 to M7: 12, above M7: 0
   gds_xor: PASS

The sign-off command passes both revisions with its release bars, so commit
``f05a25f`` is release 1.0. The own clock skew check fails in both, at the
figures of the fifth run and of the final A1 layout, and ``make signoff``
exits with that failure, as ``signoff/pending`` lists. The faults of the late
changes (``a1_faults.rst``) were added to the A1 configuration after this
commit and were not part of the release run.
