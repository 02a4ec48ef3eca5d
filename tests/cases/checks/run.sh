#!/bin/sh
# Failing cases of the project's checks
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

# Flat timing with clk_core at 600 ps
expect_failure flat_timing_tight "^FAIL  setup func SS  *flat worst -" \
    python3 checks/flat_timing.py --sdc asd_top.func=tests/cases/checks/flat_timing_tight.sdc \
    --modes func --corners SS --out "$scratch/flat_timing"

# ROW with its register file clocks late
expect_failure clock_tree_late_sram "^FAIL  asd_row SS SRAM lead" \
    python3 checks/clock_tree.py --levels asd_row --sdc asd_row.func=tests/cases/checks/clock_tree_late_sram.sdc \
    --out "$scratch/clock_tree"

# ROW with a clock path slew limit of 40 ps, under the constraints' own 60 ps
expect_failure clock_slew_clock_path "^FAIL  asd_row SS func slew .* (at most 40) .* [1-9][0-9]* of [0-9]* pins over" \
    python3 checks/clock_slew.py --levels asd_row --corners SS --modes func \
    --sdc asd_row.func=tests/cases/checks/clock_slew_clock_path.sdc --out "$scratch/clock_slew"

# Routed ROW with a signal on M7, and the top with ROW0 moved 6 um away from FE
edit_layout() {
    name="$1"
    shift
    echo "case $name: editing $1"
    if openroad -python -exit tests/cases/checks/edit_layout.py "$@" > "$scratch/$name.edit.log" 2>&1; then
        grep "^edit_layout" "$scratch/$name.edit.log"
    else
        tail -n 5 "$scratch/$name.edit.log"
        echo "case $name: could not write the edited database"
        status=1
        return 1
    fi
}
if edit_layout targets_row_m7 build/asd_row/final.odb "$scratch/asd_row_m7.odb" --reroute M7; then
    expect_failure targets_row_m7 "^FAIL  asd_row layers  *wire .* on M7" \
        openroad -python -exit checks/targets.py --db asd_row="$scratch/asd_row_m7.odb" asd_row
fi
if edit_layout targets_top_moved build/asd_top/final.odb "$scratch/asd_top_moved.odb" --move u_row0 6; then
    expect_failure targets_top_moved "^FAIL  asd_top channels  *u_row0 is .* um from FE" \
        openroad -python -exit checks/targets.py --db asd_top="$scratch/asd_top_moved.odb" asd_top
fi

# The 1.00 ns revision of ROW with 30% of its cells swapped to SLVT, against 28%
if edit_layout eco_targets_slvt build/asd_row/eco/final.odb "$scratch/asd_row_eco_slvt.odb" --slvt 30; then
    expect_failure eco_targets_slvt "^FAIL  asd_row SLVT  *[0-9]* of [0-9]* cells, 3[0-9]\.[0-9]%" \
        openroad -python -exit checks/targets.py --only slvt --db asd_row="$scratch/asd_row_eco_slvt.odb" asd_row
fi

# Hand-off LEF with two descriptor pins swapped, and the register port's acknowledge on M6
lef=build/handoff/base/asd_top.lef
edit_lef() {
    name="$1"
    shift
    echo "case $name: editing $lef"
    if python3 tests/cases/checks/edit_lef.py "$lef" "$scratch/$name.lef" "$@" > "$scratch/$name.edit.log" 2>&1; then
        grep "^edit_lef" "$scratch/$name.edit.log"
    else
        tail -n 5 "$scratch/$name.edit.log"
        echo "case $name: could not write the edited LEF"
        status=1
        return 1
    fi
}
if edit_lef pin_order_swapped --swap "ig_desc_header[100]" "ig_desc_header[101]"; then
    expect_failure pin_order_swapped "^FAIL  edge W .* 2 pins out of order, first ig_desc_header\[101\]" \
        python3 checks/pin_order.py "$scratch/pin_order_swapped.lef" constraints/asd_top.pins.csv
fi
if edit_lef pin_order_layer --layer rp_ack M6; then
    expect_failure pin_order_layer "^FAIL  edge N .* 1 pin on another layer, first rp_ack on M6" \
        python3 checks/pin_order.py "$scratch/pin_order_layer.lef" constraints/asd_top.pins.csv
fi

# Routed ROW with 5% of its cells mirrored in place, against the ECO limit of 4%
if edit_layout eco_count_mirrored build/asd_row/final.odb "$scratch/asd_row_mirrored.odb" --mirror 5; then
    expect_failure eco_count_mirrored "^FAIL  changed  *0 added and [0-9]* moved" \
        openroad -python -exit checks/eco_count.py build/asd_row/final.odb "$scratch/asd_row_mirrored.odb"
fi

# Two copies of ROW's build, one with a line added to its netlist and one without its eco LEF
# The copies link to build/asd_row's files, and only the edited file is copied.
copy_build() {
    name="$1"
    echo "case $name: linking build/asd_row into $scratch/$name"
    rm -rf "$scratch/$name"
    for revision in . eco; do
        mkdir -p "$scratch/$name/asd_row/$revision"
        for file in build/asd_row/$revision/final.* build/asd_row/$revision/asd_row*; do
            [ -f "$file" ] && ln -s "$(pwd)/$file" "$scratch/$name/asd_row/$revision/"
        done
    done
}
copy_build builds_first
copy_build builds_netlist
rm "$scratch/builds_netlist/asd_row/final.v"
{ cat build/asd_row/final.v; echo "// edited"; } > "$scratch/builds_netlist/asd_row/final.v"
expect_failure compare_builds_netlist "^differs  *asd_row/final.v " \
    python3 checks/compare_builds.py "$scratch/builds_first" "$scratch/builds_netlist" asd_row
copy_build builds_no_lef
rm "$scratch/builds_no_lef/asd_row/eco/asd_row.lef"
expect_failure compare_builds_no_lef "^missing  *asd_row/eco/asd_row.lef " \
    python3 checks/compare_builds.py "$scratch/builds_first" "$scratch/builds_no_lef" asd_row

# ROW's LEF with the first RECT of one pin moved 0.048 um in y
echo "case lef_pins_moved: moving pin cfg_apply in a copy of build/asd_row/asd_row.lef"
awk '/^  PIN cfg_apply$/ {inside = 1} inside && $1 == "RECT" && !moved {$3 += 0.048; $5 += 0.048; moved = 1; $0 = "        " $0} {print}' \
    build/asd_row/asd_row.lef > "$scratch/asd_row_moved.lef"
expect_failure lef_pins_moved "^differs  *pin cfg_apply: shapes" \
    python3 checks/compare_lef_pins.py --macro asd_row build/asd_row/asd_row.lef "$scratch/asd_row_moved.lef"

if [ "$status" -eq 0 ]; then
    echo "check cases: $passed failed as expected"
else
    echo "check cases: a case did not fail as expected"
fi
exit "$status"
