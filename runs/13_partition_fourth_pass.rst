Partition fourth pass and the routed ECO
========================================

The fourth partition pass was built by make from synthesis to its views,
on the RTL of the freeze and with three changes to the flow, each from a
finding of the third pass (runs/10).

Slew at FF
----------

The third pass missed the 320 ps slew limit on 77 pins at FF. They were not
the clones of setup repair as such. Every one sat on a few wide nets, and
the worst was a 65-load net of the BIST select tree driven by a long-wire
buffer:

.. code-block:: text

   wire2367/Y   BUFx16f_ASAP7_75t_SL   driver slew 14 to 27 ps
   Pin capacitance: 32.248-41.830   Wire capacitance: 29.311   Number of loads: 65
   _25009_/B  ^ 289.79:359.68        clone2559/A ^ 317.01:394.43

The driver switches fast, and the slew builds up along 29 fF of wire to the
far loads, which repair at global route had estimated within the limit.
Setup repair then cloned gates on that net, which added their input pins to
it. The flow constraints of both levels now set a fanout limit of 16, which
the sign-off constraints do not have, so repair builds trees for such nets
at placement (206 fanout violations, 1,652 buffers in 267 nets). Slew is
also repaired again after setup repair at global route.

Result: the routed block had no slew or capacitance violation before the
ECO, at SS or FF.

Hold margin at global route
---------------------------

The route that had kept 20 ps of hold margin at global route inserted 1,831
hold buffers there (6.05% of cell area), and that route's pass was stopped.
The margin is 10 ps again, and the routed ECO on extracted parasitics takes
what routing costs. 25 hold buffers were inserted at global route.

Routed ECO
----------

The stage reads the routed database and that database's own extraction,
repairs slew, capacitance, setup (without gate cloning) and hold with an
8 ps margin at SS and FF, legalizes only the new and resized cells, removes
the wires of the nets on changed cells and calls the detailed router.

Why an earlier ECO rerouted the whole block: its session extracted the
wires before routing, and extraction drops the router's patches from the
wires in the session. The router then saw the block as broken (375,633
violations halfway through its first pass in this run's first try, which
was stopped). With the extraction in a stage of its own the router reads
every net that keeps its wires as routed and, in its first three passes,
routes only the others. It still visits the whole block in every pass, so
a small ECO costs about as long as three passes.

.. code-block:: text

   Timing routed, before the ECO SS: setup worst 32.2 ps, TNS 0.0 ps; hold worst 18.7 ps
   Timing routed, before the ECO FF: setup worst 174.7 ps, TNS 0.0 ps; hold worst 7.0 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 2 cells new, resized or moved; 4 nets unrouted
   [INFO DRT-0199]   Number of violations = 0.
   elapsed time = 00:19:31 (8 threads)

Compared shape by shape (``scripts/rerouted_nets.py``), the ECO changed the
wires of 120 of 24,647 nets and added 2: the 4 nets that it unrouted, and
the neighbours that the router's later passes repaired beside them. The
stage's own log line ("routing changed 24645 of 24647 nets") compares wire
lengths, which the router's rewrite of every wire changes; it is not a
count of rerouted nets.

Outline
-------

The first build of this pass (everything above up to its ECO) was run
through sign-off, which failed only on the die-area goal added at RTL
freeze: 18,326 um2 against 18,300. Its synthesis gave 16 um2 more cell area
than the one at freeze (2,706 against 2,690 um2), and the width derived from
54% utilization moved up one 0.432 um step to 212.11 um. The floorplan now
keeps the frozen width of 211.68 um (utilization 53.9%), and the pass was
built again from the floorplan. The figures below are of that second build.

Figures
-------

===============================  ===============  ========  ===========  ========
Stage (worst slack / TNS, ps)    SS setup         SS hold   FF setup     FF hold
===============================  ===============  ========  ===========  ========
after repair at the tree         +10.9 / 0        +21.5     +159.5       +10.0
at global route                  -37.3 / -2143    +16.2     +136.9       -3.5
after repair at global route     +23.1 / 0        +24.3     +160.0       +10.0
routed, before the ECO           +21.3 / 0        +14.4     +161.6       +3.4
routed, ECO, extracted           +20.9 / 0        +18.2     +165.4       +8.2
===============================  ===============  ========  ===========  ========

- Placement: 206 fanout violations, 1,641 buffers in 266 nets.
- Global route: 62 buffers in 32 nets for slew, 52 hold buffers.
- Detailed routing: 0 violations after 59 min on 8 threads (peak 14.4 GB);
  the last 6 violations took two stubborn-tile passes of about 17 min each.
- ECO: no slew, capacitance or setup violation found on the extracted
  block; 6 hold buffers, 12 nets unrouted, 0 violations after 21 min on 8
  threads. Compared shape by shape, 183 of 24,720 nets changed their
  wires (the 12, and 171 beside them) and 6 were added.
- 24,279 cells, 3,378.3 um2, SLVT 3.2% (none on flops, gates or clock
  buffers), hold buffers 2.41% of cell area. Clock insertion at SS 233.2 ps
  mean (spread 26.4 ps), at FF 136.7 ps (26.1 ps).
