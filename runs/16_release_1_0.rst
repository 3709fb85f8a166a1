Release 1.0
===========

Release 1.0 is the commit ``81ea6d4`` ("Makefile: partition placement
names the scan-chain order files it writes"). It was made by one ``make
signoff SIGNOFF_JOBS=4 THREADS=4 ROUTE_THREADS=8``, the thread counts of
runs/15, in a fresh clone of that commit whose ``build/`` was a link to a
new, empty folder. The run built both levels from synthesis to GDS, ECOs
included, ran the sign-off command four times (each level with the
all-channel workload and with the memory test) and the own checks. Nothing
was stopped or run again by hand, and ``--record`` was not used, so the
record check compared every main figure with ``runs/signoff.csv`` as
runs/15 left it.

A clean build needs a rule
--------------------------

The first start, at the commit before, stopped at once::

    make[1]: *** No rule to make target 'build/pfd_part/scan_chains.tsv',
    needed by 'build/pfd_top/place.inputs'.  Stop.

The partition's placement writes its chain order beside ``3_place.odb``,
but no rule named the file, so only a build folder that already held it
could go on. Every earlier ``make signoff`` had started from such a folder.
Placement now names both order files as its targets, and ``make -n`` of
``signoff-steps``, ``checks``, ``checks-selftest``, ``doc-pictures`` and
``doc-chains`` in an empty folder finds a rule for every file. (``make
handoff`` works from finished databases by design and builds none.) The
release run started 20 seconds later from the fixed commit.

Steps
-----

Start and end of each step, from the birth and last write of its log or
output folder (UTC, 26 December). The run itself kept to at most 14
threads at once. Beside it, during the partition's routing and ECO, ran the
one-off sessions of the path study below (up to 4 threads), which can have
lengthened those steps but not changed them, since every thread count is
pinned.

=================================================  ========  ========  ========
Step                                               start     end       minutes
=================================================  ========  ========  ========
both syntheses, side by side                       18:52:05  18:52:37  0.5
partition floorplan, grid, placement, clock tree   18:52:37  18:58:48  6.2
partition detailed routing (8 threads)             18:58:49  19:55:42  56.9
partition extraction, ECO and its routing          19:55:44  20:25:28  29.7
partition finishing, GDS, three timing views       20:25:28  20:27:51  2.4
partition sign-off (``-j 4``)                      20:27:52  20:47:57  20.1
partition memory-test run (``power,ir,lvs``)       20:27:52  20:34:37  6.8
top floorplan to global routing                    20:27:51  20:48:40  20.8
top detailed routing (8 threads)                   20:48:41  21:33:43  45.0
top extraction, ECO and its routing                21:33:47  21:55:54  22.1
top finishing and GDS                              21:55:54  22:02:40  6.8
top sign-off (``-j 8``)                            22:02:42  22:28:00  25.3
top memory-test run (``power,ir``)                 22:02:42  22:13:02  10.3
own checks                                         22:02:42  22:30:22  27.7
``make signoff`` in all                            18:52:05  22:30:22  218.3
=================================================  ========  ========  ========

Both levels reached GDS with their ECOs, the partition its three timing
views, abstract and netlist. ``make signoff`` exited with status 2: the four
sign-off runs returned 0, and the own checks failed on scan wiring alone.

Verdicts
--------

==========================  ==============================================
Run                         Verdict
==========================  ==============================================
``pfd_part``                SIGNOFF PASS, 28 checks passed
``pfd_part_bist``           PARTIAL by design (``--only power,ir,lvs``):
                            3 of 3 passed
``pfd_top``                 SIGNOFF OPEN, 29 checks passed, open ``lvs``
``pfd_top_bist``            PARTIAL by design (``--only power,ir``): 2 of 2
                            passed
own checks                  all pass but scan wiring (4.37% against 3%)
==========================  ==============================================

The top's one open item is the wells row, tried again in this run: the
command still reports ``1596 n-wells reach no tap`` at points inside the
partitions, the figure of the ``tool:`` row. ``make check-well-taps``, which
stands in for it, finds all 487 n-wells of the partition's GDS and all
3,210 of the top's tapped.

The ``record`` check passed at both levels: every main figure equals
``runs/signoff.csv``. The ``lock`` check was not applicable in this run
(``there is no ../shared/lock, so nothing was compared``), because the
command looks for the lock beside the checkout and the clone sat in a build
cache. ``signoff lock`` in the project's own checkout at the same commit:
``LOCK PASS``, 0 of 2 locked files missing or changed. So the partition
counts ``record`` in place of ``lock`` among its 28, and the top likewise
among its 29.

Targets
-------

Every figure below is this run's, and every one equals runs/15's.

=========================================  ==========================================================
Target                                     Release 1.0
=========================================  ==========================================================
setup and hold, sign-off                   partition +42.7 ps (capture, SS), +8.2 ps hold (FF); top
                                           +9.7 ps (func, capture, bist, SS), +6.7 ps hold (FF)
setup and hold by mode, partition          func +43.0 / +15.8 SS, +135.6 / +11.5 TT, +175.6 / +8.2
                                           FF; shift +1675 at SS, +1799 / +8.2 FF; capture +42.7
                                           SS; bist as func
setup and hold by mode, top                func and bist +9.7 / +29.4 SS, +140.3 / +16.1 TT,
                                           +193.9 / +6.7 FF; capture +9.7 SS, +107.1 TT, +148.6 /
                                           +6.7 FF; shift +1686 / +12.5 SS, +1809 / +6.7 FF
flat timing across the hierarchy           +3.9 ps setup at SS, +6.7 ps hold at FF, every mode
throughput                                 64 cycles a tile, both levels' benches
cells                                      partition 20,280 synthesized, 24,219 placed (3,369.7 um2);
                                           top 14,752 synthesized, 18,562 placed (2,760.7 um2)
outline                                    partition 18,289 um2, top 104,598 um2
SLVT share                                 partition 2.31%, top 1.13%, hierarchy 2.12%
hold buffers                               partition 2.37%, top 2.43%, hierarchy 2.38%
partition utilization                      53.9% at the floorplan, 57.6% final
clk skew, flat                             47.5 ps SS, 41.4 ps TT, 37.9 ps FF; sign-off's for the
                                           top 79.9 ps, partition 27.3 ps
clock-pin slew at TT                       partition 34.6 ps, top 24.7 ps
scan chains                                40 of 436 to 437 flops (+0.05%), 48 lockup latches
scan flush                                 passes, 40 top chains and the partition's 10
scan capture                               14,336 and 69,884 chain bits, 1,308 and 1,044 output
                                           bits, 4 patterns, all match; merge seen in 40 banks
scan wiring                                4.37% (partition 3.87%, top 6.06%), not met
IR drop, all-channel                       partition 0.224% VDD, 0.180% VSS; top 1.168%, 1.198%
IR drop, memory test                       partition 0.224%, 0.183% (56.18 mW); top 1.177%,
                                           1.207% (248.67 mW)
power, all-channel                         partition 55.78 mW, top 246.89 mW
wells                                      487 of 487 and 3,210 of 3,210 n-wells tapped
March C- from the TAP                      39 of 39 macros pass on the final netlists
four-state reset                           every watched output known after reset
bench mutants                              partition 100% and 85%; top 96.7% and 80%
DRC                                        0 at both levels
=========================================  ==========================================================

Against runs/15
---------------

The release run rebuilt runs/15 exactly. Of the sign-off figures, every one
of the partition's 101, the top's 128 and the memory-test runs' 13 each is
equal, but for the RTL simulation's run time (4.60 to 4.94 s, 5.60 to
3.97 s). Every stage log of both levels is the same as runs/15's but for
times, memory and, in synthesis, temporary file names and the checkout's
path, and so are the 299 PASS, FAIL and figure lines that the own checks
printed. The syntheses' netlists and the chain order files are equal byte
for byte. The hand-off files are equal too, but for the date that the SPEF
writer puts on its third line and the time stamps in the GDS library and
structure headers (BGNLIB and BGNSTR records, 133 in the partition's GDS
and 184 in the top's); every other GDS record is equal.

Check self-tests
----------------

``make checks-selftest`` ran on the release databases from 22:30:57 to
22:54:54, beside ``make handoff`` and a CI run. Every self-test saw its
check fail on its bad input:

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

That is 13 self-tests of the 12 own checks, scan capture having two (a
stuck merged bit, and a netlist with ``res_valid`` inverted).

Hand-off
--------

``make handoff`` (22:30:59 to 22:32:34) wrote the 26 files from the
release databases with ``manifest.txt``. They are not committed.

::

      49754650  5cc8b4d7b2b961780070e49a7741feb71072206c9f13b55f67d801a2f430542f  pfd_part/pfd_part.gds
         67815  8ab456823d1aa52bf632ea8cc44498544b17dc64371f2ebb9e8ad58421ba20d1  pfd_part/pfd_part.lef
       3026803  2444a977f9be94e6e8aec0a9aa6abcf7cd04e52e85e47d1117c8753e139671d9  pfd_part/pfd_part.v
        204972  87f80cd78527626fb131a882687525bc6426acb6c6fe7cefbbd085e1cff2fe41  pfd_part/pfd_part_SS.lib
      46107781  f2b87522c50e53f18636d882d1700afebed24c4de820f1397ea8551d3e5e8dfa  pfd_part/pfd_part_SS.spef
        204650  d33e874b1b06817d62c78f9dd4ad4a0064e37a4aa91b2ea1a922a29c47ace3b6  pfd_part/pfd_part_TT.lib
      46107781  f2b87522c50e53f18636d882d1700afebed24c4de820f1397ea8551d3e5e8dfa  pfd_part/pfd_part_TT.spef
        204483  4a815a79d4b43307231b9f11bf2674907dafc2d3b168efc5a2afb44aaa34020f  pfd_part/pfd_part_FF.lib
      46107781  f2b87522c50e53f18636d882d1700afebed24c4de820f1397ea8551d3e5e8dfa  pfd_part/pfd_part_FF.spef
          1908  3b51de9885dabfaa2a5a99b16ba56ffcaaa544cbfc348988323fb973cbb5f033  pfd_part/pfd_part.func.sdc
          1942  aa9a5680490e54ec485ccac032b7bf7906b34ce4585622e5752292aa255aa0fe  pfd_part/pfd_part.shift.sdc
          1911  6662ea7c2be50f0a8608d68a74195058dc54a09fc9cc87fe95d47bbbb544242e  pfd_part/pfd_part.capture.sdc
          1908  2e70e545a20d4bde323f88c01db7ea8224de3ea35eb695a4900d303368ec2084  pfd_part/pfd_part.bist.sdc
     134282500  db96b12714029c56e5a10a9c884b89d7c6a20811319f4107332af12a35483233  pfd_top/pfd_top.gds
         78353  3e46dbc8f66882d50f609f76d37396fac1a7a50a75f647ebfbd7750f8894686a  pfd_top/pfd_top.lef
       2155852  7031c5150c04ab997c40dcffada58622726621640f5da3884658aa1aeb7afec6  pfd_top/pfd_top.v
        303367  240dbdf8a2dc51c6b773361c4342db189009a97691fc2d75d749f40de20e9a0d  pfd_top/pfd_top_SS.lib
      44663394  ef4f49268d26f866e9de083d0c68f885d75639307260d8f23752d031c602befc  pfd_top/pfd_top_SS.spef
        303049  6c766eac6ad8373d7bf34b5d4f4f0f0efc22462cbc10107d4bd72aec837ec209  pfd_top/pfd_top_TT.lib
      44663394  ef4f49268d26f866e9de083d0c68f885d75639307260d8f23752d031c602befc  pfd_top/pfd_top_TT.spef
        302923  389b921f216d62318f251a584a96f714f9c5ad828dc546ede2c127458c4dba5c  pfd_top/pfd_top_FF.lib
      44663394  ef4f49268d26f866e9de083d0c68f885d75639307260d8f23752d031c602befc  pfd_top/pfd_top_FF.spef
          5213  83924aa777278b17f1a6e5f82ffb96cf77c391362ba65a2bae147ef7c827af02  pfd_top/pfd_top.func.sdc
          5106  77538387dc7986aead43891baaf2dd56fb98004d3ff4ec5d16c828ce8c30e27d  pfd_top/pfd_top.shift.sdc
          5219  df8114038cf620af08ab8f2ee64ccd5f4427b53fab49a3bd384bd29f9af0b101  pfd_top/pfd_top.capture.sdc
          5212  fdd0235a807135734731fb612a1ce603c7987c61ede4babb85e43c32336d4ea7  pfd_top/pfd_top.bist.sdc

``make doc-pictures`` and ``make doc-chains`` from the release databases
wrote ``doc/pfd_part_routed.png``, ``doc/pfd_top_routed.png`` and
``doc/scan_chains.rst`` equal to the committed files, so nothing changed.

The top's worst setup path
--------------------------

The top signs off with +9.7 ps of setup slack at SS in func, capture and
bist alike, and the flat run across the hierarchy with +3.9 ps. Both are
one path, read here on the runs/15 databases (sign-off's report, and a
flat session of the own check with ``report_checks``), from the pixel input
``pix2_tvalid`` to ``u_stream2/u_pin_slice/skid_data_reg[57]/D``, the
skid buffer of stream 2's pin slice. The path lies wholly in the top, so no
Liberty arc of the partition is on it.

The input's 470 ps budget counts from the clock at a reference register,
the top register whose arrival is nearest the mean of the top's registers
(sign-off takes ``u_stream3/g_slice[0].u_slice/out_data_reg[26]``). The
path at SS, from sign-off's report:

=================================================  ==========
Item                                               ps
=================================================  ==========
clock at the reference register, late              494.8
input budget                                       470.0
wire, port to the register                         9.7
hold buffers ``hold2555``, ``hold2163``            52.3
input buffer ``input1763``                         29.3
AND3x4 ``_17705_``, the skid buffer's load enable  32.5
fanout buffers ``fanout36``, ``35``, ``34``        178.5
AO21 ``_17719_``, the skid buffer's input mux      31.0
arrival                                            1298.2
clock at the pin slice register, early, + 941      1358.8
uncertainty, setup time                            -28.0, -23.0
slack                                              +9.7
=================================================  ==========

The load enable drives the 65 skid buffer bits through three BUFx2 in
series (12, 12 and 16 loads each), which take more than half of the
path. The clock skew itself is small: the sign-off helper's mid-point
latency is 448.9 ps at the pin slice register against the top's mean of
460.0 ps, 11.1 ps early. The rest of the 77.0 ps between the late launch
and the early capture is the 5% derate on both full tree paths. The
reference path and the capture share the trunk up to
``clkbuf_spine_root`` (134.3 ps late, 114.5 ps early), but no
reconvergence credit is given for a port's reference pin, so about 20 ps of
that is pessimism on the common trunk.

The flat run has the same cells, wires and capture clock. Its reference
register is nearest the mean over every register of the hierarchy, the
partitions' included, and its late arrival is 500.5 ps, 5.7 ps later than
sign-off's. That is the whole difference between +9.7 and +3.9 ps.

Against runs/14 (+14.7 ps func, +12.0 ps capture; flat +4.7 ps). The
runs/14 databases sat in the same build folder and were replaced by
runs/15, so the runs/14 path itself can no longer be read. What was found
instead is why the flow leaves this path where sign-off puts it. The top's
routed ECO reads the constraints before the extracted parasitics, and its
global-route stage before it estimates them, so the constraints' reference
register is picked from clock arrivals without wires. In the ECO that is
``u_alarm/held_reg[124]``, 483.9 ps late with the parasitics loaded,
11 ps before sign-off's reference. The ECO therefore saw this path at
+20.3 ps (``Timing routed, before the ECO SS: setup worst 20.3 ps``),
above its 5 ps margin, and left it. A session on the same routed database
gives:

=====================================================  ===================  ===========
``5_route.odb``, flow constraints, SS                  reference register   path slack
=====================================================  ===================  ===========
constraints read before the parasitics (as the ECO)    ``u_alarm/...``      +20.3 ps
parasitics read first (as the finishing stage)         ``u_stream3/...``    +9.1 ps
=====================================================  ===================  ===========

The finishing stage reads the parasitics first and reports +9.4 ps on the
final database, sign-off +9.7 ps. So the top's port paths are repaired
against a reference that is about 11 ps earlier than sign-off's, with 5 to
10 ps of margin, and their sign-off slack is whatever the placement leaves
above that. runs/15 rebuilt the top from its grid stage, with new placement,
tree and repair, and the flat figure moved by 0.8 ps while sign-off's moved
by 5 ps. This is a fault of the flow's stage scripts, not of the design,
and it is not changed in this release.

One trial was made outside make, on a copy of the runs/15 routed top: its
ECO stage with the constraints read after the parasitics and a setup
margin of 30 ps. Before repair it read this path at +9.1 ps, as sign-off
does. Repair resized three cells (one larger, two to a faster threshold
voltage) and hold repair added 11 buffers. The finishing stage then read
+36.1 ps setup at SS, where the worst paths are now those from ``rst_n``
to the pixel ready ports and from ``bist_en`` to the state memory's write
data, and +6.7 ps hold at FF. Sign-off was not run on
that database. A next pass would:

- read the constraints after the parasitics in the top's global-route and
  ECO stages, so that repair and sign-off take the same reference register;
- repair setup at the top's global route and ECO with a margin of the
  partition's size (45 ps at its routing), since the top closes at +5 to
  +10 ps in its own view;
- let that repair rebuild the load enable's fanout as a tree of larger
  buffers, which would give back most of its 178.5 ps;
- check at FF whether the two hold buffers (52.3 ps) are still needed
  once hold repair takes sign-off's reference register; this was not
  looked at here.

Still open
----------

- The release is not signed off. The top's ``lvs`` item stays open on the
  wells row (``tool:``), with ``make check-well-taps`` standing in, and
  scan wiring misses its target at 4.37% (pending row).
- The top's setup margin is thin (+9.7 ps in sign-off, +3.9 ps flat), for
  the flow fault described above.
- Scan capture pulses neither ``ring_clk`` nor ``tck`` (the TAP is held in
  reset), and 54 of the top's 87 output bits keep one value over its four
  patterns.
- The well-tap check finds taps by their cell names, not by their layers.
- The lock check ran only outside the release run (``signoff lock`` at the
  same commit).
