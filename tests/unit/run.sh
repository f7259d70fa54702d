#!/usr/bin/env bash
# Build and run the unit testbenches in Verilator; prints one line a test and a summary
set -uo pipefail
cd "$(dirname "$0")/../.."

KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
OUT=${UNIT_OUT:-build/unit}
JOBS=${UNIT_JOBS:-4}
mkdir -p "$OUT"

MODELS=(
    "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

run_one() {
    local bench=$1
    local name
    name=$(basename "$bench" .sv)
    local dir="$OUT/$name"
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            -Wno-MULTIDRIVEN -DFUNCTIONAL -CFLAGS -O1 --top-module "$name" --Mdir "$dir/obj" -o "$name" \
            "$bench" rtl/*.sv "${MODELS[@]}" > "$dir/build.log" 2>&1; then
        echo "FAIL $name (does not build, see $dir/build.log)"
        return 1
    fi
    timeout 600 "$dir/obj/$name" > "$dir/run.log" 2>&1
    local code=$?

    # A run passes when it exits 0, says so, and reports no failure
    if [ $code -eq 0 ] && grep -qE 'PASS|[0-9]+ passed, 0 failed' "$dir/run.log" \
            && ! grep -qE '^FAIL|FAILED|[1-9][0-9]* failed|%Error' "$dir/run.log"; then
        echo "PASS $name"
        return 0
    fi
    echo "FAIL $name (exit $code, see $dir/run.log)"
    return 1
}
export -f run_one
export OUT
export MODELS_LIST="${MODELS[*]}"

benches=(tests/unit/*_tb.sv)
results=$(printf '%s\n' "${benches[@]}" | xargs -P "$JOBS" -I{} bash -c 'MODELS=($MODELS_LIST); run_one {}')
echo "$results"

passed=$(grep -c '^PASS' <<< "$results")
failed=$(grep -c '^FAIL' <<< "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#benches[@]}" ]
