#!/bin/sh
# ============================================================================
# run_agc_vs_model.sh : carrier AGC RTL against the model
# ============================================================================
set -e
cd "$(dirname "$0")/.."

case_file=${1:-tests/cases/dp_short.json}
out=build/dsp-model/$(basename "$case_file" .json)

# Line coverage (COVERAGE_DIR set): own build and one .dat file a case
coverage_build=""
coverage_run=""
if [ -n "${COVERAGE_DIR:-}" ]; then
    out=build/coverage/dsp-model/$(basename "$case_file" .json)
    mkdir -p "$COVERAGE_DIR/tb_agc"
    coverage_build="--coverage-line"
    coverage_run="+verilator+coverage+file+$COVERAGE_DIR/tb_agc/$(basename "$case_file" .json).dat"
fi

python3 -m model.make_case "$case_file" --out "$out" --dump
frame_log2=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['frame_samples'].bit_length()-1)" "$out/cfg.json")

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $coverage_build -GFRAME_LOG2=$frame_log2 \
    --top-module tb_agc -Mdir "$out/obj_agc" -o tb_agc \
    -Irtl/dsp tb/unit/tb_agc.v rtl/dsp/*.v rtl/common/*.v \
    > "$out/build_agc.log" 2>&1 || { tail -30 "$out/build_agc.log"; exit 1; }

"$out/obj_agc/tb_agc" $(cat "$out/plusargs") $EXTRA_PLUSARGS $coverage_run > "$out/agc.log"
grep -E 'MISMATCH|MISSING|FAIL|passed|frame steps' "$out/agc.log" | head -12
grep -Eq '^[0-9]+ passed, 0 failed$' "$out/agc.log"
