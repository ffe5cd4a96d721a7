Density limits in the pin channels
==================================

The floorplan puts a 50% density limit over the two pin channels of the
tag-bit columns, to keep room for the hold buffers and the pin access of the
eight macros that face them. The first placement then failed the placement
check, because 1,248 tap and end cap cells, which are fixed, lay under those
limits.

The limits matter only to global placement. The placement stage now removes
them before detailed placement, and the check passes. The floorplan DEF still
shows them.
