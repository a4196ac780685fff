#!/bin/bash
# =============================================================================
# eco.sh : the ECO stage of the routed top, in sessions of their own
# =============================================================================
# Environment: ECO_IN, ECO_DIR, ECO_OUT, ECO_SDC, ECO_SHIFT_SDC,
# ECO_THREADS, FLOW_HOME, TILE_VIEWS, and optionally ECO_DRT_END_ITER (the
# scripts say what each is).
#
# 0. flow/top/eco_extract.tcl extracts the routed top, flow/top/clock_tune.tcl
#    sizes each clock region's section again on those parasitics, and
#    flow/top/eco_route.tcl routes the changed clock nets; the rest of the
#    stage works on that database.
# 1. flow/top/eco_extract.tcl, at the slow corner, extracts the routed wires
#    and lists functional setup slack and the hold misses of both modes;
#    flow/top/eco_vt.tcl swaps the cells of the paths that miss setup and
#    the drivers of the pins over their slew limit to a faster threshold,
#    which moves no cell and no wire. The slow session then lists setup and
#    hold again on the swapped database, on the same parasitics, and the
#    fast session lists the hold misses of shift mode.
# 2. flow/top/eco.tcl adds delay cells where hold misses at the fast corner
#    or in the lists, and routes the changed nets globally (one corner a
#    session).
# 3. flow/top/eco_route.tcl runs the router. Should it stop with DRT-1231 (a
#    pin without an access point, on a net that the ECO did not touch), the
#    pins that it names are listed and the router runs again with those
#    nets' wires taken off, up to three more times.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
for name in ECO_IN ECO_DIR ECO_OUT ECO_SDC ECO_SHIFT_SDC ECO_THREADS FLOW_HOME TILE_VIEWS; do
  if [ -z "${!name:-}" ]; then echo "eco.sh: $name is not set" >&2; exit 1; fi
done
mkdir -p "$ECO_DIR"
rm -f "$ECO_OUT" "$ECO_DIR"/{access_pins.txt,eco_placed.odb,extracted.spef,unmended.txt,tune_placed.odb,tuned.odb,vt.odb} \
  "$ECO_DIR"/{setup_slack,hold_slack,shift_hold_slow,shift_hold_fast,slow_slew,eco_cells,eco_reprice,drc_blockages}.txt

# The router, run again with the wires of pins without access points taken
# off, up to three more times
route() {
  local input=$1 output=$2 stem=$3
  rm -f "$ECO_DIR/access_pins.txt"
  for attempt in 0 1 2 3; do
    log=$ECO_DIR/${stem}_$attempt.log
    if ROUTE_IN=$input ECO_OUT=$output openroad -threads "$ECO_THREADS" -no_init -exit \
        "$here/eco_route.tcl" > "$log" 2>&1; then
      return 0
    fi
    pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
    if [ -z "$pins" ]; then
      echo "eco.sh: the router failed, see $log" >&2
      exit 1
    fi
    echo "$pins" >> "$ECO_DIR/access_pins.txt"
    echo "eco.sh: the router stopped on a pin without an access point; $(wc -l < "$ECO_DIR/access_pins.txt") nets cleared for the next attempt" >&2
  done
  echo "eco.sh: the router still stops after three more attempts, see $log" >&2
  exit 1
}

# Clock sections
ECO_CORNER=slow openroad -threads 4 -no_init -exit "$here/eco_extract.tcl" \
  > "$ECO_DIR/extract_routed.log" 2>&1 || {
  echo "eco.sh: the extraction of the routed top failed, see $ECO_DIR/extract_routed.log" >&2; exit 1; }
mv "$ECO_DIR/extracted.spef" "$ECO_DIR/extracted_routed.spef"
ECO_SPEF=$ECO_DIR/extracted_routed.spef ECO_OUT=$ECO_DIR/tune_placed.odb openroad -threads 4 -no_init -exit "$here/clock_tune.tcl" \
  > "$ECO_DIR/clock_tune.log" 2>&1 || {
  echo "eco.sh: the clock tuning failed, see $ECO_DIR/clock_tune.log" >&2; exit 1; }
route "$ECO_DIR/tune_placed.odb" "$ECO_DIR/tuned.odb" tune_route
export ECO_IN=$ECO_DIR/tuned.odb

# Thresholds
ECO_CORNER=slow openroad -threads 4 -no_init -exit "$here/eco_extract.tcl" \
  > "$ECO_DIR/extract_tuned.log" 2>&1 || {
  echo "eco.sh: the extraction of the tuned top failed, see $ECO_DIR/extract_tuned.log" >&2; exit 1; }
ECO_OUT=$ECO_DIR/vt.odb openroad -threads 4 -no_init -exit "$here/eco_vt.tcl" \
  > "$ECO_DIR/vt.log" 2>&1 || {
  echo "eco.sh: the threshold swaps failed, see $ECO_DIR/vt.log" >&2; exit 1; }
export ECO_IN=$ECO_DIR/vt.odb

# Hold, on the parasitics extracted from the tuned top: the swaps changed no
# wire
for corner in slow fast; do
  ECO_CORNER=$corner ECO_REUSE_SPEF=1 openroad -threads 4 -no_init -exit "$here/eco_extract.tcl" \
    > "$ECO_DIR/extract_$corner.log" 2>&1 || {
    echo "eco.sh: the $corner extraction session failed, see $ECO_DIR/extract_$corner.log" >&2; exit 1; }
done
openroad -threads 4 -no_init -exit "$here/eco.tcl" > "$ECO_DIR/eco.log" 2>&1 || {
  echo "eco.sh: the ECO failed, see $ECO_DIR/eco.log" >&2; exit 1; }
route "$ECO_DIR/eco_placed.odb" "$ECO_OUT" route
