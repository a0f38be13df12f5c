#!/usr/bin/env bash
# Latency runs of the main testbench with the netlists in place of the RTL.
# Usage: tb/netlist/rate_switch_latency.sh OUT_DIR TOP_NETLIST PORT_NETLIST CELL_MODEL...
# The simulator is called through tools/netlist_sim.sh, with SIM and SIM_FLAGS
# from make.
set -uo pipefail
out=$1
top_netlist=$2
port_netlist=$3
shift 3
mkdir -p "$out"

# Bench files, latency runs and noc_clk period as the RTL bench takes them
python3 - "$out" "$top_netlist" "$port_netlist" "$@" <<'PY'
import json, sys
out, top_netlist, port_netlist = sys.argv[1:4]
design = json.load(open('design.json'))
files = sys.argv[4:] + ['rtl/macro_models/fakeram_256x128.v',
                        'rtl/macro_models/fakeregfile_128x64.v',
                        top_netlist, port_netlist] + design['bench']['files']
open(f'{out}/files.f', 'w').write('\n'.join(files) + '\n')
runs = [plusargs for plusargs in design['bench']['plusargs'] if '+test=latency_' in plusargs]
open(f'{out}/runs.txt', 'w').write('\n'.join(runs) + '\n')
open(f'{out}/period.txt', 'w').write(f"{design['clocks'][0]['period_ns']}\n")
PY

period=$(cat "$out/period.txt")
passed=0
failed=0
table="$out/table.txt"
printf '%-14s %12s %12s %18s  %s\n' run "credit ns" "replay ns" "samples (c/r)" result > "$table"

while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    name=$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')
    log="$out/$name.log"
    tools/netlist_sim.sh "$log" ncb_tb "$out/files.f" $plusargs +period_ns="$period"
    status=$?

    rate=${name#latency_}
    credit=$(awk -v f="credit_latency_${rate}_ns" '$1 == "FIGURE" && $2 == f { print $3 }' "$log")
    replay=$(awk -v f="replay_latency_${rate}_ns" '$1 == "FIGURE" && $2 == f { print $3 }' "$log")
    samples=$(awk '$1 == "latency" && $3 ~ /^[0-9]+$/ { print $3 "/" $6 }' "$log")

    # Pass only with a clean exit, the bench's own PASS line and both figures
    if [ $status -eq 0 ] && grep -v '^\s*$' "$log" | tail -n 1 | grep -q '^BENCH PASS' \
        && ! grep -q 'BENCH FAIL' "$log" && [ -n "$credit" ] && [ -n "$replay" ]; then
        result=pass
        passed=$((passed + 1))
    else
        result="FAIL (exit $status, $log)"
        failed=$((failed + 1))
    fi
    printf '%-14s %12s %12s %18s  %s\n' "$name" "${credit:-none}" "${replay:-none}" "${samples:-none}" "$result" >> "$table"
done < "$out/runs.txt"

cat "$table"
echo "latency on the netlist: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
