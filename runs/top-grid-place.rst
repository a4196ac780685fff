Top placed again on the denser grid
===================================

The flow of commit d47b6d5 (the grid of run top-ir-grid, M6 straps every
5.4 um and M7 every 10.8 um, and the tree stage of run top-cts-gates) was
run from the power grid on, in a work folder of its own
(``build/ptt_top_pdn``), from the synthesized netlist, floorplan and tap
cells of run top-route-second (RTL of 6aa82d6): ``make do-2_4_floorplan_pdn
do-2_floorplan``, the placement steps ``do-3_1`` to ``do-3_place``, then
``do-4_1_cts do-4_cts do-5_1_grt``. The stage copies leave the constraints
files behind, so ``2_floorplan.sdc`` and ``3_place.sdc`` were copied from
the earlier work folder (the same constraints).

Grid and drop
-------------

The grid step gave no PDN-0195 warning (the 184 of run top-ir-grid came
from rebuilding the grid on a placed database) and the same 64 PDN-0110
warnings as before. OpenROAD's drop analysis of the new placed top, set up
as in run top-ir-grid: worst 7.08 mV (1.01%), average 0.83 mV, 0.274 W.

Placement
---------

Global placement took 10 min 37 s, detailed placement with the scan
stitching and setup repair 3 min 48 s; setup after placement +4.9 ps (the
placement log's worst slack, slow corner, ideal clock).

Tree stage
----------

.. code-block:: text

   [INFO FLW-0968] Hung 449 of 451 small gates on register leaf nets, 71.3 um away at most.
   [INFO FLW-0956] Branch trim: removed 32 and added 845 delay buffers, moved 588 branches, offsets -28.3 to +160.6 ps, were -69.3 to +755.9 ps.
   [INFO FLW-0963] Tile registers -18.0 to +10.0 ps from the free registers at the slow corner, ...
   [INFO FLW-0982] 20 scan hops between clk and axi_clk got 3 delay cells each.
   [INFO FLW-0960] Late clock at the slow corner: registers 791.2 to 924.1 ps, mean 842.3, tile pins 578.2 to 605.6 ps
   worst slack max -75.14     tns max -15651.07
   worst slack min -54.51

Setup after the stage is much worse than on the old placement (run
top-cts-gates, run f: -12.6 ps, TNS -0.3 ns). Read on the stage's
database at the slow corner alone (placement parasitics, a ``/tmp``
script): the worst endpoints are a tile's ``left_ready`` input
(-58.2 ps), the enables of small curvature-table gates (``_98731_/ENA``
and others, -45 to -55 ps) and bank controller registers (-49.9 ps). By
clock group, the ``axi_clk`` domain stands at 994 to 999 ps against a
median register of 840 ps: the branch trim did not bring the AXI clock
gate back, as in run b of top-cts-gates, since no clock net within its
reach arrived early enough. The trim's handling of that gate depends on
the placement; it is the first thing to make robust before this tree is
routed.

A second tree stage on the same placed database (work folder
``build/ptt_top_pdn2``) let a branch more than four buffer delays late
also take a clock net up to 400 um away. The trim then ended at -31.6 to
+158.8 ps (872 delay buffers added, 584 branches moved), so the reach is
not what holds the AXI gate back; the run was stopped after the trim and
the change was not kept. Why the trim leaves the gate late has not been
found yet. Its clock, traced back on the first tree stage's database (odb
script in ``/tmp``): the gate, at (34.1, 369.9) um in the die's north-west
corner, hangs on ``delaynet_312_clk``, a net of five loads under the
macro tree's leaf ``clkbuf_leaf_53_clk``, so it has no delay buffers of
its own for the trim to remove; the tree builder's chain of ten delay
buffers (``delaybuf_348`` to ``delaybuf_357``) lies further up, with a
second load on one of its nets, and the nearest earlier net, ``clknet_4_5_0_clk``, is
156 um away.

Global route
------------

``do-5_1_grt`` on the first tree stage's database: ten extra rounds, no
overflow, 1,551,028 um over 80,699 nets, 23 minutes. The denser straps
take M6's global-route resource from 4,051,103 to 3,731,216 and M7's from
5,840,284 to 5,502,697; M6 is 14.4% used and M7 1.5%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             3731216        536336           14.37%             0 /  0 /  0
   M7             5502697         84356            1.53%             0 /  0 /  0
   Total         24519559       2420535            9.87%             0 /  0 /  0

The stage's report (``global_route_post.tcl``, both corners, the router's
estimate): worst setup -1044 ps, which is the path group of the reset
bounds (``rst_n`` through the east reset stage's mask to ``res_valid``,
whose func bound sign-off treats as a reset crossing), hold -70.1 ps.
Read at the slow corner alone on the stage's netlist and wire estimate
(``5_1_grt_slow.spef``), the worst register endpoint of ``clk`` is
``g_bank[4].u_bank_ctrl.slip_pulse`` at -167.6 ps (run top-grt-gates on
the old grid: -109.2 ps at ``g_bank[6]``'s). No flat timing was run on
this global route.
