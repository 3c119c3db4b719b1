#!/bin/bash
# Faults that the stage ending at global placement must stop on, each with its own message
# usage: LAYOUT_RUN=... tests/cases/flow_faults.sh WORK_FOLDER STITCHED_DB NETLIST
set -uo pipefail

work=$1
input=$2
netlist=$3
cases=$(dirname "$0")
spares=$(dirname "$input")/reports/spares.txt
mkdir -p "$work"
caught=0
missed=0

# $1 name, $2 message, $3 constraints, $4 database
expect() {
    local log=$work/$1.log
    if FLOW_INPUT=$4 FLOW_SDC=$3 FLOW_OUTPUT=$work/$1 FLOW_SPARES=$spares $LAYOUT_RUN flow/place_global.tcl > "$log" 2>&1; then
        echo "missed $1: the stage passed"
        missed=$((missed + 1))
    elif grep -q "$2" "$log"; then
        echo "caught $1: $(grep -m1 "$2" "$log")"
        caught=$((caught + 1))
    else
        echo "missed $1: the stage stopped without '$2'"
        tail -5 "$log"
        missed=$((missed + 1))
    fi
}

cp constraints/func.sdc "$work/unmatched.sdc"
echo 'set_false_path -from [get_ports no_such_port]' >> "$work/unmatched.sdc"
expect unmatched_constraint "constraints: .*not found" "$work/unmatched.sdc" "$input"

grep -v 'set_output_delay' constraints/func.sdc > "$work/unconstrained.sdc"
expect unconstrained_endpoint "check_setup is not clean" "$work/unconstrained.sdc" "$input"

for fault in overlapping_macro macro_outside_core open_supply_pin moved_spare missing_spare; do
    FLOW_INPUT=$input FAULT=$fault FAULT_OUTPUT=$work/$fault.odb $LAYOUT_RUN "$cases/plant_fault.tcl" > "$work/$fault.plant.log" 2>&1 \
        || { echo "missed $fault: it could not be planted"; missed=$((missed + 1)); continue; }
done
[ -f "$work/overlapping_macro.odb" ] && expect overlapping_macro "macros: .*overlaps" constraints/func.sdc "$work/overlapping_macro.odb"
[ -f "$work/macro_outside_core.odb" ] && expect macro_outside_core "macros: .*outside the core" constraints/func.sdc "$work/macro_outside_core.odb"
[ -f "$work/open_supply_pin.odb" ] && expect open_supply_pin "supply pins not on a supply net" constraints/func.sdc "$work/open_supply_pin.odb"
[ -f "$work/moved_spare.odb" ] && expect moved_spare "spares: .*spare_c000_nand1 moved to" constraints/func.sdc "$work/moved_spare.odb"
[ -f "$work/missing_spare.odb" ] && expect missing_spare "spares: .*spare_c000_xor1 is missing" constraints/func.sdc "$work/missing_spare.odb"

# A core with 40 sites of margin, from a copy of the flow with that one setting changed
copy=$work/moved_core
rm -rf "$copy" && mkdir -p "$copy/flow" "$copy/tools"
cp flow/*.tcl "$copy/flow/" && cp tools/layout_hooks.tcl "$copy/tools/"
sed -i 's/^set core_margin_sites 28$/set core_margin_sites 40/' "$copy/flow/settings.tcl"
if ! grep -q '^set core_margin_sites 40$' "$copy/flow/settings.tcl"; then
    echo "missed moved_core: it could not be planted"
    missed=$((missed + 1))
elif FLOW_NETLIST=$netlist FLOW_SDC=constraints/func.sdc FLOW_OUTPUT=$copy/2_floorplan \
        $LAYOUT_RUN "$copy/flow/floorplan.tcl" > "$work/moved_core.log" 2>&1; then
    echo "missed moved_core: the floorplan passed"
    missed=$((missed + 1))
elif grep -q "is not the frozen core" "$work/moved_core.log"; then
    echo "caught moved_core: $(grep -m1 'is not the frozen core' "$work/moved_core.log")"
    caught=$((caught + 1))
else
    echo "missed moved_core: the floorplan stopped without 'is not the frozen core'"
    tail -5 "$work/moved_core.log"
    missed=$((missed + 1))
fi

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
