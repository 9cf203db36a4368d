# Receive front end for the LFE5U-85F

Two bands from dual 12-bit ADCs at 122.88 Msps arrive on DDR LVDS. Eight
carriers are mixed to zero, decimated to 15.36 Msps, cleaned of their mirror
image and levelled, and leave on a ten-pair 491.52 Mb/s LVDS link with a
clock and a frame pair. A HyperRAM captures any two carriers for 60 ms and
the host reads it back over the SPI register bus. The device is the
LFE5U-85F-8BG381, built with Yosys and nextpnr-ecp5.

The datasheet is `doc/specification.rst`; `doc/interface.rst` gives what is
seen at every port and register, `doc/pinout.rst` the pin and bank plan,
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

Full-size runs are outside CI:

| Target | What it does |
|---|---|
| `make release` | synthesis, place and route on four seeds side by side (committed seed 1, router2 with two threads a seed), timing check of every clock (setup and hold), pin check, crossing check, bitstream |
| `make sim-full` | every top-level case, including the 5 ms run and the phase sweep |
| `make sim-icarus` | four-state run with no unknown control output after reset |
| `make sim-gate` | smoke test on the synthesized netlist |
| `make coverage` | line coverage of the RTL |
| `make model` | Murphi models of the tap-bank protocol and the estimator pipeline (needs Debian's rumur) |
| `make ooc UNIT=name MHZ=f` | one unit placed and routed alone |

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus
Verilog 13, Python 3 with numpy. The Trellis database is read in place.

## Status

Place-and-route figures come from release run 11 on commit 29af957 (`runs/full-device.md`), whose RTL is that of every later commit. The other figures come from the runs named in each line.

| Requirement | State | Evidence |
|---|---|---|
| Pin, bank and clock plan on the LFE5U-85F-8BG381 | met | `doc/pinout.rst`, `doc/clocking.rst`; `make pins` finds 0 faults, and ten bad LPFs each fail (`make test-pins`) |
| Whole design packs on the final pins | met | `make pack-check` (CI) |
| Every clock met, hold too, on the committed seed and one of three others | not met: on release run 11, seed 1 (committed) reaches clk_dp 95.5 MHz, adc_b_clk 121.2 MHz and clk_link 122.0 MHz against 122.88 MHz and meets the other clocks; seed 2 meets every clock but clk_dp (78.2 MHz); hold is met on every seed that finished | `runs/full-device.md` |
| Pattern from both ADC models to the link, word for word | met | top-level case `pattern` |
| Capture of two carriers into HyperRAM and read-back over SPI at 12.5 MHz | met | top-level case `capture`; a full 921,600-sample capture in `tb/unit/run_mem_reg.sh` (Verilator, `-GLONG_CAPTURE=1`) |
| Every single-domain reset in mid-traffic, access in the first cycle after it | met | top-level cases `resets`, `dp_resets` and `reg_reset`, unit testbenches |
| Requests that meet at ports and registers | specified for every case in `doc/interface.rst` section 7; tested except the cases listed in its section 8 | top-level cases `config_meet` and `status_bits`, capture and ADC unit testbenches |
| Lost ADC clock: other band undisturbed, flags, recovery without the host | met | top-level cases `stop` and `carriers` |
| Latency under 3 us, equal for all carriers, repeating across resets and reloads | met | 1,096.6 ns (band A) and 1,093.6 ns (band B), all four carriers of a band in the same slot, in case `latency` on commit 58bab48; phase sweep with reloads |
| Bit-exact match with the reference model | met | top-level case `carriers` (ADC models to link pins, host configuration over SPI, ADC drift, a datapath reset and a clock gap): 6,556 of 6,556 slots on commit 58bab48; `tests/run_datapath_vs_model.sh`: 4334 of 4334 slots on four cases |
| 60 dB image suppression against 0.5 dB and 3 degrees | met in the 2 s bit-exact run at the EST_STEP reset values (ACQ 5, TRACK 13): 0 dB pair 62.2 dB, +-20 dB 76.2 and 77.0 dB, 40 dB 80.4 and 68.9 dB, empty partner 70.0 dB; the 0 dB pair dips to 58.6 dB in one window at 1.75 s | Reference Model Results (`runs/model-results.md`) |
| NCO spurs below -85 dBc | met, worst -118.1 dBc in RTL | `tests/check_nco_spurs.py` |
| Ripple within 0.1 dB to 4.68 MHz, CIC alias below -85 dBc | met, 0.0021 dB and -85.6 dB | `model/gen_coeffs.py --check`, Reference Model Results |
| 90 % of RTL lines covered | met: the top-level short set alone covers 91.7 % of RTL lines and all testbenches 91.8 % (commit ce787b9) | `make coverage`, `runs/coverage.md` |
| Four-state run with no unknown control output after reset | met on commit 58bab48 (1 passed, 0 failed) | `make sim-icarus` |
| Smoke test on the synthesized netlist | met on the netlist of commit ce787b9 (pattern case, 1 passed, 0 failed) | `make sim-gate` |
| Protocol models of the tap store | met | `make model`: 2 passed; `make model-bad`: 7 passed |
| Planted faults caught by CI | met | `tests/mutations.csv`: rows 3, 4 and 5 caught, rows 1 and 2 equivalent |
| Bitstream packs | met for the committed seed 1 of run 11 (`ecppack --compress`, exit 0, 1,322,995 bytes) | `runs/full-device.md` |

## Known issues

Each item is a missed target, a failing or missing test, or a weakness, with its reason.

1. Timing of the full device is not closed (release run 11, `runs/full-device.md`). The committed seed 1 reaches clk_dp 95.49 MHz (slack -2.33 ns), adc_b_clk 121.17 MHz (-0.12 ns) and clk_link 121.95 MHz (-0.07 ns) against 122.88 MHz, and meets adc_a_clk, clk_est, clk_mem, clk_reg, the RWDS capture clock and hold. Seed 2 meets every clock but clk_dp (78.19 MHz); seed 4 misses clk_dp (74.95), both ADC clocks and clk_link; seed 3 did not finish routing (router2 moved between 11 and 35 overused wires for 200 iterations and was stopped), so the four seeds are reported but only three with figures. The best clk_dp of any full-device run is 100.32 MHz (router1, first release run). Eleven runs and three rounds of RTL fixes, each drawn from the worst routed paths (slot bus, link FIFO head, configuration crossing, sample counter, elastic buffer output, handshake load, datapath fan-out), moved the limit each time; on run 11 it is the datapath reset, one register with 6,251 loads routed across the device (9.79 ns). A tree of per-block and per-chain reset copies and a placement region per chain or band are the next steps and were not made.
2. Router1 of nextpnr 0.11.1 no longer converges on this design: in runs 8 and 9 it became congested on every seed but one (12 to 175 s for every 1,000 arcs, stopped with 48,000 to 226,000 arcs left). The heat maps put the overuse around the bottom DSP row and the register file, and neither limiting that row to half its multipliers nor splitting the register read multiplexer cleared it. The release therefore routes with router2 without timing-driven rip-up, which converged on 8 of the 9 seeds tried (runs 7, 10 and 11; seed 3 of run 11 did not) but gave lower clock figures than router1 on the one seed that router1 finished (run 8). With timing-driven rip-up none of the four seeds of run 9 had converged when they were stopped.
3. The image suppression of an equal-power pair settles slowly: at the reset values it is 62.2 dB at the end of the 2 s bit-exact run but 58.6 dB in one window at 1.75 s, and it needs about 1.5 s to reach 60 dB. The settings were chosen from one 2 s chain run of one noise realization, and the full-length RTL case (200 ms, 3,071,982 values compared) was run at ACQ 4, not at the new reset value ACQ 5.
4. One tap set per mirror pair cannot cancel an image that differs between the two mirror frequencies, such as that of I/Q timing skew: 60 dB needs skew below about 10 ps for pairs near +-35 MHz and 25 ps near +-12.5 MHz.
5. The carrier valid flag stays set on the 21 samples that mix the old and new frequency after an NCO change, and while the taps are zero after a datapath or estimator reset.
6. The elastic buffer's phase detector resolves only which half of the clk_dp cycle holds the ADC edge, so the first read-edge choice can sit at the write edge. Repeatable latency then rests on the drift tracking; a 90 degree copy of clk_dp would remove this.
7. The CLKDIVF phase check tells only which half-cycle the link clock is in. Its margin assumes the PLL outputs in phase and 0 to 2 ns of bridge and divider delay, which nextpnr does not report, and nextpnr does not time the ODDRX2F edge-clock to fabric-clock transfer. The ECLKSYNCB STOP reached its cell 7.22 ns after its edge on a routed run, beyond the 7 ns release delay simulated, and the gearing reset now asserts one clk_dp edge after STOP on a loss of lock.
8. The DELAYF step is taken as 25 ps with no tracking of process, voltage or temperature. The lane store reaches the ADC domain through two-flop synchronizers and relies on an 8-cycle quiet window after each change. A delay write during training has no defined outcome, and a training request while a band is lost, in reset or training is dropped.
9. The HyperRAM controller never writes the memory's configuration registers and relies on fixed latency 6 and a 150 us power-up wait; every part figure is assumed until a part is chosen. The RWDS capture skew and the DELAYG clock route were not checked on the routed design.
10. The routed crossing check passes on the committed seed (1,181 routed arcs in 32 clock pairs, 0 faults), but the 12 arcs of the gearing reset into the ODDRX2F and CLKDIVF resets have no routed figure, because nextpnr reports no delay into those resets, so their 8.14 ns bound is not checked on the routed design (1.14 to 1.58 ns in the link test top).
11. Hold is read from nextpnr's log, which lists hold only when it is violated; a routed log with no violation counts as met.
12. The design uses 47,616 LUT4 equivalents in synthesis and 51,587 TRELLIS_COMB cells after packing (of the 51,800 LUTs planned), 57,747 flip-flops (69 %), 62 DP16KD and 96 MULT18X18D. Against the per-unit plan the ADC band used 316 LUTs more, the AGC 244 and the estimator with its feed 115 when they were last measured alone; the timing copies of this release added about 1,900 LUTs and 2,300 flip-flops to the datapath, which were not split by unit.
13. Some collisions stay untested (section 8 of `doc/interface.rst`): a bundle replaced while it waits for its frame start and a write in the cycle a bundle is scheduled, a DELAY write while a band is lost, requests to one band while the other trains, a local PLL loss at the top level, STATUS bit 6 after 15 failed divider restarts, and a register-domain reset during a capture at the top level. The top-level register-domain reset is forced on its synchronizer, because no RESET bit drives it.
14. After a datapath reset the datapath presents no slot for 106 to 201 cycles, so full slots can resume one frame later than the first frame start after the reset. The `carriers` comparison assumes every slot after the reset is presented; it passes at its phase but was not run at others.
15. The `carriers` case takes the configuration frame starts, the estimator restart sample and the band_valid edges from the design hierarchy, so a configuration applied at a wrong frame would not be caught; it checks one stimulus and one configuration, runs with 64-slot frames only outside CI, and does not compare the auxiliary words of slots 8 and 9, the first 64 outputs, an estimator reset alone, a clock stop of 16 cycles or more, a link reset, a test-path switch or image suppression. It does not run on the gate-level netlist or in Icarus.
16. The late-bank flag is tested only together with an estimator FIFO overflow.
17. The SPI read passes with 20 ns for pad, board and host set-up and fails at 22 ns; that budget is not split further.
18. Simulation has no metastability, so at the start-detector threshold only one resolution is ever seen.
19. The Murphi models are scaled down (bank period 4 samples, 2 words per bank, 2 pairs of 3 taps); what they leave out is in `doc/spec_tap_protocol.rst`.
20. `rfe_datapath` as a whole does not close out of context at the one-third margin: clk_dp reaches 113.7, 114.7 and 87.0 MHz against 163.4 MHz on three seeds, while clk_est meets (133.0 to 137.3 MHz against 122.9). What limits is where the placer puts the multipliers, which exist only in three DSP rows, so a chain's multipliers spread along a row (AGC product paths of 8.7 to 11.5 ns); a placement region per chain or band is the next step and was not tried. `rfe_link` out of context meets with 0.10 ns (clk_dp) and 0.30 ns (clk_link) to spare at 163.4 MHz, both at the FIFO flags.
21. The crossing check takes a kept module of one clock whose outputs come straight from flip-flops as a register, so logic in front of those flip-flops (only the sample counter's adder today) is not seen by the structure rules.
