Top first route
===============

The top's detailed route had been stopped after thirteen iterations with
three M3 spacing markers left. Routing is now a stage of its own that
starts from ``5_1_grt.odb``, and run that way on the same global route it
converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:36:56, elapsed time = 00:48:18, memory = 28885.09 (MB), peak = 31912.17 (MB)
   Route: 0 DRC violations after detailed routing

This top was built on the partition's second-pass views (runs/07). The
finishing stage then failed twice, on faults of its own script that had
never run before: the filler list held only LVT fillers (DPL-0050, no
fillers for RVT rows), and the scan wiring report called
``dbWire getLength``, which the Tcl binding returns as a pointer. Fill now
takes every Vt's fillers. The scan wiring figure is left to
``make check-scan-wirelength``, which reads the same database. The GDS
merge put the partition's GDS into the four copies with no empty cell
other than the SRAMs:

.. code-block:: text

   Stream: 4 copies of pfd_part from build/pfd_part/6_final.gds
   Stream: build/pfd_top/6_final.gds written, 226 cells, 0 errors

==========================  ==================  ====================
Figure                      At global route     Routed and extracted
==========================  ==================  ====================
Setup at SS                 -27.5 ps            +30.4 ps
Hold at SS                  +19.0 ps            -5.8 ps (TNS -51.2)
Hold at FF                  -42.8 ps            -12.5 ps (TNS -62.8)
clk skew, SS                103.6 ps            102.6 ps
clk skew, FF                91.9 ps             71.2 ps
ring_clk spread, SS         171.5 ps            124.2 ps
Hold buffers                --                  5.82% of cell area
==========================  ==================  ====================

Setup came out 58 ps better than at global route, as the closing notes of
the sign-off command lead one to expect on ASAP7.

What the figures show
---------------------

The worst hold paths at global route were all on ``ring_clk``, from the
ring reset synchronizer to the hub's buffer registers: the capturing
register's clock arrived 131 ps after the launching one's. The stock tree
for ``ring_clk`` was built from the east pin. Its leaf buffers were
legalized in a column at x = 230 um, up to 70 um from the hub's registers
(x 254 to 300 um), and its upper levels into the strip of rows east of
the partitions, y 50 to 180 um. The clock-pin slew reached 149 ps there.
On ``clk`` the sign-off run found 180 register clock pins over the 60 ps
limit at TT, worst ``u_alarm/held_reg[37]`` at 192 ps (229 ps at SS). Its
leaf buffer in tap 8 drives nine registers, and the wire to this one takes
68 ps: the builder's leaf clusters spread over most of the tap's 27 um
stretch and the full height of the spine, and the leaf nets could route
on M2 and M3. The two largest tap spreads (taps 8 and 9, 53 and 51 ps at
SS) come from such leaf nets.

Repair at global route had closed the ``ring_clk`` hold paths, but the
second global route after repair moved the clock wires again, which
opened them.

Fixes for the next top pass
---------------------------

- ``ring_clk`` and ``tck`` are brought in repeaters to the centre of
  their sinks, and the tree is built from there.
- Leaf clusters of the top's trees are held to 15 um and 12 sinks.
- Clock nets route on M4 to M7 (they were allowed on M2 and M3).
- Hold is repaired once more after the route that follows repair.

First top sign-off run
----------------------

``signoff run signoff/pfd_top.toml`` on this top (out folder
``build/signoff/pfd_top.first``) ended SIGNOFF FAIL with 17 checks passed,
among them bench, coverage, mutants, placement, grid, routing, macros,
corners, parasitics, sdc, constrained and exceptions. The failures, and what
follows from each:

==============  ===============================================  ==========================================
Check           Finding                                          Next step
==============  ===============================================  ==========================================
gatesim         RTL assertions of the partition fired in the     assertions start 63 cycles after a reset
                first cycles from a random start                 (gatesim then 18 of 18)
rtl             420 registers differ, 1,605 without a partner    an X source in the top RTL, as in the
                                                                 partition's record queue
equiv           the partitions' scan_in pins differ from the     listed under [[inserted]]
                tied pins of the synthesized netlist
structure       34 constant outputs (unused event bits)          listed under [[allow]]
crossings       no [[crossing]] entries                          entries written
slack           hold: port paths -7.9 ps SS and -10.7 ps FF;     slew and hold repair with margins; a hold
                shift -228 ps from ring_clk to clk D pins        exception on clk D pins from ring_clk in
                                                                 shift, where D pins capture nothing
electrical      192 pins over the 320 ps slew limit at FF        repair_design margins at global route
clocks          180 clock pins over 60 ps at TT                  smaller leaf clusters, clock nets on M4-M7
drc             64,436 V6 spacing markers in the grid's M2 to    -cut_pitch 0.078 on that connection
                M7 via stacks
lvs             1,592 n-wells with no tap, the first ones        not explained yet
                inside u_part1
power, ir       stopped: power.macro_mw names fakeram_256x128,   open row in signoff/pending
                which is not a macro of the top's layout
levels          the partition's report older than its RTL        the partition's new run
record          no row for pfd_top in runs/signoff.csv           first recorded run
==============  ===============================================  ==========================================
