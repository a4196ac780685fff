Top built again on the rebuilt tile, with the shorter insertion
================================================================

The build folder of this session was empty, so the top was built again
from the committed files on the views of the tile of run
tile-signoff-rebuild: ``make place-top`` at commit 15a4086 and ``make
grt-top`` at commit d3426e3, whose tree stage removes the tree builder's
balancer delay buffers and lets the free registers wait for the latest
tile at the register tree's root (run top-tree-insertion). RTL of
6aa82d6; flow otherwise that of run top-place-west (west end zone at 60%
for global placement).

Synthesis, floorplan and placement
----------------------------------

.. code-block:: text

   synthesis                     60,531 cells (55,857 logic cells, as before)
   [INFO FLW-0902] Swapped 15745 flops for scan flops.
   [INFO FLW-0903] Connected 542 clock gate test enables to scan_en.
   [INFO FLW-0917] West end zone 0.864 to 69.280 um at most 60% for global placement.
   eight chains of 1,968 or 1,969 scan flops (chains 16 to 23)
   worst slack max -1.00         (after placement repair, SS, ideal clock)

The stages took 45 minutes together, placement beside the tile's sign-off
run. Placed setup is within the 5% of the period (-45 ps) that the plan
asks for.

Tree stage
----------

.. code-block:: text

   [INFO FLW-1003] Removed 519 delay buffers of the tree builder's latency balancer.
   [INFO FLW-0968] Hung 449 of 451 small gates on register leaf nets, 87.8 um away at most.
   [INFO FLW-1005] Latest tile +187.5 ps from the free registers at the slow corner; 8 delay buffers at the register tree's root.
   [INFO FLW-0956] Branch trim: removed 0 and added 1693 delay buffers, moved 538 branches, offsets -35.5 to +148.2 ps, were -244.6 to +159.3 ps.
   [INFO FLW-0963] Tile registers -11.7 to +8.3 ps from the free registers at the slow corner, were -114.3 to -34.5 ps, with 244.7 ps of insertion.
   [INFO FLW-0982] 26 scan hops between clk and axi_clk got 3 delay cells each.
   [INFO RSZ-0032] Inserted 29 hold buffers.
   [INFO FLW-0960] Late clock at the slow corner: registers 798.3 to 989.3 ps, mean 843.7, tile pins 584.4 to 606.8 ps, tile insertion 244.7 ps.
   [INFO FLW-0960] Late clock at the fast corner: registers 511.5 to 648.7 ps, mean 552.5, tile pins 388.7 to 411.1 ps, tile insertion 147.5 ps.
   worst slack max -33.30
   worst slack min -68.11

(the stage's own figures, both corners in one session). The mean late
register arrival is 843.7 ps at SS and 552.5 ps at FF, against 872.7 and
560.5 ps on the tree of run top-place-west (older tile views, flow
without the change). Two banks take their clock from nets that lead
their earliest driving register by 93.5 and 73.2 ps at FF (bank_lead
asks for 45); the others lead by 30.9 to 46.9 ps.

``scripts/port_clock.tcl`` on the stage's database, placement
parasitics, one corner a session:

.. code-block:: text

                                        SS                    FF
   mean register arrival                792.9 ps              519.5 ps
   reference register                   u_result_out          an extrapolator
                                        .res_data[76]         register
   track input registers, late          823.5 to 868.6        543.2 to 576.4
   cells shared with the reference      3 to 13               3 to 17
   setup from trk_* / clu_*             +25.0 / -9.8 ps       +137.0 / +113.7 ps
   hold from trk_* / clu_*              -84.1 / -2.2 ps       -61.3 / -3.1 ps
   worst setup, worst hold              -9.8, -84.1 ps        +113.7, -61.3 ps

The worst paths of the design at this stage are port paths: cluster
inputs for setup at SS and the track input registers for hold at both
corners (review finding S11).

Global route
------------

``make grt-top``: the tree stage (about 25 minutes) and the global
route stage (26 minutes) from 08:11 to 08:53.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:   Total overflow 0 on M2 to M7
   [INFO GRT-0018] Total wirelength: 1596628 um
   [INFO RSZ-0034] Found 403 slew violations.  (repair with a 20% margin)
   [INFO RSZ-0039] Resized 190 instances.
   [INFO RSZ-0038] Inserted 118 buffers in 264 nets.
   [INFO FLW-0974] Timing on the global routes after repair:
   worst slack max -260.30      (the path-delay group at trk_ready[3], as in run top-place-west)

No overflow; 1,596,628 um of wire against 1,601,479 um in run
top-place-west. ``scripts/port_clock.tcl`` on the stage's database and
its wire estimate (``5_1_grt_slow.spef`` and ``5_1_grt_fast.spef``, one
corner a session):

.. code-block:: text

                                        SS                    FF
   mean register arrival                836.0 ps              552.3 ps
   setup from trk_* / clu_*             +25.6 / +7.8 ps       +105.4 / +90.7 ps
   hold from trk_* / clu_*              -89.3 / -56.3 ps      -38.6 / -12.1 ps
   worst setup, all paths               +6.7 ps               +90.7 ps
   worst hold, all paths                -112.1 ps (scan in    -99.6 ps (scan in
                                        of a merge node)      of a cluster register)

Setup at SS is met on the global routes' estimate (+6.7 ps; run
top-place-west read +14.3 ps on its own), and hold at FF misses by
99.6 ps (-108.0 ps there). Hold is mended after routing by the ECO stage
(``make eco-top``), which has not run on this top. The track input
registers miss hold by more at SS (-89.3 ps) than at FF (-38.6 ps): at
SS the 5% derates on about 840 ps of insertion put the track register's
late edge 105 ps after the reference register's early one (889.2 against
779.7 ps), at FF 75 ps (593.9 against 518.6 ps). The ECO reads hold at
the fast corner only, and a delay cell gives about 1.9 times at SS what it
gives at FF, so a track input mended at FF by 40 ps gains about 75 ps at
SS and would still miss there by about 15 ps.

Flat timing across the hierarchy
--------------------------------

``scripts/flat_timing.tcl`` (func, slow corner) on the global-route
netlist and its slow wire estimate with the sign-off extraction of the
rebuilt tile in each of the 16 copies (9 minutes):

.. code-block:: text

   setup         -37.1 ps at 150 endpoints
   hold          -112.1 ps at 711 endpoints
   boundary      worst setup -32.5 ps (into tile 0), worst hold -32.4 ps (out of tile 8)
   top registers 835.9 to 1033.9 ps, SRAMs 691.2 to 871.1 ps, tile registers 845.0 to 991.1 ps
   skew 342.7 ps, earliest g_bank[0].u_bank.u_sram/clk (691.2), latest u_curv_table.table_entry[0][614]

At the fast corner (same inputs, fast estimate): setup +102.3 ps, hold
-99.6 ps at 2,540 endpoints, worst hold across a boundary -39.1 ps (into
tile 4), top registers 544.0 to 690.2 ps, SRAMs 465.0 to 592.3 ps, skew
225.2 ps (earliest again bank 0's SRAM).

The skew across the hierarchy (limit 100 ps) is larger than on the
global routes of run top-grt-gates (265.6 ps at SS, 191.5 ps at FF): banks 0 and 15 take
their clock from a net that leads their earliest driving register by
167 and 143 ps at SS (93.5 and 73.2 ps at FF), since no tap within reach
arrives between; without the SRAMs the spread is 198 ps, over the top's
registers alone.

ECO with hold at the slow corner
--------------------------------

Because of the track inputs, the ECO stage now also reads hold at the
slow corner: ``flow/top/eco_extract.tcl`` lists the endpoints under the
hold margin there (``hold_slack.txt``), and ``flow/top/eco.tcl`` sizes
each delay for the larger of the two needs, a delay cell counting 1.45
times its fast-corner delay at the slow corner (its Liberty ratio of 1.56
to 1.89 under the early derate, taken low), and visits the endpoints that
miss hold at the slow corner alone. The two scripts ran on a copy of
this stage's database with the global routes' wire estimate in place of
the extraction (a test copy of ``eco_extract.tcl`` that copies
``5_1_grt_slow.spef`` instead of extracting; the router was not run):

.. code-block:: text

   [INFO FLW-1006] 954 endpoints under 5.0 ps of hold slack at the slow corner listed.
   [INFO FLW-0994] Extracted timing of the routed top at the fast corner before the ECO:
   worst slack min -99.60
   [INFO FLW-0997] Round 1: 2962 endpoints under 5.0 ps of hold slack at the fast corner, 8 more at the slow corner, 2725 delay cells added.
   [INFO FLW-0997] Round 6: 280 endpoints under 5.0 ps of hold slack at the fast corner, 0 more at the slow corner, 0 delay cells added.
   [INFO FLW-0998] 3836 delay cells added; 280 endpoints left; worst hold slack -46.91153 ps before legalization.
   u_track_ingress.input_word[189]$_DFF_P_/D needs 51.9 ps, setup affords 12.5 ps at the slow corner

The endpoints left are the track input registers. On that register's
port path, read alone at SS on the same estimate, setup has 64.1 ps and
hold misses by 46.3 ps (a tree-stage HB4 already on the path): their sum,
about 18 ps, is all that a delay can share out, and the clock offset of
the register moves both alike. Only a shorter unshared insertion widens
that window (review finding S11).

Detailed routing
----------------

``make gds-top`` (row top-route-rebuild of ``runs/runs.csv``): the router
on 12 threads, two passes, from 08:53; the
first pass beside a CI trial and the flat timing runs. Fill, final
database and GDS with the tile's GDS merged followed (stamp at 10:07).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28644.
   [INFO DRT-0267] cpu time = 05:36:08, elapsed time = 00:30:41, memory = 19483.65 (MB), peak = 23357.30 (MB)
   [INFO DRT-0199]   Number of violations = 3659.
   [INFO DRT-0267] cpu time = 10:22:06, elapsed time = 00:59:46, memory = 19483.75 (MB), peak = 23357.30 (MB)

``scripts/marker_count.py`` on the router's report, against run
top-route-west (same placement flow, older tree and tile):

.. code-block:: text

                                       top-route-west   this run
   markers after two passes            3,838            3,659
   shorts                              445              381
   end-of-line keep-outs               1,321            1,224
   window x < 60 um, y 240 to 280 um   764              809 (22%)
   west end zone, x < 69.28 um         1,857            1,743 (48%)
   spine, x > 69.28 um, y 130 to 250   1,981            1,916 (52%)
   layers                              M2 1,693, M3 1,179, M4 464   M2 1,642, M3 1,111, M4 438

``doc/images/ptt_top_markers_rebuild.png`` (``scripts/marker_picture.tcl``
on the global route's database with this report) shows them: a cluster
in the west end zone at the spine's height and a band along the spine
between the banks, as before (review finding S10). The router took an
hour for both passes here, against 2 h 19 min in run top-route-west,
which shared the machine with other runs for longer.

Hold ECO
--------

``make eco-top`` from 10:08, with the slow-corner hold and the SLVT delay
cells of this session. On the extracted routed top, before the ECO:

.. code-block:: text

   [INFO FLW-0990] Extracted timing of the routed top at the slow corner before the ECO:
   worst slack max -24.02
   tns max -85.05
   [INFO FLW-1006] 799 endpoints under 5.0 ps of hold slack at the slow corner listed.
   [INFO FLW-0994] Extracted timing of the routed top at the fast corner before the ECO:
   worst slack min -81.64
   tns min -49668.02
   [INFO FLW-0997] Round 1: 2877 endpoints under 5.0 ps of hold slack at the fast corner, 19 more at the slow corner, 2656 delay cells added.
   [INFO FLW-0997] Round 6: 266 endpoints under 5.0 ps of hold slack at the fast corner, 0 more at the slow corner, 0 delay cells added.
   [INFO FLW-0998] 3731 delay cells added; 266 endpoints left; worst hold slack -45.443649 ps before legalization.
   [INFO FLW-0999] 3324 nets routed again besides the new ones.

Against the ECO on run top-route-west (older tree and tile, RVT delay
cells, fast corner alone): setup at SS before the ECO -24.0 ps against
-52.8 ps, hold at FF -81.6 ps (total -49.7 ns) against -109.3 ps (-65.6
ns), 3,731 delay cells against 6,144 (952 RVT HB4 and HB3, 2,779 SLVT
HB1 to HB4), 266 endpoints left against 299. Of the endpoints left, 256
are the track input registers and 4 more the track valid inputs, whose
setup at SS affords less than their hold needs.

The ECO's router pass (one pass on 12 threads, 27 minutes), fill, final
database and GDS followed; the stage's stamp was written at 10:48.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8704.
   markers 8704: end-of-line keep-outs 2,819, shorts 2,534, metal spacing 1,772
   window x < 60 um, y 240 to 280 um   1,041
   west end zone, x < 69.28 um         2,264
   spine, x > 69.28 um, y 130 to 250   6,412

One pass leaves the changed nets' conflicts, as in run top-eco-first
(8,003 markers, 807 shorts in sign-off's lvs there): three quarters of
them now lie in the spine, where most of the delay cells went. More
router passes in the ECO stage (``TOP_ECO_END_ITER``) are the next step;
they were not run.

Sign-off groups on the routed top after the ECO
-----------------------------------------------

``signoff run signoff/ptt_top.toml --only slack,clocks,electrical,lvs -j
8 --out build/signoff/ptt_top_rebuild`` (signoff 1.6d) on
``build/ptt_top/eco/final.*``, at commit 022aba5. The failing items, each
also on the pending list with the figures of run top-signoff-eco:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 467 s
         fail slew/func/SS: 21 pins over; worst wire11147/A 0.4239 ns (at most 0.32)
         fail slew/func/TT: 5 pins over;  fail slew/func/FF: 5 pins over
   OPEN  slack        35 of 42 items passed, 468 s
         fail setup/func/SS: -0.037499 ns, g_half[0].u_concentrator.out_end[0] to u_east.out_data[29]; 13 of 39143 endpoints miss
         fail hold/func/SS: -0.020946 ns, trk_data[113] to u_track_ingress.input_word[113]; 163 of 39141 endpoints miss
         fail hold/func/TT: -0.038947 ns, the same path; 227 endpoints miss
         fail hold/func/FF: -0.045506 ns, the same path; 262 endpoints miss
         fail hold/shift/SS, TT, FF: -0.021446, -0.039172, -0.045892 ns, the same path; 165, 230, 265 endpoints miss
   OPEN  lvs          6 of 7 items passed, 766 s
         fail shorts: 946 shorts: VDD to VSS to _00178_ to _00180_, _18052_ to clu_data[465], ...

Against run top-signoff-eco (routed top of the older flow after its ECO):

.. code-block:: text

                                    top-signoff-eco         this run
   setup, func SS                   -52.1 ps at 12          -37.5 ps at 13 (an inner path)
   hold, func FF / TT / SS          -41.4 / -30.5 / -15.4   -45.5 / -38.9 / -20.9 ps
   endpoints missing hold, FF       272                     262
   hold, shift, worst               -55.7 ps (SS)           -45.9 ps (FF)
   pins over the slew limit, SS     155                     21
   lvs shorts                       807                     946

Setup improved by 14.6 ps and no longer misses at a port; slew misses
fell from 155 to 21 pins (the margin of 20% on the global routes). Hold
is about as before, the worst endpoints being the track inputs of review
finding S11; the shorts are those of the ECO's single router pass.

The clocks check ended later (29 minutes) and is worse than before:

.. code-block:: text

   OPEN  clocks       8 of 13 items passed, 1751 s
         fail port_skew/func/SS/clk: 0.051212 ns (at most 0.04455), u_cluster_ingress.port_data[131] at 0.7001, mean 0.7513; 55 of 1007 port registers over
         fail port_skew/func/TT/clk: 0.045901 ns, u_result_out.res_data[6]; 12 over
         fail port_skew/func/FF/clk: 0.045083 ns, u_result_out.res_data[3]; 7 over
         fail slew/func/TT: 102.8 ps (at most 60), u_curv_table.table_entry[0][566]; 937 of 15755 pins over
   clock_latency_ns 0.7513, clock_skew_ns 0.1933, port_skew_ns 0.0539

Run top-signoff-eco had the port registers within 42.2 ps of the mean
(pass) and 139 clock pins over 60 ps (worst 67.4 ps). The mean clock
arrival at SS is 751 ps. The port registers now spread further: cluster
input registers up to 51 ps early at SS, result registers up to 46 ps
late at TT; the branch trim lines branches up at the slow corner alone
and does not look at the port registers. The clock-pin slew sits at the
curvature table: the clock gate of entry 0 (an ICGx4 without a tree, the
rule for gates of at most eight registers) drives its eight registers
over a box of 36 x 32 um, since the table is spread over the west end
zone since run top-place-west; that rule assumed an entry packed in a few
um. Both are regressions of this top against the signed-off one, the
first from the tree of this flow, the second most likely from the
spread placement (not separated by a run).
