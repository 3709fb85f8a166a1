Integration notes
=================

These notes are for the chip that places ``pfd_top``. The ports, registers,
event and record formats and the reset rules are in the interface note; the
sizes, clocks and floorplan are in the specification.

Hand-off views
--------------

Each level is built by ``make`` from a clean checkout, and ``make views``
takes both to their final databases in ``build/LEVEL/``. ``make handoff``
then writes the views of each level to ``build/handoff/LEVEL/`` (the folder
is ``HANDOFF_DIR``). It builds no database: a missing input stops it by
name, and it fails unless every file below exists at the end. It lists each
file with its size and sha256 in ``manifest.txt``.

=======  ===========================  =============================================
View     File                         Notes
=======  ===========================  =============================================
GDS      ``LEVEL.gds``                copy of ``6_final.gds``, the top's with the
                                      partitions' layout in it
LEF      ``LEVEL.lef``                abstract, the partition's with the reserved
                                      M6 bands free
Liberty  ``LEVEL_SS.lib``,            one view a corner, each written in a session
         ``LEVEL_TT.lib``,            with only that corner loaded (the top's with
         ``LEVEL_FF.lib``             the partition's view of the same corner)
netlist  ``LEVEL.v``                  the final netlist without fillers and taps
SPEF     ``LEVEL_SS.spef``,           the extraction of the finishing stage
         ``LEVEL_TT.spef``,           (``6_final.spef``), once a corner
         ``LEVEL_FF.spef``
SDC      ``LEVEL.MODE.sdc``           ``constraints/LEVEL.MODE.sdc`` for func,
                                      shift, capture and bist
=======  ===========================  =============================================

ASAP7 has a single set of extraction rules, so the three SPEF files of a
level carry the same parasitics. The timing views are written from the
flow's constraints with no derate and no driving cell on the clock ports,
so the chip applies its own. Each view gives the insertion delay from
``clk`` as clock tree path arcs on that pin.

The constraints are in ps and fF and use the sign-off command's
``at_mean_arrival`` helper for the port budgets, so they count from the mean
clock arrival at the port registers.

Blocks
------

The figures were read from the final databases of the partition's third
pass and the top's second (runs 10 and 11), and the power pins from those of
run 15. The passes since keep the same outlines and signal pins.

=======================  ======================================  ==========================================
Item                     ``pfd_part``                            ``pfd_top``
=======================  ======================================  ==========================================
routed database          ``build/pfd_part/6_final.odb``          ``build/pfd_top/6_final.odb``
size                     211.68 x 86.40 um                       457.38 x 228.69 um
signal pins              252 on the south edge, on M3            270 on the west edge on M4 (pixel streams,
                                                                 ``clk``, ``rst_n``), 102 on the east edge
                                                                 on M4 (event port, ring), 87 on the south
                                                                 edge on M5 (TAP and test)
power pins               M6 straps of 0.288 um across the full   M9 straps of 2.0 um over the full height,
                         width, 20 VDD centred at y = 0.72 and   VDD at x = 2.127 + 6.25n um and VSS at
                         6.48 + 8.64n um and 20 VSS at           x = 5.252 + 6.25n um
                         y = 2.128 and 7.888 + 8.64n um
placement blockages      none                                    none
obstructions in the LEF  M1 to M5 whole, M6 outside the          M1 to M9 whole but for a 1.05 um strip
                         reserved bands                          along the north edge
reserved M6 bands        10 bands of 2.88 um centred at          none of its own, its buses use the
                         y = 4.32 + 8.64n um, held by routing    partitions' bands
                         blockages in the database
=======================  ======================================  ==========================================

The top places the partitions at y = 4.32 um modulo 8.64 um, the lower two
mirrored (MX), so their rows and M6 tracks fall on the top's. Over each
partition the top repeats the partition's blockages (M1 to M5, and M6
outside the bands), stopping 0.5 um inside its edges to leave its pins
free.

Clocks and resets
-----------------

``clk``, ``ring_clk`` and ``tck`` are asynchronous in every mode but shift,
where the tester drives ``clk`` and ``ring_clk`` from one 200 MHz source.
``rst_n`` and ``ring_rst_n`` may be asserted at any time; both are released
through two-flop synchronizers, so each domain leaves reset at the second
edge of its clock after the pin rises. Keep the ring input idle for those
two ``ring_clk`` cycles. ``trst_n`` may be asserted with ``tck`` stopped.

After ``rst_n`` the partitions take no beat for 256 cycles and the top takes
no record for 128 cycles while the memories are cleared. The host must then
write the threshold word of every channel that is to be judged: the low
half first, then the high half, which arms the channel.

Power
-----

The top's M8 and M9 mesh is fed from VDD and VSS bumps on a 50 um grid in
a checkerboard. The bump positions are written by the power-grid stage to
``build/pfd_top/bumps.toml``. The IR-drop limit of 3% a rail, counted
against the 0.7 V of the power corner, is shared as 0.5% inside a partition
and 2.5% in the top.

Test
----

The tester sets the mode with two pins. ``bist_en`` is a register of the
memory-test controller, not a pin, and is 0 in every mode but bist.

=========  =============  ===========  ==========================================  =================
Mode       ``test_mode``  ``scan_en``  Clocks                                      Constraints
=========  =============  ===========  ==========================================  =================
func       0              0            ``clk`` 941 ps, ``ring_clk`` 4.0 ns,        ``LEVEL.func.sdc``
                                       ``tck`` 20 ns, asynchronous
shift      1              1            ``clk`` and ``ring_clk`` from one 200 MHz   ``LEVEL.shift.sdc``
                                       source
capture    1              0            as func                                     ``LEVEL.capture.sdc``
bist       0              0            as func                                     ``LEVEL.bist.sdc``
=========  =============  ===========  ==========================================  =================

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0101. Test-Logic-Reset and ``trst_n`` select IDCODE. Registers
shift least significant bit first, and ``tdo`` changes on the falling edge
of ``tck``.

=============  ======  ====  =======================================  ==========================
Instruction    Code    Bits  Capture-DR                               Update-DR
=============  ======  ====  =======================================  ==========================
IDCODE         0001    32    0x1F0D0001                               --
MBIST_CTRL     1000    1     the start request                        start request = bit 0
MBIST_STATUS   1001    41    done, any fail and the 39 fail flags     --
BYPASS         1111    1     0                                        --
=============  ======  ====  =======================================  ==========================

Every other code selects BYPASS.

Memory test
~~~~~~~~~~~

The memory test runs March C- on all 39 macros at once. The tester holds
``test_mode`` and ``scan_en`` at 0, runs ``clk`` at 941 ps with ``rst_n``
released, and drives the TAP:

1. Load MBIST_CTRL and shift in 0, then load it again and shift in 1. The
   ``clk`` side starts only on a rising edge of the request that it has seen
   low since its own reset.
2. Wait about 2,600 ``clk`` cycles (2.8 us at 941 ps). Traffic stops, because
   the controller holds the pipelines in reset.
3. Load MBIST_STATUS and shift out 41 bits. Until bit 0 (done) is 1 the
   other bits read 0, so the register can be polled.
4. Write the thresholds again: the test destroys every memory.

======  ===================================================================
Bits    MBIST_STATUS
======  ===================================================================
0       done
1       any fail
2-10    ``u_part0`` macros 0 to 8
11-19   ``u_part1`` macros 0 to 8
20-28   ``u_part2`` macros 0 to 8
29-37   ``u_part3`` macros 0 to 8
38      threshold memory (``u_thr_ram``)
39      state memory (``u_state_ram``)
40      event log memory (``u_log_ram``)
======  ===================================================================

In a partition, macros 0 to 7 are the thumbnail banks and macro 8 the
region memory. A fail bit is 1 when its macro failed.

Scan
~~~~

The synchronized resets are replaced by the raw pins in ``test_mode``, so
the tester controls ``rst_n`` and ``ring_rst_n`` directly. The synchronizer
flops and the TAP are not scanned. In ``test_mode`` the ring hub's request
and acknowledge and the BIST start are read from control-point registers in
the chains instead of their synchronizers, and each such register inverts
at every capture pulse of its clock. Hold ``trst_n`` low during scan test, so
that the TAP keeps the start request at 0. In ``test_mode`` every SRAM
wrapper returns a register of the macro's inputs instead of the macro's
output, so capture observes the logic in front of each macro, the thumbnail
merge among it.

A pattern runs as follows:

1. Hold ``test_mode`` at 1 for the whole test.
2. Shift with ``scan_en`` at 1, ``clk`` and ``ring_clk`` pulsing together at
   200 MHz. ``scan_in`` and ``scan_en`` may change up to 2.5 ns after a
   rising edge of ``clk``, and ``scan_out`` is valid from 2.5 ns after the
   edge until the next.
3. After the last shift edge, set ``scan_en`` to 0 and let one 5 ns cycle
   pass, because ``scan_en`` is timed only at the shift clock. Then give the
   capture pulses on ``clk`` 941 ps apart (``ring_clk`` 4.0 ns apart).
4. Set ``scan_en`` to 1 again, let one 5 ns cycle pass, and shift the
   response out while the next pattern shifts in.

There are 40 chains, each running from ``scan_in[i]`` to ``scan_out[i]``:
first a segment of the top's flops, then a lockup latch, then chain
``i mod 10`` of partition ``i / 10``. Every stage inverts, because the scan
flop has only an inverted output. The chain order, flop by flop, is written
by the flow to ``build/pfd_top/scan_chains.tsv`` and
``build/pfd_part/scan_chains.tsv``. The table below is written from the
final databases by ``make doc-chains``.

.. include:: scan_chains.rst

Production test
~~~~~~~~~~~~~~~

The production test program runs the sets below in this order. Each set is
a STIL file (IEEE 1450) that names ports and cells as the final netlists
do. ``make checks`` writes the sets from the final netlists into
``build/checks/6_final/atpg/``, with the fault list and the coverage report,
and ``make handoff`` copies them into the hand-off, whose manifest gives
each file's size and sha256. The files are not kept in the repository.

=====  ==============  ==========================================  ===============================
Order  Set             Clocks                                      Tests
=====  ==============  ==========================================  ===============================
1      ``tap``         ``tck`` 20 ns, four ``clk`` pulses          TAP, IR capture, IDCODE, BYPASS,
                                                                   memory-test status
2      ``flush``       shift only                                  chains (chain test)
3      ``stuck_clk``   one ``clk`` pulse                           stuck-at, ``clk`` domain
4      ``stuck_ring``  one ``ring_clk`` pulse                      stuck-at, ``ring_clk`` domain
5      ``trans_clk``   two ``clk`` pulses 941 ps apart             transition, ``clk`` domain
6      ``trans_ring``  two ``ring_clk`` pulses 4.0 ns apart        transition, ``ring_clk`` domain
7      ``memtest``     ``clk`` 941 ps, ``tck``                     March C- on all 39 macros
=====  ==============  ==========================================  ===============================

A scan pattern shifts 437 cycles of 5 ns (the longest chain) while the
previous response shifts out, then takes a 5 ns settle cycle, its capture
pulses and another 5 ns cycle, about 2.2 us in all. The TAP set holds
``rst_n`` low, gives four ``clk`` pulses so that the memory-test status
registers take their reset values, then loads them through the chains to
read every status bit through MBIST_STATUS. It runs 6,799 ``tck`` cycles
(136 us). The memory test is the sequence given above, 4,623 cycles of
941 ps (4.35 us). The pattern counts of the scan sets are given with each
run's coverage in the run records.

Capture procedures
^^^^^^^^^^^^^^^^^^

Scan patterns follow the protocol above, and exactly one clock domain is
pulsed in each, because ``ring_clk`` is asynchronous to ``clk``:

- Stuck-at patterns strobe the outputs at the end of the settle cycle and
  then give one pulse of their domain.
- Transition patterns launch on the first pulse and capture on the second
  (launch on capture). Outputs are not strobed in them.
- The inputs other than the clocks and ``scan_in`` take the pattern's
  values in the settle cycle and hold them through the pulses, except the
  changing inputs of the transition sets below.
- A crossing is tested by the stuck-at patterns of the capturing domain,
  from the value loaded into the launching domain's flop.

During load and unload the inputs hold ``rst_n`` and ``ring_rst_n`` at 1 and
every data input at 0.

In a transition pattern the pixel streams (``pix*_tdata``, ``pix*_tuser``,
``pix*_tvalid``, ``pix*_tlast``) and ``evt_ready`` take a second value
between the launch and the capture pulse of ``clk``, and ``ring_in_data``
and ``ring_in_valid`` between the two pulses of ``ring_clk``. The second
value must not reach the port registers before their launch edge, and must
settle within the input budget of the capture constraints, which counts
from the mean clock arrival at the port registers. On the finals that
arrival is 283 to 457 ps after the ``clk`` pin (FF to SS) and 131 to 212 ps
after the ``ring_clk`` pin, so the tester moves the inputs at these times
after the launch edge at the pin and holds them through the capture pulse
and the settle cycle after it:

===============  ============  ==========  ================  =========================
Inputs           Clock         Budget      Move after the    Window at the pin
                                           launch edge       (SS arrival to FF budget)
===============  ============  ==========  ================  =========================
``pix*``         ``clk``       470 ps      560 ps            457 to 753 ps
``evt_ready``    ``clk``       380 ps      560 ps            457 to 663 ps
``ring_in_*``    ``ring_clk``  2.0 ns      1.0 ns            212 ps to 2.13 ns
===============  ============  ==========  ================  =========================

The resets, ``test_mode``, ``scan_en``, ``trst_n`` and every other input
keep the value of the settle cycle. In the STIL sets the changing ports form
the groups ``_change_clk`` and ``_change_ring``, set in the launch vector of
``launch_capture_clk`` and ``launch_capture_ring_clk`` with the tables
``launch_clk_change`` and ``launch_ring_change``.

ATPG constraints
^^^^^^^^^^^^^^^^

The ATPG holds what the capture constraints hold by case analysis
(``constraints/pfd_top.atpg`` and ``constraints/pfd_part.atpg``):

=============================  =====================  =========================================
Pin or register                Value                  Reason
=============================  =====================  =========================================
``test_mode``                  1 throughout           case analysis in capture
``scan_en``                    0 in capture           case analysis in capture
``trst_n``                     0 throughout           keeps the TAP's start request at 0
``u_bist_ctrl/bist_en_reg``    0 after every load,    its QN is held at 1 by case analysis, so
                               D 0 in every frame     no pattern may launch along its untimed
                                                      paths
``bist_en`` (partition alone)  0                      case analysis in the partition's capture
=============================  =====================  =========================================

The chip's file also names the changing inputs above (``change``), each
with the clock of its budget.

The TAP flops and the synchronizers are not scanned. Their state after a
load is what a simulation of the load gives with the scan data unknown, and
in capture they follow their clocks and asynchronous pins. The SRAM macros
are black boxes, with unknown outputs and unobserved inputs, so in
``test_mode`` the wrappers' observe registers stand in for them.

Faults and classes
^^^^^^^^^^^^^^^^^^

Stuck-at and transition faults sit on every pin of every standard cell of
the final netlists, two of each per pin, with the four partition copies
counted apart. Test coverage is detected faults over all faults less the
proven redundant and tied ones, fault coverage detected over all.

=====  ===================================================================
Class  Meaning
=====  ===================================================================
DS     detected by a scan set, in the set and pattern given
DC     detected by the chain test (flush), by simulation or by a rule of
       the coverage report
DT     detected by the TAP set, in a fault simulation on the TAP's netlist
DM     detected by the memory test: stuck-at faults in a March C- fault
       simulation of each wrapper's compare, and stuck-at and transition
       faults in a replay of the clk cycles of a gate simulation of the
       memory test, with each macro as a memory and a one-cycle delay at
       each change of the pin
RE     proven undetectable with ``test_mode``, ``scan_en``, ``trst_n`` and
       the resets free
TI     on a tie cell's net, stuck at the tie value
BL     undetectable under the test constraints only (kept in the total)
PD     possibly detected, counted as undetected
UD     undetected, including aborted test generation
=====  ===================================================================

The targets are a stuck-at test coverage of 98% for the chip and for each
level, and a transition test coverage on ``clk`` of 85% for the chip, with
the chain test credited.
