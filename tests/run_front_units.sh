#!/bin/sh
# ============================================================================
# run_front_units.sh : carrier front and AGC unit tests against the model
# ============================================================================
set -e
cd "$(dirname "$0")/.."

out=build/dsp-front/units
if [ -n "${COVERAGE_DIR:-}" ]; then
    out=build/coverage/dsp-front/units
fi
mkdir -p "$out"
status=0

front_sources="rtl/dsp/rfe_carrier_front.v rtl/dsp/rfe_nco_mixer.v rtl/dsp/rfe_hold.v rtl/dsp/rfe_count_index.v rtl/dsp/rfe_mult18.v rtl/dsp/rfe_lut_multiply.v
    rtl/dsp/rfe_decimator.v rtl/dsp/rfe_cic.v rtl/dsp/rfe_channel_fir.v"

# Model cases, frames of 16 samples
cases="dp_short front_gap front_reset"
for case in $cases; do
    python3 -m model.make_case tests/cases/$case.json --out $out/$case --dump > /dev/null
done

# Testbenches on a source directory, then every case
run_units () {
    source_dir=$1
    build=$2
    mkdir -p $build

    # Line coverage of the design only, never of a mutant
    coverage_build=""
    if [ -n "${COVERAGE_DIR:-}" ] && [ $source_dir = rtl/dsp ]; then
        coverage_build="--coverage-line"
        mkdir -p "$COVERAGE_DIR/tb_front_chain" "$COVERAGE_DIR/tb_front_agc"
    fi
    files=""
    for file in $front_sources; do
        files="$files $source_dir/$(basename $file)"
    done
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $coverage_build -I$source_dir \
        --top-module tb_front_chain -Mdir $build/front -o tb \
        tb/unit/tb_front_chain.v $files > $build/front.log 2>&1 || return 2
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $coverage_build -GFRAME_LOG2=4 \
        --top-module tb_front_agc -Mdir $build/agc -o tb \
        tb/unit/tb_front_agc.v $source_dir/rfe_agc.v $source_dir/rfe_mult18.v > $build/agc.log 2>&1 || return 2
    result=0
    for case in $cases; do
        # front_reset restarts every NCO at t = 16384, after a reset at t = 16000
        extra=""
        [ $case = front_reset ] && extra="+reset_t=16000 +restart_again_t=16384"
        front_coverage=""
        agc_coverage=""
        if [ -n "$coverage_build" ]; then
            front_coverage="+verilator+coverage+file+$COVERAGE_DIR/tb_front_chain/$case.dat"
            agc_coverage="+verilator+coverage+file+$COVERAGE_DIR/tb_front_agc/$case.dat"
        fi
        front=$($build/front/tb $(cat $out/$case/plusargs) $extra $front_coverage | grep -E '^(PASS|FAIL)' || echo "FAIL: no verdict")
        agc_extra=""
        [ $case = front_reset ] && agc_extra="+restart_n=2048"
        agc=$($build/agc/tb $(cat $out/$case/plusargs) $agc_extra $agc_coverage | grep -E '^(PASS|FAIL)' || echo "FAIL: no verdict")
        echo "  $case front: $front"
        echo "  $case agc:   $agc"
        case "$front$agc" in *FAIL*) result=1 ;; esac
    done
    return $result
}

echo "design"
run_units rtl/dsp $out/design || status=1

# Mutants must fail
for mutant in front_chain_mutant front_agc_mutant fir_lane_cut fir_rom_order; do
    mutant_dir=$out/$mutant/rtl
    rm -rf "$mutant_dir"
    mkdir -p "$mutant_dir"
    cp rtl/dsp/*.v rtl/dsp/*.vh rtl/dsp/sine_table.hex "$mutant_dir"
    for file in "$mutant_dir"/*.v; do
        sed -f tests/cases/$mutant.sed "$file" > "$file.mutated"
        mv "$file.mutated" "$file"
    done
    echo "$mutant (must fail)"
    if run_units "$mutant_dir" $out/$mutant; then
        echo "  $mutant was not caught"
        status=1
    elif [ $? -eq 2 ]; then
        echo "  $mutant did not build"
        status=1
    fi
done

# NCO spurs, and the same check without the phase correction must fail
python3 tests/check_nco_spurs.py --out $out/spurs || status=1
echo "nco_no_correction (must fail)"
if python3 tests/check_nco_spurs.py --out $out/spurs_mutant --sed tests/cases/nco_no_correction.sed; then
    echo "  nco_no_correction was not caught"
    status=1
fi

[ $status -eq 0 ] && echo "front units: PASS" || echo "front units: FAIL"
exit $status
