Top routing on the ladder tree
==============================

The global route of run top-ladder (``build/ptt_top_lad3``: placement of
run top-grid-place, the tree stage with delay ladders and three trim
rounds, flow of commit 34497df, RTL of 6aa82d6, 0 overflow) was routed in
detail at the start of the session, alone on the machine but for a
sign-off run on 3 jobs, and taken through fill, the final database and
the GDS with the tile's GDS merged.

Detailed routing
----------------

``flow/top/detail_route.tcl`` on 12 threads, ``DRT_END_ITER=1`` (two
passes), as in ``make drt-top``:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31741.
   [INFO DRT-0267] cpu time = 09:31:41, elapsed time = 00:53:25, memory = 19132.51 (MB), peak = 22819.38 (MB)
   [INFO DRT-0199]   Number of violations = 5745.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      1      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    163      0    120      0     31      0      2      0
   EOL                  0    272      0    144      0     99      0     12      0      1      0      0
   Metal Spacing      263    134      0    458      0    139      0     14      0      4      0      2
   Recheck             12    496      0    324      0     28      0      0      0      0      0      0
   Short                0    354     25    260      2    170      3     14      1      4      0      0
   eolKeepOut           0   1191      0    461      0    472      0     63      0      6      0      0
   Total wire length = 1386208 um.
   [INFO DRT-0267] cpu time = 23:00:18, elapsed time = 02:10:39, memory = 20562.61 (MB), peak = 24573.03 (MB)

Against the routed top of run top-route-second (same RTL and placement
flow, the tree before the gate and ladder changes of runs top-cts-gates,
top-tree-axi and top-ladder):

.. code-block:: text

                                     top-route-second   this run
   markers after pass 0              43,254             31,741
   markers after pass 1              14,460             5,745
   of them shorts (M2 to M7)         2,879              802
   west end zone (x < 60 um)         12,216 (84%)       3,803 (66%)
   bin (40, 240) um, 20 um square    4,803              772
   router's time, two passes         4 h 23 min         2 h 10 min
   router's peak memory              33.3 GB            24.6 GB
   wire                              1,380,565 um       1,386,208 um

(Counts by region from the router's reports, ``route_drc.rpt`` and
``route_i1_drc.rpt``, by a short Python count in ``/tmp``, not kept.)

What is left in the west end zone
---------------------------------

The markers west of x = 60 um now lie in one block, x 0 to 60 um and y
240 to 280 um (3,100 of them; ``doc/images/ptt_top_markers.png``, drawn
by ``scripts/marker_picture.tcl`` from the router's report). They are
end-of-line keep-outs (1,488), shorts (560) and spacing on M2 to M4,
between nets that the resizer and the mapper named (``net#``, ``_#_``),
few of them clock nets (24 on the table's load enables, 13 on delay
buffer nets). An odb count on the final database of the cells whose
centre lies in that 60 x 40 um window:

.. code-block:: text

   cell area in window: 943 um2 of 2,400 (39%)
   OAI22x1 1,882   table flops (SDFHx1) 582   OR4x1 565   AO33x2 402
   NAND2x1 603     INVx1 294   OA211x2 256   ICGx4 120
   placement repair buffers (place#) 911   hold buffers (HB4xp67) 199

The window holds the curvature table's 64 entries and most of its four
read multiplexers (OAI22 and OR4 trees, four input pins a cell), the
entries' x4 clock gates and about 900 repair buffers on the entries'
outputs and the read selects. At 39% of cell area it is less full than the
placer's target (0.50); it is crowded in pins, which the placer's
routability mode does not see: its six inflation rounds on this placement
changed the cell area by less than 0.01% and ended at a weighted
congestion of 1.0109 with 0.58% of its tiles over (``3_3_place_gp.log`` of
run top-grid-place, whose placed database this run's is, byte for byte). Spreading the table's read logic
is the next step for the top's routing; this run does not try it.

The router cannot go on from this database in a later session
-----------------------------------------------------------------

The router was run again on the tile's database after one pass (14,529
markers, run top-tree-axi), this time after an incremental global route
(``global_route -start_incremental`` and ``-end_incremental``, as in the
tile's ECO stage, 3 threads, ``/tmp``). It stopped in its first pass
with the same error as without the global route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_match.g_row\[11\].g_pair\[1\].u_pair.delta_z\[1\]$_DFF_P_/SI does not have access point
   Error: resume.tcl, 7 DRT-1231

so a routed database with markers left cannot be routed further in a new
session; the tile's ECO stage worked on a database without markers.

Stages after the router
-----------------------

``do-5_3_fillcell do-5_route do-5_route.sdc``, ``do-6_1_fill
do-6_1_fill.sdc do-6_final.sdc``, ``flow/top/finish.tcl`` and ``do-gds``
(as ``make route-top gds-top``), about 4 minutes; the final database,
netlist and GDS are ``build/ptt_top_lad3/final.{odb,v,gds}``.

Trials on this run's databases for the next top run
---------------------------------------------------

*Repair on the global routes.* The stage's own report on the global
routes of this run gave setup -1,025.2 ps (TNS -37.6 ns) and hold -105.2
ps. The worst was ``rst_n`` to ``res_valid[1]`` through a chain of 30
repair buffers; among the registers, ``slip_pulse`` of banks 4 and 6
(-187.8 ps) and ``out_data`` of merge node 2 (-91.8 ps) (``/tmp`` timing
script on ``5_1_grt.odb`` with the router's wire estimate). The stock
stage's repair, which the flow skips (``SKIP_INCREMENTAL_REPAIR``), was
tried in a hook of its own on this run's tree (``build/ptt_top_grtfix``):
``repair_design``, then ``repair_timing -setup -setup_margin 10`` (no hold
repair, which the flow found too slow on the global routes), each followed
by ``detailed_placement`` and an incremental global route:

.. code-block:: text

   [INFO RSZ-0034] Found 100 slew violations.
   [INFO RSZ-0038] Inserted 76 buffers in 92 nets.
   [INFO RSZ-0094] Found 449 endpoints with setup violations.
   [INFO RSZ-0059] Removed 49 buffers.
   [INFO RSZ-0040] Inserted 87 buffers.
   [INFO RSZ-0051] Resized 606 instances: 283 up, 0 up match, 0 down, 323 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -223.13
   worst slack min -105.28
   tns max -7865.29
   stage time 42 min 37 s (23 min without the repair)

After it, the register paths of clk miss by 16.8 ps at one endpoint
(``u_cluster_ingress.sector_event[31]``), and what is left is in the
path-delay group: ``axi_aresetn`` to ``axi_rdata[30]``, -220.8 ps, a
combinational path from the AXI reset through the read data mask to the
port, timed against the reset bound of 891 ps less the AXI outputs' 890 ps
outside, with the reference pin's clock latency left out by
``-ignore_clock_latency``. Sign-off's timing of the routed top of this run
does not list such a path among the five worst of its path-delay group
(all met, worst +291.8 ps, ``rst_n`` to the east reset synchronizer); why
the two differ has not been found yet, and the repair on the global routes
spends its effort on these paths (the stage's worst, ``rst_n`` to
``res_valid[1]`` across the die, has 30 repair buffers).

*Spreading the table's logic.* Three global placements of this run's
floorplan were tried in ``build/ptt_top_spread`` with the routing capacity
of the west end zone lowered for the placer's routability rounds (M2 and
M3 by 60%, M4 by 40%, ``set_global_routing_region_adjustment`` in a copy
of the placement hook). With the placer's default congestion estimate
(RUDY), the adjustment changes nothing the placer sees: its inflation stays
near 40 to 55 um2 a round. With ``-routability_use_grt`` the first round
inflated 1,348 um2 (+11.5%), but both runs (inflation coefficient 5 and
the default) stopped in the placer's timing-driven repair with a floating
point exception:

.. code-block:: text

   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

so that path is closed with this OpenROAD build. A fourth placement with
the flow's own hooks and a target density of 0.40 instead of 0.50 (RUDY,
no adjustment) spread the west end zone; an odb count of the cells whose
centre lies in the window (``/tmp`` script):

.. code-block:: text

                                  density 0.50         density 0.40
                                  (run top-grid-place)  (trial)
   window cell area, placed       886.5 um2 (36.9%)    759.1 um2 (31.6%)
   pins in the window             38,972               32,942
   densest 10 um bin, x < 71 um   49.3%                40.8%
   setup after placement repair   +4.87 ps             +0.88 ps

It is not in the flow: a sixth fewer pins in the window may not be enough
to clear it, and no global route of it has been read.


Sign-off of the layout and timing groups
----------------------------------------

Two runs on the final database and GDS of this run, at commit f24445f
(``-D top_odb=build/ptt_top_lad3/final.odb -D
top_gds=build/ptt_top_lad3/final.gds``): ``--only
placement,macros,grid,parasitics,slack,electrical,clocks,lvs,routing,ir,power
-j 6`` (1 h 37 min) and ``--only drc -j 8``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 133 s
   PASS  grid         7 of 7 items passed, 645 s
   PASS  macros       11 of 11 items passed, 696 s
   OPEN  electrical   7 of 13 items passed, 766 s
   PASS  parasitics   3 of 3 items passed, 773 s
   OPEN  slack        35 of 42 items passed, 776 s
   OPEN  lvs          6 of 7 items passed, 1546 s
   PASS  power        3 of 3 items passed, 1738 s
   FAIL  ir           2 of 3 items passed, 2961 s
           fail pending/*: nothing fails under the pending row ptt_top:ir: remove the row
   OPEN  clocks       11 of 13 items passed, 3220 s
   OPEN  routing      4 of 36 items passed, 5820 s
   figures: die_area_um2=2.9179e+05 core_area_um2=2.8948e+05 cell_area_um2=13045
     wire_length_um=1.3862e+06 power_mw=287.99 period_ns=0.891
     setup_slack_ns=-0.2275 hold_slack_ns=-0.08752

.. code-block:: text

                                  top-route-second            this run
   setup, func SS                 -68.6 ps at 172 endpoints   -227.5 ps at 158
   hold, func FF                  -98.1 ps at 3,769           -71.9 ps at 1,617
   slew over 320 ps, SS           190 pins                    237 pins
   lvs shorts                     278                         272 (one joins VDD and VSS)
   rule violations (routing)      (whole run)                 4,845
   port register skew, SS         70.9 ps (limit 44.55)       passes
   clock pin slew over 60 ps, TT  17 pins                     124 pins
   static drop                    2.076% / 2.001%             1.47% (VDD) / 1.17% (VSS)
   power, workload, TT            288.49 mW                   287.99 mW

The drop now passes on the denser grid, so the pending row ``ptt_top:ir``
is removed, as the check asks. The worst setup path runs from
``u_cluster_ingress.sector_event[33]`` through an INVx3 with 26 loads (215
ps, 314 ps of slew) to ``slip_pulse`` of bank 4; this top had no repair
after the tree, which the flow now adds. Sign-off's rule check of the
routing finds 4,845 violations (end-of-line keep-outs 2,192, metal spacing
969, shorts 807, end-of-line spacing 528, cut spacing 316, cut shorts 31,
corner spacing 2), 3,105 of them in the window x < 60 um, y 240 to 280 um
(``awk`` on ``routing/violations.txt``).

The deck check (``--only drc``) had done 127 of its 586 windows after 1
h 33 min, sharing the machine with the other run and the trials above;
it could not end within the session and was stopped, so this top has no
deck figure.

Project scripts on these outputs
--------------------------------

``make -k -j 2 flat-timing`` and ``make check-targets`` with
``TOP_SIGNOFF=build/signoff/ptt_top_lad3_layout`` (its final netlist and
extracted parasitics), ``TOP_FINAL_ODB=build/ptt_top_lad3/final.odb`` and
the tile of run tile-signoff-eco:

.. code-block:: text

   func slow:  FAIL setup -227.5 ps, 372 failing; FAIL hold -87.5 ps, 332 failing
               FAIL boundary worst setup -77.8 ps, worst hold 15.8 ps; FAIL skew 284.0 ps
   func fast:  PASS setup 80.0 ps; FAIL hold -71.9 ps, 1589 failing
               FAIL boundary worst setup 341.8 ps, worst hold -15.5 ps; FAIL skew 165.4 ps
   shift slow: PASS setup 2805.7 ps; FAIL hold -87.5 ps, 351 failing; FAIL skew 284.0 ps
   shift fast: PASS setup 3307.8 ps; FAIL hold -71.9 ps, 1570 failing; FAIL skew 165.4 ps
   skew, slow: top registers 763.4 to 932.5 ps, SRAMs 648.6 to 790.9 ps, tiles about 800 to 900 ps;
               earliest g_bank[3].u_bank.u_sram/clk, latest u_curv_table.table_entry[1][55]
   PASS  tile utilization  57.8%;  PASS slvt ptt_tile 17.4%;  PASS slvt ptt_top 8.1%
   PASS  channels 10.26 um over 14 channels;  N/A clock pin slew (no clock-path slew limit in the SDC)

Against run top-route-second (same script on that run's sign-off
outputs) the skew at the slow corner grew from 212.1 to 284.0 ps at both
ends: the latest top register from 904.8 ps (``u_broadcast.bc_data[202]``)
to 932.5 ps (the curvature table's, under its x4 gates), and the earliest
SRAM clock, which the tree stage plans ahead of its drivers, from 692.6 to
648.6 ps; the top's registers spread over 169.1 ps against 121.0 ps.

The rebuild by ``make grt-top`` at commit b7277c4
-------------------------------------------------

The stamped stages were started on the flow of commit b7277c4 (this run's
flow with the repair on the global routes) in ``build/ptt_top``. Its
synthesized netlist and its floorplan database came out byte for byte
equal to those of run top-grid-place (``cmp`` against
``build/ptt_top_pdn``).
Its placed database is byte for byte that of run top-grid-place; its tree
stage gave the figures of run top-ladder (registers 785.9 to 933.6 ps at
the slow corner, tile registers -12.1 to +8.7 ps from the free registers),
though its database differs from run top-ladder's in a few bytes. The
global-route stage with the repair (36 min) gave, as in the trial:

.. code-block:: text

   [INFO FLW-0973] Timing on the global routes before repair:
   worst slack max -1025.20
   worst slack min -105.20
   [INFO RSZ-0038] Inserted 76 buffers in 92 nets.
   [INFO RSZ-0094] Found 449 endpoints with setup violations.
   [INFO RSZ-0051] Resized 606 instances: 283 up, 0 up match, 0 down, 323 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0974] Timing on the global routes after repair:
   worst slack max -223.13
   worst slack min -105.28
   tns max -7865.29
   Total            24521215       2415753            9.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1547259 um

Its stamps (``build/stamps/top-{synth,floorplan,place,cts,grt}.json``)
hold, so ``make gds-top`` goes on at the detailed routing stage in a later
session if the build folder is kept.
