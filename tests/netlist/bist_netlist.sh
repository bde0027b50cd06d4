#!/bin/bash
# usage: bist_netlist.sh [netlist or database] [work folder]
# One-background BIST on a netlist in Verilator, clean and with a stuck bit in each macro in
# turn. A database is first written out as a netlist without its physical cells.
netlist=${1:-build/flow/synth/lze.v}
work=${2:-build/checks/bist}
root=$(cd "$(dirname "$0")/../.." && pwd)
fail() {
    echo "bist netlist: FAIL, $1"
    exit 1
}
[ -f "$netlist" ] || fail "no netlist $netlist"
command -v verilator > /dev/null || fail "no verilator"
mkdir -p "$work"
source=$netlist
if [[ $netlist == *.odb ]]; then
    command -v openroad > /dev/null || fail "no openroad"
    CHECK_DATABASE=$netlist CHECK_OUTPUT=$work timeout 300 openroad -no_splash -no_init -threads 1 -exit \
        "$root/tests/netlist/write_netlist.tcl" > "$work/netlist.log" 2>&1 && [ -s "$work/lze.v" ] || {
        tail -5 "$work/netlist.log"
        fail "could not write the netlist of $netlist"
    }
    netlist=$work/lze.v
fi
"$root/tests/netlist/cell_models.sh" "$work/cells.v" verilator || fail "no cell models"

timeout 600 verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module bist_netlist_tb -Mdir "$work/obj" \
    "$root/tb/lze_sram_fault_pkg.sv" "$root"/tb/macros/*.sv "$work/cells.v" "$netlist" \
    "$root/tests/netlist/bist_netlist_tb.sv" > "$work/build.log" 2>&1 || {
    grep -E "%Error" "$work/build.log" | head -5
    fail "verilator build failed (see $work/build.log)"
}

runs=0
for target in none u_history0 u_history1 u_history2 u_history3 u_heads u_chain0 u_chain1 u_literal0 u_literal1 \
    u_probs0 u_probs1 u_output_fifo; do
    arguments=()
    [ $target = none ] || arguments=(+fault=$target)
    timeout 300 "$work/obj/Vbist_netlist_tb" "${arguments[@]}" > "$work/$target.log" 2>&1
    grep "^fault" "$work/$target.log"
    grep -q "^BIST NETLIST PASS" "$work/$target.log" || fail "fault $target (see $work/$target.log)"
    runs=$((runs + 1))
done
echo "bist netlist: PASS, $runs one-background runs (clean and a stuck bit in each of 12 macros), fail flags and their OR read back, on $source"
