#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the top-level testbench cases
# ============================================================================
# tb/run.sh short | full | phase | icarus | models | gate | build | CASE [CASE ...]
# Run from the checkout. Builds go to build/sim/tb_top/.
set -u
cd "$(dirname "$0")/.."

BUILD=build/sim/tb_top
export TOP_MODEL_DIR=build/top-model

# Line coverage (COVERAGE_DIR set): own build, one .dat file a case under
# tb_top_short, tb_top_full (cases beyond the short set) or tb_top_cases
COVERAGE_FLAGS=""
COVERAGE_SET=cases
if [ -n "${COVERAGE_DIR:-}" ]; then
   BUILD=build/coverage/tb_top
   TOP_MODEL_DIR=build/coverage/top-model
   COVERAGE_FLAGS="--coverage-line"
fi
mkdir -p "$BUILD"

RTL="$(find rtl -name '*.v' | sort)"
MODELS="sim/adc_model.v sim/link_rx_model.v sim/hyperram_model.v sim/spi_host_model.v"

passed=0
failed=0

# build_verilator [FRAME_LOG2 NAME RTL_ROOT]: short frames into verilator/ by default
build_verilator() {
   local frame_log2=${1:-4}
   local name=${2:-verilator}
   local root=${3:-rtl}
   local sources
   sources="$(find "$root" -name '*.v' | sort)"
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --top-module tb_top -GFRAME_LOG2=$frame_log2 -I"$root/dsp" -y sim/ecp5 $sources $MODELS tb/tb_top.v \
      --Mdir "$BUILD/$name" -o vsim -j 3 -CFLAGS -O1 $COVERAGE_FLAGS > "$BUILD/${name}_build.log" 2>&1
}

# run NAME EXPECT ARGS...: EXPECT is PASS, or FAIL for a planted fault
run() {
   local name=$1 expect=$2
   shift 2
   local log="$BUILD/$name.log"

   # Planted faults are kept out of the coverage total
   if [ -n "$COVERAGE_FLAGS" ]; then
      local folder="$COVERAGE_DIR/tb_top_$COVERAGE_SET"
      [ "$expect" = PASS ] || folder="$COVERAGE_DIR/tb_top_planted"
      mkdir -p "$folder"
      set -- "$@" "+verilator+coverage+file+$folder/$name.dat"
   fi
   timeout 1800 "${RUN_BINARY:-$BUILD/verilator/vsim}" "$@" > "$log" 2>&1
   local result
   result=$(grep -E '^(PASS|FAIL):' "$log" | tail -n 1 | cut -d: -f1)
   if [ -z "$result" ]; then
      result=CRASH
   fi
   if [ "$result" = "$expect" ]; then
      passed=$((passed + 1))
      echo "PASS: $name ($(grep -E '^(PASS|FAIL):' "$log" | tail -n 1))"
   else
      failed=$((failed + 1))
      echo "FAIL: $name (expected $expect, got $result, see $log)"
   fi
}

# Planted faults: each args file in tests/cases must make its case fail
run_planted() {
   local args
   for args in tests/cases/tb_top_*.args; do
      run "$(basename "$args" .args)" FAIL $(grep -v '^#' "$args")
   done
}

# Phase sweep with every single-domain reset, then a reload with the START
# records restored and a different divider seed, which must give the same
# latency to the sample. A second phase moves the reload across the start
# detector threshold, where a fresh start would choose the other edge.
run_phase() {
   local phase=$1
   local reload_phase=${2:-$1}
   local name="phase_${phase}"
   run "$name" PASS +case=phase +phase_a="$phase" +phase_b="$phase" +clkdivf_seed=3
   local record
   record=$(grep '^RECORD' "$BUILD/$name.log" | tail -n 1)
   if [ -z "$record" ]; then
      failed=$((failed + 1))
      echo "FAIL: ${name}_reload (no record from the first run)"
      return
   fi
   local start_a start_b delay_a delay_b latency_a latency_b
   start_a=$(echo "$record" | sed -n 's/.*start_a=\([0-9a-f]*\).*/\1/p')
   start_b=$(echo "$record" | sed -n 's/.*start_b=\([0-9a-f]*\).*/\1/p')
   delay_a=$(echo "$record" | sed -n 's/.*delay_a=\([0-9-]*\).*/\1/p')
   delay_b=$(echo "$record" | sed -n 's/.*delay_b=\([0-9-]*\).*/\1/p')
   latency_a=$(echo "$record" | sed -n 's/.*latency_a_ps=\([0-9-]*\).*/\1/p')
   latency_b=$(echo "$record" | sed -n 's/.*latency_b_ps=\([0-9-]*\).*/\1/p')
   if [ "$reload_phase" != "$phase" ]; then
      latency_a=$((latency_a + phase - reload_phase))
      latency_b=$((latency_b + phase - reload_phase))
   fi
   run "${name}_reload_${reload_phase}" PASS +case=phase +phase_a="$reload_phase" +phase_b="$reload_phase" +clkdivf_seed=8 \
      +start_a="$start_a" +start_b="$start_b" +expect_delay_a="$delay_a" +expect_delay_b="$delay_b" \
      +expect_latency_a_ps="$latency_a" +expect_latency_b_ps="$latency_b"
}

# Eight carriers from the ADC models to the link against the reference
# model, with the planted bad model inputs of the case
run_model_case() {
   local case_file=$1
   local binary=${2:-$BUILD/verilator/vsim}
   local name
   name=$(basename "$case_file" .json)
   local log="$BUILD/$name.log"
   local extra=""
   if [ -n "$COVERAGE_FLAGS" ]; then
      mkdir -p "$COVERAGE_DIR/tb_top_$COVERAGE_SET"
      extra="+verilator+coverage+file+$COVERAGE_DIR/tb_top_$COVERAGE_SET/$name.dat"
   fi
   VSIM="$binary" EXTRA_PLUSARGS="$extra" tests/run_top_vs_model.sh "$case_file" > "$log" 2>&1
   local status=$?
   local verdicts
   verdicts=$(grep -cE '^(PASS|FAIL): ' "$log")
   passed=$((passed + $(grep -c '^PASS: ' "$log")))
   failed=$((failed + $(grep -c '^FAIL: ' "$log")))
   grep -E '^(PASS|FAIL): |^ *slots compared' "$log"
   if [ "$status" -ne 0 ] && ! grep -q '^FAIL: ' "$log"; then
      failed=$((failed + 1))
      echo "FAIL: $name (exit $status without a verdict, see $log)"
   elif [ "$verdicts" -eq 0 ]; then
      failed=$((failed + 1))
      echo "FAIL: $name (no verdict, see $log)"
   fi
}

# run_planted_rtl SED CASE NAME: a carriers case run on a copy of the RTL
# changed by SED must fail by a span comparison while its testbench checks pass
run_planted_rtl() {
   local sed_file=$1
   local case_file=$2
   local name=$3
   local case_name
   case_name=$(basename "$case_file" .json)
   local copy="$BUILD/$name"
   local target
   target=$(sed -n 's/^# target: //p' "$sed_file")
   rm -rf "$copy"
   mkdir -p "$copy"
   cp -r rtl "$copy/"
   sed -f "$sed_file" "$target" > "$copy/$target"
   if cmp -s "$target" "$copy/$target"; then
      failed=$((failed + 1))
      echo "FAIL: $name (the sed file does not change $target)"
      return
   fi
   if ! build_verilator 4 "verilator_$name" "$copy/rtl"; then
      failed=$((failed + 1))
      echo "FAIL: $name build, see $BUILD/verilator_${name}_build.log"
      return
   fi
   RUN_NAME=$name VSIM="$BUILD/verilator_$name/vsim" tests/run_top_vs_model.sh "$case_file" \
      > "$BUILD/$name.log" 2>&1
   if grep -q "^PASS: $case_name testbench checks" "$BUILD/$name.log" &&
         grep -q "^FAIL: $case_name, span" "$BUILD/$name.log"; then
      passed=$((passed + 1))
      echo "PASS: $name (caught, $(grep '^slots compared' $TOP_MODEL_DIR/$name/compare.log))"
   else
      failed=$((failed + 1))
      echo "FAIL: $name (not caught by a span comparison, see $BUILD/$name.log)"
   fi
}

# A planted fault shown equivalent at this level stays listed with its
# argument. It is still built and run, and it fails the set if a span
# comparison ever catches it, because the argument would then be wrong.
run_planted_equivalent() {
   local sed_file=$1
   local case_file=$2
   local name=$3
   local argument=$4
   local case_name
   case_name=$(basename "$case_file" .json)
   local copy="$BUILD/$name"
   local target
   target=$(sed -n 's/^# target: //p' "$sed_file")
   rm -rf "$copy"
   mkdir -p "$copy"
   cp -r rtl "$copy/"
   sed -f "$sed_file" "$target" > "$copy/$target"
   if cmp -s "$target" "$copy/$target"; then
      failed=$((failed + 1))
      echo "FAIL: $name (the sed file does not change $target)"
      return
   fi
   if ! build_verilator 4 "verilator_$name" "$copy/rtl"; then
      failed=$((failed + 1))
      echo "FAIL: $name build, see $BUILD/verilator_${name}_build.log"
      return
   fi
   RUN_NAME=$name VSIM="$BUILD/verilator_$name/vsim" tests/run_top_vs_model.sh "$case_file" \
      > "$BUILD/$name.log" 2>&1
   if grep -q "^PASS: $case_name testbench checks" "$BUILD/$name.log" &&
         grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$BUILD/$name.log"; then
      passed=$((passed + 1))
      echo "PASS: $name (equivalent at the top level, not caught as argued: $argument)"
   else
      failed=$((failed + 1))
      echo "FAIL: $name (marked equivalent but caught or not run, see $BUILD/$name.log)"
   fi
}

# Planted RTL faults of the testbench cases. Each tests/cases/tb_rtl_*.args
# file names a sed file for a copy of the RTL and the error that its case
# must end with on that copy. The copies are built and run in the
# background while the rest of the set runs, and judged at the end.
planted_names=()
planted_pids=()

start_planted_top() {
   local args name sed_file target copy extra
   for args in tests/cases/tb_rtl_*.args; do
      name=$(basename "$args" .args)
      sed_file=$(sed -n 's/^# sed: //p' "$args")
      if [ ! -f "$sed_file" ]; then
         failed=$((failed + 1))
         echo "FAIL: $name (no sed file named in $args)"
         continue
      fi
      target=$(sed -n 's/^# target: //p' "$sed_file")
      copy="$BUILD/$name"
      rm -rf "$copy" "$BUILD/verilator_$name"
      mkdir -p "$copy"
      cp -r rtl "$copy/"
      sed -f "$sed_file" "$target" > "$copy/$target"
      if cmp -s "$target" "$copy/$target"; then
         failed=$((failed + 1))
         echo "FAIL: $name (the sed file does not change $target)"
         continue
      fi
      extra=""
      if [ -n "$COVERAGE_FLAGS" ]; then
         mkdir -p "$COVERAGE_DIR/tb_top_planted"
         extra="+verilator+coverage+file+$COVERAGE_DIR/tb_top_planted/$name.dat"
      fi
      ( build_verilator 4 "verilator_$name" "$copy/rtl" &&
           timeout 1800 "$BUILD/verilator_$name/vsim" $(grep -v '^#' "$args") $extra > "$BUILD/$name.log" 2>&1 ) &
      planted_names+=("$name")
      planted_pids+=($!)
   done
}

finish_planted_top() {
   local i name error result
   for i in "${!planted_names[@]}"; do
      name=${planted_names[$i]}
      wait "${planted_pids[$i]}"
      if [ ! -x "$BUILD/verilator_$name/vsim" ]; then
         failed=$((failed + 1))
         echo "FAIL: $name build, see $BUILD/verilator_${name}_build.log"
         continue
      fi
      error=$(sed -n 's/^# error: //p' "tests/cases/$name.args")
      result=$(grep -E '^(PASS|FAIL):' "$BUILD/$name.log" | tail -n 1 | cut -d: -f1)
      if [ -n "$error" ] && [ "$result" = FAIL ] && grep -qF "ERROR: $error at " "$BUILD/$name.log"; then
         passed=$((passed + 1))
         echo "PASS: $name (caught, $(grep -m 1 -F "ERROR: $error at " "$BUILD/$name.log"))"
      else
         failed=$((failed + 1))
         echo "FAIL: $name (not caught by its own check, see $BUILD/$name.log)"
      fi
   done
   planted_names=()
   planted_pids=()
}

short_set() {
   start_planted_top
   run pattern PASS +case=pattern
   run capture PASS +case=capture +run_us=32
   run resets  PASS +case=resets
   run gaps    PASS +case=gaps
   run stop    PASS +case=stop
   run spi     PASS +case=spi
   run latency PASS +case=latency
   run long    PASS +case=long +run_us=200
   run_phase 5
   run dp_resets   PASS +case=dp_resets
   run reg_reset   PASS +case=reg_reset
   run status_bits PASS +case=status_bits
   run config_meet PASS +case=config_meet
   run collisions  PASS +case=collisions

   # The two ADC phases on either side of the start detector's step
   run band_latency PASS +case=band_latency +phase_a=6098 +phase_b=6108 +expect_sample_step=1
   run_model_case tests/cases/top_carriers.json

   # Datapath resets released at another phase of the frame and slot
   run_model_case tests/cases/top_carriers_dp_phase.json

   # Split tap set: a commit in mid-run, snapshots, a pair clear and a retune
   run_model_case tests/cases/top_split_commit.json

   # Estimator and link resets at random phases, and a restore of the
   # trained DELAY words in one transaction at 8.9 and 12.5 MHz
   run est_resets     PASS +case=est_resets +seed=3
   run est_resets_off PASS +case=est_resets +seed=7 +est_enable=0
   run link_resets    PASS +case=link_resets +seed=3
   run delay_restore  PASS +case=delay_restore

   # Capture write path resets in a running or armed capture, each followed
   # by a capture started in the next transaction
   run capture_resets PASS +case=capture_resets +seed=3
   run_planted
   finish_planted_top
}

phase_set() {
   local phase
   for phase in 0 15 4054 4064 4074 4084 1017 2034 3051 5086 6103 7120 8123 8133; do
      run_phase "$phase"
   done
   run_phase 4064 4074
   run_phase 4074 4064
}

# Split tap set cases and their planted faults alone (64-slot retune in
# the full set only)
split_set() {
   local case_file
   for case_file in top_split_commit top_split_resets top_split_lock top_split_reg; do
      run_model_case tests/cases/$case_file.json
   done
   run_planted_rtl tests/cases/split_odd_no_conjugate.sed tests/cases/top_split_commit.json top_split_odd_no_conjugate
   run_planted_rtl tests/cases/split_odd_no_reverse.sed tests/cases/top_split_commit.json top_split_odd_no_reverse
   run_planted_rtl tests/cases/split_commit_bank_late.sed tests/cases/top_split_commit.json top_split_commit_bank_late
   run_planted_rtl tests/cases/split_est_reset_clears.sed tests/cases/top_split_resets.json top_split_est_reset_clears
   run_planted_rtl tests/cases/split_reload_shadow.sed tests/cases/top_split_resets.json top_split_reload_shadow
}

full_set() {
   local args
   short_set
   COVERAGE_SET=full
   run train       PASS +case=pattern +train +run_us=100
   run long_full   PASS +case=long +run_us=5000 +timeout_us=8000
   run capture_512 PASS +case=capture +run_us=512 +timeout_us=8000
   run latency_step_flip PASS +case=latency +phase_a=6098 +phase_b=6108
   run train_collisions  PASS +case=train_collisions
   for args in tests/cases/tb_full_*.args; do
      run "$(basename "$args" .args)" FAIL $(grep -v '^#' "$args")
   done
   phase_set
   run_model_case tests/cases/top_carriers_events.json
   run_planted_rtl tests/cases/dp_config_frame_late.sed tests/cases/top_carriers.json top_carriers_config_late
   # Split tap set: estimator, datapath and register resets and a loss of
   # datapath PLL lock with staged and half-written shadows, and the planted
   # RTL faults of the publish, the switch and the reload
   run_model_case tests/cases/top_split_resets.json
   run_model_case tests/cases/top_split_lock.json
   run_model_case tests/cases/top_split_reg.json
   run_planted_rtl tests/cases/split_odd_no_conjugate.sed tests/cases/top_split_commit.json top_split_odd_no_conjugate
   run_planted_rtl tests/cases/split_odd_no_reverse.sed tests/cases/top_split_commit.json top_split_odd_no_reverse
   run_planted_rtl tests/cases/split_commit_bank_late.sed tests/cases/top_split_commit.json top_split_commit_bank_late
   run_planted_rtl tests/cases/split_est_reset_clears.sed tests/cases/top_split_resets.json top_split_est_reset_clears
   run_planted_rtl tests/cases/split_reload_shadow.sed tests/cases/top_split_resets.json top_split_reload_shadow
   run_planted_equivalent tests/cases/dp_clean_early.sed tests/cases/top_carriers_dp_phase.json \
      top_carriers_dp_phase_clean_early \
      "every datapath reset also resets both ADC bands, whose samples stay zero for at least 1,024 cycles, so the output one before (T + 191) div 8 reads only zero samples after the reset and no history before it, with zero taps, band and carrier flags 0, the initial code and state 0, which is a restart slot; dp_resets catches it"

   # Carrier path and a replaced bundle with the product's 64-slot frames,
   # in a build of their own
   if build_verilator 6 verilator_frame64; then
      run_model_case tests/cases/top_carriers_frame64.json "$BUILD/verilator_frame64/vsim"
      run_model_case tests/cases/top_split_retune.json "$BUILD/verilator_frame64/vsim"
      RUN_BINARY="$BUILD/verilator_frame64/vsim" run config_replace PASS +case=config_replace
      for args in tests/cases/tb_top64_*.args; do
         RUN_BINARY="$BUILD/verilator_frame64/vsim" run "$(basename "$args" .args)" FAIL $(grep -v '^#' "$args")
      done
   else
      failed=$((failed + 1))
      echo "FAIL: 64-slot frame build, see $BUILD/verilator_frame64_build.log"
   fi
}

icarus_set() {
   local name=xcheck
   iverilog -g2012 -Ptb_top.FRAME_LOG2=4 -Irtl/dsp -y sim/ecp5 -Y .v -o "$BUILD/icarus.vvp" \
      $RTL $MODELS tb/tb_top.v > "$BUILD/icarus_build.log" 2>&1
   if [ ! -f "$BUILD/icarus.vvp" ]; then
      failed=$((failed + 1))
      echo "FAIL: $name (Icarus build, see $BUILD/icarus_build.log)"
      return
   fi
   timeout 3000 vvp -n "$BUILD/icarus.vvp" +case=xcheck +run_us=10 > "$BUILD/$name.log" 2>&1
   if grep -q '^PASS:' "$BUILD/$name.log"; then
      passed=$((passed + 1))
      echo "PASS: $name"
   else
      failed=$((failed + 1))
      echo "FAIL: $name (see $BUILD/$name.log)"
   fi
}

# Unit tests of the models, in both simulators
check_log() {
   local name=$1 log=$2
   if grep -q '^PASS:' "$log"; then
      passed=$((passed + 1))
      echo "PASS: $name"
   else
      failed=$((failed + 1))
      echo "FAIL: $name (see $log)"
   fi
}

models_set() {
   local Y=/usr/local/share/yosys/ecp5
   local CELLS="-DNO_INCLUDES -I$Y $Y/common_sim.vh $Y/ccu2c_sim.vh $Y/cells_ff.vh $Y/cells_io.vh"
   local bench

   iverilog -g2012 -y sim/ecp5 -Y .v -o "$BUILD/ecp5_models.vvp" tb/unit/tb_ecp5_models.v > "$BUILD/ecp5_models_icarus.log" 2>&1 &&
      vvp -n "$BUILD/ecp5_models.vvp" >> "$BUILD/ecp5_models_icarus.log" 2>&1
   check_log ecp5_models_icarus "$BUILD/ecp5_models_icarus.log"
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_ecp5_models -y sim/ecp5 \
      tb/unit/tb_ecp5_models.v --Mdir "$BUILD/ecp5_models" -o vsim > "$BUILD/ecp5_models_verilator.log" 2>&1 &&
      "$BUILD/ecp5_models/vsim" >> "$BUILD/ecp5_models_verilator.log" 2>&1
   check_log ecp5_models_verilator "$BUILD/ecp5_models_verilator.log"

   yosys -q -p "read_verilog tests/cases/ecp5_cells_dut.v; synth_ecp5 -top ecp5_cells_dut; rename ecp5_cells_dut ecp5_cells_net; write_verilog -noattr $BUILD/ecp5_cells_net.v" > "$BUILD/ecp5_cells_yosys.log" 2>&1
   iverilog -g2012 $CELLS -y sim/ecp5 -Y .v -o "$BUILD/ecp5_cells.vvp" tests/cases/ecp5_cells_dut.v \
      "$BUILD/ecp5_cells_net.v" tb/unit/tb_ecp5_cells.v > "$BUILD/ecp5_cells_icarus.log" 2>&1 &&
      vvp -n "$BUILD/ecp5_cells.vvp" >> "$BUILD/ecp5_cells_icarus.log" 2>&1
   check_log ecp5_cells_icarus "$BUILD/ecp5_cells_icarus.log"
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $CELLS --top-module tb_ecp5_cells \
      -y sim/ecp5 tests/cases/ecp5_cells_dut.v "$BUILD/ecp5_cells_net.v" tb/unit/tb_ecp5_cells.v \
      --Mdir "$BUILD/ecp5_cells" -o vsim > "$BUILD/ecp5_cells_verilator.log" 2>&1 &&
      "$BUILD/ecp5_cells/vsim" >> "$BUILD/ecp5_cells_verilator.log" 2>&1
   check_log ecp5_cells_verilator "$BUILD/ecp5_cells_verilator.log"

   # Planted fault: a netlist of the design with a product off by one
   yosys -q -p "read_verilog -DPLANTED_FAULT tests/cases/ecp5_cells_dut.v; synth_ecp5 -top ecp5_cells_dut; rename ecp5_cells_dut ecp5_cells_net; write_verilog -noattr $BUILD/ecp5_cells_bad.v" > "$BUILD/ecp5_cells_bad_yosys.log" 2>&1
   iverilog -g2012 $CELLS -y sim/ecp5 -Y .v -o "$BUILD/ecp5_cells_bad.vvp" tests/cases/ecp5_cells_dut.v \
      "$BUILD/ecp5_cells_bad.v" tb/unit/tb_ecp5_cells.v > "$BUILD/ecp5_cells_bad.log" 2>&1 &&
      vvp -n "$BUILD/ecp5_cells_bad.vvp" >> "$BUILD/ecp5_cells_bad.log" 2>&1
   if grep -q '^FAIL:' "$BUILD/ecp5_cells_bad.log"; then
      passed=$((passed + 1))
      echo "PASS: ecp5_cells_planted_fault (caught)"
   else
      failed=$((failed + 1))
      echo "FAIL: ecp5_cells_planted_fault (not caught, see $BUILD/ecp5_cells_bad.log)"
   fi

   iverilog -g2012 -o "$BUILD/bus_models.vvp" $MODELS tb/unit/tb_bus_models.v > "$BUILD/bus_models_icarus.log" 2>&1 &&
      vvp -n "$BUILD/bus_models.vvp" >> "$BUILD/bus_models_icarus.log" 2>&1
   check_log bus_models_icarus "$BUILD/bus_models_icarus.log"
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_bus_models $MODELS \
      tb/unit/tb_bus_models.v --Mdir "$BUILD/bus_models" -o vsim > "$BUILD/bus_models_verilator.log" 2>&1 &&
      "$BUILD/bus_models/vsim" >> "$BUILD/bus_models_verilator.log" 2>&1
   check_log bus_models_verilator "$BUILD/bus_models_verilator.log"
}

# Pattern case on the synthesized netlist (make synth writes build/synth/rfe_top.json)
gate_set() {
   local Y=/usr/local/share/yosys/ecp5
   local name=gate_pattern
   if [ ! -f build/synth/rfe_top.json ]; then
      failed=$((failed + 1))
      echo "FAIL: $name (no build/synth/rfe_top.json)"
      return
   fi
   yosys -q -p "read_json build/synth/rfe_top.json; write_verilog -noattr $BUILD/rfe_top_net.v" > "$BUILD/gate_yosys.log" 2>&1

   # Verilator rejects the pad model's test of T against z once T comes from a
   # register (the HyperRAM output enables), so a copy without that test is used.
   # Every pad with an output enable drives T.
   sed 's/always @(\*) if (T === 1.bz) T_pd = 1.b0; else T_pd = T;/always @(*) T_pd = T;/' $Y/common_sim.vh > "$BUILD/common_sim.vh"
   cmp -s $Y/common_sim.vh "$BUILD/common_sim.vh" && { failed=$((failed + 1)); echo "FAIL: $name (pad model not changed)"; return; }
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DNO_INCLUDES -DGATE_LEVEL \
      --top-module tb_top -GFRAME_LOG2=6 -Irtl/dsp -I$Y "$BUILD/common_sim.vh" $Y/ccu2c_sim.vh $Y/cells_ff.vh $Y/cells_io.vh -y sim/ecp5 \
      -v /usr/local/share/yosys/simcells.v "$BUILD/rfe_top_net.v" $MODELS tb/tb_top.v \
      --Mdir "$BUILD/gate" -o vsim -j 1 -CFLAGS -O0 > "$BUILD/gate_build.log" 2>&1
   timeout 3000 "$BUILD/gate/vsim" +case=pattern +timeout_us=400 > "$BUILD/$name.log" 2>&1
   check_log "$name" "$BUILD/$name.log"
}

target=${1:-short}
case $target in
   short|full)
      COVERAGE_SET=short
      build_verilator || { echo "FAIL: Verilator build, see $BUILD/verilator_build.log"; echo "0 passed, 1 failed"; exit 1; }
      if [ "$target" = short ]; then short_set; else full_set; fi
      ;;
   phase)
      COVERAGE_SET=full
      build_verilator || { echo "FAIL: Verilator build, see $BUILD/verilator_build.log"; echo "0 passed, 1 failed"; exit 1; }
      phase_set
      ;;
   icarus)
      icarus_set
      ;;
   models)
      models_set
      ;;
   gate)
      gate_set
      ;;
   split)
      build_verilator || { echo "FAIL: Verilator build, see $BUILD/verilator_build.log"; echo "0 passed, 1 failed"; exit 1; }
      split_set
      ;;
   build)
      build_verilator || { echo "FAIL: Verilator build, see $BUILD/verilator_build.log"; exit 1; }
      exit 0
      ;;
   *)
      build_verilator || { echo "FAIL: Verilator build, see $BUILD/verilator_build.log"; echo "0 passed, 1 failed"; exit 1; }
      for name in "$@"; do
         run "$name" PASS +case="$name"
      done
      ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
