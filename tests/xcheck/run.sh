#!/bin/bash
# Four-state reset check of jyc_top under Icarus: tests/xcheck/run.sh [RTL_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
build=${XCHECK_BUILD:-$root/build/xcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# The kit's SRAM models take their timing checks out with FUNCTIONAL, which Icarus needs
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$build/xcheck.vvp" -s xcheck_tb \
    "$root/tests/xcheck/xcheck_tb.sv" \
    "$rtl"/*.sv \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/compile.log" 2>&1; then
    grep -iE "error|assert" "$build/compile.log" | head -20
    echo "XCHECK FAIL: the design does not compile under Icarus"
    exit 1
fi

vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1 || true
cat "$build/xcheck.log"

# An assertion that fires in the four-state run fails the check too
if grep -q "^ERROR" "$build/xcheck.log" || ! grep -qx "XCHECK PASS" "$build/xcheck.log"; then
    exit 1
fi
