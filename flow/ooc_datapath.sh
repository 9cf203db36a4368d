#!/usr/bin/env bash
# ============================================================================
# ooc_datapath.sh : out-of-context timing of the whole datapath
# ============================================================================
set -uo pipefail

seed=$1
file_list=$2
out=$3
mkdir -p "$out"

# Clear outputs of an earlier run
rm -f "$out/report.json" "$out/nextpnr.log" "$out/nextpnr.out" "$out/exit_code"

# ============================================================================
# Synthesis
# ============================================================================
files=$(sed -e 's://.*$::' -e '/^[[:space:]]*[-+]/d' "$file_list" | xargs)
includes=$(sed -n 's:^[[:space:]]*+incdir+\([^[:space:]/]*[^[:space:]]*\).*:-I\1:p' "$file_list" | xargs)

yosys -q -l "$out/yosys.log" -p "
    read_verilog $includes $files;
    synth_ecp5 -nowidelut -top rfe_datapath -json $out/rfe_datapath.json;
    tee -q -o $out/stat.txt stat" || exit 1

# ============================================================================
# Clocks
# ============================================================================
# One third above 122.88, 92.16 and 50 MHz. --freq sets a single clock, so
# all three are added by a pre-pack script.
targets="clk_dp=163.4 clk_est=122.9 clk_reg=66.7"

for target in $targets; do
    echo "ctx.addClock(\"${target%=*}\", ${target#*=})"
done > "$out/clocks.py"

# ============================================================================
# Place and route
# ============================================================================
# The DSP plan names its cells from rfe_top, one level above this top. A
# run whose router stalls is stopped after 90 minutes and fails.
FLOORPLAN_PREFIX="" timeout "${OOC_TIMEOUT:-5400}" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --out-of-context --placer static --seed "$seed" \
    --pre-pack "$out/clocks.py" --pre-place flow/floorplan.py \
    --json "$out/rfe_datapath.json" \
    --report "$out/report.json" --detailed-timing-report \
    --log "$out/nextpnr.log" --quiet > "$out/nextpnr.out"
status=$?
echo "$status" > "$out/exit_code"
if [ "$status" -eq 124 ]; then
    echo "rfe_datapath seed $seed: nextpnr timed out after ${OOC_TIMEOUT:-5400} s"
    exit 1
fi

# ============================================================================
# Verdict
# ============================================================================
python3 - "$out" "$seed" $targets <<'PYTHON'
import json, os, re, sys

out, seed = sys.argv[1], sys.argv[2]
targets = {item.split("=")[0]: float(item.split("=")[1]) for item in sys.argv[3:]}
faults = []

with open(os.path.join(out, "nextpnr.out")) as handle:
    if not re.search(r"^floorplan: \d+ multipliers placed$", handle.read(), re.M):
        faults.append("the DSP plan was not applied")

try:
    with open(os.path.join(out, "report.json")) as handle:
        fmax = json.load(handle).get("fmax") or {}
except (OSError, ValueError) as error:
    sys.exit(f"rfe_datapath seed {seed}: no report ({error})")

reported = {re.sub(r"^\$glbnet\$", "", net): figures for net, figures in fmax.items()}
for clock, mhz in targets.items():
    figures = reported.get(clock)
    if figures is None:
        faults.append(f"{clock} is missing from the report")
        continue
    verdict = "met" if figures["achieved"] >= figures["constraint"] else "MISSED"
    print(f"rfe_datapath seed {seed} {clock}: {figures['achieved']:.2f} MHz "
          f"against {figures['constraint']:.2f} MHz, {verdict}")
    if verdict != "met":
        faults.append(f"{clock} missed")

    # nextpnr rounds the period to whole picoseconds
    if figures["constraint"] < mhz * 0.9999:
        faults.append(f"{clock} is constrained to {figures['constraint']:.2f} MHz, below {mhz} MHz")

for fault in faults:
    print(f"rfe_datapath seed {seed}: {fault}")
sys.exit(1 if faults else 0)
PYTHON
