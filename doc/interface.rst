Dorsten-CBU interface
=====================

Dorsten-CBU checks each DMA read and write of one PCIe root-complex group
against the capability that the device presents with it. A request enters on a
device port (``dev0`` to ``dev3``) as an AXI4 AR or AW transfer and leaves on
the memory side of the same port (``mem0`` to ``mem3``), granted or marked
denied. This document gives what is seen at the ports and registers, fully
enough to verify the block from it. All times are in cycles of ``clk_core``
unless ``hclk`` is named. Revision A1 differs from revision A0 in two late
changes, which are marked A1 where they apply, and in the AHB-Lite slave's
outputs in reset (*Resets*). A1 can also be built with the
second change alone, and it then behaves as A0 wherever change 1 is marked.

Request path
------------

A *source* is one channel of one device port. There are eight: source
``2*p + c`` is port ``p`` with ``c = 0`` for AR and ``c = 1`` for AW. Each
source has its own memory-side channel (``memP_ar*`` or ``memP_aw*``).

Admission
~~~~~~~~~

The unit registers every source's valid and handle bit 4 each cycle, chooses at
most one source per capability-cache bank (bank = handle bit 4), and raises
that source's ready in the following cycle. Ready is therefore raised only for
a source whose valid was already seen, and it is high for exactly one cycle.
A source whose request is accepted is not chosen again until its next valid
has been registered, so one source is accepted at most once in three cycles.
Two sources on different banks are accepted in the same cycle when both are
eligible, so the unit accepts up to two requests a cycle.

A source must keep valid and its payload stable until ready, as AXI4 requires.
The unit samples the payload only in the cycle of the handshake. The handshake
cycle is the request's *arrival* (cycle 0).

Within a bank, eligible sources are served round robin. When the miss queue or
the tracker has room for only one more request and both banks have one, the
banks take turns. A source is not eligible while any of these holds:

* its memory-side channel has no free place (each channel has four, counted
  from admission to the memory-side handshake),
* the burst tracker has no free entry for it (counted from admission, see
  below),
* the miss queue has no free entry for it (counted from admission to commit),
* an older miss of the same source is still queued and the request must stay
  behind it (for AR: same ID; for AW: any ID),
* the bank is needed in that slot by a replay, the revocation sweep or the
  reset walk.

Hit latency
~~~~~~~~~~~

A request that hits the capability cache leaves on its memory-side channel
with its verdict 7 cycles after arrival when that channel is empty and ready.
Every admitted hit appears at the memory side within 10 cycles of arrival
while the memory side is ready, unless it waits behind an older miss of the
same source under the ordering rules.

Ordering
~~~~~~~~

Each memory-side channel presents its requests in the order in which they
left the check pipeline. The guarantees at a channel are:

* ARs of one port with the same ID leave in arrival order,
* AWs of one port leave in arrival order, whatever their IDs, because AXI4
  write data carries no ID,
* ARs of one port with different IDs may leave in any order,
* requests of different channels have no order between them.

A request that misses the capability cache goes into the miss queue, is
validated from memory, and replays. Requests of the same source that must keep
order with it (the same ID for AR, any ID for AW) wait behind it, even when
they hit.

Throughput
~~~~~~~~~~

On capability-cache hits with requests spread over both banks, at least three
sources per bank, the memory side always ready and completions returned
8 cycles after issue, the unit gives two verdicts a cycle.

Verdicts
--------

Every admitted request leaves on the memory side with ``verdict[3:0]``. Bit 3
is the deny flag and bits 2:0 are the reason. A granted request has verdict
0. When several reasons apply, the first in the table is given.

.. list-table::
   :header-rows: 1

   * - Reason
     - Code
     - Condition
   * - TAG
     - 1
     - The capability is not valid: its tag bit in memory is clear, its memory
       copy differs from the presented one, or a read failed (``memfill_rresp``
       not OKAY).
   * - FORMAT
     - 2
     - The exponent is over 50, or the handle is not 16-byte aligned. An
       unaligned handle is validated as the 16-byte granule that holds it, so
       it gives TAG when that capability is not valid and FORMAT otherwise.
   * - BURST
     - 3
     - The burst type is 3, or a WRAP burst has a length other than 2, 4, 8 or
       16 beats or an address not aligned to its size.
   * - SEALED
     - 4
     - The capability is sealed.
   * - PERM
     - 5
     - An AR without the LOAD permission, or an AW without the STORE
       permission.
   * - BOUNDS
     - 6
     - The burst's byte range is not inside [base, top).

A denied request keeps its address and other AXI fields. The mesh stop answers
it with an error response and never reports a completion for it.

Capability encoding
-------------------

The user field of a device channel is 176 bits: bits 127:0 are the compressed
capability and bits 175:128 are the handle, the 48-bit byte address of the
capability's tagged copy in memory.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``a``
     - address
   * - 77:64
     - ``B``
     - base mantissa
   * - 91:78
     - ``T``
     - top mantissa
   * - 97:92
     - ``E``
     - exponent
   * - 98
     - ``S``
     - sealed
   * - 114:99
     - ``P``
     - permissions; bit 0 is LOAD, bit 1 is STORE, the others are not checked
   * - 127:115
     -
     - reserved, not checked, but part of the 128 bits that are compared

Bounds decode
~~~~~~~~~~~~~

The bounds are defined for ``E`` up to 50. All arithmetic below is on
integers, with ``>>`` a logical shift of the 64-bit ``a``.

.. code-block:: text

   a_top = a >> (E + 14)
   A3 = (a >> (E + 11)) mod 8
   B3 = B >> 11
   T3 = T >> 11
   R  = (B3 - 1) mod 8
   cb = [B3 < R] - [A3 < R]
   ct = [T3 < R] - [A3 < R]
   base = ((a_top + cb) * 2^(E + 14) + B * 2^E) mod 2^64
   top  = ((a_top + ct) * 2^(E + 14) + T * 2^E) mod 2^65

``[x]`` is 1 when ``x`` holds and 0 otherwise. The capability allows the bytes
from ``base`` up to but not including ``top``; ``top`` is a 65-bit value.

Burst byte range
~~~~~~~~~~~~~~~~

With ``n = len + 1`` beats of ``w = 2^size`` bytes and
``aligned = addr - (addr mod w)``, the checked byte range [lo, hi) is:

.. list-table::
   :header-rows: 1

   * - Burst
     - lo
     - hi
   * - FIXED (0)
     - ``addr``
     - ``aligned + w``
   * - INCR (1)
     - ``addr``
     - ``aligned + n * w``
   * - WRAP (2)
     - ``addr - (addr mod (n * w))``
     - ``lo + n * w``

``hi`` is computed without overflow (49 bits). The request is within bounds
when ``base <= lo`` and ``hi <= top``. A WRAP burst is checked over its whole
wrap block, because its beats cover all of it.

Miss handling and validation
----------------------------

The capability cache has two banks, each direct-mapped with 256 entries:
bank = handle bit 4, index = handle bits 12:5, tag = handle bits 47:13. A
request hits when its entry is valid, the tag matches and the cached 128 bits
equal the presented capability. Only validated capabilities are cached.

A miss is validated in memory. The capability is valid when the tag bit of its
16-byte granule is set and the 16 bytes at the handle equal the presented
capability. The tag bit of the granule at byte address ``h`` is bit
``(h >> 4) mod 8`` of the byte at ``TAG_BASE + (h >> 7)``. The unit reads it
through a tag-bit cache of 64-bit lines (one line covers 1 KiB of memory)
filled over the fill master. A ``TAG_BASE`` write does not drop the cached
tag-bit lines. A line read from the old table stays in use until it is
replaced, or a sweep, a notice at its index or a core reset drops it. A
valid capability is installed in the cache.
The request then replays and receives its verdict; a capability that is not
valid gives the TAG verdict.

Fill master
~~~~~~~~~~~

The fill master issues single 16-byte reads (``ARLEN`` 0, ``ARSIZE`` 4,
``ARBURST`` INCR, fixed at the mesh stop) at a 16-byte aligned
``memfill_araddr``. ID 0 reads a tag-bit line from
``TAG_BASE + (h >> 10) * 8`` rounded down to 16 bytes (the line is the half
selected by bit 3 of that address); ID 1 reads the capability at the handle.
At most one read of each ID is outstanding. ``memfill_rready`` is high
whenever the core is out of reset. A validation that misses the tag-bit cache
reads the capability beside the line, so an ID 1 read can reach the port after
its request has been answered.

Tag invalidation
~~~~~~~~~~~~~~~~

The mesh stop must present, on ``memtag_*``, the line address (bits 47:10) of
every store that changes a tag bit or writes over a tagged granule, and must
not make the store visible before the handshake. At the handshake the unit has
dropped every tag-bit line at index ``addr[17:10]`` in all four ways. A fill of
that line that is in flight is not installed, and a validation that read the
line or is waiting for it starts again. Dropping lines of other addresses at
the same index is allowed.

A validation that completes in the handshake cycle itself may be ordered
either side of the notice, because it read memory before the store became
visible. A0, A1 and B0 start it again. C0 registers the notice behind the
port and takes that validation's result as it stands, while a validation of
the line that is still running after the handshake cycle starts again.

Revocation sweep
----------------

Software writes the range [``SWEEP_BASE``, ``SWEEP_TOP``) and then writes 1 to
``SWEEP_START``. The start advances the sweep epoch. A capability overlaps the
range when ``base < SWEEP_TOP`` and ``SWEEP_BASE < top``. The system must
clear the memory tags of the revoked capabilities before the start.

During the sweep:

* every cached capability that overlaps the range is invalidated, and every
  tag-bit line is dropped,
* a validation result or fill obtained in an earlier epoch is not used for a
  grant and is not installed; the request is validated again,
* the tag-bit cache is flushed first, and no validation reads it until the
  flush has ended, so no tag bit from before the start is used,
* every granted burst whose capability overlaps the range is marked, both
  those live at the start and those granted until the sweep is done.

The sweep is done, and sets ``SWEEP_DONE``, when its walk has ended, every
request admitted before the walk ended has left the unit on the memory side,
and no marked burst is still live. After done, no request is granted under
an invalidated capability unless it is validated again from memory. A start
while the sweep is busy is ignored and sets ``SWEEP_IGNORED``. A start does not
clear ``SWEEP_DONE``. ``SWEEP_BUSY`` is high from a taken start until the sweep
is done, and falls one cycle before ``SWEEP_DONE`` is set. A start from that
cycle on is taken.

Burst completions
-----------------

The mesh stop reports each granted burst's completion on ``memcpl0_*`` or
``memcpl1_*`` (two a cycle) with its port, direction and ID. A completion frees
the oldest live tracker entry of that port, direction and ID. A completion that
matches no live entry is ignored, and so are the fields of an input whose
valid is low. The mesh stop reports completions only for
granted bursts, and never for a burst that it has not received.

Burst tracker
~~~~~~~~~~~~~

Each admitted request reserves a tracker entry. A granted request turns its
reservation into a live entry when it enters its memory-side channel; a denied
request, or a miss at commit, returns it (a replay reserves again). A full
tracker stops admission. The tracker has ``TRACKER_DEPTH`` entries.

Error log
---------

The error log holds the first denial after it was last released: the reason,
port, direction, ID, address and handle. Later denials are not logged while it
is full. When two denials arrive in one cycle and the log is empty, the one of
check lane 0 (bank 0) is logged. Software reads the log registers and writes 1
to ``ERR_RELEASE`` to empty it.

A denial reaches the log in its *log cycle*, the cycle in which it enters its
memory-side channel queue. For a hit this is cycle 6 after arrival. For every
denial it is at least one cycle before the request is first valid at the memory
side, and exactly one cycle before when the channel queue is empty.

Overflow flag (A1, change 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.ERR_OVERFLOW`` (bit 5) is set whenever the log drops a denial:

* every denial whose log cycle finds the log holding an entry, the cycle in
  which a release reaches the log included,
* lane 1's denial when both lanes deny in the same cycle and the log is empty.

Writing 1 to bit 5 clears the flag. A drop in the cycle of the clear wins, so
the flag stays set. The flag raises no interrupt. A core reset clears it, and
``hresetn`` alone leaves it as it is. In A0 bit 5 reads 0.

The late change asks for the flag when a second violation arrives before the
log is read. Reading the log registers does not change the log, which keeps its
entry until it is released, so a denial that arrives after the read and before
the release is dropped all the same. The release is therefore taken as the
read. With that rule a denial is flagged exactly when the log cannot capture
it, and every denial is either logged or sets the flag.

Let *P* be the cycle in which the core performs a register write. The write
to ``ERR_RELEASE`` reaches the log in cycle *P* + 1, so a denial whose log
cycle is *P* + 1 or earlier finds the old entry and sets the flag, and the log
is empty for a denial from cycle *P* + 2 on. A write of 1 to ``STATUS`` bit 5
clears the flag at the end of cycle *P*.

*P* is not fixed at the ports, because the write crosses from ``hclk`` to
``clk_core`` and back. Take *t*\ :sub:`a` as the ``hclk`` edge at which the
slave takes the write's address phase, and *t*\ :sub:`e` as the ``hclk`` edge
at which the transfer ends with ``ahb_hreadyout`` high. The first edge of *P*
then lies:

* later than *t*\ :sub:`a` + 2 ``hclk`` + 2 cycles and no later than
  *t*\ :sub:`a` + 2 ``hclk`` + 4 cycles, when the previous access to a core
  register ended two or more ``hclk`` cycles before *t*\ :sub:`a`,
* no earlier than *t*\ :sub:`e` - 5 ``hclk`` - 1 cycle and earlier than
  *t*\ :sub:`e` - 3 ``hclk`` - 1 cycle, in every case.

A core read samples its register in its cycle *P*. The bounds are a write's,
except that the first counts from *t*\ :sub:`a` + 1 ``hclk`` (a read raises its
request one ``hclk`` sooner).

These bounds allow each synchronizer one cycle more than its two flip-flops.
For a denial whose log cycle begins at the edge *d*, they give the outcomes
below. Where both bounds are known, either one that fixes the outcome holds.

.. list-table::
   :header-rows: 1

   * - Write
     - Against
     - Fixed outcome
     - Either outcome
   * - ``ERR_RELEASE``, log full
     - any denial
     - Dropped and flagged when *d* is at most *t*\ :sub:`a` + 2 ``hclk`` +
       4 cycles or earlier than *t*\ :sub:`e` - 5 ``hclk`` + 1 cycle.
       Logged, when it is the first of its cycle, when *d* is later than
       *t*\ :sub:`a` + 2 ``hclk`` + 5 cycles or at least *t*\ :sub:`e` -
       3 ``hclk``.
     - Between the two: logged, or dropped and flagged. A denial that is
       neither logged nor flagged is an error.
   * - ``STATUS`` bit 5
     - a dropped denial
     - Flag clear after the write when *d* is at most *t*\ :sub:`a` +
       2 ``hclk`` + 2 cycles or earlier than *t*\ :sub:`e` - 5 ``hclk`` -
       1 cycle. Flag set when *d* is later than *t*\ :sub:`a` + 2 ``hclk`` +
       3 cycles or at least *t*\ :sub:`e` - 3 ``hclk`` - 2 cycles.
     - Between the two: set or clear.

For example, with a 500 MHz ``hclk`` and an idle slave, a denied hit whose
arrival edge is at most 2.18 ns after *t*\ :sub:`a` of a release is flagged,
one that arrives more than 3.09 ns after it is logged, and the one arrival
edge between the two may have either outcome.

Registers
---------

The registers are reached through the AHB-Lite slave (``ahb_*``, in ``hclk``).
Only 32-bit accesses at word-aligned addresses are supported; any other size
or alignment gets an ERROR response. ``ID`` is answered by the slave at once.
The other registers belong to the core: an access to them takes a few cycles
of both clocks, and gets an ERROR response while the core is in reset or in
its reset walk, and for up to four ``hclk`` cycles after ``STATUS.READY``
rises, while the slave learns of it through a synchronizer. Unlisted offsets
read 0 and ignore writes. They are served by the core like its registers. A
core access takes 5 to 9 ``hclk`` wait states. When the slave has been idle for
at least 8 ``hclk`` cycles, a core read takes exactly 5 wait states and a core
write 6, because the write data is registered before the request is raised.
The wait-state counts hold at the rated clocks (``clk_core`` at 1.1 GHz,
1.2 GHz in C0, ``hclk`` at 500 MHz).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x43420100
   * - 0x004
     - CTRL
     - RW
     - 0 IRQ_SWEEP_EN, 1 IRQ_ERR_EN
   * - 0x008
     - STATUS
     - RO, W1C
     - 0 READY, 1 SWEEP_BUSY, 2 SWEEP_DONE (W1C), 3 SWEEP_IGNORED (W1C),
       4 ERR_VALID, 5 ERR_OVERFLOW (W1C, A1; reads 0 in A0)
   * - 0x00C
     - SWEEP_EPOCH
     - RO
     - 15:0 number of sweeps started since the core reset
   * - 0x010
     - TAG_BASE_LO
     - RW
     - 31:4 bits 31:4 of TAG_BASE; bits 3:0 read 0
   * - 0x014
     - TAG_BASE_HI
     - RW
     - 15:0 bits 47:32 of TAG_BASE
   * - 0x018
     - SWEEP_BASE_LO
     - RW
     - 31:0
   * - 0x01C
     - SWEEP_BASE_HI
     - RW
     - 15:0 bits 47:32
   * - 0x020
     - SWEEP_TOP_LO
     - RW
     - 31:0
   * - 0x024
     - SWEEP_TOP_HI
     - RW
     - 16:0 bits 48:32
   * - 0x028
     - SWEEP_START
     - WO
     - 0 START
   * - 0x030
     - ERR_INFO
     - RO
     - 0 VALID, 3:1 reason, 5:4 port, 6 write, 12:7 ID
   * - 0x034
     - ERR_ADDR_LO
     - RO
     - 31:0
   * - 0x038
     - ERR_ADDR_HI
     - RO
     - 15:0 bits 47:32
   * - 0x03C
     - ERR_HANDLE_LO
     - RO
     - 31:0
   * - 0x040
     - ERR_HANDLE_HI
     - RO
     - 15:0 bits 47:32
   * - 0x044
     - ERR_RELEASE
     - WO
     - 0 RELEASE

The sweep copies its range at the start, so writes to the range registers
while it is busy do not change it. While the log is empty, ``ERR_INFO`` to
``ERR_HANDLE_HI`` read 0. ``ahb_irq`` is high while
``SWEEP_DONE & IRQ_SWEEP_EN`` or ``ERR_VALID & IRQ_ERR_EN`` holds, within one
``clk_core`` cycle and three ``hclk`` cycles.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain.

``rst_core_n`` must be held low for at least 8 cycles of each clock
(16 ns) with both clocks running. While it is low, and until the reset walk
that follows it has ended, every device ready, every memory-side valid,
``memfill_arvalid``, ``memfill_rready`` and ``memtag_ready`` are low, so no
port accepts a transfer. The walk ends at most 264 cycles after the release
(``STATUS.READY`` then rises) and clears the capability cache and the
tag-bit cache. A core reset clears every
register of the core (configuration, sweep, error log, queues, tracker). The
devices and the mesh stop must be reset by the same ``rst_core_n``, so that no
read response or completion from before the reset arrives after it. An AHB
access to a core register that is in progress when the core reset is asserted
ends with ERROR, or with OKAY if it completed first.

``hresetn`` must be held low for at least 8 ``hclk`` cycles. It resets the
AHB-Lite slave only: the core keeps checking requests, and its registers keep
their values. From its assertion until the slave leaves reset,
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. A0 misses this: it
drives both from registers, so they keep their values from the assertion
until the next ``hclk`` rising edge, and hold whatever those registers
powered up with until the first edge. An AHB access cut by ``hresetn`` has no effect on the core
unless the core had already performed it. The slave leaves reset on the
second ``hclk`` rising edge after ``hresetn`` rises, through its synchronizer,
so the AHB-Lite master must start no transfer before the third edge. An
address phase on the first or second edge is answered OKAY with undefined
read data and has no effect. The first access from the third edge on is served
normally.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``devP_arvalid``, ``devP_awvalid``
     - in
     - 1
     - clk_core
     - request valid, P = 0 to 3
   * - ``devP_arready``, ``devP_awready``
     - out
     - 1
     - clk_core
     - request accepted
   * - ``devP_araddr``, ``devP_awaddr``
     - in
     - 48
     - clk_core
     - byte address
   * - ``devP_arid``, ``devP_awid``
     - in
     - 6
     - clk_core
     - AXI ID
   * - ``devP_arlen``, ``devP_awlen``
     - in
     - 8
     - clk_core
     - beats minus one
   * - ``devP_arsize``, ``devP_awsize``
     - in
     - 3
     - clk_core
     - bytes per beat, log2
   * - ``devP_arburst``, ``devP_awburst``
     - in
     - 2
     - clk_core
     - burst type
   * - ``devP_arlock``, ``devP_arcache``, ``devP_arprot``, ``devP_arqos`` (and aw)
     - in
     - 1, 4, 3, 4
     - clk_core
     - passed to the memory side unchanged
   * - ``devP_aruser``, ``devP_awuser``
     - in
     - 176
     - clk_core
     - handle (175:128) and capability (127:0)
   * - ``memP_arvalid``, ``memP_awvalid``
     - out
     - 1
     - clk_core
     - request out
   * - ``memP_arready``, ``memP_awready``
     - in
     - 1
     - clk_core
     - request taken
   * - ``memP_araddr`` to ``memP_arqos`` (and aw)
     - out
     - as device
     - clk_core
     - the request's AXI fields
   * - ``memP_arverdict``, ``memP_awverdict``
     - out
     - 4
     - clk_core
     - deny flag (3) and reason (2:0)
   * - ``memfill_arvalid``, ``memfill_arready``
     - out, in
     - 1
     - clk_core
     - fill read request
   * - ``memfill_araddr``
     - out
     - 48
     - clk_core
     - 16-byte aligned address
   * - ``memfill_arid``
     - out
     - 1
     - clk_core
     - 0 tag-bit line, 1 capability
   * - ``memfill_rvalid``, ``memfill_rready``
     - in, out
     - 1
     - clk_core
     - fill read data
   * - ``memfill_rdata``
     - in
     - 128
     - clk_core
     - 16 bytes, byte 0 in bits 7:0
   * - ``memfill_rid``
     - in
     - 1
     - clk_core
     - read ID
   * - ``memfill_rresp``
     - in
     - 2
     - clk_core
     - 0 OKAY; any other value fails the validation
   * - ``memcplK_valid``
     - in
     - 1
     - clk_core
     - burst completion, K = 0 or 1
   * - ``memcplK_port``, ``memcplK_write``, ``memcplK_id``
     - in
     - 2, 1, 6
     - clk_core
     - the completed burst's port, direction (1 for AW) and ID
   * - ``memtag_valid``, ``memtag_ready``
     - in, out
     - 1
     - clk_core
     - tag change notice
   * - ``memtag_addr``
     - in
     - 38 (47:10)
     - clk_core
     - line address of the store
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - interrupt, level
   * - ``clk_core``, ``hclk``
     - in
     - 1
     -
     - clocks
   * - ``rst_core_n``, ``hresetn``
     - in
     - 1
     -
     - resets, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable; test mode (reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains; ``scan_out`` is low in the RTL

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests on one bank in one cycle
     - Cannot happen: admission picks one source a bank a cycle.
   * - One handle from two ports
     - Independent. Both may miss and be validated; each installs the same
       entry, and the order of their verdicts is free.
   * - Lookup against install of the same index
     - An install is written in a replay's own bank slot. A lookup that read
       before it sees the old entry, one that read after it sees the new one.
   * - Sweep write against a lookup of the same bank and index
     - A lookup reads in cycle 1 after arrival and commits in cycle 4. A
       sweep write takes a bank slot of its own, in which no source of that
       bank is accepted, and is made in the cycle after that slot, as a
       lookup's read is. A sweep write before the read leaves the entry
       invalid, and one in the read cycle cannot happen, because the sweep
       and the lookup never share a bank slot. A0: a sweep write in cycle 2
       or 3 makes the lookup a miss, and one in cycle 4 is not compared, so
       the lookup hits. A1 (change 1): a sweep write in any cycle from the
       read to the commit, the commit cycle included, makes it a miss. A
       write after the commit does not change the verdict.
   * - Sweep start against a lookup in flight
     - A lookup that read in an earlier epoch than its commit is a miss. The
       epoch advances at the end of cycle *P* + 1 of the ``SWEEP_START``
       write.
   * - Sweep and reset walk on one index
     - Cannot happen: a sweep can only be started once the walk has ended.
   * - Sweep done and a write of 1 to ``SWEEP_DONE`` in one cycle
     - The bit stays set. So does ``SWEEP_IGNORED`` against its clear.
   * - Fill against tag-bit flush or tag invalidation
     - A fill from an earlier epoch, or of a line invalidated while in flight,
       is not installed. No fill is installed while the flush runs.
   * - Validation completing in a notice's handshake cycle
     - A0, A1 and B0 start it again. C0 uses its result, ordered before the
       notice.
   * - Completion against allocation
     - A completion never matches the entry allocated in the same cycle,
       because the mesh stop has not received that burst yet.
   * - Two completions of one port, direction and ID in one cycle
     - They free the two oldest entries of that key.
   * - AHB access against a core reset
     - ERROR, unless the access completed before the reset.
   * - Two denials in one cycle
     - Lane 0's denial is logged when the log is empty; the other is not.
       A1: the denial that is not logged sets ``ERR_OVERFLOW``, and so do
       both when the log is full.
   * - Denial in the cycle in which a release reaches the log
     - The log is emptied and the denial is not logged. A1: it sets
       ``ERR_OVERFLOW``, because the flag is set from the log's state before
       the release. An empty log logs the denial.
   * - Release or overflow clear against a denial, at the ports
     - The outcome is fixed outside a window of a few cycles around the
       write and free inside it, as *Overflow flag* gives. A denial is never
       both unlogged and unflagged.
   * - Drop and clear of ``ERR_OVERFLOW`` in one cycle (A1)
     - The drop wins and the flag stays set.
   * - ``ERR_OVERFLOW`` against the resets (A1)
     - A core reset clears it. ``hresetn`` alone does not.
