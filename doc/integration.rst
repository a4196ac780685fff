.. ===========================================================================
.. integration.rst : Tulle-PTT integration notes for the correlator ASIC
.. ===========================================================================

===============================
Tulle-PTT Integration Notes
===============================

1. Design
=========

Tulle-PTT is the preshower charged-track tag, delivered as one hard macro
``ptt_top`` in ASAP7 for the Level-1 electron trigger correlator. It
contains sixteen copies of the sector tile ``ptt_tile``, which is hardened
once, and sixteen ``fakeram_256x128`` cluster banks. The correlator ASIC
carries two copies of the block. Ports, word formats, registers and resets
are specified in the Tulle-PTT Interface Datasheet, and the clocking,
pipeline and floorplan in the Tulle-PTT Specification. These notes give
what is needed to place, connect and time the block at the chip level.

The tile is signed off (runs tile-signoff-25 and tile-signoff-ports, with
equal figures). The top is not yet signed off. Its current layout is that
of run top-eco-ports, built from an empty folder at commit 7c56509, whose
ECO matches the clock sections again on the routed wires, holds the port
register leaves and the clock pin slew within their limits, moves the
track input paths and the cells of the paths that miss setup to faster
threshold variants, and repairs hold in both modes. Its whole sign-off
run (run top-signoff-ports) ends in SIGNOFF FAIL. Routing, LVS and the
static drop pass, hold passes at every corner in both modes, the port
registers' clock skew is 38.3 ps at SS against 44.55 ps and the clock pin
slew 49.9 ps at TT. Setup misses by 36.1 ps at 258 track input registers
at SS, 8 pins exceed the slew limit at SS, and the deck finds two markers
(V1.S.2). ``make views`` and ``make tile-top-timing`` were run on this
layout (run views-ports). The other figures below are still those of run
views-25 and of the sign-off run top-signoff-25, on the earlier layout of
run top-rebuild-25, whose routing is the same up to the ECO. Each figure
names its run.

2. Hand-off views
=================

``make views`` writes the views below into ``build/handoff`` from the final
databases of both levels, one OpenROAD session a corner and mode, and lists
every file with its SHA-256 in ``MANIFEST``. ``make tile-top-timing`` adds
the flat tile-to-top timing report in ``timing/``.

.. table:: Hand-off views

   ===============================  ==============================================  ==========================
   File                             Content                                         Read by sign-off
   ===============================  ==============================================  ==========================
   ``gds/ptt_top.gds``              top layout with the tile's GDS merged, one      yes (drc, lvs)
                                    ``ptt_tile`` cell placed 16 times
   ``gds/ptt_tile.gds``             tile layout                                     yes, at both levels
   ``verilog/ptt_top.v``            final netlist of the top, tiles and banks as    no (sign-off writes its
                                    instances                                       own from the database)
   ``verilog/ptt_tile.v``           final netlist of the tile                       no
   ``lef/ptt_top.lef``              abstract of the top                             no
   ``lef/ptt_tile.lef``             abstract of the tile                            yes, as the top's macro
   ``lib/ptt_top_func_SS.lib``      timing model, mode ``func``, at SS, TT and FF   no
   (``_TT``, ``_FF``)
   ``lib/ptt_top_shift_SS.lib``     timing model, mode ``shift``, at SS, TT and FF  no
   (``_TT``, ``_FF``)
   ``spef/ptt_top_SS.spef``         extracted parasitics of the top                 no
   (``_TT``, ``_FF``)
   ``spef/ptt_tile_SS.spef``        extracted parasitics of the tile                no
   (``_TT``, ``_FF``)
   ``sdc/ptt_top_func.sdc``         constraints of mode ``func``, written on this   no (it reads the source
                                    layout at SS                                    constraints of the mode)
   ``sdc/ptt_top_shift.sdc``        constraints of mode ``shift``                   no
   ``scan/ptt_top_chains.txt``      scan chains of the top, flop by flop            no
   ``scan/ptt_tile_chains.txt``     scan chain of the tile                          no
   ``timing/tile_top_timing.txt``   worst setup and hold slack between each tile    no
                                    and the top, by position
   ===============================  ==============================================  ==========================

The kit's extraction rules hold one process corner, so the three SPEF
files of a level are the same extraction under three names. Apart from
its date line, each equals the extraction that sign-off made of the same
database (compared byte for byte, runs tile-signoff-25 and
top-signoff-25). The tile's LEF is the abstract that the top was built
with. The SDC files were written by OpenSTA from the mode's
constraints on the final database at SS, each in a session of its own, so
they name the reference registers of section 9.1 as pins of the hand-off
netlist and need no helper script. The views that sign-off does not read
are checked only as this document states. For the timing models that is
``make check-model-arcs``, which ``make views`` runs (section 9.3).

3. Outline and orientation
==========================

The outlines below are those frozen at RTL freeze and measured on the
final databases (runs tile-signoff-25 and top-signoff-25).

.. table:: Outlines

   ============  ======================  ==================================  ==============
   Level         Die (um)                Core (um)                           Signal layers
   ============  ======================  ==================================  ==============
   ``ptt_top``   768.096 x 379.890       0.864 to 767.232, 1.080 to 378.810  M1 to M7
   ``ptt_tile``  69.228 x 137.970        68.148 x 136.350                    M1 to M5
   ============  ======================  ==================================  ==============

The block is designed for orientation N, in which the track inputs face
west, the clusters south, the results east and AXI4-Lite north. Pin sides
in these notes are given for that orientation. Inside the top the upper
row holds the tiles of sectors 0 to 7 in orientation N, and the lower row
the tiles of sectors 15 to 8 mirrored about the x axis (FS), all from the
one tile cell, with the banks in the spine between the rows. The tile
instances and their orientations, read from the hand-off GDS, are listed
in section 14.

4. Pins
=======

Every signal pin lies on the die edge. The pins on the west and east edges
are on M4 (0.024 x 0.192 um), and those on the north and south edges on
M7 (0.032 x 0.192 um). The table gives the pins of each edge, counted in
``lef/ptt_top.lef`` of run views-25.

.. table:: Pins by edge

   ======  =====  ====  ====================================================  =======================
   Edge    Layer  Pins  Ports                                                 Span (um)
   ======  =====  ====  ====================================================  =======================
   west    M4     283   ``trk_valid``, ``trk_data``, ``trk_ready``,           tracks y 140.2 to 239.7
                        ``rst_n``, ``test_mode``, ``scan_en``,
                        ``scan_in[23:16]``, ``scan_out[23:16]``
   south   M7     572   ``clu_*``, ``scan_in[15:8]``, ``scan_out[15:8]``      clusters x 72.8 to 695.5
   east    M4     197   ``res_valid``, ``res_data``, ``res_end``              y 140.3 to 239.6
   north   M7     131   ``axi_*`` (``axi_aresetn`` too), ``aclk_phase``,      AXI x 3.7 to 69.0
                        ``clk``, ``scan_in[7:0]``, ``scan_out[7:0]``
   ======  =====  ====  ====================================================  =======================

The clock pin ``clk`` is on the north edge on M7 at x = 384.08 um, in the
channel between the tiles of columns 3 and 4, above the root of the clock
tree in the middle of the spine. The resets and test controls sit at the
south end of the west edge (``rst_n`` at y = 6.59 um, ``scan_en``
13.64 um, ``test_mode`` 20.70 um), except ``axi_aresetn``, which is on the
north edge at x = 3.73 um next to the AXI pins. The scan pins of chain k
below 16 lie on the north edge (k < 8) or the south edge (k >= 8), in the
channel east of the tile of sector k. Those of chains 16 to 23 lie on the
west edge between y = 27.7 and 133.5 um.

5. Supply pins and straps
=========================

The supply pins are the M9 straps of the top, and the chip connects to
them from above (``lef/ptt_top.lef`` of run views-25). Each net has 36
straps of 1.6 um, running north to south from y = 1.071 to 378.819 um.
The VSS straps lie at x = 6.064 + 21.6 k um and the VDD straps at
x = 8.064 + 21.6 k um (k = 0 to 35), so a VSS and a VDD strap stand
0.4 um apart every 21.6 um. The grid beneath is internal and covered by
the abstract's obstructions, as listed below.

.. table:: Power grid of the top

   =====  ==========  ========  ==========  ============  =====================================
   Layer  Direction   Width     Pitch       First strap   Use
   =====  ==========  ========  ==========  ============  =====================================
   M9     vertical    1.6 um    21.6 um     6.0 um        supply pins, VSS and VDD in pairs
   M8     horizontal  1.6 um    21.6 um     6.0 um        mesh under M9
   M7     vertical    0.544 um  10.8 um     4.0 um        mesh
   M6     horizontal  0.288 um  5.4 um      2.0 um        mesh, lands on the tiles' M5 straps
   M5     vertical    0.12 um   5.4 um      1.5 um        core, stops at the macros
   =====  ==========  ========  ==========  ============  =====================================

The tile's own supply pins are its M5 straps every 2.976 um, and the banks
get M5 straps over their M4 rails. The drop figures of section 10 feed
each net over every M9 strap along its whole length, so the chip's bumps
or pad straps should reach every strap.

6. Blockages
============

The top's abstract was written with every occupied layer bloated, so it
obstructs M1 to M9 over the whole outline, and the chip may route nothing
across the block. Signals reach the pins from outside the edges, and the
supplies reach M9 from the pad layer. The threshold-voltage implant layers
(LVT, RVT, SLVT) are obstructed over the outline as well.

7. Clock
========

``clk`` is the only clock input. It runs at 891 ps in ``func`` and at
10 ns in ``shift``. ``axi_clk`` (1782 ps) is made inside the block from
``clk`` by a toggle register and a clock gate, in the same tree. The
timing models give the block's clock insertion as the earliest and latest
rising-edge arrival at its clock sinks after the ``clk`` pin, the tiles'
registers included, without the derates of the constraints (section 9.2).
The table lists them as they stand in the models of run views-25. The two
modes agree within 0.01 ps.

.. table:: Published insertion delay of ``clk`` (ps, rising edge)

   ======  ========  ======
   Corner  Earliest  Latest
   ======  ========  ======
   SS      540.0     701.2
   TT      425.3     559.8
   FF      358.3     477.5
   ======  ========  ======

The earliest figure is an SRAM clock pin at every corner. The latest is
the registers of the tile of sector 15 at every corner. At SS its clock
pin arrives at 433.0 ps and its registers 268.2 ps later, 14.3 ps after
the latest top register. OpenSTA's model writer chooses that sink with the
tile's own tree but writes the arrival at its pin alone, so ``make views``
writes the models' clock tree path figures again from
``report_clock_latency -include_internal_latency``, and ``make
check-model-arcs`` fails a model whose latest insertion lies before its
earliest.

The SRAM clock pins, which are clocked two levels before the registers for
their 50 ps hold, arrive at 540.0 to 595.4 ps at SS. The tiles' clock pins
arrive at 389.9 to 433.0 ps, and their registers later by the tile's own
insertion of 196.5 to 268.2 ps (the tile's SS model of run
tile-rebuild-25). These arrivals are without derates, in the set-up of the
models of run views-25. The skew across the hierarchy, over every register
and SRAM clock pin of the block in the flat timing of both netlists, is
159.1 ps at SS and 117.9 ps at FF, against a limit of 100 ps (``make
flat-timing``, run top-signoff-25). Sign-off gives 118.8 ps of skew among
the top's own registers, without the SRAM pins and the tiles' registers
(run top-signoff-25).

The port budgets of section 9.1 count from the clock arrival at the
block's reference register, the register nearest the mean arrival, which
the hand-off SDC names with ``-reference_pin``. The chip's registers on
the far side of a port should therefore be clocked at that register's
insertion. For ``u_curv_table.g_copy[1].copy_entry[4]`` that is 612.7 ps
early and 632.7 ps late at SS without derates (run views-25), between the
earliest and latest figures above. Sign-off gives the mean clock arrival
of the port registers as 631.3 ps at SS, 495.8 ps at TT and 416.7 ps at
FF, and a port register may lie at most 44.55 ps from it. Every one of the
1,008 port registers lies within 38.3 ps at SS, 35.1 ps at TT and 33.0 ps
at FF (``u_cluster_ingress.port_data[206]`` the farthest, run
top-signoff-ports). The models
were written without a driving cell on the clock port, so the chip's own
clock driver is not in them.

``aclk_phase`` is high in each ``clk`` cycle that ends with a rising edge
of ``axi_clk``. The AXI master is clocked from ``clk`` and takes
``aclk_phase`` as its clock enable, so that it samples the block's AXI
outputs and changes its own outputs only at those edges. ``aclk_phase``
comes from the toggle register with an output budget of 400 ps, and the
master uses it in the following cycle. The AXI paths at the chip level
then have two ``clk`` cycles, which the chip's constraints give as a
multicycle path (section 9.3).

8. Resets
=========

Each clock domain has its own asynchronous, active-low reset, released
through a two-stage synchronizer inside the block. The minimum lengths and
effects are those of the Interface Datasheet, section 7.

.. table:: Resets

   ===============  ======================  =====================================
   Item             ``rst_n`` (core)        ``axi_aresetn`` (AXI)
   ===============  ======================  =====================================
   minimum length   16 ``clk`` cycles       16 ``axi_clk`` cycles (32 ``clk``)
   first transfer   cluster word at edge    AXI access at ``axi_clk`` edge 6
   after release    4, track word at edge
                    6
   clears           datapath, banks' slot   AXI channel logic
                    state, registers,
                    counters
   ===============  ======================  =====================================

Edges are counted from the first rising edge of the domain's clock that
samples the reset high, as edge 0. The testbench starts every run with
both resets low together for 32 ``clk`` cycles while ``clk`` runs, then
releases both, and that is the power-up sequence to use. While both are
low ``axi_clk`` is stopped. Each reset may also be asserted alone. After a
core reset every source restarts at an event boundary, and all cluster
lanes restart at the same event number. ``rst_n`` and ``axi_aresetn``
are bounded in the constraints to one period from the port to their
synchronizers, counted from the clock's edge at the port, and have no
hold check.

9. Port budgets and the timing model
====================================

9.1 Port budgets
----------------

The block was closed against the budgets below, which are the
specification's. Each is the share of the period that lies outside the
block, as an input or output delay from the reference register's clock
edge. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output
loaded with 5 fF. Clock uncertainty is 27 ps for setup and 8 ps for hold.

.. table:: Port budgets, mode ``func``

   =============  ==========================================  =====  ===========  ===========
   Interface      Ports                                       Edge   Clock        Outside
   =============  ==========================================  =====  ===========  ===========
   tracks         ``trk_valid``, ``trk_data`` in,             west   ``clk``      580 ps
                  ``trk_ready`` out
   clusters       ``clu_*`` in                                south  ``clk``      400 ps
   results        ``res_*`` out                               east   ``clk``      400 ps
   AXI4-Lite      ``axi_*`` in and out                        north  ``axi_clk``  890 ps of
                                                                                  1782 ps
   phase          ``aclk_phase`` out                          north  ``clk``      400 ps
   scan           ``scan_in``, ``scan_out``                   all    ``clk``      200 ps
   =============  ==========================================  =====  ===========  ===========

In ``shift`` every port has 4 ns outside the 10 ns period, with the same
driver and load.

9.2 Timing models
-----------------

The timing models were written by OpenSTA's ``write_timing_model`` from
the top's database with its extracted parasitics and the tile's own
models, one corner and mode a session, from the mode's constraints with
the clock port's driving cell taken off and, in ``func``, with ``axi_clk``
deleted (section 9.3). They contain the insertion of section 7, setup and
hold arcs for the track, cluster, AXI and scan inputs, setup arcs for both
resets, and clock-to-output arcs for the track ready, result, AXI, phase
and scan outputs. Every arc is related to the ``clk`` pin. The setup and
hold figures are single values, and the clock-to-output arcs are tables
over the output load. The ``shift`` models also have combinational arcs
from ``rst_n`` to ``trk_ready``, ``res_valid`` and ``res_end``, and from
``axi_aresetn`` to the AXI outputs, because ``test_mode`` bypasses the
reset synchronizers.

The models leave out the following, which the chip must take from these
notes or the hand-off SDC:

* The derates. The model writer sets the constraints' derates aside, so
  no arc and no insertion figure carries the 5% OCV or the SRAM's 10%.
  With the derates the insertion at SS is 513.0 to 722.9 ps, against
  540.0 to 701.2 ps in the model (run views-25). On the older
  database of run views-axi-arcs the derates moved the AXI arcs at SS by
  up to 50.7 ps. The chip applies its own.
* The earliest clock-to-output delay. Each clock-to-output arc gives the
  latest arrival at its output, so a hold check at the chip on a path
  from the block is optimistic. At the AXI outputs at FF the earliest
  arrival was 40.7 to 82.8 ps below the model's figure (run
  views-axi-arcs).
* Clock uncertainty, which the chip applies to the ``clk`` pin.
* The asynchronous nature of the resets. Their setup arcs stand for the
  one-period bound on the wire to the synchronizers.
* ``test_mode`` and ``scan_en``, which are constants in each mode.
* Paths inside the tiles, which the top model sees through the tiles' own
  models. The flat tile-to-top report (section 14) times them.

The SRAM has a typical timing view only, which the constraints derate by
10% at every corner. Every figure that rests on a bank read or on the
SRAM's input checks (the cluster inputs to the banks and the bank data
into the tiles) is therefore an estimate.

The slack of the top on which the models rest is not fully met. The
model sessions of run views-25 report a worst setup slack of -37.7 ps at
SS in ``func``, and a worst hold slack of -12.5 ps in ``func`` and
-10.7 ps in ``shift`` at FF. Hold is met at SS and TT. Sign-off finds
the same setup miss at 128 endpoints, the worst from a half concentrator
to the east output registers, and hold misses at FF of up to 13.4 ps in
``func`` and 14.4 ps in ``shift``, almost all from the track input ports
to their input registers (run top-signoff-25). The arcs therefore
describe a block whose own paths miss setup by up to 37.7 ps, and whose
track input arcs rest on registers that miss hold at FF.

9.3 AXI4-Lite ports
-------------------

In ``func`` the AXI channel registers are clocked by ``axi_clk``, which the
AXI clock gate makes from ``clk`` by passing every second rising edge. The
model writer makes arcs only for clocks that enter at a port, so each
``func`` model session deletes ``axi_clk`` after reading the constraints.
``clk`` then reaches the AXI registers through the gate and the
``axi_clk`` tree, and every AXI arc is related to the ``clk`` pin with the
delay of the gate and that tree in it. In ``shift`` the gate is open, and
the models of both modes have arcs on the same 80 AXI bits. The other 33
reach or leave no register: ``axi_awaddr[1:0]``, ``axi_araddr[1:0]``, the
protection bits, ``axi_wdata[31:20]``, ``axi_wstrb[3]``, ``axi_bresp[0]``,
``axi_rresp[0]`` and eight bits of ``axi_rdata``.

An AXI arc applies only at the ``clk`` edges that the gate passes, which
end the cycles in which ``aclk_phase`` is high. The AXI master, clocked by
``clk`` with ``aclk_phase`` as its enable, launches and samples at those
edges only, so every AXI path at the chip has two ``clk`` cycles. The
chip's constraints give them as a multicycle path through the block's AXI
pins, here for an instance ``u_ptt``:

.. code-block:: tcl

   set axi_pins [get_pins u_ptt/axi_* -filter "lib_pin_name != axi_aresetn"]
   set_multicycle_path 2 -setup -through $axi_pins
   set_multicycle_path 1 -hold -through $axi_pins

``axi_aresetn`` keeps the bound of section 8. The budget of section 9.1 is
the one that the block is closed against, and the arcs give what the
layout achieves. The table gives the worst bit of each kind in the
``func`` models of run views-25, with the bit in parentheses. The
clock-to-output figures are read at the 5 fF load of the constraints, from
the earliest to the latest output bit.

.. table:: AXI arcs of the ``func`` models (ps, against the ``clk`` pin)

   ======  ==========================  ==============================  ===================================
   Corner  Setup, worst                Hold, worst                     Clock-to-output at 5 fF
   ======  ==========================  ==============================  ===================================
   SS      -303.8 (``axi_wvalid``)     480.0 (``axi_wdata[1]``)        816.6 to 1009.3 (``axi_rdata[30]``)
   TT      -280.8 (``axi_wvalid``)     392.8 (``axi_wdata[15]``)       627.1 to 759.2 (``axi_rdata[30]``)
   FF      -262.5 (``axi_wvalid``)     343.0 (``axi_awvalid``)         517.5 to 614.8 (``axi_rdata[30]``)
   ======  ==========================  ==============================  ===================================

A negative setup figure means that an input may reach the pin that long
after the capturing ``clk`` edge reaches the ``clk`` pin, because the AXI
registers are clocked later by the gate and the tree. The hold figure is
how long an input must stay after the launching edge at the pin, so the
master must be clocked late, near the block's insertion of section 7, as
for the other ports. Deleting ``axi_clk`` changes one other arc: the setup
arc of ``axi_aresetn`` then covers the AXI reset synchronizer too, which
raised it by 26.6 to 28.0 ps at the three corners on the database of run
views-axi-arcs. In the models of run views-25 it is -577.1 ps at SS,
-459.4 ps at TT and -390.7 ps at FF.

``make check-model-arcs`` (``scripts/check_model_arcs.py``) reads the six
models and fails unless every port bit has the same kinds of arc (setup,
hold, clock-to-output) in the ``func`` and the ``shift`` model of each
corner, every arc is related to ``clk``, the only combinational arcs start
at a reset, and ``clk`` carries its insertion. It passes on the models of
run views-25.

10. Supply drop
===============

The specification allows 3% static drop a rail, shared between the
levels because their drops add. The tile takes 1.0% and the top 2.0%,
each with every SRAM at 1.5 mW. The table gives the measured figures.

.. table:: Static drop

   ============  ======  ================================  ===================
   Level         Limit   Measured                          Run
   ============  ======  ================================  ===================
   ``ptt_tile``  1.0%    0.19% (VDD), 0.16% (VSS)          tile-signoff-25
   ``ptt_top``   2.0%    1.46% (VDD, 10.2 mV), 1.52%       top-signoff-25
                         (VSS, 10.6 mV)
   ============  ======  ================================  ===================

The drop of the chip's own grid up to the M9 straps is outside these
figures. Power on the bench's workload at TT is 9.888 mW a tile (run
tile-signoff-25) and 287.6 mW for the block with its tiles (run
top-signoff-25). The SRAMs count at 1.5 mW each and not from a power model
of their own, so the top's drop and power are estimates.

11. Threshold-voltage mix
=========================

The block uses LVT, RVT and SLVT cells, with SLVT limited to 28% of the
cells. The counts below are of the standard cells in the hand-off
netlists of run views-25, by the threshold suffix of the cell name.

.. table:: Cells by threshold voltage

   ============================  =======  =======  =======  =======  ==========
   Level                         LVT      RVT      SLVT     Total    SLVT share
   ============================  =======  =======  =======  =======  ==========
   ``ptt_tile``                  8,266    28,085   7,683    44,034   17.4%
   ``ptt_top``, own cells        31,126   42,811   7,823    81,760   9.6%
   block, 16 tiles and the top   163,382  492,171  130,751  786,304  16.6%
   ============================  =======  =======  =======  =======  ==========

The top's flip-flops are LVT except 228 SLVT and 3 RVT scan flip-flops.
The ECO of run top-rebuild-25 swapped 191 of the SLVT ones on paths that
missed setup. That ECO swapped 366 cells in all, 255 of them to SLVT, and
400 of its 403 hold delay cells are SLVT.

12. Scan
========

The block has full scan with 24 chains of ASAP7 scan flip-flops. Chain k
below 16 runs through the tile of sector k, and chains 16 to 23 through the
top's own registers, which are ordered by clock leaf so that consecutive
flops share a leaf where they can. The flop order and the polarity of
every flop are in ``scan/ptt_top_chains.txt`` and
``scan/ptt_tile_chains.txt``, and the table gives their lengths.

.. table:: Scan chains

   ==========  ================  =====  ====================================
   Chains      Through           Flops  ``scan_out`` against ``scan_in``
   ==========  ================  =====  ====================================
   0 to 15     tile of sector k  4,615  inverted
   16 to 22    top               2,641  inverted
   23          top               2,642  true
   ==========  ================  =====  ====================================

To shift, ``test_mode`` and ``scan_en`` are held at 1 and ``clk`` runs at
up to 100 MHz. Every clock gate is then open, ``axi_clk`` equals ``clk``
and the reset synchronizers are bypassed. A full load takes 4,615 clock
cycles. For capture, ``scan_en`` goes to 0 with ``test_mode`` still 1.
The flow connects to ``scan_en`` the clock gate test enables that
synthesis tied low. The AXI clock gate's test enable stays on
``test_mode``, so ``axi_clk`` equals ``clk`` in capture (Interface
Datasheet, section 1). ``make check-capture`` passes on the hand-off top
netlist of run views-25: with ``test_mode`` at 1 and ``scan_en`` at 0,
each of 11 ``clk`` edges reaches all six AXI clock nets. The shift
simulation of ``scripts/scan_shift/run.sh`` passes through all 24 chains
on the hand-off netlists and chain lists of run views-25 (9,294 cycles).

13. Two blocks on one ASIC
==========================

The two copies of the block take alternate bunch crossings, so each sees a
new event every 56 ``clk`` cycles, two crossings at 28 cycles each. The
track finder and the preshower links steer even crossings to one copy and
odd crossings to the other, each on its own lanes. The event number on
``trk_data`` and ``clu_event`` is the crossing count of the copy that
receives it, modulo 128. With the copies started on crossings 0 and 1,
crossing n reaches copy n mod 2 as event (n div 2) mod 128, and the chip
can rebuild n from the copy and the ``event`` field of each result.

Both copies share ``clk``. Each copy has its own resets, AXI4-Lite slave
and result lanes. The two copies return the same ID register
(0x50545401), so the chip's address map tells them apart. A core reset of
one copy leaves the other running, and the restarted copy resumes pairing
at the first event number that both its inputs carry (Interface
Datasheet, section 4.4).

14. Tile instances and tile-to-top timing
=========================================

The top GDS holds exactly one tile cell, ``ptt_tile``, placed sixteen
times. ``make check-tile-gds`` reads the instances from the hand-off GDS
(their names are stored with each placement) and fails if a second cell
with the tile's name or layout exists. The list below is its output on
these views (run views-25), with k counted from the west.

.. table:: Tile instances in the top GDS

   ====================  ======  =====================  ===========
   Instance              Sector  Lower left (um)        Orientation
   ====================  ======  =====================  ===========
   ``g_tile[0..7]``      0 to 7  71.280 + 79.488 k,     N
                                 240.840
   ``g_tile[15..8]``     15 to   71.280 + 79.488 k,     FS (mirrored
                         8       1.080                  about x)
   ====================  ======  =====================  ===========

``make tile-top-timing`` times the top and all sixteen tiles flat, from
the hand-off netlists and parasitics, and reports the worst setup and
hold slack of every path between each tile and the rest of the block, in
both modes at SS and FF, one corner a session. It fails if any position
misses or any position, mode or corner has no figure. On these views it
fails. The table gives the worst figure over the sixteen positions and the
number of positions that miss (run views-ports).

.. table:: Tile-to-top slack over all positions (ps)

   ======  ======  ============  ==========  ================
   Mode    Corner  Worst setup   Worst hold  Positions missed
   ======  ======  ============  ==========  ================
   func    SS      -40.5 (1)     +20.8 (3)   7
   func    FF      +411.0 (1)    +5.8 (3)    0
   shift   SS      +5569.4 (6)   +20.8 (3)   0
   shift   FF      +5739.2 (6)   +5.8 (3)    0
   ======  ======  ============  ==========  ================

The sector of the worst position is given in parentheses. Setup misses
only at SS in ``func``, on paths into the tiles (sectors 0, 1, 6, 9, 11,
12 and 15). Hold is met at every position in both modes at both corners.
Nine positions (sectors 2, 3, 4, 5, 7, 8, 10, 13 and 14) meet setup and
hold in both modes at both corners. The row of each position is in
``timing/tile_top_timing.txt``.
