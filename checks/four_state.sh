#!/bin/sh
# Four-state reset check of the RTL
set -u
cd "$(dirname "$0")/.."

usage() {
    echo "usage: checks/four_state.sh [--patch FILE] [--out DIR]"
    exit 2
}

patch_file=""
out="build/checks/four_state"
while [ $# -gt 0 ]; do
    case "$1" in
        --patch) patch_file="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        *) usage ;;
    esac
done

cannot_run() {
    echo "four_state: $1"
    echo "FAIL four_state: cannot run"
    exit 1
}

# Check the tools
for tool in iverilog vvp python3 patch timeout; do
    command -v "$tool" > /dev/null || cannot_run "$tool not found"
done

# Copy the RTL of design.json
rm -rf "$out/rtl"
mkdir -p "$out"
files=$(python3 -c '
import glob, json
design = json.load(open("design.json"))
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        raise SystemExit(f"four_state: {pattern} matches no file")
    print("\n".join(matches))
') || cannot_run "cannot read the file list of design.json"
for file in $files; do
    mkdir -p "$out/$(dirname "$file")"
    cp "$file" "$out/$file"
done
echo "four_state: copied $(echo "$files" | wc -w) RTL files to $out"

# Apply a bad input
if [ -n "$patch_file" ]; then
    patch -p1 -d "$out" < "$patch_file" > "$out/patch.log" 2>&1 || { cat "$out/patch.log"; cannot_run "$patch_file does not apply"; }
    echo "four_state: applied $patch_file"
fi

# Copy class_copy element by element
# Icarus has no nonblocking assignment of a whole unpacked array. The rewrite
# keeps the same edge and the same values.
if ! python3 - "$out/rtl/fe/asd_fe_classifier.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
old = "    class_copy <= rule_class;\n"
new = "    for (int rule = 0; rule < 16; rule++) class_copy[rule] <= rule_class[rule];\n"
if text.count(old) != 1:
    raise SystemExit(f"four_state: {path} holds the array copy {text.count(old)} times, expected once")
open(path, "w").write(text.replace(old, new))
print(f"four_state: {path} copies class_copy by element for Icarus")
EOF
then
    cannot_run "the Icarus rewrite of asd_fe_classifier.sv failed"
fi

# Compile
echo "four_state: compiling with iverilog -g2012"
# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb checks/four_state_tb.sv \
    $(for file in $files; do echo "$out/$file"; done) models/fakeregfile_128x64.sv checks/four_state_icg.sv \
    > "$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/compile.log" | tail -n 20
    cannot_run "the RTL does not compile"
fi

# Simulate
echo "four_state: simulating"
timeout 1200 vvp -n "$out/four_state.vvp" > "$out/simulate.log" 2>&1 &
simulation=$!
tail -f --pid="$simulation" "$out/simulate.log" 2> /dev/null &
wait "$simulation"
result=$?
sleep 1
if [ "$result" -ne 0 ]; then
    cannot_run "vvp stopped with status $result"
fi
if grep -q "^four_state: bench passed" "$out/simulate.log"; then
    echo "PASS four_state: no unknown control output after reset"
    exit 0
fi
echo "FAIL four_state: see $out/simulate.log"
exit 1
