#!/bin/bash
# Equivalence of the placed netlist with the RTL, in functional mode
# usage: tools/eqcheck.sh DESIGN_JSON NETLIST SYNTH_STAGES WORK_FOLDER
set -euo pipefail

design_json=$1
netlist=$2
stages=$3
mkdir -p "$4"
work=$(realpath "$4")
tools=$(realpath "$(dirname "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck refuses inputs in its working folder and paths through links, so inputs go one folder below a real path.
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "${libraries[@]}" "$work/in/"
cp -r "$stages" "$work/in/stages"

# reference from the RTL, without the scan outputs that the RTL ties low, with arrays named as synthesis names them
root=$(dirname "$(realpath "$design_json")")
mapfile -t sources < <(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
for folder in design.get("inc") or []:
    print("-I")
    print(os.path.join(sys.argv[2], folder))
for name in design["files"]:
    print(os.path.join(sys.argv[2], name))
' "$design_json" "$root")
library_options=()
for library in "${libraries[@]}"; do library_options+=(--lib "$library"); done
gatesyn ref --top hussar_eca "${library_options[@]}" --names flat --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}"

# the netlist with its scan outputs turned into wires
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"^\s*output\s+\[7:0\]\s+scan_out;", " wire [7:0] scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON

cp "$tools/eqcheck.yaml" "$work/job.yaml"

# Where the RTL itself gives x (a read past the end of an array, say), any value of the netlist may stand for it.
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    sed -i 's/^golden_x: free$/golden_x: dont_care/' "$work/job.yaml"
    echo "equivalence: x of the RTL taken as any value, for these findings:"
    grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/findings.txt" | sed 's/^/    /'
fi
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
tail -5 eqcheck.log 2>/dev/null || true
if [ "$status" -ne 0 ]; then
    echo "equivalence: eqcheck ended with $status, which is no pass" >&2
    exit 1
fi
echo "equivalence: the placed netlist equals the RTL with scan_en and test_mode at 0"
