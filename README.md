# Receive front end for the LFE5U-85F

Two bands from dual 12-bit ADCs at 122.88 Msps arrive on DDR LVDS. Eight
carriers are mixed to zero, decimated to 15.36 Msps, cleaned of their mirror
image and levelled, and leave on a ten-pair 491.52 Mb/s LVDS link with a
clock and a frame pair. A HyperRAM captures any two carriers for 60 ms and
the host reads it back over the SPI register bus. The device is the
LFE5U-85F-8BG381, built with Yosys and nextpnr-ecp5.

The datasheet is `doc/specification.rst`; `doc/interface.rst` gives what is
seen at every port and register, `doc/pinout.rst` the pin and bank plan,
`doc/floorplan.rst` the floorplan,
`doc/clocking.rst` and `doc/clocking_link.rst` the clock and reset plan,
`doc/design_review.rst` the review of the plan, and `runs/` the record of
every run that decided something.

## Building and testing

The test command is

    make ci

which lints the RTL, synthesizes the whole design and packs it for the
device on its final pins, runs the pin-plan check, the short top-level
testbench cases (with their planted faults), the unit testbenches, the
bit-exact comparisons of the datapath with the reference model, and the
planted-fault table `tests/mutations.csv`. It ends with a line
`ci: N passed, M failed`. `.ci/run` checks the tools and calls it.

`make check-burst-start` (in CI) proves the HyperRAM controller's burst-start
compare with Yosys SAT. Full-size runs are outside CI:

| Target | What it does |
|---|---|
| `make release` | every release check, in parallel lanes, after installing rumur with apt-get when it is missing and checking every other tool that the lanes call: synthesis and the pin check, place and route on four seeds side by side (committed seed 1, HeAP placer, router1, multipliers fixed per chain by `flow/floorplan.py`) with the netlist smoke test beside it, then the timing check of every clock (setup, and hold from the SDF of each routed seed), the crossing check, the start detector arrival check and the bitstream of the committed seed, which run even when a seed fails to route. `sim-full`, `sim-icarus`, `model`, `model-bad`, `coverage`, `coverage-bad`, `sim-suppression` and `sim-suppression-bad` run in the other lanes. The table `build/release/summary.txt` has one line a check (verdict, minutes, log and key figure), and the target fails if any check fails, leaves no key figure or does not run (`make test-release` checks this with stub checks) |
| `make sim-full` | every top-level case, including the 5 ms run and the phase sweep (`tb/run.sh phase` runs the sweep alone) |
| `make sim-suppression` | 2 s of datapath RTL at the EST_STEP reset values, image suppression of every carrier against 60 dB (about 75 min); `make sim-suppression-bad` must fail |
| `make sim-icarus` | four-state run with no unknown control output after reset |
| `make sim-gate` | smoke test on the synthesized netlist |
| `make coverage` | line coverage of the RTL |
| `make model` | Murphi models of the tap-bank protocol and the estimator pipeline (Debian's rumur, which `make release` installs with apt-get when it is missing) |
| `make ooc UNIT=name MHZ=f` | one unit placed and routed alone |
| `make budget` | LUT4 and flip-flops of each chain's decimator in the synthesized design against the 32-tap reference, failing over a tenth, over 5 multipliers or over 8 block RAMs a chain (`make test-budget` shows each limit fail) |
| `make prove-agc` | Yosys equivalence proofs of the four earlier AGC rewrites and of the bank window, a 24-cycle bounded check of the retimed gain loop, and their planted faults |
| `tb/unit/run_mem_cal.sh full` | HyperRAM strobe calibration swept over 0 to 4 ns of strobe insertion and 16.7 to 33.3 ps taps, with its planted faults (the short set runs in CI) |
| `make ooc-datapath SEED=n` | the whole datapath placed and routed alone with its three clocks and the DSP plan |

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus
Verilog 13, Python 3 with numpy. The Trellis database is read in place.

## Status

Figures come from release run 36, made by `make release` on a clean clone of commit fe88db2 (Release 1.0 below, `runs/full-device.md`), unless a line names another run. The commits after it change the README, the run records, the floorplan datasheet and its placement picture, and the failure handling of the `make fifth-lane` target, which the release does not use.

| Requirement | State | Evidence |
|---|---|---|
| Pin, bank and clock plan on the LFE5U-85F-8BG381 | met | `doc/pinout.rst`, `doc/clocking.rst`; `make pins` finds 0 faults, and ten bad LPFs each fail (`make test-pins`) |
| Whole design packs on the final pins | met | `make pack-check` (CI) |
| Every clock met, hold too, on the committed seed and one of three others, all four reported | met on all four seeds: clk_dp 133.42, 130.58, 126.07 and 127.32 MHz against 122.88 MHz (0.643, 0.480, 0.206 and 0.284 ns of setup slack), hold met on every clock of every seed, all ten global clocks routed; router1 711 to 835 s. With a fifth FIR lane a chain (run 37) seeds 1, 3 and 4 also meet every clock, with 0.389, 0.072 and 0.112 ns on clk_dp, and seed 2 stops in placement (known issues 1, 26 and 31) | `make release` (`timing: pass (committed seed 1, also met on seed 2, 3, 4)`), `runs/full-device.md` release run 36 and run 37 |
| Write pointer arrival at the start detector's samplers within 1.0 ns (review case Q1) | met on the committed seed (0.35 and 0.30 ns) | `make detector` |
| Routed crossings within their bounds | met on the committed seed: 1,319 routed arcs in 38 clock pairs with 0 faults, link divider detector 0.237 ns from its nearer threshold, with the device figures marked assumed (known issue 8) | `make crossings` (`routed delays: pass, 0 faults`) |
| External interface timing on the routed design | met on the committed seed: SPI routes 0.150 ns against 8.500 ns, HyperRAM strobe 1.485 to 2.701 ns into its 1.05 to 4.20 ns window, DQ enables 0.813 ns against 1.450 ns, with the device figures marked assumed in `doc/interface.rst` section 4 | `make io-timing` |
| Pattern from both ADC models to the link, word for word | met | top-level case `pattern` |
| Capture of two carriers into HyperRAM and read-back over SPI at 12.5 MHz | met | top-level case `capture`; a full 921,600-sample capture in `tb/unit/run_mem_reg.sh` (Verilator, `-GLONG_CAPTURE=1`) |
| HyperRAM set-up at power-up | met in simulation: CR0 written (0x8F1F), ID read into MEM_ID, MEM_FAULT on a wrong ID or no strobe; the values come from the HyperBus layout, not a chosen part (known issue 10) | `tb/unit/run_mem_reg.sh` with planted faults |
| Every single-domain reset in mid-traffic, access in the first cycle after it | met | top-level cases `resets`, `dp_resets` and `reg_reset`, unit testbenches |
| Requests that meet at ports and registers | specified for every case in `doc/interface.rst` section 7; tested at the top level except the cases listed with their reasons in its section 8 (known issue 14) | top-level cases `config_meet`, `config_replace`, `collisions`, `train_collisions` and `status_bits`, capture and ADC unit testbenches |
| Lost ADC clock: other band undisturbed, flags, recovery without the host | met | top-level cases `stop` and `carriers` |
| Latency under 3 us, equal for all carriers, repeating across resets and reloads | met within each band; two bands on either side of the start detector's step differ by one sample (known issue 7) | 1,096.6 ns (band A) and 1,093.6 ns (band B), all four carriers of a band in the same slot, in case `latency`; case `band_latency`; `make sim-full` 95 passed, 0 failed, all phase cases among them |
| Bit-exact match with the reference model | met | top-level case `carriers` (ADC models to link pins, configuration derived from the host writes, ADC drift, a start-up and a second datapath reset, a clock gap): 7,351 of 7,351 slots, 48 of them restart slots; with an estimator reset alone, a link reset and a 24-cycle clock stop: 11,738 of 11,738; with 64-slot frames: 7,319 of 7,319; `tests/run_model_tests.sh` (CI): `dp_resets` 4,320 of 4,320 over eight reset phases, `dp_gear_limits` 4,334 of 4,334 and four further datapath cases |
| 60 dB image suppression against 0.5 dB and 3 degrees | met at the target's pair ratios on four stimulus seeds, the 0 dB pair of seed 22 at 60.0 dB; carrier 5 (+40 dB against its mirror) misses on every seed, so `make sim-suppression` fails (known issue 3) | 2 s of RTL of commit fe88db2 on stimulus seed 21 (release run 36), the same lowest windows as on commits c9006a0 and 7926049: 0 dB pair 63.3 dB, +20 and -20 dB carriers 75.4 and 78.6 dB, empty partner 70.8 dB, -40 dB carrier 81.5 dB, +40 dB carrier 58.6 dB; seeds 22 to 24 on the datapath RTL of commit dbc60a4 (unchanged to b33620d) in Reference Model Results (`runs/model-results.md`, section Suppression on four stimulus seeds) |
| NCO spurs below -85 dBc | met, worst -118.1 dBc in RTL | `tests/check_nco_spurs.py` |
| Ripple within 0.1 dB to 4.68 MHz, CIC alias below -85 dBc | met, 0.0021 dB and -85.6 dB | `model/gen_coeffs.py --check`, Reference Model Results |
| 90 % of RTL lines covered | met: all testbenches cover 92.7 % of RTL lines (2,517 of 2,716) | `make coverage` (release run 36) |
| Four-state run with no unknown control output after reset | met (1 passed, 0 failed) | `make sim-icarus` |
| Smoke test on the synthesized netlist | met (pattern case, 1 passed, 0 failed) | `make sim-gate` |
| Protocol models of the tap store | met | `make model`: 2 passed; `make model-bad`: 7 passed |
| Planted faults caught by CI | met | `tests/mutations.csv`: rows 3, 4 and 5 caught, rows 1 and 2 equivalent |
| Bitstream packs | met for the committed seed 1, with all ten global clocks routed and every clock met (`ecppack --compress`, 1,353,798 bytes) | `make bitstream` |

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

1. The release timing check passes on all four seeds of release run 36 (commit fe88db2), but with little room: clk_dp keeps 0.643, 0.480, 0.206 and 0.284 ns of setup slack. The AGC's loop through its multiplier (product register, window shift, window register, saturation of y, operand select) is the worst path on most seeds, with 6 to 7 ns of its 7.6 to 8.0 ns in route, because the AGC's cells are placed between its multiplier and the output logic. y now reaches both operands through one LUT, which brought seed 4 from 116.23 to 131.20 MHz on the same flow (run 34); a box that kept each AGC beside its multiplier stopped HeAP's legaliser on every seed (run 33) and was dropped, and the cause of that stop was not pursued. With a fifth FIR lane a chain (run 37, `make fifth-lane`) seeds 1, 3 and 4 meet every clock with 0.389, 0.072 and 0.112 ns on clk_dp, and their worst paths are the AGC loop and the datapath's `ready_bank` register, not the filter; seed 2 stops in placement (item 26), so the target's timing check fails. The margin for the fifth lane is shown on three of four seeds and is thin on two of them. The result rests on the HeAP placer and on the per-chain DSP plan of `flow/floorplan.py`; on the same netlist the static placer gave 107.20 to 125.17 MHz (run 31). Flops whose D input is a constant, such as `phase_ok` of the link divider and the AGCs' `frame_seen`, are among the furthest placed by either placer.
2. Router1 of nextpnr 0.11.1 took 17 to 37 minutes on the HeAP placements of runs 31 and 32, because 60 % of its search went to `rst_reg`, the register-domain reset (1,186 LSR loads), whose driver HeAP left up to 74 tiles from its loads across the datapath columns (run 35). `flow/reset_drivers.py` moves the driver of every reset net with 500 or more loads to the free flip-flop site nearest the median of its loads before routing, and router1 took 711 to 835 s on the four seeds of release run 36, in line with the 665 to 778 s of the static placements. The move is a flow step, not a fix in the RTL: `rst_reg` stays one flop with 1,186 loads, and a tree of kept reset registers, as `rst_dp` has, was not built. The move lengthens the last hop of the register-domain reset synchronizer (45 to 55 tiles), which clk_reg times with 11 ns of slack or more but which no check bounds. `rst_mem` (385 loads) and the ground-net driver are not moved, legal sites near the median can be scarce (the driver of seed 1 lands 30 tiles from it), and 175 to 238 s of late rip-up on register nets (`cfg_nco_freq`, `bus_wdata`) remains because HeAP places the register domain in the datapath core. A density limit of 0.8 was not tried, because the data did not point at density. Router2, used for runs 7 to 12, reached 14 to 15 MHz less on `clk_dp` than router1 on the same two placements (run 12).
3. `make sim-suppression` fails on carrier 5 alone. Its own signal is 40 dB above its mirror, carrier 4, so the image it must see is 40 dB weaker than in the other carriers, and its 16,384-sample fit is limited by the noise of the chain. Over four stimulus seeds (21 on commit dbc60a4, 22 to 24 on the same datapath RTL, Reference Model Results, section Suppression on four stimulus seeds) its lowest window after convergence reads 58.6, 58.7, 59.2 and 58.0 dB, while carrier 4 on the same taps reads 81.5 dB or more. A pair ratio of +40 dB is not among the ratios of the 60 dB target, and the check keeps it. The carriers at the target's ratios meet 60 dB on every seed, but the 0 dB pair of seed 22 reads 60.0 dB, so it has no margin. The seeded runs were not compared with the model and their band and carrier flags were not checked.  On release runs 27 and 32 (commits c9006a0 and 7926049, seed 21) the lowest window of every carrier equals that of commit dbc60a4, carrier 5 58.6 dB at 1.85 s.
4. One tap set per mirror pair cannot cancel an image that differs between the two mirror frequencies, such as that of I/Q timing skew: 60 dB needs skew below about 10 ps for pairs near +-35 MHz and 25 ps near +-12.5 MHz.
5. The carrier flag is cleared on the 21 outputs that an NCO restart spoils and while a band's cancellers use the zero taps of a restart, and each pair's estimator state is carried in the gain words and in EST_STATE (0x01A). The datapath comparisons check both against the model, but the top level reads EST_STATE only in the register unit testbench with a constant input, a pair with both EST_ENABLE bits clear was not simulated, and the restart and bank-state tests, which would misbehave 2^28 samples (17.5 s) after a reset without their restarting flag, were not run that long (review cases S3 and S7).
6. The quarter-cycle start detector (review cases Q1 to Q7 in `doc/design_review.rst`) rests on two budgets. The spread of the write pointer's routed arrival at the 16 sampler flops of a band is checked against 1.0 ns on the committed seed (`make detector`). Left to the placer the samplers spread over up to 30 columns and the check failed on every seed of run 19 (1.15 to 2.44 ns), so `flow/floorplan.py` now fixes them to four neighbouring tiles, which gives 0.27 to 0.37 ns on the seeds of run 21 that were checked. The tiles (X60 to X63, rows 76 and 88) were chosen by hand from one placement. The skew between the `clk_dp` and `clk_dp90` clock trees, which must fit in the remaining 1.03 ns with setup, hold and jitter, is not reported by nextpnr and is not checked. The FPHASE step of the PLL is taken as an eighth of a VCO period, which was not confirmed for the device. That the first start reads the detector only after it has seen the pointer move was not worked through cycle by cycle. Simulation has no metastability, so at the detector's flip only one resolution is ever seen.
7. The two bands decide their start edges alone, because their ADC clocks are independent. Two bands whose clock phases lie on either side of the start detector's step get latencies one sample (8.14 ns) apart, so "equal for all carriers" holds within a band and across resets and reloads but not between the bands in that case. The short case `band_latency` shows it at 6,098 and 6,108 ps (band B 8.128 ns and one band sample later than band A), and the step lies between 6,103 and 6,104 ps.
8. The CLKDIVF phase check tells only which half-cycle the link clock is in. Its margin assumes the PLL outputs in phase and 0 to 2 ns of bridge and divider delay, which nextpnr does not report, and nextpnr does not time the ODDRX2F edge-clock to fabric-clock transfer. The ECLKSYNCB STOP reached its cell 7.22 ns after its edge on a routed run, beyond the 7 ns release delay simulated, and the gearing reset asserts one clk_dp edge after STOP on a loss of lock. With the detector's two samplers fixed beside the link logic (`flow/floorplan.py`) the detector lies 0.237 ns from its nearer threshold on release run 36 (0.599 ns on release run 32) under those assumptions; on release run 27, with the samplers free, it was -2.39 ns.
9. The DELAYF step is taken as 25 ps with no tracking of process, voltage or temperature. The lane store reaches the ADC domain through two-flop synchronizers and relies on an 8-cycle quiet window after each change. A delay write during training has no defined outcome, and a training request while a band is lost, in reset or training is dropped.
10. Every HyperRAM part figure is assumed until a part is chosen. After its 150 us power-up wait the controller writes CR0 (fixed latency 6, drive code 0) and checks the row and column widths in ID0, but neither the CR0 value nor the expected ID was taken from a data sheet. With the CK enable one LUT after the controller state and the strobe word-valid flag registered, `clk_mem` has 2.675 to 3.465 ns of setup slack on the four seeds of release run 36 (0.638 ns on seed 4 of release run 27). The registered flag counts each read word one `clk_mem` cycle after its pointer has crossed, so CS_N stays low one cycle longer on a read and six words are dropped at its end instead of five. The read capture is met on the committed seed of release runs 32 and 36 and on all four seeds of run 24 (`make io-timing`, by hand on seeds 2 to 4 of run 24): with the capture cells in rows Y2 to Y8 below the pins the strobe reaches them 1.55 to 2.69 ns after its byte against a window of 1.05 to 4.20 ns, but only with the DELAYG taken as 2.5 ns and the strobe's global insertion delay as 0 ns, neither of which nextpnr reports; 1.51 ns of insertion delay would use the window up. The DQ output enables leave a TSREG in each pad's I/O cell and reach the pads 0.81 ns after their `clk_mem` edge against 1.45 ns, a limit that keeps an assumed 0.30 ns for the buffer's enable time (`doc/interface.rst` section 4.3).
11. The routed crossing check (`make crossings`) reads the routed netlist of the committed seed. On release run 36 it finds 1,319 routed arcs in 38 clock pairs with 0 faults and the 13 gearing reset arcs into the ODDRX2F and CLKDIVF resets at 0.717 to 1.295 ns against 8.14 ns, and the link figures of item 8 pass. The clock-tree skew at the start detector's samplers is taken as an assumed 0.40 ns, because nextpnr gives every global route the same flat delay.
12. Hold is computed by `flow/check_timing.py` from each routed seed's SDF (written from its routed.json) and the earliest arrivals of its report, in nextpnr's delay model, which gives global clock routes no delay and so no skew, at one corner. Only launch and capture on the same clock and edge are computed; a hold violation that nextpnr logs between two related clocks still fails the check, because the log and the computed figure must agree.
13. The design uses 48,126 LUT4 equivalents in synthesis and 52,105 TRELLIS_COMB cells after packing, 305 more than the 51,800 LUTs planned, 57,748 flip-flops (69 %), 62 DP16KD and 96 MULT18X18D (run 19). The tracking gears added 310 LUT4 and 253 flip-flops to run 17's figures. Against the per-unit plan the ADC band used 316 LUTs more, the AGC 244 and the estimator with its feed 115 when they were last measured alone; the timing copies added about 1,900 LUTs and 2,300 flip-flops to the datapath, which were not split by unit. The restart slots, the carrier flag windows and the estimator state raised synthesis from 48,149 to 48,636 LUT4 and from 57,748 to 58,330 flip-flops, and packing from 52,128 to 52,703 TRELLIS_COMB cells, 903 more than planned (both trees synthesized with the same flow). Release run 27 synthesized 48,762 LUT4 (58.3 %) and 58,515 flip-flops (70.0 %), release run 32 48,538 LUT4 (58.0 %) and 58,835 flip-flops (70.3 %), and release run 36 48,516 LUT4 (58.0 %) and 58,851 flip-flops (70.4 %). The 40-tap build of run 37 adds 1,157 LUT4, 1,480 flip-flops, 8 DP16KD and 8 MULT18X18D.
14. Some collisions stay untested, each for the reason given in section 8 of `doc/interface.rst`: a write that arrives in the cycle in which a waiting bundle would be scheduled and a START write in the few cycles of a band's start, neither of which the host can place on its cycle, a START write while an earlier one crosses outside a reset, which SPI writes 2.56 us apart cannot meet, and STATUS bit 6 after 15 failed divider restarts, which the top-level models cannot produce. A register-domain reset has no cause but a loss of lock of the local PLL, which resets the memory domain with it, so the top-level cases stop the oscillator and the register domain alone is reset only in the capture unit testbench.
15. After a datapath reset the datapath presents a slot at every slot phase, restart slots up to n = (T + 159) div 8 and carrier outputs after them, so full slots resume at the first frame start after the reset at any phase. The unit case `dp_resets` compares every slot across eight resets at eight phases of a frame with both bands running; the top-level `carriers` cases release every datapath reset at one phase (cycle 150 of 512), where both bands are stopped, so the restart-slot boundary cannot be seen there, and a datapath reset during a band gap is not compared with the model.
16. The `carriers` case derives the configuration frame starts, the estimator restarts and the slots lost in a link reset from the host writes at the SPI pins and the rules of the datasheets, and fails where the write timing leaves a result undecided. The `rst_dp` and `band_valid` edges are still read from the hierarchy, and the restart slots end at a boundary counted from the logged `rst_dp` fall. The edges must fall in windows derived from the host writes and the ADC models' clock gaps, but the model follows the logged `band_valid` within its window, which is 110 samples wide for a rise because the lane reload is specified only as about 520 ADC cycles, so a rise moved within its window would pass. The case checks one stimulus and one configuration, no test-path switch and no image suppression, and it does not run on the gate-level netlist or in Icarus.
17. The late-bank flag alone is tested by one stop of `clk_est` (330 ns) in `tb_dp_est`; a late bank is not compared with the model, which has no late banks.
18. The SPI read passes in simulation with 20 ns for pad, board and host set-up and fails at 22 ns. With the pin samplers and the MISO flop in the I/O registers the device uses 4.65 ns of the 20 ns on all four seeds of run 24 (SCLK and MISO routes 0.15 ns against 8.50 ns), leaving 8.35 ns over an assumed 2 ns of board and 5 ns of host set-up (`doc/interface.rst` section 4.4, `make io-timing`). IRQ_N still leaves a fabric register (6.78 to 7.61 ns of route).
19. The Murphi models are scaled down (bank period 4 samples, 2 words per bank, 2 pairs of 3 taps); what they leave out is in `doc/spec_tap_protocol.rst`.
20. `rfe_datapath` as a whole does not close out of context at the one-third margin. With the DSP plan (`make ooc-datapath`, seeds 1 to 3 on commit f2fc8cd, whose datapath differs from the final one only in the estimator gears) clk_dp reaches 121.95 to 124.58 MHz against 163.4 MHz and clk_est 109.72 to 122.94 MHz against 122.9 MHz (met on seed 1 only). The late clk_dp endpoints are mostly the AGC's multiplier operands and level decision (6.18 ns of route on the worst path of seed 3), although the AGC alone reaches 181.1 MHz, and the slot outputs, which have no load out of context and lie within 0.22 ns of them. On clk_est the plan fixes estimator 0's multipliers at X58/Y10, away from its shift register. Without the plan clk_dp spread from 96.99 to 129.48 MHz. Every unit of the requirements' table meets its target alone (runs/ooc-*.md), and the full device meets 122.88 MHz. The verdict of `make ooc-datapath` was seen to fail on five hand-made bad reports, which are not kept as a test.
21. The crossing check takes a kept module of one clock whose outputs come straight from flip-flops as a register, so logic in front of those flip-flops (only the sample counter's adder today) is not seen by the structure rules.
22. The ADC capture's training lane is registered before the eye tracker, with the settle wait one cycle longer (commit 5e7a8fa), and the lane alignment check reads registered copies of the twelve lanes and takes one more cycle (commit c3400fb). clk_adc_a went from 117.65 to 122.88 MHz on release run 27 to 144.30 to 182.92 MHz on release run 32 and 161.42 to 186.57 MHz on release run 36. The alignment change was run through the ADC band unit tests and the top-level sets; no case checks the alignment step's length on its own.
23. The estimator's tracking gears (review cases G1 to G5 in `doc/design_review.rst`) are compared with the model in the short case `dp_gear` (gears 0 to 3 of small settings) and in the 2 s suppression case (gears 0 to 8 of the reset values). The cap of a gear at 2^23 slots (G1), the saturation of a pair's gear count and an estimator reset in mid-run are compared with the model in the unit case `dp_gear_limits`, which reaches the first two by loading the gear state through a simulation hook of the estimator; no run counts 2^23 slots of one gear. At TRACK 14 a mismatch that changes after convergence is followed with a time constant of about 0.55 s, twice that of TRACK 13, and only a clear of the tap state restarts the acquisition and the gears. The reset value of EST_STEP rests on one noise realization of the 2 s case.
24. `tests/run_model_tests.sh` took 23.5 minutes in sequence on the shared build machine, because each of its 16 datapath comparisons compiles its own testbench for about a minute and simulates for under a second. It now runs its 28 checks four at a time (`MODEL_JOBS`); CI took 22 minutes on a clean clone of commit c9006a0 beside release run 27, 25 minutes on commit 802931d beside the end of release run 32, 23 minutes on commit 9a6afa8 alone and 19 minutes on commit fe88db2 beside the end of release run 36, against the 20 minutes it aims at.

25. Some checks and planted faults are weaker than they look. Two planted faults of the elastic buffer (`tests/cases/adc_elastic_*.sed`) are run by no script and were applied by hand. The elastic buffer's LUT-level counts, the flop distances of runs 28 to 31 and the LUT levels of the AGC rewrites were taken by scripts that are not kept. The link was timed alone on its default seed only. The SPI I/O check measures fixed 0.15 ns routes once the pin registers are in the I/O cells, so it only catches a register that falls back to fabric. The burst-start compare of the HyperRAM controller was checked for all 32,768 level and offset pairs by a script that is not kept. Several top-level plants act on the expectations rather than on the design (the schedule count, the lane tap, `band_b_valid`, `local_locked`, `tb_top_delay_unloaded`). The placement script tests (`make test-placement`) build their stand-in netlists in code rather than reading them from `tests/cases/`.
26. `flow/ooc_capture.sh` stops in packing on the final tree (an IOLOGIC register on `pins.pad_release` that needs a pin-constrained PIO), so the capture engine's out-of-context figures cannot be repeated; it fails loudly. The capture read that times out held CS_N low for 1,780 ns against the documented limit of under 1.8 us; it was not measured again after the strobe word-valid flag became a register. The read capture region of `flow/io_placement.py` (rows Y2 to Y8, X66 to X90) first stalled the placer's legalisation when it was three rows high, and a placement that fills the region can stop it: on seed 2 of the 40-tap build (run 37, and a hand run before it) HeAP found no legal site for a flop of the region (`capture.pins.first_byte`) and stopped. The region lies above chain 2's DSP blocks. nextpnr printed a limit of 10,000 legalisation attempts a cell for the release netlist and 36,623,767 for the 40-tap one, so a stopped seed can take minutes or most of an hour.
27. The HyperRAM read capture window rests on the DELAYG taken as 2.5 ns and the strobe's global insertion delay as 0 ns, neither of which nextpnr reports; about 1.5 ns of insertion delay would use the window up. IRQ_N leaves a fabric register with 4.881 ns of route on release run 36 (5.009 ns on release run 32 and 7.23 ns on release run 27).
28. The `src_busy` output of every handshake is now a register that falls one source cycle after the synchronized acknowledge, so each transfer takes one more source cycle; `tb/unit/tb_common.v` checks that it is high in every cycle of the source reset and of an open transfer. The capture input reads the report crossing's busy flag through one more register. No report collision can be reached today, because the next START is taken only after the register side has seen the report; the capture testbench fails a run on a report sent while the crossing is busy, and a planted fault that resends a report two cycles later is caught only through that lag. A report lost to a reset that asserts as it is sent (now a two-cycle window) is not checked, a STOP that arrives after the only sample of a length-one capture was not exercised, and the new capture checks read the hierarchy, so they do not run on the gate-level netlist.
29. The strobe buffer checks compare the read pointer with the synchronized write pointer, so they cannot see a `strobe_clear` pulse of two `clk_mem` cycles or less, which the controller never gives; a word-valid flag taken from a stale pointer is caught only by the empty-buffer check. The HyperRAM model now pauses RWDS inside a read on request, and only two reads of the nominal run use it.
30. The four AGC rewrites (carry-out compares, saturation and operand select, one-hot step choice, and y through one LUT to both operands with the power select registered) were each proved equal to the module before with Yosys `equiv_make`, `equiv_simple` and `equiv_induct`, with a behavioural stand-in for the MULT18X18D. The proofs were run by hand and are not kept as a check; the AGC and datapath comparisons with the model (`tests/run_model_tests.sh`) pass on the final RTL.
31. The 40-tap build (`make fifth-lane`) is checked for function only in its carrier fronts (`make fifth-lane-sim`, `dp_short`, 34,368 outputs against the model with the same coefficients); the rest of the datapath, the model's restart window (derived for 32 taps), `scalar_model.py` and `float_model.py` (still 32 taps) and the 3 us latency with the filter's extra group delay (about 130 ns) were not checked. At the current band edges its generated coefficients are worse than the 32-tap ones (adjacent-carrier rejection 115.2 dB against 116.2 dB, FIR stopband 98.8 dB against 102.1 dB). The fifth-lane targets are not in CI. On run 37 the target stopped before its timing check when seed 2 failed; its SDF and timing steps were run by hand, and the target now runs the check after a failed seed, which has not been run since.
