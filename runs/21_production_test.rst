21 Production test program and observable SRAM wrappers
=========================================================

The production test program of the integration note (Test section) was
built and first graded in this run: the project's ATPG (``atpg/``), the TAP
set and the memory test as STIL, their fault simulations, a gate
simulation of every pattern and the planted-fault check (``patsim/``). The
figures showed three groups of faults that nothing in the program could
reach, each with its cause in the SRAM wrappers, and all three were fixed
in the RTL. The development build ``dev19`` is of the second fix
(``6a3d071``). The third fix (``2c6ceee``) came after ``dev19`` had
started, so it was measured on placed netlists only, and the next
development run builds it.

Wrappers
--------

=============  ==========================================================  ======================================
Commit         Change                                                      Measured
=============  ==========================================================  ======================================
``4fe6833``    the sticky fail flag compares the test-mode multiplexer's    about 5,500 chip faults on the
               output instead of the macro's                                multiplexers' memory side reach
                                                                           March C-
``6a3d071``    that output (``read_word``) is kept through synthesis        402 memory-side faults that fed only
                                                                           ``rdata`` (ABC had built a second
                                                                           multiplexer for the compare), none
                                                                           after, by the memory-test credit on
                                                                           both synthesized netlists
``2c6ceee``    the observe register has no reset, and the macro's inputs    placed partition, stuck-at test
               are kept                                                     coverage 94.41% before, 97.40% after,
                                                                           without memory-test credit
=============  ==========================================================  ======================================

The third cause was read from the blocked faults of the ATPG's report on
``dev19``'s partition: 6,598 stuck-at faults in ``u_update/u_thumb`` and
1,449 in ``u_update/u_region`` for each copy, most of them on the
multiplexers in front of the macros, for example the AO21 that drives
``g_bank7.u_thumb_ram7/macro_wd[62]``. The observe register was cleared
by the pipeline reset, which is low whenever ``bist_en_q`` is 1, so its
input did not depend on the BIST side of the multiplexer, and synthesis
fed it from ``wdata`` through a copy of its own. The macro's copy then
drove the black-box macro alone. Without the reset the register reads the
same function as the macro, and the kept nets make synthesis share it
(18,963 partition cells at synthesis, 19,601 before). The wrappers' reset
port went with it. Sign-off ``design`` and ``bench`` passed at both levels
on that RTL.

The development build
---------------------

``dev19`` is ``make signoff SIGNOFF_JOBS=4 THREADS=4 ROUTE_THREADS=8`` of
``6a3d071``, from 05:07 UTC. An earlier build of ``4fe6833`` (``dev18``)
was stopped in the partition's routing, because the kept ``read_word``
changed synthesis.

The partition reached GDS with setup +39.9 ps and hold +8.0 ps (FF),
3,304 um2 of cells and 181,354 um of wire. Its sign-off run gave SIGNOFF
FAIL on the record check alone, as expected after an RTL change::

  FAIL  record       13 of 15 items passed, 0 s
          fail synth_cells: 19592, recorded as 20280 (within 406)
          fail wire_length_um: 1.8135e+05, recorded as 1.8522e+05 (within 3.7e+03)

The top's well check was tried again (signoff 1.6d) and reports 1,576
n-wells inside the partitions, the first at 329.751, 174.96 um as before.
The top reached GDS with setup +43.3 ps and hold +10.9 ps (18,647 cells,
2,726 um2). Its sign-off run gave SIGNOFF FAIL, on the levels check
(the partition's report says FAIL, from its record) and open on the wells.

The production test checks of ``make checks`` ran on ``dev19``'s finals
from the current scripts (34 minutes, ATPG at 4 threads): chip stuck-at
96.62% (partition copies 96.42%, top 97.65%), transition on ``clk``
79.87% with chain-test credit and 67.89% without; 9,703 + 146 stuck-at and
10,988 + 284 transition patterns and a flush of 3 loads; the TAP set
credits 2,643 faults and the memory test 35,365. Every pattern of the
seven sets passed in the gate simulation (460 s), and all 1,250 planted
draws were confirmed, 4 of them from the TAP set and 2 from the memory
test. At 2.2 us a pattern the scan sets take about 47 ms at the tester.

ATPG
----

The ATPG is the project's own C++ (``pfd_atpg 1.0``) and links CaDiCaL
(library 1.7.3, Debian package 1.7.4-1+b1). It flattens the top with its
four partition copies, traces the 40 chains and checks them against the
flow's order files, simulates the load to find the state of the 79
non-scan cells (75 known), and generates stuck-at and launch-on-capture
transition patterns for each clock domain: random patterns with fault
dropping, then a SAT test for each fault left, with dynamic compaction. A
fault is redundant or blocked only on its own SAT result, and an abort
leaves it undetected. Transition faults are collapsed only through
buffers, inverters and single-load nets.

The first run was on Release 1.1's partition alone, at 4 threads:

=====================================  ========  ============  ==========  ==========================
Run (4 threads unless noted)           Wall      Peak memory   Stuck-at    Transition on ``clk``,
                                                               TC          with / without chain test
=====================================  ========  ============  ==========  ==========================
Release 1.1 partition, first version   87 s      195 MB        89.62%      77.47% / 66.13%
Release 1.1 chip, first version        580 s     789 MB        90.27%      77.15% / 65.52%
``dev19`` partition (2 threads)        195 s     166 MB        94.59%      80.31% / 68.55%
``dev19`` partition in Release 1.1's   1,134 s   1,182 MB      94.55%      79.72% / 67.74%
top, no credit
placed netlists of ``2c6ceee``         1,489 s   1,027 MB      97.06%      81.25% / 71.63%
(3 threads, no credit)
``dev19`` partition in Release 1.1's   929 s     934 MB        96.47%      79.72% / 67.74%
top, TAP and memory-test credit
``dev19`` finals, TAP and memory-test  952 s     1,211 MB      96.62%      79.87% / 67.89%
credit (``make checks``)
=====================================  ========  ============  ==========  ==========================

The first chip version credited 21 transition faults wrongly, which the
planted-fault check found: it collapsed a gate input's transition fault
with the output's, which is an equivalence only for stuck-at faults. The
fix gave transition faults their own classes (637,850 on Release 1.1's
chip, against 560,077 for stuck-at), and every planted draw has been
confirmed since. A second fault, in the flush credit of SE stuck-at-0, gave
credit by a rule that ignored cells whose D depends on their own chain; the
rule now asks D and SI to be known and equal in every earlier cycle, and
93 credits were withdrawn on Release 1.1's chip.

CaDiCaL prints ``found falsified original clause`` when a clause added for
a fault is already false at the root, that is, when the fault is
untestable at once. It is a message, not an error.

Patterns and planted faults
---------------------------

The pattern simulation writes a chip netlist in which each partition copy
is its own module, compiles it once with Verilator (about 4 minutes, 2 GB)
and applies every pattern of every set by direct load and unload, and the
first ten of each set through the chains, with two seeds for the
uninitialized state. The planted-fault check draws 300 faults for each
level and model from the detected classes with the committed seed
(20261228), plants each on one pin of its copy in the same model, runs
the patterns that the fault list names for it, and proves 50 redundant or
tied draws undetectable with z3 from its own cone of the netlist.

==============================================  ====================  ======================================
ATPG run                                        Patterns              Planted draws confirmed
==============================================  ====================  ======================================
Release 1.1 chip, first version                 every set passes      stuck-at 514/514, transition 498/519,
                                                                      chain test 167/167, RE/TI 50/50
Release 1.1 chip, fixed, with credit            7 of 7 sets pass      1,250 of 1,250, with 3 TAP-set and 8
                                                                      memory-test draws
``dev19`` partition in Release 1.1's top,       --                    stuck-at 510/510, transition 529/529,
fixed, no credit                                                      chain test 161/161, RE/TI 50/50
==============================================  ====================  ======================================

In the 21 failing draws of the first version the faulted pin never
changed in the fault's direction between launch and capture (for example
``_31018_/B``, the QN of ``u_update/u_format/width_reg[0]``, loaded 0 and
captured 0 at launch), which led to the collapsing fault above.

The TAP set (6,799 vectors) and the memory test (4,623 vectors) were also
run in Icarus with the kit's cell models on Release 1.1's finals: every
``tdo`` strobe as expected (TAP set 25 min, memory test 8 min). The
planted stuck-at on a memory-side input of ``u_thr_ram``'s read
multiplexer (bit 16) made the memory-test simulation read the fail flag
of macro 36 alone, and ``bist_sim.py`` report that macro alone.

The short run of CI (the partition's placed netlist, 64 stuck-at
patterns, 24 planted draws and 6 proofs) took 1.6 minutes.

Open
----

- Both coverage targets are missed (``signoff/pending``). The stuck-at
  figures of the finals predate ``2c6ceee``; the transition target is
  limited by the SE pins (about 4.4% of the transition faults), by logic
  fed only by held inputs and by the synchronizers' crossing logic.
- ``dev19``'s record figures differ from ``runs/signoff.csv``, as the RTL
  changed; the record is renewed by the next development run, of
  ``2c6ceee``'s RTL, before Release 1.2.
- The credit of the memory test is local to each wrapper and assumes the
  engine and the status path fault-free. Transition faults get no TAP or
  memory-test credit. The TAP set's Icarus check is not in a make rule
  (25 minutes, 5.5 GB).
- About 400 scan flops in ``u_ring_hub`` and ``u_alarm`` have their SE
  stuck-at-0 fault left undetected, because the flush simulation sees
  their D unknown.
