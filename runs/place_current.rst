Current placement
=================

This is the placement that CI builds from the RTL as it stands. Synthesis at
the slow corner gives 57,226 cells (9,435 um2 of cells and 8,427 um2 of
macros, 18,180 registers). The die is 411.6 x 90.7 um (4.54:1) at 50%
starting utilization. Scan insertion swaps 18,176 flops and stitches 16
chains: chain 0 holds the 86 hclk flops, and chains 1 to 15 hold 1,206
clk_core flops each. After repair and detailed placement the cells and
macros take 56% of the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - On placement
     - On global routes
   * - Worst setup slack, clk_core (ps)
     - +31.8
     - -10.1
   * - Total negative slack (ps)
     - 0
     - -21.1
   * - Worst hold slack, ideal clocks (ps)
     - -5.1
     - -5.3
   * - Overflow (tracks over gcell edges)
     -
     - 1,198 over 1,156
   * - Use of routing resources
     -
     - 33.5%

Timing is at the slow corner with estimated wires and ideal clocks. Hold
waits for the clock tree. The worst paths on global routes are the register
read multiplexer in ``u_regs`` (``command_addr`` to ``hs_rdata``, -10.1 ps
and -6.4 ps) and the tracker's sweep sampling (``scan_idx`` to
``sample_top``, -4.6 ps).

The overflow is horizontal. Of the 1,198 tracks, 563 lie in the central
region's north band under the device pins (y over 66 um), 406 in the tag-bit
region, mostly along the south edge under the columns, and 126 over the bank 0
tag macro, which east to west wires can cross only on M6. M2, M4 and M6 carry
37 to 55% of their tracks against 15 to 20% on M5 and M7. The tightest spot is
at (179.0, 73.0) um, at 106% of what detailed routing can fill, and 0.2% of
the die is over capacity.

The floorplan check passes on every item, the equivalence check proves the
placed netlist equal to the RTL with ``scan_en`` held at 0, and the sign-off
early run ends SIGNOFF PARTIAL with no failure.

Not checked yet: clock tree, routing, DRC, extracted timing at every corner
and the grid's drop, which come with the later stages.
