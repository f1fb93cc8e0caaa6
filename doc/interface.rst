Interface of wadena-dcmp
========================

wadena-dcmp takes decompression requests on a command port, reads chunk
descriptors and LZ4 block data from the I/O complex's shared SRAM over a
256-bit AXI4 read master, and writes the decompressed data over a 256-bit AXI4
write master. One completion is posted per request, in request order. This
document gives everything that is seen at the top ports, the registers and the
lane boundary, with the outcome wherever two requests meet on one address or
resource. Byte order is little-endian everywhere: byte ``n`` of a beat is bits
``8n+7:8n``.

Top ports
---------

Every output is driven by a flip-flop. Every input goes to flip-flops through
at most a small amount of logic.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - reset of the clk domain, active low, asserted asynchronously, released
       synchronously by the block
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, 250 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - reset of the cfg_clk domain, active low, asserted asynchronously
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 128
     - clk
     - command port
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 64
     - clk
     - completion port
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - cfg_clk
     - register access
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - cfg_clk
     - register acknowledge and read data
   * - ``pwr_off_req``
     - in
     - 1
     - async
     - lane rail power-off request from the power controller
   * - ``pwr_off_ack``
     - out
     - 1
     - clk
     - lanes drained, clamped and held in reset
   * - ``axir_ar*``
     - 
     -
     - clk
     - AXI4 AR channel: ``arvalid``, ``arready``, ``araddr[39:0]``,
       ``arid[3:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``
   * - ``axir_r*``
     -
     -
     - clk
     - AXI4 R channel: ``rvalid``, ``rready``, ``rdata[255:0]``,
       ``rid[3:0]``, ``rresp[1:0]``, ``rlast``
   * - ``axiw_aw*``
     -
     -
     - clk
     - AXI4 AW channel: ``awvalid``, ``awready``, ``awaddr[39:0]``,
       ``awid[3:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``
   * - ``axiw_w*``
     -
     -
     - clk
     - AXI4 W channel: ``wvalid``, ``wready``, ``wdata[255:0]``,
       ``wstrb[31:0]``, ``wlast``
   * - ``axiw_b*``
     -
     -
     - clk
     - AXI4 B channel: ``bvalid``, ``bready``, ``bid[3:0]``, ``bresp[1:0]``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - clk or cfg_clk
     - scan chains: bits ``2*L`` and ``2*L+1`` are lane ``L``'s two chains,
       bits 16 to 18 the top's clk chains and bit 19 its cfg_clk chain

All AXI signals carry the prefix ``axir_`` or ``axiw_`` (for example
``axiw_wready``). The scan width is ``2*NUM_LANES+4``.

Command port
------------

A transfer happens in a cycle in which ``cmd_valid`` and ``cmd_ready`` are
both high. ``cmd_ready`` is low while the request table is full, in the cycle
after a cancel is taken with seven requests in the table, and while the clk
domain is in reset. A cancel also needs ``cmd_ready``.

.. list-table:: Command format
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``kind``
     - 0 submit, 1 cancel
   * - 7:1
     -
     - ignored
   * - 15:8
     - ``id``
     - request ID, chosen by the requester
   * - 31:16
     - ``count``
     - number of chunks (submit only), 0 to 65535
   * - 63:32
     -
     - ignored
   * - 103:64
     - ``table``
     - chunk-table address (submit only); bits 4:0 are taken as zero
   * - 127:104
     -
     - ignored

The request table holds 8 requests. A submit takes a table entry when it is
accepted. The chunk table is ``count`` consecutive 32-byte descriptors starting
at ``table``.

Chunk descriptor
----------------

One descriptor is one 32-byte AXI beat.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - meaning
   * - 7:0
     - ``src``
     - address of the compressed data; bits 63:40 ignored
   * - 15:8
     - ``dst``
     - destination address; bits 63:40 ignored
   * - 19:16
     - ``clen``
     - compressed length in bytes, 1 to 65536
   * - 23:20
     - ``dlen``
     - decompressed length in bytes, 1 to 65536
   * - 27:24
     - ``crc``
     - expected CRC-32C of the decompressed bytes
   * - 31:28
     - ``flags``
     - bit 0 ``fence``; other bits ignored

A descriptor whose ``dst`` is not 64-byte aligned, or whose ``clen`` or
``dlen`` is 0 or above 65536, completes with status ``DESC_ERR`` and is
neither read nor written. A fenced chunk starts only after every older chunk,
of its own request and of earlier ones, has retired.

Compressed data is an LZ4 block (the LZ4 block format, without a frame):
a sequence of tokens, each with a literal length (high nibble, 15 meaning that
extension bytes follow, each added, until one is below 255), the literals, a
two-byte little-endian match offset and a match length (low nibble plus 4,
with the same extension). The last sequence has literals only and ends exactly
at ``clen``. The decompressed data is exactly ``dlen`` bytes. The chunk ends
with ``FORMAT_ERR`` when:

- a match offset is 0, above 8192, or above the bytes produced so far in the
  chunk;
- the output would pass ``dlen`` (no byte beyond ``dlen`` is written);
- the input ends (``clen`` bytes consumed) before ``dlen`` bytes are produced,
  or in the middle of a token, its extension bytes or its offset;
- ``dlen`` bytes are produced before the input ends.

Other departures from the block format's end-of-block rules are not checked.

A chunk that decompresses cleanly ends with ``CRC_ERR`` when the CRC-32C
(polynomial 0x1EDC6F41 reflected, initial value 0xFFFFFFFF, final XOR
0xFFFFFFFF) of its ``dlen`` bytes differs from ``crc``. With a format or CRC
error the lines already produced may have been written; the destination
buffer's content is then undefined, and nothing outside it is written.

Completion port
---------------

A transfer happens in a cycle in which ``cpl_valid`` and ``cpl_ready`` are both
high. Completions leave in request order. Once raised, ``cpl_valid`` and
``cpl_data`` stay unchanged until the transfer.

.. list-table:: Completion format
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``id``
     - request ID
   * - 15:8
     - ``status``
     - see below
   * - 31:16
     - ``count``
     - chunk count of the submit
   * - 47:32
     - ``good``
     - chunks that retired with status OK
   * - 63:48
     - ``first_bad``
     - index of the first chunk that retired with an error, 0xFFFF if none

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     - every chunk decompressed, checked and written
   * - 1
     - ``CANCELLED``
     - a cancel for the ID was accepted before the completion was posted
   * - 2
     - ``CRC_ERR``
     - first failing chunk had a CRC mismatch
   * - 3
     - ``FORMAT_ERR``
     - first failing chunk had a format error
   * - 4
     - ``DESC_ERR``
     - first failing chunk had a bad descriptor
   * - 5
     - ``READ_ERR``
     - first failing chunk got an error response on a descriptor or data read
   * - 6
     - ``WRITE_ERR``
     - first failing chunk got an error response on a write

A failing chunk does not stop its request: later chunks are still
decompressed. The status is ``CANCELLED`` if the request was cancelled,
otherwise that of the first failing chunk by index, otherwise ``OK``. Within
one chunk a read error takes precedence over the lane's CRC or format result,
and both over a write error. ``good`` and ``first_bad`` of a cancelled request count only
chunks that retired before the cancel took effect and are informative only.

Request rules
-------------

- Chunks retire in order from a 32-entry window. A chunk retires when its lane
  has reported its end, no read of it is outstanding, every line of it has
  been written and every write response is in. A cancelled chunk retires once
  its lane has acknowledged the flush (or it was never given to a lane) and no
  read, line or write response of it is outstanding.
- A request completes when it is the oldest in the request table, it has no
  chunk in the window and no descriptor read outstanding, and either all its
  chunks have retired or it was cancelled. A submit with ``count`` 0 completes
  as soon as it is the oldest, with status ``OK``.
- A cancel marks every request in the table with its ID. No new descriptor,
  data read or line of a marked request is started, and its write beats stop
  within 10 cycles of the cycle in which the cancel was accepted, except the
  second beat of a burst whose first beat has been sent. A descriptor or data
  read of a marked request may still be presented up to the 4th cycle after
  the cancel was accepted, or later behind reads that wait for
  ``axir_arready``, and its data is discarded. A cancel for an ID
  that is not in the table (never submitted, or already completed) has no
  effect. A cancel produces no completion of its own.
- A cancel accepted before the request's last write response has been
  received gives ``CANCELLED``. A cancel accepted after the completion has
  been transferred has no effect. Between the two, either outcome is correct.
- From the 11th cycle after a cancel was accepted, no write burst of the
  request is started: no AW and no first W beat of it is presented. Bursts
  whose AW or first W beat was presented before then are completed, with their
  beats leaving as ``axiw_wready`` allows.
- Two requests with one ID are independent, except that a cancel of the ID
  marks both. Their completions leave in request order.
- Chunks of different requests whose destinations overlap are written in an
  undefined order, and the content of the overlap is undefined, unless the
  later chunk is fenced. A fenced chunk is dispatched only after every older
  chunk has retired, so its lines are written after all older lines.
- A fenced chunk that is not dispatched (its request cancelled, a bad
  descriptor or a descriptor read error) holds up no chunk behind it, and
  retires in window order.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - read
     - ARID
     - ARLEN
     - address
   * - descriptors
     - 8
     - 0 to 7 (1 to 8 beats)
     - 32-byte aligned, never crossing a 4 KB boundary
   * - compressed data of lane L
     - L
     - 1 (2 beats)
     - 64-byte aligned

ARSIZE is 5 (32 bytes) and ARBURST is INCR. A chunk's data is read from
``src`` rounded down to 64 bytes, up to ``src + clen`` rounded up; the lane
discards the bytes outside ``[src, src + clen)``. No burst crosses a 4 KB
boundary. Reads with one ARID are issued in order and their data must return
in order, as AXI4 requires. Up to 16 descriptor beats and, per lane, up to 34
data beats may be outstanding. ``axir_rready`` may be low at any time. An
RRESP of SLVERR or DECERR on a descriptor beat completes that chunk with
``READ_ERR``; on a data beat it gives the chunk ``READ_ERR``. EXOKAY is taken as
OKAY.

AXI4 write master
-----------------

Every decompressed 64-byte line is written as one burst: AWID 0, AWLEN 1,
AWSIZE 5, AWBURST INCR, AWADDR ``dst + 64 * line``. WSTRB masks the bytes at and
beyond ``dlen`` in the chunk's last line. AW and its two W beats may be issued
in either order and W may lead AW by at most one burst. BRESP SLVERR or DECERR
gives the chunk ``WRITE_ERR``. Write responses return in order (one ID). The
W port holds two beats, and a W beat can leave in every cycle in which
``axiw_wready`` is high. The number of outstanding write bursts is at most 32.

Register port
-------------

The register port is synchronous to ``cfg_clk``. The host raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and holds them until it
sees ``reg_ack`` high. The block raises ``reg_ack`` for exactly one cycle, with
``reg_rdata`` valid in that cycle for a read; ``reg_rdata`` is 0 except in
the acknowledge of a read. The host lowers ``reg_req`` in the cycle after
``reg_ack``, or keeps it high to start the next access; the next ``reg_ack``
comes at least two cycles after the previous one. ``reg_ack`` stays low while
cfg_clk is in reset. ``reg_addr`` is a byte address; bits 1:0 are ignored.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x44430001
     - block ID and version
   * - 0x04
     - ``CTRL``
     - RW
     - 0x0000FF01
     - bit 0 ``enable``: 0 stops the dispatcher from starting chunks;
       bits 15:8 ``lane_mask``: lanes the dispatcher may use; other bits read 0
   * - 0x08
     - ``STATUS``
     - RO
     -
     - bit 0 ``busy`` (a request in the table), bit 1 ``lanes_on``
       (lanes powered and released), bits 13:8 window occupancy, bits 19:16
       request-table occupancy; other bits read 0
   * - 0x0C
     - ``CHUNKS``
     - RO
     - 0
     - chunks retired, wrapping
   * - 0x10
     - ``BEATS``
     - RO
     - 0
     - write beats sent, wrapping
   * - 0x14
     - ``ERRORS``
     - RO
     - 0
     - chunks retired with an error other than a cancel, wrapping. A chunk
       that retires after its request's cancel took effect retires as
       cancelled and is not counted.

Other addresses read 0 and ignore writes. ``CTRL`` crosses to the clk domain
through a synchronised handshake that repeats continuously, so a write takes
effect in the clk domain within 40 ``clk`` cycles plus 8 ``cfg_clk`` cycles,
counted from the write's acknowledge. A chunk started after that uses the new
value.
The read-only registers are a snapshot of clk-domain counters carried across
by the same kind of handshake, and may be that much behind. The counters reset
with ``rst_n``. A ``lane_mask`` of 0 with requests pending stalls them until it
is changed.

Power handshake
---------------

``pwr_off_req`` and ``pwr_off_ack`` follow a four-phase handshake with the
power controller, which switches the lane rail VDDL.

1. The controller raises ``pwr_off_req``.
2. The block stops starting chunks, lets the lanes finish their chunks and
   writes their lines. It then clamps every lane output to 0, asserts lane
   reset, stops the lane clocks and raises ``pwr_off_ack``. Commands are still
   accepted, and descriptors are still fetched while the window and the
   8-entry descriptor queue, which counts descriptor beats in flight, have
   room.
3. The controller switches VDDL off, and later on again. When the rail is
   stable it lowers ``pwr_off_req``.
4. The block runs the lane clocks with lane reset held for 16 cycles, releases
   lane reset, then the clamps, lowers ``pwr_off_ack`` and resumes.

After ``rst_n`` the block holds the lanes clamped and in reset, with their
clocks running, for 4 cycles while the synchroniser on ``pwr_off_req`` fills.
It then reads the request: if it is low, it runs step 4; if it is high, there is
nothing to drain, so it stops the lane clocks and raises ``pwr_off_ack`` at once.
The controller must not switch VDDL while ``pwr_off_ack`` is low.

Resets
------

``rst_n`` resets the whole clk domain, lanes included: the request table,
window, all counters and every transaction in flight are discarded, and
``cmd_ready``, ``cpl_valid``, ``axir_arvalid``, ``axir_rready``,
``axiw_awvalid``, ``axiw_wvalid``, ``axiw_bready`` and ``pwr_off_ack`` are low
from the first ``clk`` edge after ``rst_n`` falls until the block has left
reset. ``rst_n`` must be held low for at least 16 ``clk`` cycles with the clock
running. The fabric's AXI ports and the requester must
be reset together with ``rst_n``: transactions that were open when it was
asserted are discarded on both sides before it is released, because the block
keeps no record of them. Registers in the cfg_clk domain keep their values.
The clk domain's copy of ``CTRL`` is cleared by ``rst_n``, so no chunk is
dispatched until the handshake has delivered ``CTRL`` again, at most 40 ``clk``
cycles plus 8 ``cfg_clk`` cycles after the release.

``cfg_rst_n`` resets the register file only. ``CTRL`` returns to its reset value
in the cfg_clk domain and reaches the clk domain by the handshake. Until then
the clk domain keeps the last value it received. Requests in flight are not
affected. No access is acknowledged while cfg_clk is in reset.

An access in the first cycle after either reset ends is taken normally.
``cmd_ready`` rises no later than 8 ``clk`` cycles after ``rst_n`` rises, and a
command held on the port across the release is accepted in the first cycle in
which ``cmd_ready`` is high. ``reg_req`` raised in the first ``cfg_clk`` cycle in
which the cfg_clk domain has left reset (at most 3 cycles after ``cfg_rst_n``
rises) is acknowledged.

Lane boundary
-------------

Each lane ``dcmp_lane`` is a hardened partition on VDDL. Every lane output is
driven by a flip-flop in the lane and passes a clamp (AND gate on VDD) in the
top. Every pulse below is one cycle high per event.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - gated lane clock; synchronous reset from the top
   * - ``chunk_valid``
     - in
     - 1
     - pulse: start a chunk
   * - ``chunk_entry``
     - in
     - 5
     - window entry of the chunk
   * - ``chunk_offset``
     - in
     - 6
     - offset of the first compressed byte in the first 64-byte read
   * - ``chunk_clen``, ``chunk_dlen``
     - in
     - 17, 17
     - compressed and decompressed length, 1 to 65536
   * - ``chunk_crc``
     - in
     - 32
     - expected CRC-32C
   * - ``src_valid``
     - in
     - 1
     - pulse: one 32-byte compressed beat
   * - ``src_data``
     - in
     - 256
     - the beat
   * - ``src_entry``
     - in
     - 5
     - window entry of the beat
   * - ``src_free``
     - out
     - 1
     - pulse: a staging slot was freed
   * - ``src_credit``
     - out
     - 1
     - pulse: 32 bytes of input buffer were freed
   * - ``line_valid``
     - out
     - 1
     - pulse: one beat of a line
   * - ``line_data``
     - out
     - 256
     - the beat
   * - ``line_entry``, ``line_index``, ``line_last``
     - out
     - 5, 10, 1
     - window entry, line index in the chunk, second beat of the line
   * - ``line_credit``
     - in
     - 1
     - pulse: one beat of space freed in the top
   * - ``done_valid``
     - out
     - 1
     - pulse: a chunk has ended and its last line has left the lane
   * - ``done_entry``, ``done_status``
     - out
     - 5, 2
     - 0 OK, 1 CRC error, 2 format error, 3 flushed
   * - ``flush_valid``, ``flush_entry``
     - in
     - 1, 5
     - pulse: drop the chunk of this entry
   * - ``flush_ack``
     - out
     - 1
     - pulse: the flush is done
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan

A lane holds at most two chunks, the one it is decompressing and the next.
The top gives a lane a chunk only while fewer than two of its chunks have not
ended. Every chunk given to a lane ends with exactly one ``done_valid``.

Input. The input buffer is a two-beat staging queue and a 1 KB SRAM, 34 beats
in all. After lane reset the top holds 34 input credits and 2 staging slots
for each lane. It issues a read burst only with two input credits, and drives
``src_valid`` only into a free staging slot. Beats of a chunk arrive in order;
those of the next chunk follow. A chunk's beats are the
``ceil((chunk_offset + chunk_clen) / 32)`` beats of its reads, rounded up to an
even number. The lane uses bytes ``chunk_offset`` to
``chunk_offset + chunk_clen - 1`` of that stream and discards the rest. A beat
whose ``src_entry`` is not the entry of a chunk that the lane holds is
discarded and still returns its slot and its credit.

Output. A chunk produces ``ceil(chunk_dlen / 64)`` lines, in index order, each
as two beats in consecutive cycles, the bytes of the line beyond ``dlen`` being
undefined. After lane reset the lane holds 2 line credits and sends a beat only
with a credit. ``done_valid`` comes after the last beat of the chunk's last
line, or, on a format error, after the last line produced.

Flush. For each ``flush_valid`` the lane raises ``flush_ack`` once. If it holds
a chunk of ``flush_entry``, that chunk emits no further line, ends with a
``done_valid`` of status 3 no later than the ``flush_ack``, and its remaining
beats are discarded as they arrive. A flush of an entry that the lane does not
hold is acknowledged and changes nothing.
