#!/bin/sh
# Proves a level's netlist equal to its RTL with eqcheck, scan held off and scan outputs left out
# usage: tools/eqcheck.sh LEVEL NETLIST STAGES_DIR WORK_DIR "CLOCKS" "BLACKBOXES" RTL...

set -e
level=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$4
clocks=$5
boxes=$6
shift 6
set +e

root=$(pwd)
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/net" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in" "$work/net"

libs=$(tclsh <<TCL
set ::env(FLOW_HOME) {$FLOW_HOME}
source flow/platform.tcl
puts [concat [corner_libs SS] \$macro_libs]
TCL
)
lib_args=""
lib_list=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done
box_args=""
for box in $boxes; do
  box_args="$box_args --blackbox $box"
done
sources=""
for file in "$@"; do
  sources="$sources $root/$file"
done

# Reference from the RTL, without the scan outputs that only the layout drives
gatesyn ref --top "$level" $lib_args $box_args --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.found" $sources || exit 1

# The netlist with its scan outputs turned into plain wires
python3 - "$netlist" "$work/net/net.v" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
end = text.index(');')
head = re.sub(r',\s*scan_out\b', '', text[:end])
head = re.sub(r'\bscan_out\s*,\s*', '', head)
text = head + text[end:]
text = re.sub(r'^(\s*)output(\s*\[[^\]]*\])?\s*scan_out\s*;', r'\1wire\2 scan_out;', text, flags=re.M)
open(sys.argv[2], 'w').write(text)
PY

clock_list=""
for clock in $clocks; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
done
control_rule=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control_rule="control_rule: off"
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['net/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
$control_rule
constants: {scan_en: 0}
hints: ['$stages']
budget_wall_s: 3600
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work" && eqcheck --config job.yaml
