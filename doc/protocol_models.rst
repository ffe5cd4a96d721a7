Protocol models
===============

Two Murphi models check the protocol that the miss queue, the revocation sweep
and the burst tracker implement: order per AR ID and per AW port,
reservation and replay, the sweep against lookups, validations, fills and
installs, and the marking of bursts. The message model follows the messages
between the lanes, the miss queue, the validator, the fill master, the mesh
stop, the sweep and the tracker, in every order in which they can arrive. The
pipeline model runs the check pipeline of the microarchitecture description
cycle by cycle, with the arbiter, the lane, the capability-cache bank, the
miss queue, the tracker and the egress queues. Each model has an A0 form and
an A1 form. The constant ``A1`` adds the commit-cycle compare of late
change 1.

Running the models
------------------

``make model`` builds and runs all six checks (``model/murphi/model.mk``).
You need the Debian package ``rumur``. Each verifier is compiled with
``-O2 -mcx16`` and runs on four threads, one verifier at a time, and writes
its report to ``build/murphi/NAME.log``. A run fails on the first error, and
make prints the error and keeps the trace in the log. The whole target takes
about 10 minutes, of which about 3 minutes is the C compiler, so it is not
part of CI. A second run reuses the verifiers.

.. list-table::
   :header-rows: 1

   * - Run
     - Model
     - Form
     - Workload
     - States
     - Time (s)
   * - ``message_a0``
     - message
     - A0
     - two reads of one AR source
     - 8,002,687
     - 28
   * - ``message_a1``
     - message
     - A1
     - two reads of one AR source
     - 8,002,687
     - 25
   * - ``pipeline_read_a0``
     - pipeline
     - A0
     - two ARs and one AW of one port
     - 17,609,898
     - 103
   * - ``pipeline_read_a1``
     - pipeline
     - A1
     - two ARs and one AW of one port
     - 17,546,294
     - 101
   * - ``pipeline_write_a0``
     - pipeline
     - A0
     - one AR and two AWs of one port
     - 15,003,894
     - 87
   * - ``pipeline_write_a1``
     - pipeline
     - A1
     - one AR and two AWs of one port
     - 14,953,814
     - 85

Properties
----------

Both models check the same properties. A failed check stops the run with a
trace from reset.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - No request is granted under a capability after the done of a sweep
       whose range covered it. At done, no granted burst of such a
       capability is live in the tracker or waits in an egress queue, and
       none is cached.
   * - Data
     - A validation result equals memory when it completes (message model).
       A replay that commits carries a result that memory showed during the
       current epoch: a valid result needs the tag bit set, an invalid one
       the tag bit clear, at some time since the sweep's start.
   * - Order
     - When a request enters its egress queue, no older request of its
       source with the same ID (AR) or with any ID (AW) is still in the unit.
       A lookup that hits must find its entry valid at commit: in A0 at the
       start of the commit cycle, in A1 also after that cycle's sweep write.
   * - Places
     - Each channel has exactly its number of places between admission and
       the memory-side handshake, counting queued misses (pipeline model).
   * - Deadlock
     - From every state the unit can move. In the message model a state
       with no enabled rule is a deadlock unless the unit has drained. In the
       pipeline model, whose clock always ticks, a state that every
       transition leaves unchanged is a deadlock unless the unit has drained.
   * - Unexpected messages
     - A tag-bit line returning to a validator that does not wait for it, a
       validator waiting for a read that was dropped, a validation result for
       an entry that is not validating, a replay commit for an entry that is not its own and
       replaying, a ready for a source without a request, a granted burst
       leaving without a tracker entry, a completion for a burst that the mesh
       stop does not hold, and any overflow of the queue, tracker or egress.

Message model
-------------

``model/murphi/cbu_message.m`` holds one AR source, its lookups in admission
order, the capability cache, the miss queue in age order, the validator with
the tag-bit cache and the fill master's tag-bit reads, the reservations, the
tracker, the egress queue, the sweep with its walk and tag-bit flush, and
memory with its tag bits. Every step is a rule that can fire whenever its
message is there: admission with the lookup read, commit, the validator's
steps, the mesh stop serving a read from memory as it is then and returning
its data, a tag change notice, a replay's grant, install and commit, the
memory-side handshake, a completion, the sweep's start, walk steps and flush
steps, the end of the walk and done.

The system sets and clears tag bits through notices, and it may also clear a
tag bit without a notice before the sweep that revokes the capability, so
that the flush and the epochs alone must protect. The model starts warm: the
tag bits are free, and the capability cache and the tag-bit lines hold any
part of what memory holds.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Sources
     - 1 (AR of port 0), IDs 0 and 1, two requests
   * - Handles
     - 2, each at its own index of one bank and in its own tag-bit line
   * - Miss queue, tracker, egress places
     - 2, 2, 2
   * - Sweeps, tag stores
     - 2, 2

Pipeline model
--------------

``model/murphi/cbu_pipeline.m`` computes every register of the unit from its
value in the cycle before. In each cycle the arbiter picks for the bank (the
sweep after three refusals, the replay, a device source by round robin, then
the sweep), the picked source handshakes, and the bank slot reads for a
lookup, installs for a replay with a valid result of the current epoch, or
reads or writes for the sweep. S2 records the epoch and S2 and S3 set the
hazard bit on a sweep write to their index. S3 queries the miss queue for an
older entry of the key. S4 commits (hit, queued hit, miss, replay done or
bounced), and S6 enters the egress queue, takes the tracker entry for a
grant and marks it while the sweep runs. The validator takes the oldest entry
that needs validation. The sweep reads an index, writes it in a later slot
when the entry is valid and in range, toggles ``gen`` in the cycle after its
last write, scans the tracker one entry a cycle, and is done when no request
of the old ``gen`` is in a lane, the queue or egress and no marked burst is
live.

What the outside world does is an input between clock edges: a device
presents a request and holds it until ready, the memory side takes the head
of a channel once it has been visible for a cycle, the mesh stop completes the
oldest received burst of a port, direction and ID, a validation ends with
the tag bit that memory has then, the system clears a tag bit, and software
starts the sweep.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Sources
     - 2 (AR and AW of port 0), IDs 0 and 1; a source with one request uses
       ID 0
   * - Workloads
     - two ARs and one AW, or one AR and two AWs
   * - Handles
     - 2, at indexes 0 and 1 of bank 0, both tagged at reset, any of them
       cached
   * - Miss queue, tracker, egress places per channel
     - 2, 2, 2
   * - Sweeps, tag clears
     - 1, 1 before the sweep

Decisions
---------

The microarchitecture description leaves these points open, and the models
fix them as follows.

1. The walk has ended once its last write has been performed in the bank, or
   its last read showed nothing to write. ``gen`` toggles in the next cycle.
   A ``gen`` toggled when the last index has been read, before its write,
   lets done come before the write, and the revoked capability is still
   cached at done.
2. A lookup takes effect at its commit. A hit must find the entry valid
   then, which is what the hazard bit provides.
3. The mesh stop completes bursts of one port, direction and ID in the order
   it received them, and the tracker frees the oldest live entry of that key.
   The model checks that the freed entry is the one the mesh stop completed.
4. A validation restarts on an epoch change and on a notice for its line.
   While a tag-bit read of the old validation is still out, the validator
   waits for it before it reads again, because at most one read of each ID is
   outstanding.
5. A tag-bit read returning during the flush, or from an earlier epoch, or
   of a line named by a notice while in flight, is not installed.
6. The sweep has at most one bank operation in flight, and a write needs its
   own slot after the read's data.
7. Inputs act between clock edges. A head of an egress queue leaves no
   earlier than the cycle after it was written. A completion may come as
   early as the cycle of its memory-side handshake, which is earlier than the
   mesh stop can answer and so only adds behaviour.

Findings
--------

Both models pass in both forms at the sizes above. The covers in each log
show that the collisions happen: a sweep write in the commit cycle of a hit,
a hazard miss, a sweep start between a lookup's read and its commit, queued
hits, bounced replays, installs, a full queue, a full tracker, a channel
without a place, validations waiting for the flush, dropped tag-bit reads,
marked bursts retiring and grants after done.

In A0 a lookup whose index the sweep writes in its commit cycle hits and is
granted. The AR arrives in cycle 0 and reads index 0 in cycle 1 while the
sweep, started two cycles earlier over handle 0's capability, reads index 0
in cycle 0 and writes it in cycle 4, the AR's commit cycle. A0 grants the AR
in cycle 7. A1 makes it a miss, and the replay is denied with TAG. This is no
loss of ownership in A0, because the request arrived before the walk ended,
so done waits for it and for its burst.

The first version of the pipeline model counted channel places as the
microarchitecture then did (returned by a miss at commit and taken again by
its replay) and checked only for overflow of the egress queue, so it did not
show the fifth request that the testbench found. The places property now
states the interface specification's count, and the old rule fails it six
cycles after reset: an AR arrives, misses at S4 and returns its place while
its queue entry still holds the request.

Each rule below was removed from the model in turn. The property that then
failed is the one the rule serves, and its trace is a testbench case.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Model
     - Failure
   * - Hazard compare in S2 or in S3
     - both
     - A hit on an entry the sweep wrote one or two cycles before the
       commit
   * - Dependency query at S3
     - both
     - An AR hit of ID 0 leaves ahead of the older AR of ID 0 that missed
   * - Older entry of the key blocks the replay candidate
     - both
     - A queued hit replays and leaves ahead of the older miss of its key
   * - AW keyed by source alone
     - pipeline
     - An AW of ID 1 leaves ahead of the older AW of ID 0 that missed
   * - Epoch compare at the replay's commit
     - both
     - A replay is granted on a result from before the sweep's start
   * - Epoch compare at install
     - both
     - A replay with a valid result from before the start installs the
       revoked capability after the walk passed its index
   * - Done waits for old ``gen`` in the lanes or the queue
     - both
     - A revoked burst is live at done, a revoked capability is granted after
       done, or after a second sweep a replay uses a result of the epoch
       before the last
   * - Done waits for marked bursts, marking at allocation, marking scan
     - both
     - A revoked burst is live at done
   * - Validation waits for the flush
     - message
     - A tag bit cached before the start is used after it, and the result
       differs from memory
   * - Notice drops the tag-bit read in flight, epoch compare at the line
       install
     - message
     - A tag-bit line read before a tag store or before the start returns to
       no waiting validation and is installed
   * - Restart on a notice or on the start
     - message
     - A validation result differs from memory, or a validation waits for a
       read that was dropped
   * - Replay takes a tracker entry
     - pipeline
     - The tracker reservation count underflows
   * - Room checks at the pick
     - pipeline
     - Miss queue or tracker overflow
   * - A replay does not need miss-queue room
     - pipeline
     - Deadlock with the queue full of misses

The interface specification's row on a fill against the tag-bit flush still
says that a fill of a line the flush has not reached is installed and dropped
later. Under the current flush rule no validation reads the tag-bit cache
until the flush has ended, so no such fill is issued, and the message model
installs none during the flush.

Some rules served none of these properties at this size. The lookup's epoch
compare at S4 is covered by the hazard bit and by done waiting for old
``gen``. It still makes the sweep's start a clean ordering point, as the
interface specification states. ``mq_block`` is not needed for order, because
the dependency query queues a later hit behind the miss. It keeps the queue
for misses. In the pipeline model the validation's restart on an epoch
change is not needed either, because its abstract validator reads memory when
it ends. ``eg_old_gen`` is covered by the marking of granted bursts, and
``fill_old_busy`` by ``mq_old_gen``, because a fill is read only for a queued
validation. Done does not wait for the end of the marking scan. The pipeline
model asserts that the scan has ended at done, which holds because the walk
of 256 indexes always outlasts a scan of at most 48 entries.

What the models leave out
-------------------------

The pipeline model has one bank and one lane, so the replay's mask on the
other bank, two picks, two commits and two egress entries in one cycle are
not checked. Its validator is a delay that ends with memory's tag bit, and the
tag-bit flush is not modelled. ``gen`` toggles right after the walk. The
forced sweep slot after three refusals is not reached with three requests.
Hit latency is not a protocol property and is not checked.

The message model has one AR source, so the AW rule and the second channel are
checked only in the pipeline model. The stored capability always equals the
presented one (a forged capability follows the path of a clear tag bit), the
capability read is one step, the tag-bit cache never evicts, the marking scan
is done at the start, and the lanes keep no cycle timing.

Neither model covers resets, the reset walk, verdict reasons other than TAG,
the error log or the registers.
