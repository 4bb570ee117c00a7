#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${BUILD:-build}/unit/top
mkdir -p "$out"

simulate() {
    local name=$1
    shift
    iverilog -g2005 -Wall -Wno-timescale -o "$out/$name.vvp" "$@"
    vvp -n "$out/$name.vvp" > "$out/$name.log"
    cat "$out/$name.log"
}

simulate pll_model_tb tb/unit/top/pll_model_tb.v tb/models/ehxplll_model.v
grep -q '^PASS pll_model_tb' "$out/pll_model_tb.log"

simulate reset_ctrl_tb tb/unit/top/reset_ctrl_tb.v rtl/top/reset_ctrl.v
grep -q '^PASS reset_ctrl_tb' "$out/reset_ctrl_tb.log"

# The testbench must catch a clock divider that is held by the receive reset,
# because such a link never leaves reset once its clock has stopped.
sed 's/if (por_rx\[link\])/if (por_rx[link] || rst_rx[link])/' rtl/top/reset_ctrl.v > "$out/reset_ctrl_held_divider.v"
if cmp -s rtl/top/reset_ctrl.v "$out/reset_ctrl_held_divider.v"; then
    echo "FAIL held-divider fault was not planted"
    exit 1
fi
simulate reset_ctrl_held_divider tb/unit/top/reset_ctrl_tb.v "$out/reset_ctrl_held_divider.v"
if grep -q '^PASS' "$out/reset_ctrl_held_divider.log"; then
    echo "FAIL reset_ctrl_tb passed with the divider held in reset"
    exit 1
fi
echo "PASS reset_ctrl_tb caught the held divider"
