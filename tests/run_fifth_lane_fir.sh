#!/bin/sh
# ============================================================================
# run_fifth_lane_fir.sh : 40-tap carrier fronts against the model
# ============================================================================
set -e
cd "$(dirname "$0")/.."

variant=${1:-build/fifth-lane}
rtl=$variant/rtl/dsp
coefficients=$variant/coeffs/fir_coeffs.json
root=$(pwd)

for file in $rtl/rfe_channel_fir.v $coefficients; do
    [ -f "$file" ] || { echo "fifth lane FIR: FAIL, $file is missing (make fifth-lane-rtl)"; exit 1; }
done
grep -q '"taps": 40' $coefficients || { echo "fifth lane FIR: FAIL, $coefficients is not a 40-tap design"; exit 1; }

# Model copy with the 40-tap coefficients
out=$(cd "$variant" && pwd)/sim
rm -rf "$out"
mkdir -p "$out"
cp -R model "$out/model"
cp $coefficients "$out/model/fir_coeffs.json"
(cd "$out" && python3 -m model.make_case "$root/tests/cases/dp_short.json" --out "$out/dp_short" --dump > /dev/null)

front_sources="rfe_carrier_front.v rfe_nco_mixer.v rfe_hold.v rfe_mult18.v rfe_lut_multiply.v
    rfe_decimator.v rfe_cic.v rfe_channel_fir.v"

# Carrier front testbench on one source folder, verdict line on stdout
run_front () {
    source_dir=$1
    build=$2
    files=""
    for file in $front_sources; do
        files="$files $source_dir/$file"
    done
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$source_dir \
        --top-module tb_front_chain -Mdir $build -o tb \
        tb/unit/tb_front_chain.v $files > $build.log 2>&1 || { echo "FAIL: did not build ($build.log)"; return; }
    $build/tb $(cat $out/dp_short/plusargs) | grep -E '^(PASS|FAIL)' || echo "FAIL: no verdict"
}

status=0

verdict=$(run_front $rtl $out/design)
echo "  dp_short front, 40 taps: $verdict"
case "$verdict" in PASS*) ;; *) status=1 ;; esac

# With the fifth lane cut off, taps 16 to 19 are lost and the check must fail
mkdir -p $out/lane_cut
cp $rtl/*.v $rtl/*.vh $rtl/*.hex $out/lane_cut
sed -f tests/cases/fir_fifth_lane_cut.sed $rtl/rfe_channel_fir.v > $out/lane_cut/rfe_channel_fir.v
if cmp -s $rtl/rfe_channel_fir.v $out/lane_cut/rfe_channel_fir.v; then
    echo "  fir_fifth_lane_cut did not apply"
    status=1
else
    verdict=$(run_front $out/lane_cut $out/lane_cut_build)
    echo "  fir_fifth_lane_cut (must fail): $verdict"
    case "$verdict" in FAIL:*errors*) ;; *) status=1 ;; esac
fi

[ $status -eq 0 ] && echo "fifth lane FIR: PASS" || echo "fifth lane FIR: FAIL"
exit $status
