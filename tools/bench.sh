#!/usr/bin/env bash
# Every run of the testbench on the RTL in the simulator, in four states.
# Usage: tools/bench.sh OUT_DIR [PLUSARGS_FILTER]
set -uo pipefail
out=${1:-build/bench/sim}
filter=${2:-}
mkdir -p "$out"

python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open('design.json'))
files = design['files'] + ['rtl/macro_models/fakeram_256x128.v',
                           'rtl/macro_models/fakeregfile_128x64.v',
                           'sim/kit_cells.sv'] + design['bench']['files']
open(f'{out}/files.f', 'w').write('\n'.join(files) + '\n')
open(f'{out}/runs.txt', 'w').write('\n'.join(design['bench']['plusargs']) + '\n')
period = design['clocks'][0]['period_ns']
open(f'{out}/period.txt', 'w').write(f'{period}\n')
PY

period=$(cat "$out/period.txt")
passed=0
failed=0
while read -r plusargs; do
    case "$plusargs" in *"$filter"*) ;; *) continue ;; esac
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$out/${name//[^A-Za-z0-9_=,.-]/_}.log"
    # Verilator's own plusargs mean nothing to the four-state simulator
    args=$(echo "$plusargs" | sed 's/+verilator+[^ ]*//g')
    timeout 600 poppy sim -f "$out/files.f" --top ncb_tb --timescale 1ns/1ps --threads 1 --seed 1 \
        $args +period_ns=$period > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -v '^\s*$' "$log" | tail -n 1 | grep -q '^BENCH PASS' \
        && ! grep -q 'BENCH FAIL' "$log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, $log)"
        failed=$((failed + 1))
    fi
done < "$out/runs.txt"

echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
