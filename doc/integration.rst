Dorsten-CBU integration
=======================

Dorsten-CBU sits between the device ports of one PCIe root-complex group and
its mesh stop. Each of the four device ports connects its AXI4 AR and AW
channels to ``devP_*`` and receives them, checked, on ``memP_*``, which go to
the mesh stop in place of the device's own. The R, W and B channels do not
pass through the unit. This document lists what you must provide around the
block. The ports and registers themselves are specified in *Dorsten-CBU
interface*.

Mesh stop
---------

The mesh stop must:

* answer a request whose ``verdict`` bit 3 is set with an error response (a
  DECERR read response for an AR, an error write response for an AW, after
  taking the burst's write data) and never send it to memory,
* report the completion of every granted burst on ``memcpl0_*`` or
  ``memcpl1_*`` with its port, direction and ID, after the last read beat or
  the write response, and never for a denied burst,
* complete bursts of one port, direction and ID in the order it received
  them, as AXI4 requires,
* present on ``memtag_*`` the 1 KiB line address of every store that changes
  a memory tag bit or writes over a tagged granule, hold the store back
  until the handshake, and answer every fill read issued after the handshake
  with the stored data,
* tie the fill master's ``ARLEN`` to 0, ``ARSIZE`` to 4 (16 bytes) and
  ``ARBURST`` to INCR, because the fill master issues only single 16-byte
  reads.

Reset
-----

``rst_core_n`` must also reset the far ends of every AXI interface of the
unit: the four devices' AR and AW masters and the mesh stop's memory-side,
fill and completion interfaces. A read response or a completion of a request
from before a core reset must never arrive after it. While the core reset is
asserted, the unit holds its device ready, memory-side valid, fill valid,
fill ready and tag-notice ready low from the asynchronous assertion on, so no
handshake completes into a register that is being cleared.

Hold ``rst_core_n`` low for at least 8 cycles of each clock with both clocks
running, and ``hresetn`` for at least 8 ``hclk`` cycles. After ``rst_core_n``
rises the unit clears its caches for up to 264 cycles and accepts no request
until ``STATUS.READY`` is set. ``hresetn`` resets only the AHB-Lite slave,
which leaves reset two ``hclk`` cycles after the pin rises: release the
AHB-Lite master's reset at the same time or later, and let it start no
transfer before the third ``hclk`` edge.

Software
--------

Before enabling DMA, software waits for ``STATUS.READY`` and writes
``TAG_BASE`` with the base of the memory tag table (one bit per 16-byte
granule, bit ``(h >> 4) mod 8`` of byte ``TAG_BASE + (h >> 7)`` for byte
address ``h``). A ``TAG_BASE`` write does not drop the cached tag-bit lines.
A line read from the old table stays in use until it is replaced, or a
sweep, a notice at its index or a core reset drops it.
To revoke, software clears the memory tags of the revoked capabilities, writes
``SWEEP_BASE`` and ``SWEEP_TOP``, writes 1 to ``STATUS.SWEEP_DONE``, writes 1
to ``SWEEP_START``, and waits for ``SWEEP_DONE`` (or the interrupt) before it
reuses the memory. It starts a sweep only once the previous one is done. The
error log is read from ``ERR_INFO`` to ``ERR_HANDLE_HI`` and freed by writing
1 to ``ERR_RELEASE``.

Clocks
------

``clk_core`` runs at 1.1 GHz (1.2 GHz in C0) and ``hclk`` at 500 MHz, asynchronous to each
other. Both enter on the west edge. The block's clock tree starts at its
clock pins; its insertion delay from the pin is at most 450 ps at the slow
corner.

Hold at the fast corner has 6.1 ps of margin inside the block in A0 and A1,
12.7 ps in B0 and 7.3 ps in C0. If you time the block flat in the SoC, with the SoC's own clock
arrival at its pins, check hold on the block's registers there too.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``.
Shift at up to 100 MHz with ``scan_en`` and ``test_mode`` high. In functional
mode tie ``scan_en`` and ``test_mode`` low. ``test_mode`` makes both resets
bypass their synchronizers, so the resets are controlled directly from their
pins during test.

Power
-----

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``. Connect them
to the SoC's grid over the whole length of the block; the static IR-drop
budget of the block is 3% of the supply, so the SoC grid's own drop must be
budgeted separately. Signals use M2 to M7 only (M1 carries the cells' own
wiring and the rails), and M8 and M9 carry power.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
   * - North
     - device ports 0 to 3, west to east
   * - South
     - memory side 0 to 3, fill master, completions, tag notices
   * - West
     - AHB-Lite slave and interrupt, clocks, resets, scan

Revision A1
-----------

Revision A1 is a metal-only respin of A0. Its ports, pins, outline, supply
straps, clocks, resets and scan ports are those of A0, and every layer below
V1 and above M7 is the same, so A1 drops into the same place in the SoC. The
hand-off views of each revision are built with ``make views`` and ``make
a1-views``. A1 differs in three ways:

* A lookup whose capability-cache entry the sweep invalidates in the
  lookup's commit cycle is a miss, and is validated in memory like any other
  miss. In A0 such a lookup still hits. A driver that clears the memory tags
  of the revoked capabilities before it starts the sweep, as described above,
  sees no difference apart from the latency of that one request. This change
  can be left out of A1 (``A1_CHANGES=change2``) until the revocation order
  is approved.
* ``STATUS`` bit 5 (``ERR_OVERFLOW``) is set when the error log drops a
  denial, because the log still holds an earlier one or because both lanes
  denied in one cycle. It stays set until software writes 1 to it or the core
  is reset. A driver reads ``ERR_INFO`` and the log's other words, writes 1 to
  ``ERR_RELEASE``, then reads ``STATUS``: if bit 5 is set, at least one denial
  was lost since the flag was last cleared, and the driver writes 1 to bit 5.
  The flag raises no interrupt. In A0 bit 5 reads 0.
* The AHB-Lite slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY
  from the assertion of ``hresetn`` on, as AHB-Lite asks of a slave in
  reset. In A0 both keep their last values until the first ``hclk`` edge in
  reset. The outputs need only settle while ``hresetn`` is low (at least 8
  ``hclk`` cycles): treat ``hresetn`` as an asynchronous input, as before.

The scan chain that passes the error log is one flip-flop longer in A1, and
the flag's flip-flop inverts the data on that chain. The test program must
use A1's own scan description.


Revision B0
-----------

Revision B0 has A1's function and drops into A0's place in the SoC: the same
ports, pin shapes, pin order, outline, supply straps and scan ports. Its
cells and wires are laid out afresh, so its timing views replace A0's and
A1's, and its GDS differs from theirs on every layer. The driver and the
AHB-Lite master see A1's behaviour (the three differences above); ``make b0
B0_CHANGES=change2`` builds B0 without the change of the revocation order.

The clock as the SoC sees it stays A0's: the mean arrival of ``clk_core``
and of ``hclk`` at the registers, which the port budgets count from, lies
within 10 ps of A0's at SS, TT and FF. Inside the block every clock pin of
``clk_core`` lies in one band of under 40 ps at SS, and the ingress hold
registers, which capture the device ports, are clocked at its early end,
about 9 ps before the mean at SS. Their port buffers are hold delay cells, so
an input's hold at the block's pins is met inside the block with more margin
than in A0 and its setup with less.

Every output is driven by a ``BUFx2`` port buffer, A0's cell, in a faster
flavour, placed at its pin. B0's LEF pins equal A0's exactly, and its timing
models keep within the port budgets at every port and corner. The models'
output transitions are within 10% of A0's at every load above 0.47 fF; below
it a few outputs are up to 2.7 ps slower (``runs/signoff_b0_channel.rst``). No
load limit beyond A0's applies to the outputs.

The timing of many ports moves against A0's views, and the SoC must time
those paths again with B0's views. At SS the memory-side outputs' clock to
output falls by up to 166 ps, because A0 fed their port buffers through hold
buffers; the input setup constraints rise by up to 163 ps and the hold
constraints fall by up to 125 ps, with the delay cells in the input port
buffers. ``ahb_hreadyout`` and ``ahb_hresp`` leave up to 190 ps later after
``hclk`` than in A0, through the gates that hold them in reset, and keep
more than 600 ps of their budget at SS. The models give ``hresetn`` a setup
constraint to ``hclk`` (up to 373 ps at SS, against -21 ps in A0), and
arcs from ``hresetn`` to ``ahb_hreadyout`` and ``ahb_hresp`` that the
constraints leave without a setup check: synthesis builds the slave's reset
synchronizer's test-mode select as a gate with a consensus term, which the
timer passes but which, with ``test_mode`` low, cannot release the slave
ahead of the synchronizer. ``hresetn`` stays an asynchronous input. The
ports that moved by more than 10 ps at any corner are listed below.

.. include:: port_timing_changes.rst

The scan chains keep their ports and lengths but not their order of flops,
so the test program needs B0's own scan description.

Revision C0, the 1.2 GHz grade
------------------------------

Revision C0 runs ``clk_core`` at 1.2 GHz (0.833 ns) at the slow corner, with
A1's function, and drops into the same place as A0 and B0: the same ports,
pin shapes, pin order, outline, supply straps and scan ports. ``hclk``, scan
shift, the resets and the port budgets in picoseconds stay as they are. Its
cells and wires are laid out afresh, so its timing views replace A0's, and
its scan chains need C0's own scan description. ``make c0 C0_CHANGES=change2``
builds C0 without the change of the revocation order.

At the ports, C0 behaves as A1 cycle for cycle on every hit: a lone hit
leaves on the memory side 7 cycles after it arrives, and hits to different
banks give two verdicts a cycle. A miss, a fill or a validation may take a
cycle more than in A1, and a tag change notice reaches the tag-bit cache a
cycle after its handshake, with the rule of *Tag invalidation* in the
interface document kept. A validation that completes in the handshake cycle
itself is ordered before the notice in C0, where A0, A1 and B0 start it
again; the interface allows both. A ``TAG_BASE`` write reaches the fills two
cycles later than in A1.

Time C0 against its own views at 0.833 ns. Every port keeps inside its
budget at every corner, measured from A0's mean clock arrival: at SS the
input setup has 27.9 ps of margin and the largest clock to output 89.4 ps,
and at FF the input hold has 22.9 ps and the smallest clock to output
36.8 ps (``make c0-views`` on the layout of ``runs/signoff_c0_mend.rst``).
The mean arrival of ``clk_core`` lies within 4.1 ps of A0's at every corner,
and that of ``hclk`` within 4.9 ps. The reset arcs of ``ahb_hreadyout``,
``ahb_hresp`` and ``hresetn`` differ from A0's as in B0. The macros draw
power in proportion to the clock; the block's estimate at TT on the bench's
workload is 80.7 mW.

The ports that moved by more than 10 ps against A0's views at any corner
are listed below.

.. include:: port_timing_changes_c0.rst
