#!/usr/bin/env bash
# ============================================================================
# check_burst_start.sh : SAT proof of the write burst-start compare
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/burst_start
rm -rf "$out"
mkdir -p "$out"

# prove NAME SOURCE: one Yosys SAT run on the controller source into $out/NAME.log
prove() {
    local name=$1 source=$2
    timeout 300 yosys -q -l "$out/$name.log" -p "
        read_verilog $source
        chparam -set WRITE_BURST_LOG2 5 -set CAPTURE_FIFO_LOG2 9 rfe_hyperram_ctrl
        hierarchy -top rfe_hyperram_ctrl
        proc
        expose -input w:level_q w:sample_address w:head_first_q
        expose w:burst_fits
        rename rfe_hyperram_ctrl ctrl_cut
        read_verilog tests/burst_start_check.v
        hierarchy -top burst_start_check
        flatten
        opt_clean
        sat -prove ok 1 -show-inputs -verify
    " > /dev/null 2>&1
    local status=$?
    if [ "$status" -eq 0 ] && grep -qs "SUCCESS!" "$out/$name.log" && ! grep -qs "FAIL!" "$out/$name.log"; then
        echo proved
    elif grep -qs "FAIL!" "$out/$name.log"; then
        echo disproved
    else
        echo "no result (exit $status)"
    fi
}

passed=0
failed=0

# The compare as built must hold for every level, address and first flag
verdict=$(prove rtl rtl/mem/rfe_hyperram_ctrl.v)
if [ "$verdict" = proved ]; then
    echo "check_burst_start: rtl proved for all 2^31 level, address and first-sample inputs"
    passed=$((passed + 1))
else
    echo "check_burst_start: rtl $verdict, see $out/rtl.log"
    failed=$((failed + 1))
fi

# Every mutant must give a counterexample
for case_file in tests/cases/burst_start_*.sed; do
    name=$(basename "$case_file" .sed)
    sed -f "$case_file" rtl/mem/rfe_hyperram_ctrl.v > "$out/$name.v"
    if cmp -s rtl/mem/rfe_hyperram_ctrl.v "$out/$name.v"; then
        echo "check_burst_start: $name does not change the controller"
        failed=$((failed + 1))
        continue
    fi
    verdict=$(prove "$name" "$out/$name.v")
    if [ "$verdict" = disproved ]; then
        echo "check_burst_start: $name caught ($(grep -A12 'Signal Name' "$out/$name.log" |
            awk '$1 ~ /^\\(level|address|first)$/ {printf "%s%s %s", sep, substr($1, 2), $2; sep=", "}'))"
        passed=$((passed + 1))
    else
        echo "check_burst_start: $name not caught ($verdict), see $out/$name.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 1 ]
