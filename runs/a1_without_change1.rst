A1 without change 1
===================

Change 1 waits for the approval of the revocation ordering, so A1 must also
build with change 2 alone. This run built that variant on the frozen A0
layout and proved it, at commit ``f05a25f``:

.. code-block:: text

   make a1 a1-equivalence A1_CHANGES=change2 A1_BUILD=build/a1c2 \
     A1_FLOW_BUILD=build/a1c2_flow A1_NETLIST=build/a1c2_flow/final.v
   make gds-xor A1_FLOW_BUILD=build/a1c2_flow XOR_BUILD=build/gds_xor_c2

The equivalence proof of the last run of this variant had failed, because
change 2's STATUS read select was still tapped from the wrong net. Since that
fix it passes:

.. code-block:: text

   a1: applying eco/change2_bench.patch
   a1: applying eco/change2_rtl.patch
   equivalence: build/a1c2_flow/final.v against the A1 RTL (change2)
   equivalence: passed

The change stage's own timing of the final database, each corner and mode in
a session of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - Change 2 alone
     - Both changes (``make a1`` at ``353abd9``)
   * - Setup slack, func, SS
     - +12.4 ps (the flag's D input)
     - +4.9 ps (lane 1's hazard input)
   * - Hold slack, func, FF
     - +8.9 ps
     - +8.9 ps
   * - Pins over the slew limit, SS and FF
     - 0
     - 0
   * - Spare cells in use
     - 24
     - 85
   * - Nets routed by the change
     - 34, no router violation left
     - 154
   * - GDS XOR against A0, below V1 and above M7
     - no difference (12 layers differ on V1 to M7)
     - no difference

The flag's flip-flop is the error log group's spare ``SDFHx1`` on clock leaf
``clknet_leaf_62_clk_core``, as with both changes. The first routing attempt
could not reach the error log group's pins past the held wires, and the stage
planned again without those spares, as it does with both changes.

Not run on this variant: the sign-off command (its configuration reads the
source, synthesis and layout from one build folder, and this run split them),
the scan shift simulation and the project's own layout checks.
