# Tulle-PTT

Tulle-PTT is the preshower charged-track tag of a Level-1 electron trigger
correlator, built as an ASAP7 hard macro at 1.122 GHz (891 ps). Each bunch
crossing it takes up to 128 tracks on four 64-bit lanes and the preshower
strip clusters on four 128-bit lanes, extrapolates every track to the
preshower plane, and tags it with the cluster of smallest residual inside
its window. One event is accepted every 56 cycles. The design is one
sector tile (`ptt_tile`), hardened once and placed sixteen times, and a top
(`ptt_top`) with the track front end, sixteen `fakeram_256x128` cluster
banks, the merge and concentration network and an AXI4-Lite register file.

![The routed sector tile, 69.2 x 138.0 um, pins on the bottom edge](doc/images/ptt_tile_routed.png)
![The top after placement, 768.1 x 379.9 um: sixteen tiles, the lower row mirrored, sixteen SRAMs in the spine](doc/images/ptt_top_placed.png)

The first picture is the routed sector tile of run tile-signoff-first
(tile RTL of 725d984), the second the outline of the top placed on the
routed tile's views, run top-place-real (commit 03bcc5b). Both are drawn
by `scripts/layout_picture.tcl`. The tile's ECO (run tile-signoff-eco)
added one buffer next to `scan_out`, too small to show at this scale.

## Targets and measured results

The tile is signed off; the design as a whole is not. The table gives
each target of the requirements against what has been measured, with the
run that measured it. Runs are listed in `runs/runs.csv` and recorded in
`runs/`. The tile figures come from the whole sign-off run of the routed
tile after its ECO (tile RTL unchanged since 725d984), run tile-signoff-eco
at commit 8792f56: SIGNOFF PASS, 26 checks passed, figures in
`runs/signoff.csv`.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| tile setup, SS, 5% OCV, 27 ps uncertainty | 891 ps, slack >= 0 | +4.7 ps routed and extracted (func), +5.47 ns (shift) | tile-signoff-eco |
| tile hold, FF, 8 ps uncertainty | slack >= 0 | +5.4 ps (func and shift) | tile-signoff-eco |
| top setup, placed, SS, ideal clock | within about 5% (-45 ps) | 0.0 ps on the routed tile's views | top-place-real, 03bcc5b |
| top setup and hold after the tree | . | setup -0.2 ps, hold -76.6 ps after 12,816 hold buffers (placement parasitics, both corners) | top-cts-real, 8792f56 |
| top clock tree | tiles balanced against their insertion | top registers 829 to 889 ps (SS); tile registers -11.7 to +6.9 ps from the top's free registers; SRAM clocks 29 to 67 ps (FF) and 55 to 126 ps (SS) ahead of their earliest driving register | top-cts-real, 8792f56 |
| top routing, GDS, sign-off | . | global route without overflow (1,542,431 um, 6.4 min); detailed routing left 43,254 markers after its first pass (2 h 15 min on 8 threads) and had not ended at this landing; no GDS or sign-off run of the top yet | top-route-first, 8792f56 |
| event rate | at most 56 cycles an event | 51 cycles (`FIGURE cycles_per_event`) | bench `test=workload`, b37cc09 |
| bank read to comparator input | at most 4 cycles | 3 cycles by register count | RTL (not visible at the ports) |
| tile result port to output port | at most 5 cycles | 5 cycles by register count | RTL, cf57c66 (not visible at the ports) |
| tile utilization | 58% | 57.8% placed, 62.7% final | `make check-targets` |
| tile outline | about 1:2, short side to the spine | 69.228 x 137.970 um, pins on the bottom edge on M5 | tile-signoff-eco |
| top outline | about 2:1 | 768.096 x 379.890 um (2.02), channels 10.26 um | `make check-top-floorplan`, top-place-real |
| SLVT share | at most 28% of cells | tile 17.4% (final), top 7.8% (global route), 16.4% over all levels | `scripts/check_targets.py`, top-route-first |
| tile IR drop | 1% | 0.19% (VDD) | tile-signoff-eco |
| tile DRC, LVS | no error beyond a stock block's | 0 deck violations, 0 router markers; LVS passes | tile-signoff-eco |
| tile clock | . | latency 258 ps, skew 62 ps, port register skew 35.6 ps (limit 44.6), slew 32 ps | tile-signoff-eco |
| tile power | . | 9.89 mW on the workload at TT | tile-signoff-eco |
| tile cells | plan 26,000, ceiling 52,000 x 1.5 | 39,370 synthesized (36,919 logic) at 12 rows | tile-signoff-eco |
| top cells | plan 18,000, ceiling 36,000 x 1.5 = 54,000 | 55,857 logic cells (miss, pending) | `signoff run --only size`, 6aa82d6 |
| coverage | 90% of lines and branches | top 100% and 99.75%, tile 100% and 100% | `make ci`, b37cc09 |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20, tile 30 of 30 and 20 of 20 | `make ci`, b37cc09 |
| skew across the hierarchy | at most 100 ps | miss: 209.5 ps at FF and 262.2 ps at SS over every register and SRAM clock pin, 154 ps at FF without the SRAMs (which lead by plan), by `scripts/flat_timing.tcl` on the top's global-route netlist with the router's parasitic estimate and the signed-off tile; top registers alone spread 143.5 ps (FF) and 144.9 ps (SS) | top-route-first, 8792f56 |
| flat timing across the hierarchy | slack >= 0 | estimate on the same data: setup +99.6 ps (FF), -107.0 ps at 265 endpoints (SS), worst into the upper tiles; hold -134.1 ps at 4,098 endpoints (FF), -123.9 ps at 1,979 (SS) | top-route-first, 8792f56 |

## RTL freeze

The RTL is frozen at its state of commit 6aa82d6 (declared at f7c8e16; no RTL file has changed since), with these outlines:

| Level | Die (um) | Core (um) |
|---|---|---|
| `ptt_tile` | 69.228 x 137.970 | 68.148 x 136.350 |
| `ptt_top` | 768.096 x 379.890 | 766.368 x 377.730 (0.864 to 767.232, 1.080 to 378.810), set by `flow/top/floorplan.py` from the tile and SRAM sizes |

Later RTL changes need a reason from a report, a review or a failing test.

## Status

Closed:

* the specification, the interface datasheet and the review table
  (`doc/`);
* the reference model, the generated vectors and the self-checking
  bench, ten runs that pass on the RTL, with coverage and mutants above
  their bars at both levels and in CI;
* the full RTL of tile and top at full size, 16 tiles of 12 rows and 16
  banks, frozen;
* the tile through routing, the scan_out port buffer ECO, GDS, views at
  three corners (one corner a session) and a whole sign-off run that
  ends SIGNOFF PASS (run tile-signoff-eco);
* the top's floorplan, power grid, placement with setup repair, eight
  scan chains stitched through its own flops, and its clock tree with the
  tiles balanced against their insertion delay and the SRAM clocks planned
  ahead of their drivers (run top-cts-real);
* the scan shift simulation through every chain at both levels
  (`scripts/scan_shift/run.sh`, on the placed netlists), and the
  project's own scripts for flat timing, skew, utilization, SLVT share,
  channels and clock-pin slew (`make signoff-scripts`);
* `make signoff`, the rebuild of every level from a clean checkout to GDS
  with the sign-off run of each level and the project's scripts
  (`flow/release.mk`). It has not been run end to end in one go; each of
  its stages has been run on its own.

Open:

* The top's detailed routing, GDS and whole sign-off run: detailed
  routing of the top took 2 h 15 min for its first pass on 8 threads and
  left 43,254 markers on M2 to M7 (run top-route-first); it was still
  running at this landing. The top's power, drop, DRC, LVS and extracted
  timing checks and the clock-pin slew at the top therefore have no
  figures yet, and flat timing with the skew across the hierarchy has run
  only on the global-route netlist with the router's parasitic estimate.
  The checks that need no routing ran on the tree database: structure,
  bench, coverage, mutants, gatesim, equiv, rtl and crossings pass
  (`signoff run --only`, 3886aa4).
* The top's clock balance and hold: the tree stage's placement estimate
  gave a register spread of 60 ps (SS) and -77 ps of hold left after
  12,816 hold buffers, but flat timing on the global-route netlist with
  the router's wire estimate gives a spread of 143.5 ps at FF among the
  top's registers, a skew of 209.5 ps across the hierarchy, and -134 ps
  of hold at 4,098 endpoints (run top-route-first). The tree builder
  puts the clock gates on the macro tree and the free registers on a
  tree of their own, which share only the trunk from the port. On one
  path read in full (a free register into a gated one at FF), the common
  path ends 114 ps after the root and the pessimism credit is 14.9 ps,
  so each side carries about 400 ps of unshared path under the 5%
  derates. The next tree should hang the gates on the register tree
  (run top-cts-real); this has not been tried.
* The top's synthesized netlist is over its cell ceiling
  (`signoff/pending`).
* The total is 787,067 standard cells (16 tiles of 44,032 and the top's
  82,555 at global route) against the requirements' 434,000, because the
  tile has 39,370 synthesized cells against the plan's 26,000 and the
  top's tree stage added 12,816 hold buffers.
* One surviving mutant at the top: the reset value of a bank's write
  enable register, which only raises the SRAM's write enable while its
  chip enable is low. The tool's idle-pin rule was not applied because the
  design is too large for it.
* The fixed latencies are not visible at the ports, so no bench checks
  them; they rest on the register count of the RTL.
* The bench's WEIGHT write inside a group read is timed by a fixed delay.
  A later pipeline change could move it out of the read, and the two
  mutants that it catches would then survive without a failing run.
* Chains 16 to 23 mix flops of `clk` and of the gated `axi_clk` with no
  lockup latch; they rely on the clock tree's balance and hold repair.
* The top's scan_en buffer tree is built before global routing
  (`flow/top/global_route_pre.tcl`), since the flow's constraints hold
  scan_en at 0 and no earlier repair buffered it. The scan shift
  simulation passes on the global-route netlist (24 chains), not yet on
  a detailed-routed one.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | specification: units, pipeline, clocks, resets, memories, floorplan, power |
| `doc/interface.rst` | ports, word formats, register map, resets, contention outcomes |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), OpenSTA (`sta`), Verilator,
Icarus Verilog, KLayout and Python 3.11. The ASAP7 platform of
OpenROAD-flow-scripts is used as installed, with `$FLOW_HOME` pointing at
its `flow` folder.

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's self-test, the bench with coverage and mutants at both
levels, the four-state run, the tile flow through global placement with its
floorplan check, and `signoff run --early` on both levels. Other targets:

| Target | Result |
|---|---|
| `make tile` | tile to GDS, ECO and views at three corners, `build/ptt_tile/` |
| `make place-top` | top synthesis and placement on the tile views, `build/ptt_top/` |
| `make cts-top route-top gds-top` | the top's clock tree, routing, and final database and GDS with the tile's GDS merged |
| `make signoff` | clean rebuild of both levels to GDS, `signoff run` on each, then `make signoff-scripts`; fails if either run ends SIGNOFF FAIL or ERROR (SIGNOFF OPEN exits 0) |
| `make check-tile-floorplan check-top-floorplan` | floorplan and scan targets of each level |
| `make signoff-scripts` | flat timing, skew and the targets that `signoff` does not measure, on the full sign-off outputs |
| `scripts/scan_shift/run.sh` | scan shift simulation of a netlist's chains |

`build/` is a link to a folder under `/var/cache`, made by hand, so that a
clean checkout starts empty.
