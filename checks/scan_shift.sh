#!/bin/sh
# Scan shift through every chain
set -u
cd "$(dirname "$0")/.."

usage() {
    echo "usage: checks/scan_shift.sh [--db LEVEL=FILE ...] [--out DIR] [LEVEL ...]"
    exit 2
}

databases=""
out="build/checks/scan_shift"
while [ $# -gt 0 ]; do
    case "$1" in
        --db) databases="$databases $2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        -*) usage ;;
        *) break ;;
    esac
done
levels="${*:-asd_row asd_fe asd_top}"

# The placed database of a level, unless --db names another
database_of() {
    for pair in $databases; do
        if [ "${pair%%=*}" = "$1" ]; then
            echo "${pair#*=}"
            return
        fi
    done
    echo "build/$1/3_place.odb"
}

cells_home="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
export PYTHONUNBUFFERED=1
timeout_seconds=3600
mkdir -p "$out/cells"

# Check the tools and inputs
for tool in openroad iverilog vvp python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "scan_shift: $tool not found"
        echo "FAIL scan_shift: cannot run"
        exit 1
    fi
done
for file in "$cells_home"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells_home"/empty.v models/fakeregfile_128x64.sv; do
    if [ ! -f "$file" ]; then
        echo "scan_shift: $file is missing"
        echo "FAIL scan_shift: cannot run"
        exit 1
    fi
done

# Copy the cell models for the L and SL flavours
# The models have no delay, so where a gated and an ungated clock edge fall in
# one time step the simulator alone decides whether a flop sees its neighbour's
# old or new value. The copies give every flop and latch output 50 ps, so that
# every clock edge has settled before a scan output moves.
echo "scan_shift: copying the cell models for _L and _SL into $out/cells"
for model in "$cells_home"/asap7sc7p5t_*.v "$cells_home"/empty.v; do
    name=$(basename "$model" .v)
    for flavour in L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\tbuf (\(QN\?\), /\tbuf #(0.05) (\1, /' "$model" > "$out/cells/${name}_$flavour.v"
    done
done
delayed=$(grep -c "buf #(0.05)" "$out/cells/asap7sc7p5t_SEQ_RVT_TT_220101_L.v")
if [ "$delayed" -ne 23 ]; then
    echo "scan_shift: $delayed flop outputs delayed in the copies, expected 23"
    echo "FAIL scan_shift: cannot run"
    exit 1
fi

# Write a placed netlist
# $1 level, $2 database, $3 netlist
write_netlist() {
    if [ ! -f "$2" ]; then
        echo "scan_shift: $2 is missing"
        return 1
    fi
    printf 'read_db %s\nwrite_verilog %s\n' "$2" "$3" > "$3.tcl"
    if ! timeout 600 openroad -exit -no_init -no_splash -threads 1 "$3.tcl" > "$3.log" 2>&1 || [ ! -s "$3" ]; then
        tail -n 5 "$3.log"
        echo "scan_shift: could not write $3"
        return 1
    fi

    # Flops with R models have no output delay
    if grep -qE "^ (SDF|DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_R " "$3"; then
        echo "scan_shift: $3 holds R flops, whose models have no output delay"
        return 1
    fi
    echo "scan_shift: $1 netlist written to $3"
}

# Simulate one level and check its chains
# $1 level
run_level() {
    level="$1"
    folder="$out/$level"
    mkdir -p "$folder"
    rm -f "$folder/trace.txt" "$folder/status"
    write_netlist "$level" "$(database_of "$level")" "$folder/$level.v" || return 1
    netlists="--netlist $level=$folder/$level.v"
    chains="--chains $level=build/$level/scan_chains.json"
    sources="$folder/$level.v"

    # Take the partitions' placed netlists into the top
    if [ "$level" = asd_top ]; then
        for partition in asd_row asd_fe; do
            write_netlist "$partition" "$(database_of "$partition")" "$folder/$partition.v" || return 1
            netlists="$netlists --netlist $partition=$folder/$partition.v"
            chains="$chains --chains $partition=build/$partition/scan_chains.json"
            sources="$sources $folder/$partition.v"
        done
    fi

    # Write the bench
    # shellcheck disable=SC2086
    python3 checks/scan_shift.py bench "$level" $netlists $chains --bench "$folder/bench.v" \
        --patterns "$folder/patterns.json" --trace "$folder/trace.txt" || return 1

    # Compile and shift
    echo "scan_shift: $level compiling"
    # shellcheck disable=SC2086
    if ! iverilog -g2012 -o "$folder/bench.vvp" -s scan_shift_tb "$folder/bench.v" $sources \
        models/fakeregfile_128x64.sv "$cells_home"/asap7sc7p5t_*.v "$cells_home"/empty.v "$out"/cells/*.v \
        > "$folder/compile.log" 2>&1; then
        grep -v "sorry: ifnone" "$folder/compile.log" | tail -n 10
        echo "scan_shift: $level does not compile"
        return 1
    fi
    echo "scan_shift: $level shifting, clocks at 10 ns, scan_en and test_mode at 1"
    start=$(date +%s)
    timeout "$timeout_seconds" vvp -n "$folder/bench.vvp" > "$folder/simulate.log" 2>&1 &
    simulation=$!
    tail -f --pid="$simulation" "$folder/simulate.log" 2> /dev/null | grep --line-buffered "^scan_shift: cycle" &
    if ! wait "$simulation"; then
        sleep 1
        tail -n 5 "$folder/simulate.log"
        echo "scan_shift: $level simulation failed or timed out"
        return 1
    fi
    sleep 1
    echo "scan_shift: $level simulated in $(( $(date +%s) - start )) s"
    python3 checks/scan_shift.py check --patterns "$folder/patterns.json" --trace "$folder/trace.txt"
}

# Run the levels side by side
echo "scan_shift: levels $levels, work in $out"
for level in $levels; do
    ( if run_level "$level"; then echo pass > "$out/$level.status"; else echo fail > "$out/$level.status"; fi ) 2>&1 \
        | sed -u "s/^/$level: /" &
done
wait

status=0
for level in $levels; do
    if [ "$(cat "$out/$level.status" 2>/dev/null)" != pass ]; then
        status=1
        echo "scan_shift: $level failed"
    fi
done
if [ "$status" -eq 0 ]; then
    echo "PASS scan_shift: every chain of $levels"
else
    echo "FAIL scan_shift"
fi
exit "$status"
