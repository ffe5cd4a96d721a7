Faults in the late changes
==========================

The sign-off command draws its mutants at random, and no draw on A1's RTL
landed on change 1's compare or change 2's flag. Seven faults in that logic
were therefore planted as ``[[fault]]`` entries of the A1 configuration, each a
patch of the patched A1 sources (``tests/cases/faults/``), and judged with
``signoff run signoff/dorsten_cbu_a1.toml --only faults``.

.. list-table::
   :header-rows: 1

   * - Fault
     - First run (bench of ``f05a25f``)
     - Bench of ``15e2907``
   * - commit-cycle compare dropped
     - bench, race: lookup 3 before the write gave GRANT
     - the same
   * - revoke decision not announced one cycle ahead
     - survived
     - bench, paced race: no free slot for the write
   * - look-ahead compares this cycle's write index
     - survived
     - bench, paced race: no free slot for the write
   * - two denials in one cycle leave the flag clear
     - bench, regs: ERR_OVERFLOW reads 0
     - the same
   * - denial in the release cycle leaves the flag clear
     - bench, regs: denial neither logged nor flagged
     - the same
   * - clear wins over a drop in the same cycle
     - survived (bench)
     - lane checks: a_drop_sets_flag
   * - flag and ERR_VALID swapped in STATUS
     - bench, regs: STATUS.ERR_VALID against ERR_INFO.VALID
     - the same
   * - caught
     - 4 of 7
     - 7 of 7 (704 s)

The two change-1 survivors differ from the RTL only in the cycle of a revoke
decision, when the sweep's next-cycle write state announces a write that is not
yet pending. The race test gave the sweep a slot only by starving the devices,
so the write always waited as pending first. The paced race (commit
``15e2907``) leaves one slot in 2 to 6 free and holds the bank's walk back
until the other bank's walk has ended. The sweep then took the slot of its
decision cycle with a lookup in S3 for periods 2, 4, 5 and 6 in both banks,
and the bench catches both faults at periods 4 to 6 from the ports alone. At
period 2 a later free slot fits the verdicts as well, so that case is
caught only by the lane assertion.

A clear in the cycle of a drop lies inside the window around a clear in which
the interface allows either outcome at the ports, so no port-level test can
see which one won. That fault is judged by the assertion bound into the error
log (``make lane-checks-bench`` on the A1 tree), which the fault entry runs as
its command.
