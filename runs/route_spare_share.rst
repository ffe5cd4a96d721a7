Larger spare groups
===================

The first routed design had spare cells of 2.96% of its final cell area,
short of 3%, because the groups were sized at 3.5% of the placed cell area
and the clock tree and the repairs then grew the cells by 21%. The groups
were sized again at 3.8% of the placed area (29 groups of about 15 um2,
580 spare flops), and everything from the spare cells on was run again.

The detailed route then did not close. Three calls of the router, each going
on from the wires of the one before, left the same three shorts on M6 over
the tag-bit columns, two of them against clock nets that carry the
non-default rule of the upper tree (nets ``net5378`` and ``net11580``
against ``clknet_2_0__f__019036_`` and ``clknet_leaf_2__019038_``; the
router's lines are in ``tools/log_excerpts.rst``).

Over a macro only M6 runs east to west, and the tag-bit columns carry the
validator's tag-bit and fill-data path besides the clock. The route stage now
stops with an error when violations remain after three calls, and keeps that
database as ``route_unclosed.odb``.

.. list-table::
   :header-rows: 1

   * - Spare groups (share of the placed cell area)
     - Spare share of the final cell area
     - Router violations
   * - 27 groups at 3.5%
     - 2.96%
     - 0
   * - 29 groups at 3.8%
     - not reached
     - 3 (shorts on M6)

The flow keeps the groups at 3.5%, and the spare share of 2.96% stays a
listed miss. A later attempt should add the missing area as spare cells after
the clock tree, where the tree and hold repair no longer dilute it, or keep
the upper clock nets off M6 over the tag-bit columns.
