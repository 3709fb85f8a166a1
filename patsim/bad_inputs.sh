#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
repo=$(dirname "$here")
[ $# -ge 3 ] || { echo "FAIL usage: bad_inputs.sh PART_NETLIST ATPG_FOLDER OUT [THREADS]"; exit 1; }
part=$1
atpg=$2
out=$3
threads=${4:-3}
python=${PYTHON_EXE:-python3}
mkdir -p "$out" || { echo "FAIL cannot create $out"; exit 1; }
failures=0

# TIED FAULT CLAIMED AS DETECTED
$python "$here/make_bad.py" --kind tied-as-detected --atpg "$atpg" --out "$out/tied_atpg" || exit 1
bash "$repo/scripts/expect_fail.sh" planted '^FAIL part stuck-at: .* 1 missed' "$out/planted.log" \
  $python "$here/planted.py" --part "$part" --atpg "$out/tied_atpg" --out "$out/planted" --models stuck-at \
  --undetectable 0 --workers "$threads" --timeout 120 --build-timeout 600 || failures=$((failures + 1))

# WRONG EXPECTED BIT
# The planted check above leaves a testbench of the same partition, which is used again here.
$python "$here/make_bad.py" --kind wrong-bit --atpg "$atpg" --out "$out/wrong_atpg" || exit 1
bash "$repo/scripts/expect_fail.sh" patterns '^FAIL stuck_clk: .*MISMATCH' "$out/patterns.log" \
  $python "$here/full.py" --part "$part" --atpg "$out/wrong_atpg" --out "$out/patterns" --sets stuck_clk \
  --bench "$out/planted/chip" --workers "$threads" --timeout 600 || failures=$((failures + 1))

# MISSING SET
bash "$repo/scripts/expect_fail.sh" missing '^FAIL flush: .* is missing' "$out/missing.log" \
  $python "$here/full.py" --part "$part" --atpg "$out/wrong_atpg" --out "$out/missing" --sets stuck_clk,flush \
  --bench "$out/planted/chip" --workers "$threads" --timeout 600 || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
  echo "FAIL pattern check bad inputs: $failures not caught"
  exit 1
fi
echo "PASS pattern check bad inputs"
