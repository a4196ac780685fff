# Tulle-PTT

Tulle-PTT is the preshower charged-track tag of a Level-1 electron trigger
correlator, built as an ASAP7 hard macro at 1.122 GHz (891 ps). Each bunch
crossing it takes up to 128 tracks on four 64-bit lanes and the preshower
strip clusters on four 128-bit lanes, extrapolates every track to the
preshower plane, and tags it with the cluster of smallest residual inside
its window. Two copies on the correlator alternate crossings, so each
accepts one event every 56 cycles. The design is one sector tile
(`ptt_tile`), hardened once and placed sixteen times with the lower row
mirrored, and a top (`ptt_top`) with the track front end, sixteen
`fakeram_256x128` cluster banks, the merge and concentration network and
an AXI4-Lite register file.

![The routed top, 768.1 x 379.9 um: M2 and M3 from its GDS with the tile's GDS merged](doc/images/ptt_top_routed.png)

The picture is the routed top after its ECO (run top-eco-ports, commit
7c56509), drawn from its GDS by `scripts/gds_picture.py`: the sixteen
tiles, the SRAMs (white) in the spine, and the west end zone at the left.

## Status

Both levels were built from an empty folder at commit 7c56509 (runs
tile-rebuild-ports and top-eco-ports). It holds three repairs (the start
test after an older-numbered group, the AXI side's view of the core reset
and the scan swap of clock gate test enables) and the ECO steps for the
port registers, the clock leaves and the track inputs. Each level had a
whole sign-off run. The tile passed (SIGNOFF PASS, 28 checks, run
tile-signoff-ports), with every figure equal to that of the freeze build,
and passed again when rebuilt from an empty folder on 2026-12-30 (run
tile-signoff-cost, SIGNOFF PASS, 28 checks).
The top is not signed off: its run ends SIGNOFF FAIL (run
top-signoff-ports). Of its checks, 25 pass, among them routing with no
violation, LVS, IR drop, power, equivalence, the bench, coverage, mutants
and the netlist simulations. Hold passes in both modes at every corner,
and every clock item passes (port register skew 38.3 ps, clock pin slew
49.9 ps at TT). The clocks check itself failed only because its pending
row was still listed, and the row was removed after the run. Setup misses
by 36.1 ps at 258 track input registers, where the hold ECO's RVT delay
cells take more at SS than its cost table counts. 8 pins exceed the slew
limit and the deck finds 2 markers, as in the layout of run
top-signoff-25. `signoff/pending` gives each with its cause. The setup
figure is not yet back to that of the earlier build of run
top-signoff-vt (-11.1 ps at 17 endpoints), nor the DRC count (1 marker).
The run's figures were written to `runs/signoff.csv` with `--record`.

The flow at HEAD is not the one that made this layout: since commit
13fc6b2 the ECO stage of `make eco-top` prices each delay cell from the
Liberty tables at the slew and load of its pin, gives the track input
registers SLVT delay cells only with a hold margin and setup guard of 2 ps,
and lays V1 blockages round the clock gate pin cuts at the two listed DRC
markers (run top-eco-cost, `runs/top-eco-cost.rst`). On the same routed
database, rebuilt from an empty folder, that ECO left 219 track input
registers up to 6.6 ps short of hold at FF by its own timer, with setup
met, so it was stopped before its router and no new layout was signed
off. The last finished layout is therefore the one of commit 7c56509 (runs
top-eco-ports and top-signoff-ports), whose figures the table gives;
checking out 7c56509 rebuilds it. Every ECO step at HEAD runs in the ECO
stage of `make eco-top`, and none is set aside.
Figures come from the run and commit named in each row; `runs/runs.csv`
lists every run and `runs/history.md` the earlier status and pictures.

| Target | Requirement | Current figure | Run, commit |
|---|---|---|---|
| setup, SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 891 ps | tile +1.1 ps; top -36.1 ps at 258 endpoints, all track input registers (trk_data[157] to input_word[157]) | tile-signoff-ports; top-signoff-ports, 7c56509 |
| hold, FF, 8 ps uncertainty | slack >= 0 | tile +5.8 ps; top +0.4 ps func and +0.8 ps shift at FF; func +2.4 ps at SS and +7.8 ps at TT, shift +2.7 ps and +7.8 ps | tile-signoff-ports; top-signoff-ports |
| skew across the hierarchy | at most 100 ps | miss: 169.3 ps at SS, 120.2 ps at FF (flat, tile registers at pin plus insertion), against 159.1 and 117.9 ps in top-signoff-25; sign-off's clock skew 123.0 ps | top-signoff-ports (`make flat-timing`) |
| track inputs, 580 ps in and out | slack >= 0 | miss: setup -36.1 ps at SS; hold +3.6 ps at FF (+4.1 ps in shift) and +45.0 ps at SS | top-signoff-ports |
| cluster inputs, 400 ps | slack >= 0 | setup +5.8 ps at SS, hold +5.2 ps at FF and +2.4 ps at SS | top-signoff-ports |
| event rate | at most 56 cycles an event | 51 cycles (`test=workload`); 42 cycles with every result of an event in one lane group (`test=node_group`) | top-signoff-ports (bench) |
| bank read to comparator input | at most 4 cycles | 3 cycles on every read | bench-probes (second bench, every run) |
| tile result port to output port | at most 5 cycles | 5 cycles without contention | bench-probes |
| tile outline and utilization | about 1:2, 58% | 69.228 x 137.970 um; 57.8% placed, 62.7% final | tile-signoff-rebuild |
| top outline and channels | about 2:1, channels at most 12 um | 768.096 x 379.890 um, channels 10.26 um | `make check-targets` on top-signoff-ports |
| cells | tile about 26,000, top about 18,000 | tile 39,370 synthesized at 12 rows (its lowest setting); top 72,424 (size passes, ceiling 112,000), 82,030 placed; 657,492 over all levels | tile-signoff-ports; top-signoff-ports |
| detailed routing | no violation | router: no marker (ECO's router after 3 passes); sign-off's routing check: no violation | top-eco-ports; top-signoff-ports |
| DRC deck | nothing beyond a stock block's classes | 2 markers (V1.S.2), the same two as in top-signoff-25 | top-signoff-ports |
| one tile GDS, lower row mirrored | top LVS passes | one tile cell, `g_tile[8]` to `g_tile[15]` mirrored; top LVS passes | views-ports; top-signoff-ports |
| SLVT share | at most 28% of cells | tile 17.4%; top 9.8% | `make check-targets` on top-signoff-ports |
| static IR drop | 3% a rail: 1% tile, 2% top | tile 0.19%; top 1.52% (10.6 mV, static, the SRAMs' power as the configuration states it) | tile-signoff-ports; top-signoff-ports |
| tile-to-top timing at every position | positive slack | miss at 7 of 16 positions, all by setup into tiles 0, 1, 6, 9, 11, 12 and 15 at SS (worst -40.5 ps, tile 1); hold passes at every position | views-ports (`make tile-top-timing`) |
| clock pin slew at TT | at most 60 ps | tile 32 ps; top 49.9 ps | tile-signoff-ports; top-signoff-ports |
| port register skew | at most 44.55 ps | top 38.3 ps at SS | top-signoff-ports |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | top 100% and 99.76%, 30 of 30 and 20 of 20; tile 100% and 100%, 30 of 30 and 20 of 20 | top-signoff-ports; tile-signoff-ports |

Closed:

* The tile, signed off again on the RTL of a669a9e; its flow repeats
  exactly from an empty folder.
* The RTL at full size and its bench, coverage and mutants, with the fixed
  latencies, each extrapolator lane's table reads and the SRAM enables
  under reset checked in every run of a second bench.
* The three repairs. The start test after an older-numbered group:
  matching starts once the sector's furthest group number is at or after
  the event, so a group numbered behind the previous ones no longer holds
  an event back (bench `test=hold`, which fails on the bank control of
  6de405c). The AXI side's view of the core reset: the AXI side takes the
  core reset from a `clk` register behind the synchronizer and decides
  each read answer in one register (`make check-reset-view`, which fails
  on the RTL of 6de405c). The scan swap of clock gate test enables: the
  flow moves to `scan_en` only the clock gate test enables that synthesis
  tied low, so the AXI gate stays on `test_mode` and `axi_clk` equals
  `clk` in capture (`make check-capture`, which fails with the scan swap
  of 3e26603, passes on the final netlists of runs top-rebuild-25 and top-eco-ports). The
  Interface Datasheet and the Specification state the AXI readies' figure
  of three `clk` cycles and the start rule.
* The top's clock tree as a designed structure, built by the project's
  own script, with each region's section matched again on the routed wires
  and the scan chains ordered by clock leaf. The ECO's leaf steps hold
  the port register group within the skew limit (38.3 ps) and every clock
  pin within the slew limit, and put every cell of the track input paths
  at SLVT.
* Hold at every corner in both modes on the top (run top-signoff-ports).
* Detailed routing of the top to the router's end, with no marker, and
  LVS with no short.
* The hand-off views (`make views`) and the tile-to-top timing report
  (`make tile-top-timing`), built on the routed top of run top-eco-ports
  (run views-ports). The figures of the integration notes are still those
  of run views-25, on the layout of run top-rebuild-25, except where a
  note names run views-ports.

Open:

* Setup at SS at 258 track input registers (-36.1 ps, layout of
  7c56509). The hold ECO put RVT delay cells (HB4xp67, 273 of them) on
  these paths, and its cost table counted them at 77 ps at SS where they
  take 107 ps. The ECO at HEAD prices each cell from the Liberty tables,
  but on this layout the track window is too narrow for both: every SLVT
  delay cell costs about 2.3 ps at SS for each ps it gives at FF, and 219
  registers then stay up to 6.6 ps short of hold (run top-eco-cost). The
  window itself (the path from the input buffer to the register) must
  widen. The earlier build's figure (-11.1 ps at 17 endpoints) is not
  reached. The east merge's crossing passes.
* 8 slew pins (5 first buffers of `clu_*` inputs under the south tile row,
  2 long wires to the banks' `lost_pulse` registers, one AND2 input) and 2
  DRC markers (V1.S.2), the same as on the layout of run top-signoff-25.
  Both markers are the router's access via on the CLK pin of an ICGx8DC
  clock gate, 20.6 nm corner to corner from a V1 cut of the cell's own
  layout. The ECO at HEAD lays V1 blockages there for the router's repair
  passes (`flow/top/eco_drc.tcl`); no finished route has tested it.
* The skew across the hierarchy and the tile-to-top timing at 7
  positions, all by setup into a tile at SS (worst -40.5 ps, run
  views-ports), which sign-off, timing the tiles by their Liberty model,
  does not see. Both are slightly worse than on the layout of run
  top-signoff-25: flat timing gives 169.3 ps of skew at SS (159.1 before)
  and setup -52.9 ps at 279 endpoints (-39.6 ps before), and the worst
  tile-to-top setup is -40.5 ps (-39.6 ps before, at 8 positions). Hold
  passes flat at both corners (+0.9 ps at FF).
* The global-route hold repair still chooses RVT delay cells on the track
  input paths, so the window there depends on placement until the ECO's
  threshold step, and its shift-mode step still prices delay cells by the
  fixed table of `flow/top/hold_cells.tcl`. Neither was changed, so that
  the router's output of 7c56509 repeated and the markers could be found
  on it.
* The AXI reset synchronizer's output (`axi_hold`) reaches the AXI
  channel registers as data through the masked handshakes. By reasoning
  alone, and with no test, this is harmless: those registers take the
  synchronous reset from the plain stages while the ports are masked, and
  the write to the core is decided once in `u_regs`. `make
  check-reset-view` covers the core reset only.
* `make signoff` end to end from an empty folder, and release 1.0.

## RTL

The RTL was frozen at commit 2f36e95, which holds the curvature table's
copies (a8491a8, review finding S10), the shared result lanes (c6c1399,
finding S15) and the copies' registered write decision (38c9fc4, finding
S17). Commit a669a9e adds two RTL repairs (the start test after an
older-numbered group and the AXI side's view of the core reset). Both
levels of runs tile-rebuild-ports and top-eco-ports are built on that RTL
with the flow of 7c56509. The outlines are
those of the freeze, and sign-off bounds the die area by them.

| Level | Die (um) | Die area goal (um2) |
|---|---|---|
| `ptt_tile` | 69.228 x 137.970 | 9,552 |
| `ptt_top` | 768.096 x 379.890 | 291,800 |

Later RTL changes need a reason from a report, a review or a failing test.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | specification: units, pipeline, clocks and the top's clock tree, resets, memories, floorplan, power |
| `doc/interface.rst` | ports, word formats, register map, resets, contention outcomes |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | integration notes: outline, pins, supplies, clock insertion, resets, budgets and timing models, scan, two copies on one ASIC |
| `runs/` | table of runs, records of the runs that decided something, and the earlier status (`runs/history.md`) |

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), OpenSTA (`sta`), Verilator,
Icarus Verilog, KLayout with its Python module, ImageMagick (`convert`) and
Python 3.11. The ASAP7 platform of OpenROAD-flow-scripts is used as
installed, with `$FLOW_HOME` pointing at its `flow` folder.

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's self-test, the self-test of the stage stamps, the core
reset check, the bench with coverage and mutants at both levels, the
four-state run, the tile flow through global placement with its floorplan
check, the capture simulation of the AXI clock on the stand-in top, and
`signoff run --early` on both levels. Other targets:

| Target | Result |
|---|---|
| `make tile` | tile to GDS, ECO and views at three corners, `build/ptt_tile/` |
| `make place-top` | top synthesis and placement on the tile views, `build/ptt_top/` |
| `make cts-top grt-top drt-top route-top gds-top` | the top's clock tree (`flow/top/clock_tree.tcl`), global and detailed routing, fill, and final database and GDS with the tile's GDS merged |
| `make eco-top` | on the router's output (`flow/top_eco.mk`): each clock region's section matched on the extracted routes, threshold swaps for setup and slew, the hold ECO of both modes, the router to its end after the tuning and after the hold cells, then fill, final database and GDS in `build/ptt_top/eco/final.*`, which sign-off and the project's scripts read |
| `make signoff` | both levels to GDS stage by stage, `signoff run` on each, the project's scripts, the hand-off views and the tile-to-top report; fails if either run ends SIGNOFF FAIL or ERROR (SIGNOFF OPEN exits 0). Started again after a stop, it goes on at the first stage whose stamp does not hold; `make signoff-clean` first rebuilds from nothing |
| `make stage-drop STAGE_NAME=top-drt` | drops one stage's stamp, so that the stage runs again |
| `make check-tile-floorplan check-top-floorplan` | floorplan and scan targets of each level |
| `make signoff-scripts` | flat timing, skew and the targets that `signoff` does not measure, on the full sign-off outputs |
| `make views` | hand-off views in `build/handoff/` (GDS, netlists, LEF, Liberty at SS, TT and FF, SPEF, SDC, scan chains) from the final databases, `make check-tile-gds` on the top GDS and `make check-model-arcs` on the timing models (`flow/views.mk`) |
| `make tile-top-timing` | flat slack of every path between each tile and the top, by tile position, both modes at SS and FF, from the hand-off views; fails on a negative or missing figure |
| `scripts/scan_shift/run.sh` | scan shift simulation of a netlist's chains |
| `make check-capture NETLIST=build/ptt_top/eco/final.v` | capture simulation (`test_mode` 1, `scan_en` 0) of the AXI clock gate and its tree in a top netlist after the scan swap; fails unless every `clk` edge reaches every AXI clock net, with the phase at 0 and at 1 |
| `make check-reset-view` | structural check of the elaborated top: the core reset synchronizers drive only their first plain stage and port masks, and one register bit decides both the read response and the zeroing of the read data |

`build/` is a link to a folder under `/var/cache`, made by hand, so that a
clean checkout starts empty. Each stage of the tile and top flows, and each
level's sign-off run in `make signoff`, is stamped by the content of its
inputs (`flow/stage.mk`, `scripts/stage.py`), not by file dates, so a
checkout laid anew next to a kept build folder goes on where the last run
stopped, and an empty build folder rebuilds everything.
