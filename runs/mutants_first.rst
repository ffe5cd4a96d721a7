First mutant run
================

The first sign-off mutant run on the full RTL (commit ``218b976``, draw of
the default seed) caught 19 of 30 mutants over all modules (63%, at least 85
needed) and 16 of 20 in control logic, while every bench run passed and the
coverage check passed. The survivors showed checks that the bench lacked,
all of them on behaviour that the interface specification states:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Cause
     - New check
   * - 1, 30 (tracker completion match)
     - the idle completion input always carried zeros, and no completion
       ever matched nothing while the tracker was full
     - idle inputs carry random fields, copies of the other input or a live
       key; a completion that matches nothing must admit nothing
   * - 4 (egress place 3, channel 5)
     - no channel ever held four denials
     - every verdict in every place of every stalled channel
   * - 13 (sweep tag write data)
     - no revoked capability was presented again under an aliasing handle
     - after each sweep and core reset, a revoked capability on the same
       bank and index must be denied TAG
   * - 20 (AHB-Lite reset synchronizer)
     - no address phase fell inside the slave's reset release
     - address phases on the first and second edge must have no effect
   * - 23, 24 (tag-bit line and tag write data)
     - validations rarely took a tag bit from a cached line
     - all granules of eight lines, and lines aliased on one index
   * - 27 (tracker marking scan)
     - no burst granted before a sweep was held past its walk
     - bursts held 3,000 cycles; done must wait for overlapping ones only
   * - 93 (bank turns at the last tracker entry)
     - the tracker never sat one entry short of full with both banks busy
     - each bank must get at least 6 of 24 single releases
   * - 99 (same-ID dependency at commit)
     - no same-ID hit followed a miss by three cycles
     - an AR miss and a same-ID hit three cycles behind, on every bank pair
   * - 105 (register write enable)
     - registers were read only after being written last
     - each read-write register gets its own value and is read twice

After these checks the same draw gave 28 of 30 over all modules (93.3%) and
19 of 20 in control logic (95%), with line coverage at 99.2% and branch
coverage at 98.7% (run ``mutants_mut`` on commit ``62fa0a3``).

Three mutants survive and are listed as weaknesses of the bench:

* 0 (``~credit_taken`` in the channel credit check) appears equivalent,
  because the candidate mask already excludes a source that is ready in
  that cycle; it was not proved.
* 9 (``staged`` in the AHB-Lite request) only moves a write from 6 to 5 wait
  states, which the specification's range of 5 to 9 allows.
* 109 (lane 1's hazard bit) needs a lookup that meets the sweep's write of
  its index within two cycles; the walk's timing is not visible at the ports,
  so the bench has no exact expectation for such a race.
