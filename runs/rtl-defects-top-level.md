# FIFO resets counted as overflows, DELAY writes lost in a lane reload

## Cause and fix

Each band's estimator entry FIFO and the link slot FIFO refuse writes while
they are held in their own joint reset, which asserts at once from either
domain. The estimator feed counted its overflow flag (STATUS.EST_x_ERROR,
slot 9 bits 21:20) and the link write side its refused-slot count
(LINK_COUNTS 23:16) from that full output, so a write refused in the first
cycle of an estimator or link reset was counted as an overflow. The RTL of
commit c147ccc counts both from `wr_full_running`, a `wr_clk` register that
is clear throughout the reset.

In `rfe_adc_capture` only `S_RUN` looked at the reload event of a DELAY
write, so a word that landed in `S_LOADN` or `S_LOAD_STEP` started nothing
and its lane kept the taps that the remaining steps gave it. The same commit
restarts the reload from `S_WAIT` on such a write.

## Runs

Three cases were added to the short set of `tb/run.sh` (Top-Level Testbench
and Simulation Models, section 3.12): `est_resets` (seed 3, and seed 7 with
EST_ENABLE 0x00 as `est_resets_off`), `link_resets` (seed 3) and
`delay_restore`. Each was run on a copy of the RTL of commit c62ff36 built
outside the checkout with the testbench of commit 2969345, and on the RTL of
commit c147ccc. On the old RTL all four runs failed, as in these lines.

```
estimator reset 1, 1.819 us between the writes: STATUS 0000067f, IRQ_STATUS 00000040, slot 9 word 0033
ERROR: STATUS.EST_A_ERROR or EST_B_ERROR set by an estimator reset at 459113326 ps
FAIL: est_resets (45 errors)                     (seed 3, the flags stayed to reset 15)
FAIL: est_resets (42 errors)                     (seed 7, EST_ENABLE 0x00, first at reset 2)
link reset 0, 0.393 us between the writes: LINK_COUNTS 00010010
link reset 15, 0.710 us between the writes: LINK_COUNTS 00040010
band 0 restored at SCLK 8.90 MHz: lane 11 at tap 4, written 108, 687 slots checked after the reload
band 1 restored at SCLK 12.50 MHz: lane 11 at tap 36, written 108, 687 slots checked after the reload
FAIL: delay_restore (7074 errors)
```

`link_resets` on the old RTL was also run on seeds 1, 2, 4 and 5 to 13, and
every seed failed, with 1 to 4 slots counted over the 16 resets (seed 5
counted one, at reset 14). On the new RTL `link_resets` passed on seeds 1
to 13 and `est_resets` on seeds 1, 2, 4 and 5 with EST_ENABLE 0xFF and 0x00,
every STATUS read 0x0000007F with slot 9 word 0x0003, and `delay_restore`
left lane 11 of both bands at tap 108 after every restore.

The planted faults of `tests/cases/tb_rtl_*.args` put the old conditions
back in a copy of the new RTL. Each was caught by its own check in the
short set, as in these lines.

```
PASS: tb_rtl_est_reset_overflow (caught, ERROR: STATUS.EST_A_ERROR or EST_B_ERROR set by an estimator reset at 459113326 ps)
PASS: tb_rtl_link_reset_overflow (caught, ERROR: slots refused by a full FIFO counted across a link reset at 42595372 ps)
PASS: tb_rtl_reload_write_lost (caught, ERROR: test path payload differs from the ADC sample at 642027165 ps)
```

The results and wall times (Verilator 5.046) are given in the following
table. The times on the new RTL are those of the short set below.

| Run | Old RTL (c62ff36) | New RTL (c147ccc) | Wall time, new |
|---|---|---|---|
| `est_resets`, seed 3 | FAIL, 45 errors, first at reset 1 | PASS | 37.0 s |
| `est_resets_off`, seed 7 | FAIL, 42 errors, first at reset 2 | PASS | 46.2 s |
| `link_resets`, seed 3 | FAIL, 4 slots counted, first at reset 0 | PASS | 16.9 s |
| `delay_restore` | FAIL, 7,074 errors, lane 11 at tap 4 or 36 | PASS | 76.0 s |
| Planted fault builds, three side by side | | caught, 3 of 3 | builds 76 to 79 s, runs 1.8 to 35.7 s |

`tb/run.sh short` on commit c3c92fc passed in 11 min 17 s
(wall clock of `/usr/bin/time -v`, a load of 5 to 21 from other jobs on the
15-core machine), ending as follows.

```
PASS: est_resets (PASS: est_resets)
PASS: est_resets_off (PASS: est_resets)
PASS: link_resets (PASS: link_resets)
PASS: delay_restore (PASS: delay_restore)
68 passed, 0 failed
```

In that run the four new runs took 37.0, 46.2, 16.9 and 76.0 s one after
another, about 3 minutes added to the sim-short step of CI (955 s in CI run
55, `runs/ci-time.md`), and each is under the 2 minutes that would move it
to the full set. The three planted fault copies were built and run in the
background from the start of the set and had ended 1 min 52 s after it,
while the first cases ran, so they added no wall time there. CI itself
(`make ci`) was not run.

## Not run

The full set with these cases (`make sim-full`) passed 171 of 171 in
release run 56 on commit 404322d, and `make ci` passed on the commits that
followed (runs/ci-time.md). The cases were not run on the synthesized
netlist.

# Capture write path resets

## Cause and argument

The capture write path (capture input, capture FIFO and the command,
report and done crossings) is reset by a reset of the datapath, memory or
register domain, so by RESET.DP, RESET.MEM, a loss of datapath PLL lock and
a loss of the local PLL. The capture input registers the FIFO's `wr_full`,
which includes the FIFO's joint reset, and sets OVERFLOW when it sees it on
a slot in `ST_RUN`. That full flag is raised by every write path reset and
released a few `clk_dp` cycles after the capture input. No false overflow
follows only because the capture input is reset in the same instant and a
new START reaches it well after the FIFO's release. No case showed this, so
`capture_resets` was added to the short set (Top-Level Testbench and
Simulation Models, section 3.12). The RTL was not changed.

## Runs

`capture_resets` was run on the RTL of commit eeba47e with the testbench of
commit daef96f, on seed 3 (the short set's) and on seeds 1, 2, 4 and 5. It
passed on all five. Each run holds 9 RESET.DP and 1 RESET.MEM in a running
capture of 1,024 samples, 3 losses of datapath PLL lock and 1 oscillator
stop in an armed capture, 2.0 ms of simulation. Over the five seeds the
host resets met every slot phase (seed 3 alone phases 1, 4, 5 and 7), with
0.10 to 2.92 us between the two RESET writes, or 4.6 to 7.5 us with a
CAP_STATUS read in the reset. The first captured slot reached the capture
input 21 to 146 cycles after the last SCLK edge of its START, inside the
window of 8 to 152. Lines of the seed 3 log are given below.

```
capture reset 5, RESET bit 5 at dp_count 101053 (cycle 61 of a frame), 5.434 us between the writes
  capture of 12 samples of carriers 2 and 5: status 000000c2, first slot seen 25 cycles after the START
capture reset 10, datapath PLL lock lost 40 cycles into the arming, state 1 at the reset, write path released on clk_reg 670.9 ns after the last drop, last SCLK edge of START -26.6 ns after that release, START strobe 3 clk_reg cycles after it and taken
capture reset 11, ... START strobe -2 clk_reg cycles after it and refused
capture reset 13, oscillator stopped 22 cycles into the arming for 0.474 us, state 1 at the reset
START after the lock returned: 2 taken, 1 refused and written again; first slot 25 to 131 cycles after the START
PASS: capture_resets
```

Of the 15 START writes placed on the release of a loss of lock, 9 were
taken, the capture control seeing their strobe 1 to 5 `clk_reg` cycles
after the write path left reset (one in the first cycle), and 6 were
refused with the strobe 2 cycles before to 0 cycles after it. Every
refused START was taken when written again, and every capture ended with
OVERFLOW 0, CAP_COUNT equal to CAP_LENGTH and the expected start index.

The planted fault `tests/cases/capture_input_reset_dp_only.sed` connects the
capture input to the datapath reset alone. Its copy of the RTL was built and
run by the commands of `tb/run.sh` and then by the short set, and was caught
at the memory reset. Without `+stop_on_error` it gave 124 errors. A trace of
the oscillator stop on that copy showed the capture input armed through the
reset, moving to `ST_RUN` at the next frame start 0.63 us later, setting
OVERFLOW on the next slot from the held full flag, and the report with bit
29 set reaching the register domain 0.12 us after the reset ended, so the
register reset is caught as well.

```
PASS: tb_rtl_capture_reset_overflow (caught, ERROR: CAP_STATUS.OVERFLOW set across a reset of the capture write path at 841021708 ps)
```

The results and wall times (Verilator 5.046) are given in the following
table.

| Run | Result | Wall time |
|---|---|---|
| `capture_resets`, seed 3 | PASS | 69.4 s beside one other run, 90.4 s beside two |
| `capture_resets`, seeds 1, 2, 4, 5, three runs side by side | PASS | 85.2 to 110.4 s |
| `tb_rtl_capture_reset_overflow` (`+stop_on_error`) | caught at reset 5 (RESET.MEM) | 27.2 to 33.7 s, build 55 s |
| Same without `+stop_on_error` | 124 errors, resets 5 and 13 | not timed |
| `tb/run.sh short` on commit 0041089, pinned to 3 cores | 70 passed, 0 failed | 14 min 46 s |

In that short set `capture_resets` took 113.2 s, against 53.4, 53.9, 20.3
and 80.4 s for `est_resets`, `est_resets_off`, `link_resets` and
`delay_restore`, under the 2 minutes that would move it to the full set
but near it.

## Not reached

A host RESET write cannot reach an armed capture in the short-frame build,
because a capture is armed for at most 1.04 us and a write lasts 3.84 us, so
the armed phase is reached only by the resets that the testbench places.
The 64-slot build, where the host could reach it, was not run. A START after
a host RESET write always comes 3.8 us after the release, so only the losses
of lock test a START in the first `clk_reg` cycles, and even there the
register side leaves reset after the capture input and the FIFO. A fault
that only releases the capture input early is therefore not visible at the
ports, and none was planted. Only one memory reset and one register reset
are made a seed, the resets never meet a capture in `ST_END` or
`ST_REPORT` or a read stream, and the captures after a loss of lock or the
oscillator stop are not compared with the link. OVERFLOW set by a FIFO that
is really full is not produced by any top-level case. `make ci`, the full
set and the netlist were not run.
