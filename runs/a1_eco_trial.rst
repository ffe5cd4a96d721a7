A1 metal-only trial
===================

Both late changes were made by ``make a1`` on a copy of a routed A0 database,
built by ``make final`` at commit ``78b86e4`` (the checkout stood at ``09b806f``
when this record was written). Change 2 ran first and change 1 on its result,
as ``flow/a1.mk`` orders them. Each stage picks free spares by their Liberty
function, takes the signals it needs from nets that it finds by their logic
function, routes the changed nets on M2 to M7 with every other net held, and
stops if any cell, any other net or any M1 wire differs from the start. Timing
was taken by ``make a1-timing``, one session for each corner and mode.

Both stages ended with no router violation, and the final check of the A1
database found none either. The A1 netlist (``final.v``) was proved equal to
the A1 sources (both patches applied) by the project's equivalence job:
``Verdict: EQUIVALENT (exit 0)``. The scan shift passed on the A1 netlist, with
chain 8 now 1,207 flops long and inverting.

Change 2 closes. Change 1 misses setup at SS by up to 428 ps, and cannot close
in this form, as shown below.

Results
-------

Worst slack of the whole design (ps). Setup is at SS and FF, hold at FF and SS.

.. list-table::
   :header-rows: 1

   * - Check
     - A0 start
     - After change 2
     - After change 1 (A1)
   * - Setup, func, SS
     - +8.1
     - +8.1
     - -427.8 (TNS -1,235.9 ns)
   * - Setup, func, FF
     - +222.7
     - +222.8
     - +180.1
   * - Setup, shift, SS
     - +602.8
     - +602.9
     - +602.9
   * - Hold, func and shift, FF
     - +13.4
     - +6.6
     - +6.6
   * - Hold, func and shift, SS
     - +37.7
     - +37.7
     - +37.7

Worst slack through the changed logic in the A1 database (ps). Every shift
path through it has more than 8.6 ns of setup slack.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, SS, func
     - Hold, FF, func
   * - Flag set: denials and log full to the flag
     - +286.8
     - +165.1
   * - Flag clear: STATUS write and data bit 5 to the flag
     - +9.6
     - +251.4
   * - Flag held: the flag to its own input
     - 
     - +61.5
   * - Flag read: the flag to ``hs_rdata[5]``
     - +283.8
     - 
   * - Read multiplexer through the new gate to ``hs_rdata[5]``
     - +120.2
     - +104.9
   * - Scan link into and out of the flag
     - 
     - +6.6 and +17.1
   * - Lane 0 hit (index compare, merge gate)
     - -303.9
     - +136.5
   * - Lane 0 hit (sweep write valid)
     - -188.4
     - 
   * - Lane 1 hit (index compare, merge gate)
     - -427.8
     - +146.0
   * - Lane 1 hit (sweep write valid)
     - -285.4
     - 

In A0 the same endpoints had +120.7 ps (lane 0, ``u_missq.mq_room[0]``) and
+144.6 ps (lane 1) through the hit, so change 1 costs 425 and 572 ps there.

Change 2
--------

The flag is ``spare_errlog_SDFHx1_0``, on clock leaf
``clknet_leaf_113_clk_core`` beside the error log. Its next state is
``OA22(core out of reset, lost, ~clear & flag)`` and the loss is
``OA22(either lane denies, log full, both lanes deny)``. The read data bit 5
is ``AO22`` of the old read multiplexer output and ``~select & ~flag``. The
flag joins the scan chain ahead of
``u_egress.g_channel[2].g_slot[1].entry_req[15]``, 2.1 um away, because no
link on its own leaf was free of M1 wire.

The first try tapped the log-full, STATUS-write and data-bit nets directly,
with branches of 124 to 178 um. The one on the log-full net loaded an INVx1
that also feeds the A0 read multiplexer (39.9 fF, slew 501 ps), and left
``hs_rdata[5]`` at -172.5 ps. A spare buffer beside the
driver of each far net now takes the value and drives the long way, and the
flag drives the read path through a buffer of its own. The change then costs
nothing at SS, and hold drops from +13.4 to +6.6 ps on the new scan link.

It uses 15 spares: 1 SDFHx1, 6 BUFx2, 4 NOR2x1, 2 OA22x2, 1 NAND2x1 and
1 AO22x1. The 15 new nets have 958 um of wire, the 10 A0 nets that gained or
lost a pin 563 um.

Change 1
--------

Each lane compares its eight index bits with XNOR2 gates and reduces them
with NAND2, NOR2 and NAND2 to ``index differs``. A spare buffer drives that
signal to the lane's merge gate, ``OA22(~hazard, index differs, no sweep
write)``, which now feeds the logic that read ``~s4_hazard``. On the hit path
itself only the OA22 is added. The compare sits beside the compared registers
(x about 310 um for lane 0, 269 um for lane 1), and the hazard and hit logic
at x about 205 um, so the compare reaches the merge over 86 to 134 um of wire.

The worst path, lane 1::

  386.5  u_sweep.next_idx[1][7]$_DFFE_PP_/CLK
  512.8  u_sweep.next_idx[1][7]$_DFFE_PP_/QN
  691.7  _061005_/Y (INVx1, 22.2 fF, slew 340 ps)
  866.8  spare_lane0_NAND2x1_40/Y (XNOR2, NAND2, NOR2, NAND2)
  945.2  spare_lane0_BUFx2_8/Y (85.6 um)
 1036.2  spare_row1_6_OA22x2_21/Y
 1624.5  u_missq.g_entry[6].stored_req[243]$_DFF_P_/D
 1196.7  data required time
 -427.8  slack (VIOLATED)

The A0 logic from the hit to this endpoint takes 588 ps, so the merge gate's
output would have to settle about 95 ps after the sweep index register's
clock-to-output. No compare of eight bits and 100 um of wire fits in that,
whatever spares it uses. The tap on an A0 INVx1 costs a further 100 ps of
slew. The register's own output net lost M1 wire when it was tapped in an
earlier attempt, so the stage no longer taps it.

It uses 40 spares: 16 XNOR2x1, 12 NAND2x1, 4 NOR2x1, 2 OA22x2, 5 BUFx2 and
1 INVx2. The 40 new nets have 706 um of wire, the 38 A0 nets that gained or
lost a pin 2,124 um.

Proposed fix
------------

Compute the commit-cycle compare one cycle early and register it with the
hazard bit: ``s4_hazard <= s3_hazard | s3_swept | (sweep write valid next
cycle & (sweep write index next cycle == s3_req.handle[12:5]))``, with the
next cycle's valid and index taken from the input nets of ``s1_sweep_slot``,
``write_pending`` and ``next_idx``. The hit path then gains no gate, and the
compare has a whole cycle into the hazard register. The RTL patch must be
written in that form, and the bench must show that it equals the
specification's behaviour. The hazard register sits behind the commit stage's
clock gate, so the early compare holds while the stage holds, and the bench
must show that this is not seen at the ports.

While A0 is still open, a spare group of at least 16 XNOR2 and 12 NAND2 beside
``u_sweep.next_idx`` and the lanes' ``s4_req`` handle registers, and another
beside the hazard registers, would shorten the taps. That alone would not
recover the 430 ps of the commit-cycle form, and no margin of that size can be
kept on the hit endpoints at 909 ps.

Routing
-------

With every other net held, the router found no way into some spare pins
(mostly XNOR2x1 outputs and pins under the tie nets' M2 wire). The stage then
takes the attempt back, sets those spares aside and plans again. Change 1
needed 6 attempts, change 2 needed 4. Where a tie net or a tapped net lost M1
wire in an attempt, it is held, or no longer tapped, in the next. The pins
that came off the tie nets leave their vias and dead stubs behind, which the
stage removes from the tie net's wire before the route, so that no tie net is
routed again.

What was not checked
--------------------

* The sign-off command's ``frozen`` check could not read the start database:
  ``openroad exited with 1: Error: incompatible database schema revision
  0.139 > 0.129``. It needs the A0 DEF as its start.
* No GDS XOR below V1 was run; the stages compare every M1 shape of every
  net and every cell's master and place with the start.
* The trial started from a database of the build at ``78b86e4``, not from the
  frozen A0 database.
* Timing used the layout tool's extraction. Sign-off's own slack check was not
  run.
