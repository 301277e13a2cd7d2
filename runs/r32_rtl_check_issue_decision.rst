r32: the rtl check, the issue decision and the slice's clock
============================================================

The build folder of runs r31 was kept, and the checkout was laid anew. Run
r31 left a routed slice of the repaired RTL that failed sign-off's ``rtl``
check and missed setup by 229.7 ps at SS. This run found why ``rtl``
failed, changed the RTL's two longest structures without changing its
function, and tried three changes of the slice's clock, judged at global
route. Probes ran on four threads each in clones of the checkout; the
release clone ``rel32`` ran ``make signoff`` with the Makefile's thread
counts.

The rtl check
-------------

Sign-off's ``rtl`` check of r31's routed slice (``so_r31``) had listed 606
registers whose next states differ from the RTL, and eight registers of
each design without a partner. The same check on the synthesised and
scan-inserted netlist of the same build (``3_1_scan.odb`` as the final
database, ``--only rtl``) failed the same way in 232 s, so the layout was
not the cause. The registers without a partner were of three kinds:

- registers that Yosys's ``fsm`` step recoded (the walk's ``step`` and the
  predictor's ``pending_way``, found only as ``step[3]``, ``step[4]`` and
  ``pending_way[3]`` to ``[7]`` in the netlist);
- registers without a reset whose next states agree, merged by
  ``opt_merge`` (``u_fabric_request.second_pending`` into
  ``writeback_sent``, and the write entry's ``data_valid[1]`` and
  ``is_write[1]``);
- registers loaded with a constant, dropped (``increment_register[16]``).

From arbitrary start states the merged and dropped registers have no
partner, and every difference came through them. Without the ``fsm`` step
526 registers still differed (150 s). Synthesis now runs the steps of
``synth -flatten -noabc`` written out, with ``-keepdc`` on every ``opt``
step (``flow/scripts/synth.tcl``); on the RTL of a5b8e3a the check passed
on the synthesised netlist (195 s, 7 of 7 items, 1 of 24,512 points on
random cycles). Synthesis area was 15,605 um2 against 15,816 at r31.

.. literalinclude:: excerpts/r32_rtl_check_synthesis.txt
   :language: text

Head selects and the issue decision
-----------------------------------

r31's worst paths at global route ran from the request queue's head pointer
through the head's field multiplexer (six entries) into a clock gate's
enable (-158.5 ps), and from a tag macro through the parity tree and the
compare's miss into the holds, the grants and the data macros' enables
(-135.2 ps). Two RTL changes (a5b8e3a) keep the function:

- the request queue reads its head through registered one-hot selects that
  follow the head pointer: one set for the fields and a pair for each group
  of 32 data bits, kept apart in synthesis;
- the issue stage makes its decision and the free-cycle grants for each of
  the four values of the compare's miss and parity error, and the two
  results choose among the four last, through a kept net.

Yosys's ``equiv_make``, ``equiv_simple -seq 3`` and ``equiv_induct`` proved
each new module equal to that of c94fdb8 (the issue stage in 64 points, the
request queue in 2,365); a copy with read and write swapped and one with the
second beat's select two entries ahead each failed. The slice and top
benches passed at ``FB_LINES`` = 1, and ``make bench-fb-lines`` at 2 and 3.

The slice's clock
-----------------

Three clock changes were probed:

- P1: each clock gate with more than 24 registers copied for groups of
  nearby registers, so that no gate stands over a deep subtree (r31's gates
  were clocked about 160 ps ahead of their registers), on r31's placement;
- the request queue's entry gates left out of the balance, since the entries
  take the request pins straight, and their clocks at the median spread from
  62 ps before the port reference at SS to 29 ps after it at FF (P1 after the
  tree), so that each pin's net took two hold buffers and still missed setup;
- the tag SRAM clocks 40 ps ahead of the gates' median instead of at it.

``rel32`` ran all three on the RTL of a5b8e3a, and probe Y the last two
without the gate split, from ``rel32``'s placement.

.. list-table::
   :header-rows: 1

   * - run
     - after the tree (ps, TNS ns)
     - first route overflow
     - start of repair at global route (ps, endpoints)
     - after setup repair (ps, endpoints, TNS ns)
   * - r31 (a2)
     - -35.2, -0.12
     - 0
     - -276.2
     - -158.5, 1,847, -40.5
   * - P1 (r31's placement, split)
     - -5.8, -0.07
     - 291
     - -361.8, 2,008
     - -209.8, 1,554, -91.2 (-272.9 after hold repair)
   * - rel32 (a5b8e3a, split)
     - -19.5, -0.11
     - 24
     - -340.0, 2,658
     - -200.6, 2,016, -58.5 (-267.2 after hold repair)
   * - Y (a5b8e3a, no split)
     - -12.3, -0.21
     - 0
     - -218.3, 2,617
     - -78.1, 1,610, -28.2

TNS after repair is the resizer's endpoint TNS (its EnTNS column); the
message of fbc4e0c quotes its StTNS column (-42.8 and -100.2 ns at the start
of repair for Y and ``rel32``), whose endpoint figures are -84.5 and -122.6
ns. The split gained after the tree and lost at global route: its 238 gate
copies and their subtrees crowded the strip, and the root's tree grew (in
P1 the first branch of the tree took 108 ps into 39.8 fF at global route).
It was taken back (fbc4e0c). ``rel32``'s hold repair at global route then
stalled at -53 ps on a scan input of the pseudo-LRU table, and left setup at
-267.2 ps; its detailed route was stopped.

.. literalinclude:: excerpts/r32_slice_global_route_probes.txt
   :language: text

Data macro pin registers
------------------------

In both ``rel32`` and Y the worst endpoints were ``u_data_pipe.data_enable``
and ``data_row``: from a tag macro through the parity tree, the compare and
the decision into ``data_enable`` (-267.2 ps after ``rel32``'s repair, two
wires of about 33 fF in it), and from the head's field select through the
prediction into ``data_row`` (-197.4 ps). Their outputs drive only the data
macros' pins and clock gates, with 250 to 330 ps of setup to spare there and
-13 to 16 ps of hold (``rel32`` at global route, placement parasitics). A
chain of ``BUFx4`` ahead of the clock pins of the 11 registers (two enables,
eight row bits, the write) now brings them to 100 ps after the balance
target (fbc4e0c; on ``rel32``'s tree 24 buffers, 428 to 434 ps against a
target of 427 ps).

The release run
---------------

``rel32`` ran ``make signoff`` from e758da9; its synthesis and placement
inputs are the same at fbc4e0c, which it took from the tree stage on
(every stage's stamp holds the content of its inputs). Placed, the slice
had 26,399 cells (7,496 flops, 120 clock gates, 4,363 taps), 57.9% of the
core and 5.6% SLVT, with setup +1.4 ps and hold -6.5 ps on ideal clocks
(``3_place.summary.txt``). After the tree the 11 data macro pin registers
were clocked at 416 to 433 ps (target 418 ps), the tag macros at 201 to 223
ps, and setup was -12.1 ps (TNS -0.12 ns). Global route had no overflow in
either route; setup repair ended at -41.5 ps (1,109 endpoints), and the
hold repair, which stalled at -68.2 ps at FF on the tag pipe's scan inputs
(``parity_ways``) behind one clock leaf, left setup at -89.5 ps (TNS -13.4
ns). The worst setup paths then run from the head's field select through
the prediction into ``data_row`` and into the tag write data, and from the
request pins into the request queue's entries.

.. image:: ../doc/pictures/llc_slice_place_r32.png

The placed slice of ``rel32``: tag macros (orange) over the middle gap with
the tables' fence below them, data macros (brown), cells (blue).

Logic checks on the release run's netlist
-----------------------------------------

Sign-off's logic checks ran on ``rel32``'s global-route database as the
final database: ``rtl`` passed (449 s), and ``equiv``, ``gatesim`` (24 of 24
runs on the synthesised and routed netlists) and ``size`` passed.
``structure`` failed on the allowance of the constant outputs
``fb_req_id[0]`` and ``[1]``, which matched nothing: with ``-keepdc`` their
registers, loaded with zero at ``FB_LINES`` = 1 but without a reset, are
kept. The allowance was taken out (8e6e7b8). On the top's synthesised
netlist of the CI clone ``rtl`` passed as well.

.. literalinclude:: excerpts/r32_logic_checks_global_route.txt
   :language: text

The release run's detailed route
--------------------------------

The detailed route of ``rel32`` began at 07:03 on ten threads. Its rounds
took about twice as long as those of r31's probe a2 (25 to 50 against 14 to
18 minutes), and after three rounds it had 13,172 violations where a2 had
6,972. Of them, 5,385 lay in two bins of 20 by 10 um at the top of the
tables' fence and just above it (x 100 to 120 um, y 70 to 90 um), where a2
had few. After six rounds (09:55) 6,706 were left, 4,195 of them in the bin
at the fence's top, which the rounds no longer reduced; the route was still
running when this record was written, and the present RTL has no routed
slice. The fence is the same in both runs (64% of its 838 um2 filled,
3,257 members), but the placer put more of the tables' registers at its top,
beside the tag channel: between y 70 and 90 um (x 100 to 125 um) stand 196
pseudo-LRU and 76 MRU registers against 135 and 54 in a2, and the cell area
there is 370 um2 of 500 against 311.

.. literalinclude:: excerpts/r32_slice_detail_route.txt
   :language: text

The top on r31's slice
----------------------

While the slice routed, the top was built in r31's clone A on the views of
that run's routed slice (probe a2, whose netlist fails ``rtl``), on four
threads, to see the top's own state on the repaired RTL. After the tree
setup was -174.3 ps at SS (TNS -4.73 ns), and hold met. The first global
route overflowed 163 times (82 at r29), mostly on M4 and M2 in the spine;
repair ended at -161.5 ps (221 endpoints), and hold repair at SS stopped at
-27.1 ps on a request queue entry. The worst paths are the cluster port's
``cl_req_valid`` into the request queue's entry gates and ``cl_req_addr``
into its head, as at r29 (design review R5-5), against -121.8 ps there at
global route. Its detailed route ended clean after eight rounds on four
threads (19,871 violations after the first, none after the last); its ECO
was running when this record was written.

.. literalinclude:: excerpts/r32_top_probe_global_route.txt
   :language: text

What is left
------------

- The tables' fence: the top of the fence and the strip above it must hold
  fewer of the tables' registers, or more room (a lower local density, a
  taller fence, or padding on its members), before the slice can route;
  judged only by a detailed route, which takes two hours or more.
- After hold repair at global route the head's field select still misses
  into ``data_row`` (-89.5 ps); its registers hang on the tag channel's
  region root, clocked about 75 ps after the median at global route, and the
  balance delays only early subtrees.
- Hold at global route stalls on scan inputs of the tag pipe behind one clock
  leaf that the router took the long way (-68.2 ps at FF in ``rel32``, -66.3
  ps in Y).
