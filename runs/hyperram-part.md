# HyperRAM part figures from the S80KS2562 data sheet

## Cause

Every HyperRAM figure of release 2.1 was assumed (README known issue 10):
CR0, the expected ID, the latency, tCSM and the 0.8 ns RWDS to DQ skew behind
the 1.05 to 3.968 ns read window. A board team could not order a part or
trust the read window.

## Part and figures

Of the 64 Mbit 1.8 V HyperRAM data sheets only the first page could be
found (the Distinctive Characteristics and Performance Summary of the
S27KL0641/S27KS0641 sheet), which gives none of the register or timing
tables. The full data sheet of the Infineon S80KS2562 ("256 Mb: HYPERRAM
self-refresh dynamic RAM (DRAM) with HYPERBUS interface, 1.8 V", revision
\*C) was read, so that part is taken, in the industrial grade. Its figures
and sections are listed in External Interfaces, section 4.3. The ones that
change the design are given in the following table.

| Figure | Release 2.1 (assumed) | S80KS2562 data sheet |
|---|---|---|
| ID0, ID1 | 0x0C81, 0x0000 (13 row bits) | 0x0E86, 0x0001 (15 row bits), section 6.2 |
| CR0 reset value | 0x8F1F | 0x8F2F (7 clocks), section 6.3.1 |
| CR0 written | 0x8F1F | 0x8F1F (6 clocks, allowed up to 166 MHz) |
| tDSS, tDSH | 0.8 ns | 0.4 ns, section 10.4.1 |
| Read window at the capture cells | 1.05 to 3.968 ns | 0.65 to 4.368 ns |
| tIS, tIH | 1.0 ns | 0.5 ns, section 10.4.1 |
| Latest DQ enable at the pads | 1.45 ns | 1.946 ns |
| tRWR | 40 ns | 35 ns, section 10.4.1 |
| tCSM | 4 us | 4 us up to 85 C, 1 us above, sections 6.3.2 and 10.4.2 |
| Calibration block | word 0x3F_FFF0, inside the largest capture | word 0xFF_FFF0, beyond every capture |

## Fix

The controller checks 15 row bits (`ROW_BITS`) and puts the calibration
block at the top of the 32 MiB, while captures keep the lowest 8 MiB. The
model answers with the part's ID, resets CR0 to 0x8F2F and checks tRWR,
tIS and tIH of the data sheet. It stores only the lowest 8 MiB and the top
row, because the whole part took 22 s and 270 MB a run in Icarus against
5 s and 74 MB, and a write elsewhere is an error. `make io-timing` and the
calibration testbench derive the window from the byte time, tDSS and tDSH,
the guard and the flop's hold. `make prove-ck-run` gives its reference,
which predates the part, the same 15 row bits, and without them it fails
(688 of 692 cells proven).

## Runs

Every check below ran on this branch at commit e47fd99 (RTL, model and
testbenches) with the flow of commit fe4959e.

| Check | Result |
|---|---|
| `tb/unit/run_mem_reg.sh` | 23 passed, 0 failed in 14 min on 3 jobs: `tb_capture` 471 checks, 0 errors, calibration 130.41 us with setting 64, the 64 Mbit ID 0x0C81 refused, all 22 planted faults caught |
| `tb/unit/run_mem_cal.sh short` | 4 passed, 0 failed in 69 s |
| `tb/unit/run_mem_cal.sh full` | 43 passed, 0 failed, 340 runs in 3,430 s on 3 jobs: all 34 points calibrate to the expected settings, least margin 0.551 ns (at 4 ns of insertion with 16.7 ps taps, and in the second calibration of the point at 0 ns), the four points without a passing setting flagged, all nine planted faults caught |
| `flow/test_io_timing.sh` | 23 passed, 0 failed, the margin miss (`thin_margin`, least margin 0.055 ns against 0.25 ns) and the empty window among them |
| `tests/check_burst_start.sh` | 3 passed, 0 failed |
| `tests/prove_ck_run.sh` | pass, planted fault caught |
| `make lint` | clean |
| `tb/run.sh capture`, `capture_512`, `icarus`, `models` | pass, pass, 1 passed, 7 passed |
| `tb/unit/run_mem_cal.sh short` on the seed 4 routes of release run 51 | 4 passed, 0 failed (least margin 1.236 ns at its three points) |

The tb_capture log gives:

    calibration took 130.41 us, MEM_CAL 00407f01
    memory model: 344 writes, 1828 reads, longest CS low 1780.0 ns, shortest recovery 40.0 ns

The routes that release run 51 recorded on its four seeds were read by
`flow/io_timing.py` with the new figures, outside any run, and with the old
ones, which give the release run's figures again:

    seed 4: HyperRAM read: window 0.650 to 4.368 ns after the start of a byte (0.400 + 0.250 to 5.000 - 0.400 - 0.232 ns)
    seed 4: HyperRAM read: least margin 0.534 ns at 4.00 ns of insertion with 16.7 ps taps, chosen -95 0.534 ns from FIRST -127 and 0.551 ns from LAST -62, against 0.25 ns, met
    io_timing: pass on seed 1 2 3 4

| Seed | Least margin, 1.05 to 3.968 ns | Least margin, 0.65 to 4.368 ns |
|---|---|---|
| 1 | 0.417 ns | 0.618 ns |
| 2 | 0.384 ns | 0.585 ns |
| 3 | 0.417 ns | 0.618 ns |
| 4 | 0.334 ns | 0.534 ns |

## Not run

No synthesis, place and route or `make io-timing` on a new routed design
was run; the next full-device run checks the four seeds with these figures.
Of the top-level cases only `capture`, `capture_512` (its arguments given
to the Verilator binary by hand), the four-state `xcheck` and the model
checks of `tb/run.sh models` (7 passed) were run on the new model; `make ci`
was not run as a whole.
The full 921,600-sample capture in `tb_capture` (Verilator,
`-GLONG_CAPTURE=1`) was not repeated. The CK duty, the tDMV reading, the
board skew, the DELAYF figures and the strobe insertion stay assumed
(README known issues 10 and 32).

## On new routes

`make io-timing` with the S80KS2562's figures ran on the routes of the
release 3.0 RTL in runs 57 and 59 (`runs/full-device.md`) and passed on all
four seeds of each, least margins 0.601, 0.585, 0.551 and 0.551 ns (run 57)
and 0.585, 0.534, 0.551 and 0.534 ns (run 59) against 0.25 ns.
