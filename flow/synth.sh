#!/usr/bin/env bash
# ============================================================================
# synth.sh : Yosys synthesis for the ECP5
# ============================================================================
set -euo pipefail

file_list=$1
top=$2
out=$3
lpf=$4
mkdir -p "$out"

files=$(sed -e 's://.*$::' -e '/^[[:space:]]*[-+]/d' "$file_list" | xargs)
includes=$(sed -n 's:^[[:space:]]*+incdir+\([^[:space:]/]*[^[:space:]]*\).*:-I\1:p' "$file_list" | xargs)

yosys -q -l "$out/yosys.log" -p "
    read_verilog $includes $files;
    synth_ecp5 -nowidelut -top $top -json $out/$top.json;
    tee -q -o $out/stat.txt stat;
    tee -q -o $out/stat.json stat -json"

python3 flow/utilisation.py "$out/stat.json" "$lpf" > "$out/utilisation.txt"
cat "$out/utilisation.txt"
