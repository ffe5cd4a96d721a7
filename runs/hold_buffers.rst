Hold buffers of the A0 layout by path class
===========================================

This run counts the hold buffers of the routed A0 layout built with ``make
final`` from commit ``78b86e4`` (82,875 placed cells), by the class of path
that each buffer sits on. Hold repair after the tree, on the global routes
and on the extracted wires names every buffer that it inserts ``hold``
followed by a number, so the buffers are found on the final database by that
name. The layout holds 9,905 of them, all BUF cells (6,827 BUFx2 and 3,039
BUFx4 in RVT, 39 in LVT and SLVT), the same count as the layout of the fourth
whole sign-off run.

You can repeat the count with ``make hold-buffers``. It traces the worst hold
path through each buffer at FF in the flow's own mode, in which repair placed
them (``scan_en`` and ``test_mode`` free, inputs 10 ps early), on the layout
tool's own extraction. The start and end of that path give the class. A
register's leaf is the clock buffer that drives its clock pin, and its branch
is the nearest clock gate above that leaf, or the clock port. The skew column
is the late capture clock after the early launch clock as the hold check sees
it, with the common path's pessimism given back. For an input it is the
capture clock after the input's earliest arrival.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Share
     - Endpoints
     - Median skew (ps)
   * - Scan hops within a clock leaf
     - 0
     - 0.0%
     - 0
     -
   * - Scan hops across leaves
     - 1,170
     - 11.8%
     - 943
     - 22.4
   * - Functional paths across gated branches
     - 251
     - 2.5%
     - 247
     - 18.0
   * - Functional paths within one branch
     - 4
     - 0.0%
     - 4
     - 22.2
   * - Input ports
     - 7,575
     - 76.5%
     - 2,081
     - 36.5
   * - Macro pins (registers into an SRAM)
     - 318
     - 3.2%
     - 112
     - 34.4
   * - Other (paths to the memory-side outputs)
     - 587
     - 5.9%
     - 491
     -
   * - All
     - 9,905
     - 100%
     - 3,873
     -

Lines from the report::

  input_port: port to u_ingress.g_hold[6].u_hold_gate.u_icg: 1183
  input_port: port to u_ingress.g_hold[5].u_hold_gate.u_icg: 1172
  functional_across_branches: g_lane[0].u_lane.u_s5_gate.u_icg to g_lane[0].u_lane.u_s6_gate.u_icg: 68
  functional_across_branches: g_lane[0].u_lane.u_s3_gate.u_icg to g_lane[0].u_lane.u_s4_gate.u_icg: 52
  scan_across_leaves: u_missq.g_entry[4].u_gate.u_icg to u_missq.g_entry[6].u_gate.u_icg: 11

On the frozen A0 layout
-----------------------

The layout that A0 is frozen at (layout scripts of ``2824e91``, see
``runs/cts_gate_placement.rst``) moves each clock gate to the centre of its
registers and holds the clock nets to M4 to M7. ``make hold-buffers`` on its
final database gives:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers before
     - Buffers, frozen A0
     - Median skew, frozen A0 (ps)
   * - Scan hops within a clock leaf
     - 0
     - 0
     -
   * - Scan hops across leaves
     - 1,170
     - 652
     - 20.3
   * - Functional paths across gated branches
     - 251
     - 201
     - 22.3
   * - Functional paths within one branch
     - 4
     - 0
     -
   * - Input ports
     - 7,575
     - 7,559
     - 42.1
   * - Macro pins
     - 318
     - 179
     - 27.1
   * - Other
     - 587
     - 84
     -
   * - All
     - 9,905
     - 8,675
     -

The classes that the clock structure causes outright fell from 1,739 to 1,032
buffers. The input-port class did not move: 7,174 of its buffers before and
7,325 now sit on the device ports (``dev0`` to ``dev3``), whose payload bits
the ingress hold registers capture behind their own clock gates, and those
branches still arrive about 40 ps after the mean clock arrival that the port
budgets count from. Removing this class needs the ingress branches early
against the rest of the tree (an insertion target for their sinks in the
tree builder), which was not tried before A0 was frozen, so it stays open.

Findings
--------

Only 4 buffers sit on a path whose two registers share a leaf or a branch.
Every other class comes from the clock arriving at the capture register
later than at the launch, or later than the mean arrival that the port
budgets count from.

* Input ports take three quarters of the buffers. 7,174 of them are on the
  device ports, about 3.8 buffers on each of 1,891 payload bits, which the
  source registers of ``u_ingress`` capture behind their own clock gates.
  Those gated branches arrive a median 28 ps after the mean clock arrival
  (about 208 ps at FF), and the flow's own mode takes the inputs 10 ps
  before it. Hold then needs each bit delayed by about 40 ps beyond its port
  buffer. This class is caused by the clock structure and the budget
  convention together, with the late ingress branches the larger part.
* Scan hops across leaves take 1,170 buffers (11.8%), with 22 ps of skew on
  the median hop. These are the hops that the reorder by leaf could not keep
  within a leaf, half of them between entries of the miss queue (310) and of
  the tracker (273), whose entries each have a gated branch of their own.
* Functional paths across gated branches take 251 buffers (2.5%), nearly all
  between consecutive stages of a check lane (s2 to s3, s3 to s4, s5 to s6),
  each stage on its own clock gate. The median skew is 18 ps.
* Register paths into the SRAMs take 318 buffers (3.2%). The macros' clock
  pins hang on the register tree after it is built and arrive a median 34 ps
  after the launching registers.
* The 587 buffers on paths to the memory-side outputs sit behind registers
  whose clock arrives before the mean arrival that the output's hold budget
  of 0 counts from.

The classes that the clock structure causes outright are the scan hops across
leaves, the functional paths across gated branches and the macro pins, 1,739
buffers (17.6%). The input and output classes, 8,162 buffers (82.4%), follow
from the gated branches' distance to the mean clock arrival.

What was not checked
--------------------

* Each buffer counts once, under the class of the worst hold path through
  it. A buffer shared by several paths may also serve paths of other classes.
* The count is in the flow's own mode at FF on the layout tool's extraction,
  as repair saw the design, not in the sign-off modes or on sign-off's
  extraction.
* The skew figures include the 5% derate on the part of the clock path that
  the two registers do not share, so they are larger than the nominal skew
  that the skew check reports.
