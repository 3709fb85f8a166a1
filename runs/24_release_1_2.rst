24 Release 1.2
==============

Release 1.2 is the commit ``ff7e523`` ("Run record 23: which bench runs
each sign-off of the run used"). It was made by one ``make signoff
SIGNOFF_JOBS=4 THREADS=4 ROUTE_THREADS=8``, the thread counts of runs/20
and runs/23, in a fresh clone of that commit beside the locked files,
whose ``build/`` was a link to a new, empty folder. Nothing was stopped or
run again by hand, and ``--record`` was not used, so the command's lock
and record checks ran in the run and held every main figure to
``runs/signoff.csv`` as runs/23 left it.

The commit differs from the commit that runs/23 built (``09df71a``) in the
sign-off configuration's capture-mode crossing entry, the top bench's
test-mode and second memory-fault runs, and run records. The flow's inputs
are the same, and the run rebuilt runs/23's databases byte for byte: the
partition's ``5_route.odb`` and ``6_final.odb``, its three timing views,
and the top's ``5_route.odb``, ``6_final.odb``, DEF and netlist are equal
to runs/23's. The SPEF files differ only in their ``*DATE`` line, and the
GDS files, of equal size, in 1,088 bytes (partition), which we did not
decode further. Every figure below therefore equals runs/23's, and the
release is the figures of runs/23 with the fix of its one failure.

Steps
-----

Start and end of each step, from the birth and last write of its log or
output (UTC, 29 December). Beside the run, on the cores it left, the
channel disarm ECO was developed on runs/23's databases (up to two
OpenROAD sessions of 4 threads, and sign-off runs with ``-j 4``) and the
top bench's new checks were simulated (``-j 3``), so the stages ran
slower than in runs/23; thread counts and results are not affected.

=================================================  ========  ========  ========
Step                                               start     end       minutes
=================================================  ========  ========  ========
both syntheses, side by side                       03:02:34  03:03:06  0.5
partition floorplan, grid, placement, clock tree   03:03:06  03:08:45  5.7
partition detailed routing (8 threads)             03:08:45  04:09:59  61.2
partition extraction, ECO and its routing          04:10:00  04:51:13  41.2
partition finishing, GDS, three timing views       04:51:13  04:54:00  2.8
partition sign-off (``-j 4``)                      04:54:01  05:14:50  20.8
partition memory-test run (``power,ir,lvs``)       04:54:01  05:01:41  7.7
top floorplan to global routing                    04:54:00  05:16:23  22.4
top detailed routing (8 threads)                   05:16:23  05:56:15  39.9
top extraction, ECO and its routing                05:56:17  06:22:25  26.1
top finishing and GDS                              06:22:26  06:28:31  6.1
top sign-off (``-j 8``)                            06:28:33  06:55:33  27.0
top memory-test run (``power,ir``)                 06:28:33  06:39:54  11.4
own checks, production test included               06:28:33  07:31:21  62.8
``make signoff`` in all                            03:02:34  07:31:21  268.8
=================================================  ========  ========  ========

``make signoff`` exited with status 2: the four sign-off runs returned 0,
and the own checks failed on scan wiring alone. In the same clone and on
the run's databases, ``make check-tap-sim`` ran beside the run (06:51:56
to 07:13:02), and after it ``make handoff`` (07:45:30 to 07:46:35),
``make doc-pictures``, ``make doc-chains`` and ``make checks-selftest``
(started at 07:45:30). The self-tests' result was never read: the machine
was replaced before it ended, with the clone and its build folder, so this
release has no self-test figure of its own.

Verdicts
--------

==========================  ==============================================
Run                         Verdict
==========================  ==============================================
``pfd_part``                SIGNOFF PASS, 29 passed
``pfd_part_bist``           PARTIAL by design (``--only power,ir,lvs``):
                            3 of 3 passed
``pfd_top``                 SIGNOFF OPEN, 30 passed, open ``lvs`` (wells)
``pfd_top_bist``            PARTIAL by design (``--only power,ir``): 2 of 2
                            passed
own checks                  all pass but scan wiring (4.43% against 3%)
check self-tests            not known (result lost with the machine)
==========================  ==============================================

The lock check passed at both levels (3 of 3), and so did the record
check, 15 of 15 items for the partition and 16 of 16 for the top, every
figure within its tolerance of runs/23's rows. The top's crossings passed
15 of 15 with the capture-mode entry of ``37a072d``, and its ``levels``
check passed on the partition's PASS. The one open item is the command's
well check::

  OPEN  lvs          6 of 7 items passed
          fail wells: 1536 n-wells reach no tap (fill every row): 329.751,176.58 um, ...

It is the ``tool:`` row of ``signoff/pending``, with ``make
check-well-taps`` standing in: 487 of 487 n-wells of the partition's GDS
and 3,210 of 3,210 of the merged top's are tapped.

Targets
-------

==========================================  ===========================  ===========================
Target                                      Release 1.1 (runs/20)        Release 1.2 (this run)
==========================================  ===========================  ===========================
partition verdict, setup, hold at FF        PASS, +42.5, +8.6 ps         PASS, +42.5, +8.5 ps
top setup at SS (func, capture, bist)       +40.3 ps (target +30)        +47.3 ps
top hold at FF (func, capture, bist)        +12.0 ps                     +11.8 ps
top shift hold (worst corner)               +11.6 ps (FF)                +10.9 ps (SS)
flat setup at SS (func, capture, bist)      +31.0 ps (target +25)        +38.9 ps
flat hold at FF (every mode; shift)         +8.6 ps; +9.0 ps             +8.5 ps; +8.8 ps
cells, partition (synthesized, routed)      20,280, 24,213, 3,368 um2    18,954, 22,739, 3,221 um2
cells, top (synthesized, routed)            14,645, 18,474, 2,702 um2    14,765, 18,690, 2,721 um2
SLVT share (partition, top, hierarchy)      2.00, 1.44, 1.91%            1.64, 1.13, 1.55%
hold buffers (partition, top, hierarchy)    2.38, 2.97, 2.48%            2.53, 3.07, 2.62%
partition utilization                       53.9% (57.6% final)          53.2% (56.8% final)
clk skew, flat, SS, TT, FF                  49.4, 47.9, 46.4 ps          43.4, 40.4, 39.1 ps
scan chains                                 436-437, 48 latches          437 each, 48 latches
scan wiring (hierarchy)                     4.33%, not met               4.43%, not met
IR drop all-channel, top VDD, VSS           1.170, 1.198%                1.169, 1.197%
IR drop memory test, top VDD, VSS           1.178, 1.207%                1.181, 1.210%
IR drop all-channel, partition VDD, VSS     0.224, 0.180%                0.186, 0.182%
power all-channel (partition, top)          55.77, 247.18 mW             55.73, 246.98 mW
wells (own check)                           487 and 3,210 tapped         487 and 3,210 tapped
March C- from the TAP                       39 of 39 macros              39 of 39 macros
bench mutants (partition; top)              100, 85%; 96.7, 80%          100, 85%; 93.3, 80%
DRC                                         0 at both levels             0 at both levels
==========================================  ===========================  ===========================

Every timing target of Release 1.1 is held. The figures that moved the
wrong way since Release 1.1, each within its limit, are those of runs/23:
the top's worst hold, its FF hold, the flat hold, the hold-buffer area and
scan wiring.

Worst paths
-----------

- Partition setup, +42.5 ps at SS: ``bist_en_q_reg/QN`` to
  ``u_update/u_region/u_region_ram/u_macro/wd_in[50]``.
- Partition hold, +8.5 ps at FF: ``g_context[24].word_reg[17]/QN`` to
  ``g_context[13].word_reg[14]/SI`` in ``u_update/u_channel_state``.
- Top setup, +47.3 ps at SS: ``u_rst_sync/stage_reg[1]/QN`` to
  ``pix0_tready``; the worst register path is
  ``u_event_log/slot_valid_reg[1]/QN`` to ``write_data_reg[13]/D`` at
  +47.8 ps.
- Top hold, +10.9 ps at SS in shift on ``scan_in[34]`` to
  ``u_stream0/drop_count_reg[31]/SI``; at FF +11.8 ps on ``pix1_tdata[9]``
  to ``u_stream1/u_pin_slice/skid_data_reg[9]/D``.
- Flat setup +38.9 ps at SS, flat hold +8.5 ps at FF and +8.8 ps in shift.

Production test
---------------

``make checks`` in the run (ATPG 536.7 s, peak 1,054 MB, 4 threads)::

  PASS stuck-at u_part0: test coverage 98.66% against 98.0%
  PASS stuck-at top: test coverage 98.53% against 98.0%
  PASS stuck-at chip: test coverage 98.64% against 98.0%
  PASS transition on clk, chip: test coverage 85.84% with chain-test credit against 85.0% (73.61% without)
  PASS planted faults: 1260 detected draws, 50 RE/TI draws, 0 not confirmed, 0 clean runs failing, seed 20261228, 234 s

===============================================  ==========================
Figure                                           Release 1.2 (this run)
===============================================  ==========================
stuck-at test coverage, chip                     98.64%
stuck-at, each partition copy                    98.66%
stuck-at, top's own logic                        98.53%
transition test coverage on ``clk``, chip        85.84%
transition, without chain-test credit            73.61%
patterns (stuck clk, stuck ring, trans. clk,     10,028, 148, 11,373, 254
trans. ring)
planted faults confirmed                         1,310 of 1,310
===============================================  ==========================

Every pattern of the seven sets passed in the gate simulation. ``make
check-tap-sim``::

  PASS tap simulation: 6799 vectors, 6799 of 6799 strobes, 0 mismatches

The memory-test credits keep the assumptions of runs/22: a fault-free
engine, macro model and status path, each credit local to its wrapper.

Hand-off
--------

``make handoff`` wrote 33 files, the 26 views of both levels and the seven
pattern sets, and exited 0. Its ``manifest.txt`` (size, sha256, file)::

    48553872  32e77ff286eef718cdf0fa76b3cfdf7b2cda44f012d42656ccb0ed9a6a3b369c  pfd_part/pfd_part.gds
       67815  8ab456823d1aa52bf632ea8cc44498544b17dc64371f2ebb9e8ad58421ba20d1  pfd_part/pfd_part.lef
     2991719  b7c106ec04cb61fb0f156c9ccb11bb3bf4d7804e8e66d17d4ae826d7af286635  pfd_part/pfd_part.v
      204982  0ec5f221c7d98e733db8222cd94db0a6ab1a30dab50b554fa0115aee6c71a5be  pfd_part/pfd_part_SS.lib
    43597394  44ac8673f0a38294bfa718f9aa86a75e925a35ad20d8e21ecad35e83e0db5809  pfd_part/pfd_part_SS.spef
      204651  2eef6c4725c301d506564fc89dbe4f4c30016474dbd54893aeca193af2957634  pfd_part/pfd_part_TT.lib
    43597394  44ac8673f0a38294bfa718f9aa86a75e925a35ad20d8e21ecad35e83e0db5809  pfd_part/pfd_part_TT.spef
      204478  0a90f841f5897bb87af1ceefda3ac9fc97e31fd287e486c433338201ba058d26  pfd_part/pfd_part_FF.lib
    43597394  44ac8673f0a38294bfa718f9aa86a75e925a35ad20d8e21ecad35e83e0db5809  pfd_part/pfd_part_FF.spef
        1908  3b51de9885dabfaa2a5a99b16ba56ffcaaa544cbfc348988323fb973cbb5f033  pfd_part/pfd_part.func.sdc
        1942  aa9a5680490e54ec485ccac032b7bf7906b34ce4585622e5752292aa255aa0fe  pfd_part/pfd_part.shift.sdc
        1911  6662ea7c2be50f0a8608d68a74195058dc54a09fc9cc87fe95d47bbbb544242e  pfd_part/pfd_part.capture.sdc
        1908  2e70e545a20d4bde323f88c01db7ea8224de3ea35eb695a4900d303368ec2084  pfd_part/pfd_part.bist.sdc
   132687312  e9d2f77f11b6211afbd41486db6aa5e12e2c7b09e157a8588925833c367443d8  pfd_top/pfd_top.gds
       78353  3e46dbc8f66882d50f609f76d37396fac1a7a50a75f647ebfbd7750f8894686a  pfd_top/pfd_top.lef
     2168288  0775a91c91a712706e26ede78f04318e97fc841035fcc87542fc98a165b63f29  pfd_top/pfd_top.v
      297946  726ec19cecf7ed536f5e1a0d8817c949bb1a0d3c6c741bd27dc6222d114d8eec  pfd_top/pfd_top_SS.lib
    44086355  08f30175ffcc397df39bc49abe51178bcd6042bb46eb8f095faca0cb853eba77  pfd_top/pfd_top_SS.spef
      297619  e2063cc6939d19b368236c96331a1b6bb20d4a11ce2a55572e960debd0025d1c  pfd_top/pfd_top_TT.lib
    44086355  08f30175ffcc397df39bc49abe51178bcd6042bb46eb8f095faca0cb853eba77  pfd_top/pfd_top_TT.spef
      297466  f42fd9458196468f0fca198d1fad3c447008faab33e2e27e58bf1f8df9cce795  pfd_top/pfd_top_FF.lib
    44086355  08f30175ffcc397df39bc49abe51178bcd6042bb46eb8f095faca0cb853eba77  pfd_top/pfd_top_FF.spef
        5213  83924aa777278b17f1a6e5f82ffb96cf77c391362ba65a2bae147ef7c827af02  pfd_top/pfd_top.func.sdc
        5106  77538387dc7986aead43891baaf2dd56fb98004d3ff4ec5d16c828ce8c30e27d  pfd_top/pfd_top.shift.sdc
        5219  df8114038cf620af08ab8f2ee64ccd5f4427b53fab49a3bd384bd29f9af0b101  pfd_top/pfd_top.capture.sdc
        5212  fdd0235a807135734731fb612a1ce603c7987c61ede4babb85e43c32336d4ea7  pfd_top/pfd_top.bist.sdc
      629322  1346f046a2b7b2319b6bf760d2391ef97cbb863d8e48f8923b7ef26fc4ac85fe  patterns/tap.stil
     1015501  a4cc971bf56a6ac6acdc0640bffcd92aba6298bab8e1d712e4660ffc817f12f6  patterns/flush.stil
   369151872  ea895bf1e7dd9b5675261f657ac7a76aa273d68daa669cfab7d0241e2d481e14  patterns/stuck_clk.stil
     6359839  abf26fd0a3bdb72633dd70acedfc74cef97681c278d6b97ee124ce3951b3904c  patterns/stuck_ring.stil
   420736606  ee33bb7b14d905a3bb916f9fdc6424a4a9ba73480150d641279b6bf7d79916cb  patterns/trans_clk.stil
    10238867  4c2df3abbb1b98dc2237b2c3316aa40ed5e981a48b34bd02ce0eee035e5529c4  patterns/trans_ring.stil
       33059  29685a45368f0628ea331ca7717fc4c72bff8553e77b5bfc100869f9f3a5617f  patterns/memtest.stil

Against runs/23's hand-off, only the two GDS files and the six SPEF files
differ: the SPEF files in their ``*DATE`` line, the GDS files in bytes that
we did not decode. The files are not committed. ``make doc-chains``
wrote the same chain table as runs/23. ``make doc-pictures`` wrote both
README pictures from this run's databases; they are committed.

Surviving mutants
-----------------

The six survivors of runs/23 each got a better test or an argument that
no port of the top can show them. The release run used the bench of
``ff7e523``, which leaves the six. The bench change for number 25 and the
two rules it checks were never committed, although this record first said
that they landed after the release; the test was written again in runs/27.
The change was shown with ``signoff run signoff/pfd_top.toml -j 4 --only
lock,design,bench,mutants,gatesim,coverage`` on this run's netlists
(07:03:42 to 07:11:37): all six groups passed, gatesim 22 of 22, mutants
29 of 30 (96.7%) and 16 of 20 (80%), RTL simulation 4.71 s.

=================  ===============================================================================
Number             Outcome
=================  ===============================================================================
25                 Caught. ``+test=testmode`` now ends with region reads of ``u_part2`` during which
                   ``test_mode`` is raised around one ``clk`` edge. A read whose memory access falls
                   on that edge returns the observe register, for entry 69 (channel 8, region 5,
                   address bit 3 low) 0x115; the mutant returns 0x135 (``BENCH FAIL ... reads
                   00000135, expected 00000000 or 00000115`` on a copy of the RTL with the mutant).
                   The edge is swept, because the request control point's value is not defined.
11, 92, 98, 104    No port can show them. Each acts only after a slot write of the record FIFO,
                   which needs a third record while the first still waits in the alarm unit's input
                   register. A partition pushes records at least 17 cycles apart and any three at
                   least 64 cycles apart, while the alarm unit empties a full input register within
                   about 32 cycles (at most 5 for the step in progress, 4 for one host access, after
                   which a record always goes first, and 18 for three other partitions' records).
                   Ring accesses come about 40 cycles apart, and the 128-cycle sweep follows only a
                   reset or memory test that also clears the FIFOs. At the top the FIFO therefore
                   never holds more than one record, and its slot counter and pointers stay 0. A
                   probe in a scratch copy of the FIFO saw no slot write over all 11 runs and over a
                   stress run of back-to-back first-and-last tiles on 32 channels a stream with the
                   ring busy on threshold accesses, and mutants 11 and 104 applied to all four FIFOs
                   passed that stress run. Only the partition's own bench, which is locked, reaches
                   them.
93                 No port can show it, because the fixed March C- lengths make the term redundant.
                   ``part_start`` and ``top_start`` pulse in the same cycle; the partition engine
                   starts one cycle later and reports done through one more register, so
                   ``&top_done_seen`` is 1 two cycles before ``&part_done_seen`` in every test (a
                   probe saw the top's engines done at cycle 15,282 and the partitions at 15,284).
                   The top's engines have no reset of their own, and neither ``trst_n`` nor
                   ``test_mode`` changes their start or length.
=================  ===============================================================================

The arguments rest on reading the RTL and on the probes named; they are not
proofs, and the command's own proof did not settle these mutants either.

Not done, and still open
------------------------

- The top's well check reports 1,536 n-wells inside the partitions; it
  stays a ``tool:`` row, with ``make check-well-taps`` standing in.
- Scan wiring misses its target at 4.43% across the hierarchy (partition
  3.88%, top 6.18%).
- The SE pins and the scan enable tree stay the main limit of the
  transition figure; launch from the shift edge was not attempted.
- The memory-test credits keep their stated assumptions.
