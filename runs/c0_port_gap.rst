C0's port-path gap and the flow's allowances
============================================

The flow counts the port budgets from each corner's own mean and gives two
allowances against the sign-off, set in B0's flow constraints and taken over
by C0's: inputs 2 ps earlier than the sign-off's 0 (``early_inputs``), and
13 ps of output hold given back (``output_hold_credit``). ``make
c0-allowances`` measures the gap between the flow's slacks and the sign-off's
on the 20 worst port paths of each kind of the signed-off layout (``make
c0-port-gap``, from the sign-off run of ``runs/signoff_c0.rst``) and fails
where an allowance exceeds it: the largest input hold gap at FF on extracted
wires must not exceed ``early_inputs``, and ``output_hold_credit`` must not
exceed the least by which the flow reads any output's hold worse, on either
kind of wire.

Seen failing on B0
------------------

On B0's final layout of release 1.2 and its sign-off run, the check fails, as
it must (``make b0-port-gap``, then ``make port-allowances
PORT_GAP_DIR=build/b0/port_gap``)::

  port gap: FAIL: input hold at FF, largest gap +7.2 ps on extracted wires, allowance early_inputs 2.0 ps
  port gap: pass: output hold at FF, the flow reads them at least 17.2 ps worse on extracted wires, allowance output_hold_credit 13.0 ps
  port gap: FAIL: output hold at FF, the flow reads them at least 9.9 ps worse on placement wires, allowance output_hold_credit 13.0 ps
  port gap: FAILED: 2 allowances exceed the layout's port-path gap

C0
--

On C0's signed-off layout the check fails too::

  port gap: FAIL: input hold at FF, largest gap +6.4 ps on extracted wires, allowance early_inputs 2.0 ps
  port gap: FAIL: output hold at FF, the flow reads them at least 12.8 ps worse on extracted wires, allowance output_hold_credit 13.0 ps
  port gap: pass: output hold at FF, the flow reads them at least 13.6 ps worse on placement wires, allowance output_hold_credit 13.0 ps
  port gap: FAILED: 2 allowances exceed the layout's port-path gap

The gap table of C0's layout (flow's slack minus the sign-off's, ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Paths
     - Mean
     - Smallest
     - Largest
     - Mean, placement
     - Smallest
     - Largest
   * - input
     - hold FF
     - 20
     - +0.4
     - -3.3
     - +6.4
     - +9.7
     - +2.3
     - +17.4
   * - input
     - setup SS
     - 20
     - +4.7
     - +0.1
     - +15.9
     - -2.5
     - -28.3
     - +27.9
   * - output
     - hold FF
     - 20
     - -13.4
     - -15.8
     - -12.8
     - -14.1
     - -15.4
     - -13.6
   * - output
     - setup SS
     - 20
     - -38.5
     - -48.0
     - -31.1
     - -59.2
     - -89.1
     - -9.4

The sign-off passed hold on this layout (+7.9 ps at FF), so the flow's
allowances cost no miss there, but they read input hold up to 4.4 ps and
output hold up to 0.2 ps better than the sign-off does. The next C0 layout
should take ``early_inputs`` of at least 6.4 ps and ``output_hold_credit`` of
at most 12.8 ps from this table, and the check must be run on the layout that
it gives, since the gap moves with the layout.
