Dorsten-CBU microarchitecture
=============================

This document describes the units inside ``dorsten_cbu`` and the signals
between them, as ``rtl/dorsten_cbu.sv`` wires them. The behaviour at the ports
is given in the interface specification. Types and codes are in
``rtl/cbu_pkg.sv``.

Conventions
-----------

Every unit but the AHB-Lite slave runs on ``clk_core``. ``rst`` is the core
reset, active high, asserted asynchronously by the reset synchronizer and
released on a clock edge; every register uses it as a synchronous reset,
because the kit's scan flip-flops have no asynchronous reset. Every register
group of 16 bits or more is clocked through ``cbu_clock_gate`` (ports ``clk``,
``en``, ``test_en``, ``gclk``) with ``test_en`` tied to ``scan_en``. The gate's
enable must also be high while ``rst`` is high, so that the group resets.
Valid bits, counters and sticky flags that must change while their group's
gate is closed stay on the ungated clock. SRAMs are reached only through
``cbu_sram_256x128``, ``cbu_sram_256x64`` and ``cbu_sram_256x32`` (ports
``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata``, ``rdata``). A read returns
its data on ``rdata`` in the cycle after ``ce``, and ``rdata`` is unknown in
any other cycle, so it must be registered in exactly that cycle. ``cbu_sync``
is a two-flop synchronizer (``clk``, ``rst``, ``d``, ``q``, parameter
``WIDTH``).

A two-bit room count (``mq_room``, ``trk_room``) is the number of free places,
saturated at 2. A two-bit reserve count (``mq_reserve``, ``trk_reserve``) is
the number of places taken in that cycle, 0 to 2.

Pipeline
--------

Times are relative to the arrival (handshake) cycle 0 of a device request.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Where
     - Work
   * - -1
     - pick
     - ``u_ingress``
     - Arbiter chooses per bank from the registered valids; ``src_ready``
       registered for the next cycle. Resources are reserved here.
   * - 0
     - arrival
     - ``u_ingress``
     - Handshake; payload and ``gen`` captured in ``src_hold``.
   * - 1
     - S1 steer
     - ``u_steer``, ``u_capcache``
     - ``s1_*`` is the selected payload (combinational from ``src_hold`` or
       the replay). The bank macros are read at ``handle[12:5]``, or written
       for an install.
   * - 2
     - S2 read
     - ``u_lane``
     - Lane holds the payload; ``bank_rd_tag`` and ``bank_rd_data`` are valid
       and are registered.
   * - 3
     - S3 compare
     - ``u_lane``
     - Tag and 128-bit compare, bounds decode starts, dependency query
       ``dq_*`` to the miss queue (answer registered).
   * - 4
     - S4 commit
     - ``u_lane``
     - Hit or miss decided; ``c_*`` event to miss queue, arbiter and tracker.
   * - 5
     - S5 check
     - ``u_lane``
     - Verdict and reason.
   * - 6
     - S6 egress
     - ``u_lane``
     - ``e_*`` event: the request enters its channel queue; the tracker
       allocates a grant; the error log captures a denial.
   * - 7
     - out
     - ``u_egress``
     - Valid at the memory side.

Admission (``u_ingress``)
-------------------------

``u_ingress`` holds the eight source registers and the arbiter. Each cycle it
registers ``src_valid[s] & ~src_ready[s]``, handle bit 4 and the ID of every
source (``samp_id``, given to the miss queue). In cycle *t* it picks, per bank
*b*, and registers the result for two cycles so that ``s1_sel[b]`` (one-hot
over sources), ``s1_replay_sel[b]`` and ``s1_sweep_slot[b]`` are valid in the
S1 cycle *t + 2*. ``src_ready[s]`` is high in cycle *t + 1*. Nothing is picked
while ``core_ready`` is low.

Per bank, in this order of priority:

1. The sweep, when ``sweep_req[b]`` has been refused a slot for three cycles
   in a row.
2. The replay, when ``replay_valid``, ``replay_bank == b`` and ``trk_room``
   allows it. ``replay_grant`` is high in
   that cycle (one replay a cycle at most).
3. A device source, round robin over the eligible ones: registered valid,
   bank bit equal to *b*, not ready in this cycle, a channel credit, not in
   ``mq_block``, not the replay's source when a replay is pending (granted or
   not), and room in the miss queue and the tracker after the replay and the
   other bank's pick.
4. Otherwise the slot goes to the sweep if ``sweep_req[b]``.

Each source has a channel credit counter (``EGRESS_DEPTH`` at reset). A device
pick takes one, and it comes back on ``egress_release[s]``. A queued miss keeps
its place, so a replay needs none.
``mq_reserve`` counts device picks, ``trk_reserve`` counts device picks and
replay grants.

``src_hold[s]`` is written in the handshake cycle, together with
``src_hold_gen[s] = gen``.

Steering (``u_steer``)
----------------------

Combinational. ``s1_valid[b]`` is high when ``s1_sel[b]`` is not zero or
``s1_replay_sel[b]`` is high. ``s1_req[b]`` is the selected ``src_hold`` or
``rp_req``. ``s1_meta[b]`` carries the source number, ``gen``, and for a
replay ``rp_meta`` (``replay = 1``, queue index, result and its epoch). For a
device request ``replay``, ``result`` and ``result_epoch`` are 0.

Capability cache (``u_capcache``)
---------------------------------

Two banks, each a ``cbu_sram_256x64`` tag macro and a ``cbu_sram_256x128``
data macro. Tag word: bit 63 valid, bits 34:0 the handle's bits 47:13, the
rest 0. In the S1 cycle of bank *b*:

* ``s1_valid[b]`` with an install (``s1_meta.replay``, ``result ==
  RESULT_VALID`` and ``result_epoch == epoch``): write both macros at
  ``handle[12:5]``, the tag valid, the data the capability;
* ``s1_valid[b]`` otherwise: read both macros at ``handle[12:5]``;
* ``s1_sweep_slot[b]`` with ``swp_op_valid[b]``: read both macros, or write
  the tag macro with zero, at ``swp_op_idx[b]``.

``bank_rd_tag`` and ``bank_rd_data`` are the macro outputs. ``swp_wr_valid[b]``
and ``swp_wr_idx[b]`` are high in the cycle of a sweep write. After reset the
unit walks index 0 to 255 writing zero tags in both banks, and then raises
``walk_done``.

Check lane (``u_lane``, one a bank)
-----------------------------------

Lane *b* registers ``s1_*`` into S2 and ``rd_tag`` and ``rd_data`` at S2. It
records the epoch at S2. The hazard bit is set when ``swp_wr_valid`` with
``swp_wr_idx`` equal to the request's index occurs while the request is in S2
or S3. In A1 (change 1) the bit also takes the sweep write of the commit
cycle. That write is compared one cycle ahead, in S3, as ``s3_swept_next``:
the next cycle's sweep slot (``s0_sweep_slot``, the arbiter's pick) with the
sweep's next write state (``swp_next_wr_pending`` and ``swp_next_wr_idx``, by
the same priority as its registers) against the request's index.

At S4 a device request hits when the tag word is valid, its tag equals
``handle[47:13]``, the data equals the capability, the hazard bit is clear and
the epoch recorded at S2 equals ``epoch``.
The commit kind is:

* device hit, ``dq_dep`` clear: HIT (goes on to S5),
* device hit, ``dq_dep`` set: ENQ_READY, with ``result = RESULT_HIT`` and
  ``result_epoch`` the epoch at S2,
* device miss: ENQ_MISS,
* replay whose ``result_epoch == epoch``: REPLAY_DONE (goes on to S5, a
  ``RESULT_INVALID`` giving the TAG verdict),
* replay otherwise: REPLAY_BOUNCE.

``dq_src`` and ``dq_id`` are driven at S3 and ``dq_dep`` is registered into
S4. S5 computes the verdict of the interface specification from the decoded
bounds and the burst range. At S6 ``e_valid`` is high with the memory-side
request, its source, ``gen``, the burst for the tracker (bounds clipped to 49
bits: ``min(base, 2^48)`` and ``min(top, 2^48)``) and the denial for the error
log. ``old_gen`` is high while any stage from S1 to S6 holds a request whose
``gen`` differs from ``gen``.

``cbu_cap_decode`` is combinational: input ``cap[127:0]``; outputs
``base[63:0]``, ``top[64:0]``, ``exp_ok`` (E at most 50), ``sealed``,
``perm_load`` and ``perm_store``. The lane may split it over S3 and S4. The
sweep uses the same module.

Miss queue, validator, tag-bit cache and fill master (``u_missq``)
------------------------------------------------------------------

``MISSQ_DEPTH`` entries, each a full request with its meta and a state
(NEED_VALIDATE, VALIDATING, READY, REPLAYING) and age order. A device pick
reserves an entry (``mq_reserve``); a device commit releases the reservation
and, for ENQ_READY or ENQ_MISS, allocates an entry. REPLAY_DONE frees the
entry; REPLAY_BOUNCE sets it to NEED_VALIDATE.

``mq_block[s]`` is high when an entry of source *s* exists and either *s* is
an AW source or its ID equals ``samp_id[s]``. ``dq_dep[b]`` is high when an
entry exists with source ``dq_src[b]`` and, for an AR source, ID
``dq_id[b]``.

The replay candidate is the oldest READY entry with no older entry of the same
key (source, and ID for AR). It is offered on ``replay_*`` and on
``replay_grant`` becomes REPLAYING; two cycles later ``rp_req`` and ``rp_meta``
hold its payload for the S1 cycle.

The validator takes the oldest NEED_VALIDATE entry, reads the tag bit through
the tag-bit cache (4 ways, each a ``cbu_sram_256x64`` line macro and a
``cbu_sram_256x32`` tag macro, round-robin replacement, index
``handle[17:10]``, tag ``handle[47:18]``), fills a missing line over the fill
master, reads the capability, and sets the entry READY with ``RESULT_VALID``
or ``RESULT_INVALID`` and ``result_epoch``. A change of ``epoch``, or a tag
change notice for the line, during the validation starts it again. The
sweep's ``tflush_req`` writes zero tags at ``tflush_idx`` in all ways and is
acknowledged by ``tflush_ack``. The sweep holds ``tflush_req`` from its start
until the last index, and the flush outranks lookups and installs, so no
validation reads a line from before the sweep. After reset the unit walks the tag macros and
raises ``walk_done``. ``old_gen`` is high while an entry's ``gen`` differs
from ``gen``; ``fill_old_busy`` while a fill read issued in another epoch is
outstanding.

Sweep (``u_sweep``)
-------------------

On ``sweep_start`` while idle it copies the range, toggles ``epoch``, pulses
``started`` and sets ``busy``; while busy it pulses ``ignored`` instead. It
walks index 0 to 255 of both banks in its slots (``sweep_req``,
``s1_sweep_slot``, ``swp_op_*``), reads tag and data, decodes with
``cbu_cap_decode``, and writes a zero tag where the entry is valid and
overlaps the range. It flushes the tag-bit cache through ``tflush_*``. The
walk has ended when its last write has been performed, not when its last
index has been read; ``gen`` toggles in the next cycle. Done does not wait
for the tracker's marking scan, which takes at most 48 cycles against the
walk's 256 indexes. It then pulses ``done`` and clears
``busy`` once ``lane_old_gen``, ``mq_old_gen``, ``eg_old_gen``,
``fill_old_busy`` and ``trk_marked_live`` are all low.

Burst tracker (``u_tracker``)
-----------------------------

``DEPTH`` entries of ``burst_t`` with a valid bit, a marked bit and a rank
(its age among live entries of the same port, direction and ID). Reservations
are counted: ``trk_reserve`` adds, a commit of kind ENQ_READY, ENQ_MISS or
REPLAY_BOUNCE and an ``e_valid`` with a deny verdict subtract, and an
``e_valid`` with a grant turns one into a live entry. ``trk_room`` is
``DEPTH`` less live entries and reservations, saturated at 2. A completion
frees the rank-0 entry of its key. On ``started`` a scan marks every live
entry that overlaps the range, one entry a cycle; while ``sweep_busy`` every
new entry that overlaps is marked at allocation. ``marked_live`` is high
while a marked entry is live.

Egress (``u_egress``)
---------------------

Eight FIFOs of ``EGRESS_DEPTH`` entries, one per memory-side channel, the
head registered onto the port. ``release_src[s]`` pulses on each output
handshake. ``old_gen`` is high while an entry's ``gen`` differs from ``gen``.

Registers, error log and AHB-Lite slave
---------------------------------------

``u_errlog`` captures the first denial (lane 0 first) of an ``e_valid`` with
the deny flag, and holds it until ``release_log``. ``u_regs`` registers
``err_release`` from the write to ``ERR_RELEASE``, so the release reaches the
log one cycle after the write cycle. ``u_regs`` holds the
registers of the interface specification in ``clk_core`` and serves the
handshake. ``u_ahb`` is the AHB-Lite slave in ``hclk``.

The handshake is four-phase and idles at zero. The slave puts ``hs_write``,
``hs_addr`` and ``hs_wdata`` on its registers and then raises ``hs_req``; the
core synchronizes ``hs_req``, performs the access once, puts the read data on
``hs_rdata`` and raises ``hs_ack``; the slave synchronizes ``hs_ack``, ends the
AHB transfer, and lowers ``hs_req``; the core lowers ``hs_ack``. The slave
raises a new request only once it sees ``hs_ack`` low. ``hs_core_ready`` is
``core_ready`` from a core register and ``hs_irq`` the interrupt level, both
synchronized in the slave. ``hs_ahb_alive`` is a slave register that is 1 out
of reset, synchronized in the core; while it is 0 the core holds ``hs_ack``
low. After a core reset the core serves a request only once it has seen
``hs_req`` low. A slave waiting for an acknowledge while ``hs_core_ready`` is
low lowers ``hs_req`` and answers ERROR.

Revision A1
-----------

The late changes of revision A1 add the signals below, each in a unit of A0.
Change 1 adds ``s3_swept_next`` to each check lane, the compare of the next
cycle's sweep write with the request in S3, and registers it into the hazard
bit, so that ``s4_hit`` itself is unchanged and the commit cycle gains no
gate. The sweep gives its next write state and the ingress the next sweep
slot. Change 2 adds
``log_overflow`` to ``u_errlog``, one flip-flop on the ungated clock with a
synchronous reset. It is set when a denial is lost (``denied & log_valid``,
or both lanes deny in one cycle) and otherwise cleared by
``clear_overflow``. ``u_regs`` drives ``err_overflow_clear`` from its
``STATUS`` write decode (``write_status`` with write data bit 5) and reads
``err_overflow`` as ``STATUS`` bit 5.

.. list-table::
   :header-rows: 1

   * - Signal (A1)
     - From
     - To
     - Meaning
   * - ``s0_sweep_slot``
     - ``u_ingress`` (the arbiter's sweep pick)
     - ``u_lane`` (both)
     - the sweep holds the bank's slot in the next cycle
   * - ``swp_next_wr_pending``, ``swp_next_wr_idx``
     - ``u_sweep``
     - ``u_lane`` (both)
     - write pending and write index of the next cycle
   * - ``s3_swept_next``
     - ``u_lane`` (both)
     - ``s4_hazard``
     - sweep write at the S3 request's index in the next cycle, its commit
       cycle
   * - ``err_overflow``
     - ``u_errlog.log_overflow``
     - ``u_regs`` read multiplexer
     - sticky overflow flag
   * - ``err_overflow_clear``
     - ``u_regs``
     - ``u_errlog.clear_overflow``
     - write of 1 to ``STATUS`` bit 5
