#!/bin/sh
# Failing cases of the four-state and scan shift checks
set -u
cd "$(dirname "$0")/../../.."

scratch="build/checks/cases"
mkdir -p "$scratch"
status=0
passed=0

# Run a check on a bad input and expect it to fail with a given line
# $1 case name, $2 pattern the log must hold, then the command
expect_failure() {
    name="$1"
    pattern="$2"
    shift 2
    echo "case $name: expecting FAIL"
    if "$@" > "$scratch/$name.log" 2>&1; then
        tail -n 5 "$scratch/$name.log"
        echo "case $name: the check passed a bad input"
        status=1
    elif grep -q "$pattern" "$scratch/$name.log"; then
        grep "$pattern" "$scratch/$name.log"
        grep "^FAIL" "$scratch/$name.log"
        echo "case $name: failed as expected"
        passed=$((passed + 1))
    else
        tail -n 12 "$scratch/$name.log"
        echo "case $name: failed, but not as expected"
        status=1
    fi
}

# RTL with output_valid of the record queue left without reset
expect_failure four_state_no_output_reset "mr_valid unknown in [1-9]" \
    checks/four_state.sh --patch tests/cases/checks/four_state_no_output_reset.patch --out "$scratch/four_state"

# ROW with flop 400 of chain 1 cut off its scan input
echo "case scan_cut_chain: cutting chain 1 of build/asd_row/3_place.odb"
if openroad -python -exit tests/cases/checks/cut_chain.py build/asd_row/3_place.odb build/asd_row/scan_chains.json \
    1 400 "$scratch/asd_row_cut.odb" > "$scratch/cut_chain.log" 2>&1; then
    grep "^cut_chain" "$scratch/cut_chain.log"
    expect_failure scan_cut_chain "FAIL  chain 1 .*: \([0-9]*\) of \1 bits wrong" \
        checks/scan_shift.sh --db asd_row="$scratch/asd_row_cut.odb" --out "$scratch/scan_shift" asd_row
else
    tail -n 5 "$scratch/cut_chain.log"
    echo "case scan_cut_chain: could not write the cut database"
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "check cases: $passed failed as expected"
else
    echo "check cases: a case did not fail as expected"
fi
exit "$status"
