#!/bin/sh
# Equivalence of a level's stitched netlist against its RTL, with the
# environment that flow/flow.mk exports
set -eu

# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
work=$(readlink -f "$RESULT_DIR")/equiv
mkdir -p "$work/in"

libraries=""
for lib in $SLOW_LIB_FILES $MACRO_LIB_FILES; do
  libraries="$libraries --lib $lib"
done
options=""
for param in $RTL_PARAMETERS; do
  options="$options -G $param"
done
for dir in $RTL_INCLUDE_DIRS; do
  options="$options -I $dir"
done
for module in $RTL_BLACKBOXES; do
  options="$options --blackbox $module"
done

# The scan outputs exist only in the netlist's sense, so they leave the
# reference here and the netlist when it is written.
"$SYNTH_TOOL" ref --top "$DESIGN_NAME" $libraries $options --remove-port scan_out \
  --threads "$THREADS" -o "$work/in/ref.v" --findings "$work/in/findings.txt" $RTL_FILES \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }

quoted() {
  printf "'%s', " "$@" | sed 's/, $//'
}

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$(quoted $SLOW_LIB_FILES $MACRO_LIB_FILES)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $EQUIV_CLOCKS)]
control_rule: off
constants: {scan_en: 0}
hints: ['$(readlink -f "$RESULT_DIR")/synth_stages']
threads: $THREADS
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
"$EQUIV_TOOL" --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log | sed 's/^.*\] //'
exit $status
