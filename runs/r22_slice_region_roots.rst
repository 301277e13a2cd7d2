r22: the slice of ee4c734, its register tree by region, and a top on its views
==============================================================================

The machine that held every earlier build was replaced before this pass, so
the slice was built again from its sources with the committed flow, on the
RTL of ee4c734 (the way-enable copies and the head's load enable copies), in ``build/llc_slice`` at the
flow's own thread counts (6, and 10 for detailed routing). Synthesis gave
24,303 cells and the floorplan a die of 231.82 by 128.25 um (aspect 1.81,
29,731 um2).

One tree for every ungated register (r22a)
------------------------------------------

The first build, with the flow of 165f6fb, was judged at global route and
found worse than the probe of the same outline in runs r21:

.. list-table::
   :header-rows: 1

   * - build
     - setup after the tree (ps)
     - setup at global route (ps, TNS ns)
     - hold at global route, SS / FF (ps)
     - first overflow
     - cells at global route
   * - r21 probe v22b (r19 synthesis)
     - -6.8
     - -83.7 (-3.94)
     - -6.7 / -23.3
     - 0
     - 35,822
   * - r22a
     - -9.4
     - -113.1 (-19.23)
     - -47.9 / -85.2
     - 12
     - 37,070
   * - r22b, region roots
     - -2.6
     - -68.3 (-2.51)
     - +11.3 / +3.3
     - 0
     - 34,023

Both worst paths of r22a ended or started at
``u_response_queue.fill_answer_release_entry[1]``. Its leaf,
``clkbuf_leaf_83_clk_regs``, stood at x = 142.0 um, just east of the tag
stack of ways 4 to 7 (x = 123.9 to 138.5 um), and drove registers on both
sides of it, the fill-answer register in the tag channel at x = 121.0 um.
Only M5 crosses a stack, so the leaf's wire went round it. On the router's
parasitics the leaf took 106 ps at SS, and the register was clocked at
507.7 ps against 320.3 ps at the register it launched into:

.. code-block:: text

     5   22.8   45.8  106.4  475.6 ^ clkbuf_leaf_83_clk_regs/Y (BUFx8_ASAP7_75t_L)
               106.1   32.1  507.7 ^ u_response_queue.fill_answer_release_entry[1]$_DFF_P_/CLK
     ...
                            -113.1   slack (VIOLATED)

The tree stage already copies every clock gate for each region that it
clocks (runs r19), but the 1,433 ungated registers were one tree, whose sink
clustering knows nothing of the macros. The tree stage now hangs each
region's ungated registers on a root buffer of its own (eight regions: the
tag channel, the strips above the data SRAM pairs and the lane channels),
and the balance stage treats these roots as it treats the gates. The probe
from the same placement (``build/p1``, 4 threads) gave the r22b row above,
with no balance buffer needed (the gates already met the median), and the
committed flow of 9d39474 gave the same figures at 6 threads. Its worst
path is now the tag compare into the enables of the clock gates (-68.3 ps
from ``u_tag_w5``), which rests on the tag SRAM's typical-only view and is
an estimate.

.. literalinclude:: excerpts/r22_slice_region_roots.txt
   :language: text

Detailed route
--------------

The r22a route was stopped after two rounds (22,569 and 9,198). The r22b
route runs to the router's own end at 10 threads. Its count after each
round, as this record was written, four hours and 23 rounds in:

.. code-block:: text

   19,067, 6,964, 6,885, 3,513, 3,028, 2,728, 2,510, 2,349, 2,261, 2,137, 1,620, 1,226, 1,100, 988, 769, 752, 733, 2,108, 698, 491, 436, 427 and 429

After the fourth round each round took 5 to 13 minutes on 1 to 3 threads'
worth of CPU, since the router works only round the violations left. The
eighteenth round went back from 733 to 2,108, and the last three rounds
stayed near 430, so the count has begun to stall. The router writes its
report only at its end, so where the violations lie has not been read. By
type and layer, after round 23:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0     20      0     11      0
   EOL                 23      0      9      0     11      0      1
   Metal Spacing        9      0     24      0     17      0      1
   Recheck              6      0     12      0      8      0      1
   Short               29      5     51      0     21      1      7
   eolKeepOut          70      0     30      0     56      0      6

The route was still running when the session's work landed, and a stop of
the session ends it, so this slice has no routed database.

A top on the slice's global-route views (t1)
--------------------------------------------

The routed slice was not ready, so the top was judged on views of the r22b
slice at global route: timing views written from that database with the
tree propagated and estimated parasitics, and its register mean from the
same database with estimated SPEF (``build/t1``). The top's placement came
from the committed flow of 2dac739 on the views of the placed slice. The
clock stage stopped once with EST-0104 after removing a chain buffer, which
84c5552 fixes. It then brought every slice's registers within 12.5 ps of
their top partners at SS and 11.1 ps at FF on placement parasitics (design
review R4-1), from 28 to 51 ps in runs r20:

.. literalinclude:: excerpts/r22_top_probe.txt
   :language: text

The top's worst paths all run from ``cl_req_addr`` through the slice hash
into the request queue's head, in the middle of the spine. After the tree
``head_load[2]`` missed by 198.1 ps at SS: 602.6 ps from the port to its D
pin, where the 380 ps input delay leaves about 508 ps, and its leaf clocked
it 60 ps before the top's mean. These registers, the head's load enable copies, are not in
the head's alignment group. At global route setup read -138.6 ps at SS (TNS
-12.24 ns, worst ``cl_req_addr[33]`` into ``head_load[0]``), hold -1.3 ps at
FF, and the first route overflowed 4,014 times (1,177 for the r20 top), 1,981
of them on M2 and 1,372 on M4, while M6 and M7 over the slices stayed at 22%
and 2% use. This top was therefore not routed.

Top placement congestion
------------------------

The top's placement on the 1.80 outline had a trial global-route overflow
of 5,911, 4,935 of it at x = 350 to 500 um, where the request queue's entry
and head bands and the refill's bank stood (design review R4-2, committed in
1d7cb04). Holding the entries every fourth row over twice the width made it
6,693 (p2), and leaving them free 5,382 (p3), so the entry band alone was
not the cause. With the middle anchors of runs r20 (p4) it fell to 778 and
setup rose from -96.3 to -82.3 ps, so the bands sized from the pins were
taken out again and the r20 anchors restored; R4-2 is open. Every probe
started from the same scan database at 4 threads. The t1 top above was
placed with the bands of 1d7cb04.

The p4 placement was then taken through the tree and global route on the
same slice views (t2, excerpt above). Its first route overflowed 717 times
against t1's 4,014, TNS at global route was -4.60 ns against -12.24 ns, and
the slices came within 12.7 ps of their partners at SS and 15.2 ps at FF,
but the worst setup path was 31 ps worse (-169.6 ps, ``cl_req_addr[11]``
into ``head_load[1]``), and hold at SS read -13.2 ps. The crossing from the
cluster port through the slice hash into the head's middle registers is
the top's open timing problem under either anchoring.

.. literalinclude:: excerpts/r22_top_place.txt
   :language: text

What was not run
----------------

The r22b slice has not been routed to the end, extracted, put through the
ECO stage or signed off, so no sign-off figure of this outline exists. The
ECO stage in its present form (a session for each route attempt) has not
run. No top of this outline has been routed, and flat timing, clock skew
across the levels, the top's IR drop and the budget table were not run.
