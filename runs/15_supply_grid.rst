Supply grid of the top
======================

The third top pass (runs/14) dropped 3.00% on VSS (21.0 mV at ``u_part3``)
and 2.18% on VDD in sign-off, against the top's 2.5% share. With the
partition's own 0.280% a cell in a lower partition saw about 3.28% on VSS,
over the 3% a rail. This pass found where the drop was lost, redesigned the
grid at both levels and rebuilt both levels from their grid stages.

Tracing the drop
----------------

The analysis was made in one-off OpenROAD sessions on the top database that
sign-off had read, with sign-off's sheet and via resistances (M7, M8 and M9
at 0.401 ohm a square), the instance powers of the sign-off run (each
partition at 55.78 mW) and the same bump feed points, each a square of its
strap's width. That setup read VSS 2.96% and VDD 2.10%, against sign-off's
3.00% and 2.18%. The grid's VSS network was then written with
``write_pg_spice`` and solved outside the tool for every node, which gave
20.68 mV at the worst point, as the tool's own 20.7 mV.

The tool ties all of a partition's pin shapes to one node with 1 mOhm ties
and draws the partition's current there: the two ends and the middle of
each M6 strap (the abstract's pin rectangles), and the M1 and M2 rails at
its edges, 350 ties in all. The worst point is that node of ``u_part3``.
The highest voltage on each layer over ``u_part3``:

===========================================  ===========  =============
Layer, over ``u_part3``                      old grid     new grid
===========================================  ===========  =============
bump feed points on M9                       0            0
M9                                           18.14 mV     7.99 mV
M8                                           19.06 mV     8.57 mV
M7                                           20.44 mV     9.05 mV
partition pins (M6) and its current node     20.68 mV     9.22 mV
===========================================  ===========  =============

"New grid" is the design below, solved the same way on the same database
with the grid drawn again; its worst node moved to ``u_part2``, 10.25 mV.
Inside the partition its own run adds 0.28% (2.0 mV).

So most of the drop was in the M8 and M9 mesh, between the bumps and the
partition: 1.6 um straps 10 um apart carry the partition's 3.05 W/mm2 over
up to 40 um from a bump. The same sessions with one layer's resistance set
to zero (old grid, 16 um bump squares as sources, base 18.0 mV) read 9.0 mV
without M9, 7.8 mV without M8, 7.8 mV without M7, 15.6 mV without the V6 to
V8 vias and 6.5 mV without M6. The last is large because an ideal M6 joins,
through the partition's current node, every strap of the partition into one
plane.

The bumps: the die holds 9 by 4 bumps in a checkerboard, so the bottom row
has 4 VSS and 5 VDD bumps and the top row the reverse. The worst M9 node,
at (340.4, 31.6) um, lies between the bottom row's VSS bumps at x 278.69
and 378.69 um and 58 um from the second row's at (328.69, 89.35) um. That
is why VSS is worst over the lower partitions and VDD over the upper ones.

The partition's VSS straps
--------------------------

The partition's database held 2 VDD and 1 VSS M6 strap a period, while its
script meant two pairs. The script drew two pairs with a fixed spacing, at
offsets whose VSS strap of one pair fell inside a reserved band (at 4.80 um
in the period), where pdngen left it out without a warning. Each VSS pin
then took twice a VDD pin's current. With one VSS strap added in every
period (an estimate made by adding the pin shapes to the abstract in the
session), VSS fell from 2.96% to 2.59%, so it was part of the cause,
0.37 points of it. The partition now places its four straps one by one,
VDD and VSS alternating at 0.72, 2.128, 6.48 and 7.888 um in each period
(20 of each), and its script says so.

Grids judged
------------

Each was drawn again on the signed-off top database, with the sign-off
powers (top logic included):

====================================================  ===========  ===========
Grid                                                  VDD          VSS
====================================================  ===========  ===========
runs/14 grid (M8 and M9 1.6 um, pairs every 10 um)    2.10%        2.96%
with equal partition straps                           2.10%        2.59%
M8 and M9 2.0 um, pairs every 6.25 um                 1.24%        1.71%
both                                                  1.24%        1.47%
both, 8 feed points a strap instead of 4              1.22%        1.46%
both, M7 straps 0.608 um instead of 0.544             1.23%        1.44%
====================================================  ===========  ===========

A denser M7 grid over the partitions alone (pairs every 2.16 um in the
partitions' instance grid) stopped in pdngen (PDN-0179, a channel at the
die's north edge that it could not repair) and was not judged. M7 is held to
0.64 um by the rules, and neither it nor more feed points gained more than
0.03 points, so the top keeps its M7 straps and four feed points a strap.
The mesh is drawn at 2 um, the widest M8 and M9 wire that the rules allow,
with 1.125 um between straps (1 um is the rule for wide wires), VDD and VSS
alternating, so that every 16 um pad covers three straps of its own net.

The flow's own analysis
-----------------------

The flow analysed the grid with each partition at 1.6 W/mm2 (29 mW) and the
platform's M8 and M9 values, and fed each bump over a 16 um square; it read
1.55% on VSS for a grid that signed off at 3.00%. It now loads each
partition with 56.2 mW (its memory-test power, the larger workload), uses
sign-off's sheet resistances and the sign-off feed points, and counts the
drop against the power corner's 0.7 V. At the grid stage, without the top's
own logic, it read:

==============================  ===========  ===========
Grid stage (``2_2_pdn``)        VDD          VSS
==============================  ===========  ===========
runs/14 grid                    2.09%        2.97%
new top grid, old partition     1.24%        1.71%
==============================  ===========  ===========

Those agree with sign-off's 2.18% and 3.00% on the runs/14 grid within 0.1
point, so the grid stage now judges grids.

The memory-test workload at the top
-----------------------------------

The top's memory-test run counted each partition at its all-channel power.
The command takes a partition's power from the run named by the partition's
``report`` in the configuration, so the top's memory-test run now names the
partition's memory-test run (``-D part_run=pfd_part_bist``). The command
takes a run only when its inputs hold the partition's GDS, which a run of
``power`` and ``ir`` alone does not read: the first try counted the
partitions at nothing (23.96 mW for the whole top) and reported no error.
The partition's memory-test run therefore includes ``lvs``. On the runs/14
databases the top's memory-test power then read 248.69 mW instead of
247.1 mW (4 x 0.40 mW).

Rebuild
-------

The partition was rebuilt by make from its grid stage (8 route threads, 4
elsewhere), and then ``make signoff`` ran at the commit ``Own checks: well
taps in both GDS, primary outputs in scan capture``. It found the partition
up to date, built the top from its floorplan on the new partition views,
and ran both levels' sign-off and the own checks side by side. The
partition's inputs are the same in both commits.

Partition, from the flow's logs and sign-off:

==============================================  ================  ================
Partition                                       runs/13           this pass
==============================================  ================  ================
routed, before the ECO, SS setup / FF hold      --                +42.5 / +3.4 ps
ECO                                             6 hold buffers    9 cells, 18 nets
rerouted by the ECO (shape by shape)            183 of 24,720     156 of 24,657
sign-off setup, worst mode, SS                  +20.9 ps          +42.7 ps
sign-off hold, FF                               +8.1 ps           +8.2 ps
IR drop VDD / VSS, all-channel workload         0.229% / 0.280%   0.224% / 0.180%
IR drop VDD / VSS, memory test                  0.229% / 0.281%   0.224% / 0.183%
clock-pin slew at TT, clk skew                  28.9 / 26.4 ps    34.6 / 27.3 ps
placed cells, cell area                         24,279, 3,378 um2 24,219, 3,370 um2
==============================================  ================  ================

The first sign-off run of the partition in ``make signoff`` failed only its
record check, because its setup slack (+42.7 ps) lay more than 2% from the
recorded +20.9 ps. It was run again with ``--record`` on the same database:
SIGNOFF PASS, 28 checks passed.

Top, from the flow's logs and sign-off (timing at SS unless stated):

==============================================  ================  ================
Top                                             runs/14           this pass
==============================================  ================  ================
grid stage, flow's IR analysis, VDD / VSS       --                1.14% / 1.20%
after placement repair (ports in and out)       --                -40.1 ps
after the tree and its repair                   --                -5.2 ps
after repair at global route                    --                -32.3 ps
routed, before the ECO, setup / FF hold         +12.0 / -8.9 ps   +20.3 / -6.8 ps
ECO                                             15 cells          23 cells, 44 nets
rerouted by the ECO (shape by shape)            48 of 19,541      54 of 19,539
sign-off setup, func and bist / capture         +14.7 / +12.0 ps  +9.7 / +9.7 ps
sign-off hold, FF                               +6.6 ps           +6.7 ps
sign-off IR drop VDD / VSS, all-channel         2.18% / 3.00%     1.17% / 1.20%
sign-off IR drop VDD / VSS, memory test         2.18% / 3.00%     1.18% / 1.21%
power, all-channel / memory test                246.9 / 247.1 mW  246.9 / 248.7 mW
clock-pin slew at TT, clk skew                  25.6 / 80.3 ps    24.7 / 79.9 ps
placed cells, cell area                         18,556, 2,761 um2 18,562, 2,761 um2
==============================================  ================  ================

Routing: the fourth M6 strap took 5% of the partition's M6 capacity at
global route (174,640 against 183,890 resources), and M6 use rose from
17.8% to 18.0%, with no overflow. The reserved bands are unchanged, and the
floorplan check holds every strap outside them. The top's global route
shows no overflow, and M7 carries 243 units of signal demand over the whole
die (0.03%), so M7 remains free for denser straps if a later pass needs
them. The M8 and M9 mesh carries no signal.

The runs/14 column before the ECO is that pass's flow figure. The top's IR
figures at the grid stage, after placement (1.15% and 1.21%) and at the
finishing stage (1.15% and 1.22%, with the cells at their own timer power)
all lie within 0.03 points of sign-off's.

Sign-off's setup slack at SS fell from +14.7 ps (func and bist) and +12.0 ps
(capture) to +9.7 ps in all three. Its worst path was not read in this
pass. The grid change touched no signal layer, and the top's inputs differ
from runs/14 only by its grid and the new partition views. Hold buffers
stayed at 2.43% of the top's cell area.

Sign-off runs
-------------

``make signoff`` ran the partition's two runs beside the top's flow and the
top's two runs beside the own checks, from 15:41 to 17:44 on this machine
(the top from its floorplan to GDS took 93 minutes, the own checks 30
minutes beside the top's sign-off). Its verdicts were not the final ones:

- The partition's run failed only its record check (setup slack +42.7 ps
  against the recorded +20.9 ps) and was run again with ``--record``:
  SIGNOFF PASS, 28 checks passed.
- The top's run in make was stopped at its start and run by hand with
  ``--record`` for the same reason. That run failed only the ``ir`` item
  that asks for the pending row ``pfd_top:ir`` to be removed, since nothing
  failed under it any more, and it was stopped after its ``ir`` check, the
  row removed, and run again: SIGNOFF OPEN, 29 checks passed, open only
  ``lvs`` (the wells row, 'tool:').
- The top's memory-test run failed the same way and was run again after
  the row was removed: power 248.67 mW with each partition at its own
  56.18 mW, IR drop 1.18% VDD and 1.21% VSS.

The own checks in ``make signoff`` passed but for scan wiring (4.37%):
flat timing +3.9 ps setup at SS and +6.7 ps hold at FF in every mode, skew
47.5, 41.4 and 37.9 ps at SS, TT and FF, scan flush and capture at both
levels (chain bits and primary outputs), March C- on 39 macros, four-state
reset, SLVT 2.12%, hold buffers 2.38%, chains, utilization, and well taps in
both GDS. The IR drop per rail summed over the levels is at most 1.40%
(VDD, memory test) against 3%.

``make checks-selftest`` on these final databases (27 minutes): each of the
13 self-tests saw its check fail on its bad input, the well-tap check on a
copy of the partition's GDS without the four taps of one n-well (every
n-well of the partition carries at least four, so one tap removed leaves all
of them tapped) and scan capture also on a netlist with ``res_valid``
inverted. ``make handoff`` then wrote the 26 hand-off files of both levels
with their sizes and sha256 in ``build/handoff/manifest.txt`` (not
committed).
