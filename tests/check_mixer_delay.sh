#!/bin/sh
# ============================================================================
# check_mixer_delay.sh : NCO mixer delay lines against the flop form
# ============================================================================
set -e
cd "$(dirname "$0")/.."
out=build/mixer-delay
rm -rf "$out"
mkdir -p "$out/planted"
status=0

sources="rtl/dsp/rfe_hold.v rtl/dsp/rfe_mult18.v rtl/dsp/rfe_lut_multiply.v tests/cases/dsp/rfe_nco_mixer_404322d.v"

# run NAME MIXER_FILE: 0 when every output matched
run() {
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl/dsp --top-module tb_mixer_delay \
        -Mdir "$out/$1" -o sim tb/unit/tb_mixer_delay.v "$2" $sources > "$out/$1.build.log" 2>&1 ||
        { tail -20 "$out/$1.build.log"; echo "FAIL: $1 build"; return 2; }
    "$out/$1/sim" > "$out/$1.log" 2>&1 || true
    grep -q "^PASS tb_mixer_delay" "$out/$1.log" && return 0
    grep -q "^FAIL tb_mixer_delay" "$out/$1.log" && return 1
    return 2
}

run nominal rtl/dsp/rfe_nco_mixer.v && rc=0 || rc=$?
case $rc in
    0) echo "passed: $(grep 'cycles compared' "$out/nominal.log")" ;;
    *) cat "$out/nominal.log" | tail -8; echo "FAIL: mixer differs from its flop form or did not run"; status=1 ;;
esac

# Planted fault: the sample line read one word late, a delay of 13
sed 's/localparam \[3:0\] SAMPLE_BACK = 4'"'"'d11;/localparam [3:0] SAMPLE_BACK = 4'"'"'d12;/' rtl/dsp/rfe_nco_mixer.v > "$out/planted/rfe_nco_mixer.v"
if cmp -s "$out/planted/rfe_nco_mixer.v" rtl/dsp/rfe_nco_mixer.v; then
    echo "FAIL: planted fault changes nothing"
    status=1
else
    run planted "$out/planted/rfe_nco_mixer.v" && rc=0 || rc=$?
    case $rc in
        1) echo "caught as expected: sample line one word late" ;;
        0) echo "FAIL: sample line one word late not caught"; status=1 ;;
        *) echo "FAIL: planted run did not finish"; status=1 ;;
    esac
fi

if [ $status -eq 0 ]; then echo "check-mixer-delay: pass"; else echo "check-mixer-delay: FAIL"; fi
exit $status
