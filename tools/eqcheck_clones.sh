#!/bin/bash
# Equivalence of the netlists before and after the clone stage, from the reset, with copies free to pair
# usage: tools/eqcheck_clones.sh BEFORE AFTER WORK_FOLDER
set -euo pipefail

mkdir -p "$3"
work=$(realpath "$3")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for memory in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
    libraries+=("$kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib")
done

# eqcheck refuses inputs in its working folder and paths through links, so inputs go one folder below a real path.
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "${libraries[@]}" "$work/in/"
cp "$1" "$work/in/before.v"
cp "$2" "$work/in/after.v"
library_options=()
for library in "${libraries[@]}"; do library_options+=(--lib "in/$(basename "$library")"); done

# A copy and its source agree only from the reset on, so registers pair freely after three edges of reset.
cd "$work"
status=0
eqcheck in/before.v in/after.v --top "$top" "${library_options[@]}" --mode reset --reset rst_n=0 --reset-cycles 3 \
    --clock clk --const scan_en=0 --const test_mode=0 --threads 8 --wall 900 --report report.json --log eqcheck.log \
    > summary.txt 2>&1 || status=$?
grep -v '^generated-by' summary.txt | sed '/^$/d'
case $status in
    0) echo "clone proof: the copies keep the function from the reset" ;;
    1) echo "clone proof: not equal" ; exit 1 ;;
    *) echo "clone proof: eqcheck ended with $status, which is no answer" ; exit 2 ;;
esac
