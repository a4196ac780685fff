Top clock tree with small gates on the register tree
====================================================

The routed top of run top-route-second left three findings about its
clock tree (review findings S9 to S11): every clock gate hangs on the tree
builder's macro tree, which shares only the trunk with the registers; each
small gated net gets a three-buffer tree of its own, 1,928 BUFx12 under
542 gates, packed with the curvature table's gates in the west end zone
where 84% of the router's markers were left; and hold after the tree
stopped at -76.6 ps after 12,816 hold buffers. This run rebuilt the tree
stage on the same placed database (``3_place.odb`` of run
top-route-second, RTL of 6aa82d6) several times, each change read from the
tree or the repair log of the one before.

Tree-only trials
----------------

A script in ``/tmp`` (not kept) read the slow-corner libraries and the
placed database, ran ``cts_pre.tcl`` and the tree builder alone, estimated
placement parasitics and printed the late clock arrival of the free and the
gated registers and of the tile pins, and the worst clock-pin slews:

.. code-block:: text

   trial                                free regs     gated regs    tile pins    worst clock-pin slew (SS)
   0  stock arguments                   782 to 1022   761 to 905    486 to 556   101 ps (AXI gate input, cluster ingress leaf)
   1  nets of <= 16 regs skipped,       782 to 1022   714 to 958    486 to 556   308 ps (curvature table)
      ICGx1 drives them
   2  1, macro clusters of 10 in 50 um  763 to 1003   724 to 917    480 to 518   304 ps (curvature table)
   3  2, ICGx2 at the registers' centre 763 to 1003   713 to 949    480 to 518   158 ps (curvature table)
   4  2, ICGx4 at the registers' centre 763 to 1003   724 to 915    480 to 518   101 ps (cluster ingress leaf),
                                                                                 85 ps on the curvature table
   5  4, sink clusters of 8 in 30 um    764 to 1000   704 to 915    480 to 518   101 ps (cluster ingress leaf)
   6  4, a buffer every 60 um           802 to 1015   739 to 927    490 to 548   101 ps (cluster ingress leaf)

The curvature table's gates each drive eight registers spread over a median
of 51 um (half-perimeter), so the one-x gate gives 308 ps of slew; the
library's ICG cells were read from their Liberty tables: at 23 fF the x4
gate gives 88 ps at SS and the ICGx8DC 46 ps. Small gated nets are
therefore driven by an ICGx8DC. The cluster ingress leaf (13 registers of
a 128-register gated net spread over 290 um) keeps its 101 ps whatever the
sink clustering or the buffer distance. The macro clustering of trial 2
narrowed the tile pins, which the branch trim lines up anyway (tile
registers -16 to +1 ps from the free registers after it in run
top-route-second), and was not kept after stage run b.

Tree stage runs
---------------

Each row is a whole tree stage (tree, branch trim, bank clocks, setup and
hold repair with both corners on placement parasitics), as in
``flow/top/cts_repair.tcl``:

.. code-block:: text

   run  change                                          result
   a    skipped small nets, gates at their registers'   hold repair stopped with RSZ-0060 at
        centre, macro clusters of 10 in 50 um           20,527 BUFx2 hold buffers; no database
   b    a, and the HB delay cells freed for repair      setup -67.4 ps (the moved gates' enables
                                                        -290 ps before repair), hold -69.3 ps,
                                                        TNS -13.3 ns; axi_clk domain 170 ps late
   c    gates stay by their enables, hung on the        stopped by hand: the two small gates
        nearest register leaf                           behind the AXI gate were moved to clk
   d    c without the AXI domain's gates, stock         setup -3.3 ps (TNS -33 ps), hold -53.9 ps
        macro clustering                                (TNS -17.7 ns); registers 837 to 979 ps (SS)
   e    d, and up to four moved branches on one         setup -2.5 ps (TNS -3.4 ps), hold -61.8 ps
        clock net in the branch trim (tap_loads)        (TNS -17.7 ns); registers 817 to 946 ps (SS)
   f    e, and three HB4 delay cells on each of the     setup -12.6 ps (TNS -325 ps), hold -61.8 ps;
        14 scan hops between clk and axi_clk            registers 817 to 946 ps (SS)
   g    f, and HB4 cells at register inputs fed from    no cell placed (below); figures as run f
        ports as their setup slack allows

Run c was wrong in function, not only in timing: the gates behind the AXI
clock gate belong to ``axi_clk``, and moving their clock pin to a leaf of
``clk`` changes the clock of their registers. It was stopped as soon as the
enable slack (-422 ps at ``_99173_/ENA``) showed it; ``cts_repair.tcl``
now hangs only gates whose clock comes from the port through buffers.

Run d against the tree of run top-route-second (figures from the stage log
and a count on each database):

.. code-block:: text

                               top-route-second   run d
   setup after the stage       -0.2 ps            -3.3 ps (TNS -33 ps)
   hold after the stage        -76.6 ps           -53.9 ps
   hold TNS after the stage    -65.8 ns           -17.7 ns
   hold cells                  12,816 BUFx2       9,568 (9,540 HB delay cells)
   BUFx12 clock buffers        4,055              2,937
   BUFx12 in the west end zone 637                278
   instances                   116,534            111,861
   register clock, SS          829 to 889 ps      837 to 979 ps
   tile registers from the     -16.2 to +1.3 ps   -20.4 to -3.6 ps
   free registers, SS

The register spread widened: in run d a group of the curvature table's
small gates kept their registers 80 to 95 ps after the median at the slow
corner. The branch trim moves a late branch to an earlier clock net within
reach, one branch a net, and the gates, packed next to their enable logic,
ran out of nets. Run e allows four branches a net (``tap_loads``): the
trim then moved 541 branches and added 910 delay buffers (run d: 402 and
1,132), and left offsets of -24.8 to +81.6 ps (run d: +98.2). Its
registers by group, from the same kind of ``/tmp`` script on its database
(slow corner, placement parasitics):

.. code-block:: text

   all registers  817.5 min  841.2 1st percentile  865.7 median  914.0 99th percentile  945.6 max
   latest groups  gates of 11 registers (_98915_, _98916_, _98998_) at 938 to 946 ps

Run f is run e with the scan hops between the two clock domains given
delay cells at the tree stage (``cts_repair.tcl``), since the flow's hold
repair leaves hold between clk and axi_clk out. Its setup repair ended at
-11.7 ps on ``u_axi_slave.rdata[13]/D`` where run e's ended at +0.01 ps;
the long-wire repair of the tree builder inserted 13 buffers in run f and
11 in run e, so the two trees are not identical, although the stage runs
on the same 8 threads. Worst setup paths of run f at the slow corner
alone (placement parasitics): the concentrator's ``out_data``, an
extrapolator and the curvature table's ``read_data``, -12.6 to -4.2 ps.

Run e's tree has 2,696 BUFx12 (270 in the west end zone), 9,467 hold
cells (9,416 HB) and 111,514 instances; run f has 9,453 HB cells. Against the
tree of run top-route-second its hold TNS after the stage is a quarter
(-17.7 ns against -65.8 ns) with a quarter fewer hold cells, but its
registers spread wider at the placement estimate (817 to 946 ps against
829 to 889 ps at the slow corner).

Register inputs fed from ports
------------------------------

At the fast corner alone, on run f's database with placement parasitics
(a ``/tmp`` script, not kept), the hold misses left after the stage were:

.. code-block:: text

   register data inputs fed from ports     260   worst -61.8 ps   total -11,958.6 ps
   scan inputs fed by registers            438   worst -39.3 ps   total  -5,512.4 ps
   data inputs fed by registers             27   worst -12.8 ps   total    -114.0 ps

So most of what the repair leaves is at the cluster and track ingress
registers, whose inputs come from the ports with no minimum delay
outside. A step after the repair was tried (run g) that put HB4 delay
cells in front of each such register input, one for each 34 ps missed,
as many as the input's setup slack at the slow corner allowed at 75 ps
each with 20 ps kept. On the fast corner alone it placed 340 cells at the
260 inputs. In the stage, with both corners, it placed none: every one of
the 260 inputs had less than 95 ps of setup slack at the slow corner. The
port inputs are squeezed from both sides, by the 400 ps (clusters) and
580 ps (tracks) that the constraints give the outside for setup and by
their registers' clock arriving after the mean at the fast corner, so
delay cells cannot mend them; the step was taken out of the flow again,
and the stage's figures are those of run f.

Global route of run f
---------------------

``make do-5_1_grt`` (the stock stage with ``global_route_pre.tcl`` and
``global_route_post.tcl``) on run f's database: nine extra rounds, no
overflow, 1,532,413 um of wire over 80,906 nets (run top-route-first:
1,542,431 um), 18 minutes. A hold repair on the global routes was tried in
``global_route_post.tcl`` first, on run e's database in a scratch work
folder: it found 3,382 hold endpoints and, after 14 minutes and 720
passes, had taken their total from -41.8 ns to -26.4 ns with the worst
(-71.8 ps, ``u_track_ingress.input_word[118]``) unchanged, slowing from
about 80 passes a minute to 5; it was stopped and is not in the flow. Two
earlier attempts of the hook stopped with EST-0104 (inconsistent
parasitics state): cells made directly in the database before the global
route estimate. The hook now reports timing and writes the netlist and
the router's wire estimate for flat timing.

``scripts/flat_timing.tcl`` (func) on the global-route netlist, the
router's wire estimate (``5_1_grt_fast.spef``, ``5_1_grt_slow.spef``,
equal files) and the signed-off tile's netlist and parasitics, against
the same script on the global-route netlist of the tree of run
top-route-second (run top-route-first, whose tree stage is the same):

.. code-block:: text

                                     old tree (top-route-first)   run f
   fast corner
     setup                           +99.6 ps                     +32.2 ps
     hold                            -134.1 ps at 4,098           -68.4 ps at 1,786
     hold total                      -109.4 ns                    -32.6 ns
     top registers, spread           558.1 to 701.6 (143.5)       526.4 to 641.7 (115.2)
     skew, SRAMs included            209.5 ps                     191.5 ps
     worst hold across a boundary    -64.0 ps                     -34.3 ps
   slow corner
     setup                           -107.0 ps at 265             -109.2 ps at 243
     setup total                     -5.69 ns                     -5.67 ns
     hold                            -123.9 ps at 1,979           -82.7 ps at 592
     hold total                      -53.7 ns                     -10.1 ns
     top registers, spread           875.3 to 1020.2 (144.9)      833.9 to 979.1 (145.2)
     skew, SRAMs included            262.2 ps                     265.6 ps
     worst setup across a boundary   -107.0 ps                    -70.0 ps

The new tree cuts the hold total to a third at the fast corner and a
fifth at the slow one, with setup at the slow corner unchanged; the skew
across the hierarchy stays far over the 100 ps of the requirements at
both corners. The worst setup paths at the slow corner (flow's SDC, the
router's estimate, slow corner alone) are the bank controllers'
``slip_pulse`` (-109 ps), ``res_data[64]`` (-86 ps) and the cluster
ingress's ``sector_event`` (-85 ps). Timing is not near enough to start
detailed routing (hold -68 ps, setup -109 ps), so the new tree has not
been routed.
