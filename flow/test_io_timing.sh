#!/usr/bin/env bash
# ============================================================================
# test_io_timing.sh : routed I/O figures against made-up routes
# ============================================================================
set -u
cd "$(dirname "$0")/.."

OUT=build/iotest
rm -rf "$OUT"
mkdir -p "$OUT"

# routes NAME SCLK MISO DQ: every net that io_timing.py reads, with the SPI and
# DQ routes given; NAME drop_dq leaves out the DQ pads, enable_fabric drives
# the pad enables from a fabric register and enable_late delays their TSREG
routes() {
    python3 - "$OUT/$1.json" "$2" "$3" "$4" "$1" <<'PYTHON'
import json, sys
path, sclk, miso, dq, name = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
rows = []

def row(net, driver, driver_type, sink, sink_type, port, delay):
    rows.append({"net": net, "driver": driver, "driver_type": driver_type, "driver_port": "O", "sink": sink,
                 "sink_type": sink_type, "sink_port": port, "x": 0, "y": 0, "delay": delay})

for band in "ab":
    for lane in range(12):
        pad = "adc_%s_%s[%d]" % (band, "iq"[lane // 6], lane % 6)
        row("clk_adc_%s" % band, "$gbuf", "DCCA", pad + "$tr_io$IOL", "IOLOGIC", "CLK", 0.0)
        row(pad + "$TRELLIS_IO_IN", pad + "$tr_io", "TRELLIS_IO", pad + "$tr_io$IOL", "IOLOGIC", "DI", 0.1)
for lane in ["data[%d]" % index for index in range(10)] + ["clk", "frame"]:
    cell = "link_%s$tr_io$IOL" % lane
    row("link.io.clk_link_edge$eclk2_0", "buffer", "TRELLIS_ECLKBUF", cell, "IOLOGIC", "ECLK", 0.0)
    row("$glbnet$link.clk_link", "$gbuf", "DCCA", cell, "IOLOGIC", "CLK", 0.0)
    row("link.tx_data[0]", "link.framer.tx_data", "TRELLIS_FF", cell, "IOLOGIC", "TXDATA0", 1.5)
row("hr_rwds$TRELLIS_IO_IN", "hr_rwds$tr_io", "TRELLIS_IO", "hr_rwds$tr_io$IOL", "SIOLOGIC", "PADDI", 0.05)
row("capture.pins.rwds_delay_out", "hr_rwds$tr_io$IOL", "SIOLOGIC", "capture.pins.rwds_buffer", "DCCA", "CLKI", 0.95)
for bit in range(8):
    row("capture.pins.rwds_delayed", "capture.pins.rwds_buffer", "DCCA", "capture.pins.first_byte_%d" % bit,
        "TRELLIS_FF", "CLK", 0.0)
    if name != "drop_dq":
        row("hr_dq[%d]$TRELLIS_IO_IN" % bit, "hr_dq[%d]$tr_io" % bit, "TRELLIS_IO",
            "capture.pins.first_byte_%d" % bit, "TRELLIS_FF", "M", dq + 0.05 * bit)
for pad in ["hr_dq[%d]" % bit for bit in range(8)] + ["hr_rwds", "hr_ck", "hr_ck_n"]:
    clock = "clk_mem90" if pad in ("hr_ck", "hr_ck_n") else "clk_mem"
    row("$glbnet$" + clock, "$gbuf", "DCCA", pad + "$tr_io$IOL", "SIOLOGIC", "CLK", 0.0)
    if pad in ("hr_ck", "hr_ck_n"):
        continue
    if name == "enable_fabric":
        row(pad + "$tr_io$invert_T$conn$Z", pad + "$tr_io$invert_T", "TRELLIS_COMB", pad + "$tr_io",
            "TRELLIS_IO", "T", 1.0)
    else:
        row("capture.pins.pad_release", pad + "$tr_io$IOL", "SIOLOGIC", pad + "$tr_io", "TRELLIS_IO", "IOLTO",
            0.8 if name == "enable_late" else 0.05)
for pad in ("hr_cs_n", "hr_reset_n", "spi_miso", "irq_n"):
    row(pad + "$TRELLIS_IO_OUT", pad + "_register", "TRELLIS_FF", pad + "$tr_io", "TRELLIS_IO", "I",
        miso if pad == "spi_miso" else 2.0)
for pad in ("spi_sclk", "spi_cs_n", "spi_mosi"):
    row(pad + "$TRELLIS_IO_IN", pad + "$tr_io", "TRELLIS_IO", "spi.sync_" + pad, "TRELLIS_FF", "M",
        sclk if pad == "spi_sclk" else 2.0)
json.dump({"rows": rows}, open(path, "w"))
PYTHON
}

routes good 2.0 2.5 1.0
routes spi_long 6.0 5.0 1.0
routes capture_late 2.0 2.5 3.0
routes capture_early 2.0 2.5 0.5
routes drop_dq 2.0 2.5 1.0
routes enable_fabric 2.0 2.5 1.0
routes enable_late 2.0 2.5 1.0
echo '{"rows": [{"net": "hr_dq[0]$TRELLIS_IO_IN"}]}' > "$OUT/unparsed.json"
printf '{"rows": [' > "$OUT/truncated.json"

passed=0
failed=0

LIMITS="--spi-loop-ns 8.50 --capture-window-ns 1.05 4.2 --strobe-insertion-ns 0 4 --tap-ps 16.7 33.3
        --enable-arrival-ns 1.45"

# Report of a fabric enable, arriving 6.0 ns after clk_mem at every pad
python3 - "$OUT/fabric_report.json" <<'PYTHON'
import json, sys
pads = ["hr_dq[%d]" % bit for bit in range(8)] + ["hr_rwds"]
endpoints = [{"cell": pad + "$tr_io", "port": "T", "delay": [5.5, 6.0]} for pad in pads]
endpoints += [{"cell": pad + "$tr_io", "port": "I", "delay": [5.8, 6.2]} for pad in ("hr_cs_n", "hr_reset_n")]
json.dump({"detailed_net_timings": [{"net": "enable", "endpoints": endpoints}]}, open(sys.argv[1], "w"))
PYTHON

# expect NAME pass|fail PATTERN [OPTION...]: the check on NAME.json, with the
# limits of the interface document
expect() {
    local output status
    output=$(python3 flow/io_timing.py "$OUT/$1.json" $LIMITS "${@:4}" 2>&1)
    status=$?
    if { [ "$2" = pass ] && [ $status -eq 0 ]; } || { [ "$2" = fail ] && [ $status -ne 0 ]; }; then
        if echo "$output" | grep -q -- "$3"; then
            passed=$((passed + 1))
            echo "PASS $1: $(echo "$output" | grep -m1 -- "$3")"
            return
        fi
    fi
    failed=$((failed + 1))
    echo "FAIL $1: expected $2 with '$3', exit $status"
    echo "$output" | tail -5 | sed 's/^/    /'
}

expect good pass "io_timing: pass"
expect spi_long fail "SPI read: .* FAIL"
expect good pass "HyperRAM read: passing taps at every insertion"
expect capture_late fail "HyperRAM read: no passing tap .* 0.00 ns of insertion, FAIL"
expect capture_early fail "HyperRAM read: 16.7 ps taps, insertion 4.00 ns, no passing tap"
expect drop_dq fail "DQ pads to the capture cells: no routed sink"
expect enable_fabric fail "no report arrival"
expect enable_fabric fail "HyperRAM write: .* FAIL" --report "$OUT/fabric_report.json"
expect enable_late fail "HyperRAM write: .* FAIL"
expect unparsed fail "routes not read"
expect truncated fail "routes not read"
expect absent fail "routes not read"

# A report without its detailed net timings must fail too
echo '{"fmax": {}}' > "$OUT/no_section_report.json"
if python3 flow/io_timing.py "$OUT/good.json" $LIMITS --report "$OUT/no_section_report.json" > "$OUT/no_section_report.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL report without net timings: passed"
elif grep -q "report not read" "$OUT/no_section_report.log"; then
    passed=$((passed + 1))
    echo "PASS report without net timings: $(tail -n 1 "$OUT/no_section_report.log")"
else
    failed=$((failed + 1))
    echo "FAIL report without net timings: $(tail -n 1 "$OUT/no_section_report.log")"
fi

# The dump inside nextpnr must fail when the routed netlist is missing
if IO_TIMING="$OUT/none.json" nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$OUT/absent_routed.json" \
        --no-pack --no-place --no-route --run flow/io_timing.py --quiet > "$OUT/absent_routed.log" 2>&1 \
        || [ -f "$OUT/none.json" ]; then
    failed=$((failed + 1))
    echo "FAIL absent routed netlist: nextpnr did not fail"
else
    passed=$((passed + 1))
    echo "PASS absent routed netlist: nextpnr failed and wrote no routes"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
