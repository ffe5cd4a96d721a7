B0's second drop: tree band, port reference and output buffers
================================================================

B0's first drop (release 1.1) passed its sign-off, but its tree was 78.3 ps
wide at SS, 132 output port buffers were hold delay cells, and its flow timed
the port budgets from a register that lay up to 12 ps off the FF mean once
routed. These runs built the second drop from the same netlist, pins, outline
and macros. Each trial ran ``make b0`` (8 threads pinned), in ``build/b0`` or
in a folder of its own given by ``B0_BUILD``. The own clock check is
``scripts/check_clocks.py`` as ``make b0-checks`` runs it, and the hold cells
are counted by ``make hold-buffers`` with the flow's constraints
(``runs/hold_cells.rst``).

Causes found on the first drop
------------------------------

The tracker's ``burst_q`` registers came out 35 ps after the mean at SS. The
placement estimate that the tree stage steers by put them 1.2 ps after it
and the extracted wires 13.0 ps after it (flow's late arrivals, same layout),
so their branch gained 11.8 ps between the tree stage and the routed layout,
more than any other. Each tracker entry's 107 ``burst_q`` registers spread
over 150 to 200 um, so the four levels of buffers below each entry's clock
gate drive nets of 135 to 200 um. The routed trunk of one entry's gated
branch (``clknet_0__019036_``) is 200.5 um against a bounding box of
145.2 um, with 52% of the gated branch's wire on M6, while the estimate
priced every clock wire as M5 along its Steiner tree. The non-burst tracker
registers moved the other way, by 13.7 ps. No figure of the tree stage could
foresee both, so the second drop evens the tree out again on the wires that
routing leaves.

The flow's sessions read the constraints before any wire of the stage had a
value, so ``at_mean_arrival`` picked its register on timing without wires.
Read again on the extracted first drop, the register nearest both means lay
1.4 ps from the FF mean.

What the second drop does
-------------------------

* Every clock pin is held to one band of arrival at SS against the mean: 33 ps
  in the flow's late arrivals (-18 to +15 ps), which the own check read as
  36.3 ps. The ingress hold registers keep to its early end (-18 to -8 ps),
  the registers that drive outputs stay out of its first 16 ps. The
  band is kept by giving clock buffers and gates other flavours, which keeps
  their footprints and wires, at the tree stage on placement estimates, on
  global routes, and again on the extracted wires ahead of the routed
  repair.
* The mean arrival is restored on the extracted wires, against A0's mean as
  the flow's own timing reads it on A0's extracted layout
  (``flow/a0_flow_clock_means.txt``: ``clk_core`` 393.2 ps, ``hclk``
  143.9 ps). Global-route estimates read the whole tree about 40 ps later
  than extraction, so the mean is left alone there.
* The flow reads ``constraints/dorsten_cbu_b0_flow.sdc``, which counts each
  side of a port delay from the mean of the corner where it binds, and is
  read again once the stage's wires have values. Its allowances come from
  the gap table in ``runs/port_gap.rst``.
* Every output keeps its ``BUFx2`` port buffer, in LVT. Hold repair puts any
  delay ahead of it.
* Slew and setup repair may not use the hold delay cells, so that every delay
  cell in the layout is one that hold repair placed.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - B0 flow constraints, no output delay cells
     - stopped at the tree: the flow's scan ports have equal early and late
       output delays, and per-side offsets put the early one over the late
       one; the early side is now held at or before the late one
   * - 2
     - band -20 to +18 ps at the tree, on global routes (with the mean) and
       on extracted wires (band, then mean)
     - the global-route mean restore made the tree 40 ps faster, extraction
       then read it 45 ps early, and the mean restore after the band spread
       the tree to 53.2 ps (flow); the mean now comes first and only on
       extracted wires
   * - 3
     - band -20 to +18 ps, allowances from the first drop's gap table
       (early inputs 2 ps, output credit 16 ps, tree-stage input aim 11 ps)
     - own check: skew 40.3 ps at SS (FAIL by 0.3 ps), 33.6 at TT,
       35.9 at FF; mean +1.9 ps; hold cells 6,120 (outputs 604)
   * - 3b
     - band -24 to +14 ps, ingress target -18 ps
     - the flavours could not reach it: 10,281 ps of pins outside the band
       after three rounds, flow skew 47.8 ps; not kept
   * - 4
     - trial 3 and outputs' registers kept out of the band's first 18 ps
     - hold cells 7,169, outputs 622; 213 output cells came from the tree
       stage, 301 from global routes, 106 from the routed repair. The
       output credit had the wrong sign and made output hold 16 ps harder
   * - 5
     - credit sign mended, band -19 to +17 ps, mean restore tries every
       upper level
     - own check at SS in func: skew 36.1 ps, mean +2.3 ps; hold cells 5,820,
       outputs 0
   * - 6b
     - trial 5 with each chain's leaves in falling arrival (10 ps steps)
     - hold cells 5,835: scan hops across leaves 1,010 against 1,004, gated
       branches 544 against 431; not kept
   * - 6
     - allowances from the second drop's own gap table (output credit
       13 ps, tree-stage input aim 15 ps); an ingress gate's move up a level
       kept where it lands within 20 ps before its target
     - own check at SS: skew 34.3 ps, mean +1.7 ps, but clock-pin slew up to
       103.9 ps: the band had slowed a tracker leaf to RVT; hold cells 5,795
   * - 7
     - trial 6 with the band's swaps held to the tree builder's 60 ps slew
     - the band could not slow the early ingress leaves: own skew 40.9 ps
       (FAIL), mean -8.5 ps; not kept
   * - 8
     - slew held to 80 ps at SS (the sign-off's 60 ps at TT), and on
       extracted wires the band counts from the mean target instead of the
       mean
     - own check at SS: skew 39.9 ps, mean -3.3 ps, slew 62.0 ps; hold cells
       6,073
   * - 9
     - band -18 to +15 ps
     - own check at SS: skew 36.3 ps, mean -2.3 ps, slew 66.8 ps; hold cells
       6,089. Its views failed the transition check at 38 outputs at FF, up
       to 79.6 ps (+20%) at 92 fF: their port buffers stood up to 7 um from
       the pin (A0: 1.4 um on average), and the wire's resistance slows the
       edge under a large load. Its whole sign-off run was stopped
   * - 10
     - each output's port buffer moved to its pin before the tree
     - own check at SS: skew 33.7 ps, mean -3.6 ps; hold cells 6,528; the
       large-load failures were gone, but 225 outputs at FF failed at loads
       of 1.44 fF and less, by up to 6 ps: A0's port buffers are fed by a
       hold buffer beside them, B0's by the logic's own ``INVx1`` up to 10 um
       away, whose slow edge slows the port at small loads
   * - 11
     - the inverter or buffer that feeds a port buffer alone moves with it
     - own check at SS: skew 32.8 ps, mean -4.1 ps, slew 66.5 ps; hold cells
       6,533, none on outputs; views over A0's transition by at most 2.5 ps
       at 1.44 fF and less; SIGNOFF PASS in its whole run
       (``runs/signoff_b0_drop2.rst``): the second drop
   * - 9b
     - band -18 to +16 ps, in a folder of its own
     - stopped at the routed repair once trial 9 had passed, to free the
       cores for the sign-off run

What the trials show
--------------------

The band holds the skew: trials 5, 6, 9, 10 and 11 read 32.8 to 36.3 ps at
SS by the own check, against 78.3 ps in the first drop; trials 7 and 8, with
a slew limit that held the band back or a wider band, read 40.9 and
39.9 ps. The mean stayed within 10 ps of A0's in every trial (-8.5 to
+2.3 ps). Restoring the mean before the band, on extracted wires only, and
counting the band from the mean target kept both in hand. The slew limit on the band's swaps matters: without one a leaf
slowed to RVT reached 103.9 ps at SS (trial 6), and with the tree builder's
60 ps the band could not slow the early ingress leaves (trial 7).

The hold cells moved by several hundred between trials of one configuration
(5,795 to 7,169 in all, 962 to 1,501 on scan hops), more than any of the
changes that aimed at them, so no trial beat A0's counts on scan hops or
gated branches. The outputs need no hold cell once the flow's output hold
counts from the FF mean with the measured credit.

What was not checked
--------------------

* Trials 3b and 9b were stopped before their final figures.
* The sign-off command ran only on trial 11, and a partial run (``corners``,
  ``parasitics``, ``slack``) on trial 3, whose ``clocks`` item was stopped.
* The own check ran at SS in ``func`` alone on the trials; all corners and
  both modes ran only on trials 3 and 11.

