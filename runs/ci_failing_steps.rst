Failing steps of the flow and the floorplan check
=================================================

The flow through placement must stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro and an unconnected supply.
Each case was run once, on a copy of the constraints, settings or scripts in a
build folder of its own, through ``make`` with ``FLOW_BUILD``, ``FLOW_SDC``,
``FLOW_SETTINGS`` or ``FLOW_SCRIPTS`` pointing at the copy.

.. list-table::
   :header-rows: 1

   * - Case
     - Change in the copy
     - Stage that stopped
     - What stopped it
   * - Constraint that matches nothing
     - ``set_false_path -from [get_ports no_such_port]`` added
     - floorplan
     - the layout tool stops at a constraint that names nothing
   * - Unconstrained endpoints
     - the output delays of the memory side left out
     - global placement
     - 720 outputs without a delay stop the timing report
   * - Illegal macro
     - ``lane_pocket = 8.0``
     - floorplan
     - the macro check: ``macro fault: u_capcache.g_bank\[0\].u_data.u_macro has 8.01 um in front of its pins``, and three more
   * - Unconnected supply
     - no ``global_connect`` after stitching and placement
     - place
     - the closing grid check: 64 supply pins of the 32 scan gates on no net

Two other changes stopped earlier than the step that they aimed at. A pin
channel of 6 um left no room for the fill master's pins, so the planner
stopped. Macros that overlap are refused when they are placed, before the
macro check runs.

The floorplan check was run on a copy of the placed DEF in which the bank 1
data macro was turned by 90 degrees and ``ahb_hsel`` was moved to the north
edge:

.. code-block:: text

   FAIL  orientation    u_capcache.g_bank[1].u_data.u_macro R90
   FAIL  macro inside   u_capcache.g_bank[1].u_data.u_macro
   FAIL  macro places   bank 1 data macro not flush with the east edge
   FAIL  pin sides      ahb_hsel not on the west edge
   check_floorplan: 4 failed

It exits with 1. To repeat it, edit a copy of ``build/dorsten_cbu/place.def``
(an orientation ``N`` of a macro to ``W``, or a pin's ``FIXED`` place) and run
``make check-floorplan PLACED_DEF=COPY``.
