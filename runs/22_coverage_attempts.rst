22 Coverage attempts on the placed netlists
=============================================

Run 21 left both coverage targets of the production test missed. This run
measured the program on placed netlists of the present RTL (``2c6ceee``),
tabled every fault that nothing credits, and made three attempts on the
transition target and one on the top's stuck-at figure. No development
build of the final RTL was made in this run, so every figure here is from
placed netlists (``CHECK_STAGE=3_place``), not from routed finals.

The placed build is the partition's ``3_place`` and the top's ``3_place``
on the placed partition's views (``make top-place TOP_PART_VIEWS=placed``).
The production test ran as ``make check-test-coverage check-planted
CHECK_STAGE=3_place ATPG_THREADS=4``: TAP set, memory test, ATPG with both
credits (884 s, 1,038 MB), pattern simulation of all seven sets and the
planted-fault check.

Stuck-at with all credit
------------------------

With the TAP and memory-test credit the partition copies pass and the top
does not::

  PASS stuck-at u_part0: test coverage 98.64% against 98.0%
  FAIL stuck-at top: test coverage 97.75% against 98.0%
  PASS stuck-at chip: test coverage 98.50% against 98.0%
  FAIL transition on clk, chip: test coverage 81.25% with chain-test credit against 85.0% (71.63% without)

Every pattern of the seven sets passed in the gate simulation, and 1,250 of
1,250 planted draws were confirmed.

Undetected faults by cause
--------------------------

The ATPG's report gives each fault left undetected (BL, PD and UD) one
cause, in this order: a scan enable pin at 0, a net held constant by the
test constraints, a pin that cannot be observed under them, a net fed by a
macro output, a transition on a net that no register of a pulsed domain
feeds (the second half of the SE pins falls here), a net fed only by
registers that kept their state in 4,096 random launch frames, and the
rest. The rest are faults that launch and reach a register but are proven
untestable in the frames the test has (BL), or were aborted (UD). The
copies are identical, so one is shown. Counts are uncollapsed faults, with
the transition faults of both pulsed domains.

=========  ======  ========  ========  =======  ========  ========  ========  ========
Model      Group   scan_en   held      blocked  macro     no        held      other
                             constant           output    launch    regs
=========  ======  ========  ========  =======  ========  ========  ========  ========
stuck-at   copy    79        853       436      8         --        --        753
stuck-at   top     350       607       152      339       --        --        1,278
trans.     copy    4,174     1,529     434      5,288     6,991     294       7,942
trans.     top     3,643     1,812     1,240    861       8,830     2,527     7,933
=========  ======  ========  ========  =======  ========  ========  ========  ========

Aborts are few: 8 stuck-at and 49 transition faults a copy, 162 and 745 in
the top. By unit, the largest groups are:

- Transition, each copy: ``u_update/u_thumb`` 11,178, ``u_update/u_region``
  3,515, ``u_update`` 2,397, ``u_update/u_channel_state`` 2,138,
  ``u_host_regs`` 1,610. Most are the SE pins (4,174 of each value a copy)
  and faults that launch but whose capture needs a state that the
  sequencer never reaches one cycle after the launch state. An example is
  ``new_reference`` in ``u_update``, whose inputs change in ``S_LOAD`` or
  when a tile is added and which is captured only in the last
  ``S_CLOSE_CLEAR`` cycle.
- Transition, top: ``u_ring_hub`` 4,560, ``u_event_log`` 2,573,
  ``u_alarm`` 2,653, the four pin slices about 1,250 each (input and hold
  buffers between each pixel pin and its register), ``u_tap`` 1,843.
- Stuck-at, top: ``u_ring_hub`` 747, the three SRAM wrappers 1,257 (the
  BIST side of the write multiplexers, which ``bist_en`` at 0 holds, and
  logic fed by the macros), ``u_alarm`` 127.
- The only clk registers that never changed in the random launch frames
  are the ring hub's request copy (``acc_addr``, ``acc_bad``, ``acc_we``,
  ``acc_wdata``, 53 registers) and ``bist_en_reg``, which the constraints
  hold. The request copy loads only when the synchronized request is high,
  and the synchronizer's state after a load is a constant.

The SE pins and the scan enable tree hold about 40,700 transition faults
(5.4% of the chip), of which launch on capture can test none.

Attempt 1: control points at three synchronizers
------------------------------------------------

A control point (``pfd_control_point``) replaces the output of the ring
hub's request synchronizer, its acknowledge synchronizer and the BIST
start synchronizer in ``test_mode`` by a scan register that inverts its
state at every capture pulse. The top was synthesized and placed again on
the same placed partition, and the same program was run.

==============================  ===========  ===========  ===============
Figure                          before       after        after, without
                                                          the new cells
==============================  ===========  ===========  ===============
stuck-at TC, top                97.75%       98.34%       98.34%
stuck-at TC, chip               98.50%       98.59%       98.59%
transition TC on clk, top       72.32%       74.73%       74.74%
transition TC on clk, copy      82.98%       83.17%       83.17%
transition TC on clk, chip      81.25%       81.80%       81.81%
top faults                      121,896      121,436      121,366
==============================  ===========  ===========  ===============

The last column leaves out the 70 faults of the control points' own cells
(36 of their transition and 62 of their stuck-at faults are detected). The
top's synthesis moved its cell count from 14,828 to 14,772, so the fault
totals differ by more than the new cells. The cost is three scan registers,
three XOR gates and three multiplexers, about 4 um2. After placement the
top's setup slack was +11.7 ps against +12.9 ps before, the worst path
being elsewhere. The three registers joined top chains 14, 15 and 17, and
the top's chain segments kept their spread (80 to 82 elements). Every
pattern passed in the gate simulation, and 1,250 of 1,250 planted draws
were confirmed. Sign-off ``design``, ``bench`` and ``coverage`` passed on
the top with the change.

The ring hub's stuck-at faults left fell from 747 to 83, and its
transition faults left from 4,560 to 2,334. The top's stuck-at target is
met on placed netlists with this change.

Attempt 2: transition credit from the memory test
-------------------------------------------------

March C- runs at 941 ps, so the wrappers' read and compare paths see a
launch and a capture on consecutive edges. ``scripts/memtest_transition.py``
traces, at each ``clk`` cycle of one Icarus simulation of ``memtest.stil``
on the netlists, the sources of every wrapper's fail-flag cone (11,037
probes), and replays those cycles in the lane simulator with one fault a
lane. A slow-to-rise fault shows the pin's old value for one cycle whenever
its value rises (``v(t) & v(t-1)``), a slow-to-fall fault likewise. Only the
pins between ``rd_out`` and the flag, and the flag itself, are credited. The
replay must match the traced nets of every wrapper exactly before anything
is credited (0 differences on all 39).

The flag is judged three cycles before ``u_bist_ctrl/status_done_reg``
rises, which is when the status is taken, because the partition engines
raise ``bist_clear`` again after it. The credit assumes a fault-free engine,
macro and status path (flag to ``tdo``), and rests on the recorded cycles of
one simulation of the netlist under test.

=====================================  ==============  ==============
Pin role                               credited        considered
=====================================  ==============  ==============
memory side of the read path           5,504           5,630
inside the read and compare path       17,247          39,998
flag, observe side, clear, feedback    8               588
=====================================  ==============  ==============

Of the 22,759 faults credited, 16,831 had been left undetected (4,004 in
each copy, 815 in the top), and the rest were detected by ``trans_clk``.
The compare is built as AND and OR trees gated by the expected value,
which changes in the write cycles, so one direction of many internal pins
is credited too. The 23,457 not credited never make that transition in the
fault-free run (11,336) or change without setting the flag by the judged
cycle. The run took 8 min 19 s (456 s of it the traced simulation), 2.9 GB.

With the credit merged, the chip's transition coverage on ``clk`` rose from
81.25% to 83.56% (an ATPG run of ``trans_clk`` with the credit; 81.31%
without it in the same run). The planted check drew 30 delay faults a
level from the new class and confirmed all 60, with the other 1,250
draws. Of 14 faults that the replay left uncredited, none was detected when
planted as a delay site, and 2 on the clear path were detected when planted
with the whole-set window used before, which would have overstated the
credit. The self-tests are a tied read multiplexer in ``u_thr_ram``, whose
credit must disappear (``FAIL u_thr_ram clean``), and two uncredited
faults passed off as credited, which the planted check must miss.

Attempt 3: inputs that change between launch and capture
--------------------------------------------------------

A ``change`` line in ``constraints/pfd_top.atpg`` lets a port take a second
value after the launch pulse, independent of the first, in the ATPG's random
patterns, SAT, fault simulation, proofs and STIL. The pixel streams and
``evt_ready`` change in ``trans_clk``, the ring inputs in ``trans_ring``.
The ATPG refuses a reset (by name, or any port that reaches a SETN or
RESETN pin), a clock, ``scan_in``, ``test_mode``, ``scan_en``, ``trst_n`` or a
held port::

  FAIL: .../bad_top.atpg:27: rst_n is a reset and cannot change between the pulses

The capture budgets count from the mean clock arrival at the port
registers, 283 to 457 ps after the ``clk`` pin on the finals of run 21, so
the STIL sets move the changing inputs 560 ps after the launch edge at the
pin. The first version moved them 235 ps after it, which is before the
launch edge at the registers at SS, and was changed before the combined run
below.

==============================  ===========  ===========
Figure                          before       after
==============================  ===========  ===========
transition TC on clk, chip      81.25%       81.75%
transition TC, top              77.86%       81.42%
transition TC, copy             82.98%       82.98%
undetected, each pin slice      about 1,250  302 to 325
transition patterns, clk/ring   11,148/314   11,082/240
==============================  ===========  ===========

The partitions gain nothing, because their inputs come from the top's
registers. ``evt_ready`` gained 16 faults in ``u_event_log``, which was not
looked into. The stuck-at sets did not change, every pattern passed in the
gate simulation, 1,250 of 1,250 planted draws were confirmed (17 of the
confirmed transition draws had been blocked before, so the bench must apply
the second vector between the pulses), and a run repeated with the same seed
and thread count gave identical files. A ``trans_clk`` file with its second
vector inverted failed the pattern simulation with 36,052 mismatches.

Attempt 4: the memory test's write data
---------------------------------------

With ``bist_en`` held at 0 in capture, the BIST side of the write-data
multiplexers in front of every macro is unselected, and the ATPG leaves its
faults blocked (the "constant" cause of the table). The replay of attempt 2
was extended to model each macro as a memory per lane, from the behaviour
of ``macros/*.sv``: the engine's write data passes the multiplexer cells
with the fault into the memory, and a later read returns it to the compare.
Address, ``ce`` and ``we`` are taken from the trace and not faulted. Only
cells whose output reaches nothing but macro write data (and the observe
register) are credited, and the fault-free lane must match the traced
``rd_out``, ``wd_in`` and flag at every one of the 4,623 cycles.

=======================  =====================  =====================
Cell role                stuck-at credited      transition credited
=======================  =====================  =====================
write multiplexer        10,740 of 10,740       10,740 of 10,740
rest of the write path   1,104 of 1,104         1,100 of 1,104
=======================  =====================  =====================

Of the 23,684 rows, 257 stuck-at and 5,228 transition faults had been left
undetected, and the rest were detected by the scan sets. The run took
10 min 26 s, 2.9 GB. A targeted planted run confirmed 64 of 64 draws from
these rows, 40 of them planted as one-cycle delays. In the self-test the
engine side of the multiplexer that drives ``u_thr_ram`` bit 0 is tied to
1, which capture cannot see, and the wrapper must fail and lose its
credit::

  FAIL u_thr_ram write clean (top): flag output 0

The credit assumes the behavioural macro models, fault-free address,
``ce`` and ``we``, and a fault-free engine and status path. Some credited
cells sit in the engine's decode, for example the inverter of
``bist_wbit``, whose output feeds write data alone.

Launch from the shift edge, not attempted
------------------------------------------

The SE pins and the scan enable tree hold about 40,700 transition faults,
and launch on capture tests none of them. Launch from the shift edge could
test only their slow-to-fall half (about 2.7 points), and needs a scan
enable pipelined per region and timed at ``clk`` speed, with every set, both
ATPG constraint files and the protocol rewritten. It was not attempted in
this run. The slow-to-rise SE faults are a limit of the program as it is.

All four together
-----------------

The last measurement is ``make check-test-coverage check-planted
CHECK_STAGE=3_place ATPG_THREADS=4`` at ``b1b1206`` on the placed netlists
with the control points, with every credit of the program::

  PASS stuck-at u_part0: test coverage 98.65% against 98.0%
  PASS stuck-at top: test coverage 98.53% against 98.0%
  PASS stuck-at chip: test coverage 98.63% against 98.0%
  PASS transition on clk, chip: test coverage 85.27% with chain-test credit against 85.0% (75.67% without)

=================================  ========  ========  ========  ========  ========
Figure                             start     control   inputs    memory    write
                                             points              read      data
=================================  ========  ========  ========  ========  ========
stuck-at TC, each copy             98.64%    98.64%    --        --        98.65%
stuck-at TC, top                   97.75%    98.34%    --        98.34%    98.53%
stuck-at TC, chip                  98.50%    98.59%    --        98.59%    98.63%
transition TC on clk, each copy    82.98%    83.17%    --        85.72%    86.50%
transition TC on clk, top          72.32%    74.73%    --        78.55%    78.85%
transition TC on clk, chip         81.25%    81.80%    --        84.56%    85.27%
=================================  ========  ========  ========  ========  ========

Each column adds its attempt to those before it, on the placed netlists
with the control points (the start column is the netlist without them).
The changing inputs were measured alone (81.75%, attempt 3) and are in the
last two columns. The patterns are 10,067 and 144 stuck-at, 11,502 and 273
transition, and the flush. Every pattern of the seven sets passed in the
gate simulation (346 s), and the planted check confirmed 1,310 of 1,310
draws, 60 of them one-cycle delays from the memory-test class (301 s); the
whole make run took 43 minutes. The ATPG took 683 s and 1,029 MB at 4 threads;
the memory-test replays 471 s and 496 s.

Both targets are met on placed netlists, the transition target by 0.27
points. The final netlists add the clock tree, hold buffers and repair, so
the figures must be measured again by ``make checks`` on the finals of the
next development run, and both rows stay in ``signoff/pending`` until then.
Of the transition faults still left on ``clk`` the largest groups are the SE
pins and tree (about 40,700), faults that launch but need a capture state
the sequencer does not reach a cycle later (6,574 a copy, 4,794 in the top),
and faults on nets that no register of the pulsed domain feeds (5,667 a
copy, mostly the other half of the SE pins).

Other checks
------------

- ``make check-tap-sim`` (new) ran the TAP set in Icarus on the finals of
  run 21: 6,715 vectors, 6,715 strobes, no mismatch, about 20 minutes.
  ``make check-tap-sim-selftest`` drives ``tdo`` inverted and failed as it
  must (6,715 mismatches). Its first run failed on reading its own bad
  netlist, because the bad input used an ``assign`` that the simulations'
  netlist reader does not take; the bad input now uses an inverter cell.
- ``make checks-selftest`` ran through make on the finals of run 21 in 43
  minutes: every self-test passed except ``check-test-coverage-selftest``,
  which reads the ATPG output of ``make checks`` and found none in that
  output folder. With the ATPG output of run 21 copied in, it passed. The
  release runs ``make checks`` first.
- One mutant of the control point survives the bench (``value ^
  test_mode`` with ``value`` at 1 in ``u_ack_control``), because the bench
  runs in functional mode, where the register is never read, and in RTL the
  register has no reset to start from. It stays listed as a miss; the
  scan sets exercise the register in the gate simulation only.
- Sign-off ``lock``, ``design``, ``bench``, ``mutants`` and ``coverage``
  passed on the top with the control points, and ``signoff run --early``
  on its placed database passed (SIGNOFF PARTIAL, 5 of 5). CI passed 10 of
  10 in a fresh clone of ``a447ed1``.

Not run
-------

No development build of the final RTL was made, so routed timing, sign-off
and the coverage on finals of the control points and the new credits are
not measured. The release run has not been made. The credits of the memory
test assume a fault-free engine, macro model and status path, rest on one
simulation of the netlist under test, and are local to each wrapper.
