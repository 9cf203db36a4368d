#!/usr/bin/env bash
# ============================================================================
# test_ooc_capture.sh : planted faults for the capture script's edits
# ============================================================================
set -uo pipefail

out=build/mem/test_ooc_capture
mkdir -p "$out"
failed=0

# plant NAME MESSAGE: the script must stop before place and route with MESSAGE
plant() {
    local name=$1 message=$2
    sed -f "tests/cases/$name.sed" rtl/io/hyperram_io.v > "$out/$name.v"
    if cmp -s rtl/io/hyperram_io.v "$out/$name.v"; then
        echo "test_ooc_capture: $name does not change rtl/io/hyperram_io.v"
        failed=1
        return
    fi
    rm -rf "$out/$name"
    OOC_PINS_SOURCE="$out/$name.v" timeout 120 flow/ooc_capture.sh 1 "$out/$name" > "$out/$name.log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -q "$message" "$out/$name.log" && [ ! -f "$out/$name/nextpnr.log" ]; then
        echo "test_ooc_capture: $name caught ($(grep -m1 "$message" "$out/$name.log"))"
    else
        echo "test_ooc_capture: $name not caught (exit $status), see $out/$name.log"
        failed=1
    fi
}

# CK register in another form, so an edit misses
plant ooc_capture_fold_missed "did not apply"

# Tristate registers renamed, so the fold names an undeclared signal
plant ooc_capture_fold_stale "undeclared or undriven"

exit $failed
