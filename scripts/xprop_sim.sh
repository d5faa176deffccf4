#!/usr/bin/env bash
# ==============================================================================
# xprop_sim.sh  Four-state simulation of the RTL out of reset
# ==============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
BUILD=${BUILD:-build}
RTL_DIR=${1:-$ROOT/rtl}
WORK=$BUILD/xprop_sim

fail() {
    echo "xprop_sim: FAIL $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The file list of design.json, read from RTL_DIR so that a scratch copy of the
# RTL can stand in for rtl/
RTL_FILES=$(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
print("\n".join(os.path.join(sys.argv[2], os.path.basename(name)) for name in design["files"]))
' "$ROOT/design.json" "$RTL_DIR") || fail "cannot read $ROOT/design.json"
MODELS="$CELL_MODELS/sg13g2_udp.v $CELL_MODELS/sg13g2_stdcell.v
        $SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM_MODELS/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
for file in $RTL_FILES $MODELS; do
    [[ -f $file ]] || fail "$file not found"
done

rm -rf "$WORK"
mkdir -p "$WORK"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
# Only errors are printed. The kit's cell models alone draw a "sorry" for
# every edge path with ifnone.
iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$WORK/xprop.vvp" \
    "$ROOT/tests/xprop/xprop_tb.sv" $RTL_FILES $MODELS > "$WORK/iverilog.log" 2>&1 \
    || { grep -B1 -A2 "error" "$WORK/iverilog.log" | head -30; fail "iverilog could not build the RTL"; }

status=0
timeout 600 vvp -n "$WORK/xprop.vvp" > "$WORK/xprop.log" 2>&1 || status=$?
grep -v "^VCD\|\$finish\|^FAIL$\|^PASS$" "$WORK/xprop.log" || true
if [[ $status -ne 0 ]] || ! grep -q "^PASS$" "$WORK/xprop.log"; then
    fail "unknown control outputs or a broken run, see $WORK/xprop.log"
fi
echo "xprop_sim: PASS"
