The AHB-Lite slave's outputs in reset
=====================================

AHB-Lite asks every slave to hold HREADYOUT high while HRESETn is low, and
the reset may be asserted between clock edges. A0's slave drove
``ahb_hreadyout`` and ``ahb_hresp`` straight from its response registers,
whose reset is synchronous, so from an assertion of ``hresetn`` until the next
``hclk`` edge both kept their values, and at power-up they held whatever the
registers came up with. The first edge in reset could therefore sample HREADY
low.

The mend (``eco/reset_response_rtl.patch``) leaves the slave and its response
registers as they are and drives, where the slave's outputs meet the block's
ports, ``ahb_hreadyout`` as the register's output or the synchronized AHB
reset and ``ahb_hresp`` as the register's output and not that reset. The
patch is applied after the late changes in every change set, so A1, B0 and
C0 carry it. A0's tree and layout are frozen and keep the miss.

A first form renamed the registers inside the slave. The equivalence of A1's
metal-only layout, whose registers keep A0's names, with that RTL ended
undecided: 644 registers had no partner and the search used up its budget at
1412 s. With the registers' names kept, the same check passed in about 4
minutes.

The bench
---------

The locked bench checks ``ahb_hreadyout`` a picosecond after each assertion
of ``hresetn`` in the resets run, where ``hresetn`` is asserted alone in each
cycle of a ``SWEEP_START`` write, once ``HREADYOUT_HIGH_IN_RESET`` is 1.
``eco/reset_response_bench.patch`` sets it with the mend. ``make
reset-response-check`` runs the resets run on A1's copy with the mend, and on
the same copy with the mend's RTL patch taken back::

  reset response: resets run on the mended RTL
  reset response: exit 0, 0 misses, 1 passes
  reset response: resets run on the unmended RTL
  reset response: exit 1, 6 misses, 0 passes
  ERROR [cycle 4511] ahb_hreadyout 0 just after hresetn was asserted, 1 hclk cycles into a transfer
  reset response: passed with the mend, failed without it

The six misses are the assertions 1 to 6 ``hclk`` cycles into the write,
while its wait states hold ``ahb_hreadyout`` low; at 7 cycles the transfer
has ended. The sign-off command's bench passes on the mended RTL of A1
(16 of 16) and of C0.

Constraints
-----------

The new path from ``hresetn`` to the two outputs starts at no ``hclk`` edge.
Under the one-period bound of the reset inputs (909 ps, ``set_max_delay
-ignore_clock_latency``) the outputs' 1,000 ps budget leaves -91 ps of
required time before any cell: in A1's synthesis with the block's
constraints alone the worst slack came out -491.0 ps, against -317.5 ps with
the path handled. A bound up to the cells that drive the two ports instead
was refused by the layout tool's timer (an internal endpoint of a path delay
cuts every other path through that pin). ``constraints/ahb_reset_response.sdc``
drops the setup check of these two port paths alone, with its reason: the
outputs need only settle while ``hresetn`` is low, since the master is reset
by the same pin and the slave's synchronizer holds its reset for two edges
after the release. ``constraints/dorsten_cbu_a1.sdc`` reads it after the
block's constraints for A1 and B0, and C0's constraints read it too.

Laid out afresh, B0's and C0's synthesis builds the test-mode select of the
slave's reset synchronizer as an ``OA222x2`` whose consensus term the case
analysis cannot block, so the sign-off command's crossing search found
``hresetn`` reaching 19 registers of the slave. Their sign-off configurations
list it as they list the core reset's reach into the core's registers
(scheme ``other``, taken on its reason). With that entry the crossing check
passes on both layouts (8 of 8 items, ``--only crossings``).

A1: a metal-only stage
----------------------

``flow/eco_reset_response.tcl`` runs on the database after the two late
changes, whose stages keep the block's constraints and come out as in
release 1.0 (``eco_change1.def`` has release 1.0's A1 checksum
``211af038``). It takes a spare NAND2 and NOR2 from the group nearest the two
port buffers and feeds the port buffers from them; every input comes from a
net that already carries the value::

  eco: ~response ready on net _017893_, branch 8.5 um
  eco: ~response error on net _018150_, branch 9.3 um
  eco: AHB slave out of reset on net _022604_, branch 8.5 um
  eco: ~AHB slave out of reset on net _022605_, branch 9.8 um
  eco: spares nand2,nor2 from group row0_0, 15.0 um from 2.2 26.6
  eco: routing 8 changed nets on M2 to M7
  eco: spare spare_row0_0_NAND2x1_4 NAND2x1_ASAP7_75t_R at 16.79 23.09: A=_017893_ B=_022604_ Y=eco_ahb_hreadyout_in_reset
  eco: spare spare_row0_0_NOR2x1_14 NOR2x1_ASAP7_75t_R at 16.69 23.36: A=_018150_ B=_022605_ Y=eco_ahb_hresp_in_reset

The flow's own timing of the final database is that of the database before
the stage (SS ``func`` setup +4.9 ps on lane 1's hazard input, FF hold
+8.9 ps). ``make a1-equivalence`` proves A1's final netlist equal to A1's
RTL with the mend. A0's final files were rebuilt on this machine from an
empty build folder with release 1.0's checksums (DEF ``e67e4053``, GDS
``6f9007d2``).

B0 and C0: new layouts
----------------------

Both are built by their unchanged flows from the mended RTL. C0's also
carries the lengthening of a short clock tree and its own allowances
(``runs/c0_hclk_trials.rst``); on this netlist ``hclk``'s tree came out
within 1.3 ps of its target after the flavours, so no buffer was added.

.. list-table::
   :header-rows: 1

   * - Figure (flow's timing unless named)
     - B0
     - C0
   * - Placed setup at SS
     - -79.1 ps (at 0.909 ns)
     - -37.4 ps (4.5% of 0.833 ns)
   * - Final setup / hold
     - +13.5 / +7.4 ps
     - +24.7 / +7.1 ps
   * - Cell area (own check)
     - 12,611.1 um2 (goal 12,800)
     - 13,084.0 um2 (goal 13,189.7)
   * - Own check: ``clk_core`` skew at SS, mean against A0's at SS / TT / FF
     - 34.9 ps; -6.9 / -4.4 / -1.5 ps
     - 39.0 ps; -4.1 / -2.9 / -2.2 ps
   * - Own check: ``hclk`` mean against A0's at SS / TT / FF
     - -5.6 / -5.5 / -5.6 ps
     - -1.2 / -3.6 / -4.9 ps
   * - Utilization, SLVT share, spare cells (own checks)
     - passed
     - passed
   * - Equivalence of the final netlist with the RTL
     - passed
     - passed
   * - Crossings (``--only crossings``)
     - 8 of 8
     - 8 of 8

Views against A0's
------------------

The views comparison (``make b0-views``, ``make c0-views``) lists at every
corner of both new layouts five arcs that differ in kind from A0's: the
mend's arcs from ``hresetn`` to ``ahb_hreadyout`` (negative unate) and to
``ahb_hresp`` (positive unate), each also written with its ``sdf_cond``,
and a fall constraint of ``hresetn``'s setup check to ``hclk`` that A0's
model lacks, from the consensus term of the slave's reset synchronizer. The
comparison counted them as faults. It now takes the differences listed in
``flow/views_expected_reset_response.txt``, each with its reason, out of its
faults, and fails where a listed one is not found; the list applies where
the candidate is named B0 or C0. Runs of ``make compare-views-SS``:

* B0's and C0's views at SS, TT and FF: all five found at each corner; each
  comparison then fails only on its output transitions, B0's and C0's
  known miss.
* A0's views compared with themselves under the list: ``Expected
  differences ... 0 found`` and five faults ``expected difference not
  found``.
* A list whose line has no reason: ``FAIL: ...: a line needs 'difference |
  reason'``; a list naming an arc that the models do not have: that line's
  ``expected difference not found`` beside the five unlisted faults.
