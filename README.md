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

The picture is the routed top of the frozen RTL after its ECO (run
top-route-freeze, flow of 29359eb), drawn from its GDS by
`scripts/gds_picture.py`: the sixteen tiles, the SRAMs (white) in the
spine, and the west end zone at the left.

## Status

The tile passed a whole sign-off run (SIGNOFF PASS, 27 checks) at the
freeze commit (run tile-signoff-freeze). The top is not signed off. Its
routed database of the frozen RTL passes every layout and logic check of
sign-off that was run on it (run top-signoff-freeze, three runs with
`--only`, not a whole run): routing with no violation, LVS with no short,
clocks, equivalence, the RTL match, the netlist simulations, drop and the
constraints checks. Setup and hold still miss at a few hundred endpoints,
40 pins exceed the slew limit and the deck finds one marker; `signoff/pending` lists what stays open. Figures come from the
commit and run named in each row; `runs/runs.csv` lists every run and
`runs/history.md` the earlier status and pictures.

| Target | Requirement | Current figure | Run, commit |
|---|---|---|---|
| setup, SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 891 ps | tile +1.1 ps; top -23.2 ps at 32 endpoints (bank `slip_pulse` from the cluster ingress; -52.1 ps on the old build) | tile-signoff-freeze; top-signoff-freeze, 29359eb |
| hold, FF, 8 ps uncertainty | slack >= 0 | tile +5.8 ps; top -13.2 ps at 255 endpoints, all track input registers (-41.4 ps at 272 on the old build); SS passes, TT -1.2 ps at 14; shift -12.0 ps at FF | tile-signoff-freeze; top-signoff-freeze |
| skew across the hierarchy | at most 100 ps | miss: 172.4 ps at SS and 126.2 ps at FF on the routed top after its sections were matched (234.4 and 162.8 ps on the routed trial without them) | top-signoff-freeze; top-route-freeze |
| track inputs, 580 ps in and out | slack >= 0 | hold -13.2 ps at FF (the window left by the derates on the whole insertion, review finding S11); setup +7.6 ps and hold +18.2 ps at SS | top-signoff-freeze |
| cluster inputs, 400 ps | slack >= 0 | setup +4.4 ps and hold +10.5 ps at SS | top-signoff-freeze |
| event rate | at most 56 cycles an event | 51 cycles (`test=workload`); 42 cycles with every result of an event in one lane group (`test=node_group`) | result-lanes, c6c1399 |
| bank read to comparator input | at most 4 cycles | 3 cycles on every read | bench-probes (second bench, every run) |
| tile result port to output port | at most 5 cycles | 5 cycles without contention | bench-probes |
| tile outline and utilization | about 1:2, 58% | 69.228 x 137.970 um; 57.8% placed, 62.7% final | tile-signoff-rebuild |
| top outline and channels | about 2:1, channels at most 12 um | 768.096 x 379.890 um, channels 10.26 um | `make check-top-floorplan` |
| cells | tile about 26,000, top about 18,000 | tile 39,370 synthesized at 12 rows (its lowest setting); top 71,629 at the freeze (size passes, ceiling 112,000), 87,574 placed; 656,661 over all levels | tile-signoff-freeze; top-signoff-freeze |
| detailed routing | no violation | router: no marker after eight passes, 25 minutes on 12 threads; sign-off's rule check: no violation | top-route-freeze; top-signoff-freeze |
| DRC deck | nothing beyond a stock block's classes | 1 marker (V1.S.2) on a draw of 586 of 2,926 windows (702 markers of 13 rules on the old build) | top-signoff-freeze |
| one tile GDS, lower row mirrored | top LVS passes | one tile cell, `g_tile[8]` to `g_tile[15]` mirrored (run handoff-views); top LVS: no short (946 on the old build) | top-signoff-freeze |
| SLVT share | at most 28% of cells | tile 17.4%; top 8.1% (routed top of top-eco-first) | `make check-targets` |
| static IR drop | 3% a rail: 1% tile, 2% top | tile 0.19%; top 1.39% (9.7 mV, static, the SRAMs' power as the configuration states it) | tile-signoff-rebuild; top-signoff-freeze |
| tile-to-top timing at every position | positive slack | miss: flat timing on the routed top, setup into 8 of 16 positions at SS (worst -62.5 ps, tile 1); hold positive at every position at SS and FF, in both modes | top-signoff-freeze (`make flat-timing`) |
| clock pin slew at TT | at most 60 ps | tile 32 ps; top 55.8 ps, sign-off's clocks check passes (937 pins over on the old build) | tile-signoff-freeze; top-signoff-freeze |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | top 100% and 99.76%, 30 of 30 and 20 of 20 (29 of 30 by the design's own bench, which cannot see the survivor at the ports); tile 100% and 100%, 30 of 30 and 20 of 20 | bench-mutant-reset, 97ac821; result-lanes |

Closed:

* The tile, signed off; its flow repeats exactly from an empty folder.
* The RTL at full size, frozen at 2f36e95, and its bench, coverage and
  mutants, with the fixed latencies, each extrapolator lane's table reads
  and the SRAM enables under reset checked in every run of a second bench
  (runs bench-probes, table-lanes and bench-mutant-reset).
* The top's clock tree as a designed structure, built by the project's
  own script with `clk` in the middle of the north edge, and each region's
  section matched again on the routed wires (`flow/top/clock_tune.tcl`).
* Detailed routing of the top to the router's end, with no marker, and
  the west end zone's congestion (review finding S10) gone with the table
  copies: sign-off's routing check and LVS pass.
* Hold repair of both modes on the global routes and in the routed ECO,
  whose router runs to its end.
* The hand-off views (`make views`), the integration notes and the
  tile-to-top timing report (`make tile-top-timing`), with AXI arcs in the
  top's timing models (run views-axi-arcs); the views were last built on
  the older routed top (runs handoff-views and views-axi-arcs).

Open:

* Timing of the top: setup at SS at 32 endpoints (-23.2 ps), hold of the
  track input registers at FF (-13.2 ps at 255), and 40 slew pins; one
  DRC marker (V1.S.2).
* The skew across the hierarchy (172.4 ps at SS): its ends are the SRAM
  clock pins, two levels early by design, and the spread of the gated
  registers inside a region, whose clock gates were levelled on placement
  estimates; the tile's own spread (71.7 ps at SS) counts in full.
* The track input window (review finding S11): the timer gives a port
  path no reconvergence credit, so the derates act on the whole insertion
  of about 610 ps at SS; a shorter tile tree and a lower top insertion are
  what remain.
* The scan chains ordered by clock leaf in the tree stage (run
  top-scan-order, merged at f47377b) took the tree stage's hold cells from
  7,253 to 1,288 and its setup from -29.1 to -12.4 ps; the top built with
  them is routed in detail (no marker) but its ECO and sign-off are not
  run, so the figures above are from the flow of 29359eb.
* The views and the integration notes' figures on the routed top of the
  frozen RTL; the top's whole sign-off run, `make signoff` end to end and
  release 1.0.

## RTL freeze

The RTL is frozen at commit 2f36e95, which holds the curvature table's
copies (a8491a8, review finding S10), the shared result lanes (c6c1399,
finding S15) and the copies' registered write decision (38c9fc4, finding
S17). The top of run top-route-freeze is built on it. The outlines are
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

It runs the model's self-test, the self-test of the stage stamps, the bench
with coverage and mutants at both levels, the four-state run, the tile flow
through global placement with its floorplan check, and `signoff run --early`
on both levels. Other targets:

| Target | Result |
|---|---|
| `make tile` | tile to GDS, ECO and views at three corners, `build/ptt_tile/` |
| `make place-top` | top synthesis and placement on the tile views, `build/ptt_top/` |
| `make cts-top grt-top drt-top route-top gds-top` | the top's clock tree (`flow/top/clock_tree.tcl`), global and detailed routing, fill, and final database and GDS with the tile's GDS merged |
| `make eco-top` | on the router's output (`flow/top_eco.mk`): each clock region's section matched on the extracted routes, the hold ECO of both modes, the router to its end after each, then fill, final database and GDS in `build/ptt_top/eco/final.*`, which sign-off and the project's scripts read |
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
