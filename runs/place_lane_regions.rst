Check lanes kept beside their banks
===================================

The placer put both check lanes near the middle of the central region (lane 0
from x = 170 to 321 um, lane 1 from 220 to 367 um), not beside their banks as
the floorplan plans. The read data of the bank 0 macros then crossed the bank 0
tag macro on M6, the one layer that runs east to west over a macro, and that
crossing was a hot spot of the congestion map.

A trial kept each lane's cells in an inclusive region over its bank's pocket
(36 um wide, between the data and tag macros), on the same netlist as the
current placement. It was much worse and was dropped:

.. list-table::
   :header-rows: 1

   * - Lanes
     - WNS on placement (ps)
     - TNS on placement (ps)
     - WNS on routes (ps)
     - Overflow (tracks)
     - Die above capacity
   * - free
     - +31.8
     - 0
     - -10.1
     - 1,198
     - 0.2%
   * - in the pockets
     - -112.8
     - -4,778
     - -629.1
     - 59,558
     - 11.4%

In the pockets each lane's 257-bit payload from the steering multiplexers
and its verdicts to the egress channels cross the central region, and the
pocket's mouth at the data macro's pins overflowed by 252%. The lanes are
left free. A narrower region, or one that reaches further into the central
region, has not been tried.
