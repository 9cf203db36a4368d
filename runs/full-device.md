# Full-device place and route of rfe_top

## Setup

Every run placed and routed the whole `rfe_top` on the pins of
`constraints/rfe.lpf` with nextpnr-ecp5 0.11.1
(`--85k --package CABGA381 --speed 8 --placer static`, router1 unless noted)
after Yosys 0.69 `synth_ecp5`. nextpnr derives the PLL, CLKDIVF and ADC clock
constraints from the `FREQUENCY` lines of the LPF. The first three runs were
made by hand on netlists of the working tree, before the final release run,
to find what limits the clocks in the full device.

## Run 1: first netlist, 15:25

The first netlist (`synth_ecp5` with wide LUTs) packed on the final pins and
routed in 55 minutes. Three of the eight clocks missed.

```
TRELLIS_COMB:   47855/  83640    57%
  TRELLIS_FF:   51106/  83640    61%
      DP16KD:      62/    208    29%
  MULT18X18D:      97/    156    62%
Max frequency for clock '$glbnet$clk_dp': 71.58 MHz (FAIL at 122.88 MHz)
Max frequency for clock '$glbnet$clk_mem': 80.48 MHz (FAIL at 100.00 MHz)
Max frequency for clock '$glbnet$clk_link': 110.23 MHz (FAIL at 122.94 MHz)
```

The `clk_dp` path ran from `dp_count[1]` through a MULT18X18D into the test
path capture: the variable part select `test_a[95-24*dp_count[1:0] -: 24]`
was built by Yosys with a multiplier and a carry chain (13.97 ns, 8.2 ns of
it routing). The `clk_est`, `clk_mem` and `clk_link` paths all started at a
synchronized Gray pointer of `rfe_async_fifo` and ran through its level
arithmetic into the block RAM address.

Fixes: the test path now captures its samples with a shift register, and
the FIFO decides empty and full one cycle ahead from registered compares
(288x512 instance out of context: 127.7 to 205.6 MHz).

## Run 2: router2

The same netlist was also routed with `--router router2`. After 17
iterations and about an hour it still had 2,389 overused wires, and the run
was stopped. The release flow keeps router1.

## Run 3: without wide LUTs, FIFO and test-path fixes, 16:52

```
TRELLIS_COMB:   47705/  83640    57%
  TRELLIS_FF:   50021/  83640    59%
Max frequency for clock '$glbnet$clk_dp': 86.32 MHz (FAIL at 122.88 MHz)
Max frequency for clock '$glbnet$clk_mem': 89.59 MHz (FAIL at 100.00 MHz)
Max frequency for clock '$glbnet$clk_link': 107.70 MHz (FAIL at 122.94 MHz)
Max frequency for clock '$glbnet$clk_est': 97.47 MHz (PASS at 92.17 MHz)
```

Place and route took 45 minutes. The worst paths were:

```
clk_dp:   datapath.chain[0].front.nco_mixer.op_a[11] (28,16) -> (96,58)   5.31 ns routing
          Sink datapath.chain[2].front.nco_mixer.op_c_minus_s_MULT18X18D
clk_link: rst_link (2,54) -> (114,21)                                     6.20 ns routing
clk_mem:  rst_mem (9,44) -> (82,3), to the falling-edge CK enable          4.90 ns in half a cycle
```

Yosys had merged identical registers of different carrier chains, so one
chain's mixer operand register fed another chain's multiplier across the
device. The link reset left its synchronizer, placed near the register
domain, for the far right of the device, and the memory reset reached a
falling-edge register in half a cycle.

Fixes: every chain keeps its own copies of the band sample, NCO word and
index registers in kept `rfe_hold` instances (60 survive synthesis), the
estimator-to-canceller tap writes pass three `clk_est` stages, the crossing
resets get local copies, the estimator and mixer products use the
multiplier registers, the link framer resets from a local register stage,
and the two falling-edge CK enable registers take no reset.

## Release run

`make -k release` was started at 18:14 on commit 0fa8bcd, whose RTL is that
of every later commit of this record. Synthesis (`synth_ecp5 -nowidelut`)
gave 45,052 LUT4 equivalents (LUT4 plus two per CCU2C and six per LUT RAM),
55,815 flip-flops, 62 DP16KD and 96 MULT18X18D. The pin check found no
fault. The four seeds were then placed and routed side by side.

Seed 4 finished in 38 minutes (SA placement 551 s, router1 1,296 s). Its use
of the device is given in the following excerpt.

```
TRELLIS_COMB:   48901/  83640    58%
  TRELLIS_FF:   54399/  83640    65%
      DP16KD:      62/    208    29%
  MULT18X18D:      96/    156    61%
     EHXPLLL:       2/      4    50%
  TRELLIS_IO:      58/    365    15%
```

`flow/check_timing.py` gave the following figures for seed 4.

| Clock | Target MHz | Achieved MHz | Setup slack ns | Hold |
|---|---|---|---|---|
| adc_a_clk | 122.88 | 166.86 | 2.145 | met |
| adc_b_clk | 122.88 | 136.31 | 0.802 | met |
| clk_dp | 122.88 | 100.32 | -1.830 | met |
| clk_est | 92.16 | 108.64 | 1.645 | met |
| clk_link | 122.88 | 122.06 | -0.059 | met |
| clk_mem | 100.00 | 132.87 | 2.474 | met |
| clk_reg | 50.00 | 111.74 | 11.051 | met |
| RWDS capture | 100.00 | 330.03 | see below | met |

Against run 3, `clk_mem` now meets (89.6 to 132.9 MHz), `clk_link` misses by
0.06 ns (107.7 to 122.1 MHz) and `clk_dp` rose from 86.3 to 100.3 MHz but
still misses. Hold was met: the routed log has no hold violation. The RWDS
capture clock was constrained by nextpnr's default of 12 MHz, because the
port constraint does not pass through the DELAYG, so the check failed it on
the constraint. It reached 330 MHz, and the LPF now constrains the delayed
net by name (`FREQUENCY NET`), which a pack run accepted.

Seeds 1, 2 and 3 had not finished routing when they were stopped,
after about an hour of routing each: router1 still had 59,288, 67,069 and
73,407 arcs left at 19:37, and seed 3 had not gained on its figure of
71,425 at 18:58, against none for seed 4. Their placement estimates were
`clk_dp` 60.3, 57.2 and 48.0 MHz, against 65.0 MHz for seed 4. The release
target (every clock on the committed seed and one other) is therefore not
met, and no seed met every clock.

The worst paths of seed 4 are these.

```
clk_dp:   datapath.slot_index[4] (52,43) -> link.write_side.aux_word -> link.slot_fifo.push
          -> capture.capture_input.fifo_data CE (96,29)    9.97 ns, 8.67 ns of it routing
clk_link: link.slot_fifo.memory DOA1 (4.10 ns clock to output) -> framer tag compare
          -> tag_stale                                     8.19 ns against 8.13 ns
```

The `clk_dp` path runs from the slot bus of the datapath through logic that
Yosys shared between the link's write side and the capture input, across the
device. The next fix is a kept register copy of the slot bus for each of the
two consumers, placed beside it. The `clk_link` path is the block RAM's
unregistered output feeding the tag compare, and the next fix is the RAM's
output register with the head read one cycle earlier. Neither fix has been
made or run. In the placement the estimators were spread over four areas,
and the link's FIFO and framer sat near the middle of the device, away from
its pins on the right edge (the picture of this run was replaced by that of
release run 11).

The bitstream was packed by ecppack from seed 4's configuration
(`ecppack --compress`, exit 0, 1,285,973 bytes). The `make bitstream`
target packs the committed seed and waits for it, so this was run by hand
on seed 4.


## Routing congestion

Three of the four release seeds stopped converging in router1, so the next
runs looked for the cause before any further timing work.

### Run 4: router2 with heat maps, release netlist

Seed 1 of the release netlist was placed again (same placement, SA 539 s)
and routed with `--router router2 --threads 3 --router2-heatmap`. The
overused wires fell from 64,757 in the first iteration to 171 in the 30th
and then stalled between 204 and 345 up to iteration 65, rising again to
1,497 by iteration 103, when the run was stopped.

```
iter=1   overused=64757
iter=10  overused=1406
iter=30  overused=171
iter=65  overused=324
```

The heat map of iteration 65 held all of its 648 overuse in one area,
x 11 to 26 and y 51 to 65, on general wires (H02, V02, H06, V06). The nets
there were the flat register read multiplexer (with `sts_rst_dp` at its head),
the register bus address and write data, the datapath configuration
crossing and its status crossing. The earlier iterations also showed x 82 to
87 at the same height.

Fix: the read multiplexer was split into kept groups, one per source block,
so that each group's AND-OR sits beside its block and only 32 bits of each
reach the register file.

### Run 5: slot bus copies and estimator DSP blocks, seeds 1 and 2

Commit 9b83850 (slot bus copies, estimator multipliers fixed to two whole
DSP blocks) was placed on seeds 1 and 2. Both reached router1's congested
mode, with about 600 rip-ups in every 1,000 arcs and 45 to 166 s for each
1,000 arcs. At 270,000 arcs seed 2 still had 53,930 left, and both were
stopped without routed figures.

### Run 6: read multiplexer groups, seeds 1 and 3

Commit 5c870b2 (read groups) was placed on seeds 1 and 3, and both became
congested in the same way (162,000 and 203,000 arcs left when stopped). A
router2 heat map of seed 1 of this netlist (run 7) moved the congestion to
y 55 to 61 and to x 93 to 102 and 29 to 30. The nets were those of the FIR
(670 overuse units of the map), the estimator history and operands, the AGC
limits and power, the mixer and canceller products and the link framer.
The band y 55 to 61 holds the bottom DSP row (Y58). In the routed seed 4 of
the release run that row carries 49 of its 52 multipliers, against 21 in row
Y10 and 26 in row Y34, and the rows around it use the most general wires of
the device (5,000 to 5,600 wire segments a row, against about 4,000
elsewhere).

Fix: `flow/place_dsp.py` offers the chains every bel of rows Y10 and Y34 and
only MULT18_0 and MULT18_4 of each block of row Y58 (122 bels for 88
multipliers), and moves the estimator blocks to X78/Y10 and X69/Y34.

### Run 8: DSP row limit, seeds 1 to 4 (commit 5ae4378)

The multipliers followed the region (26, 44 and 26 in rows Y10, Y34 and
Y58 on seed 4), but seeds 1 to 3 became congested in router1 again. Seed 4
routed in 901 s, and `flow/check_timing.py` gave the following figures.

| Clock | Target MHz | Achieved MHz | Setup slack ns | Hold |
|---|---|---|---|---|
| adc_a_clk | 122.88 | 142.05 | 1.098 | met |
| adc_b_clk | 122.88 | 142.69 | 1.130 | met |
| clk_dp | 122.88 | 81.43 | -4.143 | met |
| clk_est | 92.16 | 110.22 | 1.777 | met |
| clk_link | 122.88 | 129.53 | 0.414 | met |
| clk_mem | 100.00 | 127.73 | 2.171 | met |
| clk_reg | 50.00 | 119.89 | 11.659 | met |
| RWDS capture | 100.00 | 283.13 | 6.468 | met |

The link now meets with 0.41 ns to spare (the registered FIFO head). The
worst `clk_dp` path was the datapath configuration crossing, whose
destination valid reached the load enable of every group of the 209-bit
bundle across the device:

```
routing 4.034  configuration.transfer.dst_valid (23,83) -> configuration.incoming (108,90)
routing 3.510  configuration.incoming (108,90) -> holding CE logic (53,71)
routing 3.982  -> configuration.next_value[128] (18,21)
```

The next longest `clk_dp` arrivals outside the datapath were the ADC
elastic buffer outputs (`keep` to `band_i`, 10.98 ns), the link write side
from `dp_count` (10.66 ns) and the link FIFO write data (10.13 ns).

Fixes: the configuration is held and loaded in 64-bit groups with
registered enables (datapath final round), each block counts its own copy of
`dp_count`, the elastic buffer output is formed a cycle ahead, and the
handshake destination loads from a registered enable.

A router2 run of seed 1 of the same netlist (`--threads 2`, run 7's heat
map run) converged after 115 iterations in 543 s. It gave `clk_dp`
75.36 MHz, `clk_est` 79.28 MHz and `adc_b_clk` 114.98 MHz, all failing, and
met the other clocks (`clk_link` 123.89 MHz).

### Run 9: router1 against router2, seeds 1 to 4 (commit 958e827)

The netlist with the second round of datapath fixes was routed on all four
seeds with router1 and, from a placement of its own (`--threads 2` changes
the static placer's result), with router2 and `--tmg-ripup`. All four
router1 seeds became congested (between 117,797 and 221,651 arcs left, 12
to 175 s for every 1,000 arcs) and were stopped. The router2 seeds were
down to 7 to 17 overused wires after 63 to 80 iterations.

The release flow therefore routes with router2 (`PNR_ROUTER=router2` in
the Makefile, two threads a seed). Timing-driven rip-up was left out after
this run, because none of its seeds had converged after 113 to 133
iterations, where run 7 without it converged after 115.

## Release run 10 (commit ce787b9)

`make -k release` ran on commit ce787b9 with all RTL fixes of this record
(datapath final round, per-block sample counters, staged elastic buffer
output, registered handshake load, EST_STEP.ACQ reset 5) and the half-row
DSP limit. Synthesis gave 47,616 LUT4 equivalents, 57,747 flip-flops, 62
DP16KD, 96 MULT18X18D and 97 of 205 pins. The pin check found no fault.
All four seeds routed with router2 (placement 450 to 828 s, routing 373 to
431 s), and `flow/check_timing.py` gave the following figures in MHz. Hold
was met on every seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| adc_a_clk | 122.88 | 115.19 | 119.75 | 118.79 | 136.13 |
| adc_b_clk | 122.88 | 116.35 | 121.58 | 120.57 | 118.60 |
| clk_dp | 122.88 | 72.12 | 63.02 | 77.10 | 88.49 |
| clk_est | 92.16 | 99.06 | 95.52 | 96.01 | 97.11 |
| clk_link | 122.88 | 109.25 | 117.47 | 96.89 | 126.09 |
| clk_mem | 100.00 | 115.83 | 111.33 | 111.33 | 124.61 |
| clk_reg | 50.00 | 89.86 | 88.48 | 87.45 | 79.27 |
| RWDS capture | 100.00 | 253.94 | 289.02 | 252.91 | 257.33 |

```
seed 1 (committed): FAILS    clk_dp 72.12, clk_link 109.25, adc_a_clk 115.19, adc_b_clk 116.35
crossings: 1181 routed arcs in 32 clock pairs, 0 faults
```

The routed crossing check passes on the committed seed: the gearing reset
now arrives at most 2.49 ns after its `clk_dp` edge (8.14 ns bound), and no
clk_dp to clk_est arc remains that is not a crossing, because the estimator
multipliers have DSP blocks of their own. The bitstream was packed from
seed 1 (`ecppack --compress`, 1,347,118 bytes). Against router1 on seed 4 of
run 8, router2 loses on every clock (ADC clocks 118 to 136 MHz against 142,
`clk_est` 97 against 110, `clk_link` 126 against 130), and `clk_dp` stays
far below its target on every seed.

The worst `clk_dp` path of seed 4 runs from an AGC operand register of
chain 4 at (89,73) to its multiplier on row Y34 at (91,34) and back to the
product register at (100,77): 3.45 ns, 3.07 ns in the multiplier and
4.39 ns. The half-row limit had pushed that multiplier out of row Y58, the
only DSP row that the chains below it can reach. On seed 3 the worst path
is the datapath reset (`rst_dp`, one register with 6,251 loads) into the
estimator feed's crossing reset across the device (7.86 ns). The longest
arrivals of seed 1 (`flow/long_routes.py`-style listing of the report) are
the AGC products (13.9 ns), the register file's link read group (11.1 ns),
the feed's crossing reset (10.8 ns), the link FIFO write data and write side
(10.5 to 10.7 ns), the configuration send enable in `clk_reg` (fan-out
408, 10.4 ns) and the ADC B elastic output (10.3 ns).

Fix for run 11: the half-row limit is removed, so only the estimator blocks
stay reserved. Registered copies of `rst_dp` per block and a placement
region per chain or band were not made, because each changes the reset or
placement behaviour that every test relies on and no time was left to run
them.

## Release run 11 (commit 29af957)

`make -k release` ran on commit 29af957, whose RTL is that of run 10, with
every DSP bel but the estimator blocks offered to the chains. The netlist
was the same (47,616 LUT4 equivalents, 57,747 flip-flops). The multipliers
took 19, 36 and 41 bels of rows Y10, Y34 and Y58 on seed 1, and the
placement used less wire than run 10 (SA wirelength 421,000 to 448,000
against 499,000 to 542,000). The pin check found no fault.
`flow/check_timing.py` gave the following figures in MHz; hold was met on
every seed that finished.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| adc_a_clk | 122.88 | 134.41 | 133.46 | not routed | 112.61 |
| adc_b_clk | 122.88 | 121.17 | 129.03 | not routed | 120.25 |
| clk_dp | 122.88 | 95.49 | 78.19 | not routed | 74.95 |
| clk_est | 92.16 | 104.30 | 106.53 | not routed | 102.92 |
| clk_link | 122.88 | 121.95 | 123.70 | not routed | 107.94 |
| clk_mem | 100.00 | 109.00 | 117.92 | not routed | 110.47 |
| clk_reg | 50.00 | 85.22 | 72.20 | not routed | 82.26 |
| RWDS capture | 100.00 | 289.69 | 278.71 | not routed | 271.74 |

Seed 3 did not finish routing. Router2 came down to 6 overused wires but
then moved between 11 and 35 from iteration 240 to 439, and the run was
stopped after about 20 minutes of routing. Because `make pnr` then failed,
`make -k release` did not run its crossing and bitstream steps, and both
were run by hand on seed 1 with the commands of the Makefile.

Seed 1, the committed seed, misses `clk_dp` by 2.33 ns, `adc_b_clk` by
0.12 ns and `clk_link` by 0.07 ns. Seed 2 meets every clock but `clk_dp`.
Against run 10 the committed seed gained on `clk_dp` (72.1 to 95.5 MHz),
`clk_link` (109.3 to 122.0) and both ADC clocks. The best `clk_dp` of any
full-device run is still the 100.3 MHz of seed 4 of the first release run
(router1).

On seeds 1 and 2 the worst `clk_dp` path is the datapath reset, one
register (placed as `adc_a.elastic.rst_dp` beside ADC A) that drives 6,251
loads across the device:

```
seed 1: rst_dp (18,80) -> chain[0].canceller.own_re[2] (104,37)    9.79 ns routing
seed 2: rst_dp (16,72) -> band_estimator[0].feed.rst_cross (90,19) 6.82 ns, then 4.6 ns to restart_index
```

The next fix is a tree of kept `clk_dp` copies of `rst_dp`, one a block and
one a chain, with every consumer taking the same number of stages so that
the whole domain still leaves reset in one cycle. It was not made, because
every reset test would need to run again on it.

The routed crossing check of seed 1 gives `crossings: 1181 routed arcs in
32 clock pairs, 0 faults` (clk_dp to clk_link 3.64 ns, clk_dp to clk_est
2.30 ns, clk_est to clk_dp 2.35 ns, against 8.14 ns), and the bitstream of
seed 1 packs (`ecppack --compress`, 1,322,995 bytes). The placement of seed
1 is shown in `placement-seed1.png` (blue datapath, purple estimators, red
ADC A, orange ADC B, green link, yellow capture, grey register bus).

## Release run 12 (commit eedadc7) and two side runs

The datapath reset became a tree of kept registers (six branches, one leaf
a block), the CIC clear got one copy a stage and the slot hold enable one
copy a chain. Synthesis gave 47,604 LUT4 and 57,865 flip-flops. `make -k
release` ran with router2 as before. The same netlist was also routed with
router1 on the placements of seeds 1 and 2 (`PNR_ROUTER=router1
flow/pnr.sh`), and the next netlist (commit 3cbab34, AGC multiplier in the
DSP block) was placed with the new DSP plan (each chain's eleven
multipliers in three whole blocks of one row) and routed with router2 on
seeds 1 and 2. Figures in MHz from `flow/check_timing.py`:

| Clock | Target | R12 s1 | R12 s2 | R12 s3 | R12 s4 | router1 s1 | router1 s2 | plan s1 | plan s2 |
|---|---|---|---|---|---|---|---|---|---|
| adc_a_clk | 122.88 | 133.53 | 128.30 | 117.47 | 140.41 | 139.16 | 143.25 | 121.11 | 128.40 |
| adc_b_clk | 122.88 | 133.48 | 143.41 | 104.50 | 111.01 | 144.99 | 168.15 | 114.92 | 112.52 |
| clk_dp | 122.88 | 75.02 | 92.83 | 82.87 | 97.76 | 89.12 | 108.06 | 102.43 | 96.38 |
| clk_est | 92.16 | 103.93 | 102.52 | 98.89 | 94.81 | 119.75 | 118.12 | 106.10 | 94.81 |
| clk_link | 122.88 | 118.85 | 120.55 | 105.27 | 130.31 | 128.57 | 128.77 | 136.89 | 122.28 |
| clk_mem | 100.00 | 91.73 | 80.92 | 86.57 | 83.11 | 92.34 | 83.88 | 117.04 | 120.57 |
| clk_reg | 50.00 | 94.30 | 84.40 | 59.43 | 93.89 | 115.34 | 94.47 | 88.67 | 89.50 |
| RWDS capture | 100.00 | 223.11 | 212.86 | 328.52 | 214.22 | 270.12 | 218.72 | 246.18 | 248.76 |

Three things were learned. First, router1 converges again once the reset
net is gone: it routed the two placements in 633 and 569 s, and on them it
reached `clk_dp` 89.1 and 108.1 MHz where router2 reached 75.0 and 92.8
MHz. The flow returns to router1. Second, the placements spread every
chain over most of the device. On seed 1 the middle 80 % of chain 0's cells
covered x 61 to 122 and y 7 to 75, with its NCO multipliers in row Y34 and
its FIR, canceller and AGC multipliers in row Y58. Fixing each chain's
multipliers to three blocks of one row (`flow/floorplan.py`) raised
router2's `clk_dp` from 75.0 to 102.4 MHz on seed 1. Third, with the reset
gone the worst paths are local logic that the spread placement stretched:

```
router1 s2  clk_dp  9.25 ns  adc_a.elastic.fall_fill -> 7 LUTs (fill checks, keep_next) -> staged_q
R12 s4      clk_dp 11.30 ns  chain[4].agc.operand_a -> 3.45 route -> MULT18X18D 3.07 -> 4.39 route -> product_held
R12 s2      clk_dp 10.77 ns  capture_input.carrier_a -> 6.47 route -> state logic -> fifo_data
router1 s2  clk_mem 5.96 ns  controller.io_ck_enable -> 5.27 route -> pins.ck_disable_fall (half cycle)
plan s1     adc_b   8.70 ns  IDDR output -> 3.48 route -> 12:1 lane select -> window_stable
```

The fixes were made in commits b86c084 and 6b21a82 and the next one: the AGC
multiplier with its operand and product registers inside the MULT18X18D, the
elastic output voided at the band registers so that the fill checks end in
one register, the capture FIFO word loaded in every cycle, the slot error
check registered, the memory clock enable registers held within four tiles
of the CK pin, and in the ADC capture the lane under training and the slip
arc registered before use.

## Release run 13 (commit 6b21a82)

`make -k release` ran on commit 6b21a82 with router1, the DSP plan of
`flow/floorplan.py`, the AGC multiplier in its DSP block, the elastic output
voided at the band registers and the capture, link and memory clock fixes
above. Synthesis gave 47,801 LUT4 and 57,411 flip-flops, and nextpnr packed
51,740 TRELLIS_COMB. Seeds 3 and 4 meet setup and hold on every clock.
Figures in MHz from `flow/check_timing.py` (setup slack in ns in brackets):

| Clock | Target | Seed 3 | Seed 4 |
|---|---|---|---|
| adc_a_clk | 122.88 | 145.43 (1.262) | 145.37 (1.259) |
| adc_b_clk | 122.88 | 130.40 (0.469) | 133.21 (0.631) |
| clk_dp | 122.88 | 123.95 (0.070) | 128.63 (0.364) |
| clk_est | 92.16 | 108.27 (1.614) | 122.88 (2.712) |
| clk_link | 122.88 | 152.39 (1.572) | 158.00 (1.805) |
| clk_mem | 100.00 | 106.08 (0.573) | 100.05 (0.005) |
| clk_reg | 50.00 | 106.30 (10.593) | 111.31 (11.016) |
| RWDS capture | 100.00 | 250.13 (6.002) | 285.39 (6.496) |

Router1 routed seeds 3 and 4 in about ten minutes. Seeds 1 and 2 were still
ripping up the last 200 to 300 arcs after more than 12 minutes of routing
and are reported with the next run. The routed crossing check gives
`crossings: 1193 routed arcs in 32 clock pairs, 0 faults` on both seeds, and
the seed 3 bitstream packs (`ecppack --compress`, 1,322,552 bytes). The worst
paths that remain are:

```
seed 3  clk_dp  8.07 ns  band_estimator[0].entries.full_flag -> wr_full -> 2.83 route -> push -> 2.64 route -> full_flag
seed 4  clk_dp  7.77 ns  chain[1].agc.window -> rounding carry chain -> saturation -> operand select -> MULT18X18D input
seed 4  clk_mem 9.99 ns  pins.sync_strobe_pointer -> strobe compare -> controller.writing -> 5.25 route -> io_ck_enable
```

The last one is the price of the four-tile region that holds the memory
clock enable beside the CK pin: the half-cycle path into the relaunch
registers is short, but the enable's own input now crosses from the
controller. The region was widened to ten tiles for the next run.

## Release run 14 (commit 17dd126)

Run 14 added the ADC capture change (lane under training and slip arc
registered) and the ten-tile region for the memory clock enable to run 13.
Figures in MHz from `flow/check_timing.py`:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| adc_a_clk | 122.88 | 171.59 | 150.88 | 162.76 | 176.96 |
| adc_b_clk | 122.88 | 165.98 | 161.24 | 173.25 | 154.73 |
| clk_dp | 122.88 | 119.80 | 123.41 | 128.62 | 122.12 |
| clk_est | 92.16 | 115.77 | 101.42 | 101.65 | 105.90 |
| clk_link | 122.88 | 163.56 | 166.89 | 173.46 | 166.14 |
| clk_mem | 100.00 | 110.79 | 116.17 | 115.54 | 115.89 |

Seeds 2 and 3 meet every clock and hold; seeds 1 and 4 miss `clk_dp` by
0.21 and 0.05 ns. The registered lane select raised both ADC clocks by 20 to
40 MHz, and the wider region lifted `clk_mem` on every seed. The lane
select was nevertheless taken back: it lengthens every training step by a
cycle, and with that timeline the top-level `carriers` case's datapath
reset fell at another phase, where the gain words of the first frame after
the reset read 0 against the model's initial code (8 of 3,036 slots of span
2), the case of the known issue on slots after a datapath reset. Router1
took 650 to 760 s on three seeds and 1,760 s on seed 2, whose last few
hundred arcs were ripped up for more than 15 minutes.

## Release runs 15 and 16 (commits 0ab11a2 and 556cb64)

Run 15 started on commit 0ab11a2, which added the quarter-cycle start
detector and its `clk_dp90` clock to the netlist of run 14. It was stopped
during placement when the short top-level set failed on that commit (the
registered lane select, see run 14), and no figures were taken. Run 16 ran
on commit 556cb64, the detector with the lane select taken back.
Figures in MHz from
`flow/check_timing.py`:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| adc_a_clk | 122.88 | 136.11 | 129.05 | 133.92 | 126.25 |
| adc_b_clk | 122.88 | 141.26 | 141.58 | 133.64 | 127.40 |
| clk_dp | 122.88 | 104.37 | 115.37 | 116.14 | 125.11 |
| clk_dp90 | 122.88 | 210.66 | 225.73 | 135.10 | 230.52 |
| clk_est | 92.16 | 114.32 | 116.82 | 111.88 | 109.17 |
| clk_link | 122.88 | 160.33 | 177.56 | 155.93 | 171.00 |
| clk_mem | 100.00 | 107.61 | 112.08 | 105.86 | 114.34 |
| clk_reg | 50.00 | 110.58 | 106.32 | 106.12 | 111.36 |

Only seed 4 meets every clock, so the release rule failed. The worst
`clk_dp` paths were the estimator entry FIFO and the elastic buffer's allow:

```
seed 1  clk_dp  9.58 ns  entries.cross_reset.rst_cross_a -> wr_full -> 2.51 route -> push -> 2.73 route -> full_flag
seed 3  clk_dp  8.61 ns  adc_a.elastic.delay_valid -> 2.89 route -> allow -> 2.50 route -> allow -> 2.18 route -> staged_q
seed 3  clk_dp90 7.40 ns adc_b.elastic.quarter_rise_gray -> 4.66 route -> detector compare -> quarter_near_rise
```

The push of the FIFO also drives the write enable of each of its LUT RAM
cells, so it is placed among them and its flag logic pays two long routes.
The flag and pointer logic now takes the push without its reset term, and
allow is a register formed a cycle ahead (commit 1667ccc). The `clk_dp90`
path has a whole cycle and passed on every seed.

## Release run 17 (commit 1667ccc)

`make -k release` ran on commit 1667ccc, whose RTL is that of the final
commit. Synthesis gave 47,816 LUT4 and 57,495 flip-flops, and nextpnr packed
51,755 TRELLIS_COMB, 57,495 TRELLIS_FF, 62 DP16KD and 96 MULT18X18D. The
release check passed:

```
seed 1 (committed): met
seed 2 (other): FAILS
seed 3 (other): met
seed 4 (other): met
timing: pass (committed seed 1, also met on seed 3, 4)
crossings: 1224 routed arcs in 38 clock pairs, 0 faults
```

Figures in MHz from `flow/check_timing.py` (setup slack in ns in brackets);
hold is met on every seed:

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| adc_a_clk | 122.88 | 146.01 (1.289) | 146.63 (1.318) | 141.04 (1.048) | 151.01 (1.516) |
| adc_b_clk | 122.88 | 142.92 (1.141) | 139.61 (0.975) | 148.68 (1.412) | 133.44 (0.644) |
| clk_dp | 122.88 | 130.07 (0.450) | 122.73 (-0.010) | 124.78 (0.124) | 128.02 (0.327) |
| clk_dp90 | 122.88 | 264.13 (4.352) | 227.74 (3.747) | 192.79 (2.951) | 208.42 (3.340) |
| clk_est | 92.16 | 107.68 (1.563) | 102.03 (1.049) | 118.08 (2.381) | 110.12 (1.769) |
| clk_link | 122.88 | 147.17 (1.339) | 161.55 (1.944) | 168.15 (2.187) | 165.51 (2.092) |
| clk_mem | 100.00 | 109.78 (0.891) | 109.67 (0.882) | 113.10 (1.158) | 110.17 (0.923) |
| clk_reg | 50.00 | 105.98 (10.564) | 99.09 (9.908) | 100.08 (10.008) | 103.18 (10.308) |
| RWDS capture | 100.00 | 243.43 (5.892) | 317.26 (6.848) | 260.15 (6.156) | 250.00 (6.000) |

Seed 2 misses `clk_dp` by 10 ps. Router1 took 1,253, 1,054, 758 and 601 s
on seeds 1 to 4. The committed seed's worst `clk_dp` path is now the AGC's
rounding and saturation in front of its multiplier (7.69 ns). The bitstream
of seed 1 packs (`ecppack --compress`, 1,317,338 bytes), and its placement is
`placement-seed1.png` (blue datapath, purple estimators, red ADC A, orange
ADC B, green link, yellow capture, grey register bus).

The start detector's arrival check (`flow/check_detector.py`, added to `make
release` after this run and run here by hand with the same command) passes
on the committed seed and fails on the three others:

```
seed 1  adc_a spread 0.70 ns, adc_b spread 0.83 ns against 1.00 ns: pass
seed 2  adc_a 0.62 ns, adc_b 1.47 ns: FAIL
seed 3  adc_a 1.26 ns, adc_b 1.35 ns: FAIL
seed 4  adc_a 1.53 ns, adc_b 1.53 ns: FAIL
```

The falling-edge and `clk_dp90` samplers sat furthest from the pointer.

## Run 18 (commit 54b12b8), stopped

Commit 54b12b8 kept each band's pointer register and its sixteen samplers in
a box of 7 by 9 tiles beside the band's clock pin (`flow/floorplan.py`). The
static placer's global placement ignores region constraints and only its
legalisation applies them, and on all four seeds it stayed in
`Strict legalising 59517 cells...` for more than 14 minutes, a step that
run 17 passed on every seed. The run was stopped and the box taken
back, so the final flow is that of run 17. On the committed seed the
arrival spread passes (0.70 and 0.83 ns), and on the other three seeds of
run 17 it does not.

## Release run 19 (commit dbc60a4)

`make -k release` ran on commit dbc60a4, which adds the estimator's tracking
gears (a 178-bit entry FIFO, a gear index and count per pair). Synthesis gave
48,126 LUT4 and 57,748 flip-flops, and nextpnr packed 52,105 TRELLIS_COMB,
62 DP16KD and 96 MULT18X18D. The committed seed missed:

```
seed 1 (committed): FAILS
    clk_dp setup fails (119.86 MHz against 122.88 MHz)
seed 2 (other): FAILS
    clk_dp setup fails (116.46 MHz against 122.88 MHz)
seed 3 (other): met
seed 4 (other): met
timing: FAIL
crossings: 1228 routed arcs in 38 clock pairs, 0 faults
```

Figures in MHz from `flow/check_timing.py` (setup slack in ns in brackets);
hold is met on every seed:

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| adc_a_clk | 122.88 | 143.23 (1.156) | 149.59 (1.453) | 136.50 (0.812) | 158.93 (1.846) |
| adc_b_clk | 122.88 | 137.76 (0.879) | 138.48 (0.917) | 133.94 (0.672) | 135.39 (0.752) |
| clk_dp | 122.88 | 119.86 (-0.205) | 116.46 (-0.449) | 128.42 (0.351) | 130.51 (0.476) |
| clk_dp90 | 122.88 | 188.89 (2.844) | 167.17 (2.156) | 159.95 (1.886) | 194.36 (2.993) |
| clk_est | 92.16 | 122.70 (2.700) | 97.68 (0.612) | 124.86 (2.841) | 119.45 (2.478) |
| clk_link | 122.88 | 154.34 (1.655) | 156.20 (1.732) | 155.04 (1.684) | 169.92 (2.249) |
| clk_mem | 100.00 | 117.88 (1.517) | 113.92 (1.222) | 110.61 (0.959) | 114.93 (1.299) |
| clk_reg | 50.00 | 100.40 (10.040) | 99.16 (9.915) | 106.91 (10.646) | 98.50 (9.848) |
| RWDS capture | 100.00 | 299.40 (6.660) | 321.75 (6.892) | 241.90 (5.866) | 169.09 (4.086) |

Router1 took 1,385, 789, 765 and 952 s on seeds 1 to 4. The gears changed
only the estimator, but the placement of every seed moved. The worst
`clk_dp` path of seed 1 runs 8.34 ns from the ADC A elastic buffer's target
fill through the near-sampler, running and record logic into the drift
counter's clock enable (eight LUT levels, 6.52 ns of route), and that of
seed 2 from the capture command crossing's reset into the capture input
state. The start detector's arrival check failed on every seed:

```
seed 1  adc_a spread 1.15 ns, adc_b spread 1.41 ns against 1.00 ns: FAIL
seed 2  adc_a 1.51 ns, adc_b 2.30 ns: FAIL
seed 3  adc_a 2.44 ns, adc_b 1.68 ns: FAIL
seed 4  adc_a 1.30 ns, adc_b 1.92 ns: FAIL
```

On seed 1 the sixteen samplers of band A were spread over 30 columns and
23 rows (X50 to X80, Y66 to Y89). The fix that followed fixes the pointer
flops and the samplers of each band to five neighbouring tiles
(`flow/floorplan.py`), with BEL attributes as the DSP plan uses, because
the region box of run 18 stalled the legaliser.

## Run 20 (commit ced0c62 with the pointer and samplers fixed), aborted

The first version of the fix also fixed each band's four pointer flops to
the middle one of five tiles. nextpnr 0.11.1 aborted on every seed at the
start of its annealing:

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
seed 1: nextpnr exited 134 without a report
```

The pointer flops were freed again, so only the sixteen samplers of a band
are fixed, and they are the only loads of the pointer.

## Release run 21 (inputs of commit 3a649bd)

`make -k release` ran with the RTL of dbc60a4 and the sampler tiles of
commit 3a649bd (X60 to X63, band A in row 76, band B in row 88, one group
of four samplers to a tile). Synthesis is that of run 19. The arrival check
passes on the committed seed with a third of its window:

```
adc_a: write pointer reaches its 16 samplers between 0.85 and 1.17 ns, spread 0.32 ns against 1.00 ns, met
adc_b: write pointer reaches its 16 samplers between 0.88 and 1.15 ns, spread 0.27 ns against 1.00 ns, met
detector: pass
```

The release check failed, because seed 4 was still in router1's rip-up
after 4,000 s (93 arcs left) and was stopped by the 90-minute limit without
a report:

```
seed 1 (committed): met
seed 2 (other): met
seed 3 (other): FAILS
    clk_dp setup fails (98.47 MHz against 122.88 MHz)
seed 4 (other): FAILS
    not reported ([Errno 2] No such file or directory: 'build/pnr/seed4/report.json')
timing: FAIL
```

The failed `pnr` stage stopped `make -k` before the later checks, so the
crossing check, the arrival check and `ecppack` were run by hand with the
commands of the Makefile. Figures in MHz (setup slack in ns in brackets);
hold is met on seeds 1 to 3:

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| adc_a_clk | 122.88 | 146.82 (1.327) | 127.89 (0.319) | 137.38 (0.859) | stopped |
| adc_b_clk | 122.88 | 152.35 (1.574) | 153.49 (1.623) | 134.52 (0.704) | stopped |
| clk_dp | 122.88 | 128.95 (0.383) | 128.49 (0.355) | 98.47 (-2.017) | stopped |
| clk_dp90 | 122.88 | 270.20 (4.437) | 252.14 (4.172) | 284.17 (4.619) | stopped |
| clk_est | 92.16 | 111.21 (1.858) | 117.25 (2.321) | 107.70 (1.565) | stopped |
| clk_link | 122.88 | 171.26 (2.295) | 162.31 (1.973) | 176.71 (2.475) | stopped |
| clk_mem | 100.00 | 105.11 (0.486) | 103.36 (0.325) | 102.83 (0.275) | stopped |
| clk_reg | 50.00 | 99.82 (9.982) | 102.45 (10.239) | 96.48 (9.635) | stopped |
| RWDS capture | 100.00 | 254.32 (6.068) | 217.30 (5.398) | 183.49 (4.550) | stopped |

```
crossings: 1227 routed arcs in 38 clock pairs, 0 faults
seed 2  adc_a spread 0.28 ns, adc_b spread 0.32 ns against 1.00 ns: pass
seed 3  adc_a spread 0.32 ns, adc_b spread 0.37 ns against 1.00 ns: pass
```

The bitstream of seed 1 packs (`ecppack --compress`, 1,322,525 bytes), and
`placement-seed1.png` now shows its placement. Router1 took 1,044, 3,852 and
698 s on seeds 1 to 3, so seed 2 also spent most of its time in the last few
hundred arcs. Whether the fixed sampler tiles add to these stalls was not
established, because runs 13 and 14 stalled without them. Seed 3 misses by
2.0 ns on the capture command crossing's reset, which reaches the capture
input state through three LUTs with about 3 ns of route each (10.16 ns), the
path that also limited seed 2 of run 19.

## Run 22 (inputs of commit 3a649bd, seeds 5 to 8)

To see how often the flow closes with the sampler tiles, `make -k pnr
timing SEEDS='5 6 7 8'` ran beside run 21. It is not a release run, and its
check reads seed 5 as the committed one.

| Clock | Target | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|
| adc_a_clk | 122.88 | 141.02 (1.047) | 149.28 (1.439) | 152.35 (1.574) | routing |
| adc_b_clk | 122.88 | 148.72 (1.414) | 127.16 (0.274) | 139.47 (0.968) | routing |
| clk_dp | 122.88 | 130.36 (0.467) | 115.34 (-0.532) | 126.79 (0.251) | routing |
| clk_dp90 | 122.88 | 281.93 (4.591) | 275.71 (4.511) | 295.16 (4.750) | routing |
| clk_est | 92.16 | 117.29 (2.324) | 111.88 (1.912) | 109.63 (1.728) | routing |
| clk_link | 122.88 | 160.36 (1.898) | 128.42 (0.347) | 156.69 (1.752) | routing |
| clk_mem | 100.00 | 101.90 (0.186) | 109.36 (0.856) | 98.22 (-0.181) | routing |
| clk_reg | 50.00 | 98.20 (9.817) | 94.99 (9.473) | 107.19 (10.671) | routing |
| RWDS capture | 100.00 | 268.10 (6.270) | 234.41 (5.734) | 254.32 (6.068) | routing |

Seed 5 meets every clock, seed 6 misses `clk_dp` and seed 7 misses
`clk_mem` by 0.181 ns. The arrival check passes on seeds 5 to 7 (0.31 to
0.32 ns on seed 7). Router1 took 685, 608 and 2,178 s on seeds 5 to 7.
Seed 8 was still in router1's rip-up when this record was written, more
than 45 minutes into routing with 164 arcs left at 1,636 s, and has no
figures.

Over runs 21 and 22, router1 took 10 to 17 minutes on seeds 1, 3, 5 and 6
and 36 to 64 minutes on seeds 2 and 7; seed 4 was stopped after more
than 66 minutes of routing and seed 8 had passed 45. In run 19, without the sampler tiles, it took
13 to 23 minutes on every seed. Whether the tiles cause the longer
rip-ups was not established.

## Global clocks left unrouted in runs 19 to 22

The routed crossing check (`flow/routed_delays.py`) found no pips on the
`clk_dp` and `clk_est` nets of run 21. In every log of runs 19, 21 and 22
(12 seeds) the global router printed a ROUTING line for eight clocks and
none for these two, and in the bitstream of seed 1 of run 21, 9,253 of the
10,322 tiles that hold flip-flops had no clock selected. nextpnr 0.11.1
puts a clock that drives block RAM or multiplier clock pins only on
globals 0 to 7, hands out globals in turn to every other clock, and skips a
clock without a message when globals 0 to 7 are taken. Its timer gives a
global net zero delay whether it is routed or not, so the timing, hold and
bitstream figures of these runs describe a device whose two largest clock
domains had no clock.

| Clock | Drives | Global needed | Routed in runs 19 to 22 |
|---|---|---|---|
| clk_dp | 48,926 sinks, DP16KD and MULT18X18D | 0 to 7 | no |
| clk_est | DP16KD and MULT18X18D | 0 to 7 | no |
| clk_link, clk_mem | DP16KD | 0 to 7 | yes |
| clk_reg, clk_dp90, clk_mem90, adc_a, adc_b, delayed RWDS | flip-flops and I/O | any | yes, on 0 to 7 |

The fix puts a DCCA on each of the six flip-flop-only clocks
(`rfe_clocks.v`, `rfe_top.v`, `hyperram_io.v`). Since then the timing check
fails a seed whose log has fewer ROUTING lines than DCCAs in use, and it
fails seeds 1 to 3 of run 21 with "2 of 10 global clocks left unrouted".
The timing figures of the runs above are kept as they were reported and
are not evidence of closure.

## Run 23 (commit 0dd1dd9, seeds 1 and 2)

With a DCCA on each flip-flop-only clock, `make synth` and `make -o synth
pnr SEEDS='1 2'` route all ten global clocks on both seeds:

```
Info:     routing clock net $glbnet$clk_est using global 2
Info:     routing clock net $glbnet$clk_dp using global 3
...
Info:     routing clock net clk_adc_a using global 9
```

Router1 took 894 and 692 s. `make timing` gives the figures below in MHz
(setup slack, then hold slack, in ns). Both seeds meet every clock, and the
committed seed keeps 0.359 ns on `clk_dp`, close to run 21, because
nextpnr gives a global route no delay whether it is routed or not.

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_dp | 122.88 | 128.55 (0.359, 0.327) | 127.10 (0.270, 0.327) |
| clk_est | 92.17 | 118.26 (2.394, 0.408) | 113.96 (2.075, 0.408) |
| clk_mem | 100.00 | 106.43 (0.604, 0.408) | 105.41 (0.513, 0.408) |
| clk_link | 122.94 | 152.53 (1.578, 0.408) | 156.72 (1.753, 0.408) |
| RWDS capture | 100.00 | 251.76 (6.028, 0.541) | 238.21 (5.802, 0.489) |
| clk_adc_a | 122.90 | 128.29 (0.342, 0.408) | 135.04 (0.732, 0.408) |
| clk_adc_b | 122.90 | 145.96 (1.286, 0.408) | 153.54 (1.624, 0.408) |
| clk_dp90 | 122.90 | 278.55 (4.547, 0.408) | 277.62 (4.535, 0.408) |
| clk_reg | 50.00 | 113.71 (11.206, 0.408) | 117.56 (11.494, 0.408) |

The arrival check passes on seed 1 (0.32 and 0.28 ns against 1.00 ns).
`make io-timing` first failed to find the ADC clock and the delayed RWDS,
whose nets are now named after their DCCAs, and was corrected. It then
fails as on run 21: SCLK and MISO routes take 14.28 ns against 9.44 ns,
and the strobe reaches the capture cells 2.95 to 1.66 ns before its byte.
Seeds 3 and 4 were not run.

## Run 24 (DSP ties, I/O registers, read capture region; seeds 1 to 4)

The netlist of run 24 is that of commit 0dd1dd9 with three RTL changes:
the SPI pin samplers and the MISO flop in the I/O registers (`syn_useioff`),
one TSREG output enable per HyperRAM DQ and RWDS pad, and BBPD pad buffers.
Synthesis gave 48,134 LUT4 and 57,755 flip-flops, 13 of which nextpnr packs
into I/O cells. The flow gained the constant ties of each DSP block
(`flow/dsp_ties.py`, before packing) and the read capture region
(`flow/io_placement.py`). The commands were `make synth`,
`PNR_JOBS=4 make -o synth pnr SEEDS="1 2 3 4"` and
`make -o synth -o pnr timing io-timing crossings`.

The first attempt kept the 56 capture cells in rows Y2 to Y4, two columns
either side of the pins. Seed 1 passed the static placer's strict
legalisation, but seeds 2 to 4 were still in it after about eight minutes
and were stopped. In the nextpnr source the legaliser retries random sites
around a carry chain's or LUT RAM's solver position with no limit until it
finds one in the region that no other chain occupies. The region was made
rows Y2 to Y8, four columns either side (X66 to X90), and all four seeds
then placed.

### Router1 and the constant nets

All four seeds routed in normal time, and all ten global clocks were
routed on every seed (ten `routing clock net ... using global` lines against
ten DCCAs):

```
seed 1: Info: Router1 time 675.90s
seed 2: Info: Router1 time 687.24s
seed 3: Info: Router1 time 664.84s
seed 4: Info: Router1 time 667.76s
```

To find what router1 does in its last iterations, each routed seed was
routed again on its own placement twice, with `--no-pack --no-place
--debug-router` and the log summarized by `flow/router_arcs.py`: once as
placed, and once with the ties folded back into the packer's two constant
nets by `flow/untie_dsp.py` (2,376 pins moved from 52 ties). Without the
ties, most of the wires that router1 searched in its last 5,000 arcs were
spent on the ground net, whose single LUT then feeds every DSP block as well
as carry inputs and LUT inputs all over the device:

```
untied seed 1: last 5000 of 293494 arcs: $PACKER_GND_NET 2069 arcs 22605163 wires, $PACKER_VCC_NET 214 arcs 107590 wires, datapath.chain[1].canceller.m1_a[10] 2 arcs 34334 wires
untied seed 3: last 5000 of 298056 arcs: $PACKER_GND_NET 1659 arcs 12858201 wires, $PACKER_VCC_NET 240 arcs 570310 wires
  $PACKER_GND_NET -> X17/Y10/JRST0_MULT18, 46089 wires visited
tied seed 3:   last 5000 of 298030 arcs: $PACKER_GND_NET 849 arcs 201637 wires, $PACKER_VCC_NET 128 arcs 52042 wires, dsp_tie_X78_Y10_0_net 38 arcs 26140 wires
```

On seed 1 without the ties the last 2,000 of 305,758 iterations took 163 s
with 842 arcs left, where the whole run took 930 s. The times of these
reroutes are given in the following table in seconds. The debug log slows
router1, so only the two reroute columns compare with each other.

| Seed | Run 24, ties | Reroute with ties, debug | Reroute without ties, debug | Ground net wires in the last 5,000 arcs, with and without ties |
|---|---|---|---|---|
| 1 | 675.9 | 496.8 | 929.5 | 213,448, 22,605,163 |
| 2 | 687.2 | 607.6 | 733.8 | 160,706, 1,432,091 |
| 3 | 664.8 | 618.1 | 845.5 | 201,637, 12,858,201 |
| 4 | 667.8 | 599.7 | 767.6 | 154,082, 8,820,335 |

The ties took 126 to 433 s off router1 on the same placements. The machine
was shared with other jobs, so single times vary with its load. None of the four placements stalled without the ties as seeds
2, 4, 7 and 8 of runs 21 and 22 did (36 minutes or more), so the stalls of
those runs are attributed to the constant nets only by the share of the
late rip-up that the ground net takes here. The ground net still reaches
the carry inputs and constant LUT inputs of the fabric after the fix.

### Timing

`flow/check_timing.py` passes (`timing: pass (committed seed 1, also met on
seed 2, 3, 4)`). Figures in MHz, with setup slack and then hold slack in ns:

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 122.88 | 134.34 (0.694, 0.408) | 130.46 (0.473, 0.327) | 129.85 (0.437, 0.327) | 126.66 (0.243, 0.408) |
| clk_est | 92.17 | 117.58 (2.345, 0.408) | 112.79 (1.984, 0.408) | 112.91 (1.993, 0.408) | 111.45 (1.877, 0.408) |
| clk_mem | 100.00 | 122.12 (1.811, 0.408) | 114.01 (1.229, 0.408) | 118.95 (1.593, 0.408) | 112.36 (1.100, 0.408) |
| clk_link | 122.94 | 167.90 (2.178, 0.409) | 144.45 (1.211, 0.408) | 143.10 (1.146, 0.408) | 155.69 (1.711, 0.409) |
| RWDS capture | 100.00 | 286.86 (6.514, 0.490) | 252.78 (6.044, 0.541) | 337.38 (7.036, 0.666) | 279.80 (6.426, 0.490) |
| clk_adc_a | 122.90 | 128.49 (0.354, 0.408) | 135.63 (0.764, 0.408) | 131.79 (0.549, 0.408) | 125.13 (0.145, 0.408) |
| clk_adc_b | 122.90 | 147.43 (1.354, 0.408) | 144.43 (1.213, 0.408) | 141.32 (1.061, 0.408) | 144.78 (1.230, 0.408) |
| clk_dp90 | 122.90 | 256.67 (4.241, 0.408) | 290.28 (4.692, 0.408) | 321.54 (5.027, 0.408) | 279.72 (4.562, 0.408) |
| clk_reg | 50.00 | 106.52 (10.612, 0.408) | 99.83 (9.983, 0.408) | 97.80 (9.775, 0.408) | 103.23 (10.313, 0.408) |

Against the runs before it, router1 time and the committed seed's
`clk_dp` changed as given in the following table.

| Run | Router1 s, seeds 1 to 4 | clk_dp MHz (setup slack ns), seed 1 |
|---|---|---|
| 21 | 1,044, 3,852, 698, stopped at 90 minutes | 128.95 (0.383), clk_dp had no global route |
| 23 | 894, 692, not run, not run | 128.55 (0.359) |
| 24 | 676, 687, 665, 668 | 134.34 (0.694) |

`make crossings` passes (`crossings: 1227 routed arcs in 38 clock pairs, 0
faults`, `routed delays: pass, 0 faults`) once the table names the ADC
clocks as their DCCAs do (`clk_adc_a`, `clk_adc_b`), and `make detector`
passes on seed 1 (0.28 and 0.31 ns against 1.00 ns).

### I/O timing

`make io-timing` passes on the committed seed, and the same commands run
by hand pass on seeds 2 to 4. Figures in ns:

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| DQ pad to capture cell route | 0.863 to 1.832 | 0.955 to 1.752 | 0.898 to 1.851 | 0.893 to 2.001 |
| Strobe at the capture cells after its byte (1.05 to 4.20) | 1.721 to 2.690 | 1.801 to 2.598 | 1.702 to 2.655 | 1.552 to 2.660 |
| Output enable arrival at the pads (1.45) | 0.813 | 0.813 | 0.813 | 0.813 |
| SCLK and MISO routes (8.50) | 0.150 | 0.150 | 0.150 | 0.150 |
| CS_N and RESET_N arrival at their pads | 3.994 to 4.378 | 3.980 to 4.144 | 3.767 to 4.029 | 4.161 to 4.361 |
| IRQ_N register to pad route | 6.784 | 7.614 | 6.813 | 6.822 |

Against run 23 on seed 1, the SCLK and MISO routes fell from 14.28 to
0.15 ns and the strobe moved from 2.95 to 1.66 ns before its byte to 1.72
to 2.69 ns after it. The strobe figures still take the DELAYG as 2.5 ns and
the global insertion delay as 0 ns, neither of which nextpnr reports.

### Not run

The routed runs were made before the rebase onto commit eae2d74, whose RTL
changes (restart slots and estimator state of the datapath, the elastic
buffer, the handshake and the capture input) were synthesized afterwards
(48,831 LUT4, 58,381 flip-flops, netlist crossing check 1,789 arcs, 0
faults, `tb/run.sh short` 27 passed) but not placed or routed. The bitstream of seed 1
packs (`make bitstream`, 1,347,110 bytes). The reroutes of the cause
analysis are single runs of four placements.

## Release runs 25 and 26, stopped

Release run 25 started on commit 085353a, the first commit with every RTL
change of run 24's successors merged. A CI run of the same tree beside it
found `make pins` failing: the pin check did not follow a DDR output
through a BBPD pad buffer, which the HyperRAM pads now instantiate, and
reported the nine DQ and RWDS ODDRX1F cells as having no pad. The check was
corrected (commit 5b1bd3b) and run 25 was stopped.

Release run 26 ran on commit 5b1bd3b until its place-and-route stage had
finished, and was stopped with the suppression lanes still running. It
showed four faults of the release flow, none of the design:

| Check | Result on run 26 | Cause | Fix |
|---|---|---|---|
| `sim-gate` | netlist model did not build | Verilator rejects the pad model's test of T against z once T comes from a register (the HyperRAM output enables) | run-time copy of the pad model without that test (commit b5d861c), `gate_pattern` 1 passed on the same netlist |
| `sim-full` | 84 passed, 7 failed | the coverage lane's run of the carriers case wrote the same `build/top-model` folder as `sim-full`'s, which read an interleaved slot line | coverage runs write `build/coverage/top-model` (commit c9006a0) |
| `coverage` | front units failed | `tb_front_agc` read the slot dump as five words an output after the state word made it six, and compared the settled flag on the outputs that the datapath now clears around an NCO restart | six words an output, settled flag not compared on outputs F-2 to F+18 (commit c9006a0) |
| `model`, `model-bad` | not run | Debian's rumur was not installed on the build machine | installed |

Its place-and-route figures equal those of run 27 below, which was made
from the same netlist (same synthesis digest) with the same seeds.

## Release run 27 (commit c9006a0), release 1.0

`make release` ran on a clean clone of commit c9006a0 with `build/` empty
and an empty HOME. Synthesis gave 48,762 LUT4 and 58,515 flip-flops (run 24:
48,134 and 57,755). All four seeds placed and routed, router1 took 758, 735,
778 and 741 s, and all ten global clocks were routed on every seed. The
timing check fails, because `clk_dp` misses on every seed and `clk_adc_a`
on seeds 1 and 2:

```
seed 1 (committed): FAILS
    clk_dp setup fails (111.11 MHz against 122.88 MHz)
    clk_adc_a setup fails (122.88 MHz against 122.90 MHz)
seed 3 (other): FAILS
    clk_dp setup fails (108.71 MHz against 122.88 MHz)
timing: FAIL
```

Figures in MHz, with setup slack and then hold slack in ns. Hold is met on
every clock of every seed.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 122.88 | 111.11 (-0.862, 0.327) | 100.66 (-1.796, 0.408) | 108.71 (-1.061, 0.408) | 98.45 (-2.019, 0.327) |
| clk_est | 92.17 | 114.90 (2.147, 0.408) | 106.07 (1.422, 0.408) | 108.92 (1.669, 0.408) | 100.70 (0.920, 0.408) |
| clk_mem | 100.00 | 112.82 (1.136, 0.408) | 112.87 (1.140, 0.408) | 125.61 (2.039, 0.408) | 106.81 (0.638, 0.408) |
| clk_link | 122.94 | 150.88 (1.506, 0.408) | 172.62 (2.341, 0.408) | 171.47 (2.302, 0.408) | 138.66 (0.922, 0.408) |
| RWDS capture | 100.00 | 325.52 (6.928, 0.490) | 246.91 (5.950, 0.653) | 296.38 (6.626, 0.496) | 300.48 (6.672, 0.541) |
| clk_adc_a | 122.90 | 122.88 (-0.001, 0.408) | 117.65 (-0.363, 0.408) | 136.72 (0.823, 0.408) | 134.44 (0.699, 0.408) |
| clk_adc_b | 122.90 | 152.84 (1.594, 0.408) | 152.60 (1.584, 0.408) | 142.90 (1.139, 0.408) | 152.58 (1.583, 0.408) |
| clk_dp90 | 122.90 | 263.71 (4.345, 0.408) | 274.88 (4.499, 0.408) | 285.47 (4.634, 0.408) | 283.37 (4.608, 0.408) |
| clk_reg | 50.00 | 103.70 (10.357, 0.408) | 103.54 (10.342, 0.408) | 105.52 (10.523, 0.408) | 108.64 (10.795, 0.408) |

The failing paths are short logic with long routes between cells that the
placer spread over the device:

| Seed | Clock | Path | Total ns | Route ns |
|---|---|---|---|---|
| 1 | clk_dp | AGC frame power of chain 4 through the 33-bit compare into `step_down_1` | 9.000 | 7.165 |
| 2 | clk_dp | link divider control, `sample_fall` (X88/Y8) to `fall_held` (X99/Y93), falling to rising edge | 4.967 | 4.572 |
| 3, 4 | clk_dp | report crossing's `src_busy` copy (X113/Y21) through the command crossing's valid into the capture input state (X99/Y78), four LUTs | 9.199, 10.157 | 8.264, 9.222 |
| 1, 2 | clk_adc_a | IDDRX1F of lane q[4] through six LUTs of the word alignment check into `align_stable` | 8.138, 8.500 | 6.558, 6.920 |

The `src_busy` copy has a single load, yet it was placed 58 rows from
it; why the placer put it there was not established. The link divider's sample register lies inside the columns and rows
kept for the HyperRAM read capture. Against run 24 these paths are new or
longer; the netlist gained the restart slots, the estimator state and its
crossing, the elastic buffer, handshake and capture input changes, the
HyperRAM set-up and the registered training lane. No fix of them was run.

The routed crossing check finds 1,320 routed arcs in 38 clock pairs with 0
faults, but fails on the link clocking figure:

```
  launch delay 0.639 to 1.597 ns over 38 arcs, detector toggle 1.045 to 3.959 ns
  detector to nearer threshold    -2.390 ns
routed delays: FAIL, 1 faults
```

The divider phase detector's toggle reaches its sample registers up to
3.96 ns after its edge, which leaves -2.39 ns to the nearer threshold.
The same divider control registers limit `clk_dp` on seed 2. The other checks:

| Check | Result |
|---|---|
| `pins` | 58 port bits placed, 0 faults |
| `detector` | pointer spread 0.29 ns (band A) and 0.33 ns (band B) against 1.00 ns, met |
| `io-timing` | SPI routes 0.150 ns against 8.500 ns, strobe 1.797 to 2.651 ns into 1.05 to 4.20 ns, DQ enables 0.813 ns against 1.450 ns, pass |
| `bitstream` | 1,361,532 bytes from seed 1 |
| `sim-full` | 95 passed, 0 failed |
| `sim-gate` | 1 passed, 0 failed |
| `sim-icarus` | 1 passed, 0 failed |
| `model`, `model-bad` | 2 passed, 7 passed |
| `coverage` | fails on eight coverage files of new cases that its sets did not list; with the sets corrected (commit fde47fc) the same data merges to 92.6 % of RTL lines, the top-level short set 92.0 % |
| `sim-suppression` | fails on carrier 5 alone (58.6 dB at 1.85 s); the 0 dB pair 63.3 dB, the +-20 dB pair 75.4 and 78.6 dB, as on commit dbc60a4 |
| `sim-suppression-bad` | fails as it must (7 of 7 carriers below 60 dB) |

The run took 85 minutes and ended `release: FAIL, 13 passed, 4 failed`.

The placement picture `placement-seed1.png` now shows seed 1 of this run.

## Run 28 (commit 924c311, static placer, seeds 1 to 4)

The failing paths of release run 27 were each fixed at their cause: the AGC
step decision compares by carry out only (Yosys had built `>` and `<=` from
the carry chain and a 33-bit equality tree, eight LUT levels), the capture
input registers the report crossing's busy flag, the ADC alignment check
reads registered lane copies, the HyperRAM strobe word-valid flag is a
register, and the link detector's two samplers are fixed beside the link
logic. Synthesis gave 48,600 LUT4 and 58,779 flip-flops. Out of context at
163.4 MHz the AGC reached 174.2 MHz, the ADC capture 219.4 MHz and the
capture input 181.7 MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 122.88 | 121.57 (-0.088, 0.327) | 124.05 (0.077, 0.327) | 118.55 (-0.297, 0.408) | 123.92 (0.068, 0.408) |
| clk_est | 92.17 | 122.25 (2.670) | 104.80 (1.308) | 115.74 (2.210) | 123.55 (2.756) |
| clk_mem | 100.00 | 118.88 (1.588) | 126.60 (2.101) | 136.89 (2.695) | 139.74 (2.844) |
| clk_adc_a | 122.90 | 170.50 (2.272) | 152.88 (1.596) | 171.61 (2.310) | 179.95 (2.580) |

Figures in MHz with setup slack and, for clk_dp, hold slack in ns
(`flow/check_timing.py`); hold is met on every clock of every seed, and the
other clocks have at least 1.3 ns of setup slack. `clk_mem` and `clk_adc_a`
now have 1.6 ns or more on every seed (0.64 and -0.36 ns before). The link
detector margin went from -2.39 to +0.60 ns (toggle 0.88 to 0.97 ns) and the
routed crossing, detector and I/O timing checks pass on seed 1. `clk_dp`
still misses on seeds 1 and 3:

```
seed 1: capture report crossing busy copy (X61/Y33) -> src_busy LUT (X107/Y80) -> held CE   8.23 ns
seed 2: estimator entry FIFO full flag -> push -> LUT RAM write enable (45 cells)          8.06 ns
seed 3: ready_near -> 29-bit subtract -> 23-bit AND -> ready_bank                          8.44 ns
seed 4: AGC window -> rounding adder -> saturation -> operand selects -> DSP A             8.07 ns
```

The busy copy of seed 1 is a flop with a constant D and an asynchronous set.
It sat 46 columns and 47 rows from its only load. A count over the routed seed 1, by a script run by hand that
was not kept and whose metric was not recorded, found 434 flops more than 20 tiles and
143 more than 40 tiles from every cell they share a net of at most eight
loads with, against 38 LUTs more than 20 tiles away. The static placer had
stopped its global placement with 9.7 % LUT and 5.2 % flop overlap, and its
strict legalisation raised the wire length from 400,000 to 526,000, and
the annealing after it, 27 iterations at zero temperature, did not bring
those flops back.

## Run 29 (same netlist, HeAP placer, seeds 1 and 3)

Seeds 1 and 3 of the run 28 netlist were placed with `--placer heap`, whose
legaliser is aware of flop clock, reset and enable sets, and routed with
router1 as before.

| Seed | Placer | clk_dp MHz | clk_mem | clk_adc_a | clk_est | Flops > 20 tiles | > 40 tiles |
|---|---|---|---|---|---|---|---|
| 1 | static (run 28) | 121.57 | 118.88 | 170.50 | 122.25 | 434 | 143 |
| 1 | HeAP | 127.15 | 155.96 | 189.32 | 122.46 | 91 | 8 |
| 3 | static (run 28) | 118.55 | 136.89 | 171.61 | 115.74 | not counted | not counted |
| 3 | HeAP | 123.21 | 128.11 | 126.20 | 114.08 | 92 | 7 |

The flop counts of this table were taken by a script run by hand that was
not kept, and stand as history only.

HeAP took 608 to 636 s, its annealing 691 to 758 s and router1 961 to
1,270 s, against 554 s of placement (seed 1) and 690 to 760 s of router1 for
the static placer; both were run beside seven other jobs. The detector (0.33 and
0.34 ns spread) and I/O timing checks pass on HeAP seed 1. Its worst `clk_dp`
path runs from the AGC step flags through five priority selects into the
multiplier's B operand (7.86 ns), and that of seed 3 from the AGC window
through the rounding adder and four LUTs into the A operand. Both were
rewritten (one-hot step choice, saturation test beside the adder, registered
product select), each proved equal to the module before with Yosys
`equiv_induct`.

## Run 30 (same netlist, static placer with a flop refinement), failed

A pre-route script moved each flop more than four tiles from its neighbours
to the nearest free site that nextpnr's `isBelLocationValid` accepted. It
moved 1,999 to 2,084 of 4,425 to 4,827 such flops on the four seeds and
brought the largest gap from 102 to 107 tiles down to 21 to 30, but router1 then
stopped on every seed (`Failed to find a route for arc 32 of net
regs.read_pending_LUT4_C_Z`), so a site that the validity check accepts is
not always routable. The script was dropped and HeAP taken instead.

## Run 31 (RTL of commit 6917981, HeAP, seeds 1 to 4, with the static placer beside it)

The netlist adds the registered handshake busy flag and the two AGC
rewrites (48,538 LUT4, 58,835 flip-flops). Each seed was placed with HeAP
(`make pnr`, commit 7926049) and, beside it, with the static placer, eight
nextpnr jobs on the machine at once. `make timing crossings detector
io-timing` ran on the HeAP seeds.

| Seed | HeAP clk_dp MHz (setup, hold ns) | Static clk_dp MHz | HeAP router1 s | Static router1 s |
|---|---|---|---|---|
| 1 | 131.11 (0.511, 0.408) | 116.60 | 1,015 | 692 |
| 2 | 135.54 (0.760, 0.408) | 107.20 | 1,248 | 687 |
| 3 | 126.57 (0.237, 0.408) | 114.56 | 2,207 | 700 |
| 4 | 116.23 (-0.466, 0.327) | 125.17 | 1,605 | 748 |

```
seed 1 (committed): met
seed 2 (other): met
seed 3 (other): met
seed 4 (other): FAILS
    clk_dp setup fails (116.23 MHz against 122.88 MHz)
timing: pass (committed seed 1, also met on seed 2, 3)
```

On the HeAP seeds every other clock has 1.2 ns of setup slack or more
(clk_adc_a 144.30 MHz on seed 3 the least) and hold is met everywhere. The
crossing check passes on seed 1 (1,320 routed arcs, 0 faults, link detector
0.599 ns from its nearer threshold), as do the detector check (spread 0.28
and 0.26 ns) and the I/O timing check. Flops more than 20 tiles from their
neighbours numbered 194 and 103 on HeAP seeds 1 and 2 and 522 on static seed
1 (counted by a script that was not kept; history only), so the static placer scatters flops on this netlist too; its worst paths
start at such flops (the estimator feed's `started` flop 3.5 to 3.8 ns from
its logic on seeds 1 and 3, the link divider's `phase_ok` flop, whose D is a
constant, 93 columns from its enable logic on seed 2).

The cost is in routing. HeAP's placements took router1 17 to 37 minutes
against 11 to 12 for the static ones, and seed 3 spent most of its 37
minutes on the last 30,000 arcs (98 s for one batch of 1,000), the late
rip-up that the DSP ties had cured for the static placer. Each HeAP seed
took 51 to 70 minutes in all with eight jobs on the machine, inside the
90-minute stop but without much room. A HeAP run with the density limit
lowered from 0.9 to 0.8, started to test whether the congestion comes from
the denser placement, was stopped during placement to free the machine for
the release run, so that cause is not established.

Seed 4 misses on the AGC of chain 5: the window, the three-level test for the
largest window, the output saturation, a 2.57 ns route to the multiplier
block and two LUTs of the B operand select (8.60 ns). Its fix (the largest
window taken from the rounding adder's carry, and the B operand's other
choices kept behind a kept wire so that y reaches the block through one LUT)
was not made, because any change to the netlist moves every placement and
the release run had to use a netlist whose seeds had been seen.

## Release run 32 (commit 7926049), release 1.0

`make release` ran on a clean clone of commit 7926049 with `build/` empty
and an empty HOME, in 83 minutes, on the netlist of run 31. Synthesis gave
48,538 LUT4 and 58,835 flip-flops, and every seed reproduced its run 31
figures exactly. The run ended `release: FAIL, 16 passed, 1 failed`, the one
failure being the suppression check on carrier 5 (58.6 dB at 1.85 s, as on
every run since commit dbc60a4).

```
seed 1 (committed): met
seed 2 (other): met
seed 3 (other): met
seed 4 (other): FAILS
    clk_dp setup fails (116.23 MHz against 122.88 MHz)
timing: pass (committed seed 1, also met on seed 2, 3)
```

Figures in MHz, with setup slack and then hold slack in ns.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 122.88 | 131.11 (0.511, 0.408) | 135.54 (0.760, 0.408) | 126.57 (0.237, 0.408) | 116.23 (-0.466, 0.327) |
| clk_est | 92.17 | 123.87 (2.777, 0.408) | 129.74 (3.142, 0.408) | 129.63 (3.136, 0.408) | 120.90 (2.579, 0.408) |
| clk_mem | 100.00 | 135.74 (2.633, 0.408) | 138.62 (2.786, 0.408) | 132.19 (2.435, 0.408) | 139.26 (2.819, 0.408) |
| clk_link | 122.94 | 150.44 (1.487, 0.408) | 163.35 (2.012, 0.408) | 147.86 (1.371, 0.408) | 157.80 (1.797, 0.408) |
| RWDS capture | 100.00 | 325.52 (6.928, 0.448) | 338.07 (7.042, 0.496) | 319.28 (6.868, 0.681) | 378.64 (7.359, 0.683) |
| clk_adc_a | 122.90 | 182.92 (2.670, 0.408) | 189.57 (2.862, 0.408) | 144.30 (1.207, 0.408) | 161.47 (1.944, 0.408) |
| clk_adc_b | 122.90 | 175.75 (2.447, 0.408) | 186.29 (2.769, 0.408) | 188.39 (2.829, 0.408) | 177.24 (2.495, 0.408) |
| clk_dp90 | 122.90 | 300.03 (4.804, 0.408) | 279.02 (4.553, 0.408) | 279.41 (4.558, 0.408) | 301.20 (4.817, 0.408) |
| clk_reg | 50.00 | 122.22 (11.818, 0.408) | 118.72 (11.577, 0.408) | 117.79 (11.510, 0.408) | 118.34 (11.550, 0.408) |

Router1 took 1,014, 1,165, 1,873 and 1,535 s, and the place and route stage
64 minutes for the four seeds side by side with the simulation lanes running.
Against release run 27 the change is:

| Check | Release run 27 (c9006a0) | Release run 32 (7926049) |
|---|---|---|
| timing | FAIL, clk_dp 98.45 to 111.11 MHz, clk_adc_a 117.65 MHz | pass, clk_dp 131.11, 135.54, 126.57 (seed 4 116.23) MHz |
| crossings | FAIL, link detector -2.39 ns | pass, link detector 0.599 ns |
| clk_mem worst slack | 0.638 ns | 2.435 ns |
| coverage | FAIL (sets) | pass, 92.7 % (2,518 of 2,717 lines) |
| detector | 0.29 and 0.33 ns | 0.28 and 0.26 ns |
| io-timing | strobe 1.797 to 2.651 ns | strobe 1.751 to 2.478 ns |
| bitstream | 1,361,532 bytes | 1,354,852 bytes |
| sim-full, sim-gate, sim-icarus | 95, 1, 1 passed | 95, 1, 1 passed |

The other checks: pins 58 port bits placed with 0 faults, model 2 passed,
model-bad 7 passed, coverage-bad and sim-suppression-bad fail as they must.
Seed 4's failing path is given in run 31. Not run: the fifth FIR lane, and
any seed beyond the four.

The placement picture `placement-seed1.png` now shows seed 1 of this run.

## Run 33 (AGC boxes, seeds 1 to 4), failed in placement

On every seed of release run 32 the worst `clk_dp` path was the AGC's loop
through its multiplier: the product register, the window shift, the window
register, the saturation of y and the operand select back into the same
MULT18X18D. The AGC's cells were placed between the multiplier and the
output logic, 46 tiles from the block on chain 5 of seed 1 (median at X71/Y62
against the block at X53/Y34), so the loop carried 6 to 7 ns of route. The
RTL was changed so that y reaches both operands through one LUT (commit
aacff15), and `flow/floorplan.py` was given a box for each AGC, 12 columns
left and 4 right of its multiplier and 6 rows either side of its DSP row
(commit 6dad097).

HeAP stopped in its first analytical iteration on all four seeds:

```
ERROR: Unable to find legal placement for cell 'datapath.chain[5].agc.sample_q_TRELLIS_FF_Q_8'
of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

The same stop came on the 40-tap variant, where nextpnr allowed 36,623,767
attempts a cell, so a larger limit does not help. The boxes were dropped
(commit 0268130) and the cause was not pursued further.

## Run 34 (commit aacff15 RTL, HeAP, seeds 1 to 4)

The netlist of commit aacff15 (48,516 LUT4, 58,851 flip-flops) was placed and
routed without the boxes (`make pnr`, the flow of commit 0268130), four seeds
side by side with six other nextpnr jobs on the machine, and `make timing
crossings detector io-timing` ran on the result.

```
seed 1 (committed): met
seed 2 (other): met
seed 3 (other): met
seed 4 (other): met
timing: pass (committed seed 1, also met on seed 2, 3, 4)
```

| Seed | clk_dp MHz (setup, hold ns) | Release run 32 | Router1 s | Worst clk_dp path |
|---|---|---|---|---|
| 1 | 131.15 (0.513, 0.408) | 131.11 | 1,280 | chain 5 AGC window to A operand, 7.62 ns |
| 2 | 130.87 (0.497, 0.408) | 135.54 | 1,519 | chain 3 AGC product to window fit flag, 7.64 ns |
| 3 | 125.05 (0.141, 0.408) | 126.57 | 929 | chain 3 FIR slot to coefficient register reset, 8.00 ns |
| 4 | 131.20 (0.516, 0.327) | 116.23 | 1,248 | chain 5 AGC step choice to B operand, 7.62 ns |

Every other clock keeps 0.74 ns of setup slack or more (clk_link on seed 2)
and hold is met on every clock of every seed. The crossing check passes on
seed 1 (1,319 routed arcs, 0 faults, link detector 0.237 ns from its nearer
threshold), as do the detector check (spread 0.35 and 0.31 ns) and the I/O
timing check (strobe 1.778 to 2.701 ns in its 1.05 to 4.20 ns window). Seed 4
now meets, and the worst paths still lie mostly in route (6.3 to 6.6 ns of
7.6 to 8.0 ns). Router1 took 15 to 25 minutes, still above the 11 to 13
minutes of the static placements.

## Run 35 (run 34's placements, reset driver moved before routing)

Router1 still took 15 to 25 minutes on run 34. Congestion is not the cause:
the HeAP and static placements of release run 32 use about the same wire
(360,000 to 364,000 segments) and have about 2,000 full tiles each. Seed 3
of release run 32 was routed again on its own placement with router1's
debug output, and 60 % of the 315 million wires that it searched went to one
net, `rst_reg`, the register-domain reset (1,186 LSR loads in the SPI
interface, the register file and the crossings). Its arcs were routed
21,190 times, 18 times their number, and ripped wires were V02, V06, H02 and
LSR wires in X72 to X79, Y32 to Y63, where it crosses the datapath columns.
HeAP had left its driver 16, 74, 67 and 62 tiles from the median of its
loads on seeds 1 to 4 (static placer 19 to 24). Routed alone on seed 3's
placement:

| Seed 3 of release run 32, routed alone | Router1 |
|---|---|
| as placed | more than 2,051 s (stopped with 9,513 arcs left) |
| `rst_reg` disconnected | 730 s |
| driver moved beside its loads | 736 s |

`flow/reset_drivers.py` now moves the driver of every net with 500 or more
LSR loads to the free flip-flop site nearest their median before routing
(commit b0b5cb5). Routed with it on the placements of run 34 (netlist of
commit aacff15, the same final wire length on every seed):

| Seed | Driver | Router1, run 34 | Router1, run 35 | clk_dp MHz (setup ns) | Worst hold ns |
|---|---|---|---|---|---|
| 1 | kept, no legal site within the 24 tiles then searched | 1,280 s | 1,157 s | 131.15 (0.513) | 0.408 |
| 2 | X27/Y26 to X70/Y39 | 1,519 s | 797 s | 130.58 (0.480) | 0.408 |
| 3 | X20/Y31 to X75/Y35 | 929 s | 774 s | 126.07 (0.206) | 0.327 |
| 4 | X37/Y28 to X60/Y38 | 1,248 s | 700 s | 127.32 (0.284) | 0.408 |

Every clock met with hold on all four seeds (`timing: pass (committed seed
1, also met on seed 2, 3, 4)`), and the crossing check found 0 faults on
seed 2. The committed script searches any site that gains more than 8
tiles. On seed 1 of run 34 it moved the driver from X31/Y27 to X54/Y35,
30 tiles from the median, and routed alone that took 870 s.

Not run or not shown: seed 1 through full place and route with the
committed script (the release run below does it), the detector and I/O
timing checks, and crossings on seeds other than 2. Runs routed alone lose
the PLL clock constraints and compare only with each other. Seed 4's clk_dp
fell from 131.20 to 127.32 MHz on the same placement, and router variation
was not separated from the move. The move lengthens the last hop of the
register-domain reset synchronizer (45 to 55 tiles), which clk_reg times
with 11 ns of slack or more but which no check bounds. Late rip-up of 175 to
238 s remains on register nets (`cfg_nco_freq`, `bus_wdata`), because HeAP
still places the register domain in the datapath core. `rst_mem` (385 loads)
and the ground-net driver are not moved. A density limit of 0.8 was not
tried, because the data did not point at density.

## Release run 36 (commit fe88db2), release 1.0

`make release` ran on a clean clone of commit fe88db2 with `build/` empty and
an empty HOME. The netlist is that of run 34 (48,516 LUT4, 58,851
flip-flops), and every seed reproduced run 34's placement, so the routing is
that of run 35 with the committed reset driver script. The place and route
stage took 45 minutes for the four seeds side by side, with the simulation
lanes and four seeds of run 37 beside them.

```
reset_drivers: rst_reg driver adc_a.result_crossing.dst_rst_TRELLIS_FF_Q moved from
X31/Y27/SLICED.FF0 to X54/Y35/SLICEA.FF0, 1186 loads, median X72/Y47      (seed 1)
seed 1 (committed): met
seed 2 (other): met
seed 3 (other): met
seed 4 (other): met
timing: pass (committed seed 1, also met on seed 2, 3, 4)
```

Figures in MHz, with setup slack and then hold slack in ns.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 122.88 | 133.42 (0.643, 0.408) | 130.58 (0.480, 0.408) | 126.07 (0.206, 0.327) | 127.32 (0.284, 0.408) |
| clk_est | 92.17 | 131.49 (3.245, 0.408) | 130.68 (3.198, 0.408) | 126.49 (2.944, 0.408) | 117.10 (2.310, 0.408) |
| clk_mem | 100.00 | 153.02 (3.465, 0.408) | 140.31 (2.873, 0.408) | 146.69 (3.183, 0.408) | 136.52 (2.675, 0.408) |
| clk_link | 122.94 | 146.03 (1.286, 0.408) | 146.09 (1.289, 0.409) | 154.39 (1.657, 0.408) | 148.08 (1.381, 0.408) |
| RWDS capture | 100.00 | 362.58 (7.242, 0.541) | 336.25 (7.026, 0.511) | 352.86 (7.166, 0.673) | 324.89 (6.922, 0.664) |
| clk_adc_a | 122.90 | 161.42 (1.942, 0.408) | 186.57 (2.777, 0.408) | 180.57 (2.599, 0.408) | 184.37 (2.713, 0.408) |
| clk_adc_b | 122.90 | 184.57 (2.719, 0.408) | 173.79 (2.383, 0.408) | 172.09 (2.326, 0.408) | 180.70 (2.603, 0.408) |
| clk_dp90 | 122.90 | 301.11 (4.816, 0.408) | 288.18 (4.667, 0.408) | 277.09 (4.528, 0.408) | 297.35 (4.774, 0.408) |
| clk_reg | 50.00 | 111.71 (11.048, 0.408) | 118.26 (11.544, 0.408) | 125.77 (12.049, 0.408) | 121.83 (11.792, 0.408) |

Router1 took 835, 743, 711 and 790 s. Against release run 32 the change is:

| Check | Release run 32 (7926049) | Release run 36 (fe88db2) |
|---|---|---|
| timing | pass, seed 4 misses clk_dp (116.23 MHz) | pass on all four seeds, clk_dp 126.07 to 133.42 MHz |
| clk_dp setup slack, four seeds | -0.466 to 0.760 ns | 0.206 to 0.643 ns |
| router1 | 1,014 to 1,873 s | 711 to 835 s |
| place and route stage | 64 minutes | 45 minutes |
| crossings | 1,320 arcs, 0 faults, link detector 0.599 ns | 1,319 arcs, 0 faults, link detector 0.237 ns |
| gearing reset arcs | 0.717 to 1.150 ns | 0.717 to 1.295 ns, against 8.14 ns |
| detector | 0.28 and 0.26 ns | 0.35 and 0.30 ns |
| io-timing | strobe 1.751 to 2.478 ns | strobe 1.485 to 2.701 ns, in 1.05 to 4.20 ns |
| coverage | 92.7 % (2,518 of 2,717) | 92.7 % (2,517 of 2,716) |
| bitstream | 1,354,852 bytes | 1,353,798 bytes |

The other checks: pins 58 port bits placed with 0 faults, sim-full 95
passed, sim-gate and sim-icarus 1 passed each, model 2 passed, model-bad 7
passed, and coverage-bad and sim-suppression-bad fail as they must. The link
divider detector keeps 0.237 ns to its nearer threshold, against 0.599 ns on
release run 32, under the assumptions of the clock plan. Seed 1 of this run
is the first full run of the committed reset driver script on that seed.

## Run 37 (fifth FIR lane, RTL of commit fe88db2, seeds 1 to 4)

`make fifth-lane SEEDS="1 2 3 4"` built the design with a 40-tap channel
filter, five product lanes a chain, beside release run 36 (49,673 LUT4,
60,331 flip-flops, 70 DP16KD, 104 MULT18X18D). Seed 2 stopped in placement:

```
ERROR: Unable to find legal placement for cell 'capture.pins.first_byte_TRELLIS_FF_Q_7'
of type 'TRELLIS_FF' after 36623768 attempts
```

The stage's failure stopped the target before its timing check, so the SDF
and `flow/check_timing.py` steps of the target were run by hand on the three
routed seeds. The target now runs the check after a failed seed.

| Seed | clk_dp MHz (setup, hold ns) | Router1 s | Worst clk_dp path |
|---|---|---|---|
| 1 | 129.05 (0.389, 0.408) | 692 | chain 5 AGC step choice to B operand, 7.75 ns |
| 2 | no placement | | |
| 3 | 123.98 (0.072, 0.408) | 808 | chain 5 AGC window to B operand, 8.07 ns |
| 4 | 124.60 (0.112, 0.408) | 998 | datapath `ready_hold` to `ready_bank`, 8.03 ns |

Every other clock of seeds 1, 3 and 4 keeps 1.88 ns of setup slack or more
(clk_link) and hold is met everywhere. `check_timing.py` ends `timing: FAIL`,
because seed 2 has no report. The fifth lane therefore fits on three of four
seeds with 0.07 to 0.39 ns to spare, and none of its worst paths lies in the
filter. Without the reset driver script (hand runs on the netlist of the
same RTL) seeds 1, 3, 4 and 5 reached 131.23, 126.68, 127.10 and 124.44 MHz,
and seed 2 stopped in the same way, so the read capture region, which lies
above chain 2's DSP blocks, is the limit of the 40-tap build on that seed.

## Run 38 (fifth FIR lane, chain 2's DSP blocks in row Y58, seeds 1 to 4)

Run 37 stopped on seed 2 because HeAP found no legal site for a read
capture flop. The read capture region (rows Y2 to Y8, X67 to X89) binds only
its own cells, and chain 2's DSP blocks at X69, X78 and X87 of row Y10 lay
directly below it, so chain 2's logic filled the region's slices. The plan
now gives chain 2 the same columns of row Y58, which no other chain and
neither estimator uses (`flow/dsp_plan.py`, Floorplan section 3.1).
`make fifth-lane SEEDS="1 2 3 4" PNR_JOBS=4` (a target removed since, when the
five lanes became the product) then ran on the same RTL and the same netlist
as run 37 (49,673 LUT4, 60,331 flip-flops, 70 DP16KD, 104
MULT18X18D), with the OOC runs below and one synthesis beside it. Every seed
was placed and routed, and the place and route stage took 17 minutes by the
file times.

```
floorplan: datapath.chain[2].front.decimator.fir.lane[4].used.multiplier.multiplier -> X83/Y58/MULT18_5
io_placement: 56 read capture cells kept in X67 to X89, Y2 to Y8
ERROR: Max frequency for clock            '$glbnet$clk_dp': 122.79 MHz (FAIL at 122.88 MHz)   (seed 4)
seed 4: nextpnr exited 1
seed 1 (committed): met
seed 2 (other): met
seed 3 (other): met
seed 4 (other): FAILS
    clk_dp setup fails (122.79 MHz against 122.88 MHz)
timing: pass (committed seed 1, also met on seed 2, 3)
```

Figures in MHz, with setup slack and then hold slack in ns, from
`flow/check_timing.py` of the target.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 122.88 | 135.52 (0.759, 0.327) | 131.98 (0.561, 0.408) | 126.55 (0.236, 0.327) | 122.79 (-0.006, 0.327) |
| clk_est | 92.17 | 133.96 (3.385, 0.408) | 124.46 (2.815, 0.408) | 136.13 (3.504, 0.408) | 134.37 (3.408, 0.408) |
| clk_mem | 100.00 | 137.91 (2.749, 0.408) | 136.05 (2.650, 0.408) | 142.11 (2.963, 0.408) | 138.75 (2.793, 0.408) |
| clk_link | 122.94 | 157.63 (1.790, 0.408) | 159.57 (1.867, 0.408) | 158.93 (1.842, 0.408) | 155.79 (1.715, 0.408) |
| RWDS capture | 100.00 | 359.71 (7.220, 0.488) | 372.58 (7.316, 0.490) | 373.97 (7.326, 0.682) | 359.97 (7.222, 0.541) |
| clk_adc_a | 122.90 | 179.50 (2.566, 0.408) | 186.50 (2.775, 0.408) | 176.06 (2.457, 0.408) | 196.16 (3.039, 0.408) |
| clk_adc_b | 122.90 | 187.44 (2.802, 0.408) | 189.36 (2.856, 0.408) | 175.72 (2.446, 0.408) | 195.16 (3.013, 0.408) |
| clk_dp90 | 122.90 | 308.26 (4.893, 0.408) | 297.62 (4.777, 0.408) | 296.91 (4.769, 0.408) | 274.35 (4.492, 0.408) |
| clk_reg | 50.00 | 113.73 (11.207, 0.408) | 111.51 (11.032, 0.408) | 104.50 (10.431, 0.408) | 114.92 (11.298, 0.408) |

The worst `clk_dp` path of each seed, from the critical path report of its
log, is given below. None lies in the filter.

| Seed | Router1 s | HeAP s | Worst clk_dp path (start to end) | Delay, of it route |
|---|---|---|---|---|
| 1 | 339 | 208 | `datapath.ready_hold.q` to `datapath.state_byte[4].restart` | 7.38 ns, 4.78 ns |
| 2 | 316 | 217 | `datapath.band_estimator[0].feed.bank_state_from` to `datapath.ready_bank[0]` | 7.58 ns, 5.04 ns |
| 3 | 339 | 189 | `datapath.chain[2].agc.window` to `datapath.chain[2].agc.multiplier` (A17) | 7.90 ns, 6.39 ns |
| 4 | 327 | 224 | `datapath.band_estimator[1].feed.bank_state_from` to `datapath.state_byte[4].restart` | 8.14 ns, 5.66 ns |

Against run 37 the change is:

| Figure | Run 37 (chain 2 at Y10) | Run 38 (chain 2 at Y58) |
|---|---|---|
| seeds placed | 1, 3, 4 (seed 2 stopped in legalisation) | all four |
| clk_dp, seeds 1 to 4 | 129.05, none, 123.98, 124.60 MHz | 135.52, 131.98, 126.55, 122.79 MHz |
| clk_dp setup slack | 0.389, none, 0.072, 0.112 ns | 0.759, 0.561, 0.236, -0.006 ns |
| other clocks, least setup slack | 1.88 ns (clk_link) | 1.715 ns (clk_link, seed 4) |
| worst hold slack | met everywhere | 0.327 ns (clk_dp) |
| router1 | 692, none, 808, 998 s | 339, 316, 339, 327 s |
| `check_timing.py` | FAIL (seed 2 has no report) | pass, seed 4 misses clk_dp by 6 ps |

Seed 4 misses `clk_dp` by 6 ps on a path from estimator 1's feed to the
datapath's `state_byte[4].restart`, and seed 3's worst path is chain 2's
own AGC loop, whose multiplier now sits at X92/Y58, with 6.39 ns of its
7.90 ns in route. The 40-tap build therefore meets every clock on three of
four seeds, the committed seed among them, and its `clk_dp` margin stays
thin. Run 37 ran beside release run 36 and this run beside one synthesis and
the OOC runs, so the router1 times of the two runs were not taken under the
same load and are not compared further.

The move does not keep other logic out of the region. In the routed netlist
of every seed, 1,774 to 1,805 logic and register cells lie in X67 to X89, Y2
to Y8, of which 68 to 86 belong to the capture and the rest mostly to chain 1
(580 to 1,180) and to the datapath's common logic (470 to 1,068), counted
from the `NEXTPNR_BEL` attributes by a script that is not kept (these counts
stand as history; `make placement-figures` now gives the box's used SLICE
sites and its cells by unit for every routed seed). The seed 2
stop was not reproduced, but a placement that fills the region can still
stop HeAP.

The crossing, detector and I/O timing checks were not run on this build,
and the run was not repeated with chain 2 at Y10 on the same load to
separate the move from placement noise.

### The five-lane decimator alone

`make ooc UNIT=rfe_decimator MHZ=163.4 RTL_LIST=build/fifth-lane/rtl_files.f`
placed and routed the decimator with the 40-tap coefficients of the build
above (static placer, nextpnr's default seed), and nextpnr was run again by
hand on the same netlist with `--seed 2`. The carrier front
(`rfe_carrier_front`) was run in the same two ways. Yosys gave the decimator 418 LUT4,
610 CCU2C, 2,230 flip-flops, 5 DP16KD and 5 MULT18X18D.

| Unit | Seed | clk_dp against 163.40 MHz | Worst path |
|---|---|---|---|
| `rfe_decimator` | default | 183.05 MHz, met | lane 2 delay-line DP16KD (DOB15) to its `word` register, 5.46 ns |
| `rfe_decimator` | 2 | 181.46 MHz, met | lane 3 delay-line DP16KD (DOB3) to its `word` register, 5.51 ns |
| `rfe_carrier_front` | default | 181.88 MHz, met | lane 2 delay-line DP16KD (DOB14) to its `word` register, 5.50 ns |
| `rfe_carrier_front` | 2 | 179.95 MHz, met | lane 2 delay-line DP16KD (DOB9) to its `word` register, 5.56 ns |

Every worst path is a delay-line block RAM's unregistered output (4.26 ns
clock to output) through one LUT into the lane's word register. The two
seeds of each unit ran one after the other, not side by side.

The five-lane filter with its coefficient ROM in block RAM was timed the same
way from a scratch checkout whose RTL equals that of commit 8967446, with `make ooc` on
the default seed and nextpnr by hand with `--seed 2`, again one seed after
the other. Yosys gave its decimator 404 LUT4, 592 CCU2C, 2,237
flip-flops, 6 DP16KD and 5 MULT18X18D.

| Unit | Seed | clk_dp against 163.40 MHz | Worst path |
|---|---|---|---|
| `rfe_decimator` | default | 181.72 MHz, met | coefficient ROM (DOB3) to lane 2's `coef` register, 5.50 ns |
| `rfe_decimator` | 2 | 177.62 MHz, met | coefficient ROM (DOA2) to lane 3's `coef` register, 5.63 ns |
| `rfe_carrier_front` | default | 172.50 MHz, met | lane 0 delay-line DP16KD (DOB7) to its `word` register, 5.80 ns |
| `rfe_carrier_front` | 2 | 180.25 MHz, met | lane 0 delay-line DP16KD (DOB5) to its `word` register, 5.55 ns |

The ROM's output goes straight to the lane's coefficient registers, so the
ROM read now sets the decimator's worst path, with 4.10 to 4.26 ns of it in
the block RAM's clock to output. The full device was not placed and routed
with this RTL.

## Run 39 (five-lane product with the coefficient ROM, chain 2 at Y58, seeds 1 to 4)

After the five-lane filter with its coefficient ROM became the product,
`make timing SEEDS="1 2 3 4" PNR_JOBS=4` ran on the RTL of commit 8967446
with the DSP plan of run 38 (49,396 LUT4, 60,387 flip-flops, 78 DP16KD, 104
MULT18X18D), beside a synthesis of the release tree and `make budget`. Every seed was
placed and routed, in 21 minutes from the netlist to the last report.

```
floorplan: datapath.chain[2].front.decimator.fir.lane[0].multiplier.multiplier -> X74/Y58/MULT18_5
seed 2: nextpnr exited 1
seed 4: nextpnr exited 1
seed 1 (committed): met
seed 2 (other): FAILS
    clk_dp setup fails (122.20 MHz against 122.88 MHz)
seed 3 (other): met
seed 4 (other): FAILS
    clk_dp setup fails (120.50 MHz against 122.88 MHz)
timing: pass (committed seed 1, also met on seed 3)
```

Figures in MHz, with setup slack and then hold slack in ns, from
`flow/check_timing.py`.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 122.88 | 124.72 (0.120, 0.327) | 122.20 (-0.045, 0.408) | 133.37 (0.640, 0.408) | 120.50 (-0.161, 0.408) |
| clk_est | 92.17 | 137.21 (3.562, 0.408) | 140.08 (3.711, 0.408) | 132.64 (3.311, 0.408) | 138.20 (3.614, 0.408) |
| clk_mem | 100.00 | 120.45 (1.698, 0.408) | 135.24 (2.606, 0.408) | 131.87 (2.417, 0.408) | 145.48 (3.126, 0.408) |
| clk_link | 122.94 | 144.63 (1.220, 0.408) | 154.73 (1.671, 0.408) | 139.74 (0.978, 0.409) | 150.65 (1.496, 0.408) |
| RWDS capture | 100.00 | 379.22 (7.363, 0.511) | 367.11 (7.276, 0.541) | 354.23 (7.177, 0.655) | 356.89 (7.198, 0.452) |
| clk_adc_a | 122.90 | 189.32 (2.855, 0.408) | 179.15 (2.555, 0.408) | 193.20 (2.961, 0.408) | 179.28 (2.559, 0.408) |
| clk_adc_b | 122.90 | 170.74 (2.280, 0.408) | 174.67 (2.412, 0.408) | 187.30 (2.798, 0.408) | 180.28 (2.590, 0.408) |
| clk_dp90 | 122.90 | 312.50 (4.937, 0.408) | 300.48 (4.809, 0.408) | 281.14 (4.580, 0.408) | 317.86 (4.991, 0.408) |
| clk_reg | 50.00 | 106.10 (10.575, 0.408) | 111.86 (11.060, 0.408) | 111.01 (10.992, 0.408) | 109.69 (10.883, 0.408) |

| Seed | Router1 s | HeAP s | Worst clk_dp path (start to end) | Delay, of it route |
|---|---|---|---|---|
| 1 | 362 | 238 | `datapath.band_estimator[1].feed.bank_state_from` to `datapath.ready_bank[1]` | 8.02 ns, 5.46 ns |
| 2 | 393 | 325 | `datapath.chain[4].agc.multiplier` (P22) to `datapath.chain[4].agc.window_fits` | 8.18 ns, 6.16 ns |
| 3 | 363 | 233 | `datapath.chain[6].agc.window` to `datapath.chain[6].agc.multiplier` (A15) | 7.50 ns, 5.98 ns |
| 4 | 363 | 355 | `datapath.band_estimator[1].feed.bank_state_from` to `datapath.ready_bank[1]` | 8.30 ns, 5.82 ns |

Against run 38, the trial build on the same plan, the change is:

| Figure | Run 38 (trial build, logic coefficients) | Run 39 (product, coefficient ROM) |
|---|---|---|
| seeds placed | all four | all four |
| clk_dp, seeds 1 to 4 | 135.52, 131.98, 126.55, 122.79 MHz | 124.72, 122.20, 133.37, 120.50 MHz |
| seeds meeting every clock | 1, 2, 3 | 1, 3 |
| least setup slack of the other clocks | 1.715 ns (clk_link) | 0.978 ns (clk_link, seed 3) |
| router1 | 316 to 339 s | 362 to 393 s |

The 40-tap product places on all four seeds with chain 2 at Y58, so the
read capture region no longer stops HeAP on these seeds, but `clk_dp` is
met on two of four. The worst paths are the same two as before, the
datapath's `ready_bank[1]` from estimator 1's feed and the AGC loop through
its multiplier, with 5.5 to 6.2 ns of route, and none lies in the filter. The
committed seed keeps 0.120 ns. The target's timing check passes because it
asks for the committed seed and one other.

As on run 38, 1,762 to 1,843 cells lie in the read capture region on every
seed, 67 to 102 of them the capture's own and most of the rest chain 1 and
the datapath's common logic (counted from `NEXTPNR_BEL` by a script that is
not kept). The crossing, detector, I/O timing and bitstream checks were not
run on this build.

The same netlist was then placed and routed by hand with chain 2 back at
Y10 (`flow/pnr.sh` on seeds 1 to 4 side by side, from a scratch checkout
with that one line of `flow/dsp_plan.py` changed and not committed), and its
SDF was written and `flow/check_timing.py` run as `make timing` does. Every
seed placed there too.

| Seed | clk_dp, chain 2 at Y10 (hand run) | clk_dp, chain 2 at Y58 (run 39) |
|---|---|---|
| 1 | 123.17 MHz (0.019 ns), HeAP 320 s, router1 368 s | 124.72 MHz (0.120 ns), HeAP 238 s, router1 362 s |
| 2 | 129.07 MHz (0.390 ns), HeAP 288 s, router1 447 s | 122.20 MHz (-0.045 ns), HeAP 325 s, router1 393 s |
| 3 | 122.50 MHz (-0.025 ns), HeAP 426 s, router1 401 s | 133.37 MHz (0.640 ns), HeAP 233 s, router1 363 s |
| 4 | 135.78 MHz (0.773 ns), HeAP 291 s, router1 419 s | 120.50 MHz (-0.161 ns), HeAP 355 s, router1 363 s |

The hand run ends `timing: pass (committed seed 1, also met on seed 2, 4)`,
with hold met everywhere (0.327 ns at least) and every other clock 1.566 ns
of setup slack or more. With chain 2 at Y10 it holds 170 to 275 cells in the
read capture region, and the region's total (1,667 to 1,765 cells) is about
that of run 39. On the product netlist the move therefore neither decides
whether HeAP places nor improves `clk_dp`, which spreads over the same range
with either plan. It removes chain 2 from the region, which was the cause of
the stop on the trial build.

## Run 40 (40-tap product with the retimed AGC, bank window, register reset tree and strobe calibration, seeds 1 to 4)

The five-lane filter, the AGC loop that takes its frame decision a cycle
before the next strobe, the bank window that compares registered copies of
the index with two borrows, the register reset tree and the calibrating
HyperRAM capture were put together and run with `make timing SEEDS="1 2 3 4"
PNR_JOBS=4`. The RTL is that of commit c7b00eb without the clear of MEM_ID
when the calibration starts, which came after the synthesis (50,048 LUT4,
60,884 flip-flops, 78 DP16KD, 104 MULT18X18D). All four seeds were placed
and routed, router1 taking 400.56, 376.12, 394.46 and 384.10 s, and no
driver was moved before routing.

```
seed 1 (committed): met
seed 2 (other): met
seed 3 (other): met
seed 4 (other): met
timing: pass (committed seed 1, also met on seed 2, 3, 4)
```

Figures in MHz, with setup slack and then hold slack in ns, from
`flow/check_timing.py`.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 122.88 | 135.35 (0.750, 0.327) | 133.83 (0.666, 0.327) | 137.53 (0.867, 0.408) | 137.68 (0.875, 0.327) |
| clk_est | 92.17 | 137.68 (3.587, 0.408) | 141.12 (3.764, 0.408) | 133.16 (3.340, 0.408) | 132.71 (3.315, 0.408) |
| clk_mem | 100.00 | 125.27 (2.017, 0.408) | 111.21 (1.008, 0.408) | 119.79 (1.652, 0.408) | 122.32 (1.825, 0.408) |
| clk_link | 122.94 | 156.49 (1.744, 0.408) | 162.23 (1.970, 0.408) | 164.91 (2.070, 0.408) | 161.55 (1.944, 0.408) |
| RWDS capture | 100.00 | 356.38 (7.194, 0.520) | 354.99 (7.183, 0.490) | 331.90 (6.987, 0.452) | 353.11 (7.168, 0.505) |
| clk_adc_a | 122.90 | 172.00 (2.323, 0.408) | 178.41 (2.532, 0.408) | 167.11 (2.153, 0.408) | 178.22 (2.526, 0.408) |
| clk_adc_b | 122.90 | 173.73 (2.381, 0.408) | 171.20 (2.296, 0.408) | 164.23 (2.048, 0.408) | 174.40 (2.403, 0.408) |
| clk_dp90 | 122.90 | 276.55 (4.521, 0.408) | 284.41 (4.621, 0.408) | 308.93 (4.900, 0.408) | 277.01 (4.527, 0.408) |
| clk_reg | 50.00 | 105.69 (10.538, 0.408) | 107.76 (10.720, 0.408) | 111.37 (11.021, 0.408) | 107.20 (10.672, 0.408) |

The worst `clk_dp` path of each seed is given below, from nextpnr's
critical path report.

| Seed | Worst clk_dp path (start to end) | Logic, route |
|---|---|---|
| 1 | `link_slot_copy` to `link.write_side.off_phase_seen` | 2.56 ns, 4.83 ns |
| 2 | `datapath.chain[4].agc.window` to the AGC multiplier's A input | 1.78 ns, 5.69 ns |
| 3 | `datapath.band_estimator[0].feed.boundary` to `bank_state_before` (clock enable) | 2.17 ns, 5.11 ns |
| 4 | `datapath.band_estimator[0].feed.boundary` to `bank_state` (clock enable) | 1.29 ns, 5.97 ns |

Against run 39, the same product before these changes:

| Figure | Run 39 | Run 40 |
|---|---|---|
| clk_dp, seeds 1 to 4 | 124.72, 122.20, 133.37, 120.50 MHz | 135.35, 133.83, 137.53, 137.68 MHz |
| seeds meeting every clock | 1, 3 | 1, 2, 3, 4 |
| least clk_dp setup slack | -0.161 ns | 0.666 ns |
| least setup slack of the other clocks | 0.978 ns (clk_link) | 1.008 ns (clk_mem, seed 2) |
| router1 | 362 to 393 s | 376 to 401 s |

The AGC loop and the bank window, the worst paths of run 39, no longer
limit three of the four seeds, and every seed keeps more than the 0.3 ns
aimed at. The paths that now lead have 4.8 to 6.0 ns of route over 1.3 to
2.6 ns of logic. The crossing, detector, I/O timing and bitstream checks
were not run on this build, because the release run followed on the
committed code.

## Release run 41 (commit 17792b0), release 2.0 candidate

`make release` ran on a clean clone of commit 17792b0 with `build/` empty
and an empty HOME, in 46 minutes, and ended `release: FAIL, 14 passed, 3
failed`. A first start on commit 90401e8 was stopped after 25 minutes,
because the suppression check with its window floors and tap figures was
not yet in it. Synthesis gave 50,029 LUT4 (59.8 %) and 60,884 flip-flops
(72.8 %), and router1 took 465.86, 490.74, 482.31 and 461.28 s.

```
timing: pass (committed seed 1, also met on seed 3, 4)
crossings: 1342 routed arcs in 38 clock pairs, 0 faults; routed delays: pass, 0 faults
sim-full: 103 passed, 1 failed
ERROR: coverage file build/coverage/data/tb_top_short/top_carriers_dp_phase.dat belongs to no set
FAIL: 1 of 7 carriers below 60 dB in a window after convergence
```

Figures in MHz, with setup slack and then hold slack in ns.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 122.88 | 127.76 (0.311, 0.408) | 121.86 (-0.068, 0.408) | 137.59 (0.870, 0.408) | 129.87 (0.438, 0.327) |
| clk_est | 92.17 | 120.60 (2.558, 0.408) | 129.48 (3.127, 0.408) | 132.43 (3.299, 0.408) | 136.24 (3.510, 0.408) |
| clk_mem | 100.00 | 115.30 (1.327, 0.408) | 140.41 (2.878, 0.408) | 133.80 (2.526, 0.408) | 123.55 (1.906, 0.408) |
| clk_link | 122.94 | 144.38 (1.208, 0.408) | 159.62 (1.869, 0.408) | 151.10 (1.516, 0.408) | 153.80 (1.632, 0.408) |
| RWDS capture | 100.00 | 366.03 (7.268, 0.448) | 331.56 (6.984, 0.655) | 318.27 (6.858, 0.448) | 320.10 (6.876, 0.489) |
| clk_adc_a | 122.90 | 182.98 (2.672, 0.408) | 179.73 (2.573, 0.408) | 177.75 (2.511, 0.408) | 183.39 (2.684, 0.408) |
| clk_adc_b | 122.90 | 190.08 (2.876, 0.408) | 174.22 (2.397, 0.408) | 178.22 (2.526, 0.408) | 190.08 (2.876, 0.408) |
| clk_dp90 | 122.90 | 318.57 (4.998, 0.408) | 274.73 (4.497, 0.408) | 272.18 (4.463, 0.408) | 295.25 (4.750, 0.408) |
| clk_reg | 50.00 | 112.60 (11.119, 0.408) | 103.04 (10.295, 0.408) | 106.48 (10.609, 0.408) | 117.27 (11.473, 0.408) |

The worst `clk_dp` path of each seed is given below.

| Seed | Worst clk_dp path (start to end) | Logic, route |
|---|---|---|
| 1 | `datapath.band_estimator[0].feed.boundary` to `bank_state_before` (clock enable) | 1.48 ns, 6.35 ns |
| 2 | `link.write_side.writing` through the FIFO's write logic back to its own clock enable | 0.75 ns, 7.45 ns |
| 3 | channel FIR delay line block RAM of chain 4 to its `word` register | 4.44 ns, 2.83 ns |
| 4 | `link.slot_fifo.wr_binary` to `full_flag` | 2.53 ns, 5.17 ns |

Seed 2 missed `clk_dp` by 0.068 ns. The `writing` flag of the link's write
side was set by `accept`, which it also gates, so it closed a loop through
the FIFO's write logic. Its D input is constant, so only its clock enable
and reset nets placed it, and HeAP left it 35 tiles from that logic. The
flag is now set by the opening slot of a frame alone, which is the same
function (Yosys equivalence of the module before and after, `make
prove-link-write`), and the loop is gone.

The three failures were these. `sim-full` fails on the planted fault
`top_carriers_dp_phase_clean_early`, which the top level cannot see (known
issue 15). `make coverage` measured 92.6 % of RTL lines but failed, because
the new case's data file was in none of its sets; the set was added.
`sim-suppression` fails on carrier 5's window at 59.7 dB against a floor of
59.7 dB, while every carrier passes the tap check (known issue 3).

## Release run 42 (commit 5817e77), stopped in placement

`make release` ran on a clean clone of commit 5817e77, which adds the link
write side change and the coverage set to release run 41. Seeds 1 and 4
stopped in HeAP's legalisation after about 15 minutes, and the run was
stopped by hand with seeds 2 and 3 still placing.

```
ERROR: Unable to find legal placement for cell 'capture.pins.first_byte_TRELLIS_FF_Q_7' of type 'TRELLIS_FF' after 57755995 attempts, check constraints and utilisation.
```

This is the stop of seed 2 of run 37, which moving chain 2's DSP blocks to
row Y58 did not remove: the read capture region binds only its members,
other logic fills its slices, and the legaliser then finds no site for a
capture flop. The 17 capture flops (`first_byte` and the strobe pointer)
are now fixed before placement, each to FF0 of a slice of its own beside
its pins (Floorplan, section 5.4). Placed again from the same netlist with
that change, seeds 1 and 4 passed legalisation in 410 and 189 s.

The disk of the build machine filled during this run (the suppression
lanes of several runs write about 8 GB each), and the folders of finished
runs were removed to free it. No check of this run reported a failure from
it, but the run was not used.

## Release run 43 (commit 27c0120), release 2.0

`make release` ran on a clean clone of commit 27c0120 with `build/` empty
and an empty HOME, in 47 minutes, and ended `release: FAIL, 14 passed, 3 failed`.
Synthesis gave 49,970 LUT4 (59.7 %) and 60,884 flip-flops (72.8 %). Every
seed was placed (strict legalisation 464.50, 646.60, 205.50 and 197.32 s)
and routed (router1 522.41, 408.79, 456.71 and 442.73 s).

```
seed 1 (committed): met
seed 2 (other): FAILS
    clk_dp setup fails (116.86 MHz against 122.88 MHz)
seed 3 (other): met
seed 4 (other): FAILS
    link.clk_link setup fails (117.98 MHz against 122.94 MHz)
timing: pass (committed seed 1, also met on seed 3)
HyperRAM read: no passing tap at 4 points, first at 16.7 ps taps and 3.95 ns of insertion, FAIL
```

Figures in MHz, with setup slack and then hold slack in ns.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 122.88 | 138.35 (0.910, 0.327) | 116.86 (-0.419, 0.408) | 140.65 (1.028, 0.327) | 138.66 (0.926, 0.327) |
| clk_est | 92.17 | 132.43 (3.299, 0.408) | 123.33 (2.742, 0.408) | 113.95 (2.074, 0.408) | 129.94 (3.154, 0.408) |
| clk_mem | 100.00 | 126.60 (2.101, 0.408) | 126.94 (2.122, 0.408) | 118.74 (1.578, 0.408) | 119.88 (1.658, 0.408) |
| clk_link | 122.94 | 164.55 (2.057, 0.408) | 162.55 (1.982, 0.408) | 165.48 (2.091, 0.408) | 117.98 (-0.342, 0.408) |
| RWDS capture | 100.00 | 324.04 (6.914, 0.489) | 307.31 (6.746, 0.448) | 315.66 (6.832, 0.541) | 297.00 (6.633, 0.541) |
| clk_adc_a | 122.90 | 164.58 (2.061, 0.408) | 181.55 (2.629, 0.408) | 176.68 (2.477, 0.408) | 164.55 (2.060, 0.408) |
| clk_adc_b | 122.90 | 183.72 (2.694, 0.408) | 179.31 (2.560, 0.408) | 187.83 (2.813, 0.408) | 181.55 (2.629, 0.408) |
| clk_dp90 | 122.90 | 287.03 (4.653, 0.408) | 323.10 (5.042, 0.408) | 317.76 (4.990, 0.408) | 299.94 (4.803, 0.408) |
| clk_reg | 50.00 | 114.82 (11.291, 0.408) | 110.90 (10.983, 0.408) | 115.73 (11.359, 0.408) | 104.93 (10.470, 0.408) |

The worst path of each seed is given below.

| Seed | Worst path (start to end) | Logic, route |
|---|---|---|
| 1 | clk_dp: `datapath.chain[7].agc.window` to the AGC multiplier's B input | 1.78 ns, 5.45 ns |
| 2 | clk_dp: `datapath.chain[2].front.nco_mixer.sin_sum` through three LUTs to the LSR of a `sin_corrected` flop placed at X14/Y86, 90 columns from the rest of its logic | 1.40 ns, 7.16 ns |
| 3 | clk_dp: `link_slot_copy` to the link FIFO's block RAM | 1.42 ns, 5.69 ns |
| 4 | clk_link: `link.framer.rst_local`, placed at X27/Y93, to the LSR of `tx_frame` at X111/Y64 | 0.86 ns, 7.61 ns |

The committed seed and seed 3 keep 0.91 and 1.03 ns on `clk_dp`, and seed
4 keeps 0.93 ns, more than run 40 gave. The two misses are flops placed far
from the logic they belong to: Yosys folded the NCO correction of chain 2
into the set and reset of a `sin_corrected` flop, whose D input is then a
constant, and the framer's local reset is a synchronizer flop. Neither has
a data input that ties it to its neighbours, so only its wide reset or
clock-enable net placed it. The same kind of flop was the worst path of
seed 2 of release run 41 (the link's `writing` flag). No fix of these was
run, because the release followed.

With the read capture flops fixed below their pads the DQ routes to the
capture cells are 0.753 to 1.560 ns (0.86 to 1.83 ns before). The shortest
route sets the latest allowed strobe, so a passing tap now exists only up to
4.20 - 1.053 + 0.753 = 3.90 ns of strobe insertion against the 4 ns that
the check asks for, and `make io-timing` fails. Every other I/O figure
passes: SPI routes 0.150 ns against 8.500 ns, IRQ_N 0.100 ns from its I/O
register, DQ enables 0.813 ns against 1.450 ns. The crossing check found
1,342 routed arcs with 0 faults, the gearing reset arcs at 0.717 to 1.297 ns
against 8.14 ns and the link detector 0.598 ns from its nearer threshold,
and the start detector spreads are 0.36 and 0.29 ns.

The run's other checks: `sim-full` 103 passed and 1 failed (the planted
fault `top_carriers_dp_phase_clean_early`, not caught), coverage 92.6 %
(2,648 of 2,860 lines), `sim-suppression` failed on carrier 5's window at
59.7 dB against a 59.7 dB floor with every carrier at 61.5 dB or more in its
taps, and the bitstream of seed 1 has 1,428,226 bytes. The placement
picture `placement-seed1.png` shows seed 1 of this run.

## Read-delay run, seeds 1 to 3

The read capture gained a DELAYF on every DQ input and a signed calibration
setting from -127 to +127, and the strobe a detour LUT fixed beside the RWDS
pin (Interface of the Receive Front End, section 4.3). Release run 43 had
failed `make io-timing` because the strobe setting could only delay the
strobe, so the shortest DQ route capped the insertion at 3.90 ns. A DQ
delay alone would have cured that end but left 0.25 ns of margin only while
the longest DQ route stays under about 1.57 ns, because 127 taps of 16.7 ps
reach 2.12 ns. The detour moves the strobe about 1 ns later, which centres
the passing settings in the reach. Capture in the I/O cells was not
possible, because a DQ I/O cell has one clock for its ODDRX1F, TSREG and
input register.

The netlist had 50,058 LUT4 (59.8 %) and 60,899 flip-flops (72.8 %).
`make pnr SEEDS="1 2" PNR_JOBS=2 PNR_THREADS=1` placed and routed seed 2
(strict legalisation 734.74 s, router1 585.07 s). Seed 1 stopped in HeAP:

```
ERROR: Unable to find legal placement for cell 'capture.controller.ck_run_LUT4_Z' of type 'TRELLIS_COMB' after 60963465 attempts
```

`ck_run` drives the CK enable flop, which `flow/floorplan.py` keeps within
ten tiles of the CK pin, over the read capture region. The same netlist and
seed fail the same way, and no fix was run. Seed 3 was then run alone
(strict legalisation 447.52 s, router1 588.23 s).

| Clock | Target | Seed 2 | Seed 3 |
|---|---|---|---|
| clk_dp | 122.88 | 141.28 | 137.80 |
| clk_est | 92.17 | 136.93 | 140.31 |
| clk_mem | 100.00 | 125.22 | 122.44 |
| clk_link | 122.94 | 148.02 | 142.80 |
| RWDS capture | 100.00 | 352.61 | 287.03 |
| clk_adc_a | 122.90 | 173.43 | 156.30 |
| clk_adc_b | 122.90 | 167.87 | 158.43 |
| clk_dp90 | 122.90 | 283.85 | 319.08 |
| clk_reg | 50.00 | 109.42 | 114.04 |

`make io-timing SEEDS="2 3"` (with `-o pnr`) passed:

```
seed 2: HyperRAM read: least margin 0.468 ns at 4.00 ns of insertion with 16.7 ps taps (FIRST -127, LAST -70, chosen -99)
seed 2: HyperRAM read: the margin holds from -1.43 to 4.45 ns of insertion
seed 3: HyperRAM read: least margin 0.484 ns at 4.00 ns of insertion with 16.7 ps taps (FIRST -127, LAST -69, chosen -98)
seed 3: HyperRAM read: the margin holds from -1.42 to 4.47 ns of insertion
io_timing: pass on seed 2 3
```

The read capture before and after, at the worst point of each, is given
below.

| Figure | Release run 43, seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| Strobe route at tap 0 | 1.053 ns | 2.036 ns | 2.077 ns |
| DQ route at tap 0 | 0.753 to 1.560 ns | 0.672 to 1.166 ns | 0.729 to 1.219 ns |
| Highest insertion with a passing setting | 3.90 ns | above 4 ns | above 4 ns |
| Least margin of the chosen setting, 0 to 4 ns | none at 3.95 ns | 0.468 ns | 0.484 ns |

Each DQ pad's DELAYF, ODDRX1F and TSREG sit in its one SIOLOGIC on seed 2
(mode IDDRX1_ODDRX1, LOADN, MOVE and DIRECTION connected). Not run on this
netlist: seed 4 as part of this pair, `make timing` (hold from the SDF),
the crossing check and the bitstream.

## Run 44 (constant-D flops moved onto D in synthesis, RTL of release 2.0)

Both misses of release run 43 were flops with a constant D input whose
logic Yosys had folded into the set or reset (chain 2's NCO
`sin_corrected`, the framer's `rst_local`), and HeAP placed each far from
its logic, because such a flop needs a slice control net of its own.
`flow/synth.sh` now stops `synth_ecp5` before `map_ffs`, lets
`flow/constant_d_flops.py` name every flop whose D input is constant and
whose set, reset or enable carries logic, or whose reset net is private,
and moves that logic onto D with `dffunmap` before mapping. The same
script reads the mapped netlist and fails the synthesis stage if any
synchronous one is left. On the RTL of release 2.0 it moved 243 flops,
left 0 synchronous ones and listed 52 asynchronous reset synchronizer
stages, which keep their reset by design. LUT4 went from 49,970 to 50,036,
flip-flops stayed at 60,884. `make prove-flop-mapping` (CI) proves the
move equal to stock synthesis on the six units in which it moves flops
(21 flops), and a planted wrong reset value is caught. The other units'
moves are not proved.

All four seeds placed and routed. Seeds 1, 3 and 4 met every clock
(`clk_dp` 133.39 MHz on seed 3 and 130.80 MHz on seed 4), seed 2 missed
`clk_dp` at 119.56 MHz. The worst `clk_dp` path of seeds 1 and 2 ended at
the capture input's FIFO word clear, a decode of the state register
shared with the state logic, whose 66 loads put that LUT 26 to 34 tiles
from the register. The clear now takes the registered `word_live` flag
(`make prove-capture-word`, CI, proved equal with Yosys equivalence, a
planted fault caught). The full per-seed table of this run was not kept.

## Run 45 (release 2.1 candidate, commit e0e8c35), stopped in placement

The netlist combined the moved flops, the HyperRAM read delays of the
read-delay run and the estimator's slow-mode boost: 52,767 LUT4 (63.1 %)
and 62,104 flip-flops (74.3 %). Three of the four seeds stopped in HeAP's
legalisation:

```
seed 1: ERROR: Unable to find legal placement for cell 'capture.pins.ck_disable_fall_TRELLIS_FF_Q_DI_LUT4_Z' of type 'TRELLIS_COMB'
seed 2: ERROR: Unable to find legal placement for cell 'capture.pins.ck_disable_fall_TRELLIS_FF_Q_DI_LUT4_Z' of type 'TRELLIS_COMB'
seed 3: ERROR: Unable to find legal placement for cell 'capture.controller.ck_run_LUT4_Z' of type 'TRELLIS_COMB' after 180398515 attempts
```

Both LUTs pack with a register of the CK enable region (`io_ck_enable`
and the relaunch register `ck_disable_fall`), and so are bound by the
region, which lies over the read capture region. The read-delay run had
stopped the same way on seed 1. Seed 4 placed, with placer estimates of
102.87 MHz on `clk_dp` and 102.80 MHz on `clk_link`, but its routing was
lost when a second make of the same folder started the place-and-route
stage again, so no routed figure of this run exists.

The fix removes every LUT from the region. `ck_run` became a controller
register that decodes the next state (`make prove-ck-run`, CI, proved
equal to the controller before with Yosys `equiv_induct`, a planted fault
caught), and the two relaunch registers are fixed to FF0 of slices A and B
at X83/Y2, below the CK pin (Floorplan, section 5.1). The enable register
alone stays in the region.

## Run 46 (relaunch registers fixed, commit 2e1dde6), stopped in placement

With `ck_run` registered and the two CK relaunch registers fixed at X83/Y2,
seed 3 stopped in HeAP's legalisation on another LUT packed with a fixed
flop:

```
ERROR: Unable to find legal placement for cell 'capture.pins.strobe_wr_gray_TRELLIS_FF_Q_1_DI_LUT4_Z_1' of type 'TRELLIS_COMB'
```

The Gray pointer flops of the read capture have been fixed since release
run 43, but the LUT on each one's DI input was left to the placer, which
can give that LUT's site to other logic. `io_placement.fix_flop` now fixes
such a LUT to K0 of its flop's slice, for the capture flops and the CK
relaunch registers alike (`make test-placement` has the case and a bad
input). Seeds 1, 2 and 4 were stopped while placing, because the fix
changed their placement.

## Run 47 (commit bbecf44, seeds 1 to 4)

Every seed placed and routed, with no legalisation stop. The netlist had
52,737 LUT4 (63.1 %) and 62,105 flip-flops (74.3 %); synthesis moved the
set, reset and enable logic of 196 flops onto D (168 reset, 21 enable, 7
both) and left no synchronous constant-D flop, with 52 asynchronous
synchronizer stages listed. The run shared the machine with four 4 s
suppression simulations and a second run, so its times are long.

| Clock, MHz (setup slack ns) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_dp (122.88) | 136.43 (0.808) | 122.90 (0.001) | 138.08 (0.896) | 132.49 (0.590) |
| clk_est (92.16) | 119.18 (2.459) | 126.87 (2.968) | 127.49 (3.006) | 132.64 (3.311) |
| clk_mem (100) | 122.50 (1.837) | 121.94 (1.799) | 126.45 (2.092) | 105.47 (0.519) |
| clk_link (122.88) | 134.35 (0.691) | 149.66 (1.452) | 151.35 (1.527) | 145.01 (1.238) |
| clk_adc_a (122.88) | 133.48 (0.645) | 149.66 (1.455) | 144.65 (1.224) | 143.68 (1.177) |
| clk_adc_b (122.88) | 159.34 (1.861) | 135.15 (0.738) | 156.84 (1.761) | 148.79 (1.416) |
| router1 | 943 s | 810 s | 905 s | 1,082 s |

Hold was met on every clock of every seed (0.327 ns or more). The old
timing verdict passed, but seed 2 keeps 0.001 ns on `clk_dp` against the
0.3 ns asked for, and the timing check now takes that margin from the clock
table and fails this run on seed 2. Seed 2's path runs from the estimator
feed's `boundary` register through six LUTs (`due_published`, `due_phase`)
to `tap_zero`, with 1.74, 1.57 and 1.33 ns routes between rows Y21 and Y44.
Seed 4's runs from the link's `rst_cross_dp` through the write side's
`measure` LUT to the slot FIFO's full flag, with 2.96 ns from X86/Y81 to
X109/Y47.

## Run 48 (memory reset tree, commit 34f2fc1, seeds 1 to 4)

This run repeats run 47 with the memory reset tree, side by side with it,
to decide whether the tree is kept. The synchronizer of `rst_mem` drives
six kept leaves on `clk_mem` (Clock and Reset Plan, reset tree section), so
the widest memory reset net falls from 448 to 138 LSR loads. Synthesis gave
52,797 LUT4 and 62,111 flip-flops, with the same 196 flops moved onto D.

| Clock, MHz (setup slack ns) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_dp (122.88) | 132.10 (0.568) | 130.50 (0.475) | 141.38 (1.065) | 132.96 (0.617) |
| clk_est (92.16) | 119.19 (2.460) | 132.66 (3.312) | 127.88 (3.030) | 114.03 (2.080) |
| clk_mem (100) | 128.12 (2.195) | 128.29 (2.205) | 130.46 (2.335) | 117.30 (1.475) |
| clk_link (122.88) | 149.54 (1.447) | 149.81 (1.459) | 156.62 (1.749) | 157.85 (1.799) |
| clk_adc_a (122.88) | 154.61 (1.669) | 144.28 (1.206) | 131.22 (0.516) | 170.62 (2.276) |
| clk_adc_b (122.88) | 164.91 (2.073) | 157.36 (1.782) | 162.28 (1.975) | 169.55 (2.239) |
| router1 | 876 s | 790 s | 860 s | 860 s |

Every clock was met with hold (0.327 ns or more) and `clk_dp` kept 0.475 ns
or more on every seed, so the timing check with the 0.3 ns margin passes.
Against run 47, `clk_mem` gained on every seed (least slack 1.475 against
0.519 ns) and router1 took 847 s on average against 935 s, less on three
seeds of four. The tree is kept. Each netlist was placed once a seed, so
the gain rests on one placement of each, and part of it can be seed noise.

`make io-timing` passed on all four seeds with the read capture window of
1.05 to 3.968 ns (least margin 0.417, 0.384, 0.417 and 0.334 ns, at 4 ns of
insertion with 16.7 ps taps). The routed crossing check of seed 1 first
found 18 unlisted `clk_mem` to `rwds_delayed` arcs, the DQ paths through
the DQ DELAYFs, whose LOADN and MOVE come from `clk_mem`; with those listed
as static it finds 0 faults in 1,364 routed arcs, and the link figures
pass (detector 0.599 ns from its nearer threshold).

The worst `clk_dp` paths are spread placement, not logic depth. Seed 2's
starts at `adc_a.elastic.write_near_rise` with 2.38 ns of route into a
seven-LUT read pointer update, seed 4's is a channel FIR delay-line
DP16KD's output (4.10 ns clock to out) with 3.12 ns of route to its word
register 47 rows away. None was changed before the release, because any
netlist change moves every placement.

## Release run 49 (commits e0257c8 and da0c0f6), stopped

`make release` was started on a clean clone of commit e0257c8 and stopped
after 10 minutes, when the routed crossing check of run 48 found the 18 DQ
DELAYF arcs that the table did not list (run 48). It was started again on
commit da0c0f6, with those arcs listed as static. Its placements matched
run 48 iteration for iteration. Its coverage check then failed:

```
ERROR: coverage file build/coverage/data/tb_datapath/dp_boost1.dat belongs to no set
ERROR: coverage file build/coverage/data/tb_datapath/dp_boost3.dat belongs to no set
FAIL: 2 errors, merged line coverage 92.6% of the lines with data is not valid
```

The boost cases of the model comparisons were not in the coverage sets, so
their line data could not be merged. In the same hour CI on a clean clone
of commit 2bcaa2e failed `test-ooc-capture`, because the capture's
out-of-context script did not read `rfe_reset_leaf.v`, which the memory
reset tree brought into the capture. Both were fixed in commit b316f2f and
the run was stopped before its timing and suppression checks ended. Its
other results up to then were synth, pins, sim-gate, sim-full (104 passed,
0 failed), sim-icarus, model, model-bad, coverage-bad and
sim-suppression-bad, each passing.

## Release run 50 (commit b316f2f), stopped in its suppression check

`make release` on a clean clone of commit b316f2f with `build/` empty and an
empty HOME. Synthesis gave 52,797 LUT4 (63.1 %), 62,111 flip-flops (74.3 %),
78 DP16KD and 104 MULT18X18D, with the same 196 constant-D flops moved onto
D as run 48, whose netlist it equals. The four seeds placed and routed in
43 minutes with the same placements as run 48 (router1 680, 619, 600 and
697 s, against 876, 790, 860 and 860 s on the busier machine of run 48),
and every clock's figure matches run 48 to the picosecond. The setup and
hold of every clock on every seed are given in the following table, in MHz
with the setup slack in ns.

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

`make io-timing` passed on all four seeds with least margins of 0.417,
0.384, 0.417 and 0.334 ns, each at 4 ns of insertion with 16.7 ps taps, and
the 0.25 ns margin holds from -1.16, -1.33, -1.20 and -1.57 ns to 4.35,
4.28, 4.35 and 4.18 ns of insertion. The crossing check found 0 faults in
1,364 routed arcs, the 13 gearing reset arcs at 0.717 to 1.233 ns, the
link detector 0.599 ns from its nearer threshold. The detector spread was
0.30 and 0.45 ns, the bitstream of seed 1 1,475,940 bytes. sim-full passed
104 of 104, coverage 92.8 % (2,779 of 2,995 lines).

`make placement-figures` on the four routed seeds gives 277, 229, 296 and
353 flops more than 20 tiles from the nearest cell of a small net (41, 52,
69 and 89 beyond 40 tiles). The read capture region holds 1,867, 1,855,
1,833 and 1,906 cells, of which 56 are its members, on 630, 606, 639 and
628 of its 644 SLICE sites, mostly band estimator 0 and chain 1. The
memory reset leaves lie 7 to 106 tiles from the median of their loads, the
register leaves 2 to 73. The placement picture `placement-seed1.png` shows
seed 1 of this run.

The 4 s suppression case of stimulus seed 21 was still running when the
machine was shut down, so the run printed no suppression verdict and no
end line, and it is not the release. Release run 51 repeated the whole
run on commit 9f970f0, whose RTL, flow and tests equal those of b316f2f.

## Release run 51 (commit 9f970f0), release 2.1

`make release` on a clean clone of commit 9f970f0 with `build/` empty and an
empty HOME, on a machine that had just been started, so the run installed
rumur with apt-get first. A CI run on a clean clone of the same commit
shared the machine for the first 51 minutes. Synthesis gave the netlist of
release run 50 (52,797 LUT4, 62,111 flip-flops, 78 DP16KD, 104
MULT18X18D, 196 constant-D flops moved onto D and none left, 52
asynchronous stages listed), and the four seeds placed and routed into the
same placements in 89 minutes (router1 1,085, 1,006, 978 and 1,139 s
against 680, 619, 600 and 697 s for the same work in release run 50, which
had the machine to itself during routing). The timing table of every clock
on every seed, the crossing check (1,364 routed arcs in 39 clock pairs, 0
faults), the detector spread (0.30 and 0.45 ns), `make io-timing` (least
margins 0.417, 0.384, 0.417 and 0.334 ns), the bitstream of seed 1
(1,475,940 bytes) and `make placement-figures` on the four seeds equal
those of release run 50 to the last digit printed, and the placement
picture of seed 1 drawn again is byte-identical to `placement-seed1.png`.
sim-gate passed 1 of 1, sim-full 104 of 104, sim-icarus 1 of 1, coverage
92.8 % (2,779 of 2,995 lines), coverage-bad, model (2), model-bad (7) and
sim-suppression-bad (7 of 7 carriers fail) each passed.

The 4 s suppression case of stimulus seed 21 simulated in 3 h 34 min,
about twice the 1 h 45 min that each of the four seed runs of Reference
Model Results took side by side, and measured in 70 min, on a machine that
ran this simulation at half the speed of the earlier one. Every tap
snapshot of every carrier was at or above 60 dB from the convergence time
of its pair ratio: the 0 dB pair lowest 65.5 dB at 3.999 s and 68.9 dB in
the mean, plus and minus 20 dB 64.4 dB, the +40 dB pair 67.7 dB and the
empty partner 92.8 dB. Every long window was at or above 60 dB with a
floor of 77.9 dB or more: carriers 0 and 1 67.0 dB (floor 116.1 dB), 2 and
3 68.5 dB (floors 98.7 and 117.6 dB), 4 86.5 dB (117.8 dB), 5 74.9 dB
(78.0 dB) and 7 106.1 dB (116.4 dB). The tap figures equal those of seed 21
in Reference Model Results, taken there from the same convergence times on
the stored snapshots.

CI (`.ci/run`, empty HOME) passed 31 of 31 checks on a clean clone of
9f970f0 in 51 minutes beside the first hours of this run, and 31 of 31 on
a clean clone of b6c38be (documents only) in 31 minutes beside its
suppression simulation alone.

The run took 287 minutes, its suppression lane being the longest, and
ended `release: PASS, 17 passed, 0 failed`.

## Release run 56 (commit 404322d), release 3.0 RTL, placement stopped

`make release` on a clean clone of commit 404322d with `build/` empty and an
empty HOME. It is the first full-device run of the split tap set RTL, and it
carries the mend of the FIFO reset counts and of the DELAY write during a
lane reload. Synthesis gave 55,290 LUT4 and 65,286 flip-flops (78.1 %).

HeAP stopped in its first strict legalisation on all four seeds, each on a
flop of the ADC bands:

```
ERROR: Unable to find legal placement for cell 'adc_a.sts_status_TRELLIS_FF_Q_5' of type
'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

so timing, crossings, detector, io-timing and the bitstream failed for want
of a report. The lanes that do not read the routed design gave sim-full 171
of 171, sim-gate 1 of 1, model 2 of 2, model-bad 7 of 7 and
sim-suppression-bad 7 of 7 carriers failing as it must. sim-icarus failed
because Icarus refused the testbench (`lock_seen` used before its
declaration, which Verilator accepts), and coverage failed on nine coverage
files of the split and reset cases that its lists did not name (merged 92.1
%, 2,945 of 3,196 lines). Both were put right in commit 3b8caaf. The run
ended `release: FAIL, 9 passed, 8 failed`.

The 4 s suppression case of stimulus seed 21 simulated in 2 h 15 min and
passed: every tap snapshot of every carrier at or above 60 dB from the
convergence time of its pair ratio and every long window at or above 60 dB
with a floor of 70 dB or more (173 minutes with its measure). The 0 dB pair
was lowest at 65.5 dB and 68.9 dB in the mean, plus and minus 20 dB 64.4 dB,
the +40 dB pair 67.7 dB, and the long windows 67.0 dB or more with floors of
77.9 dB or more, the figures of release run 51, as they must be with C at
zero and the level correction off in the case.

### Cause of the placement stop

Before this run, a clean clone of commit c62ff36 (split tap set without the
mends) had stopped the same way on the CK enable register, which the
floorplan kept in a region of ten tiles around the CK pin. The trials that
followed were run on single seeds of one netlist each, beside the release
lanes, and the first legalisation decides each of them within about five
minutes. They are given in the following table.

| Trial | Netlist (flip-flops) | Change | Seeds | First legalisation |
|---|---|---|---|---|
| A | c62ff36 (65,283) | none | 1 to 4 | stopped on `capture.controller.io_ck_enable` |
| B | same | band A feed multiplier at X96/Y34 instead of X96/Y10 | 1 | stopped on the same register |
| C | same | B, and the enable fixed at X83/Y2 slice C | 1, 2 | bel refused by nextpnr |
| D | same | B, and the enable fixed at X83/Y3 slice A | 1, 2 | stopped on ADC flops (`adc_b.adc_reset.rst_out`, `adc_a.sts_status`) |
| E | same | D, `--placer-heap-no-ctrl-set` | 1, 2 | stopped on the same flops |
| F | same | D, HeAP beta 0.8 and 0.7 | 1, 2 | stopped on the same flops |
| G | same | D, feed multipliers left to the placer | 1, 2 | stopped on `adc_a.sts_status` |
| H | same | D, start detector samplers not fixed | 1, 2 | stopped on ADC flops |
| I | same | D, static placer | 1 | second strict legalisation ran over 30 minutes, stopped |
| J | same | D, `--placer-heap-cell-placement-timeout 0` | 1, 2 | passed (192 to 270 s), iterations of 100 to 360 s after it |
| K | register file C sets tied to zero (63,354) | D | 1, 2 | passed, iterations of 96 to 179 s |
| L | estimator pending set removed (64,636) | D | 1, 2 | stopped on ADC flops |
| M | shadow sets shrunk to one word (63,670) | D | 1, 2 | stopped on ADC flops |
| N | L and M (63,540) | D | 1, 2 | stopped on ADC flops |
| O | 404322d (65,286) | C sets of the register file kept right of X64 | 1, 2 | stopped on ADC flops |
| P | NCO delay lines in LUT RAM (62,246) | D | 1 to 4 | seed 4 passed, seeds 1 to 3 stopped on ADC flops |

The stop does not follow the flop count alone: trial K passed with 63,354
flip-flops and trial P stopped on three seeds with 62,246, about the count of
release 2.1 (62,111), which passed on all four seeds. The flops it stops on
are small control sets of the ADC bands (status, crossing, reset synchronizer
and elastic buffer registers) on the left edge, where ADC logic, the left
chains and the register-domain logic meet, and the legaliser never rips up a
flop of another control set to make room. Trial J shows that the cells can be
placed when the legaliser is given more attempts.

Four changes were kept. The CK enable register is fixed beside its relaunch
registers (commit 404322d, trial D), band A's feed multiplier stays at X96/Y34
(trial B), the NCO delay lines use LUT RAM (commit 1e5d683, trial P), which
frees 3,040 flops, and HeAP's per-cell limit is lifted, with a seed stopped
after three hours instead of 90 minutes (commit 8fbb745).

## Run 57 (commit 8fbb745), implementation of the release 3.0 RTL

`make synth pnr` on a clean clone of commit 8fbb745, then `make timing
crossings detector io-timing bitstream placement-figures sim-gate` on its
result, beside the simulation lanes of release run 56 and run 58.
Synthesis gave 55,725 LUT4, 62,246 flip-flops (74.4 %), 78 DP16KD and 106
MULT18X18D. Every seed passed HeAP's first legalisation (83 to 174 s), and
HeAP finished in 15 to 20 iterations. Router1 took 1,486 to 2,197 s.

| Seed | clk_dp MHz (setup ns) | clk_dp90 MHz (setup ns) | clk_est MHz | clk_adc_a MHz (setup ns) | Verdict |
|---|---|---|---|---|---|
| 1 | 131.01 (0.505) | 152.91 (1.597) | 120.67 | 152.25 (1.569) | met |
| 2 | 127.71 (0.308) | 117.12 (-0.401) | 114.57 | 127.42 (0.289) | clk_dp90 missed |
| 3 | 133.42 (0.643) | 180.70 (2.603) | 120.55 | 145.22 (1.251) | met |
| 4 | 134.32 (0.693) | 139.70 (0.979) | 106.02 | 134.93 (0.726) | met |

Hold was met on every clock of every seed (0.327 ns or more). The clk_dp90
miss of seed 2 is a half-cycle path from a falling-edge quarter-phase stage
to its retiming flop, which the legaliser placed 82 tiles away:

```
negedge clk_dp90 -> posedge clk_dp90
  clk-to-q 0.395 adc_b.elastic.quarter_fall_gray_TRELLIS_FF_Q_3     [63, 88]
  routing  3.874 -> adc_b.elastic.quarter_fall_retimed_TRELLIS_FF_Q_3 [27, 42]
```

The routed crossing check of seed 1 found one fault: band A's write pointer
reached its 16 samplers with a spread of 0.526 ns, which leaves -0.002 ns if
the PLL's FPHASE adds no offset (0.676 ns with it). Release 2.1 had 0.30 and
0.45 ns. The detector check itself passed (spread 0.53 and 0.32 ns against
1.0 ns). The quarter-phase stages are fixed beside their samplers from
commit 83298ae on, and run 59 repeats the implementation with that change.
The placement picture `placement-seed1.png` now shows seed 1 of this run.

## Run 58 (commit 3b8caaf), simulation lanes of the release 3.0 RTL

The simulation lanes of `make release` were run on a clean clone of commit
3b8caaf, whose RTL and flow equal those of run 57, with `flow/release_check.py`
as in the release, beside runs 56 and 57: sim-full, sim-icarus, model and
model-bad in one lane, coverage and coverage-bad in another, and the two
suppression cases in lanes of their own. sim-full passed 171 of 171 (44
min), sim-icarus 1 of 1, model 2 of 2 and model-bad 7 of 7. Coverage passed
at 93.2 % of RTL lines (2,985 of 3,203, 49 min), and both of its bad inputs
failed as they must. sim-suppression-bad failed all 7 carriers, as it must.
The 4 s suppression case of stimulus seed 21 passed in 151 minutes with its
measure. Every tap figure and every long-window figure that it printed is
equal to that of release run 56 on the RTL with flop delay lines, as the
mixer comparison expects. The run's summary ended `release: PASS, 8
passed, 0 failed` for these eight checks.


## Run 59 (commit 83298ae), implementation with the quarter-phase stages fixed

The same flow as run 57 on a clean clone of commit 83298ae, whose floorplan
also fixes the quarter-phase stages of each elastic buffer beside their
samplers. Synthesis gave the netlist of run 57. HeAP took 677 to 915 s and
router1 1,168 to 2,870 s (seed 1, beside CI run 61 and two suppression
simulations).

| Seed | clk_dp MHz (setup ns) | clk_dp90 MHz | clk_adc_a MHz (setup ns) | clk_adc_b MHz (setup ns) | Verdict |
|---|---|---|---|---|---|
| 1 | 122.43 (-0.030) | 299.22 | 149.99 (1.470) | 134.10 (0.680) | clk_dp missed |
| 2 | 124.88 (0.130) | 297.09 | 120.09 (-0.190) | 123.56 (0.044) | clk_adc_a missed, clk_dp short of 0.3 ns |
| 3 | 130.92 (0.500) | 270.20 | 144.95 (1.238) | 151.31 (1.528) | met |
| 4 | 124.15 (0.083) | 280.66 | 157.04 (1.769) | 143.02 (1.145) | clk_dp short of 0.3 ns |

Every quarter-phase path now has 4.4 ns of slack or more, and hold was met
on every clock of every seed (0.408 ns or more). The routed crossing check
of seed 1 passed (2,020 routed arcs in 39 clock pairs, 0 faults), and
`make io-timing` passed on all four seeds, least margins 0.585, 0.534, 0.551
and 0.534 ns in the S80KS2562's window. The bitstream of seed 1 packs
(1,513,053 bytes), but seed 1 misses `clk_dp`, so the run does not close.

The worst paths lie in route, not logic. Seed 1's worst `clk_dp` path runs
from a link slot copy register at X85/Y47 to the link write side's phase
check at X84/Y76 (8.17 ns, 6.19 ns of it route over 19 steps). Seed 4's runs
from the band B feed's `ok_history` at X93/Y35 through six LUTs of its
grant logic at X91/Y72. Seed 2's `clk_adc_a` miss starts at band A's reset
synchronizer output, which HeAP's legaliser left at X97/Y37, 78 columns from
the band's capture logic (4.5 ns of route to its first LUT). On seeds 2 to
4 of run 57 and seed 2 of this run the same synchronizer lay at X97 to
X118, and band B's at X30 to X51. Both are asynchronous-set flops with a
control set of their own, the kind of flop that the legaliser could not
place without the limit lifted. A floorplan that fixes both synchronizers
between their band's capture logic and elastic buffer was prepared, but band B's
tile lay in a block RAM row (nextpnr refused the bel on every seed) and
it was not run again, so the closure of all four seeds with 0.3 ns of
`clk_dp` slack stays open on this RTL.

## Release run 62 (commit 0b93ee1), every release check on the release 3.0 RTL

`make release` ran on a clean clone of commit 0b93ee1 with an empty HOME
(2 h 45 min). Its RTL equals that of runs 57 to 59. Its floorplan also
fixes each band's ADC reset synchronizer in one tile among its loads
(X48/Y64 and X54/Y86) and keeps the 424 flops of the link slot copy in a box
from X74/Y64 to X94/Y92. Synthesis gave 55,725 LUT4 and 62,246 flops, as in
run 57. HeAP took 989 to 1,425 s, the SA refinement 550 to 802 s and router1
2,317 to 3,127 s. Sixteen of the seventeen checks passed, timing failed.

| Seed | clk_dp MHz (setup ns) | link.clk_link MHz (setup ns) | clk_adc_a MHz | clk_adc_b MHz | Verdict |
|---|---|---|---|---|---|
| 1 | 119.89 (-0.203) | 153.96 (1.639) | 163.88 | 168.15 | clk_dp missed |
| 2 | 122.84 (-0.003) | 157.70 (1.793) | 175.81 | 156.42 | clk_dp missed |
| 3 | 122.46 (-0.028) | 111.22 (-0.857) | 153.73 | 133.08 | clk_dp and clk_link missed |
| 4 | 127.37 (0.287) | 141.14 (1.049) | 156.79 | 158.30 | clk_dp short of 0.3 ns |

Both ADC clocks kept 0.623 ns or more on every seed, and hold was met on
every clock (0.327 ns or more). The fixes did what they were for, and the
worst paths moved elsewhere. The worst paths are again mostly route:

- seed 1 clk_dp, 8.34 ns of which 6.17 route, from the band B estimator
  feed's boundary logic at X84/Y40 to `bank_state_before` flops at X5/Y56
  (4.10 ns in one hop),
- seeds 2 and 4 clk_dp, from the datapath counter through chain 0's output
  count at X70/Y23 to the index hold of chain 2 or 3 at X104 to X113
  (3.93 and 4.09 ns in one hop),
- seed 3 clk_dp, the band B feed's grant logic, 3.34 ns from `s2_ok` at
  X60/Y55 to its LUT at X85/Y87,
- seed 3 clk_link, the framer's local reset flop `rst_local`, which the
  legaliser put at X28/Y21, 59 columns from the framer (5.39 ns in one hop).

The last is the same fault as the ADC reset synchronizers of run 59: a
reset flop with a control set of its own, placed far from its loads once
HeAP's per-cell limit is lifted. The other checks passed: crossings 2,019
routed arcs in 39 clock pairs with 0 faults, the start detector spread 0.32
and 0.44 ns against 1.00 ns, io-timing least margins 0.501, 0.551, 0.618
and 0.534 ns with the S80KS2562's figures, the bitstream of seed 1
(1,513,696 bytes), sim-gate, sim-full 171 of 171, sim-icarus, coverage
93.2 %, both bad coverage inputs failing, the 4 s suppression of seed 21
(7 carriers at or above 60 dB in every window after convergence), its bad
case failing all 7 carriers, model 2 of 2 and model-bad 7 of 7.

The placement picture `placement-seed1.png` now shows seed 1 of this run.

## Run 63 (netlist of run 62), HeAP timing weight 20

The worst paths of runs 59 and 62 carry 6 to 7 ns of route, so the netlist
and floorplan of run 62 were placed and routed again by hand with
`flow/pnr.sh`'s command and `--placer-heap-timingweight 20` (the default is
10), which doubles the pull of HeAP's solver on critical connections. The
flow was not changed.

| Seed | clk_dp MHz | link.clk_link MHz | Verdict |
|---|---|---|---|
| 1 | 125.02 | 150.04 | met, clk_dp slack about 0.14 ns |
| 2 | 123.15 | 140.69 | met, clk_dp slack about 0.02 ns |
| 3 | 122.07 | 151.22 | clk_dp missed |
| 4 | 118.41 | 111.21 | clk_dp and clk_link missed |

No seed kept 0.3 ns of clk_dp slack, and the pre-route clk_dp estimates
were no better (83.2 to 89.2 MHz against 81.1 to 90.2 MHz on run 62), so the
weight is not taken into the flow. Only
`nextpnr-ecp5`'s own figures were read for this run. `make timing`,
hold and the other checks were not run on it.

Runs 57, 59 and 62 are three attempts with different fixes at closing all
four seeds with 0.3 ns of clk_dp slack, and each met it on at most three.
Every fix of one group of scattered flops has let the worst path move to
another: a quarter-phase retiming flop (run 57), the ADC reset
synchronizers and a slot copy flop (run 59), the framer's reset flop and
long feed and counter routes (run 62). The target stays open (README known
issue 58). A step that acts on the cause as a whole, rather than on one
group at a time, is to move every flop whose control set is its own to the
median of its loads after placement and before routing, in the way the
reset driver move of release run 36 did. It was not written.

## Release run 67 (commit 4eded9f), outlying flops moved before routing

Two changes act on the causes that run 62 found. The RTL takes three
groups of logic off the long paths without changing a cycle: each chain
has its own output index subtractor and register (`rfe_count_index`), where
yosys had merged the eight into one that fed chains 2 and 3 across the die,
and the estimator feed registers its tap bank swap terms in the boundary's
stage and forms a grant request without `begin_now` and the run adder.
`make check-feed-rework` proves both against commit ab65539. The flow moves
flops of small control sets that the legaliser left outside the nets they
join back among them after placement (`flow/outlier_flops.py`, Floorplan
section 5.10).

`make release` ran on a clean clone of commit 4eded9f with an empty HOME,
with synthesis taken from an identical netlist of the same inputs (stage
key 27b9698a80b1), and a CI run beside it during its routing. A first
start on commit 8f1ec2d was stopped in HeAP after 18 minutes, when the
placement script's own tests found that it scored every flop once before
any move, so two chained outliers could be swapped on stale scores. Commit
4eded9f scores each flop again when its turn comes.
Synthesis gave 55,873 LUT4 and 62,178 flops. HeAP took 1,539 to 1,887 s,
the SA refinement 493 to 664 s and router1 1,772 to 2,190 s (2,317 to
3,127 s on run 62). The move took 88, 92, 72 and 64 flops on seeds 1 to 4,
of 209, 191, 209 and 197 found outlying, and the largest single gain was
334 tiles of half-perimeter (a reset synchronizer flop of band B's entry
FIFO moved from X6/Y77 to X119/Y86 on seed 1).

| Seed | clk_dp MHz (setup ns) | link.clk_link MHz | clk_adc_a MHz | clk_adc_b MHz | Verdict |
|---|---|---|---|---|---|
| 1 | 120.47 (-0.163) | 161.11 | 167.11 | 144.26 | clk_dp missed |
| 2 | 127.24 (0.279) | 155.69 | 151.61 | 160.75 | clk_dp short of 0.3 ns |
| 3 | 136.13 (0.792) | 161.60 | 170.33 | 171.91 | met |
| 4 | 136.89 (0.833) | 155.88 | 173.82 | 160.69 | met |

Against run 62 every seed gained clk_dp, seeds 3 and 4 by 13.7 and 9.5
MHz, and clk_link kept 1.7 ns or more on every seed. Hold was met on
every clock (0.408 ns or more, 0.489 ns on the RWDS capture). The two worst
paths left are again route:

- seed 1 clk_dp, 8.30 ns of which 7.19 route, from the capture command
  crossing's output at X71/Y75 through a LUT of the capture input at
  X92/Y45, placed towards the capture FIFO at Y15, and back to the enable
  of `samples` at X68/Y74 (2.54 and 2.74 ns hops),
- seed 2 clk_dp, 7.86 ns, from the shared datapath counter at X81/Y72
  (2.92 ns) through the 32-bit `dp_count + 4` adder of the test path
  switch to `test_early` at X91/Y52.

Neither path was the worst of run 62 on any seed. The first could be cut
by registering the capture input's FIFO write near the FIFO, which changes
the full flag's timing, and the second by comparing `dp_count` with a
registered `test_target - 4`, which keeps every cycle. Neither was made.

The other checks passed: crossings 2,020 routed arcs in 39 clock pairs
with 0 faults and routed delays 0 faults, start detector spread 0.47 and
0.52 ns against 1.00 ns, io-timing least margins 0.551, 0.568, 0.601 and
0.501 ns with the S80KS2562's figures, the bitstream of seed 1 (1,512,486
bytes), sim-gate, sim-full 173 of 173, sim-icarus, coverage 93.6 %, both
bad coverage inputs failing, model 2 of 2 and model-bad 7 of 7.
The 4 s suppression of seed 21 simulated in 2 h 34 min and passed with the
figures of run 62 (0 dB pair lowest 65.5 dB, mean 68.9 dB, 7 carriers at or
above 60 dB in every snapshot and window after convergence), and its bad
case failed all 7 carriers. The whole run took 3 h 19 min.

The placement picture `placement-seed1.png` now shows seed 1 of this run.
