# Pattern simulation

We check the production-test patterns on the final netlists with a simulator of our own, which shares no
code with the ATPG engine. It reads the STIL sets, applies them to a Verilator model of the chip
netlist and compares every strobe. The same model can carry planted faults, which lets us test the
classes that the ATPG writes into its fault list.

## Design

The chip netlist is written by `write_chip.py` from the top and partition netlists. Each partition copy
gets its own module (`pfd_part_0` to `pfd_part_3` for `u_part0` to `u_part3`), so that a fault can be
planted in one copy only. The partition alone gives a single module `pfd_part`. Cell models are
written from the Liberty functions of the ASAP7 RVT libraries. The sequential cells are modelled by hand:

| Cell | Model |
|---|---|
| SDFH | positive edge, state from SI when SE is high, QN is the inverse of the state |
| DFFASRHQN | positive edge, SETN wins over RESETN, both held asynchronously |
| DLL | latch transparent while CLK is low |
| ICG | enable latched while CLK is low, GCLK = CLK and latch |
| SRAM macros | the behavioural models in `macros/` |

Every flop, latch and memory word starts from a seeded random value (Verilator `--x-initial unique`),
so that a response that depends on an unknown differs between two seeds.

Four control ports run through every module of the written netlist:

| Port | Use |
|---|---|
| `patsim_fault` | number of the active planted fault, 0 for none |
| `patsim_window` | transition window open |
| `patsim_track` | updates what each transition site has seen in the window |
| `patsim_load`, `patsim_read` | deposit and read every flop state through DPI |

A planted fault is placed on the branch of its pin only. A stuck-at site ties the pin. A transition
site keeps the pin from moving in its direction while the window is open (slow-to-rise stays low once
low, slow-to-fall stays high once high). The site remembers what it has seen in a register that the
testbench updates after every evaluation, because a latch in a clock pin path would make the flop sample
one evaluation late.

## Applying patterns

`bench` (built by `build.sh`) reads the STIL subset of the test protocol (Signals, SignalGroups,
ScanStructures with inversion marks, WaveformTables with event times, Procedures, Pattern with Call, V,
W, Loop and `\r` repeats). Each vector plays the events of its table in time order, and at one instant
the strobes come before the drives.

| Mode | Load and unload |
|---|---|
| `--direct` | every scan cell is deposited from the load strings and the inversion parity, and read back for the unload |
| `--serial N` | the first N patterns are shifted through `scan_in` and `scan_out` with the load_unload procedure |
| `--sequence` | every statement in order, used for flush, TAP and memory-test sets |

A direct load first runs four shift cycles with the scan inputs at 0, so that the cells outside the
chains see shift clocks as they would in a serial load. The transition window opens at the first of the
two capture pulses and closes after the second.

A procedure parameter is taken from the group of the Call that the procedure names. A signal can be in
two groups of one Call, as the changing inputs of a transition pattern are: `_pi` gives their launch
value in the settle cycle and `_change_clk` (or `_change_ring`) their capture value in the launch
vector. The launch vector's table moves them after the rising edge, inside the transition window, so a
planted slow-to-rise or slow-to-fall site on an input path sees the move before the capture pulse. In sets without an at-speed capture (flush, TAP, memory
test) a transition fault keeps its window open through the whole set.

An X in the expected data is masked and counted by the cause given in the ATPG `masks.tsv`. The TAP
and memory-test generators write X for a bit that their set does not compare and write no masks rows,
so an X in `tap.stil` or `memtest.stil` is counted as "not strobed by the set" unless a
`tap_masks.tsv` or `memtest_masks.tsv` next to the STIL names it (pattern 0 for a set with a single
pattern label). In the capture and flush sets an X
without a masks row is listed as unexplained and fails the set. Two readings are looser than the STIL
standard, and both follow the test protocol:

- An output character from a parameter is strobed in its own vector only, so scan-out and `_po` data
  are never compared again in the capture vectors after them.
- A pulse character left on a clock from an earlier table (P after the shift) that the current table
  does not define leaves the pin where it is. Such vectors are counted in the report.

The exit code of `bench` is 1 on a mismatch and 2 on a parse error, a missing cell, a missing file or a
time-out.

## Pattern check

`full.py` writes the chip netlist, compiles it and simulates every set of the ATPG folder. Each capture
set runs every pattern with direct load and unload and its first 10 patterns serially, both with seeds
1 and 2. The flush, TAP and memory-test sets run in sequence with both seeds. Every output goes under
`--out`.

```
python3 patsim/full.py --part PART/6_final.v --top TOP/6_final.v --atpg ATPG --out OUT --workers 3 --timeout 1800
```

It prints one PASS or FAIL line per set and a last verdict line, and exits with 1 when a set fails.
A set fails on a mismatch, a missing STIL file, a parse error, a missing scan cell, an unexplained X or
a time-out. The chip expects all seven sets with patterns. The partition alone expects the four capture
sets and the flush, and its two ring sets may be empty because it has no ring_clk flops. `--sets` and
`--may-be-empty` change these lists, and a present file outside the list is simulated as well.

With `--plant` the netlist is compiled with the fault sites of the planted check (same seed, same
counts), which are transparent while no fault is selected. The planted check then uses this testbench
through `--bench` instead of compiling its own.

## Planted-fault check

`planted.py` draws, with the seed in `seed`, 300 faults for each level (faults in `u_part0` to
`u_part3`, and the rest) and each model (stuck-at, transition) from the detected classes DS, DC, DT and
DM, and 50 from the redundant and tied classes. The detected draws are instrumented in one netlist,
compiled once, and simulated by a pool of worker processes:

- A capture-set draw runs the pattern that `faults.tsv` names for it, with direct load and unload, and
  serially when the direct run sees no difference.
- A flush (DC), TAP (DT) or memory-test (DM) draw runs the whole set in sequence.
- Every draw runs with two seeds and counts as detected only when both fail.
- The clean netlist must pass every pattern that the draws use, with both seeds.

```
python3 patsim/planted.py --part PART/6_final.v --top TOP/6_final.v --atpg ATPG --out OUT --workers 3 [--bench PATTERN_OUT]
```

The draws go to `OUT/draws.tsv` and the table to `OUT/summary.txt`, which ends with one line per level
and model (drawn, confirmed, missed) and the verdict. A draw that is not confirmed fails the check, and
so does a class whose pattern set has no STIL file.

A redundant or tied draw is proven with z3 by `prove.py`. The fault cone and its fan-in are built from
the netlist, with every primary input, flop state and macro output free, and every input of a flop,
latch, clock gate or macro, and every primary output, observed. UNSAT counts as proven, and anything
else as not proven. A transition fault is proven through the stuck-at fault of its final value,
because a slow-to-rise pin differs from the good pin only while it is held low.

A memory-test transition credit (class DM, model str or stf) is planted as a delay site rather than a
window, because a window held open through the whole set would turn it into a stuck-at fault. The site
samples its pin when the testbench raises `patsim_track` just before each rising edge of `clk`, and takes
that sample as its held value after the edge. A slow-to-rise pin is the AND of its value in this cycle and
in the one before, a slow-to-fall pin the OR, so the fault differs from the good pin for one clk cycle
at each change (`bench --window delay`, `--delay-clock` for another port). Besides the draws above, 30
of these credits per level are drawn with a generator of their own (`--memtest-count`), so the other
draws stay as they were. They are marked `delay` in a fourth column of the site file and appear as
"memory-test delay" in the summary. `make_bad.py --kind uncredited-delay` writes a chip ATPG folder in
which the only memory-test transition credit at each level is a read-path fault that the credit left
out, so the planted check must report both draws as missed.

## Short run for CI

`short.sh` runs both checks on the partition alone, from an ATPG run limited to `stuck_clk` and a
pattern cap. Such a run credits no transition fault and writes no flush set, so the short run draws 24
stuck-at faults and 6 redundant or tied faults, and simulates `stuck_clk` only. It compiles once.

```
pfd_atpg --top pfd_part --netlist PART/6_final.v --chains PART/scan_chains.tsv \
  --constraints constraints/pfd_part.atpg --sets stuck_clk --max-patterns 64 --threads 2 \
  --liberty $FLOW_HOME/platforms/asap7/lib/NLDM --out ATPG
bash patsim/short.sh PART/6_final.v ATPG OUT 3
```

## Bad inputs

`bad_inputs.sh PART ATPG OUT` writes two bad ATPG folders from a good partition run with `make_bad.py`
and runs the checks on them through `scripts/expect_fail.sh`:

| Bad input | Check | Expected line |
|---|---|---|
| a tied or redundant stuck-at fault claimed as DS by `stuck_clk` pattern 0 | `planted.py` | `FAIL part stuck-at: ... 1 missed` |
| the first H of an unload string in `stuck_clk.stil` turned into L | `full.py` | `FAIL stuck_clk: ... MISMATCH ...` |
| `flush.stil` missing | `full.py` | `FAIL flush: ... is missing` |

`selftest.sh` checks the testbench itself on patterns of its own (`make_stil.py`) with planted faults,
wrong expected bits, unparsed STIL, missing cells and a time-out.

## Run cost

Measured with three threads on the Release 1.1 netlists and the ATPG sets of 4,499 stuck-at and 10,321
transition patterns in the clk domain (plus 152 and 312 in the ring_clk domain), a TAP set of 6,799
vectors and a memory test of 4,623 vectors.

| Step | Wall time | Peak memory |
|---|---|---|
| Chip netlist, written | 13 to 16 s | 0.4 GB |
| Chip testbench, compiled | 4.3 min (5 min with 1,200 fault sites) | 2.1 GB |
| Partition testbench, compiled | 1 min | 0.4 GB |
| `full.py` on the chip, 22 runs | 6 to 7 min, of which 5 min compile | 2.1 GB |
| `planted.py` on the chip, 1,250 draws, testbench reused | 3.6 min | 1.9 GB |
| `full.py` on the partition, 18 runs | 1.5 min | 0.4 GB |
| `short.sh` on a 56-pattern `stuck_clk` run, after a 13 to 21 s ATPG run | 1 to 1.6 min | 0.4 GB |
| `bad_inputs.sh` | 1 to 1.5 min | 0.4 GB |
| `selftest.sh` | 1.5 min | 0.4 GB |

A direct pattern costs about 4 ms on the chip and a serial one about 0.2 s. The chip build folder holds
about 0.3 GB of compiled objects.
