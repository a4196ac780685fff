.. ===========================================================================
.. interface.rst : ports, formats, registers and resets of Tulle-PTT
.. ===========================================================================

=============================
Tulle-PTT Interface Datasheet
=============================

Tulle-PTT tags each charged track of a bunch crossing with the preshower
strip cluster that best matches it. This datasheet gives what is seen at
the ports and in the registers of the top level (``ptt_top``) and of the
sector tile (``ptt_tile``). It is complete enough to verify the block from
its ports. All times are in cycles of ``clk`` (891 ps) unless stated.

1. Clocks and modes
===================

The block has one clock input. ``axi_clk`` is made inside the top.

.. table:: Clocks

   ===========  ===============================  =========  =============================
   Clock        Source                           Period     Domain
   ===========  ===============================  =========  =============================
   ``clk``      port ``clk``                     891 ps     tracks, clusters, banks,
                                                            tiles, results, configuration
   ``axi_clk``  ``clk`` through a clock gate     1782 ps    AXI4-Lite channel logic
                open in every second cycle
   ``clk``      port ``clk`` in mode ``shift``   10 ns      scan shift
   ===========  ===============================  =========  =============================

``axi_clk`` rises on every second rising edge of ``clk``. Its phase is
shown on ``aclk_phase``, which is high during each ``clk`` cycle that ends
with a rising edge of ``axi_clk``. An AXI master clocked from ``clk``
samples and changes its signals only at those edges. ``axi_clk`` keeps
running through a core reset and through an AXI reset. It stops only while
both resets are asserted together, and restarts with the first of them to
be released.

.. table:: Modes

   =========  =============  ===========  =========================================
   Mode       ``test_mode``  ``scan_en``  Behaviour
   =========  =============  ===========  =========================================
   ``func``   0              0            normal operation
   ``shift``  1              1            scan chains shift, every clock gate open,
                                          ``axi_clk`` equal to ``clk``, reset
                                          synchronizers bypassed by the ports
   =========  =============  ===========  =========================================

With ``test_mode`` high and ``scan_en`` low (capture), the clock gates
of the registers follow their functional enables and the resets come
straight from the ports. The gate that divides ``axi_clk`` is held open
by ``test_mode`` itself, so ``axi_clk`` equals ``clk`` in capture too and
the AXI registers capture on every ``clk`` edge.

2. Top-level ports
==================

The ports are grouped by edge. Every input is sampled, and every output is
driven, at the rising edge of the clock named in the table.

.. table:: Ports of ``ptt_top``

   ===================  ====  ======  ===========  =========================================
   Port                 Dir   Width   Clock        Function
   ===================  ====  ======  ===========  =========================================
   ``clk``              in    1       .            core clock
   ``rst_n``            in    1       async        core reset, active low
   ``axi_aresetn``      in    1       async        AXI reset, active low
   ``test_mode``        in    1       static       test mode
   ``scan_en``          in    1       static       scan shift enable
   ``scan_in``          in    24      ``clk``      scan chain inputs
   ``scan_out``         out   24      ``clk``      scan chain outputs
   ``trk_valid``        in    4       ``clk``      track lane valid, one bit a lane
   ``trk_data``         in    256     ``clk``      track lane words, lane n at [64n+63:64n]
   ``trk_ready``        out   4       ``clk``      track lane ready
   ``clu_valid``        in    4       ``clk``      cluster lane valid
   ``clu_data``         in    512     ``clk``      cluster lane words, lane n at [128n+127:128n]
   ``clu_sector``       in    8       ``clk``      sector within the lane, lane n at [2n+1:2n]
   ``clu_last``         in    4       ``clk``      last word of the sector's group
   ``clu_event``        in    28      ``clk``      event number, lane n at [7n+6:7n]
   ``res_valid``        out   4       ``clk``      result lane valid
   ``res_data``         out   192     ``clk``      result words, lane n at [48n+47:48n]
   ``res_end``          out   1       ``clk``      end of the event's results
   ``aclk_phase``       out   1       ``clk``      high in cycles that end with an
                                                   ``axi_clk`` rising edge
   ``axi_awvalid``      in    1       ``axi_clk``  write address valid
   ``axi_awready``      out   1       ``axi_clk``  write address ready
   ``axi_awaddr``       in    12      ``axi_clk``  write byte address
   ``axi_awprot``       in    3       ``axi_clk``  ignored
   ``axi_wvalid``       in    1       ``axi_clk``  write data valid
   ``axi_wready``       out   1       ``axi_clk``  write data ready
   ``axi_wdata``        in    32      ``axi_clk``  write data
   ``axi_wstrb``        in    4       ``axi_clk``  byte strobes
   ``axi_bvalid``       out   1       ``axi_clk``  write response valid
   ``axi_bready``       in    1       ``axi_clk``  write response ready
   ``axi_bresp``        out   2       ``axi_clk``  OKAY (00) or SLVERR (10)
   ``axi_arvalid``      in    1       ``axi_clk``  read address valid
   ``axi_arready``      out   1       ``axi_clk``  read address ready
   ``axi_araddr``       in    12      ``axi_clk``  read byte address
   ``axi_arprot``       in    3       ``axi_clk``  ignored
   ``axi_rvalid``       out   1       ``axi_clk``  read data valid
   ``axi_rready``       in    1       ``axi_clk``  read data ready
   ``axi_rdata``        out   32      ``axi_clk``  read data
   ``axi_rresp``        out   2       ``axi_clk``  OKAY (00) or SLVERR (10)
   ===================  ====  ======  ===========  =========================================

The scan ports are connected by the flow. In the RTL ``scan_out`` is
driven low and ``scan_in`` is unused. Chain k below 16 runs through the
tile of sector k, and chains 16 to 23 through the top's own registers.

3. Word formats
===============

3.1 Track word
--------------

A track lane carries one 64-bit word a transfer, when ``trk_valid`` and
``trk_ready`` of the lane are both high at a rising edge.

.. table:: Track word

   =========  =====  ==============  =============================================
   Bits       Width  Field           Meaning
   =========  =====  ==============  =============================================
   [14:0]     15     ``curv``        curvature, two's complement
   [26:15]    12     ``phi``         azimuth at the origin, 4096 units a turn
   [42:27]    16     ``tanl``        tan lambda, two's complement
   [54:43]    12     ``z0``          z at the origin, two's complement
   [55]       1      ``last``        last word of this lane for the event
   [56]       1      ``null``        the word carries no track, only the end
                                     of the lane's event
   [63:57]    7      ``event``       event number, the crossing count modulo 128
   =========  =====  ==============  =============================================

Each lane sends its tracks of an event, then closes the event with a word
that has ``last`` or ``null`` set. A lane with no tracks sends one null
word. A null word always closes the lane's event, whatever its ``last``
bit. The fields of a null word other than ``event`` are ignored.

3.2 Cluster word
----------------

A cluster lane carries four clusters a word. Cluster j of lane word w lies
at bits [32j+31:32j] and has position j in the word.

.. table:: Cluster

   =========  =====  ==============  =============================================
   Bits       Width  Field           Meaning
   =========  =====  ==============  =============================================
   [10:0]     11     ``phi``         azimuth, 2048 units a turn, 128 a sector
   [19:11]    9      ``z``           z, two's complement, track z units / 8
   [27:20]    8      ``energy``      energy
   [30:28]    3      ``width``       strip width, added to the phi window
   [31]       1      ``valid``       the cluster exists
   =========  =====  ==============  =============================================

Lane n carries sectors 4n to 4n+3. A word with ``clu_valid[n]`` high is
written into the bank of sector ``4n + clu_sector[2n+1:2n]``. The words of
one sector and event form a group, which ends with the word that has
``clu_last[n]`` set. ``clu_event`` gives the event number of the word, and
the group takes the event number of its last word. A lane sends one group
for each of its four sectors in every event, in any order and
interleaved, with at most 14 words a group. Cluster lanes have no ready,
so every word with ``clu_valid`` high is taken, except during a core
reset. Clusters in a group should lie in the group's sector or near its
boundaries, but the block tests every cluster of the sector's group
against every track row of that sector's tile, whatever its phi.

3.3 Result word
---------------

Each result lane carries one 48-bit word when its ``res_valid`` bit is
high. There is no ready on the result lanes.

.. table:: Result word

   =========  =====  ==============  =============================================
   Bits       Width  Field           Meaning
   =========  =====  ==============  =============================================
   [6:0]      7      ``track``       track index within the event
   [10:7]     4      ``sector``      sector whose bank held the cluster
   [16:11]    6      ``cluster``     cluster index in the group, word * 4 +
                                     position
   [28:17]    12     ``residual``    residual of the match
   [36:29]    8      ``energy``      cluster energy
   [39:37]    3      ``width``       cluster width
   [46:40]    7      ``event``       event number of the tracks
   [47]       1      ``merged``      the track was matched in two sectors and
                                     this result is the better of the two
   =========  =====  ==============  =============================================

The 8-bit event field of the plan holds the 7-bit event number and the
``merged`` flag.

3.4 Broadcast word
------------------

The top sends the extrapolated tracks to every tile on a 144-bit bus of
four 36-bit lanes, with one end bit. Lane k of the bus is at
[36k+35:36k].

.. table:: Broadcast lane

   =========  =====  ==============  =============================================
   Bits       Width  Field           Meaning
   =========  =====  ==============  =============================================
   [0]        1      ``valid``       the lane carries a track
   [7:1]      7      ``index``       track index
   [18:8]     11     ``phi``         extrapolated phi, 2048 units a turn
   [27:19]    9      ``z``           extrapolated z, cluster units
   [31:28]    4      ``phi_window``  phi window
   [35:32]    4      ``z_window``    z window
   =========  =====  ==============  =============================================

``bc_end`` is high in the cycle that carries the event's last words, or
alone when the event's last cycle holds no track.

3.5 Tile result word
--------------------

Each tile result port carries 36-bit words.

.. table:: Tile result word

   =========  =====  ==============  =============================================
   Bits       Width  Field           Meaning
   =========  =====  ==============  =============================================
   [6:0]      7      ``track``       track index
   [12:7]     6      ``cluster``     cluster index
   [24:13]    12     ``residual``    residual
   [32:25]    8      ``energy``      cluster energy
   [35:33]    3      ``width``       cluster width
   =========  =====  ==============  =============================================

4. Track processing
===================

4.1 Acceptance and track index
------------------------------

An event is broadcast in steps. Step k takes word k of every lane that has
not yet closed the event, in one cycle, so a step waits until each such
lane has its word k. Tracks get their index in order of step, then of lane
number, so the index depends only on the contents of the lanes and never
on the timing of ``trk_valid``. Null words take no index. The first 128
tracks of an event are kept. Later tracks are dropped and counted in
``TRK_DROPPED`` only, and their lanes still run up to their closing words.

The event number of an event is taken from word 0 of the lowest-numbered
lane. Each lane whose word 0 carries another number adds one to
``TRK_SLIP``. The block does not realign lanes.

An event starts its broadcast only when the track ingress holds one of two
credits. A credit is taken at the first step of an event and returned when
that event's results start to leave the tiles. So at most two events are
held in the tiles' row sets, and the lanes wait, with ``trk_ready`` low,
rather than lose tracks when the tiles are busy.

4.2 Extrapolation
-----------------

Each track is carried to the preshower plane by two three-term sums of
the form X + (C1 * Y >>> 3) + (C2 * Z >>> 3), after Design Optimization of
Integer Lifting DWT Circuitry, Section II. The constants are 6-bit two's
complement, and >>> is an arithmetic shift right, which rounds toward
minus infinity. The curvature table entry is selected by ``curv[14:9]``,
read as an unsigned number 0 to 63.

.. code-block:: text

   bend     = TABLE[curv[14:9]].bend                (12-bit two's complement)
   phi_sum  = phi + (K_PHI_BEND * bend >>> 3) + (K_PHI_CURV * curv >>> 3)
   phi_out  = (phi_sum mod 4096) >> 1               (11 bits)
   z_sum    = z0 + (K_Z_TANL * tanl >>> 3) + (K_Z_BEND * bend >>> 3)
   z_proj   = z_sum >>> 3
   z_out    = z_proj saturated to -256 .. 255       (9 bits)
   valid    = (-256 <= z_proj <= 255)
   phi_window = TABLE[curv[14:9]].phi_window
   z_window   = TABLE[curv[14:9]].z_window

The sums are exact, with no overflow at any input. A track with ``valid``
low keeps its index, is broadcast with the valid bit clear, produces no
result and adds one to ``TRK_Z_RANGE``.

4.3 Capture
-----------

Tile s captures a broadcast track whose phi p lies in its sector or within
the margin m of either boundary, in modular arithmetic on 2048 units.
With d = (p - 128 s) mod 2048, the track is captured when d <= 127 + m or
d >= 2048 - m. A lane with valid clear is not captured and takes no row.
Each captured track gets a mark that is stored in its row:

.. table:: Row marks

   ==========  =====================================  ==============
   Mark        Condition on d                         Result port
   ==========  =====================================  ==============
   left        d >= 2048 - m, or d <= m - 1           left
   right       128 - m <= d <= 127 + m                main
   interior    any other captured d                   main
   ==========  =====================================  ==============

A track within m of the boundary between sectors s and s+1 is therefore
captured by both tiles, marked right in tile s and left in tile s+1, and
both results meet in merge node s. The wrap from sector 15 to sector 0
follows from the modular arithmetic. The margin in force for an event is
the value of ``MARGIN`` when the event's first step leaves the track
ingress, and it is the same in every tile.

A tile has two row sets of ``ROWS`` rows (12). Rows fill in broadcast
order, up to four a cycle, so they are sorted by track index. A track that
finds its row set full is dropped and counted in the tile's row-drop
count.

4.4 Matching
------------

The tracks of an event are tested against the group of the same event
number in the tile's bank. Matching of event e in sector s starts once the
event has been broadcast and the sector's furthest group number f is at or
after e, that is (f - e) mod 128 < 64. The first group after a core reset
sets f, and a later group moves it only if its number is 0 to 63 after f.
A lost group still counts here. If the bank holds no group of event e,
the event is matched against an empty group. So after a core reset, track
events older than the first cluster groups find no clusters, and pairing
resumes at the first event number that both inputs carry.

Each word of the group is tested against every row, four pair tests a row
a cycle. Cluster c passes for track t when:

.. code-block:: text

   dphi     = ((c.phi - t.phi) mod 2048), read as -1024 .. 1023
   dz       = c.z - t.z
   pass     = c.valid and t.valid
              and |dphi| <= t.phi_window + c.width
              and |dz|   <= t.z_window
   residual = min(4095, WEIGHT_PHI * |dphi| + WEIGHT_Z * |dz|)

Each row keeps the passing cluster with the smallest residual. Of equal
residuals the lower cluster index wins. The weights in force for an event
are those of the register when its matching starts in that sector.

4.5 Merge and output
--------------------

When a tile has matched an event, it copies each row's best into its
result buffer, which frees the row set. Rows with a passing cluster give
one result each. The main port carries interior and right results to merge
node s, and the left port carries left results to node s-1 (node 15 for
tile 0). Both streams are in track index order and end with an end beat.

Emission of an event starts in all 16 tiles in the same cycle, once all of
them hold the event's results. Node s pairs tile s's main stream with tile
s+1's left stream (tile 0 for node 15). A track index that appears in both
gives one result, the one with the lower residual. Of equal residuals the
lower sector number wins, so at node 15 sector 0 wins, and then the lower
cluster index. The output has ``merged`` set. A track index in one stream
alone passes with ``merged`` clear.

The sixteen node streams are concentrated onto the four result lanes in
two stages. In each half of eight nodes, half lane k merges nodes 2k and
2k+1 of the half by round robin, so no node stream waits more than every
other cycle there. The east stage then places the data beats of the
eight half lanes on the four result lanes, up to four a cycle, in
round-robin order, so any result can leave on any lane and no half lane
waits more than one cycle there. Within an event the order of results,
and the lane that carries each, are free. Every result of an event leaves before the
event's ``res_end``, which is high for one cycle in which no ``res_valid``
bit is high, and every result of the next event leaves after it. Events
leave in the order of their broadcast. An event with no result still
gives its ``res_end``.

4.6 Latencies and rate
----------------------

.. table:: Fixed latencies, without contention

   ============================================  ==========  =======
   Path                                          Cycles      Limit
   ============================================  ==========  =======
   bank read to tile comparator input            3           4
   tile result port to ``res_data``              5           5
   ============================================  ==========  =======

The block sustains one event every 56 cycles with 128 tracks an event,
with lanes of up to 56 words and up to 14 words a group.

5. Contention and ordering
==========================

The outcome where requests meet on one resource is given below.

.. table:: Outcomes of contention

   ===========================================  ==============================================
   Case                                         Outcome
   ===========================================  ==============================================
   bank write and read in the same cycle        the write is done, the read waits a cycle
   group whose slot still holds an unread       the new group is lost and counted in
   group of a later or current track event      ``CLU_LOST``, its words are discarded
   group whose slot holds a group older than    the old group is overwritten
   the event being matched in that sector
   two groups of one event number in a bank     either may be matched
   15th and later words of a group              dropped and counted in ``CLU_DROPPED``,
                                                except in a lost group
   equal residuals in one row                   lower cluster index wins
   equal residuals across sectors               lower sector number wins (sector 0 at
                                                node 15), then lower cluster index
   two nodes of one half lane, or more than     round-robin, order and lane within an event
   four half lanes, with results at once        free
   AXI write to a table entry or constant in    each track uses the whole entry as it
   use                                          stood in one cycle, old or new; an event
                                                can mix them
   AXI write to ``MARGIN`` during an event      takes effect from the next event's start
   AXI write to the weights during matching     takes effect from the next event that
                                                starts matching in each sector
   AXI write and read on the same cycle         independent; a read taken before the
                                                write's response is shown returns the
                                                old or the new value (section 6)
   ===========================================  ==============================================

Slots: each sector has 18 slots of 14 words in its bank, used in turn,
one a group, a lost group included. A slot is read and freed when its
event is matched.

6. Registers
============

The registers are reached over AXI4-Lite with 12-bit byte addresses. Only
aligned 32-bit accesses are meant. Address bits [1:0] are ignored. Write
strobes are honoured per byte. A write to a read-only or unused address is
ignored and answered OKAY. A read of an unused address returns 0 with
OKAY. The register file is in the core domain and cleared by the core
reset.

.. table:: Register map

   ===============  ===========  ====  ==========  ==========================================
   Address          Name         R/W   Reset       Fields
   ===============  ===========  ====  ==========  ==========================================
   0x000            ID           R     0x50545401  constant block identifier
   0x010            MARGIN       RW    32          [5:0] margin; a write below 22 stores 22
   0x014            WEIGHT       RW    0x0404      [7:0] WEIGHT_PHI, [15:8] WEIGHT_Z
   0x018            K_PHI        RW    0           [5:0] K_PHI_BEND, [13:8] K_PHI_CURV
   0x01C            K_Z          RW    0           [5:0] K_Z_TANL, [13:8] K_Z_BEND
   0x100 + 4i       TABLE        RW    0           entry i of 64: [11:0] bend, [15:12]
                                                   phi_window, [19:16] z_window
   0x200            EVENTS       R     0           events whose results have left
   0x204            TRK_DROPPED  R     0           tracks past 128 in an event
   0x208            TRK_Z_RANGE  R     0           tracks whose z left the cluster range
   0x20C            TRK_SLIP     R     0           lanes whose event number differed
   0x210            CLU_LOST     R     0           cluster groups lost to an unread slot
   0x214            CLU_DROPPED  R     0           cluster words past 14 in a group
   0x218            CLU_SLIP     R     0           groups, lost ones included, whose event
                                                   number did not follow the sector's
                                                   previous group; the first group of a
                                                   sector after a core reset is not counted
   0x240 + 4s       ROW_DROPS    R     0           tile s: tracks dropped for want of
                                                   a row, [7:0]
   ===============  ===========  ====  ==========  ==========================================

The counters at 0x200 to 0x218 are 16 bits wide and saturate at 0xFFFF.
The row-drop counts are 8 bits wide and saturate at 0xFF. Unused bits read
as 0. The margin field holds 22 to 63, and a write of a smaller value
stores 22, so the margin always covers the widest widened phi window of
15 + 7 = 22 units.

``TABLE`` is held in five copies of flip-flops, one for each extrapolator
lane and one for the readback, and each entry of a copy has one reader. A
write sets the addressed bytes in all five copies at the same ``clk``
edge, and the core reset clears all five, so in mode ``func`` a read
returns the entry that every lane uses, and a write to an entry in use
has the outcome given in section 5. The copies hold 6,400 flip-flops,
against 1,280 for a single array.

The channels take one write and one read at a time. A write is timed in
``clk`` edges, counting as edge 0 the ``axi_clk`` edge that takes the
later of its address and data. The write is decided at edge 1, once for
every register and every copy of ``TABLE``, so it is either done in full
or not at all. A reset that falls within the setup time of edge 1 can
have either outcome.

.. table:: Write timing

   ====  ============================================================
   Edge  Event
   ====  ============================================================
   1     cut-off against an AXI reset: the write is dropped if
         ``axi_aresetn`` fell before this edge, and done otherwise
   2     MARGIN, WEIGHT, K_PHI and K_Z written; ``axi_bvalid`` rises
         after this edge
   3     all five copies of ``TABLE`` written
   ====  ============================================================

A write that passed its cut-off is done even if an AXI reset follows, but
its response is not given. A read whose address is taken at an
``axi_clk`` edge at which the write's ``axi_bvalid`` is high, or later,
returns the new value. A read taken earlier returns the old or the new
value.

7. Resets
=========

Each clock domain has its own reset. Both assert asynchronously and are
released in step with their clock.

.. table:: Resets

   ===============  =====================  =====================================
   Item             ``rst_n`` (core)       ``axi_aresetn`` (AXI)
   ===============  =====================  =====================================
   minimum length   16 ``clk`` cycles      16 ``axi_clk`` cycles (32 ``clk``)
   clears           track ingress, tiles,  AXI channel logic only
                    banks' slot state,
                    merge, outputs,
                    registers, counters
   keeps            AXI channel state      registers, counters, the datapath
   ===============  =====================  =====================================

During a core reset and until it has been released:

* ``trk_ready`` is low from the moment ``rst_n`` falls.
* Cluster words are discarded.
* ``res_valid`` and ``res_end`` are low from the moment ``rst_n`` falls.
* ``axi_clk`` and ``aclk_phase`` keep running. ``axi_awready``,
  ``axi_wready`` and ``axi_arready`` are low from at most three ``clk``
  cycles after ``rst_n`` falls, because they come from ``axi_clk``
  registers. An access that the AXI logic had already taken gets SLVERR,
  with read data 0, when its response is first shown at an ``axi_clk``
  edge more than two ``clk`` cycles after ``rst_n`` falls. A response
  first shown at an earlier edge may be OKAY instead, and a read answered
  OKAY returns the register's value from before the reset.

During an AXI reset, all of ``axi_awready``, ``axi_wready``,
``axi_bvalid``, ``axi_arready`` and ``axi_rvalid`` are low from the moment
``axi_aresetn`` falls. The configuration and the datapath go on. An
access under way when the AXI reset came gets no response. A write is
dropped if the reset came before its cut-off (section 6) and done
otherwise.

Release timing, counting the ``clk`` rising edge that first samples
``rst_n`` high as edge 0: the core logic leaves reset at edge 4, a cluster
word is taken at edge 4 and later, and ``trk_ready`` rises after edge 5,
so the first track word can be taken at edge 6. For the AXI reset,
counting ``axi_clk`` edges from the first that samples ``axi_aresetn``
high as edge 0, the ready outputs rise after edge 5 and the first access
can be taken at edge 6.

Every source restarts at an event boundary after a core reset. All
cluster lanes must restart at the same event number. The track finder can
restart at another event, as described in 4.4.

8. Tile ports
=============

``ptt_tile`` is hardened once and placed 16 times. Its sector number and
configuration are ports, so every copy is the same layout.

.. table:: Ports of ``ptt_tile``

   =====================  ====  =====  ============================================
   Port                   Dir   Width  Function
   =====================  ====  =====  ============================================
   ``clk``                in    1      core clock
   ``tile_rst``           in    1      synchronous reset, active high
   ``test_mode``          in    1      test mode
   ``scan_en``            in    1      scan shift enable
   ``scan_in``            in    1      scan chain input
   ``scan_out``           out   1      scan chain output
   ``tile_sector``        in    4      sector number, static
   ``cfg_margin``         in    6      margin, stable for each event's broadcast
   ``cfg_weight_phi``     in    8      WEIGHT_PHI
   ``cfg_weight_z``       in    8      WEIGHT_Z
   ``bc_data``            in    144    broadcast lanes
   ``bc_end``             in    1      broadcast end of event
   ``bank_data``          in    128    bank read word, straight from the SRAM
   ``bank_valid``         in    1      ``bank_data`` holds a word of the group
   ``bank_word``          in    4      word number in the group
   ``bank_done``          in    1      last cycle of the event's matching, with
                                       or without a word
   ``emit_start``         in    1      all tiles hold results: start emission
   ``tile_done``          out   1      the result buffer holds an event
   ``main_valid``         out   1      main port beat valid
   ``main_data``          out   36     main port result
   ``main_end``           out   1      the beat is the end marker
   ``main_ready``         in    1      main port ready
   ``left_valid``         out   1      left port beat valid
   ``left_data``          out   36     left port result
   ``left_end``           out   1      the beat is the end marker
   ``left_ready``         in    1      left port ready
   ``row_drops``          out   8      tracks dropped for want of a row
   =====================  ====  =====  ============================================

``bank_valid``, ``bank_word`` and ``bank_done`` are registered in the top
in the cycle of the SRAM read, so they arrive with ``bank_data``. The
tile samples ``cfg_weight_phi`` and ``cfg_weight_z`` at the second ``clk``
edge after the edge that takes an event's first word or done beat, and
uses them for the whole event. A port beat moves when valid and ready are
both high, and the end beat is the last beat of the event on that port.
