#!/usr/bin/env bash
# ============================================================================
# test_unit_budget.sh : decimator budget check on good and bad counts
# ============================================================================
set -uo pipefail

reference=flow/decimator_budget_32tap.csv
cases=tests/cases/budget
passed=0
failed=0

# expect NAME STATUS PATTERN... : run the check, compare status and every pattern
expect() {
    local name=$1 status=$2 before=$3 after=$4
    shift 4
    local output actual good=1
    output=$(python3 flow/unit_budget.py check "$before" "$after" 2>&1)
    actual=$?
    [ "$actual" -eq "$status" ] || good=0
    for pattern in "$@"; do
        grep -q -- "$pattern" <<< "$output" || good=0
    done
    if [ "$good" = 1 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (exit $actual)"
        echo "$output"
    fi
}

expect "reference against itself" 0 $reference $reference "budget: pass"
expect "every limit reached exactly" 0 $reference $cases/at_limits.csv "budget: pass"
expect "every limit passed once" 1 $reference $cases/over_limits.csv \
    "chain 3 LUT4 grow by 10.1 %" "chain 5 flip-flops grow by 10.0 %" \
    "chain 6 has 6 multipliers, over 5" "chain 7 has 9 block RAMs, over 8" "budget: FAIL, 4 faults"
expect "unparsed reference line" 1 $cases/unparsed.csv $reference "unparsed line '3,1431 2045,4,4'"
# Stand-in netlists: one LUT4, one CCU2C and one register in each decimator
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
python3 - "$scratch" <<'PYTHON'
import json, os, sys
cells = {}
for chain in range(8):
    unit = "datapath.chain[%d].front.decimator." % chain
    cells[unit + "fir.sum_LUT4_Z"] = {"type": "LUT4", "attributes": {}}
    cells[unit + "cic.acc_CCU2C_S0"] = {"type": "CCU2C", "attributes": {}}
    cells[unit + "cic.acc_TRELLIS_FF_Q"] = {"type": "TRELLIS_FF", "attributes": {"src": "rtl/dsp/rfe_cic.v:40.4-44.10"}}
netlist = {"modules": {"rfe_top": {"attributes": {"top": "1"}, "cells": cells}}}
stat = {"design": {"num_cells_by_type": {"LUT4": 8, "CCU2C": 8, "TRELLIS_FF": 8}}}
stale = {"design": {"num_cells_by_type": {"LUT4": 9, "CCU2C": 8, "TRELLIS_FF": 8}}}
stray = dict(cells)
stray["datapath.chain[1].agc.window_TRELLIS_FF_Q"] = {"type": "TRELLIS_FF",
                                                      "attributes": {"src": "rtl/dsp/rfe_channel_fir.v:88.4-90.10"}}
for folder, design, figures in (("good", netlist, stat), ("no_stat", netlist, None), ("stale", netlist, stale),
                                ("stray", {"modules": {"rfe_top": {"attributes": {"top": "1"}, "cells": stray}}},
                                 {"design": {"num_cells_by_type": {"LUT4": 8, "CCU2C": 8, "TRELLIS_FF": 9}}})):
    os.makedirs(os.path.join(sys.argv[1], folder))
    with open(os.path.join(sys.argv[1], folder, "rfe_top.json"), "w") as handle:
        json.dump(design, handle)
    if figures:
        with open(os.path.join(sys.argv[1], folder, "stat.json"), "w") as handle:
            json.dump(figures, handle)
PYTHON

expect "stand-in netlist counted" 0 $scratch/good/rfe_top.json $scratch/good/rfe_top.json \
    "^7 *3 *3 *+0.0% *1 *1 *+0.0% *0 *0 *0 *0$" "budget: pass"
expect "netlist without its statistics" 1 $reference $scratch/no_stat/rfe_top.json "stat.json"
expect "walk against other statistics" 1 $reference $scratch/stale/rfe_top.json "walk gives"
expect "filter register outside a decimator" 1 $reference $scratch/stray/rfe_top.json \
    "1 flip-flops whose name and source disagree"
expect "missing netlist" 1 $reference $scratch/absent.json "No such file"

# A reference is written only from four product lanes a chain
output=$(python3 flow/unit_budget.py reference $scratch/good/rfe_top.json $scratch/reference.csv --origin stand-in)
status=$?
if [ "$status" -eq 1 ] && [ ! -e $scratch/reference.csv ] &&
        grep -q "decimators with \[0\] multipliers, a 32-tap reference has 4" <<< "$output"; then
    passed=$((passed + 1))
    echo "PASS reference from a netlist without four lanes"
else
    failed=$((failed + 1))
    echo "FAIL reference from a netlist without four lanes"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
