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

The picture is the routed top after its ECO (run top-rebuild-25, commit
a669a9e), drawn from its GDS by `scripts/gds_picture.py`: the sixteen
tiles, the SRAMs (white) in the spine, and the west end zone at the left.

## Status

Both levels were built again from an empty folder at commit a669a9e, which
holds three repairs: the start test after an older-numbered group, the AXI
side's view of the core reset and the scan swap of clock gate test enables
(runs tile-rebuild-25 and top-rebuild-25), and each had a whole sign-off run. The tile passed
(SIGNOFF PASS, 28 checks, run tile-signoff-25), with every figure equal to
that of the freeze build. The top is not signed off: its run ends SIGNOFF
FAIL (run top-signoff-25). Of its checks, 25 pass, among them routing with
no violation, LVS, IR drop, power, equivalence, the bench, coverage,
mutants and the netlist simulations. Setup misses by 37.7 ps at 128
endpoints, hold at the track input registers by 13.4 ps at FF (14.4 ps in
shift mode), 3 clock pins exceed the clock slew limit at TT, the port
registers' skew exceeds its limit, 8 pins exceed the slew limit and the
deck finds 2 markers. `signoff/pending` gives each with its cause. This
build is worse than the earlier one of run top-signoff-vt (setup -11.1 ps,
hold passing), whose database was not on this machine: the same flow placed and
routed the changed netlist differently, and at the track input registers
the window between setup and hold is now narrower than one delay cell, so
the hold ECO could not repair them. The run also failed its
record check, since `runs/signoff.csv` held the earlier build's figures;
they were recorded again afterwards (run top-signoff-25). Figures come
from the run and commit named in each row; `runs/runs.csv` lists every run
and `runs/history.md` the earlier status and pictures.

| Target | Requirement | Current figure | Run, commit |
|---|---|---|---|
| setup, SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 891 ps | tile +1.1 ps; top -37.7 ps at 128 endpoints (concentrators to east merge; track inputs -1.3 ps) | tile-signoff-25; top-signoff-25, a669a9e |
| hold, FF, 8 ps uncertainty | slack >= 0 | tile +5.8 ps; top -13.4 ps func and -14.4 ps shift at FF, at 257 and 260 endpoints, all track input registers but one (u_east.g_shared.position[11], -2.1 ps); func +6.2 ps at SS and +2.6 ps at TT, shift +6.2 ps and +1.3 ps | tile-signoff-25; top-signoff-25 |
| skew across the hierarchy | at most 100 ps | miss: 159.1 ps at SS, 117.9 ps at FF (flat, tile registers at pin plus insertion); sign-off's clock skew 118.8 ps | top-signoff-25 (`make flat-timing`) |
| track inputs, 580 ps in and out | slack >= 0 | miss: setup -1.3 ps at SS, hold -13.4 ps at FF and +32.4 ps at SS | top-signoff-25 |
| cluster inputs, 400 ps | slack >= 0 | setup +9.3 ps at SS, hold +5.4 ps at FF and +6.2 ps at SS | top-signoff-25 |
| event rate | at most 56 cycles an event | 51 cycles (`test=workload`); 42 cycles with every result of an event in one lane group (`test=node_group`) | top-signoff-25 (bench) |
| bank read to comparator input | at most 4 cycles | 3 cycles on every read | bench-probes (second bench, every run) |
| tile result port to output port | at most 5 cycles | 5 cycles without contention | bench-probes |
| tile outline and utilization | about 1:2, 58% | 69.228 x 137.970 um; 57.8% placed, 62.7% final | tile-signoff-rebuild |
| top outline and channels | about 2:1, channels at most 12 um | 768.096 x 379.890 um, channels 10.26 um | `make check-targets` on top-signoff-25 |
| cells | tile about 26,000, top about 18,000 | tile 39,370 synthesized at 12 rows (its lowest setting); top 72,424 (size passes, ceiling 112,000), 81,760 placed; 657,492 over all levels | tile-signoff-25; top-signoff-25 |
| detailed routing | no violation | router: no marker (ECO's router after 4 passes); sign-off's routing check: no violation | top-rebuild-25; top-signoff-25 |
| DRC deck | nothing beyond a stock block's classes | 2 markers (V1.S.2) on a draw of 586 of 2,926 windows | top-signoff-25 |
| one tile GDS, lower row mirrored | top LVS passes | one tile cell, `g_tile[8]` to `g_tile[15]` mirrored; top LVS passes | views-25; top-signoff-25 |
| SLVT share | at most 28% of cells | tile 17.4%; top 9.6% | `make check-targets` on top-signoff-25 |
| static IR drop | 3% a rail: 1% tile, 2% top | tile 0.19%; top 1.52% (10.6 mV, static, the SRAMs' power as the configuration states it) | tile-signoff-rebuild; top-signoff-25 |
| tile-to-top timing at every position | positive slack | miss at 8 of 16 positions: setup into tiles 0, 1, 6, 9, 11, 12 and 15 at SS (worst -39.6 ps, tile 1), hold out of tile 3 at FF in both modes (-0.7 ps) | views-25 (`make tile-top-timing`) |
| clock pin slew at TT | at most 60 ps | tile 32 ps; top 94.1 ps at 3 of 21,139 pins | tile-signoff-freeze; top-signoff-25 |
| port register skew | at most 44.55 ps | top 52.3 ps at SS (3 of 1,008 port registers late) | top-signoff-25 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | top 100% and 99.76%, 30 of 30 and 20 of 20; tile 100% and 100%, 30 of 30 and 20 of 20 | top-signoff-25; tile-signoff-25 |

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
  of 3e26603, passes on the final netlist of run top-rebuild-25). The
  Interface Datasheet and the Specification state the AXI readies' figure
  of three `clk` cycles and the start rule.
* The top's clock tree as a designed structure, built by the project's
  own script, with each region's section matched again on the routed wires
  and the scan chains ordered by clock leaf.
* Detailed routing of the top to the router's end, with no marker, and
  LVS with no short.
* The hand-off views (`make views`), the integration notes and the
  tile-to-top timing report (`make tile-top-timing`), built on the routed
  top of run top-rebuild-25 (run views-25).

Open:

* Setup at SS at 128 endpoints (-37.7 ps), from the concentrators to the
  east merge on column 7's tree, after the ECO's threshold swaps found no
  further cell; and the track input window: setup -1.3 ps at SS and hold
  -13.4 ps at FF, narrower than one delay cell's cost, where the earlier
  build had setup +5.5 ps and hold +4.0 ps.
* 8 slew pins (5 first buffers of `clu_*` inputs under the south tile row,
  2 long wires to the banks' `lost_pulse` registers, one AND2 input); 3
  clock pins over 60 ps at TT (94.1 ps); the port registers' skew (52.3
  ps); 2 DRC markers (V1.S.2).
* The skew across the hierarchy (159.1 ps at SS) and the tile-to-top
  timing at 8 positions: flat timing finds setup misses into 7 tiles
  (worst -39.6 ps, 390 endpoints) and 2 hold misses at FF (worst -2.1 ps)
  that sign-off, which times the tiles by their Liberty model, does not.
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
older-numbered group and the AXI side's view of the core reset), and both levels of runs
tile-rebuild-25 and top-rebuild-25 are built on it. The outlines are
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
