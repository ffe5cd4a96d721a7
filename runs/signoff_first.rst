First whole sign-off run
========================

The first whole sign-off run read the routed A0 layout of commit ``69b901c``
(``build/dorsten_cbu/final.def`` and ``final.gds``) in modes ``func`` and
``shift`` at SS, TT and FF. It was stopped after the mutant check, once the
layout's faults were known, so that the corrected layout could be signed off
in its place; the checks ``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``goals`` and ``record`` did not run.

Twenty checks passed, among them bench, coverage, mutants (28 of 30 and 19
of 20), gatesim from three random starts and from all ones, equivalence with
the synthesized netlist and with the RTL, crossings, structure, placement,
grid, routing, power, IR drop and LVS. Three failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 105 ports meet logic with no buffer or pad between:
         ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[2] and 100 more
   FAIL  slack        39 of 42 items passed
         fail output_setup/shift/SS: -3.4231 ns (at least 0), rst_core_n to mem3_awvalid;
         19 of 779 endpoints miss, by 64.3 ns in all
   FAIL  drc          3 of 8 items passed
         fail rule/M4.S.2: 76 of 'Min. horizontal spacing between M4 : 40nm'
         fail rule/M4.W.5: 86 of 'Min. horizontal width of M4 : 44nm'
         fail rule/M6.W.2: 130 of 'Max. vertical width of M6 : 640nm'
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...'
         fail rule/V7.M7.EN.1: 32 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Diagnosis and fixes:

* Port buffers. Repair had buffered only the ports whose nets needed it, so
  105 ports, most of them AHB-Lite inputs with a whole hclk period of budget,
  met logic directly. The placement stage now puts a buffer at every port
  before repair (commit ``b564e55``).
* Shift-mode output setup. In ``shift`` the reset synchronizers are bypassed,
  so ``rst_core_n`` reached the memory-side valids and device readies through
  the bypass and the whole reset tree (about 5.4 ns at SS) against a 2 ns
  window. Both resets are held inactive while the chains shift, and the shift
  constraints now say so by case analysis (commit ``b564e55``).
* M6 width. The 130 markers are the M6 landings of the via stacks from the M5
  straps to the M8 straps, 1.536 um tall because the cut array fills the
  1.6 um M8 strap. The stacks are limited to six rows of cuts. The V7
  enclosure markers lie on the same stacks.
* M4 width and spacing. The markers lie on the pin edges of the bank 0 tag
  macro (x = 172.5 um) and a tag-bit column (x = 54.4 um), where the router's
  M4 wires meet the macros' pin shapes. The kit ships no GDS for these macros,
  so only their LEF pins are drawn; the cause is not settled.
