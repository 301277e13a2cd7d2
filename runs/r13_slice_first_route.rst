r13: slice scan restitch, tree, and the first detailed route
============================================================

The slice was taken from its r11 placement (a20efc7) through the clock tree
with the SRAM clock gates on the register tree (2d1bdf4), a new stage that
stitches the scan chains again by clock leaf (b071147), global route and
detailed route, to its final database and GDS. This is the first slice that
has been detailed routed.

Scan restitch
-------------

With the SRAM gates on the register tree, the first tree repair took 6,144
hold buffers and stopped at the resizer's buffer limit (RSZ-0060). A scratch
session on the balanced tree counted the scan hops: of 4,862 hops between
flops on different leaf nets, 3,070 missed hold at FF (worst -38.7 ps), and
none of the 1,204 hops within one leaf did (worst +14.8 ps). The skew between
two leaves, with 5% OCV on the part of the tree that they do not share, is
larger than a flop's clock-to-output. The chains are now stitched again after
the tree, each leaf's flops in a row (``build/llc_slice/4_3_scan_restitch.log``
and ``4_4_cts_repair.log``):

.. literalinclude:: excerpts/r13_slice_restitch.txt
   :language: text

.. list-table::
   :header-rows: 1

   * - after the tree and its repair
     - r11 (a20efc7)
     - SRAM gates moved, chains as placed (scratch)
     - r13 (b071147)
   * - hops between leaves
     - not counted
     - 4,862
     - 736
   * - hold buffers
     - about 6,000
     - 6,144 (stopped at the limit)
     - 3,105
   * - cells
     - 39,890
     - not finished
     - 33,821
   * - setup WNS / TNS at SS
     - -9.7 ps / -0.07 ns
     - -41.1 ps
     - -41.6 ps / -1.58 ns
   * - hold WNS at FF
     - -12.1 ps
     - -2.4 ps
     - -0.9 ps

.. literalinclude:: excerpts/r13_slice_tree_summary.txt
   :language: text

The worst setup paths run from a tag SRAM's read data through the tag compare
to the enable of a synthesis clock gate. The SRAM clock comes through its
gate on a register leaf (386 ps at SS) while the capturing gate's own clock
pin, ahead of its subtree, arrives at 252 ps, so the path loses 134 ps to
skew.

Global route
------------

The global route with 10% of each layer in reserve ended with 3,670
overflows before repair and 4,100 after the repair and the second route
(``build/llc_slice/5_1_global_route.summary.txt``):

.. literalinclude:: excerpts/r13_slice_global_route_summary.txt
   :language: text

.. literalinclude:: excerpts/r13_slice_congestion.txt
   :language: text

A congestion report written by a scratch route of the same database
(``global_route -congestion_report_file``, before repair) puts 2,977 of the 3,600 overflows in
global cells of no capacity, at the SRAMs' pin edges, where the detailed
router reaches the pins directly. The other 623 lie in the strip round the
tag SRAM stacks (x = 80 to 160 um, y = 80 to 140 um), almost all horizontal.

Setup at global route is far worse than after the tree (-229.5 ps, TNS
-101 ns). The worst paths show what the second, whole route does to a repair
made on the first one: an ``AO21x1`` drives 37 fF at a slew of 416 ps, and a
``BUFx5`` drives 100 loads. Hold at FF reads -32.4 ps for the same reason.

Detailed route
--------------

The first detailed route ran on six threads at about 25 minutes a round and
stood at 26,403, 8,839 and 8,259 violations after rounds 0, 1 and 2
(``5_2_detail_route.log``):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    873      0    407      0
   EOL                  0   1095      0    541      0    289      0     47
   Metal Spacing       66    662      0   1165      0    513      0    172
   Recheck              6   1771      0   1559      0    912      0    129
   Short                0   3269    201   1921     30   1938    114     74
   eolKeepOut           0   4937      0   1743      0   1764      0    204

At that rate the router's default of 64 rounds would not end within a day,
so the run was stopped, and the stage now stops after round 3 on ten threads
of its own (5b8a3d8, 0feec6f). The first such run was lost at its end: the
stage script was edited while the router ran, and OpenROAD, which reads its
script as it goes, stopped with ``invalid command name "v(OUT)"`` before it
wrote the database. The second run repeated the first three rounds exactly
and ended after round 3 with 4,670 violations, in 12 minutes a round on ten
threads:

.. literalinclude:: excerpts/r13_slice_detail_route.txt
   :language: text

Fill then stopped with ``DPL-0050 No fillers found for RVTN``, since only the
LVT fillers were given; it now takes the fillers of every Vt. The final
database, its GDS and the views were then made, and sign-off judged them
(runs r16). The detailed-route stamp of this run was made from
``detail_route.tcl`` before the comment change of 0feec6f.

.. image:: ../doc/pictures/llc_slice_route.png
   :width: 600

The routed slice, M2 to M5 (``flow/scripts/route_picture.py`` on
``build/llc_slice/final.gds``). M4 (red) fills the strip between the data
SRAMs and the spine edge, where every horizontal wire of the slice runs.

Not done: the congestion round the tag stacks is not fixed, so neither the
routing violations nor the timing of global route are closed. The ECO stage
on the routed database has not been written into the flow.
