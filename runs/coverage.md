# coverage.md : RTL line coverage of the Verilator testbenches

## Run

`make coverage` runs `flow/coverage.py`, which sets `COVERAGE_DIR` and runs
two lanes side by side: `tb/run.sh full` (all 47 cases, built with
`--coverage-line` into `build/coverage/tb_top`), and in turn
`tests/run_model_tests.sh`, `tb/unit/run_tb_link.sh`,
`tests/run_dsp_est_units.sh` and `tests/run_front_units.sh`. Each run of the
unmodified RTL that is expected to pass writes its own `.dat` file, and
planted faults, mutants and bad model inputs write theirs apart or are built
without coverage. `verilator_coverage --write` merges the files of each set,
`--annotate` writes the annotated sources to `build/coverage/annotated` and
`--write-info` an lcov file. The uncovered lines of each file are listed in
`build/coverage/uncovered.txt`.

```
make coverage                      # run, merge, table, fails under 90%
python3 flow/coverage.py --no-run  # merge and table from the last run
make coverage-bad                  # both bad inputs must fail the check
```

Verilator 5.046 places line points only in procedural code and in the
branches of conditional operators, so instances and plain continuous
assignments carry no lines. Points are summed over the instances of a
module, and a line counts as covered only when every line or branch point
that spans it was reached. The span of an `if` branch starts at its `if`
line, so a branch that is never taken leaves that line uncovered although
its condition was evaluated. Counting a line as soon as any point on it was
reached gives 0.2% to 0.4% more (85.1%, 90.1% and 91.4%).

Icarus-only unit testbenches (`run_tb_common.sh`, `run_adc_band.sh`,
`run_mem_reg.sh`, the canceller, estimator forwarding and multiplier units
of `run_dsp_est_units.sh`, and the Icarus runs of `run_tb_link.sh`) and the
NCO spur check have no Verilator coverage and are not in the total.

## Results

The merged line coverage is 91.2% and the check passes. The top-level
testbench alone reaches 84.7% with the short set and 89.7% with the full
set. All five scripts passed in this run, the full set with 47 of 47. The
figures per file are given in the following table (lines are the lines with
a point, and files without procedural code are left out).

| File | Lines | Top short | Top full | Merged |
|---|---:|---:|---:|---:|
| rtl/adc/rfe_adc_band.v | 40 | 72.5% | 90.0% | 90.0% |
| rtl/adc/rfe_adc_capture.v | 271 | 49.1% | 88.6% | 88.6% |
| rtl/adc/rfe_adc_elastic.v | 159 | 93.7% | 98.1% | 98.1% |
| rtl/common/rfe_async_fifo.v | 33 | 100.0% | 100.0% | 100.0% |
| rtl/common/rfe_handshake.v | 19 | 100.0% | 100.0% | 100.0% |
| rtl/common/rfe_reset_sync.v | 6 | 100.0% | 100.0% | 100.0% |
| rtl/common/rfe_sync.v | 4 | 100.0% | 100.0% | 100.0% |
| rtl/dsp/rfe_agc.v | 132 | 87.1% | 87.1% | 96.2% |
| rtl/dsp/rfe_canceller.v | 139 | 99.3% | 99.3% | 99.3% |
| rtl/dsp/rfe_cfg_stage.v | 13 | 100.0% | 100.0% | 100.0% |
| rtl/dsp/rfe_channel_fir.v | 67 | 94.0% | 94.0% | 94.0% |
| rtl/dsp/rfe_cic.v | 51 | 100.0% | 100.0% | 100.0% |
| rtl/dsp/rfe_datapath.v | 93 | 100.0% | 100.0% | 100.0% |
| rtl/dsp/rfe_dp_config.v | 26 | 100.0% | 100.0% | 100.0% |
| rtl/dsp/rfe_est_feed.v | 128 | 86.7% | 86.7% | 93.0% |
| rtl/dsp/rfe_est_update.v | 75 | 88.0% | 88.0% | 98.7% |
| rtl/dsp/rfe_estimator.v | 102 | 86.3% | 86.3% | 94.1% |
| rtl/dsp/rfe_hold.v | 3 | 100.0% | 100.0% | 100.0% |
| rtl/dsp/rfe_lut_multiply.v | 21 | 100.0% | 100.0% | 100.0% |
| rtl/dsp/rfe_mult18.v | 4 | 100.0% | 100.0% | 100.0% |
| rtl/dsp/rfe_nco_mixer.v | 78 | 89.7% | 89.7% | 89.7% |
| rtl/io/hyperram_io.v | 35 | 100.0% | 100.0% | 100.0% |
| rtl/link/rfe_link.v | 4 | 100.0% | 100.0% | 100.0% |
| rtl/link/rfe_link_clocking.v | 82 | 87.8% | 87.8% | 87.8% |
| rtl/link/rfe_link_framer.v | 124 | 66.9% | 66.9% | 66.9% |
| rtl/link/rfe_link_write.v | 31 | 100.0% | 100.0% | 100.0% |
| rtl/mem/rfe_capture_control.v | 136 | 75.7% | 75.7% | 75.7% |
| rtl/mem/rfe_capture_input.v | 63 | 84.1% | 84.1% | 84.1% |
| rtl/mem/rfe_hyperram_ctrl.v | 213 | 95.3% | 95.3% | 95.3% |
| rtl/reg/rfe_regs.v | 173 | 82.1% | 82.1% | 82.1% |
| rtl/reg/rfe_spi_slave.v | 97 | 92.8% | 92.8% | 92.8% |
| rtl/rfe_top.v | 4 | 100.0% | 100.0% | 100.0% |
| Total | 2426 | 84.7% | 89.7% | 91.2% |

The files `rfe_crossing_reset.v`, `rfe_domain_reset.v`,
`rfe_carrier_front.v`, `rfe_decimator.v`, `adc_lane_io.v`, `link_io.v`,
`rfe_clocks.v` and `rfe_capture.v` hold only instances and assignments and
have no line points.

```
top short: 2055 of 2426 lines covered
top full: 2176 of 2426 lines covered
merged: 2212 of 2426 lines covered
wall time 1202 s
PASS: merged line coverage 91.2% (target 90%)
```

The wall times are given in the following table (4 cores at most, on a
machine shared with other runs).

| Step | Wall time |
|---|---:|
| `tb/run.sh full` with coverage (first lane) | 15 min 45 s |
| `tests/run_model_tests.sh` | 6 min 55 s |
| `tb/unit/run_tb_link.sh` | 2 min 39 s |
| `tests/run_dsp_est_units.sh` | 5 min 41 s |
| `tests/run_front_units.sh` | 4 min 44 s |
| merge, annotation and table | 3 s |
| `make coverage` in all | 20 min 2 s |

## Failed run and fix

The first `make coverage` reported 91.3% over 2470 lines, but files in
`rtl/dsp` and `tests/run_dsp_est_units.sh` changed while it ran. The
top-level build had taken the old RTL and the later unit builds the new one,
so the merge mixed the points of two versions, and the unit script stopped
with `Syntax error: Unterminated quoted string` after its last check.
`coverage.py` now takes a digest of `rtl/` before and after the runs and
fails if it changed. The figures above come from a second run on a copy of
the checkout. `rfe_nco_mixer.v` has changed since that copy, so the figures
are to be taken again on the committed tree.

## Least covered

`rfe_link_framer.v` (66.9%) is fully covered apart from 41 lines, and these
are the bodies of the CRC mask functions (`crc_fold40`, `crc_fold24`,
`chunk_mask`, `tail_mask`, `state_mask`). They are called only to set
localparams, so Verilator evaluates them while elaborating and their points
never count. The figure is kept as measured.

`rfe_capture_control.v` (75.7%) and `rfe_capture_input.v` (84.1%) miss the
capture stop command (armed and running), the refused and aborted ends on a
reset of either side, the clears of the refused and underrun bits, the input
FIFO overflow, and the register read port's wait for late data with its
underrun. The top-level cases only start captures, let them end and read
them back. The capture unit testbench (`tb_capture.v`), which drives some of
these paths, runs in Icarus only.

`rfe_regs.v` (82.1%) misses the registers that no top-level case writes:
IRQ_MASK and IRQ_STATUS, LINK_CONTROL, AGC_TARGET, EST_ENABLE, EST_STEP, the
CAP_LENGTH clamps at 0 and above the maximum, the CAP_STATUS clears, and the
lane delay writes and reads of both bands. `rfe_spi_slave.v` (92.8%) misses
the cancel of a read that was fetched ahead and the command with bit 14 set.

`rfe_link_clocking.v` (87.8%) misses its error paths: a phase detector that
disagrees while the start is sampled, the lock with a phase error, and 32
slips. `rfe_adc_capture.v` (88.6%, 49.1% without training in the short set)
misses the training error paths (unstable window, no stable tap, an unstable
alignment pattern), two of the four pattern phases, the narrow-eye targets
and a reload in mid-training. `rfe_adc_band.v` misses the reload after a
host write of a lane delay.

In the datapath the misses are saturations that the stimulus never reaches
(`rfe_nco_mixer.v` corrected sine and cosine, `rfe_channel_fir.v`,
`rfe_canceller.v`, `rfe_est_update.v`, the AGC code at its maximum and the
AGC output clip) and the estimator's fault counters and fault paths
(`rfe_est_feed.v` late swap, entry overflow and the third and fourth
arbitration grants, `rfe_estimator.v` tag errors, dropped slots and the end
of a copy). The `default:` arms of the state machines in `rfe_adc_capture.v`,
`rfe_adc_elastic.v`, `rfe_capture_input.v`, `rfe_hyperram_ctrl.v` and
`rfe_spi_slave.v` are taken only from an unused state encoding, which no
stimulus can produce. `rfe_hyperram_ctrl.v` also misses the read time-out
and a reset of the write or read path in mid-burst.

## Bad inputs

Both bad inputs in `tests/cases` make the check fail. With the link unit
data alone (`coverage_link_only.txt`) 66 runs are missing and 24 files with
procedural code have no data:

```
ERROR: missing coverage file for tb_top_short/pattern
ERROR: no coverage file of the top short set
ERROR: no coverage point in rtl/adc/rfe_adc_band.v
FAIL: 92 errors, merged line coverage 81.2% of the lines with data is not valid
```

With every run in place except one file cut off inside a point
(`coverage_truncated.txt`, `coverage_truncated.dat`), the check fails on
that file alone, although the rest still reaches 91.2%:

```
ERROR: tests/cases/coverage_truncated.dat:6: unparsable point (not enough values to unpack (expected 2, got 1))
FAIL: 1 errors, merged line coverage 91.2% of the lines with data is not valid
```

## Not covered by this run

The figure does not include the Icarus-only unit testbenches listed above,
the gate-level run or the four-state run. Scripts that fail are reported
with their exit status but do not fail the coverage check, which judges only
the coverage files. The top-level testbench alone stays under 90% (89.7%
with the full set).

## Rerun on the committed tree

`make coverage` was run again on commit 9f57fef, whose RTL is that of the
release run, in 1,208 s. The totals are given in the following table.

| Set | Covered lines | Share |
|---|---|---|
| top level, short set | 2,042 of 2,415 | 84.6 % |
| top level, full set | 2,163 of 2,415 | 89.6 % |
| merged with the unit testbenches | 2,199 of 2,415 | 91.1 % |

The merged figure meets the 90 % target and the top-level testbench alone
does not.

## Rerun with the carriers and collision cases

The top-level cases `carriers`, `dp_resets`, `reg_reset`, `status_bits` and
`config_meet` were added to the sets, and `make coverage` was run on commit
ce787b9, whose RTL is that of release run 10. The first merge failed on the
four collision cases, whose files belonged to no set; they were added to the
short set and the same data merged again with `--no-run`. The totals are
given in the following table.

| Set | Covered lines | Share |
|---|---|---|
| top level, short set | 2,291 of 2,499 | 91.7 % |
| top level, full set | 2,291 of 2,499 | 91.7 % |
| merged with the unit testbenches | 2,293 of 2,499 | 91.8 % |

The top-level testbench alone now meets the 90 % target, mostly through the
`carriers` case, which runs the whole carrier chain with the estimators.

## Rerun on commit 556cb64

`make coverage` was run on commit 556cb64 (reset tree, DSP plan, quarter
start detector) in 1,297 s. The totals are given in the following table.

| Set | Covered lines | Share |
|---|---|---|
| top level, short set | 2,303 of 2,513 | 91.6 % |
| top level, full set | 2,303 of 2,513 | 91.6 % |
| merged with the unit testbenches | 2,305 of 2,513 | 91.7 % |

```
PASS: merged line coverage 91.7% (target 90%)
```

Commit 1667ccc changed the elastic buffer's allow and the FIFO flag logic
after this run, and coverage was not measured again on it.

## Rerun on commit dbc60a4

`make coverage` was run on commit dbc60a4 (estimator tracking gears) in
1,324 s. It stopped with

```
ERROR: coverage file build/coverage/data/tb_datapath/dp_gear.dat belongs to no set
```

because the new datapath case `dp_gear` was missing from the unit set of
`flow/coverage.py`. With the case added, `python3 flow/coverage.py --no-run`
merged the same data. The totals are given in the following table.

| Set | Covered lines | Share |
|---|---|---|
| top level, short set | 2,324 of 2,539 | 91.5 % |
| top level, full set | 2,324 of 2,539 | 91.5 % |
| merged with the unit testbenches | 2,331 of 2,539 | 91.8 % |

```
PASS: merged line coverage 91.8% (target 90%)
```

The estimator is covered at 93.5 % by the top level and 97.1 % merged,
because only `dp_gear` runs a GEAR above 0. The flow change after dbc60a4
touches no RTL.
