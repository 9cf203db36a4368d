#!/usr/bin/env bash
# ============================================================================
# pnr.sh : nextpnr place and route of one seed
# ============================================================================
set -uo pipefail

netlist=$1
lpf=$2
out=$3
seed=$4
mkdir -p "$out"

# Outputs of an earlier run must never stand in for this one
rm -f "$out/design.config" "$out/routed.json" "$out/report.json" "$out/exit_code" "$out/nextpnr.log"

router=${PNR_ROUTER:-router2}
router_options=""
if [ "$router" = router2 ]; then
    router_options="--threads ${PNR_THREADS:-2} ${PNR_ROUTER_OPTIONS:-}"
fi

# A seed whose placer or router stalls is stopped after three hours, about
# twice a normal run, and then has no report, so the timing check fails on it.
# HeAP's legaliser packs flops by clock, reset and enable. The static
# placer's strict legaliser left many flops far from their logic, which set
# the worst clk_dp paths.
# HeAP's legaliser gives up on a cell after 10,000 attempts. With the split
# tap set it gave up on one of the ADC bands' small-control-set flops on
# most seeds, and with no limit it placed them in the same iteration, so the
# limit is lifted. A stall in the placer is then bounded by the timeout alone.
placer_options=""
if [ "${PNR_PLACER:-heap}" = heap ]; then
    placer_options="--placer-heap-cell-placement-timeout 0"
fi

# Flops of small control sets that the legaliser left outside the nets they
# join are moved back among them before routing (flow/outlier_flops.py);
# PNR_OUTLIER_FLOPS=0 leaves the move out.
route_options=""
if [ "${PNR_OUTLIER_FLOPS:-1}" != 0 ]; then
    route_options="--pre-route flow/outlier_flops.py"
fi
timeout "${PNR_TIMEOUT:-10800}" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --placer "${PNR_PLACER:-heap}" $placer_options --seed "$seed" --pre-pack flow/dsp_ties.py --pre-place flow/floorplan.py \
    $route_options --router "$router" $router_options \
    --lpf "$lpf" --json "$netlist" \
    --textcfg "$out/design.config" --write "$out/routed.json" \
    --report "$out/report.json" --detailed-timing-report \
    --log "$out/nextpnr.log" --quiet
status=$?

# A timing failure still leaves its report; check_timing.py judges it.
echo "$status" > "$out/exit_code"
if [ ! -f "$out/report.json" ]; then
    echo "seed $seed: nextpnr exited $status without a report"
    exit 1
fi
echo "seed $seed: nextpnr exited $status"
