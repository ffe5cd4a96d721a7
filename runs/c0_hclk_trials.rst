C0's second layout trials: a longer hclk tree and allowances from the gap
==========================================================================

The two own checks that failed on C0's signed-off layout (``runs/signoff_c0.rst``)
were tried on a second layout in a build folder of its own. These changes are
not landed: ``make c0`` still builds the signed-off layout.

What was changed
----------------

* The flow's allowances were taken from the signed-off layout's gap
  (``runs/c0_port_gap.rst``): inputs 7 ps early (the gap was up to 6.4 ps)
  and 12 ps of output hold given back (the least gap was 12.8 ps), set in
  C0's flow constraints.
* The routed repair first restores the means by flavours, as B0's does; a
  clock still more than 5 ps short of its target then gets one buffer after
  its root buffer, whose nets are routed at once and extracted, and the
  means are restored by flavours again before the repair rounds.

Results
-------

Both trials added the buffer to ``hclk``, which was 18.1 ps short of its
target of 143.9 ps after the flavours (the flow's timing at SS). The own
clock check against A0's means, and the sign-off command's slack and
electrical checks alone (``--only slack,electrical``), on each final layout:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow's ``hclk`` mean after the buffer, then after the flavours
     - Own check, ``hclk`` against A0's at SS / TT / FF
     - Own check, ``clk_core``
     - Sign-off slack at 0.833 ns
   * - A: ``BUFx4_ASAP7_75t_R``
     - 184.2 ps, then 156.7 ps
     - +12.5 / +6.3 ps / not run (missed at SS)
     - -1.7 / -2.1 ps, skew 34.2 ps
     - 39 of 39 passed, setup +33.8 ps, hold +8.7 ps
   * - B: ``BUFx16f_ASAP7_75t_R``
     - 151.6 ps, then 142.6 ps
     - -1.3 / -3.8 / -4.7 ps
     - -1.7 / -2.1 ps, skew 34.2 ps
     - 39 of 39 passed, setup +33.8 ps, hold +8.7 ps

A ``BUFx4`` driving the six long branch nets of ``hclk``'s root added 58 ps
in the flow's timing, more than the faster flavours could take back; a
``BUFx16f``, the root's own cell, added 26 ps, within the restore's reach.

What is left
------------

The port-path gap and the allowance check were not run on the new layouts. The routed stages' input stamps hold the layout tool's hook file but
not the settings that the lengthening step reads, so those settings must
move where the stamps see them before the change lands. The new layout then
needs its whole sign-off run with ``--record`` and the release run.
