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
on the west edge, event port and ring on the east, test on the south. The
picture is written by `flow/top/picture.tcl` (`make top-picture`) without the
power grid.

**The design is not signed off.** Both levels were built by make from the
flow of the commit `Top ECO without the wire length limit` and run through
the sign-off command. The partition's verdict is PASS, with 28 checks passed
and timing clean in all four modes at SS, TT and FF. The top's verdict is
OPEN, with 28 checks passed and timing clean in every mode and corner. The
top misses static IR drop on VSS (3.0% against its 2.5% share, with each
partition at its own sign-off power), and its well check reports n-wells
inside the partitions, which it states it does not check. Of the project's
own checks, every one passes on the final databases except scan wiring
(4.36% against 3%). `signoff/pending` gives each open item with its figure
and cause. The release run (`make signoff` from a clean checkout) has not
been made, so there is no release yet.

**RTL freeze.** The RTL is frozen at the commit that defined the event log's
slot reads (`Define the event log's slot reads for every source code`). Later
RTL changes need a reason from a report, a review or a failing test.

## Targets

Figures are from the partition's fourth pass (runs/13) and the top's third
pass (runs/14), measured by the sign-off command or by `make checks` on their
final databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | partition +20.9 ps setup, +8.1 ps hold at FF; top +12.0 ps setup, +6.6 ps hold at FF (sign-off, extracted); flat across the hierarchy +4.7 ps setup at SS, +6.6 ps hold at FF | runs/13, runs/14, `make check-flat-timing` |
| All four modes timed clean | every mode and corner | both levels pass setup and hold in func, shift, capture and bist at SS, TT and FF, and so does flat timing | runs/13, runs/14 |
| Throughput | at most 64 cycles a tile | 64.00 | bench `+test=workload` |
| Partition size | about 24,000 cells | 20,280 synthesized (`CHANNELS` = 32), 24,279 routed | runs/13 |
| Top size | about 13,000 cells | 14,752 synthesized, 18,556 routed | runs/14 |
| Outline (goal set at RTL freeze) | partition 18,300 um2, top 104,600 um2 | 18,289 um2, 104,598 um2 | runs/13, runs/14 |
| SLVT share | at most 25% of cells | partition 3.25%, top 1.13%, hierarchy 2.91%; none on flops or clock cells | `make check-slvt` |
| Hold buffers | under 10% of cell area | partition 2.41%, top 2.42% (7.30% in the second pass), hierarchy 2.41% | `make check-hold-buffers` |
| Partition utilization | 54% at the floorplan | 53.9% (57.6% final) | `make check-utilization` |
| clk skew across the hierarchy | 100 ps | 44.8 ps SS, 39.0 ps TT, 36.3 ps FF (flat, final netlists and parasitics); sign-off's figure for the top 80.3 ps | `make check-skew`, runs/14 |
| Clock-pin slew | sign-off, 60 ps at TT | partition 28.9 ps, top 25.6 ps | runs/13, runs/14 |
| Scan chains | 40, longest at most 2% over the mean | 40 chains of 436-437 (+0.05%), 48 lockup latches; flush passes on the final netlists | `make check-chains`, `make check-scan-flush` |
| Scan capture | at speed, every bit against the pre-layout netlist | passes at both levels (4 patterns, 3,584 and 17,471 bits), thumbnail merge seen in all 40 banks, 39 of 39 observe registers toggled | `make check-scan-capture` |
| Scan wiring | under 3% of signal wire length | not met: 4.36% across the hierarchy (partition 3.84%, top 6.09%, routed) | `make check-scan-wirelength`, runs/10, runs/14 |
| Static IR drop | 3% a rail (0.5% partition, 2.5% top) | partition 0.229% VDD, 0.280% VSS (0.229% and 0.281% with the memory test as the workload); top 2.18% VDD, not met on VSS: 3.00% (both workloads, each partition at its own 55.78 mW) | runs/13, runs/14 |
| March C- on every macro, TAP-driven | pass on the final netlist | passes on all 39 macros in gate simulation of the final netlists, and fails as it must with stuck bits | `make check-bist-sim` |
| Bench mutants | 85% of 30, 70% of 20 in control | partition 100% and 85%; top 96.7% and 80% | runs/13, runs/14 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, synchronizers, memory-test engine), `part/`, `top/` |
| `macros/` | behavioural models of the three SRAM macros |
| `model/`, `tb/` | reference model and the self-checking top-level bench |
| `constraints/` | SDC per level and mode, and the flow's own SDC per level |
| `flow/` | Yosys and OpenROAD scripts, one per stage, by level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, integration and test note, design review |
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
| `make part-final part-views top-final` | both levels through routing, the routed ECO and GDS, with the partition's views |
| `make part-eco`, `make top-eco` | the routed ECO of one level on its extracted database |
| `make check-floorplan` | holds both placed databases to the floorplan and scan targets |
| `make checks` | the own checks on the final databases (scan flush and capture, memory test, reset, flat timing, skew, cells, chains) |
| `make signoff` | both levels to GDS, the sign-off command on each (also with the memory test as the power workload), then the own checks |
| `make handoff` | the hand-off views of both levels from the final databases into `build/handoff/` |
| `make doc-chains`, `make top-picture` | the chain table of the integration note and the README's picture, from the final databases |
| `signoff run signoff/pfd_part.toml` | sign-off of the partition alone (then `signoff/pfd_top.toml`) |

Every stage writes an OpenROAD database under `build/` and is redone only when
the content of its inputs changes. `THREADS` sets the thread count.
