Revision B0 layout trials
=========================

B0 is A1's RTL laid out afresh by A0's stages in ``build/b0``, with a tree
stage of its own (``flow/b0_cts.tcl``). Nineteen layouts were built with
``make b0`` from the same synthesized netlist (56,643 cells), each to GDS, at
the pinned thread counts; the last one is the B0 layout that the sign-off run
judges (``runs/signoff_b0.rst``). Each was read with the project's own
reports on the final database: the cell area as the sign-off counts it
(cells and hold buffers, without fill and taps), the hold buffers by class
(``make hold-buffers``, in the flow's own mode at FF), the worst setup and
hold paths in ``func`` (``make worst-paths``, one corner a session on the
layout tool's extraction, as the sign-off times them), and the clock
arrivals at SS and FF (``scripts/check_clocks.py``).

Causes found
------------

* **Moving a gated branch.** The tree builder cannot make a branch earlier
  without delaying the rest: asked for the ingress hold registers 20 ps
  ahead of the others (``-latency_as_skew``), it added about 600 buffers and
  made the whole tree 43 ps later, and the mean moved by 34 to 70 ps between
  otherwise equal trials. B0 therefore builds the tree balanced and then
  hangs each ingress gate one level higher, which takes one buffer and its
  wire out of that branch alone (19 to 30 ps at SS); a gate that overshoots
  gets a slower threshold voltage.
* **Estimate and extraction.** The tree stage estimates clock wires on M5.
  Against the extracted final layout, that estimate put the mean 14 to 18 ps
  late with the tree of a 30 ps bound and 28 ps late with a 40 ps bound, and
  the ingress branches about 7 ps further ahead than they end up. The
  tracker's entries came out 11 ps later once routed (standard deviation
  3 ps over the 40 entries) while the other groups moved with the mean.
* **The flow's own port reference.** In the flow's sessions, which load the
  slow and the fast corner together, the port budgets count from one
  register chosen as nearest the mean at both corners. At FF that register
  lay from 5 ps before to 12 ps after the mean in these layouts, so the same
  tree gave 1,935 to 3,221 input-port hold buffers and 25 to 1,014 buffers on
  the outputs' paths, the two classes moving against each other. The
  sign-off times each corner alone and is not affected.
* **Tree size.** At A0's skew bound of 30 ps the tree builder keeps 57 ps
  back for routing and adds buffers to balance: 1,879 to 2,031 clock
  buffers (327 to 338 um2) against A0's 1,728 (235 um2). With a bound of
  40 ps it built 1,370 (226 um2). The routed skew was over 50 ps either way.
* **A branch that must stay late.** With the fill master's address branch
  9 ps early, the tag-change addresses (``memtag_addr``, 12 to 15 levels of
  logic from a memory-side input) missed setup at the gate's enable by up to
  10 ps. A pad buffer in front of the gate holds the branch back to where A0
  had it.

Trials
------

Setup and hold are the flow's own figures after the repair on extracted
wires; the input and output columns are hold buffers on the paths from
input ports and to output ports.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the trial before
     - Setup (ps)
     - Hold (ps)
     - Cell area (um2)
     - Hold buffers
     - Inputs
     - Outputs
   * - 1
     - moves up one level, pads; tree evened first
     - +2.5
     - +7.9
     - 13,024
     - 7,261
     - 5,318
     - 
   * - 2
     - gates to the nearest earlier net; mean by SLVT levels
     - -0.2
     - +7.5
     - 13,048
     - 6,329
     - 
     - 
   * - 3
     - moves up, slower gate on overshoot
     - +3.2
     - +6.8
     - 13,053
     - 6,684
     - 4,648
     - 26
   * - 4
     - and tracker entries to the mean; HB3/HB4 only; spares 3.4%
     - +2.9
     - +12.1
     - 13,225
     - 7,717
     - 5,167
     - 0
   * - 5
     - all hold delay cells; input port buffers as delay cells
     - -8.2
     - +6.1
     - 12,875
     - 5,339
     - 1,966
     - 955
   * - 6
     - tracker moves dropped
     - +2.6
     - +6.6
     - 12,903
     - 5,277
     - 3,221
     - 35
   * - 7
     - ingress target -28 ps; mean by two RVT levels
     - -26.0
     - +7.1
     - 12,880
     - 5,446
     - 1,935
     - 1,014
   * - 8
     - fill address branch held back by a slower gate
     - -21.8
     - +5.8
     - 12,869
     - 5,472
     - 
     - 
   * - 9
     - fill address branch held back by a pad
     - +7.5
     - +7.2
     - 12,811
     - 5,269
     - 
     - 
   * - 10
     - scan leaves in order of falling arrival
     - +8.8
     - +8.0
     - 12,855
     - 5,102
     - 2,543
     - 423
   * - 12
     - tree builder bound 40 ps
     - +6.0
     - +5.6
     - 12,697
     - 4,644
     - 2,538
     - 25
   * - 13
     - input port buffers aimed 10 ps past the margin
     - -0.8
     - +13.6
     - 12,704
     - 4,789
     - 2,422
     - 110
   * - 14
     - mean restored against the measured 28 ps (three RVT levels)
     - +0.1
     - +6.4
     - 12,687
     - 4,418
     - 
     - 
   * - 18
     - output port buffers as delay cells; SLVT port buffers on long inputs
     - +3.1
     - +7.0
     - 12,686
     - 4,440
     - 2,339
     - 1
   * - 19
     - ``hclk``'s mean held to A0's by RVT buffers as well (final)
     - +18.9
     - +9.7
     - 12,665
     - 4,440
     - 2,339
     - 1

The clock check on the extracted wires of some trials (``clk_core``, ps;
the ingress columns are the ingress hold registers' mean against the clock's
mean):

.. list-table::
   :header-rows: 1

   * - Layout
     - Mean at SS
     - Mean at FF
     - Skew at SS
     - Ingress at SS
     - Ingress at FF
   * - A0
     - 366.6
     - 215.8
     - 45.9
     - +7.3
     - +3.8
   * - trial 1
     - 359.5
     -
     - 70.6
     - -17.4
     -
   * - trial 2
     - 346.9
     - 210.4
     - 52.5
     - -2.3
     -
   * - trial 5
     - 350.7
     - 213.8
     - 51.7
     - -14.8
     - -7.7
   * - trial 12
     - 348.4
     - 205.6
     - 83.5
     - -20.6
     -
   * - trial 14
     - 360.7
     - 209.8
     - 83.5
     - -21.4
     - -11.9
   * - trial 19 (final)
     - 365.3
     - 213.8
     - 78.3
     - -21.5
     - -11.8

Trials 1 to 3 moved the ingress gates and evened out the tree in different
orders; trial 4 also moved the 40 tracker entries back to the mean and let
hold repair use only the two larger hold delay cells, which made it take
BUFx2 cells instead (7,717 buffers). Trial 5 let it use all four and gave
the input port buffers hold delay cells. Trial 6 dropped the tracker moves,
which had raised the scan hops across leaves from 1,312 to 1,720 buffers and
made no difference to the skew once routed. Trials 7 to 9 restored the mean
arrival with RVT buffers in the upper levels and held the fill master's
address branch back, first with a slower gate, which moves only the
registers behind it and not the gate's own enable check, then with a pad.
Trial 10 ordered the scan chains' leaves by falling arrival in 10 ps steps:
it took 240 buffers off the scan hops but cost 44 um2 of other cells, so it
was not kept. Trial 11 gave the setup slack left after repair back as area,
which changed nothing while a path still failed. Trials 12 to 14 took the
tree builder's bound of 40 ps, aimed the input port buffers 10 ps past the
hold margin and restored the mean against the measured 28 ps. Trial 14 left
the outputs of the egress head registers 0.6 ps short of hold at FF and the
tag-change addresses 0.6 ps over setup at SS in the per-corner reports, with
the flow's own figures at +6.4 and +0.1 ps. Trial 15 rebuilt trial 14 in the
build folder of record and came out the same. Trial 16 gave no output port a
delay cell, because the scan flops' QN reaches each port through an
inverter, and trial 17 was stopped for the SLVT port buffers. Trial 18's ``hclk``
tree came out 17 ps before A0's mean, and trial 19, the final layout, holds
it to A0's with two RVT levels. Its ``clk_core`` tree is trial 18's,
and the per-corner reports give both the same worst paths (+6.1 ps setup at
SS, +7.0 ps hold at FF). The flow's own worst setup rose from +3.1 to
+18.9 ps between them; which path set trial 18's figure was not traced.

What was not run
----------------

The sign-off command ran on the final layout only. Trials 1 to 18 were
judged by the reports above, and not every report ran on every trial (the
table leaves those cells empty).
