Top routing, first pass
=======================

The top's clock tree database of run top-cts-real (second run, commit
8792f56, RTL of 03bcc5b) was taken to routing with ``make route-top``'s
stages, on the tile views written from the tile's ECO database.

Before global routing
---------------------

``flow/top/global_route_pre.tcl`` lifts the case analysis on ``scan_en``
and ``test_mode`` for one repair of the design rules. The flow's
constraints hold both at 0, so no earlier repair had buffered them, and
``scan_en`` reached all 16,304 scan flop and clock gate pins straight from
its port.

.. code-block:: text

   [INFO RSZ-0034] Found 30 slew violations.
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0038] Inserted 703 buffers in 30 nets.
   [INFO FLW-0972] scan_en drives 1 pins from its port after repair.

Global routing
--------------

With the layer adjustment of 15% on M2 to M7, global routing took 6.4
minutes and ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3721879        446826           12.01%             0 /  0 /  0
   M3             4448012        519644           11.68%             0 /  0 /  0
   M4             3491539        382056           10.94%             0 /  0 /  0
   M5             3629450        420501           11.59%             0 /  0 /  0
   M6             4051103        557029           13.75%             0 /  0 /  0
   M7             5840284         87776            1.50%             0 /  0 /  0
   Total         25182267       2413832            9.59%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1542431 um
   [INFO GRT-0014] Routed nets: 85575

The repair round after global routing is skipped (``SKIP_INCREMENTAL_REPAIR``,
``flow/top/config.mk``), so timing rests on the repair after the tree.

Scan shift on the routed netlist
--------------------------------

The netlist written from the global-route database (clock tree, 12,816
hold buffers, the ``scan_en`` tree) was simulated with the tile netlist of
the ECO database, through all 24 chains:

.. code-block:: text

   chain 23  length  1969  inverting      checked  2033  errors     0  first error at edge -1
   SCAN SHIFT PASS: 24 chains, 9294 cycles
   scan shift top took 105 s

Detailed routing
----------------

Detailed routing ran on 8 threads (``NUM_CORES = 8``). Its first pass
took 2 h 15 min and 24.7 GB and left markers on every layer from M2 to
M7:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43254.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    750      0    799      0    153      0     35      0
   EOL                  0      0   1534      0    742      0    441      0     85      0     32      0      5
   Metal Spacing      432      0   1256      0   3051      0   1511      0    588      0    137      0      8
   Recheck             29      0   4748      0   3073      0    939      0    279      0    103      0     12
   Short                0      1   4768    271   1925     24   1364     54    437     29    354     10      5
   eolKeepOut           0      0   7790      0   2510      0   2306      0    501      0    148      0     15
   [INFO DRT-0267] cpu time = 16:31:34, elapsed time = 02:14:57, memory = 24732.62 (MB), peak = 27073.59 (MB)
   Total wire length = 1382600 um.

The run was still in its second pass when the project landed, so the top
has no routed database, GDS or sign-off run from this session. Where the
markers lie has not been read yet (the router writes its report at the
end).

Targets on the global-route database
------------------------------------

``scripts/check_targets.py`` on the global-route database of the top and
the ECO database of the tile:

.. code-block:: text

   PASS  tile utilization       57.8% (5371 um2 of standard cells other than fillers and decaps, taps included, over 9292 um2 of core less 0 blockages and macros), limit 55 to 61%
   PASS  slvt ptt_tile          17.4% (7683 of 44032 standard cells, fillers, decaps and taps excluded), limit 28%
   PASS  slvt ptt_top           7.8% (6399 of 82555 standard cells, fillers, decaps and taps excluded), limit 28%
         slvt hierarchy         16.4% (129327 of 787067 cells, 16 tiles and the top)
   PASS  channels               10.26 to 10.26 um over 14 channels, widest between g_tile[9].u_tile and g_tile[8].u_tile, limit 12 um
   N/A   clock pin slew         no SDC in flow/sdc limits the slew on clock paths (set_max_transition -clock_path)

Flat timing on the global-route netlist
---------------------------------------

``scripts/flat_timing.tcl`` (mode func, fast corner) linked the
global-route netlist of the top with the 16 tile copies of the tile's
signed-off netlist and parasitics. The top's parasitics are the router's
estimate (``estimate_parasitics -global_routing -spef_file``, one set of
layer values for every corner), so the figures are estimates, not
sign-off:

.. code-block:: text

   Overall slack (ps)
     check         worst        total    failing
     setup          99.6          0.0          0
     hold         -134.1    -109433.5       4098

   worst setup across a boundary 344.7 ps through g_tile[1].u_tile/hold5956/A
   worst hold across a boundary -64.0 ps through u_regs.read_drops[112]$_DFF_P_/D

   group                 sinks   earliest     latest     spread
   top registers         15675      558.1      701.6      143.5
   SRAMs                    16      492.2      551.0       58.8
   g_tile[0].u_tile       4615      558.6      608.8       50.2
   g_tile[12].u_tile      4615      588.9      639.1       50.2
   g_tile[13].u_tile      4615      547.4      597.5       50.2

   skew 209.5 ps, earliest g_bank[3].u_bank.u_sram/clk (492.2), latest u_broadcast.bc_data[202]$_DFF_P_/CLK (701.6)

   FAIL  hold       worst -134.1 ps, 4098 failing endpoints
   FAIL  boundary   worst setup 344.7 ps, worst hold -64.0 ps, 15 negative of 64 tile, direction and check figures
   FAIL  skew       209.5 ps over 89531 sinks, limit 100.0 ps

With the router's wire estimate the top's registers spread over 143 ps at
the fast corner, against 68 ps at the tree stage's placement estimate, so
the tree's balance does not hold once the clock wires are given their
layers. The skew of 209.5 ps counts the SRAM clocks, which lead by plan;
without them it is 154 ps (547.4 to 701.6 ps). Both are over the 100 ps
of the requirements.

Where the spread comes from: the top's registers, grouped by the buffer
that drives their clock pin, on the same netlist and parasitics (fast
corner, late arrival, 20 ps bins):

.. code-block:: text

   bin 400 2      bin 420 9      bin 440 5      bin 480 1      bin 500 6
   bin 520 7      bin 540 34     bin 560 4627   bin 580 6619   bin 600 3195
   bin 620 982    bin 640 135    bin 680 84     bin 700 1

   latest leaves (mean arrival, registers, leaf, place in um)
     685.7   11 clkbuf_leaf_562_clk_regs             310,225
     691.9    7 clkbuf_leaf_566_clk_regs             361,222
     697.7    4 clkbuf_leaf_569_clk_regs             343,203

99% of the registers lie within 80 ps (560 to 640 ps). The spread of
143.5 ps comes from ten leaves in the middle of the spine (about 85
registers, 40 to 60 ps behind the rest) and 30 registers at 400 to 540
ps, the earliest of which sit each alone behind a ``clock_delay`` buffer
of the branch trim. Neither group was looked into further in this session.

The same at the slow corner (tile parasitics SS, the top's the same
estimate):

.. code-block:: text

   check         worst        total    failing
   setup        -107.0      -5693.1        265
   hold         -123.9     -53698.7       1979

   worst setup across a boundary -107.0 ps through g_tile[4].u_tile/hold5846/A
   worst hold across a boundary -36.1 ps through u_regs.read_drops[104]$_DFF_P_/D

   group                 sinks   earliest     latest     spread
   top registers         15675      875.3     1020.2      144.9
   SRAMs                    16      758.0      855.4       97.4
   g_tile[0].u_tile       4615      860.8      927.5       66.7

   FAIL  setup      worst -107.0 ps, 265 failing endpoints
   FAIL  hold       worst -123.9 ps, 1979 failing endpoints
   FAIL  boundary   worst setup -107.0 ps, worst hold -36.1 ps, 16 negative of 64 tile, direction and check figures
   FAIL  skew       262.2 ps over 89531 sinks, limit 100.0 ps

The worst setup paths enter the upper tiles 0 to 6 (-47 to -107 ps) and
run through the hold buffers that the tree stage put on the top's side of
their inputs.
