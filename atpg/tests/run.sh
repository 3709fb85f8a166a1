#!/bin/sh
# Self-test on a two-flop netlist with a known answer.
tool=$1
out=$2
here=$(dirname "$0")
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
status=0

check() {
  if [ "$2" = "$3" ]; then
    echo "PASS: $1"
  else
    echo "FAIL: $1 (got '$2', expected '$3')"
    status=1
  fi
}

if [ ! -x "$tool" ]; then
  echo "FAIL: no tool at $tool"
  exit 1
fi
if [ ! -d "$lib" ]; then
  echo "FAIL: no ASAP7 Liberty directory at $lib"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

run() {
  "$tool" --top tiny --netlist "$1" --liberty "$lib" --chains "$here/tiny_chains.tsv" \
    --constraints "$here/tiny.atpg" --out "$2" --threads 2 --seed 7 --time-limit 120 > "$2.log" 2>&1
}

# KNOWN ANSWER
if ! run "$here/tiny.v" "$out/a"; then
  echo "FAIL: tool exited non-zero on tiny.v"
  cat "$out/a.log"
  exit 1
fi
check "fault rows (33 pins, 4 models)" "$(tail -n +2 "$out/a/faults.tsv" | wc -l)" 132
check "scan cells and inversion marks" "$(grep -o 'ScanCells.*;' "$out/a/stuck_clk.stil")" \
  'ScanCells "u_core/f0_reg" ! "u_core/f1_reg" ! "u_core/f2_reg" "u_core/f3_reg" !;'
check "flush load" "$(grep -o '"scan_in\[0\]"=[01][01]*' "$out/a/flush.stil" | head -1)" '"scan_in[0]"=0011'
check "flush unload" "$(grep -o '"scan_out\[0\]"=[LHX][LHX]*' "$out/a/flush.stil" | tail -1)" '"scan_out[0]"=HHLL'
check "f1 SE stuck-at-0 blocked" "$(awk -F'\t' '$1=="u_core/f1_reg/SE" && $3=="sa0" {print $4}' "$out/a/faults.tsv")" BL
check "f0 SE stuck-at-0 by flush" "$(awk -F'\t' '$1=="u_core/f0_reg/SE" && $3=="sa0" {print $4}' "$out/a/faults.tsv")" DC
check "f0 SE stuck-at-1 possibly detected" "$(awk -F'\t' '$1=="u_core/f0_reg/SE" && $3=="sa1" {print $4}' "$out/a/faults.tsv")" PD
check "stuck-at test coverage" "$(awk '/^STUCK-AT/ {s=1} s && $1=="top" {print $14; exit}' "$out/a/coverage.txt")" 95.45

# SERIAL SHIFT OF THE WRITTEN PATTERNS
python=${PYTHON_EXE:-python3}
if "$python" "$here/tiny_sim.py" "$out/a/stuck_clk.stil" "$out/a/trans_clk.stil" "$out/a/flush.stil"; then
  echo "PASS: patterns agree with a serial-shift simulation of tiny.v"
else
  echo "FAIL: patterns disagree with a serial-shift simulation of tiny.v"
  status=1
fi

# SAME SEED, SAME RESULT
run "$here/tiny.v" "$out/b" || status=1
if cmp -s "$out/a/faults.tsv" "$out/b/faults.tsv" && cmp -s "$out/a/stuck_clk.stil" "$out/b/stuck_clk.stil"; then
  echo "PASS: repeated run is identical"
else
  echo "FAIL: repeated run differs"
  status=1
fi

# CREDIT FILE
if "$tool" --top tiny --netlist "$here/tiny.v" --liberty "$lib" --chains "$here/tiny_chains.tsv" \
    --constraints "$here/tiny.atpg" --out "$out/d" --threads 2 --seed 7 --sets flush,stuck_clk \
    --credit "$here/tiny_credit.tsv" > "$out/d.log" 2>&1; then
  check "credited blocked fault" "$(awk -F'\t' '$1=="u_core/f1_reg/SE" && $3=="sa0" {print $4 "/" $8 "/" $9}' "$out/d/faults.tsv")" DT/tap/3
  check "detected fault keeps its class" "$(awk -F'\t' '$1=="g_and/A" && $3=="sa0" {print $4}' "$out/d/faults.tsv")" DS
else
  echo "FAIL: run with a credit file exited non-zero"
  status=1
fi

# TRANSITION CLASSES
check "NAND input slow-to-rise kept apart from the output" \
  "$(awk -F'\t' '$1=="g_nand/A" && $3=="str" {print $10}' "$out/a/faults.tsv")" g_nand/A/str
check "NAND input stuck-at-0 collapsed with the output" \
  "$(awk -F'\t' '$1=="g_nand/A" && $3=="sa0" {print $10}' "$out/a/faults.tsv")" \
  "$(awk -F'\t' '$1=="g_nand/Y" && $3=="sa1" {print $10}' "$out/a/faults.tsv")"
check "CaDiCaL version in run.txt" "$(awk -F'\t' '$1=="CaDiCaL" {print ($2 != "")}' "$out/a/run.txt")" 1

# INPUTS CHANGING BETWEEN LAUNCH AND CAPTURE
# With a and b held, no transition reaches g_and. Letting them change after the launch pulse detects it.
check "AND output slow-to-rise blocked with the inputs held" \
  "$(awk -F'\t' '$1=="g_and/Y" && $3=="str" {print $4}' "$out/a/faults.tsv")" BL
run_change() {
  "$tool" --top tiny --netlist "$1" --liberty "$lib" --chains "$here/tiny_chains.tsv" \
    --constraints "$2" --out "$3" --threads 2 --seed 7 --time-limit 120 > "$3.log" 2>&1
}
if run_change "$here/tiny.v" "$here/tiny_change.atpg" "$out/f" && run_change "$here/tiny.v" "$here/tiny_change.atpg" "$out/g"; then
  check "AND output slow-to-rise detected with changing inputs" \
    "$(awk -F'\t' '$1=="g_and/Y" && $3=="str" {print $4 "/" $8}' "$out/f/faults.tsv")" DS/trans_clk
  check "changing ports as a signal group" "$(grep -o '"_change_clk" = .*;' "$out/f/trans_clk.stil")" \
    "\"_change_clk\" = '\"a\" + \"b\"';"
  check "second vector between the pulses" \
    "$(sed -n '/"launch_capture_clk" {/,/^  }/p' "$out/f/trans_clk.stil" | sed -n 4,6p | tr '\n' ' ' | tr -s ' ')" \
    ' W "launch_clk_change"; V { "clk"=P; "_change_clk"=#; } W "launch_clk"; '
  check "stuck-at set unchanged by the changing ports" \
    "$(sed -n '/^Pattern "/,$p' "$out/f/stuck_clk.stil" | cksum)" "$(sed -n '/^Pattern "/,$p' "$out/a/stuck_clk.stil" | cksum)"
  if "$python" "$here/tiny_sim.py" "$out/f/trans_clk.stil"; then
    echo "PASS: patterns with a second input vector agree with a serial-shift simulation of tiny.v"
  else
    echo "FAIL: patterns with a second input vector disagree with a serial-shift simulation of tiny.v"
    status=1
  fi
  if cmp -s "$out/f/faults.tsv" "$out/g/faults.tsv" && cmp -s "$out/f/trans_clk.stil" "$out/g/trans_clk.stil"; then
    echo "PASS: repeated run with changing ports is identical"
  else
    echo "FAIL: repeated run with changing ports differs"
    status=1
  fi
else
  echo "FAIL: tool exited non-zero with tiny_change.atpg"
  status=1
fi

# BAD INPUT MUST FAIL
for bad in reset:rst_n clear:clear; do
  file=${bad%%:*}
  port=${bad#*:}
  if run_change "$here/tiny_reset.v" "$here/bad_$file.atpg" "$out/$file"; then
    echo "FAIL: reset $port accepted as a changing port"
    status=1
  elif grep -q "FAIL: .*bad_$file.atpg:7: $port is a reset and cannot change between the pulses" "$out/$file.log"; then
    echo "PASS: reset $port refused as a changing port"
  else
    echo "FAIL: reset $port not reported as a changing port"
    cat "$out/$file.log"
    status=1
  fi
done
if run_change "$here/tiny_reset.v" "$here/tiny_change.atpg" "$out/h"; then
  echo "PASS: netlist with resets runs when only data inputs change"
else
  echo "FAIL: netlist with resets fails when only data inputs change"
  status=1
fi

if "$tool" --top tiny --netlist "$here/tiny.v" --liberty "$lib" --chains "$here/tiny_chains.tsv" \
    --constraints "$here/tiny.atpg" --out "$out/e" --threads 2 --seed 7 --sets flush,stuck_clk \
    --credit "$here/bad_credit.tsv" > "$out/e.log" 2>&1; then
  echo "FAIL: credit file with an unknown pin was accepted"
  status=1
elif grep -q "FAIL: credit file .*: 1 of 2 rows name pins that are not in the netlist (u_core/f9_reg/SE)" "$out/e.log"; then
  echo "PASS: credit file with an unknown pin rejected"
else
  echo "FAIL: unknown credit pin not reported"
  status=1
fi

if run "$here/bad_cell.v" "$out/c"; then
  echo "FAIL: unknown cell was accepted"
  status=1
elif grep -q "FAIL: unknown cell AND2x9" "$out/c.log"; then
  echo "PASS: unknown cell rejected"
else
  echo "FAIL: unknown cell not reported"
  status=1
fi

exit $status
