#!/bin/bash
set -euo pipefail
level=$1
work=$2
unset MAKEFLAGS MFLAGS MAKELEVEL

# The platform maps every flop to DFFHQx4, which has no scan twin, and its
# configuration overwrites DONT_USE_CELLS, so the list goes on the command line.
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

rm -rf "$work/orfs"
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="flow/$level/config.mk" \
  WORK_HOME="$work/orfs" NUM_CORES="$NUM_CORES" DONT_USE_CELLS="$dont_use" synth

results="$work/orfs/results/asap7/$level/base"
mkdir -p "$work/reports"
cp "$results/1_2_yosys.v" "$work/1_synth.v"
cp "$results/1_synth.odb" "$work/1_synth.odb"
cp "$work/orfs/reports/asap7/$level/base/synth_stat.txt" "$work/reports/synth_stat.txt"
cells=$(grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$" "$work/reports/synth_stat.txt" | tail -1 | awk "{print \$1}")
area=$(grep "Chip area for top module" "$work/reports/synth_stat.txt" | awk "{print \$NF}")
echo "FLOW INFO synth: $cells cells, $area um2 with macros"
