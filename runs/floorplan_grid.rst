Power grid cut off at the floorplan
===================================

The first floorplan runs stopped at the grid check. The first grid connected
the M6 mesh to the M8 straps, but both layers run east to west, so they never
cross and no via joined them. Every cell rail was then cut off from the M9
supply pins: six separate parts of VDD and of VSS, 5,515 tap and end cap cells
in all.

The mesh now reaches M8 from the vertical M5 straps instead. That alone left
VSS cut off in the tag-bit region, because each M8 strap is 1.6 um wide and
the VSS strap lay over an M6 pair of the other net, which blocks the via stack
through M6 and M7. The two M8 straps of a pair now sit in the 4.7 um gap
between M6 pairs (offset 2.18 um, spacing 1.0 um, pitch 21.6 um, four times
the M6 pitch), so that every stack from M5 to M8 passes no M6 strap. The
rails next to the two tag macros in the central region also had no via up,
because the macro grid's halo of 2.16 um kept the M5 straps away from them;
its vertical halo is now 0.54 um.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M6 to M8
     - 6 parts cut off
     - 6 parts cut off
   * - M5 to M8, straps at 1.4 um
     - whole
     - 5 parts cut off
   * - M5 to M8, pair in the M6 gap
     - whole
     - whole

The cut pitches of the stacks (0.078 um from M5 to M8, 0.114 um from M8 to
M9) follow the kit's via spacing rules. They are checked by the DRC deck at
sign-off only, which has not been run yet.
