#!/usr/bin/env bash
# ==============================================================================
# scan_shift_sim.sh  Shift test of the scan chains of a layout
# ==============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
BUILD=${BUILD:-build}
LAYOUT=${1:-$BUILD/close/eco_final.odb}
CHAIN_LIST=${2:-$(dirname "$LAYOUT")/scan_chains.txt}
WORK=$BUILD/scan_sim
THREADS=3

fail() {
    echo "scan_shift_sim: FAIL $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
for tool in openroad yosys verilator; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
CELL_LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$LAYOUT" "$CHAIN_LIST" "$CELL_LIBERTY" \
            "$SRAM_MODELS/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
            "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [[ -f $file ]] || fail "$file not found"
done

rm -rf "$WORK"
mkdir -p "$WORK"

# ------------------------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------------------------
# A Verilog netlist is taken as it is, a database is written out first.
NETLIST=$WORK/minnow_im.v
if [[ $LAYOUT == *.v ]]; then
    cp "$LAYOUT" "$NETLIST"
else
    LAYOUT_DB=$LAYOUT NETLIST=$NETLIST openroad -no_init -no_splash -threads 1 -exit \
        "$ROOT/scripts/scan_netlist.tcl" > "$WORK/netlist.log" 2>&1 \
        || { tail -20 "$WORK/netlist.log"; fail "openroad could not write the netlist"; }
    grep "^Warning" "$WORK/netlist.log" || true
fi
[[ -s $NETLIST ]] || fail "no netlist written from $LAYOUT"

yosys -q -l "$WORK/cells.log" -p "read_liberty -ignore_miss_func $CELL_LIBERTY; write_verilog -noattr $WORK/cells.v" \
    > /dev/null || fail "yosys could not read $CELL_LIBERTY"

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------
# Positions must run from 0 without a gap in every chain, and every scan flop
# of the netlist must stand in a chain.
LENGTHS=$(awk '
    /^#/ || NF == 0 { next }
    NF != 5 || $1 !~ /^[0-7]$/ || $2 != count[$1] {
        printf "line %d: %s\n", NR, $0 > "/dev/stderr"
        bad = 1
        exit
    }
    { count[$1]++ }
    END {
        if (bad) exit 1
        for (chain = 0; chain < 8; chain++) {
            if (!count[chain]) exit 1
            printf "+length%d=%d ", chain, count[chain]
            total += count[chain]
        }
        printf "%d\n", total
    }' "$CHAIN_LIST") || fail "chain list $CHAIN_LIST is malformed or misses a chain"
CHAINED=${LENGTHS##* }
LENGTHS=${LENGTHS% *}
SCAN_FLOPS=$(grep -c "^ *sg13g2_sdf" "$NETLIST" || true)
[[ $SCAN_FLOPS == "$CHAINED" ]] || fail "netlist has $SCAN_FLOPS scan flops, chain list $CHAINED"
echo "scan_shift_sim: $SCAN_FLOPS scan flops, $LENGTHS"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
# The Liberty models update their flops by nonblocking assignment, so a flop
# deep in the clock tree still takes its neighbour's old value. The kit's own
# models lose such bits without delays. Warnings other than lint and style stop
# the build, to avoid missing a net with two drivers.
verilator --binary --timing -j $THREADS --timescale 1ns/1ps \
    -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module scan_shift_tb -Mdir "$WORK/obj" \
    "$ROOT/tests/scan/scan_shift_tb.sv" \
    "$ROOT/tests/scan/sg13g2_slgcp_1.sv" \
    "$WORK/cells.v" \
    "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM_MODELS/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$NETLIST" > "$WORK/verilator.log" 2>&1 \
    || { grep -A4 "%Error\|%Warning" "$WORK/verilator.log" | head -40; fail "verilator could not build the netlist"; }

status=0
timeout 600 "$WORK/obj/Vscan_shift_tb" $LENGTHS > "$WORK/scan_shift.log" 2>&1 || status=$?
grep "^chain" "$WORK/scan_shift.log" || true
PASSED=$(grep -c "^chain [0-7]  PASS" "$WORK/scan_shift.log" || true)
if [[ $status -ne 0 || $PASSED -ne 8 ]]; then
    grep -v "^chain" "$WORK/scan_shift.log" | tail -5
    fail "only $PASSED of 8 chains pass"
fi
echo "scan_shift_sim: PASS"
