#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/stage.sh

out=${1:-build/synth}
mkdir -p "$out"
sources=$(find rtl -name '*.v' | sort)
hash=$(stage_hash "yosys -V" flow/synth.sh flow/stage.sh flow/check_instances.py flow/short_arith_map.v flow/carry_out.py $sources)
if stage_current "$out/synth.stamp" "$hash" "$out/olinda.json"; then
    echo "synth: up to date ($out/olinda.json)"
    exit 0
fi
rm -f "$out/synth.stamp"

# The hierarchy is kept, because a flat netlist lets yosys merge the identical
# configuration registers of the six ports into one, whose fan-out then spans the
# device. The flat copy is for the checks that read instance names.
export TMPDIR=${TMPDIR:-/tmp}
# The rewriter and the counters keep every carry chain, because the size rule
# against the golden image counts their LUT4 alone.
yosys -q -l "$out/synth.log" -p "
    read_verilog $(echo $sources)
    synth_ecp5 -top olinda_top -nowidelut -noflatten -run begin:map_gates
    select -set bounded *egress_rewriter* *egress_tlv_start* egress_header_store counters counter_delay *counter_ram* *counter_rows*
    techmap -map flow/short_arith_map.v t:\$alu @bounded %d
    synth_ecp5 -top olinda_top -nowidelut -noflatten -json $out/olinda.json -run map_gates:
    flatten
    write_json $out/olinda_flat.json
    tee -o $out/utilization.txt stat
"

# a carry out that nothing reads would cost a feed-out cell at pack
python3 flow/carry_out.py "$out/olinda.json"

grep -E 'Number of cells|LUT4|TRELLIS_FF|DP16KD|PDPW16KD|MULT18|EHXPLLL|IDDRX1F|ODDRX1F|DELAY' "$out/utilization.txt" | head -20

# the design has no multipliers in its budget, so an inferred one is a coding slip
multipliers=$(awk '$2 == "MULT18X18D" { count = $1 } END { print count + 0 }' "$out/utilization.txt")
if [ "$multipliers" -ne 0 ]; then
    echo "synth: FAIL, $multipliers MULT18X18D inferred"
    exit 1
fi

# an instance whose outputs reach no pin or register is removed whole by yosys
python3 flow/check_instances.py "$out/olinda_flat.json" > "$out/instances.txt" || {
    tail -1 "$out/instances.txt"
    exit 1
}
tail -1 "$out/instances.txt"

echo "$hash" > "$out/synth.stamp"
