Interface of Telde-PFD
======================

This note gives everything that can be seen at the ports and registers of
``pfd_top`` and ``pfd_part``. The bench and the reference model are written
from it. Sizes, clocks and the floorplan are in the specification. All
counts and sums are unsigned. A cycle is a ``clk`` cycle unless another
clock is named. "Transfer" means a cycle in which valid and ready are both
high at the rising edge.

Top ports
---------

========================  ====  =========  ================================================
Port                      Dir   Clock      Use
========================  ====  =========  ================================================
``clk``                   in    --         main clock, 941 ps
``rst_n``                 in    async      main reset, active low
``pix{k}_tdata[39:0]``    in    clk        stream k pixels, k = 0 to 3
``pix{k}_tuser[23:0]``    in    clk        stream k tile header (first beat)
``pix{k}_tvalid``         in    clk        stream k beat valid
``pix{k}_tlast``          in    clk        stream k last beat of a tile
``pix{k}_tready``         out   clk        stream k ready
``evt_data[63:0]``        out   clk        event word
``evt_valid``             out   clk        event valid
``evt_ready``             in    clk        event ready
``ring_clk``              in    --         ring clock, 4 ns
``ring_rst_n``            in    async      ring reset, active low
``ring_in_data[15:0]``    in    ring_clk   ring input word
``ring_in_valid``         in    ring_clk   ring input valid
``ring_out_data[15:0]``   out   ring_clk   ring output word
``ring_out_valid``        out   ring_clk   ring output valid
``tck``                   in    --         test clock, 20 ns
``trst_n``                in    async      TAP reset, active low
``tms``, ``tdi``          in    tck        TAP inputs
``tdo``                   out   tck        TAP output (0 when not shifting)
``test_mode``             in    static     1 in scan shift and capture
``scan_en``               in    clk        scan shift enable
``scan_in[39:0]``         in    clk        scan chain inputs
``scan_out[39:0]``        out   clk        scan chain outputs
========================  ====  =========  ================================================

``test_mode``, ``scan_en`` and the scan chains are for production test only.
In functional use ``test_mode`` and ``scan_en`` are held at 0.

Partition ports
---------------

``pfd_part`` has one parameter, ``CHANNELS`` (default 32, legal 16 to 32).

==========================  ====  ================================================
Port                        Dir   Use
==========================  ====  ================================================
``clk``, ``rst_n``          in    clock; synchronous reset, active low
``s_tdata[39:0]``           in    pixels, four per beat
``s_tuser[23:0]``           in    tile header
``s_tvalid``, ``s_tlast``   in    beat valid, last beat
``s_tready``                out   ready
``res_data[63:0]``          out   picture record
``res_valid``               out   record valid
``res_ready``               in    record ready
``host_req``                in    host access request
``host_we``                 in    1 for a write
``host_addr[15:0]``         in    word address
``host_wdata[31:0]``        in    write data
``host_ack``                out   access done (one cycle)
``host_rdata[31:0]``        out   read data, valid with ``host_ack``
``bist_en``                 in    memory test mode
``bist_start``              in    one-cycle start pulse, while ``bist_en`` is high
``bist_done``               out   March C- finished
``bist_fail[8:0]``          out   fail flag per macro
``test_mode``               in    1 in scan shift and capture
``scan_en``                 in    scan shift enable
``scan_in[9:0]``            in    scan chain inputs
``scan_out[9:0]``           out   scan chain outputs
==========================  ====  ================================================

Pixel streams
-------------

Each stream is AXI4-Stream. ``tdata``, ``tuser`` and ``tlast`` are held
while ``tvalid`` is high and ``tready`` is low. A tile is 64 beats in raster
order. Beat b carries row b/4 and columns 4(b mod 4) to 4(b mod 4)+3 of the
16 x 16 tile, with the leftmost pixel in bits [9:0] and the next ones in
[19:10], [29:20] and [39:30]. Pixels are 10-bit luma.

The header is read on the first beat of a tile. The first beat after reset,
and every beat after a beat with ``tlast``, is a first beat.

=========  =====================================================
TUSER      Meaning
=========  =====================================================
[6:0]      channel (stream k carries channels 32k to 32k+31)
[13:7]     tile column, 0 to 119
[20:14]    tile row, 0 to 67
[21]       first tile of a picture
[22]       last tile of a picture
[23]       reserved, must be 0
=========  =====================================================

A tile is good when it has exactly 64 beats with ``tlast`` on beat 63 only,
a column of at most 119, a row of at most 67 and bit 23 clear. The
partition reads only channel bits [4:0] and also requires that number to be
below ``CHANNELS``. The top additionally requires bits [6:5] to equal the
stream number.

Top stream distribution
~~~~~~~~~~~~~~~~~~~~~~~

The top checks the header of every tile on its first beat. A tile whose
channel is not of this stream, whose ``channel mod 32`` is not below
``CHANNELS``, whose row or column is out of the grid or whose bit 23 is set
is accepted and dropped whole (up to its ``tlast``), counted in the stream's
drop counter, and reported by one tile-error event. Other tiles are
forwarded to partition k unchanged and counted in the stream's tile
counter. The top does not check the beat count; the partition does.

``pix{k}_tready`` is low while ``rst_n`` is low, during memory test, and
while the register slices towards partition k are full.

Partition stager
~~~~~~~~~~~~~~~~

A tile whose ``tlast`` comes before beat 63, or which reaches beat 63
without ``tlast``, is dropped. In the second case the following beats up to
and including the next ``tlast`` are dropped with it. A tile with a bad
header is dropped too. Each dropped tile adds one to ``DROP_COUNT`` and
marks the open picture of its channel (TUSER [4:0], when below
``CHANNELS``) as damaged.

A good tile is then discarded, counted in ``DISCARD_COUNT``, and has no
other effect when its channel is disabled in ``CHANNEL_ENABLE``, or when the
channel has no open picture and the tile is not a first tile.

``s_tready`` is low while ``rst_n`` is low, while ``bist_en`` is high,
during the region clear that follows either (256 cycles), and while the
record FIFO could not take two more records beyond those reserved by the
tile being updated. With ``res_ready`` high it is high in every other
cycle, so back-to-back tiles are taken with no bubble (64 cycles a tile).

Per-tile figures
----------------

For a good tile with pixels p[r][c] (row r, column c, 0 to 15):

===================  =============================================================  =======
Figure               Definition                                                     Bits
===================  =============================================================  =======
luma                 sum of all 256 pixels                                          18
mean                 luma bits [17:10]                                              8
horizontal step      \|p[r][c+1] - p[r][c]\|, c = 0 to 14                           10
vertical step        \|p[r+1][c] - p[r][c]\|, r = 0 to 14                           10
boundary             sum of the 16 horizontal steps at c = 7 and the 16 vertical    15
                     steps at r = 7 (across the inner 8 x 8 boundaries)
interior             sum of the other 448 steps                                     19
edge count           number of rows with an edge (below)                            5
edge width           sum of the widths of those edges                               8
===================  =============================================================  =======

Edges are found in each row separately. Let d[c] = p[r][c+1] - p[r][c]
(signed) for c = 0 to 14, and c* the lowest c with the largest \|d[c]\|. The
row has an edge when \|d[c*]\| is greater than the edge threshold
(``CONFIG`` [9:0]). Its width is the length b - a + 1 of the longest run of
consecutive steps a <= c* <= b in which every d[c] is non-zero and has the
sign of d[c*]. A width is 1 to 15.

Pictures and regions
--------------------

A picture of a channel opens with a first tile and closes either at a last
tile (complete) or early (truncated). A tile that is both first and last
opens and closes a one-tile picture.

The eight regions of a picture are four column bands of 30 tiles by two row
bands of 34: region = 4 x (row / 34) + column / 30. The region entry of a
channel holds exact sums over the tiles of the open picture in that region.

=========  ==================  =====
Bits       Field               Width
=========  ==================  =====
[27:0]     luma                28
[52:28]    boundary            25
[81:53]    interior            29
[99:82]    edge width          18
[113:100]  edge count          14
[123:114]  tile count          10
[127:124]  zero                4
=========  ==================  =====

A good, accepted tile is handled in this order:

1. If it is a first tile and its channel has a picture open, that picture
   is closed as truncated.
2. If its channel has no picture open (also after step 1), a picture opens.
   The new picture has no reference unless the reference flag is set.
3. If its region entry already counts 1,020 tiles, the picture is closed as
   truncated and a new one opens as in step 2. The entry sizes hold a full
   region of a 1080p picture, so this happens only when pictures merged
   after a lost last tile.
4. The tile is added to its region entry.
5. If it is a last tile, the picture is closed as complete.

Closing a picture reads and sums the channel's eight region entries,
clears them, and queues one picture record. Every update of a tile ends
within 48 cycles of its last beat, and the record FIFO holds four records,
so the two records that one tile can close always fit. Tiles end at least
64 cycles apart, so the updates of two tiles never overlap, even on one
channel.

Thumbnail compare
-----------------

A tile whose row and column are both multiples of 4 is sampled (30 x 17 =
510 positions in a 1080p picture). With i = (row / 4) x 30 + column / 4, its
byte is byte i mod 8 of word (channel mod 4) x 64 + i / 8 of bank
channel / 4. The stored byte is read, and the tile's mean replaces it.

A sampled tile adds one to the sampled count of the picture it lands in
(saturating at 511). When that picture has a reference it also adds one to
the changed count (also saturating at 511) if \|mean - stored byte\| is
greater than the thumbnail tolerance (``CONFIG`` [17:10]). The byte is
written in every case, at most seven cycles after the tile's last beat is
transferred at the partition port.

The channel's reference flag is set when a picture closes complete, not
damaged, with a sampled count equal to ``CONFIG`` [26:18] (510 after reset).
Every other close clears it, as do reset and memory test. The thumbnail
banks are not cleared, because the flag guards them.

Picture records
---------------

Each closed picture gives one 64-bit record on ``res_data``. Records leave
in the order their pictures closed. ``res_data`` is held while
``res_valid`` is high and ``res_ready`` is low.

=======  ================  ===================================================
Bits     Field             Value
=======  ================  ===================================================
[4:0]    channel           channel number in the partition (TUSER [4:0])
[5]      no reference      the picture had no reference
[6]      truncated         closed early
[7]      damaged           a tile of the channel was dropped while it was open
[20:8]   tile count        N, tiles added (1 to 8,160)
[29:21]  sampled           sampled tiles
[38:30]  changed           changed sampled tiles (0 without a reference)
[46:39]  luma mean         floor(L / (1024 N))
[54:47]  blockiness        min(255, floor(224 B / I)); I = 0 gives 255 if B > 0, else 0
[62:55]  edge width        floor(16 W / E); E = 0 gives 0
[63]     zero
=======  ================  ===================================================

L, B, I, W and E are the picture's sums of luma, boundary, interior, edge
width and edge count. A blockiness of 16 means that steps across the 8 x 8
boundaries are as large, on average, as the other steps.

Partition host access
---------------------

An access is a request held until it is acknowledged. ``host_we``,
``host_addr`` and ``host_wdata`` are stable while ``host_req`` is high. The
partition raises ``host_ack`` for one cycle, with ``host_rdata`` for a read,
and the access ends in that cycle. ``host_req`` may stay high for the next
access in the following cycle. The tile pipeline has priority on every
memory, so an access can wait, but it is acknowledged within 128 cycles.
While ``bist_en`` is high, or while ``rst_n`` is low, no access is
acknowledged; an access pending when ``rst_n`` rises or ``bist_en`` falls
is performed afterwards and returns the data of that time.

Reads of unmapped addresses return 0 and writes to them are ignored; both
are acknowledged.

===============  ====  =========================================================  ==========
Address          R/W   Contents                                                   Reset
===============  ====  =========================================================  ==========
0x0000           R     ``PART_ID`` = 0x50464402                                   --
0x0001           RW    ``CONFIG``: [9:0] edge threshold, [17:10] thumbnail        0x07F81040
                       tolerance, [26:18] sampled tiles of a complete picture,
                       [31:27] read 0
0x0002           RW    ``CHANNEL_ENABLE``: bit c enables channel c; bits at and   all ones
                       above ``CHANNELS`` read 0
0x0003           R     ``TILE_COUNT``: good tiles accepted (not discarded)        0
0x0004           R     ``DROP_COUNT``: tiles dropped by the stager                0
0x0005           R     ``DISCARD_COUNT``: good tiles discarded                    0
0x0006           R     ``RECORD_COUNT``: records queued                           0
0x0100 + 4c      R     channel c state: [0] picture open, [1] reference flag,     0
                       [2] open picture has no reference, [3] open picture
                       damaged; with no picture open, [3:2] and the counts
                       (next row) read 0
0x0101 + 4c      R     channel c counts: [8:0] sampled, [24:16] changed           0
0x1000 + 512b    R     thumbnail bank b, word w: +2w low half, +2w+1 high half    --
 + 2w + h
0x2000 + 4e + q  R     region entry e (channel x 8 + region), quarter q           --
                       (q = 0 is bits [31:0])
===============  ====  =========================================================  ==========

Channels at and above ``CHANNELS`` and thumbnail banks that are not built
read 0. The counters are 32 bits and wrap. ``CONFIG`` after reset holds an
edge threshold of 64, a tolerance of 4 and 510 sampled tiles.

Reading the low part of a thumbnail word (h = 0) or of a region entry
(q = 0) reads the whole word into a latch, returns its low 32 bits, and
the other parts are then read from that latch. A word therefore never
tears, even when a tile updates it between the parts. Reading a high part
without the low part first returns whatever the latch holds.

A host read of a word in the cycle after the pipeline wrote it returns the
new word; in particular a read of a thumbnail word in the cycle after a
byte merge returns the merged word.

In capture mode (``test_mode`` 1, ``scan_en`` 0) each memory returns its scan
observe register instead of the stored word. That register holds the
memory's write data of the previous cycle with the address, write enable
and chip enable XORed into bits [9:2], 1 and 0, so a read of region entry e
returns e in bits [9:2], 1 in bit 0 and 0 in every other bit, and the
stored entry is kept.

``test_mode`` alone selects between the macro and the register, so a host
read returns the register whenever ``test_mode`` is 1 at the ``clk`` edge
after its memory access, even with ``test_mode`` at 0 before and after. At
such an edge the ring hub's request and the memory-test start are also
read from their control-point registers (Integration notes, section Test),
so the hub may perform the access again and return the stored word, or a
memory test may start.

Partition memory test
---------------------

While ``bist_en`` is high the tile pipeline, channel state and record FIFO
are held in reset, and ``s_tready`` and ``res_valid`` are low.
``CONFIG``, ``CHANNEL_ENABLE`` and the counters keep their values. A
``bist_start`` pulse clears ``bist_fail`` and runs March C- (w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; r0) with solid all-zero and all-one words
on all nine macros at once. ``bist_done`` rises when it ends, about 2,570 cycles later,
and stays high until ``bist_en`` falls. ``bist_fail`` bits 0 to 7 are the
thumbnail banks 0 to 7 and bit 8 is the region memory; they hold until the
next ``bist_start`` or reset. When ``bist_en`` falls the region memory is
cleared (256 cycles) and all reference flags are cleared.

Event port
----------

``evt_data`` is held while ``evt_valid`` is high and ``evt_ready`` is low.
Events leave in the order they were written into the log.

=======  =================================================================
Bits     Field
=======  =================================================================
[63:60]  kind: 1 alarm change, 2 tile error, 3 lost events
[59:57]  source: 0 to 3 streams, 4 alarm unit
[56:0]   by kind, below
=======  =================================================================

============  ==========  ====================================================
Kind          Bits        Field
============  ==========  ====================================================
alarm change  [6:0]       channel (0 to 127)
              [11:8]      alarms raised (bit 0 frozen, 1 black, 2 blocky,
                          3 blurred)
              [15:12]     alarms cleared
              [19:16]     alarms set after the record
tile error    [6:0]       TUSER channel
              [13:7]      TUSER column
              [20:14]     TUSER row
              [22]        channel not of this stream, or not below CHANNELS
              [23]        row or column out of the grid
              [24]        TUSER bit 23 set
lost events   [15:0]      events of this source that were lost, saturating at
                          65,535, which means at least that many
============  ==========  ====================================================

Each source holds one pending event. An event that finds its source's slot
full is lost and counted in that source's lost counter (16 bits,
saturating). When the slot is empty and the counter is not zero, the slot
takes a lost-events event with the count and the counter restarts from 0,
ahead of a new event of the same cycle, which is then counted. A slot takes
a new event from the cycle after the log takes its event; an event of that
same cycle is lost and counted. The log takes one event a cycle from the
slots in round-robin order. The order of
events from different sources that are pending together is free; events of
one source keep their order. While the log (256 events) is full no slot is
emptied, so new events are counted at their sources and reported once
space frees. Every lost event is counted until its source's counter
saturates.

Alarm hysteresis
----------------

Records from the four partitions are taken in round-robin order. A record
of partition k is for channel 32k + [4:0]. The unit reads the channel's
threshold word and state word, judges four detectors, writes the state
back, and makes at most one alarm-change event for the record. It sustains
four records in 64 cycles.

Threshold word (64 bits, one per channel):

=======  =======================================  ================================
Bits     Field                                    Bad when
=======  =======================================  ================================
[7:0]    black level                              luma mean < black level
[16:8]   frozen changes                           changed <= frozen changes
[24:17]  blocky limit                             blockiness > blocky limit
[32:25]  blur limit                               edge width > blur limit
[36:33]  raise count N                            (0 acts as 1)
[40:37]  clear count M                            (0 acts as 1)
[63:41]  unused: stored and read back as written
=======  =======================================  ================================

State word (64 bits, one per channel): for detector d (0 frozen, 1 black,
2 blocky, 3 blurred) bits [5d+3:5d] are a run count and bit 5d+4 is the
alarm. Bit 20 is the armed bit. Other bits are 0.

For each detector, with the alarm clear a bad picture adds one to the run
count and a good one sets it to 0; when the count reaches N the alarm is
raised and the count set to 0. With the alarm set a good picture adds one
and a bad one sets it to 0; at M the alarm is cleared and the count set to
0. The frozen detector is left unchanged by a record with no reference,
truncated or damaged. A record of a channel that is not armed changes
nothing and makes no event.

After reset and after memory test both memories are cleared by a
128-cycle sweep, during which no record is taken, so every channel is
unarmed and the host must write its thresholds again.

Top registers and ring accesses
-------------------------------

Ring accesses address 32-bit words. Address bits [31:19] must be 0.

===================  ====  ====================================================
Address              R/W   Contents
===================  ====  ====================================================
0x00000 - 0x3FFFF    RW    partition k = [17:16]: host address [15:0]
0x40000              R     ``TOP_ID`` = 0x50464401
0x40001              R     ``CHANNELS`` of the partitions
0x40010 + k          R     stream k tiles forwarded
0x40014 + k          R     stream k tiles dropped
0x40018              R     events in the log memory and its output queue
                           (at most 256)
0x41000 + 2c + h     RW    channel c threshold word, h = 0 low half
0x42000 + 2c + h     R     channel c state word, h = 0 low half
===================  ====  ====================================================

Other addresses in 0x40000 to 0x4FFFF read 0 and ignore writes. Addresses
from 0x50000 up are answered with an error.

A threshold word is written low half first. The low half is held in one
holding register. Writing the high half of channel c writes the holding
register and the new high half as one word, and sets channel c's armed
bit, between two records of the alarm unit, never during one. A record is
therefore judged either with the old word or with the new one, and the
armed bit cannot be lost to the alarm unit's write-back. Reading the low
half of a threshold or state word latches the whole word, as for the
partition.

Ring hub
--------

The ring is a daisy chain of 16-bit words on ``ring_clk``, without
backpressure. A packet is a run of valid words whose length follows from
its type; packets may follow each other with no idle word between.

Header word:

=======  ============================================================
Bits     Field
=======  ============================================================
[15:12]  destination node
[11:8]   source node
[7:5]    type: 0 read request, 1 write request, 2 read response,
         3 write response, 4 node number assignment, 5 to 7 other
[4]      error (responses)
[3:0]    tag, copied into the response
=======  ============================================================

===========================  ======  ========================================
Type                         Words   After the header
===========================  ======  ========================================
read request                 3       address [31:16], address [15:0]
write request                5       address [31:16], address [15:0],
                                     data [31:16], data [15:0]
read response                3       data [31:16], data [15:0]
write response               1
node number assignment       2       [3:0] node number
other                        1
===========================  ======  ========================================

The hub's node number is 0 after ``ring_rst_n``. A node number assignment
is taken by every hub: it sets its number from the second word and forwards
the packet with that word plus one. Every other packet whose destination is
this node is consumed; all others are forwarded unchanged, in order, one
cycle after they arrive while the forward buffer is empty.

A consumed read or write request starts one access. A response carries
destination = the request's source, source = this node's number when the
response header is sent, the request's tag, and the error bit for an
address from 0x50000 up, an access during memory test, or an access that
was pending when the ``clk`` side came out of reset (such an access is not
performed). A request arrives with its header
word. A request that arrives while an earlier access or its response is
still in progress is consumed and dropped, without a response. With the
ring input idle, a response starts within 40 ``ring_clk`` cycles of its
request's last word, at the nominal periods of ``clk`` and ``ring_clk``
and unless a memory test or a ``clk`` reset comes during the access.

A response is sent only when the forward buffer is empty and no forwarded
packet is in progress on the output, so it is never interleaved with
another packet. Words that arrive while it is sent wait in the forward
buffer (eight words) and leave after it, in order. The buffer drains in the
input's idle cycles, so forwarding latency grows by at most three cycles
after each response until the input has been idle that long.

TAP
---

An IEEE 1149.1 TAP with a 4-bit instruction register. Instruction capture
is 0b0101. ``trst_n`` resets the TAP to Test-Logic-Reset and
``MBIST_CTRL`` to 0 at once, without ``tck``. A Test-Logic-Reset reached
with ``tms`` keeps ``MBIST_CTRL``.

=============  ======  =====  ===================================================
Instruction    Code    Bits   Data register
=============  ======  =====  ===================================================
IDCODE         0001    32     0x1F0D0001; selected after Test-Logic-Reset
MBIST_CTRL     1000    1      [0] start
MBIST_STATUS   1001    41     [0] done, [1] any fail, [40:2] fail flags
BYPASS         1111    1      0 (every other code also selects BYPASS)
=============  ======  =====  ===================================================

Bits [11:1] of the IDCODE are 0 because no JEP106 code is assigned, so the
IDCODE identifies no manufacturer as IEEE 1149.1 requires.

Data registers shift least significant bit first. ``MBIST_CTRL`` captures
its current value and takes the shifted value at Update-DR.
``MBIST_STATUS`` captures the status held in the ``clk`` domain; its fail
bits read 0 until done is 1.

Fail flag f: partition k macro m (as ``bist_fail``) is f = 9k + m for
f < 36; 36 is the threshold memory, 37 the state memory, 38 the event log.

A rising edge of ``MBIST_CTRL`` start runs the memory test, but only after
the ``clk`` side has seen start low since its own reset. The controller then
holds the stream distribution, alarm unit, event log and the partitions'
pipelines in reset with ``bist_en`` high, starts all engines, waits for
every ``bist_done``, stores done and the 39 fail flags, drops ``bist_en``,
and lets the memories be cleared. The memory contents, the event log and
all alarm states are lost. The stream counters are kept. A new test needs
start written to 0 and then 1.

Resets
------

==============  =========  ===========================  ==============================================
Reset           Min. low   Clears                       Effect on the other domains
==============  =========  ===========================  ==============================================
``rst_n``       16 clk     ``clk`` logic of the top     Ring side: an access in flight completes or
                           and partitions, BIST         is answered with an error. TAP: unchanged.
                           status, counters, config
``ring_rst_n``  4 ring     ring side of the hub, node   ``clk`` side: an access in flight completes,
                           number                       its response is not sent.
``trst_n``      20 ns      TAP and ``MBIST_CTRL``       ``clk`` side: BIST status is kept; a BIST
                                                        in progress runs to the end.
==============  =========  ===========================  ==============================================

``rst_n`` and ``ring_rst_n`` are taken asynchronously and released through
two-flop synchronizers, so each domain leaves reset at the second rising
edge of its clock after the pin rises; the partitions get a registered copy
of ``rst_n``. Ring words in those two ``ring_clk`` cycles are ignored, so the
ring source keeps the input idle until the third edge. An idle input word
ends any packet, so a packet cut short never shifts the framing of the
packets after it. The resets may be
applied alone or together, in any order. While a reset is low no port of
its domain accepts a transfer or shows a valid one (``pix{k}_tready``,
``evt_valid``, ``s_tready``, ``res_valid`` and ``host_ack`` low in
``clk``; ``ring_out_valid`` low and the ring input ignored in
``ring_clk``). ``pfd_part``'s ``s_tready``, ``res_valid`` and ``host_ack``
are low from the first rising edge of ``clk`` that samples ``rst_n`` low or
``bist_en`` high. After ``rst_n`` the top takes no record for 128 cycles and
the partitions no beat for 256 cycles while the memories are cleared.

The ring access crosses to ``clk`` over a four-phase request and
acknowledge handshake with held data. The held registers on both sides are
not reset and are loaded only while the handshake is idle, so a reset of
one side never turns a read into a response with cleared data.

The first access after a reset ends, in the first cycle it is allowed,
behaves as in normal operation.

Ordering where requests meet
----------------------------

=========================================  ==================================================
Case                                       Outcome
=========================================  ==================================================
Tile update and host read of the same      The read returns the word from before or after
thumbnail word or region entry             the tile's update, whole. From seven cycles
                                           after the tile's last beat (thumbnail byte) or
                                           48 cycles (region entry) it returns the
                                           updated word.
Same-word thumbnail access the cycle       Reads the merged word.
after a merge
Host threshold write and a record of       The record is judged with the old or the new
the same channel                           word, whole; the armed bit is kept.
Five event sources, same cycle             Order between sources is free; each source's own
                                           events keep their order. Every lost event is
                                           counted until its source's counter saturates.
Records from four partitions               Round robin; each partition's records keep their
                                           order.
First-and-last tile on a channel with      Two records: the open picture (truncated), then
an open picture                            the one-tile picture (complete).
Wide host reads                            The low part latches the whole word; no tearing.
Ring response and a forwarded packet       Never interleaved; forwarded words wait in the
                                           forward buffer.
=========================================  ==================================================
