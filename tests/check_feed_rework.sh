#!/usr/bin/env bash
# ============================================================================
# check_feed_rework.sh : estimator feed and output index against ab65539
# ============================================================================
cd "$(dirname "$0")/.."
out=build/feed-rework
rm -rf "$out"
mkdir -p "$out/planted"
cases=tests/cases/dsp
status=0

for tool in yosys sby yosys-smtbmc yices-smt2 timeout; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL: missing tool: $tool"
        echo "check-feed-rework: FAIL"
        exit 1
    fi
done

# with_terms FILE TERMS: FILE with the terms inserted before its endmodule
with_terms() {
    awk -v terms="$2" '/^endmodule/ { while ((getline line < terms) > 0) print line } { print }' "$1"
}

# feed_pair NAME FEED_FILE TASK: 0 passed, 1 a counterexample, 2 no verdict
# TASK prove is k-induction over every shared register, every output and
# the four swap terms. TASK outputs is a BMC that compares the outputs
# alone, so that its counterexample is a difference at the ports.
feed_pair() {
    local name=$1 feed=$2 task=$3
    local dir=$out/$name
    mkdir -p "$dir"
    with_terms $cases/rfe_est_feed_ab65539.v $cases/rfe_est_feed_terms_ab65539.vh > "$dir/gold.v"
    with_terms "$feed" $cases/rfe_est_feed_terms.vh > "$dir/gate.v"
    grep -q term_restart_limit "$dir/gold.v" && grep -q term_restart_limit "$dir/gate.v" ||
        { echo "no endmodule to take the swap terms"; return 2; }
    cat > "$dir/feed.sby" <<SBY
[tasks]
prove
outputs

[options]
prove: mode prove
prove: depth 2
outputs: mode bmc
outputs: depth 8

[engines]
smtbmc yices

[script]
read_verilog -nosynthesis -mem2reg -I$PWD/rtl/dsp gold.v gate.v mult_stand_in.v
hierarchy -check
proc -norom
flatten
opt_clean
expose -shared -dff rfe_est_feed_ab65539 rfe_est_feed
expose -shared rfe_est_feed_ab65539/w:term_* rfe_est_feed/w:term_*
miter -equiv -flatten -make_outputs rfe_est_feed_ab65539 rfe_est_feed feed_miter
prove: read_verilog -formal -sv rfe_est_feed_pair.sv
outputs: read_verilog -formal -sv -DOUTPUTS_ONLY rfe_est_feed_pair.sv
prep -top rfe_est_feed_pair

[files]
$PWD/$dir/gold.v
$PWD/$dir/gate.v
$PWD/tests/cases/agc/mult_stand_in.v
$PWD/$cases/rfe_est_feed_pair.sv
SBY
    timeout "${PROVE_TIMEOUT:-600}" sby -f -d "$dir/$task" "$dir/feed.sby" "$task" > "$dir/$task.log" 2>&1
    grep -E 'DONE \(' "$dir/$task.log" | sed 's/^.*\] //' | tail -1
    sed -n 's/.*failed assertion rfe_est_feed_pair\.\([a-z_]*\) .* step \([0-9]*\)$/\1 failed in step \2/p' "$dir/$task.log"
    local registers terms
    registers=$(grep 'New module port: rfe_est_feed/' "$dir/$task/model/design.log" 2>/dev/null | grep -vc '/term_')
    terms=$(grep -c 'New module port: rfe_est_feed/term_' "$dir/$task/model/design.log" 2>/dev/null)
    echo "exposed on both forms: ${registers:-no} shared registers, ${terms:-no} swap terms"
    if [ "$task" = prove ] && grep -q 'DONE (PASS' "$dir/$task.log"; then
        grep -q 'successful proof by k-induction' "$dir/$task.log" && return 0
        return 2
    fi
    [ "$task" = outputs ] && grep -q 'DONE (PASS' "$dir/$task.log" && return 0
    grep -q 'DONE (FAIL' "$dir/$task.log" && return 1
    return 2
}

# front_pair NAME FRONT_FILE: 0 proved, 1 not proved, 2 no verdict
front_pair() {
    local name=$1 front=$2
    timeout "${PROVE_TIMEOUT:-600}" yosys -q -l "$out/$name.log" -p "
        read_verilog -nosynthesis -Irtl/dsp $cases/rfe_carrier_front_ab65539.v $front
        read_verilog -nosynthesis -Irtl/dsp rtl/dsp/rfe_nco_mixer.v rtl/dsp/rfe_decimator.v rtl/dsp/rfe_hold.v
        read_verilog -nosynthesis -Irtl/dsp rtl/dsp/rfe_count_index.v rtl/dsp/rfe_mult18.v rtl/dsp/rfe_lut_multiply.v
        read_verilog -nosynthesis -Irtl/dsp rtl/dsp/rfe_cic.v rtl/dsp/rfe_channel_fir.v
        hierarchy -check
        setattr -mod -unset keep_hierarchy *
        proc -norom; memory -nomap; flatten; opt_clean
        equiv_make rfe_carrier_front_ab65539 rfe_carrier_front equiv
        hierarchy -top equiv
        equiv_simple -seq 2
        equiv_induct -seq 2 -ignore-unknown-cells
        equiv_status" > /dev/null 2>&1
    grep -E 'Of those cells|ERROR' "$out/$name.log" | tail -1
    grep -q 'Equivalence successfully proven' "$out/$name.log" && return 0
    grep -q 'Found a total of [0-9]* unproven' "$out/$name.log" && return 1
    return 2
}

# mutant SED SOURCE: a copy of SOURCE with one planted fault
mutant() {
    local copy
    copy=$out/planted/$(basename "$1" .sed)_$(basename "$2")
    sed -f "$1" "$2" > "$copy"
    if cmp -s "$copy" "$2"; then
        echo "FAIL: $1 changes nothing in $2" >&2
        return 1
    fi
    echo "$copy"
}

# Estimator feed
feed_pair feed rtl/dsp/rfe_est_feed.v prove
case $? in
    0) echo "passed: rtl/dsp/rfe_est_feed.v equals commit ab65539 in every cycle (k-induction, depth 2)" ;;
    1) echo "FAIL: rtl/dsp/rfe_est_feed.v differs from commit ab65539, see $out/feed/prove"; status=1 ;;
    *) echo "FAIL: estimator feed proof ended without a proof, see $out/feed/prove.log"; status=1 ;;
esac

for fault in feed_restart_limit_short feed_request_run_five; do
    copy=$(mutant $cases/$fault.sed rtl/dsp/rfe_est_feed.v) || { status=1; continue; }
    for task in prove outputs; do
        feed_pair "$fault" "$copy" $task
        case $? in
            1) echo "caught as expected: $fault ($task)" ;;
            0) echo "FAIL: $fault not caught ($task)"; status=1 ;;
            *) echo "FAIL: $fault run ended without a verdict ($task)"; status=1 ;;
        esac
    done
done

# Carrier front
front_pair front rtl/dsp/rfe_carrier_front.v
case $? in
    0) echo "passed: rtl/dsp/rfe_carrier_front.v equals commit ab65539" ;;
    1) echo "FAIL: rtl/dsp/rfe_carrier_front.v not proved equal to commit ab65539"; status=1 ;;
    *) echo "FAIL: carrier front proof stopped without a verdict"; status=1 ;;
esac

if copy=$(mutant $cases/front_index_offset.sed rtl/dsp/rfe_carrier_front.v); then
    front_pair front_index_offset "$copy"
    case $? in
        1) if grep -q 'Unproven \$equiv .*d_index' "$out/front_index_offset.log"; then
               echo "caught as expected: front_index_offset"
           else
               echo "FAIL: front_index_offset left d_index proved"; status=1
           fi ;;
        0) echo "FAIL: front_index_offset not caught"; status=1 ;;
        *) echo "FAIL: front_index_offset proof stopped without a verdict"; status=1 ;;
    esac
else
    status=1
fi

if [ $status -eq 0 ]; then echo "check-feed-rework: pass"; else echo "check-feed-rework: FAIL"; fi
exit $status
