# Clock crossings of rfe_top

`flow/crossings.csv` now covers every arc between two clocks that the
synthesized netlist of `rfe_top` has by connectivity, each with the structure
that carries it and its bound. The capture engine's own table was merged into
it and removed, and `flow/ooc_capture.sh` now reads the shared table.

Commands:

    python3 flow/check_crossings.py --netlist-only --netlist build/synth/rfe_top.json \
        --arcs build/crossings/arcs.csv                   # make crossings-netlist
    python3 flow/check_crossings.py --netlist build/synth/rfe_top.json \
        build/pnr/seed1/report.json                       # what make crossings runs

## Netlist enumeration

The enumeration of the committed check was wrong in four ways on this
netlist, and each was fixed before the table was completed.

| Defect | Effect on `rfe_top` | Fix |
|---|---|---|
| A 36-bit DP16KD was read as two 18-bit ports | 712 false arcs (`link.fifo_head`, `capture.capture_data`, `band_estimator[].entries` head) | write on port A and read on port B in 36-bit mode |
| Clock edge ignored | half-cycle paths (CK enable, elastic fall sampler, divider STOP) not seen | a falling-edge register is a clock of its own, named as nextpnr names it |
| Kept `rfe_hold` hierarchies were opaque | 24 reset arcs launched by `rst_dp_copy` and `rst_est_copy` missed | submodules made only of flip-flops are registers |
| Block RAM written on one clock and read on another | the 18 arrays of the capture FIFO, link FIFO and tap banks not listed | one arc per array and direction |

The DQ tristates are now taken as pads, because what the input buffer reads
back is a pin input, which removed 10 arcs from the DQ output enable into the
RWDS capture registers. A cell type of unknown timing now fails the check.

The netlist arcs are also checked against the structure of their row. Gray,
sync and toggle arcs must reach their first flop with no logic, and that flop
must feed only registers of its own clock. Reset arcs must enter the
asynchronous set or reset of a synchronizer stage, whose data is a constant or the
stage before it with the same reset. Clear arcs must enter an asynchronous
reset. A row of structure `fault` is a crossing without a synchronizer. Each
rule fails on `tests/cases/crossings/faults_top.v` in `flow/test_flow.sh`.

The counts before and after are given in the following table.

| Check | Arcs | Clock pairs | Unlisted | Faults |
|---|---|---|---|---|
| committed script and table | 2,208 | 25 | 1,483 | 1,483 |
| new script and table | 1,697 | 33 | 0 | 0 |

## Clock pairs

The committed seed 1 had not finished routing when this record was written
(133,958 arcs left after 2,500 s of routing), so the routed figures come from seed 4 of the
same release run, the first seed that finished (`Program finished normally`).
The check was run on it directly:

    python3 flow/check_crossings.py --netlist build/synth/rfe_top.json build/pnr/seed4/report.json

    crossings: 1657 routed arcs in 33 clock pairs, 465 faults

The clock pairs are given in the following table. Arcs are the netlist arcs,
routed is the number of routed figures that nextpnr gave for the pair
(critical path and net timings), and the worst delay is the largest of them,
against the bound of its row.

| From | To | Structures | Arcs | Routed | Worst ns | Bound ns | Verdict |
|---|---|---|---|---|---|---|---|
| adc_a_clk | clk_dp | fifo 25, gray 4, sync 3, toggle 1 | 33 | 9 | 1.34 | 8.14 | met |
| adc_a_clk | clk_dp(neg) | gray 4 | 4 | 5 | 1.42 | 8.14 | met |
| adc_a_clk | clk_reg | handshake 13, reset 3, toggle 1 | 17 | 15 | 2.98 | 8.14 | met |
| adc_b_clk | clk_dp | fifo 25, gray 4, sync 3, toggle 1 | 33 | 9 | 1.88 | 8.14 | met |
| adc_b_clk | clk_dp(neg) | gray 4 | 4 | 5 | 1.38 | 8.14 | met |
| adc_b_clk | clk_reg | handshake 13, reset 3, toggle 1 | 17 | 15 | 2.27 | 8.14 | met |
| clk_dp | adc_a_clk | reset 6 | 6 | 4 | 3.17 | 8.14 | met |
| clk_dp | adc_b_clk | reset 6 | 6 | 4 | 2.18 | 8.14 | met |
| clk_dp | clk_dp(neg) | relaunch 6 | 6 | 4 | 3.13 | 4.07 | met |
| clk_dp | clk_est | fifo 348, reset 15, gray 10, toggle 2 | 375 | 24 | 2.83 | 8.14 | met, 175 false arcs unlisted |
| clk_dp | clk_link | handshake 16, clear 12, gray 10, fifo 8, reset 6, toggle 1 | 53 | 37 | 8.14 | 8.14 | gearing reset at the bound |
| clk_dp | clk_mem | gray 10, reset 6, fifo 2 | 18 | 17 | 3.63 | 8.14 | met |
| clk_dp | clk_reg | handshake 136, reset 12, sync 8, toggle 8 | 164 | 153 | 4.28 | 8.14 | met |
| clk_dp(neg) | clk_dp | relaunch 9 | 9 | 9 | 1.62 | 4.07 | met |
| clk_dp(neg) | clk_link | clear 12 | 12 | 25 | 8.14 | 8.14 | gearing reset at the bound |
| clk_est | clk_dp | handshake 24, reset 15, gray 10, toggle 2 | 51 | 46 | 2.46 | 8.14 | met, 288 false arcs unlisted |
| clk_est | clk_reg | handshake 64, reset 3, sync 1, toggle 1 | 69 | 67 | 2.15 | 10.85 | met |
| clk_link | clk_dp | gray 10, reset 3, relaunch 1 | 14 | 12 | 2.43 | 8.14 | met |
| clk_link | clk_dp(neg) | relaunch 1 | 1 | 2 | 1.44 | 4.07 | met |
| clk_link | clk_reg | handshake 32, reset 3, sync 2, toggle 1 | 38 | 36 | 1.50 | 8.14 | met |
| clk_mem | clk_dp | gray 10, reset 6 | 16 | 20 | 3.39 | 8.14 | met |
| clk_mem | clk_mem(neg) | relaunch 2 | 2 | 2 | 2.33 | 5.00 | met |
| clk_mem | clk_reg | fifo 72, handshake 21, reset 12, gray 6, sync 3, toggle 2 | 116 | 42 | 3.49 | 10.00 | met |
| clk_mem | rwds_delayed(neg) | clear 9 | 9 | 10 | 2.01 | 10.00 | met |
| clk_mem(neg) | clk_mem90 | relaunch 2 | 2 | 3 | 1.25 | 6.00 | met |
| clk_reg | adc_a_clk | sync 111, reset 3, toggle 1 | 115 | 119 | 3.48 | 8.14 | met |
| clk_reg | adc_b_clk | sync 111, reset 3, toggle 1 | 115 | 119 | 5.42 | 8.14 | met |
| clk_reg | clk_dp | handshake 254, reset 15, toggle 8, sync 7 | 284 | 291 | 4.06 | 8.14 | met |
| clk_reg | clk_est | reset 6, toggle 1 | 7 | 11 | 4.02 | 10.85 | met |
| clk_reg | clk_link | reset 6, toggle 1 | 7 | 8 | 2.54 | 8.14 | met |
| clk_reg | clk_mem | handshake 26, reset 15, gray 6, toggle 2 | 49 | 56 | 3.29 | 10.00 | met |
| rwds_delayed | rwds_delayed(neg) | relaunch 8 | 8 | 9 | 1.52 | 4.00 | met |
| rwds_delayed(neg) | clk_mem | fifo 32, gray 5 | 37 | 6 | 1.36 | 10.00 | met |

The netlist has 1,697 arcs in 33 clock pairs, and all 1,697 are covered by a
row whose structure rules they pass. The HyperRAM CK enable reaches the CK
ODDRX1F on `clk_mem90` in 1.25 ns routed against 6.0 ns, and the rising to
falling relaunch before it takes 2.33 ns against 5.0 ns.

The gearing reset of the link (the OR of the rising-edge and falling-edge
divider registers, net `link.div_reset`, into the LSR of every lane's
IOLOGIC) arrives 8.140 ns after its `clk_dp` edge, less than 1 ps over its
8.14 ns bound, so the check counts it as a fault. The release sequence of the
link datasheet releases RST 8 `clk_dp` cycles (65.1 ns) before STOP, while
the edge clock is stopped, so the figure meets the sequence. The bound was
left at one period, as it was set before the run, and widening it to the
sequence is a change of target that needs its own decision. The same release
reaches the CLKDIVF RST in 7.24 ns and the ECLKSYNCB STOP (`link.eclk_stop`)
in 7.22 ns, against 3.83 ns in the link test top. Those two figures are the
release delay d of the link clocking datasheet, whose alternate release edges
were simulated up to d = 7 ns.

## Not bounded by a routed figure

Matched by capture cell, 610 of the 1,697 netlist arcs have no routed figure
of their own, as given in the following table. They are bounded by their
structure alone.

| Arcs | Rows | Reason |
|---|---|---|
| 502 | LUT RAM FIFO memory (elastic buffers 50, estimator entries 348, read-back FIFO 72, RWDS buffer 32) | nextpnr does not time LUT RAM written on one clock and read on another |
| 18 | block RAM arrays (capture FIFO 2, link FIFO 8, canceller tap banks 8) | no path crosses the array, and the read follows the synchronized pointer or the publish handshake |
| 24 | link gearing reset into the ODDRX2F RST | timed under the packed IOLOGIC name (25 figures, worst 8.14 ns) |
| 8 | RWDS byte into the RWDS buffer write | timed under the packed LUT RAM name (9 figures by net, worst 1.52 ns) |
| 2 | divider STOP and RST relaunch | 4 of 6 arcs have a figure, worst 3.13 ns |
| 56 | reset synchronizer inputs | `detailed_net_timings` lists only part of the nets |

The divider STOP and CLKDIVF RST are not in the table, because the check has
no capture model for ECLKSYNCB and CLKDIVF and nextpnr reports them as
`<async>` endpoints. Their routed arrival is given above. The 10 paths from
the DQ output enable into the RWDS capture registers pass through the pads
and belong to the HyperRAM timing budget, which nextpnr does not cover. The
delayed RWDS clock was timed against the 12 MHz default in this run, because
the FREQUENCY of the RWDS port does not reach it through the DELAYG. Every
RWDS crossing therefore rests on its row bound.

## Findings

No crossing of `rfe_top` was found without a synchronizer, and no
synchronizer has logic before its first flop or between its flops. Every
reset arc enters the asynchronous set of a synchronizer stage.

Two crossings rest on protocol timing rather than a synchronizer, and they
are listed as `clear`. The controller (`capture.io_strobe_clear`, `clk_mem`)
clears the RWDS buffer pointers asynchronously and releases them in the
latency period, before RWDS toggles. The divider registers (`clk_dp`) reset
the link gearing and release it while the edge clock is stopped.

The routed check fails on seed 4 with 463 unlisted arcs between `clk_dp` and
`clk_est` that are not crossings in the netlist. Seven MULT18X18D share a
DSP block with a multiplier of the other clock (`chain[0].canceller`
multipliers 0 and 2, `chain[4].front.nco_mixer` multiplier 3,
`band_estimator[0]` multipliers ac, ad and bd, `band_estimator[1]`
multiplier ad). nextpnr moves their registers to CLK1 of the block
(`REG_INPUTA_CLK` = CLK1), but its timer still takes the clock on CLK0, so
every path into and out of those multipliers is reported as a crossing. The
arcs were left unlisted. The same fault leaves the paths into and out of those
multipliers out of the Fmax of both clocks, because nextpnr takes them as
crossings between unrelated clocks. The clock figures of any seed with such a
placement are therefore not a full sign-off either.

## Other changes

The stand-in top of the flow tests drove the DELAYF MOVE of every lane
straight from the register domain, which the new chain rule rejects. It now
passes MOVE through two flops in each ADC domain, and `flow/test_flow.sh`
passes 17 of 17 expectations, the stand-in crossing check at 20 routed arcs
with no fault.

## Not run

`make crossings` was not run, because its `pnr` prerequisite would restage
the release run. The check of seed 1 was not run, because seed 1 had not
finished. The capture engine's out-of-context runs were not repeated, and
the merged table was checked against their existing reports (207 routed
arcs in 11 clock pairs, no fault, on seeds 1 to 3).

## Release run 10

The routed check was run by `make release` on seed 1 of release run 10
(commit ce787b9):

    crossings: 1181 routed arcs in 32 clock pairs, 0 faults

The netlist now has 1,682 arcs in 32 clock pairs. Both faults of seed 4 of
the earlier release run are gone. The estimator multipliers sit in two DSP
blocks of their own (`flow/place_dsp.py`), so no clk_dp to clk_est path
remains that is not a crossing; the worst figures of that pair are 2.90 ns
(clk_dp to clk_est) and 3.75 ns (clk_est to clk_dp) against 8.14 ns. The
gearing reset now reaches every ODDRX2F and the CLKDIVF from a kept
`clk_dp` copy beside the cell, and the clk_dp to clk_link pair peaks at
2.49 ns. Its falling-edge launch is gone, and so is the clk_dp(neg) to
clk_link row.

The 12 arcs of the row `clk_dp -> *clk_link *gearing.RST` have no routed
figure, because nextpnr reports no delay into the reset of an ODDRX2F. The
check notes the row and does not fail on it, as for the memory arrays of
the FIFOs, so the bound of those 12 arcs is not checked on the routed
design. In the link test top their routes were 1.14 and 1.58 ns.
