23 Development run of the final RTL
====================================

This run built the present RTL (``09df71a``, with the SRAM wrappers of
``2c6ceee`` and the control points of ``2814bdd``) to sign-off for the
first time. It was made the release way: one ``make signoff
SIGNOFF_JOBS=4 THREADS=4 ROUTE_THREADS=8``, the thread counts of runs/20,
in a fresh clone of ``09df71a`` beside the locked files, with ``build/`` a
link to a new, empty folder. Nothing was stopped or run again by hand.

Both levels reached GDS with their ECOs and met every timing target of
Release 1.1, and both coverage targets of the production test are met on
the final netlists. The run is not Release 1.2, because the top's
``crossings`` check failed in capture mode on the control points, and the
fix (``37a072d``) is a change to the sign-off configuration. Release 1.2
is therefore a fresh-clone run of the changed commit. The record was
renewed on these databases, with that change, by ``--record`` at both
levels.

Steps
-----

Start and end of each step, from the birth and last write of its log or
output (UTC, 28 December).

=================================================  ========  ========  ========
Step                                               start     end       minutes
=================================================  ========  ========  ========
both syntheses, side by side                       19:45:18  19:45:45  0.5
partition floorplan, grid, placement, clock tree   19:45:46  19:50:25  4.7
partition detailed routing (8 threads)             19:50:25  20:47:13  56.8
partition extraction, ECO and its routing          20:47:14  21:24:52  37.6
partition finishing, GDS, three timing views       21:24:53  21:27:20  2.5
partition sign-off (``-j 4``)                      21:27:20  21:45:09  17.8
partition memory-test run (``power,ir,lvs``)       21:27:20  21:33:17  6.0
top floorplan to global routing                    21:27:20  21:45:31  18.2
top detailed routing (8 threads)                   21:45:31  22:15:00  29.5
top extraction, ECO and its routing                22:15:00  22:36:16  21.3
top finishing and GDS                              22:36:16  22:41:11  4.9
top sign-off (``-j 8``)                            22:41:13  23:00:18  19.1
top memory-test run (``power,ir``)                 22:41:13  22:48:51  7.6
own checks, production test included               22:41:13  23:31:41  50.5
``make signoff`` in all                            19:45:18  23:31:41  226.4
=================================================  ========  ========  ========

The top's detailed routing ended clean in its first pass, so no mending
pass ran, and took 29.5 minutes against 77.5 in runs/20. The partition's
ECO routing took 37.6 minutes against 24.2.

Beside the run, from the same build folder and each with its own
``--out``: the partition's ``--record`` run (21:47:44 to 22:03:07),
``make check-tap-sim`` (22:46:08 to 23:01:38), the command's gate
simulation of the new top bench run (below) and, after the run, the top's
``--record`` run, ``make checks-selftest``, ``make handoff`` and ``make
doc-chains``.

Verdicts
--------

==========================  ==============================================
Run                         Verdict
==========================  ==============================================
``pfd_part``                SIGNOFF FAIL on ``record`` alone, 28 passed
``pfd_part_bist``           PARTIAL by design (``--only power,ir,lvs``):
                            3 of 3 passed
``pfd_top``                 SIGNOFF FAIL on ``crossings`` and ``levels``,
                            28 passed, open ``lvs`` (wells)
``pfd_top_bist``            PARTIAL by design (``--only power,ir``): 2 of 2
                            passed
own checks                  all pass but scan wiring (4.43% against 3%)
==========================  ==============================================

The partition's record failed as expected, since the wrappers' change
moved its main figures::

  FAIL  record       12 of 15 items passed, 0 s
          fail cell_area_um2: 3220.7, recorded as 3367.7 (within 67.4)
          fail synth_cells: 18954, recorded as 20280 (within 406)
          fail wire_length_um: 1.7294e+05, recorded as 1.8522e+05 (within 3.7e+03)

The top's ``levels`` check failed only because it reads that partition
report (``fail pfd_part: build/signoff/pfd_part/report.json says FAIL``).
The top's own record passed, 16 of 16, against runs/19's figures. The
lock check passed at both levels in the run.

The crossings in capture mode
-----------------------------

The top failed ``crossings`` in capture mode on two entries::

  FAIL  crossings    12 of 14 items passed, 60 s
          fail qualified/u_ring_hub.hold_addr_reg: in mode capture,
            u_ring_hub.acc_addr_reg[0] takes u_ring_hub.hold_addr_reg with no
            select, enable or clock gate that follows from a listed
            synchroniser out of ring_clk ... and 50 more
          fail qualified/u_ring_hub.done_rdata_reg: in mode capture,
            u_ring_hub.reply_data_reg[0] takes u_ring_hub.done_rdata_reg with
            no select, enable or clock gate that follows from a listed
            synchroniser out of clk ... and 30 more

The cause is the control points. In ``test_mode`` the ring hub's request
copy loads on ``u_req_control``'s scan register, and the answer on
``u_ack_control``'s, not on the two synchronizers, so in capture mode the
86 crossings of the held access fields and of the answer are no longer
qualified by a listed synchronizer. Run 22 ran the command on the top with
the control points only for ``lock``, ``design``, ``bench``, ``mutants``,
``coverage`` and ``--early``, which do not include ``crossings``, so the
failure showed first here.

Capture pulses exactly one clock domain in each pattern (the integration
note, Test section), so the launching side never changes these registers
under the capturing side, and they carry scan data. ``37a072d`` gives them
an entry of scheme ``other`` for capture mode alone, ahead of the two
``qualified`` entries, which still judge them in the other three modes. It
is a change to ``signoff/pfd_top.toml`` only; no RTL, constraint or flow
script changed.

Record renewal
--------------

``signoff run signoff/pfd_part.toml -j 4 --record --out
build/signoff/pfd_part_record`` ran on the run's partition after the run's
own partition sign-off had ended, and gave ``SIGNOFF PASS pfd_part: 28
passed`` with 13 figures written. Its 101 figures equal those of the
run's partition report but for the RTL simulation's run time (4.69 s in
the run, 3.50 s here).

``signoff run signoff/pfd_top.toml -j 8 -D part_run=pfd_part_record
--record --out build/signoff/pfd_top_record`` ran on the run's top from a
checkout of ``2260699``, that is with the crossings entry and the new
bench run below, and with the renewed partition rows::

  PASS  crossings    15 of 15 items passed, 57 s
  OPEN  lvs          6 of 7 items passed, 356 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN pfd_top (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, faults, record

It ran from 23:27:15 to 23:46:51. Its figures equal those of the run's top
report but for three that the new bench run moved: bench mutants 90.0%
(86.7%), branch coverage 96.41% (95.75%) and the RTL simulation's run time
(4.41 s, 4.42 s).

``runs/signoff.csv`` is committed with both levels' rows from these two
runs.

Targets
-------

Release 1.1's figures are those of runs/20, the placed figures those of
runs/22 (placed netlists of ``b1b1206``, the same RTL but the control
points). Every figure of this run is the sign-off command's or that of
``make checks`` on the final databases.

==========================================  ===========================  ===========================
Target                                      Release 1.1 (runs/20)        This run
==========================================  ===========================  ===========================
partition verdict, setup, hold at FF        PASS, +42.5, +8.6 ps         PASS with ``--record``,
                                                                         +42.5, +8.5 ps
top setup at SS (func, capture, bist)       +40.3 ps (target +30)        +47.3 ps
top hold at FF (func, capture, bist)        +12.0 ps                     +11.8 ps
top shift hold (worst corner)               +11.6 ps (FF)                +10.9 ps (SS)
flat setup at SS (func, capture, bist)      +31.0 ps (target +25)        +38.9 ps
flat hold at FF (every mode; shift)         +8.6 ps; +9.0 ps             +8.5 ps; +8.8 ps
cells, partition (synthesized, routed)      20,280, 24,213, 3,368 um2    18,954, 22,739, 3,221 um2
cells, top (synthesized, routed)            14,645, 18,474, 2,702 um2    14,765, 18,690, 2,721 um2
outline (partition, top)                    18,289, 104,598 um2          18,289, 104,598 um2
SLVT share (partition, top, hierarchy)      2.00, 1.44, 1.91%            1.64, 1.13, 1.55%
hold buffers (partition, top, hierarchy)    2.38, 2.97, 2.48%            2.53, 3.07, 2.62%
partition utilization                       53.9% (57.6% final)          53.2% (56.8% final)
clk skew, flat, SS, TT, FF                  49.4, 47.9, 46.4 ps          43.4, 40.4, 39.1 ps
sign-off's register spread, top             91.2 ps                      83.5 ps
top port skew at SS (limit 47.05 ps)        20.3 ps                      13.0 ps
clock-pin slew at TT (partition, top)       28.6, 22.3 ps                27.9, 19.0 ps
scan chains                                 436-437, 48 latches          437 each, 48 latches
scan flush, scan capture                    pass (69,908 top bits)       pass (69,920 top bits)
top output bits seen both 0 and 1           39 of 87                     34 of 87
scan wiring (hierarchy)                     4.33%, not met               4.43%, not met
IR drop all-channel, partition VDD, VSS     0.224, 0.180%                0.186, 0.182%
IR drop all-channel, top VDD, VSS           1.170, 1.198%                1.169, 1.197%
IR drop memory test, top VDD, VSS           1.178, 1.207%                1.181, 1.210%
IR drop memory test, partition VDD, VSS     0.224, 0.183%                0.190, 0.186%
power all-channel (partition, top)          55.77, 247.18 mW             55.73, 246.98 mW
wells (own check)                           487 and 3,210 tapped         487 and 3,210 tapped
March C- from the TAP                       39 of 39 macros              39 of 39 macros
four-state reset                            pass                         pass
bench mutants (partition; top)              100, 85%; 96.7, 80%          100, 85%; 86.7, 80%
DRC                                         0 at both levels             0 at both levels
==========================================  ===========================  ===========================

Every timing target of Release 1.1 is held. Four figures moved the wrong
way, each within its limit: the top's worst hold (10.9 ps, shift at SS,
against 11.6 ps, shift at FF), its FF hold (11.8 against 12.0), the flat hold (8.5 and 8.8 ps
against 8.6 and 9.0) and the hold-buffer area (2.62% against 2.48%, from
the partition, whose ECO added its hold buffers on a smaller, denser core).
Scan wiring rose from 4.33% to 4.43%. The top's bench mutants fell from
96.7% to 86.7% of the 30 drawn, because the draw changed with the control
points, and one of the new draws survived (below). The top output bits seen
both 0 and 1 in scan capture fell from 39 to 34 of 87.

Worst paths
-----------

- Partition setup, +42.5 ps at SS in every mode but shift:
  ``bist_en_q_reg/QN`` to ``u_update/u_region/u_region_ram/u_macro/wd_in[50]``,
  the memory test's select into the region SRAM's write data.
- Partition hold, +8.5 ps at FF: ``u_update/u_channel_state/g_context[24].word_reg[17]/QN``
  to ``g_context[13].word_reg[14]/SI``, a shift path between two channel
  contexts.
- Top setup, +47.3 ps at SS: ``u_rst_sync/stage_reg[1]/QN`` to
  ``pix0_tready``, the reset's hold on the pixel port's ready. The worst
  register path is ``u_event_log/slot_valid_reg[1]/QN`` to
  ``u_event_log/write_data_reg[13]/D`` at +47.8 ps.
- Top hold, +10.9 ps at SS in shift mode on ``scan_in[34]`` to
  ``u_stream0/drop_count_reg[31]/SI``, the first flop of a chain's top
  segment; at FF +11.8 ps in every mode on ``pix1_tdata[9]`` to
  ``u_stream1/u_pin_slice/skid_data_reg[9]/D``.
- Flat setup, +38.9 ps at SS; flat hold +8.5 ps at FF (func, capture, bist)
  and +8.8 ps in shift.

Production test
---------------

``make checks`` inside the run measured the program on the final
netlists (ATPG 532.5 s, 1,065 MB, 4 threads)::

  PASS stuck-at u_part0: test coverage 98.66% against 98.0%
  PASS stuck-at top: test coverage 98.53% against 98.0%
  PASS stuck-at chip: test coverage 98.64% against 98.0%
  PASS transition on clk, chip: test coverage 85.84% with chain-test credit against 85.0% (73.61% without)

===============================================  ============  ===========  ========
Figure                                           Placed,       Finals,      Target
                                                 runs/22       this run
===============================================  ============  ===========  ========
stuck-at test coverage, chip                     98.63%        98.64%       98%
stuck-at, each partition copy                    98.65%        98.66%       98%
stuck-at, top's own logic                        98.53%        98.53%       98%
transition test coverage on ``clk``, chip        85.27%        85.84%       85%
transition, without chain-test credit            75.67%        73.61%       --
patterns (stuck clk, stuck ring, trans. clk,     10,067, 144,  10,028, 148,  --
trans. ring)                                     11,502, 273   11,373, 254
planted faults confirmed                         1,310 of      1,310 of     all
                                                 1,310         1,310
===============================================  ============  ===========  ========

Every pattern of the seven sets passed in the gate simulation (22 runs,
292 s), and 1,310 of 1,310 planted draws were confirmed, 60 of them
one-cycle delays from the memory-test class. On the finals the transition
figure rests less on the chain test (73.61% without it, 75.67% placed):
the clock tree and the hold buffers add faults that the chain test
detects. The memory-test credits keep the assumptions of runs/22: a
fault-free engine, macro model and status path, each credit local to its
wrapper.

``make check-tap-sim`` on the finals::

  PASS tap simulation: 6799 vectors, 6799 of 6799 strobes, 0 mismatches

The control points' mutant
--------------------------

Run 22 listed one mutant that the top bench could not catch, ``value ^
test_mode`` with ``value`` stuck at 1 in ``u_ring_hub.u_ack_control``,
because every run tied ``test_mode`` low. In this run's own top sign-off it
survived again (26 of 30, 86.7%). The bench gained a run in test mode,
``+test=testmode`` (``2260699``), which checks the control points at the
ports from any start state of their registers:

- Raising ``test_mode`` with ``clk`` running starts a memory test without
  MBIST_CTRL, because the start control point toggles, so ``pix*_tready``
  fall within 4 cycles, and a second test starts within 3 cycles of the
  end of the first.
- With ``clk`` stopped, so that the real acknowledge can never come, eight
  ring reads whose headers meet alternate ``ring_clk`` edges are answered,
  5 ``ring_clk`` cycles after the header, on one edge parity only, and the
  parity flips after five functional ``ring_clk`` edges, in which the
  register holds. The reply's kind and tag are checked, not its data,
  which test mode leaves undefined.
- After ``test_mode`` falls, the design reads and works as usual, and the
  run ends with the bench's settle and model check.

The request control point is not checked: its accesses show at no port in
test mode, since the memory test that test mode starts answers them with
an error, and only the reply data, undefined there, would carry them.
Two checks follow the RTL rather than the specification (the drop of a
header that meets the acknowledge high as busy, and the latency of 5), so
a change to the hub's busy term or reply pipeline breaks this run.

========================================================  ============================================
Check of the new run                                      Result
========================================================  ============================================
``--only lock,design,bench`` (RTL, Verilator)             pass, 10 runs; the new run 11.26 us
                                                          simulated, 10,786 ``clk`` cycles
``--only mutants``                                        27 of 30 (90%), control 16 of 20 (80%);
                                                          the ``u_ack_control`` mutant is caught
``--only coverage``                                       lines 98.38%, branches 96.41%
``--only gatesim`` (this run's synthesized and final      20 of 20 items passed
netlists, three random starts and all ones)
the new run on a copy of the RTL with ``value`` stuck     fails: "answered 0 of 4 reads on even
at 1 in ``u_ack_control``                                 ring_clk edges and 0 of 4 on odd ones"
========================================================  ============================================

The bench change landed after this run. The run's own sign-off used the
nine runs of ``09df71a``, the top's ``--record`` run the ten of
``2260699``, and the eleventh run below came after both.

Bench mutants of the top
------------------------

With the test-mode run the top's draw leaves seven survivors, within the
bars (27 of 30 and 16 of 20), each of which still owes a better test:

======  =======  ==================================================================  =====================
Number  Draw     Mutant                                                              Since
======  =======  ==================================================================  =====================
10      all      ``bist_check && (read_word != ...)`` stuck at 0, the fail flag of   the wrappers' change
                 ``u_part3`` thumbnail bank 1 (``pfd_sram_256x64.sv:54``)            (``2c6ceee``)
11      all      ``out_load`` stuck at 1 in ``slot_read``, ``u_part1``'s record      Release 1.1 or before
                 FIFO (``pfd_record_fifo.sv:37``)
25      all      ``macro_addr[3]`` stuck at 1 in the observe register's input of     the wrappers' change
                 ``u_part2``'s region memory (``pfd_sram_256x128.sv:67``)
92      control  the read pointer's wrap value, bit 1 inverted, ``u_part1``'s        Release 1.1 or before
                 record FIFO (``pfd_record_fifo.sv:84``)
93      control  ``&top_done_seen`` stuck at 1 in the BIST controller's              Release 1.1 or before
                 ``all_done`` (``pfd_bist_ctrl.sv:55``)
98      control  bit 1 of ``write_ptr + 1`` stuck at 1, ``u_part1``'s record FIFO   Release 1.1 or before
                 (``pfd_record_fifo.sv:87``)
104     control  ``!(out_load & slots_empty)`` stuck at 0 in ``slot_write``,         Release 1.1 or before
                 ``u_part3``'s record FIFO (``pfd_record_fifo.sv:38``)
======  =======  ==================================================================  =====================

Runs 20 and 22 gave only the figures and did not list these; run 22
listed the control point's mutant alone, although 10 and 25 survived in
its draw too. Numbers 11, 92, 98 and 104 are in the partition's RTL,
whose own bench is locked, so their test must come from the top bench.
None of the seven was analysed further in this run.

For number 10 the bench gained a second memory-fault run, ``+test=memfault
+stuck_macro=_ram +stuck_bit=42 +stuck_value=1``, which sticks one bit in
every one of the 39 macros and wants every fail flag set. No bench code
changed. ``signoff run signoff/pfd_top.toml -j 8 --only
lock,design,bench,coverage,gatesim,mutants`` on this run's netlists, with
11 runs, passed: gatesim 22 of 22, mutants 28 of 30 (93.3%) and 16 of 20
(80%), number 10 caught by the new run, RTL simulation 6.52 s. The other
six survive.

Check self-tests
----------------

``make checks-selftest`` ran on this run's databases after ``make
checks`` (23:32:26 to 00:41:05) and exited 0. All 25 self-tests saw their
check fail on the bad input, among them the production test's
(``tap-set``, ``memtest-set``, ``memtest-credit``, ``memtest-transition``,
``memtest-write``, ``atpg``, ``test-coverage``, ``planted``,
``planted-delay``, ``patterns``, ``missing``).

Hand-off
--------

``make handoff`` wrote the 26 views of both levels and the seven pattern
sets from this run's databases, with ``manifest.txt``, and exited 0; they
are not committed. ``make doc-chains`` wrote a new chain table: 3,144 top
flops (3,141 before, the three control points added), every chain 437
flops long. It is committed. ``make doc-pictures`` was not run, since the
pictures follow the release.

Not done, and still open
------------------------

- Release 1.2 is not made. It is a fresh-clone run of the final commit,
  with ``make checks-selftest``, ``make check-tap-sim``, ``make handoff``,
  ``make doc-pictures`` and ``make doc-chains`` after it, made without
  renewing the record.
- The layout pictures were not written again; those in the README stay
  Release 1.1's.
- The top's well check reports 1,536 n-wells inside the partitions (the
  first at 329.751, 176.58 um), against 1,576 in runs/21; it stays a
  ``tool:`` row, with ``make check-well-taps`` standing in.
- Scan wiring misses its target at 4.43% across the hierarchy (partition
  3.88%, top 6.18%).
- The SE pins and the scan enable tree stay the main limit of the
  transition figure; launch from the shift edge was not attempted.
