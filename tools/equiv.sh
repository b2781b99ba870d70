#!/bin/sh
# Equivalence of a netlist with the RTL, by gatesyn's reference and eqcheck
set -e

# eqcheck refuses paths through links, and inputs in its working folder
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate" "$work/hints"

libs=$(printf 'source %s\nputs [join [concat $liberty(slow) [list $macro_liberty]]]\n' "$FLOW_SETUP" | tclsh)
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)

echo "equiv: writing the reference of $EQUIV_TOP without scan_out"
gatesyn ref --top "$EQUIV_TOP" $lib_args --remove-port scan_out \
  --findings "$work/golden/findings.txt" -o "$work/golden/ref.v" $EQUIV_SOURCES > "$work/ref.log" 2>&1

# Take scan_out off a copy of the netlist, as off the reference
echo "equiv: copying $EQUIV_NETLIST without scan_out"
python3 - "$EQUIV_NETLIST" "$work/candidate/netlist.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s*(\[\d+:\d+\])\s*scan_out\s*;", r"wire \1 scan_out;", body)
open(sys.argv[2], "w").write(head + ";" + body)
PY

cp -r "$EQUIV_STAGES"/. "$work/hints/"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['golden/ref.v', 'golden/ref.v.boxes']
  - ['candidate/netlist.v', 'golden/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['hints']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equiv: proving the netlist equal to the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equiv: eqcheck exit $status"
exit $status
