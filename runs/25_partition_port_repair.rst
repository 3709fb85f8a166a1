25 Partition ports closed at the first reset edge
=================================================

Cause and repair
----------------

The partition registers ``rst_n`` and ``bist_en`` at its edge
(``rst_n_q``, ``bist_en_q``), and the registers behind ``s_tready`` (tile
stager), ``res_valid`` (record queue output stage) and ``host_ack`` (host
block) took their reset only from those copies. They cleared one edge
after the first rising edge of ``clk`` that samples ``rst_n`` low or
``bist_en`` high, so in that cycle a beat could be transferred into a
stager that was reset at the same edge, a record could leave a queue that
was being reset, and an access could be acknowledged while ``rst_n`` was
low. The top's own ports were not affected: the pixel and event ports take
the asynchronous reset, and the spine slices are reset an edge ahead of
the partition.

The three units now also read ``rst_n`` and ``bist_en`` as they arrive at
the pins. ``s_tready`` and the record queue's ``out_valid`` clear at that
edge. The host block acknowledges nothing and issues no memory read while
either pin is active; an access held back is performed after the reset or
memory test and returns the data of that time. The interface note's
Resets section states the edge.

The locked partition bench checks all three ports from that edge and has
a new run, ``+test=reset`` (eight resets in mid-traffic with records
waiting and an access pending, then a memory test). It is copied into
``tb/``, and ``+test=reset`` is added to the partition's
``[[extra_bench]]``.

Bench before and after
----------------------

Before: ``signoff run signoff/pfd_part.toml -j 4 --only
lock,design,bench,coverage,mutants`` in a worktree of ``ff7e523`` (the
Release 1.2 RTL) with the locked bench and the new plusargs. The coverage
check ran every partition bench run on the RTL::

  ERROR coverage     1 of 2 items passed, 181 s
          error run: run test=memory,stuck_macro=g_bank5.u_thumb_ram5,stuck_bit=17,stuck_value=0 of pfd_part_tb does not pass: BENCH FAIL at 480.381 ns (memory): s_tready is high during memory test, ...

and its log of ``+test=reset`` ends ``BENCH FAIL: 11 errors in test
reset``, the first ``BENCH FAIL at 359.933 ns (reset): s_tready is high
while rst_n is low``. After: the same command on ``9ed8b7b``.

=============================  =======================================  ==========================
Partition bench run (RTL)      ``ff7e523``                              ``9ed8b7b``
=============================  =======================================  ==========================
``+test=traffic``              pass                                     pass
``+test=memory`` (stuck bit)   fail, ``s_tready`` high during memory    pass
                               test (480.381 ns)
``+test=capture``              pass                                     pass
``+test=reset``                fail, 11 errors: ``s_tready`` high       pass
                               while ``rst_n`` is low (5),
                               ``res_valid`` (4), ``host_ack`` (1),
                               ``res_valid`` during memory test (1)
top bench through the          12 of 12                                 12 of 12
partition (``bench``)
``coverage``                   1 of 2 items (fails on the runs above)   3 of 3, lines 97.8%,
                                                                        branches 95.6%
=============================  =======================================  ==========================

The mutants check
-----------------

With the repair and the bench as it was first locked, the partition's
mutants check judged no mutant. Its run with no mutant on simulates
Yosys's reading of the RTL, and there the bench failed (``9ed8b7b``)::

  OPEN  mutants      0 of 1 items passed, 163 s
          error run: with no mutant on, run test=traffic of pfd_part_tb does not pass on the RTL as Yosys reads it: BENCH FAIL at 4966.128 ns (traffic): no host_ack for 0001; ...

A probe added to a copy of that build printed, at each ``clk`` edge, the
nets of the acknowledge register's input whose values contradict their
own assignments::

  PROBE 18.350 ns: rst_n=1 bist_en=0 but _2376_ (!bist_en)=1, _2377_ (rst_n && _2376_)=0, _1459_ (rst_n | m45)=1

``assign _2377_ = rst_n && _2376_`` reads 0 with both inputs at 1 at every
edge of the run. On ``e78e8d8`` the same effect showed the other way
round, in ``+test=reset`` (``host_ack is high while rst_n is low`` at
3592.268 ns). The row was first listed in ``signoff/pending`` as a fault of
the command. The cause is the bench's way of driving the partition: it
wrote the inputs from tasks of its bench class, and Verilator 5.046 does
not carry such a write through a continuous assignment, which Yosys's
reading has between a pin and a register and the RTL has not. The locked
bench now drives every input of the partition from a copy that a module
process makes 50 ps after each falling edge; its checks, runs and stimulus
are unchanged. With it copied into ``tb/`` (``f5ec6ef``), the same command
on the same RTL::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        12 of 12 items passed, 141 s
  PASS  coverage     3 of 3 items passed, 142 s
  PASS  mutants      2 of 2 items passed, 420 s
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
          note: control: 80.0% by the design's own bench alone, which is what binds at a release

The row left ``signoff/pending``, and the scan wiring row, which the
locked list names again, went back in. Three mutants of the partition's
draw survive, all in control logic::

  survivor 98 (control): rtl/part/pfd_region_accum.sv:146: u_update.u_format.u_blocky_divider.rst_n stuck at 1 in 'if (!rst_n) begin'
  survivor 104 (control): rtl/part/pfd_tile_update.sv:171: the value after 'if (!rst_n) begin' inverted, in the logic of u_update.tile_first
  survivor 113 (control): rtl/part/pfd_thumb_compare.sv:96: 'tile_bank & (read_cycle | tile_write)' stuck at 1 in '(tile_bank & (read_cycle | tile_write)) | (host_read & (host_bank == b))'

The partition bench is locked, so no test was added for them here; the
README lists them. The command's gate simulation of the partition runs
the top bench, which drives the partition from the top's logic; the
partition's own bench runs on the RTL and on Yosys's reading of it.

First layout of the repair
--------------------------

``make signoff SIGNOFF_JOBS=4 THREADS=4 ROUTE_THREADS=8
SIGNOFF_FLAGS=--record`` in a fresh clone of ``177b771`` (the repair of
``e78e8d8`` and the new ``SIGNOFF_FLAGS``), started at 01:19:29 (UTC, 30
December). At 02:49:59, during the partition's detailed routing, the
clone was fast-forwarded to ``e19fb6c``, which changed only documents and
``signoff/pending``. CI and the probes ran beside it.

=================================  ========  ========
Step                               Start     End
=================================  ========  ========
partition synthesis to the tree    01:19:30  01:31:06
partition global and detailed      01:31:06  03:48:53
routing (8 threads)
partition extraction               03:48:55  03:49:14
partition ECO, stopped             03:49:15  03:50:13
=================================  ========  ========

Detailed routing took 2 h 11 min (9 h 24 min of processor time) and
ended with no violation. The ECO stopped in its first ``repair_timing``::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout192/Y' and net 'net192' at grid (104025, 3135): found route to 1 pins, expected 6

The Makefile repeats the ECO only after a pin-access stop, so ``make
signoff`` ended with status 2 at 03:50:13: no level reached GDS, no
sign-off ran, and the top was only synthesized. The setup miss that the
ECO had to repair was the design's:

======================================  ==============  ==========  ============
Partition at SS (this run)              Setup (ps)      TNS (ps)    Hold SS, FF
======================================  ==============  ==========  ============
after the tree, repaired                -35.4           -2005.1     +19.7, +10.0
global route, repaired                  -41.4           -2631.1     +19.9, +10.0
routed and extracted                    -38.6           -2282.9     +8.0, +3.6
======================================  ==============  ==========  ============

All 88 failing endpoints were in the host block: the 32 ``CHANNEL_ENABLE``
and 27 ``CONFIG`` registers and the read-data register. The worst, read
on the routed database::

  Startpoint: bist_en (input port clocked by clk)
  Endpoint: u_host_regs/channel_enable_reg[21]
                        564.6  814.3 v input external delay
     6    8.6   18.1   27.9 1024.9 v fanout192/Y (BUFx6f_ASAP7_75t_SL)
     8   20.0   23.3   25.7 1101.8 v fanout42/Y (BUFx12f_ASAP7_75t_SL)
                            1140.9   data arrival time
                            1100.8   data required time
                             -40.1   slack (VIOLATED)

The top keeps 60% of the period for its side of every partition port, so
a path from a pin has 376 ps before uncertainty and setup, and the repair had put ``rst_n`` and
``bist_en`` into the write enable of 59 registers and the load of 32,
nine gates and a fanout tree deep. The stager's ``s_tready`` (+59.1 ps)
and the record queue's ``out_valid`` (+154.8 ps) met.

Fix
---

Only the acknowledge and the memory request now read the pins
(``9ed8b7b``). A local access is performed in the cycle that ``rst_n`` or
``bist_en`` arrives, unacknowledged, and again once both have ended; the
write stores the same word twice, or is cleared by the reset first, and
the read data is loaded again with the acknowledge, so the ports show the
same as before. The bench and coverage pass on the new RTL (table above).

Second layout
-------------

The partition of ``9ed8b7b`` was built in a development build folder
(``make signoff``, same thread counts, from 04:03 on 30 December):

=====================================  ==========  ==========  ============
Partition at SS                        Setup (ps)  TNS (ps)    Hold SS, FF
=====================================  ==========  ==========  ============
after the tree, repaired               +10.1       0           +17.8, +9.8
global route, repaired                 +29.4       0           +17.9, +9.3
routed and extracted, before the ECO   +28.9       0           +7.6, +3.6
=====================================  ==========  ==========  ============

Global routing had no overflow and detailed routing ended with no
violation at 06:24. The ECO then stopped again in ``repair_timing``, on
another net::

  [WARNING RSZ-0075] makeBufferedNet failed for driver fanout352/Y
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout345/Y' and net 'net345' at grid (130815, 15675): found route to 1 pins, expected 8

so the stop does not follow from the setup miss of the first layout. The
ECO repairs setup to a margin of 42 ps, and the routed block had 72
endpoints below it, all on paths from the ``res_ready`` pin into the
record queue's slot registers, which now also read ``rst_n`` and
``bist_en`` at the pins::

  Startpoint: res_ready (input port clocked by clk)
  Endpoint: u_record_fifo/slot_data_reg[73]
                        564.6  808.7 v input external delay
       2    2.2   16.0   25.3  861.9 v _17334_/Y (OR2x6_ASAP7_75t_SL)
       4    5.3   33.2   43.5  973.1 v _17337_/Y (OR3x2_ASAP7_75t_SL)
       7   12.9   24.3   29.3 1002.4 v fanout352/Y (BUFx6f_ASAP7_75t_SL)
                              1075.1   data arrival time
                              1103.1   data required time
                                28.0   slack (MET)

In Release 1.2 the routed partition stood above the margin, so its ECO
never tried to buffer a net. Each buffering move of ``repair_timing``
builds the net as a tree from its routes, and on a net that keeps its
routed wires that tree missed loads. We ran the ECO stage on a copy of
the routed database three ways:

==============================================  =================================
ECO stage on the routed block of ``9ed8b7b``    Result
==============================================  =================================
as committed                                    RSZ-0074 on net345
a full ``global_route`` before the repair       RSZ-0074 on net345
placement parasitics set before the SPEF        RSZ-0074 on net345
setup repair without buffering moves            72 endpoints worked, 44 cells
                                                resized, 13 pin swaps, 9 hold
                                                buffers, 869 nets routed again
==============================================  =================================

``439c0c9`` keeps the last at both levels: setup is repaired by sizing,
Vt and pin swaps (``-skip_buffering -skip_buffer_removal``). The
partition then keeps about +28 ps, below the 40 ps that the flow aims at,
and no repair in the ECO moves the ``res_ready`` paths.

Partition sign-off
------------------

``make signoff SIGNOFF_JOBS=4 THREADS=4 ROUTE_THREADS=8
SIGNOFF_FLAGS=--record`` at ``439c0c9`` (whose bench is the locked one
of ``f5ec6ef``), started at 16:24:26 on 30 December in the development
build folder. The partition's synthesis gave the same netlist as for
``9ed8b7b`` (the RTL differs only in a comment), so make kept its
floorplan, placement, tree and routing, which depend on their inputs'
content, and began at the ECO.

=========================================  ========  ========
Step                                       Start     End
=========================================  ========  ========
both syntheses                             16:24:26  16:25:30
partition ECO and its routing (8 threads)  16:25:30  17:43:32
partition finishing, GDS, timing views     17:43:32  17:47:55
partition sign-off (``-j 4``)              17:47:55  18:22:13
partition memory-test run                  17:47:55  17:58:34
top floorplan to global routing            17:47:55  18:19:19
=========================================  ========  ========

The ECO's routing took 78 minutes beside the sign-off runs: its first
pass left 1,808 violations, and the router needed four optimization
passes and four more on guides and stubborn tiles to reach 0. The
partition's sign-off, with ``--record``::

  PASS  slack        72 of 72 items passed, 1172 s
  PASS  gatesim      18 of 18 items passed, 1497 s
  PASS  mutants      2 of 2 items passed, 2049 s
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_tile=64 synth_cells=18798 die_area_um2=18289 core_area_um2=18175 cell_area_um2=3224 wire_length_um=1.7265e+05 power_mw=55.726 period_ns=0.941 setup_slack_ns=0.026367 hold_slack_ns=0.007938 timed_endpoints=32185 exceptions=12
  SIGNOFF PASS pfd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  =======================  ====================
Partition                               Release 1.2 (runs/24)    ``439c0c9``
======================================  =======================  ====================
verdict                                 SIGNOFF PASS, 29         SIGNOFF PASS, 28
                                                                 (record written)
setup at SS (sign-off)                  +42.5 ps                 +26.4 ps
hold at FF (sign-off)                   +8.5 ps                  +7.9 ps
cells, cell area                        22,739, 3,221 um2        22,659, 3,224 um2
power (all-channel, sign-off)           55.7 mW                  55.7 mW
======================================  =======================  ====================

The memory-test run of the partition (``power``, ``ir``, ``lvs``) passed
3 of 3. ``runs/signoff.csv`` holds the partition's renewed figures.

Top on the new partition
------------------------

The top was built on the new partition's views in the same run. Global
routing had no overflow (8.18% of the resources used) and detailed
routing ended at 19:27 with no violation.

=====================================  ==========  ==========  ============
Top at SS (this run)                   Setup (ps)  TNS (ps)    Hold SS, FF
=====================================  ==========  ==========  ============
after the tree                         -62.3       -809.5      -37.5, -36.0
after the tree, repaired               +12.9       0           +10.1, +10.0
global route, repaired                 +6.0        0           +12.2, +9.7
routed and extracted, before the ECO   +14.4       0           -0.5, +4.4
=====================================  ==========  ==========  ============

Release 1.2's top signed off at +47.3 ps. The worst path that we read at
global routing (placement estimates, SS) is inside the alarm unit, from
the round-robin grant to the record register, and it loses about 100 ps
to the tree: the launch clock arrives at 570.4 ps and the capture clock
at 467.7 ps::

  Startpoint: u_alarm/last_grant_reg[1]
  Endpoint: u_alarm/record_reg[25]
                570.4  570.4   clock network delay (propagated)
       12  121.9  963.1 ^ fanout127/Y (BUFx2_ASAP7_75t_L)
                      1374.6   data arrival time
                467.7 1408.7   clock network delay (propagated)
                        16.8   slack (MET)

The top's tree is balanced to the partition's pin-to-register insertion
delay, which the new partition's views changed, so the top's tree and its
repairs differ from Release 1.2's although the top's RTL and scripts for
those stages did not change. We did not measure the views' latency
against Release 1.2's in this run.

The top's ECO changed 254 cells (setup by sizing only, hold buffers) and
routed 2,704 nets again. Its detailed routing was still running when
this record was written (its first pass at 80% with 2,417 violations
after 15 minutes), and the run was stopped there. The top therefore
has no GDS and no sign-off on the new partition, and the own checks
(flat timing, skew, scan, memory test, reset, production test) were not
run on it.

Not done
--------

- The top's ECO, finishing, sign-off at both loads, and the own checks,
  ``make check-tap-sim``, ``make handoff``, ``make doc-pictures``,
  ``make doc-chains`` and ``make checks-selftest`` on the new layout. The
  README's pictures and every top and flat figure remain Release 1.2's.
- The top's setup at SS is heading for about +14 ps, against the
  project's target of +30 ps (and flat +25 ps); the cause in the top's
  tree was not yet worked.
- The partition's setup is +26.4 ps, under the 40 ps that its flow aims
  at, on the ``res_ready`` paths that the port repair lengthened.
- The partition was not rebuilt from an empty build folder: its stages up
  to routing are those of the ``9ed8b7b`` run, kept because the synthesis
  netlist of ``439c0c9`` is the same.
