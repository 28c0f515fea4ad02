Goshawk-PCE interface
=====================

The parity cache engine takes host write data as 4 KB chunks on the ingress stream, XORs each chunk into
the partial parity of its flash stripe, and sends the parity of a stripe out on the drain stream as one 4 KB
chunk once all 31 data chunks of the stripe have been written. Up to 32 stripes are open at once. The parity
of 2B of them (B is the bank count, ``NUM_BANKS``) is held on chip, and the parity of the others is kept in
DRAM through the AXI4 port and merged back when the stripe is written again or is due to drain. Software
configures the engine through a node on the chip's register ring.

The engine has three clock domains, ``clk`` (core, 1.1 GHz), ``ft_clk`` (feed-through, 1.0 GHz) and
``ring_clk`` (register ring, 200 MHz), which are mutually asynchronous. Every output leaves a register, and
all inputs except the clocks, resets and test pins are sampled on the rising edge of their clock.

Ports
-----

Clocks, resets and parameters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - async
     - link reset, active low, asserted at power-on and with every reset of the DRAM NoC, the write path
       or the flash channel scheduler
   * - ``ft_clk``
     - in
     - 1
     -
     - feed-through clock, 1000 ps
   * - ``ft_rst_n``
     - in
     - 1
     - async
     - feed-through reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 5000 ps
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - parameter
     - default
     - meaning
   * - ``NUM_BANKS``
     - 4
     - number of parity banks B, legal values 3 to 5
   * - ``RING_NODE_ID``
     - ``6'h05``
     - this node's address on the register ring

Ingress (west)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``ing_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``ing_ready``
     - out
     - 1
     - ``clk``
     - the engine takes the beat offered in this cycle
   * - ``ing_data``
     - in
     - 256
     - ``clk``
     - 32 bytes of chunk data
   * - ``ing_last``
     - in
     - 1
     - ``clk``
     - last beat of the burst
   * - ``ing_stripe``
     - in
     - 16
     - ``clk``
     - stripe ID, header, bits 15:11 name the write stream
   * - ``ing_seq``
     - in
     - 15
     - ``clk``
     - sequence number of the stripe in its stream, header
   * - ``ing_chunk``
     - in
     - 5
     - ``clk``
     - chunk index in the stripe (0 to 30), header

Drain (east)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``drn_valid``
     - out
     - 1
     - ``clk``
     - a parity beat is offered
   * - ``drn_ready``
     - in
     - 1
     - ``clk``
     - the scheduler takes the beat offered in this cycle
   * - ``drn_data``
     - out
     - 256
     - ``clk``
     - 32 bytes of parity
   * - ``drn_last``
     - out
     - 1
     - ``clk``
     - beat 127 of the chunk
   * - ``drn_err``
     - out
     - 1
     - ``clk``
     - the parity of this chunk is not to be trusted
   * - ``drn_stripe``
     - out
     - 16
     - ``clk``
     - stripe ID, held for the whole chunk
   * - ``drn_seq``
     - out
     - 15
     - ``clk``
     - sequence number, held for the whole chunk

DRAM port (south)
~~~~~~~~~~~~~~~~~

All signals are on ``clk``. The AXI4 signals that are not listed (cache, protection, lock, QoS, region and
user) are not ports of the block and are tied at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - name
     - dir
     - width
     - meaning
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``axi_awaddr``
     - out
     - 40
     - byte address of the first beat
   * - ``axi_awid``
     - out
     - 4
     - always ``4'h0``
   * - ``axi_awlen``
     - out
     - 8
     - always 63 (64 beats)
   * - ``axi_awsize``
     - out
     - 3
     - always 5 (32 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``axi_wdata``
     - out
     - 256
     - write data
   * - ``axi_wstrb``
     - out
     - 32
     - all ones, or all zeros on the beats sent after a core reset
   * - ``axi_wlast``
     - out
     - 1
     - beat 63 of the burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - write response handshake
   * - ``axi_bid``
     - in
     - 4
     - not used
   * - ``axi_bresp``
     - in
     - 2
     - write response
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``axi_araddr``
     - out
     - 40
     - byte address of the first beat
   * - ``axi_arid``
     - out
     - 4
     - always ``4'h1``
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - always 63, 5 and 1
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``axi_rid``
     - in
     - 4
     - not used
   * - ``axi_rdata``
     - in
     - 256
     - read data
   * - ``axi_rresp``
     - in
     - 2
     - read response
   * - ``axi_rlast``
     - in
     - 1
     - not used

Register ring (north)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a ring word arrives
   * - ``ring_in_data``
     - in
     - 64
     - ``ring_clk``
     - ring word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a ring word leaves
   * - ``ring_out_data``
     - out
     - 64
     - ``ring_clk``
     - ring word to the next node

Feed-through and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``ft_in_data``
     - in
     - 272
     - ``ft_clk``
     - host DMA bus, north edge
   * - ``ft_out_data``
     - out
     - 272
     - ``ft_clk``
     - the same bus one ``ft_clk`` cycle later, south edge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan test, 0 in functional mode
   * - ``scan_in``
     - in
     - 26
     - shift clocks
     - scan chain inputs
   * - ``scan_out``
     - out
     - 26
     - shift clocks
     - scan chain outputs

Chains 0 to 23 are on ``clk``, chain 24 on ``ft_clk`` and chain 25 on ``ring_clk``. The chains exist only in
the netlist. In the RTL ``scan_out`` is zero and ``scan_in`` is not read.

Transfers
---------

Ingress
~~~~~~~

A beat is transferred at a rising edge of ``clk`` when ``ing_valid`` and ``ing_ready`` are both high. The
engine samples the inputs only at such an edge, so the source may raise and drop ``ing_valid`` at will and
may change the payload while it is not accepted. ``ing_ready`` can be low for any number of cycles and does
not wait for ``ing_valid``.

A burst is the sequence of beats up to and including the beat with ``ing_last`` high. It carries one chunk
in exactly 128 beats, beat 0 first. The header (``ing_stripe``, ``ing_seq``, ``ing_chunk``) is taken from
beat 0 and ignored on beats 1 to 127. There is no header beat. Bursts of different stripes and streams may
follow each other in any order, and two bursts may follow back to back.

Drain
~~~~~

A beat is transferred at a rising edge of ``clk`` when ``drn_valid`` and ``drn_ready`` are both high. Once
``drn_valid`` is high it stays high, with every drain output unchanged, until the beat is taken.
``drn_valid`` may be low between the beats of a chunk. One chunk carries the 4 KB parity of one stripe in
128 beats, beat 0 first, with ``drn_last`` on beat 127 only. Chunks are never interleaved.
``drn_stripe`` and ``drn_seq`` are held for the whole chunk. ``drn_err`` is the same on every beat of a
chunk, except for a chunk cut by a core reset (see Resets). A consumer must treat a chunk as failed when
``drn_err`` is high on any of its beats.

With ``drn_ready`` held high and no other traffic, the 128 beats of a chunk are offered in consecutive
cycles.

DRAM port
~~~~~~~~~

The engine uses AXI4 with one ID per direction, ``4'h0`` for writes and ``4'h1`` for reads, so every
response returns in issue order. Every burst is a 64-beat INCR burst of 32-byte beats. The engine holds
each valid and its payload unchanged until the handshake, and follows the AXI4 rules for the order of write
data (no interleaving, W bursts in AW order). The address of a burst is presented no later than its first
W beat. ``axi_bready`` and ``axi_rready`` can be low for any number of cycles. The ID inputs and
``axi_rlast`` are not used. Each B response belongs to the oldest write burst without one, and each R beat
to the oldest read burst with beats owed, counted 64 to a burst. At most 16 write bursts (eight spills)
await their B responses, and at most 4B read bursts (two for each context, 16 at B = 4) are in flight.
Within those limits only the slave limits them, through ``axi_awready`` and ``axi_arready``.

Each directory entry ``e`` (0 to 31) owns a 4 KB slot in DRAM. ``DRAM_BASE`` is 128 KB aligned, so beat
``b`` (0 to 127) of the slot of entry ``e`` is at byte address

``{DRAM_BASE[39:17], e[4:0], b[6:0], 5'b00000}``

A spill writes a slot as two bursts, beats 0 to 63 at offset 0 and beats 64 to 127 at offset 2048, in
that order, with ``axi_wstrb`` all ones. A refill reads it with two bursts at the same addresses, in the
same order, one right after the other. The engine keeps these rules on a slot:

* A slot is read only after the B responses of both bursts of its last spill have been received.
* A slot is written only when no R beat of a read of it is owed.
* A slot is read only if it has been written since its entry was last opened.

When several slots are spilled at once, all 128 beats of one victim are written before the first beat of
the next, and victims are spilled in the order in which their contexts were taken. Refills of different
entries may be issued in any order, except that the refill of a stripe that is due to drain is issued
before the refill reads of contexts taken after it.

Register ring
~~~~~~~~~~~~~

Ring words travel on ``ring_in_data`` and ``ring_out_data`` in the cycles when the matching valid is high.
There is no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - bits
     - request
     - response
   * - 63:62
     - kind, ``2'b01`` read, ``2'b10`` write
     - kind ``2'b11``
   * - 61:56
     - destination node
     - responding node (``RING_NODE_ID``)
   * - 55:48
     - tag
     - tag of the request
   * - 47:44
     - zero
     - status
   * - 43:32
     - register word address
     - address of the request
   * - 31:0
     - write data, zero for reads
     - read data, zero for writes and on any status but 0

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - busy, another request to this node is pending, nothing done
   * - 2
     - bad address, nothing done
   * - 3
     - the core is in reset, nothing done

A word that is not a request to this node is sent on unchanged one ``ring_clk`` cycle later. This covers
requests to other nodes, words of kind ``2'b00`` and every response. A request to this node is removed
from the ring. Its response is sent in the first cycle, once it is ready, in which no word is being
forwarded. The node is pending from the cycle a request is consumed until its response leaves. A second
request to this node arriving while one is pending is answered one cycle later, in the slot that it freed,
with status 1. A busy answer takes the slot that its request freed ahead of a pending response.

A register access crosses into the core domain through a four-phase handshake, whose steps are counted in
both clocks. The response waits until the handshake has returned to idle. When the ring carries no other
traffic, the response leaves on ``ring_out`` within the bounds below, counted from the cycle in which the
request was on ``ring_in``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - request
     - ``clk`` cycles
     - plus ``ring_clk`` cycles
   * - any
     - 11
     - 12
   * - the first after a ring reset
     - 15
     - 17

Registers
---------

The registers are word addressed and live in the core domain, so a core reset clears them and a ring reset
leaves them.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 42

   * - address
     - name
     - access
     - reset
     - bits
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5043_4501``
     - [31:0] block identity
   * - ``0x001``
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ingress_enable``
   * - ``0x002``
     - ``STATUS``
     - RO
     - ``0x0000_0020``
     - [5:0] free directory entries (0 to 32), [8] a new stripe waits for a free entry, [9] any
       ``ERR_FLAGS`` bit set
   * - ``0x003``
     - ``ERR_FLAGS``
     - RW1C
     - 0
     - [0] chunk rejected, [1] stripe poisoned by burst length, [2] AXI error response, [3] entry aborted
   * - ``0x004``
     - ``ERR_COUNT``
     - RO, a write clears
     - 0
     - [15:0] rejected chunks, saturating at ``0xFFFF``
   * - ``0x005``
     - ``DRAM_BASE_LO``
     - RW
     - 0
     - [31:17] DRAM base address bits 31:17
   * - ``0x006``
     - ``DRAM_BASE_HI``
     - RW
     - 0
     - [7:0] DRAM base address bits 39:32
   * - ``0x007``
     - ``ABORT``
     - WO
     -
     - [4:0] entry to abort
   * - ``0x008``
     - ``ENTRY_VALID``
     - RO
     - 0
     - [e] directory entry e is in use
   * - ``0x020`` + s
     - ``DRAIN_SEQ[s]``
     - RW
     - 0
     - [14:0] next sequence number to drain in write stream s (0 to 31)
   * - ``0x040`` + e
     - ``ENTRY_STRIPE[e]``
     - RO
     - 0
     - [15:0] stripe ID held by entry e, 0 if the entry is free

Bits not listed read as zero and ignore writes. A write to a read-only register, and a read of ``ABORT``,
does nothing and returns status 0 with data 0. Any other address returns status 2. ``DRAM_BASE`` must be
written only while ``ENTRY_VALID`` is zero, because a slot moved under a spilled stripe loses its parity.
Clearing ``ingress_enable`` takes effect at the next burst boundary, so the burst in progress completes.

Operation
---------

Stripes and streams
~~~~~~~~~~~~~~~~~~~

A stripe is named by its 16-bit stripe ID and belongs to write stream ``ing_stripe[15:11]``. It is open
from the acceptance of its first chunk until its drain ends, and it holds one directory entry for that
time. The first chunk fixes the stripe's sequence number. A new stripe takes the lowest-numbered free
entry when its first chunk is accepted, which can be long after its beat 0 is taken. Until then
``STATUS[5:0]`` counts that entry as free. The write path must give each open stripe of a stream its own
sequence number.

A chunk with an index of 0 to 30 is accepted when its stripe is open with the same sequence number and
the chunk is not yet in the stripe's bitmap. It is also accepted when its stripe is not open, once a
directory entry is free. The data drained for a stripe is the XOR, beat by beat, of every accepted
chunk of the stripe, whatever their order and however the parity moved between the banks and DRAM.

Hit
~~~

A chunk whose stripe is open with its parity on chip is XORed into that parity, one beat per cycle. With
no bank conflict, a beat accepted at a ``clk`` edge is written into its parity bank by the seventh edge
after it, within the specification's limit of eight cycles (Goshawk-PCE plan, Pipeline). The latency is not
visible at the ports except through the drain start bound below.

Miss, eviction and spill
~~~~~~~~~~~~~~~~~~~~~~~~

A chunk of a new stripe, or of an open stripe whose parity is in DRAM, gets a hot context at once. A free
context is used if there is one. Otherwise the engine evicts a victim, the least recently written context
with no accumulation, refill, merge or drain in flight. The victim's rows are read out to the DRAM port as
the new data is written over them, so the victim's parity leaves as one spill of its slot (two bursts).
The order of victims, and which context is chosen, are visible only through the slots written. A spill
while a context is free, that is while fewer than 2B other stripes hold contexts, is a fault.

Refill and merge
~~~~~~~~~~~~~~~~

A chunk of a stripe whose parity is in DRAM starts accumulating in its new context at once, and the engine
reads the spilled parity back and XORs it into the same context. The refill read of a slot waits for the B
responses of any spill of the same entry. A closed stripe that is due to drain and is in DRAM is refilled
the same way with no chunk written.

Close and drain
~~~~~~~~~~~~~~~

A stripe closes when all 31 chunks have been accepted and every write, refill and merge of it has landed.
Closed stripes of one stream drain in sequence order. The stripe due in stream s is the one whose sequence
number equals ``DRAIN_SEQ[s]``. When its drain ends, ``DRAIN_SEQ[s]`` increments (modulo 32768) and the
entry is freed. The drain ends when the last row has been read into the drain's output buffer. While
``drn_ready`` is low that can be up to six beats before the port takes beat 127, so a ring read can see the
new ``DRAIN_SEQ`` and the next stripe of the stream can open before then. The entry is free at most 8 cycles
after the last drain beat is taken. A closed stripe that is not due waits, and can be evicted to DRAM while
it waits. The order of drains between streams is free.

With no other traffic and ``drn_ready`` high, the first beat of a due stripe is offered at most 32 cycles
after the last beat of its last chunk is accepted when its parity is on chip. When the parity is in DRAM
the bound is 64 + 128 + L cycles, where L is the time from an ``axi_ar`` handshake to the first R beat.

Errors and special cases
------------------------

Rejected chunks
~~~~~~~~~~~~~~~

A chunk with an index of 31, a chunk already in its open stripe's bitmap, and a chunk whose sequence number
differs from its open stripe's are rejected. Every beat of the burst is taken and dropped up to
``ing_last``, whatever the burst length. ``ERR_FLAGS[0]`` is set and ``ERR_COUNT`` increments within 64
``clk`` cycles after the later of two events: the last beat of the burst is taken, and every beat taken
ahead of the burst has been written into its parity bank or dropped. The zero data that completes a short
burst counts as taken with that burst. The open stripe, if any, is not changed. A chunk with index 31 is
rejected without waiting for a directory entry.

Burst length
~~~~~~~~~~~~

A burst with ``ing_last`` on beat k below 127 is short. Its beats 0 to k are accumulated and the rest of the
chunk counts as zero. The ingress takes at most five beats of the next burst, which wait while the engine
completes the context with zero data. A burst with ``ing_last`` low on beat 127 is long. Its beats from 128
up to ``ing_last`` are taken and dropped.

In both cases the chunk is entered in the bitmap, the stripe is poisoned and ``ERR_FLAGS[1]`` is set.
``ERR_COUNT`` does not change. ``ERR_FLAGS[1]`` is set within 64 ``clk`` cycles after the latest of three
events: the last beat of the burst is taken, the chunk has its directory entry and context, and every beat
taken ahead of the burst's last beat has been written or dropped, counted as under Rejected chunks. A
poisoned stripe drains in its turn with ``drn_err`` high on every beat and with data defined as for any
other stripe, with the short chunk's missing beats taken as zero.

AXI error responses
~~~~~~~~~~~~~~~~~~~

An ``axi_bresp`` or ``axi_rresp`` other than OKAY poisons the stripe held by the entry whose slot the burst
addressed and sets ``ERR_FLAGS[2]``. ``ERR_FLAGS[2]`` is set within 8 ``clk`` cycles after an R beat
with an error response is taken, and after the second B response of a spill in which either response was
an error. A read burst is taken in full whatever its responses. The stripe drains in its turn with
``drn_err`` high and with data that is not specified.

Directory full
~~~~~~~~~~~~~~

When a new stripe finds no free entry, ``ing_ready`` stays low and ``STATUS[8]`` is set until an entry is
freed by a drain or an abort. Beats of the burst already accepted are kept, and the burst then continues.
The write path should open a new stripe only when ``STATUS[5:0]`` shows more free entries than the new
stripes that it has sent and that ``ENTRY_VALID`` does not show yet, and it must open the stripes of one
stream in sequence order. It must not rely on a held burst being passed by later bursts, because a held
burst stops the ingress. A stream that opens a later stripe ahead of its due one can take the last entry
that the due stripe needs, and then the stream never drains.

Abort
~~~~~

A write of e to ``ABORT`` aborts entry e if it is in use and its drain has not started. Otherwise it does
nothing. A drain starts when the engine begins to read the stripe's parity out for the drain port, after
any refill of it from DRAM, so a stripe whose refill for its drain is in flight can still be aborted.

The abort waits until every accumulation, spill, refill and merge of the entry has landed. The stripe then
drains out of turn with ``drn_err`` high on every beat, ``ERR_FLAGS[3]`` is set, and the entry is freed.
The drained data is not specified. A chunk of the aborted stripe whose first beat is accepted after the
write's response left the node is rejected until the entry is freed.

If the stripe is due when its aborted drain starts, or a ``DRAIN_SEQ`` write during that drain makes it
due, ``DRAIN_SEQ`` increments when the drain ends, so the stream goes on with the next stripe. Otherwise,
once ``ENTRY_VALID`` shows the entry free, software writes ``DRAIN_SEQ`` past that sequence number if
``DRAIN_SEQ`` still equals it. A stream whose due stripe was never opened is moved on in the same way.

Summary
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 24 12 12 22

   * - condition
     - dropped
     - flag
     - ``ERR_COUNT``
     - drain of the stripe
   * - chunk index 31
     - the whole burst
     - [0]
     - +1
     - not affected
   * - chunk already in bitmap
     - the whole burst
     - [0]
     - +1
     - not affected
   * - sequence number differs
     - the whole burst
     - [0]
     - +1
     - not affected
   * - chunk of an aborted entry
     - the whole burst
     - [0]
     - +1
     - not affected
   * - early ``ing_last``
     - nothing, missing beats are zero
     - [1]
     -
     - ``drn_err``, data defined
   * - late ``ing_last``
     - beats 128 to ``ing_last``
     - [1]
     -
     - ``drn_err``, data defined
   * - AXI error response
     - nothing
     - [2]
     -
     - ``drn_err``, data not specified
   * - abort
     - the stripe's parity
     - [3]
     -
     - ``drn_err`` at once, data not specified

Requests that meet
------------------

Where two requests meet on one stripe, context, row, entry, slot or port, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a chunk and a refill merge on one row
     - both are XORed in, in either order
   * - a chunk of a stripe whose spill is in flight
     - accumulates in a new context at once, and the refill of the spilled parity follows the spill's B
       responses and merges
   * - a chunk of a stripe whose refill is in flight
     - accumulates in the same context as the refill, in either order per row
   * - two chunks of one stripe in flight
     - both are XORed in
   * - the pre-chosen victim starts its drain, or is hit by a chunk, in the cycle it is taken or the cycle
       before
     - the drain start or the hit wins, and the miss takes the next candidate or waits
   * - a drain refill and a new stripe both need the victim
     - the drain refill takes it, and the new stripe takes the next candidate or waits
   * - two victims spilling at once
     - each slot receives exactly its own victim's 128 rows in beat order, one victim after the other
   * - two stripes of one stream close out of order
     - the later one waits and may be evicted, and drains after the earlier one
   * - a chunk of a stripe that is closed or draining
     - rejected as a duplicate
   * - a chunk of a stripe whose entry is being freed after its drain
     - either rejected as a duplicate or opens a new stripe, depending on the cycle in which the engine
       decides on the chunk, three or more cycles after its beat 0 is taken
   * - a new stripe and an entry being freed
     - the new stripe waits or takes the freed entry, depending on the cycle
   * - an abort and a chunk of that stripe
     - a chunk that the engine decided on before the abort took effect is accumulated. This holds for every
       chunk whose sixth beat was taken before the request was on ``ring_in``. A chunk decided later is
       rejected
   * - a ``DRAIN_SEQ[s]`` write and a drain of stream s
     - either order, and a drain that the write makes due may start before the write's response has left
       the node
   * - the closing chunk of a stripe, and the end of a drain or a ``DRAIN_SEQ[s]`` write that makes the
       stripe due, in one cycle
     - the stripe drains in its turn, as any due stripe does
   * - a ring access and the start of a core reset
     - the access is done or answered with status 3, and the reset clears the registers in either case. A
       request that reaches the node 4 or more ``ring_clk`` cycles after the core entered reset, while the
       core stays in reset, gets status 3
   * - a ring access in the first cycle after a core reset ends
     - done normally, once the ring side has seen the end of the reset (see Resets)
   * - a core reset while the host is in a burst
     - the rest of the burst is taken and dropped after the core leaves reset
   * - a core reset while an AXI address or W beat waits for ready
     - held unchanged until taken, and the burst is completed with zero strobes
   * - a core reset while a drain chunk is on the port
     - the chunk is finished with zero data and ``drn_err``
   * - a link reset with AXI transfers or a drain chunk in progress
     - dropped at once, because the far side is reset with it

Resets
------

Each reset pin is asynchronous at the port and passes through a two-flop synchronizer on its own clock.
Every flop has a synchronous reset. A reset therefore reaches the flops of its domain at the third rising
edge of the clock after the pin falls, and the domain first loads new values at the third rising edge after
the pin rises. Metastability in the synchronizer can add one edge to either figure. Transfers in the cycles
before the reset reaches the flops complete as usual. A reset pulse must last at least four cycles of its
clock, with the clock running.

No port takes a transfer while the logic behind it is in reset. The link state (the AXI edge with its
counts of owed beats and responses, the ingress in-burst flag and the drain edge's position in a chunk) is
reset only by ``link_rst_n``. The rest of the ``clk`` domain, called the core, is reset by either
``rst_n`` or ``link_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - port
     - ``rst_n`` alone
     - ``link_rst_n``
     - ``ft_rst_n``
     - ``ring_rst_n``
   * - ``ing_ready``
     - 0, then the discard of an open burst
     - 0
     - unchanged
     - unchanged
   * - ``drn_valid``
     - a cut chunk is finished, then 0
     - 0
     - unchanged
     - unchanged
   * - ``axi_awvalid``, ``axi_arvalid``
     - a stalled address is held until taken, then 0
     - 0
     - unchanged
     - unchanged
   * - ``axi_wvalid``
     - owed beats are sent, then 0
     - 0
     - unchanged
     - unchanged
   * - ``axi_bready``, ``axi_rready``
     - high while responses or beats are owed
     - 0
     - unchanged
     - unchanged
   * - ``ring_out_valid``
     - unchanged, requests get status 3
     - unchanged, requests get status 3
     - unchanged
     - 0
   * - ``ft_out_data``
     - unchanged
     - unchanged
     - 0
     - unchanged
   * - registers
     - cleared
     - cleared
     - unchanged
     - unchanged

The drain, AXI address and write data outputs not covered above are not specified while their valid is
low. Every valid, ready, last and error output is known after any reset.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset drops every open stripe and clears the directory, the contexts, the bank pipelines, the hazard
tracker and the registers, including ``CONTROL``, ``DRAIN_SEQ`` and ``DRAM_BASE``. The DRAM NoC, the write
path and the flash scheduler are not reset, so the link state is kept and the engine finishes the
transfers it owes them:

* An address stalled on ``axi_aw`` or ``axi_ar`` is held unchanged until taken, and its burst is then owed.
* A W beat stalled on ``axi_w`` is held unchanged until taken. The remaining beats of every write burst
  whose address has been presented are then sent with ``axi_wstrb`` and ``axi_wdata`` zero.
* Every owed B response and R beat is taken and dropped, whatever its response. No flag is set.
* No new address is presented.
* A drain chunk whose first beat has been offered is finished. A beat stalled on the port is held unchanged
  until taken. The remaining beats carry zero data with ``drn_err`` high, and the same ``drn_stripe`` and
  ``drn_seq``.

The core stays in reset after ``rst_n`` rises until the link owes nothing and a cut drain chunk is
finished. It leaves reset at the later of the edge given above and the fourth edge after the last owed
transfer. A ring request answered during this time gets status 3. The core serves the ring only some
cycles after it has left reset, and the ring node learns of that through a synchronizer, so a request can
also get status 3 after the core has left reset, for up to 32 ``clk`` cycles plus 3 ``ring_clk`` cycles.
The same holds after a link reset, whose end reaches the node through the same synchronizer.

Once the core has left reset, and if the host was in a burst when the reset came, ``ing_ready`` rises and
the beats up to and including ``ing_last`` are taken and dropped with no flag set. This discard runs
even while ``ingress_enable`` is 0. The next burst is a new chunk. ``ing_ready`` then stays low until
software has loaded ``DRAM_BASE`` and each stream's ``DRAIN_SEQ`` and set ``ingress_enable``.

Link reset
~~~~~~~~~~

``link_rst_n`` resets the whole ``clk`` domain, link state included. Every AXI valid and ready,
``drn_valid`` and ``ing_ready`` are low from the edge at which the reset takes effect, even within a burst
or a chunk, because the parties on the far side are reset with it. The ring and feed-through domains are
not affected, but ring requests get status 3 while the core is in reset.

Feed-through reset alone
~~~~~~~~~~~~~~~~~~~~~~~~

``ft_out_data`` is zero while the feed-through domain is in reset. From the third ``ft_clk`` edge after
``ft_rst_n`` rises (fourth with metastability), ``ft_out_data`` after each edge equals ``ft_in_data`` at
that edge. Nothing else changes.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_out_valid`` is low while the ring domain is in reset, and words arriving on ``ring_in`` are lost. A
pending register access is abandoned with no response. Its write may or may not have been done. The core's
registers are kept. The ring domain leaves reset at the third ``ring_clk`` edge after ``ring_rst_n``
rises, or the fourth with metastability, so the first cycle after the reset ends is the one after the
fourth edge. A request to this node in that cycle is held until the crossing is idle and is then served
normally. A request at the third edge may be lost, and if it is answered the answer is correct.

Throughput
----------

The throughput figures are measured by the testbench with a DRAM model that holds ``axi_awready``,
``axi_wready`` and ``axi_arready`` high, offers the first R beat of a burst at the later of 100 cycles
after its AR handshake and the cycle after the previous burst's last R beat, offers the B response 100
cycles after the burst's last W beat, and returns one beat per cycle. ``ing_valid`` and ``drn_ready`` are
held high, and every stream's ``DRAIN_SEQ`` starts at the sequence number of its first stripe. A figure is
``floor(1000 * A / C)``, where C is the number of ``clk`` cycles in the window, both ends included, and A
the number of ingress beats accepted in it.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - figure
     - workload
     - window
     - goal at B = 4
   * - ``hit_beats_per_kcycle``
     - 2B - 2 streams (6 at B = 4), one chunk of each in turn, stripes of 31 chunks in index order with
       sequence numbers 0, 1, 2 and so on
     - from the cycle after the last drain beat of every stream's stripe 0 has been taken, to the cycle in
       which the last drain beat of every stream's stripe 1 is taken
     - 1000
   * - ``spill_beats_per_kcycle``
     - 32 streams, one chunk of each in turn, so that every chunk from the second round on misses with a
       refill and a spill
     - from the cycle in which the first beat of chunk 64 is taken to the cycle in which the last beat of
       chunk 127 is taken (A = 8192)
     - 700

The hit workload uses at most 2B - 2 streams so that each stream's next stripe finds a free context while
the previous one drains. The spill figure covers no stripe close, because a full stripe in each of 32
streams (126,976 beats) does not fit the testbench's time budget.

The spill-rate check (``checks/spill_rate.sh``) covers the closes. It runs the spill workload with the same
DRAM model, drivers and reference model for 64 rounds, which are two whole stripes and the first two
chunks of a third in every stream, with ``drn_ready`` held high. Its figure ``spill_stripe_beats_per_kcycle``
is defined as above over the window from the cycle in which the first beat of chunk 64 is taken to the
cycle in which the last beat of chunk 2047 is taken (A = 253,952). The window holds 62 chunks of every
stream, among them the close and drain of its stripes 0 and 1 and the opening of its stripes 1 and 2.
Stripes 0 and 1 of every stream (64 in all) must have drained within the window, and the goal is 700 at
B = 4.

The goals hold at B = 4, the block as built. With the spill goals scaled by B/4 and the hit goal the same
at every count, the design falls short of the hit goal at B = 3 and of both spill goals at B = 5. The testbench gives these figures
with the same workloads and DRAM model:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - B = 3
     - goal at B = 3
     - B = 5
     - goal at B = 5
   * - ``hit_beats_per_kcycle``
     - 998
     - 1000
     - 1000
     - 1000
   * - ``spill_beats_per_kcycle``
     - 748
     - 525
     - 831
     - 875
   * - ``spill_stripe_beats_per_kcycle``
     - 731
     - 525
     - 863
     - 875
