r24: buffers inside the lane fences, a route budget, the ECO stage, and the top's head
=======================================================================================

The build folder of runs r23 survived, so the slice started again from its
scan database with the flow of 88934db and the top from its synthesis with
the RTL of e2010f9. Threads are as in the Makefile (six for the stages, ten
for the detailed route) unless a probe names its own.

The column of clock cells beside each fence
-------------------------------------------

After 23 rounds of the committed route of runs r23, 126 of its 182
violations lay in one 10 by 20 um area, x = 190 to 200 um and y = 80 to
100 um, and most of them in a 2 um column at x = 194 to 196 um. That is the
west edge of lane 3's register fence (x = 194.43 um). Read on the global
route database, the cells just outside the fence were the lane's own clock
tree: eight BUFx12 leaf drivers stacked in one column at x = 193.5 to
194.4 um, with their dummy loads, four BUFx16f slew buffers and hold
buffers. Every lane looked the same. Around each fence stood 300 to 500
cells that are not in its group, among them 45 to 61 clock buffers and 26
to 39 dummy loads a lane (about 18 um2).

The tree builder, the resizer and the hold repair make their cells at the
places of their loads, inside the fence, but the new cells join no group,
and detailed placement moves every cell that is not in a region's group out
of the region. Each lane's clock tree was therefore pushed into the 1.08 um
keep-out and the rows beside the fence's edges, where its wires, under the
clock's double-spacing rule, met the registers' own pins.

Before each legalisation, a cell without a group whose centre lies inside
a lane's fence now joins that lane's group (``flow/scripts/lane_groups.tcl``,
called in every stage that legalises). The registers filled 80% of the 45
rows, and with about 25 um2 of tree and repair cells a lane they would fill
91%, so the fence is 52 rows high. Cells of the window x = 176 to 232 um,
y = 76 to 104 um (lane 3's mouth) on the global route databases, clock cells
in red, fenced registers in green, repair buffers in pink, other logic in
blue, the fence outlined; r23 first, then r24:

.. image:: ../doc/pictures/llc_slice_lane3_mouth_r23.png
   :width: 600

.. image:: ../doc/pictures/llc_slice_lane3_mouth_r24.png
   :width: 600

(``scripts/window_cells.tcl`` and ``scripts/window_picture.py``.)

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (331d8e1)
     - r24 (88934db)
   * - setup after the tree, SS
     - -4.2 ps
     - -0.8 ps (TNS -1.9 ps)
   * - setup at global route, SS
     - -18.8 ps (TNS -0.05 ns)
     - -39.3 ps (TNS -0.08 ns)
   * - hold at global route, FF
     - +2.7 ps
     - -1.3 ps
   * - cells at global route
     - 33,995
     - 34,148
   * - first global route overflow
     - 0
     - 0
   * - router count, rounds 1 to 13
     - 16,083, 4,326, 4,032, 1,537, 861, 749, 658, 612, 595, 554, 438, 399, 392
     - 14,742, 3,597, 3,058, 1,011, 686, 568, 500, 469, 468, 433, 412, 347, 309

The worst setup path at global route is now the response queue's
``head_pointer[0]`` into ``cl_rsp_data``, through a select buffer of 113
loads (the path that sign-off found worst on r23new).

After round 13 the violations at lane 3's mouth were down to about 25, and
two corners held three quarters of the rest: x = 70 to 74 um and x = 36 to
40 um, y = 84 to 86 um, the top corners of the data SRAMs on each side of
the beat mux of bits 0 to 127, which lanes 0 and 2 share. Logic of that
mux stands in the top rows of channels 0 and 2, and its nets run along the
SRAMs' top edges from one channel to the other (for example ``_11559_`` from
x = 73.3 to 24.8 um at y = 83 um). No fix for that was tried.

A route budget
--------------

The route of runs r23 took 3 hours 5 minutes for 23 rounds, its last rounds
10 to 19 minutes each, and the router writes its database only at its own
end (64 rounds). The r24 route was at the same pace (13 rounds in 64
minutes). Since a stopped router leaves nothing behind, the routing stage
now stops after 17 rounds (``-droute_end_iter 16``) and the ECO stage's
route after eight, and what is left is judged by sign-off's routing, DRC and
LVS checks. The uncapped r24 route was stopped after its thirteenth round
and the capped one started again from the same global route database. It
repeated the first route's counts round for round and ended after 17 rounds
in 74 minutes:

.. code-block:: text

   14,742, 3,597, 3,058, 1,011, 686, 568, 500, 469, 468, 433, 412, 347, 309,
   289, 264, 252 and 217

against 301 after 17 rounds for the r23 placement (probe r23new).

The ECO stage
-------------

The ECO stage had never run to its end. Started on r23new's routed database
it stopped in its repair with ``[ERROR EST-0104] inconsistent parasitics
state``: the clock gates swapped to SLVT after the parasitics were read left
their nets marked stale. The swap now comes first, and the parasitics are
estimated and read from the SPEF again after it. Its route then stopped on
``[ERROR DRT-1231] Pin u_fabric_request.fb_req_data\[25\]$_DFF_P_/SE does
not have access point``, and the retry found no cell to free, because the
log's words were read as a Tcl list, which drops the escapes of the
brackets. They are split as text now.

On r23new's database (probe e24, four threads) the repair gave:

.. literalinclude:: excerpts/r24_eco_repair_r23new.txt
   :language: text

Its route needed two attempts (the first stopped on DRT-1231 after 7
minutes) and counted 1,923, 560, 528, 468, 443, 433, 429 and 414, so the ECO
left more violations than the 301 it started from. Extracted after the
route, setup was -64.7 ps at SS (129 endpoints, TNS -2.44 ns), hold +1.6 ps
at FF and 58 pins over the slew limit. The repair had met setup on
placement estimates of the changed nets, and the miss after the route is on
the response queue's second-beat selects: ``granted_index`` fans out through
one buffer tree of about 770 loads to the data muxes of all 256 bits, whose
last stage drove 76.7 fF, and the wire to one mux input took 166 ps. That
path gets an RTL change of its own (5f1b89c): each group of 32 bits has its
own registered one-hot copy of the choice, decided a cycle ahead from the
head's index.

On the committed r24 route the ECO's legalisation then stopped twice with
``[ERROR DPL-0017] cannot place instance u_data_pipe.line_register\[1018\]$_DFFE_PP_``:
a register of a lane fence that the repair had sized up found no place
among the fence's locked cells. Leaving the fence's cells within 5 um of
every new or resized cell free did not help (DPL-0017 on
``line_register[989]``), and keeping the fences' cells at their size
stopped repair_design, which cannot buffer in front of a pin of such a cell
(``[ERROR RSZ-3006] Failed to insert buffer before loads for net net735``).
The fences' cells are now left free in the ECO's legalisation, which moved
enough of them to change 1,033 nets (999 wires destroyed).

The ECO then ran to its end on the r24 route, in one attempt:

.. list-table::
   :header-rows: 1

   * - figure (extracted, SS unless named)
     - routed, before the ECO
     - after the ECO's route
   * - setup
     - -85.2 ps (146 endpoints, TNS -1.34 ns)
     - -59.3 ps (47 endpoints, TNS -0.79 ns)
   * - hold at FF
     - +0.4 ps
     - +0.6 ps
   * - pins over the slew limit
     - 633
     - 57
   * - router count
     - 217
     - 914 (5,676, 1,757, 1,315, 1,063, 1,022, 979, 924, 914)
   * - cells added, resized, Vt swapped
     -
     - 34, 4, 47, and 24 clock gates to SLVT

The worst path after the ECO is the first beat's select,
``u_response_queue.head_pointer[0]`` into ``cl_rsp_data[114]``.

Sign-off of the r24 slice
-------------------------

The ECO's database was filled, streamed to GDS and its views written by
make (``make slice-gds slice-views``), and a whole ``signoff run`` judged it
(``build/so_r24``, 13.5 minutes). Every check ran this time, since the clock
region nets have names of their own (9c3ac20). The verdict is SIGNOFF FAIL,
with 22 checks passing:

.. literalinclude:: excerpts/r24_slice_signoff.txt
   :language: text

Compared with the r23new sign-off before any ECO, setup went from -54.7 to
-59.3 ps but from 188 to 47 endpoints, hold from -9.2 ps to a pass, slew
from 365 to 51 pins, DRC from 13 to 7 markers and LVS from 39 to 28
shorts, while sign-off's routing list grew to 905 with the ECO's route. The
port-register skew, which passed on r23new, misses by 3.3 ps on 10
registers of the response queue. IR drop (0.441%), power (37.2 mW, an
estimate with assumed SRAM power), the die area goal, equivalence,
crossings and the gate-level bench pass. The record check failed because
``runs/signoff.csv`` held the r19 slice's figures. It was written again by
a run with ``--record`` (``build/so_r24rec``), and the port skew got its
pending row. A last run on the same databases at 8639f04 (``build/so_r24b``)
passed the record and read every miss as open except ``rtl``, which now
compares the r24 netlist with the RTL of 5f1b89c, which it predates:

.. literalinclude:: excerpts/r24_slice_signoff_after_record.txt
   :language: text

The top's request queue head
----------------------------

The head's load enables are decided in each group from registered copies of
the head's slice number and busy flag and the registered credit flags
(e2010f9), so the port's address no longer passes the credit mux. The
function checks pass at ``llc_top`` with the same figures and survivors.
Probe t4 took the committed top placement of e2010f9 (placed on the r24
slice's placement views) through the tree and global route on the r22
slice's global route views, as t3 did:

.. list-table::
   :header-rows: 1

   * - figure
     - t3 (ee4c734)
     - t4 (e2010f9)
   * - setup placed, SS, ideal clocks
     - -82.3 ps (p4)
     - -43.7 ps (TNS -0.55 ns)
   * - setup after the tree, SS
     - -183.1 ps (TNS -4.19 ns)
     - -196.1 ps (TNS -3.87 ns)
   * - worst ``cl_req_addr`` path after the tree
     - -183.1 ps into ``head_load``
     - -120.1 ps into ``head_slice`` and ``head_code``
   * - setup at global route, SS
     - -160.3 ps (TNS -7.20 ns)
     - -144.9 ps (TNS -5.13 ns)
   * - overflow, trial route at placement
     - 778 (p4)
     - 1,545
   * - first global route overflow
     - 745
     - 1,214

The ``cl_req_addr`` paths gained about 60 ps, and the worst paths are now
the clock gating checks of the request queue's entry gates (``cl_req_valid``
to the ICG enables, -196.1 ps) and of the refill's east registers
(``fb_rsp_valid``). Each of those gates clocks about 300 registers over
300 um of spine, so its clock pin is about 300 ps before its registers',
while the ports' input delays count from the registers' clock.

Probe t5 copied each clock gate for every 24 of its registers along the
spine, beside them (66 copies), to bring the gates' clock pins nearer their
registers'. After the tree it read -274.8 ps (TNS -25.8 ns): the tree
builder put the copies on the ungated tree at about 720 ps while the
register tree, balanced to the slices, grew 15 delay buffers to 1,074 ps,
so the gating checks lost more. It was stopped at global route and not
committed. The gates on port-driven enables remain open.

The committed top on the r24 slice
----------------------------------

Once the r24 slice's routed views were written, the committed top flow ran
from synthesis to global route on them (``make top-global-route``, RTL of
e2010f9):

.. literalinclude:: excerpts/r24_top_global_route.txt
   :language: text

After the tree the worst paths were the gating checks again (-225.4 ps on
``fb_rsp_valid``), with setup at FF missing by 69.3 ps as well. At global
route the worst are the address paths into the head's slice number copies
(``head_code``, -200.7 ps), and TNS grew to -21.6 ns (-5.13 ns in t4 on the
r22 views). The first route overflowed 1,223 times, on M4 (749), M2 (305)
and M6 (169), while M7 stayed at 1.2%. This top was not routed.

What was not run
----------------

No top was routed. The top's request queue entries and refill gates still
miss their gating checks, and the top's overflow at placement is about twice
that of p4.
