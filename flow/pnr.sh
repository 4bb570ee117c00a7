#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/stage.sh

netlist=${1:-build/synth/olinda.json}
out=${2:-build/pnr/seed-$(cat flow/seed)}
seed=${3:-$(cat flow/seed)}
mkdir -p "$out"
hash=$(stage_hash "nextpnr-ecp5 --version 2>&1; echo seed $seed" \
    flow/pnr.sh flow/stage.sh flow/pnr_summary.py flow/placement_png.py "$netlist" constraints/olinda.lpf)
if stage_current "$out/pnr.stamp" "$hash" "$out/summary.txt"; then
    echo "pnr: up to date ($out/summary.txt)"
    exit 0
fi
rm -f "$out/pnr.stamp"

# place and route
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" \
    --lpf constraints/olinda.lpf \
    --seed "$seed" \
    --placer static \
    --router router2 \
    --report "$out/report.json" \
    --write "$out/routed.json" \
    --textcfg "$out/olinda.config" \
    --log "$out/pnr.log" -q || status=$?

# Reports are written for a failed run too, so that its cause can be read.
python3 flow/pnr_summary.py --seed "$seed" --status "$status" "$out" > "$out/summary.txt" || status=1
cat "$out/summary.txt"
if [ -s "$out/routed.json" ]; then
    python3 flow/placement_png.py "$out/routed.json" "$out/placement.png"
fi
[ "$status" -eq 0 ] || exit "$status"

# bitstream, kept under build only
ecppack --compress "$out/olinda.config" "$out/olinda.bit"

echo "$hash" > "$out/pnr.stamp"
