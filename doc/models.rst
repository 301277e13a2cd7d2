Models
======

Three models stand beside the RTL. The reference model in Python computes the
answer to every packet and is what the testbench checks the cache against. Two
small Murphi models, checked with rumur, cover the parts where the order of
events decides the outcome. One follows the messages and credits between the
cluster, the top, the slices and the fabric, and the other runs the slice
pipeline cycle by cycle. Each rule of the specification that they exercise was
also broken on purpose, to see that the model catches it.

Reference model
---------------

``model/llc_model.py`` is a transaction-level model of all eight slices. The
testbench hands it every cluster packet in ``cl_req`` order and every fabric
answer as it arrives. The model returns the answers (with ``src``, ``id``,
opcode and data) and the refill reads and writebacks that the cache must send.
``ClusterLlc(fb_lines=2)`` sets ``FB_LINES``. It uses the Python 3.11
standard library only.

Each slice keeps what the specification gives it: the tags (25-bit tag, valid,
dirty and parity) and data of 8 ways by 64 sets, the tree pseudo-LRU bits, the
MRU way of each set, a look-ahead entry per core, ``FB_LINES`` + 1 fill
buffer entries and ``FB_LINES`` eviction buffer entries, the way enable, predictor enable and parity injection
bits, the walk and the nine counters. A packet at the head of a slice's queue
waits under the hold rules of the interface specification, section Slice
behaviour seen at the ports, and issues as soon as none applies. Array writes
of hits and write misses are made at issue, and a read miss is filled when its
refill arrives. Every read hit is marked with the source of its prediction
(look-ahead, MRU or predictor off) and whether it was right. A look-ahead
prediction that is wrong stops the model with an error.

``slice_of`` gives the slice of a line address, and ``line_address`` rebuilds
A[8:6] from the slice index and the tag. ``Memory`` is a simple fabric that
the tests use to answer the model.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

The specification leaves some choices to the implementation. The model takes
these, and the RTL must take the same ones for the counters and fabric traffic
to match.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - choice in the model
   * - probe
     - A read probes its next line when it becomes the head of its slice's
       queue. The result is kept with the read and becomes its core's entry
       when it issues, after its own prediction has been read. A tag write to
       the probed set in between cancels the result, and the core's entry is
       then left as it was. Reads probe and load entries. Writes and
       configuration packets do neither.
   * - look-ahead entry
     - holds the whole line address and the way, so it predicts only for that
       line
   * - victim tag
     - stays in the tag array until the fill replaces it, so a read miss makes
       exactly one tag write
   * - write hit
     - writes its tag (valid, dirty) only when the line was clean
   * - write miss
     - counts as a fill for the MRU way and the pseudo-LRU bits
   * - pseudo-LRU
     - a node bit of 1 points the victim to the upper half. An access points
       every node on its path away from its way. The victim search turns away
       from a half with no enabled way. All bits and MRU ways reset to 0.
   * - buffer entries
     - a read takes the lowest free of the first ``FB_LINES`` fill buffer
       entries, a write the extra entry first, and a writeback the lowest free
       eviction buffer entry. A fabric answer can also be matched by
       its line (``addr``), so the RTL may number its entries differently.
   * - parity error
     - the request counts as an access but as neither a hit nor a miss, and a
       read still loads its probe result
   * - walk
     - visits sets 0 to 63 and, in each, the disabled ways in order. A
       bad-parity entry of a disabled way is invalidated without a writeback
       and counted in counter 7.
   * - writeback counter
     - counts victim, walk and pass-through writebacks when they are sent
   * - set 63
     - no probe, so the core's entry is left as it was

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has no cycles. Holds for room in the response queue and for credits
only delay a packet, so they are left out. Counter 8 (walk busy) cannot be
predicted, and the
``mask`` of a configuration data answer leaves it out. The split of read hits
between counters 2, 3 and 4 is exact when no tag write to a set races with a
probe of that set (in the RTL a probe can also miss its slot, which leaves
the entry as it was). Runs with misses or writes in the probed sets should
compare the sum of the three and the data, and the stream and latency runs can
compare each one. Parity injection marks the slice's next tag write, and with
several tag writes in flight the RTL's order may differ from the model's, so
the parity run injects while the slice is otherwise quiet.

Tests
~~~~~

``tests/test_llc_model.py`` runs with pytest. Each test was seen to fail on a
copy of the model with one deliberate fault (not kept).

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - test
     - checks
     - fault that failed it
   * - ``test_hash_keeps_a_page_in_one_slice``
     - a 4 KB page maps to one slice, A[8:6] is rebuilt from the slice and tag
     - hash on A[5:3]
   * - ``test_stream_predicts_by_lookahead_from_second_line``
     - one page read in order with every MRU way elsewhere: the first read
       replays, the other 63 hit by look-ahead
     - probe result loaded at probe time
   * - ``test_write_miss_then_read_needs_no_refill``
     - write miss, then a read of the line returns its data, no fabric request
     - refill read sent for a write miss
   * - ``test_dirty_victim_is_written_back``
     - ninth line in a full dirty set: writeback of the victim, then refill,
       then the victim comes back from the fabric
     - dirty victim dropped
   * - ``test_parity_injection_gives_error_and_no_writeback``
     - injected parity on a dirty line: error answer, counter 7, no
       writeback, then a refill
     - injection ignored
   * - ``test_walk_writes_back_dirty_lines_of_a_disabled_way``
     - disabling way 0 writes back its dirty line before the acknowledge and
       drops its clean one
     - walk skips dirty lines
   * - ``test_held_request_still_finds_its_own_lookahead_entry``
     - a read held behind another core's miss in its set keeps its look-ahead
       entry while its own probe result waits
     - probe result loaded at probe time
   * - ``test_configuration_read_layout``
     - register and counter fields of the configuration read data
     - counters 16 bits apart
   * - ``test_random_traffic_returns_the_last_write``
     - 3,000 random reads, writes and way-enable changes (pass-through
       included) with fabric answers in random order: every read returns the
       last write, every packet one answer
     - no hold for a line in the eviction buffer

Message model
-------------

``model/murphi/llc_messages.m`` follows packets as beats on credited channels.
One core with two transaction ids talks to the top, which routes to two slices
and to one fabric. Slice 0 has one set of one way, shared by lines 0 and 1, so
each line misses the other out. Line 2 lives in slice 1. Configuration writes
go to slice 0 and turn its way off or on, so its walk and pass-through are
covered too.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - item
     - size
   * - cluster request credits (top request queue)
     - 2 beats
   * - slice request queue (top's credits for it)
     - 2 beats
   * - cluster response credits
     - 1 beat
   * - top response queue
     - 2 beats
   * - fabric request credits
     - 1 beat
   * - top fabric request queue
     - 2 beats
   * - top fabric answer queue (fabric's credits)
     - 1 beat
   * - fill and eviction buffer entries per slice
     - 1 each
   * - slice answer queue, slice fabric request queue
     - 1 and 2 packets

A slice issues a whole packet at once at this level. A read miss invalidates
its victim as it issues (the pipeline model covers the order inside the
slice). The fabric serves its requests in any order and reads or writes its
memory as it sends the first beat of the answer. Reset may come once in
mid-traffic. It clears every queue, credit and transaction of the cache and of
its partners, while the fabric's memory keeps its contents. After it each side
leaves reset at a time of its own choosing, every counter is out of reset by
edge 8, and receivers pulse their full depth only from edge 8 on. A pulse that
reaches a counter still in reset is lost.

Checks:

- a beat pushed into a full queue is an error (credit overrun)
- for every channel, the sender's credits, the beats in flight and the
  credits still owed add up to the depth, so no credit is lost or made
- every outstanding transaction is in exactly one place (its request in a
  queue, its line in a fill buffer entry or its answer on the way back), so
  every request gets exactly one answer
- an answer of the wrong kind or for a transaction that is not outstanding,
  refill data or an acknowledge for an entry that is not waiting, and a fabric
  id reused while outstanding are errors
- a read returns the last write to its line in ``cl_req`` order
- rumur's deadlock detection (no rule can make progress)

The data of line 0 only is followed, with values 0 and 1. Every other line
carries a third value, so a read that returns another line's data fails too.

Left out: the delay of credit pulses once traffic runs (an entry's credit goes
back as it is freed, which changes no order that matters because every send is
itself free to wait), the look-ahead predictor and replacement (one way),
parity, configuration reads, more than one core, and the data of lines 1 and 2
(line 1 behaves as line 0, and slice 1 runs the same logic without
configuration).

Slice pipeline model
--------------------

``model/murphi/llc_slice_pipe.m`` runs one slice cycle by cycle. It has two
sets of two ways, two cores (a symmetric scalarset), two fill buffer and two
eviction buffer entries, a look-ahead entry per core, the MRU way and the
replacement state of each set (with two ways, pseudo-LRU is LRU), a pending
write hit per set, the input register with its pending probe result, the
compare stage and the replay stage. Line 0 is in set 0, and lines 1, 2 and 3
share set 1. Line 1 is the next line of line 0. The set after set 1 holds none
of the lines, so a request in set 1 probes and finds nothing, which stands for
set 63 as well.

Cycles alternate between the request slot and the free slot. In the request
slot a replay reads its line, or else the head issues if it has seen a free
slot and no hold applies. The issue reads the core's entry and the MRU way,
and the pending probe result then becomes the core's entry.

In the free slot the request issued in the previous cycle is compared against
the arrays as the request slot read them, and its hit, miss, victim or replay
is decided. The data array makes one access. A victim read-out into an
eviction buffer entry goes first, then a fill or write-miss data write, then a
write-hit data write. The tag array makes one write (fill and write-miss tags
ahead of write-hit dirty bits), or else the head's probe. A head whose probe
lost its slot to a tag write issues with an empty result.

A fill buffer entry is freed after both its data and tag writes. Every tag
write clears the entries pointing at its (set, way) and empties a pending
probe result for its set. The hold rules are exactly those of the interface
specification, section Slice behaviour seen at the ports, less the response
queue and configuration ones. A request arrives whenever the input register is
free, and the fabric answers refills and writebacks at any time and in any
order. Only one line carries data values, and lines 0, 1 and 2 are followed in
turn (line 3 behaves as line 2).

Checks:

- a read returns the last write to its line in issue order
- no two valid entries of one line in a set
- no dirty line is lost, so a tag write that replaces a dirty line finds it in
  an eviction buffer entry or already in memory, and whenever the slice is
  idle each line's last write is in the cache or in memory
- a look-ahead prediction is never wrong, so an entry's line, when present, is
  in the entry's way, and a look-ahead prediction always matches the hit way
- a look-ahead entry is not lost before its request issues, when no tag write
  touched its set
- no deadlock, so a slice that has work and is not waiting for the fabric
  makes an issue, an array write or an answer within 4 cycles

Left out: the response queue, credits and grants, configuration, the walk,
parity, pass-through, reset, more than two cores, and sets beyond two.

Results
-------

Both models were run with ``make model`` (rumur 2025.02.02, two threads,
``cc -O2 -mcx16``), with no error.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 15 20

   * - model
     - states
     - rules fired
     - time
     - state size
   * - ``llc_messages``
     - 8,085,216
     - 34,556,726
     - 139 s
     - 356 bits
   * - ``llc_slice_pipe``
     - 11,791,445
     - 28,325,683
     - 91 s
     - 207 bits

Wrong variants
--------------

Each variant below changes one rule of the specification in a private copy of
a model. Every one was caught, with a breadth-first trace on one thread (steps
include the clock). These traces are the reason for each rule, and the bench
run named in the last column repeats the case on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 17 43 15 25

   * - variant
     - counterexample
     - error
     - bench run
   * - pipeline, hold by line instead of by set
     - A write of line 1 misses and takes way 0. A write of line 2 in the same
       set is not held, misses, and its compare still sees way 0 invalid, so it
       takes way 0 too. Its tag write replaces line 1, which is dirty and in no
       eviction entry (11 steps).
     - dirty line dropped
     - collide, miss
   * - pipeline, set hold released at the miss's tag write
     - Lines 1 and 2 fill set 1 dirty. A write of line 3 evicts line 1. Its tag
       write shares the free slot with line 1's read-out, and its data write
       follows in the next free slot. A read of line 3 released at the tag
       write reads the way before the data write and returns line 1's data
       (21 steps).
     - stale read
     - collide
   * - pipeline, no hold on a pending write hit
     - A write of line 0 hits and waits for a free slot. The next read of line
       0 issues and returns the old data (14 steps).
     - stale read
     - collide
   * - pipeline, no hold on a line in the eviction buffer
     - Line 1 is evicted dirty. A read of line 1 misses while the writeback is
       unacknowledged, and the fabric answers the refill first with the old
       data (27 steps).
     - stale read
     - collide
   * - pipeline, probe result loaded at probe time
     - Core 0 reads line 0, whose probe finds line 1, and the entry is loaded.
       Its read of line 1 then probes (nothing found) and that result replaces
       the entry at once, so line 1 is predicted from the MRU way (15 steps).
     - look-ahead entry lost
     - stream
   * - pipeline, pending probe result not emptied by a tag write
     - Core 1's read of line 0 waits behind a refill of line 0 with its probe
       result (line 1 in way 0) pending. A write miss of line 3 replaces line 1
       in way 0. The stale result becomes core 1's entry, and core 0's write
       of line 1 then places it in way 1 (31 steps).
     - look-ahead wrong
     - random, collide
   * - pipeline, tag write does not clear entries
     - Core 0's entry points at line 1 in way 0. A write miss replaces line 1
       there, and a write of line 1 by core 1 places it in way 1 (25 steps).
     - look-ahead wrong
     - random
   * - pipeline, requests before pending writes in the data slot
     - A write hit waits for the data slot, which a waiting read of its set
       takes first, and the read waits for the write hit (18 steps).
     - no progress
     - collide
   * - messages, credits counted from each side's own reset
     - The top leaves reset first and returns a ``cl_req`` credit while the
       cluster's counter is still in reset (3 steps).
     - credit lost
     - reset
   * - messages, slice request queue of one beat
     - The first beat of a write fills the slice queue. The slice cannot issue
       without the second beat, which needs a credit that only the issue
       returns (25 steps, after a reset).
     - deadlock
     - workload, random
   * - messages, configuration write not waiting for the slice to drain
     - A configuration write that disables the way issues while a writeback
       is outstanding, and the walk sends a second writeback with the same
       fabric id (36 steps).
     - id reused
     - config
   * - messages, grant without room for the whole packet
     - The top grants a two-beat read answer with one beat of room (19 steps).
     - credit overrun
     - starve
   * - messages, fabric not reset with the cache
     - A refill read from before a reset is answered after it, and the refill
       reaches a fill entry that is not waiting (23 steps).
     - unexpected message
     - reset

Points for the specification
----------------------------

The models agree with the hold rules, the credit start rule and the look-ahead
rules as written, with the following points.

The interface specification, section Same-line and same-resource cases, gives
the outcome of a request to set s while a miss in set s is outstanding. The
hold rule itself (a fill buffer entry in use for the same set) is right, but
released at the miss's tag write the request can read the way before the fill
or write-miss data is written, as the trace above shows. The outcome is
therefore "held until the miss's fill buffer entry is freed, after its data and
tag writes and, for a read miss, the grant of its answer".

The slice's request queue must hold at least one whole write (two beats), or
the second beat of a write can never enter and the slice stops. The top's
response queue and fabric request queue must likewise have room for a whole
packet before a grant, since beat 1 follows beat 0 without a further
handshake. The interface specification gives neither depth.

With ``FB_LINES`` = 1, the rule that no entry is free holds every packet
whenever the eviction buffer entry is busy, and every read whenever the one
fill buffer entry that reads take is busy. The set and line rules therefore
decide the order of reads only with ``FB_LINES`` of 2 or more, and the collide
run must use at least 2.

Running
-------

``make model`` builds and runs both Murphi models under ``build/model/`` and
fails on any error or deadlock. It takes about five minutes with two threads.
``python3 -m pytest tests/test_llc_model.py`` runs the reference model's tests
in under a second.
