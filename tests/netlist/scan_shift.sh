#!/bin/bash
# usage: scan_shift.sh [database] [work folder]
# Writes the scan-stitched netlist from the database, builds it with the testbench in Verilator
# and shifts through every chain from each power-up value of the phase counter.
database=${1:-build/flow/place.odb}
work=${2:-build/checks/scan}
root=$(cd "$(dirname "$0")/../.." && pwd)
fail() {
    echo "scan shift: FAIL, $1"
    exit 1
}
[ -f "$database" ] || fail "no database $database"
command -v verilator > /dev/null || fail "no verilator"
mkdir -p "$work"

# netlist and chain table
CHECK_DATABASE=$database CHECK_OUTPUT=$work timeout 300 openroad -no_splash -no_init -threads 1 -exit \
    "$root/tests/netlist/scan_netlist.tcl" > "$work/netlist.log" 2>&1 || {
    tail -5 "$work/netlist.log"
    fail "could not trace the chains of $database"
}

# cell models
"$root/tests/netlist/cell_models.sh" "$work/cells.v" verilator || fail "no cell models"

# build
timeout 600 verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module scan_shift_tb -Mdir "$work/obj" -I"$work" \
    "$root/tb/lze_sram_fault_pkg.sv" "$root"/tb/macros/*.sv "$work/cells.v" "$work/lze.v" \
    "$root/tests/netlist/scan_shift_tb.sv" > "$work/build.log" 2>&1 || {
    grep -E "%Error" "$work/build.log" | head -5
    fail "verilator build failed (see $work/build.log)"
}

# one run for each power-up value of the phase counter
# A run with the clearing pulse left out must fail unless the counter starts at 0, so every
# start is also run that way, which shows that the forced value reaches the counter.
for start in 0 1 2 3; do
    timeout 300 "$work/obj/Vscan_shift_tb" +start=$start > "$work/start$start.log" 2>&1
    grep -E "^(start phase|memory enables)" "$work/start$start.log"
    grep -q "^SCAN SHIFT PASS" "$work/start$start.log" || fail "start phase $start (see $work/start$start.log)"
    grep -qE "^memory enables: [1-9][0-9]* of them sampled [1-9][0-9]* times in shift, 0 found high" "$work/start$start.log" ||
        fail "start phase $start: memory enables not seen low in shift (see $work/start$start.log)"
    timeout 300 "$work/obj/Vscan_shift_tb" +start=$start +skip_clear > "$work/start${start}_unclear.log" 2>&1
    if [ $start -eq 0 ]; then
        grep -q "^SCAN SHIFT PASS" "$work/start${start}_unclear.log" || fail "start phase 0 without the clearing pulse"
    else
        grep -q "reached phases" "$work/start${start}_unclear.log" ||
            fail "start phase $start without the clearing pulse was not seen on scan_phase_clk"
    fi
done
enables=$(sed -n 's/^memories 12, enables \([0-9]*\)$/\1/p' "$work/netlist.log")
echo "scan shift: PASS, $(sed -n 's/^chain \([0-9]*\) to .*flop \([0-9]*\) latch \([0-9]*\).*/\2/p' "$work/netlist.log" | sort -n | sed -n '1p;$p' | paste -sd-) flops in each of 16 chains, every group on its own phase, from all four counter values, $enables enables of the 12 memories low throughout, $database"
