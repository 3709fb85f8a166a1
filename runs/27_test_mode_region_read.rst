27 Test-mode region read in the top bench
=========================================

runs/24 described a test in ``+test=testmode`` that catches mutant 25 of
the top's draw (``macro_addr[3]`` stuck at 1 in the input of the region
memory wrapper's observe register, ``pfd_sram_256x128.sv:67``), and said
that it and two rules in the integration notes had landed after Release
1.2. Neither was ever committed. ``tb/pfd_tb.sv`` had not changed since
before the release, and at ``c7385d4`` the command's mutants check listed
six survivors (28 of 30, 93.3%, and 16 of 20, 80%), 25 among them, while
the README counted five. The test was written again from the interface
note, and no RTL, constraint or flow file changed.

The test
--------

In test mode each memory wrapper returns its observe register, which holds
the memory's inputs of the previous cycle. A host read of region entry e
then returns e in bits [9:2] and 1 in bit 0, 0x115 for entry 69 (channel
8, region 5), and 0x135 with mutant 25. ``+test=testmode`` now ends with
20 ring reads of entry 69 of ``u_part2``. Each raises ``test_mode`` from
5 ps before to 5 ps after one ``clk`` edge, 5 to 9 edges after the first
``clk`` edge that follows the ``ring_clk`` edge taking the request's last
word, and leaves the pulse out when a ``ring_clk`` edge would fall inside
it. Every read must return 0 (the stored entry) or 0x115, and at least
one must return 0x115.

Two control points on ``clk`` make this harder than it looks, and a probe
of the RTL showed both. They have no reset and invert at every edge in
test mode, so their value at a pulse is not defined. When the ring hub's
request point reads 0 during an access, the hub drops the answer and reads
again, which returns 0. When the memory-test start point differs from the
TAP's start bit at the pulse, a memory test starts (at once when the point
is 1 and the bit 0, at the next edge in the other case). The sweep
therefore reads each offset twice with the start bit at 0 and twice with
it at 1, so that one of the four reads meets neither. A memory test that
a pulse starts is detected by every ``pix_tready`` going low, given to the
models, waited out over the TAP, and must report no fail bit; only then
may the read answer with an error. The interface note now states the rule
that the test relies on: ``test_mode`` alone selects the register, and at
an edge in test mode the hub's request and the memory-test start come
from their control points.

In the probe the memory access of entry 69 fell at the sixth edge from
the reference, so the register is taken at the seventh. With all
registers at 0 at the start, which is how the command runs the bench on
RTL, one read returns 0x115; with random starts (``+verilator+rand+reset+2``
and seeds 1 to 12) one or two do, and both relations between the two
points' values occurred. The run takes 51 us of simulated time instead
of 11 us, and 1.25 s.

Runs
----

The last run is ``signoff run signoff/pfd_top.toml -j 4 --only
lock,design,bench,coverage,mutants`` at ``1d14354`` (15:45:59 to 15:56:20,
31 December). The others are the bench alone, built as the command builds
it. The mutant copy changes line 67 of ``pfd_sram_256x128.sv`` to
``macro_addr | 8'h08``; the phase copy adds one pulse before the sweep,
which inverts both points' values at its start.

==========================================  ==============================================
Run                                         Result
==========================================  ==============================================
RTL, zero start                             BENCH PASS, 1 of 20 reads returned 0x115
RTL, random starts, seeds 1 to 12           BENCH PASS, 1 or 2 of 20 each
phase copy, seeds 1 to 4, 9, 10             BENCH PASS, 1 or 2 of 20 each
mutant copy, zero start and six seeds       BENCH FAIL in each run (seeds 1 to 4, 9,
                                            10), reading 00000135 at the seventh edge
the command, five groups                    5 passed; mutants 29 of 30 (96.7%), 16 of 20
                                            in control (80%); lines 98.8%, branches
                                            96.7%; RTL simulation 9.73 s
==========================================  ==============================================

The mutant copy's first failure, at zero start:

::

  BENCH FAIL at 40205.637 ns (testmode): region entry 69 of u_part2 read
  with a test-mode edge 7 clk edges after the request reads 00000135,
  expected 00000000 or 00000115

The command's line for the mutant:

::

  25,all,caught,test=testmode,"rtl/common/pfd_sram_256x128.sv:67:
  u_part2.u_update.u_region.u_region_ram.macro_addr[3] stuck at 1 in
  'macro_wd ^ {118'd0, macro_addr, macro_we, macro_ce}', ..."

The survivors are 11, 92, 98 and 104 in the partition's record FIFO and
93 in the memory-test controller, for the reasons given in runs/24. The
command reports the mutant figures without recording them, so
``runs/signoff.csv`` does not change.

Gate simulation
---------------

This machine held no build when the test was written, so the layout was
started again from an empty folder (``make signoff SIGNOFF_JOBS=4
THREADS=4 ROUTE_THREADS=8`` in a clone of ``c7385d4``, fast-forwarded to
``785bd98`` before any sign-off step; both differ from the head only in
the bench and documents). Once it had written the partition's views,
``signoff run signoff/pfd_top.toml -j 3 --only gatesim`` (20:11:08 to
20:13:23) ran the bench on ``files.synth``: all 11 runs passed from three
random starts and from all ones, 44 of 44, and in each ``+test=testmode``
run one or two of the 20 reads returned 0x115. The item on the final
netlist failed, because the top's ``6_final.odb`` did not exist yet::

  ERROR gatesim      11 of 12 items passed, 131 s
          error final/build: files.odb: there is no file build/pfd_top/6_final.odb

The bench on the final netlists has therefore not been run. The top's
layout was still being built when this record was written.
