#!/usr/bin/env bash
# ============================================================================
# prove_link_write.sh : link write side against its earlier form
# ============================================================================
cd "$(dirname "$0")/.."
out=build/prove-link-write
rm -rf "$out"
mkdir -p "$out"
reference=tests/cases/link/rfe_link_write_17792b0.v
status=0

# equiv_pair NAME GATE_FILE: 0 proved, 1 a difference shown, 2 no verdict
# The earlier form counts overflows from fifo_full, which includes the FIFO's
# own reset; the RTL counts them from fifo_full_running, clear in that reset.
# The proof takes the RTL with fifo_full_running driven by fifo_full, so it
# shows everything else unchanged, and fails if the port is not found.
equiv_pair() {
    local name=$1 gate=$2
    grep -q '^   input  wire         fifo_full_running,$' "$gate" || { echo "no fifo_full_running port in $gate"; return 2; }
    sed -e 's/^module rfe_link_write #(/module gate_link_write #(/' \
        -e '/^   input  wire         fifo_full_running,$/d' \
        -e 's/^);$/);\n   wire fifo_full_running = fifo_full;/' "$gate" > "$out/$name.v"
    yosys -q -l "$out/$name.log" -p "
        read_verilog $reference $out/$name.v
        proc; async2sync; opt_clean
        equiv_make rfe_link_write_17792b0 gate_link_write equiv
        hierarchy -top equiv
        equiv_simple -seq 2
        equiv_induct -seq 2
        equiv_status" > /dev/null 2>&1
    grep -E 'Of those cells|ERROR' "$out/$name.log" | tail -1
    grep -q 'Equivalence successfully proven' "$out/$name.log" && return 0
    grep -q 'Found a total of [0-9]* unproven' "$out/$name.log" && return 1
    return 2
}

# Planted fault
mutant=$out/planted/rfe_link_write.v
mkdir -p "$out/planted"
sed -f tests/cases/link/writing_any_slot.sed rtl/link/rfe_link_write.v > "$mutant"
if cmp -s "$mutant" rtl/link/rfe_link_write.v; then
    echo "FAIL: writing_any_slot.sed changes nothing"
    status=1
fi

equiv_pair rtl rtl/link/rfe_link_write.v
case $? in
    0) echo "passed: rtl/link/rfe_link_write.v equals commit 17792b0" ;;
    1) echo "FAIL: rtl/link/rfe_link_write.v differs from commit 17792b0"; status=1 ;;
    *) echo "FAIL: proof stopped without a verdict"; status=1 ;;
esac

equiv_pair planted "$mutant"
case $? in
    0) echo "FAIL: writing_any_slot not caught"; status=1 ;;
    1) echo "caught as expected: writing_any_slot" ;;
    *) echo "FAIL: planted proof stopped without a verdict"; status=1 ;;
esac

if [ $status -eq 0 ]; then echo "prove-link-write: pass"; else echo "prove-link-write: FAIL"; fi
exit $status
