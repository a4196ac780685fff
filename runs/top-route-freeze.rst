Run top-route-freeze
====================

Detailed routing of the top on the new placement, the routed clock, its
sections matched on the routes, and the build on the frozen RTL 2f36e95.
Machine of 15 cores; thread counts are given with each step.

Detailed routing of the earlier build
-------------------------------------

The global routes of run top-tree-plan (RTL db86753, the build that judged
the tree) were routed in detail to the router's own end as a trial
(``flow/top/detail_route.tcl`` with no last pass, 6 threads, 16:52 to
17:31). The router ended with no marker after eight passes in 38 minutes
41 seconds (peak 13.0 GB). On the old placement its first pass alone took
two hours and left 43,254 markers (run top-route-second).

.. code-block:: text

   pass   markers   time
   0      31,162    16:47
   1       3,478    14:39
   2       1,913     4:33
   3          55     1:27
   4          10     0:08
   5, 6        6     0:01
   7           0     0:47

   Total wire length = 1521372 um (M2 277649, M3 402049, M4 244335,
   M5 245526, M6 333883, M7 17927); 1,033,992 vias

The west end zone, where the router's markers gathered on the old
placement over the curvature table's read multiplexer (review finding S10),
routed with the rest: the five copies of the table (a8491a8) removed the
cause. The same router on the frozen RTL's placement is part of the build
below.

The routed clock
----------------

The routed trial was extracted (``extract_parasitics`` with the platform's
rules, 2 threads, 4 minutes) and read by ``scripts/port_clock.tcl``, one
corner a session:

.. code-block:: text

                                        SS              FF              global routes, SS / FF
   mean register arrival                598.5           390.3           640.2 / 419.5
   tile clock pins                      393.5 - 437.2   268.7 - 305.5
   tile registers (view)                590.0 - 705.4   387.9 - 475.9
   top registers, west                  536.5 - 669.7   356.8 - 429.6
   top registers, column 7              609.0 - 771.0   402.7 - 519.5
   SRAM clock pins                      570.3 - 609.1   373.2 - 403.9
   skew across the hierarchy            234.4           162.8           183.5 / 128.5
   track inputs setup / hold            -24.0 / +32.4   +150.4 / -27.6
   cluster inputs setup / hold          -78.7 / -31.2   +146.6 / -45.0
   all paths setup                      -115.3 (g_tile[0] main_ready)

The routes moved the regions apart more than the global routes' estimate
had: the clock's long nets run mostly on M6, whose resistance is about
0.6 of the M5 that the builder's estimate takes, so the west zone, at the
end of the longest trunk, arrives early; and some trunk nets take detours
(``trunk_level1_1508`` to ``tap_column7_1502``: 32.0 ps of wire and a
slew of 101 ps for 34 um between the cells). By region, from the roots of
the local trees (means at SS):

.. code-block:: text

   region              sections   mean     offset from the tiles (644.9 ps)
   west_north          0          579.5    +65.4
   west_south          2          592.1    +52.8
   column0 ... column6 3 to 10    637.6 - 695.1
   column7_ports       8          707.3    -62.4
   east                8          685.6    -40.8

The tile's own spread counts in full in the skew across the hierarchy:
its view gives 196.5 and 268.2 ps at SS for the minimum and maximum clock
tree path, 71.7 ps apart.

Sections matched on the routes
------------------------------

``flow/top/clock_tune.tcl`` reads each region's mean register arrival on
the extracted routes at SS, against the tile registers (pin plus the
middle of the view's insertion), and adds section buffers next to the
region's tap or takes out those next to its root, one for each 23.5 ps or
the section's own measured figure. On the routed trial it added 7 and
removed 18 buffers; with the new nets unextracted, the region means then
lay between 624.8 and 654.4 ps (575.0 to 707.3 before). The stage runs at
the start of the ECO (``flow/top/eco.sh``), and the router then routes the
changed clock nets before the hold ECO reads the design.

The global routes' repairs
--------------------------

``flow/top/global_route_pre.tcl`` lifted the case analysis on ``scan_en``
and ``test_mode`` for one repair of their fan-out and did not set it
again, so every repair on the global routes timed test-mode paths as well
(found in run eco-both-modes). That is the path-delay group at
``trk_ready[3]`` that the stage reported in every build since run
top-place-west (-619.5 ps in run top-tree-plan, -1,186.5 ps in the first
global route below, against -196.8 ps with the case analysis set again),
and on which its setup repair spent most of its time. The case analysis is
now set again right after that repair.

The build on the frozen RTL
---------------------------

The top was built again from synthesis on the frozen RTL 2f36e95 with the
tree of trial j (sections trimmed where they overshoot), 8 threads
(``make grt-top``, 16:50 to 18:40; the tree stage once more after the fix
of c1c879e, and the global routes once more after the case analysis fix
of bcf1bf4). The frozen RTL gives the east zone a region of one
port-fed register, whose tree has no level: the gate levelling divided by
that count and stopped the tree stage, so such a region is now left out of
the levelling (c1c879e).

The merge of bcf1bf4 changed ``flow/top.mk`` and ``flow/top/config.mk``,
which every stage of the top reads, in lines that only the global and
detailed routes use (the routes' inputs, the router's last pass and the
shift-mode constraints of the global routes' hook). With the two files
back at their earlier content, the stamps of synthesis, floorplan,
placement and the tree stage held; they were then written again by hand
(``scripts/stage.py done``) with the new files, so that those stages were
not run again.

The tree stage (``build/ptt_top/logs/asap7/ptt_top/base/4_1_cts.log``):

.. code-block:: text

   [INFO FLW-1105] clk drives 16 tiles, 16 banks, 1051 clock gates and 8370 registers.
   [INFO FLW-1108] 1053 clock gates drive their registers directly, with 965 clones; 1 have a tree below them.
   [INFO FLW-1113] Round 1: gated registers -33.6 to +46.9 ps from their region's free registers; 125 gates move, 0 held one level below the root.
   [INFO FLW-1121] 21 section buffers taken out where a section overshot.
   [INFO FLW-1119] Target 644.0 ps, tile registers -0.3 ps from it (insertion 232.3 ps), 112 section buffers in all.
   [INFO RSZ-0046] Found 7609 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7253 hold buffers.
   worst slack max -29.08
   worst slack min -19.42

Of the 7,253 hold cells, 7,005 drive scan inputs: 2,896 in the curvature
table, 535 in the cluster ingress, 529 in the track ingress, 155 in the
broadcast and about 100 in each bank, against 248 on data inputs (all in
the cluster ingress). The chains are stitched by location at placement,
before the tree exists, so a hop often joins registers on different clock
leaves, most of all behind different clones of a clock gate. Ordering each
chain by clock leaf after the tree is the fix at the cause; it was tried
apart from this build (run top-scan-order).

The global routes (``flow/top/global_route_post.tcl``, 22 minutes, of
which the shift-mode step of run eco-both-modes is part):

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1718630 um
   worst slack max -196.84      (before repair, case analysis set)
   worst slack min -45.38
   [INFO RSZ-0094] Found 798 endpoints with setup violations.
   [INFO RSZ-0046] Found 496 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 423 hold buffers.
   [INFO FLW-1147] Shift-mode timing on the global routes before its hold repair (2019 clock gate pins held open):
   worst slack min -37.16
   [INFO FLW-1149] 168 delay cells for shift hold; 255 endpoints left that func setup or an output port bars.
   worst slack min -17.86      (shift, after)
   worst slack max -45.13      (func, after)
   worst slack min 5.02

Detailed routing of the frozen RTL
----------------------------------

``make eco-top`` from the global routes above: ``flow/top/detail_route.tcl``
on 12 threads to the router's own end, 24 minutes 42 seconds (peak
12.8 GB), no marker left after eight passes.

.. code-block:: text

   pass      0       1      2     3    4   5   6   7
   markers   31,243  3,543  2,030  94   6   2   2   0

   Total wire length = 1522491 um (M2 281710, M3 391620, M4 245888,
   M5 242267, M6 323357, M7 37645)

The ECO stage
-------------

``flow/top/eco.sh`` on the routed database, 19:38 to 20:22 (the first
attempt stopped in the router, see below):

1. Extraction of the routed top at SS (``eco_extract.tcl``, 4 threads).
2. ``flow/top/clock_tune.tcl``: 9 section buffers added and 3 taken out
   against the tile registers' 651.8 ps.
3. The router on the changed clock nets (12 threads): 12 minutes, markers
   23, 1, 1, 0.
4. Extraction again at SS and FF, and the hold ECO of both modes
   (``eco.tcl``): 383 delay cells in four rounds; 263 endpoints left, all
   of them but one track input registers whose setup at SS does not afford
   the delay (``build/ptt_top/eco/unmended.txt``).
5. The router (12 threads): 12 minutes, markers 826, 24, 28, 0.
6. Fill, final database and GDS in the ``eco`` flow variant.

.. code-block:: text

   [INFO FLW-1136] 9 section buffers added, 3 removed, target 651.8 ps.
   [INFO FLW-1008] Before the ECO, 88 endpoints miss hold at the slow corner, and in shift mode 67 at the slow corner and 574 at the fast one.
   [INFO FLW-0998] 383 delay cells added; 263 endpoints left; worst hold slack -13.05936 ps before legalization.
   [INFO FLW-1000] Timing at the fast corner after the ECO, the new nets without wires:
   worst slack min -13.06
   [INFO FLW-1146] Timing in shift mode at the fast corner after the ECO, the new nets without wires:
   worst slack min -10.61

The first attempt of the stage extracted the routed top inside the tuning
session and wrote its database from there; the router then read
4,076,013 markers in its first pass, reported broken nets
(``checkConnectivity break``) and crashed. No cell had moved (a compare of
both databases), so the extraction had left the wires in a form the
router could not read. The extraction now runs in a session of its own
(29359eb), as it always did for the hold ECO. Given a SPEF that cannot
be read, the tuning stops with FLW-1138 (tried on the tuned database).

The routed clock of the frozen RTL, before and after its sections were
matched (``scripts/port_clock.tcl`` on the router's output and on the
tuned and routed database, each with its own extraction, one corner a
session):

.. code-block:: text

                                        trial above (db86753)    frozen RTL, tuned and routed
                                        SS        FF             SS        FF
   mean register arrival                598.5     390.3          607.4     396.3
   tile registers (view)                590.0 - 705.4            604.2 - 701.2
   top registers                        536.5 - 771.0            592.5 - 727.6
   SRAM clock pins                      570.3 - 609.1            555.2 - 606.9
   skew across the hierarchy            234.4     162.8          172.4     126.1
   track inputs setup / hold            -24.0 / +32.4            +6.8 / +19.0    +155.9 / -23.6
   cluster inputs setup / hold          -78.7 / -31.2            +3.7 / -44.5    +108.9 / -39.2
   all paths setup, SS                  -115.3                   -23.0 (g_bank[6] slip_pulse)

(before the hold ECO, which then mends the cluster inputs' hold). The
region means lie closer together than on the trial, and the skew's ends
are now the SRAM clock pins, two levels early by design (555 ps), and the
local spread inside the latest regions (columns 6 and 7, up to 728 ps),
not the regions' means. The tile's own spread of 71.7 ps is inside the
figure.

By region after the sections were matched and routed (registers under a
region's local root, free and behind clock gates, SS):

.. code-block:: text

   region       free registers     gated registers          SRAM clock pins
                mean               mean     min - max
   west_south   623.1              634.3    606.4 - 664.1
   west_north   640.4              645.3    614.3 - 674.0
   column0..5   638.5 - 660.6      641.1 - 657.4  592.5 - 694.7     555.2 - 606.9
   column6      653.4              658.7    597.0 - 727.6
   column7      668.3              657.6    598.7 - 722.9
   east         661.1

The regions' means now lie within 45 ps (76 ps before the matching, 132 ps
on the trial). What is left of the skew is the spread of the gated
registers inside a region, from the gate clones' levels set on placement
estimates, and the SRAM clock pins two levels early; a bank offset in
picoseconds and a second levelling of the gates on the routed clock are
the next steps.
