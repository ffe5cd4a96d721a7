Dorsten-CBU specification
=========================

Dorsten-CBU is the capability-checking DMA bounds unit of one PCIe
root-complex group in a memory-safe server SoC. Every DMA read and write of the
group passes through it as an AXI4 AR or AW transfer whose user field carries
a 128-bit compressed capability and the handle of the capability's tagged copy
in memory. The unit validates the capability, checks the burst against its
bounds, permissions and sealed flag, and passes the request on to the mesh
stop, granted or marked denied. Software revokes capabilities with a sweep
over the unit's capability cache. The SoC has four instances.

The block is implemented flat as ``dorsten_cbu`` in ASAP7 at 1.1 GHz, with
about 49,000 placed cells and 12 SRAM macros. Revision A0 is signed off first;
revision A1 is a metal-only respin of it that uses spare cells.

What is seen at the ports and registers is specified in *Dorsten-CBU
interface*. The units and the signals between them are described in
*Dorsten-CBU microarchitecture*. How the block is connected in the SoC is in
*Dorsten-CBU integration*.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Contents
   * - Ingress and arbiter
     - ``u_ingress``
     - Eight source registers (four ports, AR and AW) and the admission
       arbiter, which picks one source a bank a cycle before the handshake
   * - Steering
     - ``u_steer``
     - Two one-hot payload multiplexers, one for each lane
   * - Check lanes
     - ``g_lane[0].u_lane``, ``g_lane[1].u_lane``
     - Tag and capability compare, bounds decode, burst range, verdict
   * - Capability cache
     - ``u_capcache``
     - Two direct-mapped banks of 256 entries, each a 256x64 tag macro and a
       256x128 data macro
   * - Miss queue and validator
     - ``u_missq``
     - Queued misses and the requests ordered behind them, validation from
       memory, replay
   * - Tag-bit cache and fill master
     - ``u_missq.u_tagcache``, ``u_missq.u_fill``
     - Four ways, each a 256x64 line macro and a 256x32 tag macro; a 128-bit
       AXI4 read master
   * - Revocation sweep
     - ``u_sweep``
     - Epochs, the walk over both banks, the tag-bit flush, the done rule
   * - Burst tracker
     - ``u_tracker``
     - ``TRACKER_DEPTH`` entries of granted bursts that have not completed
   * - Egress
     - ``u_egress``
     - Eight channel queues of four places, one a memory-side channel
   * - Registers, error log, AHB-Lite slave
     - ``u_regs``, ``u_errlog``, ``u_ahb``
     - Core registers in ``clk_core``, AHB-Lite slave in ``hclk``, joined by a
       four-phase handshake

Hit pipeline and latency
------------------------

The arbiter picks a source one cycle before its handshake, so an accepted
request is already granted a bank slot and never waits inside the unit. The
hit path then takes seven cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - arrival
     - handshake, payload captured in the source register
   * - 1
     - steer
     - payload multiplexed into the lane, bank macros addressed
   * - 2
     - read
     - tag and data macros read, outputs registered
   * - 3
     - compare
     - tag and 128-bit compare, decode begins
   * - 4
     - commit
     - hit or miss decided, base and top ready
   * - 5
     - check
     - verdict and reason
   * - 6
     - egress
     - channel queue written, tracker entry allocated or denial logged
   * - 7
     - out
     - valid at the memory side

The requirement is a verdict within 10 cycles of arrival, so three cycles are
left for stages that long wires may need.

Sizes and margins
-----------------

Each admission reserves its place in every structure it will use, so that the
lanes never stall. The depths follow from the time a reservation is held at
full throughput (two requests a cycle).

.. list-table::
   :header-rows: 1

   * - Structure
     - Held from, to
     - Cycles
     - Depth
   * - Miss queue
     - pick to commit, plus four queued misses
     - 5
     - 2 x 5 + 4 = 14 (``MISSQ_DEPTH``)
   * - Channel places
     - pick to memory-side handshake, one source at most every third cycle
     - 9
     - 4 a channel (``EGRESS_DEPTH``)
   * - Burst tracker
     - pick to completion, completions 8 cycles after issue
     - 17 to 19
     - at least 38 measured; ``TRACKER_DEPTH`` 40

The tracker's floor was measured with the workload run: 37 entries give 1.954
verdicts a cycle, 38 give 2.000. A completion is registered before it frees
its entry, and a reservation is held from the pick, so an entry is held about
19 cycles rather than the 17 counted above. ``TRACKER_DEPTH`` is 40, two
entries above the floor, so that completions a cycle or two later than 8 do
not cut the throughput.

Size
~~~~

The first synthesis of the full RTL gives 57,238 cells and 18,180 registers
against the planned 37,300 cells and 14,500 flip-flops, with 9,435 um2 of
cells (the plan estimated 8,300 um2 after placement). The count is over the
plan because every structure reserves at admission: the channel queues hold
four places of 84 bits each (2,770 flip-flops against 1,400), and the miss
queue (15,600 cells) and tracker (17,100 cells) write each entry from either
lane through a two-way multiplexer. A tracker entry costs about 430 cells
rather than 250. At the floor of 38 entries the tracker would be about 860
cells smaller; no depth in the accepted range brings the placed count near
49,000, so the planned size is corrected to the measured one and the design
is neither padded nor cut.

The specification's limits set ``cells`` to 98,000. That figure is a
ceiling, twice the planned 49,000 placed cells, because synthesis settings
alone move the count by half. It is not the planned size, and a count under
it is not a miss against the plan.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 2 x 16.72 x 84.0 + 6 x 16.72 x 42.0 + 4 x 8.36 x 42.0
     - 8,427 um2
   * - Cell area (estimate)
     - 37,300 synthesized cells, 15 to 25% added by placement and the tree
     - about 8,300 um2
   * - Core area
     - (8,300 + 8,427) / 0.50 starting utilization
     - about 33,500 um2
   * - Outline
     - height set by the 84 um data macro; width = area / height
     - about 390 x 90 um, 4.3:1
   * - North edge
     - 8 channels x 257 pins over the 250 um central region on M5 (48 nm
       pitch) and M7 (64 nm pitch), 9,100 tracks
     - 2,056 pins, one in 4.4 tracks
   * - South edge
     - 8 x 85 memory side, 184 fill, 20 completions, 40 tag notices
     - 924 pins
   * - West edge
     - 87 AHB-Lite, 4 clocks and resets, 34 scan
     - 125 pins
   * - M6 tracks over a data macro
     - 84 um / 64 nm
     - 1,312, of which 60% (787) are budgeted
   * - Spare cells
     - 3% of the cell area in 29 groups: two rows of 13 at a quarter and
       three quarters of the height, 31.4 um apart (the 408 um core at the
       32 um pitch setting), and one group beside each lane and the error log
     - farthest core point 27.4 um planned, 28.1 um measured

Floorplan
---------

The die is about 90 um high and 390 um wide. Over a macro only M6 runs east to
west (M5 and M7 are vertical, the macros block M1 to M4, and M8 carries
power), so every wide bus stays inside one central region between the two
data macros, and only narrow buses cross a macro column.

.. list-table::
   :header-rows: 1

   * - x (um)
     - Contents
     - Edge pins
   * - 0 to 25
     - AHB-Lite slave, reset synchronizers
     - AHB-Lite, clocks, resets, scan (west)
   * - 25 to 105
     - tag-bit cache: four columns, each way's line macro over its tag
       macro, pins facing the fill logic; fill master
     - fill master (south)
   * - 105 to 122
     - bank 0 data macro, pins facing east
     -
   * - 122 to 372
     - central region: source registers under the device pins, arbiter and
       steering in the middle, lane 0 beside bank 0 and lane 1 beside bank 1
       with each bank's tag macro in its lane's half facing the lane, miss
       queue and validator, register file and error log, sweep, tracker and
       egress over the memory-side pins
     - device ports (north); memory side, completions, tag notices (south)
   * - 372 to 389
     - bank 1 data macro, flush with the east edge, pins facing west
     -

Every macro pin edge has a channel of at least 10 um in front of it for hold
buffers. A tag-bit column's line macro stands 0.54 um above its tag macro,
because abutted macros left the lowest line-macro pin too close to the tag
macro for the router. Macros are placed R0, MY, MX or R180, never turned by 90 degrees.
The buses that cross a column are the validator's tag-bit and fill-data path
over bank 0 and the tag-bit columns (about 200 signals) and the AHB-Lite
handshake (about 70), each within 60% of the M6 tracks over the column.

The kit's memories have LEF views and no layout, so the GDS keeps them as
empty cells, which sign-off reads as black boxes taken as their LEF pins.

Signals route on M1 to M7. The power grid has followpin rails on M1 and M2,
an M5 and M6 mesh between the macros, and M8 (horizontal) and M9 (vertical)
straps that carry the current; the block's supply pins are its M9 straps.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 0.909 ns (1.1 GHz)
     - everything but the AHB-Lite slave
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - AHB-Lite slave, interrupt synchronizer

The clocks are asynchronous. Only the register handshake (request,
acknowledge and the data they qualify), the interrupt level, each domain's
reset state and the two resets cross between them, each through a two-flop
synchronizer or as data held stable under a synchronized qualifier.

The plan was a ``clk_core`` trunk along the die's centre line, on a
non-default rule with LVT buffers, to tap buffers about every 60 um, with the
tree builder's leaves below the taps. The farthest register is about 490 um
of wire from the clock pin, so the targets at the slow corner are a skew of at
most 40 ps and an insertion delay of at most 450 ps. Built on the placed
design, the trunk left the 126 gated branches about 150 ps behind the
registers on the taps (a spread of 420 ps), so the clock is built by the tree
builder over the whole net instead, with LVT buffers, a non-default rule on
its root nets and clock wires estimated on M5. The macros' clock pins are
taken off the clock before the tree and hung on the register tree after it,
and the layout tool then evens out the trees. On the trial layouts of the
port, SLVT and scan-order record this tree has about 234 ps of insertion
delay and 58.2 ps of skew at the slow corner, so the skew target is missed.
Both ends of the spread are gated branches (the validator's, early, and the
fill master's, late); the middle 98% of the clock pins lie within 38 ps.

In mode ``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode``
high. Full scan uses 16 chains, none mixing clocks and none ending on a
synchronizer's first stage. The chains are stitched by place after global
placement and ordered anew by clock leaf once the tree stands, keeping each
chain's flops and ends, so that most hops join two flops on one leaf and need
no hold buffer. Every register group of 16 bits or more is clock
gated, with the gate's test enable on ``scan_en``.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) the 909 ps period leaves about 730 ps
for logic and wire after 27 ps of setup uncertainty, 5% OCV on the data path
and on the uncommon clock path, the flip-flop's clock-to-output (about 85 ps)
and its setup (about 35 ps). A buffered wire costs about 60 to 70 ps per
100 um there, so a register-to-register path longer than about 150 um gets a
pipeline stage. Hold is checked at the fast corner with 8 ps of uncertainty.
SLVT cells stay at or below 28% of all cells. Synthesis and placement map to
RVT and LVT; from the spare cells on, repair may also take SLVT cells, about
5% of the cells on the trial layouts.

Port budgets are counted from the mean clock arrival at the registers: device
ports 410 ps, memory side 365 ps, AHB-Lite 1.0 ns (4.0 ns in shift).

Power
-----

Power at the typical corner is estimated at 75 mW, of which the macros take
21.2 mW (3.0 mW per 256x128, 1.8 mW per 256x64 and 1.1 mW per 256x32 macro).
The static IR drop limit is 3% of the 0.7 V supply (21 mV) on each rail.

Revision A1
-----------

Revision A0 is frozen at commit ``2824e91``, the last change of its layout
scripts, and was signed off from a clean checkout of ``b5919be``, whose
layout scripts are the same. That build's final database and GDS, which make
rebuilds byte for byte at the pinned thread counts, are the respin's start.

Revision A1 is a metal-only respin of the routed A0 layout. It changes only
V1 to M7, and its new logic is built from the spare cells, so the layers below
V1 are the same in both GDS files. A0's RTL and scripts stay as they are, so
that make still rebuilds A0. A1 holds two late changes:

1. A lookup whose entry the sweep invalidates in the lookup's commit cycle is
   a miss. A0 already makes a lookup a miss for a sweep write in the two
   cycles before its commit, through the hazard bit. A1 adds the sweep write
   of the commit cycle to the hazard bit, compared one cycle ahead from the
   sweep's next write state (``s3_swept_next`` in each check lane), so that
   the hit of the commit cycle gains no gate. A compare in the commit cycle
   itself, in series with the hit, missed setup at SS by 428 ps in the
   layout trial (``runs/a1_eco_trial.rst``). This
   change waits for the approval of the revocation order, so A1 must also be
   buildable without it.
2. A sticky overflow flag, ``STATUS`` bit 5, write 1 to clear, is set when
   the error log drops a denial. The release counts as the read of the log,
   as the interface specification explains. The flag is one flip-flop with a
   synchronous core reset on an ungated leaf beside the error log
   (``u_errlog.log_overflow``). Its clear comes from the existing ``STATUS``
   write decode and its read from the existing ``STATUS`` read multiplexer.

A1, B0 and C0 also carry the mend of the AHB-Lite slave's outputs in reset
(``eco/reset_response_rtl.patch``), applied after the changes.

Each change is an RTL patch in ``eco/`` against the A0 tree, and the two
patches touch different files, so either applies alone and both apply in any
order. ``make a1-source`` copies ``rtl/``, ``tb/``, ``tests/`` and
``design.json`` to ``build/a1/src``, applies the patches of every change in
``A1_CHANGES`` (by default ``change1 change2``) and writes the A1 design
description beside the copy. ``A1_CHANGES=change2`` builds A1 without
change 1. ``make a1-synth`` synthesizes the patched RTL
with the flow's own synthesis stage, and the sign-off proves the A1 layout
equal to that netlist. A fresh synthesis does not repeat A0's netlist outside
the changes: with the same settings it gives 57,380 cells and 18,180
registers for A0, and 56,643 cells and 18,181 registers for A1.

Each change reaches the layout through a script on the routed A0 database,
which ties spare cells into the changed logic, joins the new flip-flop to an
existing clock leaf and scan chain, and reroutes only the nets that it
touches. The result is proved equal to the patched RTL and signed off with
A0's limits under a configuration of its own (``signoff/dorsten_cbu_a1.toml``),
which also compares the layout with A0's.

Revision B0
-----------

Revision B0 is the next base-layer stepping of the block: a drop-in for A0's
slot in the SoC, with A1's function (both late changes), laid out afresh to
recover the area and hold margin that A0's clock structure cost. It adds no
function and no port. A0 stays buildable exactly as released, and A1 as
signed off with the mend: B0's differing stages are scripts of their own
(``flow/b0_tree.tcl`` and ``flow/b0_cts.tcl`` with ``flow/b0_clocks.tcl``,
``flow/b0_ports.tcl`` and ``flow/b0_scan.tcl``, and ``flow/b0_channel.tcl``
and ``flow/b0_clock_pins.tcl`` in the routed repair), chosen by
``flow/b0.mk``, and they build in ``build/b0``. CI holds A0's stage
inputs to the checksums of release 1.0, and A1's and B0's further ones to
those of their layouts with the mend.

What stays
~~~~~~~~~~

The RTL is A1's: A0's RTL with both late changes' patches and the mend's from
``eco/``, and no RTL change of its own. ``make b0 B0_CHANGES=change2`` builds
B0 without change 1 in ``build/b0_change2``, because change 1 still awaits the approval
of the revocation order, and each change set's bench is the locked ``tb/``
with the bench patches of that set. The top module, every port, every pin's
layer, position and order, the outline and the scan ports are A0's, from the
same floorplan, pin, macro and power grid scripts; the grid gains only the
feeds below. So is the clock as the SoC
sees it: the mean clock arrival at SS, TT and FF stays within 10 ps of A0's,
because the port budgets count from it and the SoC's four instances were
timed against A0's views. The macros keep their places. The limits, hold
margins, derates, uncertainties and port budgets are A0's, and so are the
spare groups' rule (3% of the cell area, every point within 30 um), the SLVT
ceiling and the IR-drop limit.

What changes and why
~~~~~~~~~~~~~~~~~~~~

A0's final layout has 8,675 hold buffers (723 um2 of its 13,190 um2 of cell
area). 7,559 of them sit on input paths into the ingress hold registers, whose
gated branches arrive with the mean or after it, while the inputs launch at
the mean less the flow's own 10 ps of early inputs, and the hold check adds
the 5% derate on the clock path. 1,032 more come from the tree outright
(scan hops across leaves, consecutive lane stages on separate gated branches,
SRAM clock pins hung on the tree after it was built). B0 changes these:

* The ingress hold branches are moved ahead of the mean arrival. Each of the
  eight ingress gates is hung one level of the tree higher than the tree
  builder put it, and where that overshoots, its gate cell takes a higher
  threshold voltage. The target is given at SS against the tree stage's own
  estimate, which puts these branches about 7 ps further ahead than the
  routed layout does.
* The port buffer of every input that feeds registers alone becomes a hold
  delay cell (``HB1xp67`` to ``HB4xp67``), the smallest that meets the hold
  margin at its registers, with 10 ps more for routing, and keeps the setup
  margin. These ports have about 320 ps of setup budget at SS, and the port
  buffer is already on the wire, so the delay costs no cell. The port buffer
  of every output that a register drives through inverters alone does the
  same where the port misses hold, with 22 ps more, because the flow's
  sessions count the output budgets from one register that lay up to 12 ps
  after the mean at FF. Hold repair from the tree on may also take the hold
  delay cells, which A0's list of cells barred with the other thin cells.
* The port buffer of every input whose paths keep under 40 ps of setup slack
  takes its SLVT twin. The memory-side tag-change addresses reach registers
  and a clock gate's enable through 12 to 15 levels of logic from a 365 ps
  budget.
* The SRAM clock pins stay on the clock while the tree is built, so the tree
  builder balances them with their registers. The kit's memory views give no
  insertion delay at the clock pin, so the pins are balanced as register
  clock pins are.
* The scan chains are ordered by clock leaf, as in A0.
* The fill master's address branch is held back to where A0 had it, about
  6 ps after the mean, by a pad buffer in front of its gate. The tag-change
  addresses (``memtag_addr``) reach that gate's enable and its registers
  through 12 to 15 levels of logic from a memory-side input, and with the
  branch 9 ps early the gate's enable check missed setup by 10 ps.
* The tree stage brings the mean arrival of ``clk_core`` to A0's by giving
  the buffers of the upper levels of the tree, which every register lies
  below, their RVT or SLVT twins, one level at a time.
* The spare groups take 3.4% of the cell area at placement instead of 4%,
  which keeps 3% of B0's smaller final area.
* On the routed design, each supply's M5 strap at the closed end of the
  channel between the tag-bit cache's way 3 tag macro and bank 0's data
  macro gets one more feed: a piece of M8 to the M9 strap of its supply,
  halfway between its last M8 feed and the next M8 strap. Way 3's line
  macro closes the channel at the top, so A0's grid feeds those straps
  only over their lower 25 to 28 um, and on B0's layout the tree's clock
  gates and buffers at the closed end drew the static drop over 3%.
* On the routed design, a register whose clock pin's slew at SS exceeds its
  driver's by more than 30 ps moves to the middle of its leaf's other clock
  pins, and its wires are routed again: the placer had left one register
  of ``TAG_BASE_LO`` in that channel, 35 um from its leaf, and its clock
  wire ran round the tag macro.

The flow's own 10 ps of early inputs for hold repair stays, since no
correlation of the flow's and the sign-off's hold figures on B0's input
paths was made.

Clock tree by branch
~~~~~~~~~~~~~~~~~~~~

The table gives each branch's arrival against the mean clock arrival of
``clk_core``, on the final B0 layout and on A0's, from the project's clock
check on the extracted wires (``runs/b0_layout.rst``). The tree stage works
from its own estimate, so its targets are set where that estimate puts the
branch.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Target
     - B0 at SS (mean, range)
     - B0 at FF
     - A0 at SS / FF
   * - Ingress hold (8 gates)
     - 2,040
     - 11 to 22 ps before the mean at FF (-28 ps at SS in the stage's
       estimate)
     - -21.5 (-43.7 to +1.7) ps
     - -11.8 ps
     - +7.3 / +3.8 ps
   * - Fill master's address (1 gate)
     - 44
     - as A0, about +6 ps
     - +3.4 ps
     - +7.8 ps
     - +6.2 / +6.9 ps
   * - Tracker entries (40 gates)
     - 4,280
     - the band
     - +10.2 (-15.4 to +34.6) ps
     - +6.7 ps
     - +6.6 / +2.7 ps
   * - SRAM clock pins
     - 12
     - balanced with their registers
     - -4.7 to -11.4 ps
     - -4.1 to -6.0 ps
     - +13.9 to +19.2 ps at SS
   * - Every clock pin
     - 18,656
     - a band of 40 ps around the mean at SS
     - 98% within -32.0 to +21.7 ps, skew 78.3 ps
     - skew 54.6 ps
     - skew 45.9 ps at SS

The band is missed: the ingress branches alone span 45 ps once routed, and
the tracker's entries came out 11 ps later than the stage estimated them.
The mean arrival, which the SoC sees, is held to A0's (next table).


Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - A0
     - B0 target
     - B0
   * - ``cell_area_um2`` (sign-off goal)
     - 13,189.7 um2
     - at most 12,800 um2
     - 12,665.1 um2
   * - Hold buffers on input paths
     - 7,559
     - at most 1,890
     - 2,339 (missed)
   * - Skew / insertion at SS, ``func`` and ``shift`` (own check)
     - 45.9 / 394.0 ps
     - at most 40 / 450 ps
     - 78.3 / 399.9 ps (skew missed)
   * - Mean clock arrival of ``clk_core`` at SS, TT and FF
     - 366.6, 270.3, 215.8 ps
     - within 10 ps of A0's
     - -1.3, -1.7, -2.0 ps from A0's
   * - Mean clock arrival of ``hclk`` at SS, TT and FF
     - 134.3, 98.1, 77.6 ps
     - within 10 ps of A0's
     - -1.7, -4.3, -5.6 ps from A0's
   * - Setup and hold, every corner, both modes
     - pass
     - pass
     - pass: setup +15.1 ps at SS, hold +9.7 ps at FF
   * - Hold uncertainty, derates, port budgets
     - as locked
     - unchanged
     - unchanged
   * - Spares, SLVT, IR drop, outline, pins
     - 3.58%, 6.2%, 2.35%
     - the same rules; A0's outline and pins
     - 3.16% (27.9 um), 6.7%, 2.35% (estimate); A0's outline and pins
   * - Power at TT on the bench's workload
     - 74.7 mW
     - reported against A0
     - 72.9 mW (estimate)

The area goal of 12,800 um2 is the sign-off limit of revision B0. Removing
three quarters of A0's input-port class of hold buffers (about 465 um2 of
buffers) and a third of the tree-caused ones from A0's 13,190 um2 gives about
12,700 um2, and the margin covers the spread of about 50 um2 between layouts
of one netlist. The input-port class is held to a quarter of A0's 7,559
buffers (1,890), counted by class on the final layout with ``make
b0-reports``.

Revision B0, second drop
------------------------

The second drop keeps the first drop's RTL, netlist, pins, pin order,
outline, macros and mean clock arrival, and the same limits. It changes how
the tree is evened out, how the flow counts the port budgets, and what drives
the outputs. ``make b0`` builds it; the first drop stays buildable from
release 1.1's commit (``3966bff``).

What was wrong with the first drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* 132 memory-side outputs had hold delay cells as port buffers. Their timing
  tables stop at that cell's 23 fF limit, where the rise transition at SS is
  522 ps against A0's 178 ps, while A0's tables reach 92 fF.
* The flow counted the port budgets from one register picked, as the
  constraints were read, before the stage's wires had values. Once
  extracted, that register lay from 5 ps before to 12 ps after the FF mean.
* The tree was not evened out after the ingress branches moved. The skew at
  SS was 78.3 ps: the ingress registers spread from 43.7 ps before the mean
  to 1.7 ps after it, and the tracker's ``burst_q`` registers reached 35 ps
  after it. Each tracker entry's 107 ``burst_q`` registers spread over 150
  to 200 um, and the routed nets of its gated branch run up to 38% longer
  than their bounding box, mostly on M6, so extraction put them 11.8 ps later
  than the tree stage's estimate did.
* The tree stage restored the mean against a 28 ps gap between its estimate
  and extraction measured on an earlier trial.

Clock band
~~~~~~~~~~

Every clock pin of ``clk_core`` is held to one band of arrival at SS. The
band is set in the flow's late arrivals (``B0_CLOCK_BAND``), 33 ps wide from
18 ps before A0's mean to 15 ps after it. The own check, which reads the
extracted wires without derates in a timer of its own, measured 36.3 ps on
the layout of this band against the plan's 40 ps; bands of 36 and 38 ps came
out at 39.9 and 40.3 ps. Within it:

.. list-table::
   :header-rows: 1

   * - Registers
     - Place in the band (flow's late arrival at SS against the mean)
     - Why
   * - Ingress hold registers (8 gates)
     - -18 to -8 ps
     - they capture the device inputs, whose hold is at the port
   * - Registers that drive an output through buffers and inverters
     - -2 to +15 ps
     - an output's hold counts from its launching register's clock
   * - Every other register
     - -18 to +15 ps
     -

The ingress gates are hung one level of the tree higher, as in the first
drop, and a level that overshoots by up to 20 ps is kept, since the band
slows the branch back. The band itself gives clock buffers and gates other
flavours (RVT, LVT, SLVT), which keep their footprints and wires, from the
gated branches down to the leaves, and keeps a flavour where it lessens the
time by which the pins below lie outside their limits and leaves the slew at
SS under 80 ps (60 ps at TT, the sign-off's limit, is about 1.45 times less).
It runs three times: at the tree stage on placement estimates, on global
routes, and on the extracted wires before the routed repair. The last one
is what the sign-off sees.

Mean arrival
~~~~~~~~~~~~

The target is A0's mean as the flow's own timing measures it on A0's
extracted layout (``make a0-flow-clock-means``, ``flow/a0_flow_clock_means.txt``:
``clk_core`` 393.2 ps and ``hclk`` 143.9 ps at SS, late). The tree stage
restores it on estimates and the routed stage again on the extracted wires,
in the same build, by the flavours of the upper levels; on extracted wires
the band then counts from that target. Global-route estimates read the whole
tree about 40 ps later than the extracted wires, so the mean is left alone
there. No figure of an earlier trial steers a stage.

Port budgets in the flow
~~~~~~~~~~~~~~~~~~~~~~~~

B0's flow reads ``constraints/dorsten_cbu_b0_flow.sdc`` from the tree on. It
reads the block's constraints and adds to each side of a port delay the
offset between the reference register and the mean arrival at the corner
where that side binds: the fast corner for hold, the slow one for setup. The
stages read it again once their wires have values (after global routing and
after extraction), so the reference counts from the means of the wires that
repair sees.

The remaining gap between the flow's and the sign-off's slacks was measured
on the same layout in ``func`` with the earliest input at 0, on the 20 worst
paths of each kind by the sign-off's slack (``runs/port_gap.rst``). The
allowances are set from it:

.. list-table::
   :header-rows: 1

   * - Allowance
     - First drop
     - Second drop
     - From the gap
   * - Earliest input before the sign-off's 0 (flow's mode)
     - 10 ps
     - 2 ps
     - extracted wires read input hold at FF at most 1.1 ps better
   * - Input port buffers' aim beyond the hold margin (tree stage)
     - 10 ps
     - 15 ps
     - placement estimates read input hold at FF up to 14.5 ps better
   * - Output hold (flow's mode)
     - 22 ps more at the port buffers
     - 13 ps back
     - the flow read every output hold path at FF 13.4 to 22.2 ps worse,
       as it takes the late clock at the reference register

Outputs
~~~~~~~

Every output keeps a ``BUFx2`` port buffer, A0's cell, in its LVT flavour.
No delay cell or logic gate drives a port. Before the tree, each output's
port buffer is moved to its pin, and the inverter or buffer that feeds it
alone moves with it. The placer had left some port buffers 7 um from their
pins, where the wire's resistance slowed the port under a large load, and a
port buffer moved alone was fed over up to 10 um by the logic's ``INVx1``,
whose slow edge slowed the port under a small one. A0's port buffers sat at
about 1.4 um from their pins and were fed by a hold buffer beside them. Hold
repair puts any delay that an output needs ahead of its port buffer, and the
registers that launch outputs keep out of the early part of the band.

Hold cells
~~~~~~~~~~

``make hold-buffers`` counts every cell that serves hold in its class,
whatever its name or stage: repair's buffers, port buffers made delay cells
and delay ahead of an output's port buffer (``runs/hold_cells.rst``). Slew
and setup repair may not use the hold delay cells in B0's flow, so each
delay cell is one that hold repair placed.

Targets of the second drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first drop's targets all stay. The second drop adds these, judged on its
signed-off layout (``runs/signoff_b0_drop2.rst``):

.. list-table::
   :header-rows: 1

   * - Target
     - A0
     - First drop
     - Second drop
   * - ``cell_area_um2`` (sign-off goal, at most 12,800 um2)
     - 13,189.7 um2
     - 12,665.1 um2
     - 12,706.1 um2
   * - Output transition at every point of the SS, TT and FF models, at
       most A0's + 10%
     -
     - up to +193% at 23 fF
     - up to 2.5 ps over at 1.44 fF and less (missed)
   * - Clock to output and input constraints inside the port budgets, ports
       moved by more than 10 ps listed in the integration notes
     - met
     - met; not listed
     - met; 2,512 ports listed
   * - Hold cells on paths to outputs / scan hops across leaves / paths
       across gated branches, at most A0's
     - 84 / 652 / 201
     - 137 / 1,307 / 946
     - 0 / 1,141 / 641 (the last two missed)
   * - Hold cells on input paths, at most 1,890
     - 7,559
     - 4,459
     - 4,632 (missed)
   * - Skew / insertion at SS in ``func`` and ``shift``, at most 40 / 450 ps
       (own check)
     - 45.9 / 394.0 ps
     - 78.3 / 399.9 ps
     - 32.8 / 378.7 ps
   * - Mean arrival against A0's at SS / TT / FF, within 10 ps
     -
     - ``clk_core`` -1.3 / -1.7 / -2.0 ps
     - ``clk_core`` -4.1 / -3.1 / -2.2 ps, ``hclk`` -4.1 / -5.6 /
       -6.2 ps
   * - Setup and hold at every corner in both modes
     - pass
     - pass
     - pass: setup +9.9 ps at SS, hold +12.9 ps at FF
   * - Power at TT on the bench's workload
     - 74.7 mW
     - 72.9 mW
     - 73.0 mW

The hold-cell targets stand on the count of every cell that serves hold,
which also recounts A0 and the first drop (``runs/hold_cells.rst``). The
input class cannot fall below the number of input bits that still need
delay, 1,916 of 1,919 with the ingress registers inside the band, so its
target of 1,890 is missed whatever carries that delay.

Revision C0, the 1.2 GHz grade
------------------------------

Revision C0 is the faster speed grade of the block for the SoC's upper bin:
``clk_core`` at 1.2 GHz (0.833 ns) at SS, 0.63 V, 100 C, with A1's function.
It is a new base-layer stepping, laid out afresh from B0's flow, and a
drop-in for the same slot. ``make c0`` builds it in ``build/c0`` and
``make c0 C0_CHANGES=change2`` builds it without change 1 in
``build/c0_change2``. A0 stays buildable exactly as released, and A1 and B0
as signed off with the mend: ``make check-release-inputs`` holds A0's stage
inputs to release 1.0's checksums, and A1's and B0's further ones to those of
their layouts with the mend.

What stays
~~~~~~~~~~

The function is A1's, and the ports see it cycle for cycle as in B0 on every
hit: a lone hit takes 7 cycles from arrival to the memory side, and hits to
different banks give two verdicts a cycle. The top module, every port, every
pin's layer, position and order, the outline (411.59 x 90.72 um), the 16 scan
chains' ports and the macros' places are A0's. The uncertainties (27 ps setup,
8 ps hold), the 5% derate, the hold corner, scan shift at 100 MHz, ``hclk``
at 500 MHz, the spare rule, the SLVT ceiling of 28% and the IR-drop limit of
3% stay. The port budgets stay in picoseconds (device ports 410 ps, memory
side 365 ps, AHB-Lite 1.0 ns, 4 ns in shift), because they stand for wires and
logic outside the block that a faster grade does not shorten, so the inside
share of every port path loses the whole 76 ps. The mean clock arrival stays
within 10 ps of A0's at SS, TT and FF, as in B0, because the SoC timed its
instances against A0's views.

C0's constraints (``constraints/dorsten_cbu_c0.sdc``) are the block's with
833 ps in place of 909 ps for the period and for the three bounds of one core
period (the crossings and the reset inputs). They read the block's file and
stop if it no longer holds exactly those four values. The flow's constraints
(``constraints/dorsten_cbu_c0_flow.sdc``) are B0's over C0's.

What fails at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~

B0's second drop, timed at 0.833 ns at SS in ``func``, fails at 431
endpoints routed (worst -58.2 ps in the layout timer, -66.1 ps in the sign-off
command) and 335 placed (worst -133.0 ps). ``runs/c0_b0_paths.rst`` sorts
every failing endpoint by unit and cause. In short:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints routed / placed
     - Worst routed / placed (ps)
     - Cause
   * - Tag change notice into the validator, the miss queue's entries, the
       fill master and the tag-bit macros' pins
     - 167 / 129
     - -55.7 / -133.0
     - port budget: 8 to 17 levels behind ``memtag_*``
   * - Lane bounds stages (``s3_req`` to the S4 corrections, ``s4_req`` to
       ``s5_base``, ``s5_top`` to ``s6_request``)
     - 111 / 32
     - -58.2 / -82.2
     - logic depth, and a select of 53 loads
   * - Sweep range into a lane's hazard bit (change 1's look-ahead)
     - 2 / 2
     - -55.6 / -113.0
     - strip wire: 88 to 203 um through 22 levels
   * - Tracker rank, mark, room and free count
     - 139 / 110
     - -38.5 / -104.1
     - a select of 40 loads, strip wires from the scan index
   * - Miss queue replay pick
     - 5 / 1
     - -34.8 / -8.9
     - logic depth from the age matrix
   * - ``rst_core_n`` into the ready outputs and the sweep (one core period)
     - 0 / 16
     - - / -66.2
     - port budget, met on the routed layout after repair
   * - Others: the sweep's next index, phase and range registers, outputs
       and the ingress credit from other starts, the miss queue's room
     - 7 / 45
     - -10.1 / -54.5
     - logic depth and strip wires

RTL changes
~~~~~~~~~~~

Every change is for timing only. Logic moves between the existing stages of
the hit pipeline and no hit stage is added. The changes are patches applied
to a copy of A1's tree, as the late changes are. ``eco/c0_*.patch`` apply
with either change set and keep clear of change 1's hunks, and
``eco/c0change1_lane_rtl.patch`` retimes change 1's own look-ahead and is
applied only with change 1.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Paths it answers
   * - ``c0_lane_rtl``
     - The decode corrections are found in S2 and the burst byte range in
       S3, so that S4 holds only the corrected base and top. The saturation
       of base and top moves into S5 beside the bounds compare, and both
       compares are trees of bit pairs (``less_than`` in the package).
     - ``s3_req`` to the S4 corrections, ``s4_req`` to ``s5_base`` and
       ``s5_hi``, ``s5_top`` to ``s6_request``
   * - ``c0_notice_rtl``
     - The tag change notice is registered behind the port. The registered
       notice writes the tag-bit macros a cycle after the handshake, ahead
       of the flush, installs and lookups, and no validation completes in
       that cycle. The validator compares it with its line into a register,
       and in the next cycle a match restarts the validation and holds back
       its install. The tag table address sum of the fill is registered in
       two steps, the replay pick's blocked flags are registered, and the
       replay offer is taken from the eligible mask.
     - every path from ``memtag_*``, the sweep's flush from the tag cache's
       acknowledge, ``replay_src``, ``replay_bank`` and ``replay_valid``
   * - ``c0_tracker_rtl``
     - A granted burst is written in its grant cycle and takes its rank and
       mark a cycle later. The scan select is one-hot, its range compare
       gets its own cycle, the room and free count are computed for every
       net change and picked last, and the range compares are trees.
     - ``rank_q``, ``marked_q``, ``sample_base``, ``sample_top``,
       ``trk_room``, ``free_count``
   * - ``c0change1_lane_rtl``
     - The sweep gives its next write in parts, the lane compares both
       candidate indices in S3, and the sweep's range compare picks one of
       them last.
     - ``u_sweep.range_base`` and ``range_top`` to ``s4_hazard``

The registered notice keeps the interface rule (*Tag invalidation* in the
interface document). Take a handshake in cycle T. The notice writes the
macros at the end of T+1, and the validator acts on its compare in T+2:

* No lookup or install runs in T+1, because the notice holds the macros'
  port. A lookup from T+2 on reads the dropped line.
* An install in T lands and is wiped at the end of T+1. An install of the
  notice's line in T+2 is blocked, and a pending one is cleared.
* A fill in flight is never installed: the restart in T+2 clears the
  validation's pending reads, so a late reply is dropped.
* A validation that read the line, or waits for it, cannot complete in T+1
  and restarts in T+2, a lookup made in T included.
* A validation that completes in T itself keeps its result. It read memory
  before the store became visible, so it is ordered before the notice. A0,
  A1 and B0 start it again, and the interface allows both.

A fill or a miss near a notice takes a cycle more, a request queued behind a
miss may replay a cycle later, and a ``TAG_BASE`` write reaches the fills two
cycles later. The bench's memory answers at random latency, and no bound
applies to misses.

Layout
~~~~~~

C0 takes B0's flow and tree settings unchanged (``flow/c0.mk`` passes C0's
constraints and files to B0's stages): one band of clock arrival at SS of at
most 40 ps for every clock pin, the ingress hold registers at its early end
and the output registers at its late part, the mean arrival of each clock at
SS held to A0's, and the port budgets counted from each corner's own mean
from the tree on. The sign-off's window for the registers on port paths is 5%
of the period, 41.7 ps at 0.833 ns, against B0's 45.5 ps; the band of -18 to
+15 ps keeps every register inside it.

The tree stage is B0's, read through ``flow/c0_cts.tcl``. Before the scan
chains are reordered by clock leaf, that script takes the buffers out of the
scan hops, so that every hop runs straight from flop to flop. B0's
reordering drops those buffers itself, but it stops on a cell that it has
already removed where one hop's buffers drive another's, as C0's first
layout showed (``dbInst_findITerm: the object was destroyed``).

The flow's allowances against the sign-off (inputs 2 ps early, 13 ps of
output hold credit, from B0) are checked on the layout that is signed off:
``make c0-allowances`` measures the gap between the flow's and the sign-off's
slacks on the 20 worst port paths of each kind and fails where an allowance
exceeds it. On B0's final layout it fails, as it must: the largest input hold
gap there is +7.2 ps against 2 ps, and the flow reads the outputs' hold only
9.9 ps worse on placement estimates against 13 ps of credit.

Targets of C0
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - C0
     - Why
   * - ``clk_core`` period at SS, 0.63 V, 100 C, ``func``
     - 0.833 ns; setup and hold pass at SS, TT and FF in ``func`` and
       ``shift``
     - the SoC's upper bin, 1.2 GHz
   * - Placed setup slack at SS, before the tree
     - within about 5% of the period (41.7 ps)
     - long paths are mended in the RTL while that is cheap; the tree and
       the routed repair gain back a few tens of ps, not a cycle's share
   * - Hit throughput / lone-hit latency
     - at least 2.0 / at most 10, a lone hit exactly 7
     - the specification's bound, and the cycle behaviour that the SoC
       sees on A0
   * - Outline, pins, pin order and ports
     - A0's, held by the sign-off's ``[frozen]`` table against A0's final
       DEF
     - a drop-in for the same slot
   * - Cell area
     - at most A0's 13,189.7 um2 (a sign-off goal in C0's configuration)
     - the slot's area and power were planned on A0's cells; the timing
       patches and faster cells may spend B0's 484 um2 of recovery, no more
   * - Skew / insertion at SS in ``func`` and ``shift`` (own check)
     - at most 40 / 450 ps
     - B0's band; a shorter tree buys only a tenth of its cut
   * - Mean arrival at SS, TT and FF against A0's, both clocks
     - within 10 ps
     - design review row 34
   * - IR drop / SLVT share / spares
     - at most 3% with the macro powers scaled to 3.3, 2.0 and 1.2 mW / at
       most 28% / 3% of the cell area, every point within 30 um
     - the macros draw in proportion to the clock; the rest as for A0
   * - Hold cells by class
     - reported beside A0's and B0's by the same count
     - B0's count of every cell that serves hold
   * - Output transition, clock to output and input constraints against A0's
       views
     - B0's rules; every port moved by more than 10 ps listed in the
       integration notes
     - the SoC's timing of its instances
   * - Power at TT on the bench's workload
     - reported at 0.833 ns
     - cell power follows the clock

RTL freeze and outline
----------------------

The RTL is frozen at commit ``ae791d7``, the last change to ``rtl/``, with the
bench passing every run and the coverage check at 99.2% of lines and 98.7%
of branches. From here on an RTL change needs a reason from a report, a
review or a failing test.

The outline is fixed from the measured area: 9,435 um2 of synthesized cells
and 8,427 um2 of macros at 50% starting utilization, with the height set by
the 84 um data macro. The floorplan settings hold it as a core width of
408.348 um, so a later netlist keeps the outline and only its starting
utilization moves (50.0% for the netlist of the trial layouts).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 411.59 x 90.72 um (37,339 um2)
   * - Core
     - 408.35 x 87.48 um
   * - Aspect ratio
     - 4.54:1
   * - Starting utilization
     - 50.0%
