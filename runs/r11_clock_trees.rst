r11: lane fences, the top placed again, and both clock trees
============================================================

Slice
-----

After its clock tree the slice's first global route (r08 placement) showed
-495 ps on the SRAM read path into the line registers. The placer had put
each lane's line and eviction registers beside the beat mux, so ``read_line``
crossed the SRAMs, over which M2 and M4, the slice's only horizontal layers,
are blocked. Each lane's 512 line and eviction registers are now fenced in the
top 45 rows of its own channel (a20efc7). With the fences the slice placed at
+1.6 ps, and after the tree and its repair it reads as below
(``build/llc_slice/4_cts.summary.txt``, 39,890 cells, 58.5% utilisation):

.. literalinclude:: excerpts/r11_slice_tree_summary.txt
   :language: text

The first global route after the tree left 3,708 overflows with 10% of each
layer in reserve, and on its parasitics -421 ps before repair and -153.6 ps
after it. Most of that is the SRAM clocks: the tree builder balanced the SRAM
clock gates against the registers with chains of up to twelve ``BUFx12``, so
the SRAM clocks arrive from 217 to 633 ps at SS while the registers arrive at
330 to 404 ps after the balancing stage, and the SRAM read paths lose up to
about 280 ps. The SRAM-to-line-register hold reads -130 ps at FF for the same
reason. The SRAM clock gates now hang on the register tree after the tree is
built (2d1bdf4); that has not been run yet. The slice was not taken to
detailed routing, since it is far from met at global route.

Top
---

The top was placed again on the placed slice views with their clock tree
paths set to 0 (runs r09), with a buffer beside every slice output pin and the
schedulers' registers held at the middle of the spine (9533984):

.. literalinclude:: excerpts/r11_top_place_summary.txt
   :language: text

.. literalinclude:: excerpts/r11_top_congestion.txt
   :language: text

Its clock tree was built on the slice's post-tree views, which carry the
slice's own tree (338 ps at SS). After the tree and its repair
(``build/llc_top/4_cts.summary.txt``):

.. literalinclude:: excerpts/r11_top_tree_summary.txt
   :language: text

The tree balances the top's registers to the slices' largest insertion delay,
so they clock about 235 ps after the slices' input registers, whose own
insertion is about 160 ps against about 330 ps at the slices' output
registers. Top-to-slice paths lose that difference (-201 ps), and
slice-to-top paths still miss by up to 83 ps. The slice's port registers must
reach the clock near the slice's mean arrival, which is also what sign-off's
clocks check asks. The top's global route on this database was stopped at
round 13, and a detailed route of a 5-round global route (914 overflows) was
still in its first pass when this record was written; neither is a result.

.. list-table::
   :header-rows: 1

   * - figure
     - slice placed (a20efc7)
     - slice after tree
     - top placed (9533984)
     - top after tree
   * - setup WNS, SS (ps)
     - +1.6
     - -9.7
     - +0.1
     - -201.1
   * - hold WNS (ps)
     - ideal clock
     - +6.6 SS, -12.1 FF
     - -0.2 (ideal)
     - +21.3 SS, +7.4 FF
   * - global route overflow
     - 3,950 (25% reserve)
     - 3,708 (10% reserve)
     - 1,518
     - not finished
   * - cells
     - about 24,300
     - 39,890
     - 43,484
     - 56,385

.. image:: ../doc/pictures/llc_top_place.png
   :width: 600
