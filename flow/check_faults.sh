#!/bin/bash
# Faults planted in copies of the routed layout, each of which its check must report with its own message
# usage: LAYOUT_RUN=... PYTHON_EXE=... flow/check_faults.sh WORK_FOLDER FLOW_BUILD
set -uo pipefail

work=$1
flow=$2
mkdir -p "$work"
passed=0
failed=0

# expect NAME MESSAGE COMMAND...: the command must fail and print the message
expect() {
    local name=$1 message=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "missed $name: the check passed"
        failed=$((failed + 1))
    elif grep -q -- "$message" "$work/$name.log"; then
        echo "caught $name: $(grep -m1 -- "$message" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "missed $name: no '$message' in $work/$name.log"
        failed=$((failed + 1))
    fi
}

plant() {
    FLOW_INPUT=$flow/$2.odb FLOW_SDC=constraints/func.sdc FLOW_CLOCK_TREE=1 FLOW_FAULT=$1 FLOW_OUTPUT=$work/$1 \
        $LAYOUT_RUN flow/plant_fault.tcl > "$work/$1.plant.log" 2>&1 || { echo "could not plant $1"; tail -5 "$work/$1.plant.log"; exit 1; }
}

plant copy_input final
expect copy_input "is not on the net of its source" \
    env FLOW_INPUT="$work/copy_input.odb" FLOW_OUTPUT="$work/copy_input.v" $LAYOUT_RUN flow/fold_copies.tcl

plant wire_open 12_detail_route
cat > "$work/wiring.tcl" <<'TCL'
source flow/setup.tcl
set faults [flow_wiring_faults]
if {$faults} { error "route: $faults faults in the routed metal" }
TCL
expect wire_open "faults in the routed metal" \
    env FLOW_INPUT="$work/wire_open.odb" FLOW_SDC=constraints/func.sdc FLOW_CLOCK_TREE=1 $LAYOUT_RUN "$work/wiring.tcl"

cat > "$work/overflow.tcl" <<'TCL'
source flow/setup.tcl
set_global_routing_layer_adjustment Metal2-Metal5 0.8
flow_global_route
TCL
expect overflow "global route:" \
    env FLOW_INPUT="$flow/10_cts.odb" FLOW_SDC=constraints/func.sdc FLOW_CLOCK_TREE=1 $LAYOUT_RUN "$work/overflow.tcl"

# one signal wire of the DEF moved to TopMetal2
awk 'BEGIN { done = 0 } /^NETS/ { nets = 1 } nets && !done && /ROUTED Metal5 / { sub(/ROUTED Metal5 /, "ROUTED TopMetal2 "); done = 1 } { print }' \
    "$flow/final.def" > "$work/top_metal2.def"
expect top_metal2 "shapes on TopMetal2" \
    "$PYTHON_EXE" flow/gds.py --def "$work/top_metal2.def" --map "$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map" \
    --out "$work/top_metal2.gds"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
