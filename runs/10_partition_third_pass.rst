Partition third pass
====================

The third pass took the partition from synthesis to GDS again with the
fixes that the second pass and the first top run asked for:

- the record queue's head read defined for every pointer code (the X past
  the end of the array had cost the rtl comparison 766 register partners);
- M5 straps every 2.7 um instead of 5.4 um, and a second M6 pair in each
  8.64 um period, against the 0.86% drop at clock buffers halfway between
  M5 straps;
- scan chains ordered as open tours from scan_in to scan_out through their
  strips;
- a buffer at every port after the last stitch (129 inputs, 118 outputs).

It was built in its own folder, with the partition synthesized from the
record-queue fix before the assertions were gated on a reset. That later
change touches assertions only, which synthesis ignores; the rtl check
compares the final netlist with the committed RTL.

Scan wiring
-----------

======================================  ======================  ======
Chain order (placed, half-perimeter)    Scan wire               Share
======================================  ======================  ======
strips, north and south halves          12,579 of 143,609 um    8.76%
open tours (kept)                       7,224 of 139,183 um     5.19%
open tours, placed again with the       6,951 of 140,061 um     4.96%
chains connected (not kept)
======================================  ======================  ======

A tour through 3,584 flops spread evenly over the 18,175 um2 core cannot
be much shorter than 0.7 x sqrt(3,584 x 18,175) = 5,650 um, 4.1% of the
signal wire, so ordering alone cannot reach 3%. Placing again with the
chains connected pulled the flops together by only 0.23 points, because
each flop carries many functional nets beside its one scan net. That is
the third approach that missed the target (strips, tours, scan-aware
placement), and the item stays open with its best figure.

First route
-----------

The first route of the pass (3a) repaired slew before setup at global
route, as the second pass had:

=================================  ===============  ========  ===========  ========
Stage (worst slack / TNS, ps)      SS setup         SS hold   FF setup     FF hold
=================================  ===============  ========  ===========  ========
after repair at the tree           +10.9 / 0        +19.1     +161.8       +10.0
at global route                    -139.1 / -42336  +20.5     +68.7        +6.6
after repair at global route       +22.8 / 0        +20.5     +152.0       +10.0
routed and extracted               +10.6 / 0        +9.9      +166.9       +1.5
=================================  ===============  ========  ===========  ========

Its sign-off run, stopped once the findings were clear, failed on three
things:

- **electrical**: 77 pins over the 320 ps slew limit at FF, worst
  ``clone2559/A`` at 394 ps. The gates that setup repair had cloned at
  global route came after the slew repair. Slew is now repaired again
  after setup repair, and hold keeps 20 ps (routing had taken 8.5 of the
  10 ps margin).
- **structure** and **equiv**: ``res_data[63]``, now a constant, and the
  region memory's observe bit 124 were driven from a tie net that kept
  the name ``scan_out[0]``, so the written netlist drove ``scan_out[0]``
  twice. Stitching now renames such a net also when it reaches another
  port, and the finishing stage renames any net that carries a port's
  name without reaching the port.
- A routed ECO stage (repair on extracted parasitics, incremental global
  route, detailed route of the touched nets) was tried on the second
  pass's partition and on the first top. The detailed route assigned
  tracks to every net again, as a full route, and at the top stopped in
  a connectivity check (``checkConnectivity break, net pix0_tdata[12]``).
  It was dropped; repair margins at global route stand in its place.

Second route, stopped
---------------------

A second route of the pass (3b), with slew repaired again after setup
repair and 20 ps of hold margin, reached +22.2 ps setup and +18.9 ps hold
at FF after repair at global route. Its detailed route, on 4 threads beside
the top's, stood at 6 violations for several iterations after 65 minutes
and was stopped to leave time for sign-off. Run again alone on 8 threads,
it reached the same 6 markers on M3 (3 spacing, 1 short, 2 end-of-line
keep-out) after 30 minutes and kept them through three more iterations
(20 minutes), so it was stopped as not converging. The pass is signed off
on the first route; the script change stands, and the 6 markers are the
next thing to look at.

Sign-off
--------

The first route's database, with its netlist names mended by the finishing
stage, went through ``signoff run signoff/pfd_part.toml --record``
(15 min on 5 cores, out folder ``build/signoff/pfd_part``). 25 checks
passed. Against the second pass:

==================  ===============================  ===================================
Check               Second pass (runs/07)            Third pass
==================  ===============================  ===================================
ir                  0.86% VDD, 0.84% VSS (open)      0.29% VDD, 0.26% VSS (pass, 0.5%)
rtl                 40 registers differ (open)       pass
electrical          2 slew pins, 11 bare ports       77 slew pins at FF, ports buffered
slack               pass in every mode and corner    pass in every mode and corner
                    (+13.3 ps setup, +3.6 ps hold)   (+10.6 ps setup, +1.5 ps hold)
mutants             96.7%, control 90%               96.7%, control 85%
power               --                               55.8 mW
==================  ===============================  ===================================

The open item is the slew of the cloned gates; its row in
``signoff/pending`` names the fix that did not finish routing.

Power and IR drop with the memory test as the workload
------------------------------------------------------

``signoff run signoff/pfd_part_bist.toml --only power,ir`` takes the
TAP-driven March C- run as the workload in place of the all-channel one
(out folder ``build/signoff/pfd_part-bist``, 7 min on 4 cores). The macros
draw their BIST estimates in both runs, so only the logic differs:

==============  ==================  ==================
Figure          All channels        Memory test
==============  ==================  ==================
power           55.84 mW            56.27 mW
logic power     9.45 mW             9.86 mW
IR drop VDD     0.289%              0.293%
IR drop VSS     0.263%              0.262%
==============  ==================  ==================

The memory test draws 0.4 mW more than the all-channel workload, so the
all-channel case does not bound it, as the specification had assumed; both
stay well inside the partition's 0.5%, and the specification now asks for
both runs. Both figures average over the whole
run, and both rest on the macros' estimates. The top's power and IR checks
do not run (a locked limit, see ``signoff/pending``), so the same
comparison at the top is not made.
