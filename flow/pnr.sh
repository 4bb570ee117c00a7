#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/stage.sh

netlist=${1:-build/synth/olinda.json}
out=${2:-build/pnr/seed-$(cat flow/seed)}
seed=${3:-$(cat flow/seed)}
mkdir -p "$out"
hash=$(stage_hash "nextpnr-ecp5 --version 2>&1; echo seed $seed" \
    flow/pnr.sh flow/stage.sh flow/pnr_summary.py flow/placement_png.py flow/floorplan.py \
    flow/floorplan_check.py flow/heatmap.py scripts/list_crossings.py scripts/check_half_cycle.py \
    flow/stamp_budget.py \
    "$netlist" constraints/olinda.lpf)
if stage_current "$out/pnr.stamp" "$hash" "$out/summary.txt"; then
    echo "pnr: up to date ($out/summary.txt)"
    exit 0
fi
rm -f "$out/pnr.stamp" "$out/olinda.bit"
rm -rf "$out/heat"
mkdir -p "$out/heat"

# Place and route. Where router2 does not converge it runs on without end, so the
# run is stopped after PNR_TIME_LIMIT seconds, which fails it.
status=0
timeout "${PNR_TIME_LIMIT:-4800}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" \
    --lpf constraints/olinda.lpf \
    --seed "$seed" \
    --placer static \
    --router router2 \
    --router2-heatmap "$out/heat/iteration" \
    --pre-place flow/floorplan.py \
    --pre-route flow/floorplan_check.py \
    --report "$out/report.json" \
    --write "$out/routed.json" \
    --sdf "$out/olinda.sdf" \
    --textcfg "$out/olinda.config" \
    --log "$out/pnr.log" -q > "$out/nextpnr.out" 2>&1 || status=$?

if [ "$status" -eq 124 ]; then
    echo "nextpnr-ecp5 stopped after ${PNR_TIME_LIMIT:-4800} s" >> "$out/nextpnr.out"
fi

# Reports are written for a failed run too, so that its cause can be read.
python3 flow/pnr_summary.py --seed "$seed" --status "$status" "$out" > "$out/summary.txt" || status=1
cat "$out/summary.txt"
# where the router's overuse stood at its last iteration
last=$(ls "$out"/heat/iteration_congestion_by_coordinate_*.csv 2>/dev/null | sort -V | tail -1)
if [ -n "$last" ]; then
    python3 flow/heatmap.py "$last" --nets "${last/by_coordinate/by_net}" \
        --png "$out/congestion.png" > "$out/congestion.txt" || status=1
fi
if [ -s "$out/routed.json" ]; then
    python3 flow/placement_png.py "$out/routed.json" "$out/placement.png"
fi
[ "$status" -eq 0 ] || exit "$status"

# Clock crossings with their routed delays, names taken from the synthesized netlist.
# The frame number's routes into the arrival fronts get the bound that the arrival
# stamp's error budget leaves them, because the stamp does not compensate them.
names="$(dirname "$netlist")/olinda_flat.json"
frame_bound=$(python3 flow/stamp_budget.py --frame-route-bound)
python3 scripts/list_crossings.py "$out/routed.json" --sdf "$out/olinda.sdf" \
    --names "$names" --require-delays --frame-route-bound "$frame_bound" \
    > "$out/crossings.txt" || status=1
tail -4 "$out/crossings.txt"

# The falling-to-rising clk_tx paths of the arrival fronts and the 1PPS input are
# bounded from the SDF, because nextpnr-ecp5 does not time them.
python3 scripts/check_half_cycle.py "$out/routed.json" --sdf "$out/olinda.sdf" \
    --names "$names" > "$out/half_cycle.txt" || status=1
tail -2 "$out/half_cycle.txt"

# every stamp point's worst error with this seed's routed input and frame number routes
python3 flow/stamp_budget.py --routed "$out" --names "$names" > "$out/stamp_budget.txt" || status=1
tail -2 "$out/stamp_budget.txt"
[ "$status" -eq 0 ] || exit 1

# bitstream, kept under build only
ecppack --compress "$out/olinda.config" "$out/olinda.bit"

echo "$hash" > "$out/pnr.stamp"
