Whole sign-off run of B0 with the channel's mend
=================================================

B0's layout with the mend of the slave's outputs in reset and, on its
routed design, the channel's supply feeds and the move of a register far
from its clock leaf (``flow/b0_channel.tcl``; causes and attempts in
``runs/b0_drop_and_slew.rst``) was built by ``make b0 THREADS=4`` from an
empty build folder at commit ``64ff930`` in 8 minutes. It came out with
DEF SHA-256 ``b1f0ff2d82af`` and GDS ``757894d32eb4``, the same as the
build at ``eb16de3`` that the trial figures of ``runs/b0_drop_and_slew.rst``
were read on.

It was judged by ``make signoff-b0 SIGNOFF_ARGS=--record THREADS=8`` at
commit ``81f5239``: the equivalence of the final netlist with A1's RTL and
the mend, the whole run of the sign-off command, ``signoff run
signoff/dorsten_cbu_b0.toml -j 8 -D b0=build/b0 --record``, then the
project's own checks. The target took 1 h 25 min, the sign-off command
1 h 4 min of it.

A first run of the same target at ``64ff930``, with only B0 in the build
folder, gave SIGNOFF FAIL with 28 checks passed: the frozen check ended in
an error, ``there is no file build/dorsten_cbu/final.def``, because the
target did not build A0's layout, which B0's frozen table reads. Commit
``81f5239`` makes B0's and C0's sign-off targets build A0's layout first and
their view comparisons A0's views. A0's layout, built by then, came out
with release 1.0's checksums (DEF ``e67e4053``, GDS ``6f9007d2``).

Verdict
-------

The sign-off command gave SIGNOFF PASS, 29 passed, with antenna, rebuilt,
levels, faults and record not applicable. From its output::

  PASS  frozen       4 of 4 items passed, 292 s
  PASS  slack        39 of 39 items passed, 458 s
  PASS  drc          3 of 3 items passed, 1158 s
  PASS  mutants      2 of 2 items passed, 1162 s
  PASS  ir           2 of 2 items passed, 1177 s
  PASS  exceptions   3 of 3 items passed, 3818 s
  PASS  clocks       16 of 16 items passed, 3818 s
  PASS  constrained  19 of 19 items passed, 3819 s
  PASS  sdc          23 of 23 items passed, 3821 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dorsten_cbu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items of its report (``report.json``)::

  pass drop/VDD : 2.2539 % (at most 3), 15.8 mV at u_missq.u_tagcache.g_way[3].u_tag.u_macro (105.106, 24.144)
  pass drop/VSS : 2.3519 % (at most 3), 16.5 mV at u_missq.u_tagcache.g_way[1].u_tag.u_macro (58.504, 23.76)
  pass slew/func/TT : 59.141 ps (at most 60), u_tracker.g_entry[2].burst_q[39]$_DFF_P_/CLK; 0 of 18732 pins over
  pass port_skew/func/SS/clk_core : 0.016646 ns (at most 0.04545), u_ingress.g_hold[6].hold[5]$_DFF_P_/CLK at 0.3446, mean 0.3613; 0 of 3232 port registers over
  pass setup/func/SS : 0.020351 ns (at least 0), memtag_addr[37] to u_missq.entry_state[6][0]$_DFFE_PP_/D
  pass hold/func/FF : 0.012687 ns (at least 0), u_ingress.samp_id[21]$_DFF_P_/QN to u_ingress.samp_id[10]$_DFF_P_/SI
  pass cell_area_um2 : 12628 (at most 12800)
  pass ports : 0 changes
  pass pins : 0 changes
  pass pin_order : 0 changes
  pass outline : 0 changes

The DRC deck ran on 84 of the die's 420 windows, as the command draws them.
The mutant run's one survivor in all (``~credit_taken[s]`` stuck at 1 in the
ingress) is the mutant that ``make proof-credit`` proves equivalent.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Mended layout (``runs/signoff_b0_mend.rst``)
     - With the channel's mend
   * - Setup slack, func, SS / TT / FF
     - +18.9 / +141.2 / +203.3 ps
     - +20.4 / +141.2 / +203.3 ps
   * - Hold slack, func, SS / TT / FF
     - +28.6 / +20.1 / +6.4 ps
     - +34.6 / +22.5 / +12.7 ps
   * - Setup slack, shift, SS
     - +704.1 ps
     - +704.1 ps
   * - Static IR drop, VDD / VSS (at most 3%)
     - 3.05% / 3.39% (failed)
     - 2.25% / 2.35%
   * - Register clock-pin slew at TT (at most 60 ps)
     - 77.3 ps (failed)
     - 59.1 ps
   * - ``cell_area_um2`` (goal at most 12,800 um2)
     - 12,611.1 um2
     - 12,628.5 um2
   * - Placed cells
     - 75,965
     - 76,263
   * - Power at TT on the bench's workload
     - 72.8 mW
     - 72.8 mW
   * - Line and branch coverage; mutants caught, all / control
     - 99.2% and 98.7%; 96.7% / 100%
     - 99.2% and 98.7%; 96.7% / 100%

The routed repair ran again after the mend's incremental route; the 298
cells that the layout gained are hold cells (6,295 against 5,997, below).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the final netlist with A1's RTL and the mend
     - passed (``EQUIVALENT``, exit 0)
   * - Scan shift through every chain
     - passed: 16 chains, 18,177 flops
   * - Four-state reset check, bound assertions
     - passed
   * - Utilization and outline, SLVT share, spare cells
     - passed: 50.0% at the start, SLVT 6.5% of 76,263 cells, spares 3.17%
       of the cell area in 29 groups with every point within 28.1 um
   * - Clock skew and insertion at SS (40 / 450 ps)
     - passed: skew 35.0 ps, insertion 376.1 ps, in ``func`` and ``shift``
       (36.0 ps at TT and 40.2 ps at FF, not judged)
   * - Mean clock arrival against A0's, SS / TT / FF (within 10 ps)
     - passed: ``clk_core`` -7.1 / -4.6 / -1.6 ps, ``hclk`` -5.6 / -5.5 /
       -5.6 ps

The own clock check reads clock-pin slews up to 66.6 ps at SS and does not
judge them; the sign-off's limit is at TT.

Views against A0's
------------------

``make views THREADS=4`` (A0's) and ``make b0-views THREADS=4`` wrote the
views of both layouts, each corner's timing model in a session of its own,
and compared them. The comparison fails, as on the mended layout, on the
output transitions alone:

* The abstract: macro, outline and all 3,107 pins agree with A0's exactly.
* Port budgets: every port keeps inside its budget at every corner. The
  smallest margins are, at SS, +17.9 ps of input setup (``memtag_addr[40]``)
  and +115.2 ps of the largest clock to output (``dev1_arready``); at FF,
  +22.9 ps of input hold (``dev0_aruser[93]``) and +30.3 ps of the smallest
  clock to output (``mem1_araddr[31]``).
* Output transition over A0's + 10%: 49 points at 11 outputs at SS, 85 at 17
  at TT and 140 at 31 at FF, all at loads of 0.47 fF and less and by at most
  2.7 ps; inside both models' tables only ``memfill_rready`` exceeds it (4
  points at TT, 8 at FF). This stays B0's miss (``signoff/pending``).
* 2,401 ports moved by more than 10 ps at some corner; ``make
  port-timing-changes`` renewed ``doc/port_timing_changes.rst``.

Hold cells by class
-------------------

``make b0-reports THREADS=4``, every cell that serves hold in the flow's mode
at FF:

.. list-table::
   :header-rows: 1

   * - Class
     - A0
     - Mended layout
     - With the channel's mend
   * - Scan hops across leaves
     - 652
     - 729
     - 888
   * - Functional paths across gated branches
     - 201
     - 603
     - 697
   * - Functional paths within one branch
     - 0
     - 4
     - 4
   * - Input ports
     - 7,559
     - 4,602
     - 4,646
   * - Paths to outputs
     - 84
     - 0
     - 0
   * - Macro pins
     - 179
     - 59
     - 60
   * - All
     - 8,675
     - 5,997
     - 6,295

The input-port cells are 1,886 port buffers made delay cells and 2,760 more
delay and repair cells. The plan's 1,890 and A0's counts of scan hops and
gated branches stay missed (``signoff/pending``). The worst paths in the
flow's own timing: setup at SS +13.7 ps (``memtag_addr[40]`` to
``u_missq.u_validator.cap_known/D``); the next, +15.9 ps, starts at the
moved register ``u_regs.tag_base_lo[5]``.

Port-path gap
-------------

``make b0-port-gap THREADS=4`` timed the 20 worst paths of each set from this
run's tables in the flow's session on the same layout. The gap is the
flow's slack minus the sign-off's:

.. list-table::
   :header-rows: 1

   * - Set
     - Extracted wires, mean (range)
     - Placement estimates, mean (range)
   * - Input hold, FF
     - +1.2 (+0.1 to +6.0) ps
     - +3.7 (-4.0 to +10.5) ps
   * - Input setup, SS
     - +0.5 (-9.4 to +3.7) ps
     - -28.4 (-34.7 to -4.7) ps
   * - Output hold, FF
     - -21.9 (-22.4 to -20.9) ps
     - -18.2 (-18.9 to -17.4) ps
   * - Output setup, SS
     - -41.1 (-65.8 to -33.2) ps
     - -56.1 (-75.0 to -10.8) ps

The flow reads input hold up to 6.0 ps better than the sign-off on
extracted wires, against 2 ps of early inputs in B0's flow constraints, so
those allowances fall short by 4.0 ps on this layout, as the second drop's
did by 5.2 ps; output hold reads at least 17.4 ps worse on placement
estimates, against 13 ps given back. The sign-off passed hold on every
port path.

Weaknesses
----------

* The slowest register clock pin, ``u_tracker.g_entry[2].burst_q[39]``,
  untouched by the mend, reads 59.1 ps at TT against 60 ps.
* The channel's feeds mend this layout's routed design: ``B0_FEED_BOX``
  names this placement's channel end, and a new placement or tree would
  need the drop map read again.
* The static drop and power are estimates, with the macros' powers as the
  sign-off command takes them.
