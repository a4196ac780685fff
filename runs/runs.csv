run,date,commit or RTL state,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile-place-r12,2026-12-24,725d984 ROWS=12,ptt_tile,detailed placement,+37.6,0,-0.5,,,5327,39116,ideal clock at slow; worst path weight_phi to pair test_sum (17 cells); chain stitched in 14 strips
tile-cts-hold,2026-12-24,725d984 ROWS=12,ptt_tile,clock tree,+0.4,0,+7.8,,,5769,43879,BUFx12 tree on M5 wire RC; 3816 hold buffers of which about 1805 chains end on SI
tile-grt-adjust25,2026-12-24,725d984 ROWS=12,ptt_tile,global route (failed),,,,0 then GRT-0232,,,,incremental route after repair overflowed by one track in 10 gcells at the bottom west pin corner
tile-grt-adjust15,2026-12-24,725d984 ROWS=12,ptt_tile,global route,-4.1,-8.1,+10.0,0,,,,layer adjustment 15% set in PRE_GLOBAL_ROUTE_TCL; worst path cfg_weight_z[3] to weight_z_triple[5]
top-place-first,2026-12-24,7008ac9,ptt_top,detailed placement,-774.9,-2984645,,,,,59056,stand-in tile views; structural misses at the tile boundary and in fan-out; fixed in RTL at 24d3b00
top-place-24d3b00,2026-12-25,24d3b00,ptt_top,detailed placement,-370.3,-106600,,,,8955,63152,stand-in tile views; worst: core reset synchronizer to res_valid mask across the die (-370); tile outputs to merge compare (-201); register read (-201)
top-place-cf57c66,2026-12-25,cf57c66,ptt_top,detailed placement (repair stopped),-192.1,-6921,,,,,59946,stand-in tile views; before setup repair; worst register read group select and readies into the tiles
top-place-03bcc5b,2026-12-25,03bcc5b (RTL 6aa82d6),ptt_top,detailed placement,-17.9,-17.9,,,,,60531,stand-in tile views; setup repaired; one path scan_in to a tile's scan_in; 24 chains stitched
tile-signoff-first,2026-12-25,725d984 (tile RTL),ptt_tile,whole sign-off,+5.0,0,+5.6,0,0,5780,44031,24 checks passed; structure (test_mode unread) and electrical (scan_out port buffer) failed; no record row
top-place-real,2026-12-25,03bcc5b,ptt_top,detailed placement,0.0,0,,,,,60531,routed tile views at slow and fast; setup repaired; ideal clock
tile-signoff-record,2026-12-25,cf5dc6b (tile RTL 725d984),ptt_tile,whole sign-off --record,+5.0,0,+5.6,0,0,5780,44031,SIGNOFF OPEN: 25 passed; only electrical port_buffers (scan_out) open and pending; figures written to runs/signoff.csv
top-cts-bringup,2026-12-25,24d3b00 RTL (stand-in views),ptt_top,clock tree,-607.0,-2939,-72.4,,,,,registers clocked 935-992 ps after the root; tile registers within 20 ps of them; SRAMs within 85 ps
tile-signoff-eco,2026-12-25,8792f56 (tile RTL 725d984),ptt_tile,ECO and whole sign-off --record,+4.7,0,+5.4,0,0,5780,44032,SIGNOFF PASS: 26 passed; scan_out port buffer added by ECO on the routed database
top-cts-real-a,2026-12-25,f7c8e16 + CTS_BUF_DISTANCE 100 (RTL 03bcc5b),ptt_top,clock tree,-7.4,-120.0,-219.2,,,,,registers 828-1030 ps (SS); west-edge leaf hung from a tap 428 um away; 12798 hold buffers; not routed
top-cts-real-b,2026-12-25,8792f56 (RTL 03bcc5b),ptt_top,clock tree,-0.2,-0.2,-76.6,,,,,late leaves moved to early taps with delay buffers; registers 829-889 ps (SS); 12816 hold buffers
top-grt-b,2026-12-25,8792f56 (RTL 03bcc5b),ptt_top,global route,,,,0,,,,scan_en buffer tree (703 buffers) before routing; 15% adjustment; 6.4 min; 1542431 um; scan shift of all 24 chains passes on this netlist
top-drt-b,2026-12-25,8792f56 (RTL 03bcc5b),ptt_top,detailed route (first pass of several; unfinished at landing),,,,0,43254,,,first pass 2 h 15 min on 8 threads; 24.7 GB; markers on M2 to M7
top-drt-c,2026-12-25,34bf816 (RTL 6aa82d6),ptt_top,detailed route (two passes) and GDS,,,,0,14460,,,router on 12 threads 4 h 23 min; 84% of markers in the west end zone; finish.tcl and GDS merge 2 min
top-signoff-layout,2026-12-25,34bf816 (RTL 6aa82d6),ptt_top,sign-off layout and timing checks (drc power ir not run),-68.6,-3656,-98.1,0,14460,,setup func SS 172 endpoints; hold func FF 3769 endpoints; 190 slew pins; LVS 278 shorts; flat skew 165.9 ps FF 212.1 ps SS; SIGNOFF FAIL: 9 passed, failed routing lvs slack clocks electrical
top-slack-sdc,2026-12-26,0f58915 on the routed top of 34bf816 (RTL 6aa82d6),ptt_top,sign-off slack check with the shift reset bound corrected,-68.6,-3656,-98.1,0,14460,,,output setup in shift passes; 34 of 42 slack items pass (31 before)
top-power-ir,2026-12-26,routed top of 34bf816 (RTL 6aa82d6),ptt_top,sign-off power and ir,,,,,,,,power 288.49 mW at TT passes; static drop 2.076% VDD and 2.001% VSS against 2% fails
top-cts-gates-b,2026-12-26,tree stage on 3_place of top-route-second (RTL 6aa82d6),ptt_top,clock tree and repair,-67.4,-16670,-69.3,,,,,small gated nets without a tree and their gates moved to their registers; HB cells freed for hold; enables -290 ps before repair; axi_clk domain 170 ps late
top-cts-gates-d,2026-12-26,tree stage on 3_place of top-route-second (RTL 6aa82d6),ptt_top,clock tree and repair,-3.3,-33,-53.9,,,,,small gates stay by their enables and hang on register leaf nets; hold TNS -17.7 ns; registers 837 to 979 ps SS
top-cts-gates-e,2026-12-26,tree stage on 3_place of top-route-second (RTL 6aa82d6),ptt_top,clock tree and repair,-2.5,-3.4,-61.8,,,,111514,up to four moved branches a clock net; hold TNS -17.7 ns; 9416 HB cells; 2696 BUFx12 (4055 before); registers 817 to 946 ps SS
top-cts-gates-f,2026-12-26,tree stage on 3_place of top-route-second (RTL 6aa82d6),ptt_top,clock tree and repair,-12.6,-325,-61.8,,,,,e with three HB4 cells on each of the 14 scan hops between clk and axi_clk
top-grt-gates,2026-12-26,tree of top-cts-gates-f (RTL 6aa82d6),ptt_top,global route (not routed in detail),-109.2,-5673,-82.7,0,,,,flat on the router's estimate: FF setup +32.2 hold -68.4 at 1786 (old tree -134.1 at 4098); SS hold -82.7 at 592 (old -123.9 at 1979); skew 191.5 FF 265.6 SS; 1532413 um
top-ir-grid,2026-12-26,placed top of top-route-second (RTL 6aa82d6),ptt_top,drop analysis on placement (OpenROAD),,,,,,,,worst drop 2.08% with M6 10.8 and M7 21.6 um; 1.01% with M6 5.4 and M7 10.8 um; tiles at 9.888 mW each
top-grid-place,2026-12-26,d47b6d5 (RTL 6aa82d6),ptt_top,placement clock tree and global route on the denser grid,-75.1,-15651,-54.5,0,,,,placed +4.9; axi_clk domain 155 ps late after the branch trim; small gates' enables -45 to -55 ps; drop 1.01% on the placed top (OpenROAD)
top-tree-axi,2026-12-26,af7912f (RTL 6aa82d6),ptt_top,clock tree and global route on the placement of top-grid-place,-1.1,-1.06,-54.5,0,,,112072,axi_clk deleted for the tree build; trim offsets -31.2 to +59.5 ps (axi_clk no longer late); x4 gates for 144 table entries; GRT 1534213 um 4 extra rounds; GRT report hold -62.6
top-ladder,2026-12-26,34497df (RTL 6aa82d6),ptt_top,clock tree on the placement of top-grid-place,-1.5,-2.32,-51.2,,,,111607,moved branches share delay ladders at their taps; three trim rounds; offsets -33.3 to +60.2 ps; 29 clock_delay buffers in the west end zone (135 in top-tree-axi); hottest west bin 66.5 to 55.7 um2
top-signoff-full,2026-12-26,routed top of top-route-second (flow 34bf816 RTL 6aa82d6),ptt_top,whole sign-off run (signoff 1.6d),-68.6,-3656,-98.1,,1461,13206,,SIGNOFF FAIL: 21 passed; failed drc (15 rules beyond stock blocks) and record (no row yet); open size routing ir lvs slack clocks electrical; 2 h 54 min on 8 jobs
top-route-third,2026-12-26,34497df (RTL 6aa82d6) routed by the flow of 489baf4,ptt_top,detailed routing (two passes) fill final database and GDS,,,,0,5745,,,router markers 5745 (14460 in top-route-second); 66% west of x 60 um (84%); shorts 802 (2879); 2 h 10 min on 12 threads (4 h 23 min); peak 24.6 GB; wire 1386208 um
top-signoff-third,2026-12-26,routed top of top-route-third (flow 34497df RTL 6aa82d6),ptt_top,sign-off layout and timing groups (--only; signoff 1.6d),-227.5,-3273,-71.9,,4845,13045,,grid macros placement parasitics power pass; ir passes 1.47% VDD 1.17% VSS (row removed); clocks: port registers pass and 124 clock pins over 60 ps slew at TT; lvs 272 shorts; 237 slew pins; deck check stopped after 127 of 586 windows
top-grt-repair,2026-12-26,b7277c4 (RTL 6aa82d6),ptt_top,make grt-top: stamped stages through global route with slew and setup repair,-223.1,-7865,-105.3,0,,,,placement byte-identical to top-grid-place; register paths of clk -16.8 ps at one endpoint; rest in the path-delay group (axi_aresetn to axi_rdata); 76 slew buffers; 449 setup endpoints repaired; GRT 1547259 um; stage 36 min
top-eco-trial,2026-12-26,5f60fe8 flow/top/eco.tcl on the router's output of top-route-third,ptt_top,hold ECO before the router (router not finished),,,-41.6,,,,,2701 HB delay cells; hold -71.9 to -41.6 ps (TNS -27.4 to -7.0 ns) with new nets unwired; 289 endpoints left (256 track input bits); router session stopped for memory
top-route-fourth,2026-12-26,b7277c4 (RTL 6aa82d6),ptt_top,make gds-top on the stamps of make grt-top: detailed routing (two passes) fill final database and GDS,-52.0,-169,-90.8,0,5783,13070,,router markers 5783 (65% west of x 60 um); 2 h 26 min on 12 threads; peak 24.7 GB; wire 1385830 um; sign-off groups: setup -52.0 ps at 9 (func SS) hold -90.8 ps at 608 (SS) and -73.9 ps at 1671 (FF); 155 slew pins; 285 shorts; 4910 rule violations; clocks 135 pins over 60 ps at TT; ir passes
top-eco-first,2026-12-26,5f60fe8 (flow of b7277c4 plus flow/top_eco.mk),ptt_top,hold ECO on the routed top of top-route-fourth with one router pass fill final database and GDS,-52.1,-175,-55.7,,8003,13258,,2939 HB delay cells; sign-off hold func FF -41.4 ps at 272 (was -73.9 at 1671) SS -15.4 at 110 (was -90.8 at 608) shift -55.7 at 139 (SS); setup unchanged; 807 shorts (285 before); router markers 8003 (5783 before); run by hand after eco.tcl (no stamp)
top-signoff-eco,2026-12-27,5e8a69e on the routed top of top-eco-first (flow b7277c4 plus ECO; RTL 6aa82d6),ptt_top,whole sign-off run --record (signoff 1.6d),-52.1,-174.8,-55.7,,702,13258,,SIGNOFF OPEN: 22 passed; open size routing drc lvs slack clocks electrical; routing 7085 violations (3157 in the west window); deck 702 markers of 13 rules (586 of 2926 windows); ir 1.479%; port registers within 42.2 ps of the mean; 3 h 17 min on 8 jobs
tile-rebuild,2026-12-27,5e8a69e (tile RTL 725d984),ptt_tile,make tile from an empty folder (build/ptt_tile_re) through ECO and views; whole sign-off run,+1.1,0,+5.8,,0,5780,39370,SIGNOFF PASS: 27 passed (signoff 1.6d; -D tile_work=build/ptt_tile_re; not recorded); synthesis and LEF byte-identical to tile-signoff-eco; final netlist GDS and timing views differ; router 0 violations after 1 h 53 min on 8 threads beside other runs; wire 212480 um; power 9.886 mW
top-place-west,2026-12-27,this commit (RTL 6aa82d6),ptt_top,placement tree and global route with the west end zone at 60% for global placement,+14.3,,-108.0,0,,,,placed +1.64 ps; window x<60 y240-280 pins 39411 to 24728; curvature table over 68 bins of 10 um (44) hottest 1513 pins (2151); GRT 1601479 um no overflow; slack on the GRT estimate one session both corners (clk group; hold FF at u_cluster_ingress.port_data[461])
top-route-west,2026-12-27,7c96915 (flow of 1108f2a; RTL 6aa82d6),ptt_top,detailed routing (two passes) on the placement of top-place-west,,,,0,3838,,,router markers 3838 (5783 in top-route-fourth); window x<60 y240-280: 764 (3008); west end zone 1857 (3914); spine 1981 (1868); shorts 445 (849); 2 h 19 min on 12 threads; peak 23.4 GB; fill GDS and ECO still running at landing; not signed off
tile-signoff-rebuild,2026-12-27,c1664dc (tile RTL 725d984),ptt_tile,make tile from an empty build folder; whole sign-off run --record,+1.1,0,+5.8,,0,5780,39370,SIGNOFF PASS: 26 passed (signoff 1.6d); same figures as tile-rebuild; router 0 violations after 50 min on 8 threads; wire 212483 um; power 9.886 mW; recorded in runs/signoff.csv
top-size-polarity,2026-12-27,c1664dc (RTL 6aa82d6),ptt_top,synthesis (make synth-top-ci) and sign-off --only size rtl equiv on a netlist database,,,,,,,55857,trial not in the flow: 1496 flip-flops storing the complement remove 2172 inverters (53685 logic cells; size passes) but rtl fails (2283 registers and 188 outputs differ); netlist kept as synthesized
top-tree-insertion,2026-12-27,d3426e3 (RTL 6aa82d6; early tile views),ptt_top,tree stage trials a to k on an early placed top,-2.8,,-70.2,,,,,trial e taken: balancer delay buffers removed and registers wait at the register root; mean late register arrival SS 965.0 to 868.2 ps (FF 615.1 to 566.4); flow tree setup -4.7 hold -74.5; SLVT tree buffers and tiles fed from the trunk no better
top-rebuild,2026-12-27,d3426e3 (RTL 6aa82d6; tile of tile-signoff-rebuild),ptt_top,placement tree stage and global route,+6.7,,-99.6,0,,,60531,placed -1.0 ps (SS ideal clock); tree stage mean late register arrival SS 843.7 FF 552.5 ps; GRT 1596628 um no overflow; slack on the GRT estimate one corner a session (scripts/port_clock.tcl): setup SS +6.7 hold FF -99.6 (scan in) and track inputs -38.6 at FF -89.3 at SS
top-route-rebuild,2026-12-27,d3426e3 (RTL 6aa82d6; tile of tile-signoff-rebuild),ptt_top,detailed routing (two passes) fill final database and GDS on the global route of top-rebuild,,,,0,3659,,,router markers 3659 (3838 in top-route-west); window x<60 y240-280: 809; west end zone 1743; spine 1916; shorts 381; 1 h on 12 threads; peak 23.4 GB; not signed off
top-eco-rebuild,2026-12-27,51d70ba (flow of d3426e3 plus the ECO of 51d70ba; RTL 6aa82d6),ptt_top,hold ECO with one router pass fill final database and GDS on the routed top of top-route-rebuild,-24.0,-85,-81.6,,8704,,,before the ECO setup SS -24.0 hold FF -81.6 (TNS -49.7 ns); 3731 delay cells (2779 SLVT); 266 endpoints left (260 track inputs); router markers 8704 (2534 shorts; 6412 in the spine); 27 min router pass on 12 threads
top-signoff-rebuild,2026-12-27,022aba5 on the routed top of top-eco-rebuild,ptt_top,sign-off --only slack clocks electrical lvs (signoff 1.6d),-37.5,-166.7,-45.5,,,,,setup func SS -37.5 at 13 (inner path); hold func FF -45.5 at 262 TT -38.9 SS -20.9; shift hold -45.9 (FF); slew 21 pins at SS (155 before); lvs 946 shorts (807 before); clocks: port registers 51.2 ps from the mean at SS (limit 44.55; was 42.2) and 937 clock pins over 60 ps at TT (was 139)
handoff-views,2026-12-27,a96c317 on the databases of tile-signoff-rebuild and top-eco-rebuild (RTL 6aa82d6),ptt_top,hand-off views (make views) and flat tile-to-top timing (make tile-top-timing),-27.2,,-17.1,,,,,views in 15 min 45 s; one tile cell in the top GDS with g_tile[8] to g_tile[15] mirrored (FS); tile-to-top worst setup -27.2 ps (func SS; g_tile[2]) and hold -17.1 ps (func FF; g_tile[8]); 29 of 64 position mode and corner figures negative; 5 positions pass; timing models have no AXI arcs; insertion 557.1 to 879.7 ps at SS
bench-probes,2026-12-27,cb6adcd (RTL 6aa82d6),ptt_top and ptt_tile,bench coverage mutants (signoff 1.6d),,,,,,,,second bench with probes: bank read 3 cycles (limit 4) and uncontended result beats 5 cycles (limit 5) in every run; test=node_group 74 cycles an event (limit 56) with 72 results on lane 0: open; coverage and mutants cannot run while it fails (without it top 100%/99.76% and 29 of 30 + 20 of 20; tile 100%/100% and 30 of 30 + 20 of 20)
result-lanes,2026-12-27,c6c1399 (RTL of c6c1399),ptt_top and ptt_tile,bench coverage mutants size (signoff 1.6d),,,,,,,61132,east concentrator shares the four result lanes among its eight inputs (up to four beats a cycle): test=node_group 42 cycles an event (74 before) and test=workload 51; top 100%/99.76% and 29 of 30 + 20 of 20; tile 100%/100% and 30 of 30 + 20 of 20; east stage worst path 641 ps at SS on the unplaced netlist (215 ps slack)
tile-signoff-freeze,2026-12-27,db86753 on the routed tile of tile-rebuild,ptt_tile,whole sign-off run (signoff 1.6d),+1.1,,+5.8,,0,5780.2,39370,SIGNOFF PASS 27 checks with the die-area goal; 20 min on 6 jobs
top-tree-plan,2026-12-27,db86753 (flow of db86753; RTL frozen at db86753; tile of tile-rebuild),ptt_top,synthesis to global route with the tree of flow/top/clock_tree.tcl (make grt-top),-79.2,,-38.9,0,,,72012,trials a to i on the old placement; tree stage 7057 hold buffers skew 121.5 SS 80.2 FF; GRT 1708527 um no overflow 505 hold buffers; port_clock on GRT one corner a session: mean 640.2 SS skew 183.5 SS 128.5 FF track setup -2.9 hold +8.2 SS hold -38.9 FF cluster setup -43.0 SS; flat timing on GRT func SS setup -140.9 (561) hold +2.9 FF hold -13.4 (288); not routed in detail
table-lanes,2026-12-27,26633f7 (RTL of 26633f7),ptt_top and ptt_tile,bench coverage mutants (signoff 1.6d),,,,,,,,curvature table lane probe in every run of the second bench and bench test=table_edges (twelfth run: every entry at both edges of both windows on every lane with non-zero bends and constants); 60 injected single-lane read data faults caught 60 (earlier runs 52); lane 2 entry 37 bit 12 fails test=sectors +probes (8 errors) and passes test=sectors; top 100%/99.76% and 29 of 30 + 20 of 20; tile 100%/100% and 30 of 30 + 20 of 20; S17 RTL fix open
tile-signoff-freeze-s17,2026-12-27,2f36e95 on the routed tile of tile-rebuild,ptt_tile,whole sign-off run (signoff 1.6d),+1.1,,+5.8,,0,5780.2,39370,SIGNOFF PASS 27 checks at the freeze with the registered write decision of the table copies
bench-mutant-reset,2026-12-27,31f224b (RTL of 31f224b),ptt_top,lock design bench coverage mutants (signoff 1.6d),,,,,,,,second bench holds chip enable and write enable of every SRAM low from the fourth clk edge of a core reset until edge 5 of its release; survivor 8 (reset value of the bank write enable in g_bank[1]) caught by test=table_edges +probes; top 100%/99.76% and 30 of 30 + 20 of 20 (29 of 30 by the design's own bench which cannot see it at the ports); mutant planted by hand fails all 12 runs of the second bench and passes all 12 of the design's own
top-scan-order,2026-12-27,0225715 on the placed database of the freeze (RTL 2f36e95),ptt_top,clock tree with its repair (tree stage run through ORFS on 3 threads),-12.41,-42.71,-19.39,,,,,scan chains re-ordered by clock leaf after the tree: 1288 hold cells (272 before scan inputs alone) against 7253 (6138) with the placed order; endpoints for hold repair 1368 against 7609; hold < 0 before repair FF 649 (SI 77) against 2607 (SI 2006) and SS 399 (37) against 1225 (859); SI net HPWL 168270 um against 127606; setup after repair -12.41 / TNS -42.71 against -29.08 / -597.35; hold left 260 track input D pins in both; chain file checked against the database by scripts/check_scan_chains.py; not routed
eco-both-modes,2026-12-27,fe2104a on the routed top of top-route-rebuild (fill removed) and the global routes of top-tree-plan,ptt_top,ECO sessions up to the router and the shift hold step on the global routes (trial sessions; no build),-24.0,-85.1,-50.6,,,,,ECO session timing (new nets without wires): shift hold misses before 692 SS 2325 FF (2336 endpoints) of which 2096 get delay cells; 3849 cells (3731 func-only); after func setup SS -24.0 unchanged; hold func SS -29.6 FF -45.4; shift SS -30.0 at 173 FF -50.6 at 261 with only the track inputs and pointer_stale left (func-only ECO 8 more at FF: axi_wvalid -11.8); global routes: 231 shift cells; shift hold -40.9 to -26.7; func setup -91.0 unchanged; 260 track inputs left; router and sign-off not run
views-axi-arcs,2026-12-27,e3f1235 on the routed top of top-route-rebuild (RTL 6aa82d6; tile of tile-signoff-rebuild),ptt_top,timing models and hand-off SDC (make views at 2 threads),-24.0,,-102.0,,,,,func models now have AXI arcs to clk (80 of 113 axi_ bits as in shift) with axi_clk deleted in the model sessions; worst AXI setup -398.4 hold 637.3 clock-to-output up to 932.9 ps at SS; axi_aresetn setup -676.2 to -649.6 at SS; other 1909 arcs identical; models carry no derates; make check-model-arcs fails on the models of handoff-views; make views 9 min 10 s; slack figures are the func SS model session before the hold ECO
top-route-freeze,2026-12-27,29359eb (RTL frozen at 2f36e95; tile of tile-signoff-freeze),ptt_top,synthesis to GDS: tree and global routes (8 threads); detailed routing to its end (12 threads); ECO with clock sections matched on the routes and hold of both modes,-23.0,,,0,0,,71629,trial on the db86753 global routes: router 0 markers after 8 passes in 38 min on 6 threads; freeze: router 0 markers after 8 passes in 25 min on 12 threads; clock_tune 9 added 3 removed; hold ECO 383 cells 263 left (track inputs); routed and tuned clock skew 172.4 SS 126.1 FF (234.4 / 162.8 on the untuned trial); tree stage 7253 hold cells; global routes case analysis fixed (bcf1bf4)
top-signoff-freeze,2026-12-27,29359eb on the routed top of top-route-freeze,ptt_top,sign-off in three --only runs (signoff 1.6d): layout logic timing; drc; gatesim,-23.2,-207.9,-13.2,,,291792,71629,routing lvs clocks pass (their pending rows removed); slack open: setup -23.2 ps at 32 (SS) hold -13.2 ps at 255 (FF) all track inputs; shift hold -12.0 ps FF; slew 40 pins at SS; ir 1.39%; power 287.2 mW; gatesim passes; flat timing func: SS setup -62.5 (68) into 8 of 16 tiles; FF hold -1.2 (2); skew 172.4 SS 126.2 FF; drc 1 marker (V1.S.2) on 586 of 2926 windows
top-order-route,2026-12-27,f47377b (RTL frozen at 2f36e95; tile of tile-signoff-freeze),ptt_top,tree stage with the chains ordered by clock leaf; global routes; detailed routing to its end (make grt-top drt-top),-31.13,-331.8,5.02,0,0,,71629,tree stage 1288 hold cells (7253 placed order); global routes 275 hold cells and 338 shift hold cells with 1 endpoint left (423 / 168 / 255); router 0 markers after 7 passes in 27 min on 12 threads; 1568513 um; ECO and sign-off not run
top-eco-vt,2026-12-28,7cb935c on the routed top of top-order-route (RTL frozen at 2f36e95; tile of tile-signoff-freeze),ptt_top,ECO (make eco-top): clock sections tuned on the routes; threshold swaps for setup and slew; hold ECO of both modes with a 10 ps setup guard; router to its end (12 threads),-9.62,-22.9,3.07,,0,,71629,ECO timer at SS: setup -31.74 routed / -53.53 tuned / -9.62 after 305 swaps (156 RVT to LVT; 149 LVT to SLVT); slew pins 33 to 8; 556 hold cells with 9 endpoints under the 5 ps margin and none below 0 (the 25 ps guard left 111 track inputs); tune router DRT-1231 once then 0 markers after 4 passes; ECO router 505/51/38/0 in 12 min; stage 65 min
top-signoff-vt,2026-12-28,7cb935c on the final database of top-eco-vt,ptt_top,whole sign-off run (signoff 1.6d; -j 10; 47 min); then --record on the checks of the recorded figures,-11.1,-50.1,1.0,,1,291792,71629,SIGNOFF FAIL: 25 passed; failed clocks (1 clock pin 61.6 ps at TT) and record (old figures); open slack (setup -11.1 ps at 17: concentrator to u_east.out_data) electrical (8 slew pins: 7 clu_* port buffers) drc (1 V1.S.2 on 586 of 2926 windows); hold passes in every mode and corner; track inputs setup +5.5 SS hold +4.0 FF; cluster setup +19.6 hold +5.1 FF; IR 1.45%; power 287.5 mW; flat timing func SS setup -58.2 (113) into 8 tiles; FF hold -6.9 (25) out of 3 tiles; skew 179.4 SS 127.6 FF; SLVT top 9.2%
views-eco-vt,2026-12-28,7cb935c on the final database of top-eco-vt,ptt_top,make views (4 threads) and make tile-top-timing,,,,,,,,views in build/handoff with the model arc check passing (6 models) and one mirrored tile cell; tile-to-top FAIL at 8 of 16 positions: setup into tiles 0 1 3 5 6 12 14 15 at SS (worst -58.2 ps tile 15) and hold out of tiles 3 12 14 at FF in both modes (worst -6.9 ps)
tile-rebuild-25,2026-12-28,a669a9e (RTL of a669a9e; scan swap of 6de405c),ptt_tile,synthesis to GDS ECO and views from an empty folder (make tile),+1.1,,+5.8,0,0,5780.2,39370,scan swap connected 54 test enables and left none; 75 min; figures equal to tile-signoff-freeze
tile-signoff-25,2026-12-28,a669a9e on the tile of tile-rebuild-25,ptt_tile,whole sign-off run (signoff 1.6d; -j 3; 44 min),+1.1,,+5.8,,0,5780.2,39370,SIGNOFF PASS 28 checks; record check passes (every figure equal to the freeze build's)
bench-start-25,2026-12-28,21ce3fe (RTL of a669a9e),ptt_top,lock design bench coverage mutants (signoff 1.6d),,,,,,,,test=hold adds the cases of the start test after an older-numbered group (one group of sector 5 numbered 36 back; three of sector 12 numbered behind the furthest) with a res_end deadline of 177 cycles; fails on the bank control of 6de405c (event 86: no res_end within 177 cycles) and passes on a669a9e (35 to 43 cycles); top 100%/99.76% and 30 of 30 + 20 of 20; bench_cycles_per_event 51
top-rebuild-25,2026-12-28,a669a9e (RTL of a669a9e; tile of tile-rebuild-25),ptt_top,synthesis to the ECO's final database from an empty folder (make eco-top; router 12 threads),-37.9,-2653.5,-13.5,0,0,,72424,FLW-0903 connected 1053 test enables and left 1 (the AXI gate on test_mode); tree stage 1160 hold buffers; GRT no overflow 1768484 um 232 hold and 94 shift cells 260 track inputs left; router 0 markers 1572603 um in 31 min; ECO timer setup -55.8 to -37.9 after 366 swaps; 403 hold cells and 261 track input registers refused (window narrower than one cell); ECO router 0 markers after 4 passes; check-capture passes on final.v
top-signoff-25,2026-12-28,a669a9e on the final database of top-rebuild-25,ptt_top,whole sign-off run (signoff 1.6d; -j 10; 78 min); then --record on the checks of the recorded figures,-37.7,-2656.5,-14.4,,2,291792,72424,SIGNOFF FAIL: 25 passed; failed record (earlier build's figures); open slack (setup -37.7 at 128; hold FF -13.4 func at 257 and -14.4 shift at 260 track inputs) electrical (8 slew pins) clocks (3 pins 94.1 ps at TT; port skew 52.3 ps) drc (2 V1.S.2 on 586 windows); 81760 placed cells; IR 1.52%; power 287.6 mW; clock skew 118.8 ps; flat timing func SS setup -39.6 (390) into 7 tiles; FF hold -2.1 (2); skew 159.1 SS 117.9 FF; SLVT top 9.6%
views-25,2026-12-28,a669a9e on the final database of top-rebuild-25,ptt_top,make views (4 threads) and make tile-top-timing,,,,,,,,model arc check passes (6 models) and one mirrored tile cell; tile-to-top FAIL at 8 of 16 positions: setup into tiles 0 1 6 9 11 12 15 at SS (worst -39.6 ps tile 1) and hold out of tile 3 at FF in both modes (-0.7 ps)
tile-rebuild-ports,2026-12-29,7c56509 (RTL of a669a9e),ptt_tile,synthesis to GDS ECO and views from an empty folder (make tile),+1.1,,+5.8,0,0,5780.2,39370,71 min; figures equal to tile-rebuild-25
tile-signoff-ports,2026-12-29,7c56509 on the tile of tile-rebuild-ports,ptt_tile,whole sign-off run (signoff 1.6d; -j 3; 31 min),+1.1,,+5.8,,0,5780.2,39370,SIGNOFF PASS 28 checks; record check passes (every figure equal to tile-signoff-25)
top-eco-ports,2026-12-29,7c56509 (RTL of a669a9e; tile of tile-rebuild-ports),ptt_top,synthesis to the ECO's final database from an empty folder (make eco-top; router 12 threads),-36.1,,+0.4,0,0,,72424,176 min; every stage to the router equal to top-rebuild-25 (1160 tree hold buffers; 232 and 94 GRT cells; router 0 markers 1572603 um); ECO clock leaves: port registers 58.0 ps worst offset after the tuning session and 38.3 ps after the second swaps; 4 clock nets split; 44 skew buffers at 34 leaves; 780 threshold steps on 526 track input cells; ECO timer setup +5.37 ps after the swaps; 625 hold cells (273 of them HB4xp67 RVT) and 2 off the setup path; 51 endpoints listed under margin (worst u_east.out_data[5] -10.4 ps before routing); ECO router 0 markers; check-capture passes on final.v
top-signoff-ports,2026-12-29,7c56509 on the final database of top-eco-ports,ptt_top,whole sign-off run with --record (signoff 1.6d; -j 10; 55 min),-36.1,-5772,+0.4,,2,291792,72424,SIGNOFF FAIL: 25 passed; failed clocks only on its pending row (every clock item passes: port skew 38.3 ps; clock pin slew 49.9 ps); open slack (setup -36.1 at 258 track input registers; hold passes: +0.4 func +0.8 shift at FF) electrical (8 slew pins as before) drc (2 V1.S.2 as before); 82030 placed cells; IR 1.52%; power 288.0 mW; clock skew 123.0 ps
views-ports,2026-12-29,7c56509 on the final database of top-eco-ports,ptt_top,make views (4 threads) and make tile-top-timing,,,,,,,,views rc 0 in 14 min; tile-to-top FAIL at 7 of 16 positions: setup into tiles 0 1 6 9 11 12 15 at SS (worst -40.5 ps tile 1); hold passes at every position (worst +5.8 ps out of tile 3 at FF)
flat-ports,2026-12-29,7c56509 on the sign-off outputs of top-signoff-ports and tile-signoff-ports,ptt_top,make flat-timing (-j 2) and make check-targets,-52.9,,+0.9,,,,,flat func SS setup -52.9 ps at 279 endpoints; hold passes (worst +0.9 ps FF); skew 169.3 ps SS and 120.2 ps FF (limit 100); boundary 7 negative of 64 (worst -40.5 ps); check-targets passes: SLVT top 9.8% tile 17.4%; channels 10.26 um
tile-rebuild-cost,2026-12-30,7c56509 flow stages (RTL of a669a9e),ptt_tile,synthesis to GDS ECO and views from an empty folder (make tile),,,,0,,5780.2,39370,79 min; SIGNOFF PASS in tile-signoff-cost
tile-signoff-cost,2026-12-30,13fc6b2 on the tile of tile-rebuild-cost,ptt_tile,whole sign-off run (signoff 1.6d; -j 3),,,,,,5780.2,39370,SIGNOFF PASS 28 checks; synth cells and cell area equal to tile-signoff-ports (other figures not compared)
top-eco-cost,2026-12-30,8bf18ba (trial 3; trials 1 and 2 at b0a7153 and its edits) on the router output of the 7c56509 stages,ptt_top,ECO session before its router (stopped; not routed; not signed off),,,-6.6 (ECO timer FF before routing),0,,,72424,stages to the router equal to top-eco-ports (232 and 94 GRT cells; router 0 violations 1572603 um); DRC markers found at ICGx8DC CLK pin cuts (20.6 nm); trial 3 (Liberty prices; SLVT; 2 ps margin and guard; pairs): 938 delay cells; 227 endpoints left of which 219 track input registers (worst -6.63 ps FF by the ECO timer before routing); see runs/top-eco-cost.rst
