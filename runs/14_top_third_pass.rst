Top third pass
==============

The third top pass was built by make from synthesis to GDS on the fourth
partition pass (runs/13), with the fixes that the second top's sign-off
asked for (runs/11).

Pixel inputs
------------

The second top missed setup by 47.4 ps at SS on 63 paths from the pixel
input ports to the stream 0 pin slice. The worst path carried four hold
buffers (hold1532, hold1533, hold3029 and hold1628, about 130 ps at SS),
three of them inserted by hold repair at the clock tree.

Each repair stage was checked with ``report_checks -from pix0_tvalid`` at
SS (max) and FF (min), with the parasitics that the stage uses. Every stage
sources the constraints again after the tree is built, and the input delay
counts from the chosen register's propagated clock at both corners, so no
stage timed the inputs from an ideal clock. The hold buffers were needed in
that view, because the pin slices' clock ran late at FF and early at SS
against the reference register:

==========================================  ================  ================
Stream 0 pin slice against the reference     SS (max, late/    FF (min, early/
register, placed second-pass top at the       early arrival)    late arrival)
tree
==========================================  ================  ================
reference register                          512.6 ps          270.3 ps
pin slice register                          424.7 ps          312.3 ps
difference, mean arrivals                   -41 ps            +13 ps
==========================================  ================  ================

The west taps' branches ran three buffers 71 um apart, mostly wire, whose
delay is the same at both corners, while the central taps' branches were
mostly buffers and delay inverters, which are 1.7 times slower at SS. On
the same placed top, with the tree's obstruction avoidance off (below), the
pin slice sat 27 ps before the reference at SS and 27 ps after it at FF.
The branch to each tap now takes a buffer every 30 um, and the pin slice
then sat 11 ps before it at SS and 18 ps after it at FF; the path's setup
slack at the tree rose from +60.3 to +73.6 ps. Hold repair at global route keeps 10 ps instead of 20,
and the routed ECO repairs hold on the extracted parasitics with 5 ps.

Clock-pin slew in the alarm unit
--------------------------------

All 169 clock pins over 60 ps at TT hung on tap 8, which drives the alarm
unit's registers between x 331 and 354 um. Its eight leaf buffers stood at
x 447 to 455 um, the east edge of the die, 108 to 132 um from their
registers, and they were already there after the tree was built (the
legalizer moved cells at most 10.8 um). The tree builder's obstruction
avoidance takes the placed macros as blockages; it reported 5 blockages for
the 7 macros and moved every buffer out of the span of the east partitions
and the spine SRAM between them, to its east or west end (x 447 or 231 um).
The ring_clk tree showed the same. With ``-no_obstruction_aware`` the
longest leaf net of tap 8 is 15 um on the second-pass placement, and hold
repair at the tree inserted 88 buffers instead of 541.

Placement repair
----------------

The new fanout limit (runs/13) first gave -278 ps of setup at the tree: the
top's placement stage repaired without the flow's dont_use list, and built
the reset and select trees of HB3xp67 delay cells (105 to 174 ps each).
Placement now applies the same cell restrictions as the other stages.

Wire length limit in the ECO
----------------------------

At global route the reset's path from ``rst_n`` to the pixel ready ports
(through the test-mode bypass of the reset synchronizer; one clk period less
the 470 ps output budget) read -77.8 ps at SS, and the global-route repair
left it. A first ECO cut every wire at 80 um: it put 569 BUFx2 buffers on
514 long wires, found no setup violation on its estimates, and the extracted
top then read -80.5 ps on the same path, where the routed top before that
ECO had read +12.0 ps for every path. The limit was taken out and the ECO
run again on the same routed database.

Figures
-------

===============================  ===============  ========  ===========  ========
Stage (worst slack / TNS, ps)    SS setup         SS hold   FF setup     FF hold
===============================  ===============  ========  ===========  ========
after repair at the tree         -5.2 / -6        +10.3     +104.3       +9.9
at global route                  -60.1 / -4098    -7.5      +62.5        -3.4
after repair at global route     -77.8 / -177     +14.9     +48.0        +6.3
routed, before the ECO           +12.0 / 0        -7.6      +125.7       -8.9
routed, ECO, extracted           +12.0 / 0        +15.9     +125.7       +6.6
===============================  ===============  ========  ===========  ========

- Detailed routing: 0 violations after 36 min on 8 threads (peak 28.1 GB).
- ECO: 5 slew violations (6 buffers), no setup violation, 7 hold endpoints
  (9 hold buffers); 15 cells added, 29 nets unrouted, 0 violations after
  16 min on 8 threads. Compared shape by shape, 48 of 19,541 nets changed
  their wires and 15 were added.
- 18,556 cells, 2,760.7 um2, SLVT 1.1%, hold buffers 2.42% of cell area
  (7.30% in the second pass).

Static IR drop at the top
-------------------------

With the locked limits no longer naming a 256x128 macro at the top, the
command's power and IR checks ran at the top for the first time. Each
partition counts with the 55.78 mW of its own sign-off run, about
3.05 W/mm2 over its outline with its macros, where the top's grid had been
sized with the partitions at 1.6 W/mm2 (the flow's own analysis then read
1.89% on VDD and 1.72% on VSS).

.. code-block:: text

   power_mw=246.92 (all-channel workload), 247.08 (memory test)
   drop/VDD  2.185 % (at most 2.5), 15.3 mV at u_part0 (28.903, 181.873)
   drop/VSS  3.0003 % (at most 2.5), 21 mV at u_part3 (242.36, 47.302)

The memory-test workload gives the same drop within 0.1 mV, because the
partitions, which dominate, count with their all-channel power in both
runs (their own memory-test run draws 56.18 mW, 0.7% more). VSS misses
the top's 2.5% share, worst at the west edge of the lower east partition
(``u_part3``), and VDD passes with 0.3 points to spare. Where the VSS bumps
stand against that point was not analysed. The grid was not changed in this pass: a denser M7 to M9 mesh over the
partitions means building the top again from its grid, which did not fit
in the time left. The miss stands in the pending list.

Sign-off and own checks
-----------------------

``signoff run signoff/pfd_top.toml --record`` (29 min on 8 threads), after
the partition's PASS: SIGNOFF OPEN, 28 checks passed, open ir (VSS above)
and lvs (the wells row, 1,596 n-wells inside the partitions). A first run
of this pass had found nothing failing under the rows for setup, hold,
clock-pin slew, data slew and power, which were then taken out and the run
repeated.

===========  ==============  ==============  ==============
Mode         SS setup/hold   TT setup/hold   FF setup/hold
===========  ==============  ==============  ==============
func         +14.7 / +29.5   +140.0 / +16.2  +189.7 / +6.6
shift        +1688 / +17.2   +1766 / +14.8   +1812 / +6.6
capture      +12.0 / +29.5   +84.4 / +16.2   +125.7 / +6.6
bist         +14.7 / +29.5   +140.0 / +16.2  +189.7 / +6.6
===========  ==============  ==============  ==============

Clock: skew 80.3 ps and mean insertion 458.4 ps at SS, port registers
within 19.7 ps of the mean, clock-pin slew at most 25.6 ps at TT.

The own checks ran on the final databases in two make invocations, the
scan flush and capture first and the rest beside the sign-off run (about
an hour in all on 2 threads each): scan flush, scan capture (both levels),
TAP-driven March C- on 39 macros, four-state reset, flat timing (every mode
and corner, worst setup +4.7 ps at SS, worst hold +6.6 ps at FF), skew
(44.8, 39.0 and 36.3 ps at SS, TT and FF), SLVT 2.91%, hold buffers 2.41%,
utilization and chains pass. Scan wiring fails: 3.84% in the partition,
6.09% in the top, 4.36% across the hierarchy. The check self-tests were not
run again on these databases.
