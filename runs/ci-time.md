# CI run time

## CI run 52: three groups, alone on the machine

`.ci/run` on a clean clone of commit 73f1466 with an empty HOME and nothing
else running on the 15-core machine took 33 min 25 s (wall clock of
`/usr/bin/time -v`), `ci: 31 passed, 0 failed`. The aim is 20 minutes.

The three groups of `flow/ci.sh` ran their steps in order, so each group's
time is the sum of its steps, as given in the following table.

| Group  | Longest steps (s)                                      | Sum (s) |
|--------|--------------------------------------------------------|---------|
| build  | synth 337, mutants 1,010, flop-mapping 230, test-suppression 115 | 2,004 |
| unit   | mem-reg 785, model 561, dsp-est 435, mem-cal 70         | 1,852   |
| top    | sim-short 630, adc-band 423, link 144                   | 1,197   |

The build group set the time. Its mutants step ran the three drawn faults
one after another, and the fault in the SPI slave reruns the whole capture
and register suite (mem-reg, 23 Icarus runs three at a time, about 13
minutes). Every step summed is about 5,050 s, or 5.6 minutes over 15 cores,
so the time lies in the schedule, not in the work.

Fix: the steps go into eight lanes balanced by these times, with the netlist
checks behind synthesis in one lane, the drawn faults run side by side
(`flow/mutate.py run --jobs 3`) and the capture and register suite run six
at a time (`MEM_REG_JOBS=6`).

A first trial of the side-by-side faults on a loaded machine (load average
15 to 19) stopped the SPI slave fault at the 1,200 s limit of
`flow/mutate.py`, because its check ran the whole capture and register suite
with its 22 planted faults and bad inputs. Inside a drawn-fault run those
runs decide nothing: a planted fault that stops failing on the drawn copy
would even count as a catch. The check now runs the nominal case only when
`RFE_DRAWN_FAULT` is set (the same for the link suite), and rows 4 and 5 were
caught in 95 and 88 s side by side on the same loaded machine.

## CI runs 53 and 54: eight lanes, beside other jobs

CI run 53 on a clean clone of the merged release 3.0 tree failed two ways.
The flop move proof's target now depends on the synthesis, so its lane
made the synthesis a second time beside the first and rewrote
`build/synth/rfe_top.json` while crossings-netlist, pack and pins read it
(`cannot read netlist`). The capture testbench also still expected the
EST_STEP reset value without LEVEL (0x80004FC5 against 0x8000CFC5). The
proof now runs behind synthesis in the netlist lane, and the testbench
expects the new reset value.

CI run 54 on a clean clone of commit 9fff670 with an empty HOME passed,
`ci: 32 passed, 0 failed`, in 26 min 5 s. It ran beside the level study and
calibration runs of the float model (load average 17 to 28 on 15 cores), so
it is not the measurement alone that the 20-minute aim needs. The longest
lanes are given in the following table.

| Lane    | Steps (s)                                              |
|---------|--------------------------------------------------------|
| top     | sim-short 1,564                                        |
| dsp     | dsp-est 1,348                                          |
| model   | model 1,296                                            |
| adc     | adc-band 1,151                                         |
| mem     | mem-reg 1,129                                          |
| netlist | lint 9, synth 1,021, crossings 24, pack 38, pins 7, flop-mapping 243, mutants 211 |

CI alone on the eight lanes has not been run.

## CI run 55: eight lanes, nearly alone

CI run 55 on a clean clone of commit 1bd795b (the merged release 3.0 tree)
with an empty HOME passed, `ci: 32 passed, 0 failed`, in 16 min 44 s. The
float-model and RTL jobs that had loaded the machine during run 54 ended in
the first minutes of this run, so it is close to a measurement alone but
not strictly one. The longest steps were sim-short 955 s, dsp-est 830 s,
model 822 s, adc-band 673 s, mem-reg 648 s and synth 594 s, which followed
by the netlist checks, the flop move proof (199 s) and the drawn faults
(141 s) made the netlist lane about 1,000 s long.

## CI runs 60 and 61: the reset and restore cases and the mixer check

CI run 60 on a clean clone of commit c6b1c74 (the FIFO reset and lane reload
mend with its three new top-level cases) with an empty HOME ended
`ci: 31 passed, 1 failed`. The link suite failed: the planted fault of the
new `link_resets` case was named `link_write_reset_overflow.sed`, and
`tb/unit/run_tb_link.sh` takes every `tests/cases/link_*.sed` as one of its
own planted faults, which its unit testbench cannot catch. The file was
renamed `top_link_reset_overflow.sed` (commit 217c600). The short set, with
the four new runs and their three planted faults, took 934 s in that run
beside the first full-device trials.

CI run 61 on a clean clone of commit 83298ae with an empty HOME passed,
`ci: 33 passed, 0 failed`, in 12 min 58 s, with the new step mixer-delay
(42 s). It ran beside four nextpnr seeds of run 59 and two 4 s suppression
simulations (load average up to 38 on 15 cores), so it is not a measurement
alone. The longest steps were sim-short 777 s, model 548 s, dsp-est 544 s,
synth 447 s, mem-reg 433 s and adc-band 418 s.

## CI run 64: the floorplan of release run 62

CI run 64 on a clean clone of commit eeba47e (the floorplan of release run
62 and its datasheet) with an empty HOME passed, `ci: 33 passed, 0 failed`,
in 12 min 54 s. Only a top-level testbench helper of up to three cores ran
beside it. The longest steps were sim-short 773 s, model 500 s, dsp-est
494 s, synth 415 s, mem-reg 380 s and adc-band 360 s.

## CI run 65: the capture reset case

CI run 65 on a clean clone of the floorplan commit f850396 merged with the
`capture_resets` case (commit 0041089) with an empty HOME passed,
`ci: 33 passed, 0 failed`, in 17 min 9 s, beside the end of a three-core testbench job in its first
ten minutes. The short set grew by the case and its planted fault. The
longest steps were sim-short 1,028 s, model 616 s, dsp-est 601 s, synth
521 s, mem-reg 506 s and adc-band 482 s.

## CI run after commit ab65539: the disk full

The CI run of commit ab65539 failed after 880 s. The machine's disk was
full, and the steps that write most (test-budget, model, top-plan,
test-suppression, dsp-est, adc-band) stopped on `No space left on device`.
Old place and route, simulation and CI folders under `/var/cache` took
117 GB. They were removed, which left 116 GB free, and nothing in the
project changed.

## CI run 66: commit ab65539 again

CI run 66 on a clean clone of commit ab65539 with an empty HOME passed,
`ci: 33 passed, 0 failed`, in 22 min 22 s, with the project's synthesis and
unit testbenches of the next commit running beside it in its first minutes.
The longest steps were sim-short 1,342 s, model 705 s, dsp-est 692 s and
adc-band 540 s.

## CI run 67: the feed proof and the outlying flop move

CI run 67 on a clean clone of commit d2c6b16 with an empty HOME passed,
`ci: 34 passed, 0 failed`, in 21 min 34 s, beside release run 67's routing
and simulation. The new step feed-rework (`make check-feed-rework`) took
121 s under that load, and test-placement now runs the outlier flop cases. The
longest steps were sim-short 1,293 s, model 845 s and dsp-est 828 s.

## CI run 68: the record of release run 67

CI run 68 on a clean clone of commit 32d09b2 with an empty HOME passed,
`ci: 34 passed, 0 failed`, in 16 min 2 s, with no other job on the machine.
The longest steps were sim-short 961 s, model 566 s, dsp-est 551 s, synth
451 s, mem-reg 449 s and adc-band 413 s.
