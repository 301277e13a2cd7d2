r28: column clock roots again, the ECO on routed parasitics, and the top on the present outline
=============================================================================================

The build folder of runs r25 survived with the r27 slice. Slice runs used
the Makefile's threads (six for the stages, ten for the detailed route);
the top probes tc1 and tc2 ran in a worktree of their own with the same
counts, and the ECO probe ran by hand with four threads. Several runs
shared the machine, so their times are not comparable.

Column clock roots, legalised (r28)
-----------------------------------

Probe r26 had stood the clock gate copies and root buffers of the column
regions at the columns' tops and routed to 28 violations, but six of its
copies in column 3 had no net on their clock pins from the tree stage on.
In its tree database the six stood at one x (90.18 um) one row apart,
beside a seventh copy of the same column that was clocked: the copies of
several gates in one column had been given one place (the column's top at
their registers' mean x), and the tree builder connected only one of them. Run r28
legalised the gates, copies and root buffers before the tree, so that no two
sinks shared a place, and also moved the gates whose registers lie within
one column to its top. Every clock pin was then driven (6,368 of 6,368).
Against r27 it read:

.. list-table::
   :header-rows: 1

   * - figure
     - r27
     - r28
   * - setup at SS after the tree / at global route (ps)
     - not kept / -7.0
     - -4.5 / -31.4
   * - TNS at SS at global route (ns)
     - -0.11
     - -1.74
   * - hold at FF at global route (ps)
     - -4.9
     - -7.3
   * - global route overflow (first, second)
     - 2, 0
     - 0, 0
   * - router's count after rounds 0 to 9
     - 15,632 4,568 4,638 1,719 1,223 1,013 781 632 611 593
     - 15,517 4,536 4,515 1,505 1,328 1,166 996 892 836 753

The worst paths at global route were the clock gating checks of the gates
moved to the column tops (``_37312_``, -31.4 ps from the tag compare): a
gate at the top of its column is further from its registers, so the tree
gives its clock pin an earlier arrival. After ten rounds 631 of the 753
violations lay at lane 2's mouth (x = 70 to 80 um, y = 80 to 100 um), and
the run was stopped there. Counting the cells in that window at global
route gave 36 clock cells in r27, 40 in r28 and 26 in r26, with about 600
other cells in each, so the window's contents do not explain r26's 28. The
column roots are not taken. The clock sink check is (commit c751b5c): the
ECO stage of each level runs it, and ``make check-clock-sinks`` runs it on
any database:

.. literalinclude:: excerpts/r28_clock_sinks_check.txt
   :language: text

The ECO on the routed parasitics (r27e, r27f)
---------------------------------------------

In r27 the ECO's repair read +0.1 ps at SS, and its routed result -21.0 ps.
Its repair times each net that it changes on estimated wires, and every
other net on the extracted parasitics; repair_design found the one slew
miss (``net817``: 66 loads spread over 70 um from a ``BUFx12f``, 383 ps at
SS on its routed wire through lane 0's mouth) and left it, and
repair_timing -hold left four input registers of ``cl_req_data`` at -2.3 ps
at FF (RSZ-0064), with 37 to 41 ps of setup slack at SS. The ECO now

- splits each net whose loads miss the slew limit on the extracted
  parasitics, with a ``BUFx12f`` at the missing loads' centroid;
- gives each endpoint that keeps under 4 ps of hold at FF after
  repair_timing, with at least 25 ps of setup at SS, an LVT ``BUFx2`` on
  its data pin;
- after its route, swaps threshold voltages only, on the extracted
  parasitics of the routed database (``flow/scripts/eco_vt.tcl``), which
  needs no new routing since the kit's flavours share their layouts.

A probe of the first form on the r27 route (by hand, four threads):

.. literalinclude:: excerpts/r28_eco_probe.txt
   :language: text

It ended at -0.3 ps of hold at FF on ``entry_data[772]``, whose port also
drives ``entry_data[4]``, which the probe had buffered; the margin of 4 ps
covers a port's other loads. Run r27e took that form through the ECO stage,
the views and sign-off (``build/so_r27e``). The ECO read setup +0.1 ps, hold
+3.1 ps at FF and no slew miss, and sign-off passed hold, slew and the
electrical checks, but read setup -2.6 ps at SS on 41 input paths of
``cl_req_data`` and ``fb_rsp_data``. Sign-off counts the port delays from a
register that it picks by the mean clock arrival, and its pick came about
3 ps later than the flow's, so the threshold voltage pass now keeps a
margin of 5 ps, and undoes a swap on a path that then misses hold at FF.
Run r27f is that form (flow of 7649ff0), from the r27 route. Its ECO, run
twice (the first attempt's figures were the same, but it stopped at its
end on a script edited while it ran, and was run again so that its stamp
holds):

.. literalinclude:: excerpts/r28_r27f_eco.txt
   :language: text

and its sign-off (``build/so_r27f``, then ``build/so_r27frec`` with
``--record`` and the pending rows renewed):

.. literalinclude:: excerpts/r28_slice_signoff_r27f.txt
   :language: text

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - r27
     - r27e
     - r27f
   * - setup at SS (ps)
     - -21.0 (81 endpoints)
     - -2.6 (41)
     - +2.1
   * - hold at FF (ps)
     - -3.2 (8 endpoints)
     - +2.2
     - -0.5 (1)
   * - pins over the slew limit
     - 15
     - 0
     - 0
   * - routing (sign-off's list, shorts)
     - 135 (47)
     - 153
     - 153 (56)
   * - LVS shorts
     - 20
     - 22
     - 22
   * - DRC markers beyond a stock block's
     - 4
     - 4
     - 4
   * - checks passed
     - 23
     - 24
     - 24 with the renewed pending rows (``build/so_r27frec``, SIGNOFF OPEN)

Setup and slew now pass at sign-off. The hold miss of -0.5 ps is on one
register of ``cl_req_data``, which the threshold voltage pass read at
+0.4 ps: hold and setup at these input registers sit a few picoseconds
apart, and the reference register that sign-off picks differs from the
flow's by about that much. The ECO's route left 153 violations after its
eight rounds against r27's 135, since its 81 hold buffers and one slew
split changed 130 nets, 47 of whose wires were destroyed. They lie where
r27's lay: 52 at lane 2's mouth (x = 70 to 80 um, y = 80 to 90 um), 43 at
lane 0's and 33 at lane 3's. The routed slice, M2 to M5:

.. image:: ../doc/pictures/llc_slice_route_r27f.png
   :width: 700

The top on the present outline (tc1, tc2, tc3)
----------------------------------------------

Probe tc1 took the flow of 03b882a for the top on the r27 slice's views.
After the tree its worst paths were the clock gating checks of the
request queue's entry gates, enabled from ``cl_req_valid`` (-125.0 ps, TNS
-3.67 ns): the port lies on the west edge, the entries at x = 190 to
290 um, and each gate's clock pin about 180 ps before its registers'. At
global route the worst path went from ``cl_req_addr`` into the head's
``head_code`` registers, clocked through their gate about 110 ps before the
input delays' reference register (-156.6 ps, TNS -4.48 ns, 92 first-route
overflows).

Probe tc2 left the registers whose enables lie in ``cl_req_valid``'s
combinational cone ungated in synthesis (950 registers, four gates fewer).
The gating checks went, but the enable then reached about 950 multiplexer
selects: after the tree setup read -136.6 ps with TNS -20.6 ns, and the
repair at global route stood at -172.0 ps on 1,054 endpoints when the
probe was stopped. It is not taken. A second alignment of the top's
register clocks at global route, on the router's parasitics, stopped in
``insert_buffer`` (signal 8 in the detailed placer's ``pointOffMacro``,
once the tree's buffers were freed for it; with them kept, RSZ-3017); it was
not pursued.

Run tc3 is the committed flow at c751b5c on the r27e slice's views, the
first top of the present slice outline taken to detailed routing:

.. literalinclude:: excerpts/r28_top_global_route.txt
   :language: text

Its detailed route converged to no violation after 6 rounds. The ECO read
the extracted routing and repaired on estimated wires for the nets that it
changed:

.. literalinclude:: excerpts/r28_top_route_eco.txt
   :language: text

On the extracted routing the top missed setup by 182.6 ps at SS (TNS
-13.4 ns) against -100.5 ps at global route, hold by 30.6 ps at FF, and
the top's 150 ps slew limit on 362 pins. The ECO split 215 nets for slew,
added 843 cells and changed 1,886 nets (1,043 wires destroyed); its route
went from 12,223 violations to 7 in its eight rounds, and the threshold
voltage pass swapped 330 cells. The routed top after the ECO reads setup
-199.8 ps at SS (TNS -7.26 ns, 137 endpoints), hold +3.8 ps at FF and 181
pins over the slew limit (the ECO's own figures). Its worst path runs from
``cl_req_addr[25]`` into ``head_code[10]``, whose gate ``_17727_`` clocks
it at 846 ps, while the input delays' reference register
(``u_fabric_scheduler.select[5]``, picked by the mean arrival) is clocked at
986 ps. The routed top with its eight r27f slices, M2 to M7:

.. image:: ../doc/pictures/llc_top_route_tc3.png
   :width: 700

The top's sign-off (``build/so_tc3``) was started without its DRC and
function checks under a 45-minute time-out; by the time this record was
written it had passed lock, size, structure, placement, macros, parasitics
and corners, found 3 shorts in LVS (378 on the r19 top), with the slices
traced to their pins only, read setup -201.8 ps at SS (132 endpoints,
-7.35 ns) and output setup -9.7 ps on ``cl_rsp_data``, with hold met at both
corners, and left the electrical checks open; its routing, power and IR
checks had not ended:

.. literalinclude:: excerpts/r28_top_signoff_tc3.txt
   :language: text

The top's flat timing with the
r27f slice was taken on the routed top before its ECO (``make
check-flat-db FLAT_RC=extract``):

.. literalinclude:: excerpts/r28_flat_tc3.txt
   :language: text

Against the r19 pair, the last one timed flat, setup at SS went from
-526.0 to -157.1 ps and hold from -150.7 to -32.2 ps at SS and from -108.8
to -30.6 ps at FF. The slices' register means now lie 50.0 ps before to
14.0 ps after the top's at SS (199 to 272 ps before in r19), against the
check's 30 ps: the clock balance stage's chains (R4-1) bring them within
10.5 ps of their targets at SS and FF on placement parasitics (the stage's log),
and the routed tree moved them by up to 46 ps more. The top's own registers
spread over 214.9 ps at SS. The worst slice ports are ``fb_rsp_data``
(-79.9 ps at ``u_slice_4``), ``cl_req_data`` (-74.4 ps) and
``cl_req_valid`` (-70.7 ps at ``u_slice_3``). These figures come before
the top's ECO, and the budget table was not generated from them.

What was not run
----------------

The top's sign-off ran without its DRC, gate-level, bench, coverage,
mutant, equivalence and RTL checks (the function checks pass in CI on the
same RTL), and its routing, power and IR checks had not ended at the
session's landing, so the top's DRC, routing list and IR on the present
outline were not read. Flat timing after the top's
ECO was not run. The slice's routing was not worked on beyond
reading the violations' places; the hold miss of r27f was left, since
keeping the swap that gives it back would cost the setup of the same input
path. The top's IR drop, its cell count by kind, the R4-2 bands and the
hand-off views of a routed pair were not run.
