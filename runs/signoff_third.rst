Third whole sign-off run: make signoff from a clean checkout
============================================================

``make signoff`` ran on a clean clone of commit ``8cea612`` with an empty
build folder and an empty home folder: synthesis, the flow to GDS, then the
whole sign-off run, in modes ``func`` and ``shift`` at SS, TT and FF. The
layout is that of the grid change of ``8087a6b`` (M5-to-M8 via stacks of six
rows), which had no whole run before. Synthesis and the flow took 12 minutes,
the sign-off run 81 minutes, most of it in the constraint audit (4,819 s).

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 829 s
         fail setup/func/SS: -0.029365 ns (at least 0), u_ingress.samp_id[32]$_DFF_P_/QN
         to u_tracker.trk_room[1]$_DFF_P_/D; 29 of 37296 endpoints miss, by 0.2226 ns in all
   OPEN  electrical   12 of 13 items passed, 818 s
         fail port_buffers: 4 ports meet logic with no buffer or pad between:
         dev0_arvalid, hresetn, memfill_rvalid, rst_core_n
   FAIL  drc          3 of 7 items passed, 2968 s
         fail pending/rule/M6.W.2: nothing fails under the pending row ...: remove the row
         fail pending/rule/V7.M7.EN.1: nothing fails under the pending row ...: remove the row
         fail rule/M4.S.2: 76 of 'Min. horizontal spacing between M4 : 40nm'
         fail rule/M4.W.5: 86 of 'Min. horizontal width of M4 : 44nm'
         note: the deck ran on 84 of the die's 420 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 4819 s
   PASS  clocks       16 of 16 items passed, 4820 s
   PASS  constrained  19 of 19 items passed, 4821 s
   PASS  sdc          23 of 23 items passed, 4827 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for dorsten_cbu: run once with --record, and commit it
   SIGNOFF FAIL dorsten_cbu (not signed off): 25 passed; failed: drc, slack, record;
   open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Lock, size, structure, design, equiv, bench, crossings, coverage, lvs,
placement, parasitics, rtl, corners, grid, routing, power, macros, ir,
gatesim, mutants and goals passed. This is the first run in which the
constraint audit ended; patience 3 gave it three hours, and it needed 80
minutes. It passed clocks, sdc, constrained and exceptions on the routed
layout.

What it settled:

* ``make signoff`` runs from a clean checkout, and stops at the sign-off
  command's failure, as it should. The project's own checks after it did not
  run in this run.
* The grid change clears M6.W.2 and V7.M7.EN.1 in a whole run.
* Setup missed by 29.4 ps at func/SS on this layout, which places
  differently from the one signed off before.
* The record check wants a run with ``--record`` and its ``runs/signoff.csv``
  committed; ``make signoff SIGNOFF_ARGS=--record`` now does that.

Figures of the run: setup slack func SS / TT / FF -29.4 / +138.8 / +218.4 ps,
hold +32.6 / +14.2 / +4.4 ps; shift setup at SS +603.7 ps; clock latency
353 ps and the sign-off's clock skew 35.8 ps at SS; IR drop 2.36%; 89,816
placed cells; 162 DRC markers in rules that stock blocks pass.
