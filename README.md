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

The picture is the routed top after its ECO (run top-eco-vt, flow of
7cb935c), drawn from its GDS by `scripts/gds_picture.py`: the sixteen
tiles, the SRAMs (white) in the spine, and the west end zone at the left.

## Status

The tile passed a whole sign-off run (SIGNOFF PASS, 27 checks) at the
freeze commit (run tile-signoff-freeze). The top is not signed off: its
whole sign-off run on the routed top of the frozen RTL (run
top-signoff-vt, flow of 7cb935c) ends SIGNOFF FAIL. Of its checks, 25 pass,
among them routing with no violation, LVS, drop, power, hold in both modes
at every corner and the netlist simulations. Setup misses by 11.1 ps at 17
endpoints, 8 pins exceed the slew limit, one clock pin exceeds the clock
slew limit at TT and the deck finds one marker; `signoff/pending` gives
each with its cause. The run also failed its record check, since
`runs/signoff.csv` held an older build's figures; they were recorded again
afterwards (run top-signoff-vt). The hand-off views of that database were
written again at c085182, which corrects the models' clock insertion (run
views-eco-vt). Figures come from the run and commit named
in each row; `runs/runs.csv` lists every run and `runs/history.md` the
earlier status and pictures.

| Target | Requirement | Current figure | Run, commit |
|---|---|---|---|
| setup, SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 891 ps | tile +1.1 ps; top -11.1 ps at 17 endpoints (concentrator to east merge; -23.2 ps at 32 on the freeze build) | tile-signoff-freeze; top-signoff-vt, 7cb935c |
| hold, FF, 8 ps uncertainty | slack >= 0 | tile +5.8 ps; top +1.0 ps, every mode and corner (-13.2 ps at 255 track inputs on the freeze build) | tile-signoff-freeze; top-signoff-vt |
| skew across the hierarchy | at most 100 ps | miss: 179.4 ps at SS, 127.6 ps at FF (flat, tile registers at pin plus insertion); sign-off's clock skew 148.2 ps | top-signoff-vt (`make flat-timing`) |
| track inputs, 580 ps in and out | slack >= 0 | setup +5.5 ps at SS, hold +4.0 ps at FF and +30.5 ps at SS | top-signoff-vt |
| cluster inputs, 400 ps | slack >= 0 | setup +19.6 ps at SS, hold +5.1 ps at FF and +8.8 ps at SS | top-signoff-vt |
| event rate | at most 56 cycles an event | 51 cycles (`test=workload`); 42 cycles with every result of an event in one lane group (`test=node_group`) | result-lanes, c6c1399 |
| bank read to comparator input | at most 4 cycles | 3 cycles on every read | bench-probes (second bench, every run) |
| tile result port to output port | at most 5 cycles | 5 cycles without contention | bench-probes |
| tile outline and utilization | about 1:2, 58% | 69.228 x 137.970 um; 57.8% placed, 62.7% final | tile-signoff-rebuild |
| top outline and channels | about 2:1, channels at most 12 um | 768.096 x 379.890 um, channels 10.26 um | `make check-targets` on top-signoff-vt |
| cells | tile about 26,000, top about 18,000 | tile 39,370 synthesized at 12 rows (its lowest setting); top 71,629 at the freeze (size passes, ceiling 112,000), 81,719 placed; 656,661 over all levels | tile-signoff-freeze; top-signoff-vt |
| detailed routing | no violation | router: no marker (ECO's router after 4 passes); sign-off's routing check: no violation | top-eco-vt; top-signoff-vt |
| DRC deck | nothing beyond a stock block's classes | 1 marker (V1.S.2) on a draw of 586 of 2,926 windows | top-signoff-vt |
| one tile GDS, lower row mirrored | top LVS passes | one tile cell, `g_tile[8]` to `g_tile[15]` mirrored; top LVS passes | views-eco-vt; top-signoff-vt |
| SLVT share | at most 28% of cells | tile 17.4%; top 9.2% | `make check-targets` on top-signoff-vt |
| static IR drop | 3% a rail: 1% tile, 2% top | tile 0.19%; top 1.45% (10.2 mV, static, the SRAMs' power as the configuration states it) | tile-signoff-rebuild; top-signoff-vt |
| tile-to-top timing at every position | positive slack | miss at 8 of 16 positions: setup into all 8 at SS (worst -58.2 ps, tile 15), hold out of 3 at FF in both modes (worst -6.9 ps) | views-eco-vt (`make tile-top-timing`) |
| clock pin slew at TT | at most 60 ps | tile 32 ps; top 61.6 ps at 1 of 21,027 pins (55.8 ps on the freeze build) | tile-signoff-freeze; top-signoff-vt |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | top 100% and 99.76%, 30 of 30 and 20 of 20 (29 of 30 by the design's own bench, which cannot see the survivor at the ports); tile 100% and 100%, 30 of 30 and 20 of 20 | bench-mutant-reset, 97ac821; result-lanes |

Closed:

* The tile, signed off; its flow repeats exactly from an empty folder.
* The RTL at full size, frozen at 2f36e95, and its bench, coverage and
  mutants, with the fixed latencies, each extrapolator lane's table reads
  and the SRAM enables under reset checked in every run of a second bench.
* The top's clock tree as a designed structure, built by the project's
  own script, with each region's section matched again on the routed wires
  and the scan chains ordered by clock leaf.
* Detailed routing of the top to the router's end, with no marker, and
  LVS with no short.
* Hold of both modes at every corner, the track input window (review
  finding S11) included: repaired on the global routes and in the routed
  ECO, whose router runs to its end.
* The hand-off views (`make views`), the integration notes and the
  tile-to-top timing report (`make tile-top-timing`), built on the routed
  top of run top-eco-vt (run views-eco-vt); the models' clock insertion
  now counts the tiles' own trees, which the model writer left out at FF.

Open:

* Setup at SS at 17 endpoints (-11.1 ps), from the concentrator of column
  4 to the east merge on column 7's tree, every cell on it SLVT.
* 8 slew pins: 7 are the first buffers of `clu_*` inputs, whose ports lie
  under the south tile row; one clock pin at 61.6 ps at TT; one DRC marker
  (V1.S.2).
* The skew across the hierarchy (179.4 ps at SS), and the tile-to-top
  timing at 8 positions: flat timing finds setup misses into the tiles
  (worst -58.2 ps) where sign-off, which times the tiles by their Liberty
  model, finds none. On the worst path the model's scalar setup check
  reads 79.8 ps less than the flat path: 34.7 ps of derates on the tile's
  own paths, and 45.1 ps mostly from the slow slew (169.5 ps) that the top
  brings to the tile pin; with a 25 ps slew there the flat path gains 34.1
  ps (run top-eco-vt).
* `make signoff` end to end from an empty folder, and release 1.0.

## RTL freeze

The RTL is frozen at commit 2f36e95, which holds the curvature table's
copies (a8491a8, review finding S10), the shared result lanes (c6c1399,
finding S15) and the copies' registered write decision (38c9fc4, finding
S17). The top of run top-eco-vt is built on it. The outlines are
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
