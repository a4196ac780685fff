Top scan chains re-ordered along the clock tree
===============================================

The hold repair after the top's tree inserted 7,253 delay cells on the
placed database of the freeze, and 6,138 of them serve scan inputs alone,
nearly half of those in the curvature table. The chains are stitched at
placement by location (``flow/common/scan_stitch.tcl``, strips of 5 um),
before the tree exists, so consecutive flops often hang on different
clock leaves, most of all behind different clones of a clock gate (996
clones of at most 16 registers). A hop between two leaves sees the
unshared clock path derated at both ends, and at FF that costs more than
the hop's own margin.

This run moves the order of the chains to the tree stage and judges it on
the same placed database (``3_place.odb`` of the freeze build, RTL frozen
at 2f36e95), with and without the new step.

Cause
-----

A session on the tree without repair (``clock_tree.tcl`` alone, SDC read
again as the repair reads it, placement parasitics, both corners) gave
the hold slack of every scan input by the kind of hop:

.. code-block:: text

   hop                       scan inputs   slack < 10 ps   slack < 0   min      median
   same clock leaf             5,434            0              0       +14.7    +19.8
   different clock leaves     15,573        6,440          2,002       -74.9    +11.6

A hop within one leaf never needs a delay cell at the repair's margin of
10 ps. Across leaves the slack falls with the length of the clock path
that the two flops do not share, since the derates of both ends apply to
it, down to -74.9 ps between regions.

Fix
---

``flow/top/scan_order.tcl`` runs in the tree stage (``flow/top/cts.tcl``)
between ``clock_tree.tcl`` and ``clock_repair.tcl``. It traces each chain
from its ``scan_in`` port through the database, keeps its flops, its port
buffers and its length, and stitches the flops again in a new order:

* the flops of one leaf net are consecutive, nearest first;
* leaf nets under one driver net follow each other from the earliest
  clock to the latest (mean arrival at FF), so a group is left from its
  latest leaf and the hop into the next group, across a longer unshared
  path, mostly runs from a later clock to an earlier one;
* other subtrees are visited nearest first, within blocks of the tree
  whose flops lie within 100 um;
* every chain of the top has both ports at the west edge and runs out and
  back, so its subtrees within 50 um are shared between the two legs in
  turn along the band, and each leg visits its blocks along the band.

The chain file ``scan_chains.txt`` in the results folder is written again
in the new order with the polarity counted from ``scan_in``. The step
reads the chains from the database and not from the file, so it can run
again on the placed database after a run that already rewrote the file.
It takes about 20 s.

A first version ordered whole blocks by the median position of their flops
in the placed chain. On the out-and-back chains a block holds flops of
both legs, and whole columns were then visited on the way back only:
hops of up to 669 um, and ``scan_in[19]`` to ``u_result_out.res_data[80]``
missed setup by 1,804 ps at SS. That run was stopped in its repair; the
legs above replaced it.

Results
-------

Both tree stages ran on 3 threads (``make run`` of ORFS with the project's
top configuration and ``NUM_CORES=3``, as ``cts-top`` does), the one
without the step with the tree stage of c1c879e. Hold before repair was
read one corner a session on the tree's database, with placement
parasitics; the repair reads both corners at once with a margin of 10 ps.

.. code-block:: text

   [INFO FLW-1208] Chain 16: 2627 flops, 755 to 2215 hops within a leaf, hops 7314 to 11758 um.
   [INFO FLW-1208] Chain 23: 2628 flops, 450 to 2120 hops within a leaf, hops 6514 to 16845 um.
   [INFO FLW-1209] 2 buffers left without loads were removed.
   [INFO FLW-0982] 4 scan hops between clk and axi_clk got 3 delay cells each.
   [INFO RSZ-0046] Found 1368 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 943 hold buffers.
   Took 352 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   worst slack max -12.41
   worst slack min -19.39

The figures of the two tree stages are compared in the table below.

.. code-block:: text

                                                 placed order    tree order
   hops within a leaf                                  5,434        16,969
   hold < 0 before repair, FF (scan inputs)      2,607 (2,006)     649 (77)
   hold < 0 before repair, SS (scan inputs)      1,225 (859)       399 (37)
   hold < 10 ps before repair, FF (scan inputs)  7,611 (6,445)   1,373 (286)
   endpoints for the repair (RSZ-0046)                 7,609         1,368
   hold cells in the database                          7,253         1,288
     before scan inputs only                           6,138           272
     before D pins only                                  490           634
     before bank inputs only                             166           210
     before other logic only                             100           151
     before loads of more than one kind                  359            21
   scan hops between clk and axi_clk (cells)         18 (54)        4 (12)
   flop to flop hop length                         56,557 um     97,203 um
   scan input nets, sum of HPWL                   127,606 um    168,270 um
   placement HPWL after the stage               1,311,478 um  1,348,885 um
   worst setup after repair, SS                    -29.08 ps     -12.41 ps
   setup TNS after repair                         -597.35 ps     -42.71 ps
   worst hold after repair (both corners)          -19.42 ps     -19.39 ps
   hold repair time                                   602 s         352 s

RSZ-0032 counts insertion points, and the re-ordered run has 943 points
with 1,288 cells (the run without the step has one cell a point). A cell
is classed by the loads that it reaches through buffers and inverters.
The scan input nets are measured on the tree's database before repair,
where each is still the driving flop's output net.

Hold repair after the tree now places 1,288 cells, against 7,253, and 272
of them serve scan inputs alone. Most of the rest serve register D pins
and the banks' write data inputs, whose misses are not scan hops. The
hold misses left after repair are the same in both runs: 260 endpoints
at FF (worst -26.4 ps in a one-corner session), all D pins of
``u_track_ingress.input_word`` and ``input_valid``, the track input
budget. The scan wire grows by about 41 mm of HPWL, 2.9% of the design's
placement HPWL, and the longest scan input net stays at 165 um.

A trial that let the flops of all leaves under one driver net mix,
nearest first, shortened the hops to 71,388 um but needed 2,208 hold
cells (2,309 endpoints for the repair, 1,166 cells before scan inputs
alone), with setup at -18.64 ps and a TNS of -717.71 ps after repair. The
flow keeps each leaf whole.

The chain file of the re-ordered stage was checked against its database
by ``scripts/check_scan_chains.py``, which walks each chain from
``scan_in`` through buffers to the scan inputs and compares flop and
polarity with the file at every position:

.. code-block:: text

   PASS  chain 16     2627 flops, scan_out[16] -
   PASS  chain 23     2628 flops, scan_out[23] +
   PASS  membership   21017 scan flops, 0 in no chain, 0 in more than one position, 0 listed but not in the database
   PASS  scan chains of ptt_top: 0 checks failed

On the placed database with the placement's file it passes too. With two
flops swapped in the file (positions 6 and 7 of chain 16) it fails, and
with one sign flipped it fails:

.. code-block:: text

   FAIL  chain 16     position 6: the list has u_track_ingress.input_word\[225\]$_DFF_P_ +, the database u_track_ingress.input_word\[230\]$_DFF_P_ +
   FAIL  chain 16     position 100: the list has g_extrapolator\[2\].u_extrapolator.z0_1\[11\]$_DFF_P_ -, the database g_extrapolator\[2\].u_extrapolator.z0_1\[11\]$_DFF_P_ +

With two whole lines swapped, so that the positions are out of order, it
stops on the file and fails (status 2), as it does on a missing file.

Not run
-------

Global and detailed routing of the re-ordered tree stage, shift-mode
timing, the scan shift simulation of ``scripts/scan_shift/run.sh`` on
the re-ordered netlist, and sign-off were not run. The stages ran through
the ORFS target directly and not through ``make cts-top``, and no view
files were built.

The build with the chains ordered
---------------------------------

The top was then built again from the tree stage in ``build/ptt_top``
(``make grt-top`` and ``make drt-top`` at f47377b, 8 and 12 threads, with
sign-off runs of run top-signoff-freeze on the machine at the same time).
The stamps of synthesis, floorplan and placement were written again by
hand after the merge changed ``flow/top.mk`` (they held with its earlier
content). The tree stage gave the figures above again (943 insertion
points, setup -12.41 ps, hold -19.39 ps). Against the build of run
top-route-freeze, on the global routes and in detailed routing:

.. code-block:: text

                                        placed order     ordered by clock leaf
   global routes: wire                  1,718,630 um     1,763,621 um
   func setup after repair, SS          -45.13 ps        -31.13 ps
   func TNS after repair                -2,385.9 ps      -331.8 ps
   func hold after repair               +5.02 ps         +5.02 ps
   hold cells on the global routes      423              275
   shift hold cells / endpoints left    168 / 255        338 / 1
   shift hold after, FF                 -17.86 ps        -12.12 ps
   router passes to no marker           8 (24:42)        7 (26:59)
   routed wire                          1,522,491 um     1,568,513 um

The ECO stage and sign-off were not run on this build in this session.
