19 Top rebuilt: clock sinks, ECO routing and tie cells
=======================================================

runs/18's top read +46.8 ps setup at sign-off but was not signed off: its
written netlist was wrong (since fixed in the scan stitch), and one port
register's clock was 1.3 ps over the port-skew limit. This run builds the
top again from placement with the fixed stitch, on the partition of
runs/17 (signed off again at ``3bb8580``), at the thread counts of
runs/16. Four faults showed on the way, each in a build of its own, and
each was fixed where it arose: a port register and a flop that the clock
tree builder hung on upper levels of its tree, an ECO routing retry that
could not converge in the session that the router's error left behind,
and a tie cell 200 um from its loads. The ECO's hold margin was also set
again from what this run measured.

Builds
------

All builds share the synthesis, floorplan, grid and placement of the
first, made at ``3bb8580`` (placement -26.5 ps setup, +33.5 ps hold at
ideal clocks, as on runs/18's top).

==========  ===========  ==================================================
Build       From         Change
==========  ===========  ==================================================
``dev13``   synthesis    the stitch fix (``3bb8580``); stopped in detailed
                         routing once global route showed the port register
``dev14``   clock tree   port registers moved to the tree's mean
                         (``da96bd4``), ECO routing retry in a new session
                         (``ebbca55``)
``dev15``   ECO          a tie cell for each tie load (``75c74ea``)
``dev16``   ECO          ECO hold margin 12 ps (``cc0ab99``)
``dev17``   clock tree   flops on upper tree levels moved to leaf nets
                         (``4e95305``)
==========  ===========  ==================================================

Port register on the clock tree
-------------------------------

On the rebuilt top's global-route database (``dev13``) the clock arrival
of every register on a ``clk`` port path was read at SS with the func
constraints (a probe outside the flow). One stood apart, as on runs/18's
top::

  PORTSKEW SS: 664 clk port registers, mean 497.5 ps, min 456.5, max 531.6
  EARLY u_stream0/u_pin_slice/out_valid_reg/CLK                      -41.0
  EARLY u_stream2/u_pin_slice/skid_data_reg[4]/CLK                   -13.8

Its clock came straight from ``clkbuf_1_1__f_clk_tap_0``, a first-level
buffer of tap 0 that otherwise drove further tree buffers, while the other
registers of that tap sat a stage further down. Sign-off had read it 48.3 ps
before the mean of its 630 port registers on runs/18's top, against
47.05 ps. The route of ``dev13`` was stopped, and the clock tree stage now
reads the port registers (those fed from ``pix*`` and ``evt_*`` inputs
through logic, and those driving those outputs) after balancing, and moves
any that lies more than 20 ps from their mean at SS to the nearby tree net
that brings it nearest the mean::

  Clock: 630 port registers, mean 476.3 ps at SS, from 438.2 to 483.2 ps
  Clock: u_stream0/u_pin_slice/out_valid_reg moved from -38.1 to +1.2 ps of the port registers' mean at SS

The stage counts the same 630 registers as sign-off. Its slack after
repair was unchanged (+13.4 ps setup, +9.3 ps hold), and sign-off then
passed ``clocks`` (44 of 44, port skew included) on ``dev14``.

ECO routing after DRT-1231
--------------------------

The ECO's routing on ``dev14`` stopped 60% into its first pass::

  [ERROR DRT-1231] Pin u_ring_hub\/reply_data_reg\[16\]/SE does not have access point

The stage then routed again in the same session, with that cell's nets
added, as runs/17 had set it to do (a retry that routed only the named
cell's nets had not run before). That pass began at 8,696 violations,
was at 893 after five iterations and at 875 (most of them shorts on M2 to
M4) from the twelfth on; it was stopped after 33 minutes. The stage now writes the cell to
``5_2_eco.access`` and fails, and make runs it again in a new session,
which routes that cell's nets from the start (up to five attempts, each of
which must add a cell). On ``dev14`` the second session's routing of 743
nets began at 235 violations and ended clean. The same pin stopped the
first session on ``dev15`` and ``dev16`` as well, and the second ended
clean each time; on ``dev17`` the routing ran in one session.

Tie cells
---------

Sign-off of ``dev14`` failed ``electrical`` alone (28 checks passed, lvs
open on the wells row)::

  fail slew/func/SS: 34 pins over; worst _25406_/A 0.3632 ns (at most 0.32)

The 34 pins are the inputs of the buffers of the 34 constant event-port
outputs at the east edge. Synthesis leaves one TIELO cell for the whole
top (``hilomap -singleton``), which stood 200 um west of them, and
``repair_design`` does not buffer a tie net. Release 1.0 had the same
structure, with its TIELO 181 um from the same buffers, and passed. The
ECO now gives every tie load a tie cell of its own beside it
(``repair_tie_fanout``, 34 TIELO and 81 TIEHI cells). On ``dev15``
``electrical`` passed, 25 of 25 items.

Hold margin of the ECO
----------------------

Sign-off of ``dev14`` read shift hold at FF at +4.8 ps, below the 5 ps
target, on ``scan_in[11]`` to ``u_alarm/status_reg[3]/SI``. The ECO had
repaired every hold endpoint to +10.1 ps or more in
its own view and finishing read +3.9 ps on the same path: a drop of
6.2 ps, against the 4.1 ps that had set the margin in runs/17. The margin
is now 12 ps (the 5 ps target plus 6.2 ps, rounded up). On ``dev15``, with
the old margin and the tie cells, sign-off's timing check read +6.2 ps on
the same path. On ``dev16`` the ECO added 143 hold buffers instead of 41,
and the path stayed at +6.2 ps (below).

Flop on an upper tree level
---------------------------

The project's flat skew check on ``dev14`` passed at 89.2 ps against the
100 ps limit (release 1.0: 47.5 ps), all of it within the top. The top's
flop arrivals at SS on ``dev15``, read by a probe::

  ALLREG 2870 flops, 408.2 to 497.2, mean 465.2
  EARLY u_event_log/write_data_reg[14]/CLK      408.2 clkbuf_1_0__f_clk_tap_4/Y
  EARLY u_event_log/lost_reg[71]/CLK            438.8 clkbuf_leaf_2_clk_tap_4/Y

``u_event_log/write_data_reg[14]`` hung on a first-level buffer of tap 4,
the same fault as the port register but on a flop that feeds no port. The
clock tree stage now moves every flop on a tree net that also drives tree
buffers to the nearby leaf net that brings it nearest the top's flop mean
at SS. On ``dev17``::

  Clock: u_stream0/u_pin_slice/out_valid_reg moved off an upper tree level, from -39.6 to -0.1 ps of the flops' mean at SS
  Clock: u_event_log/write_data_reg[14] moved off an upper tree level, from -50.7 to +0.2 ps of the flops' mean at SS
  Clock: 630 port registers, mean 475.7 ps at SS, from 465.5 to 482.8 ps

These were the only two ``clk`` flops on such nets; the port step found
nothing more to move.

Runs
----

Flow figures of the top at SS (setup) and the worst of SS and FF (hold),
in ps, each from the stage's own report; the ECO's row is its own view
after its repair, the last rows are sign-off's. ``dev14`` to ``dev16``
share everything up to the routed database.

=====================================  ===============  ===============  ===============  ===============
Stage                                  runs/18 top      ``dev14``        ``dev16``        ``dev17``
=====================================  ===============  ===============  ===============  ===============
clock tree, after repair               +13.4 / +9.3     +13.4 / +9.3     (``dev14``)      +13.4 / +9.3
global route, after repair             -13.3 / +7.0     -4.3 / -4.8      (``dev14``)      -10.2 / -5.1
detailed route, first pass             2 violations     1 violation      (``dev14``)      2 violations
mending (supply vias removed)          2                1                (``dev14``)      1
routed, before the ECO                 +12.0 / -8.2     +17.1 / -30.7    (``dev14``)      +5.4 / -26.4
ECO, its view after repair             +46.4 / +10.0    +45.3 / +10.1    +45.3 / +12.0    +46.3 / +12.0
ECO hold buffers, nets routed again    45, 835          41, 743          143, 3,010       135, 2,766
finishing                              +46.8 / +7.5     +45.8 / +3.9     +42.3 / +3.9     +40.3 / +9.3
sign-off setup (func, capture, bist)   +46.8            +46.0            +42.3            +40.3
sign-off hold at FF (func; shift)      +10.1; --        +10.0; +4.8      +11.6; +6.2      +12.0; +11.6
=====================================  ===============  ===============  ===============  ===============

The worst hold in the flow's view at finishing, +3.9 ps on ``dev14`` and
``dev16``, is ``scan_in[11]`` to ``u_alarm/status_reg[3]/SI``, read with
the flow's constraints; sign-off's shift constraints read the same path at
+4.8 and +6.2 ps. Its flop is clocked 39 ps after the mean at FF (328.5 ps
against 289.3 ps on ``dev14``). The ECO saw the path at its margin or
above in both builds, so the 12 ps margin did not move it on ``dev16``;
why the ECO reads it better than finishing does was not found. On
``dev17`` finishing's worst hold was ``scan_in[7]`` to a skid register of
stream 3 at +9.3 ps.

Sign-off of the development top
-------------------------------

``dev17`` is this run's development top. ``signoff run
signoff/pfd_top.toml -j 8 --record`` and the memory-test run
(``signoff/pfd_top_bist.toml --only power,ir``) read:

=========================================  ==================  ==================
Item                                       Release 1.0         This run (``dev17``)
=========================================  ==================  ==================
verdict                                    OPEN (wells)        OPEN (wells), 29
setup at SS, func, capture and bist        +9.7 ps             +40.3 ps
hold at FF, func, capture and bist         +6.7 ps             +12.0 ps
shift hold at FF                           --                  +11.6 ps
port skew at SS (limit 47.05 ps)           passed              20.3 ps
top register spread (sign-off's figure)    79.9 ps             91.2 ps
clock-pin slew at TT                       24.7 ps             22.3 ps
power, all-channel; memory test            246.9; 248.9 mW     247.2; 249.0 mW
IR drop, worse rail; memory test           1.20%; 1.21%        1.20%; 1.21%
DRC                                        passed              passed
cell area                                  2,761 um2           2,702 um2
=========================================  ==================  ==================

``--record`` wrote the top's figures to ``runs/signoff.csv``, which now
holds this top's rows beside runs/17's partition rows. The wells row of
``lvs`` reported the same 1,596 n-wells as before and stays open as a
``tool:`` row.

Worst pixel input path
~~~~~~~~~~~~~~~~~~~~~~

The reference register of the ``clk`` port budgets and the worst pixel
input slack at SS, as each stage saw them; the ECO's figure is its view of
the routed database before its own changes. runs/16's rows are from
runs/17.

=========  ==========  ====================================  ======  ======================
Run        Stage       Reference register (``clk``)          Worst   ``skid_data_reg[57]``
=========  ==========  ====================================  ======  ======================
runs/16    ECO         ``u_alarm/held_reg[124]``             +20.3   +20.3
runs/16    finishing   ``u_stream3/g_slice[0].u_slice/``     +9.4    +9.4
                       ``out_valid_reg``
runs/16    sign-off    ``u_stream3/g_slice[0].u_slice/``     +9.7    +9.7
                       ``out_data_reg[26]``
``dev17``  ECO         ``u_stream3/g_slice[0].u_slice/``     +83.5   +129.3
                       ``skid_data_reg[63]``
``dev17``  finishing   ``u_stream3/g_slice[0].u_slice/``     +40.3   +129.4
                       ``skid_data_reg[63]``
``dev17``  sign-off    ``u_stream3/g_slice[1].u_slice/``     +40.3   +129.4
                       ``skid_data_reg[60]`` (465.0 ps)
=========  ==========  ====================================  ======  ======================

Finishing and sign-off agree on the worst pixel path, ``pix3_tuser[17]``
to ``u_stream3/u_pin_slice/out_data_reg[57]``, although they chose
different reference registers, 0.5 ps apart in arrival. In the ECO's view
before its changes that path was not the worst (+83.5 ps was
``pix3_tuser[22]``). The ECO's hold repair put two hold buffers on it
(``hold3322`` beside the input buffer, ``hold3323`` 32 um along its wire)
and a wire buffer (``wire3297``) went in 63 um from the pin, so it fell to
+40.3 ps, still 10 ps over the target. The ECO's view after its repair
held every setup endpoint at +46.3 ps or more. The three BUFx2 after the load enable of runs/16's worst path
are gone since the pin register change of runs/18, and
``skid_data_reg[57]`` keeps +129 ps at every stage.

The 20 worst setup paths
~~~~~~~~~~~~~~~~~~~~~~~~

Top alone, from sign-off's endpoint tables at SS (``timing/MODE/SS/sta.tsv``);
func, capture and bist list the same 20:

- The event log's write data from its slot-valid flags
  (``u_event_log/slot_valid_reg[1]`` to ``write_data_reg`` and one
  unnamed flop of that register), 9 of 20, from +47.5 ps. runs/18's first
  class, from ``last_grant_reg``, set by ``write_data_reg[14]``'s early
  clock, is gone with that flop's move.
- Pixel inputs to the pin registers, ``pix3_tuser`` and ``pix3_tdata`` to
  stream 3's and ``pix1_tuser[2]`` to stream 1's, 7 of 20, from +40.3 ps.
- ``u_alarm/res_ready_reg`` from ``log_rst_n_reg``, the reset copy that
  synthesis shares, 4 of 20, from +48.6 ps.

Flat, from ``report_checks`` on both final netlists with their
parasitics (``sta``, SS, the mode's constraints, read after the
parasitics), the port budgets counting from
``u_part2/u_update/u_region/read_data_reg[2]``:

- ``pix3_tuser[17]`` and ``pix3_tuser[22]`` to stream 3's pin register,
  +31.0 and +37.6 ps, in every mode.
- The partitions' thumbnail compare, the merged byte from the bank's
  ``rd_out`` to ``u_update/u_thumb/stored_reg``, three bits in each of the
  four copies, from +42.5 ps (func, bist) and +45.4 ps (capture).
- The region SRAM's ``wd_in[66]`` in each copy, +47.2 ps.
- ``pix1_tuser[2]`` to stream 1's pin register, +47.4 ps; in capture also
  the event log's unnamed flop and ``u_alarm/res_ready_reg``.

Flat timing reads the pixel inputs 9.3 ps below the top alone, since the
partitions' flops move the mean that the port budgets count from.

Own checks
----------

The project's checks on ``dev17``'s final databases (``make checks``;
flat timing and skew were also run alone from ``scripts/flat_sta.sh``, and
the cell, chain and well-tap checks by their own make targets, with the
same figures):

==============================================  =====================  =====================
Check                                           Release 1.0            ``dev17``
==============================================  =====================  =====================
flat setup at SS (func, capture, bist)          +3.9 ps                +31.0 ps
flat hold at FF (func, capture, bist; shift)    +6.7 ps                +8.6; +9.0 ps
flat clk skew at SS, TT, FF                     47.5, 41.4, 37.9 ps    49.4, 47.9, 46.4 ps
SLVT share (hierarchy)                          2.12%                  1.91%
hold-buffer area (hierarchy; top)               2.38%; 2.43%           2.48%; 2.97%
chains                                          436-437, 48 latches    436-437, 48 latches
scan wiring (hierarchy)                         4.37%                  4.33%
scan flush, scan capture                        pass                   pass
March C- from the TAP, four-state reset         pass                   pass
well taps (3,210 and 487 n-wells)               pass                   pass
==============================================  =====================  =====================

Scan capture compared 69,908 chain bits and 1,044 output bits of the top
against the pre-layout netlist, and the memory test passed on all 39
macros. The same checks had passed on ``dev16``.

Two figures of release 1.0 are not held. The flat skew is 1.9 ps wider at
SS (6.5 and 8.5 ps at TT and FF), and the top's flops alone spread the
same 49.4 ps at SS; what sets the two ends now was not read. The
hold-buffer area is 0.10 points higher: the ECO's 12 ps margin added 135
hold buffers, against 41 at 10 ps.

Steps
-----

Start and end of each step, from the birth and last write of its log (UTC,
27 December), at ``THREADS=4 ROUTE_THREADS=8``. Builds ran side by side
where the table overlaps, each in a build folder of its own.

======================================================  ========  ========  ========
Step                                                    start     end       minutes
======================================================  ========  ========  ========
``dev13`` detailed route (stopped after the probe)      15:38     16:01     23
``dev14`` clock tree (a first try stopped on an error)  15:51     15:58     7
``dev14`` global route                                  16:01     16:05     4
``dev14`` detailed route, first pass                    16:05     16:47     42
``dev14`` mending with supply via removal               16:47     17:11     24
``dev14`` ECO, in-session retry (stopped)               17:11     17:44     33
``dev14`` ECO, two sessions                             17:45     18:15     30
``dev14`` finishing, views and GDS                      18:15     18:20     5
``dev14`` sign-off                                      18:21     18:40     19
``dev15`` ECO, two sessions; finishing                  18:30     19:04     34
``dev16`` ECO, two sessions; finishing                  18:49     19:26     37
``dev16`` sign-off (``-j 4``)                           19:27     20:04     37
``dev17`` clock tree and global route                   19:14     19:23     9
``dev17`` detailed route, first pass                    19:23     20:03     40
``dev17`` mending with supply via removal               20:03     20:28     25
``dev17`` ECO, one session                              20:28     20:59     31
``dev17`` finishing, views and GDS                      20:59     21:04     5
``dev17`` sign-off and its memory-test run              21:05     21:24     19
======================================================  ========  ========  ========

Still open
----------

- Release 1.1 itself: one clean ``make signoff`` of the release commit in
  a fresh clone beside the lock, with nothing stopped or rerun, which must
  rebuild these figures.
- The ECO reads the hold of some scan-input paths better than finishing
  and sign-off do (``scan_in[11]`` on ``dev14`` and ``dev16``, by 5 to
  8 ps); the cause was not found. On ``dev17`` the worst shift hold at FF
  is +11.6 ps.
- The pixel inputs are again the top's and the flat run's worst class
  (+40.3 ps alone, +31.0 ps flat), after the ECO's hold buffers on them.
- The route stage's first pass ended on an M3 spacing violation against a
  VSS via stack in every build, and the mending removed one supply via each
  time.
- The partitions sit 11 to 12 ps before the top's mean at SS (runs/18);
  not looked into in this run.
- Synthesis merges the registered reset copies into two flops; not
  changed.
