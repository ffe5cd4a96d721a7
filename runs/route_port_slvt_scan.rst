Port buffers, SLVT repair, clock evening and scan order
=======================================================

Trial layouts built after the third whole run, each from synthesis to GDS in
a build folder of its own (``build/dorsten_cbu_g`` to ``_g8``), with the
sign-off command run on the timing and electrical checks alone
(``--only slack,electrical -D layout=FOLDER``) and the project's own checks.
Flow figures are the layout tool's own at the end of the flow; sign-off
figures are the command's.

Changes in trial g, together:

* The core width is fixed at the freeze's 408.348 um (it had been sized
  from each netlist's area).
* ``test_mode``, static in both sign-off modes, is out of the flow's own
  timing; its paths into the ready outputs took repair effort (the worst
  flow path of the grid-change layout, -38.7 ps).
* Each port gets a buffer beside its pin, held by dont_touch with the short
  net to the pin. The layout tool's port buffering had put them by the
  loads, up to 170 um from the pin, and repair moved loads back onto port
  nets. A first try held the tool's own port buffers with dont_touch: the
  port nets then ran up to 174 um unbuffered and 69 pins broke their slew
  limit, so it was replaced by buffers at the pins.
* Repair from the spare cells on may take SLVT cells. The worst path of the
  grid-change layout was LVT throughout, 25 levels, with 51 ps of clock skew
  against it.
* Spare cells at 4% of the cell area at placement.
* The memories stay empty cells in the GDS (``route_black_box_gds.rst``).
* The clock trees are evened out by the layout tool once the macros hang on
  them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change over the one before
     - Flow setup / hold (ps)
     - Sign-off setup func SS / worst hold (ps)
     - clk_core skew at SS (ps)
     - Hold buffers
     - Kept
   * - g
     - the changes above
     - +12.6 / +2.8
     - +74.9 / +1.6 (func FF)
     - 58.2
     - 12,703
     - yes
   * - g2
     - the layout tool evens out the routed trees before the routed repair
     - +4.9 / +3.2
     - not run
     - 57.4
     - 
     - no
   * - g3
     - setup repair without its last steps, which may change the tree
     - +10.0 / +7.1
     - +97.2 / +0.1 (func FF)
     - 58.2
     - 
     - no
   * - g4
     - hold margins of 8 ps after the tree and on the routed design
     - +3.7 / +9.4
     - +25.6 / +2.6 (func FF)
     - 
     - 15,245
     - after the tree
   * - g5
     - scan chains reordered by clock leaf, stopping at inverters
     - +3.2 / +9.3
     - not run
     - 
     - 13,034
     - 
   * - g6
     - the reorder through inverters and buffers
     - +13.3 / +8.9
     - +33.2 / -0.9 (shift FF)
     - 
     - 7,717
     - yes
   * - g7
     - estimates that foretell extraction from the kit's rules
     - +26.4 / +8.5
     - not run
     - 72.7
     - 
     - no
   * - g8
     - g6 with 10 ps more hold in hand on inputs in the flow's own mode and
       a hold margin of 5 ps on the routed design
     - +6.8 / +8.4
     - +24.1 / +13.3 (func FF)
     - 
     - 
     - yes

Findings:

* Sign-off passed every slack item on g, g3 and g4, and electrical passed
  on every trial: no port meets logic without a buffer.
* The skew of 58 ps comes from gated branches. On g the earliest registers
  (175.8 ps) sit behind the clock gate of ``u_missq.u_validator`` and the
  latest (234.0 ps) behind that of ``u_missq.u_fill``; the spread of the
  middle 98% of the 18,742 clock pins is 38 ps. The repairs after the tree do
  not change it (g3 gives the same figure to the tenth), evening the routed
  tree gave 0.8 ps for 8 ps of setup, and on g4's database it left a clock
  net open (RCX-0570). Half of the leaf clock wire is routed on M2 and M3
  (24.5 of 50.8 mm), while the tree is built on wire estimated as M5;
  estimates from the extraction rules (g7) moved the latest pin to a macro
  and widened the skew.
* The worst hold paths at FF are input ports into registers on the late
  gated branch (``memfill_rdata`` into ``u_missq.u_fill.line_data``), and on
  g6 a scan input into the first flop of chain 1. The flow's own hold figure
  on such paths came out 7 to 9 ps better than sign-off's in every trial, so
  the flow's own mode now takes the inputs' earliest arrival 10 ps before the
  sign-off modes' 0.
* Most hold buffers were on scan hops between flops on different leaves of
  the tree: on g4, 5,936 hops had one buffer and 1,489 two. Reordering each
  chain by leaf after the tree, with its first and last flop kept, made
  16,001 of 18,160 hops stay within one leaf (4,697 before) and halved the
  hold buffers. The scan shift check passes on the reordered chains of g6.

Trial g8 passed every slack and electrical item of the sign-off command
(setup +24.1 ps at func SS, hold +13.3 ps at FF); its settings are those of
the fourth whole run.
