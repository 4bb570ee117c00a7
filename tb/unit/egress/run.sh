#!/bin/sh
# rewriter unit tests against directed cases, random tlv areas and the model cases
# usage: tb/unit/egress/run.sh [--full], with SIM=verilator to run in Verilator
root=$(cd "$(dirname "$0")/../../.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
mode=ci
if [ "${1:-}" = "--full" ]; then
    mode=full
elif [ -n "${1:-}" ]; then
    echo "FAIL unknown option $1"
    exit 1
fi
out=${OUT:-$build_root/rewriter/unit}
jobs=${JOBS:-$(nproc)}
limit_seconds=${TIME_LIMIT:-1800}
mkdir -p "$out"
rm -f "$out"/*.result "$out/runs.txt"
cd "$root" || exit 1

rewriter="rtl/egress/egress_header_store.v rtl/egress/egress_rewriter.v rtl/egress/sid_hash.v"
sources="tb/unit/egress/tb_egress_cases.v tb/unit/egress/egress_port_bench.v $rewriter"
# the queue bench has the chip link's receive mac and crossing fifo in front of the rewriter
queue_sources="tb/unit/egress/tb_egress_queue.v rtl/mac/rx_port.v rtl/mac/mac_rx.v rtl/mac/async_fifo.v
    rtl/mac/crc32_byte.v $rewriter"
# the start bench has the receive mac in front of the rewriter and the phy transmit port
# behind it, and runs on icarus with either simulator, because it forces the start level
start_sources="tb/unit/egress/tb_egress_start.v rtl/mac/rx_port.v rtl/mac/mac_rx.v rtl/mac/async_fifo.v
    rtl/mac/crc32_byte.v rtl/mac/crc8_byte.v rtl/mac/ebr_512x36.v rtl/mac/tx_buffer.v rtl/mac/mac_tx.v
    rtl/mac/tx_port.v tb/models/dp16kd_model.v $rewriter"
iverilog -g2012 -I tb/unit -o "$out/start.vvp" $start_sources || exit 1
start_command="vvp -n $out/start.vvp"
simulator=${SIM:-icarus}
case $simulator in
    icarus)
        iverilog -g2012 -I tb/unit -o "$out/tb.vvp" $sources || exit 1
        iverilog -g2012 -I tb/unit -o "$out/queue.vvp" $queue_sources || exit 1
        command="vvp -n $out/tb.vvp"
        queue_command="vvp -n $out/queue.vvp"
        ;;
    verilator)
        rm -rf "$out/obj" "$out/queue_obj"
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb/unit --top-module tb_egress_cases \
            -Mdir "$out/obj" -o tb_egress -j "$jobs" -CFLAGS -O1 $sources > "$out/verilator.log" 2>&1 &&
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb/unit --top-module tb_egress_queue \
            -Mdir "$out/queue_obj" -o tb_queue -j "$jobs" -CFLAGS -O1 $queue_sources >> "$out/verilator.log" 2>&1 || {
            grep -A4 "%Error" "$out/verilator.log" | head -40
            echo "FAIL verilator build"
            exit 1
        }
        command="$out/obj/tb_egress"
        queue_command="$out/queue_obj/tb_queue"
        ;;
    *)
        echo "FAIL unknown simulator $simulator"
        exit 1
        ;;
esac

# ci runs shorter rate and random cases, and stalls only a few model cases
if [ "$mode" = ci ]; then
    rate_frames=${RATE_FRAMES:-300}
    fuzz_frames=${FUZZ_FRAMES:-600}
    stalled="insert append pad1 six_sids vlan2 foreign_tlvs clock_stop"
    full_size="live_update_full"
else
    rate_frames=${RATE_FRAMES:-2000}
    fuzz_frames=${FUZZ_FRAMES:-3000}
    stalled=all
    full_size=
fi
rm -rf "$out/directed"
python3 tb/unit/egress/make_directed.py --out "$out/directed" --rate-frames "$rate_frames" || exit 1
rm -rf "$out/fuzz"
python3 -B tb/unit/egress/make_fuzz.py --out "$out" --frames "$fuzz_frames" || exit 1
rm -rf "$out/fuzz_transit"
python3 -B tb/unit/egress/make_fuzz.py --out "$out" --frames "$((2 * fuzz_frames))" --transit || exit 1
rm -rf "$out/queue"
python3 -B tb/unit/egress/make_queue.py --out "$out/queue" || exit 1
rm -rf "$out/start"
python3 -B tb/unit/egress/make_start.py --out "$out/start" || exit 1

# one run a line: name, then plusargs
for name in $(cat "$out/directed/list.txt"); do
    case $name in
        d_rate|d_pad_rate|d_tail_start|d_tail_sweep|d_tail_sweep_transit|d_end_forms*|d_port_reset) ;;
        *) echo "$name +case=$out/directed/$name +limit=40000000" >> "$out/runs.txt" ;;
    esac
done

# smallest srv6 frames back to back: the input queue must stay within a few words
echo "d_rate_bound +case=$out/directed/d_rate +header_word=21 +queue_bound=4 +limit=40000000" >> "$out/runs.txt"
echo "d_rate_stall +case=$out/directed/d_rate +stall=20 +lookup_delay=28 +limit=40000000" >> "$out/runs.txt"

# pad1 and zero-length tlvs in turn: the walk must keep up with the input
echo "d_pad_rate_bound +case=$out/directed/d_pad_rate +header_word=65 +queue_bound=4 +walk_bound=2 +limit=40000000" \
    >> "$out/runs.txt"

# last-slot fills, middle-slot fills and appends at one header end per port: the first
# word of each must leave at the same latency
echo "d_last_slot_latency +case=$out/directed/d_last_slot +header_word=63 +latency_equal +decide_equal +limit=40000000" \
    >> "$out/runs.txt"
# the same fills with the output mostly stalled, so that their headers wait in the input queue
echo "d_slot_backlog_stall +case=$out/directed/d_slot_backlog +stall=75 +decide_equal +limit=40000000" \
    >> "$out/runs.txt"

# inserts whose last tlv starts in the last words of the header, latency per port in the log
echo "d_tail_start +case=$out/directed/d_tail_start +header_word=63 +limit=40000000" >> "$out/runs.txt"

# last tlvs that start 1 to 8 bytes before the header end, at header ends 246, 250 and 254:
# no insert, append or fill may leave later after its last header word than the best form
echo "d_tail_sweep +case=$out/directed/d_tail_sweep +latency_best +limit=40000000" >> "$out/runs.txt"
echo "d_tail_sweep_transit +case=$out/directed/d_tail_sweep_transit +latency_best +limit=40000000" >> "$out/runs.txt"

# endings in the last two header words, clean and with every tlv fault code, behind one tlv
# and behind a free slot: outcome and frame checked, and each frame's latency after its last
# header word must equal its form's count; the backlog cases stall the output with long
# frames ahead and only list the latencies
echo "d_end_forms +case=$out/directed/d_end_forms +latency_list +limit=40000000" >> "$out/runs.txt"
echo "d_end_forms_transit +case=$out/directed/d_end_forms_transit +latency_list +limit=40000000" >> "$out/runs.txt"
echo "d_end_forms_backlog_stall +case=$out/directed/d_end_forms_backlog +stall=75 +latency_list +limit=40000000" \
    >> "$out/runs.txt"
echo "d_end_forms_transit_backlog_stall +case=$out/directed/d_end_forms_transit_backlog +stall=75 +latency_list +limit=40000000" \
    >> "$out/runs.txt"

# frames cut by a receive reset with every word read already in the bank, the emitter
# kept behind by a stalled output, and again at full output rate
echo "d_port_reset_stall +case=$out/directed/d_port_reset +detect_ns=0 +stall=75 +limit=40000000" >> "$out/runs.txt"
echo "d_port_reset +case=$out/directed/d_port_reset +detect_ns=0 +limit=40000000" >> "$out/runs.txt"
echo "d_jumbo_stall +case=$out/directed/d_jumbo +stall=30 +limit=80000000" >> "$out/runs.txt"

# input queue behind the receive mac: at most 72 words with gaps of 6 bytes or more, at the
# smallest gaps at most 4/7 word of growth a frame, and never over 500 words once the mac
# discards at its almost-full level
echo "q_runts +case=$out/queue/q_runts +bound=72" >> "$out/runs.txt"
echo "q_window +case=$out/queue/q_window +bound=72" >> "$out/runs.txt"
echo "q_fill +case=$out/queue/q_fill +bound=500 +fill=1 +per_frame=0.572 +slack=6" >> "$out/runs.txt"
echo "d_runts +case=$out/queue/q_runts +limit=40000000" >> "$out/runs.txt"
echo "d_window_runts +case=$out/queue/q_window +limit=40000000" >> "$out/runs.txt"

# PHY transmit start behind the rewriter: no underrun with the chip link 250 ppm slow or
# fast and at another clk_proc phase, the first byte at most 48 ns after the write of the
# start level's last word, and the least level at or above the 19 bytes of the
# specification; a hold of 3 cycles inside every frame, more than the jitter, must not
# underrun either
echo "s_start +case=$out/start/s_start +least_bound=19" >> "$out/runs.txt"
echo "s_start_fast +case=$out/start/s_start +rx_half=3999 +least_bound=19" >> "$out/runs.txt"
echo "s_start_phase +case=$out/start/s_start +proc_shift=5000 +least_bound=19" >> "$out/runs.txt"
echo "s_start_hold +case=$out/start/s_start +pause=3 +least_bound=12" >> "$out/runs.txt"

# random tlv areas against the model
echo "fuzz +case=$out/fuzz +limit=80000000" >> "$out/runs.txt"
echo "fuzz_stall +case=$out/fuzz +stall=30 +lookup_delay=7 +limit=80000000" >> "$out/runs.txt"
echo "fuzz_transit +case=$out/fuzz_transit +limit=80000000" >> "$out/runs.txt"
echo "fuzz_transit_stall +case=$out/fuzz_transit +stall=30 +lookup_delay=7 +limit=80000000" >> "$out/runs.txt"

cases=$(ls -d tests/cases/*/ 2>/dev/null)
if [ -z "$cases" ]; then
    echo "FAIL no case folders in tests/cases"
    exit 1
fi
for folder in $cases; do
    name=$(basename "$folder")
    if echo " $full_size " | grep -q " $name "; then
        echo "NOTE case_$name is a full-size case and runs only with --full"
        continue
    fi
    # domain resets reach the rewriter through reset_ctrl, which this bench does not hold
    if grep -qs "domain_reset" "$folder/events.txt" || grep -qsE "^0 0*44 " "$folder/regs_mid.txt"; then
        echo "NOTE case_$name resets a domain over RESET_CTRL, which only the top-level testbench models; not run here"
        continue
    fi
    if grep -qsE "^[0-9a-f]+ (board_reset|ref_stop|ref_start)" "$folder/events.txt"; then
        echo "NOTE case_$name has a board reset or a reference event, which only the top-level testbench models; not run here"
        continue
    fi
    case $name in
        ecc_double)
            echo "NOTE case_$name plants errors in table words by raw host writes, which this bench's lookup does not hold; not run here"
            continue ;;
        queue_bound)
            echo "NOTE case_$name fills the receive FIFO to the level where the receive MAC, which this bench does not hold, discards frames; the queue bench covers it; not run here"
            continue ;;
    esac
    echo "case_$name +case=$folder" >> "$out/runs.txt"
    if [ "$stalled" = all ] || echo " $stalled " | grep -q " $name "; then
        echo "case_${name}_stall +case=$folder +stall=30 +lookup_delay=7" >> "$out/runs.txt"
    fi
done

export out limit_seconds command queue_command start_command
xargs -P "$jobs" -L 1 sh -c '
    name=$0
    binary=$command
    case $name in q_*) binary=$queue_command ;; s_*) binary=$start_command ;; esac
    if timeout "$limit_seconds" $binary "$@" > "$out/$name.log" 2>&1 && grep -q "^PASS" "$out/$name.log"; then
        echo PASS > "$out/$name.result"
    else
        echo FAIL > "$out/$name.result"
    fi
' < "$out/runs.txt"

failed=0
while read -r name arguments; do
    result=$(cat "$out/$name.result" 2>/dev/null)
    if [ "$result" = PASS ]; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        grep "FAIL" "$out/$name.log" 2>/dev/null | head -5
        failed=$((failed + 1))
    fi
done < "$out/runs.txt"
grep "^port 0" "$out/d_rate_bound.log" "$out/d_pad_rate_bound.log" 2>/dev/null
grep -h "high-water" "$out"/q_*.log 2>/dev/null
for name in s_start s_start_fast s_start_phase s_start_hold; do
    echo "$name: $(grep -h "least level" "$out/$name.log" 2>/dev/null)"
done

# a flipped bit of the reference hashes, of the hashes kept from the request (both
# checked on the chain after the grant), the hashes expected a cycle late on the chain
# and a flipped bit of one expected slot sid compare must each fail
planted() {
    timeout "$limit_seconds" $command +case=tests/cases/smoke "+$1" > "$out/$1.log" 2>&1
    if grep -q "^PASS" "$out/$1.log" || ! grep -q "$2" "$out/$1.log"; then
        echo "FAIL $1 was not caught"
        failed=$((failed + 1))
    else
        echo "PASS $1 caught"
    fi
}
planted plant_hash_reference "lookup hashes B .* reference B"
planted plant_hash_hold "lookup hashes changed after the request"
planted plant_grant_late "differs from chain in .* without a grant"
timeout "$limit_seconds" $queue_command +case=$out/queue/q_window +bound=72 +plant_grant_late \
    > "$out/plant_queue_grant_late.log" 2>&1
if grep -q "^PASS" "$out/plant_queue_grant_late.log" ||
        ! grep -q "differs from chain in .* without a grant" "$out/plant_queue_grant_late.log"; then
    echo "FAIL plant_queue_grant_late was not caught"
    failed=$((failed + 1))
else
    echo "PASS plant_queue_grant_late caught"
fi
planted plant_compare_expect "lk_equal .* expected"

# the start bench must catch a hold of 7 cycles, beyond the start level's margin, as an
# underrun, and the release 2.0 level of 11 words as a late first byte
planted_start() {
    timeout "$limit_seconds" $start_command +case=$out/start/s_start "+$2" > "$out/$1.log" 2>&1
    if grep -q "^PASS" "$out/$1.log" || ! grep -q "$3" "$out/$1.log"; then
        echo "FAIL $1 was not caught"
        failed=$((failed + 1))
    else
        echo "PASS $1 caught"
    fi
}
planted_start plant_start_hold pause=7 "FAIL underrun"
planted_start plant_start_late plant_level=11 "after the write of word 5"
planted plant_event_flags "event flags .* expected"

if [ "$failed" -ne 0 ]; then
    echo "FAIL $failed of $(($(wc -l < "$out/runs.txt") + 8)) runs"
    exit 1
fi
echo "PASS all $(wc -l < "$out/runs.txt") runs ($mode, $simulator)"
