#!/bin/bash
# Equivalence of two synthesized netlists, register by register
# usage: tools/eqcheck_netlists.sh GOLDEN CANDIDATE WORK_FOLDER
set -euo pipefail

mkdir -p "$3"
work=$(realpath "$3")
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
cp "$1" "$work/in/golden.v"
cp "$2" "$work/in/candidate.v"
library_options=()
for library in "${libraries[@]}"; do library_options+=(--lib "in/$(basename "$library")"); done

cd "$work"
status=0
eqcheck in/golden.v in/candidate.v --top hussar_eca "${library_options[@]}" --paired --clock clk \
    --threads 8 --wall 900 --report report.json --log eqcheck.log > summary.txt 2>&1 || status=$?
grep -v '^generated-by' summary.txt | sed '/^$/d'
case $status in
    0) echo "equivalence: equal register by register" ;;
    1) echo "equivalence: not equal" ; exit 1 ;;
    *) echo "equivalence: eqcheck ended with $status, which is no answer" ; exit 2 ;;
esac
