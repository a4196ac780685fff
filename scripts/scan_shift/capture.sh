#!/usr/bin/env bash
# =============================================================================
# capture.sh : AXI clock of a top netlist in capture
# =============================================================================

set -euo pipefail

fail() {
  echo "CAPTURE FAIL: $*" >&2
  exit 1
}

[ $# -eq 1 ] || { echo "usage: $0 NETLIST" >&2; exit 2; }
NETLIST=$1
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
WORK=${CAPTURE_WORK:-$ROOT/build/scan/capture}

[ -s "$NETLIST" ] || fail "missing or empty netlist $NETLIST"
for tool in yosys iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$WORK"
rm -f "$WORK/capture.log" "$WORK/capture.vvp"
START=$(date +%s)

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM
READS=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for vt in LVT RVT SLVT; do
    for file in "$LIBERTY"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*; do
      [ -f "$file" ] || fail "no Liberty file for $group $vt"
      READS+="read_liberty -ignore_miss_func $file; "
    done
  done
done
yosys -q -l "$WORK/cells.log" -p "$READS proc; opt -purge; write_verilog -noattr $WORK/cells.v" >/dev/null \
  || fail "yosys could not write the cell models"

# -----------------------------------------------------------------------------
# AXI clock netlist and testbench
# -----------------------------------------------------------------------------

python3 "$ROOT/scripts/scan_shift/capture.py" --netlist "$NETLIST" \
  --models "$WORK/cells.v" "$ROOT/rtl/macro/fakeram_256x128.sv" --work "$WORK" \
  >"$WORK/prepare.log" 2>&1 || { cat "$WORK/prepare.log"; fail "no testbench"; }
cat "$WORK/prepare.log"

# -----------------------------------------------------------------------------
# Capture cycles
# -----------------------------------------------------------------------------

iverilog -g2012 -o "$WORK/capture.vvp" -s capture_bench \
  "$WORK/cells.v" "$WORK/clock_gates.v" "$WORK/ptt_top.v" "$WORK/bench.sv" \
  >"$WORK/iverilog.log" 2>&1 || { cat "$WORK/iverilog.log"; fail "iverilog failed"; }
vvp -n "$WORK/capture.vvp" 2>&1 | tee "$WORK/capture.log" || true
grep -q "^CAPTURE PASS" "$WORK/capture.log" || fail "see $WORK/capture.log"
echo "capture took $(($(date +%s) - START)) s"
