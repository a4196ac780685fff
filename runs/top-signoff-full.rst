Whole sign-off run of the routed top
====================================

``signoff run signoff/ptt_top.toml -j 8 --out build/signoff/ptt_top_full``
(signoff 1.6d) on the routed top of run top-route-second: final database,
netlist and GDS of the flow of commit 34bf816 (RTL of 6aa82d6, 14,460
router markers left after two passes), the tile views and GDS of run
tile-signoff-eco. Every group ran, in both modes (func, shift) and at every
corner that the limits name. Configuration, limits, RTL and constraints
are those of commit 2bc5b7a; the commits since then change only flow
scripts of the tree stage and records.

A first start of the same run, with ``-j 4`` beside a detailed-routing run
and two flat timing runs, was ended by the kernel when the machine's
memory ran out (``Out of memory: Killed process ... (python3)``, 11.6 GB),
in its drc and routing checks; this run was started again alone and had
the machine to itself but for the first 30% of a routing pass (run
top-ladder) and the flat timing runs below.

Groups
------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   OPEN  size         1 of 2 items passed, 55 s
           fail cells: 55857 cells (at most 54000), buffers and ties aside; 36000 planned
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 88 s
   PASS  bench        13 of 13 items passed, 158 s
   PASS  structure    7 of 7 items passed, 184 s
   PASS  crossings    3 of 3 items passed, 196 s
   PASS  placement    4 of 4 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 420 s
   PASS  grid         7 of 7 items passed, 665 s
   PASS  parasitics   3 of 3 items passed, 1031 s
   OPEN  electrical   7 of 13 items passed, 1031 s
           fail slew/func/SS: 190 pins over; worst wire20954/A 0.5867 ns (at most 0.32), wire21275/A 0.5082 ns (at most 0.32)
           fail slew/func/TT: 29 pins over; worst wire20954/A 0.5621 ns (at most 0.32), wire21275/A 0.4833 ns (at most 0.32)
           fail slew/func/FF: 23 pins over; worst wire20954/A 0.5511 ns (at most 0.32), wire21275/A 0.4723 ns (at most 0.32)
           (and the same three in shift)
   OPEN  slack        34 of 42 items passed, 1039 s
           fail setup/func/SS: -0.068591 ns (at least 0), g_half[0].u_concentrator.out_valid[0]$_SDFFE_PP0P_/QN to u_east.g_input[5].skid_valid$_SDFF_PP0_/D; 172 of 39143 endpoints miss, by 3.656 ns in all
           fail output_setup/func/SS: -0.007634 ns (at least 0), u_result_out.res_data[63]$_DFF_P_/QN to res_data[63]; 1 of 257 endpoints miss, by 0.007634 ns in all
           fail hold/func/SS: -0.086517 ns (at least 0), u_axi_slave.rdata[3]$_SDFFE_PP0P_/QN to u_regs.cfg_read_data[6]$_DFF_P_/SI; 1992 of 39141 endpoints miss, by 34.17 ns in all
           fail hold/func/TT: -0.092333 ns (at least 0), g_bank[3].u_bank_ctrl.slot_count[26]$_DFFE_PP_/QN to g_bank[12].u_bank.address_q[5]$_DFF_P_/SI; 2751 of 39141 endpoints miss, by 51.2 ns in all
           fail hold/func/FF: -0.098056 ns (at least 0), g_bank[3].u_bank_ctrl.slot_count[26]$_DFFE_PP_/QN to g_bank[12].u_bank.address_q[5]$_DFF_P_/SI; 3769 of 39141 endpoints miss, by 71.93 ns in all
           (and hold at the three corners in shift: 2006, 2780 and 3817 endpoints)
   PASS  corners      11 of 11 items passed, 1042 s
   PASS  gatesim      20 of 20 items passed, 1052 s
   PASS  macros       11 of 11 items passed, 1132 s
   PASS  mutants      2 of 2 items passed, 1254 s
   PASS  power        3 of 3 items passed, 1609 s
   OPEN  lvs          6 of 7 items passed, 2211 s
           fail shorts: 278 shorts: VDD to VSS to _01499_ to _01506_, _00802_ to _00805_, _01176_ to g_bank[10].u_bank_ctrl.info_word[0], _09613_ to net27491, _05239_ to _05240_ and 273 more
   PASS  rtl          6 of 6 items passed, 3134 s
   OPEN  ir           0 of 2 items passed, 3429 s
           fail drop/VSS: 2.0014 % (at most 2), 14 mV at g_tile[5].u_tile (503.496, 310.088)
           fail drop/VDD: 2.0756 % (at most 2), 14.5 mV at g_tile[5].u_tile (503.688, 310.102)
   PASS  exceptions   3 of 3 items passed, 3747 s
   PASS  constrained  19 of 19 items passed, 3750 s
   OPEN  clocks       8 of 13 items passed, 3750 s
           fail port_skew/func/SS/clk: 0.07093 ns (at most 0.04455), u_cluster_ingress.port_data[478]$_DFF_P_/CLK at 0.8459, mean 0.775; 68 of 1006 port registers over
           fail slew/func/TT: 79.028 ps (at most 60), u_cluster_ingress.held_data_n[447]$_DFFE_PP_/CLK; 17 of 15755 pins over
           fail port_skew/func/TT/clk and port_skew/func/FF/clk: 72.3 and 73.7 ps, 68 of 1006 port registers over
           fail slew/shift/TT: 79.028 ps (at most 60), 17 of 15755 pins over
   PASS  sdc          20 of 20 items passed, 3753 s
   OPEN  routing      4 of 39 items passed, 6559 s
           fail rules/Lef58CutSpacingTable/V3: 411, .../V4: 406, Lef58EolKeepOut/M2: 1788, M3: 1310, M4: 1510, Cut_Short/V2: 107 (first of 35 rules that fail; the router's own counts)

   FAIL  drc          3 of 18 items passed, 10465 s
           fail rule/M4.S.2: 548 of 'Min. horizontal spacing between M4 : 40nm' at (46.75, 249.47) in ptt_top, ...; stock blocks have none
           fail rule/V4.S.1-2-3: 230 of 'Min. spacing between V4 : 33nm' at (41.32, 243.95) in ptt_top, ...
           fail rule/M4.S.1: 188, M4.AUX.3: 180 ('M4 may not bend'), M5.S.2: 148, M6.S.2: 50, V5.S.1-2-3: 47,
                V3.S.2: 25, V6.S.1-2-3: 18, V3.S.1: 9, M7.S.2: 8, M3.W.1: 4, M5.AUX.3: 2, M6.AUX.3: 2, V3.W.1: 2
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ptt_top: run once with --record, and commit it
   figures: bench_cycles_per_event=51 synth_cells=60499 die_area_um2=2.9179e+05 core_area_um2=2.8948e+05 cell_area_um2=13206 wire_length_um=1.3806e+06 power_mw=288.49 period_ns=0.891 setup_slack_ns=-0.068591 hold_slack_ns=-0.098056 timed_endpoints=78818 exceptions=9 excepted_endpoints=1098 max_delays_ns=14.891
   SIGNOFF FAIL ptt_top (not signed off): 21 passed; failed: drc, record; open: size, routing, ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The run took 2 h 54 min (10,465 s to the drc check's end), most of it in
the drc check: the deck ran in 586 windows, from 08:59 to 11:18.
Each OPEN group's misses stand in ``signoff/pending`` with the figures
above, which equal those of the layout and timing run of run
top-route-second (``--only``), since the database is the same.

DRC
---

The 15 rules that fail are those that stock blocks do not break; the
deck's other markers (261,263 in ``violations.txt``, most of them rules
such as ``V4.M5.AUX.2`` that stock blocks break too) are not counted
against the design. The 15 rules hold 1,461 markers, 1,172 of them (80%)
west of x = 60 um, where the router left 84% of its own (a count by
``awk`` on ``drc/violations.txt``). The drc miss now has its row in
``signoff/pending``.

The record check failed because ``runs/signoff.csv`` had no figures for
the top. A run of the checks that give them, with ``--record`` (``--only
design,bench,size,placement,parasitics,slack,power,exceptions``), was
started afterwards; its slack check gave the same figures and its power
check passed, and
it was stopped in its exceptions check at the end of the session.

The same run was made again in the next session on the same routed top
(``signoff run signoff/ptt_top.toml --record --only
design,bench,size,placement,parasitics,slack,power,exceptions -j 3 --out
build/signoff/ptt_top_record2``, at commit 57ea95e, 1 h 21 min, alongside
the router on 12 threads). Its checks gave the figures of the whole run
(setup -68.6 ps at 172 endpoints, func SS; hold -98.1 ps at 3,769, func FF;
power passes; exceptions passes after 4,841 s), and it wrote the top's
twelve figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4841 s
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_event=51 synth_cells=60499 die_area_um2=2.9179e+05
     core_area_um2=2.8948e+05 cell_area_um2=13206 power_mw=288.49 period_ns=0.891
     setup_slack_ns=-0.068591 hold_slack_ns=-0.098056 exceptions=9
     excepted_endpoints=1098 max_delays_ns=14.891
   SIGNOFF PARTIAL ptt_top (not signed off): 6 passed; open: size, slack

The row is that of the routed top of run top-route-second; a later routed
top has to be recorded again (``--record``) for the record check to pass
on it.

Project scripts on this run's outputs
-------------------------------------

``make -k -j 2 flat-timing`` and ``make check-targets`` read this run's
final netlist and extracted parasitics (``build/signoff/ptt_top_full``)
and the tile's of run tile-signoff-eco. Their figures equal those of run
top-route-second, the same database:

.. code-block:: text

   flat_timing func slow:  setup -73.4 ps (199 failing), hold -86.5 ps (1927); skew 212.1 ps (limit 100)
   flat_timing func fast:  FAIL  hold worst -98.1 ps, 3794 failing endpoints
                           FAIL  boundary worst setup 356.9 ps, worst hold -31.3 ps
                           FAIL  skew 165.9 ps over 89531 sinks, limit 100.0 ps
   flat_timing shift slow: PASS setup 2803.6 ps; FAIL hold -86.5 ps, 1909 failing; FAIL skew 212.1 ps
   flat_timing shift fast: PASS setup 3310.7 ps; FAIL hold -98.1 ps, 3805 failing; FAIL skew 165.9 ps

   PASS  tile utilization       57.8% ..., limit 55 to 61%
   PASS  slvt ptt_tile          17.4% (7683 of 44032 standard cells ...), limit 28%
   PASS  slvt ptt_top           7.8% (6399 of 82555 standard cells ...), limit 28%
   PASS  channels               10.26 to 10.26 um over 14 channels, ..., limit 12 um
   N/A   clock pin slew         no SDC in flow/sdc limits the slew on clock paths (set_max_transition -clock_path)
