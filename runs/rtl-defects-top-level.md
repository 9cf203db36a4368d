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
