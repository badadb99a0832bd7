#!/bin/bash
# eqcheck of a netlist against the RTL, with scan_en held low and the scan outputs taken off
# usage: tools/equivalence.sh TOP "SOURCES" NETLIST STAGES "LIBS" WORK_DIR
#
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the resolved folder with its inputs one folder below.
set -euo pipefail

top=$1
sources=$2
netlist=$3
stages=$4
libs=$5
mkdir -p "$6"
work=$(realpath "$6")
root=$(pwd)

rm -rf "$work/in"
mkdir -p "$work/in"

# Reference
gatesyn ref --top "$top" $(for lib in $libs; do echo --lib "$lib"; done) \
    --remove-port scan_out --findings "$work/in/ref.found" -o "$work/in/ref.v" $sources

# Netlist without its scan outputs
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(');')
header = text[:header_end]
header = re.sub(r',\s*scan_out\b', '', header, count=1)
text = header + text[header_end:]
text, count = re.subn(r'^(\s*)output\s+(\[3:0\]\s*)?scan_out\s*;', r'\1wire \2scan_out;', text, count=1, flags=re.M)
if count != 1:
    sys.exit('scan_out declaration not found in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
EOF

cp -r "$(realpath "$stages")" "$work/in/stages"

# Job
library_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
if [ -f "$work/in/ref.v.boxes" ]; then
    inputs="
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']"
else
    inputs=" ['in/ref.v', 'in/net.v']"
fi
cat > "$work/job.yaml" <<EOF
input_paths:$inputs
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: 8
budget_wall_s: 1800
EOF

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s (log in $work/run.log)"
tail -5 run.log
cd "$root"
exit $status
