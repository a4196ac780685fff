Both levels built again with the start test, reset view and scan swap mends, and their sign-off
==============================================================================================

The build folder of this session was empty, so the routed top of run
top-eco-vt was not there to take an ECO. Both levels were therefore built
again from the committed files: the tile with ``make tile`` and the top
with ``make eco-top``, synthesis to the ECO's final database, on the RTL
of a669a9e and the flow of 6de405c (router on 12 threads, other stages as
the make files pin them). Then each level had a whole sign-off run
(signoff 1.6d).

Mends
-----

The three defects and the check that fails before each mend:

.. code-block:: text

   defect                            mend                                    check, before -> after
   start test after an older-        ptt_bank_ctrl: start_event, the         bench +test=hold (cases hold_misnumbered):
     numbered group (section 4.4)      furthest group number, moved only       "BENCH FAIL: cycle 6338: event 86: no res_end
                                       0 to 63 ahead; CLU_SLIP still           within 177 cycles of its last track word"
                                       compares with the last group            on the bank control of 6de405c -> BENCH PASS
   read answer samples the core      ptt_reset_ctrl: core_hold from the      make check-reset-view: "RESET VIEW FAIL: 7 errors,
     reset's asynchronous assertion    first plain stage (a clk register);     3 synchronizers on rst_n" on 6de405c -> "RESET
                                       ptt_axi_slave: rdata zeroed by          VIEW PASS: 3 synchronizers on rst_n, answer
                                       rresp[1], one decision register         decided in u_axi_slave.rresp[1]"
   flow moves the AXI gate's test    scan_swap.tcl: only test enables        make check-capture: "CAPTURE FAIL: 7 of 11 clk
     enable to scan_en                 that synthesis tied low move to         edges did not reach every AXI clock net" with
                                       scan_en                                 the script of 3e26603 -> "CAPTURE PASS: 11 clk
                                                                               edges (enable 0 at 7, 1 at 4) reached all 6 AXI
                                                                               clock nets" on build/ptt_top/eco/final.v

The failing capture run is on the stand-in synthesis of CI swapped by the
old script, and on a netlist written from this build's tree-stage database
with the gate's test enable moved to ``scan_en`` by hand; the final netlist
of run top-eco-vt was not kept, so the check did not run on it. The AXI
readies now fall within three ``clk`` cycles of ``rst_n`` (two before).

Tile
----

``make tile`` from an empty folder took 75 minutes. The scan swap connected
54 test enables and left none, as the tile's clock gates are all tied low
by synthesis. The tile's whole sign-off run (``--out
build/signoff/tile_25``, -j 3, 44 minutes) ends SIGNOFF PASS with 28
checks, and its record check passes: every recorded figure equals that of
run tile-signoff-freeze (39,370 cells, setup +1.1 ps, hold +5.8 ps,
5,780.2 um2 of cells).

.. code-block:: text

   SIGNOFF PASS ptt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

.. code-block:: text

   [INFO FLW-0902] Swapped 21129 flops for scan flops.
   [INFO FLW-0904] u_axi_clock.u_gate.u_cell: test enable driven by test_mode, left in place.
   [INFO FLW-0903] Connected 1053 clock gate test enables to scan_en; left 1 driven by the design.

   stage                 result                                            time
   synthesis to place    placed setup +0.13 ps (SS, ideal clock)           18 min
   tree stage            1160 hold buffers; setup -34.2, hold -16.1 ps     12 min
   global routes         no overflow, 1,768,484 um; 232 hold and 94 shift  54 min
                         hold cells, 260 endpoints left (track inputs);
                         setup -44.0, hold -19.0 ps
   detailed routing      0 markers, 1,572,603 um                           31 min
   ECO                   see below                                         76 min

ECO steps, the ECO's own timer on the extracted routes:

.. code-block:: text

   routed, before the ECO          setup SS -45.6 ps; shift hold SS -42.3 ps
   clock tuning                    5 section buffers added, 3 removed, target 674.6 ps
   threshold swaps                 366 cells (341 for setup, 25 for slew); setup SS -55.8 -> -37.9 ps,
                                   TNS -3617 -> -2654 ps; 8 slew pins left
   hold ECO (10 ps setup guard)    403 delay cells; 261 endpoints left, all track input registers
                                   ("needs 18.5 ps, setup affords 17.6 ps at the slow corner");
                                   func FF -13.5 ps, shift FF -13.0 ps
   router                          tuning: stopped once on a pin without an access point
                                   (g_bank[14].u_bank_ctrl.slot_tag[81]/SE), then 0 markers;
                                   ECO: 773 / 30 / 18 / 0 markers in 19 minutes

The ECO's threshold swaps took setup from -55.8 to -37.9 ps and then found
no cell on the failing paths with a faster threshold. The hold ECO refused
every track input register: at ``input_word[1]`` sign-off finds setup
+27.2 ps at SS and hold -13.4 ps at FF, and the smallest delay cell (HB1
SLVT, 9.5 ps at FF) costs about 18.5 ps at SS, so even without the 10 ps
guard one cell would leave -3.9 ps and two would break setup. The earlier
build had setup +5.5 ps and hold +4.0 ps there. The window at these
registers is set by the port budget against the reference register's
clock, and the difference between the builds was not traced to its cause.

Sign-off (run top-signoff-25)
-----------------------------

``signoff run signoff/ptt_top.toml -j 10 --out build/signoff/top_25``
(signoff 1.6d), a whole run on the final database, netlist and GDS of
this ECO, with the tile views and GDS of run tile-rebuild-25. It took 78
minutes, the deck's 586 windows most of it, beside ``make views`` and
``make tile-top-timing``:

.. code-block:: text

   PASS  lock size design bench placement structure crossings equiv coverage grid
         macros gatesim parasitics corners mutants rtl lvs power ir exceptions
         constrained sdc routing levels goals
   OPEN  electrical   7 of 13   slew/func/SS: 8 pins over; worst g_bank[7].u_bank_ctrl.lost_pulse$_SDFF_PP0_/D 0.4952 ns (at most 0.32)
   OPEN  slack       39 of 42   setup/func/SS: -0.037739 ns, g_half[1].u_concentrator.out_end[2]$_SDFFE_PP0P_/QN
                                to u_east.out_data[18]$_DFF_P_/D; 128 of 51423 endpoints miss, by 2.656 ns in all
                                hold/func/FF: -0.013444 ns, trk_data[1] to u_track_ingress.input_word[1]$_DFF_P_/D; 257 miss
                                hold/shift/FF: -0.014363 ns, 260 miss
   OPEN  clocks      10 of 13   port_skew/func/SS/clk: 0.052316 ns (at most 0.04455), 3 of 1008 port registers over
                                slew/func/TT: 94.087 ps (at most 60), u_track_ingress.slot_index[22]$_DFFE_PP_/CLK; 3 of 21139 pins over
   OPEN  drc          3 of 4    rule/V1.S.2: 2 at (273.51, 185.39), (679.92, 234.19) in ptt_top
   FAIL  record      14 of 16   setup_slack_ns: -0.037739, recorded as -0.011071; excepted_endpoints: 198, recorded as 242
   SIGNOFF FAIL ptt_top (not signed off): 25 passed; failed: record; open: drc, slack, clocks, electrical

Before and after, sign-off of the top:

.. code-block:: text

                            top-signoff-vt            top-signoff-25
   build                    RTL 2f36e95, flow 7cb935c RTL and flow a669a9e, from empty
   setup SS                 -11.1 ps at 17            -37.7 ps at 128
   hold FF (func / shift)   +3.95 / +1.0 ps           -13.4 ps at 257 / -14.4 ps at 260
   track inputs             setup +5.5 SS, hold +4.0 FF   setup -1.3 SS, hold -13.4 FF
   cluster inputs           setup +19.6 SS, hold +5.1 FF  setup +9.3 SS, hold +5.4 FF
   slew pins SS             8                         8
   clock slew TT            61.6 ps at 1 pin          94.1 ps at 3 pins
   port register skew       39.3 ps                   52.3 ps
   clock skew (sign-off)    148.2 ps                  118.8 ps
   drc markers (586 win.)   1 (V1.S.2)                2 (V1.S.2)
   IR drop                  1.45%                     1.52%
   power                    287.5 mW                  287.6 mW
   cells placed             81,719                    81,760

The record check failed because ``runs/signoff.csv`` held the figures of
run top-signoff-vt; they were recorded again with ``--record`` on the
checks that give them (``--only
slack,size,placement,routing,constrained,exceptions,power``,
``build/signoff/top_25_record``). The excepted endpoints fell from 242 to
198 while the exceptions stayed at 9. The endpoints were not listed; the
fall matches in kind the mend of defect 2, after which the AXI answer and
ready registers no longer take the synchronizer's output, which the
bounded ``rst_n`` paths reach, as data.

Flat timing, tile-to-top timing and targets
-------------------------------------------

``make -k -j 2 flat-timing`` with ``TOP_SIGNOFF`` and ``TILE_SIGNOFF`` at
the folders of runs top-signoff-25 and tile-signoff-25, ``make
tile-top-timing`` on the views of ``make views`` built from this ECO's
final database (run views-25), and ``make check-targets`` on the same
folders:

.. code-block:: text

   func SS  FAIL  setup      worst -39.6 ps, 390 failing endpoints
   func SS  PASS  hold       worst 9.0 ps, 0 failing endpoints
   func SS  FAIL  skew       159.1 ps over 94915 sinks, limit 100.0 ps
   func FF  PASS  setup      worst 84.4 ps, 0 failing endpoints
   func FF  FAIL  hold       worst -2.1 ps, 2 failing endpoints
   func FF  FAIL  skew       117.9 ps over 94915 sinks, limit 100.0 ps
   shift SS PASS  setup      worst 2423.4 ps; hold worst 9.0 ps
   shift FF FAIL  hold       worst -2.1 ps, 2 failing endpoints (setup worst 3120.0 ps)

   skew 159.1 ps, earliest g_bank[9].u_bank.u_sram/clk (590.0),
   latest g_tile[15].u_tile/u_capture.g_lane[1].phi_offset[5]$_DFF_P_/CLK (749.1)
   top registers 604.7 to 730.4 ps; tiles' registers from 648.7 (tile 10) to 749.1 (tile 15)

   tile-to-top: 9 position, mode and corner figures with negative slack, 0 missing
   setup into tiles 0, 1, 6, 9, 11, 12, 15 at SS (worst -39.6 ps, tile 1);
   hold out of tile 3 at FF (-0.7 ps), in both modes; shift setup passes at every position

   PASS  slvt ptt_top           9.6% (7823 of 81760 standard cells), limit 28%
   PASS  channels               10.26 to 10.26 um over 14 channels, limit 12 um

The flat figures differ from those of run top-signoff-vt (setup -58.2 ps
into 8 tiles, FF hold -6.9 ps, skew 179.4 ps at SS) as the build does;
none of them was worked on in this run.

Not run or not checked
----------------------

No closure step was added or changed in this run, which carried the three
mends alone, so the setup, hold, slew, clock and DRC misses above stay open with
their rows in ``signoff/pending``. ``make signoff`` was not run end to end;
the stages ran as ``make tile``, ``make eco-top``, the sign-off runs and
the scripts named above. The ECO's hold step refused the track input
registers for want of window, and the cause of the narrower window in this
build was not traced.
