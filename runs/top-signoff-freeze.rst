Run top-signoff-freeze
======================

Sign-off of the routed top of the frozen RTL (run top-route-freeze, flow of
29359eb, RTL 2f36e95, tile of run tile-signoff-freeze), in three runs with
``--only``, each in its own folder, side by side: the layout, logic and
timing checks (``-j 6``, 35 minutes), the deck (``-j 4``) and the netlist
simulations (``-j 2``, 7 minutes). The function checks of the RTL and bench
ran at 97ac821 (run bench-mutant-reset) and do not read the layout. Runs
with ``--only`` are no sign-off, and no whole run was made.

.. code-block:: text

   signoff run signoff/ptt_top.toml -j 6 --only lock,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals --out build/signoff/top_freeze_layout
   signoff run signoff/ptt_top.toml -j 4 --only drc --out build/signoff/top_freeze_drc
   signoff run signoff/ptt_top.toml -j 2 --only gatesim --out build/signoff/top_freeze_gatesim

Layout, logic and timing
------------------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  placement    4 of 4 items passed, 87 s
   PASS  crossings    3 of 3 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  rtl          7 of 7 items passed, 426 s
   PASS  power        3 of 3 items passed, 466 s
   PASS  grid         7 of 7 items passed, 497 s
   FAIL  lvs          7 of 8 items passed, 576 s
           fail pending/*: nothing fails under the pending row ptt_top:lvs: remove the row
   PASS  macros       11 of 11 items passed, 581 s
   PASS  parasitics   3 of 3 items passed, 615 s
   OPEN  electrical   7 of 13 items passed, 616 s
           fail slew/func/SS: 40 pins over; worst wire12542/A 0.4337 ns (at most 0.32), wire25230/A 0.4138 ns (at most 0.32)
           fail slew/func/TT: 9 pins over; worst wire12542/A 0.4017 ns (at most 0.32)
           fail slew/func/FF: 8 pins over; worst u_cluster_ingress.sector_event[85]$_DFF_P_/D 0.394 ns (at most 0.32)
   OPEN  slack        37 of 42 items passed, 617 s
           fail setup/func/SS: -0.023236 ns (at least 0), u_cluster_ingress.sector_event[31]$_DFF_P_/QN to g_bank[6].u_bank_ctrl.slip_pulse$_SDFF_PP0_/D; 32 of 51164 endpoints miss, by 0.2079 ns in all
           fail hold/func/TT: -0.001169 ns (at least 0), trk_data[237] to u_track_ingress.input_word[237]$_DFF_P_/D; 14 of 51162 endpoints miss
           fail hold/func/FF: -0.013189 ns (at least 0), trk_data[247] to u_track_ingress.input_word[247]$_DFF_P_/D; 255 of 51162 endpoints miss, by 2.3 ns in all
           fail hold/shift/TT: -0.001048 ns (at least 0), trk_data[237] to u_track_ingress.input_word[237]$_DFF_P_/D; 11 of 51159 endpoints miss
           fail hold/shift/FF: -0.011978 ns (at least 0), trk_data[247] to u_track_ingress.input_word[247]$_DFF_P_/D; 254 of 51159 endpoints miss, by 1.994 ns in all
   PASS  corners      11 of 11 items passed, 617 s
   PASS  ir           2 of 2 items passed, 886 s
   PASS  exceptions   3 of 3 items passed, 1637 s
   FAIL  clocks       13 of 14 items passed, 1637 s
           fail pending/*: nothing fails under the pending row ptt_top:clocks: remove the row
   PASS  constrained  19 of 19 items passed, 1637 s
   PASS  sdc          20 of 20 items passed, 1638 s
   FAIL  routing      6 of 7 items passed, 2115 s
           fail pending/*: nothing fails under the pending row ptt_top:routing: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        1 of 2 items passed, 0 s
           error bench_cycles_per_event: this run measured no figure bench_cycles_per_event
   figures: synth_cells=71629 die_area_um2=2.9179e+05 wire_length_um=1.5227e+06 power_mw=287.19 setup_slack_ns=-0.023236 hold_slack_ns=-0.013189

LVS, routing and clocks fail only on their rows in ``signoff/pending``,
which say that they miss: they pass, and the rows are taken out. The
goals check errs because the bench did not run in this run (the event
rate is a bench figure); the die area goal passes. Of sign-off's notes:
LVS traces the GDS's metal and vias to the cells' pins, with the SRAM as
its LEF pins and the tile traced to its pins, since the kit has no LVS
deck; the RTL match rests on random cycles for 2 of 70,649 compare points
(``u_regs.dropped_sum[1]``, ``u_regs.slip_sum[1]``); drop is static, with
the SRAMs' power as the configuration states it: 1.39% (9.7 mV) against
the top's 2%. Clock figures: latency 621.3 ps, skew 127.3 ps as sign-off
reads it, worst clock pin slew 55.8 ps at TT, port skew 42.1 ps.

Against the last whole run of the old build (run top-signoff-eco): setup
-52.1 ps at 12 endpoints to -23.2 ps at 32; hold at FF -41.4 ps at 272 to
-13.2 ps at 255; shift hold -55.7 ps to -12.0 ps; slew 155 pins to 40;
LVS 807 shorts to none; routing 7,085 violations to none; clock pins over
60 ps at TT 139 to none.

Every hold miss is a track input register fed from ``trk_*``: its hold
delay at FF would take more setup at SS than the path has (the ECO's list,
``build/ptt_top/eco/unmended.txt``, 263 endpoints). The setup misses start
at the cluster ingress's ``sector_event`` registers and end in the banks.

The deck
--------

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 5374 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances-both with a 5 nm M2 end-cap : 23nm' at (586.50, 154.27) in ptt_top; stock blocks have none
           note: the deck ran on 586 of the die's 2926 windows; --seed draws others
           note: 328128 markers lie in 20 rules that stock blocks break too, and are not judged

One marker of one rule is left, against 702 markers of 13 rules on the
old build (run top-signoff-eco), 389 of which lay in the west end zone.
The deck ran on a draw of 586 windows, as before; the marker's nets were
not read.

Netlist simulations
-------------------

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 411 s

Flat timing
-----------

``make -k -j 2 flat-timing`` with ``TOP_SIGNOFF`` at this run's folder and
``TILE_SIGNOFF`` at the tile's sign-off run (``scripts/flat_timing.tcl``,
both netlists, each tile copy with its own SPEF), both modes:

.. code-block:: text

   func SS  FAIL  setup      worst -62.5 ps, 68 failing endpoints
   func SS  PASS  hold       worst 8.2 ps, 0 failing endpoints
   func SS  FAIL  boundary   worst setup -62.5 ps, worst hold 21.4 ps, 8 negative of 64 tile, direction and check figures
   func SS  FAIL  skew       172.4 ps over 94803 sinks, limit 100.0 ps
   func FF  PASS  setup      worst 80.1 ps, 0 failing endpoints
   func FF  FAIL  hold       worst -1.2 ps, 2 failing endpoints
   func FF  PASS  boundary   worst setup 384.3 ps, worst hold 1.5 ps, 0 negative of 64 tile, direction and check figures
   func FF  FAIL  skew       126.2 ps over 94803 sinks, limit 100.0 ps
   shift SS PASS  setup      worst 2321.9 ps, 0 failing endpoints
   shift SS PASS  hold       worst 8.2 ps, 0 failing endpoints
   shift SS PASS  boundary   worst setup 5563.2 ps, worst hold 21.4 ps, 0 negative of 64 tile, direction and check figures
   shift FF PASS  setup      worst 3052.2 ps, 0 failing endpoints
   shift FF FAIL  hold       worst -1.2 ps, 2 failing endpoints
   shift FF PASS  boundary   worst setup 5738.6 ps, worst hold 1.5 ps, 0 negative of 64 tile, direction and check figures

Setup into the tiles misses at SS at 8 positions (tiles 0, 1, 2, 6, 7,
12, 14 and 15; worst -62.5 ps into tile 1 through the tile's own input
hold cell ``hold5846``), where the tile's timing view, with which sign-off
times the top, gives at most -23.2 ps for the whole top: the launching top
registers in columns 1 to 3 and 6 to 7 arrive up to 728 ps, and the
concentrators' result paths end in the tiles' ``pending`` registers.
Hold at every position is positive at both corners. The two hold misses
of -1.2 ps at FF lie inside the top, and were not read further. Flat
timing reads hold at the track inputs better than sign-off does (-13.2 ps
at 255 endpoints there); the cause of the difference was not examined.
