Tile from an empty build folder, signed off and recorded
========================================================

The checkout of this session came with an empty build folder, so the tile
was built again from the committed files alone: ``make tile`` at commit
c1664dc (tile RTL of 725d984, flow unchanged since run tile-rebuild), on
8 threads, from 05:59 to 07:40 (detailed routing 50 minutes, no other
run beside it for most of that time).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:48:12, elapsed time = 00:50:04, memory = 12042.21 (MB), peak = 14666.60 (MB)
   stage tile-views: stamp written

Sign-off
--------

``signoff run signoff/ptt_tile.toml -j 6 --record --out
build/signoff/ptt_tile_full`` (signoff 1.6d), 20 minutes beside the top's
synthesis and placement:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 109 s
   PASS  clocks       10 of 10 items passed, 427 s
   PASS  rtl          5 of 5 items passed, 928 s
   PASS  routing      6 of 6 items passed, 987 s
   PASS  drc          3 of 3 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1176 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ptt_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. table:: Main figures (``report.json``)

   =============================  ==================
   Figure                         Value
   =============================  ==================
   setup slack, func, SS          +1.1 ps
   hold slack, func, FF           +5.8 ps
   setup slack, shift, SS         +5.48 ns
   clock latency, SS              258 ps
   clock skew                     60 ps
   port register skew             35.3 ps
   clock slew                     32.0 ps
   IR drop                        0.19%
   power, workload, TT            9.89 mW
   utilization (final)            62.7%
   wire                           212,483 um
   DRC (deck), router             0, 0
   =============================  ==================

These are the figures of run tile-rebuild of the last session (setup
+1.1 ps, hold +5.8 ps, wire 212,480 um, power 9.886 mW), so the tile
flow repeats at its pinned thread count. The tile that sign-off now
records in ``runs/signoff.csv`` is this rebuilt one, which a clean
checkout gives, and no longer that of run tile-signoff-eco (setup +4.7
ps, hold +5.4 ps), whose build folder predated the stage stamps. The top
of this session is built on these views.
