Clock trunk against the tree builder
====================================

The planned ``clk_core`` trunk was built by script on the placed design: a
root buffer at the clock pin, a repeater (BUFx16f, LVT) and a tap buffer
(BUFx12f, LVT) every 55 um along the centre line, six taps in all, trunk nets
on a rule of double width and spacing, and every clock gate and ungated
register moved to the nearest tap. The tree builder then built the leaves
below each tap and below each of the 126 clock gates, which it must be given
one net at a time once a trunk stands.

Each net's tree came out balanced in itself (skew 1 to 6 ps), but the nets
were not balanced against each other. Registers behind a clock gate arrived
about 150 ps after those on a tap, and the repeaters added about 25 ps a tap
from west to east. The latencies at the slow corner, with the planned 30 ps
skew limit given to the builder, were:

.. list-table::
   :header-rows: 1

   * - Run
     - Earliest register (ps)
     - Latest register (ps)
     - Spread (ps)
   * - trunk, leaves per tap and per gate
     - 64
     - 484
     - 420
   * - trunk, then the tree evened out with the skew limit
     - 64
     - 484
     - 420
   * - trunk, tree builder on the whole clock
     - 250
     - 500
     - 250
   * - tree builder alone, clock wires estimated on M5
     - 340 (builder's figure)
     - 358 (builder's figure)
     - 18

Evening out the finished tree changed nothing, and the tree builder run on
the whole clock kept the trunk but did not count its repeaters. Balancing the
126 gated branches against the taps by hand would have cost more time than
the schedule left, so the flow falls back to the tree builder on the whole
clock, with clock wires estimated on M5 (``set_wire_rc -clock -layer M5``),
LVT buffers and a non-default rule on the root nets. The trunk script is not
part of the flow.

The macros' clock pins are taken off the clock before the tree is built and
each is hung, behind a BUFx4 of its own, on the nearest net one level above
the ungated leaves. Hung on the nearest leaf net itself, the bank 1 data macro
was 75 to 90 um of wire from its driver and was clocked about 200 ps late.

Not checked: whether a trunk with the gated branches balanced by delay cells
would meet the 450 ps insertion target.
