First placement of the full RTL
===============================

Synthesis gave 57,386 cells (9,457 um2 of cells, 18,185 registers) and the
planner sized the die to 412.1 x 90.7 um (4.54:1) at 50% starting
utilization. After scan insertion, repair and detailed placement the cells and
macros took 56% of the core.

On global routes the worst setup slack was -72 ps and the routes overflowed
by 1,627 tracks on 1,563 gcell edges, 0.2% of the die above capacity. The
tightest spot lay on the south edge of the tag-bit region, under a column of
macros, where the fill master's pins stood. Wires from pins under a macro
must run east or west along the 3 um strip below it before they reach a
channel.

The fill master's pins now stand over the two pin channels of the tag-bit
region, where the fill logic sits.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS on placement (ps)
     - TNS on placement (ps)
     - WNS on routes (ps)
     - TNS on routes (ps)
     - Overflow (tracks)
   * - fill pins under the columns
     - -67.9
     - -661
     - -72.0
     - -1,458
     - 1,627
   * - fill pins over the channels
     - -43.1
     - -52
     - -46.6
     - -300
     - 1,864

Timing improved, but the overflow did not fall: its hot spot stayed on the
south edge under the third column, and most of it lies in the central region
(see the current placement's record). The worst path moved to a tag change
notice (``memtag_addr``) that reaches the validator through 13 gates after the
365 ps input budget, with its pins on the far west of the strip.
