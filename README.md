# Telde-PFD

Telde-PFD is the picture fault detector of a 128-channel broadcast monitoring
probe. It takes the luma of decoded pictures as 16 x 16 tiles on four
AXI4-Stream ports and reports, per channel, pictures that are frozen, black,
blocky or blurred. It is built in ASAP7 for a 941 ps clock (1.0627 GHz) at the
slow corner: one partition, `pfd_part` (32 channels, nine SRAMs), hardened once
and placed four times, and a top, `pfd_top`, with the stream distribution, alarm
hysteresis, event log, register ring hub, TAP and memory-test controller and
three SRAMs.

![Routed top](doc/pfd_top_routed.png)

The routed top: the four partitions (the lower two mirrored) around the spine,
which holds the top's logic, its three SRAMs and its clock trunk; pixel ports
on the west edge, event port and ring on the east, test on the south.

![Routed partition](doc/pfd_part_routed.png)

The routed partition: eight thumbnail banks in facing pairs on the north
edge, the region SRAM at the east end, ports on the south edge. Both pictures
are written from the final databases without the power grid (`make
doc-pictures`), here those of the head's run (runs/26).

**The head is not signed off.** Its layout was built by `make signoff
SIGNOFF_JOBS=4 THREADS=4 ROUTE_THREADS=8 SIGNOFF_FLAGS=--record` at
`02fd6a4` (runs/26), in a build folder that kept by content the stages
that earlier runs of the same inputs had finished (runs/25), not from an
empty one. The commit that records the run also corrects a comment in the
partition's ECO script, and make compares whole files, so a checkout of
the head redoes the partition from its ECO with the same commands. The partition's verdict is SIGNOFF PASS, with 28 checks
passed. The top's verdict is SIGNOFF OPEN, with 29 checks passed and
timing clean in every mode and corner, at the all-channel and the
memory-test load. Its one open item is the command's well check, which
reports n-wells inside the partitions that it states it traces only to
their pins. That is a fault of the command and stands in
`signoff/pending` as `tool:`. The project's own well-tap check (`make
check-well-taps`) stands in for it: it finds every n-well of the merged
top GDS (3,210) and of the partition's GDS (487) touching a tap, and it
fails when the taps of one n-well are removed. Of the project's own
checks every one passes but scan wiring (4.49% against 3%), which also
stands in `signoff/pending` with its cause, and the TAP set passes in
Icarus on the final netlists. The production test meets both coverage
targets on the final netlists.

| Run (runs/26) | Verdict |
|---|---|
| `pfd_part`, all-channel workload | SIGNOFF PASS, 28 checks passed |
| `pfd_part`, memory test (`power`, `ir`, `lvs`) | 3 of 3 passed |
| `pfd_top`, all-channel workload | SIGNOFF OPEN, 29 checks passed, open `lvs` (wells, `tool:`) |
| `pfd_top`, memory test (`power`, `ir`) | 2 of 2 passed |
| own checks (`make checks`) | all pass but scan wiring, 4.49% |
| TAP set in Icarus (`make check-tap-sim`) | 6,799 of 6,799 strobes |
| check self-tests (`make checks-selftest`) | 25 of 25 saw their check fail on the bad input |

**Since Release 1.2.** The partition's `s_tready`, `res_valid` and
`host_ack` close at the first rising edge of `clk` that samples `rst_n`
low or `bist_en` high. In Release 1.2 they closed one edge later, so in
that cycle the stager could take a beat, the record queue could hand out
a record and the host block could acknowledge an access while the logic
behind them was being reset (runs/25). The locked partition bench checks
this in its `+test=reset` run, which fails on Release 1.2's RTL and
passes on the head. The partition's setup at SS fell from +42.5 to
+26.4 ps, on paths from the `res_ready` pin into the record queue, which
now also reads `rst_n` and `bist_en` at the pins. The ECOs repair setup
by resizing alone, because buffering a routed net stopped the
partition's ECO with RSZ-0074. The top meets its +30 ps setup target at
+46.3 ps and flat timing its +25 ps target at +41.7 ps (runs/26).

Release 1.2 (`ff7e523`) was built by one `make signoff` from a fresh
clone with an empty build folder (runs/24), and Release 1.1 (`03432fa`)
and Release 1.0 (`81ea6d4`) likewise. None of them is signed off, for
the same open well row. Release 1.2 has the port fault above. Their
figures stand below.

**RTL freeze.** The RTL is frozen at the commit that defined the event log's
slot reads (`Define the event log's slot reads for every source code`). Later
RTL changes need a reason from a report, a review or a failing test.
runs/18 changed the top's RTL at the three paths that set its setup
margin, and runs/21 and runs/22 the SRAM wrappers and three synchronizers
for the production test, each with the benches and the model unchanged.
runs/25 changed the partition's stager, record queue and host block for
the port fault above, with the partition bench's new reset run.

## Targets

Figures are from the head's run (runs/26), measured by the sign-off
command or by `make checks` on its final databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | partition +26.4 ps setup, +7.9 ps hold at FF; top +46.3 ps setup (target +30 ps), +11.8 ps hold at FF, shift +9.5 ps at SS (sign-off, extracted); flat across the hierarchy +41.7 ps setup at SS (target +25 ps), +7.9 ps hold at FF, shift +8.0 ps | runs/26, `make check-flat-timing` |
| All four modes timed clean | every mode and corner | both levels pass setup and hold in func, shift, capture and bist at SS, TT and FF, and so does flat timing | runs/26 |
| Throughput | at most 64 cycles a tile | 64.00 | bench `+test=workload` |
| Partition size | about 24,000 cells | 18,798 synthesized (`CHANNELS` = 32), 22,659 routed | runs/26 |
| Top size | about 13,000 cells | 14,765 synthesized, 18,680 routed | runs/26 |
| Outline (goal set at RTL freeze) | partition 18,300 um2, top 104,600 um2 | 18,289 um2, 104,598 um2 | runs/26 |
| SLVT share | at most 25% of cells | partition 3.64%, top 1.07%, hierarchy 3.20%; none on flops or clock cells | `make check-slvt` |
| Hold buffers | under 10% of cell area | partition 2.60%, top 3.06%, hierarchy 2.68% | `make check-hold-buffers` |
| Partition utilization | 54% at the floorplan | 53.1% (56.8% final) | `make check-utilization` |
| clk skew across the hierarchy | 100 ps | 47.5 ps SS, 39.9 ps TT, 38.1 ps FF (flat, final netlists and parasitics); sign-off's figure for the top 78.8 ps | `make check-skew`, runs/26 |
| Top port skew | sign-off, 47.05 ps at SS | 12.7 ps | runs/26 |
| Clock-pin slew | sign-off, 60 ps at TT | partition 31.0 ps, top 20.0 ps | runs/26 |
| Scan chains | 40, longest at most 2% over the mean | 40 chains of 437 flops, 48 lockup latches; flush passes on the final netlists | `make check-chains`, `make check-scan-flush` |
| Scan capture | at speed, every bit against the pre-layout netlist | passes at both levels in 4 patterns, 69,920 top chain bits; 34 of the top's 87 compared output bits seen at both values | `make check-scan-capture` |
| Scan wiring | under 3% of signal wire length | not met: 4.49% across the hierarchy (partition 3.94%, top 6.24%, routed) | `make check-scan-wirelength`, runs/10, runs/26 |
| Static IR drop | 3% a rail (0.5% partition, 2.5% top) | all-channel workload: partition 0.246% VDD, 0.214% VSS; top 1.169% VDD, 1.197% VSS; sum 1.42% VDD, 1.41% VSS. Memory test: partition 0.252%, 0.218%; top 1.181%, 1.210%; sum 1.43%, 1.43% | runs/26 |
| Wells | every n-well tapped | 487 of 487 in the partition, 3,210 of 3,210 in the merged top | `make check-well-taps` |
| March C- on every macro, TAP-driven | pass on the final netlist | passes on all 39 macros in gate simulation of the final netlists, and fails as it must with a stuck macro bit or a stuck read multiplexer input (`make checks-selftest`) | `make check-bist-sim` |
| Bench mutants | 85% of 30, 70% of 20 in control | partition 100% and 85% (runs/26); top 96.7% and 80% (runs/27) | runs/26, runs/27 |
| Stuck-at test coverage | 98%, chip and each level | chip 98.62%, each partition copy 98.63%, top 98.57% | `make check-test-coverage`, runs/26 |
| Transition test coverage on `clk` | 85%, chip | 85.82% (73.53% without the chain test's credit) | `make check-test-coverage`, runs/26 |

## Production test

The production test program (the integration note, Test section) has
seven sets: the TAP set, the chain flush, stuck-at and launch-on-capture
transition patterns for `clk` and for `ring_clk`, and March C- from the
TAP. `make checks` writes them as STIL from the final netlists, grades
every fault with the TAP set's and the memory test's credit, and checks
the patterns in its own gate simulation and with planted faults. The
figures below are from the head's run (runs/26), on its final netlists.

| Figure | Head, runs/26 | Release 1.2, runs/24 | Target |
|---|---|---|---|
| stuck-at test coverage, chip | 98.62% | 98.64% | 98% |
| stuck-at, each partition copy | 98.63% | 98.66% | 98% |
| stuck-at, top's own logic | 98.57% | 98.53% | 98% |
| transition test coverage on `clk`, chip, with chain test | 85.82% | 85.84% | 85% |
| transition, without chain test | 73.53% | 73.61% | -- |
| patterns (stuck-at `clk`, stuck-at `ring_clk`, transition `clk`, transition `ring_clk`) | 9,981, 144, 11,163, 273 | 10,028, 148, 11,373, 254 | -- |
| planted faults confirmed | 1,310 of 1,310 | 1,310 of 1,310 | all |

Every pattern of the seven sets passes in the gate simulation, and the TAP
set passes in Icarus on the final netlists (`make check-tap-sim`, 6,799
vectors, no mismatch). The figures rest on control points at three
synchronizers, inputs that change between the launch and capture pulses,
and transition and write-data credit from the at-speed memory test
(runs/22). The memory-test credits assume a fault-free engine, macro model
and status path, each local to its wrapper. The transition figure is
limited by the SE pins and the scan enable tree, about 5.4% of the
transition faults, which launch on capture cannot test. Launch from the
shift edge was not attempted, and it could reach only the slow-to-fall
half of the SE faults.

## Release 1.2

Release 1.2 adds the production test program to Release 1.1 and meets both
of its coverage targets on the final netlists. Three groups of faults that
nothing could reach were fixed in the SRAM wrappers (runs/21): the sticky
fail flag compares the test-mode multiplexer's output, which is kept
through synthesis, and the observe register has no reset and keeps the
macro's inputs. Control points at the ring hub's request and acknowledge
and at the memory-test start replace the synchronizers' outputs in
`test_mode`, so launch on capture can launch there (runs/22). The top
bench gained a test-mode run that checks the control points at the ports,
and a memory-fault run over all 39 macros.

| Run | Verdict |
|---|---|
| `pfd_part`, all-channel workload | SIGNOFF PASS, 29 checks passed |
| `pfd_part`, memory test (`power`, `ir`, `lvs`) | 3 of 3 passed |
| `pfd_top`, all-channel workload | SIGNOFF OPEN, 30 checks passed, open `lvs` (wells, `tool:`) |
| `pfd_top`, memory test (`power`, `ir`) | 2 of 2 passed |
| own checks (`make checks`) | all pass but scan wiring, 4.43% |
| check self-tests (`make checks-selftest`, release databases) | started, result lost with the machine (not known) |

| Target | Release 1.1 (runs/20) | Release 1.2 (runs/24) |
|---|---|---|
| Partition verdict | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed |
| Partition setup at SS, hold at FF (sign-off) | +42.5 ps, +8.6 ps | +42.5 ps, +8.5 ps |
| Top verdict | SIGNOFF OPEN on the wells row alone, 30 passed | SIGNOFF OPEN on the wells row alone, 30 passed |
| Top setup at SS, func, capture and bist (target +30 ps) | +40.3 ps | +47.3 ps |
| Top hold at FF (func, capture, bist; shift) | +12.0 ps; shift +11.6 ps | +11.8 ps; shift +10.9 ps (at SS) |
| Flat setup at SS, func, capture and bist (target +25 ps) | +31.0 ps | +38.9 ps |
| Flat hold at FF (every mode) | +8.6 ps; shift +9.0 ps | +8.5 ps; shift +8.8 ps |
| clk skew across the hierarchy (flat, SS, TT, FF) | 49.4, 47.9, 46.4 ps | 43.4, 40.4, 39.1 ps |
| Top IR drop, worse rail (all-channel, memory test) | 1.20%, 1.21% | 1.20%, 1.21% |
| Top power (all-channel) | 247.2 mW | 247.0 mW |
| SLVT share, hold-buffer area (hierarchy) | 1.91%, 2.48% | 1.55%, 2.62% |
| Cells, partition and top (routed) | 24,213, 18,474 | 22,739, 18,690 |
| Stuck-at, chip; transition on `clk` | not graded | 98.64%; 85.84% |
| Scan wiring (hierarchy) | 4.33% (listed miss) | 4.43% (partition 3.88%, top 6.18%; listed miss) |
| Benches, mutants (top) | 96.7% and 80% | 93.3% and 80% |

Every timing target of Release 1.1 is held. Five figures moved the wrong
way, each within its limit: the top's worst hold (10.9 ps in shift at SS,
against 11.6 ps in shift at FF), its hold at FF (11.8 against 12.0 ps),
the flat hold (8.5 and 8.8 ps against 8.6 and 9.0), the hold-buffer
area (2.62% against 2.48%, from the partition, whose ECO added its hold
buffers on a smaller, denser core) and the top's bench mutants (93.3%
against 96.7%: the wrappers' change brought mutant 25, in the region
memory wrapper's observe register, into the draw, and the release's bench
did not catch it; the head's bench does, runs/27). Scan wiring rose from
4.33% to 4.43%.

## Open items at the head

The list of open items that is kept with the locked limits holds two
rows, the scan wiring miss and the `pfd_top:lvs:wells` `tool:` row, and
`signoff/pending` holds the same two, with their figures and causes. No
bench run is open, so every bench run must pass.

The top bench gained its test-mode region reads after runs/26, so the
top's verdict above comes from the earlier bench. With the head's bench
the command's `bench`, `coverage` and `mutants` checks pass, and its gate
simulation passes on the synthesized netlist; on the final netlists it
has not been run (runs/27).

| Item | Figure | Cause |
|---|---|---|
| `pfd_top:lvs:wells` | 1,532 n-wells reported without a tap, all inside the partitions (runs/26; Release 1.2: 1,536) | a fault of the command, which states that it does not check inside a partition. `make check-well-taps` stands in |
| `scan_wirelength` (`make check-scan-wirelength`) | 4.49% against 3% (partition 3.94%, top 6.24%; runs/26) | the partition's flops lie about a micron apart along its chains, and the top's 40 chains run from the test pins on the south edge to the spine and back, which alone takes about 12 mm of the top's scan wire; three approaches missed it (runs/10) |

Known weaknesses:

- The memory-test credits of the production test assume a fault-free
  engine, macro model and status path, each local to its wrapper.
- The slow-to-rise faults of the SE pins and the scan enable tree cannot
  be tested by launch on capture, and launch from the shift edge was not
  attempted.
- Five bench mutants of the top's draw survive (runs/27). Four are in the
  partition's record FIFO, which never holds more than one record at the
  top, so no port of the top can show them. The fifth, in the memory-test
  controller, is made redundant by the fixed March C- lengths. These
  arguments rest on reading the RTL and on probes (runs/24), not on
  proofs.
- The bench reads a memory's observe register only in the test-mode
  reads of region entry 69 of `u_part2` (runs/27). They meet the edge at
  offsets of 5 to 9 `clk` edges from the request, chosen around the
  latency seen in RTL simulation (7). If the latency moved by more than
  two edges, no read would return the register, and the run fails then.
- Three mutants of the partition's own draw survive its locked bench
  (runs/25): the blocky divider's reset held off, the value that the tile
  update's first-tile flag takes at reset inverted, and a thumbnail bank's
  enable held on for the tile side. No test was added for them, since the
  partition bench is locked.
- The command's gate simulation of the partition runs the top bench,
  which drives the partitions from the top's logic. The partition's own
  bench, `+test=reset` among its runs, runs on the RTL and on Yosys's
  reading of it, not on the netlists.
- The scan capture check pulses only `clk`, and 53 of the top's 87
  compared output bits keep one value in its four patterns.
- Synthesis merges the registered reset copies into two flops, and the
  ECO times the nets that it changes on estimated wires (runs/19); its
  12 ps hold margin allows for that.
- The top's ECO repairs hold without a setup margin. On the head's top
  it put a 49 ps hold buffer on the memory-test enable register's
  output, and the flow's own view reads +25.1 ps of setup on that
  register's paths into the state SRAM. Every mode's constraints hold
  the register by case analysis, so sign-off does not time these paths
  (runs/26).
- The head's databases were built in a folder that kept earlier runs'
  stages by content, not from an empty one (runs/26).

`make handoff` builds the hand-off views of both levels from the final
databases (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF per corner
and the SDC of each mode, 26 files) and the seven test pattern sets.
runs/26 lists each with its size and sha256, and runs/24 those of
Release 1.2. The files are not committed.

## Release 1.1

Release 1.1 is the commit `03432fa` ("README pictures written again by
make doc-pictures from runs/19's development top and runs/17's
partition"). It is not signed off, for the same open well row. It takes
back the top's setup margin of release 1.0 at the same clock. It was made
by `make signoff SIGNOFF_JOBS=4 THREADS=4 ROUTE_THREADS=8`, the thread
counts of release 1.0, in a fresh clone of its commit whose build folder
was empty, in 4 h 19 min, without `--record`, so the command's record
check held every main figure to `runs/signoff.csv` (the development runs)
and passed at both levels (runs/20).

| Run | Verdict |
|---|---|
| `pfd_part`, all-channel workload | SIGNOFF PASS, 29 checks passed |
| `pfd_part`, memory test (`power`, `ir`, `lvs`) | 3 of 3 passed |
| `pfd_top`, all-channel workload | SIGNOFF OPEN, 30 checks passed, open `lvs` (wells, `tool:`) |
| `pfd_top`, memory test (`power`, `ir`) | 2 of 2 passed |
| own checks (`make checks`) | all pass but scan wiring, 4.33% |
| check self-tests (`make checks-selftest`, release databases) | 13 of 13 saw their check fail on the bad input |

The flow now reads the constraints after the parasitics in every timed
stage, so the register that each port budget counts from is chosen on the
wires being timed, as at sign-off (runs/17). The top's RTL was changed at
the three paths that set its margin (runs/18): the pixel ready and event
valid ports are gated by the reset synchronizer's second stage rather
than its test-mode mux, the event log's output queue is a ring, so
`evt_ready` moves only its head, and each stream's pin register advances
on the next slice's registered ready, not through the header check. The
benches and the model are unchanged and pass. runs/19 fixed the rest: the
clock tree stage moves flops that the tree builder left on upper levels of
its tree, and any port register far from the port registers' mean, the
ECO gives each tie load its own tie cell, runs its routing again in a new
session after a pin-access stop, and keeps 45 ps of setup and 12 ps of
hold margin, each the target plus the drop measured from the ECO's view to
the finishing stage.

| Target | Release 1.0 (runs/16) | Release 1.1 (runs/20) |
|---|---|---|
| Partition verdict | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| Partition setup at SS, hold at FF (sign-off) | +42.7 ps, +8.2 ps | +42.5 ps, +8.6 ps |
| Top verdict | SIGNOFF OPEN on the wells row alone, 29 passed | SIGNOFF OPEN on the wells row alone, 30 passed |
| Top setup at SS, func, capture and bist (target +30 ps) | +9.7 ps | +40.3 ps |
| Top hold at FF (func, capture, bist; shift) | +6.7 ps | +12.0 ps; shift +11.6 ps |
| Flat setup at SS, func, capture and bist (target +25 ps) | +3.9 ps | +31.0 ps in each mode |
| Flat hold at FF (every mode) | +6.7 ps | +8.6 ps; shift +9.0 ps |
| clk skew across the hierarchy (flat, SS) | 47.5 ps | 49.4 ps (TT 47.9, FF 46.4; release 1.0 41.4 and 37.9): not held, by 1.9 ps at SS |
| Top port skew at SS (limit 47.05 ps) | passed | passed, 20.3 ps |
| Top IR drop, worse rail (all-channel, memory test) | 1.20%, 1.21% | 1.20%, 1.21% |
| Top power (all-channel, memory test) | 246.9 mW, 248.9 mW | 247.2 mW, 249.0 mW |
| SLVT share, hold-buffer area (hierarchy) | 2.12%, 2.38% | 1.91%, 2.48% (top 2.97%): the hold-buffer area is not held, by 0.10 points |
| Chains, lockups, scan flush and capture, March C-, reset | all pass | all pass |
| Scan wiring (hierarchy) | 4.37% (listed miss) | 4.33% (partition 3.84%, top 5.99%; listed miss) |
| Benches, mutants | 14 of 14 at the top, 96.7% and 80% | 14 of 14 at the top, 96.7% and 80% |

Two figures of release 1.0 are not held, and both stay within their
limits. The flat clk skew is 1.9 ps wider at SS (6.5 and 8.5 ps at TT and
FF). The top's own flops now set both ends at SS: the earliest are event
log flops (`u_event_log/lost_reg[70]`, `lost_reg[71]`, `slot_valid_reg[4]`,
442.3 ps) and the latest are around the threshold SRAM
(`u_alarm/word_latch_reg[18]`, `u_thr_ram/observe_reg[22]`, 491.7 ps),
while the partitions' flops sit 13 ps after the top's mean. At TT and FF
the same event log flops are the early end and the partitions' thumbnail
observe registers the late one (runs/20). The hold-buffer area is 0.10
points higher, because the ECO's 12 ps hold margin added 135 hold buffers
where 10 ps had added 41 (runs/19). Neither has had a fix tried.

Open items at Release 1.1. Two rows stood in `signoff/pending`:

| Item | Figure | Cause |
|---|---|---|
| `pfd_top:lvs:wells` | 1,596 n-wells reported without a tap, all inside the partitions | a fault of the command, which states that it does not check inside a partition; tried again in the release run with `signoff` 1.6d, it reports the same 1,596. `make check-well-taps` stands in |
| `scan_wirelength` | 4.33% against 3% (partition 3.84%, top 5.99%) | the partition's flops lie about a micron apart along its chains, and the top's 40 chains run from the test pins on the south edge to the spine and back, which alone takes about 12 mm of the top's scan wire; three approaches missed it (runs/10) |

Known test weaknesses at Release 1.1. The scan capture check pulses only `clk`, so
`ring_clk` and `tck` logic is not exercised in capture, and in its four
patterns 48 of the top's 87 compared output bits (54 in release 1.0) keep
one value, so those outputs are compared but not seen to toggle. Other
known weaknesses: synthesis merges the registered reset copies into two
flops, and the ECO times the nets that it changes on estimated wires, so
it read some scan-input hold paths 5 to 8 ps better than finishing did
(runs/19); its 12 ps hold margin allows for that.

`make handoff` builds the hand-off views of both levels from the release
databases: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF per corner
and the SDC of each mode, 26 files. runs/20 lists each with its size and
sha256. The files are not committed.

## Release 1.0

Release 1.0 is the commit `81ea6d4` ("Makefile: partition placement names
the scan-chain order files it writes"), made by `make signoff
SIGNOFF_JOBS=4 THREADS=4 ROUTE_THREADS=8` in a fresh clone of that commit
with an empty build folder, in 3 h 38 min, without `--record`, so the
command's record check held every main figure to `runs/signoff.csv` as
runs/15 had left it and passed at both levels (runs/16). In a fresh clone
of that commit, `make -n signoff` finds a rule for every file and the
landing checks pass, 8 of 8 (runs/20); it was not built to GDS again. Its
figures stand in the column of release 1.0 above, and in full in runs/16.

| Run | Verdict |
|---|---|
| `pfd_part`, all-channel workload | SIGNOFF PASS, 28 checks passed |
| `pfd_part`, memory test (`power`, `ir`, `lvs`) | 3 of 3 passed |
| `pfd_top`, all-channel workload | SIGNOFF OPEN, 29 checks passed, open `lvs` (wells, `tool:`) |
| `pfd_top`, memory test (`power`, `ir`) | 2 of 2 passed |
| own checks (`make checks`) | all pass but scan wiring, 4.37% |
| check self-tests (`make checks-selftest`, release databases) | 13 of 13 saw their check fail on the bad input |

The same two rows stood open in `signoff/pending`, the wells row with the
same 1,596 n-wells and scan wiring at 4.37% (partition 3.87%, top 6.06%).
The command's lock check was not applicable in that run, since the clone
sat away from the locked files; `signoff lock` in the checkout at the same
commit passed. The top's setup margin was thin (+9.7 ps, flat +3.9 ps),
because its global-route and ECO stages read the constraints before the
parasitics, so the port budgets' reference register was chosen without
wires and the ECO saw the pixel input paths 11 ps better than sign-off
did (runs/16).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, synchronizers, test control points, memory-test engine), `part/`, `top/` |
| `macros/` | behavioural models of the three SRAM macros |
| `model/`, `tb/` | reference model and the self-checking top-level bench |
| `constraints/` | SDC per level and mode, and the flow's own SDC per level |
| `flow/` | Yosys and OpenROAD scripts, one per stage, by level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, integration and test note, design review |
| `runs/` | run table and records |
| `scripts/` | the project's own checks (`scripts/checks.mk`), the floorplan check and the landing checks |
| `atpg/` | the ATPG and fault simulator, with its known-answer test |
| `patsim/` | the gate simulation of the test patterns and the planted-fault check |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 and the machine's `signoff` command, which is the project's
sign-off. The ATPG (`atpg/`, `pfd_atpg 1.0`) is the project's own C++ and
links CaDiCaL from the Debian package `libcadical-dev` 1.7.4-1+b1 (the
library reports 1.7.3), which `.ci/run` installs at that version with g++,
zlib and z3. The planted-fault check proves its redundant and tied draws
with z3 4.13. The ASAP7 platform of OpenROAD-flow-scripts is read in place from
`$FLOW_HOME/platforms/asap7`.

## Commands

| Command | Does |
|---|---|
| `scripts/ci.sh` | the landing checks (the test command; `.ci/run` calls it) |
| `make part-report` | partition: synthesis, floorplan, grid, placement, scan, timing report |
| `make top-place` | top: synthesis, floorplan, grid, placement (builds the partition's placed view first) |
| `make part-final part-views top-final` | both levels through routing, the routed ECO and GDS, with the partition's views |
| `make part-eco`, `make top-eco` | the routed ECO of one level on its extracted database |
| `make check-floorplan` | holds both placed databases to the floorplan and scan targets |
| `make checks` | the own checks on the final databases (scan flush and capture, memory test, reset, flat timing, skew, cells, chains, well taps, and the production test: TAP set, memory test, ATPG, coverage targets, pattern simulation, planted faults) |
| `make checks-selftest` | each own check on a bad input, where it must fail (after `make checks`, whose ATPG output two of them read) |
| `make check-tap-sim`, `make check-tap-sim-selftest` | the TAP set in Icarus on the netlists (about 25 minutes), and the same with `tdo` inverted |
| `make signoff` | both levels to GDS, the sign-off command on each (also with the memory test as the power workload) and the own checks, with independent steps side by side (`SIGNOFF_JOBS`, default 4); `SIGNOFF_FLAGS=--record` writes the two full runs' figures to `runs/signoff.csv` instead of comparing them |
| `make handoff` | the hand-off views of both levels from the final databases and the seven test pattern sets of `make checks` into `build/handoff/`, with `manifest.txt` (size and sha256 of each file) |
| `make doc-chains`, `make doc-pictures` | the chain table of the integration note and the README's pictures, from the final databases |
| `signoff run signoff/pfd_part.toml` | sign-off of the partition alone (then `signoff/pfd_top.toml`) |

Every stage writes an OpenROAD database under `build/` and is redone only when
the content of its inputs changes. `THREADS` sets the thread count.
