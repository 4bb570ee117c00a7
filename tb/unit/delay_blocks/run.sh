#!/bin/sh
# hop delay blocks of the counters, then a planted extra sample in the model and a
# planted slower pick in a copy of the RTL, each of which must fail
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
build="$build_root/delay_blocks/unit"
mkdir -p "$build"

iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o "$build/tb_delay_blocks" -s tb_delay_blocks \
    ${DELAY_PORT:+-DDELAY_PORT=$DELAY_PORT} \
    "$here/tb_delay_blocks.v" "$root/rtl/regs/counters.v" "$root"/rtl/regs/counter_*.v

vvp -n "$build/tb_delay_blocks" | tee "$build/tb_delay_blocks.log"
grep -q "^PASS tb_delay_blocks" "$build/tb_delay_blocks.log"

if vvp -n "$build/tb_delay_blocks" +plant_extra > "$build/tb_delay_blocks_planted.log" 2>&1 &&
    grep -q "^PASS" "$build/tb_delay_blocks_planted.log"; then
    echo "FAIL: planted extra sample was not caught"
    exit 1
fi
grep -q "FAIL .*: block words after a snapshot of all blocks" "$build/tb_delay_blocks_planted.log"
echo "planted extra sample caught"

# the pick only in every second cycle, which the sample wait check must stop
plant="$build/slow_pick"
mkdir -p "$plant"
sed -e "s/^    assign pick = engine_issue ? \(.*\)\$/    reg pick_turn = 1'b0;\n    always @(posedge clk) pick_turn <= !pick_turn;\n    assign pick = (engine_issue || !pick_turn) ? \1/" \
    "$root/rtl/regs/counter_delay.v" > "$plant/counter_delay.v"
if ! grep -q "pick_turn" "$plant/counter_delay.v"; then
    echo "FAIL: slower pick not planted, the pick line has changed"
    exit 1
fi
iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o "$plant/tb_delay_blocks" -s tb_delay_blocks \
    "$here/tb_delay_blocks.v" "$root/rtl/regs/counters.v" "$root/rtl/regs/counter_ram.v" \
    "$plant/counter_delay.v" 2> "$plant/build.log" || {
    cat "$plant/build.log"
    exit 1
}
if vvp -n "$plant/tb_delay_blocks" > "$plant/tb_delay_blocks.log" 2>&1; then
    echo "FAIL: planted slower pick was not stopped"
    exit 1
fi
grep -q "^counter_delay: sample of port [0-5] not picked within 9 cycles" "$plant/tb_delay_blocks.log" || {
    echo "FAIL: planted slower pick stopped without the sample wait message"
    exit 1
}
echo "planted slower pick caught: $(grep -m1 '^counter_delay: ' "$plant/tb_delay_blocks.log")"
