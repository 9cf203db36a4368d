#!/bin/bash
# ============================================================================
# run_adc_band.sh : ADC band unit runs over the clock phase
# ============================================================================
# Run from the checkout. The first run trains the lanes and keeps the
# settings in build/adc/trained_delays.hex, and the phase runs restore them.
set -u
out=build/adc
mkdir -p $out/sweep $out/mutants

iverilog -g2012 -o $out/tb_adc_band.vvp -y sim/ecp5 tb/unit/tb_adc_band.v \
    rtl/adc/*.v rtl/io/adc_lane_io.v rtl/common/*.v || exit 1

vvp -n $out/tb_adc_band.vvp +phase=3000 > $out/sweep/train.log
tail -2 $out/sweep/train.log

# Phase points: every 500 ps, and within 20 ps of both sampling edges and
# of both quarter points, as phase:jitter or phase:jitter:shift. A shift
# restarts the band with its first record after moving the ADC clock.
runs="0:0 20:0 500:0 1000:0 1500:0 2000:0 2500:0 3000:0 3500:0 4000:0 4049:0
      4069:0 4089:0 4500:0 5000:0 5500:0 6000:0 6500:0 7000:0 7500:0 8000:0
      8118:0 0:15 20:15 4049:15 4069:15 4089:15 8118:15 2034:15 6103:15
      8128:10 4059:10 8133:0:10 4064:0:10 2029:0:10 6098:0:10"

for run in $runs; do
    IFS=: read -r phase jitter move <<< "$run"
    move=${move:-0}
    name=p${phase}_j${jitter}
    [ "$move" -eq 0 ] || name=${name}_s${move}
    vvp -n $out/tb_adc_band.vvp +skip_training=1 +phase=$phase +jitter=$jitter +reload_shift=$move \
        > $out/sweep/$name.log &
    while [ "$(jobs -r | wc -l)" -ge 3 ]; do sleep 1; done
done
wait

# Phase of clk_dp90 from the datapath PLL model
iverilog -g2012 -o $out/tb_dp_quarter.vvp -y sim/ecp5 tb/unit/tb_dp_quarter.v rtl/io/rfe_clocks.v || exit 1
vvp -n $out/tb_dp_quarter.vvp > $out/sweep/dp_quarter.log

# Training with lane skews up to 6 and 8 ns, which need every slip value
for seed in 1 4 6; do
    vvp -n $out/tb_adc_band.vvp +phase=2000 +seed=$seed +skew_max=$((seed == 1 ? 6000 : 8000)) \
        +delays=$out/sweep/skew_$seed.hex > $out/sweep/skew_$seed.log &
done
wait

# Requests that meet, on the trained lanes, and the mutants that must fail them
vvp -n $out/tb_adc_band.vvp +skip_training=1 +phase=3000 +collisions=1 > $out/sweep/collisions.log &
for case in tests/cases/adc_band_*.sed tests/cases/adc_elastic_*.sed; do
    name=$(basename $case .sed)
    target=$(sed -n 's/^# target: //p' $case)
    args=$(sed -n 's/^# args: //p' $case)
    tree=$out/mutants/$name
    rm -rf $tree
    mkdir -p $tree/rtl
    cp -r rtl/adc $tree/rtl/
    if [ -z "$target" ] || [ ! -f "$target" ]; then
        echo "FAIL: $name names no target file" > $out/mutants/$name.log
        continue
    fi
    sed -f $case $target > $tree/$target
    if cmp -s $target $tree/$target; then
        echo "$name does not change $target" > $out/mutants/$name.log
        continue
    fi
    (iverilog -g2012 -o $tree/tb_adc_band.vvp -y sim/ecp5 tb/unit/tb_adc_band.v \
        $tree/rtl/adc/*.v rtl/io/adc_lane_io.v rtl/common/*.v &&
        vvp -n $tree/tb_adc_band.vvp ${args:-+skip_training=1 +phase=3000 +collisions=1}) > $out/mutants/$name.log 2>&1 &
    while [ "$(jobs -r | wc -l)" -ge 3 ]; do sleep 1; done
done

# Clock mutants, run on the clk_dp90 phase check
for case in tests/cases/adc_clocks_*.sed; do
    name=$(basename $case .sed)
    target=$(sed -n 's/^# target: //p' $case)
    tree=$out/mutants/$name
    rm -rf $tree
    mkdir -p $tree/rtl/io $tree/sim
    cp rtl/io/rfe_clocks.v $tree/rtl/io/
    cp -r sim/ecp5 $tree/sim/
    sed -f $case $target > $tree/$target
    if cmp -s $target $tree/$target; then
        echo "$name does not change $target" > $out/mutants/$name.log
        continue
    fi
    (iverilog -g2012 -o $tree/tb_dp_quarter.vvp -y $tree/sim/ecp5 tb/unit/tb_dp_quarter.v $tree/rtl/io/rfe_clocks.v &&
        vvp -n $tree/tb_dp_quarter.vvp) > $out/mutants/$name.log 2>&1 &
    while [ "$(jobs -r | wc -l)" -ge 3 ]; do sleep 1; done
done
wait

grep -h "^tb_adc_band\|^tb_dp_quarter" $out/sweep/*.log
failed=$(grep -L "^PASS" $out/sweep/*.log | wc -l)
for case in tests/cases/adc_band_*.sed tests/cases/adc_elastic_*.sed tests/cases/adc_clocks_*.sed; do
    name=$(basename $case .sed)
    if grep -q "names no target" $out/mutants/$name.log; then
        echo "$name not run, it names no target file"
        failed=$((failed + 1))
    elif grep -q "^FAIL" $out/mutants/$name.log; then
        reason=$(grep -m1 -E 'not detected|training started|starts, training|offset [0-9]+, reference|clk_dp90|fill class|counter drift|quiet flag' $out/mutants/$name.log)
        [ -n "$reason" ] || reason=$(grep -m1 -E 'did not come up|declared a loss' $out/mutants/$name.log)
        echo "$name caught: $(echo "$reason" | sed 's/^ *[0-9]* //')"
    else
        echo "$name not caught, see $out/mutants/$name.log"
        failed=$((failed + 1))
    fi
done
echo "$failed runs failed"
[ "$failed" -eq 0 ]
