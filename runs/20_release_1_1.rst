Release 1.1
===========

Release 1.1 is the commit ``03432fa`` ("README pictures written again by
make doc-pictures from runs/19's development top and runs/17's
partition"). It was made by one ``make signoff SIGNOFF_JOBS=4 THREADS=4
ROUTE_THREADS=8``, the thread counts of runs/16, in a fresh clone of that
commit whose ``build/`` was a link to a new, empty folder. The clone sat
beside the locked files, so the command's lock check ran in the run. The
run built both levels from synthesis to GDS, ECOs included, ran the
sign-off command four times (each level with the all-channel workload and
with the memory test) and the own checks. Nothing was stopped or run
again by hand, and ``--record`` was not used, so the record check compared
every main figure with ``runs/signoff.csv``, which holds runs/17's
partition and runs/19's top (``dev17``).

The commit differs from ``dev17``'s flow commit (``4e95305``) only in
documents and run records, so the run was to rebuild those databases.

Steps
-----

Start and end of each step, from the birth and last write of its log or
output folder (UTC, 27 and 28 December). Beside the run, during the
partition's routing, a probe of the flat clock arrivals (below) ran on
``dev17``'s and release 1.0's databases, up to two single-thread sessions
at once.

=================================================  ========  ========  ========
Step                                               start     end       minutes
=================================================  ========  ========  ========
both syntheses, side by side                       22:21:25  22:22:01  0.6
partition floorplan, grid, placement, clock tree   22:22:01  22:28:00  6.0
partition detailed routing and mending (8 thr.)    22:28:01  23:26:32  58.5
partition extraction, ECO and its routing          23:26:33  23:50:47  24.2
partition finishing, GDS, three timing views       23:50:48  23:53:09  2.4
partition sign-off (``-j 4``)                      23:53:10  00:10:19  17.2
partition memory-test run (``power,ir,lvs``)       23:53:10  23:59:02  5.9
top floorplan to global routing                    23:53:10  00:12:16  19.1
top detailed routing and mending (8 threads)       00:12:16  01:29:44  77.5
top extraction, ECO and its routing                01:29:47  02:05:33  35.8
top finishing and GDS                              02:05:34  02:12:05  6.5
top sign-off (``-j 8``)                            02:12:07  02:39:02  26.9
top memory-test run (``power,ir``)                 02:12:07  02:22:53  10.8
own checks                                         02:12:07  02:36:52  24.8
``make signoff`` in all                            22:21:25  02:39:54  258.5
=================================================  ========  ========  ========

Both levels reached GDS with their ECOs, the partition its three timing
views, abstract and netlist. The top's detailed routing ended its first
pass on 3 violations against an M3 VSS via stack, and the mending pass
cleared them by removing one supply via, as in runs/19. The top's ECO
routed in one session. ``make signoff`` exited with status 2: the four
sign-off runs returned 0, and the own checks failed on scan wiring alone.
The run took 40 minutes longer than release 1.0's, most of it in the
top's detailed routing (77.5 minutes, against 45.0 in runs/16 and 65 for
the same routing in runs/19).

Verdicts
--------

==========================  ==============================================
Run                         Verdict
==========================  ==============================================
``pfd_part``                SIGNOFF PASS, 29 checks passed
``pfd_part_bist``           PARTIAL by design (``--only power,ir,lvs``):
                            3 of 3 passed
``pfd_top``                 SIGNOFF OPEN, 30 checks passed, open ``lvs``
``pfd_top_bist``            PARTIAL by design (``--only power,ir``): 2 of 2
                            passed
own checks                  all pass but scan wiring (4.33% against 3%)
==========================  ==============================================

The ``lock`` check ran in the release run and passed at both levels::

  files    pass  0 of 5 locked files are missing or changed
  pending  pass  0 pending rows are not on the locked list
  limits   pass  0 locked limits files of this name are not included

The ``record`` check passed at both levels (16 items at the top, for
example ``0.040318, recorded as 0.040318`` for the setup slack). It is
what the top's 30 passed checks add to runs/19's 29, where ``--record``
made it not applicable.

The top's one open item is the wells row, tried again in this run with
``signoff`` 1.6d::

  fail wells: 1596 n-wells reach no tap (fill every row): 329.751,174.96 um, ...

This is the figure of the ``tool:`` row. ``make check-well-taps``, which
stands in for it, finds all 487 n-wells of the partition's GDS and all
3,210 of the top's tapped.

Against the development runs
----------------------------

The release run rebuilt the development runs exactly. Of the sign-off
figures, every one of the partition's 101, the top's 128 and the
memory-test runs' 13 each equals the development run's (runs/17's
partition as signed off at ``3bb8580``, and ``dev17``'s top), but for the
RTL simulation's run time (partition 5.39 to 4.20 s, top 5.07 to 5.44 s).
Every stage log of both levels is the same but for times, memory and, in
synthesis, temporary file names and the checkout's path. Both syntheses'
netlists, the chain order files, the partition's Liberty views and
abstract and both final databases (``6_final.odb``) are equal byte for
byte, and so are the SPEF files but for the date on their third line. The
own checks printed the same PASS and FAIL lines as on ``dev17``.

Targets
-------

Every figure in the right-hand column is this run's, and equals runs/19's
(top) or runs/17's (partition). Release 1.0's are those of runs/16.

==========================================  ===========================  ===========================
Target                                      Release 1.0                  Release 1.1
==========================================  ===========================  ===========================
partition verdict, setup, hold at FF        PASS, +42.7, +8.2 ps         PASS, +42.5, +8.6 ps
top setup at SS (func, capture, bist)       +9.7 ps                      +40.3 ps (target +30)
top hold at FF (func, capture, bist)        +6.7 ps                      +12.0 ps
top shift hold at FF                        +6.7 ps                      +11.6 ps
flat setup at SS (func, capture, bist)      +3.9 ps                      +31.0 ps (target +25)
flat hold at FF (every mode; shift)         +6.7 ps                      +8.6 ps; +9.0 ps
cells, partition (synthesized, routed)      20,280, 24,219, 3,370 um2    20,280, 24,213, 3,368 um2
cells, top (synthesized, routed)            14,752, 18,562, 2,761 um2    14,645, 18,474, 2,702 um2
outline (partition, top)                    18,289, 104,598 um2          18,289, 104,598 um2
SLVT share (partition, top, hierarchy)      2.31, 1.13, 2.12%            2.00, 1.44, 1.91%
hold buffers (partition, top, hierarchy)    2.37, 2.43, 2.38%            2.38, 2.97, 2.48%, not held
partition utilization                       53.9% (57.6% final)          53.9% (57.6% final)
clk skew, flat, SS, TT, FF                  47.5, 41.4, 37.9 ps          49.4, 47.9, 46.4 ps, not held
sign-off's register spread, top             79.9 ps                      91.2 ps
top port skew at SS (limit 47.05 ps)        passed                       20.3 ps
clock-pin slew at TT (partition, top)       34.6, 24.7 ps                28.6, 22.3 ps
scan chains                                 436-437, 48 latches          436-437, 48 latches
scan flush, scan capture                    pass (69,884 top bits)       pass (69,908 top bits)
top output bits seen both 0 and 1           33 of 87                     39 of 87
scan wiring (hierarchy)                     4.37%, not met               4.33%, not met
IR drop all-channel, partition VDD, VSS     0.224, 0.180%                0.224, 0.180%
IR drop all-channel, top VDD, VSS           1.168, 1.198%                1.170, 1.198%
IR drop memory test, top VDD, VSS           1.177, 1.207%                1.178, 1.207%
power all-channel (partition, top)          55.78, 246.89 mW             55.77, 247.18 mW
wells (own check)                           487 and 3,210 tapped         487 and 3,210 tapped
March C- from the TAP                       39 of 39 macros              39 of 39 macros
four-state reset                            pass                         pass
bench mutants (partition; top)              100, 85%; 96.7, 80%          100, 85%; 96.7, 80%
DRC                                         0 at both levels             0 at both levels
==========================================  ===========================  ===========================

The setup targets are met. Two figures of release 1.0 are not held, both
well within their limits: the flat clk skew (1.9 ps wider at SS, below)
and the hold-buffer area (0.10 points higher, from the ECO's 12 ps hold
margin, which added 135 hold buffers at the top where 10 ps had added 41,
runs/19).

The ECO's margins are those of runs/19. Setup is 45 ps, the 30 ps target
plus the 12.3 ps that finishing read below the ECO's own view on the first
top built with the constraints read after the parasitics. Hold is 12 ps,
the 5 ps target plus the 6.2 ps drop on ``scan_in[11]`` to
``u_alarm/status_reg[3]/SI`` in runs/19. In this run the ECO's view after
repair read +46.3 ps setup and +12.0 ps hold, finishing +40.3 and +9.3 ps,
and sign-off +40.3 ps setup, +12.0 ps hold at FF and +11.6 ps shift hold.

The worst pixel input path and its reference register at each stage are
those of runs/19, since the databases are equal. The ECO took
``u_stream3/g_slice[0].u_slice/skid_data_reg[63]`` (+83.5 ps before its
changes), finishing the same register (+40.3 ps), and sign-off
``u_stream3/g_slice[1].u_slice/skid_data_reg[60]`` (+40.3 ps, on
``pix3_tuser[17]`` to ``u_stream3/u_pin_slice/out_data_reg[57]``).
runs/16's path to ``u_stream2/u_pin_slice/skid_data_reg[57]`` read
+20.3, +9.4 and +9.7 ps at those stages, and reads +129.3, +129.4 and
+129.4 ps now.

What sets the flat clk skew
---------------------------

runs/19 left open what sets the ends of the flat skew, which is 1.9 ps
wider at SS than release 1.0's. A probe outside the flow loaded both final
netlists and their parasitics as ``make check-skew`` does and listed the
flops at the two ends and the spread of each level (func constraints,
arrival midway between early and late, in ps). It ran on ``dev17``, whose
databases this run rebuilt exactly, and on release 1.0's.

===========  ============================================  ============================================
Corner       Release 1.0 (runs/16)                         Release 1.1
===========  ============================================  ============================================
SS, early    438.3 ``u_stream2/u_pin_slice/``              442.3 ``u_event_log/lost_reg[70]``,
             ``skid_data_reg[3]``                          ``lost_reg[71]``, ``slot_valid_reg[4]``
SS, late     485.8 ``u_part1``, thumbnail bank 7's         491.7 ``u_alarm/word_latch_reg[18]``,
             ``observe_reg[63]``                           ``u_thr_ram/observe_reg[22]``
SS, top      438.3 to 473.5, mean 459.3                    442.3 to 491.7, mean 464.4
SS, parts    452.7 to 485.8, means 465.5 to 471.0          462.6 to 491.3, means 476.9 to 477.4
TT           not read                                      333.3 (the same event log flops) to
                                                           381.2 (``u_part1`` observe registers)
FF           not read                                      272.4 (the same event log flops) to
                                                           318.9 (``u_part1`` observe registers)
===========  ============================================  ============================================

In release 1.0 the two ends were stream 2's pin registers (early) and the
partitions' thumbnail observe registers (late), and the top alone spread
35.2 ps. Now the top alone spans the whole 49.4 ps at SS: four event log
flops (the three above and one unnamed) arrive first, and the alarm
unit's registers around the threshold SRAM last. The partitions' flops sit
13 ps after the top's mean (6 to 12 ps in release 1.0), so at TT and FF,
where the top's own spread is narrower (39.0 and 32.9 ps), their observe
registers set the late end, and the spread is 6.5 and 8.5 ps wider than
release 1.0's. The clock tree stage moves only port registers and flops on
upper tree levels. A step that also drew the top's flops far from its
mean onto nearer leaf nets would narrow the top's spread, and balancing
the top's tree to the partitions' insertion would close the gap at TT and
FF. Neither was tried, since any flow change needs a new development run
before a release.

Check self-tests
----------------

``make checks-selftest`` ran on the release databases from 02:40:00 to
03:01:49, beside ``make handoff`` and a CI run of release 1.0's commit.
Every self-test saw its check fail on its bad input (exit 0, 13 of 13):

::

  PASS scan-flush self-test: the check failed on the bad input, exit 1
  PASS scan-capture self-test: the check failed on the bad input, exit 1
  PASS scan-capture-outputs self-test: the check failed on the bad input, exit 1
  PASS bist-sim self-test: the check failed on the bad input, exit 1
  PASS reset-x self-test: the check failed on the bad input, exit 1
  PASS flat-timing self-test: the check failed on the bad input, exit 1
  PASS skew self-test: the check failed on the bad input, exit 1
  PASS slvt self-test: the check failed on the bad input, exit 1
  PASS hold-buffers self-test: the check failed on the bad input, exit 1
  PASS utilization self-test: the check failed on the bad input, exit 1
  PASS chains self-test: the check failed on the bad input, exit 1
  PASS scan-wirelength self-test: the check failed on the bad input, exit 1
  PASS well-taps self-test: the check failed on the bad input, exit 1

Hand-off
--------

``make handoff`` (02:40:00 to 02:41:30) wrote the 26 files from the
release databases with ``manifest.txt``. They are not committed.

::

      49828182  4b9042c211066c8c3e84bb2da1c1a335a3482e529b1e91db2338c781a50abf21  pfd_part/pfd_part.gds
         67815  8ab456823d1aa52bf632ea8cc44498544b17dc64371f2ebb9e8ad58421ba20d1  pfd_part/pfd_part.lef
       3026173  5c3741829f6fbbd851f38b0762452ee8619b4c82c7cc22f68ca17bb23f2c751d  pfd_part/pfd_part.v
        204987  0b654b7c3727cd4e3cd679092c70e8a06a97fbfa59bc460dd991267cff606248  pfd_part/pfd_part_SS.lib
      46227306  ed23f94d6a524e557f0e6e1c73f8c163e0e8e69683a99af839c911505f58a432  pfd_part/pfd_part_SS.spef
        204652  41a1c7b3b6977bb82fcbf88196a19d20da0296d404b10bf469a85c01829dde30  pfd_part/pfd_part_TT.lib
      46227306  ed23f94d6a524e557f0e6e1c73f8c163e0e8e69683a99af839c911505f58a432  pfd_part/pfd_part_TT.spef
        204486  cf522ea1d761371d9516d1685102fe257514ae716d6db74eb763d9ec5bc16af3  pfd_part/pfd_part_FF.lib
      46227306  ed23f94d6a524e557f0e6e1c73f8c163e0e8e69683a99af839c911505f58a432  pfd_part/pfd_part_FF.spef
          1908  3b51de9885dabfaa2a5a99b16ba56ffcaaa544cbfc348988323fb973cbb5f033  pfd_part/pfd_part.func.sdc
          1942  aa9a5680490e54ec485ccac032b7bf7906b34ce4585622e5752292aa255aa0fe  pfd_part/pfd_part.shift.sdc
          1911  6662ea7c2be50f0a8608d68a74195058dc54a09fc9cc87fe95d47bbbb544242e  pfd_part/pfd_part.capture.sdc
          1908  2e70e545a20d4bde323f88c01db7ea8224de3ea35eb695a4900d303368ec2084  pfd_part/pfd_part.bist.sdc
     134199410  8b8ef60ae4255cf01817d90f9a14208e3155d42ddd3be1c90cfc26a138583f28  pfd_top/pfd_top.gds
         78353  3e46dbc8f66882d50f609f76d37396fac1a7a50a75f647ebfbd7750f8894686a  pfd_top/pfd_top.lef
       2138746  d6ce39f1ea72938067a549bc1a477667e0192dce373924326f3f21c90a996873  pfd_top/pfd_top.v
        298146  26a8d7146fe279277e21058f5bf00bc5b254b0b17168417a5d55c0b1c8a5ada2  pfd_top/pfd_top_SS.lib
      44161096  6730bdb85c0a32754791200e74b447b56b5e07abe1dc69662cfa9f7abde3300f  pfd_top/pfd_top_SS.spef
        297791  6466f9cb45b33241a865e9863d132a908c6934d26576bf5b124235ecf0088423  pfd_top/pfd_top_TT.lib
      44161096  6730bdb85c0a32754791200e74b447b56b5e07abe1dc69662cfa9f7abde3300f  pfd_top/pfd_top_TT.spef
        297660  bc6d44f55ac9f3f7327f84c2026e1ca6154a72a9ffb469c6afc5bb09bbf8fac5  pfd_top/pfd_top_FF.lib
      44161096  6730bdb85c0a32754791200e74b447b56b5e07abe1dc69662cfa9f7abde3300f  pfd_top/pfd_top_FF.spef
          5213  83924aa777278b17f1a6e5f82ffb96cf77c391362ba65a2bae147ef7c827af02  pfd_top/pfd_top.func.sdc
          5106  77538387dc7986aead43891baaf2dd56fb98004d3ff4ec5d16c828ce8c30e27d  pfd_top/pfd_top.shift.sdc
          5219  df8114038cf620af08ab8f2ee64ccd5f4427b53fab49a3bd384bd29f9af0b101  pfd_top/pfd_top.capture.sdc
          5212  fdd0235a807135734731fb612a1ce603c7987c61ede4babb85e43c32336d4ea7  pfd_top/pfd_top.bist.sdc

``make doc-pictures`` from the release databases wrote both pictures equal
to the committed ones. ``make doc-chains`` wrote a new
``doc/scan_chains.rst``: the committed table was still release 1.0's
(3,135 top flops, chains of 436 and 437), and the release's top has
3,141 top flops in chains that are still 436 to 437 long. The new table is
committed.

Release 1.0's commit
--------------------

In a fresh clone of ``81ea6d4`` with an empty build folder, ``make -n
signoff`` found a rule for every file, and the landing checks
(``.ci/run`` with an empty HOME, ``THREADS=4``) passed, 8 of 8. It was not built
to GDS again.

Still open
----------

- The release is not signed off. The top's ``lvs`` item stays open on the
  wells row (``tool:``), with ``make check-well-taps`` standing in, and
  scan wiring misses its target at 4.33% (pending row).
- The flat clk skew (49.4 ps at SS against 47.5) and the hold-buffer area
  (2.48% against 2.38%) are not held against release 1.0; no fix has been
  tried for either.
- The ECO times the nets that it changes on global-route estimates, and
  read some scan-input hold paths 5 to 8 ps better than finishing did
  (runs/19). The 12 ps margin covers that, at the cost in hold buffers
  above.
- Scan capture pulses neither ``ring_clk`` nor ``tck`` (the TAP is held in
  reset), and 48 of the top's 87 output bits keep one value over its four
  patterns (54 in release 1.0).
- Synthesis merges the registered reset copies into two flops; not
  changed.
- The well-tap check finds taps by their cell names, not by their layers.
