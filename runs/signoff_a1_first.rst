First A1 whole sign-off run: SIGNOFF FAIL on slew
=================================================

``make signoff-a1 SIGNOFF_ARGS=--record`` ran on a clean clone of commit
``e2dd4a4`` whose build folder held A0's build of the fifth whole run (the
frozen A0, ``signoff_fifth.rst``). It built the A1 RTL, A1's layout by both
change stages on A0's final database, the A1 synthesis, and ran the sign-off
command on ``signoff/dorsten_cbu_a1.toml`` (101 minutes).

.. code-block:: text

   PASS  lock, size, structure, placement, crossings, design, frozen (11 of 11), equiv,
         lvs, grid, coverage, bench, parasitics, slack, corners, rtl, power, macros,
         ir, routing, gatesim, drc, mutants, exceptions, clocks, constrained, sdc, goals
   FAIL  electrical   7 of 13 items passed, 1245 s
         fail slew/func/SS: 10 pins over; worst spare_row0_0_NOR2x1_5/B 0.5997 ns (at most 0.32), spare_errlog_AO22x1_11/B1 0.5949 ns (at most 0.32)
         fail slew/func/TT: 3 pins over; fail slew/func/FF: 3 pins over; shift likewise
   PASS  mutants      2 of 2 items passed, 3453 s
         note: survivor 0 (all): ... rtl/cbu_ingress.sv:77: '~credit_taken[s]' stuck at 1, in the logic of u_ingress.credit_ok
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dorsten_cbu_a1 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Figures of the run: setup at SS +27.9 ps, hold at FF +6.1 ps, IR drop 2.35%,
74.8 mW at TT, 81,489 placed cells, 0 cells added, moved, removed or resized
against A0, 141 nets rerouted, DRC 0, lines and branches covered 99.2% and
98.7%, mutants caught 96.7% (control 100%), 2.0 hit checks a cycle and 7
cycles of hit latency. ``runs/signoff.csv`` holds the rows of
``dorsten_cbu_a1`` that it wrote; they describe this layout, not the fixed
one below.

The 10 pins lie on new nets where one single-strength spare drove 146 to 254
um of wire (change 2's write data bit 5 and read path, change 1's lane 1
decision, pending and compare nets). The make target stopped at the failure,
so the project's own checks did not run in this run.

Commit ``353abd9`` repeats every spare-driven net longer than 80 um through
spare buffers and makes the A1 timing stage fail on any pin over the Liberty
slew limit. On that layout the sign-off command's frozen, equiv, electrical,
slack (setup +26.4 ps, hold +6.1 ps), placement, grid, IR, routing, LVS and
DRC checks passed (``--only`` runs), the equivalence check of the final
netlist against the A1 RTL said EQUIVALENT, the scan shift passed on 16
chains and 18,177 flops, and the own checks gave SLVT 6.2%, spare cells
3.58% and clock skew 46.5 ps at SS (over the plan's 40 ps, as in A0). No
whole run has been made on it, so A1 is not signed off.
