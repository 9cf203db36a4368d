# Receive front end for the LFE5U-85F

Two bands from dual 12-bit ADCs at 122.88 Msps arrive on DDR LVDS. Eight
carriers are mixed to zero, decimated to 15.36 Msps, cleaned of their mirror
image and levelled, and leave on a ten-pair 491.52 Mb/s LVDS link with a
clock and a frame pair. A HyperRAM captures any two carriers for 60 ms and
the host reads it back over the SPI register bus. Each channel filter has 40
taps, and the HyperRAM read strobe is calibrated at power-up. The device is
the LFE5U-85F-8BG381, built with Yosys and nextpnr-ecp5. Release 2.1
(commit 9f970f0) met every clock on all four release seeds with 0.3 ns of
`clk_dp` margin, delays the HyperRAM read bytes as well as the strobe, and
holds the 60 dB image suppression with margin through a slow-mode boost of
the estimator. The tree now holds the split tap set of release 3.0, which is
not finished, and its Status figures are those of runs 56 to 59 below.

The datasheet is `doc/specification.rst`; `doc/interface.rst` gives what is
seen at every port and register, `doc/pinout.rst` the pin and bank plan,
`doc/floorplan.rst` the floorplan,
`doc/clocking.rst` and `doc/clocking_link.rst` the clock and reset plan,
`doc/design_review.rst` the review of the plan, and `runs/` the record of
every run that decided something.

## Building and testing

The test command is

    make ci

which lints the RTL, synthesizes the whole design (failing on any flop
whose constant D input synthesis left on a set or reset), checks its clock
crossings against `flow/crossings.csv`, packs it for the device on its final
pins, parses every datasheet, runs the pin-plan check, the short top-level
testbench cases (with their planted faults), the unit testbenches, the
bit-exact comparisons of the datapath with the reference model, the checks
of the band stimulus against release 2.1 and against the closed forms of its
frequency-dependent mismatch (`tests/check_stimulus.py`, with three planted
faults), and the planted-fault table `tests/mutations.csv`. It ends with a line
`ci: N passed, M failed`. `.ci/run` checks the tools and calls it.
The checks run in eight lanes side by side (runs/ci-time.md). Each drawn
fault of the table runs its check in a copy of the checkout with
`RFE_DRAWN_FAULT` set, and the suites that carry their own planted faults
(`tb/unit/run_mem_reg.sh`, `tb/unit/run_tb_link.sh`) then run their nominal
cases only, so that the drawn fault is caught by a nominal failure and never
by a planted fault that stops failing on the drawn copy.

`make check-burst-start` proves the HyperRAM controller's burst-start
compare with Yosys SAT, and `make prove-link-write`, `make
prove-capture-word` and `make prove-ck-run` prove the link write side, the
capture input's word clear and the controller's registered CK enable decode
equal to their earlier forms with Yosys equivalence, each with a planted
fault that must be caught (all in CI). `make prove-flop-mapping` (CI) takes
the design that synthesis wrote before and after its move of flop control
onto D, finds every module in which the move changed a cell, and proves each
equal to its stock form with `equiv_induct`, failing when a moved flop lies
in no proved unit. On commit 0410f9a it covered all 196 moved flops, which
lie in the flattened `rfe_top`, and caught a dropped reset term and four bad
inputs, in 2 min 47 s with two jobs (`PROOF_JOBS`, 2 by default) or 3 min
50 s with one (Top-Level Testbench and Simulation Models, section 3.10).
Full-size runs are outside CI:

| Target | What it does |
|---|---|
| `make release` | every release check, in parallel lanes, after installing rumur with apt-get when it is missing and checking every other tool that the lanes call: synthesis and the pin check, place and route on four seeds side by side (committed seed 1, HeAP placer, router1, multipliers fixed per chain by `flow/floorplan.py`, outlying flops of small control sets moved before routing by `flow/outlier_flops.py`) with the netlist smoke test beside it, then the timing check of every clock on all four seeds (setup with the margins of `flow/clocks.csv`, and hold from the SDF of each routed seed), the crossing check, the start detector arrival check and the bitstream of the committed seed, which run even when a seed fails to route. `sim-full`, `sim-icarus`, `model`, `model-bad`, `coverage`, `coverage-bad`, `sim-suppression` and `sim-suppression-bad` run in the other lanes. The table `build/release/summary.txt` has one line a check (verdict, minutes, log and key figure), and the target fails if any check fails, leaves no key figure or does not run (`make test-release` checks this with stub checks) |
| `make sim-full` | every top-level case, including the 5 ms run and the phase sweep (`tb/run.sh phase` runs the sweep alone) |
| `make sim-suppression` | 4 s of datapath RTL at the EST_STEP reset values, image suppression of every carrier against 60 dB from the convergence time of its pair ratio, in long windows whose floor must reach 70 dB and in every tap snapshot (about 2 h 20 min with its measure); `SUPPRESSION_SEED=N` takes another stimulus seed; `make sim-suppression-bad` must fail |
| `make placement-figures` | flops far from their logic, the distance of every reset tree register from its loads and the read capture region's occupancy, on every routed seed |
| `make sim-icarus` | four-state run with no unknown control output after reset |
| `make sim-gate` | smoke test on the synthesized netlist |
| `make coverage` | line coverage of the RTL |
| `make model` | Murphi models of the tap-bank protocol and the estimator pipeline (Debian's rumur, which `make release` installs with apt-get when it is missing) |
| `make ooc UNIT=name MHZ=f` | one unit placed and routed alone |
| `make budget` | LUT4 and flip-flops of each chain's decimator in the synthesized design against the 32-tap reference, failing over a tenth, over 5 multipliers or over 8 block RAMs a chain (`make test-budget` shows each limit fail) |
| `make prove-agc` | Yosys equivalence proofs of the four earlier AGC rewrites and of the bank window, a 24-cycle bounded check of the retimed gain loop, and their planted faults |
| `tb/unit/run_mem_cal.sh full` | HyperRAM read calibration (signed setting, strobe or DQ delays) swept over 0 to 4 ns of strobe insertion and 16.7 to 33.3 ps taps on the routes of a routed seed, with its nine planted faults (the short set runs in CI) |
| `make ooc-datapath SEED=n` | the whole datapath placed and routed alone with its three clocks and the DSP plan |

Tools: Yosys 0.69, SymbiYosys 0.68 with Yices 2.7, nextpnr-ecp5 0.11.1,
ecppack, Verilator 5.046, Icarus Verilog 13, Python 3 with numpy and
docutils. The Trellis database is read in place.

## Release 3.0 in progress

Release 3.0 cancels frequency-dependent I/Q mismatch (sampling skew and
unequal I and Q baseband filters) with a split tap set. Each mirror pair keeps
its adapted set S and adds a calibrated set C of five complex taps that the
host writes, commits per band through the configuration bundle and can read
back as a snapshot of S. It also names the HyperRAM part. The RTL, the
bit-exact model, the top-level cases and the host tool are in the tree, and
the following table gives what has been run on them. The full-device
figures of this RTL are in the Status table below.

| Item | State | Evidence |
|---|---|---|
| Split publish W0[l] = S[l] + C[l], W1[l] = S[-l] + conj(C[l]), saturated to 18 bits, separate even and odd write data | built, equal to the model | `tb_est_forward` 31,891 slots, 4,843 saturated words, 302 switches, 52 snapshots against its register reference; top-level cases below |
| Release 2.1 output with C at zero and LEVEL 0 | met | every datapath comparison of release 2.1 passes unchanged; model digests of 44 runs of 28 cases equal to those of the release 2.1 model (`tests/model_digests.py`, known issue 41) |
| Commit through the configuration bundle, reload after every estimator-domain reset, register reset as a commit of zeros, refusal while busy, pair clear, snapshot | built, equal to the model at the top level | `top_split_commit`, `top_split_resets`, `top_split_lock` and `top_split_reg` (`tb/run.sh split`), every slot, snapshot and status read equal to the model, eight bad expectations caught, five planted RTL faults (odd C not conjugated, odd C lag not reversed, switch one bank late, pending set cleared by an estimator reset, held bus from the shadow) |
| Crossings of the committed sets, toggles and snapshot buffer | listed and bounded by arithmetic | `make crossings-netlist` 2,722 arcs, 0 faults; `doc/clocking.rst` section 6.1 (pending set captured within 54.3 ns, switch entry after more than 1.1 us) |
| Stimulus with skew as a true fractional delay and first-order I and Q filters at a 50 MHz corner | met | `tests/check_stimulus.py` (CI): mu and nu of ten settings within 2e-5 of the closed forms, three planted faults caught, release 2.1 stimulus bit for bit with both settings at zero |
| Level correction (EST_STEP.LEVEL, K[m]) | built in RTL and model with M_REF 8; the float study fixes M_REF 12 and a 36 dB range | `tb_dp_est` checks v of every entry with LEVEL on and off; `model/level_study.py` runs D to F (known issue 48) |
| Host calibration procedure | tool, float-model backend and datasheet built | `host/rfe_calibrate.py`, `doc/calibration.rst` (1.83 s a band at the pair-alone share), `tests/test_calibration.py` 13 passed and four planted faults, `model.calibration_runs check` 7 passed; not run on the bit-exact model or the RTL (known issue 47) |
| 60 dB with C from the procedure under skew and corner offset, drift limits | met in the float model only (832 runs, 0 dB pair lowest 61.3 dB, mean 67.5 to 67.8 dB); RTL not run | known issue 47 |
| Closure on four seeds with 0.3 ns of clk_dp slack | not met after four attempts: release run 67, with outlying flops moved before routing and three long paths cut in the RTL, met every clock on seeds 3 and 4 with 0.792 and 0.833 ns of clk_dp slack, kept 0.279 ns on seed 2 and missed clk_dp on seed 1 (120.47 MHz); run 57 met seeds 1, 3 and 4 and missed clk_dp90 on seed 2; run 59 met seed 3 only; release run 62 met no seed; HeAP's legalisation limit had to be lifted for the design to place at all | known issues 46 and 58, `runs/full-device.md` runs 56, 57, 59, 62, 63 and 67 |
| Resources | 55,725 LUT4 and 62,246 flip-flops in `make synth` of commit 8fbb745, two more MULT18X18D, no block RAM; the split tap set added 2,504 LUT4 and 3,171 flip-flops, and the NCO delay lines moved to LUT RAM then freed 3,040 flip-flops | `doc/budget.rst` section 5, known issue 51 |
| Named HyperRAM part | S80KS2562 (256 Mb, 1.8 V); figures from its data sheet; `make io-timing` on the routes of run 57 passes on all four seeds (least margins 0.601, 0.585, 0.551 and 0.551 ns against 0.25 ns) | `runs/hyperram-part.md`, `runs/full-device.md` run 57, known issue 10 |
| Synthesis move proved on every unit that it touches | met: 196 of 196 moved flops in proved units | `make prove-flop-mapping` (CI), `runs/flop-move-proof.md` |
| CI within about 20 minutes alone | met | CI run 68 (34 checks) alone: 16 min 2 s; CI run 55 on the eight lanes: 16 min 44 s, with other jobs ending in its first minutes; CI run 64 (33 checks): 12 min 54 s beside a three-core testbench job; CI run 66 (33 checks): 22 min 22 s beside synthesis and unit testbenches; CI run 67 (34 checks, with `check-feed-rework`): 21 min 34 s beside release run 67; CI run 52 took 33 min 25 s alone on the three-group schedule (`runs/ci-time.md`) |

## Status

The figures describe the RTL of release 3.0 in progress (split tap set, FIFO reset counts and lane reload mended, NCO delay lines in LUT RAM, three long paths cut without changing a cycle). Unless a row names another run, they come from release run 67, `make release` on a clean clone of commit 4eded9f with an empty HOME (`runs/full-device.md`), which passed 16 of its 17 checks and failed timing on seeds 1 and 2. Release run 62 (commit 0b93ee1) ran the same checks before the RTL path cuts and the move of outlying flops, runs 57 and 59 (implementation lanes on commits 8fbb745 and 83298ae) and run 58 (simulation lanes on commit 3b8caaf) came before it, and run 63 placed run 62's netlist again with a higher HeAP timing weight. The commits after 4eded9f change documents, run records and this file only. CI (`.ci/run`, empty HOME) passed 34 of 34 checks on a clean clone of commit d2c6b16 in 21 min 34 s beside release run 67 (CI run 67) and on commit 32d09b2 in 16 min 2 s alone (CI run 68, `runs/ci-time.md`). Release 2.1 (commit 9f970f0, release run 51) is the last release whose checks all passed in one run.

Release run 67 gave the following verdicts (`build/release/summary.txt`).

| Check | Verdict | Figure |
|---|---|---|
| synth | pass | 55,873 LUT4 (66.8 %), 62,178 flip-flops (74.3 %) |
| pins | pass | 58 port bits placed, 0 faults |
| pnr | pass | all four seeds placed, routed and reported; HeAP 1,539 to 1,887 s beside a CI run, router1 1,772 to 2,190 s; 64 to 92 outlying flops moved a seed |
| timing | FAIL | clk_dp 120.47, 127.24, 136.13 and 136.89 MHz (-0.163, 0.279, 0.792 and 0.833 ns against a 0.3 ns margin); every other clock met on every seed; hold met (known issue 58) |
| crossings | pass | 2,020 routed arcs in 39 clock pairs, 0 faults; routed delays 0 faults |
| detector | pass | spread 0.47 and 0.52 ns against 1.00 ns |
| io-timing | pass | least margins 0.551, 0.568, 0.601 and 0.501 ns against 0.25 ns |
| bitstream | pass | 1,512,486 bytes from seed 1, which misses clk_dp |
| sim-gate, sim-full, sim-icarus | pass | 1, 173 and 1 passed, 0 failed |
| coverage, coverage-bad | pass | 93.6 % of RTL lines; both bad inputs fail |
| sim-suppression, sim-suppression-bad | pass | 7 carriers met on seed 21 in 4 s (0 dB pair lowest 65.5 dB, mean 68.9 dB); the bad case fails 7 of 7 |
| model, model-bad | pass | 2 and 7 passed, 0 failed |

`flow/untie_dsp.py` and `flow/router_arcs.py`, the router diagnostics of run 24, lie outside the build and CI; they were written at commit f093e5d for run 24 and have not been run since.

| Requirement | State | Evidence |
|---|---|---|
| Pin, bank and clock plan on the LFE5U-85F-8BG381 | met | `doc/pinout.rst`, `doc/clocking.rst`; `make pins` finds 0 faults, and ten bad LPFs each fail (`make test-pins`) |
| Whole design packs on the final pins | met | `make pack-check` (CI) |
| Every clock met, hold too, on all four release seeds, with 0.3 ns of clk_dp setup slack on each | not met (known issue 58). Release run 67: clk_dp 120.47, 127.24, 136.13 and 136.89 MHz on seeds 1 to 4 (-0.163, 0.279, 0.792 and 0.833 ns); every other clock met on every seed, link.clk_link 1.711 ns or more, both ADC clocks 1.205 ns or more; hold 0.408 ns or more; router1 1,772 to 2,190 s. Release run 62, before the move of outlying flops: clk_dp 119.89, 122.84, 122.46 and 127.37 MHz, link.clk_link missed on seed 3; run 63 with HeAP timing weight 20 met two seeds with 0.14 and 0.02 ns of clk_dp slack. Run 57: seeds 1, 3 and 4 met every clock with clk_dp 131.01, 133.42 and 134.32 MHz, seed 2 missed clk_dp90. Run 59: seed 3 met every clock | `make timing` in runs 57, 59, 62 and 67 (run 67: `timing: FAIL, missed on seed 1, 2, met on seed 3, 4`) |
| Write pointer arrival at the start detector's samplers within 1.0 ns (review case Q1) | met on the committed seed of runs 57, 59, 62 and 67 (run 67: spread 0.47 and 0.52 ns) | `make detector` |
| Routed crossings within their bounds | met on seed 1 of release run 67 (2,020 routed arcs in 39 clock pairs, 0 faults, link divider detector 0.612 ns from its nearer threshold), of release run 62 and of run 59, with the device figures marked assumed (known issues 8 and 34); on seed 1 of run 67 band B's write pointer spread of 0.521 ns leaves 0.681 ns of margin with FPHASE at 1/8 VCO period and 0.003 ns with no FPHASE offset; on seed 1 of run 57 one fault, band A's spread of 0.526 ns leaving -0.002 ns if the PLL's FPHASE adds no offset | `make crossings` (`routed delays: pass, 0 faults` in run 67), `make crossings-netlist` (CI) |
| External interface timing on the routed design | met on all four seeds of runs 57, 59, 62 and 67 (run 67: least margins 0.551, 0.568, 0.601 and 0.501 ns) with the S80KS2562's figures (window 0.65 to 4.368 ns, enable limit 1.946 ns): the HyperRAM read has a passing calibration setting at every strobe insertion from 0 to 4 ns and tap size from 16.7 to 33.3 ps, the chosen one 0.501 ns or more from either end of its run (run 62: 0.501, 0.551, 0.618 and 0.534 ns; run 57: 0.601, 0.585, 0.551 and 0.551 ns); SPI routes 0.150 ns against 8.500 ns, IRQ_N 0.100 ns from its I/O register, DQ enables 0.813 ns against 1.946 ns; the DELAYF tap size and tap-0 delay are assumed (known issue 32) | `make io-timing` (`io_timing: pass on seed 1 2 3 4`) |
| HyperRAM read calibrated at power-up over the delays that are not known | met in simulation: the signed setting (strobe or DQ delays) found and centred at every point from 0 to 4 ns of insertion at 16.7 to 33.3 ps taps (34 of 34 points on the seed 2 routes of the read-delay run, least margin 0.551 ns in the S80KS2562's window of 0.65 to 4.368 ns, 0.351 ns in the 1.05 to 3.968 ns of release 2.1), no-passing-setting case flagged, nine planted faults caught (`runs/hyperram-part.md`); tap size and DELAYF delay assumed (known issue 32) | `tb/unit/run_mem_cal.sh full`, short set in CI, `doc/interface.rst` section 4.3 |
| Pattern from both ADC models to the link, word for word | met | top-level case `pattern` |
| Capture of two carriers into HyperRAM and read-back over SPI at 12.5 MHz | met | top-level case `capture`; a full 921,600-sample capture by hand in `tb_capture` (Verilator, `-GLONG_CAPTURE=1`) |
| HyperRAM set-up at power-up | met in simulation for the S80KS2562: CR0 written (0x8F1F, the part's reset value 0x8F2F with 6 clocks), read delays calibrated (MEM_CAL), ID read at the chosen setting into MEM_ID (0x0001_0E86), MEM_FAULT on a wrong ID (the 64 Mbit geometry 0x0C81), no strobe or no passing setting; the figures are the part data sheet's, some FPGA and board figures stay assumed (known issue 10) | `tb/unit/run_mem_reg.sh` (23 passed, `runs/hyperram-part.md`) with planted faults |
| Every single-domain reset in mid-traffic, access in the first cycle after it | met; estimator and link resets at 16 random phases set no error flag and count no refused slot; 14 resets of the capture write path in a running or armed capture leave CAP_STATUS.OVERFLOW clear, and a START after a loss of datapath PLL lock is taken from the first `clk_reg` cycle after the write path reset | top-level cases `resets`, `dp_resets`, `reg_reset`, `top_carriers_dp_phase`, `est_resets`, `est_resets_off`, `link_resets` and `capture_resets`, unit testbenches |
| Requests that meet at ports and registers | specified for every case in `doc/interface.rst` section 7; tested at the top level except the cases listed with their reasons in its section 8 (known issue 14); a restore of the twelve DELAY words in one transaction at 8.9 and 12.5 MHz leaves every lane at its written tap | top-level cases `config_meet`, `config_replace`, `collisions`, `train_collisions`, `status_bits` and `delay_restore`, capture and ADC unit testbenches |
| Lost ADC clock: other band undisturbed, flags, recovery without the host | met | top-level cases `stop` and `carriers` |
| Latency under 3 us, equal for all carriers, repeating across resets and reloads | met within each band; two bands on either side of the start detector's step differ by one sample (known issue 7) | group delay of the linear-phase chain 1,690.704 ns (band A) and 1,687.704 ns (band B), 80 band samples; first response 1,039.664 and 1,036.664 ns at the case's fixed step phase (known issue 27); every carrier of a band equal and repeated across a datapath reset, restored START records and an ADC clock stop, in case `latency`; case `band_latency` |
| Bit-exact match with the reference model | met | top-level case `carriers` (ADC models to link pins, configuration derived from the host writes, ADC drift, a start-up and a second datapath reset, a clock gap): 7,351 of 7,351 slots, 56 of them restart slots; with the datapath reset released while both bands run (`top_carriers_dp_phase`): 7,346 of 7,346; with an estimator reset alone, a link reset and a 24-cycle clock stop: 11,738 of 11,738; with 64-slot frames: 7,319 of 7,319; `tests/run_model_tests.sh` (CI): `dp_resets` 8,027 of 8,027 over sixteen resets, `dp_boost1`, `dp_boost3`, `dp_gear_limits` and the other datapath cases |
| 60 dB image suppression against 0.5 dB and 3 degrees, held after convergence | met on stimulus seed 21 in 4 s of bit-exact RTL, with C at zero: every tap snapshot and long window at or above 60 dB from the convergence time of its pair ratio, 0 dB pair lowest 65.5 dB and 68.9 dB in the mean against a 63 dB aim, floors 77.9 dB or more, in release run 56 and again in runs 58, 62 and 67 with the NCO delay lines in LUT RAM, every figure equal to those of release run 51; seeds 22 to 24 were run on release 2.1 only; in the float model over 16 noise seeds and 35 s every record at or above 60 dB, 0 dB pair lowest 61.3 dB (known issue 3); with skew and unequal I and Q filters and C from the calibration, float model only (known issue 47) | `make sim-suppression` (runs 56 and 58); Reference Model Results (`runs/model-results.md`) |
| Adjacent-carrier rejection of at least 70 dB from 7.68 to 15.36 MHz, with the CIC | met, 80.2 dB (11.6 dB with the 32-tap filter of release 1.0) | `model/gen_coeffs.py --check`, which fails four bad coefficient files |
| Ripple within 0.1 dB to 4.68 MHz, 110 dB from 10.68 MHz, CIC alias below -85 dBc | met, 0.064 dB, 114.7 dB and -85.7 dB | `model/gen_coeffs.py --check` |
| Decimation chains grow by at most a tenth, within 5 multipliers and 8 block RAMs a chain | met on the netlist of commit 8fbb745: +7.0 to +7.5 % LUT4 and +9.4 % flip-flops a chain, 5 MULT18X18D and 6 DP16KD (known issue 31) | `make budget`, `doc/budget.rst` |
| NCO spurs below -85 dBc | met, worst -114.4 dBc in RTL, the same as on the 32-tap tree | `tests/check_nco_spurs.py` |
| 90 % of RTL lines covered | met: all testbenches cover 93.6 % of RTL lines (3,001 of 3,207) | `make coverage` (release run 67) |
| Four-state run with no unknown control output after reset | met (1 passed, 0 failed) in runs 58, 62 and 67; it failed in release run 56 because Icarus refused the testbench, which was put right | `make sim-icarus` |
| Smoke test on the synthesized netlist | met (pattern case, 1 passed, 0 failed) in release run 56 and run 59 | `make sim-gate` |
| Protocol models of the tap store | met for the release 2.1 protocol (`make model`: 2 passed; `make model-bad`: 7 passed, runs 58, 62 and 67); not extended to the split tap set (known issue 53) | `make model` |
| Planted faults caught by CI | met | `tests/mutations.csv`: rows 3, 4 and 5 caught, rows 1 and 2 equivalent |
| Bitstream packs | packs for the committed seed 1 of run 57, which met every clock (1,508,722 bytes), of release run 62 (1,513,696 bytes) and of release run 67 (1,512,486 bytes), whose seed 1 misses clk_dp in both | `make bitstream` |

## Release 2.1

Release 2.1 closes the design on every seed with margin, gives the HyperRAM read capture a delay on the DQ side, and holds the 60 dB image suppression with margin, on the same pins and clocks with the LPF clocks unchanged. Synthesis moves the set, reset and enable logic of constant-D flops onto D, the CK enable region holds no LUT, the fixed capture flops take their DI LUTs with them, and the memory reset has a tree of kept registers. Each DQ pad has an input DELAYF, and the calibration sets a signed setting from -127 to +127 that delays either the strobe or the eight DQ bytes. The estimator adds a rank-one boost along the slowest mode of its tap set (EST_STEP.BOOST) and tracks at TRACK 15. The timing check requires every clock on all four seeds and 0.3 ns of `clk_dp` setup slack on each. `make release` ran on a clean clone of commit 9f970f0 with `build/` empty and an empty HOME (release run 51), in 287 minutes, and ended `release: PASS, 17 passed, 0 failed`. Release run 50 ran the same code (commit b316f2f) and passed every check that it finished, but the machine was shut down during its suppression case, so it has no verdict; its figures equal those of release run 51. The summary of the run is given in the following table.

| Check | Verdict | Figure |
|---|---|---|
| synth | pass | 52,797 LUT4 (63.1 %), 62,111 flip-flops (74.3 %), 78 DP16KD, 104 MULT18X18D; 196 constant-D flops moved onto D, none left |
| pins | pass | 58 port bits placed, 0 faults |
| pnr | pass | all four seeds placed, routed and reported in 89 minutes (router1 1,085, 1,006, 978 and 1,139 s) beside a CI run; release run 50 placed the same netlist into the same placements in 43 minutes (router1 680, 619, 600 and 697 s) |
| timing | pass | every clock met with hold on all four seeds: clk_dp 132.10, 130.50, 141.38 and 132.96 MHz (0.568, 0.475, 1.065 and 0.617 ns against a 0.3 ns margin); every other clock 0.516 ns of setup slack or more; worst hold 0.327 ns |
| crossings | pass | 1,364 routed arcs in 39 clock pairs, 0 faults; 13 gearing reset arcs at 0.717 to 1.233 ns against 8.14 ns; link detector 0.599 ns from its nearer threshold |
| detector | pass | spread 0.30 and 0.45 ns against 1.00 ns |
| io-timing | pass | HyperRAM read: a passing setting at every insertion from 0 to 4 ns and tap size from 16.7 to 33.3 ps on all four seeds, least margin 0.417, 0.384, 0.417 and 0.334 ns (window 1.05 to 3.968 ns); SPI 0.150 ns against 8.500 ns; IRQ_N 0.100 ns; DQ enables 0.813 ns against 1.450 ns |
| bitstream | pass | 1,475,940 bytes from seed 1 |
| sim-gate | pass | 1 passed, 0 failed |
| sim-full | pass | 104 passed, 0 failed (`top_carriers_dp_phase_clean_early` equivalent at the top level and not caught, as argued) |
| sim-icarus | pass | 1 passed, 0 failed |
| coverage | pass | 92.8 % of RTL lines (2,779 of 2,995) against 90 % |
| coverage-bad | pass | both bad inputs fail |
| sim-suppression | pass | 4 s of datapath RTL on stimulus seed 21: every tap snapshot of every carrier at or above 60 dB from the convergence time of its pair ratio (0 dB pair lowest 65.5 dB, mean 68.9 dB; plus and minus 20 dB 64.4 dB; +40 dB 67.7 dB; empty partner 92.8 dB), every long window at or above 60 dB with floors of 77.9 dB or more (carrier 5 lowest 74.9 dB against a floor of 78.0 dB); 3 h 34 min of simulation and 70 min of measure |
| sim-suppression-bad | pass | 7 of 7 carriers below 60 dB or with a floor under 70 dB |
| model, model-bad | pass | 2 passed; 7 passed |

The achieved frequency of every clock on every seed is given in the following table, in MHz with the setup slack in ns (hold was met on every clock of every seed, worst 0.327 ns).

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Least hold ns |
|---|---|---|---|---|---|
| clk_dp (122.88) | 132.10 (0.568) | 130.50 (0.475) | 141.38 (1.065) | 132.96 (0.617) | 0.327 |
| clk_est (92.17) | 119.19 (2.460) | 132.66 (3.312) | 127.88 (3.030) | 114.03 (2.080) | 0.408 |
| clk_mem (100.00) | 128.12 (2.195) | 128.29 (2.205) | 130.46 (2.335) | 117.30 (1.475) | 0.408 |
| clk_link (122.94) | 149.54 (1.447) | 149.81 (1.459) | 156.62 (1.749) | 157.85 (1.799) | 0.408 |
| RWDS capture (100.00) | 320.51 (6.880) | 317.66 (6.852) | 315.46 (6.830) | 361.01 (7.230) | 0.483 |
| clk_adc_a (122.90) | 154.61 (1.669) | 144.28 (1.206) | 131.22 (0.516) | 170.62 (2.276) | 0.408 |
| clk_adc_b (122.90) | 164.91 (2.073) | 157.36 (1.782) | 162.28 (1.975) | 169.55 (2.239) | 0.408 |
| clk_dp90 (122.90) | 287.60 (4.660) | 314.76 (4.960) | 271.37 (4.452) | 279.25 (4.556) | 0.408 |
| clk_reg (50.00) | 105.81 (10.549) | 108.33 (10.769) | 109.75 (10.888) | 100.15 (10.015) | 0.408 |

The runs that led to it are in `runs/full-device.md`: run 44 (constant-D flops moved onto D), runs 45 and 46 (HeAP legaliser stops on LUTs packed with constrained flops, and their fixes), run 47, and run 48, which repeated run 47 with the memory reset tree and kept it for its `clk_mem` and router1 gain, and release run 50, which ran the code of release run 51 and was stopped by the machine's shutdown in its suppression case. The read capture, the estimator and the suppression measure before and after are given in the following table.

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| HyperRAM read, highest strobe insertion with a passing setting | 3.90 ns (committed seed) | above 4 ns on every seed |
| HyperRAM read, least margin of the chosen setting over 0 to 4 ns and 16.7 to 33.3 ps taps | none at 3.95 ns | 0.334 ns (window 1.05 to 3.968 ns) |
| 0 dB pair, lowest tap snapshot after convergence, stimulus seeds 21 to 24 | 60.3 to 61.5 dB from 1.65 s (2 s runs) | 61.7 to 65.5 dB from 2.45 s (4 s runs) |
| 0 dB pair, tap power mean after convergence, stimulus seeds 21 to 24 | 62.2 to 65.8 dB from 1.65 s (2 s runs) | 67.1 to 68.9 dB from 2.45 s against a 63 dB aim |
| Carrier 5 (+40 dB), lowest window and its floor | 57.5 to 60.9 dB, floors 59.7 to 60.0 dB | 73.7 to 75.6 dB, floors 77.9 to 78.0 dB |
| Float model, 0 dB pair, lowest record after 2.45 s over 16 noise seeds | 56.7 dB (10 s, 5 seeds below 60 dB) | 61.3 dB (35 s, none below 60 dB) |
| Slowest tap mode time constant at the tracking step | about 60 s (TRACK 14) | about 6.3 s (TRACK 15, BOOST 2) |

The 4 s runs of stimulus seeds 21 to 24 were made on the datapath RTL of this release outside the release run, because each takes about 2 h 20 min with its measure (Reference Model Results, section 4 s RTL runs with the boost); the release run ran seed 21 with the convergence time of each pair ratio.

## Release 2.0

Release 2.0 lengthens each channel filter from 32 to 40 taps for adjacent-carrier rejection and closes the design again on the same pins and clocks, with the LPF clocks unchanged. It also calibrates the HyperRAM read strobe at power-up, gives the register-domain reset a tree of kept registers, and puts IRQ_N in its pad's output register. `make release` ran once on a clean clone of commit 27c0120 with `build/` empty and an empty HOME (release run 43), in 47 minutes, and ended `release: FAIL, 14 passed, 3 failed`. The three failures are the HyperRAM read capture check, whose passing strobe range on the committed seed reaches 3.90 ns of insertion against 4 ns (known issue 32), the planted fault `top_carriers_dp_phase_clean_early`, which the top level cannot see (known issue 15), and the suppression window of carrier 5, whose floor lies at the 60 dB line (known issue 3). The timing check passes on the committed seed and seed 3, but seeds 2 and 4 each miss one clock (known issue 1). The summary of the run is given in the following table.

| Check | Verdict | Figure |
|---|---|---|
| synth | pass | 49,970 LUT4 (59.7 %), 60,884 flip-flops (72.8 %), 78 DP16KD, 104 MULT18X18D |
| pins | pass | 58 port bits placed, 0 faults |
| pnr | pass | all four seeds placed, routed and reported in 30 minutes (router1 522, 409, 457 and 443 s) |
| timing | pass | every clock met with hold on seeds 1 and 3: clk_dp 138.35 and 140.65 MHz (0.910 and 1.028 ns); seed 2 misses clk_dp (116.86 MHz, -0.419 ns), seed 4 misses clk_link (117.98 MHz, -0.342 ns) with clk_dp 138.66 MHz (0.926 ns); worst hold 0.327 ns |
| crossings | pass | 1,342 routed arcs in 38 clock pairs, 0 faults; 13 gearing reset arcs at 0.717 to 1.297 ns against 8.14 ns; link detector 0.598 ns from its nearer threshold |
| detector | pass | spread 0.36 and 0.29 ns against 1.00 ns |
| io-timing | FAIL | HyperRAM read: passing strobe taps up to 3.90 ns of insertion against 4 ns (DQ routes 0.753 to 1.560 ns); SPI 0.150 ns against 8.500 ns; IRQ_N 0.100 ns; DQ enables 0.813 ns against 1.450 ns |
| bitstream | pass | 1,428,226 bytes from seed 1 |
| sim-gate | pass | 1 passed, 0 failed |
| sim-full | FAIL | 103 passed, 1 failed (`top_carriers_dp_phase_clean_early` not caught) |
| sim-icarus | pass | 1 passed, 0 failed |
| coverage | pass | 92.6 % of RTL lines (2,648 of 2,860) against 90 % |
| coverage-bad | pass | both bad inputs fail |
| sim-suppression | FAIL | carrier 5 (+40 dB against its mirror) 59.7 dB in one window against a floor of 59.7 dB; every carrier 61.5 dB or more in its taps |
| sim-suppression-bad | pass | 7 of 7 carriers below 60 dB in both measures |
| model, model-bad | pass | 2 passed; 7 passed |

The per-seed setup and hold slack of every clock is in `runs/full-device.md` (release run 43), with runs 38 to 40, which moved chain 2's DSP blocks away from the read capture region, made the five-lane filter the product and shortened the AGC loop and the bank window, and release run 41 (commit 17792b0), whose seed 2 missed `clk_dp` by 0.068 ns through the link's writing flag.

The filter before and after is given in the following table (`model/gen_coeffs.py --check`, combined CIC and FIR response relative to DC).

| Figure | Release 1.0, 32 taps | Release 2.0, 40 taps | Limit |
|---|---|---|---|
| Adjacent-carrier rejection, 7.68 to 15.36 MHz | 11.6 dB | 80.2 dB | 70 dB at least |
| Stopband rejection from 10.68 MHz | 116.2 dB | 114.7 dB | 110 dB at least |
| Ripple to 4.68 MHz (p-p) | 0.002 dB | 0.064 dB | 0.1 dB at most |
| CIC alias at 4.68 MHz | 85.7 dB | 85.7 dB | 85 dB at least |
| 10 MHz neighbour at 10 MHz spacing, power in the output band | 7.5 dB below it | 11.9 dB below it | stated |
| 10 MHz neighbour, power landing on the wanted band | 124.7 dB below it | 122.8 dB below it | stated |

The neighbour's near edge (5.32 to 7.68 MHz) stays in the output band at any practical filter length, so only its share of the output band falls. The budget of the decimation chains, counted per unit in the synthesized whole design by `make budget` (LUT4 plus two per CCU2C and six per LUT RAM), is given in the following table (`doc/budget.rst`).

| Figure a chain | Release 1.0 | Release 2.0 | Growth | Limit |
|---|---|---|---|---|
| LUT4 | 1,430 to 1,436 | 1,531 to 1,535 | +6.7 to +7.3 % | a tenth |
| Flip-flops | 2,045 | 2,237 | +9.4 % | a tenth |
| MULT18X18D | 4 | 5 | a quarter | 5 |
| DP16KD | 4 | 6 | five delay lines and one coefficient ROM | 8 |

Any symmetric filter longer than 32 taps needs a fifth product lane, because 4 multipliers give 32 products in the 8 cycles of an output sample, so the unit's own multipliers and block RAMs grow by a quarter (the coefficient ROM adds one more block RAM). The latency from ADC pin to link pin is given in the following table (case `latency`).

| Figure | Release 1.0 | Release 2.0 |
|---|---|---|
| Group delay of the linear-phase chain, band A and band B | 1,560.496 and 1,557.496 ns, 64 samples (measured on the 32-tap tree) | 1,690.704 and 1,687.704 ns, 80 samples |
| First response at the case's fixed step phase and AGC code | 1,104.768 and 1,101.768 ns (measured on the 32-tap tree) | 1,039.664 and 1,036.664 ns |

Both stay under 3 us, are equal for every carrier of a band and repeat to the picosecond across a datapath reset, restored START records and an ADC clock stop. Release 1.0 gave 1,096.6 ns as its latency, the first response at a step phase that the case did not fix (known issue 27).

## Release 1.0

`make release` ran once on a clean clone of commit fe88db2 with `build/` empty and an empty HOME (release run 36), in 74 minutes, and ended `release: FAIL, 16 passed, 1 failed`. Release 1.0 meets every release check of the specification but one: the suppression check fails on carrier 5, whose pair ratio of +40 dB lies outside the target's ratios (known issue 3). The summary of the run is given in the following table.

| Check | Verdict | Figure |
|---|---|---|
| synth | pass | 48,516 LUT4 (58.0 %), 58,851 flip-flops (70.4 %) |
| pins | pass | 58 port bits placed, 0 faults |
| pnr | pass | all four seeds routed and reported in 45 minutes (router1 835, 743, 711 and 790 s) |
| timing | pass | every clock met with hold on all four seeds: clk_dp 133.42, 130.58, 126.07 and 127.32 MHz against 122.88 MHz (0.643, 0.480, 0.206 and 0.284 ns); every other clock 1.286 ns of setup slack or more; worst hold 0.327 ns |
| crossings | pass | 1,319 routed arcs in 38 clock pairs, 0 faults; 13 gearing reset arcs at 0.717 to 1.295 ns against 8.14 ns; link detector 0.237 ns from its nearer threshold |
| detector | pass | spread 0.35 and 0.30 ns against 1.00 ns |
| io-timing | pass | SPI 0.150 ns against 8.500 ns; strobe 1.485 to 2.701 ns in 1.05 to 4.20 ns; DQ enables 0.813 ns against 1.450 ns |
| bitstream | pass | 1,353,798 bytes from seed 1 |
| sim-gate | pass | 1 passed, 0 failed |
| sim-full | pass | 95 passed, 0 failed |
| sim-icarus | pass | 1 passed, 0 failed |
| coverage | pass | 92.7 % of RTL lines (2,517 of 2,716) against 90 % |
| coverage-bad | pass | both bad inputs fail |
| sim-suppression | FAIL | carrier 5 (+40 dB against its mirror) 58.6 dB in one window; every carrier at the target's pair ratios 63.3 dB or more |
| sim-suppression-bad | pass | 7 of 7 carriers below 60 dB |
| model, model-bad | pass | 2 passed; 7 passed |

The per-seed setup and hold slack of every clock is in `runs/full-device.md` (release run 36), with runs 33 to 35, which shortened the AGC's loop through its multiplier and found and moved the reset driver that slowed router1, and run 37, the 40-tap build. Release runs 27 and 32 (commits c9006a0 and 7926049) ended with 13 and 16 checks passed; their records stay in the same file. CI (`.ci/run`, empty HOME) on a clean clone of commit fe88db2 passed 21 of 21 checks in 19 minutes beside the end of the release run and of run 37, and on a clean clone of commit 46f6e8a, which adds the fifth-lane target's failure handling and the documents, 21 of 21 in 18 minutes alone.

## Known issues

Each item is a missed target, a failing or missing test, or a weakness, with its reason.

1. On the release 2.1 RTL every clock is met with hold on all four seeds of release run 51 (commit 9f970f0; the release 3.0 RTL is known issue 58), and `clk_dp` keeps 0.475 to 1.065 ns of setup slack, against the 0.3 ns that the timing check now asks of every seed. The two misses of release run 43 were flops with a constant D input whose logic Yosys had folded into the set or reset; synthesis now moves the set, reset and enable logic of every such flop onto D (196 flops on this netlist, none left, 52 asynchronous synchronizer stages listed), and `make prove-flop-mapping` proves the design after the move equal to the design before it on every module that the move changes, which on commit 0410f9a is the flattened `rfe_top` holding all 196 moved flops (241,278 matched nets). The proof is an induction over two cycles with every net matched by name, so it takes both sides to start in the same state, models asynchronous set and reset as synchronous, treats block RAMs, multipliers, carry cells, I/O and clock primitives and kept modules as black boxes, and does not compare the stock steps of `synth_ecp5` after `map_ffs`. Each synthesis keeps the two designs (185 MB), and the proof folder takes 163 MB more. The check also fails when the move changes no cell, so an RTL that leaves no flop to move will need it changed. The worst `clk_dp` paths that remain are spread placement rather than logic depth: on run 48 an ADC elastic buffer's `write_near_rise` 2.38 ns from a seven-LUT read pointer update, a channel FIR delay-line DP16KD (4.10 ns clock to out) 47 rows from its word register, and on run 47 the estimator feed's six-LUT `tap_zero` decode spread over 23 rows, which left seed 2 with 0.001 ns. None was changed before the release, because any netlist change moves every placement, so the margin rests on these four placements. The result also rests on the HeAP placer and the per-chain DSP plan of `flow/floorplan.py`.
2. `rst_reg` reaches its loads through seven kept leaf registers on clk_reg and `rst_mem` through six on clk_mem (widest 138 LSR loads, down from one net of 448). The memory tree was run once against the design without it (runs 47 and 48, side by side on the same seeds): `clk_mem` gained on every seed (least slack 1.475 against 0.519 ns) and router1 took 847 s on average against 935 s, so it was kept, but each netlist was placed once a seed and part of the gain can be seed noise. Router1 took 680, 619, 600 and 697 s on release run 50 and 1,085, 1,006, 978 and 1,139 s on release run 51 on the same placements, while a CI run shared the machine. The leaves are not placed by the flow; `make placement-figures` gives their distance to their loads on every routed seed (on run 48 seed 1 the register leaves lie 2 to 73 tiles from the median of their loads). The controller's reset groups are proved equal to the single reset only with the four group resets tied to it (`make prove-ck-run`). Router2, used for runs 7 to 12, reached 14 to 15 MHz less on `clk_dp` than router1 on the same two placements (run 12).
3. `make sim-suppression` runs 4 s of the datapath RTL at the EST_STEP reset values and counts each carrier from the convergence time of its pair ratio (0 dB 2.45 s, plus and minus 20 dB 0.35 s, +40 dB and the empty partner 0.05 s), in long windows of at least 2^20 outputs whose floor must be 70 dB or more, and in every tap snapshot. On stimulus seeds 21 to 24 (4 s runs outside the release, Reference Model Results) every window and every snapshot is at or above 60 dB, the 0 dB pair's lowest snapshot 61.7 to 65.5 dB and its mean 67.1 to 68.9 dB, carrier 5's lowest window 73.7 to 75.6 dB against floors of 77.9 to 78.0 dB. The window references of those runs begin at 1.65 s, so their windows were measured from 1.65 s for every carrier, and their tap check from each carrier's convergence time was repeated afterwards on the stored snapshots; release run 51 ran seed 21 with both from the convergence times (0 dB pair lowest snapshot 65.5 dB, mean 68.9 dB, carrier 5's lowest window 74.9 dB against a floor of 78.0 dB). The 0 dB pair keeps its gradient noise at TRACK 15, 1.7 dB above 60 dB on seed 24 at 3.98 s. The tap figure assumes a flat mismatch and cannot see an arithmetic fault in the canceller, and the seeded runs were not compared with the model.
4. One tap set per mirror pair cannot cancel an image that differs between the two mirror frequencies, such as that of I/Q sampling skew or of unequal I and Q baseband filters. In the float model (Reference Model Results, section Frequency-dependent mismatch) the least-squares optimum of the tied set falls to 59.1 dB at +-35 MHz with 10 ps of skew on top of 0.5 dB and 3 degrees, and 60 dB needs a skew below 8.0, 9.1, 21 and 25 ps at 40, 35, 15 and 12.5 MHz, or a corner offset below 0.41 to 0.85 % at a 50 MHz first-order corner. The estimator cannot learn the difference, because for an equal-power pair it does not enter its equation, so untied sets and an adaptive split set do not converge at the quarter share (19.6 to 22.9 dB on the 0 dB pair even without that mismatch). A split set whose conjugated part the host writes from a calibration reaches 60.3 dB or more in the last quarter of every run up to 50 ps and 5 %, lowest figure 58.9 dB, with no multiplier or block RAM a pair; its copy-cycle budget, rounding and drift were not worked out, and none of these runs used the bit-exact model or the RTL. The earlier tied-limit table, which delayed Q by interpolation, read about 5 dB high at +-35 MHz.
5. The carrier flag is cleared on the 25 outputs that an NCO restart spoils (F-2 to F+22 with 40 taps) and while a band's cancellers use the zero taps of a restart, and each pair's estimator state is carried in the gain words and in EST_STATE (0x01A). The datapath comparisons check both against the model, but the top level reads EST_STATE only in the register unit testbench with a constant input, a pair with both EST_ENABLE bits clear was not simulated, and the restart and bank-state tests, which would misbehave 2^28 samples (17.5 s) after a reset without their restarting flag, were not run that long (review cases S3 and S7).
6. The quarter-cycle start detector (review cases Q1 to Q7 in `doc/design_review.rst`) rests on two budgets. The spread of the write pointer's routed arrival at the 16 sampler flops of a band is checked against 1.0 ns on the committed seed (`make detector`). Left to the placer the samplers spread over up to 30 columns and the check failed on every seed of run 19 (1.15 to 2.44 ns), so `flow/floorplan.py` now fixes them to four neighbouring tiles, which gives 0.27 to 0.37 ns on the seeds of run 21 that were checked. The tiles (X60 to X63, rows 76 and 88) were chosen by hand from one placement. The skew between the `clk_dp` and `clk_dp90` clock trees, which must fit in the remaining 1.03 ns with setup, hold and jitter, is not reported by nextpnr and is not checked. The FPHASE step of the PLL is taken as an eighth of a VCO period, which was not confirmed for the device. That the first start reads the detector only after it has seen the pointer move was not worked through cycle by cycle. Simulation has no metastability, so at the detector's flip only one resolution is ever seen.
7. The two bands decide their start edges alone, because their ADC clocks are independent. Two bands whose clock phases lie on either side of the start detector's step get latencies one sample (8.14 ns) apart, so "equal for all carriers" holds within a band and across resets and reloads but not between the bands in that case. The short case `band_latency` shows it at 6,098 and 6,108 ps (band B 8.128 ns and one band sample later than band A), and the step lies between 6,103 and 6,104 ps.
8. The CLKDIVF phase check tells only which half-cycle the link clock is in. Its margin assumes the PLL outputs in phase and 0 to 2 ns of bridge and divider delay, which nextpnr does not report, and nextpnr does not time the ODDRX2F edge-clock to fabric-clock transfer. The ECLKSYNCB STOP reached its cell 7.22 ns after its edge on a routed run, beyond the 7 ns release delay simulated, and the gearing reset asserts one clk_dp edge after STOP on a loss of lock. With the detector's two samplers fixed beside the link logic (`flow/floorplan.py`) the detector lies 0.598 ns from its nearer threshold on release run 43 (0.237 ns on release run 36) under those assumptions; on release run 27, with the samplers free, it was -2.39 ns.
9. The DELAYF step is taken as 25 ps with no tracking of process, voltage or temperature. The lane store reaches the ADC domain through two-flop synchronizers and relies on an 8-cycle quiet window after each change. A delay write during training has no defined outcome, and a training request while a band is lost, in reset or training is dropped.
10. The HyperRAM is the Infineon S80KS2562 (256 Mbit, 1.8 V, HYPERBUS x8, industrial grade S80KS2562GABHI020), and its figures come from its data sheet, "256 Mb: HYPERRAM self-refresh dynamic RAM (DRAM) with HYPERBUS interface, 1.8 V" (revision \*C), read in full: CR0, its reset value 0x8F2F and the latency codes (section 6.3.1), ID0 0x0E86 and ID1 0x0001 (6.2), tCSM of 4 us up to 85 C and 1 us above (6.3.2, 10.4.2), tACC, tRWR, tCSS, tIS and tIH of 0.5 ns, tCKDS and tCKD of 1.0 to 5.0 ns and tDSS and tDSH of 0.4 ns (10.4.1), tVCS (9.6) and the reset times (9.8). The controller writes 0x8F1F (6 clocks and fixed latency, where 4 clocks would do at 100 MHz), checks 15 row and 9 column bits in ID0, and captures into the lowest 8 MiB of the 32 MiB, with the calibration block in the top row, which no capture reaches. From these figures the read window at the capture cells becomes 0.65 to 4.368 ns (1.05 to 3.968 ns with the 0.8 ns of skew assumed before) and the latest DQ enable 1.946 ns (1.45 ns with the 1.0 ns of tIS assumed before), as derived in External Interfaces, section 4.3. A 64 Mbit part was not taken, because the search gave only the first page of the 64 Mbit data sheets (of the S27KL0641/S27KS0641 sheet its Distinctive Characteristics and Performance Summary), so none of their register or timing tables was read; such a part fails the ID check and needs its figures taken again. These stay assumed: the DELAYF figures and the strobe insertion (known issue 32), the board skew of 0.20 ns and the 0.30 ns enable time of the pad buffer, a CK duty of 50 % at the memory (the data sheet allows 45 to 55 %, and 45 % would leave about 0.30 ns of margin on the seed 2 routes, computed only), and an ambient of at most 85 C, which the requirements do not state; a grade for 105 or 125 C (tCSM 1 us) cannot take the 1.44 us write bursts or the 1.8 us read timeout. The data sheet's timing tables have one column, headed 200 MHz, which is applied at 100 MHz. tDMV (0 ns) is defined by a figure that was not read, and the controller drives RWDS low from the first data byte with the pad's pull-down before it. CR1 is not written, so the part takes CK alone in its reset state and `hr_ck_n` is driven but unused. The 150 us wait equals tVCS with no margin, which matters only if the FPGA drives RESET# within 150 us of the part's power-up. Three quarters of the part stay unused, so it is larger than the capture needs. The simulation model stores only the lowest 8 MiB and the top row, answers with one CK to data time (3 ns) and has no refresh, and the full 921,600-sample capture of `tb_capture` in Verilator has not been repeated on it. MEM_READY rises about 131 us after the power-up wait (130.41 us of calibration in `tb_capture`). The registered strobe word-valid flag counts each read word one `clk_mem` cycle after its pointer has crossed, so CS_N stays low one cycle longer on a read and six words are dropped at its end instead of five. The DQ output enables leave a TSREG in each pad's I/O cell and reach the pads 0.81 ns after their `clk_mem` edge against 1.946 ns. clk_mem keeps 1.475 to 2.335 ns of setup slack on release run 51.
11. The routed crossing check (`make crossings`) reads the routed netlist of the committed seed. On release run 43 it finds 1,342 routed arcs in 38 clock pairs with 0 faults and the 13 gearing reset arcs into the ODDRX2F and CLKDIVF resets at 0.717 to 1.297 ns against 8.14 ns, and the link figures of item 8 pass. The clock-tree skew at the start detector's samplers is taken as an assumed 0.40 ns, because nextpnr gives every global route the same flat delay.
12. Hold is computed by `flow/check_timing.py` from each routed seed's SDF (written from its routed.json) and the earliest arrivals of its report, in nextpnr's delay model, which gives global clock routes no delay and so no skew, at one corner. Only launch and capture on the same clock and edge are computed; a hold violation that nextpnr logs between two related clocks still fails the check, because the log and the computed figure must agree.
13. The design uses 48,126 LUT4 equivalents in synthesis and 52,105 TRELLIS_COMB cells after packing, 305 more than the 51,800 LUTs planned, 57,748 flip-flops (69 %), 62 DP16KD and 96 MULT18X18D (run 19). Against the per-unit plan the ADC band used 316 LUTs more, the AGC 478 (928 with its shortened loop, placed alone) and the estimator with its feed 115 when they were last measured alone; the timing copies added about 1,900 LUTs and 2,300 flip-flops to the datapath, which were not split by unit. Release run 36 synthesized 48,516 LUT4 (58.0 %) and 58,851 flip-flops (70.4 %), release run 43 49,970 LUT4 (59.7 %), 60,884 flip-flops (72.8 %), 78 DP16KD and 104 MULT18X18D, and release run 51 52,797 LUT4 (63.1 %), 62,111 flip-flops (74.3 %), 78 DP16KD and 104 MULT18X18D. The five-lane filter takes 6 of the requirements' 8 block RAMs and 5 of its 5 multipliers a chain.
14. Some collisions stay untested, each for the reason given in section 8 of `doc/interface.rst`: a write that arrives in the cycle in which a waiting bundle would be scheduled and a START write in the few cycles of a band's start, neither of which the host can place on its cycle, a START write while an earlier one crosses outside a reset, which SPI writes 2.56 us apart cannot meet, and STATUS bit 6 after 15 failed divider restarts, which the top-level models cannot produce. A register-domain reset has no cause but a loss of lock of the local PLL, which resets the memory domain with it, so the top-level cases stop the oscillator and the register domain alone is reset only in the capture unit testbench.
15. After a datapath reset the datapath presents a slot at every slot phase, restart slots up to n = (T + 191) div 8 with 40 taps and carrier outputs after them. A host datapath reset stops both bands for about 1,500 samples and leaves zero taps, so no top-level stimulus can see the restart boundary, and the planted fault `top_carriers_dp_phase_clean_early` is marked equivalent at that level with the argument of the testbench datasheet (section 3.3); `make sim-full` still runs it and fails if it is ever caught. The boundary is checked in the datapath testbench by `dp_resets`, now with eight 3-cycle resets beside the eight 12-cycle ones (8,027 of 8,027 slots): the RTL mutants `dp_clean_early.sed` (CLEAN_LEAD 183) and `dp_clean_lead_135.sed` fail on 16 and 112 slots by payload in CI. With CLEAN_LEAD moved in the RTL and the model together, eight 3-cycle resets still match at 135, so the derived bound of 191 keeps about seven outputs of margin and no reset phase was found that needs all of it. A datapath reset during a band gap is not compared with the model.
16. The `carriers` case derives the configuration frame starts, the estimator restarts and the slots lost in a link reset from the host writes at the SPI pins and the rules of the datasheets, and fails where the write timing leaves a result undecided. The `rst_dp` and `band_valid` edges are still read from the hierarchy, and the restart slots end at a boundary counted from the logged `rst_dp` fall. The edges must fall in windows derived from the host writes and the ADC models' clock gaps, but the model follows the logged `band_valid` within its window, which is 110 samples wide for a rise because the lane reload is specified only as about 520 ADC cycles, so a rise moved within its window would pass. The case checks one stimulus and one configuration, no test-path switch and no image suppression, and it does not run on the gate-level netlist or in Icarus.
17. The late-bank flag alone is tested by one stop of `clk_est` (330 ns) in `tb_dp_est`; a late bank is not compared with the model, which has no late banks.
18. The SPI read passes in simulation with 20 ns for pad, board and host set-up and fails at 22 ns. With the pin samplers and the MISO flop in the I/O registers the device uses 4.65 ns of the 20 ns on all four seeds of run 24 (SCLK and MISO routes 0.15 ns against 8.50 ns), leaving 8.35 ns over an assumed 2 ns of board and 5 ns of host set-up (`doc/interface.rst` section 4.4, `make io-timing`). IRQ_N now leaves its pad's output register too (0.100 ns of route on release run 43, 4.881 ns from a fabric register on release run 36).
19. The Murphi models are scaled down (bank period 4 samples, 2 words per bank, 2 pairs of 3 taps); what they leave out is in `doc/spec_tap_protocol.rst`.
20. `rfe_datapath` as a whole does not close out of context at the one-third margin. With the DSP plan (`make ooc-datapath`, seeds 1 to 3 on commit f2fc8cd, whose datapath differs from the final one only in the estimator gears) clk_dp reaches 121.95 to 124.58 MHz against 163.4 MHz and clk_est 109.72 to 122.94 MHz against 122.9 MHz (met on seed 1 only). The late clk_dp endpoints are mostly the AGC's multiplier operands and level decision (6.18 ns of route on the worst path of seed 3), although the AGC alone reaches 181.1 MHz, and the slot outputs, which have no load out of context and lie within 0.22 ns of them. On clk_est the plan fixes estimator 0's multipliers at X58/Y10, away from its shift register. Without the plan clk_dp spread from 96.99 to 129.48 MHz. Every unit of the requirements' table meets its target alone (runs/ooc-*.md), and the full device meets 122.88 MHz. The verdict of `make ooc-datapath` was seen to fail on five hand-made bad reports, which are not kept as a test.
21. The crossing check takes a kept module of one clock whose outputs come straight from flip-flops as a register, so logic in front of those flip-flops (only the sample counter's adder today) is not seen by the structure rules.
22. The ADC capture's training lane is registered before the eye tracker, with the settle wait one cycle longer (commit 5e7a8fa), and the lane alignment check reads registered copies of the twelve lanes and takes one more cycle (commit c3400fb). clk_adc_a went from 117.65 to 122.88 MHz on release run 27 to 161.42 to 186.57 MHz on release run 36 and 164.55 to 181.55 MHz on release run 43. The alignment change was run through the ADC band unit tests and the top-level sets; no case checks the alignment step's length on its own.
23. The estimator's tracking gears (review cases G1 to G5 in `doc/design_review.rst`) are compared with the model in the short case `dp_gear` (gears 0 to 3 of small settings) and in the 2 s suppression case (gears 0 to 8 of the reset values). The cap of a gear at 2^23 slots (G1), the saturation of a pair's gear count and an estimator reset in mid-run are compared with the model in the unit case `dp_gear_limits`, which reaches the first two by loading the gear state through a simulation hook of the estimator; no run counts 2^23 slots of one gear. At the reset value TRACK 15 a mismatch that changes after convergence is followed with a time constant of about 1.1 s, and only a clear of the tap state restarts the acquisition and the gears. The reset values (ACQ 5, GEAR 6, TRACK 15, BOOST 2) rest on the float model over 16 noise seeds and 35 s, on the bit-exact chain over 3 s of stimulus seed 22, and on the 4 s RTL runs of stimulus seeds 21 to 24; the float stimulus has no noise of its own, so its +40 dB and empty-partner figures are the arithmetic's, and a drift of less than about 0.2 dB over 30 s is not ruled out.
24. `tests/run_model_tests.sh` runs its checks four at a time (`MODEL_JOBS`), because each datapath comparison compiles its own testbench for about a minute. CI took 17 minutes on a clean clone of commit 9f8c7d8 beside the start of a release run and a suppression run, 15 minutes on a clean clone of commit 27c0120 beside the start of release run 43 (26 of 26 checks), 18 minutes on a clean clone of commit 59c0306 beside release run 50 (31 of 31 checks, code of b316f2f), and 51 minutes on a clean clone of commit 9f970f0 beside the synthesis, placement and simulation lanes of release run 51 (31 of 31 checks; its mutant step alone took 21 minutes), against the 20 minutes it aims at. CI then took 31 minutes on a clean clone of commit b6c38be (documents only after 9f970f0) beside the suppression simulation of release run 51 alone (31 of 31 checks). That machine ran the 4 s suppression simulation in 3 h 34 min, against 1 h 45 min for each of the four 4 s seed runs of Reference Model Results run side by side, so it was about twice as slow, and CI on it misses the 20 minutes; no CI run was made on a machine of its own.

25. Some checks and planted faults are weaker than they look. The flop distances of runs 28 to 31, the reset leaf distances and the read capture region's occupancy were taken by scripts that are not kept; `make placement-figures` now measures all three on every routed seed (Manhattan distance, the metric of the old figures not being recorded), so the old figures stand as history only. The link was timed alone on its default seed only. The SPI I/O check measures fixed 0.15 ns routes once the pin registers are in the I/O cells, so it only catches a register that falls back to fabric. Several top-level plants act on the expectations rather than on the design (the schedule count, the lane tap, `band_b_valid`, `local_locked`, `tb_top_delay_unloaded`). The placement script tests (`make test-placement`) build their stand-in netlists in code. The burst-start compare of the HyperRAM controller is proved for every FIFO level, sample address and first-sample flag with Yosys SAT (`make check-burst-start`, in CI, two planted mutants give counterexamples) at the built sizes only (WRITE_BURST_LOG2 5, CAPTURE_FIFO_LOG2 9), and both planted faults of the elastic buffer now run in the ADC unit script in CI and fail.
26. `flow/ooc_capture.sh` ran with fabric stand-ins for the pad buffers and the strobe's DELAYF and met every clock on seeds 1 to 3 (clk_dp 174.34 to 189.83 MHz, clk_mem 166.64 to 168.55 MHz) before the DQ delays and the memory reset tree; its planted faults run in CI on the present RTL, but it was not placed and routed again. The capture read that times out held CS_N low for 1,780 ns against the documented limit of under 1.8 us; it was not measured again after the strobe word-valid flag became a register. The read capture region of `flow/io_placement.py` (rows Y2 to Y8, X67 to X89) binds only its members, and on release run 51 `make placement-figures` finds 1,833 to 1,906 cells in it, of which 56 are its members, mostly band estimator 0 and chain 1, filling 94.1 to 99.2 % of its 644 SLICE sites. Chain 2's DSP blocks moved from row Y10 to Y58 (review case L3), and the 40-tap product placed on all four seeds of runs 39, 40 and release run 41, but it also placed on all four seeds with chain 2 at Y10 (a hand run on run 39's netlist), so the move is not shown to be needed. Seeds 1 and 4 of release run 42 then stopped in HeAP's legalisation on a `first_byte` flop, so the 17 capture flops are now fixed to sites beside their pins before placement (Floorplan, section 5.4); the LUT RAM and pointer logic of the capture still depend on the region, and the legaliser took 189 to 410 s on the seeds that were timed.
27. The first-response latency of the `latency` case depends on where the step falls in the 8-sample output period and on the AGC code and the filter's outer coefficients (1,064.1 to 1,104.8 ns seen on 32 taps), so the case fixes the step's phase and the AGC code and reads 1,039.7 ns (band A) and 1,036.7 ns (band B) with 40 taps; release 1.0's 1,096.6 ns is superseded. The group delay that baseband timing advance depends on is measured from an impulse: 1,690.704 ns (band A) and 1,687.704 ns (band B), 80 samples and 184 cycles, equal for every carrier and repeated to the picosecond across a datapath reset, restored START records and an ADC B clock stop. The sample-exact check needs the RTL hierarchy; at the pins it is a 33 ns window. The untrained lanes' capture (107.834 ns at 6,098 ps) lies 5 ps inside its 13.25-cycle lower bound.
28. The `src_busy` output of every handshake is now a register that falls one source cycle after the synchronized acknowledge, so each transfer takes one more source cycle; `tb/unit/tb_common.v` checks that it is high in every cycle of the source reset and of an open transfer. The capture input reads the report crossing's busy flag through one more register. No report collision can be reached today, because the next START is taken only after the register side has seen the report; the capture testbench fails a run on a report sent while the crossing is busy, and a planted fault that resends a report two cycles later is caught only through that lag. A report lost to a reset that asserts as it is sent (now a two-cycle window) is not checked, a STOP that arrives after the only sample of a length-one capture was not exercised, and the new capture checks read the hierarchy, so they do not run on the gate-level netlist.
29. The strobe buffer checks compare the read pointer with the synchronized write pointer, so they cannot see a `strobe_clear` pulse of two `clk_mem` cycles or less, which the controller never gives; a word-valid flag taken from a stale pointer is caught only by the empty-buffer check. The HyperRAM model pauses RWDS inside a read on request, and only two reads of the nominal run use it. Its read timing knobs for the calibration sweep run in Icarus only, and the unstable DQ time is modelled by random bits.
30. `make prove-agc` (outside CI, about 20 s) proves the four earlier AGC rewrites with `equiv_make`, `equiv_simple -seq 4` and `equiv_induct -seq 4` and the datapath's bank window over all its inputs, and its planted faults are caught. The retimed gain loop is not proved: registers moved, so `equiv_induct` cannot take it, and its check runs only 24 cycles from reset with a multiplier stand-in, which does not reach a frame decision (every solver tried stalled at the step where the first decision's effect appears). Gain steps at frame boundaries rest on the model comparisons: 1,518 of 1,518 first samples of a frame after a code step in the AGC unit case and the datapath cases. The two operand selects are kept modules of `rfe_agc.v` with a lint waiver for their names.
31. The channel filter has 40 taps in five lanes a chain, lanes 1 to 4 taking their coefficients from a ROM in one DP16KD and lane 0 its four smallest from logic, because a DP16KD gives at most 36 bits a cycle. Adjacent-carrier rejection (combined CIC and FIR, 7.68 to 15.36 MHz) is 80.2 dB against 11.6 dB for release 1.0. Band frequencies from 23.04 to 26.04 MHz land at 4.68 to 7.68 MHz of the output with only the CIC to stop them, 77.97 dB at 24.91 MHz, and no check applies there (review case L5). `make budget` counts each chain's decimator in the whole synthesized design: +6.7 to +7.3 % LUT4 and +9.4 % flip-flops against release 1.0 on the netlist of release run 43, leaving 12 flip-flops of the tenth a chain; LUT4 alone grows 14.4 %, units are told apart by cell name after flattening so a few LUT4 at the unit's edge can fall either side, and the decimator synthesized alone has about 55 LUT4 more. The reset comparison of the model took the CIC's first sample after a reset as T+24 instead of T+8, which the 40-tap filter showed as one LSB in one slot of `dp_resets`; it is fixed. The filter's planted faults other than the ROM-order swap run in the front unit script and `make coverage`, not in CI's datapath comparisons.
32. The HyperRAM read capture has an input DELAYF on RWDS and on every DQ pad and a strobe detour LUT fixed beside the RWDS pin. The calibration sweeps a signed setting from -127 to +127 (strobe delayed for 0 and up, the eight DQ bytes below 0), keeps the longest passing run and chooses its centre (MEM_CAL, 0x058). The strobe edge must reach the capture cells 0.65 to 4.368 ns after the start of its byte: the S80KS2562 moves DQ up to 0.4 ns either side of RWDS, so the byte is stable from 0.4 to 4.6 ns, 0.25 ns is kept at the early end and the capture flop's 0.232 ns of hold comes off the late end (External Interfaces, section 4.3). In release 2.1 the window was 1.05 to 3.968 ns, from an assumed 0.8 ns of skew, and before it the window closed at 4.20 ns, which left the flop's hold unguarded. `make io-timing` derives the window from the part's figures and prints, for each seed, the least margin with the chosen setting's distance to FIRST and to LAST against 0.25 ns. Release run 51 found a passing setting at every insertion from 0 to 4 ns and every tap size from 16.7 to 33.3 ps on all four seeds, with the chosen setting 0.334 ns or more from either end of its run in the old window; its routes give 0.534 ns or more in the new one, recomputed outside a run and since met on the routes of runs 57 and 59. `tb/unit/run_mem_cal.sh full` calibrates to the expected settings on all 34 points and catches its nine planted faults on the seed 2 routes of the read-delay run with the new window (43 passed, least margin 0.551 ns against 0.351 ns in release 2.1, `runs/hyperram-part.md`). Neither the DELAYF tap size nor its delay at tap 0 was found: the sections read of the ECP5 and ECP5-5G High-Speed I/O Interface technical note (5.13.2.2 and 5.13.3.1) refer to the Family Data Sheet's External Switching Characteristics, which the search did not find, and the Trellis timing data has no DELAYF entry, so both are assumed, as is the 0 to 4 ns of strobe insertion. The margin of 0.25 ns for voltage and temperature drift after the calibration is assumed too. The detour costs margin at the DQ spread of these routes (0.551 ns with it against 0.668 ns without on seed 2) and pays off only above a longest DQ route of about 1.36 ns. Every point has one passing run, so the choice of the longer of two runs is never exercised, and the 0.22 ms bound on a strobe that stops in mid-sweep is computed, not simulated.
33. HeAP's legaliser binds a LUT that packs with a flop to the flop's region or site, and it stopped on such LUTs in four runs (the read-delay run, runs 45 and 46). The CK enable now takes a register with no LUT in front of it, the two CK relaunch registers are fixed below the CK pin, and every flop that `flow/io_placement.py` fixes takes its DI LUT with it, so run 48 and release run 51 placed all four seeds. A flop bound by a region with a LUT packed to it elsewhere in the flow would stop the same way; the read capture region's LUT RAM and pointer logic still depend on that region.
34. The crossing table did not follow two changes of the read capture until the checks were run: the strobe detour inverts the strobe (111 unlisted netlist arcs, `make crossings-netlist`, which was not in CI and now is), and the DQ DELAYFs take LOADN and MOVE from `clk_mem` (18 unlisted routed arcs on run 48). The DELAYF paths are listed as static, because the calibration moves the delays only between reads; no check confirms that ordering beyond the calibration testbench.
35. A first-order corner common to the I and Q filters lowers the power of each pair at the estimator (2.14 dB on the +-40 MHz pair of the suppression case at a 50 MHz corner), and the figure of every pair but the 0 dB one falls steeply with that power, because the slowest tap mode then keeps more of the acquisition (71.3 to 62.8 dB for that pair in the float model without the boost). The exponent of v moves in 6 dB steps, so the power at the estimator varies over 6 dB with the input level. This was not run on the chain or with the boost. The level correction of release 3.0 is meant to remove the variation within a step (known issue 48).
36. The datasheets are now parsed in CI (`make check-docs`), which found two malformed tables. Figures in them are still typed by hand from the runs.
37. The band stimulus applies I/Q sampling skew and unequal first-order I and Q filters (`skew_ps`, `corner_offset_pct`; Reference Model of the Carrier Chains, section 8), but no suppression measure takes them yet: the tap measure of `model/suppression.py` refuses a case with either key, and `model/results.py` and `model/pair_study.py` measure against the flat mu and nu. No case of `tests/cases/` sets them, and no RTL or bit-exact model run has used them. The common 50 MHz pole comes in with the first nonzero setting, so a carrier at 40 MHz drops by 2.15 dB between a zero and the smallest setting. The path filters are exact to 55.296 MHz, and the two NCO word cases place carriers beyond it, with the flat mismatch only.
38. The stimulus is compared with release 2.1 in CI through sha256 digests of the first 65,536 samples of every case (all samples of 29 of the 41 cases), and once outside CI on the first 4,194,304 samples of the other 12 (Stimulus with Frequency-Dependent Mismatch, `runs/stimulus-mismatch.md`). The digests rest on numpy's FFT and random streams and were made with numpy 2.4.6, so another numpy build can fail them without a change of the generator.
39. Receiver noise (`noise_dbfs`) is drawn block by block, real parts before imaginary parts, so its samples depend on the block sizes in which a band is read, as in release 2.1. Only the dither of the stimulus check uses it.
40. The unit testbench `tb/unit/tb_dp_est.v` makes its own tones with the flat mismatch alone and the opposite sign of phi (Q = g sin(x + phi)). It checks bank timing and a falling image, not the mismatch. `model.results tied-limit` still delays Q by a two-tap interpolation through `q_taps`, as Reference Model Results (section Frequency-dependent mismatch) explains.
41. The split tap set of release 3.0 (`doc/spec_model.rst` section 9, Datapath, Image Canceller and Estimator) is compared between RTL and model in four top-level cases (`tb/run.sh split`) of the short-frame build, and the 64-slot retune case `top_split_retune` runs in the full set only. With every C at zero and LEVEL 0 the model gives the digests of release 2.1 on 44 runs of 28 cases (`tests/model_digests.py check`, in the model tests; run record Split tap set model), but the long cases are compared on their first 65,536 band samples only, so the gears and TRACK of the reset values are compared only in `dp_gear`, and the reset cases use fixed restart figures rather than those of an RTL run. A change of the stimulus generator fails the check until the digests are written again from the release 2.1 model. The check takes 39 to 43 s alone and 78 s beside the testbench builds.
42. The scalar model of the self-check has no calibrated taps, clear, snapshot or level correction, so the vectorised model is checked against a second model only at C = 0 and LEVEL 0. The new arithmetic rests on `tests/run_model_split_tests.py`, which checks the bank words, the residuals, the clear and v against formulas of its own on one stimulus (`dp_short`), and on its nine planted faults.
43. The level table K[m] is formed in the model by `level_table()` from its formula with M_REF = 8, the value held until the level study fixes it. It does not yet come from one generator script shared with the RTL, so the two tables agree only through the formula.
44. EST_STEP.LEVEL resets to 1 in the register bank, but the model's configuration takes 0 when a case does not set it, so that the release 2.1 cases keep their outputs. A top-level comparison that starts from the register reset values must set LEVEL itself. `model/make_case.py` takes LEVEL from bit 15 of an EST_STEP change, but it has no testbench form for a commit, a pair clear or a snapshot, so a case must give those as model events.
45. Points of the split tap set that the model decides, which the top-level split cases exercise only in part: a pair clear at a bank boundary F follows the publish of bank F (bank F keeps the old state and mode, bank F + 32 shows mode 1), a clear overrides a `gear_load` at the same sample and leaves the round robin alone, the banks below a restart without `keep` stay zero without C, a commit is applied at the first publish at or after its boundary (so one inside the kept banks of an estimator reset lands in the restart bank), a commit before a datapath restart moves to the restart bank of the reset span, and a snapshot at a bank that is not published is refused rather than moved to the next publish.
46. The RTL of release 3.0 has not passed a whole release run. Release run 67 (commit 4eded9f) ran every release check on it and passed 16 of 17, failing timing on seeds 1 and 2 (known issue 58), as release run 62 (commit 0b93ee1) did on all four seeds. Release run 56 stopped in placement, and runs 57 to 59 made the implementation and simulation lanes on earlier commits of the same RTL.
47. The calibration procedure (`host/rfe_calibrate.py`, Host Calibration of the Image Taps) runs only on its float-model backend, which has no decimation chain, AGC, level correction or NCO restart. There, every tap record and long window of the suppression stimulus stays at or above 60 dB from its convergence time with C from the procedure, over 13 mismatch cases (skew of 0, 10 and 50 ps and corner offset of 0, 1 and 5 %, both signs, alone and four combined) and 16 seeds (0 dB pair lowest 61.3 dB, mean 67.5 to 67.8 dB), a retune from 15 to 40 MHz holds 64.8 dB or more, and the drift limits are 1.31 ps and 0.072 % at 40 MHz to 8.04 ps and 0.285 % at 6 MHz (Reference Model Results, section Host calibration of C). The runs were 1 to 4 s long instead of 35 s, with one calibration a case. Not built or run: backends for the bit-exact model and the RTL, the 4 s RTL runs of seeds 21 to 24 with C from the procedure run on the RTL, and the other band held at 60 dB during a calibration in RTL.
48. The level study (`model/level_study.py`, `doc/level_range.rst`, Reference Model Results section Input level range) fixes M_REF at 12: in the float model, with LEVEL 1, the convergence times and 60 dB hold on every pair ratio for pair levels from -48 to -12 dBFS at the ADC (36 dB), at both ends and at the worst points within a 6 dB step, on 16 seeds (0 dB pair held from 1.40 s, lowest 62.4 dB; LEVEL 0 misses at -33.82 dBFS with 59.3 dB). The RTL table and the bit-exact model are still built with M_REF 8, the bit-exact chain was not run over the range, and the level range section is not yet part of the datapath datasheet. The runs were 1 to 5 s long, ADC clipping is not modelled and an ideal 12-bit ADC sets the bottom of the range.
49. NCO words and C written before one COMMIT do not switch at one frame start, as design review case M2 asks. Each NCO_FREQ write changes the configuration bundle and is sent at once, and a COMMIT comes at least 3.9 us later over SPI at 12.5 MHz, so the NCO words switch at an earlier frame start than C. The pair is cancelled with the old placement's C for the outputs between, and the top-level cases check each switch at its own frame start. The fix, holding a band's NCO words in the bundle until its commit, is not built.
50. The whole datapath out of context reached 110.46 and 112.83 MHz on `clk_dp` against 122.03 MHz for release 2.1 on one seed, on the same `test_mode` to `slot_payload` path (`runs/ooc-dsp-est.md`). Whether this is placement spread or the added cells is not known, The full device does better (Status table), and band A's feed multiplier was moved to X96/Y34 (`doc/floorplan.rst` section 3.3).
51. The split tap set adds 2,504 LUT4 and 3,171 flip-flops to the design, about 880 LUT4 a band and 743 in the register file, where the plan expected a few hundred LUTs. At 65,283 flip-flops (78 %) HeAP's legaliser found no site for some flip-flops of the ADC bands (release run 56), so the NCO delay lines were moved to LUT RAM, which frees 3,040 flip-flops; `make synth` of commit 8fbb745 gives 55,725 LUT4 and 62,246 flip-flops (`doc/budget.rst` section 5). The mixer with LUT RAM is compared with its flop form by `make check-mixer-delay` (CI) over 200,000 cycles of random input, every output in every cycle equal, and through the bit-exact datapath comparisons; this is a simulation, not a proof.
52. A register reset while a commit crosses breaks the one-commit rule: COMMIT_BUSY can read 0 before the earlier bundle is applied, the datapath may switch C at up to two frame starts, and the pending-set assertion reports it. No test places a register reset there, nor a SNAP while a snapshot is in flight or across an estimator reset. Two SNAP writes of a band while its estimator is held in reset cancel each other, and DONE then stays 0 until a further SNAP.
53. The tap store models (`make model`) were not extended: neither the clear operations in the update pipeline nor the split words and their commit are modelled, and the model checking that the requirements ask for before the RTL of a pipeline change was not done for them (`doc/spec_tap_protocol.rst` section 6).
54. The active set of C turns by one word at every copy and relies on the reload at the first publish after a reset to realign after a reset in the middle of a publish. `tb_dp_est` releases the estimator reset on 24 consecutive edges and checks four restart banks a band, but no check confirms that one of its resets fell among the copy operations.
55. In `tb_dp_est` both carriers of pair 0 of each band get equal AGC codes, so the smaller-code select of the feed is exercised only on pair 1, and its planted fault sits on pair 1.
56. A crossing row names a register by the net name that synthesis chose: the falling-edge STOP register of the link divider is now named after the ECLK stop net, and a second row covers that name. Any later change can move such a name again, which `make crossings-netlist` then reports as an unlisted arc.
57. `tests/run_dsp_est_units.sh` now builds ten Verilator testbenches (nine planted faults of `tb_dp_est`, three at a time) and runs 17 more Icarus simulations, which lengthens the `dsp-est` step of CI; its time on the CI machine has not been measured.
58. Closure on all four seeds with 0.3 ns of `clk_dp` slack is not met on the release 3.0 RTL after four attempts with different fixes. The design no longer placed at all with HeAP's limit of 10,000 attempts a cell (release run 56), and with the limit lifted (commit 8fbb745) the legaliser puts some flops of small control sets far from their logic. Run 57 met every clock on three seeds, run 59 (quarter-phase stages fixed) on one, and release run 62 (ADC reset synchronizers fixed, link slot copy boxed) on none. Release run 67 moved the outlying flops of small control sets among their nets before routing (`flow/outlier_flops.py`, 64 to 92 a seed) and cut three long paths of run 62 in the RTL. It met every clock on seeds 3 and 4 with 0.792 and 0.833 ns of clk_dp slack, kept 0.279 ns on seed 2 and missed clk_dp on seed 1 (120.47 MHz, -0.163 ns). The two worst paths left are route: on seed 1 from the capture command crossing through a capture input LUT placed towards the capture FIFO, 30 rows away, and back (8.30 ns, 7.19 ns of route), and on seed 2 from the shared datapath counter through the test path switch's 32-bit `dp_count + 4` adder (7.86 ns). Registering the capture input's FIFO write near the FIFO and comparing `dp_count` with a registered `test_target - 4` would cut them, and neither was made. Doubling HeAP's timing weight (run 63) was tried on run 62's netlist and not kept. Placement takes 989 to 1,887 s of HeAP and a three-hour limit a seed.
59. The capture input's OVERFLOW was left unchanged by the FIFO reset mend, because its write-path reset asserts in the same instant as its FIFO's own reset. The top-level case `capture_resets` (short set) resets the write path 14 times at seeded phases, by RESET.DP and RESET.MEM in a running capture and by losses of datapath PLL lock and an oscillator stop in an armed one, and OVERFLOW stayed clear on seeds 1 to 5; a planted fault that leaves the capture input out of the memory reset is caught. The case is weaker than it looks in five ways. The armed state is reached only by resets that the testbench makes itself, because a host write cannot land in its 1.04 us in the 16-slot build, and the 64-slot build was not run. A START after a host RESET write comes about 3.8 us after the release, so a fault that only releases the capture input early is not visible at the ports and none was planted. Each seed meets one memory and one register reset. No reset meets a capture in its END or REPORT state or a read stream. No top-level case sets OVERFLOW from a FIFO that is really full.
60. `link_resets` catches the old refused-slot count on its CI seed (3) from the first reset, but on the RTL before the mend seed 5 counted only one slot in 16 resets, so on other seeds the case is a weak check.
61. The end of a capture after STOP is given as the slot presented about 0.1 us after the SCLK edge; the capture unit testbench measured 100 to 161 ns from that edge to the `clk_dp` edge that takes the last slot, over 16 phases, and no case checks it against a limit.
62. `flow/outlier_flops.py` moves a flop by the sum of the half-perimeters of its nets and has no timing model, so a flop inside the box of its M net can leave that box when its output and enable nets gain more, which lengthens its data input. `make test-placement` keeps the case as a listed miss (a flop leaves the 40-tile box of its M net for its output and enable 24 rows away, and the M net grows by 24 tiles). It is reported as MISS and not counted, and the run fails if it starts to pass. The rule is kept because a reset synchronizer's last stage left beside the stage before it, far from the logic it resets, can only move that way. Whether such a move has lengthened a critical path has not been looked for in a routed seed of `rfe_top`.
