# ATPG and fault simulation

`pfd_atpg` generates the scan patterns of the chip and grades them. It reads the final netlists and
the ASAP7 Liberty files, flattens the top with its four partition copies, traces the 40 chains and
checks them against the order files written by the flow. It then writes stuck-at and launch-on-capture
transition patterns for each clock domain as STIL, a chain flush, and a class for every fault.

## Build and run

```
make -C atpg BUILD=/var/cache/telde-pfd/h1
make -C atpg BUILD=/var/cache/telde-pfd/h1 test
```

The tool links CaDiCaL (`-lcadical`) and zlib. A chip run looks like this:

```
pfd_atpg --top pfd_top \
  --netlist build/pfd_top/6_final.v --netlist build/pfd_part/6_final.v \
  --liberty $FLOW_HOME/platforms/asap7/lib/NLDM \
  --chains build/pfd_top/scan_chains.tsv --part-chains build/pfd_part/scan_chains.tsv \
  --constraints constraints/pfd_top.atpg --out build/atpg --threads 8 --seed 1
```

A partition run uses `--top pfd_part`, its own netlist and order file, and `constraints/pfd_part.atpg`.
When `--liberty` names a directory, the typical-corner files (`*_TT_*`) and the `fakeram*` views in it
are read.

| Option | Meaning |
|---|---|
| `--sets` | subset of `stuck_clk,stuck_ring,trans_clk,trans_ring,flush` |
| `--threads` | worker threads; results are identical for the same seed and thread count |
| `--seed` | random pattern seed |
| `--max-patterns` | limit per pattern set |
| `--time-limit` | seconds; the run fails when it is exceeded |
| `--conflicts` | SAT conflict limit per fault (2000); an abort leaves the fault UD |
| `--credit` | rows `pin model class set pattern` (DT or DM) merged into the fault list |

A credit file must name pins of the netlist being graded. If any row names a pin that is not there, the
run stops with the count and the first names, because a file written for another netlist (for example
one synthesized with different cell names) would otherwise merge in part.

The tool stops with a `FAIL:` line and exit status 1 on anything it cannot read or model: an unparsed
netlist statement, an unknown cell, a combinational loop, a clock that does not trace back to `clk`,
`ring_clk` or `tck`, or a chain that differs from its order file.

## Constraint files

Each line holds a keyword, an object and a value, and must end with a reason after `#`.

| Keyword | Object | Effect |
|---|---|---|
| `hold` | input port | value in every load and capture |
| `load` | input port or `*` | value while the chains shift (`*` covers every other data input) |
| `state` | scan register | state after every load and after every capture pulse; its D must be a known 0 in every capture frame |
| `change` | input port or bus | may take a second value after the launch pulse of the transition sets of the clock named as the value (`clk` or `ring_clk`) |

Clock ports are 0 in every capture frame and `scan_in` is unknown outside the shift.

A `change` line is refused, with a `FAIL:` line naming the constraint, for a clock, a `scan_in` port,
`test_mode`, `scan_en`, `trst_n`, a port held by `hold`, and a reset. A port counts as a reset when its
name contains `rst_n` or when it reaches the SETN or RESETN pin of a non-scan cell through logic,
because it would change register state between the pulses outside the clock. The chip's file lets the
pixel streams and `evt_ready` change in `trans_clk` and the ring inputs in `trans_ring`, each within the
input budget that the capture constraints give it.

## Models

- Combinational cells follow their Liberty `function`. Clock gates give GCLK = CLK & (ENA | SE); in
  capture the latched ENA | SE of the frame enables the flops behind the gate.
- SDFH flops store SE ? SI : D at the rising edge and drive QN = !state. DFFASRHQN cells are not
  scanned; their state after load comes from a simulation of the load with the shift defaults and
  unknown scan data, run until it repeats (8 cycles on the chip). In capture they follow their clock and
  their SETN and RESETN pins.
- DLL lockup latches are transparent while their clock is low, which holds in every capture frame, so
  they act as buffers. A DHL latch would be closed and its output is treated as unknown.
- Macro outputs are unknown and macro inputs are not observed.

## Faults

Every connected signal pin of every standard cell carries sa0, sa1, str and stf, so the uncollapsed
count is 2 per pin and model. The stuck-at list merges equivalent faults: buffer and inverter input
with output, an AND or NAND input at 0 and an OR or NOR input at 1 with the matching output fault, and
the driver of a net with a single cell load and no port with that load. The transition list is
collapsed through buffers, inverters and single-load nets only. A slow-to-rise AND output can be
launched from any input, so a test of the output fault is not a test of each input fault.

Test generation runs per domain, `clk` first, then `ring_clk` for the faults left. Each set starts
with 64-wide random patterns (resets weighted to 1 in 8 active) under parallel-pattern fault
simulation with fault dropping, and continues with SAT on the cone of each remaining fault. SAT cubes
are merged into one pattern while they agree, filled at random, and fault simulated. The first SAT pass
treats unknown sources (macro outputs, non-scan cells left unknown by the load) as free values, so a
test can fail in simulation. Those faults are tried again with a three-valued encoding that keeps
every unknown source at X, which gives either a test that holds for any value of the unknowns or a
proof that none exists. Finally the patterns are compacted by reverse-order fault simulation.

Transition test generation uses two frames. The initial value must be at the pin in the launch frame,
and the stuck-at fault of that value must be detected in the capture frame, with only the cells of the
pulsed domain clocked. Inputs are held over both frames, except that a port with a `change` line for the
pulsed domain has a second, independent value in the capture frame. Random patterns draw it, SAT gives
it its own variable, and fault simulation, compaction, the proofs and the STIL sets use it. The stuck-at
sets draw no second value, so their patterns do not depend on the `change` lines. A structural screen
(net held at the stuck value, no path to an observation point, no launch from a register or changing
input) only picks candidates. Each of them gets its own SAT call under the test constraints, and a fault
whose proof aborts stays UD. A stuck-at proof of the same pin and value in the same domain carries over
to the transition fault, because the capture frame can only reach a subset of the load states and no
output is strobed. A changing input takes a value in the capture frame that the stuck-at test could also
apply, so the argument still holds with `change` lines. It fails only while a non-scan cell of the
domain has a known load state, so the tool checks that first.

| Class | Meaning |
|---|---|
| DS | detected by a capture pattern (set and first pattern given) |
| DC | credited to the chain flush |
| DT, DM | merged from the TAP and memory test credit files |
| RE | SAT proof of untestability with the test inputs free, every register free and macro and non-scan inputs observed |
| TI | pin on a net driven by a tie cell, stuck at the tie value |
| BL | SAT proof of untestability under the test constraints in every pulsed domain, and a SAT test with them free |
| PD | good value known, faulty value unknown at a strobe, and no two-valued proof of untestability (counted as undetected) |
| UD | not detected, including SAT aborts |

BL includes faults that only a known value of an unknown source could detect, which the three-valued
encoding proves. A transition fault is RE when the free stuck-at proof of its initial value is UNSAT,
and BL when the two-frame proof is UNSAT in every pulsed domain and the free stuck-at call finds a test.
The SAT encoding does not model clock pins or the asynchronous pins of non-scan cells, so faults there
are left UD unless the flush credits them.

## Chain flush

The flush loads 0011 repeated three times and unloads the second and third load. The unload is
simulated with the clock gates modelled and must agree with the inversion parity traced along every
chain. The rules used for credit are printed at the end of `coverage.txt`:

- Stuck-at faults on the shift path (QN, SI, buffers, inverters, lockup D and Q) are credited when the
  unload of the chain holds both values, and transition faults when it holds both steps.
- Stuck-at and transition faults on the CLK pin of every scan cell and along its clock path are
  credited, because a stuck clock stops the chain. On a lockup latch only the stuck value that keeps
  it closed is credited, since the latch output is then constant while the unload holds both values.
- SE stuck-at-0 on a scan cell is credited by a rule when, at the first cycle in which D and SI are
  not both known and equal, they are known and differ, the clock gates are open and the bit reaches an
  unload strobe. When D does not depend on the cell itself, a later cell of its chain or a non-scan
  cell, the faulty machine cannot change D, and any such cycle counts.
- Every other SE stuck-at-0 fault, the SE stuck-at-0 fault of every clock gate, and both stuck values
  of every buffer and inverter of the scan enable tree are fault simulated over the flush, 64 faults
  per pass. A tree fault forces SE to 0 on every cell and clock gate below it that it reaches at 0. A
  tree net that also feeds other logic is not simulated and gets no credit.
- A scan cell whose D depends on its own state stays unknown in that simulation, because it starts
  unknown. Such a fault is simulated twice more, from each state of the faulty cell, and credited
  when both runs detect it.

The flush line of `run.txt` counts the SE faults left and says whether D was never known, never
differed from SI, or differed but the difference was lost to unknown values.

For a single fault, `ATPG_DEBUG="<pin> <model> <domain>"` runs test generation and simulation of
that fault alone and prints both results, which helps when the SAT model and the simulator disagree.
`ATPG_THREE` selects the three-valued encoding for it, and `ATPG_FLOP=<cell>` prints the values of one
scan cell in both frames.

## Outputs

| File | Contents |
|---|---|
| `faults.tsv` | one row per uncollapsed fault and model |
| `stuck_clk.stil`, `stuck_ring.stil`, `trans_clk.stil`, `trans_ring.stil`, `flush.stil` | patterns, see below |
| `masks.tsv` | every X expected value with its structural source |
| `coverage.txt` | figures per copy, top and chip, causes of what is left, pattern counts, credit rules |
| `run.txt` | command line, CaDiCaL version, wall time per phase, peak memory, threads, seed |

The unit column takes up to two instance levels below the copy (`u_update/u_thumb`). A cell with a flat
name (`_31018_`, `hold2073`) takes the unit of the nearest named cell or net, searching its output net,
then the cells it feeds, then the cells that feed it, and outwards from there within its own copy. Only
cells with no named neighbour within six levels stay `glue`.

Load strings are left-padded with 0 and unload strings right-padded with X to the longest chain, so
every string has the same length.

## Capture procedures

Every set carries the same header and procedures. `capture_clk` and `capture_ring_clk` apply `_pi` in
a 5 ns settle cycle, strobe `_po` at its end and give one pulse. `launch_capture_clk` and
`launch_capture_ring_clk` apply `_pi` in the settle cycle and give two pulses of their clock. When the
constraints let ports of that domain change, the file splits `_pi` into `_change_clk` and `_held_clk`
(`_change_ring` and `_held_ring`), and the launch vector uses its own table, in which the changing
ports move after the launch edge:

```
"launch_capture_clk" {
  W "settle";
  V { "_pi"=#; "_po"=\r87 X; }
  W "launch_clk_change";
  V { "clk"=P; "_change_clk"=#; }
  W "launch_clk";
  V { "clk"=P; }
  W "settle";
  V { "scan_en"=1; }
}
```

A transition pattern then passes both vectors, for example
`Call "launch_capture_clk" { "_pi"=0110...; "_change_clk"=1011...; }`, where `_pi` holds the launch
values of every port and `_change_clk` the capture values of the changing ports.

| Table | Period | Rising edge | Changing ports move at |
|---|---|---|---|
| `launch_clk_change` | 941 ps | 235 ps | 470 ps |
| `launch_ring_change` | 4 ns | 1 ns | 2 ns |

The move sits halfway between the launch edge and the latest time that the capture budget allows
(the capture edge less 470 ps for the pixel streams, 2000 ps for the ring inputs). The new values are
held through the capture pulse and the settle cycle after it. Like the port budgets, these times count
from the clock at the port registers, so on the tester the move follows the launch edge at the clk pin
by the clock insertion delay as well.

