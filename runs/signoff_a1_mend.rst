Whole sign-off runs of A1 with the reset response mended
========================================================

Second run: SIGNOFF PASS
------------------------

A1's layout with the mend, judged with the block's constraints (``make a1``
at commit ``7c06ec6``, final DEF ``077e0862…``, GDS ``44171db0…``; the build
cache's stages were current at ``2d8d19b`` and were not redone), was judged
by ``make signoff-a1 SIGNOFF_ARGS=--record THREADS=8``, whose sign-off command
was ``signoff run signoff/dorsten_cbu_a1.toml -j 8 --record``. It gave
SIGNOFF PASS with 30 checks passed. The sign-off command took 2 h 47 min,
most of it in the constraint audit, whose four checks reported after 9,210
to 9,219 s; a CI run went on beside it for 25 minutes. The project's own
checks after it took 32 minutes more::

  PASS  frozen       11 of 11 items passed, 614 s
  PASS  equiv        6 of 6 items passed, 673 s
  PASS  lvs          7 of 7 items passed, 848 s
  PASS  slack        39 of 39 items passed, 1216 s
  PASS  ir           2 of 2 items passed, 2298 s
  PASS  drc          3 of 3 items passed, 2376 s
  PASS  mutants      2 of 2 items passed, 2396 s
  PASS  exceptions   3 of 3 items passed, 9210 s
  PASS  clocks       16 of 16 items passed, 9212 s
  PASS  constrained  19 of 19 items passed, 9212 s
  PASS  sdc          23 of 23 items passed, 9219 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       7 of 7 items passed, 619 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dorsten_cbu_a1: 30 passed; not applicable: antenna, rebuilt, levels, record

``--record`` wrote the same figures as the first run's but 12 exceptions
(13 there): setup slack +26.4 / +165.0 / +223.8 ps and hold slack +34.3 /
+22.8 / +6.1 ps in ``func`` at SS / TT / FF, +684.8 ps of setup in
``shift``, 0 cells added, moved, removed or resized against A0 and 162 nets
rerouted, IR drop 2.35%, power 74.75 mW at TT. These are release 1.0's
slacks, IR drop and power for A1.

The project's own checks after it: the final netlist is proved equal to
A1's RTL with the mend (``EQUIVALENT``, exit 0), the scan shift passes
through all 16 chains (18,177 flops), the bound assertions pass with both
controls firing, and the SLVT and spare checks pass. The clock check fails
on ``clk_core``'s skew at SS, 46.5 ps against 40 ps in ``func`` and
``shift``, A1's known miss (``signoff/pending``); ``hclk``'s skew is 5.4 ps.
The GDS XOR of A0 and this layout passed when it was built (below).

First run: SIGNOFF FAIL
-----------------------

A1's layout with the mend of the slave's outputs in reset (``make a1`` at
commit ``327fbc6``, ``runs/reset_response.rst``) was judged by ``make
signoff-a1 SIGNOFF_ARGS=--record THREADS=8``, whose sign-off command was
``signoff run signoff/dorsten_cbu_a1.toml -j 8 --record``. A1's configuration
then read ``constraints/dorsten_cbu_a1.sdc``, the block's constraints with
the false path of ``constraints/ahb_reset_response.sdc``.

The run gave SIGNOFF FAIL: 29 checks passed and one failed. The target took 2 h 49
min, most of it in the constraint audit, beside B0's and C0's checks, a CI
run and, for its last hour, C0's whole run::

  PASS  frozen       11 of 11 items passed, 633 s
  PASS  lvs          7 of 7 items passed, 845 s
  PASS  slack        39 of 39 items passed, 1173 s
  PASS  rtl          6 of 6 items passed, 1212 s
  FAIL  exceptions   2 of 3 items passed, 9603 s
          fail paths: 1 of 13 exceptions match no path in any mode: set_false_path at constraints/ahb_reset_response.sdc:10
  PASS  constrained  19 of 19 items passed, 9604 s
  PASS  clocks       16 of 16 items passed, 9604 s
  PASS  sdc          23 of 23 items passed, 9607 s
  PASS  faults       7 of 7 items passed, 510 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL dorsten_cbu_a1 (not signed off): 29 passed; failed: exceptions; not applicable: antenna, rebuilt, levels, record

Cause and fix
-------------

A1's netlist is A0's, whose reset synchronizer builds its test-mode select
as a mux that the case analysis blocks. The mended outputs take the
synchronized reset behind that select, and the audit found no path from
``hresetn`` to them in any mode. The false path is needed only where
synthesis builds that select with a consensus term (B0 and C0 laid out
afresh, and A1's reference synthesis), and in A1 it matches nothing. A1's
configuration and its layout stages read the block's constraints again;
``constraints/dorsten_cbu_a1.sdc`` stays with A1's reference synthesis and
B0. With the block's constraints the mend's stage takes the same spares and
connections but routes ``eco_ahb_hreadyout_in_reset`` over M6 (final DEF
``077e0862…`` in place of the judged ``ade4b8a2…``). The whole run has to
be made again, on that layout.

Figures
-------

The figures of the run, which ``--record`` wrote to ``runs/signoff.csv``,
differ from the first A1 run's only in the count of exceptions (13 with the
false path), the synthesized cells (57,359) and the wire length (+90 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - A1 with the mend
   * - Setup slack, func, SS / TT / FF
     - +26.4 / +165.0 / +223.8 ps
   * - Hold slack, func, SS / TT / FF
     - +34.3 / +22.8 / +6.1 ps
   * - Setup slack, shift, SS
     - +684.8 ps
   * - Cells added, moved, removed, resized against A0
     - 0, 0, 0, 0 (frozen, 11 of 11); 162 nets rerouted
   * - Router violations, DRC, LVS
     - 0, 0, passed
   * - Planted faults of the late changes
     - 7 of 7 caught
   * - Coverage, lines and branches; mutants all / control
     - 99.2%, 98.7%; 96.7% / 100%
   * - Static IR drop, power at TT
     - 2.35%, 74.8 mW

The project's own checks, run by hand since the target stops at the
command's failure, ran on the layout with the block's constraints (DEF
``077e0862…``), since their make targets rebuilt it first: the final netlist is proved equal to A1's
RTL (``make a1-equivalence``), the scan shift passes through all 16 chains,
the bound assertions pass on A1's copy, and the SLVT and spare checks pass.
The clock check fails on ``clk_core``'s skew at SS, 46.5 ps against 40 ps,
as on A1's released layout (``signoff/pending``). ``make gds-xor`` of A0 and
this A1 passed in 207 s: no differing shape below V1 or above M7, and the
mend's and the changes' wires on V1 to M7 only::

  gds_xor: M2 drawing / M2 20/0 [window]: 556 differing shapes, 4.7212 um2, 0 texts
  gds_xor: DIEAREA 235/0 [below]: 0 differing shapes, 0.0000 um2, 0 texts
  gds_xor: PASS
