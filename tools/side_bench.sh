#!/usr/bin/env bash
# Runs of a testbench of its own folder (files.f, runs.txt) on the RTL in the simulator, in four states.
# Usage: tools/side_bench.sh BENCH_DIR TOP OUT_DIR [PLUSARGS_FILTER]
set -uo pipefail
bench_dir=$1
top=$2
out=$3
filter=${4:-}
mkdir -p "$out"

python3 - "$out" "$bench_dir" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open('design.json'))
bench = [line.strip() for line in open(f'{sys.argv[2]}/files.f') if line.strip()]
files = design['files'] + ['rtl/macro_models/fakeram_256x128.v',
                           'rtl/macro_models/fakeregfile_128x64.v',
                           'sim/kit_cells.sv'] + bench
open(f'{out}/files.f', 'w').write('\n'.join(files) + '\n')
open(f'{out}/period.txt', 'w').write(f"{design['clocks'][0]['period_ns']}\n")
PY

period=$(cat "$out/period.txt")
passed=0
failed=0
while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    case "$plusargs" in *"$filter"*) ;; *) continue ;; esac
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$out/${name//[^A-Za-z0-9_=,.-]/_}.log"
    # A random start state in Verilator is a random two-state start of the design here
    args=$(echo "$plusargs" | sed 's/+verilator+[^ ]*//g')
    start=""
    case "$plusargs" in *+verilator+rand+reset+2*)
        seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
        start="--two-state=random:${seed:-1} --two-state-module ncb_top" ;;
    esac
    timeout 1200 poppy sim -f "$out/files.f" --top "$top" --timescale 1ns/1ps --threads 1 --seed 1 \
        $start $args +period_ns=$period > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -v '^\s*$' "$log" | tail -n 1 | grep -q '^BENCH PASS' \
        && ! grep -q 'BENCH FAIL' "$log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, $log)"
        failed=$((failed + 1))
    fi
done < "$bench_dir/runs.txt"

echo "$top: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
