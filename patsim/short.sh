#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
[ $# -ge 3 ] || { echo "FAIL usage: short.sh PART_NETLIST ATPG_FOLDER OUT [THREADS]"; exit 1; }
part=$1
atpg=$2
out=$3
threads=${4:-3}
python=${PYTHON_EXE:-python3}
# A stuck_clk-only ATPG run credits no transition fault, so only stuck-at faults are drawn
count=24
undetectable=6
for file in "$part" "$atpg/stuck_clk.stil" "$atpg/faults.tsv"; do
  [ -f "$file" ] || { echo "FAIL short pattern check: $file is missing"; exit 1; }
done
mkdir -p "$out" || { echo "FAIL cannot create $out"; exit 1; }
start=$(date +%s)

# PATTERNS ON THE PARTITION
# The testbench carries the planted sites, so that the planted check below needs no compile of its own.
$python "$here/full.py" --part "$part" --atpg "$atpg" --out "$out/patterns" --sets stuck_clk \
  --workers "$threads" --timeout 600 --plant --count $count --undetectable $undetectable --models stuck-at
patterns=$?

# PLANTED FAULTS
$python "$here/planted.py" --part "$part" --atpg "$atpg" --out "$out/planted" --bench "$out/patterns" \
  --count $count --undetectable $undetectable --models stuck-at --workers "$threads" --timeout 120 --build-timeout 600
planted=$?

if [ $patterns -ne 0 ] || [ $planted -ne 0 ]; then
  echo "FAIL short pattern check: pattern simulation exit $patterns, planted faults exit $planted, $(( $(date +%s) - start )) s"
  exit 1
fi
echo "PASS short pattern check: $(( $(date +%s) - start )) s"
