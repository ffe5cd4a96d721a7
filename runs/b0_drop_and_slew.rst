B0's static drop and clock-pin slew: causes and attempts
========================================================

B0's layout with the mend of the slave's outputs in reset failed its whole
sign-off run on the static IR drop (3.05% on VDD, 3.39% on VSS against 3%)
and on one register clock pin's slew (``u_regs.tag_base_lo[5]``, 77.3 ps at
TT against 60 ps) (``runs/signoff_b0_mend.rst``). This record gives the
cause of each, read on that layout, five attempts that laid the layout out
again from the tree on, and the mend that ``make b0`` now makes on the
routed design instead (commit ``626b8fa``), which leaves the placement and
the tree as they were. The attempts' scripts stay in the tree with their
settings off (``flow/b0.mk``).

Causes
------

*Drop.* The worst nodes lie in the channel between the tag-bit cache's way 3
tag macro (halo edge at x = 110.37 um) and bank 0's data macro (halo edge at
x = 118.75 um), which way 3's line macro closes at the top (y = 43.39 um).
The channel's single M5 strap of each rail is fed from the M8 straps only
up to about y = 26 um; the next M8 pair lies above the line macro. The drop
map of the failed run (``ir/VDD.voltage.csv``) reads at most 3.6 mV in the
channel up to y = 28 um, then 7 to 11 mV at 28 to 32 um, 13 to 16 mV at 32
to 36 um and 20 to 24 mV from 36 um to the closed end, where the clock tree
had put a cluster of clock buffers and gates. No other channel of the
floorplan is closed at one end and this narrow.

*Slew.* ``u_regs.tag_base_lo[5]`` was placed in the same channel, at
(112.8, 6.5) um, while its gated leaf's buffer and the other 31 registers of
``TAG_BASE_LO`` lie at x = 66 to 78 um. The router took its clock wire round
way 3's tag macro on M7 and M6 (up to y = 52 um and back), and the flow's
own timing on extracted wires gave the pin 79.5 ps at SS, 44.0 ps more than
the leaf buffer's output. The next worst pin's wire added 15.1 ps. Since
the wire's share does not shrink at TT as the cells' share does, this one
pin broke the limit at TT.

Attempts
--------

Each was built with ``make b0 THREADS=4`` and judged by sign-off runs
limited to single checks (``signoff run signoff/dorsten_cbu_b0.toml --only
... --out build/signoff/NAME``), not by a whole run. Clock-pin slews and
arrivals below are read from those runs' timing tables
(``timing/MODE/CORNER/sta.tsv``); the clocks check itself, which follows the
constraint audit, did not report in any of them.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Drop, VDD / VSS
     - Clock pins over 60 ps at TT
     - Other
   * - 1: keep-out over the channel's closed end (x = 110.48 to 118.64 um
       between the rows' end cells, y = 26.4 to 43.39 um; 485 cells moved
       out before the tree), and a buffer at each register clock pin whose
       slew at SS exceeded its driver's by more than 20 ps (29 pins)
     - 2.26% / 2.35%, worst at way 3's and way 1's tag macros (run
       ``--only ir,clocks``, which failed only on the pending row that
       nothing now fails under)
     - 11, up to 74.4 ps, all tracker burst registers on leaves with 130
       to 190 um of routed wire; their leaf buffers, several in slower
       flavours, gave 55 to 88 ps at SS
     - setup +11.1 ps, hold +5.4 ps in the flow's own timing
   * - 2: attempt 1 with a buffer at each register clock pin over 65 ps at
       SS instead
     - not judged
     - not judged
     - 123 buffers; the routed repair left hold at -41.4 ps at three
       endpoints in the flow's timing, and two rounds left 205 to 253 router
       violations
   * - 3: attempt 2 with the tree builder aiming at 45 ps instead of 60
     - 2.26% / 2.35% (run ``--only slack,electrical,ir``)
     - none; at most 50.9 ps (64.3 ps at SS)
     - 1,476 clock buffers against 1,181; slack and electrical passed
       (setup +8.3 ps at SS, hold +11.1 ps at FF); only 9 pins needed a
       buffer; but ``clk_core``'s register arrivals at SS spread from
       346.5 to 411.5 ps (the tracker's entry 23 branch late at 406 ps),
       65 ps against the plan's 40 and the clocks check's skew limit
   * - 4: attempt 2 with the band's slew bound at SS lowered from 80 to
       60 ps
     - not judged
     - not judged
     - 185 pins over 65 ps at SS after routing; the buffers' incremental
       route left 118 violations and shorts, and the stage stopped on them
   * - 5: the keep-out with a bound on the span of each leaf's registers
       (``B0_CLOCK_SPAN``, the tree builder's largest cluster diameter) of
       60, 45 or 35 um, the tree's aim and band as before, no buffers
     - not judged
     - not judged
     - in the flow's own timing at SS: 60 um spread ``clk_core`` over
       51.5 ps at the tree stage (the tracker's entry 7 branch late); 45 um
       over 35.8 ps at the tree stage but 85.7 ps once routed and repaired
       (entry 5's branch 67.3 ps after the mean); 35 um over 35.1 ps on
       the first global route. Each was stopped there, 35 um when the mend
       below was chosen

Attempts 2 to 4 ran on the scripts as committed, with the settings
``B0_KEEPOUT="110.366 26.4 118.746 43.392"``, ``B0_CLOCK_PIN_SLEW=65`` and,
for attempt 3, ``B0_CLOCK_MAX_SLEW=45`` (attempt 4: ``B0_BAND_SLEW=60`` on
make's command line). Attempt 5 ran with the same keep-out, no clock-pin
buffers and ``B0_CLOCK_SPAN`` (commit ``626b8fa``, with the hooks of
``eb16de3``). Attempt 1's buffer rule, the slew over the driver's, was
replaced by the pin's own slew before commit and is not in the tree.

Reading
-------

The keep-out answers the drop: with the closed end empty the worst nodes
move to the tag macros' own pins, 2.26% and 2.35%. The slew follows from
the tree, not from the keep-out as such: moving 485 cells re-placed the
tree, and the builder, which aims at 60 ps on estimated wires, left several
tracker leaves that read 80 to 107 ps at SS once routed. Buffers at single
pins mend a few long wires but not slow leaves, and a sharper aim for the
whole tree gives up the skew. Bounding the leaves' span gives up the skew
too: each tracker entry's burst registers lie across most of the core (the
gated branch of entry 32 on the mended layout feeds leaves from x = 50 to
157 um), so smaller leaves there change those branches' depth and delay
against the rest of the tree. Every tree built anew thus traded one limit
for another, while the mended layout's tree met skew, band and slew but
for one register.

Mend on the routed design
-------------------------

``make b0`` therefore keeps the mended layout's placement and tree, and
mends both causes on its routed design, at the start of the routed repair
(``flow/b0_channel.tcl``, settings ``B0_FEED_BOX`` and
``B0_CLOCK_PIN_MOVE`` in ``flow/b0.mk``):

* *Drop.* Each supply's M5 strap in the channel's closed end gets one more
  feed: a piece of M8, 1.6 um wide, halfway between the strap's last M8
  feed and the next M8 strap of its supply (VDD at y = 38.8 um, VSS at
  36.2 um), joined to the M9 strap of the same supply that crosses the
  channel (VDD at x = 116.82 um, VSS at 113.62 um), with copies of the
  via stacks of the strap's own feed below. The 43 signal nets whose
  wires on M5 to M7 lay within 0.2 um of the new via stacks are routed
  again.
* *Slew.* A register whose clock pin's slew at SS exceeds its driver's by
  more than 30 ps moves to the free place nearest the middle of its
  leaf's other clock pins, and its nets are routed again. On this layout
  that is ``u_regs.tag_base_lo[5]`` alone (79.5 ps, 44.0 ps over its
  driver's), moved from (112.81, 6.48) to (73.93, 9.45) um beside the
  other 31 registers of ``TAG_BASE_LO``.

The incremental route of the 48 nets ended with no violations, and the
routed repair then ran as before. In the flow's own timing after the
repair, setup was +15.0 ps and hold +12.8 ps at their corners, and
``clk_core`` spread over 37.3 ps at SS (36.5 ps on the mended layout). A
trial build with these settings (``make b0 B0_BUILD=build/b0_feed``, the
same route stage's database byte for byte as the mended layout's) was
judged by ``signoff run signoff/dorsten_cbu_b0.toml --only
slack,electrical,ir,drc,grid,routing`` with its own output folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ir
     - drop 2.25% on VDD (at way 3's tag macro, (105.11, 24.14) um) and
       2.35% on VSS (at way 1's tag macro); the only failed item was the
       pending row that nothing then failed under
   * - slack
     - passed, 39 of 39: setup +20.4 ps, hold +12.7 ps
   * - electrical, grid, routing, drc
     - passed (DRC on 84 of the die's 420 windows, as the command draws
       them)
   * - clock-pin slew at TT, read from the run's timing tables
     - at most 59.1 ps (``u_tracker.g_entry[2].burst_q[39]``, untouched by
       the mend; 59.3 ps on the mended layout), against 60 ps

The whole sign-off run of the layout that ``make b0`` builds with these
settings gave SIGNOFF PASS (``runs/signoff_b0_channel.rst``).
