#!/bin/sh
# rewriter unit tests: directed cases, then every model case found in tests/cases
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/rewriter/unit
mkdir -p "$out"
cd "$root"

iverilog -g2012 -o "$out/tb.vvp" tb/unit/egress/tb_egress_cases.v tb/unit/egress/egress_port_bench.v \
    rtl/egress/egress_header_store.v rtl/egress/egress_tlv_step.v rtl/egress/egress_rewriter.v || exit 1
python3 tb/unit/egress/make_directed.py --out "$out/directed" --rate-frames ${RATE_FRAMES:-600} || exit 1

failed=0
run() {
    name=$1
    shift
    if vvp -n "$out/tb.vvp" "$@" > "$out/$name.log" 2>&1 && grep -q "^PASS" "$out/$name.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        grep "FAIL" "$out/$name.log" | head -5
        failed=$((failed + 1))
    fi
}

for name in $(cat "$out/directed/list.txt"); do
    run "$name" +case="$out/directed/$name" +limit=40000000
done
# smallest srv6 frames back to back: the input queue must stay within a few words
run d_rate_bound +case="$out/directed/d_rate" +header_word=21 +queue_bound=4 +limit=40000000
run d_rate_stall +case="$out/directed/d_rate" +stall=20 +lookup_delay=24 +limit=40000000
grep "port 0" "$out/d_rate_bound.log"

cases=$(ls -d tests/cases/*/ 2>/dev/null)
if [ -z "$cases" ]; then
    echo "FAIL no case folders in tests/cases"
    failed=$((failed + 1))
fi
for folder in $cases; do
    name=$(basename "$folder")
    run "case_$name" +case="$folder"
    run "case_${name}_stall" +case="$folder" +stall=30 +lookup_delay=7
done

if [ "$failed" -ne 0 ]; then
    echo "FAIL $failed runs"
    exit 1
fi
echo "PASS all"
