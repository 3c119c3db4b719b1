#!/bin/bash
# One gate of the placed netlist changed, which the equivalence step must refuse
# usage: EQUIVALENCE_RUN=... tests/cases/equivalence_fault.sh DESIGN_JSON NETLIST SYNTH_STAGES WORK_FOLDER
set -uo pipefail

design_json=$1
netlist=$2
stages=$3
work=$4
mkdir -p "$work"

# The first two-input NAND becomes a NOR, with the same pins.
sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' "$netlist" > "$work/changed.v"
if cmp -s "$netlist" "$work/changed.v"; then
    echo "missed changed_gate: no NAND to change"
    echo "0 passed, 1 failed"
    exit 1
fi

if $EQUIVALENCE_RUN "$design_json" "$work/changed.v" "$stages" "$work/run" > "$work/changed_gate.log" 2>&1; then
    echo "missed changed_gate: the equivalence step passed"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "caught changed_gate: $(grep -m1 -o 'Verdict: [A-Z -]*' "$work/changed_gate.log" || tail -1 "$work/changed_gate.log")"
echo "1 passed, 0 failed"
