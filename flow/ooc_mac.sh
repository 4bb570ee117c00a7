#!/bin/sh
# Out-of-context synthesis and place and route of the link-layer ports.
# Usage: flow/ooc_mac.sh [output directory]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
out=${1:-$build_root/mac/ooc}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

sources="$root/rtl/mac/crc32_byte.v $root/rtl/mac/crc8_byte.v $root/rtl/mac/mac_rx.v \
$root/rtl/mac/async_fifo.v $root/rtl/mac/rx_port.v $root/rtl/mac/ebr_512x36.v $root/rtl/mac/tx_buffer.v \
$root/rtl/mac/mac_tx.v $root/rtl/mac/tx_port.v $root/rtl/mac/stream_slice.v \
$root/rtl/mac/ingress_lane.v $root/flow/ooc_ingress.v"

# name, top, parameters, fast clock, its placement target and its bar in MHz
place() {
    name=$1
    top=$2
    params=$3
    fast=$4
    target=$5
    bar=$6

    yosys -q -l "$out/$name.yosys.log" -p "read_verilog $sources; ${params:+chparam $params $top;} \
        synth_ecp5 -nowidelut -top $top -run begin:map_gates; \
        techmap -map $root/flow/short_arith_map.v; synth_ecp5 -nowidelut -top $top -json $out/$name.json -run map_gates:"

    cat > "$out/$name.clocks.py" <<PY
ctx.addClock("$fast", $target)
ctx.addClock("clk", 83)
PY

    # nextpnr fails a placement target above the bar, so it is judged from the
    # report, which is written only once routing is complete
    rm -f "$out/$name.report.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
        --json "$out/$name.json" --pre-pack "$out/$name.clocks.py" \
        --seed 1 --report "$out/$name.report.json" -l "$out/$name.nextpnr.log" --quiet || true

    if ! python3 "$root/flow/fmax_check.py" "$out/$name.report.json" "$fast=$bar" "clk=83"; then
        failed="$failed $name"
    fi
    grep -A 40 "Device utilisation" "$out/$name.nextpnr.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|PDPW16KD" || true

    # LUTs and carry cells on the worst path of each clock
    for clock in $fast clk; do
        sed -n "/Critical path report for clock '$clock'/,/ns routing/p" "$out/$name.nextpnr.log" > "$out/$name.$clock.critical.txt"
        if ! grep -q "ns routing" "$out/$name.$clock.critical.txt"; then
            echo "$name: no critical path report for $clock"
            failed="$failed $name"
            continue
        fi
        echo "$name: worst $clock path: $(grep -c ' logic .*\.F$' "$out/$name.$clock.critical.txt") LUT, \
$(grep -c ' logic .*CCU2.*\.\(S[01]\|COUT\)$' "$out/$name.$clock.critical.txt") carry, $(tail -n 1 "$out/$name.$clock.critical.txt" | sed 's/^Info: //')"
    done
}

failed=""

# The transmit ports are placed at 200 MHz, well above the 125 MHz clk_tx, because
# the full device spreads every port over the EBR rows and adds routing to each level.
place rx_phy rx_port "-set CHIP_LINK 0" rx_clk 167 167
place rx_chip rx_port "-set CHIP_LINK 1" rx_clk 167 167
place ingress ooc_ingress "" rx_clk 167 167
place tx_phy tx_port "-set CHIP_LINK 0 -set SIZE_LOG2 14" tx_clk 200 167
place tx_chip tx_port "-set CHIP_LINK 1 -set SIZE_LOG2 12" tx_clk 200 167

if [ -n "$failed" ]; then
    echo "timing or place and route failed:$failed"
    exit 1
fi
