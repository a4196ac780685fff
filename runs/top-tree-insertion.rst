Clock insertion of the top: tree-stage trials
=============================================

Review finding S11: the top's port paths miss because a port path runs
from one clock edge of sign-off's reference register to the other edge of
its own register, and the 5% derates on the unshared part of about 900 ps
of clock insertion put those edges 99 ps apart at SS and 66 ps at FF
(run top-place-west). This run looked for where that insertion comes
from and tried to shorten it at the tree stage.

The trials ran on a top placed in a folder of its own
(``build/ptt_top_early``) on early tile views, written from the rebuilt
tile's tree-stage database with placement parasitics, one corner a
session, while the tile was still routing (a script in ``build/``, not
kept: the flow's views come from the routed tile). Placed setup was
+2.35 ps. Each trial ran the stock flow's tree step (``do-cts``, with the
flow's ``cts_pre.tcl`` and ``cts_repair.tcl`` or a trial copy of them) on
4 threads in a copy of that folder. ``scripts/port_clock.tcl`` then read
each tree at one corner a session with the functional constraints:
sign-off's reference register (``at_mean_arrival``), the late and early
clock arrival of the track and cluster input registers, the clock cells
that they share with the reference, and the worst port paths.

Where the insertion lies
------------------------

The clock path to a track input register on the flow's tree (trial a),
slow corner, placement parasitics (``report_checks -format
full_clock_expanded``, a script in ``/tmp``):

.. code-block:: text

   port and three trunk wire buffers                  178 ps
   macro tree root and first level                    279 ps
   3 delay buffers of the tree builder's balancer     370 ps
   two macro tree levels                              469 ps
   10 delay buffers of the balancer                   763 ps
   macro tree leaf                                    806 ps
   3 branch trim buffers                              910 ps
   moved register leaf                                949 ps

and to tile 8's clock pin: trunk 178 ps, root 218 ps, 4 balancer delay
buffers to 337 ps, four macro tree levels and one more delay buffer to
571 ps, five branch trim buffers to 703 ps. The free registers' tree starts behind 14 balancer
delay buffers (182 to 497 ps). The tree builder's latency balancer
(``CTS-0033``, 537 delay buffers in all) lines up the macro tree (16
tiles and 90 clock gates) and the register tree on its own estimates; the
tiles' registers then came 82 to 171 ps early, and the branch trim put up
to seven buffers in front of each tile pin. Sign-off's reference register
sits 25 to 27 clock cells from the port on this tree.

Trials
------

.. code-block:: text

                                    late mean SS  FF     setup   hold    trim buffers
   a  flow                          965.0         615.1  -4.7    -74.5   1,165 + 537 balancer
   b  -delay_buffer_derate 0.5      965.0         615.2  -4.7    -74.5   (no change)
   c  -delay_buffer_derate 0.25     965.0         615.2  -4.7    -74.5   (no change)
   d  SLVT tree buffers             871.4         590.3  -64.5   -67.0   937 + 554
   e  balancer's buffers removed,   868.2         566.4  -2.8    -70.2   1,893 + 9 at the root
      registers wait for the latest
      tile at the register root
   f  e with SLVT tree buffers      824.7         554.6  -50.1   -57.1   1,768 + 10
   g  tiles off the tree, fed from  944.3         603.2  -2.8    -61.4   1,175 + balancer
      the trunk end
   h  g with SLVT tree buffers      874.8         592.8  -52.1   -62.2
   i  g with -no_insertion_delay    951.0         614.5  -131.5  -55.9
   j  i with SLVT tree buffers      938.5         623.5  -100.6  -52.7
   k  g with macro clusters of 40   952.9         607.9  -1.4    -79.7
      um

(late mean: mean late arrival of the registers, ``FLW-0960``; setup and
hold: the stage's last report, both corners in one session.) The
balancer's derate option does nothing here (b, c). Feeding the tiles
from the trunk end by a net that ``repair_clock_nets`` buffers (g to k)
spread the tile pins over 270 to 430 ps, which ladders of up to 17
buffers had to even out. SLVT tree buffers take about 90 ps off the
insertion, but in d, f, h and j the cluster input registers came to
share only the trunk with sign-off's reference at SS, and their setup
fell to -50 to -65 ps.

Port paths of a, d, e and f (``scripts/port_clock.tcl``, one corner a
session):

.. code-block:: text

                                    a        d        e        f
   mean arrival SS / FF (ps)        908/579  820/556  816/533  776/522
   track inputs, hold FF            -65.8    -71.1    -63.6    -71.1
   track inputs, hold SS            -69.7    -31.8    -52.4    -27.2
   track inputs, setup SS           -11.3    -2.7     +8.1     +3.2
   cluster inputs, setup SS         -6.1     -64.8    +10.6    -50.7
   cells shared with the reference  3 to 25  3 to 4   3 to 18  3 to 20

Trial e is no worse than the flow's tree in any of these and takes about
95 ps (10%) off the insertion at SS and 50 ps at FF; its branch trim adds
about 200 more buffers than the flow's balancer and trim together. The
flow takes it (``flow/top/cts_repair.tcl``: the balancer's delay buffers
are removed after the tree is built, and the free registers wait for the
latest tile by buffers in front of the register tree's root). The hold
of the track inputs at FF, about -64 ps at this stage, is not mended by
any of these trees: the track input registers come 50 ps after the mean
at FF, and their late edge lies 65 to 70 ps after the reference
register's early one. A shorter insertion helps by its derate share
only; the rest needs the delay cells of the ECO, which now has SLVT
delay cells (16% less setup spent at SS for each ps of hold at FF,
``flow/top/eco.tcl``; not yet run).
