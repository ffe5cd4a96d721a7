Hold cells of A0 and B0's first drop by class
=============================================

The count of hold buffers by class (``runs/hold_buffers.rst``) found the
buffers of hold repair by the name that repair gives them (``hold`` and a
number). B0's first drop also made 2,044 port buffers into the kit's hold
delay cells (``HB1xp67`` to ``HB4xp67``), which keep the port buffer's name,
and B0's repair stages may place delay cells under other names. The name
alone missed all of these, so ``make hold-buffers`` now counts every cell
that serves hold, whatever its name or the stage that made it, and fails
when a buffer or delay cell of the layout is left undecided.

How the count works
-------------------

The timing session opens the final layout at FF in the flow's own mode, as
before, and lists every buffer and delay cell of the layout. It leaves out
the clock network (traced from the clock sources through buffers, inverters
and clock gates to the clock pins), the spare cells (inputs tied off or
output open) and the buffers of the synthesized netlist. A port buffer is the
one cell on an input port's net, or the one driver of an output port's net.
From each output's port buffer the session walks back through buffers, delay
cells and inverters to the launching register, and marks the layout's own
buffers and delay cells on that stretch. For every listed cell it writes its
own fastest delay at FF and the worst hold path through it.

The script then decides every listed cell by these rules, in order:

.. list-table::
   :header-rows: 1

   * - Cell
     - Counted
     - Class
   * - Port buffer with a delay-cell master, or with a slower master than at
       placement (a higher threshold voltage, or a larger delay cell)
     - yes
     - input ports or paths to outputs
   * - Port buffer at its placed master or a faster one (B0's SLVT twins)
     - no
     -
   * - Buffer or delay cell between a register and an output's port buffer
     - yes, unless setup or slew repair made it
     - paths to outputs
   * - Any other delay cell
     - yes
     - by the ends of its worst hold path
   * - Buffer of hold repair
     - yes
     - by the ends of its worst hold path
   * - Buffer of setup, slew, load or wire repair
     - no
     -

Nothing about a plain buffer shows whether hold repair or setup repair put it
there, so these two rules go by the name that the layout tool gives the
buffers of each repair. Every other cell is a fault.

The count fails, with a ``FAIL`` line and exit status 1, when a listed cell
is decided by no rule, when a counted cell has no traced path or no clocking
to place it in a class, or when the buffers and delay cells of the layout's
own DEF and the listing differ in name or master. A hold cell that no rule
knows therefore stops the count instead of dropping out of it.

To count the layout of the flow's own build folder, run ``make
hold-buffers``. To count a finished layout in another folder without
rebuilding it, give the folder and a report folder of your own:

.. code-block:: sh

   make hold-buffers HOLD_LAYOUT=build/dorsten_cbu REPORT_DIR=build/h_hold/a0
   make hold-buffers HOLD_LAYOUT=build/b0_drop1 REPORT_DIR=build/h_hold/drop1

The folder must hold ``final.odb``, ``final.def``, ``synth.v`` and
``place.def``, and its listing is traced again on every call. A layout whose
flow read other constraints in its own mode is counted with them, given as
``HOLD_ENV="SDC_FILE=..."``. ``HOLD_ARGS`` passes options to the script, such
as ``--skip-rule port-buffers`` for the test below.

Counts by class
---------------

Both counts were made with the commands above, on A0's release database
(``build/dorsten_cbu/final.odb``, SHA-256 ``5e15a300...``) and on the
database of B0's first drop (``build/b0_drop1/final.odb``, SHA-256
``9af70b22...``, whose DEF has release 1.1's checksum ``a7bd791c...``). Both
passed. The recorded figures are those of ``runs/hold_buffers.rst`` (A0) and
``runs/signoff_b0.rst`` (B0), made by name with the earlier script.

.. list-table::
   :header-rows: 1

   * - Class
     - A0 recorded
     - A0 now
     - B0 recorded
     - B0 by name
     - B0 now
     - of which port buffers
     - of which other repairs
   * - Scan hops within a clock leaf
     - 0
     - 0
     - 0
     - 0
     - 17
     - 0
     - 17
   * - Scan hops across leaves
     - 652
     - 652
     - 1,283
     - 1,264
     - 1,307
     - 0
     - 43
   * - Functional paths across gated branches
     - 201
     - 201
     - 742
     - 669
     - 946
     - 0
     - 277
   * - Functional paths within one branch
     - 0
     - 0
     - 3
     - 2
     - 41
     - 0
     - 39
   * - Input ports
     - 7,559
     - 7,559
     - 2,339
     - 2,436
     - 4,459
     - 1,912
     - 111
   * - Paths to outputs
     - 84
     - 84
     - 1
     - 1
     - 137
     - 132
     - 3
   * - Macro pins
     - 179
     - 179
     - 72
     - 68
     - 185
     - 0
     - 117
   * - All
     - 8,675
     - 8,675
     - 4,440
     - 4,440
     - 7,092
     - 2,044
     - 607

"B0 by name" is the column of the new count that holds only the cells named
by hold repair, on the same first-drop layout. "Other repairs" are delay
cells that setup and slew repair placed (589 named as rebuffers, 18 as slew
buffers). One more delay cell in the paths to outputs is a synthesized buffer
that repair resized to ``HB1xp67`` (``_096434_``, ahead of ``memtag_ready``).

A0's count is unchanged: its port buffers keep their placed masters (none
slower, 3,102 in all), its 111 cells ahead of output port buffers are its 84
hold buffers and 27 buffers of setup and slew repair, and it has no delay
cells. Every one of its 8,675 cells is a BUF cell of hold repair.

The recorded B0 figures were made from another layout than the released
one. The listing behind them (``build/b0_drop1/reports/hold_buffers.txt``)
names 4,440 hold buffers, of which only 3,597 names are in the first drop's
DEF, and its session extracted 77,574 nets where the first drop's database
gives 77,639. Counted by name on the released layout, the input-port class
has 2,436 buffers, not 2,339.

Delay at FF
-----------

The own delay is the cell's fastest delay from input to output at FF in the
count's session. For a port buffer made a delay cell it includes what the
port buffer gave before. The port buffers kept at their placed master have a
median own delay of 19.3 ps in B0 and 18.3 ps in A0.

.. list-table::
   :header-rows: 1

   * - Class
     - A0 sum (ns)
     - A0 median (ps)
     - B0 sum (ns)
     - B0 median (ps)
   * - Scan hops within a clock leaf
     - 0
     -
     - 0.5
     - 32.4
   * - Scan hops across leaves
     - 11.2
     - 17.0
     - 22.6
     - 16.7
   * - Functional paths across gated branches
     - 2.6
     - 12.6
     - 18.7
     - 13.4
   * - Functional paths within one branch
     - 0
     -
     - 1.1
     - 27.4
   * - Input ports
     - 103.4
     - 12.2
     - 130.4
     - 27.6
   * - Paths to outputs
     - 1.0
     - 12.0
     - 3.5
     - 25.2
   * - Macro pins
     - 3.8
     - 17.5
     - 6.2
     - 35.1
   * - All
     - 122.0
     - 12.7
     - 183.1
     - 20.1

The count failing
-----------------

The count was seen to fail on two bad inputs made from the first drop.

With the port-buffer rule switched off (``make hold-buffers
HOLD_LAYOUT=build/b0_drop1 REPORT_DIR=build/h_hold/drop1_skip_port
HOLD_ARGS="--skip-rule port-buffers"``) no rule decides the port buffers, and the count ends with
exit status 1 (make's 2)::

  FAIL: delay cells (input_port) that no rule decides: 1912, such as port_buffer_52
  FAIL: delay cells (output_port) that no rule decides: 132, such as port_buffer_2314
  FAIL: buffers (input_port) that no rule decides: 407, such as port_buffer_0
  FAIL: buffers (output_port) that no rule decides: 651, such as port_buffer_12

In a copy of the first drop's listing, the line of one port buffer's delay
cell (``port_buffer_52``, ``HB3xp67`` on ``ahb_hwdata[0]``) was deleted and
the closing count lowered by one to match. ``python3 scripts/hold_buffers.py
--listing build/h_hold/bad_listing/hold_cells.txt --final-def
build/b0_drop1/final.def --placed-def build/b0_drop1/place.def`` then counted
4,458 cells in the input-port class and ended with exit status 1::

  FAIL: buffers and delay cells in the DEF but not in the listing: 1, such as port_buffer_52

Findings
--------

* B0's first drop holds 7,092 hold cells, not 4,440. 2,044 of the
  difference are port buffers made delay cells, which take the place of a
  port buffer rather than adding a cell, and 607 are delay cells that setup
  and slew repair chose. Only 8 of those 607 would leave their worst hold
  path under the 8 ps repair margin without their own delay, so they are
  counted because they are hold delay cells, not because hold needs them.
* The input-port class is 4,459 cells, or 2,547 without the port buffers,
  against the plan's 1,890. The plan's target was set on added hold buffers,
  and it is missed by either measure.
* B0 adds 61 ns more cell delay for hold at FF than A0, although it has fewer
  hold cells. Part of it is the 1,912 input port buffers, whose own delay
  includes about 19 ps that the placed buffer gave already.

What was not checked
--------------------

* The count stays in the flow's own mode at FF, as repair saw the layout. The
  class of a cell comes from its port role or from the ends of its worst hold
  path, which the port budgets do not move, so the one corner is enough for
  the classes. Its slack, skew and delay figures are those of one corner on
  the layout tool's extraction, not of the sign-off modes.
* Each cell counts once, under the class of its worst hold path. A cell on
  paths of several classes is counted in one of them.
* A plain buffer is taken as hold repair's or another repair's by the name
  that the layout tool gives it. Inverter pairs and synthesized cells
  resized to a slower buffer are not looked for.
* Which stage placed a cell is not part of the count.

Second drop
-----------

B0's second drop (``make b0`` at ``dd3520d``, trial 11 of
``runs/b0_drop2_layout.rst``) was counted the same way, with the constraints
that its flow reads::

  make b0-reports

Its flow keeps the hold delay cells away from slew and setup repair, so
every delay cell in it is one that hold repair or the input port buffers
placed. The figures are the count's own, at FF in the flow's mode.

.. list-table::
   :header-rows: 1

   * - Class
     - A0
     - First drop
     - Second drop
     - Target
   * - Scan hops across leaves
     - 652
     - 1,307
     - 1,141
     - at most 652 (missed)
   * - Functional paths across gated branches
     - 201
     - 946
     - 641
     - at most 201 (missed)
   * - Functional paths within one branch
     - 0
     - 41
     - 2
     -
   * - Input ports
     - 7,559
     - 4,459
     - 4,632 (1,916 port buffers)
     - at most 1,890 (missed)
   * - Paths to outputs
     - 84
     - 137
     - 0
     - at most 84
   * - Macro pins
     - 179
     - 185
     - 117
     -
   * - All
     - 8,675
     - 7,092
     - 6,533
     -

The same count on the trial layouts of ``runs/b0_drop2_layout.rst`` moved by
several hundred cells between layouts of one configuration: 5,795 to 7,169
in all, 962 to 1,501 on scan hops across leaves.

At the tree stage, 1,916 of the 1,919 input bits that feed registers alone
still missed the hold aim without delay, with the ingress registers 9.1 ps before the mean at SS on average (14.6 ps
before it to 1.1 ps after it) and the rest of the tree held inside the band, and their
port buffers became delay cells. The input class therefore cannot fall below
1,916 while each delayed bit counts at least once. No output needs a
hold cell: the outputs' port buffers stay ``BUFx2``, and the flow's output
hold now counts from the FF mean with the measured credit.

