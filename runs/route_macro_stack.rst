Routing against the stacked tag-bit macros
==========================================

The first detailed route of the placed and clock-tree design ended after 11
rounds with 4 violations that no new start removed, the first a metal spacing
violation on M4 between net ``_018437_`` and the tag macro of tag-bit way 0
(the router's lines are in ``tools/log_excerpts.rst``).

There was one in each tag-bit column, at the same height. Each is the wire
into ``rd_out[0]`` of a way's line macro, the lowest pin on its pin edge,
against the M4 obstruction of the way's tag macro. The floorplan stood the line
macro directly on the tag macro, with no gap, and that pin lies within M4
spacing of the line macro's lower edge, so any wire on it breaks the spacing
to the macro below.

The floorplan now keeps a gap of 0.54 um (two rows) between a way's line
macro and its tag macro (``stack_gap`` in the floorplan settings). The column
is then 84.54 um high and still fits the 87.48 um core.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Detailed route (wall, 8 threads)
   * - macros stacked without a gap
     - 4
     - 86 s
   * - 0.54 um between line and tag macro
     - 0
     - 57 s

The second run stopped after the route, at an antenna check that the kit
cannot answer (its technology LEF has no antenna rules, ANT-9700), and its
database was lost with it. The check now runs in the final stage, and that
message is allowed.
