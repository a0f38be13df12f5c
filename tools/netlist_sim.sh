#!/usr/bin/env bash
# Netlist simulation in zero delay: the cells' specify blocks are left out.
# Usage: tools/netlist_sim.sh LOG TOP FILE_LIST [PLUSARGS...]
# SIM and SIM_FLAGS come from tools.mk through make. SIM_DEFINES lists macros
# to define, and NETLIST_RANDOM_START=N starts every cell flop and latch at a
# random value drawn with seed N instead of X.
set -uo pipefail
log=$1
top=$2
files=$3
shift 3

options=(-f "$files" --top "$top" --timescale 1ns/1ps -nospecify --threads "${SIM_THREADS:-4}")
for name in ${SIM_DEFINES:-}; do
    options+=("+define+$name")
done
if [ -n "${NETLIST_RANDOM_START:-}" ]; then
    options+=(-initreg "random:$NETLIST_RANDOM_START")
fi

timeout "${SIM_TIMEOUT:-3600}" ${SIM:-poppy sim} "${options[@]}" ${SIM_FLAGS:---seed 1} "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    echo "netlist simulation timed out after ${SIM_TIMEOUT:-3600} s" >> "$log"
fi
exit $status
