Interface
=========

The cache is seen by three partners: the cluster on the ``cl_`` port, the
fabric on the ``fb_`` port and the test controller on the scan pins. This
document gives everything that crosses ``llc_top`` and ``llc_slice``: the
ports, the packets, the credit rules, the configuration registers and the
outcome of every case in which two requests meet on one line or one resource.
The testbench and the reference model are written from it.

Conventions
-----------

There is one clock, ``clk``. Every port is sampled and driven on its rising
edge. ``rst_n`` is active low and synchronous, and it resets the cache
together with its link partners. Edge 0 is the first rising edge at which
``rst_n`` is sampled high. Widths below are in bits. A line address is
PA[39:6] of a 40-bit physical address, written ``A`` (34 bits). Inside a slice
the set is A[5:0] (PA[11:6]) and the tag is A[33:9] (PA[39:15]).

Top ports (``llc_top``)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; SRAM enables are held off while it is 1
   * - ``scan_in``
     - in
     - 18
     - scan chain inputs; bits 2k and 2k+1 feed slice k, bits 16 and 17 the top
   * - ``scan_out``
     - out
     - 18
     - scan chain outputs, numbered as ``scan_in``; bits 0 to 15 read 0 while ``scan_en`` is 0
   * - ``cl_req_valid``
     - in
     - 1
     - a request beat is present
   * - ``cl_req_opcode``
     - in
     - 2
     - 0 read line, 1 write line, 2 configuration write, 3 configuration read
   * - ``cl_req_addr``
     - in
     - 34
     - line address A; for configuration packets A[2:0] is the slice index
   * - ``cl_req_src``
     - in
     - 2
     - requesting core, 0 to 3
   * - ``cl_req_id``
     - in
     - 5
     - transaction id, unique per source among outstanding transactions
   * - ``cl_req_data``
     - in
     - 256
     - write data (beat 0: bytes 0 to 31, beat 1: bytes 32 to 63) or configuration data
   * - ``cl_req_last``
     - in
     - 1
     - last beat of the packet
   * - ``cl_req_crd``
     - out
     - 1
     - one pulse for each request beat entry freed
   * - ``cl_rsp_valid``
     - out
     - 1
     - a response beat is present
   * - ``cl_rsp_opcode``
     - out
     - 3
     - 0 read data, 1 write acknowledge, 2 configuration acknowledge, 3 configuration data, 4 error
   * - ``cl_rsp_src``
     - out
     - 2
     - source of the request answered
   * - ``cl_rsp_id``
     - out
     - 5
     - id of the request answered
   * - ``cl_rsp_data``
     - out
     - 256
     - read data or configuration data; 0 in one-beat acknowledges and errors
   * - ``cl_rsp_last``
     - out
     - 1
     - last beat of the packet
   * - ``cl_rsp_crd``
     - in
     - 1
     - one pulse for each response beat entry that the cluster frees
   * - ``fb_req_valid``
     - out
     - 1
     - a fabric request beat is present
   * - ``fb_req_opcode``
     - out
     - 1
     - 0 refill read (one beat, data 0), 1 writeback (two beats)
   * - ``fb_req_addr``
     - out
     - 34
     - line address A
   * - ``fb_req_id``
     - out
     - 6
     - {slice[2:0], kind, entry[1:0]}; kind 0 is a fill buffer entry, 1 an eviction buffer entry
   * - ``fb_req_data``
     - out
     - 256
     - writeback data, beats as for ``cl_req_data``
   * - ``fb_req_last``
     - out
     - 1
     - last beat of the packet
   * - ``fb_req_crd``
     - in
     - 1
     - one pulse for each request beat entry that the fabric frees
   * - ``fb_rsp_valid``
     - in
     - 1
     - a fabric response beat is present
   * - ``fb_rsp_opcode``
     - in
     - 1
     - 0 refill data (two beats), 1 writeback acknowledge (one beat, data 0)
   * - ``fb_rsp_id``
     - in
     - 6
     - the id of the request answered
   * - ``fb_rsp_data``
     - in
     - 256
     - refill data, beats as for ``cl_req_data``
   * - ``fb_rsp_last``
     - in
     - 1
     - last beat of the packet
   * - ``fb_rsp_crd``
     - out
     - 1
     - one pulse for each response beat entry freed

All other fields are don't-care while their valid is 0. Beats of one packet
are sent on consecutive valid cycles of that channel, though other cycles with
valid 0 may come between them. On beat 1 of a write, only ``cl_req_data`` and
``cl_req_last`` are used. A packet's beats are never interleaved with
another packet's on the same channel.

Packets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - request
     - beats
     - answer
   * - read line (``cl_req``, 0)
     - 1
     - read data, two beats; or error, one beat
   * - write line (``cl_req``, 1)
     - 2
     - write acknowledge, one beat; or error, one beat
   * - configuration write (``cl_req``, 2)
     - 1
     - configuration acknowledge, one beat
   * - configuration read (``cl_req``, 3)
     - 1
     - configuration data, one beat
   * - refill read (``fb_req``, 0)
     - 1
     - refill data, two beats
   * - writeback (``fb_req``, 1)
     - 2
     - writeback acknowledge, one beat

Every cluster packet gets exactly one answer, carrying its ``src`` and ``id``.
Answers can come back in any order, within one slice and across slices. The
fabric may answer its requests in any order too, and matches them by id.

Slice selection
---------------

The slice of a line is ``A[8:6] ^ fold(A[33:9])``, where ``fold`` is the XOR of
the nine 3-bit groups of the tag zero-extended to 27 bits (tag bits 2:0, 5:3,
and so on up to 26:24). A 4 KB page therefore stays in one slice, and a slice
recovers A[8:6] from its own index and the tag. A configuration packet goes to
the slice in its A[2:0]. There is no broadcast.

Credits
-------

Every channel is credit based, counted in beats. A sender may send a beat only
while it holds a credit, and spends one per beat. A receiver sends one pulse
(its ``_crd`` output high for one cycle) for each beat entry it frees.

After reset no sender holds a credit and no transaction is outstanding. Each
receiver then returns its full depth, one pulse per cycle. The first pulse is
sampled by the sender at edge 8, never earlier, so every reset pipeline on
either side must have released its credit counters by edge 8. The cache
returns its own credits (``cl_req_crd``, ``fb_rsp_crd``) from edge 8 on. A
partner returns at least 2 credits on a channel, enough for the longest
packet, and at most 16. The slices' own credits to
the top start after their tag initialisation (64 cycles) and are internal.

For full rate the cluster must give at least 8 response credits and the
fabric at least 8 request credits. Fewer only slow the cache down. A sender
that schedules whole packets (the top toward the cluster and the fabric)
starts a packet only when its credits cover every beat of it, and waits for
no more credits than the packet has beats: with one credit left, a one-beat
packet goes while a two-beat packet waits for a second credit. A slice's request queue holds at
least one whole write (it holds six beats).

Configuration
-------------

A configuration write sets the slice's registers from its data. A
configuration read returns the registers and counters in one beat.

.. list-table:: Configuration write data
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 7:0
     - ``way_enable``
     - ways that may hold lines; reset value 8'hFF
   * - 8
     - ``predict_enable``
     - use the look-ahead entries and MRU ways; reset value 1
   * - 9
     - ``parity_inject``
     - the next tag write of the slice stores inverted parity, then the bit clears; reset value 0
   * - 10
     - ``clear_counters``
     - write 1 to clear every counter; reads as 0

Bits 255:11 of a configuration write's data and A[33:3] of a configuration
packet are ignored.

.. list-table:: Configuration read data
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 7:0
     - ``way_enable``
     - as written
   * - 8
     - ``predict_enable``
     - as written
   * - 9
     - ``parity_inject``
     - 1 while an injection is still waiting for a tag write
   * - 31:10
     - 0
     -
   * - 32+24k+23 : 32+24k
     - counter k
     - 24-bit counters, wrapping, k from the table below
   * - 255:248
     - 0
     -

.. list-table:: Status counters
   :header-rows: 1
   :widths: 8 22 70

   * - k
     - counter
     - counts
   * - 0
     - accesses
     - read and write requests issued, once each (not configuration packets, not replays)
   * - 1
     - hits
     - read and write requests that hit
   * - 2
     - look-ahead hits
     - reads whose look-ahead prediction was right
   * - 3
     - MRU hits
     - reads whose MRU prediction was right
   * - 4
     - replays
     - reads that hit in a way other than the predicted one, or with the predictor off
   * - 5
     - misses
     - read and write requests that missed (pass-through requests included)
   * - 6
     - writebacks
     - writebacks sent to the fabric
   * - 7
     - parity errors
     - tag entries invalidated for a parity error
   * - 8
     - walk busy
     - cycles in which the way-disable walk ran

Every counter resets to 0.

A configuration write waits at the head of its slice's queue until every
earlier packet of that slice has made all of its array writes and every
writeback and refill of the slice has been answered by the fabric. It then
applies its settings. If a way left ``way_enable``, a walk over the 64 sets
writes every dirty line of each disabled way back to the fabric and
invalidates every valid entry of those ways. No later packet issues until the
walk ends. The configuration acknowledge is sent when the settings apply and
the walk, if any, has ended and the fabric has acknowledged each of its
writebacks. A configuration read issues in order like a request, and returns
the registers and counters as they are at that moment.

Slice behaviour seen at the ports
---------------------------------

A slice handles its packets strictly in the order in which the top delivered
them, and the top delivers each slice's packets in the order of ``cl_req``. A
packet at the head of the slice's queue waits (is held) while any of these is
true:

- a fill buffer entry is in use for a line of the same set (an outstanding
  read miss, write hit, write miss or pass-through),
- an eviction buffer entry holds the same line, until its writeback is
  acknowledged,
- an earlier request has a data or tag write to the same set that is not yet
  made (a write, a read miss, a parity invalidation),
- no fill buffer entry that the packet can take, or no eviction buffer entry,
  is free (a read takes one of the first ``FB_LINES`` fill buffer entries, a
  write any of the ``FB_LINES`` + 1, and a configuration packet none),
- the response queue has no room for its answer,
- a configuration write is waiting or a walk is running.

Holding by set rather than by line keeps a second miss from choosing a way
that an outstanding miss has already chosen, and keeps a later hit away from a
way that a write miss is about to fill. A read that hits writes nothing in its
set, so a request to the same set can issue right behind it, unless it is a
read that would be predicted from the MRU way, which waits for the hit's MRU
update.

A read that hits returns the line as it was after every earlier write to that
line in ``cl_req`` order. A read that misses allocates a fill buffer entry,
chooses a victim (the lowest-numbered invalid enabled way, or else an enabled
way by tree pseudo-LRU), sends a refill read, and sends a dirty victim to the
eviction buffer and a writeback. The refill is written into the data array
with a valid, clean tag, and returned to the requester. A write that misses
evicts the same way, writes the line and a valid, dirty tag, and is
acknowledged after its array writes. No refill is read for it. A write that
hits is acknowledged from its tag compare, like a read hit, and then writes the
line and, if the line was clean, sets its dirty bit. Its set is held until
these writes are made, so every later request to the line sees the written
data.

With ``way_enable`` zero the slice passes requests through. A read sends a
refill read and returns its data, and writes nothing. A write sends its line
as a writeback and is acknowledged once the fabric acknowledges it.

Every tag entry is protected by even parity. A request that reads a tag entry
with bad parity in any way of its set gets an error answer and does nothing
else: it allocates nothing, writes no data and sends nothing to the fabric.
Each bad entry is invalidated without a writeback and counted. A tag entry
with bad parity never hits, neither for a request nor for a probe.

After reset each slice writes every tag entry invalid, all ways at once, over
64 cycles, and only then returns its request credits to the top. While
``rst_n`` is low, or during the initialisation, no slice accepts a packet,
because the top holds no credit for it.

Latency and throughput
----------------------

Latency counts from the edge at which the top's middle register takes the
request to the edge at which the cluster samples the first answer beat.
Without contention a predicted read hit answers within 9 cycles and a replayed
read hit within 11. The cluster port carries one beat per cycle in each
direction. A slice issues one request every two cycles, and a wrong prediction
holds that slice's data array for two more cycles.

Same-line and same-resource cases
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - write X, then read X (any distance)
     - the read returns the written line
   * - read X, then write X
     - the read returns the line before the write
   * - two writes to X
     - the second one's data remains
   * - read X while a refill of X is outstanding
     - held until the miss's fill buffer entry is freed; then a hit
   * - read X while X waits in the eviction buffer
     - held until the writeback is acknowledged; then a miss, whose refill returns the written-back data
   * - refill of X while a writeback of X is unacknowledged
     - cannot happen: the miss on X is held until the acknowledge
   * - request to set s while a miss in set s is outstanding
     - held until the miss's fill buffer entry is freed, after its data and tag writes and, for a read miss, the grant of its answer; a second miss then sees the first one's line
   * - every fill or eviction buffer entry in use
     - the head packet waits; packets behind it wait too
   * - no credit toward the cluster (``cl_rsp_crd`` starved)
     - answers wait in the slices; when the response queues fill, issue stops; then the slices' request queues and the top's queue fill and ``cl_req_crd`` stops
   * - no credit toward the fabric
     - refills and writebacks wait; misses stop issuing when the buffers fill
   * - configuration write among requests
     - applies after every earlier packet of its slice has finished; later packets see the new settings
   * - way disabled while a line is dirty in it
     - the walk writes it back and invalidates it, and the fabric acknowledges the writeback, before the configuration acknowledge
   * - way disabled while a refill or write miss in it is outstanding
     - cannot happen: the configuration write waits until it has finished
   * - second configuration write during a walk
     - waits until the walk ends, then starts a new walk over every way now disabled
   * - predictor disabled
     - every read hit is answered on the replay path (at most 11 cycles)
   * - parity error on a dirty line
     - error answer, entry invalidated, no writeback, counter 7 increments
   * - read of a line whose tag had a parity error
     - a miss, refilled from the fabric
   * - reset in mid-traffic
     - every transaction and credit of both sides is dropped; after it the cache holds no valid line and answers nothing from before the reset

Scan
----

In ``shift`` mode ``scan_en`` is 1 and ``clk`` runs at 10 ns. Every flip-flop
is on one of the 18 chains. Each slice has two chains on its own
``scan_in[1:0]`` and ``scan_out[1:0]``. The top connects those of slice k to
its ports ``scan_in[2k+1:2k]`` and ``scan_out[2k+1:2k]`` through an AND with
``scan_en`` at each end, so a slice chain sees 0 at its input and
``scan_out[15:0]`` reads 0 while ``scan_en`` is 0. The top's own logic forms
chains 16 and 17. The SRAMs' chip and write enables are held off while
``scan_en`` is 1. Chains invert, because the scan flip-flop has only an
inverted output.

Slice ports (``llc_slice``)
---------------------------

The slice keeps the names of the top's channels for its share of each.
Requests arrive on a bus shared by all slices with a valid of their own.
Answers and fabric requests leave by a request and grant handshake with the
top, so that the top can schedule whole packets ahead.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - as at the top; ``rst_n`` comes from the top's reset pipeline
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the slice's two chains
   * - ``slice_id``
     - in
     - 3
     - the slice's index, tied off in the top
   * - ``cl_req_valid`` to ``cl_req_last``
     - in
     - as top
     - one request beat for this slice, fields as at the top
   * - ``cl_req_crd``
     - out
     - 1
     - one pulse for each request beat entry freed
   * - ``cl_rsp_req``
     - out
     - 1
     - one pulse for each answer packet that is ready to leave, in the order in which they will leave
   * - ``cl_rsp_len``
     - out
     - 1
     - with ``cl_rsp_req``: 1 for a two-beat packet, 0 for one beat
   * - ``cl_rsp_gnt``
     - in
     - 1
     - one pulse for each packet granted, in the order requested
   * - ``cl_rsp_valid`` to ``cl_rsp_last``
     - out
     - as top
     - beat 0 of the granted packet at the edge that ends the grant cycle, beat 1 at the next edge
   * - ``fb_req_req``, ``fb_req_len``, ``fb_req_gnt``
     - out, out, in
     - 1
     - the same handshake for fabric requests (refill read one beat, writeback two)
   * - ``fb_req_valid`` to ``fb_req_last``
     - out
     - as top
     - fields as at the top, but ``fb_req_id`` has 3 bits {kind, entry[1:0]}
   * - ``fb_rsp_valid`` to ``fb_rsp_last``
     - in
     - as top
     - one fabric answer beat for this slice, with a 3-bit ``fb_rsp_id``; always accepted

A slice has at most ``FB_LINES`` + 3 packets requested and not yet granted on
each handshake (four with ``FB_LINES`` = 1), and the top keeps the lengths of
up to eight for each slice. A grant may arrive in the cycle after the one that
carried the request pulse. The top grants one slice's next packet no earlier
than the cycle that carries the last beat of its previous one, so a slice's
output register never holds two packets.

Each packet holds one of the slice's ``FB_LINES`` + 3 answer places from its
issue to its grant, and a read also holds one of three line registers, so the
slice keeps its rate of one request every two cycles only while each grant
comes in the cycle after its request pulse, as the top's grants do.
