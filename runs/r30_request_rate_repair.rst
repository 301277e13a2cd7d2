r30: the request rate repair, and the slice that no longer routes
==================================================================

The machine of run r29 was replaced, so this session began with an empty
build folder. The RTL was changed once, for the slice's request rate
(design review R6-1 to R6-5), and a release run of the new RTL was started
from a clean clone of ac116cf. Its slice met timing after the tree and then
fell apart at global route, so the run was stopped there, and the cause was
probed on the slice alone. Neither level was laid out to the end, so every
layout figure of the README still comes from run r29 on the RTL of 233fc2c.

The repair
----------

The bench's new run ``rate`` and a new case of the parity run were written
from the specification and the cases of the request rate faults, and run on
the RTL before and after the repair (``signoff run ... --only bench`` at
``FB_LINES`` = 1, ``make bench-fb-lines`` at 2 and 3):

.. list-table::
   :header-rows: 1

   * - figure or check
     - bound
     - a461294
     - ac116cf
   * - ``slice_write_req_per_kcycle``
     - at least 500
     - 200
     - 500
   * - ``slice_mixed_req_per_kcycle``
     - at least 500
     - 286
     - 500
   * - ``copy_lines_per_kcycle``
     - at least 333
     - 200
     - 333
   * - two pages read in step (cycles for 128 reads)
     - at most 267
     - 329
     - 266
   * - one page read by two cores in step
     - at most 265
     - 327
     - 264
   * - the same reads nine sets apart (control)
     - at most 229
     - 228
     - 228
   * - ``fill_stream_req_per_kcycle``, ``FB_LINES`` 2 and 3
     - at least 500
     - 364, 391
     - 500, 500
   * - hits past two open misses, ``FB_LINES`` 3
     - at least 500
     - 333
     - 500
   * - counter 7 after a walk over a bad entry
     - 1
     - 0
     - 1

The latency figures stayed at 8 and 10 cycles, and every other run passed on
both RTLs. The first form of the fill stream check ran read hits at the full
rate, so every miss's answer came on top of a full response port, and it read
462 at ``FB_LINES`` 3 on both RTLs; it now alternates reads with write hits.
At the bench's default fabric delay of 2 cycles, the same stream read 484 to
485 on the repaired RTL (a trial build, not a check). Its holds were the legal
one of a full buffer: a write whose entry waited behind a fill took a read
entry, and the next read found none free.

Mutants at ``llc_top`` (CI of the repair) fell from 27 to 24 of 30, since the
draw follows the RTL. Two new checks caught two more (25 of 30, 85% needed);
the five left are listed in ``signoff/pending``.

The added storage (two beats of the request queue and the fill buffer's write
entry, 1,162 flip-flops) and its multiplexers took the synthesised cell area
from 3,041 to 3,877 um2. The slice keeps the outline that the top is built
around, so its planned utilisation rose from 56% to 59.6% (58.4% placed).

The release run (stopped)
-------------------------

``make signoff`` in a clean clone of ac116cf: the slice was placed and its
tree built in 21 minutes, with setup -2.3 ps at SS and hold -6.2 ps at FF
after the tree (2,742 hold buffers). Global route then overflowed 1,337 times
(run r27: 2), and repair on the router's parasitics began at -626.7 ps with
3,973 failing endpoints and did not improve, so the run was stopped.

.. literalinclude:: excerpts/r30_slice_route_congestion.txt
   :language: text

Nearly all overflows lie over the SRAM west of the middle gap and over the
gap. The placer had filled the 12 um gap between the two middle data SRAMs
with 2,464 cells, the MRU and pseudo-LRU tables among them, down to 20 um
above the core's bottom. The SRAMs turn their backs to the gap and block M2
and M4, so every net from there to lane 2's channel crosses an SRAM in the
placer's estimate and runs round it on the router's. The worst path after
global route, from ``replay_active`` to a tag enable register, had a 41 fF
load on its first register and slews of 200 to 540 ps.

Probes
------

Each probe ran from synthesis to global route on four threads.

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - first overflow
     - setup at global route
   * - r30 release
     - outline of RTL freeze, placement density 0.60
     - 1,337
     - -626.7 ps at the start of repair
   * - p2
     - die 233.496 x 129.33 um (30,198 um2, the die goal's edge)
     - 282
     - -549.6 ps after 150 repair rounds, 2,394 endpoints
   * - p1, p3, p4, p5
     - a hard or soft placement blockage over the middle gap, on either die
     - global placement diverged (GPL-0305)
     - none
   * - q1
     - the die of p2 and placement density 0.68 (against 0.60)
     - 113
     - -357.3 ps at the start of repair, 3,263 endpoints
   * - q2
     - the outline of RTL freeze and placement density 0.68
     - 0
     - -305.0 ps at the start of repair, 1,181 endpoints; -287.6 ps after 533 rounds
   * - q4
     - the outline of RTL freeze, the gap's free rows filled with fixed decoupling cells (2,488)
     - 541
     - -565.3 ps at the start of repair, 2,667 endpoints
   * - q5, q6
     - the 640 MRU and pseudo-LRU registers fenced between the tag stacks, at density 0.60 (q5) and 0.68 (q6)
     - 14,222 and 14,112
     - not read (stopped at the first route)

.. literalinclude:: excerpts/r30_slice_probes.txt
   :language: text

The larger die took most of the overflow away but not the detours. A denser
placement (q2) kept 2,059 cells in the gap instead of 2,464 and routed with
no overflow, but still began repair about 300 ps short, and its repair did
not converge, so it was stopped. Filling the gap with decoupling cells (q4,
patch beside the figures, not committed) pushed the logic into the lanes'
channels, where it overflowed again. Setup after the tree was -7.0 ps in q2
and -35.1 ps in q4, against -2.3 ps in the release run, so every probe lost
its timing between the tree and global route, on wires that the placer's
estimate takes straight across the SRAMs. Fencing the MRU and pseudo-LRU
registers between the tag stacks (q5 and q6, patch beside the figures) took
about a third of the cells out of the gap, but packed the tag channel so that
the first route overflowed more than 14,000 times.

No probe gave a slice that could be routed, and the flow was left as it is.
The cells added by the repair are about 27% more standard cell area in the
same outline. What remains is to shrink the repair's logic (the six-beat
queue's head multiplexers and write enables took about 500 um2 beyond the
flip-flops), to keep the MRU and pseudo-LRU tables beside the tag block, or
to give the slice a larger outline, whose die goal (30,200 um2) then limits
it to about 2% more area.
