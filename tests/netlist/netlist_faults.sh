#!/bin/bash
# usage: netlist_faults.sh [database] [work folder]
# Runs the scan shift and BIST checks on copies of a database, each with one fault, and fails
# unless each check fails on its own fault.
database=${1:-build/flow/place.odb}
work=${2:-build/checks/netlist_faults}
root=$(cd "$(dirname "$0")/../.." && pwd)
fail() {
    echo "netlist faults: FAIL, $1"
    exit 1
}
[ -f "$database" ] || fail "no database $database"
command -v openroad > /dev/null || fail "no openroad"
mkdir -p "$work"

# fault, check and the line that its log must hold
faults=(
    "enable scan_shift.sh ERROR.*u_heads.u_macro/ce_in is 1 in shift"
    "phase scan_shift.sh ERROR.*chain 0"
    "bist bist_netlist.sh ^fault none: .*fail flags 000000010000"
)
for entry in "${faults[@]}"; do
    read -r fault check expected <<< "$entry"
    copy=$work/$fault.odb
    FAULT_DATABASE=$database FAULT_KIND=$fault FAULT_OUTPUT=$copy timeout 600 \
        openroad -no_splash -no_init -threads 1 -exit "$root/tests/netlist/netlist_faults.tcl" \
        > "$work/$fault.write.log" 2>&1 && [ -f "$copy" ] || fail "could not write the $fault copy (see $work/$fault.write.log)"
    grep "now on" "$work/$fault.write.log"
    "$root/tests/netlist/$check" "$copy" "$work/$fault" > "$work/$fault.log" 2>&1
    status=$?
    rm -f "$copy"
    verdict=$(grep -E '^[a-z -]+: (PASS|FAIL)' "$work/$fault.log")
    [ $status -ne 0 ] && [[ $verdict == *": FAIL"* ]] || fail "$check passed the $fault copy (see $work/$fault.log)"
    cat "$work/$fault.log" "$work/$fault"/*.log 2>/dev/null | grep -m1 -E "$expected" > "$work/$fault.seen" ||
        fail "$check failed the $fault copy, but not on its fault (see $work/$fault.log)"
    echo "$fault: $verdict"
    echo "$fault: $(cat "$work/$fault.seen")"
done
echo "netlist faults: PASS, the scan shift and BIST checks failed each of ${#faults[@]} faulted copies of $database"
