# ooc-dsp-front.md : out-of-context timing of the carrier front and AGC

## Setup

Each unit was synthesized and placed alone with `flow/ooc.sh` at 163.4 MHz
(yosys 0.69 `synth_ecp5`, nextpnr-ecp5 0.11.1 `--85k --package CABGA381
--speed 8 --placer static --out-of-context`), on a file list holding only the
unit's own sources. `make ooc UNIT=<unit> MHZ=163.4` repeats a run. The units are
`rfe_nco_mixer` (NCO and mixer), `rfe_decimator` (CIC and channel FIR),
`rfe_agc`, and `rfe_carrier_front`, which holds the first two. The whole
carrier front was also placed with seeds 2, 3 and 4 on the same netlist.
Block RAMs and multipliers are inferred from behavioural RTL.

## Results

The final figures of each unit are given in the following table. LUTs are
counted as LUT4 plus two per CCU2C, as `flow/utilisation.py` counts them,
and TRELLIS_COMB is the count after packing.

| Unit | `clk_dp` | LUTs | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| `rfe_nco_mixer` | 179.34 MHz | 844 | 954 | 1,524 | 1 | 3 |
| `rfe_decimator` | 174.73 MHz | 1,487 | 1,697 | 2,254 | 4 | 4 |
| `rfe_agc` | 180.18 MHz | 694 | 744 | 488 | 0 | 1 |
| `rfe_carrier_front` | 172.29 MHz | 2,362 | 2,684 | 3,807 | 5 | 7 |

The carrier front reached 175.90 MHz on seed 2, 175.41 MHz on seed 3 and
171.61 MHz on seed 4. Every run meets 163.4 MHz. The critical path of every
unit is now a MULT18X18D between its operand and product registers, for
example in the carrier front:

    clk-to-q  0.40  0.40 Source decimator.fir.lane[3].used.operand_TRELLIS_FF_Q_13.Q
    ...
    setup     0.00  5.80 Source decimator.fir.lane[3].used.product_TRELLIS_FF_Q_24.M

The plan gives 850 LUTs to the NCO and mixer, 2,600 to the decimation chain
and 450 to the AGC. The NCO and the decimation chain are inside their plans.
The AGC is 244 LUTs over. Its gain loop closes in the 8 cycles between the
last sample of a frame and the first of the next, and the loop has no spare
register, so the four threshold comparisons of the frame mean run in
parallel in one cycle and the output shift cannot be split over two. Synthesis
of the AGC with each part replaced by a constant gave its share: the four
comparisons take 212 LUTs, the 12-position output shift with its saturation
flag 175 LUTs, and the two threshold adders (T plus and minus T >> 3) about
90 LUTs. The three units together use 3,025 of the 3,900 LUTs planned for
them.

A 40-tap coefficient file (`model/gen_coeffs.py --taps 40`) was also built
into `rfe_decimator`. It uses 5 DP16KD and 5 MULT18X18D, 1,635 LUTs, and
reaches 171.03 MHz. In simulation its carrier front matched 220 outputs of an
integer reference of the datasheet arithmetic at the same 51-cycle latency.

## Changes made on the way

The first AGC placed at 135.70 MHz. Its frame decision compared the mean
power with four thresholds and chose the next gain code in the same cycle:

    ERROR: Max frequency for clock 'clk_dp': 135.70 MHz (FAIL at 163.40 MHz)

The comparisons are now registered as four flags in one cycle, and the code
is chosen from the flags in the next, while the mantissa of the first
sample of the next frame is loaded. The power is kept in one accumulator,
and the output shift keeps only the 17 bits that reach y, with a saturation
flag taken from the product bits above them. The NCO lost its wide clamps
(a test of the top two bits does the same), the negation of s - c (k2 is
subtracted instead) and the rounding adders of the phase correction (their
bits enter as carry-in). In the FIR, the far end of the delay-line window is
now registered with the start index, because two 6-bit adders in a row on
the read address had become the critical path of the carrier front.

| Unit | Before | After |
|---|---|---|
| `rfe_agc` | 135.70 MHz, 875 LUTs | 180.18 MHz, 694 LUTs |
| `rfe_nco_mixer` | 183.42 MHz, 988 LUTs | 179.34 MHz, 844 LUTs |
| `rfe_carrier_front` | 169.18 MHz (read address path) | 172.29 MHz |

A first FIR netlist held 7 MULT18X18D instead of 4, because the coefficient
index `18 * (4 * m + pair)` was a variable product that yosys mapped to
multipliers. The coefficients of each lane are now selected by a case
statement.

## Not run

The units were not placed inside the full design here, and no hold or
cross-clock figures apply to them (one clock each). The multipliers are
used without their internal registers, which yosys does not infer, so about
5.6 to 5.8 ns of the 6.12 ns period sits in each multiplier path. The AGC
LUT plan is not met.

## Rerun on commit eb35f0b

The AGC's multiplier now sits in `rfe_mult18` with its operand and product
registers inside the MULT18X18D, and the CIC clear reaches each integrator
stage through its own kept register. Both units were placed again with
`make ooc UNIT=<unit> MHZ=163.4` on commit eb35f0b. The figures are given
in the following table (TRELLIS_COMB and TRELLIS_FF after packing).

| Unit | `clk_dp` before | `clk_dp` now | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| `rfe_agc` | 180.18 MHz | 181.06 MHz | 1,077 | 551 | 0 | 1 |
| `rfe_decimator` | 174.73 MHz | 181.32 MHz | 1,698 | 2,045 | 4 | 4 |

```
rfe_agc clk_dp: 181.06 MHz against 163.40 MHz, met
rfe_decimator clk_dp: 181.32 MHz against 163.40 MHz, met
```

The AGC's TRELLIS_COMB count rose from 744 to 1,077 and its TRELLIS_FF
count from 488 to 551. Where the extra cells come from was not examined.
Only the default seed was run.
