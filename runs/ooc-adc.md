# ooc-adc.md : out-of-context timing of the ADC band

## Setup

One `rfe_adc_band` was placed and routed alone with `flow/ooc.sh` at
163.4 MHz on every clock (nextpnr-ecp5 0.11.1, `--85k --package CABGA381
--speed 8 --placer static --out-of-context`), and then again with
`--seed 2`, `3` and `4` on the same netlist. Out of context nextpnr refuses a
DELAYF that is not driven straight from a top-level input, so
`adc_lane_io` was replaced for these runs by a stand-in of plain fabric flops
on both ADC clock edges. The DELAYF and IDDRX1F cells were placed in the
in-context run below instead.

## Results

The achieved frequencies on the final RTL are given in the following table.

| Run | `clk_dp` | ADC clock | `clk_reg` |
|---|---|---|---|
| `flow/ooc.sh` (seed 1) | 202.47 MHz | 187.51 MHz | 245.52 MHz |
| seed 2 | 200.68 MHz | 195.69 MHz | 202.76 MHz |
| seed 3 | 202.10 MHz | 205.09 MHz | 231.21 MHz |
| seed 4 | 200.28 MHz | 199.96 MHz | 223.96 MHz |

Every clock meets 163.4 MHz on all four seeds. The unit uses 846 LUT4,
144 PFUMX, 27 L6MUX21, 85 CCU2C, 7 TRELLIS_DPR16X4 and 1,096 flip-flops
(1,156 TRELLIS_COMB after packing). The slowest crossing paths of the run on
seed 1 are 1.37 ns (ADC clock to `clk_dp` rising edge), 1.13 ns (ADC clock to
`clk_dp` falling edge) and 2.17 ns (ADC clock to `clk_reg`), all far inside
the 8.14 ns bound of the clock and reset plan.

## Failed runs and fixes

The first run missed on two clocks:

```
ERROR: Max frequency for clock      'clk_dp': 145.69 MHz (FAIL at 163.40 MHz)
ERROR: Max frequency for clock 'adc_clk_pad': 158.38 MHz (FAIL at 163.40 MHz)
```

In `clk_dp` the fill was formed from the pointers and compared with its
target in the same cycle that cleared the output registers. The fills, the
pointer advance flags and the pointer offset are now registered, and the
output clear comes from a registered `keep`. In the ADC domain the lane
alignment (phase arc, ranks and slips) fed the result register directly, and
the eye centre sum and clamp ran in one cycle. The slips are now registered
before they are sent, and the eye centre takes two register stages.

| Clock | First run | Final, seed 1 |
|---|---|---|
| `clk_dp` | 145.69 MHz | 202.47 MHz |
| ADC clock | 158.38 MHz | 187.51 MHz |
| `clk_reg` | 235.29 MHz | 245.52 MHz |

## In-context check

Both bands, `rfe_clocks` and two domain resets were also placed and routed
on the pins of `constraints/rfe.lpf` (ADC A in bank 7 with its clock on F2,
ADC B in bank 6 on H2, reference on U16, oscillator on A6), at the real clock
rates. The PLLs went to `EHXPLL_LR` and `EHXPLL_UL`, nextpnr derived
245.8, 122.9 and 92.2 MHz from the datapath PLL and 100 MHz from the local
PLL, every DELAYF and IDDRX1F was packed, and ecppack returned 0.

```
Info: Max frequency for clock '$glbnet$adc_b_clk$TRELLIS_IO_IN': 174.09 MHz (PASS at 122.88 MHz)
Info: Max frequency for clock                 '$glbnet$clk_reg': 159.85 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock '$glbnet$adc_a_clk$TRELLIS_IO_IN': 177.62 MHz (PASS at 122.88 MHz)
Info: Max frequency for clock                  '$glbnet$clk_dp': 176.87 MHz (PASS at 122.88 MHz)
```

This test top drives the register inputs of both bands from one pin and
reduces their outputs to one pin, so it is not the product top. Hold times and
the routed crossing delays of the full design were not checked here.

## Rerun on commit 084fc7b (RTL of 1667ccc)

The elastic buffer gained the quarter-cycle start detector with its
`clk_dp90` samplers, its output is voided at the band registers and its
allow is registered a cycle ahead, and the capture's slip arc is registered.
The two units were placed alone with `make ooc UNIT=<unit> MHZ=163.4` on the
default seed, every clock at 163.4 MHz:

```
rfe_adc_elastic clk_dp: 199.36 MHz against 163.40 MHz, met
rfe_adc_elastic clk_dp90: 373.97 MHz against 163.40 MHz, met
rfe_adc_capture clk_adc: 207.77 MHz against 163.40 MHz, met
```

The whole `rfe_adc_band` with its DELAYF and IDDRX1F cells needs the pins of
a test top and was not placed alone again.
