#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
build=${1:?usage selftest.sh BUILD_FOLDER [PART_NETLIST] [PART_CHAINS]}
netlist=${2:-/var/cache/telde-pfd/dev17/pfd_part/6_final.v}
chains=${3:-$(dirname "$netlist")/scan_chains.tsv}
python=${PYTHON_EXE:-python3}
mkdir -p "$build"
build=$(cd "$build" && pwd)
failures=0

expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$build/last.log" 2>&1
  local got=$?
  if { [ "$want" = 0 ] && [ $got = 0 ]; } || { [ "$want" != 0 ] && [ $got != 0 ]; }; then
    echo "PASS $name (exit $got)"
  else
    echo "FAIL $name: exit $got, wanted $([ "$want" = 0 ] && echo 0 || echo non-zero)"
    tail -5 "$build/last.log"
    failures=$((failures + 1))
  fi
}

# NETLIST WITH PLANTED FAULTS
flop="u_front/u_blur/falling_bits_reg[10]"
printf "1\t%s/D\tsa1\n2\t%s/CLK\tstr\n3\t%s/SI\tsa1\n4\t%s/D\tstr\n" "$flop" "$flop" "$flop" "$flop" > "$build/sites.txt"
$python "$here/write_chip.py" --part "$netlist" --sites "$build/sites.txt" --out "$build/net" || exit 1
bash "$here/build.sh" "$build/net" pfd_part 3 || exit 1
bench="$build/net/bench"
cells="$build/net/sequential.tsv"

# PATTERNS
# Expected values come from three recorded runs (two seeds direct, one serial), X where they differ.
for set in stuck_clk trans_clk; do
  stil="$build/$set"
  $python "$here/make_stil.py" --part "$netlist" --chains "$chains" --set $set --patterns 20 --out "$stil.tmpl.stil" || exit 1
  "$bench" --cells "$cells" --stil "$stil.tmpl.stil" --direct --seed 11 --record "$stil.r1" > /dev/null
  "$bench" --cells "$cells" --stil "$stil.tmpl.stil" --direct --seed 12 --record "$stil.r2" > /dev/null
  "$bench" --cells "$cells" --stil "$stil.tmpl.stil" --serial 20 --seed 13 --record "$stil.r3" > /dev/null
  $python "$here/make_stil.py" --part "$netlist" --chains "$chains" --set $set --patterns 20 --out "$stil.stil" \
    --record "$stil.r1" --record "$stil.r2" --record "$stil.r3" || exit 1
done

# CLEAN NETLIST
for set in stuck_clk trans_clk; do
  expect 0 "$set direct, seed 1" "$bench" --cells "$cells" --stil "$build/$set.stil" --direct --seed 1
  expect 0 "$set direct, seed 2" "$bench" --cells "$cells" --stil "$build/$set.stil" --direct --seed 2
  expect 0 "$set serial, 20 patterns" "$bench" --cells "$cells" --stil "$build/$set.stil" --serial 20 --seed 3
done

# WRONG EXPECTED BIT
# The first H of the first unload string becomes L.
$python - "$build/stuck_clk.stil" "$build/wrong_bit.stil" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'"scan_out\[\d+\]"=([LHX]*?)H', text)
position = match.end() - 1
open(sys.argv[2], "w").write(text[:position] + "L" + text[position + 1:])
EOF
expect 1 "wrong expected bit, direct" "$bench" --cells "$cells" --stil "$build/wrong_bit.stil" --direct
expect 1 "wrong expected bit, serial" "$bench" --cells "$cells" --stil "$build/wrong_bit.stil" --serial 2

# PLANTED FAULTS
expect 1 "D stuck-at-1, stuck_clk direct" "$bench" --cells "$cells" --stil "$build/stuck_clk.stil" --direct --fault 1
expect 1 "CLK slow-to-rise, trans_clk direct" "$bench" --cells "$cells" --stil "$build/trans_clk.stil" --direct --fault 2
expect 0 "CLK slow-to-rise has no window in stuck_clk" "$bench" --cells "$cells" --stil "$build/stuck_clk.stil" --direct --fault 2
expect 1 "SI stuck-at-1, serial" "$bench" --cells "$cells" --stil "$build/stuck_clk.stil" --serial 2 --fault 3
expect 0 "SI stuck-at-1 is not seen by a direct load" "$bench" --cells "$cells" --stil "$build/stuck_clk.stil" --direct --fault 3
expect 1 "D slow-to-rise, trans_clk direct" "$bench" --cells "$cells" --stil "$build/trans_clk.stil" --direct --fault 4

# BAD INPUTS
expect 2 "missing STIL" "$bench" --cells "$cells" --stil "$build/none.stil" --direct
sed '0,/^Pattern/s//Patern/' "$build/stuck_clk.stil" > "$build/bad_keyword.stil"
expect 2 "unparsed STIL block" "$bench" --cells "$cells" --stil "$build/bad_keyword.stil" --direct
sed 's/"u_front\/u_blur\/falling_bits_reg\[10\]"/"u_front\/no_such_reg"/' "$build/stuck_clk.stil" > "$build/bad_cell.stil"
expect 2 "scan cell missing from the netlist" "$bench" --cells "$cells" --stil "$build/bad_cell.stil" --direct
expect 2 "time-out" "$bench" --cells "$cells" --stil "$build/stuck_clk.stil" --serial 20 --timeout 0.01
sed 's/SDFHx1_ASAP7_75t_L \\u_front\/u_blur\/falling_bits_reg\[10\]/SDFHx9_ASAP7_75t_L \\u_front\/u_blur\/falling_bits_reg[10]/' \
  "$netlist" > "$build/bad_cell.v"
expect 1 "unknown cell in the netlist" $python "$here/write_chip.py" --part "$build/bad_cell.v" --out "$build/bad_net"

# PROOFS
tie=$(grep -m1 -oP 'TIELOx1_ASAP7_75t_\w+ \K\S+' "$netlist")
expect 0 "tied pin proven undetectable" $python "$here/prove.py" --part "$netlist" --out "$build/proofs" --fault "$tie/L" sa0
expect 1 "detectable pin not proven" $python "$here/prove.py" --part "$netlist" --out "$build/proofs" --fault "$flop/D" sa1

if [ $failures -ne 0 ]; then
  echo "FAIL self-test: $failures checks failed"
  exit 1
fi
echo "PASS self-test"
