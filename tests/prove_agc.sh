#!/usr/bin/env bash
# ============================================================================
# prove_agc.sh : AGC rewrites and bank window against their originals
# ============================================================================
cd "$(dirname "$0")/.."
out=build/prove-agc
rm -rf "$out"
mkdir -p "$out"
cases=tests/cases/agc
status=0

# Every step returns 0 when proved or within its limit, 1 when a difference
# or an excess is shown, and 2 when the tool stopped without a verdict.

# equiv_pair NAME GOLD_MODULE GATE_MODULE FILES...
equiv_pair() {
    local name=$1 gold=$2 gate=$3
    shift 3
    yosys -q -l "$out/$name.log" -p "
        read_verilog -nosynthesis rtl/dsp/rfe_mult18.v $*
        hierarchy -check
        setattr -mod -unset keep_hierarchy *
        proc; memory; flatten; opt_clean
        rename $gold gold
        rename $gate gate
        equiv_make gold gate equiv
        hierarchy -top equiv
        equiv_simple -seq 4
        equiv_induct -seq 4
        equiv_status" > /dev/null 2>&1
    grep -E 'Of those cells|ERROR' "$out/$name.log" | tail -1
    grep -q 'Equivalence successfully proven' "$out/$name.log" && return 0
    grep -q 'Found a total of [0-9]* unproven' "$out/$name.log" && return 1
    return 2
}

# bounded_pair NAME GATE_FILE: SymbiYosys BMC of the release and retimed AGC.
# The release AGC reads past its fit flags in states it never reaches, and
# those undefined bits, like undriven ones, are left free (setundef).
bounded_pair() {
    local name=$1 gate=$2
    cat > "$out/$name.sby" <<SBY
[options]
mode bmc
depth $BOUND

[engines]
abc bmc3

[script]
read_verilog -formal mult_stand_in.v rfe_agc_aacff15.v rfe_agc.v agc_retime_pair.v
hierarchy -check -top agc_retime_pair
setattr -mod -unset keep_hierarchy *
prep -flatten -top agc_retime_pair
techmap
opt -fast
setundef -undriven -anyseq
setundef -anyseq

[files]
$PWD/$cases/mult_stand_in.v
$PWD/$cases/rfe_agc_aacff15.v
$PWD/$cases/agc_retime_pair.v
rfe_agc.v $PWD/$gate
SBY
    timeout "${PROVE_TIMEOUT:-3600}" sby -f "$out/$name.sby" > "$out/$name.log" 2>&1
    grep -E 'DONE \(' "$out/$name.log" | tail -1
    grep -q 'DONE (PASS' "$out/$name.log" && return 0
    grep -q 'DONE (FAIL' "$out/$name.log" && return 1
    return 2
}

# window_pair NAME FILE: combinational miter of the two bank window forms
window_pair() {
    local name=$1 file=$2
    yosys -q -l "$out/$name.log" -p "
        read_verilog $file
        proc
        miter -equiv -flatten -make_assert ready_window_before ready_window_after ready_window_miter
        hierarchy -top ready_window_miter
        sat -verify -prove-asserts" > /dev/null 2>&1
    grep -E 'SAT proof finished|ERROR' "$out/$name.log" | tail -1
    grep -q 'SAT proof finished - no model found: SUCCESS' "$out/$name.log" && return 0
    grep -q 'SAT proof finished - model found: FAIL' "$out/$name.log" && return 1
    return 2
}

# levels NAME FILE TOP: LUT levels of the loop after synth_ecp5 -nowidelut
levels() {
    local name=$1 file=$2 top=$3
    yosys -q -l "$out/$name.yosys.log" -p "
        read_verilog rtl/dsp/rfe_mult18.v $file
        synth_ecp5 -nowidelut -top $top
        setattr -mod -unset keep_hierarchy *
        flatten
        rename $top rfe_agc
        write_json $out/$name.json" > /dev/null 2>&1 || { echo "ERROR: yosys, see $out/$name.yosys.log"; return 2; }
    python3 tests/agc_levels.py "$out/$name.json" --limit 3 \
        --group '^multiplier [AB]$' --group '^window$' --group '^window_fits$' --group '^pick$' \
        --group '^code$' --group '^code_used$' --group '^power$' --group '^(gain_mantissa|gain_operand)$' > "$out/$name.txt"
    local result=$?
    grep -E '^rfe_agc:|^FAIL|^ERROR|^levels:' "$out/$name.txt"
    return $result
}

# expect NAME STEP...: the step must pass
expect() {
    local name=$1
    shift
    "$@"
    case $? in
        0) echo "passed: $name" ;;
        1) echo "FAIL: $name"; status=1 ;;
        *) echo "FAIL: $name stopped without a verdict"; status=1 ;;
    esac
}

# expect_caught NAME STEP...: a planted fault must give a difference
expect_caught() {
    local name=$1
    shift
    "$@"
    case $? in
        0) echo "FAIL: $name not caught"; status=1 ;;
        1) echo "caught as expected: $name" ;;
        *) echo "FAIL: $name stopped without a verdict"; status=1 ;;
    esac
}

# mutant SED SOURCE: a copy of SOURCE with one planted fault, same file name
mutant() {
    local dir=$out/planted/$(basename "$1" .sed)
    mkdir -p "$dir"
    sed -f "$1" "$2" > "$dir/$(basename "$2")"
    if cmp -s "$dir/$(basename "$2")" "$2"; then
        echo "FAIL: $1 changes nothing in $2" >&2
        return 1
    fi
    echo "$dir/$(basename "$2")"
}

# Earlier rewrites, each against the module before it
previous=b86c084
for commit in ce9ade1 831a3ba 6917981 aacff15; do
    expect "equiv $previous to $commit" equiv_pair "equiv_$commit" "rfe_agc_$previous" "rfe_agc_$commit" \
        "$cases/rfe_agc_$previous.v" "$cases/rfe_agc_$commit.v"
    previous=$commit
done
if copy=$(mutant $cases/bound_mutant.sed $cases/rfe_agc_aacff15.v); then
    expect_caught "equiv 6917981 to aacff15, bound_mutant" equiv_pair equiv_mutant \
        rfe_agc_6917981 rfe_agc_aacff15 "$cases/rfe_agc_6917981.v" "$copy"
else
    status=1
fi

# Retimed loop against the release AGC, bounded from reset
BOUND=${BOUND:-24}
expect "retimed loop, $BOUND cycles" bounded_pair retimed rtl/dsp/rfe_agc.v
if copy=$(mutant $cases/retimed_mutant.sed rtl/dsp/rfe_agc.v); then
    expect_caught "retimed loop, retimed_mutant, $BOUND cycles" bounded_pair retimed_mutant "$copy"
else
    status=1
fi

# Bank window of the slot assembly
expect "bank window" window_pair window tests/cases/ready_window.v
if copy=$(mutant tests/cases/ready_window_mutant.sed tests/cases/ready_window.v); then
    expect_caught "bank window, ready_window_mutant" window_pair window_mutant "$copy"
else
    status=1
fi

# Logic levels of the loop, which the release AGC must exceed
expect "levels of rtl/dsp/rfe_agc.v" levels levels_rtl rtl/dsp/rfe_agc.v rfe_agc
expect_caught "levels of the release AGC" levels levels_release $cases/rfe_agc_aacff15.v rfe_agc_aacff15

if [ $status -eq 0 ]; then echo "prove-agc: pass"; else echo "prove-agc: FAIL"; fi
exit $status
