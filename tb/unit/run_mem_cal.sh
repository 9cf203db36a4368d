#!/usr/bin/env bash
# ============================================================================
# run_mem_cal.sh : strobe delay calibration sweep with planted faults
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

set_name=${1:-full}
tree=${MEM_CAL_TREE:-.}
jobs=${MEM_CAL_JOBS:-2}
out=build/mem/cal_$set_name
rm -rf "$out"
mkdir -p "$out"
started=$SECONDS

for source in tb/unit/tb_mem_cal.v sim/hyperram_model.v sim/spi_host_model.v sim/ecp5/DELAYF.v \
              "$tree/rtl/mem/rfe_hyperram_ctrl.v"; do
    if [ ! -f "$source" ]; then
        echo "run_mem_cal: $source missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# ============================================================================
# Points
# ============================================================================
# One line a run: name and plusargs, the delays applied from power-up. The
# rotation moves the latest and earliest DQ route from bit to bit.
points=$out/points.txt
case "$set_name" in
    full)
        steps="17 25 33"
        insertions="0 500 1000 1500 2000 2500 3000 3500 4000"
        ;;
    short)
        steps=""
        ;;
    *)
        echo "usage: run_mem_cal.sh [full|short]"
        exit 1
        ;;
esac
: > "$points"
index=0
for step in $steps; do
    for insertion in $insertions; do
        rotation=$(( (index * 3) % 8 ))
        echo "power_up_s${step}_i${insertion} +delay_step_ps=$step +insertion_ps=$insertion +rotation=$rotation" >> "$points"
        index=$((index + 1))
    done
done
if [ "$set_name" = short ]; then
    for point in "17 0 7" "25 2000 2" "33 4000 0"; do
        set -- $point
        echo "power_up_s$1_i$2 +delay_step_ps=$1 +insertion_ps=$2 +rotation=$3" >> "$points"
    done
    echo "no_pass_s25 +delay_step_ps=25 +insertion_ps=3000 +rotation=1 +no_pass" >> "$points"
else
    for step in 17 25 33; do
        echo "no_pass_s$step +delay_step_ps=$step +insertion_ps=3000 +rotation=$((step % 8)) +no_pass" >> "$points"
    done
fi

# ============================================================================
# Builds: the RTL as given and one copy a planted fault
# ============================================================================
# build NAME RTL_ROOT: one Icarus build into $out/NAME/tb.vvp
build() {
    local name=$1 root=$2
    mkdir -p "$out/$name"
    iverilog -g2012 -o "$out/$name/tb.vvp" tb/unit/tb_mem_cal.v sim/hyperram_model.v sim/spi_host_model.v \
        "$root"/rtl/common/*.v "$root"/rtl/io/hyperram_io.v "$root"/rtl/mem/*.v "$root"/rtl/reg/*.v \
        -y sim/ecp5 -Y .v > "$out/$name/build.log" 2>&1
}

build nominal "$tree" || echo "run_mem_cal: build of the RTL failed, see $out/nominal/build.log"

# The short set, for CI, builds no planted fault
mutants=""
cases=""
[ "$set_name" = full ] && cases=$(ls tests/cases/mem_cal_*.sed)
for case_file in $cases; do
    name=$(basename "$case_file" .sed)
    target=$(sed -n 's/^# target: //p' "$case_file")
    mkdir -p "$out/$name"
    cp -r "$tree/rtl" "$out/$name/"
    sed -f "$case_file" "$tree/$target" > "$out/$name/$target"
    if cmp -s "$tree/$target" "$out/$name/$target"; then
        echo "run_mem_cal: $name does not change $target" > "$out/$name/build.log"
        continue
    fi
    build "$name" "$out/$name"
    mutants="$mutants $name"
done

# ============================================================================
# Runs, in parallel
# ============================================================================
# The mutants run every point, which the RTL as given is expected to pass
runs=$out/runs.txt
while read -r name args; do
    echo "nominal $name $args"
    for mutant in $mutants; do echo "$mutant $name $args"; done
done < "$points" > "$runs"

# run_one BUILD NAME PLUSARGS...: one simulation into $out/BUILD/NAME.log
run_one() {
    local build_name=$1 name=$2
    shift 2
    if [ -f "$out/$build_name/tb.vvp" ]; then
        timeout 900 vvp -n "$out/$build_name/tb.vvp" "$@" > "$out/$build_name/$name.log" 2>&1
    else
        echo "run_mem_cal: no build" > "$out/$build_name/$name.log"
    fi
}
export -f run_one
export out

xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$runs"

# ============================================================================
# Verdicts
# ============================================================================
passed=0
failed=0

# Every point of the RTL as given must pass
printf "%-20s %-7s %s\n" "point" "verdict" "first calibration: expected first, last; MEM_CAL first, last, tap"
while read -r name args; do
    log="$out/nominal/$name.log"
    result=$(grep -m1 "calibration:" "$log" | sed 's/.*calibration: //')
    if grep -q "^PASS$" "$log"; then
        verdict=pass
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf "%-20s %-7s %s\n" "$name" "$verdict" "${result:-none}"
    [ "$verdict" = FAIL ] && grep -m2 "FAIL " "$log" | sed 's/^ */      /'
done < "$points"

# Every planted fault must fail a point that the RTL as given passes
for case_file in $cases; do
    name=$(basename "$case_file" .sed)
    caught=""
    for log in "$out/$name"/*.log; do
        point=$(basename "$log" .log)
        [ "$point" = build ] && continue
        if ! grep -q "^PASS$" "$log" && grep -q "^PASS$" "$out/nominal/$point.log"; then
            caught="$caught $point"
        fi
    done
    if [ -n "$caught" ]; then
        set -- $caught
        echo "run_mem_cal: $name caught on $# points, first $1: $(grep -m1 'FAIL ' "$out/$name/$1.log" | sed 's/^ *[0-9]* FAIL //')"
        passed=$((passed + 1))
    else
        echo "run_mem_cal: $name not caught, see $out/$name"
        failed=$((failed + 1))
    fi
done

echo "run_mem_cal: $set_name set, $(wc -l < "$runs") runs in $((SECONDS - started)) s on $jobs jobs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
