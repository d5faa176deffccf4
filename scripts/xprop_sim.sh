#!/usr/bin/env bash
# ==============================================================================
# xprop_sim.sh  Four-state simulation of the RTL or a layout out of reset
# ==============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
BUILD=${BUILD:-build}
RTL_DIR=${1:-$ROOT/rtl}
LAYOUT=${XPROP_DB:-}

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
SRAM_FILES="$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM_MODELS/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"

if [[ -z $LAYOUT ]]; then
    WORK=$BUILD/xprop_sim
    SUBJECT=RTL

    # The file list of design.json, read from RTL_DIR so that a scratch copy of
    # the RTL can stand in for rtl/
    DESIGN_FILES=$(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
print("\n".join(os.path.join(sys.argv[2], os.path.basename(name)) for name in design["files"]))
' "$ROOT/design.json" "$RTL_DIR") || fail "cannot read $ROOT/design.json"
    MODELS="$CELL_MODELS/sg13g2_udp.v $CELL_MODELS/sg13g2_stdcell.v $SRAM_FILES"
    for file in $DESIGN_FILES $MODELS; do
        [[ -f $file ]] || fail "$file not found"
    done

    rm -rf "$WORK"
    mkdir -p "$WORK"
else
    WORK=$BUILD/xprop_sim_netlist
    SUBJECT="netlist of $LAYOUT"
    command -v openroad > /dev/null || fail "openroad not found"
    for file in "$LAYOUT" "$CELL_MODELS/sg13g2_udp.v" "$CELL_MODELS/sg13g2_stdcell.v" $SRAM_FILES; do
        [[ -f $file ]] || fail "$file not found"
    done

    rm -rf "$WORK"
    mkdir -p "$WORK"

    # --------------------------------------------------------------------------
    # Netlist
    # --------------------------------------------------------------------------
    # A Verilog netlist is taken as it is, a database is written out first.
    DESIGN_FILES=$WORK/minnow_im.v
    if [[ $LAYOUT == *.v ]]; then
        cp "$LAYOUT" "$DESIGN_FILES"
    else
        LAYOUT_DB=$LAYOUT NETLIST=$DESIGN_FILES openroad -no_init -no_splash -threads 1 -exit \
            "$ROOT/scripts/scan_netlist.tcl" > "$WORK/netlist.log" 2>&1 \
            || { tail -20 "$WORK/netlist.log"; fail "openroad could not write the netlist"; }
        grep "^Warning" "$WORK/netlist.log" || true
    fi
    [[ -s $DESIGN_FILES ]] || fail "no netlist written from $LAYOUT"
    CELLS=$(grep -c "^ *sg13g2_\|^ *RM_IHPSG13_" "$DESIGN_FILES" || true)
    FLOPS=$(grep -c "^ *sg13g2_s\?dfr" "$DESIGN_FILES" || true)
    [[ $FLOPS -gt 0 ]] || fail "no flops in the netlist of $LAYOUT"
    echo "xprop_sim: netlist of $LAYOUT"
    echo "xprop_sim: $CELLS cells, $FLOPS flops, written to $DESIGN_FILES"

    # --------------------------------------------------------------------------
    # Cell models
    # --------------------------------------------------------------------------
    # The clock tree has no delay in Icarus, so a flop late in the tree could
    # take its neighbour's new value. Every flop primitive of a run-time copy
    # of the cell models is given a 10 ps output delay to avoid this race,
    # since the models' own specify delays are all zero.
    sed 's/^\(\s*ihp_dff\w*\) (/\1 #(0.01) (/' "$CELL_MODELS/sg13g2_stdcell.v" > "$WORK/sg13g2_stdcell.v"
    DELAYED=$(grep -c "ihp_dff\w* #(0.01) (" "$WORK/sg13g2_stdcell.v" || true)
    [[ $DELAYED -gt 0 ]] || fail "no flop primitive found in $CELL_MODELS/sg13g2_stdcell.v"
    MODELS="$CELL_MODELS/sg13g2_udp.v $WORK/sg13g2_stdcell.v $SRAM_FILES"
fi

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
# Only errors are printed. The kit's cell models alone draw a "sorry" for
# every edge path with ifnone.
iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$WORK/xprop.vvp" \
    "$ROOT/tests/xprop/xprop_tb.sv" $DESIGN_FILES $MODELS > "$WORK/iverilog.log" 2>&1 \
    || { grep -B1 -A2 "error" "$WORK/iverilog.log" | head -30; fail "iverilog could not build the $SUBJECT"; }

status=0
timeout 600 vvp -n "$WORK/xprop.vvp" > "$WORK/xprop.log" 2>&1 || status=$?
grep -v "^VCD\|\$finish\|^FAIL$\|^PASS$\|^ERROR: \|^       Time: " "$WORK/xprop.log" || true
if [[ $status -ne 0 ]] || ! grep -q "^PASS$" "$WORK/xprop.log"; then
    fail "unknown control outputs or a broken run, see $WORK/xprop.log"
fi

# Icarus reports a failed assertion as ERROR and runs on
ASSERTIONS=$(grep -c "^ERROR: " "$WORK/xprop.log" || true)
if [[ $ASSERTIONS -gt 0 ]]; then
    grep -m4 -A1 "^ERROR: " "$WORK/xprop.log"
    fail "$ASSERTIONS assertion failures, see $WORK/xprop.log"
fi
echo "xprop_sim: PASS"
