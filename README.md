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
| `make release` | synthesis, place and route on four seeds side by side (committed seed 1), timing check of every clock (setup and hold), pin check, crossing check, bitstream |
| `make sim-full` | every top-level case, including the 5 ms run and the phase sweep |
| `make sim-icarus` | four-state run with no unknown control output after reset |
| `make sim-gate` | smoke test on the synthesized netlist |
| `make coverage` | line coverage of the RTL |
| `make model` | Murphi models of the tap-bank protocol and the estimator pipeline (needs Debian's rumur) |
| `make ooc UNIT=name MHZ=f` | one unit placed and routed alone |

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus
Verilog 13, Python 3 with numpy. The Trellis database is read in place.

## Status

Place-and-route figures come from the release run on commit 0fa8bcd, whose RTL is unchanged in later commits (`runs/full-device.md`); the other figures come from the runs named in each line.

| Requirement | State | Evidence |
|---|---|---|
| Pin, bank and clock plan on the LFE5U-85F-8BG381 | met | `doc/pinout.rst`, `doc/clocking.rst`; `make pins` finds 0 faults, and ten bad LPFs each fail (`make test-pins`) |
| Whole design packs on the final pins | met | `make pack-check` (CI) |
| Every clock met, hold too, on the committed seed and one of three others | not met: on seed 4, the only seed that finished routing, clk_dp reaches 100.3 MHz and clk_link 122.06 MHz against 122.88; every other clock and hold are met | `runs/full-device.md` |
| Pattern from both ADC models to the link, word for word | met | top-level case `pattern` |
| Capture of two carriers into HyperRAM and read-back over SPI at 12.5 MHz | met | top-level case `capture`; a full 921,600-sample capture in `tb/unit/run_mem_reg.sh` (Verilator, `-GLONG_CAPTURE=1`) |
| Every single-domain reset in mid-traffic, access in the first cycle after it | met | top-level case `resets`, unit testbenches |
| Lost ADC clock: other band undisturbed, flags, recovery without the host | met | top-level case `stop` |
| Latency under 3 us, equal for all carriers, repeating across resets and reloads | met | 1,096.6 ns (band A) and 1,093.6 ns (band B), all four carriers of a band in the same slot, in case `latency` on commit 5c870b2; phase sweep with reloads |
| Bit-exact match with the reference model | met | top-level case `carriers` (ADC models to link pins, with ADC drift, a datapath reset and a clock gap): 6,556 of 6,556 slots on commit 5c870b2; `tests/run_datapath_vs_model.sh`: 4334 of 4334 slots on four cases |
| 60 dB image suppression against 0.5 dB and 3 degrees | met at 0, +-20 and 40 dB pair ratios in the bit-exact model (61.9 to 65.6 dB after 2 s), not met for the carrier with an empty partner (59.7 dB) | Reference Model Results (`runs/model-results.md`) |
| NCO spurs below -85 dBc | met, worst -118.1 dBc in RTL | `tests/check_nco_spurs.py` |
| Ripple within 0.1 dB to 4.68 MHz, CIC alias below -85 dBc | met, 0.0021 dB and -85.6 dB | `model/gen_coeffs.py --check`, Reference Model Results |
| 90 % of RTL lines covered | met by the top-level and unit testbenches together (91.1 %); the top-level testbench alone reaches 89.6 % | `make coverage`, `runs/coverage.md` |
| Four-state run with no unknown control output after reset | met | `make sim-icarus` (1 passed, 0 failed) |
| Smoke test on the synthesized netlist | met on the release netlist (pattern case, 1 passed, 0 failed) | `make sim-gate` |
| Protocol models of the tap store | met | `make model`: 2 passed; `make model-bad`: 7 passed |
| Planted faults caught by CI | met | `tests/mutations.csv`: rows 3, 4 and 5 caught, rows 1 and 2 equivalent |
| Bitstream packs | met for seed 4 (`ecppack`, exit 0) | `runs/full-device.md` |


## Known issues

Each item is a missed target, a failing or missing test, or a weakness, with its reason.

1. Timing of the full device is not closed. On seed 4 of the release run, clk_dp reaches 100.32 MHz (slack -1.83 ns) and clk_link 122.06 MHz (slack -0.06 ns) against 122.88 MHz; clk_est (108.6), clk_mem (132.9), both ADC clocks (166.9, 136.3), clk_reg (111.7) and hold are met. Seeds 1 to 3 (seed 1 is the committed seed) had not finished routing after about an hour (59,288 to 73,407 arcs left) when the session ended them. Two rounds of fixes, each drawn from the worst routed paths, took clk_dp from 71.6 to 86.3 and then 100.3 MHz and cleared clk_mem (`runs/full-device.md`). The worst clk_dp path is logic shared by the link write side and the capture input on the slot bus, across the device; the worst clk_link path is the slot FIFO's unregistered block-RAM output into the tag compare. Every unit closes alone out of context except `rfe_datapath` as a whole (101 to 114 MHz against 163.4).
2. Image suppression with an empty partner is 59.7 dB in the bit-exact model, flat from 450 ms to 2 s, against 60 dB. The cause was not established; that carrier holds only the residual image of its partner and quantization noise at the AGC's highest gain. The 0 dB pair passes 60 dB only after about 1.8 s. The full-length RTL case (200 ms) was not rerun with the rounded update and the new step settings.
3. One tap set per mirror pair cannot cancel an image that differs between the two mirror frequencies, such as that of I/Q timing skew: 60 dB needs skew below about 10 ps for pairs near +-35 MHz and 25 ps near +-12.5 MHz.
4. The carrier valid flag stays set on the 21 samples that mix the old and new frequency after an NCO change, and while the taps are zero after a datapath or estimator reset.
5. The elastic buffer's phase detector resolves only which half of the clk_dp cycle holds the ADC edge, so the first read-edge choice can sit at the write edge. Repeatable latency then rests on the drift tracking; a 90 degree copy of clk_dp would remove this.
6. The CLKDIVF phase check tells only which half-cycle the link clock is in. Its margin assumes the PLL outputs in phase and 0 to 2 ns of bridge and divider delay, which nextpnr does not report, and nextpnr does not time the ODDRX2F edge-clock to fabric-clock transfer.
7. The DELAYF step is taken as 25 ps with no tracking of process, voltage or temperature. The lane store reaches the ADC domain through two-flop synchronizers and relies on an 8-cycle quiet window after each change. A delay write during training has no defined outcome, and a training request while a band is lost, in reset or training is dropped.
8. The HyperRAM controller never writes the memory's configuration registers and relies on fixed latency 6 and a 150 us power-up wait; every part figure is assumed until a part is chosen. The RWDS capture skew and the DELAYG clock route were not checked on the routed design.
9. The routed crossing check fails on seed 4 (`runs/crossings.md`). The link gearing reset (`link.div_reset`) arrives 8.140 ns after its clk_dp edge against its 8.14 ns bound; the release sequence gives it 65 ns, but the bound stays at one period. nextpnr also reports 463 paths between clk_dp and clk_est that are not crossings: seven MULT18X18D share a DSP block with a multiplier of the other clock, nextpnr moves their registers to the block's second clock but times them on the first, so those paths are also left out of both clocks' Fmax and no seed placed that way is a full timing sign-off. Every one of the 1,697 crossing arcs in the netlist is listed and synchronized, but 610 of them (LUT-RAM and block-RAM FIFO memories, reset inputs, packed-cell names) have no routed figure and rest on their structure.
10. Hold is read from nextpnr's log, which lists hold only when it is violated; a routed log with no violation counts as met.
11. Against the per-unit plan, the ADC band uses 316 LUTs more, the AGC 244 and the estimator with its feed 115; the whole design is within the 51,800 LUT total (48,901 TRELLIS_COMB cells, 62 DP16KD and 96 MULT18X18D on seed 4).
12. Several collisions at the ports and registers are untested: they are listed in section 8 of `doc/interface.rst`. A register-domain reset is not exercised at the top level, because no RESET bit drives it.
13. The late-bank flag is tested only together with an estimator FIFO overflow.
14. The SPI read passes with 20 ns for pad, board and host set-up and fails at 22 ns; that budget is not split further.
15. Simulation has no metastability, so at the start-detector threshold only one resolution is ever seen.
16. The Murphi models are scaled down (bank period 4 samples, 2 words per bank, 2 pairs of 3 taps); what they leave out is in `doc/spec_tap_protocol.rst`.
17. Line coverage reaches 90 % only with the unit testbenches merged in; the top-level testbench alone covers 89.6 % of RTL lines. The Icarus-only unit testbenches add no coverage data.
18. The bit-exact comparison of all eight carriers with the reference model runs on `rfe_datapath` fed with the model's band samples; the top-level testbench checks the carrier path from the ADC models to the link pins only for latency and equal timing, and checks word for word only through the test path.
19. `rfe_datapath` as a whole does not close out of context at the one-third margin (clk_dp 101 to 114 MHz against 163.4, clk_est 93 to 105 MHz against 122.9); its units close alone.
20. The utilisation table of `make synth` counts top-level port bits (58) as I/O pins; the design uses 97 pins.

