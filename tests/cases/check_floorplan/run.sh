#!/bin/sh
# Failing cases of the floorplan check
set -u
cd "$(dirname "$0")/../../.."

database="${1:-build/asd_row/3_2_stitch.odb}"
scratch="build/check_floorplan"
mkdir -p "$scratch"
status=0

# Run the check on a bad input and expect one item to fail
# $1 case name, $2 database, $3 settings, $4 item that must fail
expect_failure() {
    echo "case $1: expecting FAIL on $4"
    if openroad -python -exit signoff/check_floorplan.py asd_row "$2" "$3" > "$scratch/$1.log" 2>&1; then
        echo "case $1: the check passed a bad input"
        status=1
    elif grep -q "^FAIL  $4 " "$scratch/$1.log"; then
        grep "^FAIL  $4 " "$scratch/$1.log"
        echo "case $1: failed as expected"
    else
        tail -n 12 "$scratch/$1.log"
        echo "case $1: failed, but not on $4"
        status=1
    fi
}

# Settings with a utilization below the target
expect_failure low_utilization "$database" tests/cases/check_floorplan/asd_row.low_utilization.mk utilization

# A database with its westmost macro mirrored the wrong way
if openroad -python -exit tests/cases/check_floorplan/flip_macro.py "$database" "$scratch/flipped.odb" > "$scratch/flip.log" 2>&1; then
    grep "^flip_macro" "$scratch/flip.log"
    expect_failure flipped_macro "$scratch/flipped.odb" flow/config/asd_row.mk orientation
else
    tail -n 5 "$scratch/flip.log"
    echo "case flipped_macro: could not write the flipped database"
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "check_floorplan cases: 2 passed, 0 failed"
else
    echo "check_floorplan cases: failed"
fi
exit "$status"
