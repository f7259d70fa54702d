#!/usr/bin/env bash
# Extra cases of the top testbench, beyond the twelve runs that sign-off makes
set -uo pipefail
cd "$(dirname "$0")/../.."

KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
OUT=${EXTRA_OUT:-build/extra}
PERIOD_NS=7.272
CASES=("$@")
if [ ${#CASES[@]} -eq 0 ]; then
    mapfile -t CASES < tests/extra/cases.txt
fi
if [ ${#CASES[@]} -eq 0 ]; then
    echo "FAIL no extra case listed"
    exit 1
fi

# The locked bench reads its cases under build/rev3/tests/cases
mkdir -p build/rev3/tests "$OUT"
ln -sfn "$PWD/tests/cases" build/rev3/tests/cases

if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -Wno-MULTIDRIVEN -DFUNCTIONAL -CFLAGS -O1 --top-module jyc_tb --Mdir "$OUT/obj" -o jyc_tb \
        tb/jyc_memory_model.sv tb/jyc_tb.sv rtl/*.sv \
        "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
        "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
        "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$OUT/build.log" 2>&1; then
    echo "FAIL the bench does not build, see $OUT/build.log"
    exit 1
fi

# A case passes when the bench says BENCH PASS and nothing failed
failed=0
for name in "${CASES[@]}"; do
    if [ ! -f "tests/cases/$name/stim.memh" ]; then
        echo "FAIL $name (no such case)"
        failed=$((failed + 1))
        continue
    fi
    timeout 900 "$OUT/obj/jyc_tb" +case="$name" +period_ns=$PERIOD_NS > "$OUT/$name.log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -qx 'BENCH PASS' "$OUT/$name.log" \
            && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$OUT/$name.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name (exit $code, see $OUT/$name.log)"
        failed=$((failed + 1))
    fi
done
echo "$((${#CASES[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
