C0's RTL changes and placement trials
=====================================

C0's timing patches were judged at placement, through C0's flow (B0's stages
at C0's constraints), before any routing decided on them. Each trial below is
``make c0-place`` with the patches named, timed by the flow's placement stage
(placement estimates, ideal clocks, SS, ``func``) and sorted with ``make
c0-place-paths``. The routed figures are the flow's own timing after the
routed repair (``eco``) and at the final stage, not the sign-off's.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Patches
     - Synthesized cells / registers
     - Placed worst setup / failing endpoints / TNS
     - Routed (flow), setup / hold
   * - 0
     - none (A1's RTL)
     - 57,388 / 18,181
     - -89.1 ps / 203 / -9.61 ns
     - -49.1 / +13.6 ps
   * - 1
     - first forms of the lane, notice and tracker patches (the notice
       registered only)
     - 57,744 / 18,713
     - +4.7 ps / 0 / 0
     - not routed
   * - 2
     - the notice patch with the fill's address sum and the replay pick,
       the tracker patch with the room picked last
     - 58,523 / 18,803
     - -71.1 ps / 32 / -0.94 ns
     - +21.0 / +7.3 ps
   * - 3
     - trial 2 with the lane's bounds compares as trees of bit pairs (the
       patches as committed)
     - 58,680 / 18,803
     - -49.7 ps / 31 / -0.35 ns
     - +22.9 / +8.5 ps

Trial 0 fails where B0's layouts do: the tag change notice into the
validator, the miss queue and the fill master (-89.1 to -78.4 ps, 133
endpoints), ``rst_core_n`` into the ready outputs (-46.7 ps), the tracker's
marks (-42.2 ps) and the lanes (-35.0 ps). Routed, it stays 49 ps short.

Trial 1 met every endpoint at placement. Its notice patch only registered the
notice; the next forms of the notice and tracker patches also registered the
fill master's address sum and the replay pick and picked the tracker's room
last, which removed paths that trial 1's placement had met narrowly.

Trial 2 moved the lanes' S5 bounds compare into first place (-71.1 ps,
``s5_base`` to ``s6_request`` through 25 levels, 752 ps of cells): with the
saturation of base and top moved into S5, synthesis built the two 48- and
49-bit compares as long chains. Trial 1 had met the same RTL, so the
structure that synthesis picks moves this path by tens of ps. The patch
therefore writes both compares as trees of bit pairs (``less_than`` in the
package, which the tracker's range compares use too).

Trial 3 leaves only port paths beyond -10.4 ps at placement: ``rst_core_n``
and the core reset synchronizer's register into the device and memory ready
outputs (-50.1 ps, 15 endpoints, up to 442 um of wire), which the one-period
bound from the reset input and the output budget of 410 ps leave 423 ps. The
placement stage does not buffer them; from the tree on they meet (+11.2 ps
worst at the tree stage, +53.7 ps at the final stage). The placed worst is
6.0% of the period against the aim of about 5%; without those paths it is
1.2% (-10.4 ps, the tracker's room from the completion keys).

Paths before and after
----------------------

B0's routed layout at 0.833 ns against C0's (trial 3) placed and routed
layouts, worst setup slack of each group in the layout tool's timer at SS:

.. list-table::
   :header-rows: 1

   * - Paths
     - B0 routed
     - C0 placed
     - C0 routed
   * - ``memtag_*`` into the validator, the miss queue, the fill master and
       the tag-bit macros
     - -55.7 ps
     - met (none under 0)
     - none under +60 ps
   * - Lane bounds stages (S3 to S6)
     - -58.2 ps
     - met
     - +22.9 ps (``s2_req`` to ``s3_base_decrement``)
   * - Sweep range into ``s4_hazard``
     - -55.6 ps
     - met
     - +52.5 ps
   * - Tracker rank, mark, room and free count
     - -38.5 ps
     - -10.4 ps
     - +56.7 ps (completion port into ``cpl_same``)
   * - Miss queue replay pick
     - -34.8 ps
     - met
     - none under +60 ps
   * - ``rst_core_n`` and the reset synchronizer into the ready outputs
     - met
     - -50.1 ps
     - +53.7 ps

The routed column lists every endpoint under +60 ps of C0's final layout
(88 endpoints, ``REPORT_SLACK_LIMIT=60``); the worst of them are the lanes'
S2 decode corrections (+22.9 ps), the ingress hold gates' enables from the
device valids (+30.8 ps), the ingress credit counters (+35.8 ps) and the
sweep's next index (+42.4 ps).

Checks of the RTL
-----------------

On the committed patches, with both change sets:

.. list-table::
   :header-rows: 1

   * - Check
     - A1's function (change 1 and change 2)
     - Without change 1
   * - Bench at 0.833 ns (``make c0-bench``)
     - PASS, 16 of 16 items; 2.0 checks a cycle, lone hit 7 cycles
     - PASS, 16 of 16 items; the same figures
   * - Bound assertions (``make c0-lane-checks``) and their controls
     - passed; the hazard and overflow controls fired
     - passed; the hazard control fired
   * - Four-state reset check (``make c0-reset-xcheck``)
     - PASS
     - not run
   * - Ports against A1's cycle for cycle in the hit windows (``make
       c0-compare``)
     - PASS: 2,043 cycles, 1,599,669 output bits
     - PASS: 2,043 cycles, 1,599,669 output bits
   * - The same with a hit stage added to a copy (``make
       c0-compare-control``)
     - fails on the ports, as it must
     - not run
   * - Through placement, and the placed netlist proved equal to the RTL
       (``make c0-equivalence``)
     - passed; placed setup -49.7 ps (trial 3)
     - passed; placed setup -39.4 ps, 58,799 synthesized cells

A1's RTL itself, before any patch, passed the bench at 0.833 ns with the same
figures (16 of 16 items), so the bench judges C0 unchanged.
