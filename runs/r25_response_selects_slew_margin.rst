r25: the response queue's beat selects, slew margins at global route, taller fences, and the top's tree
========================================================================================================

The build folder of runs r24 survived. Each slice run below started from
synthesis in a build folder of its own, with the Makefile's threads (six
for the stages, ten for the detailed route). The top probe tb1 ran on the
committed top's databases with the r24 slice's routed views.

The response queue's first beat
-------------------------------

The r24 slice missed setup by 59.3 ps at sign-off on the first beat's
select: ``head_pointer`` and the registered grant gave the head entry's
source and index, which selected all 256 bits of ``cl_rsp_data`` through a
buffer tree of 113 loads (158 ps) and a wire of 178 ps to one mux input.
The second beat's select had already been registered by group in 5f1b89c.

The first version (79539e9) decided both beats' selects a cycle ahead, from
the next head entry (the entry pushed at the same edge when the push writes
it) and the next ``second_pending``, registered per group of 32 bits.
Synthesis took the grant port through nine gates into the 64 select
registers, and after the tree the worst path was

::

   Startpoint: cl_rsp_gnt (input port clocked by clk)
   Endpoint: u_response_queue.first_register_select[7]$_DFF_P_
                             -90.6   slack (VIOLATED)

The grant has a budget of 644 ps, so the selects were then decided for
both values of the grant, kept apart, and picked by the grant in front of
the registers (an uncommitted step, probe r25a). That left five gates, but
the select registers stand beside their groups across the strip, and the
grant's wire to them missed by 52.4 ps at global route. In d6fcd58 both
sets are registered (104 registers with the grant's copies), and each
group's registered copy of the grant picks one set beside its data bits,
so the grant port drives only eight copies. The function checks pass at
both levels (slice mutants 29 of 30, 20 of 20 in control; top 27 of 30, 19
of 20, the same survivors as before), and so do the bench at ``FB_LINES`` 2
and 3 and check-reset-x.

Slew at global route
--------------------

The r24 slice had no pin over the 320 ps slew limit at global route and 633
once extracted after detailed routing, up to 413 ps on data selects of 25 to
56 loads (BUFx16f drivers). The ECO's repair of them placed a BUFx16f in
lane 3's fence, and the legalisation, with the fence's cells free, moved 747
of that fence's cells by up to 4.3 um, which changed 1,033 nets. Slew and
capacitance are now repaired at global route with margins of 30% and 20%
on the first route's parasitics. Inside the incremental route that repair
(634 buffers in 299 nets) stopped the router twice:

::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (179, 197) usage=65535 limit=2600

The margin repair therefore runs on the first route, and the slice is
routed a second time before the incremental repair of setup and hold
(6d2b10f). Neither route overflows.

The lane fences
---------------

The r24 fences were 85 to 90% full once the tree and repair cells had
joined them (lane 0 90.2%, lane 1 86.5%, lane 2 84.9%, lane 3 87.5%). They
are now 64 rows high, and the ECO locks their unchanged cells in its
legalisation, freeing them only if that stops. The route counts with the
taller fences stayed close to r24's (probe r25a, stopped after nine rounds):

.. list-table::
   :header-rows: 1

   * - round
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - r24, 52 rows
     - 14,742
     - 3,597
     - 3,058
     - 1,011
     - 686
     - 568
     - 500
     - 469
     - 468
   * - r25a, 64 rows
     - 17,777
     - 5,880
     - 5,251
     - 1,868
     - 1,053
     - 687
     - 607
     - 545
     - 479
   * - r25b, 64 rows
     - 15,954
     - 4,176
     - 4,140
     - 975
     - 572
     - 542
     - 486
     - 446
     - 434

After nine rounds of r25a, 260 of the 479 violations lay in x = 70 to 80 um,
y = 80 to 90 um, the west corner of lane 2's mouth, and 82 in x = 150 to 160
um, the east corner of lane 1's (``scripts/route_violations.py`` on the
router's list).

The top's balanced tree
-----------------------

On the committed top, the tree repair's critical Vt swap turned 23 buffers
of the balanced tree to SLVT, those ahead of the reference register of the
input delays and ahead of the head's clock gate. The head registers then
clocked about 80 ps before the rest, and at global route, where the
constraints are read again and the reference is a register of the ungated
tree, the address paths into ``head_code`` missed by 200.7 ps. The balanced
tree's buffers are now kept from later repair (e3e8f29, probe tb1):

.. literalinclude:: excerpts/r25_top_tree_keep.txt
   :language: text

The cells of the committed top at global route, by the prefix that each
tool gives its cells: 21,917 long-wire repeaters (``wire``), 4,568 slice
output buffers, 1,814 hold buffers, 1,299 slew buffers, 1,175 port buffers,
991 tree cells, 136 timing buffers, 10,225 synthesised gates and 7,426
other named cells (registers among them), with 3,860 taps and fillers. The ``slice_output_`` prefix (4,568 cells)
was not traced to the command that makes it.

The top's spine overflow
------------------------

On probe tb1's database the first route's 1,174 overflows were all
horizontal and almost all in the spine, about 600 at x = 580 to 700 um and
400 at x = 200 to 360 um. The east cluster is where the refill's east
register stood: 188 of its 265 registers at x = 547 to 686 um beside the
refill's middle bank, although its data comes from the fabric pins on the
east edge. Across x = 620 um, M2, M4 and M6 were close to full in the spine,
while over the slices M6 carried 1 to 40 wires per 10 um, so the router's
25% reserve on M6 only took room from the spine. With 10% in reserve on M6
the first route overflowed 202 times, and with the east register held
beside its pins during global placement as well, 162 times (M2 36, M4 76,
M6 50), probe tb2, committed in e0d5c7e:

.. list-table::
   :header-rows: 1

   * - top at global route, r24 slice views
     - committed (e2010f9)
     - tb1, tree kept
     - tb2, M6 reserve and east register
   * - first overflow
     - 1,223
     - 1,174
     - 162
   * - setup WNS at SS
     - -200.7 ps
     - -160.8 ps
     - -197.1 ps
   * - setup TNS at SS
     - -21.6 ns
     - -11.0 ns
     - -4.75 ns
   * - hold at FF
     - +4.1 ps
     - -4.8 ps
     - -3.1 ps
   * - cells
     - 49,033
     - 48,951
     - 49,675

The worst paths of tb2 are the clock gating checks of the request queue's
entry gates on ``cl_req_valid`` (-197.1 ps at ``_17723_``), whose clock pins
stand about 215 ps before the input reference. Why they came back on the
new placement was not read. No top of the present outline was routed.

The slice of d6fcd58 through sign-off (r25b)
--------------------------------------------

The slice of the committed flow (RTL of d6fcd58, flow of 6d2b10f, the same
slice stages as e3e8f29) ran from synthesis to its views in one pass. After
the tree setup was -9.8 ps at SS, and at global route -22.2 ps with no
overflow in either route and no pin over a limit; hold at FF read -41.4 ps
there. The detailed route counted

::

   15,954 4,176 4,140 975 572 542 486 446 434 368 314 205 160 155 154 149 149

and the ECO, with the fences locked in its legalisation for the first time,
changed 211 nets instead of r24's 1,033, and its route ended at 158:

.. literalinclude:: excerpts/r25b_eco.txt
   :language: text

Hold at FF did not close. Its 186 endpoints after the ECO are the input
registers of ``cl_req_data`` and ``fb_rsp_data`` (the request queue's and the
fabric request's entry registers). Their gated branches arrive up to 45 ps
after the mean clock arrival at FF, while the input delays count from the
mean with a minimum of 0, and the hold repair stopped (RSZ-0064) where more
delay would break the same paths' input budgets at SS.

The whole sign-off of r25b (``build/so_r25b``, then ``build/so_r25brec``
with ``--record`` and the pending rows renewed):

.. literalinclude:: excerpts/r25b_slice_signoff.txt
   :language: text

Against r24, DRC and the port-register skew now pass, routing fell from 905
to 158 in sign-off's list, LVS from 28 to 12 shorts, slew from 51 to 2 pins
and setup from -59.3 to -18.6 ps. Hold at FF (-9.7 ps, 193 endpoints) and
IR drop are new misses. The drop, 0.993% on VDD against 0.5% (0.441% in
r24), peaks at ``delaybuf_17_clk`` in the middle channel: 83 clock buffers
of the gated subtrees of columns 3 and 4 stand in a 22 by 25 um area there.
Why the tree put them there in this run, and what the grid offers in those
channels, was not read. The routed slice, M2 to M5:

.. image:: ../doc/pictures/llc_slice_route_r25b.png
   :width: 700

Gathering the response terms by lane (r26)
------------------------------------------

After nine rounds of r25a, lane 2's fence had 421 outputs with loads west
of it (OAI22 and AND2 gates of the response AND-OR), since each term paired
a first-beat bit of lane 0 with a second-beat bit of lane 2. Probe r26
gathered each bit's terms by beat, and so by lane, and also stood the
clock gate copies and region roots of the column regions at the columns'
tops, since a gate copy in column 3 took 76 ps at FF from a leaf in column 4
24 um away (hold -41.4 ps at global route in r25b). At global route r26 read
setup -17.3 ps and hold -39.9 ps at FF. Its detailed route counted

::

   17,825 4,891 4,855 1,456 781 537 441 354 350 215 124 81 80 80 29 29 28

and its ECO's route ended at 26. Its sign-off (``build/so_r26``) failed on
function, though: six gate copies in column 3 had no clock
(``_38550__column_3.CLK`` undriven from the tree stage on), so the structure,
constrained, equivalence, rtl and gate-level checks failed. Hold at FF was
not helped either, since an unmoved gate in column 3 then took the long
leaf. The column roots are not committed, and why the tree builder left
those copies unconnected was not found. The gathering by lane is committed
(233fc2c) in a form that Icarus accepts, proven equal to the queue of
d6fcd58 by a yosys equivalence probe (which fails when a term is dropped);
that text synthesises to 22,878 cells against r26's 23,519, and run r27
takes the committed flow on it.

The committed slice at 7ae3055 (r27)
------------------------------------

Run r27 took the committed flow from synthesis on the RTL of 233fc2c (the
gathering by lane without the column roots) to sign-off. Its tree now read
hold -4.9 ps at FF at global route (-41.4 ps in r25b), and the ECO changed
19 nets. The route left 178 violations after 17 rounds, more than r25b's
149, so the gathering by lane alone did not give r26's 28; the column roots
of r26 (or its unclocked copies) must account for most of that gain:

.. literalinclude:: excerpts/r27_eco.txt
   :language: text

Its whole sign-off (``build/so_r27``, then ``build/so_r27rec`` with
``--record`` and the pending rows renewed):

.. literalinclude:: excerpts/r27_slice_signoff.txt
   :language: text

Against r25b, IR drop passes again (the cluster of clock buffers in the
middle channel is gone), hold at FF fell to -3.2 ps on 8 endpoints, and
sign-off's routing list to 135 (47 shorts), while DRC shows 4 markers at
the mouths of lanes 0 and 2, LVS 20 shorts, setup -21.0 ps
(``head_pointer`` into the data pipe's ``data_row``) and slew 15 pins. The
routed slice, M2 to M5:

.. image:: ../doc/pictures/llc_slice_route_r27.png
   :width: 700

What was not run
----------------

No top was routed, and the top's gating checks were only read. Flat timing
and the clock skew check across the levels were not run. The slice's hold
and IR misses were not worked on beyond reading the paths.
