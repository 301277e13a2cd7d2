r31: the slice's MRU and pseudo-LRU tables fenced under the tag channel
=========================================================================

The build folder of runs r30 was kept, and the checkout was laid anew. Run
r30 left the repaired RTL without a routable slice (design review R6-6).
This run read where the placer had put the logic that failed, fenced the
MRU and pseudo-LRU tables beside the tag compare, and took the slice from
that change on to routing. Every figure here is from probes that ran from
the synthesis of 7457a70 (the RTL of 980f06e, with comments changed since) on
four threads each, in clones of the checkout with the flow change applied.

Where the logic stood
---------------------

In the r30 probe of density 0.68 (q2), the first global route had no
overflow but setup started repair at -305 ps. Its worst paths ran from the
tag SRAMs through the compare to the MRU registers and to the tables' clock
gate enables, with 130 to 190 ps of wire in single buffers. Of the 640 table
registers, the placer had put the pseudo-LRU bits in lane 2's channel (x 70
to 90 um, y 40 to 80 um) and the MRU bits in the middle gap (y 40 to 70 um),
so their nets to the compare in the tag channel ran up round the SRAM
between them. The strip above the SRAMs was 40% full of cell area, and the
lane channels 2 to 23%.

The fence
---------

The tables' registers and the logic that serves them alone are put in one
group, and its fence is the top of the gap between the middle data SRAMs,
right under the tag channel, at half of the fence's area
(``global_place.tcl``). The first form of the group took the registers and
every cell whose loads, or whose drivers, were all members (1,573 cells,
318.7 um2). The read multiplexers' chains were left out, since each of their
cells also takes a select from outside, and the placer put those cells in
the lane channels beside the fence, across an SRAM from it. Of 3,417
congestion entries of probe a1's first route, 3,140 lay on edges of no
capacity, M2 and M4 over the SRAMs, on nets between fence cells and cells in
lane channels 1 and 2. The second form also walks, one level a round,
through every cell that reads a member's output that no cell outside reads;
it ends by itself after 12 rounds with 2,673 cells (424.4 um2) and 122 nets
that cross the fence's edge.

.. list-table::
   :header-rows: 1

   * - probe
     - group
     - middle gap, fence
     - setup after the tree
     - first and second global route
     - setup at global route
   * - s1
     - first form
     - 12 um, 240 rows
     - -12.6 ps
     - 6,352, not read
     - stopped
   * - a1
     - first form
     - 20 um, 133 rows
     - -19.6 ps
     - 3,527, not read
     - stopped
   * - c1
     - first form
     - 28 um, 92 rows
     - -6.7 ps
     - 1,270, not read
     - stopped
   * - s2
     - second form, fence 60% full
     - 28 um, 102 rows
     - -5.6 ps
     - 109, 158
     - stopped
   * - a2
     - second form
     - 20 um, 177 rows
     - -35.2 ps
     - 0, 32
     - -276.2 ps at the start of repair, -158.5 ps (TNS -40.5 ns) after it
   * - c2
     - second form
     - 28 um, 122 rows
     - -7.9 ps
     - 0, 0
     - -283.6 ps at the start of repair, -149.9 ps (TNS -54.7 ns) after it

.. literalinclude:: excerpts/r31_slice_table_fence_probes.txt
   :language: text

The figures of s1, a1 and c1 were copied from their reports before the
second form's runs replaced them in the same folders. Each lane channel
loses 2 um to the 20 um gap (4 um to 28 um). a2 was taken: its gap costs the
lane channels less, its total negative slack and fast-corner hold were
better than c2's (-15.8 against -53.1 ps), and its fence is 48 um deep.

.. figure:: ../doc/pictures/llc_slice_place_r31.png

   Probe a2 after detailed placement: the tables' fence at the top of the
   20 um gap, lane 2's channel (left of the gap's west SRAM) clear of them.

What is left at global route
----------------------------

The fence took the overflow away, but setup still fell from -35 ps after the
tree to -276 ps on the router's parasitics, and repair left -158.5 ps with
1,847 failing endpoints. The worst paths run from the request queue's head
pointer and from the tag SRAMs into clock gate enables and the data pipe's
enables. A clock gate's clock arrives about 160 ps before the registers of
the strip that launch into it (197 ps against 361 ps at SS in the worst
path), and that path spends about 840 ps in logic and wire.

The failing endpoints were listed once more from a2's database, routed again
globally on two threads (1,572 endpoints at SS). The largest groups are the
request queue's data entries from ``cl_req_data`` (440, down to -65 ps), the
pseudo-LRU and MRU registers in the fence from the tag SRAMs (217 and 97),
and the refill registers from ``fb_rsp_data`` (108, down to -35 ps). Each
data input now drives six entry registers, behind two hold buffers and an
input buffer in series. Of the 256 ``cl_req_data`` bits, two have their
entry registers far from their pin (bit 255: pin at x = 219 um, registers at
x = 81 um; bit 127: 109 against 142 um); the others lie within 25 um.

.. literalinclude:: excerpts/r31_slice_global_route_endpoints.txt
   :language: text

Routing of probe a2
-------------------

Probe a2 is the flow of 994543a on the synthesis of 7457a70; its floorplan
and global placement ran before their scripts' comments were rewritten for
that commit, and every command is otherwise the same. Its stages before
detailed routing ran on four threads (``NUM_CORES=4`` on make's command
line), and detailed routing on the Makefile's ten.

The detailed route stopped after its 17 rounds with 119 violations (round
0: 24,050), against 178 in run r29. On the extracted routing, setup was
-216.2 ps at SS with 1,918 failing endpoints, and the ECO's repair (91 clock
gates and 247 other cells to SLVT, 165 cells added, 64 resized) estimated
-83.2 ps with 536, before its own route. That route of the 537 changed
nets took 8 rounds and left 461 violations (round 0: 4,698), more than
the routing stage had left, and once extracted again setup was -238.4 ps
with 1,605 failing endpoints; the threshold voltage pass that follows
(575 cells to SLVT, 16 undone for hold) took it to -229.7 ps with 931, and
hold -4.0 ps at FF on 71 endpoints. So the estimate after the repair did
not hold once the changed nets were routed again: the paths named above
are long in wire, and the reroute made them longer. The GDS and views were
being written when this was recorded; no sign-off run was made on them.

.. literalinclude:: excerpts/r31_slice_route_eco.txt
   :language: text

The top on early views
----------------------

In a clone of 7457a70, the top was synthesised and placed on the views of
that clone's placed slice (the committed flow before the fence, ideal
clocks), on three threads: setup -51.4 ps and hold +0.4 ps at placement,
42,129 cells, 83.8% of the core with the slices. Its clock balance stage
needs the routed slice's database and stopped there, so the top's tree and
routing were not run on the repaired RTL.

.. literalinclude:: excerpts/r31_top_place_early_views.txt
   :language: text

.. figure:: ../doc/pictures/llc_slice_route_r31.png

   Probe a2 routed, after the ECO (M1 to M5, from its GDS): the tables'
   fence under the tag stacks, the lane channels' datapath wiring down the
   SRAMs' pin edges.

Sign-off of probe a2
--------------------

``signoff run signoff/llc_slice.toml --out build/so_r31`` on a2's routed
slice, its GDS and its views (about 17 minutes): SIGNOFF FAIL, 23 items
passed; failed: rtl, slack, record; open (pending rows of run r29, whose
figures no longer match): routing, drc, lvs. Setup in functional mode was
-229.7 ps at SS (933 of 16,279 endpoints, the worst from the request
queue's head pointer into the data pipe's enables) and -6.9 ps at TT (2
endpoints); hold -3.7 ps at FF in both modes (59 endpoints, on the
``cl_req_data`` inputs). LVS found 16 shorts, DRC 17 markers beyond a stock
block's, most at the north corners of the tag stacks (x = 91 to 93 and 107
to 109.6 um, y = 108 to 110 um) and at lane 2's mouth. The check ``rtl``
found the routed netlist's next states of 606 of 7,436 registers and the
output ``fb_req_opcode`` different from the RTL; ``equiv`` passed. Whether
that comes from the shorts or from the ECO was not read. ``record`` failed
because this run's figures were not recorded, which was left so, since the
run is not a release.

.. literalinclude:: excerpts/r31_slice_signoff.txt
   :language: text
