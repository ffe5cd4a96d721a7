Whole sign-off run of C0
========================

C0's layout (``make c0`` at commit ``38603f5``, ``runs/c0_layout.rst``) was
judged by ``make signoff-c0 SIGNOFF_ARGS=--record THREADS=8``: the proof of
the final netlist against C0's RTL, the whole run of the sign-off command,
``signoff run signoff/dorsten_cbu_c0.toml -j 8 -D c0=build/c0 --record``,
against C0's RTL with the ``[frozen]`` table holding its ports, pins, pin
order and outline to A0's, then the project's own checks on the same layout.
The configuration includes C0's locked limits alone (0.833 ns, the scaled
macro powers) and adds the goal of a cell area of at most A0's 13,189.7 um2.

The run gave SIGNOFF PASS: 29 checks passed, and antenna, rebuilt, levels,
faults and record do not apply. It took 120 minutes at ``-j 8``, most of it
in the constraint audit, beside a CI run on a clean clone and the view and
report sessions of the same layout::

  PASS  frozen       4 of 4 items passed, 533 s
  PASS  slack        39 of 39 items passed, 1103 s
  PASS  mutants      2 of 2 items passed, 2097 s
  PASS  clocks       16 of 16 items passed, 7171 s
  PASS  sdc          23 of 23 items passed, 7175 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dorsten_cbu_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The recorded figures are in ``runs/signoff.csv`` under ``dorsten_cbu_c0``.

While the run went on, a view session rebuilt the layout's stages with C0's
constraints written out as one file, and the final database, DEF, netlist and
GDS were written again with the same bytes (final DEF ``315b03d9…``, database
``cb9b7247…``, netlist ``fcf21dff…``, GDS ``e66583f1…``). The own checks after
the command rebuilt the late stages once more, again to the same bytes.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - B0, second drop (0.909 ns)
     - C0 (0.833 ns)
   * - Setup slack, func, SS / TT / FF
     - +9.9 / +152.7 / +213.9 ps
     - +38.0 / +144.5 / +196.5 ps (``dev0_awvalid`` to an ingress hold
       gate's enable at SS)
   * - Hold slack, func, SS / TT / FF
     - +28.3 / +23.8 / +12.9 ps
     - +23.9 / +16.5 / +7.9 ps (a scan hop into lane 1's ``s4_req`` at FF)
   * - Output hold, func, FF
     - +44.3 ps
     - +42.1 ps (``mem0_araddr[12]``)
   * - Setup slack, shift, SS
     - +509.6 ps
     - +625.9 ps
   * - Port register skew against the mean, SS (at most 5% of the period)
     - 18.0 ps of 45.45 ps
     - 18.1 ps of 41.65 ps (``u_ingress.g_hold[4].hold[196]``), 23.5 ps
       inside
   * - Clock-pin slew at TT (at most 60 ps)
     - 48.8 ps
     - 45.9 ps
   * - Static IR drop (estimate, with the macro powers at 3.3, 2.0 and
       1.2 mW)
     - 2.35%
     - 2.45% on VDD, 2.56% on VSS
   * - Power at TT on the bench's workload (estimate)
     - 73.0 mW
     - 80.7 mW
   * - ``cell_area_um2`` (goal at most 13,189.7 um2)
     - 12,706.1 um2
     - 12,984.1 um2
   * - Synthesized cells
     - 57,332
     - 58,668
   * - Routed wire
     - 1.050 m
     - 1.071 m
   * - Router violations, DRC, LVS
     - 0, 0, passed
     - 0, 0, passed (DRC on the windows that the command samples)
   * - Line and branch coverage
     - 99.2% and 98.7%
     - 99.3% and 98.8%
   * - Mutants caught, all / control
     - 96.7% / 100%
     - 93.3% (28 of 30, 1 proved equivalent) / 90% (18 of 20)
   * - Frozen against A0: ports, pins, pin order, outline
     - 0 changes each
     - 0 changes each

The mutants that survived the run have tests of the project's own: the
ingress's ``~credit_taken`` held at 1 is proved equivalent by ``make
proof-credit``; bit 26 of the package's tree compare held equal is caught by
``make c0-compare-tree``; the tracker's second completion hit on an invalid
entry and its scan's live term held low are caught by ``make
c0-tracker-cosim``, which runs C0's tracker beside A1's (``make
c0-compare-tree-control`` and ``make c0-tracker-cosim-control`` show each
failing on its mutant). The co-simulation tells the second-hit mutant apart
only with completions that match no live burst, which the interface allows
and ignores, and which the mesh stop does not send.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Final netlist against C0's RTL (eqcheck)
     - passed (equivalent, registers free, ``scan_en`` held at 0)
   * - Scan shift through every chain of the final netlist
     - passed: 16 chains, 18,799 flops, no wrong bit
   * - Four-state reset check
     - passed
   * - Bound assertions of the lanes and the error log, with their controls
     - passed
   * - Utilization and outline, SLVT share, spare cells
     - passed: SLVT 7.6% of 78,057 cells; spares 3.19% of the cell area,
       every point within 27.9 um
   * - ``clk_core`` skew / insertion at SS, ``func`` and ``shift``
     - 35.6 / 382.6 ps, passed (33.2 ps at TT, 39.3 ps at FF)
   * - Mean arrival against A0's at SS / TT / FF, ``clk_core``
     - -0.9 / -1.0 / -0.1 ps, passed
   * - Mean arrival against A0's at SS / TT / FF, ``hclk``
     - -16.9 / -15.8 / -14.9 ps, **failed** (at most 10 ps)

The failing checks
------------------

``hclk``'s mean arrival. At the tree stage the flow brought ``hclk``'s mean
to 145.1 ps on placement estimates against its target of 143.9 ps (A0's mean
as the flow times it on extracted wires). Once routed and extracted, it read
125.6 ps, and the restore on the extracted wires, which swaps the flavours of
the tree's cells, moved it to 125.9 ps only. C0's ``hclk`` tree has three
levels of RVT buffers (``BUFx16f`` at the root, ``BUFx4`` and ``BUFx8`` below
it), where B0's has four with an LVT ``BUFx6f`` on the second, so every cell
is already in its slowest flavour and no swap can add the 18 ps. The own
check reads the same on its own timer: -16.9 / -15.8 / -14.9 ps at SS / TT /
FF against 10 ps. A fix must lengthen the tree itself, by a buffer level at
its root in the tree stage or by a scripted change on the routed database;
neither was tried.

The port allowances. ``make c0-allowances`` fails on this layout's gap
(``runs/c0_port_gap.rst``): the flow read input hold at FF up to 6.4 ps
better than the sign-off on extracted wires, against 2 ps of early inputs,
and output hold only 12.8 ps worse, against 13 ps given back. The sign-off
passed hold on the layout, so no hold is missed here, but the allowances must
come from this table in the next layout.
