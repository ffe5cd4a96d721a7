Second whole sign-off run
=========================

The second whole sign-off run read the routed A0 layout built from commit
``b564e55``, which buffers every port and holds the resets inactive in shift
mode. It ran in modes ``func`` and ``shift`` at SS, TT and FF.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between:
         hresetn, memfill_rdata[111], memfill_rdata[99], rst_core_n
   FAIL  drc          3 of 7 items passed
         fail rule/M4.S.2: 76 of 'Min. horizontal spacing between M4 : 40nm'
         fail rule/M4.W.5: 86 of 'Min. horizontal width of M4 : 44nm'
         fail rule/M6.W.2: 130 of 'Max. vertical width of M6 : 640nm'
         fail rule/V7.M7.EN.1: 32 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   PASS  ir           2 of 2 items passed
         VDD 1.37%, VSS 1.48% (worst 9.6 mV and 10.3 mV)

Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, lvs,
corners, parasitics and slack passed; antenna, frozen and rebuilt had nothing
to judge. The constraint audit behind clocks, sdc, constrained and
exceptions ran single-threaded for over an hour in func and shift at SS,
port by port (past the device ports of port 3 after 60 minutes, with the
timer warning that clk_core and hclk have no common period), and had not
ended when the results were recorded; those checks are unjudged on this
layout. On the placed layout the early run judges them in about 5 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``69b901c``)
     - Second run (``b564e55``)
   * - Ports without a buffer
     - 105
     - 4
   * - Worst output setup, shift, SS
     - -3.42 ns
     - +616 ps (all setup)
   * - Setup / hold slack, func, SS
     - not recorded
     - +0.9 / +26.7 ps
   * - Hold slack, func, FF
     - not recorded
     - +7.3 ps
   * - DRC rules failing
     - 5
     - 4

The project's own checks on the same layout: SLVT share 0% (pass),
starting utilization 50.0% and outline 4.54:1 (pass), spare cells 2.97% of
the cell area against 3% (fail), farthest core point 28.2 um from a group
(pass).
