.. ===========================================================================
.. spec.rst : Tulle-PTT specification, floorplan and clocking
.. ===========================================================================

===========================
Tulle-PTT Specification
===========================

1. Design
=========

Tulle-PTT is the preshower charged-track tag of a Level-1 electron trigger
correlator. For each bunch crossing it takes up to 128 tracks from the
track finder and the strip clusters of the preshower, and gives each track
the cluster that matches it best inside a window around its extrapolated
position. Two blocks share the correlator ASIC and take alternate
crossings, so each block accepts a new event every 56 cycles of the core
clock. The core clock is 28 times the 40.08 MHz crossing clock, which is
1.122 GHz or 891 ps.

The block is a hard macro in ASAP7, built as two levels. The sector tile
``ptt_tile`` is hardened once and placed sixteen times, one for each
azimuth sector. The top ``ptt_top`` holds the track front end, the sixteen
cluster banks, the merge and concentration network, the register file and
the clocks and resets.

The ports, word formats, registers and resets are given in the Tulle-PTT
Interface Datasheet. This document gives the units, the pipeline, the
floorplan and the clocking, with the sizes and margins that follow from
them.

2. Data flow
============

Tracks enter on the west edge on four 64-bit lanes. The track ingress
holds each lane in a skid buffer and steps all lanes of an event together,
so that a track's index follows from the lanes' contents alone. Four
extrapolators carry the tracks to the preshower plane, each with its own
copy of the 64-entry curvature table and two three-term sums. The
broadcast bus then takes four tracks a cycle along the spine to all
sixteen tiles.

Clusters enter on the south edge on four 128-bit lanes, four clusters a
word. Each word is written into the bank of its sector, one
``fakeram_256x128`` a sector, which holds 18 events while the tracks of
later crossings catch up.

Each tile captures the tracks of its sector and of a margin on either
side into one of two row sets. When the event's tracks are all captured
and its cluster group has arrived, the tile reads the group one word a
cycle and tests each word against all of its rows, 4 x 16 pair tests a
cycle, keeping the best match of each row. The results leave on two ports
into the merge nodes, which join the two results of a track that lies
near a sector boundary. Two concentrator stages put the sixteen node
streams onto the four 48-bit result lanes on the east edge. The first
stage pairs the nodes of each half into four half lanes, and the east
stage shares the four result lanes among all eight half lanes.

.. table:: Units, planned and synthesized size

   ==============================  =====  ==========================================  ========  ===========
   Unit                            Level  Function                                    Plan      Synthesized
   ==============================  =====  ==========================================  ========  ===========
   track ingress                   top    skid buffers, event steps, index, credits   1,000     3,080
   curvature table                 top    five copies of 64 x 20 bits, one read       4,000     14,984
                                          port each
   extrapolator (x4)               top    phi and z three-term sums                   4,000     8,514
   broadcast                       top    4 x 36 bits and end, margin with it         500       .
   cluster ingress, bank control   top    18 slots a sector, group state              5,000     20,992
   bank (x16)                      top    ``fakeram_256x128`` and its registers       macro     368
   merge node (x16)                top    pairs shared tracks of sectors s, s+1       4,500     6,015
   concentrators                   top    two-input round-robin merges, 8 to 4        3,000     6,057
                                          lanes a half, then 8 to 4 on shared lanes
   AXI slave and registers         top    channel logic and register file             1,500     2,900
   tile, 12 rows                   tile   capture, two row sets, 4 x 12 pair tests,   26,000    39,370
                                          best, result buffer and ports
   ==============================  =====  ==========================================  ========  ===========

The synthesized sizes of the top's units are cells of a Yosys mapping to
ASAP7 RVT at the slow corner with the hierarchy kept, made for this
breakdown. The figure for the AXI slave and registers also holds the
broadcast, the event queue, the reset control and the output registers.
They were taken before the top's third round of timing changes, which added about 1,900
cells of registers (First synthesis run record). The curvature table's
figure is for its five copies, from a mapping of the unit alone with clock
gating, which gives 6,662 cells for the former single array. The top's
own logic came to about 49,000 cells other than buffers, ties and inverters
before the table's copies. Its largest parts are the slot state of the
sixteen bank controllers (18 slots of full flag, event number and word
count a sector), the table's copies and the registers behind the skid
buffers.

``ROWS`` was planned at 16 and may be set from 12 to 20. At 16 the tile
synthesized to 51,397 cells and at 12 to 39,370, so ``ROWS`` is 12, the
value nearest the estimate of 26,000 cells and the lowest setting. The 48
pair tests and their weighted sums are most of the tile. The planned
sizes therefore follow the first synthesis: about 39,400 cells a tile and
56,000 for the top's own logic, about 686,000 in all before hold repair,
against the requirements' estimate of 434,000, since the row count cannot
go lower. The top's cell ceiling is twice its corrected estimate. With the
curvature table's copies and the shared result lanes the top came to
72,012 cells as sign-off counts them (commit db86753), and with the
copies' registered write decision to 71,629 (section 5.2).

With 12 rows the capacity of a sector is 12 tracks of its own and of its
margins. An event of 128 tracks spread evenly in phi places 8 tracks in
each sector, and a margin m adds 16 m / 128 shared tracks on average, so
a margin of 32 fills 12 rows on average and some tiles drop tracks. In the
bench's workload of 128 tracks an event, the reference model gives 10.0
row drops an event at a margin of 32 and 5.2 at 22, which leave 5.5 and
3.2 tracks an event without their result. The margin should therefore be
kept at its minimum of 22 in operation.

3. Rate and latency budget
==========================

3.1 Event rate
--------------

An event has at most 128 tracks. With the lanes unbalanced as 56, 56, 16
and 0 words, its broadcast takes 56 steps, one a cycle. The end of the
event travels with its last step, so the broadcast of one event uses
exactly its longest lane's word count in cycles, and events follow each
other with no gap.

A bank takes one access a cycle, and writes come first because the
cluster lanes have no ready. A cluster lane carries at most 56 words an
event, spread over its four sectors, so one sector sees at most 14 words
an event on average. In the worst case 28 writes arrive in a row (the end
of one event's group and the start of the next), and the 14 reads of a
group then end 42 cycles after they could start. With the 3-cycle read
pipeline and the copy into the result buffer, a row set is busy for about
46 cycles after its event is captured.

Two row sets and the one-event result buffer let capture of event n+1
overlap matching of event n and emission of event n-1. The sixteen tiles
emit together. Each stage therefore finishes an event within 56 cycles,
and the block sustains one event each 56 cycles. The testbench measures
the rate under this load.

The result network carries one beat a cycle on each half lane and up to
four a cycle at the east stage. Half lane k of a half carries nodes 2k and
2k+1 of that half, which take the results of three tiles (the main port
of tile 2k, both ports of tile 2k+1 and the left port of tile 2k+2). With
12 rows a tile, a half lane therefore carries at most 36 results an event.
The east stage puts the data beats of any four half lanes on the four
result lanes in one cycle, so 128 results need at least 32 cycles there
and no half lane waits behind another while four lanes are free. The
longest stream of an event is thus one half lane's 36 results. When each
result lane took a fixed group of four nodes, one lane could receive 72
results an event (nodes 0, 1, 8 and 9 with the margin tracks of tiles 2
and 10), and the bench measured 74 cycles an event on that load
(``test=node_group``). With the shared lanes the same load takes 42
cycles an event.

3.2 Credits
-----------

The broadcast has no ready, so the track ingress holds two credits, one a
row set. An event starts only with a credit, and its credit comes back when
its results start to leave the tiles, at which point every tile has copied
the event out of its row set. A third event therefore waits at the input
lanes, with ``trk_ready`` low, instead of reaching a tile whose row sets
are both busy.

3.3 Fixed latencies
-------------------

.. table:: Fixed latencies

   ==================================  ==============================================  ======  =====
   Path                                Stages                                          Cycles  Limit
   ==================================  ==============================================  ======  =====
   bank read to comparator input       SRAM, tile input register, comparator register  3       4
   tile result port to output port     merge node input, merge node output, half       5       5
                                       concentrator, east concentrator, output
                                       register
   ==================================  ==============================================  ======  =====

Emission starts in all tiles in one cycle, after a registered AND of
their done flags. The flags are registered in the spine and ANDed in two
register stages, so emission starts three cycles after the last tile is
done. Each port then shows its first result or its end marker
at once, so no merge node waits for a slower tile, and the second latency
holds for every position. The tile's port budget leaves the top 356 ps
(40% of the period) after a tile output, which is too little for the merge
comparison and the wire to it, so every merge
node registers its two inputs before comparing them. That stage uses the
last cycle of the limit. Its readies into the tiles come from the node's
own head registers and the pop decision. Every input of a concentrator has
a skid register, so each ready into a merge node comes from a register.
A beat passes a node or a half concentrator in one cycle when it does not
meet another. The east stage passes a beat in one cycle unless more than
four half lanes hold data beats. Its round-robin start then moves to the
first beat left behind, so that beat leaves in the next cycle.

4. Clocks and resets
====================

4.1 Clocks
----------

``clk`` is the only clock input. ``axi_clk`` is made from it by a toggle
register and a clock gate wrapper, so it is synchronous to ``clk``, lies in
the same tree and has half its rate. The paths between the two clocks are
ordinary single-cycle paths of the faster clock, and need no exception.
The register file is in the core domain. The AXI channel logic presents a
write for one ``axi_clk`` cycle. The register file registers its decision
to take the write at the end of the first ``clk`` cycle and writes at the
``clk`` edge that ends the second, so each write is done once (section
5.2).

``axi_clk`` runs through a core reset, so that the AXI channel logic can
refuse and answer accesses while the core is cleared. Its toggle register
is cleared only while both resets are asserted, which also stops
``axi_clk`` then.

In mode ``shift`` every clock gate is open and ``axi_clk`` equals ``clk``.
Scan shift runs at 100 MHz.

4.2 Clock tree of the top
-------------------------

``clk`` enters on the north edge in the channel between columns 3 and 4,
above the middle of the spine. A trunk of large buffers runs down that
channel to a root at the middle of the spine, and from there a balanced
trunk along the spine reaches one tap a column. Each tap drives the
column's two tile clock pins, each through a driver next to the pin, and
the roots of the column's local trees. The end zones hang from the outer
pairs of taps, one tap each.

A local tree is built by bisection of its sinks, at most 16 registers to a
leaf buffer and 8 loads above it. A clock gate whose registers lie apart
is cloned, so that each clone drives one cluster of at most 16 registers
from its centre, and a gate joins the level that brings its registers in
line with the free registers of its region. Registers fed from an input
port have a local tree of their own, so that they can be brought to the
mean arrival that the port budgets count from. The banks are clocked two
levels before the registers, which is the planned SRAM offset.

The tile's registers arrive at its pin plus its own insertion, which is
part of the depth of every top register. A local tree whose mean arrival
is earlier than the tiles' gets a few buffers between its tap and its
root. Those sections are sized on placement estimates when the tree is
built, and sized again on the extracted wires once the top is routed,
before the hold ECO. The cells of the paths that then miss setup, and the
drivers of the pins over the slew limit, take a faster threshold (LVT or
SLVT): the variants share outline and pins, so no cell or wire moves. After the tree is built, each scan chain is ordered
so that consecutive registers share a clock leaf where they can, since a
hop between leaves needs hold delay. Insertion counts twice at the ports: a port budget runs from the
clock edge of a reference register near the mean arrival to the port
register, and the timer gives such an input delay no credit for the clock
path that the two share, so the 5% derates act on both registers' whole
insertion.

4.3 Resets
----------

Each reset passes through a two-stage synchronizer with asynchronous
assertion, then through two plain registers of its domain. Only the output
of the plain registers drives synchronous resets and clock gate control.
An asynchronous assertion near a clock edge can otherwise reach the
synchronous reset inputs of related registers at different times, so that
one register of a pair is cleared and the other is loaded. The last core
stage has one copy for each tile, each sector and each unit, placed near
its loads, so no register drives the whole die. The mask that
holds ``trk_ready`` low at once uses the synchronizer's output directly,
because it acts only on ports. ``res_valid`` and ``res_end`` are masked
the same way by a second synchronizer at the east end, behind registers
that keep their synchronous reset. The AXI ready outputs come from
``axi_clk`` registers that sample the first plain stage of the core reset,
so they fall within three ``clk`` cycles of ``rst_n``. The read data
port is cleared by the error bit of the registered read response, so that
one register decides whether a read is answered SLVERR with data 0 or
OKAY with the register's value.

The core reset needs 4 cycles to pass the chain and one more to reach the
ports' registers. Its minimum length of 16 cycles leaves room for the
sixteen-stage deepest pipeline to be cleared in step with its reset
copies. The AXI reset's minimum of 16 ``axi_clk`` cycles does the same for
the channel logic.

5. Memories
===========

5.1 Cluster banks
-----------------

Each sector has one ``fakeram_256x128`` of 16.72 x 84 um, with its pins on
one long edge on M4. A slot holds one group of at most 14 words, and 18
slots use 252 of the 256 words. The kit's simulation model ORs each write
into the word, so the project keeps its own model of the macro, in which
a write replaces the word. The macro has only a typical timing view, so
its timing and power are estimates, derated by 10%.

Every SRAM input comes from a register. Address, write enable and chip
enable are registered in the bank wrapper, and the write data comes from
one register a cluster lane, shared by the lane's four banks. During a
core reset, chip enable and write enable are low at every macro from the
fourth ``clk`` edge that samples ``rst_n`` low until edge 5 of the release
(Interface Datasheet, section 7). The macro needs 50 ps of hold at every
corner, and its clock arrival is planned earlier than the registers that
drive it, to meet that hold without chains of hold buffers.

5.2 Curvature table
-------------------

The curvature table is held in flip-flops, in five copies of 64 entries of
20 bits. Copies 0 to 3 feed the extrapolators of lanes 0 to 3 and copy 4
feeds the register readback, so each entry has one reader, the 64-way
AND-OR multiplexer of its own copy, and each copy can be placed beside its
reader. With a single array, every entry fed five such multiplexers,
packed into one corner of the west end zone, where the router left most
of its markers (run top-route-fourth).

The readback has a copy of its own because a lane reads its copy in every
cycle in which a track may load, so a read port shared with a lane would
have to delay register reads by a varying number of cycles, while a
register read takes a fixed number.

The register file decides once whether a write is done, because the AXI
reset masks the write request asynchronously and could otherwise reach
some of the copies' 640 clock gates in time and miss others. The decision
is a single ``clk`` register, loaded at the end of the first ``clk`` cycle
of the ``axi_clk`` cycle that carries the write. The configuration
registers are written from it at the end of the second ``clk`` cycle. Each
copy registers the byte strobes, the entry and the data together at that
same edge, decodes its own byte enables from them and writes one ``clk``
cycle later. Strobes, entry and data of a copy are taken at one edge from
one cycle, so they line up whatever the AXI side holds, and every copy
takes the same registered decision at the same edge. The only path from
the AXI reset to a copy passes through the decision register. Each 8-bit
byte lane of a copy has a clock gate of its own, and the 4-bit lane of the
z window keeps a load enable. The core reset clears all five copies
through the same byte enables.

In mode ``func`` the copies therefore hold the same value in every cycle,
and the readback and the outcome of a write to an entry in use are those
of a single table. This is not stated for test mode. Scan shift loads
each copy through its own chain positions, and in capture (``test_mode``
1, ``scan_en`` 0) ``axi_clk`` equals ``clk``, so a write is not held for
two ``clk`` cycles.

The copies cost the flip-flops and clock gates below, as counted in
synthesis.

.. table:: Curvature table registers

   ================================  ============  ===========
   Item                              One array     Five copies
   ================================  ============  ===========
   entry flip-flops                  1,280         6,400
   write strobe, entry and data      0             145
   lane output registers             80            80
   flip-flops in all                 1,360         6,625
   clock gates                       128           640
   ================================  ============  ===========

With the copies and their registered strobes, the top's synthesized
netlist has 71,629 cells by sign-off's count and 21,027 flip-flops,
against 60,499 cells and 15,755 flip-flops with a single array.

6. Floorplan
============

6.1 Tile
--------

The tile is placed on M1 to M5, with its power straps on M5 as its supply
pins. The plan gave a core near 55 x 110 um for 26,000 cells at 58%
utilization. With 39,370 cells the floorplan script sizes the core from
the synthesized area to 68.1 x 136.4 um, in a die of 69.2 x 138.0 um, at
the ratio 1:2. Its signal pins, about 400, and its clock lie on the short
edge that faces the spine, on M5. That edge has 1,145 M5 tracks, so the
pins take about a third of them.

6.2 Top
-------

The top is about 2:1, on M1 to M7, with the power mesh on M8 and M9. The
columns run west to east.

.. table:: Regions of the top

   ====================  ======================================================
   Region                Content
   ====================  ======================================================
   upper row             tiles of sectors 0 to 7, west to east, R0
   lower row             tiles of sectors 15 to 8, west to east, mirrored
                         about x
   spine (about 100 um)  for each column, the banks of its two sectors upright
                         with their pin edges facing a 30 um logic strip, which
                         holds the bank control, the bank registers and the
                         column's merge nodes
   channels              10 um between tiles, buffers only; the middle channel
                         of the upper row carries the clock trunk from ``clk``
   west end zone         track pins and skid buffers at the spine's height,
   (about 70 um)         extrapolators with their curvature table copies,
                         AXI slave and registers near the north edge
   east end zone         east concentrator, output registers and result pins at
   (about 70 um)         the spine's height
   south edge            cluster pins under the lower row, each lane under
                         the columns of its sectors
   ====================  ======================================================

Each pair of adjacent sectors lies side by side: 7 and 8 across the east
end of the spine, and 15 and 0 across its west end. With tiles of 69.2 x
138.0 um and channels of 10 um, the rows are 8 x 69.2 + 7 x 10 = 624 um
long, and the die is near 624 + 2 x 70 = 764 um by 2 x 138 + 100 = 376 um,
about 2:1. The unused area of the end zones is filled with decap.

7. Power
========

The static IR-drop limit of 3% a rail is shared as 1.0% inside the tile
and 2.0% in the top, because the drops of the two levels add. Each SRAM
is taken at 1.5 mW.
