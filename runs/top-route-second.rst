Top routing, second pass
========================

The global-route database of run top-route-first (commit 8792f56, RTL of
6aa82d6, 0 overflow) was routed again in detail. The first attempt had
been stopped with its session, after its first pass and 41 minutes into
the second, and the router writes nothing before it ends.

Detailed routing
----------------

``flow/top/detail_route.tcl`` runs the router on its own, outside the
stock stage, on 12 threads (``make route-top``, ``TOP_DRT_THREADS``), and
writes the database whatever markers remain. ``TOP_DRT_END_ITER = 1`` was
meant to stop after the first pass; the router counts its passes from 0
and took that as the last pass to run, so it ran two.

The first pass gave the same markers as on 8 threads, count for count
(43,254), in 1 h 52 min against 2 h 15 min: a few crowded regions take
most of the time whatever the thread count. The second pass took 2 h 30
min and left 14,460 markers; the whole step took 4 h 23 min (41 CPU
hours) with a peak of 33 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14460.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    411      0    406      0     58      0     21      0
   EOL                  0    399      0    355      0    279      0     75      0     25      0      4
   Metal Spacing      305    476      0   1732      0    612      0    193      0     59      0      8
   Recheck             10    504      0    334      0     31      0      0      0      0      0      0
   Short                0   1168    107   1011     17    502     13    135      3     58      2      5
   eolKeepOut           0   1788      0   1310      0   1510      0    414      0    108      0     12
   [INFO DRT-0267] cpu time = 23:20:12, elapsed time = 02:30:28, memory = 28737.64 (MB), peak = 33253.86 (MB)
   Total wire length = 1380565 um.

Where the markers are, from the router's report (``route_i1_drc.rpt``,
by a short Python count, not kept), 50 um bins:

.. code-block:: text

   west end zone (x < 60 um)      12216   (84%)
   spine (y 150 to 230 um)         1117
   beside the tiles                1109
   east end zone (x > 708 um)        18

   densest bins (x, y in um):  (0,250) 6257   (0,200) 3367   (50,200) 1487   (50,250) 1110

So five sixths of what is left lies in the 60 um of the west end zone,
where the curvature table's gates and their clock buffers are packed (next
section). The rest of the die is close to routed.

Final database and GDS
----------------------

The routed database was taken through the stock fill-cell stage, then
``flow/top/finish.tcl`` (final database, DEF and netlist) and the stock
GDS merge with the tile's GDS: two minutes in all. The fakeram macro has
no layout in the kit, so the merge leaves the banks as their LEF outlines
(``GDS_ALLOW_EMPTY = fakeram.*``, the platform's setting).
``finish.tcl`` stands in for the stock final report, whose extraction of
the whole die and drop analysis sign-off does again. On the tile's fill
database it wrote a DEF and a netlist equal to the stock report's
(``diff``, dates aside).

Where the router works hardest
------------------------------

Standard-cell area in 10 um bins of the global-route database
(``/tmp`` script, not kept; figures from its output): the densest bins
hold 55 to 77 um2 of cells in 100 um2, in the west end zone (x 0 to
60 um, the curvature table and the track ingress) and in the spine
between the bank columns. The two densest bins, at x 40 to 50 um and
y 240 to 280 um, hold 208 BUFx12 clock buffers and 96 clock gates of the
curvature table. ``CTS_BUF_LIST`` offers only BUFx12, and the tree builder
gives every gated net a tree of its own, however small: each gate of the
table, which clocks the eight registers of one entry, drives a BUFx12 that
drives two more, four registers each:

.. code-block:: text

   clkbuf_0__53440_ BUFx12_ASAP7_75t_L            (behind gate _98653_)
     clkbuf_1_1__f__53440_ BUFx12_ASAP7_75t_L
       SINK u_curv_table.table_entry[1][1]$_DFFE_PP_ SDFHx1_ASAP7_75t_L   (and 3 more)
     clkbuf_1_0__f__53440_ BUFx12_ASAP7_75t_L
       SINK u_curv_table.table_entry[1][0]$_DFFE_PP_ SDFHx1_ASAP7_75t_L   (and 3 more)

   gates 542 gate-subtree buffers 1928

Over the whole top, 1,928 BUFx12 hang below the 542 gates. Hold buffers
are few in the west bins (9 to 11 a bin) and dense in the spine (up to
209 in a bin at x 670 um).

Global routing's overflow rounds (9 of 30) cleared the same places: the
horizontal tracks at y 217 to 236 um around x 446 to 452 um, where the
broadcast bus ``bc_data`` and leaf clock nets cross the spine.

Flat hold on the global-route netlist, read in full
---------------------------------------------------

The worst hold endpoints of the flat run (func, FF, run top-route-first)
were listed again with their paths. All of the worst 40 in ``clk`` are
scan inputs (``SI``) of the top's own flops, whose chain neighbour is
clocked from another branch of the tree:

.. code-block:: text

   g_bank[12].u_bank.address_q[5]$_DFF_P_/SI       684.18  550.07 -134.11 (VIOLATED)
   g_bank[12].u_bank.access_q$_SDFF_PP0_/SI        694.77  565.00 -129.77 (VIOLATED)
   u_cluster_ingress.port_data[108]$_DFF_P_/SI     684.13  555.12 -129.01 (VIOLATED)
   u_regs.drops_word[0]$_DFF_P_/SI                 683.94  572.00 -111.94 (VIOLATED)

In ``axi_clk`` the worst are the AXI read data registers
(``u_axi_slave.rdata[*]``, -22 to -0.1 ps).

Why the gates sit on the macro tree
-----------------------------------

The tree builder's source (OpenROAD, ``TritonCTS::separateMacroRegSinks``)
puts every load of a clock net that is not a register's clock pin (a
clock gate's input, a block, a cell with insertion delay) with the
macros, and the registers on a net of their own (``clk_regs``). On the
top that made 555 macro sinks (16 tiles and 539 gates) and 7,194
registers (log of the tree stage, CTS-0011). A trial on the placed
database, slow corner, tree only, no repair (a ``/tmp`` script, not
kept), moved every load but the tiles behind one buffer and built the
tree with ``-no_insertion_delay``, so that gates and registers share one
tree:

.. code-block:: text

                       stock split   gates with registers
   free registers      808 to 1043   751 to 983  ps
   gated registers     769 to 1742   835 to 1093 ps   (axi_clk registers included)
   tile clock pins     486 to 581    352 to 545  ps
   hold endpoints < 0  5437          6240
   setup endpoints < 0 1849          816

Neither is a tree to route: the gated registers come closer to the free
ones, but the tile pins lose their balance, and the branch trim of
``flow/top/cts_repair.tcl`` ran on neither. The trial shows where the
gates go, not yet a better tree.

Sign-off of the routed top, layout and timing
---------------------------------------------

``signoff run signoff/ptt_top.toml --only placement,macros,grid,routing,
antenna,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,levels -j 12 --out build/signoff/ptt_top_layout`` on the final
database and GDS (flow of commit 34bf816):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 70 s
   PASS  parasitics   3 of 3 items passed, 693 s
   FAIL  electrical   7 of 13 items passed, 693 s
           fail slew/func/SS: 190 pins over; worst wire20954/A 0.5867 ns (at most 0.32), wire21275/A 0.5082 ns (at most 0.32)
           fail slew/func/FF: 23 pins over; worst wire20954/A 0.5511 ns (at most 0.32), wire21275/A 0.4723 ns (at most 0.32)
   FAIL  slack        31 of 42 items passed, 695 s
           fail setup/func/SS: -0.068591 ns (at least 0), g_half[0].u_concentrator.out_valid[0]$_SDFFE_PP0P_/QN to u_east.g_input[5].skid_valid$_SDFF_PP0_/D; 172 of 39143 endpoints miss, by 3.656 ns in all
           fail output_setup/func/SS: -0.007634 ns (at least 0), u_result_out.res_data[63]$_DFF_P_/QN to res_data[63]; 1 of 257 endpoints miss, by 0.007634 ns in all
           fail hold/func/FF: -0.098056 ns (at least 0), g_bank[3].u_bank_ctrl.slot_count[26]$_DFFE_PP_/QN to g_bank[12].u_bank.address_q[5]$_DFF_P_/SI; 3769 of 39141 endpoints miss, by 71.93 ns in all
           fail output_setup/shift/SS: -1.3508 ns (at least 0), rst_n to res_valid[3]; 40 of 257 endpoints miss, by 21.8 ns in all
           fail hold/shift/FF: -0.098056 ns (at least 0), g_bank[3].u_bank_ctrl.slot_count[26]$_DFFE_PP_/QN to g_bank[12].u_bank.address_q[5]$_DFF_P_/SI; 3817 of 39138 endpoints miss, by 72.43 ns in all
   PASS  corners      11 of 11 items passed, 695 s
   PASS  grid         7 of 7 items passed, 800 s
   FAIL  lvs          6 of 7 items passed, 1214 s
           fail shorts: 278 shorts: VDD to VSS to _01499_ to _01506_, _00802_ to _00805_, _01176_ to g_bank[10].u_bank_ctrl.info_word[0], _09613_ to net27491, _05239_ to _05240_ and 273 more
   PASS  macros       11 of 11 items passed, 1337 s

.. code-block:: text

   FAIL  clocks       8 of 13 items passed, 2444 s
           fail port_skew/func/SS/clk: 0.07093 ns (at most 0.04455), u_cluster_ingress.port_data[478]$_DFF_P_/CLK at 0.8459, mean 0.775; 68 of 1006 port registers over
           fail slew/func/TT: 79.028 ps (at most 60), u_cluster_ingress.held_data_n[447]$_DFFE_PP_/CLK; 17 of 15755 pins over
   PASS  constrained  19 of 19 items passed, 2444 s
   PASS  sdc          20 of 20 items passed, 2445 s

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2443 s
   FAIL  routing      4 of 39 items passed, 3446 s
           fail rules/Lef58EolKeepOut/M2: 1788 in .../routing/violations.txt: _00329_ and _02346_ at 191.862 201.528 um, ...
           fail rules/Lef58CutSpacingTable/V3: 411 in .../routing/violations.txt: VDD and _12318_ at 40.311 282.153 um, ...
           fail rules/Cut_Short/V2: 107 in .../routing/violations.txt: _01499_ and _40393_ at 48.321 281.799 um, ...
           and 23 more in report.json
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL ptt_top (not signed off): 9 passed; failed: routing, lvs, slack, clocks, electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, power, ir, drc, rebuilt, goals, faults, record

The routing check's counts by rule equal the router's own (1,788
end-of-line keep-outs on M2, 411 cut-spacing markers on V3 and so on).
The run took 57 minutes on 12 jobs, most of it in the routing check.

The function and logic groups ran on the global-route database
(``-D top_odb=build/ptt_top/global_routed.odb --out
build/signoff/ptt_top_grt_logic``), whose netlist equals the final one
line for line once the tap cells are left out (``diff``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 51 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  crossings    3 of 3 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  bench        13 of 13 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 310 s
   PASS  gatesim      20 of 20 items passed, 723 s
   PASS  rtl          6 of 6 items passed, 924 s
   PASS  mutants      2 of 2 items passed, 1084 s

Not run: drc, power and ir. The deck is run in windows; the tile's 36
windows took 27 minutes in its run with ``-j 6``, and the top has 30
times the tile's area, so drc was left for a top whose router markers are
gone. Power and drop need the same.

Flat timing and targets on the routed top
-----------------------------------------

``make flat-timing-func-fast flat-timing-func-slow
TOP_SIGNOFF=build/signoff/ptt_top_layout``: the final netlist of the top
with sign-off's extracted parasitics, and the signed-off tile's netlist
and parasitics for each of the 16 copies:

.. code-block:: text

   fast corner (FF)
   setup          79.3          0.0          0
   hold          -98.1     -68616.5       3794
   worst setup across a boundary 356.9 ps through g_tile[1].u_tile/hold5956/A
   worst hold across a boundary -31.3 ps through u_regs.read_drops[112]$_DFF_P_/D
   top registers         15675      500.6      618.4      117.8
   skew 165.9 ps, earliest g_bank[3].u_bank.u_sram/clk (452.5), latest u_broadcast.bc_data[202]$_DFF_P_/CLK (618.4)

   slow corner (SS)
   FAIL  setup      worst -73.4 ps, 199 failing endpoints
   FAIL  hold       worst -86.5 ps, 1927 failing endpoints
   worst setup across a boundary -55.9 ps through g_tile[1].u_tile/hold5956/A
   worst hold across a boundary 6.9 ps through u_regs.read_drops[104]$_DFF_P_/D
   top registers         15675      783.8      904.8      121.0
   skew 212.1 ps, earliest g_bank[12].u_bank.u_sram/clk (692.6), latest u_broadcast.bc_data[202]$_DFF_P_/CLK (904.8)

Shift mode (``make flat-timing-shift-fast flat-timing-shift-slow``, same
data):

.. code-block:: text

   fast corner: setup -746.6 ps at 40 endpoints, hold -98.1 ps at 3805, skew 165.9 ps
   slow corner: setup -1350.8 ps at 40 endpoints, hold -86.5 ps at 1909, skew 212.1 ps
   worst hold across a boundary -31.3 ps (FF), 6.9 ps (SS)

The 40 setup misses are the path from ``rst_n`` to the ``res_valid``
outputs that sign-off reports in shift mode.

``make check-targets TOP_SIGNOFF=build/signoff/ptt_top_layout``: all items
pass, with the same figures as at global route (tile utilization 57.8%,
SLVT 17.4% in the tile and 7.8% at the top, channels 10.26 um); no SDC
limits the clock-path slew, so that item is N/A.

Scan shift on the final netlist
-------------------------------

``scripts/scan_shift/run.sh top build/ptt_top/final.v
build/ptt_top/scan_chains.txt build/ptt_tile/final.v
build/ptt_tile/scan_chains.txt``:

.. code-block:: text

   chain 23  length  1969  inverting      checked  2033  errors     0  first error at edge -1
   SCAN SHIFT PASS: 24 chains, 9294 cycles
   scan shift top took 85 s
