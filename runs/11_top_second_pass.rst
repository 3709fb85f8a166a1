Top second pass
===============

The second top pass was built on the third partition pass (runs/10) from
synthesis to GDS, with the fixes that the first routed top asked for
(runs/09):

- ``ring_clk`` and ``tck`` reach the centre of their sinks in repeaters
  before their trees are built;
- leaf clusters of every top tree are held to 15 um and 12 sinks, and
  clock nets route on M4 to M7;
- slew is repaired with 20% margin at global route, before and after setup
  repair, and hold with 20 ps;
- the grid's M2 to M7 via stacks take a 78 nm cut pitch.

A second hold repair after the route that follows repair stopped the stage
with ``EST-0104 inconsistent parasitics state`` on the first try. Since hold
at FF was +3.3 ps after that route, the step was dropped and the repair
margin raised instead.

===============================  ===============  ========  ===========  ========
Stage (worst slack / TNS, ps)    SS setup         SS hold   FF setup     FF hold
===============================  ===============  ========  ===========  ========
after repair at the tree         -21.2 / -61      +24.1     +99.5        +7.7
at global route                  -80.2 / -7648    +4.4      +52.7        -33.7
after repair at global route     -61.8 / -3970    +33.5     +77.4        +4.3
routed and extracted             -53.2 / -1644    +1.4      +103.0       -0.3
===============================  ===============  ========  ===========  ========

Detailed routing: 0 violations after 36 min on 8 threads, peak 26.9 GB.
19,933 cells, hold buffers 7.30% of cell area, SLVT 1.7%. 48 lockup
latches, 40 chains of 436 to 437 flops (+0.05%).

=========================  ==============  ==============
Clock (routed, SS)         First top       Second top
=========================  ==============  ==============
clk skew, hierarchy        102.6 ps        98.1 ps
ring_clk spread            124.2 ps        98.6 ps
clock-pin slew, TT         192.5 ps        182.8 ps
pins over 60 ps, TT        180             169
=========================  ==============  ==============

The flow's report and the sign-off command agree on the skew (98.6 ps
there). The leaf clusters did little for clock-pin slew: the alarm unit's
registers still see 183 ps at TT.

Sign-off
--------

``signoff run signoff/pfd_top.toml --record`` (29 min on 7 cores, out
folder ``build/signoff/pfd_top``): SIGNOFF FAIL, 23 checks passed, among
them rtl and equiv (after the event log fix), gatesim 18 of 18, crossings
14 of 14, drc (the V6 markers are gone), routing, grid, structure, coverage
and mutants (96.7%, control 80%).

- **slack**: setup -47.4 ps at SS in func, capture and bist, 63 endpoints,
  all on the pixel input ports. The worst path, ``pix0_tvalid`` to the
  stream 0 pin slice, counts its 470 ps from the mean clock arrival (489 ps)
  while the capturing register's clock arrives at 401 ps, and it carries
  four hold buffers (130 ps) that repair at global route added. Hold
  -0.3 ps at FF on one scan path in the alarm unit.
- **clocks**: 169 clock pins over 60 ps at TT.
- **electrical**: 44 pins over the 320 ps slew limit at FF (192 in the
  first top).
- **lvs**: 1,600 n-wells reported without a tap, at points inside the
  partitions, which the command says it does not check inside. Listed as a
  fault of the command.
- **power, ir**: stopped by the locked ``power.macro_mw`` entry for
  ``fakeram_256x128``, which is not a macro of the top's layout. The flow's
  own analysis of the top grid (bump sources, partitions at 1.6 W/mm2,
  macros at their estimates) reads 11.89 mV (1.89%) on VDD and 10.81 mV
  (1.72%) on VSS against the top's 2.5%.
- **levels**: the partition's report was being rewritten when this run
  read it. A run of ``--only levels`` follows the partition's own run.

Not done in this pass: a routed ECO for the last slew and timing misses
(the attempt in runs/10 rerouted the whole design), and a clock tree for
the pin slices that lands at the mean arrival.
