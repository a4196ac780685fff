Top clock tree built to a plan
==============================

The top's tree had been the tree builder's output corrected afterwards by
balancer removal, branch trims and ladders. Its mean late register arrival
was 843.7 ps at SS (run top-rebuild), and with it came a track input
window of about 18 ps, skew across the hierarchy of 342.7 ps at SS on the
global routes, port registers 51.2 ps from the mean and thousands of hold
delay cells in the spine (review finding S11). This run replaces it by a
tree of the project's own, ``flow/top/clock_tree.tcl``, which the tree
stage (``flow/top/cts.tcl``) runs in place of the stock step.

Structure
---------

``clk`` moves to the north edge, in the channel between columns 3 and 4,
above the middle of the spine. The script finds its objects by query:

* a trunk of BUFx24 from a buffer at the end of the pin's channel to a
  root at the middle of the spine, a buffer every 70 um;
* a balanced trunk along the spine: pairs of taps, pairs of pairs and the
  root, each midway between the two below it, with a repeater on any
  segment longer than 100 um;
* one tap a column, which drives the column's two tile pins (each through
  a BUFx24 next to the pin) and the roots of the column's local trees; the
  end zones hang from the outer pairs of taps, one tap each;
* local trees by recursive median bisection, at most 16 registers within
  30 um to a leaf buffer and 8 loads above it;
* a clock gate whose registers lie apart is cloned, one clone a cluster of
  at most 16 registers within 30 um, driving it from its centre; the AXI
  gate, the source of ``axi_clk``, is kept whole and moved to its
  registers;
* a gate joins the level that brings its registers in line with its
  region's free registers, measured at SS after a first build;
* registers fed from an input port get a local tree of their own, so that
  they can be brought to the reference register of the port budgets;
* the banks are clocked two levels before the registers;
* a region whose mean register arrival is earlier than the tiles'
  registers (pin arrival plus the mean of the view's min and max clock
  tree paths) gets buffers between its tap and its local root. A later
  region is left as it is.

Trials on the old placement
---------------------------

The trials ran on the placed top of run top-rebuild (old RTL, old clock
pin, moved by ``place_pin`` in the trial), in ``build/tree_a``, and were
read by ``scripts/port_clock.tcl`` one corner a session with placement
parasitics (clock wires estimated as M5).

.. code-block:: text

   trial                                     mean SS  skew SS  skew FF  trk setup/hold SS  hold ends FF
   a  levels by count, clk on the west        690.9    350.8      .      +221.6 / -196.1        .
   b  stock tree builder under each tap       731.8    517.1      .      +345.5 / -338.1        .
   c  span limit at the leaves only           666.6    292.9      .      +224.2 / -207.5        .
   d  c, gates levelled by latency, padded    711.0    186.3    113.3    +131.7 / -126.3        .
   e  d with clk on the north edge            620.5    186.3    113.3    +143.9 / -114.0        .
   f  e, three levelling rounds               682.9    207.4    108.0    +127.3 / -110.5      3,043
   g  e, gates cloned, no padding to the      588.0    161.7    101.4    +150.7 / -115.1      1,377
      latest region, pin buffer, repeaters
   h  g, port-fed registers on their own      584.1    170.4    106.3    +142.3 / -76.1       1,772
   i  h, a driver next to each tile pin       615.8    124.6     81.0    +128.0 / -88.6       1,808
   j  i, sections trimmed where they          599.7    148.4     94.9    +147.2 / -85.8       1,823
      overshoot (after the build)

(mean: mean register arrival as sign-off's port budgets take it; skew:
skew across the hierarchy, tile registers by the view's insertion, SRAM
clock pins included; hold ends: endpoints with negative hold at FF before
any repair.) Trial b built the local trees with the stock tree builder,
one clock a tap, and its gated branches came out up to 450 ps late. In f
the gates moved by about a hundred each round without settling, so the
script levels once. Padding every region to the latest one (d to f)
added 67 to 112 buffers in chains of up to twelve; g pads only towards
the tiles. Cloning the gates (808 clones of 539 gates) took the gated
registers from -60 to +118 ps of their region's free registers (f) to
-34 to +57 ps, and the hold endpoints at FF from 3,043 to 1,377. Trial j, run after the build below, reads each section again and takes
out the buffers by which it overshoots (21 of 127): the regions then lie
within -12.7 and +11.3 ps of the tile registers (up to +41.9 ps before),
but the skew rose, since its ends are the SRAM clock pins, two levels
early (563 ps), and the AXI registers (711 ps), not the regions' means.

The tree stage with its repair on trial e (both corners, placement
parasitics) met setup (+0.4 ps) and left hold at -28.8 ps after 3,947
hold buffers, against thousands on the old tree as well.

Reconvergence at the ports
--------------------------

The trials show that the timer gives a port path no credit for the clock
path that its register shares with the reference register: a hold path
from ``trk_data[136]`` reports ``clock reconvergence pessimism 0.00``,
and a register-to-register path in the same zone -77.07 ps. The port
budgets therefore carry the 5% derates on both registers' whole
insertion, shared trunk included, not only on the unshared part. With a
mean arrival of about 600 ps at SS the reference register alone lies
80 ps between its late and early edges, so the track inputs' hold, whose
minimum input delay is 0, misses by about that much however the tree is
shaped. An estimate that counts the unshared part alone understates the
cost; the measure that counts is the total insertion.
Moving ``clk`` to the middle cut about 95 ps of it.

The tile's tree
---------------

The tile's tree (``build/ptt_tile/final.odb``, the signed-off tile) has
eight levels of BUFx12 for 4,615 registers: the root, two balancer delay
buffers, an H-tree level and a leaf before each of its 54 clock gates, and
two levels below each gate; the free registers sit behind three balancer
delay buffers. Its mean register arrival is 276.9 ps at SS from the pin
(239.4 to 304.1 ps). At the tile's tree stage (placement parasitics,
trials in ``build/tile_t1`` and ``build/tile_t2``), a buffer distance of
100 um gave 290.8 ps, and removing the balancer's nine delay buffers as
well 257.4 ps, with the spread rising from 63 to 92 ps. A register count
of 4,615 needs about four levels, so the tile's tree is deeper than its
count needs, and shortening it, with the tile signed off again, is the
next step for the port budgets. It was not done in this run.

A trial of the top's builder on the tile (``build/tile_tree``, a copy of
the procedures of ``flow/top/clock_tree.tcl`` with one tap next to the
tile's clock pin, the tile's repair after it, placement parasitics) gave
five levels for 2,471 sinks with 250 gate clones: registers 140.5 to
274.1 ps at SS, mean 241.5 ps, with setup +1.2 ps and hold +9.1 ps after
the repair. The mean is about 35 ps below the stock tree's, but the
port-fed registers (three levels, no section) arrive early and widen the
spread to 134 ps. A larger branch fanout and a section on the port-fed
part are what a tile tree of this kind still needs.

The build on the frozen RTL
---------------------------

The top was built again from synthesis on the frozen RTL (commit db86753:
the curvature table's copies and the shared result lanes) with the tree
of trial i and the tile of run tile-rebuild (``make grt-top``, 13:59 to
15:35 on 8 threads). Synthesis gave 72,012 cells by sign-off's count
(60,499 before the copies); the floorplan check passes with ``clk`` on the
north edge at x = 384.080 um.

The tree stage (``build/ptt_top/logs/asap7/ptt_top/base/4_1_cts.log``):

.. code-block:: text

   [INFO FLW-1105] clk drives 16 tiles, 16 banks, 1051 clock gates and 8354 registers.
   [INFO FLW-1108] 1053 clock gates drive their registers directly, with 996 clones; 1 have a tree below them.
   [INFO FLW-1110] Trunk: 3 levels over 8 column taps and 3 feed buffers from the port.
   [INFO FLW-1113] Round 1: gated registers -36.8 to +82.3 ps from their region's free registers; 198 gates move, 0 held one level below the root.
   [INFO FLW-1119] Target 644.0 ps, tile registers -0.3 ps from it (insertion 232.3 ps), 119 section buffers in all.
   [INFO RSZ-0046] Found 7187 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7057 hold buffers.
   worst slack max -66.39
   worst slack min -28.73

After its sections the regions lie -17.9 to +41.9 ps from the tile
registers: the sections overshoot, since a section buffer gives 23 to
32 ps at SS, not the 20 ps that the script assumes, and the port-fed
regions, with ten sections, the most. The repair after the tree spent
7,057 hold buffers, against 3,947 in the trial on the old placement:
the aim of hold repair in the hundreds of cells is not met. The worst
setup path is new: the east concentrator's shared lanes
(``u_east.out_data[33]``, -66.4 ps).

``scripts/port_clock.tcl`` on the tree stage's database, placement
parasitics, one corner a session:

.. code-block:: text

                                        SS              FF
   mean register arrival                605.2           392.1
   tile clock pins                      403.0 - 418.6   .
   tile registers (view)                599.4 - 686.8   .
   top registers                        575.4 - 696.9   .
   SRAM clock pins                      578.4 - 609.2   .
   AXI registers                        642.6 - 648.6   .
   skew across the hierarchy            121.5           80.2
   track inputs setup / hold            +18.4 / -10.0   +155.0 / -34.6
   cluster inputs setup / hold          -22.9 / +6.1    +121.5 / +6.6
   result outputs setup / hold          +8.3 / +131.7   +202.9 / +73.3

The picture shows the tree of this stage (``scripts/clock_picture.py``):
the trunk and taps in red, sections in orange, local trees in green and
the nets below clock gates in blue.

.. image:: ../doc/images/ptt_top_clock_tree.png

The global route stage (55 minutes, 44 of them repair) left no
overflow, 1,708,527 um of wire (1,596,628 um on the old top) and 505 hold
buffers from its new hold repair, which stopped at the track inputs:

.. code-block:: text

   Total         24472949       2638672           10.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1708527 um
   [INFO RSZ-0046] Found 725 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 505 hold buffers.
   [INFO FLW-0974] Timing on the global routes after repair:
   worst slack max -619.51      (the path-delay group at trk_ready, as in run top-rebuild)
   worst slack min -25.97

``scripts/port_clock.tcl`` on the stage's database and its wire estimate
(``5_1_grt_slow.spef``, ``5_1_grt_fast.spef``), one corner a session,
against the old tree on the global routes of run top-rebuild:

.. code-block:: text

                                        SS              FF              old tree, SS / FF
   mean register arrival                640.2           419.5           843.7 / 552.5 (tree stage)
   tile clock pins                      427.8 - 459.6   .
   tile registers (view)                624.3 - 727.8   .
   top registers                        602.4 - 785.9   .
   SRAM clock pins                      606.8 - 646.3   .
   skew across the hierarchy            183.5           128.5           342.7 / 225.2
   track inputs setup / hold            -2.9 / +8.2     +158.2 / -38.9  hold -89.3 / -38.6
   cluster inputs setup / hold          -43.0 / +16.9   +133.3 / -7.1
   all paths setup / hold               -79.2 / +8.2    +133.3 / -38.9  +6.7 / -99.6

The global routes spread the registers further than the placement
estimate did (skew 121.5 ps at SS at the tree stage), since the estimate
takes every clock wire as M5: columns 2 and 7 reach 774 and 786 ps. The
worst setup path at SS runs into tile 0's ``main_ready`` pin. The tree's
aims are not met: skew across the hierarchy is 183.5 ps
at SS and 128.5 ps at FF against 100 ps, and hold repair took 7,562
cells (7,057 after the tree, 505 on the global routes). Against the old
tree, skew is about half, the mean register arrival 200 ps lower, hold at
FF 60 ps better, and the track inputs meet hold at SS (-89.3 ps before)
while they miss it at FF by the same 38.9 ps.

Flat timing across the hierarchy on the global routes
(``scripts/flat_timing.tcl`` with the stage's netlist and wire estimate,
and the signed-off tile's netlist and extracted parasitics from run
tile-signoff-freeze, one corner a session, about 15 minutes each):

.. code-block:: text

   func SS  FAIL  setup      worst -140.9 ps, 561 failing endpoints
   func SS  PASS  hold       worst 2.9 ps, 0 failing endpoints
   func SS  FAIL  boundary   worst setup -140.9 ps, worst hold 2.9 ps, 15 negative of 64 tile, direction and check figures
   func SS  FAIL  skew       183.5 ps over 94787 sinks, limit 100.0 ps
   func FF  PASS  setup      worst 103.2 ps, 0 failing endpoints
   func FF  FAIL  hold       worst -13.4 ps, 288 failing endpoints
   func FF  FAIL  boundary   worst setup 358.9 ps, worst hold -12.2 ps, 5 negative of 64 tile, direction and check figures
   func FF  FAIL  skew       128.5 ps over 94787 sinks, limit 100.0 ps

Every tile position misses setup on its inputs at SS (-22.4 to -140.9 ps,
worst at tile 0 through a hold buffer on its input): the top registers
that drive the tiles arrive up to 786 ps while the tiles' own registers
arrive 649 to 738 ps. Shift mode was not run on these routes.

In the west end zone (``scripts/west_zone.tcl`` on the placed database),
the old window over the curvature table's read multiplexer (x < 60 um,
y 240 to 280 um) holds 19,785 cell pins (24,728 in run top-place-west,
39,411 before the west zone was spread), and the table's 6,400 registers
and 6,795 cells of logic lie over 153 bins of 10 um (68 before), the
hottest with 1,446 pins (1,513). Whether the router's markers there fall
is for detailed routing, which was not run: the RTL changes once more
(finding S17).

Review
------

One reviewer read the structure on trial e before it was built on the
new RTL (review finding S16 in ``doc/design_review.rst``). Of its
findings, the clones (gates across regions), the driver next to each tile
pin, the buffer at the pin's channel, the repeaters, no padding to the
latest region and the banks two levels early were taken into the script
before the build; the trunk's layers, a bank offset in picoseconds and
balancing at both corners were not.
