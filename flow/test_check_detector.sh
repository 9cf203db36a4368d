#!/usr/bin/env bash
# ============================================================================
# test_check_detector.sh : sampler arrival check against made-up reports
# ============================================================================
set -u
cd "$(dirname "$0")/.."

OUT=build/detector
mkdir -p "$OUT"

# report NAME SPREAD DROP: both bands, every arrival within SPREAD ns of the
# first, with DROP arrivals of band B left out
report() {
    python3 - "$OUT/$1.json" "$2" "$3" <<'PYTHON'
import json, sys
path, spread, drop = sys.argv[1], float(sys.argv[2]), int(sys.argv[3])
nets = []
for band in ("adc_a", "adc_b"):
    for bit in range(4):
        endpoints = []
        for index, sampler in enumerate(("rise_meta", "fall_meta", "quarter_rise_meta", "quarter_fall_meta")):
            suffix = "" if bit == 0 else "_%d" % bit
            delay = 0.8 + spread * (index * 4 + bit) / 15
            endpoints.append({"cell": "%s.elastic.%s_TRELLIS_FF_Q%s" % (band, sampler, suffix), "port": "M",
                              "delay": [delay - 0.05, delay]})
        if band == "adc_b" and bit == 3 and drop:
            endpoints = endpoints[drop:]
        nets.append({"net": "%s.write_gray[%d]" % (band, bit), "driver": "%s.capture.write_gray" % band,
                     "endpoints": endpoints})
json.dump({"detailed_net_timings": nets}, open(path, "w"))
PYTHON
}

report good 0.6 0
report spread 1.4 0
report missing 0.6 1
echo '{"fmax": {}}' > "$OUT/no_section.json"

passed=0
failed=0

# expect NAME pass|fail
expect() {
    python3 flow/check_detector.py "$OUT/$1.json" > "$OUT/$1.log" 2>&1
    local status=$?
    if { [ "$2" = pass ] && [ $status -eq 0 ]; } || { [ "$2" = fail ] && [ $status -ne 0 ]; }; then
        passed=$((passed + 1))
        echo "PASS $1: $(tail -n 1 "$OUT/$1.log")"
    else
        failed=$((failed + 1))
        echo "FAIL $1: expected $2, exit $status"
        sed 's/^/    /' "$OUT/$1.log"
    fi
}

expect good pass
expect spread fail
expect missing fail
expect no_section fail
expect absent fail

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
