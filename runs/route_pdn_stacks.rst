Via stacks from M5 to M8
========================

The first whole sign-off run reported 130 markers of 'Max. vertical width of
M6 : 640nm' and 32 of 'Min. enclosure of V7 by M7 on at least two opposite
sides : 11nm'. Each lies on a via stack from an M5 strap up to an M8 strap:
its cut array filled the 1.6 um height of the M8 strap, so its M6 landing was
1.536 um tall, against 0.64 um allowed.

The stacks were limited to six rows of cuts (``add_pdn_connect -max_rows 6``
in ``flow/pdn.tcl``) and the design was built again to GDS in a separate
build. The sign-off DRC check on that GDS (``--only drc``) then reported only
the two M4 rules on the macro pin edges:

.. code-block:: text

   FAIL  drc          3 of 5 items passed
         fail rule/M4.S.2: 76 of 'Min. horizontal spacing between M4 : 40nm'
         fail rule/M4.W.5: 86 of 'Min. horizontal width of M4 : 44nm'

The same build placed differently, and its setup slack after the timing
repair on extracted wires was -38.7 ps in the flow's own report, against
+2.1 ps for the layout that was signed off. The grid change is kept, and the
layout it gives has not had a whole sign-off run yet.

.. list-table::
   :header-rows: 1

   * - Build
     - Placement WNS (ps)
     - After the tree (ps)
     - After the ECO stage (ps)
     - M6 and V7 markers
   * - grid with full stacks (signed-off layout)
     - -12.2
     - -63.7
     - +2.1
     - 130 and 32
   * - stacks of six rows
     - -39.0
     - -115.2
     - -38.7
     - 0 and 0
