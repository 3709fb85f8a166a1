Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan added the cases S1 to S6, and a reading of the
planned production test program the cases T1 to T5, and a reading of the
attempts on its coverage targets the cases U1 to U5. Each finding below is
shown with its failing case, the fix now in the specification, and the
bench run or flow step that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A full region of 1,020 white tiles needs 153 bits for all sums; cut
       to 128, the luma sum wraps and a white region reads as black.
     - serious
     - Activity is not stored; the entry is 124 bits of exact sums.
     - ``+test=regions``
   * - R2
     - The alarm memories start with random contents, so a channel can
       clear an alarm it never raised, and the read makes ``evt_valid``
       unknown in simulation.
     - serious
     - Both memories are cleared by a 128-cycle sweep after reset and
       memory test; a channel is judged only once armed by a threshold
       write.
     - ``+test=host``, gate simulation from all ones, four-state reset
       simulation
   * - R3
     - A 128-bit region entry read as four parts can tear when a tile
       updates it between the parts.
     - minor
     - Reading the low part latches the whole word.
     - ``+test=host``
   * - R4
     - The first picture after reset or memory test has no thumbnail to
       compare with and counts as frozen, so N = 1 raises a false alarm.
     - minor
     - Records carry a no-reference bit; the frozen detector ignores them.
     - ``+test=resets``, ``+test=bist``
   * - R5
     - A tile outside the 1080p grid writes another channel's thumbnail
       byte (row 72, column 0 of channel 1 lands in channel 2).
     - serious
     - Such tiles are dropped by the stream distribution and again by the
       stager, with an error event.
     - ``+test=errors``
   * - R6
     - A synchronous TAP reset with ``tck`` stopped leaves the start bit at
       its power-up value, which can start a memory test during traffic.
     - serious
     - The TAP resets asynchronously; the ``clk`` side needs the start
       low since its own reset before it acts.
     - ``+test=bist``, four-state reset simulation
   * - R7
     - Clock-gated channel contexts keep a stale open picture across a
       mid-traffic reset.
     - serious
     - Clock gates are held open while their domain is in reset.
     - ``+test=resets``, four-state reset simulation
   * - R8
     - Error tiles on all four streams make four events a cycle against
       one log write a cycle, and events are lost uncounted.
     - minor
     - One slot and a lost counter per source; counts are reported as
       events.
     - ``+test=errors``
   * - R9
     - The top's IR share cannot hold with a checkerboard of bumps.
     - serious
     - The 3% is shared as 0.5% in the partition and 2.5% in the top;
       bumps are modelled over their pad footprints.
     - early IR run of the top grid; sign-off ``ir`` at both levels
   * - R10
     - With ``scan_en`` held at 1 the timer passes no clock through an
       ASAP7 clock gate, so the flow repairs no shift hold behind gates.
     - serious
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free;
       the per-mode files are for sign-off.
     - shift hold at the fast corner after the clock tree; sign-off timing
   * - R11
     - Mirrored partitions on a multiple of 8.64 um sit half an M6 pitch
       off the top's tracks.
     - minor
     - Mirrored copies are placed at y = 4.32 um modulo 8.64 um; macros
       are never turned by 90 degrees.
     - track check in the top floorplan stage; floorplan check in CI
   * - R12
     - A first-and-last tile on a channel with an open picture closes two
       pictures and exceeds a 32-cycle update bound.
     - minor
     - The bound is 48 cycles and the record FIFO holds four records.
     - ``+test=pictures``
   * - S1
     - A host threshold write lands between the alarm unit's read and
       write-back of the state word, so the armed bit is lost; a record
       between the two halves is judged with mixed thresholds.
     - serious
     - The low half is held; the high half makes the alarm unit write the
       whole word and set armed between two records.
     - ``+test=host``
   * - S2
     - A read response leaves while a packet for another node arrives, and
       the ring has no backpressure, so the two interleave.
     - serious
     - Responses start only with the forward buffer empty and no forwarded
       packet in progress; arriving words wait in an eight-word buffer.
     - ``+test=ring``
   * - S3
     - Neither scan nor memory test observes the thumbnail merge, because
       it runs from the macro output to the macro input with no flop.
     - serious
     - In ``test_mode`` each wrapper returns a register that captures the
       macro's inputs, so capture observes the merge.
     - open: no capture simulation shows it yet (listed as ``scan_capture`` among the open items)
   * - S4
     - A lost last tile and a lost first tile merge two pictures, so a
       region gets 2,040 tiles and the luma sum wraps: grey reads as black.
     - serious
     - A tile whose region entry already counts 1,020 tiles closes the
       picture as truncated first.
     - ``+test=pictures``
   * - S5
     - A truncated or partial picture becomes the thumbnail reference, so
       the next picture compares against stale bytes.
     - serious
     - The reference flag is set only by a complete, undamaged close with
       all sampled bytes written.
     - ``+test=pictures``
   * - S6
     - A ``clk`` reset during a ring read clears the held data, and the
       ring side returns zero as a good read.
     - serious
     - Held data has no reset and loads only while the handshake is idle;
       a request pending after reset is answered with an error.
     - ``+test=resets``
   * - T1
     - An ATPG that frees ``test_mode``, ``scan_en`` and ``trst_n`` and
       scans every flop treats the TAP and synchronizer flops as scanned
       and merges the three clocks into one domain. One that keeps a flag
       for every pattern and fault runs out of memory on the chip.
     - serious
     - The ATPG holds the protocol's pins, keeps the TAP and synchronizer
       flops as non-scan cells, captures one domain in a pattern and
       keeps one flag per fault. It was run first on the partition alone
       with its run time and peak memory recorded.
     - ``make check-atpg``, the first partition run in the run records
   * - T2
     - The SI, SE and clock pins of the scan flops carry about 12% of the
       stuck-at faults, which no capture pattern can reach.
     - serious
     - A class of faults detected by the chain test, credited by a
       simulation of the flush or by a stated rule that planted faults
       confirm. Transition coverage is given with and without it.
     - ``make check-atpg`` (class rows), ``make check-planted`` (draws
       from that class)
   * - T3
     - A launch-on-capture pattern that loads ``u_bist_ctrl/bist_en_reg``
       at 1 launches along paths from the spine into every partition that
       no mode times.
     - serious
     - The register is 0 after every load and its D a known 0 in every
       capture frame, as in the capture constraints.
     - ``constraints/pfd_top.atpg`` against ``pfd_top.capture.sdc``
   * - T4
     - A planted-fault check on the shared partition module faults all
       four copies at once, a forced net faults every branch, and 50 draws
       pass a 2% overstatement of the coverage with a chance of 36%.
     - serious
     - Each copy is its own module in the check, a fault sits on one pin,
       300 draws are taken for each level and model, and 50 more from the
       redundant and tied classes are each proven undetectable.
     - ``make check-planted``
   * - T5
     - With ``test_mode`` at 1 the TAP and the memory side of the SRAM read
       multiplexers are constant or unobserved, and March C- compared the
       macro output before the multiplexer, so a stuck read-path bit
       passed every test.
     - serious
     - Redundant only with the test pins and resets free, tied only on tie
       nets, blocked faults kept in the total. The TAP set is
       fault-simulated, and the memory test compares the multiplexer's
       output.
     - ``make check-tap-set``, ``make check-memtest-set``, the read
       multiplexer self-test of ``make checks-selftest``
   * - U1
     - The planted check holds a memory-test fault for the whole set, so a
       slow-to-rise on a write-data bit fails the next read even where a
       one-cycle delay would never show, and the wrapper credit models no
       macro or write path.
     - serious
     - A transition fault is a one-cycle delay at each change of its pin,
       in the credit replay of the clk cycles of a gate simulation of the
       memory test and in the planted check alike. Only the pins that
       the replay models are credited: those between ``rd_out`` and the
       fail flag, and, with each macro replayed as a memory, those that
       carry only the engine's write data into the macro. 30 draws a
       level come from this class.
     - ``make check-memtest-set``, ``make check-planted`` (run 22: 60 of 60
       delay draws confirmed)
   * - U2
     - Observe points behind the ring hub's synchronizers and the pin
       registers see a constant, because those sources hold their value
       over both frames, and gain no transition fault.
     - serious
     - Control points, not observe points: in ``test_mode`` a scan
       register that inverts at every capture pulse replaces the output of
       three synchronizers. The undetected-fault table showed no group of
       faults that launch but are not observed, so no observe point was
       added. In capture mode the ring hub's held fields then load on a
       scan register, not on a synchronizer, and the top's sign-off
       configuration lists them as scan data there.
     - run 22, the table before and after, with the gain on the faults of
       the netlist without the control points; the top bench's
       ``+test=testmode`` run; the top's ``crossings`` check (run 23)
   * - U3
     - Launch from the shift edge reaches only the slow-to-fall faults of
       the SE pins, so 79.87% would become at most 82.1%.
     - budgets
     - Not attempted. The SE pins and the scan enable tree keep about
       40,700 transition faults that launch on capture cannot test, listed
       as the limit of the transition figure.
     - run 22, attempt not made
   * - U4
     - A pipelined scan enable breaks every existing set, because the
       capture procedure lowers ``scan_en`` without a clock pulse and the
       ring sets pulse ``ring_clk`` alone.
     - serious
     - Not attempted, for the reason of U3. The four modes and the seven
       sets stay as they are.
     - run 22, attempt not made
   * - U5
     - Inputs free to change between launch and capture would include the
       resets, which in ``test_mode`` drive flop resets directly on a race
       that no mode times.
     - serious
     - Only ``pix*``, ``evt_ready`` and, in the ring sets, ``ring_in_*``
       change, within their capture budgets. The ATPG refuses a reset,
       clock, ``test_mode``, ``scan_en``, ``trst_n`` or held port as a
       changing input.
     - the ATPG's known-answer tests, ``make check-patterns``,
       ``make check-planted``
   * - N1
     - The ``cells`` setting of twice the estimate relaxes the size bar.
     - not adopted
     - It is a ceiling against runaway synthesis; the planned size is
       measured at the first synthesis and met with ``CHANNELS``.
     - first synthesis cell counts in the run records
   * - N2
     - ``FIGURE cycles_per_tile`` would not be read.
     - not adopted
     - The sign-off command records any FIGURE line as ``bench_NAME``.
     - ``+test=workload``
