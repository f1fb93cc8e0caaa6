wadena-dcmp plan
================

wadena-dcmp is the asset decompression scheduler in the I/O complex of the
console SoC. A requester submits a table of LZ4 chunks. The block reads the
chunk descriptors and the compressed data over a 256-bit AXI4 read master,
decompresses eight chunks at a time in eight lanes, and writes the output over
a 256-bit AXI4 write master. Chunks end in any order, retire in request order
from a 32-entry window, and each request gets one completion.

The top level ``dcmp`` runs on VDD and holds everything but the decompressors.
The lanes (module ``dcmp_lane``, instances ``u_lane0`` to ``u_lane7``) are
hardened partitions on VDDL, which the SoC's power controller switches off
between streaming bursts. Both rails are 0.7 V over a common VSS. The block is
built in ASAP7 for a 937.5 MHz ``clk`` and comes to about 202,000 placed cells
and 32 SRAM macros. The lane count is the parameter ``NUM_LANES``, planned at 8
and accepted from 6 to 8. The figures in this plan are for eight lanes.

This plan is the block's specification, with its floorplan and clocking. What
is seen at the ports, the registers and the lane boundary is given in the
interface specification. We use its names here and do not repeat its tables.

Normal operation
----------------

Commands and the request table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commands are registered at the west edge before any logic looks at them. A
submit takes an entry in the request table, which holds up to 8 requests in
arrival order. An entry keeps the ID, the chunk count, the chunk-table address,
the number of descriptors requested so far, the number of live window entries
of the request, a cancelled bit, and the completion being built (``good``,
``first_bad`` and the status). The oldest entry is the head of the table.
``cmd_ready`` comes from a flip-flop and is computed from the occupancy that
the table will have after the current cycle, with a command taken in that
cycle counted as a submit, because commands are decoded only after the port
register. With seven requests in the table it is therefore low for one cycle
after a cancel is taken.

Descriptor fetch
~~~~~~~~~~~~~~~~

The descriptor fetcher works on the oldest request that still has descriptors
to read. It reads them with ARID 8 in bursts of up to 8 beats, one descriptor
per beat, and splits a burst at a 4 KB boundary. At most 8 descriptor beats
are outstanding.

Before it issues a read of n beats, the fetcher reserves the next n entries at
the tail of the window. A read is issued only while the window and the 8-entry
descriptor queue, which counts descriptor beats in flight, have room, and n is
cut to that room. A reserved entry is live from that cycle until it retires.
It stays live while its descriptor is in flight, and after the descriptor has
been dropped, until retire takes it. A request therefore cannot complete with
a descriptor read outstanding. Reserving at issue also keeps the window in
request order, although the descriptor beats share the R channel with the
lanes' data.

For example, a submit with a count of 20 whose table starts at 0x1F80, 128
bytes before a 4 KB boundary, is read as 4 beats at 0x1F80, then bursts of
up to 8 from 0x2000 as the queue has room. The fetcher reserves one entry for
each beat as it issues a burst.

A returning descriptor is checked (``dst`` aligned to 64 bytes, ``clen`` and
``dlen`` from 1 to 65536) and written into its entry. An entry whose descriptor
fails the check, or comes back with an error response, gets its final status
at once and is not dispatched.

Dispatch and reads
~~~~~~~~~~~~~~~~~~

The dispatcher starts the oldest chunk whose descriptor is in and which has
not been started. A lane can take it when its bit in ``lane_mask`` is set,
``enable`` is set, the lanes are powered and released, and the lane holds
fewer than two chunks that have not ended. An idle lane is preferred over a
busy one, and the choice among equal lanes rotates. The dispatcher sends the
entry, ``src`` bits 5:0 as ``chunk_offset``, the two lengths and the CRC on the
chunk bus, and records the lane in the entry. Chunks start in window order,
which means a chunk that has to wait holds up the ones behind it.

A chunk's data is read in two-beat bursts (ARLEN 1, ARID the lane number) at
64-byte aligned addresses, from ``src`` rounded down to 64 bytes up to
``src + clen`` rounded up. An aligned 64-byte burst cannot cross a 4 KB
boundary, and data reads need no splitting. The lane discards the bytes before
``src`` and from ``src + clen`` on. A chunk with ``src`` 0x4_0000_0123 and
``clen`` 300, for example, is read as six bursts from 0x4_0000_0100 to
0x4_0000_027F, which is 384 bytes in 12 beats. The lane gets a
``chunk_offset`` of 35, uses bytes 35 to 334 of that stream and discards the
first 35 bytes and the last 49.

The read master issues at most one read per cycle. It rotates between the
descriptor fetcher and the lanes that have a burst ready, and no lane gets two
bursts in a row while another lane waits. A lane's next chunk is read as soon
as the reads of its current one have been issued, to spare the lane a read
latency between chunks. Reads stop for a chunk whose lane has already reported
done, which happens after a format error.

For each lane the top keeps 34 input credits (two staging slots and 32 beats of
input SRAM) and counts the two staging slots separately. A burst is issued
only with two input credits. A 17-deep queue of outstanding bursts for each
lane holds the window entry of each burst. The data of one ARID comes back in
order, and the head of that queue names the entry of the next beat to arrive.
Each entry also counts its outstanding bursts.

R beats are registered at the north edge, sent down to a shared R queue at the
spine centre, and broadcast east and west along the spine on one 256-bit bus
with a valid for each lane. A lane takes a beat into staging only when a slot
is free, and it empties a slot into its 64-bit input SRAM in four cycles at
best. Beats for a full lane wait in the R queue, and so does a beat of a
cancelled chunk, which is dropped once its lane has a free slot, so that the
queue's choice starts from registered staging counts alone. ``axir_rready`` is registered
and falls as soon as the queue has no room for the beats that may still be on
their way from the port.

Decompression in a lane
~~~~~~~~~~~~~~~~~~~~~~~

The parser reads the compressed stream from the input SRAM 8 bytes at a time,
skips ``chunk_offset`` bytes, and decodes LZ4 sequences into literal runs and
matches. The copy engine turns these into up to 8 output bytes per cycle. It
keeps the newest 32 bytes in registers and writes each 16-byte line of the
8 KB window into one of two banks (bank = byte address bit 4) only once the
line is complete, because the banks have no write mask. A match reads 32 bytes
from both banks at once, and each source byte is taken from the registers or
from a bank according to whether its line has been written yet.

For example, after 40 literals a match with offset 20 and length 16 copies
bytes 20 to 35 into bytes 40 to 55. Bytes 32 to 35 belong to line 2, which is
still incomplete. They come from the registers and not from bank 0.

The output bytes feed the CRC-32C, 64 bits per cycle, and the line assembler,
which collects 64-byte lines in the line buffer and sends each as two beats in
consecutive cycles. After the last beat of its last line, the lane raises
``done_valid`` with the CRC or format result.

Write path
~~~~~~~~~~

Each lane's line beats pass their clamps and land in the spine at the lane's
column arbiter, which holds two beats (one line) for each lane behind the
lane's two line credits. The column arbiter picks whole lines and alternates between the lane
above and the lane below. Columns 0 and 1 merge at column 1 and columns 2 and 3
at column 2, leaving one line bus along each half of the spine. The root merge
at the spine centre alternates between the two halves and sends lines up to
the write master on the north edge. A stage forwards a beat only against a
credit from the stage after it, and no ready signal crosses the die within
one cycle.

The write master looks up the entry's ``dst`` and ``dlen`` and writes each line
as one burst, with AWADDR ``dst + 64 * line`` and WSTRB cut at ``dlen`` in the
chunk's last line. It presents a line's AW and first W beat together when both
ports are free. The W port is a two-entry buffer whose output register loads
when ``axiw_wready`` is high or when the register is empty.

The top counts lines for each window entry from the cycle in which a line's
first beat is registered at the lane boundary. A burst is open from the cycle
in which its AW or its first W beat is presented, since AXI does not let a
master withdraw a valid. When a burst opens, its line leaves the entry's line
count and joins the entry's count of outstanding B responses in the same
cycle. The two counts are then never both zero while the line is in flight. B
responses return in order, and a 32-deep queue of entries, one per open burst,
tells which entry each response belongs to.

Retirement
~~~~~~~~~~

Retire looks at the window head in each cycle and decides in one cycle. The
rule is this:

- A chunk that is not cancelled retires when its lane has reported done, and
  its entry has no line, B response or read burst outstanding. Lines are
  counted from the lane boundary. The lane reports done only after its last
  line has left it, and done passes the same boundary registers as the line
  beats, which means all its lines are counted by the time done is seen. An
  entry that was not dispatched (a bad descriptor or a descriptor read error)
  retires as soon as it is the head.
- A cancelled chunk retires once its flush has been acknowledged, or it was
  not dispatched, and its entry has no read, line or B response outstanding.
  An entry whose done arrived before the cancel gets no flush and counts as
  acknowledged.

The read condition for a chunk that is not cancelled goes beyond what the
interface specification needs. We add it because a lane can report done before
the last beats of its reads arrive, after a format error or when the last beat
holds only bytes beyond ``clen``. If the entry retired and came back on the
same lane, those late beats would carry the new chunk's entry number and the
lane would take them as its data. Waiting for them costs at most one read
latency in these cases.

Each entry keeps registered flags for done, flush acknowledged, cancelled and
dispatched, and one flag saying that nothing is outstanding, which is computed
from the counters' next values. Retire reads the head's flags through a 32-way
multiplexer, and the decision is a few gates deep. Retiring the head updates
its request's ``good``, ``first_bad`` and status, counts the chunk in
``CHUNKS`` and ``ERRORS``, and frees the entry. A fenced chunk behind it can
start in the next cycle.

Within one chunk a read error takes precedence over the lane's result, and the
lane's format or CRC error over a write error.

Completions
~~~~~~~~~~~

A request completes when it is the oldest in the request table, it has no live
window entry (an entry reserved for a descriptor in flight is live), and either
all its chunks have retired or it was cancelled. Its completion is written into
the completion queue in that cycle and its table entry is freed. A submit with
a count of 0 has nothing to fetch and completes when it reaches the head.
While ``cpl_ready`` is low the queue fills and requests stop completing, and
once the table is full ``cmd_ready`` falls. Chunks of later requests go on
retiring in the meantime.

Special cases
-------------

Cancellation
~~~~~~~~~~~~

A cancel marks each request in the table with its ID, and all window entries
of those requests. No write burst of a marked request may start from the 11th
cycle after the cancel was accepted. The cancel travels through a fixed
pipeline, counted from the cycle of acceptance:

=====  =======================================================================
cycle  step
=====  =======================================================================
0      cancel accepted, command registered at the west edge
1      ID compared with the 8 request-table entries, matching entries marked
2      last cycle in which a descriptor read or a data read of a marked
       request can still be issued, from registered copies of the marks
3      entries of marked requests marked in the window
4      flushes sent to the lanes whose older held chunk is of a marked entry
5      last cycle in which a write burst of a marked entry can start; from
       then on its lines are dropped as they reach the write master
=====  =======================================================================

A burst started in cycle 5 sends its beats by cycle 7 when ``axiw_wready`` is
high, which leaves three cycles of the bound for registers that placement may
still need. The beats of a burst that started before the cancel took effect
still wait for ``axiw_wready``, as AXI requires. A read issued in cycle 2 is
answered normally and its beats are dropped by the entry recorded for its
burst.

The dispatcher sends ``flush_valid`` with the entry to each lane whose older
held chunk belongs to a marked entry and has not reported done. A chunk
started in cycle 2 gets its flush in cycle 4, behind its ``chunk_valid``, and
the lane sees the two in order. A marked chunk queued behind another one in
its lane gets its flush only once the older chunk has ended. A lane
acknowledges a flush when the flushed chunk ends, so a flush of the queued
chunk would hold up the flush of the older one, whose reads the cancel may
already have stopped, and neither would end. R beats that answer a marked entry's bursts are dropped in the
top by the entry recorded for their burst, and return their credits at once.
Descriptors of a marked request that are still in flight are dropped on
arrival, and their entries retire as not dispatched.

A completion is posted in the cycle it is written into the completion queue,
which can be well before ``cpl_valid`` shows it. A cancel accepted before the
last B response of its request always gives ``CANCELLED``, and one accepted
after the completion has transferred has no effect. In between, either outcome
is correct. The testbench places its cancels outside that window, so that one
outcome is expected. For a request without writes the window of either outcome
opens at its submit.

Fences
~~~~~~

A fenced chunk starts only when it is at the window head, that is, when all
older chunks of any request have retired. Chunks start in window order, and
the chunks behind it wait too. Retiring the head releases the fenced chunk in
the next cycle. A fenced chunk that is not dispatched (its request cancelled,
a bad descriptor or a descriptor read error) does not wait for the head and
holds up no chunk behind it. It retires in window order like any other.

A fence drains the lanes and the write path. The fenced chunk starts only after
the last B response of the chunks before it, and its first line follows a read
latency later. With a read latency of 100 cycles and a B round trip of 50, a
fence costs about 150 cycles, plus the time that lanes which finish early
spend idle while the slowest older chunk ends.

Errors
~~~~~~

A failing chunk does not stop its request. The request's status is that of its
first failing chunk by index.

=====================  ============  ========================================
error                  found by      what happens
=====================  ============  ========================================
bad descriptor         fetcher       ``DESC_ERR``, chunk neither read nor
                                     written
descriptor read error  fetcher       ``READ_ERR``, chunk neither read nor
                                     written
data read error        read master   ``READ_ERR`` recorded, beat still
                                     delivered so that credits and counts run
                                     as usual
bad LZ4 data           lane          lane stops producing, ``done_status`` 2
                                     after its last line, later beats of the
                                     chunk discarded
CRC mismatch           lane          ``done_status`` 1 after the last line
write error            write master  ``WRITE_ERR`` recorded
=====================  ============  ========================================

Resets
~~~~~~

Each clock domain has a separate reset. ``rst_n`` and ``cfg_rst_n`` are
asserted asynchronously and released through a reset synchroniser
(``dcmp_rst_sync``) on their domain's clock. All other flip-flops have a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
clocks must therefore run while a reset is asserted. No port accepts a transfer
while the logic behind it is in reset.

``rst_n`` resets the whole clk domain: request table, window, fetcher,
dispatcher, both AXI paths with their credit counters, retire, completion
queue, counters, the clk side's copy of ``CTRL`` and the power
sequencer. The sequencer's reset state asserts lane reset with the lane clocks
running. The lanes are thus reset with the top while VDDL is on, and the credit
counters on both sides of the lane boundary restart together at 34, 2 and 2.
The clk side's copy of ``CTRL`` is cleared, so nothing is dispatched until the
next handshake has delivered the register's value. The register file and the register port
carry on.

``cfg_rst_n`` resets the register file and the cfg_clk copies of the status
and counters. The clk domain carries on with the last ``CTRL`` it received, and
requests in flight are not affected.

The register handshakes are toggle handshakes, and either side can be reset
alone without a false transfer. Their toggles, echoes and hold registers have
no reset. A sending side in reset only pauses, so an open transfer completes
with the value it offered, and the hold register never changes under the
other side's load. A receiving side in reset keeps echoing but loads nothing,
and its copy is cleared until the next transfer. After ``rst_n`` alone, for
example, the clk side takes ``CTRL`` again from the next transfer. Lane reset is driven by the power sequencer and
touches nothing in the top. The outputs held low during ``rst_n`` and the cycle
of the first access after each reset are given in the interface
specification, section Resets.

Power-down and power-up
~~~~~~~~~~~~~~~~~~~~~~~

The power sequencer ``dcmp_pwr`` runs the handshake with the power controller
and drives the clamp enables, lane reset and the lane clock gates. Each lane's
286 clamps sit at its pins and have an enable register of their own
(``u_pwr.pass[L]``), because one register for all eight lanes cannot reach
clamps spread over the whole die in one cycle. In the table
the request is the synchronised ``pwr_off_req`` and ack is ``pwr_off_ack``.

=======  ======  =====  =======  =========  ========  =======================
state    clamps  reset  clocks   ack        dispatch  next state
=======  ======  =====  =======  =========  ========  =======================
hold     on      on     run      0          off       after 4 cycles, wake if
                                                      the request is low and
                                                      off if it is high
wake     on      on     run      unchanged  off       release after 16 cycles
release  on      off    run      unchanged  off       on in the next cycle
on       off     off    run      0          on        drain when the request
                                                      rises
drain    off     off    run      0          off       isolate when the lanes
                                                      are empty
isolate  on      on     run      0          off       off after 2 cycles
off      on      on     stopped  1          off       wake when the request
                                                      falls
=======  ======  =====  =======  =========  ========  =======================

The lanes are empty when all chunks given to them have ended, no data read is
outstanding and all line credits have returned to them. The last two
conditions let the credit counters on both sides restart from their reset
values after power-up. Isolate keeps the lane clocks running for two cycles
to let the synchronous lane reset take effect before the clocks stop. While
the lanes are off, commands are still accepted, descriptors are fetched while
the window and the 8-entry descriptor queue have room, and chunks already
done still retire and complete.

A lane can hold two chunks of up to 64 KB. Draining can then take about 33,000
cycles (35 us) at 4 bytes per cycle, and longer while the write master is
stalled.

In the hold state the sequencer waits 4 cycles while the synchroniser on
``pwr_off_req`` refills after ``rst_n``, because its flip-flops reset to 0 and
would read a high request as low. It then branches. With the request low it
powers up. With the request high the rail may be off and there is nothing to
drain, and it stops the lane clocks and raises ``pwr_off_ack`` at once. A
request that rises during wake or release is taken once the lanes are on.
``STATUS.lanes_on`` is set in the on and drain states.

Units
-----

Top
~~~

``dcmp_cmd`` registers commands, holds the request table, applies cancels to
it, and decides when the head request completes.

``dcmp_desc`` reads descriptors, reserves window entries at issue, checks each
descriptor, and drops those of cancelled requests.

``dcmp_window`` holds the 32 entries with their descriptor fields, lane,
request slot, chunk index, flags and the read, line and B counters.

``dcmp_dispatch`` starts chunks on lanes, keeps the input credits, staging
slots and burst queues of the lanes, sends flushes, and routes R beats to
their lane or drops them.

``dcmp_axi_rd`` owns the AR and R ports, the rotation between requesters, the
north-edge R register and the R queue at the spine centre.

``dcmp_lane_iso`` holds the clamps of all lane outputs, 286 for each lane.

``dcmp_line_arb`` holds the column arbiters, the two half merges, the root
merge and the pipeline to the north edge, with the credits between them.

``dcmp_axi_wr`` owns the AW, W and B ports, the two-entry W buffer, the queue
of open bursts and the line drop for cancelled entries.

``dcmp_retire`` makes the one-cycle decision on the window head, and
``dcmp_cpl`` is the completion queue behind the completion port. ``dcmp_regs``
is the register file on ``cfg_clk`` with its side of the two handshakes, and
``dcmp_pwr`` is the power sequencer.

Wrappers hold the cells that synthesis must not touch: ``dcmp_sync``
(two-flop synchroniser), ``dcmp_rst_sync``, ``dcmp_icg`` (ICGx1 with its test
enable on ``scan_en``), ``dcmp_clamp`` (an instantiated AND2, kept through
synthesis) and the SRAM wrappers ``dcmp_sram_*``. The kit ships no simulation
model for ``fakeram7_128x64`` and ``fakeram7_64x256``, and the project writes
them.

Lane
~~~~

The input buffer takes 256-bit beats into a two-beat staging queue and writes
them 64 bits at a time into the 1 KB input SRAM (``fakeram7_128x64``). It
returns ``src_free`` and ``src_credit`` and discards beats of entries the lane
does not hold.

The token parser decodes the LZ4 block format with offsets up to the 8 KB
window and checks the format rules of the interface specification.

The copy engine executes literals and matches at up to 8 bytes per cycle over
the two window banks (``fakeram_256x128``, interleaved by 16-byte line). One
32-byte read of both banks and one 16-byte write share the banks in each pair
of cycles. It is the hardest unit and is designed first. Its hazards are a
match that reads bytes not yet written to the banks (any offset up to 31 can,
depending on alignment), a read and a write to one bank in one cycle, and a
match at the largest offset, whose source line is the one being overwritten.

The CRC-32C unit takes 64 bits per cycle and compares the result with
``chunk_crc`` at the end of the chunk.

The line assembler places output bytes into 64-byte lines in the 2 KB line
buffer (``fakeram7_64x256``) and sends them as two beats against line credits.

The lane control holds the current and the next chunk, handles flushes, and
raises ``done_valid`` after the last line.

Cell budget
~~~~~~~~~~~

The top's table gives the cells of each unit in the flow's synthesized
netlist of the frozen RTL (build top-route-7, Yosys hierarchical synthesis
without ABC on the ASAP7 SS libraries, lanes as black boxes), in place of the
planning estimates. Units below the synthesis's keep size are flattened into
the top module and counted in its row. The first estimate, 18,000 cells,
was low by a factor of five: it counted the 256-bit data paths as if they
were narrow, the window's 32 entries and the eight landing queues as logic
rather than as registers of 256 bits and more, and every flip-flop as one
cell, where the library's scan flop has only an inverted output and each
register is a flip-flop with an inverter behind it (17,024 and 17,254 of
them). Without buffers and ties the netlist holds 78,446 cells, which
sign-off's size check counts against the locked limit of 80,000 (top-route-7).

==================================  ======  ===================================
top unit                            cells   main content
==================================  ======  ===================================
``dcmp_line_arb``                   25,543  landing space, eight landing
                                            queues of 2,727 cells each, merge
                                            stages
``dcmp_window``                     16,679  32 entries
``dcmp_axi_wr``                     14,048  W buffer (2,839), queue of open
                                            bursts (7,813), AW and bursts
``dcmp_axi_rd``                     10,257  R register and R queue
``dcmp_dispatch``                   8,640   credits, burst queues
``dcmp_desc``                       5,865   address and split logic, checks,
                                            descriptor queue (3,754)
``dcmp_cmd``                        5,836   request table
``dcmp_regs``                       1,943
``dcmp_cpl`` queue                  1,045
top module                          3,657   clamps (``dcmp_lane_iso``),
                                            ``dcmp_pwr``, ``dcmp_retire``,
                                            ``dcmp_cpl``, relays, clock gates
top                                 93,513  synthesized; placement removes
                                            the synthesis buffers and buffers
                                            again (86,153 placed cells in
                                            top-place-14)
==================================  ======  ===================================

==============================  ======  ======================================
lane part                       cells   main content
==============================  ======  ======================================
input buffer                    2,400   staging queue, word select, credits
token parser                    4,200   byte aligner, length adders
copy engine                     9,400   32-byte register, selection of 8
                                        bytes from 64 sources, bank
                                        scheduling and hazard compares
CRC-32C                         1,600   64-bit XOR network
line assembler                  3,200   byte placement, beat output register
lane control                    1,200   two chunk slots, flush, done
scan, clock and repair buffers  1,000
lane                            23,000
==============================  ======  ======================================

Eight lanes at the plan's 23,000 cells and the top at its first estimate
made 202,000 cells; eight lanes as routed (about 32,500 each) and the
placed top make about 346,000.

The first synthesis (Yosys with ABC on the ASAP7 SS libraries, macros and the
lane as black boxes) gave 23,386 cells for the lane and 61,245 for the top. The
top's largest users were the line landing queues, the window's 32 entries and
the dispatcher. Cutting the lanes' line credits from four to two halved the
landing queues, and removing relay stages and resets of pure data registers
brought the top to 51,246. Two rounds of pipelining for the clock then brought
it to 52,319, and keeping the write master's table lookup out of its launch
cycle to 53,344, with about 14,500 flip-flops. The flow's own synthesis skips
Yosys's generic ABC pass and maps with the flow's ABC delay script, and there
the lane has 32,586 cells and the top 93,478. The library's scan flops have
only an inverted output, so the flow maps every register to DFFHQNx1 with an
INVx1 behind it: the top's netlist holds 17,024 such flip-flops and 17,254
inverters, and about 5,100 buffers. Scratch syntheses with the ABC area
script gave 91,169 cells, and with Yosys's generic pass as well 87,793, so
the mapping script is not where the count can be recovered.

``NUM_LANES`` stays at 8. With eight lanes the block comes to about 240,000
cells by the Yosys count and about 321,000 placed, above the 202,000 of this
plan, and six lanes would come nearer. Six lanes would each have to sustain
5.3 bytes a cycle to give one write beat per cycle, against the 4 bytes a
cycle that a lane is sized for, so the lane count is not the place to recover
the size. The top's size is an open item.

Throughput
----------

The target is one 32-byte write beat per cycle, which is 30 GB/s at 937.5 MHz,
with eight lanes at 4 bytes per cycle each. Three things must keep up with it:
the lanes' output, the lanes' input SRAM and the shared R bus.

The copy engine writes the window at 8 bytes per cycle, twice the rate needed,
and a lane's output is not the limit. Its input is. The 128x64 input SRAM is
64 bits wide and single-ported, and each compressed byte is written into it
once and read from it once. A lane can therefore take at most 4 compressed
bytes per cycle. We count all fetched bytes against that port, which is the
case when the lane writes whole beats.

For a chunk of ``D`` decompressed and ``C`` compressed bytes, with ``o`` =
``src`` mod 64, the lane fetches

.. math::

   F = 64 \lceil (o + C) / 64 \rceil

bytes, which is at most ``C + 126`` and ``C + 63`` on average over ``o``. To
put out 4 bytes per cycle the lane needs ``F / 4 <= D / 4`` cycles of input,
that is ``F <= D``.

The R bus carries 32 bytes per cycle for all lanes, and it also carries one
32-byte descriptor per chunk. For one write beat per cycle it must bring
``F + 32`` bytes in the time the lanes put out ``D``:

.. math::

   F + 32 \le D

This is tighter than the lane's bound. It gives the compression ratio
``r = C / D`` up to which one beat per cycle holds:

.. math::

   r \le 1 - 158 / D \text{ at any alignment}, \qquad
   r \le 1 - 95 / D \text{ on average}

========  =========================  ================
``dlen``  safe ratio, any alignment  ratio on average
========  =========================  ================
1 KB      0.846                      0.907
2 KB      0.923                      0.954
4 KB      0.961                      0.977
64 KB     0.998                      0.999
========  =========================  ================

We keep the sustained workload at a ratio of 0.8 or less with chunks of at
least 2 KB. That leaves about 20% for lane changes, token overhead and the gaps
in the read stream that a read latency varying from burst to burst brings
(see below).

As a worked example, take 4 KB chunks at a ratio of 0.6. ``C`` is then 2458
bytes and ``F`` 2521 bytes on average. The R bus carries 2553 bytes for each
4096 bytes written, a load of 0.62. Each lane needs 2.5 compressed bytes per
cycle, 62% of its input port. A lane ends a chunk each 1024 cycles, and the
eight lanes need one descriptor each 128 cycles. Chunks of 1 KB at a ratio of
0.95, on the other hand, need 1068 bytes on the R bus for each 1024 written
on average and up to 1120. That limits the output to between 914 and 959
beats per kcycle.

Stored (incompressible) data is one LZ4 literal run per chunk. A 64 KB run
needs a token, 257 length bytes and the 65,536 literals, which makes ``C``
65,794 bytes, a ratio of 1.004. That exceeds the ``clen`` limit of 65,536, and
such a chunk ends with ``DESC_ERR``. A stored chunk therefore holds at most
65,279 bytes, which with a token and 256 length bytes makes ``C`` exactly
65,536. The bound is ``1000 * D / (F + 32)`` beats per kcycle:

============  ======  ==============  ============  =======================
stored chunk  ``C``   ``F``, aligned  ``F``, worst  beats per kcycle, worst
============  ======  ==============  ============  =======================
64 KB         65,794  65,856          65,920        993.7
65,279 bytes  65,536  65,536          65,600        994.6
4 KB          4,114   4,160           4,224         962.4
============  ======  ==============  ============  =======================

With 64 KB chunks the bound is 994.6 beats per kcycle on average over the
alignment and 993.7 at worst. Stored data cannot reach one beat per cycle. The
input SRAM alone would allow 994.2 at the worst alignment, and the R bus sets
the bound here too.

The testbench's incompressible run uses sixteen stored 6 KB chunks, which fit
its run time, and holds them to 95% of the ratio of bytes written to bytes
read, 936 beats per kcycle. The 5% allows for the chunk changes, which are
more frequent than with 64 KB chunks.

Latency must also be covered. Each lane may have 34 beats in flight, which a
lane reading 4 bytes per cycle uses up in 272 cycles. On the write side at
most 32 bursts may be outstanding and a burst leaves each second cycle, so a B
response must return within about 60 cycles of its burst.

A fabric returns read bursts in order of readiness, and when the latency
varies from burst to burst, several bursts of one lane can arrive back to
back. A lane takes a beat every four cycles at best, so its beats wait in the
R queue, and beats of other lanes pass them. With 6 entries the queue filled
and the R bus stalled, and the testbench's fabric gave 805 beats per kcycle on
stored chunks. The queue therefore has 12 entries. The testbench draws each
burst's read and B latency from the ranges below and measures these figures
(bench at commit f32b55b):

==================  ==========================  =======  =======  ===============
run                 chunks                      R lat.   B lat.   beats per
                                                                  kcycle (bound)
==================  ==========================  =======  =======  ===============
``workload``        112 of 2 KB, ratio 0.80     90-110   25-35    1000 (1000)
``incompressible``  16 stored, 6 KB             90-110   20-40    949 (936)
``far_latency``     112 of 2 KB, ratio 0.88     250-270  50-60    984 (980)
==================  ==========================  =======  =======  ===============

Full rate is therefore given for ratios of 0.8 or less with chunks of at least
2 KB, read data within 110 cycles of its request with up to 20 cycles of
spread between bursts, and B responses within 35 cycles. Toward a read
latency of 270 cycles and B responses within 60, the rate falls by a few
percent (984 at a ratio of 0.88).

Floorplan
---------

The block is a 2:1 rectangle. Lanes 0 to 3 form the north row and lanes 4 to 7
the south row, west to east, around a horizontal spine of top logic. Lane
``L`` and lane ``L + 4`` share column ``L``. The south-row lanes are mirrored
(MX) to turn their ports towards the spine. The top also fills a 12 um north
strip with both AXI masters' port registers, and a 12 um west strip with the
west ports' registers, the register file and the power sequencer. The spine is
a placement region of the top, while the gaps between neighbouring lanes are
channels of 10 um.

The sizings below are the first ones, from the planning estimates. The
block as built is given under Final floorplan, after Spine and die.

Lane outline
~~~~~~~~~~~~

=======================  ======================================================
item                     figure
=======================  ======================================================
window banks             2 x ``fakeram_256x128``, 16.72 x 84.0 um, 1,404 um2
                         each
input buffer             ``fakeram7_128x64``, 16.72 x 21.6 um, 361 um2
line buffer              ``fakeram7_64x256``, 33.25 x 46.8 um, 1,556 um2
macros                   4,726 um2
cells                    23,000 at about 0.11 um2, with taps and repair, about
                         2,650 um2
core at 54% utilization  (4,726 + 2,650) / 0.54, about 13,660 um2
outline                  124 x 110 um (13,640 um2)
=======================  ======================================================

The SRAM pins all lie on one edge, on M4, and macros are placed only in R0,
MY, MX or R180. The two window banks stand at the lane's east and west sides,
with their pin edges facing the copy engine between them. The input SRAM sits
by the parser near the ``src_`` pins, and the line buffer by the line assembler
near the ``line_`` pins. The 84 um banks leave 26 um of the lane height for the
logic along the spine edge.

The lane has 352 input and 286 output pins, all on its spine edge. On M5 at a
48 nm pitch that edge has about 2,580 tracks, enough for one pin per four
tracks.

Spine and die
~~~~~~~~~~~~~

The worst cut through the spine is just west or east of the root merge. It
carries:

===========================  =========
wires at the worst cut       count
===========================  =========
R bus, data and lane valids  260
line bus of one half         273
chunk bus                    80
status, flush and credits    70
scan                         32
total                        about 720
===========================  =========

The spine runs east to west and its long wires are on M4 (48 nm pitch, 20.8
tracks per um) and M6 (64 nm pitch, 15.6 tracks per um). Of the 36.4 tracks
per um, the top's straps and the global router's layer adjustment leave about
20. M2 is left to the cells placed in the spine. 720 wires at 20 tracks per um
need a spine of 36 um.

=========  =======  ===========================================================
dimension  um       made of
=========  =======  ===========================================================
width      542      west strip 12, four lanes 4 x 124, three channels 3 x 10,
                    east margin 4
height     271      north strip 12, two lanes 2 x 110, spine 36, south margin 3
area       146,900  aspect ratio 2.0
=========  =======  ===========================================================

Top cells take about 2,300 um2 against about 37,000 um2 outside the lanes. The
spine is sized by its wires, and its placement density stays low. The line bus
and the R bus, about 540 wires, go between the north edge and the spine centre
on M7 over lanes 1 and 2, with their repeaters and a register stage in the
channel between those lanes.

OpenROAD's global router does not see that M7. It takes a layer over a macro
as unreachable when the macro blocks the layer below it and the layer above
is out of range, so with the lane's abstract blocking M1 to M6 and M7 as the
top's upper layer it gave M7 no capacity over any lane. In top-route-1 that
left the nets between the spine and the north strip crossing the lanes on
blocked layers, which made most of its 71,706 overflows. The top's global
routing hook (``flow/scripts/top_global_route.tcl``) gives the lane's master
the class CORE while the router runs, for which it applies each obstruction
to its own layer only, and the detailed router reads the abstract as it is.

Final floorplan
~~~~~~~~~~~~~~~

The floorplan of the release run (top-route-15, with the lane of
lane-route-8), as its floorplan stage and sign-off's size and placement
checks read it:

=============================  ===============================================
item                           figure
=============================  ===============================================
die                            587.952 x 293.76 um, 172,717 um2 (goal at most
                               176,500 um2), aspect ratio 2.001
lane outline                   135.216 x 121.5 um, 16,429 um2 (goal at most
                               16,500 um2); core 135.216 x 120.96 um
lane utilization               54.1% routed, cells, taps and macros over the
                               core (target 54%, within one point)
channels between lanes         11.664 um (at most 12 um)
west and north strips          12 um each
north row                      at y = 159.30 um, 0.27 um below the strip
                               arithmetic, so that the global router's cells
                               along the lanes' pin edge reach outside them
spine between the rows         38.22 um
top utilization                84.0% placed, cells, taps and macros (the
                               lanes included) over the core
=============================  ===============================================

The planning table above had a 124 x 110 um lane and a 542 x 271 um die. The
lane grew with its synthesized size (about 32,600 cells against 23,000) and
was sized for 54% once routed, and the channels and spine follow from it.

Pins
~~~~

=====  ========================================================  ====  ======
edge   ports                                                     pins  layers
=====  ========================================================  ====  ======
north  ``axiw_`` (AW 59, W 291, B 8), ``axir_`` (AR 59, R 265)   682   M5
west   clocks and resets 4, ``cmd_`` 130, ``cpl_`` 66, ``reg_``  319   M4
       75, ``pwr_`` 2, scan 42
=====  ========================================================  ====  ======

At four tracks per pin on M5 the north pins take about 131 um. The write
master's pins are centred over the central channel, where the root merge comes
up, and the read master's sit beside them. The W buffer's flip-flops are placed
as one group beside ``axiw_wready``. The command and completion pins lie near
the west end of the spine, and the register and power pins near the register
file. Pins are placed by script from this data flow, and each pin's wire
leaves it along its own track, so the pins keep clear of the grid. No north
pin stands in line with a pair of the top's M5 straps or within 0.1 um of
one, and no west pin on M4 stands within 0.078 um of a row boundary, where
the rails' via stacks to the first M5 straps have their M4 pads. In
top-route-7, 73 north pins stood by a strap and six of them shorted to or
crowded its end after routing, and in top-route-8, with 0.048 um of
clearance and no rule for the west edge, eight north pins and 18 west pins
still did. Top-route-10 routed both die edges clean.

In front of each lane's pin edge the top keeps a band 4 um deep, over the
lane's width and 1 um either side, with no rows, rails or M5 straps, so
that the nets reach the lane pins on M5 over a clear stretch. Before it,
the rows and straps ended 1.1 to 1.3 um short of the edge and 734 of the
5,104 lane pins stood in line with a top M5 strap within 2 um of it
(top-route-9's floorplan); with it, none do (top-route-10). The band did
not clear the north row's pin edge, which kept 85 of top-route-10's 108
routing violations while the south row's had none: at y = 159.84 um the
last M6 and M7 track below that edge carried a wire whose top lay on the
edge itself. The north row therefore also moves down by whole rows until
that wire keeps 16 nm clear, to y = 159.30 um (36 nm, top-route-11), where
the south row's nearest track keeps 8 nm.

Supplies and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes route on M2 to M6 and the top on M2 to M7. Top signals cross the lanes
on M7. M8 and M9 carry only power. Each lane's grid has M1 and M2 rails, M5
and M6 straps (with VDDL straps over its SRAMs) and its supply pins on M6. The
top adds M7 straps and an M8 and M9 mesh to the bumps. The SRAMs block M1 to
M4, and the VDDL straps over them take M5 and M6 tracks that the lane's
routing needs in the same place. The lane's M5 straps stand every 2.7 um,
because at 5.4 um a row beside the line SRAM reached its first via 4.7 um in
and dropped 0.450% of VDDL, against 0.252% now (runs lane-route-4 and
lane-route-5).

Supply enters from 50 um bumps, each rail with a separate array at a 50 um
pitch. VSS covers the whole block. VDD sits over the spine and VDDL over the
lane rows, both offset from the VSS array by half a pitch in each direction.
The VDD row lies on the spine centre line, 131 um from the south edge, with
VDDL rows 50 and 100 um to either side of it and VSS rows halfway between.
Sign-off feeds each bump over its pad footprint on the M9 straps.

Clocking
--------

Clocks and modes
~~~~~~~~~~~~~~~~

``clk`` (1.0667 ns, 937.5 MHz) is an eighth of the fabric's LPDDR5X-7500 rate.
``cfg_clk`` (4.0 ns, 250 MHz) clocks only the register file and is asynchronous
to ``clk``. ``clk`` enters on the west edge and its tree runs along the spine.
Each lane gets its clock through a clock gate (``dcmp_icg``) in the spine
beside the lane's clock pin, which the power sequencer turns off while the lane
is unpowered. The top's tree is balanced to the lane's insertion delay, which
comes from the lane's timing view.

=============  ================================================================
mode           setting
=============  ================================================================
``func``       both clocks at speed, ``scan_en`` and ``test_mode`` 0
``lanes_off``  as ``func``, with the clamp enable active and the lane clock
               gates off by case analysis, and only the top timed
``shift``      both clocks at 10 ns (100 MHz), ``scan_en`` and ``test_mode`` 1,
               clamps transparent, lane clocks running through the gates' test
               enable
=============  ================================================================

The lane has only ``func`` and ``shift``, because an unpowered lane has nothing
to time.

Crossings
~~~~~~~~~

Three signals or groups cross between the domains, each through a synchroniser:

- ``CTRL`` goes from ``cfg_clk`` to ``clk`` over a toggle handshake that
  repeats continuously. The data is held from one toggle until its echo
  returns, and the toggle and the echo each pass a two-flop synchroniser.
- The status registers and counters come back from ``clk`` to ``cfg_clk`` over
  a second handshake of the same kind.
- ``pwr_off_req`` enters through a two-flop synchroniser in the clk domain.
  ``pwr_off_ack`` leaves from a flip-flop.

The timing exceptions are few, and each has a reason in the constraints:

- Handshake data and the first synchroniser stages get a maximum delay of one
  ``clk`` period with the clock skew ignored. The data is then stable well
  before the synchronised request is seen, and no path between the clocks is
  left unconstrained.
- ``pwr_off_req`` gets the same maximum delay from its port to the first stage,
  since it has no clock.
- ``rst_n`` and ``cfg_rst_n`` are not timed to the asynchronous inputs of their
  synchronisers, because the assertion is asynchronous by design. Release is
  timed from the synchroniser's output as an ordinary path.

Scan
~~~~

Scan flops are swapped in by the project's script, and chains are stitched by
placement. There are 20 chains, each on a separate pair of ports: two in each
lane (scan bits ``2*L`` and ``2*L+1``), three for the top's ``clk`` flops (bits
16 to 18) and one for the ``cfg_clk`` flops (bit 19). A lane's chains go
straight from their top ports into the lane, and come back out through the
clamps, which ``test_mode`` holds transparent. No chain crosses the power or
clock domain boundary. No chain ends on a synchroniser's first stage. We keep
that stage's output short, because its settling time is what the synchroniser
relies on.

Clock trees
~~~~~~~~~~~

Both trees are built by the flow's tree builder with BUFx12, BUFx8 and BUFx4
in LVT, and with clock wires estimated on M5 rather than at the platform's
thin-layer resistance. The builder would put SRAMs on a macro tree of their
own, clocked well before the registers, so their clock pins are taken off the
net before the tree is built. Afterwards each SRAM gets a leaf buffer of its
own at its clock pin, fed from the net above the leaf of its nearest register,
and its clock then arrives with the registers' around it.

The lane's tree has five levels. At the top the clock enters on the west edge
and the tree spans the whole die, so buffers are placed every 60 um along its
wires. Each lane's clock pin sits behind its clock gate in the spine, and the
lane's view gives the insertion delay behind that pin (144 to 197 ps at SS on
the routed lane), which the builder treats as a macro's. Hold is repaired after the tree with
a margin of 15 ps. The lane's port registers are within the sign-off skew
window (53 ps about their mean). The tree places no buffer over a lane, so
with one tree for the whole top the clusters in the north strip were fed
over long wires from branches in the spine, and the write data registers
there arrived between 776 and 952 ps at SS (run top-route-3), with hold
misses of up to -161 ps after the tree (run top-route-4).

The top's registers above the north row's middle (the north strip and the
upper halves of the channels and of the west strip) therefore get a tree of
their own. Before the tree is built their clock pins go onto a net under a
root buffer in the spine, at the mouth of the channel between lanes 1 and
2, and the builder gives that net its own tree, whose branch points lie
among those registers. After the tree the root is driven from the net of
the main tree that brings the two trees' mean arrivals closest at the slow
and the fast corner. In a scratch trial on the placed top of top-place-10,
every register on ``clk`` but one arrived within 53 ps of the mean (618 to
685 ps at SS), the 794 registers on port paths within 34 ps of their own
mean, and hold repair after the tree met its 15 ps margin with 7,793
buffers.

Three changes to the port registers' clocks follow the taps, ahead of timing
repair (``flow/scripts/top_port_clocks.tcl``). The main tree reaches the west
strip last, and the command port's registers there arrived 81 to 90 ps after
the port registers' mean (top-cts-23). Every port register more than 40 ps
after the mean moves onto leaf buffers of its own under a hub at their
middle, fed by a chain of buffers from the main tree's net that brings them
nearest the mean; the chain starts at that net's driver, so the main tree
takes one more buffer input and no long wire. The registers that
``axiw_wready`` reaches get their clock through one more buffer on each leaf
net, about 35 ps later: the W port's paths from that input were the worst
after the tree, and their hold from it was at least 61 ps at FF. The nets of
the AXI handshake inputs (``axir_arready``, ``axiw_wready``, ``axiw_awready``,
``axiw_bvalid``) and of their input buffers are held from repair, so that
hold repair delays the short branches behind them: on ``axir_arready`` it had
put two hold buffers (80 ps at SS) ahead of the AR port's load gate.
Top-route-24's trials on the tree give the figures.

Routing and hand-off
~~~~~~~~~~~~~~~~~~~~

The lane routes on M2 to M6 and the top on M2 to M7. The lane's global route
reserves a tenth of each layer's tracks instead of the platform's quarter,
because its pin row and the line SRAM's north edge, where the VDDL straps
take M5 and M6, overflowed by one to three tracks after timing repair at a
quarter and at a fifth (run lane-route-1). After detailed routing the flow
repairs antennas, fills and writes the GDS.

An ECO stage follows detailed routing at both levels. At the lane it
extracts the routed wires, repairs slew, setup with a 10 ps margin and hold
with a 5 ps margin, and routes every signal net again if it changed
anything, because in a new session the router does not keep the wires of
the untouched nets (run top-route-3, and again on the lane in top-route-12,
where 291 touched nets gave a detailed route as long as a full one).
The top's ECO has two rounds. The first, on the extracted wires, repairs
slew and capacitance to a 10% margin and then hold by buffers to a 10 ps
margin, which allows for the cost of routing the touched nets with every
other net held (7.0 ps of hold in top-route-22), and routes those nets in
child sessions. The tree's repair leaves endpoints at its own 15 ps margin,
so a margin as large would buffer over a thousand of them (1,321 endpoints
under 15 ps at FF and 323 under 10 at the global route's estimate of
top-route-24). It repairs setup by no new cell, since a new net has no
parasitics in that session and a buffer or clone would count as free
(top-route-10's ECO read +5.9 ps and sign-off then -109.2 ps); its
"repair" variant (``TOP_ECO_ROUNDS="repair swap"``) repairs setup by
sizing, pin swaps and threshold-voltage swaps as well. The second round
extracts the routed result and repairs setup by threshold-voltage swaps
alone. The variants of a cell differ only in their implant layer, so no
wire changes and its figures stand on extracted wires throughout. On
top-route-10's database, swaps alone took setup from -113.4 ps to -18.2 ps
and sizing with swaps to +0.7 ps (top-route-12). ``TOP_ECO_ROUNDS=swap``
runs the second round alone, and ``TOP_ECO_ROUNDS="slew swap"`` leaves the
hold repair out.
After global routing the top repairs setup only. Hold repair there places
its new buffers before it legalises them, some over a lane, and the router
then stopped the stage with DRT-0073 (no access point for the buffer's pin)
on two trees (run top-route-4); hold is repaired after the tree. Setup
repair after global routing is needed, because the placement estimate
after the tree missed about 200 ps on paths from the spine into the write
queue, which sign-off measured on the routed top (run top-route-4).

The lane's hand-off views are written from the routed lane with its extracted
parasitics and propagated clock: a Liberty view at each corner (slow, fast and
typical), each in a session of its own because with several corners loaded
the fast view takes the slow clock-to-output, an abstract LEF, the netlist and
the GDS. The views are written with the clock alone, since a driving cell on
the clock port would be counted into every arc, and uncertainty and derating
are the top's to apply. The top reads these views from its clock tree on,
while its synthesis and placement read views of the placed lane, which have
the same pins and abstract.

Port budgets
------------

Each port has an external budget, the part of the cycle used outside the block,
given as input and output delay. The block has the rest of the period, and less
the setup uncertainty that leaves the net figure below (all in ps).
``pwr_off_req`` has no clock and gets a maximum delay to its synchroniser
instead.

==========  =======  ========  ====  ====  ====================================
ports       clock    external  left  net   what the design does
==========  =======  ========  ====  ====  ====================================
``axiw_*``  clk      693       374   342   outputs straight from flip-flops in
                                           the north strip, ``axiw_wready``
                                           drives only the W buffer's load
                                           enable, and ``axiw_awready`` and
                                           ``axiw_bvalid`` likewise
``axir_*``  clk      480       587   555   R beat registered at the pins with
                                           no logic in front, ``axir_rready``
                                           from a flip-flop
``cmd_*``   clk      430       637   605   command registered before decoding,
                                           ``cmd_ready`` from a flip-flop
``cpl_*``   clk      430       637   605   ``cpl_ready`` drives only the
                                           completion output register
``reg_*``   cfg_clk  2000      2000  1880  registered in the west strip
``scan_*``  shift    5000      5000  4968  shift only
==========  =======  ========  ====  ====  ====================================

The write master is the hard case, with ``1067 - 693 - 32 = 342`` ps from
``axiw_wready`` to the W data flip-flops. That enable fans out to about 290
loads through a small buffer tree, and the flip-flops are placed as one group
beside the pin to keep the tree within the 342 ps. The minimum input delay is
0, and hold repair adds delay on port inputs roughly equal to the clock
insertion delay at the port flip-flops. We keep that insertion delay short in
the north strip for this reason.

Power intent
------------

Domains and clamps
~~~~~~~~~~~~~~~~~~

Both domains are described in UPF. VDD is always on. VDDL is switched outside
the block by the SoC's load switch, and the block has no power switch. Each
lane is a hardened partition with a separate VDDL grid, and the eight lanes
form one switchable domain. Both rails are 0.7 V and need no level shifters.

Each lane output passes a clamp in the top, an AND gate on VDD whose other
input is an always-on enable from the power sequencer. An unpowered lane then
reads as 0. In test mode the enable is held inactive, which keeps the scan
chains through the lane boundary working while shifting. Signals from the top
into a lane need no clamp, because they only drive gate inputs in the lane.
The clamps are instantiated cells in the RTL. The UPF describes them as the
lanes' isolation (clamp value 0, enable from the sequencer), and no tool
inserts others.

The sequence and the sequencer's reset behaviour are given under Power-down
and power-up, and the handshake in the interface specification.

IR drop and SRAM power
~~~~~~~~~~~~~~~~~~~~~~

Static IR drop must stay within 3% at 1.25 times peak load. Drop is linear in
current, which makes that 2.4% at peak load. Peak load means all lanes copying
and the write master saturated, which is the steady window of the sustained
workload, and sign-off takes power over that window. Drops in the lane and in
the top add, and we share the 2.4% out between them:

=====  ======================================  ================================
level  path                                    share at peak on each of VDD,
                                               VDDL and VSS
=====  ======================================  ================================
lane   M6 pins to the lane's cells and SRAMs   0.4% (2.8 mV)
top    bumps to lane pins and top cells        2.0% (14 mV)
=====  ======================================  ================================

The required SRAM power is 2.4 mW per 256x128, 1.2 mW per 128x64 and 2.8 mW
per 64x256. The kit's SRAM views give 1.345 pJ for each clock edge, which is
2.52 mW per SRAM at 937.5 MHz. That already covers the 256x128 and the 128x64.
Only the 64x256 gets 0.3 mW added, to 2.82 mW, and a lane's SRAMs then draw
10.4 mW. The power report must show each SRAM instance at or above its
required figure. The SRAM views are typical only, and any IR figure that rests
on them is an estimate.

Timing targets
--------------

==================  ==========================================================
item                target
==================  ==========================================================
setup corner        SS, 0.63 V, 100 C
hold corners        SS, and FF at 0.77 V, 0 C
``clk`` period      1.0667 ns, 10 ns in ``shift``
``cfg_clk`` period  4.0 ns, 10 ns in ``shift``
setup uncertainty   32 ps on ``clk``, 120 ps on ``cfg_clk``
hold uncertainty    8 ps
on-chip variation   5% early and late
modes               ``func``, ``lanes_off`` and ``shift`` at the top, ``func``
                    and ``shift`` in the lane
threshold voltage   SLVT at most 35% of cells, RVT and LVT used first
placed worst slack  no worse than 5% of the period (53 ps), with scan, clock
                    gates, OCV and uncertainty
routed timing       met at both corners in all modes, at both levels and flat
lane utilization    54%
channels            at most 12 um between lanes
write throughput    at least 1000 beats per kcycle in the sustained workload
==================  ==========================================================

Verification plan
-----------------

Reference model
~~~~~~~~~~~~~~~

A Python reference model takes a command stream and a memory image and gives
the memory written and the completion stream. It also makes the test data in
``tests/cases``: chunk tables, LZ4 blocks and the expected output. Where the
outcome may vary (a cancel in its window of either outcome, or overlapping
destinations without a fence), the model gives the set of correct results.

Testbench runs
~~~~~~~~~~~~~~

The self-checking top-level testbench is written from this plan and the
interface specification by someone other than the RTL's author. It checks the
written memory and the completions against the model, and AXI protocol
assertions are on in all runs.

==================  ===========================================================
run                 what it covers
==================  ===========================================================
``workload``        sustained traffic on all eight lanes, 112 chunks of 2 KB
                    at a ratio of 0.80 with matches of 8 to 64 bytes, ready
                    signals high, read latency drawn per burst from 90 to 110
                    cycles and B latency from 25 to 35, bursts returned whole
                    in order of readiness. It prints
                    ``FIGURE steady_start_ns`` (the first cycle by which each
                    lane has sent a line), ``FIGURE steady_end_ns`` (the last
                    cycle in which all lanes still hold a chunk) and
                    ``FIGURE write_beats_per_kcycle`` over that window, which
                    must be at least 1000. Sign-off takes power over the same
                    window.
``incompressible``  16 stored 6 KB chunks with the workload's fabric (B 20 to
                    40 cycles), data checked, figure held to a bound of 95%
                    of written over read bytes (936); stored 64 KB chunks are
                    too long for the run time
``far_latency``     as ``workload`` at a ratio of 0.88, read latency 250 to
                    270 cycles and B 50 to 60, figure held to 980
``cancel``          cancel during descriptor fetch, within a descriptor read
                    latency and followed by a new submit, before any entry
                    exists, of an unknown ID, of an ID used twice, while a lane
                    already holds another request's next chunk, with
                    ``axiw_wready`` held low for 200 cycles and an entry
                    waiting to be reused, a second cancel while the first
                    one's flushes are out, cancels swept over 24 cycles across
                    the dispatch of a chunk, the bound on write bursts and
                    reads after a cancel, and with one lane in ``lane_mask``
                    the queued chunk's request cancelled 1 to 4 cycles before
                    the running chunk's
``fence``           fenced chunks within and across requests, overlapping
                    destinations, a fence in a cancelled request
``errors``          each descriptor error including a misaligned ``dst``, each
                    format error rule, CRC errors, error responses on
                    descriptor, data and write beats, precedence within a chunk
                    and across a request
``stalls``          random ready and valid on all AXI channels and on
                    ``cpl_ready``, random read latency, back-to-back bursts to
                    one lane, R data interleaved across IDs and frozen for
                    200 cycles, B held until 32 bursts are outstanding,
                    unaligned sources across 4 KB boundaries, chunks of 1 to
                    6,000 bytes
``offsets``         match offsets from 1 to 40 at each destination alignment
                    mod 16 with lengths of 4 to 83, overlapping matches, and
                    the offset 8192 with lengths up to 9,000
``power``           power-down and power-up in mid-traffic, commands while the
                    lanes are off, ``rst_n`` alone while VDDL is off and in the
                    middle of the handshake (lane outputs forced unknown while
                    off are left to the power-off proof on the netlists,
                    because the testbench does not reach inside the design),
                    ``pwr_off_req`` swept over the cycles after a descriptor
                    beat and around the write response that releases a fenced
                    chunk, with and without a cancel
``resets``          ``rst_n`` alone and ``cfg_rst_n`` alone in mid-traffic,
                    with the memory model reset together with ``rst_n``, an
                    access in the first cycle after each reset ends, and each
                    reset alone at phases across a register transfer in each
                    direction, under the hold registers' assertions
``regs``            reset values, read-only and unused addresses, ``enable``
                    and ``lane_mask`` in effect, counters, the acknowledge
                    protocol
``rules``           the request rules: order of completions, count 0 (runs of
                    10 to 16 in a row, with and without counted requests
                    between), one ID twice, cancel without effect, status and
                    counts of mixed requests; every run checks that
                    descriptors are read in request order, each once
==================  ===========================================================

Mutant survivors
~~~~~~~~~~~~~~~~

The mutant check passes at both levels, but it leaves survivors, and each
needs a better test or a reason. In the top's present draw (CI's mutant check
on commit f32b55b's RTL: 28 of 30 caught, two others proved equivalent, and
17 of 20 control mutants caught) these are 27, 30, 93, 94 and 107. The lane's
mutants are numbered after the top's:

- 94, words accepted by the parser in its finishing state, and 107, a loop
  value in the copy engine's queue status. The same mutants in an earlier
  draw were traced and found to change nothing at the ports.
- 27, one bit of lane 3's status relay inverted, which was traced to matter
  only if a window entry were reused within about two cycles, which the
  retire rules prevent.
- 93, the copy engine's look-ahead read (``fin_in_window``), which costs
  only speed, and no stated figure is fine enough to see it.
- 30, a constant bit inverted in a write of lane 0's copy engine command
  queue flags (``u_copy.fifo_end``). It was not traced on its own. Earlier
  draws left another mutant of the same flags, traced and proved below.

Earlier draws left the reset value of the end flag in entry 1 of lane 0's
copy engine command queue (``u_copy.fifo_end``) set to 1 instead of 0. A flag is used only when its entry is popped as the head,
which needs a command in the queue. Reset also clears both queue pointers
and the count, so every entry is written by a push before it can be popped,
and the reset value never reaches a decision. A SymbiYosys proof (``abc
pdr``) on the copy engine shows the mutant's outputs and bank pins equal to
the design's in every cycle after reset. The two window banks are cut out
and both copies get the same read data, and the proof carries the queue's
pointer invariant and the equality of every other register. It fails as it
must against a variant whose pushes skip entry 1. The exact mutant passed
all eleven bench runs of that draw.

The lane's sign-off in top-route-24 (lane-route-10's lane, sign-off's own
draw) caught 27 of 30 mutants and 18 of 20 control mutants, both 90%, and
left these survivors, numbered as sign-off numbers them. None has been
traced, and none has a better test yet:

- 10, bit 16 of the copy engine's ``d_end + head_length`` stuck at 1
  (``u_copy.d_end``).
- 15, the copy engine's reset skipped for its command queue's end flags
  (``u_copy.fifo_end``). The argument of the proof above, that every entry
  is written by a push before it can be popped, holds for any reset value,
  but this mutant has not been proved on its own.
- 23, the parser's ``take`` without its ``state == IDLE`` term.
- 94 (control), the parser's ``produced`` update for a flushed chunk never
  taken.
- 96 (control), the lane's ``flush_ack`` with its ``ack_pend != 0`` test
  inverted.

Model checking of the retire window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The retire window, with its page fences and cancellation, is checked in
Murphi (Rumur). There are two models in
``model/murphi``. The message model ``window_msg.m`` has the request table,
the window, the lanes and the write path exchange messages in any order, and
treats every message that the receiving state does not expect as an error. The
cycle model ``window_cycle.m`` fires one rule per ``clk`` cycle and holds the
window tables as registers, so it shows what the one-cycle retire sees when
several events reach one entry in the same cycle. ``make model`` builds and
runs both. It is not part of CI.

.. list-table:: Model sizes and results (4 threads)
   :header-rows: 1

   * - model
     - size
     - states
     - run time
   * - ``window_msg``
     - 2 requests, 2 IDs, counts 0 to 2, 2 window entries, 2 lanes of 2
       chunks, 1 data burst and 1 line per chunk, 1 line in flight per lane,
       2 B responses
     - 1,220,056
     - 73 s
   * - ``window_cycle``
     - 2 requests, 2 window entries, 1 lane of 2 chunks, 2 lines per chunk,
       2 data bursts, 2 lines in the spine, 2 outstanding bursts
     - 38,852
     - 43 s

Both models check that every descriptor, R burst, line and B response in
flight belongs to the chunk that now holds its entry, and that the window's
read, line and B counters equal the work in flight. From every reachable state
the block can drain to idle. The message model also checks that completions
leave in request order, exactly one per submit, with the right ID, count and
status, that a clean chunk retires only after all its lines are written, that
a cancelled request opens no write burst once its cancel is accepted, and that
a fenced chunk is dispatched only after every older chunk has retired. The
cycle model checks that no counter under- or overflows and that no event
reaches the head entry in the cycle it retires.

Rules fixed by the models
^^^^^^^^^^^^^^^^^^^^^^^^^

These rules are part of this specification and the RTL must follow them.

- Lines are counted per window entry at the lane boundary, in the cycle the
  first beat of a line enters the top. The count falls when the write master
  opens the line's AW burst or drops the line. B responses are counted from
  the AW burst to its B response.
- Every retirement, cancelled or not, needs the descriptor returned and no
  data read, line or B response outstanding. A dispatched entry also needs its
  ``done_valid``, and no flush that is needed or unacknowledged. A cancelled
  entry that was never dispatched retires on the first condition alone.
- An entry is reserved when its descriptor read is issued, and it stays live
  until the descriptor returns, even when its request is cancelled.
- Each lane has at most one flush outstanding, always for its older held
  chunk, and its ``flush_ack`` is
  matched to the entry held in that lane's flush register. A cancelled entry
  that was flushed retires only after the ``flush_ack``, because a stale flush
  would otherwise drop the next chunk of the same entry on that lane.
- A normal ``done_valid`` (OK or format error) that crosses a flush is
  expected. The top takes it and still waits for the ``flush_ack``.
- An entry needs a flush when it is cancelled, dispatched and its
  ``done_valid`` has not arrived, judged on the next state. A chunk dispatched
  in the cycle its request is cancelled is therefore flushed, and a
  ``done_valid`` that arrives before the flush is sent removes the need.
- A cancel marks only entries that are not yet cancelled. A head entry that
  retires in the cycle a cancel of its request is accepted retires as it
  would without the cancel.
- Retire, dispatch, data read issue, flush issue, AW issue and descriptor
  allocation read registered state only. A fenced successor is dispatched at
  the earliest in the cycle after the head retires. A descriptor read issued
  in the cycle its request is cancelled gives an unmarked entry, which is
  marked when its descriptor returns, so it is never dispatched.
- A flush takes effect at a line boundary, so a line whose first beat has
  left the lane is sent whole. A format error may end a chunk while its data
  read is still outstanding, and the lane discards the beats that follow.
- The write master issues no AW burst while 32 bursts are outstanding.

Counterexamples
^^^^^^^^^^^^^^^

The first three were produced by the cycle model as first written. The others
come from variants that each drop one rule above, which shows that the checks
fail on a bad design. Each row is a testbench case.

.. list-table::
   :header-rows: 1

   * - case
     - result without the rule
     - rule
   * - a second cancel of an ID while the first cancel's flush is outstanding
     - flush issued again, unexpected ``flush_ack``
     - a cancel marks only entries not yet cancelled
   * - cancel accepted in the cycle the dispatcher starts a chunk of that
       request
     - chunk on the lane without a flush, its reads dropped, window hangs
     - flush need judged on the next state
   * - ``axiw_bvalid`` held low until the outstanding limit
     - B tracking overflows
     - no AW burst at the outstanding limit
   * - cancel with a line waiting behind low ``axiw_wready`` and a refill
       waiting (DR-8)
     - line written to the refilled entry's destination
     - no retirement with lines or B responses outstanding
   * - last line of a clean chunk still in the spine when ``done_valid``
       arrives
     - chunk retires before its line is written
     - lines counted at the lane boundary
   * - format error while the chunk's data burst is still in flight
     - the late R burst reaches the refilled entry
     - no retirement with a data read outstanding
   * - cancel while a descriptor read of the request is in flight
     - descriptor lands on a reused entry, or the request completes early
     - entry live until its descriptor returns
   * - lane ends a chunk with a format error while its flush is in flight
     - stale ``flush_ack`` meets a reused entry
     - retirement waits for the ``flush_ack``
   * - retire taking this cycle's last B response as already in
     - the B response updates a freed entry
     - retire reads registered state only
   * - fenced chunk behind an unfinished older chunk
     - fenced chunk dispatched early
     - fenced chunk dispatched only at the head

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

With 3 window entries the message model had explored 14 million states
after five minutes without finishing, and the cycle model (711,523 states)
had not finished its proof that every state drains to idle, so both use 2. Two entries are enough for an entry to be reused while the
other is live. Neither model has read or write error responses, descriptor
errors, CRC errors, the power-down sequence, ``CTRL`` or resets. The message
model gives each chunk one data burst and one line and handles a flush in the
lane in one step. The cycle model has one lane and no fences, and abstracts
the request table to a cancelled bit per request. It times the window only and
does not check the bound of 10 cycles from a cancel to the last write beat,
which the testbench measures.


Project scripts
~~~~~~~~~~~~~~~

The sign-off command covers simulation, equivalence, crossings, timing,
layout and IR. The project's scripts cover the rest:

=====================  ========================================================
script                 what it checks
=====================  ========================================================
scan shift simulation  a pattern shifted through each of the 20 chains on the
                       final netlists
four-state simulation  a short Icarus run in which no control output is unknown
                       after reset
power-off proof        four-state simulation of the final netlists with lane
                       outputs forced unknown while VDDL is off, in which no
                       top output and no always-on flip-flop goes unknown, and
                       a netlist check that each lane-to-top net passes a clamp
flat timing            both levels' final netlists and parasitics linked and
                       timed flat in each mode
floorplan and targets  lane utilization, keep-outs, channel width, outline, pin
                       sides, macro orientation, chains, routing layers, SLVT
                       share and SRAM power per instance
=====================  ========================================================

Each script has a run on a broken input, which must fail, and each fails when
a file, a tool or a report section is missing. Their known limits are:

- The power-off simulation starts every flip-flop at 0, as if from power-on,
  because synthesised feedback such as ``(QN | a) & !QN`` keeps some lane
  flip-flops unknown in four-state logic through their reset. By default the
  lanes run from their RTL, turned into plain Verilog, since the proof is
  about the top's netlist and the lanes only make traffic while the rail is
  on. The lane netlist can be run instead, at three times the run time.
- The scan shift simulation runs in Verilator, which has two states, so it
  shows a broken or misordered chain but not an unknown in one.
- Flat timing in ``shift`` leaves ``scan_en`` free: with it held at 1 by
  case analysis, OpenSTA drops the rise arc of the kit's clock gate and no
  lane register is clocked. The sign-off command times ``shift`` with the
  constant held.
- The SRAM views are typical only, so every SRAM arc in the flat figures is
  typical.

The sign-off command's rtl check compares the final netlists with the RTL.
Synthesis maps a few small register arrays as memories and widens their
words (in the lane ``ack_owed``, ``entry``, ``offset`` and ``u_copy.idx``),
so their flip-flops carry other names and bit places. They are listed in
the sign-off configuration as moved registers, with that reason, and what
they feed is compared over the check's random runs.

RTL freeze
----------

The RTL is frozen at commit b0cf647, the last commit that changed it (the
lane's RTL last changed at 8d0a148). The first full pass, the lane to GDS
and sign-off and the top to global routing, ran on this RTL. From here on an RTL change needs a reason
from a report, a review finding or a failing test, and its commit names it.

Changes after the freeze:

* One clamp enable register per lane in ``dcmp_pwr``, kept apart in
  synthesis. With the clamps moved to their lane pins, the single register's
  paths missed setup by 317.7 ps in ``func`` (top-place-9), and with the
  clamps left where placement put them, top-route-4 had 436 pins over the
  slew limit, the worst at a clamp input.
* Each scan output is gated by ``test_mode`` in ``dcmp`` (an AND behind the
  lane chains' clamps, and an AND in place of the port buffer on the top's
  own chains, placed by the flow). The ports carry no function outside
  shift, yet in ``func`` and ``lanes_off`` they were timed at a tenth of
  the period across up to 500 um, and the lane chains missed setup there by
  157.4 ps (top-route-4, finding C-2). With ``test_mode`` held low by case
  analysis the outputs are constant in those modes; in shift the AND passes
  the chain, which the scan shift check on the final netlist shifts through
  every chain. The lane chains' inputs are gated alike: once the flow gave
  the scan ports the test clock's periods, ``scan_in[6]`` to ``u_lane3``
  missed setup by 238.5 ps in ``func`` at placement (top-place-15), a path
  that carries no function outside shift.
* One lane reset register per lane in ``dcmp_pwr``, kept apart in synthesis
  as the clamp enables are, each loading one lane's ``rst_n``. From one
  register the lane reset crossed the die through three top buffers
  (424 ps) before the lane's own reset tree (412 ps), and the flat timing
  check missed setup by 72.1 ps at SS in ``func`` on it (top-route-14); the
  lane views do not carry the lane's reset tree to the top's sign-off, which
  read the path as met.
* ``dcmp_desc`` hands the window a registered one-hot entry select
  (``fill_select``) in place of ``fill_valid`` and ``fill_entry``, equal to
  ``fill_valid && fill_entry == w`` in every cycle. The window decoded the
  entry ahead of the 32 write selects of its destination and length tables
  (50 bits each), and that path missed setup by 25.7 ps at SS in ``func``
  and ``lanes_off`` after the ECO's threshold-voltage swaps (top-route-14,
  317 endpoints).
* Design repairs, each with a testbench run that failed on the RTL before
  it (commits f32b55b, f354cbe and f0c8f6c): descriptor reads carry ARID 8
  with any lane count; the power sequencer's first ``DRAIN`` cycle ignores
  ``idle``; the descriptor fetcher passes an empty request slot at once; the
  dispatcher flushes only a lane's older held chunk; the R queue has 12
  entries and its pick starts from the registered staging counts; the
  register handshakes' toggles, echoes and hold registers have no reset, a
  sender in reset pauses, and two assertions hold each hold register stable
  while its transfer is open.
