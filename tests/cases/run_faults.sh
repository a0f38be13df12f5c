#!/usr/bin/env bash
# Each case of faults.tsv must make its testbench run fail with its message.
# Usage: tests/cases/run_faults.sh [OUT_DIR] [CASE]
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/bench_faults}
only=${2:-}
mkdir -p "$out"

caught=0
missed=0
while IFS=$'\t' read -r name file original faulty run expected; do
    case "$name" in ''|'#'*) continue ;; esac
    [ -n "$only" ] && [ "$name" != "$only" ] && continue
    work="$out/$name"
    rm -rf "$work"
    mkdir -p "$work"

    # faulty copy of one RTL file
    if ! python3 - "$file" "$work/$(basename "$file")" "$original" "$faulty" <<'PY'
import sys
source, target, original, faulty = sys.argv[1:]
text = open(source).read()
if original not in text:
    sys.exit(f"{source} no longer contains: {original}")
open(target, 'w').write(text.replace(original, faulty))
PY
    then
        echo "MISSED $name (the fault could not be applied)"
        missed=$((missed + 1))
        continue
    fi

    python3 - "$file" "$work" <<'PY' > "$work/files.f"
import json, os, sys
faulty, work = sys.argv[1:]
design = json.load(open('design.json'))
files = design['files'] + ['rtl/macro_models/fakeram_256x128.v',
                           'rtl/macro_models/fakeregfile_128x64.v',
                           'sim/kit_cells.sv'] + design['bench']['files']
print('\n'.join(os.path.join(work, os.path.basename(f)) if f == faulty else f for f in files))
PY

    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module ncb_tb \
        -Mdir "$work/obj" -j 4 $(cat "$work/files.f") > "$work/build.log" 2>&1; then
        echo "MISSED $name (build failed, $work/build.log)"
        missed=$((missed + 1))
        continue
    fi
    timeout 300 "$work/obj/Vncb_tb" $run +period_ns=1.0 > "$work/run.log" 2>&1
    if grep -q "BENCH FAIL at .*$expected" "$work/run.log"; then
        echo "CAUGHT $name: $(grep -m 1 "BENCH FAIL at .*$expected" "$work/run.log")"
        caught=$((caught + 1))
    else
        echo "MISSED $name ($work/run.log)"
        missed=$((missed + 1))
    fi
done < tests/cases/faults.tsv

echo "fault cases: $caught passed, $missed failed"
[ $missed -eq 0 ] && [ $caught -gt 0 ]
