#!/usr/bin/env bash
# Output lag, read latency and overread figures of jyc_top on the latency bench
set -uo pipefail
cd "$(dirname "$0")/../.."

KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
OUT=${LATENCY_OUT:-build/latency}
JOBS=${LATENCY_JOBS:-4}
BENCH_NS=7.272
# The cases present a record every 8 core cycles, so clk_core at 114.6 MHz gives the NTSC record
# rate of 4 fsc.
NTSC_NS=8.727
BASE_LATENCY=40
SWEPT_CASES=(still_bars workload motion_edges hue_reversal)

# Cases
# The bench reads its cases under $OUT/cases, the committed ones and the long line.
mkdir -p "$OUT/cases" "$OUT/logs"
for folder in tests/cases/*/; do
    ln -sfn "$PWD/$folder" "$OUT/cases/$(basename "$folder")"
done
if ! python3 tests/latency/long_line.py --out "$OUT/cases" > "$OUT/long_line.log" 2>&1; then
    echo "FAIL the long line case was not written, see $OUT/long_line.log"
    exit 1
fi

if ! verilator --binary --timing --assert -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -Wno-MULTIDRIVEN -DFUNCTIONAL -CFLAGS -O1 --top-module latency_tb --Mdir "$OUT/obj" -o latency_tb \
        tests/latency/latency_memory.sv tests/latency/latency_tb.sv rtl/*.sv \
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

# One run is "case latency period", and its log is named after all three
log_of() {
    echo "$OUT/logs/$1_$2_$3.log"
}

passed() {
    local log
    log=$(log_of "$1" "$2" "$3")
    grep -qx 'BENCH PASS' "$log" && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"
}

run_all() {
    printf '%s\n' "$@" | xargs -P "$JOBS" -L 1 sh -c \
        'timeout 1500 "$0/obj/latency_tb" +case_dir="$0/cases" +case="$1" +read_latency="$2" +period_ns="$3" > "$0/logs/$1_$2_$3.log" 2>&1' \
        "$OUT"
}

echo "tests/latency/run.sh on $(git rev-parse --short HEAD), MEM_OUTSTANDING 8 unless a case writes it"
base_runs="+read_latency=$BASE_LATENCY +period_ns=$BENCH_NS"

# Every case at the base latency
runs=("long_line $BASE_LATENCY $BENCH_NS")
for folder in tests/cases/*/; do
    runs+=("$(basename "$folder") $BASE_LATENCY $BENCH_NS")
done
run_all "${runs[@]}"
# A figure counts only from runs that passed: a case that fails at the base latency, or
# that the bench could not read, fails the measurement. The long line leaves late by
# design, which the bench reports as errors of line lag, the figure measured from it; it
# must still have been read and run to its end without any other error.
ran_long_line() {
    local log errors counted
    log=$(log_of long_line "$1" "$2")
    grep -qE '^case long_line: [1-9][0-9]* records out' "$log" || return 1
    ! grep -qE '%Error|Assertion failed' "$log" || return 1
    ! grep '^ERROR' "$log" | grep -qv 'cycles after input record .* that released it' || return 1
    errors=$(grep -c '^ERROR' "$log")
    counted=$(grep -oE '^BENCH FAIL: [0-9]+ errors' "$log" | awk '{print $3}')
    grep -qx 'BENCH PASS' "$log" && [ "$errors" = 0 ] || [ "${counted:-x}" = "$errors" ]
}
status=0
for run in "${runs[@]}"; do
    read -r case_name latency period <<< "$run"
    if [ "$case_name" = long_line ]; then
        ran_long_line "$latency" "$period" && continue
    else
        passed "$case_name" "$latency" "$period" && continue
    fi
    echo "FAIL $case_name at +read_latency=$latency +period_ns=$period, see $(log_of "$case_name" "$latency" "$period")"
    status=1
done

# Output latency and line lag
lags=$(grep -h '^LAG ' "$OUT"/logs/*_"$BASE_LATENCY"_"$BENCH_NS".log | awk '{print $5}' | sort -n -u | tr '\n' ' ')
echo "FIGURE output_lag_clk_core ${lags% } (every case, $base_runs)"
long_log=$(log_of long_line "$BASE_LATENCY" "$BENCH_NS")
base_lag=$(grep -m 1 '^LAG ' "$long_log" | awk '{print $5}')
late=$(grep '^LINELAG ' "$long_log" | awk -v base="$base_lag" '$5 != base || seen {print $5 - base; seen = ($5 != base)}' \
    | tr '\n' ' ')
echo "FIGURE long_line_late_clk_core ${late% } (+case=long_line $base_runs)"
echo "FIGURE lag_recovery_clk_core_per_line $(echo "$late" | awk '{print $2 - $3}') (+case=long_line $base_runs)"

# Reads past a line's last word
for setting in 8 15; do
    worst=$(grep -h "MEM_OUTSTANDING $setting\$" "$OUT"/logs/*_"$BASE_LATENCY"_"$BENCH_NS".log | awk '{print $2}' \
        | sort -n | tail -1)
    echo "FIGURE overread_words_at_$setting ${worst:-none} (every case, $base_runs)"
done

# Search rate
busy=$(grep -h '^PERF_BLOCKS' "$(log_of workload "$BASE_LATENCY" "$BENCH_NS")" | awk '{print $4}')
echo "FIGURE perf_busy_per_row $(awk -v busy="$busy" 'BEGIN {printf "%.0f", busy / 8}') ($busy for 8 rows, +case=workload $base_runs)"

# Read latency sweeps
# Every swept case must pass at a latency and at every lower one for the latency to count.
sweep() {
    local name=$1 period=$2 low=$3 high=$4 latency runs=() best=none failing
    for ((latency = low; latency <= high; latency += 5)); do
        for case_name in "${SWEPT_CASES[@]}"; do
            runs+=("$case_name $latency $period")
        done
    done
    run_all "${runs[@]}"
    for ((latency = low; latency <= high; latency += 5)); do
        failing=""
        for case_name in "${SWEPT_CASES[@]}"; do
            passed "$case_name" "$latency" "$period" || failing+=" $case_name"
        done
        echo "SWEEP $name +period_ns=$period +read_latency=$latency:${failing:- all pass}"
        if [ -n "$failing" ]; then
            break
        fi
        best=$latency
    done
    echo "FIGURE ${name}_read_latency_clk_mem $best (${SWEPT_CASES[*]}, +period_ns=$period, steps of 5)"
}

sweep ntsc "$NTSC_NS" 60 100
sweep bench "$BENCH_NS" 50 90
exit $status
