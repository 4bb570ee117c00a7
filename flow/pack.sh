#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/stage.sh

netlist=${1:-build/synth/olinda.json}
out=${2:-build/pack}
mkdir -p "$out"
hash=$(stage_hash "nextpnr-ecp5 --version 2>&1" flow/pack.sh flow/stage.sh "$netlist" constraints/olinda.lpf)
if stage_current "$out/pack.stamp" "$hash" "$out/pack.log"; then
    echo "pack: up to date ($out/pack.log)"
    exit 0
fi
rm -f "$out/pack.stamp"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" \
    --lpf constraints/olinda.lpf \
    --pack-only \
    --log "$out/pack.log" -q

# --pack-only does not compare the design with the device, so a resource that is
# over-used would only show in placement
usage=$(sed -n '/Device utilisation/,/^Info: *$/p' "$out/pack.log" | grep -E '^Info:[[:space:]]+[A-Z0-9_]+:[[:space:]]+[0-9]+/[[:space:]]*[0-9]+' || true)
[ -n "$usage" ] || { echo "pack: no utilisation table in $out/pack.log"; exit 1; }
echo "$usage" | grep -E 'TRELLIS_COMB|TRELLIS_FF|DP16KD|DCC|EHXPLLL|TRELLIS_IO|IOLOGIC|MULT18'
over=$(echo "$usage" | awk '{ split($3, count, "/"); if (count[1] + 0 > $4 + 0) print $2, $3, $4 }')
if [ -n "$over" ]; then
    echo "pack: FAIL, more used than the device has:"
    echo "$over"
    exit 1
fi

echo "$hash" > "$out/pack.stamp"
