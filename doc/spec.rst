Telde-PFD specification
=======================

Telde-PFD is the picture fault detector of a 128-channel broadcast
monitoring probe. It reads the luma of decoded pictures as 16 x 16 tiles and
reports, for each channel, pictures that are frozen, black, blocky or
blurred. It is built in ASAP7 for ``clk`` at 941 ps (1.0627 GHz) at the slow
corner (SS, 0.63 V, 100 C), with hold also closed at the fast corner.

The design has two levels. ``pfd_part`` holds the tile pipeline for 32
channels and nine SRAMs; it is hardened once and placed four times.
``pfd_top`` holds the stream distribution, alarm hysteresis, event log,
ring hub, TAP and memory-test controller, three SRAMs, and the four
partition copies ``u_part0`` to ``u_part3``. What is seen at the ports and
registers is given in the interface note (Interface of Telde-PFD), which
the bench is written from.

Data flow
---------

The decoder array sends four AXI4-Stream pixel streams, one per
partition, each carrying 32 channels interleaved by tile. A tile is 64
beats of four 10-bit pixels. The top checks each tile's header and passes
the tile along the spine through register slices to its partition.

In the partition the tile stager checks the tile and presents each
16-pixel row together with the row above. The gradient unit, blur unit and
tile mean work on the beats as they arrive, so a tile's figures are ready a
few cycles after its last beat. The tile update then compares sampled
tiles with the previous picture's thumbnail, adds the tile to its region
entry, and at the end of a picture sums the eight region entries into one
64-bit picture record.

The top's alarm unit takes the records of the four partitions, judges each
detector against per-channel thresholds with N-bad / M-good hysteresis, and
writes alarm changes into the event log, which drains over a 64-bit
valid/ready port. A daisy-chained register ring gives the host access to
every register and memory. Memory test is started from the TAP.

Throughput
~~~~~~~~~~

A 1080p picture is 120 x 68 = 8,160 tiles. At 60 pictures a second, 32
channels need 32 x 8,160 x 60 x 64 = 1.0027 G beats a second, which is
94.4% of 1.0627 GHz. The partition therefore takes a beat in every cycle,
with no bubble between tiles, and ``s_tready`` falls only in reset, memory
test, the memory clear after either, and when the record FIFO is short of
space. The bench measures this as cycles per tile (goal: at most 64).

Clocks and modes
----------------

============  =========  ============================  ============  =============================
Clock         Port       Period (func, capture, bist)  Shift         Logic
============  =========  ============================  ============  =============================
``clk``       ``clk``    941 ps                        5.0 ns        everything but the two below
``ring_clk``  ring_clk   4.0 ns                        5.0 ns        ring side of the ring hub
``tck``       ``tck``    20.0 ns                       20.0 ns       TAP and its data registers
============  =========  ============================  ============  =============================

The three clocks are asynchronous in every mode except shift. In shift the
tester drives ``clk`` and ``ring_clk`` from one 200 MHz source, and the
constraints time them as one clock phase, because chains pass from one to
the other through lockup latches. Uncertainty is 28 ps for setup and 8 ps
for hold on every clock.

=========  =============  ===========  ===========  ===========================================
Mode       ``test_mode``  ``scan_en``  ``bist_en``  Use
=========  =============  ===========  ===========  ===========================================
func       0              0            0            normal operation
shift      1              1            0            scan shift at 200 MHz
capture    1              0            0            at-speed capture at 941 ps
bist       0              0            1            March C- on every macro at 941 ps, from the TAP
=========  =============  ===========  ===========  ===========================================

``bist_en`` is a register of the memory-test controller and an input port
of ``pfd_part``. Each level has one constraint file per mode,
``constraints/LEVEL.MODE.sdc``, in ps and fF. The layout flow uses a
further file per level in which ``scan_en`` and ``test_mode`` are left
free, so that clock gates pass the clock and hold repair also sees the
shift paths.

Crossings
~~~~~~~~~

There are three crossings: the ring hub's access request (``ring_clk`` to
``clk``) and its acknowledge with read data (back), the memory-test start
(``tck`` to ``clk``), and the memory-test status (back). Each is a level
handshake or held data qualified by a flag through a two-flop
synchronizer, and each path is bounded by a maximum delay of one period of
the faster clock.

Resets
------

Every functional flop has a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. Only synchronizer flops and the TAP, which is not
scanned, reset asynchronously. ``rst_n`` is taken asynchronously by a
two-flop reset synchronizer in the top and released on ``clk``; the
partitions and the spine slices get registered copies. In ``test_mode`` the
synchronized resets are replaced by the raw pins, so that the tester
controls them. The gates that hold ``pix*_tready`` and ``evt_valid`` low in
reset take the synchronizer's second stage in every mode. Its asynchronous
clear still drops them with ``rst_n``, and the pin never reaches a port
through logic, which in capture mode made a pin-to-pin path.

A clock gate is held open while its domain is in reset, so gated registers
take the reset too.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for 16 ``clk`` cycles. The synchronizer, the top's
registered copy and the partition's copy take up to four edges to reach the
deepest partition register. The register slices of the spine and
their skid buffers take their reset from the top's copies, so after those
four edges no beat is held anywhere from the pins to the partitions. We keep
four times that length, 16 cycles, as margin. An acknowledge that the reset
clears before the ring side has seen it is missed, and the access is then
answered with the error bit.

``ring_rst_n`` must stay low for 4 ``ring_clk`` cycles, which clears the
ring parser, the forward buffer and the two synchronizer stages.

``trst_n`` must stay low for 20 ns. It acts at once, with ``tck`` running
or stopped, as IEEE 1149.1 requires.

One domain alone in reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The register access crosses over a four-phase handshake. The ring side
raises a request with the address, write flag and data held in registers
that have no reset and are loaded only while the handshake is idle. The
``clk`` side performs the access, loads its read-data and error registers
(also without reset, loaded only while idle) and raises the acknowledge.
The ring side takes the data once it sees the acknowledge, drops the
request, and waits for the acknowledge to fall before the next request.

- ``clk`` reset during an access: if the ring side had already seen the
  acknowledge, it takes the held data, which the reset did not clear, and
  the access is complete. Otherwise the ``clk`` side comes out of reset
  with the request still high and answers it with the error bit set,
  without performing it. The access may have been performed just before
  the reset, which clears whatever it wrote. It never answers with cleared
  data.
- ``ring_clk`` reset during an access: the ring side forgets the access and
  its request falls. The ``clk`` side completes the access, sees the
  request low, and drops its acknowledge. No response is sent.
- ``trst_n`` during memory test: the test runs to the end and its status
  stays in the ``clk`` domain. The ``clk`` side starts a test only on a
  rising edge of the start request that it has seen low since its own
  reset, so a start value left over from power-up never starts a test.

No port takes a transfer while the logic behind it is in reset: the stream
ready signals, the event valid, the partitions' ready and record valid,
and host acknowledges stay low, and the ring output is idle while the ring
side is in reset.

After ``rst_n`` and after memory test, the partitions clear their region
memories (256 cycles, no beat taken) and their reference flags, and the
top clears its threshold and state memories (128 cycles, no record taken).
Every channel is then unarmed until the host writes its thresholds.

Partition
---------

``pfd_part`` has one parameter, ``CHANNELS`` (32; 16 to 32 is legal). The
top sets none, so all four copies use the default. Every port except the
scan ports is registered at the partition edge.

Tile stager
~~~~~~~~~~~

The stager registers the stream at the pins, counts beats, captures the
header on the first beat, and drops a tile whose ``tlast`` is not on beat
63 or whose header is out of range (counted, and marking the open picture
of its channel as damaged). It keeps one 16-pixel row, so the gradient
unit gets each beat together with the four pixels above it.

Gradient unit
~~~~~~~~~~~~~

For every beat it forms four horizontal steps (three inside the beat, one
with the last pixel of the previous beat of the row) and four vertical
steps (with the row above). Steps across column 7 to 8 and row 7 to 8 are
boundary steps; the rest are interior steps. It sums both per tile. Activity
is their total and is not stored.

Blur unit
~~~~~~~~~

For each 16-pixel row it finds the largest step, decides whether it is an
edge against the edge threshold, and measures the monotonic run that holds
it. It works on a completed row during the four beats of the next one.

Tile mean
~~~~~~~~~

An 18-bit sum of the 256 pixels; the mean is bits [17:10].

Thumbnail compare
~~~~~~~~~~~~~~~~~

Every fourth tile in both directions keeps its mean as one byte of the
thumbnail of its channel, in eight ``fakeram_256x64`` banks (four at 16
channels): bank channel / 4, word (channel mod 4) x 64 + i / 8, byte i mod 8,
with i = (row / 4) x 30 + column / 4. Each channel uses 64 words, enough for
its 510 bytes. The old word is read, the byte is merged from the macro's
output into its write data in the same cycle, and the word is written in
the next cycle, four cycles after the last beat (the limit is seven). A
same-word access in the following cycle therefore reads the merged word.

A picture can be a reference for the next one only if it closed complete,
undamaged, and with all of its sampled bytes written (510 for 1080p; the
number is a register, so the bench can use small pictures). Otherwise the
next picture's record has the no-reference bit, and the stale bytes of a
partial picture are never compared.

Region accumulator
~~~~~~~~~~~~~~~~~~

One ``fakeram_256x128`` at address channel x 8 + region, for four column
bands of 30 tiles by two row bands of 34 tiles. Each entry holds exact sums
for a full region of 1,020 tiles. The widths follow from the largest tile:

=============  ==========================  ==================  ====
Field          Largest per tile            Largest per region  Bits
=============  ==========================  ==================  ====
luma           256 x 1,023 = 261,888       267,125,760         28
boundary       32 x 1,023 = 32,736         33,390,720          25
interior       448 x 1,023 = 458,304       467,470,080         29
edge width     16 x 15 = 240               244,800             18
edge count     16                          16,320              14
tile count     1                           1,020               10
=============  ==========================  ==================  ====

That is 124 bits. Activity (boundary plus interior) would need 30 more
and is not stored. Because the fields hold exactly one region of one
picture, a tile that finds its entry full closes the picture as truncated
first; this only happens when a lost last tile and a lost first tile would
otherwise merge two pictures.

Channel frame state
~~~~~~~~~~~~~~~~~~~

``CHANNELS`` contexts in flops, each behind its own clock gate: picture
open, reference flag, the open picture's no-reference and damaged bits, and
its sampled and changed counts. The tile update reads them through a
32-way multiplexer whose select is registered and one-hot a cycle ahead,
and writes one context back once per tile.

Tile update and records
~~~~~~~~~~~~~~~~~~~~~~~

A tile's update is a short sequence: the thumbnail read and merge, the
region read-modify-write, and up to two picture closes. A close reads the
eight region entries, sums them, writes them back as zero, and formats the
record; three small dividers give the luma mean, the blockiness and the
mean edge width. Tiles end at least 64 cycles apart and every update ends
within 48 cycles of its last beat. The longest case is a tile that is both
first and last on a channel with an open picture, which closes two
pictures in about 38 cycles. Updates therefore never overlap, even on one
channel, and there is no bypass between them.

Records wait in a 4-entry FIFO, which takes the two records of one tile
with room for a stalled ``res_ready``.

Host access
~~~~~~~~~~~

The host reads and writes the configuration and reads the counters,
channel state, thumbnail words and region entries, one access at a time.
The tile pipeline has priority on a memory port. Reading the low part of a
64- or 128-bit word latches the whole word, so a word never tears.

Memory test and SRAM wrappers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro sits in a wrapper with the memory-test multiplexers and a
sticky comparator. One engine runs March C- (w0; up r0 w1; up r1 w0; down
r0 w1; down r1 w0; r0) on all nine macros at once: 10 x 256 = 2,560
operations. In ``test_mode`` each wrapper returns, instead of the macro's
output, a register that captures the macro's inputs every cycle, so scan
capture tests the logic in front of the macro (the thumbnail merge among
it) and the logic behind it sees known values. The comparator reads the
wrapper's output, after that multiplexer, so March C- also tests the
multiplexer's memory-side inputs, which no scan pattern can reach. The
multiplexer's output is kept through synthesis, so that the output and the
comparator share one multiplexer.

Top
---

Stream distribution
~~~~~~~~~~~~~~~~~~~

Per stream a register at the pins, the header check, and register slices
with skid buffers along the spine to the partition, with tile and drop
counters. A dropped tile makes one tile-error event. A dropped beat leaves
the pin register only when the first slice could take a beat, so the pin
register's load enable comes from that slice's registered ready and not
through the header check.

Alarm hysteresis
~~~~~~~~~~~~~~~~

Records of the four partitions are taken round robin. The unit reads the
channel's thresholds and state from two ``fakeram7_128x64`` memories,
judges four detectors, writes the state back and makes at most one event.
A record needs about eight cycles, so four records in 64 cycles leave a
wide margin. Host threshold writes are done by the unit itself between two
records, which makes them atomic against the read-modify-write of the
state word.

Event log
~~~~~~~~~

One ``fakeram_256x64`` used as a FIFO behind a three-entry output queue,
drained over ``evt_*``. The queue is a ring with a one-hot head and tail,
so ``evt_ready`` moves only the head and does not reach the queue's data
registers. Each of the five sources has a one-event slot and a lost
counter; the counts are reported as events, so every lost event is
counted until its source's counter saturates.

Ring hub
~~~~~~~~

On ``ring_clk``, a parser that consumes packets addressed to this node and
forwards the others one cycle later through an eight-word forward buffer.

The buffer lets a response go out whole while packets keep arriving.

The response bound of the interface note (40 ``ring_clk`` cycles from the
request's last word, input idle) is derived at 941 ps and 4.0 ns:

- The request crosses to ``clk`` in at most four cycles: one to the first
  edge, one for a metastable first stage, one for the second stage and the
  edge at which the hub raises the access.
- The longest access is a threshold write that arrives as the alarm unit
  starts its 128-cycle sweep after a memory test: the dispatch cycle, in
  which the unit's reset copy also rises, the sweep, three cycles of arming
  write, one of acknowledge and two back to the hub's acknowledge register,
  135 cycles in all. A partition access is acknowledged within 128 cycles
  of its request and ends within 133.
- Those 139 ``clk`` cycles are 130.8 ns, so the acknowledge is sampled by
  the 33rd ``ring_clk`` edge. One more edge for metastability, one for the
  second stage, one to set the pending response and one to register the
  header put it on the output after the 37th edge.
- The forward buffer holds at most eight words. With the input idle it
  empties in eight cycles, and a forwarded packet ends with it, well within
  that time.

The 38 cycles are rounded up to 40.

TAP and memory-test controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS. The
controller in ``clk`` holds the pipelines in reset with ``bist_en``, starts
the four partition engines and its own, gathers 39 fail flags and done,
and hands the status back to ``tck`` as held data behind a synchronized
done flag.

Test
----

Every flop except the synchronizers and the TAP is a scan flop (SDFH, which
has only an inverted output, so chains invert at every stage). There are 40
chains. Chain i enters at ``scan_in[i]``, runs a top segment of about T/40
flops and a lockup latch, then chain i mod 10 of partition i / 10 (about
P/10 flops), and leaves at ``scan_out[i]``; T and P are the flop counts of
the top and the partition. The partition's ten chains are balanced within
one flop, so equal top segments balance all 40.

Chains are stitched by placement after global placement and reordered after
detailed placement. A lockup latch (DLLx1) sits at each level crossing and
at each change of clock branch (``clk`` to ``ring_clk`` in the top).

Three synchronizer outputs have a control point (``pfd_control_point``):
the ring hub's request into ``clk``, its acknowledge into ``ring_clk`` and
the BIST controller's start. In ``test_mode`` the logic behind each of them
reads a scan register instead of the synchronizer, and the register inverts
its state at every capture pulse, so that launch on capture always launches
a transition there. In functional mode the register holds and is not read.
Without them the ring hub's request copy (53 registers) never changed in a
capture, and the register access path behind it could not be tested.

Floorplan
---------

Partition
~~~~~~~~~

The macros take 8 x 16.72 x 42 + 16.72 x 84 = 7,022 um2. The cells are
estimated at 3,200 um2 (24,000 cells). At 54% starting utilization, counted
as cells, taps and macros over the core, the core is 18,930 um2. The height
is 86.40 um, ten periods of 8.64 um, which is the common multiple of the
0.27 um row and the 0.064 um M6 pitch and also the smallest that holds the
84 um region memory. The width is then about 219 um.

The SRAMs stand on the north edge with their pins towards the logic. The
thumbnail banks stand in four pairs, each pair facing across a 10 um
channel that holds its merge, compare and test logic. The region memory
stands full height at the east end with its pins to the west. All ports
are on the south edge: streams at the west end, records, host and memory
test in the middle.

Top
~~~

The die is 2:1. Two partition widths and the 10 um channel between them
give about 448 um, so the first estimate is 458 x 229 um. Two partition
rows take 172.8 um, which leaves a spine of about 56 um for the top logic
and its memories (the event-log memory alone needs 42 um). The lower
copies are mirrored (MX), so every partition faces the spine with its
ports, and they are placed at y = 4.32 um modulo 8.64 um so that their
rows and M6 tracks fall on the top's.

Pixel streams enter on the west edge in stream order, with ``clk`` and
``rst_n`` between streams 1 and 2. The event port and the ring are on the
east edge, and the test pins on the south edge at the mouth of the channel
between ``u_part2`` and ``u_part3``.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on M1 to M6. A third of M6 is kept free for the top's
buses: bands of 2.88 um (45 tracks) centred in every 8.64 um period, held
by routing blockages that the abstract shows free. The top routes up to
M7; M8 and M9 carry only power.

In the partition, M1 and M2 rails, M5 vertical straps (also over the
macros' M4 pins) and M6 horizontal straps outside the reserved bands, two
VDD and two VSS in each 8.64 um period. The M6 straps are the supply pins.
The top has M7 straps over the whole die, joining the partitions' pins,
and an M8 and M9 mesh fed from VDD and VSS bumps on a 50 um grid in a
checkerboard. The mesh straps are 2 um wide, the widest that the rules
allow, with VDD and VSS alternating every 3.125 um, so every 16 um pad
covers three straps of its own net.

Budgets
-------

Timing
~~~~~~

The period is 941 ps with 28 ps of setup uncertainty and 5% on-chip
variation. The macros have typical views only and are derated by 10%, so
every path through a macro is an estimate.

- Pixel input: 470 ps outside leaves 941 - 470 - 28 = 443 ps from the pin
  to a register within 20 um of it.
- Event output: 380 ps outside leaves 533 ps from the last register.
- Partition ports are registered on both sides, and the partition
  constraints give 60% of the period (565 ps) to the outside.
- Thumbnail merge: the macro output at 240 ps derated and the write-data
  setup at 55 ps derated leave about 600 ps for the byte select, the merge
  and the wrapper's multiplexers.

IR drop
~~~~~~~

The drop is counted against the supply of the corner at which power is
taken (TT, 0.7 V), so 3% is 21 mV per rail. Because the drops of the two
levels add, the partition gets 0.5% (3.5 mV, from its M6 pins) and the top
2.5% (17.5 mV, from the bumps to the partition pins). The power used for
both levels is the all-channel workload with every macro at its
memory-test estimate (2.0, 3.5 and 1.2 mW per 256x64, 256x128 and 128x64
macro). A run with the memory test as the workload is made as well, since
in the partition its logic draws about 0.4 mW more, and the worse of the
two is checked.

The partition draws about 56 mW, 3.05 W/mm2 of its outline, so the top's
grid carries nearly all of the die's current. M7, M8 and M9 all have a
sheet resistance of 0.401 ohm, so the mesh is not free: with 1.6 um straps
10 um apart the top dropped 3.0% on VSS. The mesh is therefore drawn at the
widest strap and the closest spacing that the rules allow for wide wires.
The top's analysis draws a partition's current at the ends and middle of
its M6 pin straps, so the partition has as many VSS straps as VDD straps.

Clock
~~~~~

Skew at most 100 ps across the hierarchy at each corner. The top balances
its own sinks to the partition's insertion delay from its clock pin. SRAM
clock pins lead the registers that drive them, so that at the fast corner
most of the macros' 50 ps hold is met without buffers. The top's ``clk``
port registers must arrive within 5% of the period of their mean at every
corner, the limit of sign-off's port skew. The tree builder can leave a
single sink on an upper level of its tree, a stage or two ahead of the
sinks around it. The top's clock tree stage therefore moves every flop on
a net that also drives tree buffers to the nearby leaf net that brings it
closest to the top's flop mean at SS, and then any port register more than
20 ps from the port registers' mean to the nearby tree net that brings it
closest to that mean.

Cells
~~~~~

SLVT at most 25% of cells, with no SLVT flops or clock buffers. Hold
buffers under 10% of cell area. Scan wiring under 3% of the signal wire
length.
