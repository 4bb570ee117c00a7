#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/stage.sh

out=${1:-build/synth}
mkdir -p "$out"
sources=$(find rtl -name '*.v' | sort)
hash=$(stage_hash "yosys -V" flow/synth.sh flow/stage.sh flow/check_instances.py $sources)
if stage_current "$out/synth.stamp" "$hash" "$out/olinda.json"; then
    echo "synth: up to date ($out/olinda.json)"
    exit 0
fi
rm -f "$out/synth.stamp"

export TMPDIR=${TMPDIR:-/tmp}
yosys -q -l "$out/synth.log" -p "
    read_verilog $(echo $sources)
    synth_ecp5 -top olinda_top -nowidelut -json $out/olinda.json
    tee -o $out/utilization.txt stat
"

grep -E 'Number of cells|LUT4|TRELLIS_FF|DP16KD|PDPW16KD|MULT18|EHXPLLL|IDDRX1F|ODDRX1F|DELAY' "$out/utilization.txt" | head -20

# an instance whose outputs reach no pin or register is removed whole by yosys
python3 flow/check_instances.py "$out/olinda.json" > "$out/instances.txt" || {
    tail -1 "$out/instances.txt"
    exit 1
}
tail -1 "$out/instances.txt"

echo "$hash" > "$out/synth.stamp"
