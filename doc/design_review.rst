Dorsten-CBU design review
=========================

The plan was read by reviewers who had no part in it, each working concrete
cases through it by hand. Every fault below was shown with a failing case and
has been fixed in the plan and the specification. The last column names the
bench run (``+test=NAME``), model or flow step that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With all eight sources presenting bank-0 hits at once, the eighth was
       granted in cycle 8 and reached the memory side in cycle 14, past the
       10-cycle bound.
     - serious
     - The arbiter picks one source a bank before the handshake, so an
       accepted request never waits inside the unit.
     - ``one_bank``, ``workload`` (``hit_latency_cycles``)
   * - 2
     - AW A (ID 1, miss) and AW B (ID 2, hit) of one port: B left first and
       the mesh stop wrote A's first data beat to B's address.
     - serious
     - AWs of one port leave in arrival order whatever their IDs.
     - ``ordering``
   * - 3
     - Eight same-ID misses filled the queue; the ninth stalled both lanes at
       commit, and no replay could enter the frozen pipeline.
     - serious
     - Lanes never stall. A queue place is reserved at admission, so a full
       queue only stops admission.
     - ``misses``; pipeline model
   * - 4
     - A replay of port 1 on bank 0 and a port 1 hit on bank 1 reached
       ``mem1_ar`` in one cycle; freeing the queue entry at the replay's grant
       let a same-ID request pass it.
     - serious
     - A pending replay's source is kept out of device admission, and an entry
       stays visible to the commit match until its replay commits.
     - ``misses``; pipeline model
   * - 5
     - With request and acknowledge toggles both at 1, an AHB reset alone made
       the core perform an access nobody issued, and a core reset alone made
       it repeat the last one.
     - serious
     - Four-phase handshake idling at zero, each reset state synchronized into
       the other domain, ERROR while the core is in reset or walking, and a
       core that serves a request only after it has seen the request low.
     - ``resets``
   * - 6
     - A fill read outstanding at a core reset returned after it and validated
       a new handle against old tag bits; an old completion freed a new
       tracker entry; a device handshake at the asserting edge was lost.
     - serious
     - The core reset also resets the far ends of the unit's AXI interfaces
       (an integration rule), and the asynchronously asserted reset holds every
       ready and valid low.
     - ``resets``
   * - 7
     - A sweep reported done while a revoked capability was still usable: a
       lookup that read before the walk's write and committed after done, a
       queued hit replaying on its old result, a stale tag-bit fill installed
       behind the flush.
     - serious
     - Sweep epochs on every result and fill; results and fills of an earlier
       epoch are not used or installed; done waits for the requests admitted
       before the walk ended.
     - ``sweep``; message and pipeline models
   * - 8
     - Late change 1 as first planned compared one cycle of a three-cycle
       window, so an earlier invalidation still hit while a same-cycle one
       missed.
     - serious
     - Revision A0 sets a hazard bit for a sweep write in the two cycles after
       the read; change 1 adds only the commit-cycle compare.
     - ``sweep``; pipeline model in A0 and A1 form
   * - 9
     - The A1 overflow flop sat on the error log's gated leaf; with a denial
       held the gate is closed and a second denial never set the flag.
     - serious
     - The flag's flop sits on an ungated leaf beside the log; two denials in
       one cycle also set it.
     - A1 bench run ``regs``; A1 sign-off
   * - 10
     - A bank's data and tag macros side by side in a 35 um slot left 1.56 um
       in front of the inner macro's pins, where each input needs about five
       hold buffers.
     - serious
     - Each bank's data macro stands at an edge of the central region and its
       tag macro inside the lane's half, both facing the lane, with a channel
       of at least 10 um in front of every pin edge.
     - floorplan check in CI; hold at FF in sign-off
   * - 11
     - 1,220 to 1,480 signals had to cross a bank's data macro, where only M6
       runs east to west (about 1,300 tracks).
     - serious
     - Every wide bus stays in the central region; only about 200 fill and
       tag-bit signals and about 70 handshake signals cross a column, each
       within 60% of its M6 tracks.
     - global-route congestion map of the first placement
   * - 12
     - The first outline started at 41% utilization, and 5:1 at 50% gives a
       core lower than the 84 um data macro.
     - serious
     - The data macro sets the height and 50% utilization the width, about
       4.3:1.
     - floorplan check in CI; outline in the README
   * - 13
     - 16 to 23 tracker entries with 8-cycle completions give only 1.33 to 1.9
       checks a cycle.
     - serious
     - ``TRACKER_DEPTH`` is set from the reservation time at full throughput:
       the workload run needs at least 38 entries, and 40 are built.
     - ``workload`` (``hit_checks_per_cycle``)
   * - 14
     - An insertion delay of 350 ps cannot reach a register 490 um of wire
       from the clock pin.
     - minor
     - A trunk with a non-default rule and LVT buffers; targets of 40 ps skew
       and 450 ps insertion at SS.
     - own skew and insertion script on the routed design
   * - 15
     - 28 spare groups of 1.5 um2 came to 0.5% of the cell area, not 3%.
     - minor
     - About 24 groups of about 10 um2.
     - own spare-cell script
   * - 16
     - 2,056 device pins over 340 um are one pin in 3.4 M5 tracks.
     - minor
     - Device pins use both M5 and M7 over the central region.
     - pin check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - A tag-bit line filled before a store changed a memory tag went stale:
       a new tagged capability was denied, and a forged one written over a
       tagged granule was validated from the cached 1.
     - serious
     - Tag-change notices from the mesh stop (``memtag_*``) drop the line in
       every way before the store becomes visible; a fill or validation on
       that line starts again.
     - ``tagcache``
   * - 18
     - A request that hit a revoked capability just before the walk reached
       it waited in the miss queue behind an older miss; the sweep reported
       done, and the request was later granted under the revoked capability.
       A grant waiting for a channel place escaped the same way.
     - serious
     - Every request carries the walk generation it was admitted in; done
       waits until no request of the earlier generation is left in the lanes,
       the miss queue or the channel queues, and no marked burst is live.
     - ``sweep``; pipeline model
   * - 19
     - A revoked capability missed after the walk passed its index and was
       validated from a tag-bit line the flush had not reached yet, so it was
       installed behind the walk.
     - serious
     - The sweep flushes the whole tag-bit cache at its start, and the flush
       outranks every lookup, so each tag bit used after the start is read
       again from memory.
     - ``sweep``
   * - 20
     - A WRAP read at 0x100C of four 4-byte beats under bounds 0x100C to
       0x101C was granted on its start and end address, though it reads
       0x1000 to 0x100F.
     - serious
     - The byte range checked is given for each burst type; a WRAP burst is
       checked over its whole wrap block.
     - ``regs`` (verdict reasons); reference model test
   * - 21
     - Hits released their queue place at commit with nowhere to wait after
       it: with a stalled memory-side channel, the third and fourth hits of
       one source overflowed its two-place egress stage.
     - serious
     - A channel place and a tracker entry are reserved at admission. The
       place is kept until the memory-side handshake, also through a miss;
       the tracker entry is returned on a miss and taken again by the replay.
       Each channel queue has four places.
     - ``ordering`` (memory-side stalls), ``workload``

Specification work
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - A source accepted in cycle 0 still showed its old request in the
       registered valid of cycle 1 and of cycle 2, because the valid sampled
       in the handshake cycle itself is the old one. Masking one cycle, as
       planned, admitted the same request twice.
     - serious
     - The unit registers valid and not ready, and masks a source in its
       handshake cycle; one source is accepted at most once in three cycles,
       which still leaves more than one request a cycle for each bank with
       three or more sources.
     - ``workload``, ``one_bank``
   * - 23
     - The miss queue was sized for four stages of two lanes, but a place is
       held from the pick, one cycle before the handshake, to commit: five
       stages, so only two misses fitted at full throughput.
     - minor
     - ``MISSQ_DEPTH`` is 14 (two lanes over five stages, plus four misses).
     - ``misses``

Revision B0 review
------------------

The plan for revision B0 (see *Revision B0* in the specification) was read in
the same way before any of its layout work. Rows 24 to 28 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The ingress target did not meet the input hold target. A0's median
       input skew of 36.5 ps at FF holds the 5% derate on the unshared clock
       path (5 to 11 ps) and the flow's 10 ps of early inputs, so with the
       ingress branches only at the mean each of the 1,891 payload bits
       still needs 1.3 to 2.3 buffers (2,400 to 4,300), against a target of
       under 756. Pulling ingress early while the tracker's ``burst_q``
       stays at 394 ps keeps the skew at 43 to 54 ps.
     - serious
     - The ingress hold branches arrive 11 to 22 ps before the mean at FF,
       within the sign-off window for registers on port paths; the late
       branches are brought back to a stated band around the mean; the
       input-port class target is at most a quarter of A0's.
     - Hold buffers by class and the clock check on B0
       (``runs/b0_layout.rst``); sign-off ``clocks`` at every corner
   * - 25
     - One bench for B0 with and without change 1: A0's bench expects a
       grant for a sweep write in the commit cycle and A1's a miss, so
       whichever is locked fails one variant.
     - serious
     - Each change set's bench is the locked ``tb/`` with the locked bench
       patches of that set, applied by make; B0 is signed off with both
       changes, and B0 without change 1 builds and passes its own bench.
     - ``make b0-bench`` for both change sets; sign-off ``lock``
   * - 26
     - B0's tree, macro-clock and scan-order edits fell in the scripts that
       A0's tree stage reads, so make would rebuild A0, and A1 on it,
       differently, and the release checksums would change.
     - serious
     - B0's differing stages are scripts of their own in their own build
       folder; CI fails if any file that A0's stages read differs from
       release 1.0, or any further one of A1's from A1's layout with the
       mend.
     - ``make check-release-inputs`` in CI, seen to fail once
       (``runs/release_inputs_check.rst``); A0 and A1 rebuilt to their
       checksums
   * - 27
     - A drop-in that keeps the pins but not the clock arrival: port budgets
       count from the block's own mean arrival, so a B0 tree 47 ps later
       still passes sign-off but shifts every port against the SoC's timing
       of A0's views.
     - serious
     - The mean clock arrival at SS, TT and FF stays within 10 ps of A0's,
       and B0's timing views are compared with A0's at every port.
     - ``make b0-checks`` against ``flow/a0_clock_means.txt``; view
       comparison in ``runs/b0_views.rst``
   * - 28
     - The area goal of 12,700 um2 sat 12 um2 under its own projection,
       while two layouts of one netlist differed by 629 cells.
     - minor
     - A goal of 12,800 um2, from three quarters of the input-port class
       and a third of the tree-caused buffers, with margin for the spread
       between layouts.
     - Sign-off goal ``cell_area_um2`` in B0's whole run
   * - 29
     - B0's first drop made the port buffers of 132 memory-side outputs into
       hold delay cells. Their tables stop at the cell's own 23 fF limit,
       where the rise transition at SS is 522 ps against A0's 178 ps, and
       A0's tables reach 92 fF. An SoC that put more than 23 fF on those
       ports would break a limit that A0's views allowed.
     - serious
     - Every output keeps a ``BUFx2`` port buffer, A0's cell, in its LVT
       flavour; any delay for hold sits ahead of it; the registers that
       launch outputs are kept out of the early part of the clock band.
       Output transitions are compared with A0's at every point of every
       model, within 10%.
     - ``make b0-views``, whose transition check was seen failing on the
       first drop's views (``runs/b0_views_drop2.rst``)
   * - 30
     - The flow's sessions load SS and FF together, and the port budgets
       counted from one register picked as nearest the mean at both corners
       while the constraints were read, before the stage's wires had any
       values. That register lay 5 ps before to 12 ps after the FF mean
       once extracted, and moved up to 1,300 hold buffers between the input
       and output classes.
     - serious
     - B0's flow reads ``constraints/dorsten_cbu_b0_flow.sdc``: each side of
       a port delay counts from the mean of the corner where it binds, and
       the constraints are read again once the wires have values. The
       flow's allowances are set from the measured gap between its slacks
       and the sign-off's.
     - Port-path gap table (``runs/port_gap.rst``)
   * - 31
     - The first drop's tree was not evened out after the ingress branches
       moved: 78.3 ps of skew at SS. The tracker's ``burst_q`` registers
       arrived 35 ps after the mean once routed, 12 ps later than the tree
       stage's estimate, because each entry's 107 registers spread over
       150 to 200 um and its gated branch's nets routed up to 38% longer
       than their bounding box.
     - serious
     - One band of arrival for every clock pin, evened out by the flavours
       of the clock cells at the tree on estimates, on global routes and
       again on the extracted wires, which keep footprints and wires.
     - Own clock check on B0 (``runs/b0_drop2_layout.rst``)
   * - 32
     - The tree stage restored the mean arrival against a 28 ps gap between
       its estimate and the extracted layout measured on an earlier trial,
       which holds only while the tree stays that trial's.
     - minor
     - The target is A0's mean as the flow's own timing measures it on A0's
       extracted layout (``flow/a0_flow_clock_means.txt``), and it is
       restored again on B0's extracted wires in the same build.
     - Own clock check against A0's means (``make b0-checks``)
   * - 33
     - Hold buffers were counted by cell name. The first drop's port
       buffers made into delay cells counted as no buffer, so moving delay
       into port buffers met the class targets without removing any.
     - serious
     - Every cell that serves hold counts in its class, whatever its name
       or stage, and the count fails on a cell that no rule decides.
     - ``make hold-buffers``, seen failing with the port-buffer rule off
       (``runs/hold_cells.rst``)

Revision C0 review
------------------

The plan for revision C0 (see *Revision C0, the 1.2 GHz grade* in the
specification) was read against the interface, the RTL, the late changes'
patches, the bench and B0's records before any of its work. Rows 34 to 38 are
its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - Letting the mean clock arrival move breaks the drop-in. B0's tightest
       clock-to-output margin at FF is +29.0 ps (``mem0_arcache[2]``). A
       tree 30 ps earlier at FF leaves it at about -1 ps against A0's views,
       while every check judged against C0's own mean passes, and the SoC,
       timed against A0's views, also loses about 50 ps of input setup at
       SS. A tree 50 ps shorter buys only about 5 ps.
     - serious
     - The mean arrival stays within 10 ps of A0's at SS, TT and FF, as in
       B0.
     - Own mean-arrival check (``make c0-checks``) and the views compared
       with A0's (``make c0-views``)
   * - 35
     - A cycle-for-cycle comparison of A1's and C0's RTL fails on a correct
       C0. A registered tag change notice reaches the tag-bit macros a cycle
       later, which delays a validation, its replay's slot and a waiting hit
       on another port by one cycle. The bench's random memory then draws
       differently, so order and contents diverge too.
     - serious
     - The comparison runs only in windows that carry hits only: the
       workload's steady window and the one-bank run's streams and lone
       hits. Elsewhere the bench judges (exact lone-hit latency, the bound,
       order, outcomes).
     - ``make c0-compare``, seen failing on a copy with a hit stage added
       (``make c0-compare-control``); the bench on C0's RTL
   * - 36
     - Timing patches written on A1's RTL cannot build C0 without change 1.
       The sweep range to ``s4_hazard`` path is change 1's own look-ahead,
       and the S4 register block that bounds work would move into is
       rewritten by change 1, so a patch applied with ``--fuzz=0`` fails on
       A0 with change 2 alone.
     - serious
     - Common timing patches (``eco/c0_*.patch``) apply to A1's tree with
       either change set and keep clear of change 1's hunks; the timing
       change to change 1's look-ahead is a patch of its own
       (``eco/c0change1_*.patch``), applied only with change 1.
     - ``make c0-bench`` and ``make c0-bench C0_CHANGES=change2``
   * - 37
     - CI already took 19.8 to 23.8 minutes with A0's and B0's early runs, so
       C0's flow, early run and equivalence on top exceed the 20 minutes
       aimed at.
     - minor
     - B0's flow, early run and equivalence leave CI, and B0's further stage
       inputs stay held to the checksums of its layout with the mend; C0's
       take their place.
     - CI time on a clean checkout (README)
   * - 38
     - A third sign-off beside two others does not fit in memory (41.6 of
       47 GB with two), and C0 after B0 makes one whole ``make signoff``
       about 7.5 hours.
     - minor
     - Release 1.3 is C0's whole sign-off with ``--release`` on a clean
       checkout with every other revision's stage inputs at their
       checksums. ``make signoff`` runs C0's part after B0's, and its time
       is stated.
     - Release 1.3 record
