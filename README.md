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

The picture is the routed top of run top-rebuild after its ECO (flow of
51d70ba, RTL of 6aa82d6), drawn from its GDS by `scripts/gds_picture.py`:
the sixteen tiles, the SRAMs (white) in the spine, and the west end zone
at the left. The top built this session on the new RTL and clock tree
(run top-tree-plan) is not yet routed in detail.

## Status

The tile passed a whole sign-off run (SIGNOFF PASS, 26 checks, run
tile-signoff-rebuild at commit c1664dc) and again at the freeze commit
(run tile-signoff-freeze, 27 checks with the die-area goal). The top is not signed off: its last whole run was
SIGNOFF OPEN (run top-signoff-eco), and what stays open is listed in
`signoff/pending`. Figures below come from the commit and run named in
each row; `runs/runs.csv` lists every run and `runs/history.md` the
earlier status and pictures.

| Target | Requirement | Current figure | Run, commit |
|---|---|---|---|
| setup, SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 891 ps | tile +1.1 ps; top -79.2 ps on the global routes of the new build (into `g_tile[0]`), routed top of the old build -37.5 ps | tile-signoff-freeze; top-tree-plan, db86753 (global routes, one corner a session); top-rebuild |
| hold, FF, 8 ps uncertainty | slack >= 0 | tile +5.8 ps; top -38.9 ps on the global routes (track inputs), routed top of the old build -45.5 ps | tile-signoff-freeze; top-tree-plan; top-rebuild |
| skew across the hierarchy | at most 100 ps | miss: 183.5 ps at SS and 128.5 ps at FF on the global routes (121.5 and 80.2 ps at the tree stage), against 342.7 ps at SS on the old tree | top-tree-plan; top-rebuild |
| track inputs, 580 ps in and out | slack >= 0 | setup -2.9 ps and hold +8.2 ps at SS, hold -38.9 ps at FF, on the global routes (old tree: a window of about 18 ps at SS) | top-tree-plan |
| cluster inputs, 400 ps | slack >= 0 | setup -43.0 ps at SS on the global routes | top-tree-plan |
| event rate | at most 56 cycles an event | 51 cycles (`test=workload`); 42 cycles with every result of an event in one lane group (`test=node_group`, 74 before the result lanes were shared) | result-lanes, c6c1399 |
| bank read to comparator input | at most 4 cycles | 3 cycles on every read | bench-probes (second bench, every run) |
| tile result port to output port | at most 5 cycles | 5 cycles without contention | bench-probes |
| tile outline and utilization | about 1:2, 58% | 69.228 x 137.970 um; 57.8% placed, 62.7% final | tile-signoff-rebuild |
| top outline and channels | about 2:1, channels at most 12 um | 768.096 x 379.890 um, channels 10.26 um | `make check-top-floorplan` |
| cells | tile about 26,000, top about 18,000 | tile 39,370 synthesized at 12 rows (its lowest setting); top 71,629 at the freeze (72,012 at db86753, the build of this session; size passes, ceiling 112,000) | tile-signoff-freeze; 38c9fc4; top-tree-plan |
| SLVT share | at most 28% of cells | tile 17.4%; top 8.1% (routed top of top-eco-first) | `make check-targets` |
| static IR drop | 3% a rail: 1% tile, 2% top | tile 0.19%; top 1.47% (VDD) | tile-signoff-rebuild; top-route-third |
| one tile GDS, lower row mirrored | top LVS passes | one tile cell, `g_tile[8]` to `g_tile[15]` mirrored; top LVS: 946 shorts (open) | handoff-views; top-rebuild |
| tile-to-top timing at every position | positive slack | miss: on the global routes of the new build, setup into every tile at SS (-22.4 to -140.9 ps) and hold at 5 positions at FF (worst -12.2 ps); 12 of 16 positions on the routed old build | top-tree-plan (flat timing); handoff-views |
| clock pin slew at TT | at most 60 ps | tile 32 ps; top: 937 pins over on the routed old build, not yet measured on the new tree | tile-signoff-freeze; top-rebuild |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | top 100% and 99.76%, 29 of 30 and 20 of 20; tile 100% and 100%, 30 of 30 and 20 of 20 | result-lanes, c6c1399 |

Closed:

* The tile, signed off; its flow repeats exactly from an empty folder.
* The RTL at full size, with the curvature table in one copy for each
  reader (commit a8491a8) and the result lanes shared at the east
  concentrator (commit c6c1399, 42 cycles an event in the worst lane
  group), the copies written from one registered decision (38c9fc4), and
  its bench, coverage and mutants, with the fixed latencies and each
  extrapolator lane's table reads checked in every run of a second bench
  (runs bench-probes and table-lanes).
* The top's clock tree as a designed structure, built by the project's
  own script with `clk` in the middle of the north edge (its figures are
  open, below).
* The hand-off views (`make views`), the integration notes and the
  tile-to-top timing report (`make tile-top-timing`), with AXI arcs in the
  top's timing models (run views-axi-arcs).

Open:

* The top is not routed in detail or signed off on the new RTL and tree:
  this session built it through global routing (no overflow, 1,708,527 um)
  to judge the tree, with the figures above.
* The top must be built again on the freeze commit 2f36e95 (the copies'
  registered write decision came after this session's build).
* The tree's aims: skew across the hierarchy 183.5 ps at SS on the global
  routes against 100 ps, and hold repair after the tree 7,057 buffers, not
  the hundreds aimed at (the sections' overshoot of up to 42 ps is trimmed
  in the flow since the build).
* Shift-mode hold is now repaired on the global routes and in the routed
  ECO, both reading the two modes, and the ECO's router runs to its own
  end. Both were tried on older databases only (run eco-both-modes); no
  build has run them, nor the router.
* The port budgets: the timer gives a port path no reconvergence credit,
  so the derates act on the whole insertion; the tile's tree is deeper
  than its register count needs, and shortening it is the next step.
* `make signoff` has not yet run end to end in one go.

## RTL freeze

The RTL is frozen at commit 2f36e95, which holds the curvature table's
copies (a8491a8, review finding S10), the shared result lanes (c6c1399,
finding S15) and the copies' registered write decision (38c9fc4, finding
S17); the change before them was at 6aa82d6. The top built this session
(run top-tree-plan) is on the RTL of db86753, before the last of these.
The outlines are those of the freeze, and sign-off bounds the die area by
them.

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

It runs the model's self-test, the self-test of the stage stamps, the bench
with coverage and mutants at both levels, the four-state run, the tile flow
through global placement with its floorplan check, and `signoff run --early`
on both levels. Other targets:

| Target | Result |
|---|---|
| `make tile` | tile to GDS, ECO and views at three corners, `build/ptt_tile/` |
| `make place-top` | top synthesis and placement on the tile views, `build/ptt_top/` |
| `make cts-top grt-top drt-top route-top gds-top` | the top's clock tree (`flow/top/clock_tree.tcl`), global and detailed routing, fill, and final database and GDS with the tile's GDS merged |
| `make eco-top` | the hold ECO on the router's output (`flow/top_eco.mk`), then fill, final database and GDS in `build/ptt_top/eco/final.*`, which sign-off and the project's scripts read |
| `make signoff` | both levels to GDS stage by stage, `signoff run` on each, the project's scripts, the hand-off views and the tile-to-top report; fails if either run ends SIGNOFF FAIL or ERROR (SIGNOFF OPEN exits 0). Started again after a stop, it goes on at the first stage whose stamp does not hold; `make signoff-clean` first rebuilds from nothing |
| `make stage-drop STAGE_NAME=top-drt` | drops one stage's stamp, so that the stage runs again |
| `make check-tile-floorplan check-top-floorplan` | floorplan and scan targets of each level |
| `make signoff-scripts` | flat timing, skew and the targets that `signoff` does not measure, on the full sign-off outputs |
| `make views` | hand-off views in `build/handoff/` (GDS, netlists, LEF, Liberty at SS, TT and FF, SPEF, SDC, scan chains) from the final databases, `make check-tile-gds` on the top GDS and `make check-model-arcs` on the timing models (`flow/views.mk`) |
| `make tile-top-timing` | flat slack of every path between each tile and the top, by tile position, both modes at SS and FF, from the hand-off views; fails on a negative or missing figure |
| `scripts/scan_shift/run.sh` | scan shift simulation of a netlist's chains |

`build/` is a link to a folder under `/var/cache`, made by hand, so that a
clean checkout starts empty. Each stage of the tile and top flows, and each
level's sign-off run in `make signoff`, is stamped by the content of its
inputs (`flow/stage.mk`, `scripts/stage.py`), not by file dates, so a
checkout laid anew next to a kept build folder goes on where the last run
stopped, and an empty build folder rebuilds everything.
