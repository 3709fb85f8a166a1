# Telde-PFD

Telde-PFD is the picture fault detector of a 128-channel broadcast monitoring
probe. It takes the luma of decoded pictures as 16 x 16 tiles on four
AXI4-Stream ports and reports, per channel, pictures that are frozen, black,
blocky or blurred. It is built in ASAP7 for a 941 ps clock (1.0627 GHz) at the
slow corner: one partition, `pfd_part` (32 channels, nine SRAMs), hardened once
and placed four times, and a top, `pfd_top`, with the stream distribution, alarm
hysteresis, event log, register ring hub, TAP and memory-test controller and
three SRAMs.

![Placed partition](doc/pfd_part_placed.png)

The placed partition: eight thumbnail banks and the region memory on the north
edge, logic in the south half, the reserved M6 bands for the top's buses across
it, ports on the south edge. The picture is written by `flow/part/report.tcl`
(`make part-report`).

**The design is not signed off.** Both levels are routed to GDS and have a
full run of the sign-off command. The partition's verdict is OPEN with 27 checks
passed, timing in all four modes at every corner, IR drop (0.29%), the RTL
comparison and DRC among them; its one open item is slew (77 pins over the
320 ps limit at FF). The top's verdict is FAIL with 23 checks passed, the RTL
comparison, equivalence, crossings, DRC and the gate simulations among them. It
misses setup at its pixel input ports (-47.4 ps at SS), one hold path by 0.3 ps,
clock-pin and data slew, and stops on power and IR drop at a locked limit that
names a macro the top does not hold; its well check reports points inside the
partitions that it says it does not check (`signoff/pending` lists each). The
project's own checks pass except flat timing (the same top misses) and scan
wiring. Runs 10 and 11 in `runs/` hold the figures.

**RTL freeze.** The RTL is frozen at the commit that defined the event log's
slot reads (`Define the event log's slot reads for every source code`). Later
RTL changes need a reason from a report, a review or a failing test.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | partition routed and extracted +10.6 ps setup, +1.5 ps hold (FF); top -47.4 ps setup (pixel input ports), -0.3 ps hold; flat across the hierarchy -43.2 ps setup, -0.3 ps hold | runs/10, runs/11, `make check-flat-timing` |
| All four modes timed clean | every mode and corner | partition: sign-off slack passes in func, shift, capture and bist at SS, TT and FF; top: setup misses at SS in func, capture and bist, hold 0.3 ps at FF | runs/10, runs/11 |
| Throughput | at most 64 cycles a tile | 64.00 | bench `+test=workload` |
| Partition size | about 24,000 cells | 20,030 synthesized (`CHANNELS` = 32), 23,463 routed | runs/10 |
| Top size | about 13,000 cells | 14,671 synthesized, 19,933 routed | runs/11 |
| SLVT share | at most 25% of cells | partition 4.5%, top 1.7%, none on flops or clock cells | runs/10, runs/11 |
| Hold buffers | under 10% of cell area | partition 2.26%, top 7.30% | runs/10, runs/11 |
| Partition utilization | 54% at the floorplan | 53.8% | `make check-utilization` |
| clk skew across the hierarchy | 100 ps | 80.1 ps SS, 57.1 ps TT, 46.4 ps FF (flat, final netlists and parasitics); the command's clk skew figure for the top 98.6 ps | `make check-skew`, runs/11 |
| Scan chains | 40, longest at most 2% over the mean | 40 chains of 436-437 (+0.05%), 48 lockup latches; flush passes on the final netlists | `make check-chains`, `make check-scan-flush` |
| Scan wiring | under 3% of signal wire length | not met: 4.23% partition, 4.78% top, 4.36% across the hierarchy (routed) | `make check-scan-wirelength`, runs/10 |
| Static IR drop | 3% a rail (0.5% partition, 2.5% top) | partition 0.29% VDD, 0.26% VSS (sign-off; 0.293% with the memory test as the workload, which draws 0.4 mW more); top 1.89% VDD, 1.72% VSS (flow's estimate with the macro figures; the command's run stops on a locked limit) | runs/10, runs/11 |
| March C- on every macro, TAP-driven | pass on the final netlist | passes on all 39 macros in gate simulation of the final netlists, and fails as it must with stuck bits | `make check-bist-sim`, runs/10 |
| Bench mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 85%; top 96.7% and 80% | runs/10, runs/11 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, synchronizers, memory-test engine), `part/`, `top/` |
| `macros/` | behavioural models of the three SRAM macros |
| `model/`, `tb/` | reference model and the self-checking top-level bench |
| `constraints/` | SDC per level and mode, and the flow's own SDC per level |
| `flow/` | Yosys and OpenROAD scripts, one per stage, by level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
| `scripts/` | the project's own checks (`scripts/checks.mk`), the floorplan check and the landing checks |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 and the machine's `signoff` command, which is the project's
sign-off. The ASAP7 platform of OpenROAD-flow-scripts is read in place from
`$FLOW_HOME/platforms/asap7`.

## Commands

| Command | Does |
|---|---|
| `scripts/ci.sh` | the landing checks (the test command; `.ci/run` calls it) |
| `make part-report` | partition: synthesis, floorplan, grid, placement, scan, timing report |
| `make top-place` | top: synthesis, floorplan, grid, placement (builds the partition's placed view first) |
| `make part-final part-views top-final` | both levels through routing to GDS, with the partition's hand-off views |
| `make check-floorplan` | holds both placed databases to the floorplan and scan targets |
| `make signoff` | both levels to GDS, the sign-off command on each, then the own checks |
| `signoff run signoff/pfd_part.toml` | sign-off of the partition alone (then `signoff/pfd_top.toml`) |

Every stage writes an OpenROAD database under `build/` and is redone only when
the content of its inputs changes. `THREADS` sets the thread count.
