#!/bin/bash
# usage: shift_power.sh [database] [work folder] [activity scope]
# Shifts random data through every chain of the database's netlist in Verilator and gives the
# power of two windows back to back from OpenSTA at SS, with the shift mode's constraints.
database=${1:-build/flow/final/lze.odb}
work=${2:-build/checks/shift_power}
scope=${3:-shift_power_tb/dut}
root=$(cd "$(dirname "$0")/../.." && pwd)
fail() {
    echo "shift power: FAIL, $1"
    exit 1
}
[ -f "$database" ] || fail "no database $database"
command -v verilator > /dev/null || fail "no verilator"
command -v openroad > /dev/null || fail "no openroad"
mkdir -p "$work"
rm -f "$work"/window_*.vcd "$work"/window_*.log "$work/power.log"

# netlist and chain table
CHECK_DATABASE=$database CHECK_OUTPUT=$work timeout 300 openroad -no_splash -no_init -threads 1 -exit \
    "$root/tests/netlist/scan_netlist.tcl" > "$work/netlist.log" 2>&1 || {
    tail -5 "$work/netlist.log"
    fail "could not trace the chains of $database"
}

# cell models
"$root/tests/netlist/cell_models.sh" "$work/cells.v" verilator || fail "no cell models"

# build
# Synthesis names most instances with a leading underscore, which Verilator keeps out of the
# trace unless told.
timeout 1200 verilator --binary --timing --trace --trace-underscore -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN --top-module shift_power_tb -Mdir "$work/obj" -I"$work" \
    "$root/tb/lze_sram_fault_pkg.sv" "$root"/tb/macros/*.sv "$work/cells.v" "$work/lze.v" \
    "$root/tests/netlist/shift_power_tb.sv" > "$work/build.log" 2>&1 || {
    grep -E "%Error" "$work/build.log" | head -5
    fail "verilator build failed (see $work/build.log)"
}

# two windows back to back, once every chain holds random data
longest=$(awk '{print $3}' "$work/chains.txt" | sort -n | tail -1)
[ -n "$longest" ] || fail "no chain lengths"
fill=$((longest + 16))
window=256
for name in a b; do
    start=$fill
    [ $name = b ] && start=$((fill + window))
    timeout 600 "$work/obj/Vshift_power_tb" +start=$start +window=$window +dump="$work/window_$name.vcd" \
        > "$work/window_$name.log" 2>&1
    grep -E "^(window|phase)" "$work/window_$name.log"
    grep -q "^SHIFT POWER SIMULATION PASS" "$work/window_$name.log" || fail "simulation of window $name (see $work/window_$name.log)"
    [ -s "$work/window_$name.vcd" ] || fail "no activity in $work/window_$name.vcd"
done
period=$(sed -n 's/.*tclk pulses at \([0-9.]*\) ns.*/\1/p' "$work/window_a.log")

# power at SS
CHECK_DATABASE=$database CHECK_ACTIVITY="$work/window_a.vcd $work/window_b.vcd" CHECK_SCOPE=$scope \
    timeout 900 openroad -no_splash -no_init -threads 4 -exit "$root/tests/netlist/shift_power.tcl" \
    > "$work/power.log" 2>&1
status=$?
grep -E "^(parasitics|window_)" "$work/power.log" | grep -v " u_"
grep -E "^error" "$work/power.log" && fail "$(grep -m1 -E '^error' "$work/power.log" | sed 's/^error: //')"
[ $status -eq 0 ] || {
    grep -E "^(Error|\[ERROR)" "$work/power.log" | head -5
    fail "power analysis failed (see $work/power.log)"
}
parasitics=$(sed -n 's/^parasitics: //p' "$work/power.log")

# verdict
# Both windows must give power in every group and agree within 2%, which shows that the fill is
# complete and the figure steady. Their mean is the power of the whole stretch.
summary=$(awk '/^power window_/ {
        count++
        total[count] = $4
        for (field = 4; field <= NF; field += 2) {
            sum[$(field - 1)] += $field
            if ($field <= 0) {
                empty = empty " " $(field - 1)
            }
        }
    }
    END {
        if (count != 2) {
            print "error two windows expected, found " count + 0
            exit
        }
        if (empty != "") {
            print "error no power in" empty
            exit
        }
        spread = 200 * (total[1] - total[2]) / (total[1] + total[2])
        if (spread < -2 || spread > 2) {
            printf "error windows differ by %.2f%%\n", spread
            exit
        }
        printf "%.3f mW at SS (sequential %.3f, combinational %.3f, clock %.3f, macro %.3f mW), windows %.3f and %.3f mW\n",
            sum["total"] / 2, sum["sequential"] / 2, sum["combinational"] / 2, sum["clock"] / 2, sum["macro"] / 2,
            total[1], total[2]
    }' "$work/power.log")
case $summary in
    error*) fail "${summary#error }" ;;
    "") fail "no power figures in $work/power.log" ;;
esac
echo "shift power: PASS, $summary, 2 x $window group pulses after $fill at tclk $period ns, $parasitics, $database"
