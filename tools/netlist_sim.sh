#!/usr/bin/env bash
# Netlist simulation, in zero delay unless an SDF file is given
# Usage: tools/netlist_sim.sh LOG TOP FILE_LIST [PLUSARGS...]
# SIM and SIM_FLAGS come from tools.mk through make. SIM_DEFINES lists macros
# to define, and NETLIST_RANDOM_START=N starts every cell flop and latch at a
# random value drawn with seed N instead of X.
# NETLIST_SDF=FILE annotates the instance NETLIST_SDF_SCOPE with FILE, taking
# the NETLIST_SDF_VALUE (min, typ or max) of each triple. The cells' timing
# checks then stay on and report only, so a violation leaves no X behind, and
# NETLIST_TCHK_REPORT gets one tab-separated row per violation under a header
# (t, instance, cell, check and more, times in ps). Without NETLIST_SDF the
# cells' specify blocks are left out.
set -uo pipefail
log=$1
top=$2
files=$3
shift 3

options=(-f "$files" --top "$top" --timescale 1ns/1ps --threads "${SIM_THREADS:-4}")
for name in ${SIM_DEFINES:-}; do
    options+=("+define+$name")
done
if [ -n "${NETLIST_RANDOM_START:-}" ]; then
    options+=(-initreg "random:$NETLIST_RANDOM_START")
fi

# Routed delays
# Negative setup and hold limits act through the delayed pins of the cell
# models, and the wire delays to the output ports apply too.
sdf=${NETLIST_SDF:-}
if [ -n "$sdf" ]; then
    [ -z "${NETLIST_TCHK_REPORT:-}" ] || rm -f "$NETLIST_TCHK_REPORT"
    if [ ! -f "$sdf" ] || [ -z "${NETLIST_SDF_SCOPE:-}" ]; then
        echo "netlist simulation: no SDF file '$sdf' or no NETLIST_SDF_SCOPE" > "$log"
        exit 2
    fi
    options+=(-sdf "${NETLIST_SDF_VALUE:-max}:$NETLIST_SDF_SCOPE=$sdf" -sdf_port_wires -neg_tchk)
    [ -z "${NETLIST_TCHK_REPORT:-}" ] || options+=(-tchk_report "$NETLIST_TCHK_REPORT")
else
    options+=(-nospecify)
fi

timeout "${SIM_TIMEOUT:-3600}" ${SIM:-poppy sim} "${options[@]}" ${SIM_FLAGS:---seed 1} "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    echo "netlist simulation timed out after ${SIM_TIMEOUT:-3600} s" >> "$log"
fi

# Annotation
# Every cell, delay and timing check of the file must have found its place.
if [ -n "$sdf" ]; then
    summary=$(grep -m 1 '^\[sdf\] ' "$log")
    pattern='cells ([0-9]+)/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\); IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\); TIMINGCHECK ([0-9]+) \(([0-9]+) applied\);.* skipped constructs ([0-9]+); parse errors ([0-9]+)'
    if [[ ! $summary =~ $pattern ]]; then
        echo "netlist simulation: no SDF annotation summary could be read" >> "$log"
        [ $status -ne 0 ] || status=3
    else
        count=("${BASH_REMATCH[@]}")
        echo "SDF annotation: ${count[1]} of ${count[2]} cells, ${count[6]} of ${count[5]} cell delays, ${count[8]} of ${count[7]} wire delays, ${count[11]} of ${count[10]} timing checks" >> "$log"
        if [ "${count[1]}" != "${count[2]}" ] || [ "${count[6]}" != "${count[5]}" ] || [ "${count[8]}" != "${count[7]}" ] \
           || [ "${count[11]}" != "${count[10]}" ] || [ "${count[3]}${count[4]}${count[9]}${count[12]}${count[13]}" != 00000 ]; then
            echo "netlist simulation: SDF annotation incomplete: $summary" >> "$log"
            [ $status -ne 0 ] || status=3
        fi
    fi
fi
exit $status
