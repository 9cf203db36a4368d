#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration checks in parallel lanes
# ============================================================================
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# step NAME COMMAND...: runs one check, logs it and records its verdict
step() {
   local name=$1
   shift
   local started=$SECONDS
   if "$@" > "$LOGS/$name.log" 2>&1; then
      echo "PASS $name ($((SECONDS - started)) s)" | tee -a "$LOGS/verdicts"
   else
      echo "FAIL $name ($((SECONDS - started)) s), last lines of $LOGS/$name.log:" | tee -a "$LOGS/verdicts"
      tail -n 15 "$LOGS/$name.log" | sed 's/^/    /'
   fi
}

# Lanes
# Each lane runs its steps in order and the lanes run side by side. The
# lanes are balanced by the step times of a CI run alone on this machine
# (runs/ci-time.md), with every check that reads the synthesis (the flop
# move proof too) behind it in the first lane, because a second make of
# the synthesis beside it rewrites the netlist that they read, and the
# longest testbench suites in lanes of their own.
export MEM_REG_JOBS=${MEM_REG_JOBS:-6}

netlist_lane() {
   step lint        make lint
   step synth       make synth
   step crossings-netlist make crossings-netlist
   step pack        make pack-check
   step pins        make pins
   step flop-mapping make prove-flop-mapping
   step mutants     env RFE_NETLIST="$PWD/build/synth/rfe_top.json" python3 flow/mutate.py run --jobs 3
}

flow_lane() {
   step test-pins   make test-pins
   step test-flow   make test-flow
   step test-detector make test-detector
   step test-io-timing make test-io-timing
   step test-placement make test-placement
   step test-timing make test-timing
   step test-release make test-release
   step test-routed-delays make test-routed-delays
   step test-ooc-capture flow/test_ooc_capture.sh
   step check-docs  make check-docs
   step test-budget make test-budget
   step test-suppression make test-suppression
}

proof_lane() {
   step burst-start make check-burst-start
   step link-write  make prove-link-write
   step mixer-delay make check-mixer-delay
   step feed-rework make check-feed-rework
   step capture-word make prove-capture-word
   step ck-run      make prove-ck-run
   step common      bash tb/unit/run_tb_common.sh
   step mem-cal     bash tb/unit/run_mem_cal.sh short
   step link        bash tb/unit/run_tb_link.sh
}

top_lane() {
   step sim-short   tb/run.sh short
}

adc_lane() {
   step adc-band    bash tb/unit/run_adc_band.sh
}

mem_lane() {
   step mem-reg     bash tb/unit/run_mem_reg.sh
}

dsp_lane() {
   step dsp-est     bash tests/run_dsp_est_units.sh
}

model_lane() {
   step model       bash tests/run_model_tests.sh
   step top-plan    make test-top-plan
}

netlist_lane &
flow_lane &
proof_lane &
top_lane &
adc_lane &
mem_lane &
dsp_lane &
model_lane &
wait

passed=$(grep -c '^PASS' "$LOGS/verdicts" || true)
failed=$(grep -c '^FAIL' "$LOGS/verdicts" || true)
echo
cat "$LOGS/verdicts"
echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
   exit 1
fi
