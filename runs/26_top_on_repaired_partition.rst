26 Top on the repaired partition
================================

The top was laid out on the partition of runs/25 and both levels were
signed off again. The run is ``make signoff SIGNOFF_JOBS=4 THREADS=4
ROUTE_THREADS=8 SIGNOFF_FLAGS=--record`` at ``02fd6a4``, whose flow and
design files are those of ``439c0c9``, started at 20:50:02 (UTC, 30
December) in the development build folder of runs/25. Make compares the
content of each stage's inputs, so it kept every stage that the runs/25
run had finished (the partition to its GDS and timing views, the top to
its detailed routing and extraction) and began at the top's ECO. The
databases were therefore not rebuilt from an empty folder in this run.

The commit that records the run changes documents, run records,
``signoff/pending`` and the comment above the partition ECO's repair
commands, which stated a setup target that the partition does not meet.
Make compares whole files, so in a checkout of that commit it redoes the
partition from its ECO; the commands are the same.

Steps
-----

Start and end of each step, from the birth and last write of its log or
report. The partition's sign-off runs repeat those of runs/25 on the same
databases. ``make check-tap-sim`` ran beside the own checks.

=================================================  ========  ========
Step                                               Start     End
=================================================  ========  ========
top ECO and its routing (8 threads)                20:50:05  21:48:15
top finishing and GDS                              21:48:38  21:57:50
partition sign-off (``-j 4``)                      20:50:05  21:24:05
partition memory-test run (``power,ir,lvs``)       20:50:05  21:00:43
top sign-off (``-j 8``)                            21:57:54  22:43:20
top memory-test run (``power,ir``)                 21:57:55  22:14:18
own checks, production test included               21:57:55  23:41:18
``make check-tap-sim``                             22:52:45  23:21:39
=================================================  ========  ========

The top's ECO
-------------

Before its ECO the routed top read +14.4 ps of setup at SS on
``u_alarm/last_grant_reg[1]`` to ``u_alarm/record_reg[8]``. runs/25 read
the same path at global routing and put the loss on the clock tree. On
the routed and extracted top (own ``report_checks`` at SS) the launch and
capture clocks arrive at 502.7 and 414.0 ps, of which 19.3 ps come back
as common-path pessimism, so the tree and the 5% derate on its branches
below the spine root cost about 69 ps, as on Release 1.2's top. What
changed is the data path: two ``OR3x1`` cells of the record multiplexer
drive long wires, and the cells behind them see 221 and 230 ps of slew::

  Startpoint: u_alarm/last_grant_reg[1]
  Endpoint: u_alarm/record_reg[8]
     1   22.4  221.1  106.4 1147.2 v _22038_/Y (OR3x1_ASAP7_75t_L)
               241.1   36.6 1183.8 v _22039_/B (OA211x2_ASAP7_75t_L)
     1    1.1   28.6  103.3 1287.1 v _22039_/Y (OA211x2_ASAP7_75t_L)
                              14.4   slack (MET)

The ECO's slew repair buffers such nets (11 nets, among them
``_22157_/B`` at 321.9 ps against the 320 ps limit), gives each tie load
its own tie cell (34 ``TIELO``, 81 ``TIEHI``), and its setup repair then
found 8 endpoints under its 45 ps margin, the worst at +41.5 ps, and
ended at +47.6 ps with two Vt swaps. Hold repair added 126 buffers. The
stage changed 254 cells, routed 2,704 nets again in 51 minutes with no
violation, and changed the wires of 1,860 nets.

Finishing reads the top with the flow's own constraints, which leave
the memory-test enable free::

  Timing routed and extracted SS: setup worst 25.1 ps, TNS 0.0 ps; hold worst 8.9 ps, TNS 0.0 ps
  Timing routed and extracted FF: setup worst 214.1 ps, TNS 0.0 ps; hold worst 11.8 ps, TNS 0.0 ps

The 25.1 ps are ``u_bist_ctrl/bist_en_reg`` to the state SRAM's inputs
through the wrapper's multiplexer (+63.5 ps before the ECO). Hold repair
put a 49 ps buffer (``hold3420``) on the register's output, where every
hold endpoint behind it shares it, and ``repair_timing -hold`` keeps no
setup margin unless it is given one. Every mode's constraints hold
``bist_en_reg`` by case analysis, since it changes only when a memory
test starts or ends, so no sign-off mode times these paths. Sign-off's
worst setup in func, capture and bist is the alarm path above, at
+46.3 ps.

We tried hold repair with ``-setup_margin 45`` on the same routed top:
the ECO's own view then read +47.6 ps after hold repair, with the same
126 buffers and none on ``bist_en_reg``. Its routing was ended by the
kernel's out-of-memory killer beside the sign-off runs, and it was not
run again, because the path it mends is not timed at sign-off and the
layout above meets both setup targets. The ECO script is unchanged.

Verdicts
--------

==========================  ==============================================
Run                         Verdict
==========================  ==============================================
``pfd_part``                SIGNOFF PASS, 28 passed (record written)
``pfd_part_bist``           PARTIAL by design (``--only power,ir,lvs``):
                            3 of 3 passed
``pfd_top``                 SIGNOFF OPEN, 29 passed, open ``lvs`` (wells),
                            record written
``pfd_top_bist``            PARTIAL by design (``--only power,ir``): 2 of 2
                            passed
own checks                  all pass but scan wiring (4.49% against 3%)
``make check-tap-sim``      6,799 of 6,799 strobes, no mismatch
check self-tests            25 of 25 saw their check fail on the bad input
                            (00:34:42 to 01:58:32)
==========================  ==============================================

With ``--record`` the record check wrote the figures to
``runs/signoff.csv`` instead of comparing them, so it is not applicable
in both full runs, and the top counts 29 passed against Release 1.2's
30. The top's ``levels`` check passed on the partition's PASS. The
command's well check was tried again and reports 1,532 n-wells (Release
1.2: 1,536)::

  OPEN  lvs          6 of 7 items passed, 957 s
          fail wells: 1532 n-wells reach no tap (fill every row): 329.751,176.58 um, 329.751,174.96 um, ...

It stays the ``tool:`` row of ``signoff/pending``. ``make
check-well-taps`` stands in and finds 487 of 487 n-wells of the
partition's GDS and 3,210 of 3,210 of the merged top's tapped.

Targets
-------

==========================================  ===========================  ===========================
Target                                      Release 1.2 (runs/24)        this run
==========================================  ===========================  ===========================
partition verdict, setup at SS, hold at FF  PASS, +42.5, +8.5 ps         PASS, +26.4, +7.9 ps
top setup at SS (func, capture, bist)       +47.3 ps (target +30)        +46.3 ps
top hold at FF (func, capture, bist)        +11.8 ps                     +11.8 ps
top shift hold (worst corner)               +10.9 ps (SS)                +9.5 ps (SS)
flat setup at SS (func, capture, bist)      +38.9 ps (target +25)        +41.7 ps
flat hold at FF (every mode; shift)         +8.5 ps; +8.8 ps             +7.9 ps; shift +8.0 ps
cells, partition (synthesized, routed)      18,954, 22,739, 3,221 um2    18,798, 22,659, 3,224 um2
cells, top (synthesized, routed)            14,765, 18,690, 2,721 um2    14,765, 18,680, 2,720 um2
SLVT share (partition, top, hierarchy)      1.64, 1.13, 1.55%            3.64, 1.07, 3.20%
hold buffers (partition, top, hierarchy)    2.53, 3.07, 2.62%            2.60, 3.06, 2.68%
partition utilization                       53.2% (56.8% final)          53.1% (56.8% final)
clk skew, flat, SS, TT, FF                  43.4, 40.4, 39.1 ps          47.5, 39.9, 38.1 ps
clk skew, sign-off's figure for the top     83.5 ps                      78.8 ps
scan chains                                 437 each, 48 latches         437 each, 48 latches
scan wiring (hierarchy)                     4.43%, not met               4.49%, not met
IR drop all-channel, top VDD, VSS           1.169, 1.197%                1.169, 1.197%
IR drop memory test, top VDD, VSS           1.181, 1.210%                1.181, 1.210%
IR drop all-channel, partition VDD, VSS     0.186, 0.182%                0.246, 0.214%
IR drop memory test, partition VDD, VSS     0.190, 0.186%                0.252, 0.218%
power all-channel (partition, top)          55.73, 246.98 mW             55.73, 246.97 mW
power memory test (partition, top)          --                           56.31, 249.45 mW
wells (own check)                           487 and 3,210 tapped         487 and 3,210 tapped
March C- from the TAP                       39 of 39 macros              39 of 39 macros
bench mutants (partition; top)              100, 85%; 93.3, 80%          100, 85%; 93.3, 80%
DRC                                         0 at both levels             0 at both levels
==========================================  ===========================  ===========================

Both setup targets are held. The partition's setup is 16.1 ps lower
than in Release 1.2 on the ``res_ready`` paths of runs/25; it has no
target of its own beyond sign-off, and in flat timing, where those paths
start at the alarm unit's registers instead of at a budget, the
hierarchy reads +41.7 ps. Figures that moved the wrong way, each within
its limit: the partition's SLVT share (3.64% against 1.64%, from the Vt
swaps of its setup repair), the top's shift hold (+9.5 against +10.9 ps),
the flat hold (+7.9 against +8.5 ps, inside the partition), the flat skew
at SS (47.5 against 43.4 ps), the hold-buffer area (2.68% against
2.62%), the partition's IR drop (0.246% against 0.186% of its 0.5%) and
scan wiring (4.49% against 4.43%, partition 3.94%, top 6.24%).

Worst paths
-----------

From sign-off's slack items and the flat check:

- Partition setup, +26.4 ps at SS: ``res_ready`` to
  ``u_record_fifo/slot_data_reg[73]/D``.
- Partition hold, +7.9 ps at FF: ``g_context[1].word_reg[19]/QN`` to
  ``g_context[4].word_reg[19]/SI`` in ``u_update/u_channel_state``.
- Top setup, +46.3 ps at SS: ``u_alarm/last_grant_reg[1]/QN`` to
  ``u_alarm/record_reg[12]/D``; the worst output is ``pix0_tready`` from
  ``u_rst_sync/stage_reg[1]`` at +49.9 ps.
- Top hold, +9.5 ps at SS in shift on ``scan_in[28]`` to
  ``u_stream3/g_slice[1].u_slice/skid_data_reg[35]/SI``; at FF +11.8 ps on
  ``u_alarm/channel_reg[4]`` to ``u_state_ram/u_macro/addr_in[4]``.

Production test
---------------

``make checks`` in the run (ATPG 1,399.7 s with 4 threads)::

  PASS stuck-at u_part0: test coverage 98.63% against 98.0%
  PASS stuck-at top: test coverage 98.57% against 98.0%
  PASS stuck-at chip: test coverage 98.62% against 98.0%
  PASS transition on clk, chip: test coverage 85.82% with chain-test credit against 85.0% (73.53% without)
  PASS planted faults: 1260 detected draws, 50 RE/TI draws, 0 not confirmed, 0 clean runs failing, seed 20261228, 409 s

===============================================  ===================  ==========================
Figure                                           Release 1.2          this run
===============================================  ===================  ==========================
stuck-at test coverage, chip                     98.64%               98.62%
stuck-at, each partition copy                    98.66%               98.63%
stuck-at, top's own logic                        98.53%               98.57%
transition test coverage on ``clk``, chip        85.84%               85.82%
transition, without chain-test credit            73.61%               73.53%
patterns (stuck clk, stuck ring, trans. clk,     10,028, 148,         9,981, 144, 11,163, 273
trans. ring)                                     11,373, 254
planted faults confirmed                         1,310 of 1,310       1,310 of 1,310
===============================================  ===================  ==========================

Every pattern of the seven sets passed in the gate simulation. ``make
check-tap-sim``::

  PASS tap simulation: 6799 vectors, 6799 of 6799 strobes, 0 mismatches

Hand-off
--------

``make handoff`` on the run's databases (00:34:42 to 00:37:23, 31
December) wrote 33 files, the 26 views of both levels and the seven
pattern sets, and exited 0. ``make doc-pictures`` wrote the README's two
pictures, and ``make doc-chains`` the chain table, which is unchanged.
Its ``manifest.txt`` (size, sha256, file)::

      48348618  ce82e4c0afbc146d5927f69b3a78b7136e79f8c93930da4555ec218b184f102a  pfd_part/pfd_part.gds
         67815  8ab456823d1aa52bf632ea8cc44498544b17dc64371f2ebb9e8ad58421ba20d1  pfd_part/pfd_part.lef
       2983273  dd5f06579e9bda3f91d7eb8cffa81cb731b1961beadf232848d5a1e20ac63281  pfd_part/pfd_part.v
        204945  e4cd118fbaa76aef47805514794e3f8427116b459b078878e009adeef0fb3cbf  pfd_part/pfd_part_SS.lib
      43193133  49f8fee9f36ed71b13be4030e5c3871f1685867a400e602bf63c36fd72ed6eaa  pfd_part/pfd_part_SS.spef
        204673  958bf399b0ec39b9bb87664892ed1351ed8b4307259549c056fc0698bd8162ee  pfd_part/pfd_part_TT.lib
      43193133  49f8fee9f36ed71b13be4030e5c3871f1685867a400e602bf63c36fd72ed6eaa  pfd_part/pfd_part_TT.spef
        204501  1b4dbd9e993314a1f10daf3c9c869b139edc82c593da6d3461e29ee7303f5970  pfd_part/pfd_part_FF.lib
      43193133  49f8fee9f36ed71b13be4030e5c3871f1685867a400e602bf63c36fd72ed6eaa  pfd_part/pfd_part_FF.spef
          1908  3b51de9885dabfaa2a5a99b16ba56ffcaaa544cbfc348988323fb973cbb5f033  pfd_part/pfd_part.func.sdc
          1942  aa9a5680490e54ec485ccac032b7bf7906b34ce4585622e5752292aa255aa0fe  pfd_part/pfd_part.shift.sdc
          1911  6662ea7c2be50f0a8608d68a74195058dc54a09fc9cc87fe95d47bbbb544242e  pfd_part/pfd_part.capture.sdc
          1908  2e70e545a20d4bde323f88c01db7ea8224de3ea35eb695a4900d303368ec2084  pfd_part/pfd_part.bist.sdc
     132502502  ae2ed45684df7153ce877dd9c0558312c8a07a6b5835626e4fd02035c7234eee  pfd_top/pfd_top.gds
         78353  3e46dbc8f66882d50f609f76d37396fac1a7a50a75f647ebfbd7750f8894686a  pfd_top/pfd_top.lef
       2167217  2c6d401e440c6518de1f5458abbd28c45e7f74f5ee22fbf8efb956d17b1af6ae  pfd_top/pfd_top.v
        297919  ddf4c1baa30f77c4bd3e4f595cb0fe3004598de185539cfc4f5eb9f11e10417a  pfd_top/pfd_top_SS.lib
      44132826  877c5c19c7d614331854e261fa0f33fed0659e974041537c7c63176e41bda192  pfd_top/pfd_top_SS.spef
        297619  199fb2147c0c58c30cb2160782319acde8126ecf170f3a08a2b7746d8ee1e63d  pfd_top/pfd_top_TT.lib
      44132826  877c5c19c7d614331854e261fa0f33fed0659e974041537c7c63176e41bda192  pfd_top/pfd_top_TT.spef
        297477  77d781a8a0034cbf7772a58cc3892e961eff0a85ad4ee1d6d3ee9aec27017470  pfd_top/pfd_top_FF.lib
      44132826  877c5c19c7d614331854e261fa0f33fed0659e974041537c7c63176e41bda192  pfd_top/pfd_top_FF.spef
          5213  83924aa777278b17f1a6e5f82ffb96cf77c391362ba65a2bae147ef7c827af02  pfd_top/pfd_top.func.sdc
          5106  77538387dc7986aead43891baaf2dd56fb98004d3ff4ec5d16c828ce8c30e27d  pfd_top/pfd_top.shift.sdc
          5219  df8114038cf620af08ab8f2ee64ccd5f4427b53fab49a3bd384bd29f9af0b101  pfd_top/pfd_top.capture.sdc
          5212  fdd0235a807135734731fb612a1ce603c7987c61ede4babb85e43c32336d4ea7  pfd_top/pfd_top.bist.sdc
        629322  1346f046a2b7b2319b6bf760d2391ef97cbb863d8e48f8923b7ef26fc4ac85fe  patterns/tap.stil
       1015501  b62caaf589b578d5c0c37fa738d2522f9a6dab57d764880f94ddc8e18659cc9c  patterns/flush.stil
     367426004  776170a086dbc16d37f44ae243ad27863d7531ad3b41aa45ab2c271603d5fd2c  patterns/stuck_clk.stil
       6212943  494dcd476fc109c3999a442712e535ff86bb5603bad88aa5ed49efec3eb41354  patterns/stuck_ring.stil
     412984666  f127c26e8993e3ea5baafd2d82fc35d87c4be7e7ce85cc2c9d9af111f60294f2  patterns/trans_clk.stil
      10935597  a17d74a15f6d8a939009871ea02513094238b149545fb8aeb625d299b917cd6a  patterns/trans_ring.stil
         33059  29685a45368f0628ea331ca7717fc4c72bff8553e77b5bfc100869f9f3a5617f  patterns/memtest.stil

Not done
--------

- The databases were not rebuilt from an empty build folder. The
  partition's stages up to its routing are those of the ``9ed8b7b`` run
  of runs/25, and its ECO and finishing those of the ``439c0c9`` run;
  the top's stages up to its extraction are those of the ``439c0c9`` run.
- A checkout of the commit that records this run rebuilds the partition
  from its ECO (above); that rebuild has not been run.
- The flow's own view reads +25.1 ps on the memory-test enable's paths
  into the state SRAM, which no mode times (above).
