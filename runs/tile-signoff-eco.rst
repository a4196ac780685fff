Tile ECO and sign-off pass
==========================

The routed tile of run tile-signoff-first (tile RTL of 725d984) drove
``scan_out`` straight from the chain's last flop. The ECO stage
(``make eco-tile``, ``flow/tile/eco.tcl``) was run again with the
incremental route opened before the edit: it puts a BUFx2 on fill-cell
sites next to the port, routes the two nets again and writes the
database, GDS and views (one corner a session) from it.

.. code-block:: text

   [INFO FLW-0963] Added scan_out_buffer at 67986 1080 for scan_out.
   [INFO DRT-0199]   Number of violations = 349.    (first iteration, M1/M2 spacing)
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:08:20, elapsed time = 00:51:18

The abstract written from the ECO database is the same as before the
ECO, line for line (``diff`` of the two LEFs, dates aside).

Sign-off
--------

``signoff run signoff/ptt_tile.toml -j 6 --record --out
build/signoff/ptt_tile_full``, at commit 8792f56 with the pending row of
the port buffer removed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 432 s
   PASS  slack        30 of 30 items passed, 433 s
   PASS  drc          3 of 3 items passed, 1619 s
   PASS  ir           2 of 2 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 1657 s
   SIGNOFF PASS ptt_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. table:: Main figures

   =============================  ==================
   Figure                         Value
   =============================  ==================
   setup slack, func, SS          +4.7 ps
   hold slack, func, FF           +5.4 ps
   setup slack, shift, SS         +5.47 ns
   clock latency, SS              258 ps
   clock skew                     62 ps
   port register skew, SS         35.6 ps
   clock slew                     32.3 ps
   IR drop                        0.19%
   power, workload, TT            9.89 mW
   utilization (final)            62.7%
   DRC (deck), router             0, 0
   =============================  ==================

The figures are written to ``runs/signoff.csv`` by ``--record``.
