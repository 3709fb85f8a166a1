17 Setup margin: constraints after the parasitics
=================================================

Release 1.0 (runs/16) left the top with +9.7 ps of setup at SS and +3.9 ps
in flat timing. This is the development run of release 1.1: the flow is
changed at the cause found in runs/16, and both levels are rebuilt in a
development build, the partition from its clock tree and the top from
synthesis, at the thread counts of runs/16 (``THREADS=4``,
``ROUTE_THREADS=8``). The partition was rebuilt, signed off, and its
figures renewed in ``runs/signoff.csv`` with ``--record``. The top's
development build stopped at detailed routing with one DRC violation
(below), so the top has no new sign-off and this is not yet the whole
development run.

Cause
-----

Every port budget counts from the clock arrival of one reference register,
the register nearest the mean arrival, which ``at_mean_arrival`` picks when
the constraints are read. The top's global-route and ECO stages read them
before any parasitics, so the reference came from wire-less clock arrivals
(``u_alarm/held_reg[124]``), 11 ps earlier than sign-off's. The ECO then
saw the worst pixel input at +20.3 ps, above its 5 ps margin, and left it.
On the same routed database with the parasitics read first it read
+9.1 ps.

Changes
-------

- The clock tree, global-route and ECO stages of both levels read the
  constraints after the parasitics that they time with, and global route
  reads them again after each new estimate (finishing and the timing views
  already did). The top's timed stages log the register that each budget
  counts from.
- The ECO margins follow from the measured difference between the ECO's
  view and sign-off's (next section) and from the exploration run below.
- ``pfd_skid_slice`` loads its skid register whenever ``in_ready`` is high,
  which is exactly when the skid register is empty. Its load enable was
  ``in_valid & in_ready & ~advance``, so ``pix2_tvalid`` reached the 65
  enables of ``u_stream2/u_pin_slice`` through an AND3 and three BUFx2 in
  series (178.5 ps of the 333.4 ps data delay of the top's worst path in
  runs/16). It now fans out from a register. The top's bench passed 14 of
  14 on the changed RTL and the top's mutant score stayed at 96.7% and 80%
  (``signoff run --only bench,mutants``); the model is unchanged.
- Hold repair at the partition's clock tree and global route keeps 45 ps
  of setup (``repair_timing -hold -setup_margin 45``).
- The ECO's detailed routing also routes the nets of every cell within
  0.5 um of a changed cell, and recovers from DRT-1231 (below).

The ECO's view against sign-off's
---------------------------------

Release 1.0's final databases were timed the way the ECO now times a
routed database (both corners in one session, the flow's extraction, the
flow SDC read after it), and each endpoint's slack was set against
sign-off's for the same endpoint (``timing/MODE/CORNER/sta.tsv``). The
difference is ECO minus sign-off, so a negative figure is pessimism in the
ECO's view. Its SDC leaves ``test_mode`` and ``scan_en`` free where each
mode's SDC fixes them; the endpoints with the large differences were not
read one by one.

=========  ============================  ================  ================
Level      Endpoints                     setup at SS (ps)  hold at FF (ps)
=========  ============================  ================  ================
top        200 worst, func and capture   -0.3 to 0.0       0.0
top        200 worst, bist               -38.2 to 0.0      0.0
top        1,000 worst, every mode       -87.5 to 0.0      -1.4 to 0.0
partition  20 worst, every mode          -0.4 to 0.0       0.0 to +0.3
partition  1,000 worst, every mode       -42.8 to 0.0      0.0 to +0.3
=========  ============================  ================  ================

So, read in the same order, the ECO's view of a finished database is
sign-off's within 0.4 ps on the critical endpoints. The margins first set
from this (top 35 ps setup and 6 ps hold, the partition 42 and 8) missed
one more term, the routing of the nets that the ECO itself changes, which
it times on global-route estimates (exploration run below).

Runs
----

Four flow runs were made, named here by their build folders. Figures are
the flow's own worst slack at SS (setup) and FF (hold), in ps.

==================================  ==============  ==============  ==============  ==============
Stage                               partition,      partition,      top on          top,
                                    first           second          release 1.0's   development
                                    (dev11)         (dev11b)        partition       (dev11b)
                                                                    (topx)
==================================  ==============  ==============  ==============  ==============
after repair at global route        +14.3 / +7.2    +42.6 / +7.8    -39.0 / +1.6    -40.5 / +1.6
routed, before the ECO              +17.6 / -0.9    +33.5 / -1.2    +24.4 / -6.5    1 DRC, stop
ECO's own view after its repair     +37.8 / --      +43.9 / +8.8    +35.0 / +6.1    --
routed and extracted (finishing)    stopped         +42.5 / +8.6    +22.7 / +2.0    --
sign-off                            --              +42.5 / +8.6    +22.7 / +3.0    --
==================================  ==============  ==============  ==============  ==============

The top's global-route figure is the flow SDC's ``rst_n`` to
``pix*_tready`` paths, which only capture mode has at sign-off; routing
takes them from about -40 to +20 ps, as in runs/16.

**Partition, first.** With the constraints read after the parasitics, the
hold repair at global route put a 31 ps buffer (``hold3117``) on the
``res_ready`` port, ahead of the record queue's load enables that fan out
from it, where runs/16 had none. The queue's paths then read +15 ps at
global route (+62.6 ps for ``u_record_fifo/out_data_reg[40]`` on runs/16's
database), and the ECO, with a 42 ps margin, reached +37.8 ps in its view.
Its routing then stopped::

  [ERROR DRT-1231] Pin u_host_regs\/mem_req_reg/SE does not have access point

**Partition, second.** Hold repair at the clock tree and global route was
given ``-setup_margin 45``, the setup margin of global route, so that it
puts no delay where that would leave less setup. The port kept its input
buffer alone, the block read +42.6 ps after repair at global route, and
the ECO changed 13 cells and routed 279 nets (with the nets of the cells
within 0.5 um) without a stop. Sign-off: SIGNOFF PASS, 28 checks passed
(below).

**Top on release 1.0's partition** (exploration, outside make's build
folder, ``ROUTE_THREADS=6``). The ECO, then at 35 ps setup and 6 ps hold,
changed 44 cells, and its routing stopped with DRT-1231 on
``u_stream3\/tile_count_reg\[2\]/SI``; the retry then in the flow routed
the nets of every cell within 2 um again (1,328 nets) and finished clean
after 72 minutes. The finishing stage then read +22.7 ps setup and +2.0 ps
hold, 12.3 and 4.1 ps below what the ECO had repaired to. The two worst
setup paths were ``rst_n`` to ``pix3_tready`` and ``pix1_tready`` (capture
mode only), which pass through buffers that the ECO had added, and the
worst hold path ``scan_in[11]`` to ``u_alarm/threshold_reg[40]``. Sign-off
(``--only parasitics,slack``) read +22.7 ps and +3.0 ps. From this run the
top's ECO margins became 45 ps setup and 10 ps hold (the targets plus the
12.3 and 4.1 ps), and a DRT-1231 now only adds the nets of the cell that
the router names, so a retry routes a few nets rather than a thousand.

**Top, development** (``make top-final`` on the second partition, ECO
margins 45 and 10 ps). Placement to global route ran as on the exploration
top (after repair at global route -40.5 ps setup, +1.6 ps hold; the
partitions' registers 4.9 ps before to 4.7 ps after the top's mean at
global route). Detailed routing then took 79 minutes, spent its last
iterations on two and then one violation, and ended with::

  violation type: Metal Spacing
          srcs: net:VSS net:net1308
          bbox = (274.4280, 104.9990) - (274.4460, 105.0130) on Layer M3
  Route: 1 DRC violations after detailed routing

The stage fails on any violation, and make deleted ``5_route.odb``
(``.DELETE_ON_ERROR``), so the routed top was lost with the stop and the
ECO did not run. Hold repair with ``-setup_margin 45`` was also tried at
the top's clock tree and global route in a side build: the databases came
out the same as without it (905 and 23 hold buffers, the same worst
slacks), since no top hold repair there met a setup-critical path.

Worst pixel input path
----------------------

In runs/16 the top's worst path was ``pix2_tvalid`` to
``u_stream2/u_pin_slice/skid_data_reg[57]/D``. The reference register
(``clk counts from``) and slack at SS of the worst pixel input path, and of
that endpoint, as each stage saw them. The ECO's figure is its view of the
routed database before its own changes; "after" is the exploration top
(``topx``), whose partition views are release 1.0's.

========  ====================================  ==================================  ======  ======================
Run       Stage                                 Reference register (``clk``)        Worst   ``skid_data_reg[57]``
========  ====================================  ==================================  ======  ======================
runs/16   ECO (constraints before the SPEF)     ``u_alarm/held_reg[124]``           +20.3   +20.3
runs/16   ECO view, constraints after the SPEF  ``u_stream3/g_slice[0].u_slice/``   +9.1    +9.1
                                                ``out_data_reg[64]``
runs/16   finishing                             ``u_stream3/g_slice[0].u_slice/``   +9.4    +9.4
                                                ``out_valid_reg``
runs/16   sign-off                              ``u_stream3/g_slice[0].u_slice/``   +9.7    +9.7
                                                ``out_data_reg[26]`` (460.0 ps)
topx      ECO                                   ``u_stream3/u_pin_slice/``          +74.3   +141.0
                                                ``out_data_reg[1]``
topx      finishing                             ``u_stream3/g_slice[0].u_slice/``   +67.7   +139.7
                                                ``skid_data_reg[49]``
topx      sign-off                              ``u_stream1/g_slice[0].u_slice/``   +68.4   +140.4
                                                ``skid_data_reg[2]`` (457.9 ps)
========  ====================================  ==================================  ======  ======================

In runs/16 the worst pixel input path was that endpoint, from
``pix2_tvalid``. On the exploration top it is ``pix3_tvalid`` to
``u_stream3/u_pin_slice/out_valid_reg/D`` in the ECO's view and
``pix3_tuser[8]`` to ``u_stream3/u_pin_slice/out_data_reg[48]/D`` at
finishing and sign-off.

With the skid register loaded on its registered ready, ``pix2_tvalid``
no longer reaches ``skid_data_reg[57]``: its worst path there comes from
``pix2_tuser[17]`` through the input buffer and the data mux. The pixel
inputs left the list of the worst paths, and their worst is now the output
register of the pin slice, about 68 ps.

The 20 worst setup paths
------------------------

Read at SS on the final databases of the exploration top, the top alone
(the partition as its Liberty view, the sign-off order) and flat (both
netlists and parasitics, the reference taken over every register of the
hierarchy). The worst 20 endpoints of each mode fall into three classes:

- ``evt_ready`` to ``u_event_log/queue_data_reg[*]/D``: the event port's
  ready, its input buffer, a hold buffer (67.6 ps) that hold repair
  before routing put after it, a load-enable AND3 and three BUFx2 in series (146 ps) fanning out to the
  queue register's enables. Top alone +38.3 to +45.1 ps (19 of 20 in func
  and bist); flat +23.3 to +31.3 ps (all 20 in func).
- ``rst_n`` to ``pix3_tready`` and ``pix1_tready``, capture mode only: the
  reset pin through the test-mode reset mux, the reset tree's first
  buffers and the ready gate, 448 ps against the 471 ps that the
  ``set_max_delay`` and the output budget leave. +22.7 and +28.1 ps,
  alone and flat alike, since the path has no clock latency. The ECO's
  repair does not count this path: it read +28.8 ps on the routed
  database, changed no cell on it, and reported its own worst as +35.0 ps.
- ``u_stream0/drop_count_reg[31]`` (+40.0 ps), a counter's carry, one
  path.

Flat timing reads the event-port inputs 15 ps below the top alone. The
reference register of the flat run sits in a partition, whose registers'
mean arrival is 10.5 ps after the top's own at SS on this database
(``6_final.clock_tree.rpt``: partitions +10.3 to +10.9 ps off the top's
mean; runs/16 had -2.9 to +2.8).

Targets
-------

Sign-off figures of the partition, against release 1.0 (runs/16).

===================================  ==============================  ==============================
Partition                            Release 1.0                     This run
===================================  ==============================  ==============================
verdict                              SIGNOFF PASS, 28 passed         SIGNOFF PASS, 28 passed
setup at SS (worst mode)             +42.7 ps (capture)              +42.5 ps (func, bist)
setup at SS by mode                  func +43.0, capture +42.7       func +42.5, capture +45.4
hold at FF                           +8.2 ps                         +8.6 ps
power, all-channel                   55.78 mW                        55.77 mW
IR drop, all-channel                 0.224% VDD, 0.180% VSS          0.224% VDD, 0.180% VSS
IR drop, memory test                 0.224%, 0.183% (56.18 mW)       0.224%, 0.183% (56.18 mW)
cells placed, cell area              24,219, 3,369.7 um2             24,213, 3,367.7 um2
clock-pin slew at TT                 34.6 ps                         28.6 ps
clk skew (sign-off)                  27.3 ps                         27.7 ps
wire length                          185,217 um                      185,224 um
mutants                              100% and 85%                    100% and 85%
DRC                                  0                               0
===================================  ==============================  ==============================

The top has no sign-off figures from this run (see Still open).

Steps
-----

Start and end of each step, from the birth and last write of its log
(UTC, 27 December). The partition's routing shared the machine with the
exploration top, and for 75 minutes with a partition routing that the
exploration's make had started in its own folder to merge the top's GDS
(stopped once seen), so its times are longer than runs/16's.

==================================================  ========  ========  ========
Step                                                start     end       minutes
==================================================  ========  ========  ========
partition clock tree (second)                       04:04:48  04:11:31  6.7
partition global and detailed routing               04:11:31  05:31:52  80.4
partition extraction, ECO and its routing           05:31:56  06:05:44  33.8
partition finishing and three timing views          06:05:59  06:09:58  4.0
partition sign-off (``-j 4``, ``--record``)         06:11:37  06:37:25  25.8
partition memory-test run (``power,ir,lvs``)        06:11:37  06:21:33  9.9
top synthesis to placement                          06:10:35  06:23:12  12.6
top clock tree and global route                     06:23:13  06:38:58  15.8
top detailed routing (stopped on 1 violation)       06:38:58  07:57:55  79.0
==================================================  ========  ========  ========

Still open
----------

- The top's development run is not finished: its detailed routing ended
  with one M3 spacing violation against VSS and the stage failed. The
  route stage should mend its last few violations itself (route the named
  nets again, as the ECO does on DRT-1231) rather than fail the run. Until
  then the top has no sign-off figure on this flow, ``runs/signoff.csv`` holds the partition's
  new figures and still release 1.0's for the top, the own checks (flat
  timing, skew, scan, memory test, reset) were not run, and the 20 worst
  paths were read on the exploration top only. The release 1.1 run waits
  for these.
- ``rst_n`` to ``pix*_tready`` in capture mode (+22.7 ps on the
  exploration top, +36.1 ps in runs/16) is a path that the ECO's repair
  does not count. It needs its own fix, for example a separate copy of the
  test-mode reset for the four ready gates, placed near the west pins.
- ``evt_ready`` fans out to the event queue's load enables through three
  buffers in series, the pattern that the skid slice had, and hold repair
  before routing put a 67.6 ps buffer on it. Flat timing reads it at
  +23.3 ps, below the 25 ps target.
- On the exploration top the partitions' registers are clocked 10.5 ps
  after the top's own on average (runs/16: within 2.9 ps), which is what
  puts flat timing 15 ps below the top's on the event port.
- The DRT-1231 recovery that names the cell has not been exercised; the
  exploration top used its first form (every cell within 2 um).
- The exploration top's hold (+3.0 ps at sign-off, shift mode at FF, on
  ``scan_in[11]`` to ``u_alarm/threshold_reg[40]/SI``; +5.5 ps in the
  other modes) is below the 5 ps target. The top's ECO now repairs hold to
  10 ps for that reason.
