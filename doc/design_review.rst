Design review
=============

The plan was reviewed before design work by reading it against the
requirements: ordinary operation, limits, errors and mode changes, and the
budgets. A second reading after the interface was fixed added the cases
R2-1 to R2-6. Each row gives the failing case that was worked through, the fix
that is now in the specification, and the testbench run or flow run that covers
it. Testbench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The 128x64 input SRAM takes 64 bits a cycle, so a 256-bit beat needs 4
       cycles. A legal return of 32 back-to-back beats to lane 5 leaves 24 beats
       with nowhere to go, and a one-beat staging register caps output near 615
       beats per kcycle at 2:1.
     - high
     - Two-beat staging queue per lane, input credits over staging and SRAM,
       two-beat bursts rotated between lanes, shared R queue at the spine centre
       with a registered ``axir_rready``.
     - ``stalls`` (back-to-back R bursts to one lane, random R latency),
       ``workload`` (beats per kcycle)
   * - DR-2
     - Choosing a copy source by offset alone returns stale bytes: after 40
       literals, a match at offset 20 of length 16 reads line 2 from the bank
       while bytes 32 to 39 are still only in the output register.
     - high
     - The last 32 bytes stay in registers, and each source byte is taken by
       comparing its line index with the lines not yet written.
     - ``offsets`` (every offset 1 to 40 at every alignment mod 16, and offset
       8192)
   * - DR-3
     - Advancing the last merge stage on ``axiw_wready`` needs about 136 um and
       270 loads in 0.342 ns; a one-entry port register on last cycle's ready
       halves the rate.
     - high
     - Two-entry W buffer at the port, credits at every stage of the write
       path, no ready across the die in one cycle.
     - ``stalls`` (random ``axiw_wready``), ``workload`` at 1000 beats per
       kcycle, placed timing of the W port
   * - DR-4
     - A 22 um spine gives about 600 usable tracks against about 720 wires at
       the worst cut.
     - medium
     - Column pairs merge at columns 1 and 2, so one line bus runs per half;
       spine 36 um, die about 542 x 271 um.
     - Top global route without overflow and its congestion map (first full
       pass). Met in top-route-2: no overflow on any layer at 21.8% usage,
       ``runs/dcmp_congestion.png``. The 71,706 overflows of top-route-1
       came from the global router, which gave M7 no capacity over the
       lanes
   * - DR-5
     - A destination at 0x10 gives a burst covering 48 of its 64 bytes, and one
       at 32 mod 64 can cross a 4 KB boundary.
     - low
     - Destinations must be 64-byte aligned, others complete with
       ``DESC_ERR``.
     - ``errors`` (misaligned destination), the testbench's 4 KB assertion
   * - DR-6
     - A flush kills a healthy chunk: lane 2 holds entry 2 of request A and
       entry 3 of request B, and cancelling A drops B's data, so the window
       hangs.
     - high
     - ``flush`` carries the window entry and the lane drops only that chunk; R
       beats are dropped by the entry recorded for their burst.
     - ``cancel`` (cancel while the lane holds another request's next chunk)
   * - DR-7
     - Descriptors of a cancelled request that arrive after the cancel run
       unmarked, and the request never completes; likewise a cancel before any
       entry, and a count of zero.
     - high
     - In-order request table, descriptors of a cancelled request dropped at
       the fetcher, completion on the oldest request, count 0 completes at
       once.
     - ``cancel`` (during descriptor fetch, before any entry, unknown ID),
       ``rules`` (count 0), the message model
   * - DR-8
     - A cancelled entry is reused while its line waits behind a low
       ``axiw_wready``, and the old line is written to the new chunk's
       destination.
     - high
     - Lines and B responses counted per entry; an entry retires only with
       none outstanding.
     - ``cancel`` (``axiw_wready`` held low with a refill waiting), the cycle
       model
   * - DR-9
     - With VDDL off and the request high, ``rst_n`` alone either opens the
       clamps onto an unpowered lane or leaves the lanes clamped for good.
     - high
     - The sequencer resets into clamps on, lane reset on, ack low, and then
       branches on the request.
     - ``power`` (``rst_n`` while the lanes are off, and mid-handshake), the
       power-off proof
   * - DR-10
     - Stored 64 KB chunks reach only about 995 beats per kcycle, because a
       lane takes at most 4 compressed bytes a cycle.
     - medium
     - The specification derives the ratio up to which 1000 holds; the
       workload stays inside it, and incompressible data has its own run and
       bound.
     - ``workload``, ``incompressible``
   * - DR-11
     - IR judged at average power: with fill and drain in the run the power is
       about 0.86 of peak, so a pass at 2.4% is 3.5% at 1.25 times peak.
     - high
     - The testbench prints the steady window, and sign-off takes power over
       it.
     - Sign-off power and IR at both levels, the IR margin note per rail
   * - DR-12
     - Two rails on one 50 um grid put each rail's bumps about 71 um apart,
       about 2.4% of drop at the top alone.
     - medium
     - Each rail has its own 50 um array, offset by half a pitch, fed over its
       pad footprint; 0.4% in the lane and 2.0% at the top.
     - Sign-off IR at both levels with the bump sources
   * - DR-13
     - Adding the required SRAM figures on top of the kit's own clock energy
       puts about 19 mW of SRAM on each lane instead of 8.8.
     - medium
     - Only the 64x256 gets 0.3 mW added; every SRAM instance is checked
       against its required figure.
     - Check of the sign-off power report per SRAM instance
   * - R2-1
     - A 2 KB chunk fits in the line buffer. If the lane reported done before
       its lines left, the head would retire with no line counted, and its
       entry would be reused while old lines still wait for the write master.
     - high
     - The lane reports done only after its last line has left it, lines are
       counted per entry from the lane boundary, and every retirement needs
       zero lines and zero B responses outstanding.
     - ``cancel`` (``axiw_wready`` held low for 200 cycles while lanes
       finish their chunks), the cycle model
   * - R2-2
     - A corrupt literal count waits for input that never comes and hangs the
       window, and a corrupt match length writes past the destination buffer.
     - high
     - Input exhaustion and any mismatch with ``dlen`` are format errors, no
       byte beyond ``dlen`` is produced, and the rest of the chunk's input is
       discarded.
     - ``errors`` (over-long literal run, over-long match, ``dlen`` reached
       early)
   * - R2-3
     - A request cancelled before its descriptors return completes, its table
       entry is reused by the next submit, and the old descriptors are then
       taken as the new request's chunks.
     - high
     - A window entry is reserved when a descriptor read is issued, so the
       request has a live entry until its descriptor has returned and been
       dropped.
     - ``cancel`` (cancel within the descriptor read latency followed by a new
       submit), the message model
   * - R2-4
     - Two-beat source reads from packed chunks can cross a 4 KB boundary (a
       source at 0x1FE0).
     - medium
     - Data reads start at ``src`` rounded down to 64 bytes and the lane drops
       the leading bytes; descriptor reads are split at 4 KB.
     - ``stalls`` (unaligned sources across 4 KB), the testbench's 4 KB
       assertion
   * - R2-5
     - ``rst_n`` with the lanes off clears the ``pwr_off_req`` synchroniser, so
       the sequencer reads low for two cycles and releases the clamps onto an
       unpowered lane.
     - high
     - After reset the sequencer holds the safe state for 4 cycles while the
       synchroniser refills, then branches, and stops the lane clocks in the
       request-high branch.
     - ``power`` (``rst_n`` while the lanes are off)
   * - R2-6
     - A reset of the clk domain alone leaves the fabric with an open write
       burst or stale read data, which then misaligns later transfers.
     - medium
     - The fabric's AXI ports are reset with ``rst_n`` and all earlier
       transactions are discarded before it is released; stated in the
       interface specification and the integration notes.
     - ``resets`` (``rst_n`` alone in mid-traffic, with the memory model
       reset together)

One suspected fault was not upheld: stopping the lane clocks by case analysis
in ``lanes_off`` leaves no failing endpoints, because endpoints whose clock is
stopped are timed in the modes where it runs.
