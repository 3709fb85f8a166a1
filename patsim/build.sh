#!/bin/bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(dirname "$here")
[ $# -ge 2 ] && [ -d "$1" ] || { echo "FAIL build: usage build.sh NETLIST_FOLDER TOP [THREADS]"; exit 1; }
dir=$(cd "$1" && pwd)
top=$2
threads=${3:-3}

for tool in verilator g++ make; do
  command -v $tool > /dev/null || { echo "FAIL build: $tool is not on PATH"; exit 1; }
done
for file in chip.v cells.v ports.h sequential.tsv; do
  [ -f "$dir/$file" ] || { echo "FAIL build: $dir/$file is missing"; exit 1; }
done

# Random initial values give every unreset flop, latch and memory word a seeded value, so that a
# response that depends on one differs between two seeds.
verilator --cc --exe --build -j "$threads" --no-timing \
  --top-module "$top" --prefix Vchip --Mdir "$dir/obj" -o bench \
  --x-assign unique --x-initial unique --output-split 20000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-COMBDLY \
  -CFLAGS "-O1 -std=c++17 -I$here -I$dir" \
  "$dir/chip.v" "$dir/cells.v" "$repo"/macros/fakeram_256x64.sv "$repo"/macros/fakeram_256x128.sv \
  "$repo"/macros/fakeram7_128x64.sv "$here/bench.cpp" "$here/stil.cpp" > "$dir/build.log" 2>&1 || {
    tail -30 "$dir/build.log"; echo "FAIL build: verilator, see $dir/build.log"; exit 1; }
cp "$dir/obj/bench" "$dir/bench"
echo "built $dir/bench"
