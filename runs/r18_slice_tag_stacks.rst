r18: slice rebuilt under the frozen budgets, tag stacks moved, clock fixes
==========================================================================

The rebudget of r17 changed the slice SDC, so the slice was built again from
synthesis (the netlist came out the same). Three floorplan and clock changes
went into this build, each judged on the tree and on the first global route
before detailed routing. Synthesis and placement used the flow of deacd8e with
the new floorplan. The build at the end of this record is the one that
sign-off judged.

Tag stacks against the spine edge
---------------------------------

In r13 the tag stacks stood halfway up the strip above the data SRAMs, with
6 um gaps above and below them, and over half of the detailed router's 4,670
violations lay in those gaps and in the mouths of lane channels 1 and 2, which
the stacks overhang. Binned by 10 um, the worst bins held 779, 637 and 547
violations (x = 130, 140 and 100 um; y = 80 and 110 um). The stacks now stand
against the spine edge, where only vertical M5 wires cross them (b466919).
Two builds were placed and globally routed side by side:

.. list-table::
   :header-rows: 1

   * - build
     - outline (core)
     - setup after the tree (SS)
     - first global route overflow
   * - r13: stacks halfway up, width 2 x height
     - 241.3 um x 120.7 um
     - -41.6 ps, -1.6 ns
     - 3,670
   * - stacks against the spine edge, width 2 x height (scratch)
     - 241.3 um x 120.7 um
     - -64.6 ps, -2.2 ns
     - 418
   * - stacks against the spine edge, width 1.85 x height
     - 231.9 um x 125.6 um
     - -84.9 ps, -11.3 ns
     - 445

The stack position, not the outline, took the overflow down. The 1.85 outline
was kept, since it gives the strip 5 um more height at the same area and makes
the top about 37 um narrower; the first global route reads about the same
with either.

.. literalinclude:: excerpts/r18_slice_congestion_stacks_moved.txt
   :language: text

Tag SRAM clocks
---------------

The worst path after the tree ran from a tag SRAM through the compare into
the enable of a synthesis clock gate (-84.9 ps). The tag SRAM gates hung
beside register leaves, so the tag clocks arrived at 374 to 396 ps (median
393 ps) while the synthesis gates' clock pins, ahead of their subtrees,
arrived at 282 ps (median, estimated parasitics of placement). The tag SRAM gates now move up the register tree
until the tag clock is due no later than the gates' median (5e9dfc3). The tag
clocks then arrived at 290 to 296 ps, and setup after the tree went from
-84.9 ps (TNS -11.3 ns) to -24.6 ps (TNS -0.21 ns), with hold at FF at
-2.3 ps.

Line register clock gates
-------------------------

The global route of that build read setup at -232.4 ps before repair, and
hold at FF at -110.6 ps on the scan input of
``u_data_pipe.line_register[23]``. Four synthesis gates each clock about 525
line register bits spread over all four lane channels. M4, the horizontal
clock layer, is blocked over the data SRAMs, so their subtrees cross between
channels round the SRAMs. Each such gate is now copied once for every channel
that it reaches, beside that channel's registers (12 copies). Setup after the
tree went to -4.2 ps (TNS -27 ps), hold at FF -5.6 ps, and the first global
route to 295 overflows:

.. literalinclude:: excerpts/r18_slice_tree_summary.txt
   :language: text

.. literalinclude:: excerpts/r18_slice_congestion_gate_copies.txt
   :language: text

Repair at global route
----------------------

The scratch build with the stacks moved was repaired at global route and then
routed again whole, as in r13. The second route took about 40 minutes and
left 376 overflows, but setup fell to -295.4 ps (TNS -143.5 ns) and hold at
FF to -47.3 ps. The worst path showed why: an ``AO21x1`` drove 34 fF at a
slew of 563 ps and a ``BUFx6f`` drove 124 loads, wires that the second route
had made longer than the repair saw. The slice now routes only the nets that
the repair changed, as the top does.

With the gate copies, the router's estimate still put some clock leaves in
the strip far late at FF. The worst hold path ended at
``u_request_queue.entry_data[127]`` with its capture clock at 378.9 ps at FF,
the last leaf a ``BUFx8`` with 24.6 fF and 78 ps of wire, against 218.1 ps at
the input's reference pin (-126.8 ps). Hold repair at global route ran for 20
to 30 minutes in two builds without moving its worst endpoint (-110.6 ps and
-131.2 ps), and was stopped. Hold repair at global route is now limited to
300 rounds, and what is left is judged on the extracted routing.

Top sign-off of the first routed top
------------------------------------

The whole ``signoff run`` of the routed top of r15 (the top's final database,
GDS and netlist copied to ``build/llc_top_r15``, judged with
``-D top=build/llc_top_r15`` beside the routed slice of r13) passed lock,
size, design, structure, equivalence, RTL comparison, bench, coverage, gate
simulation, grid, mutants, placement and crossings, and left macros open as
listed. It then stopped in the drc check: the kernel killed sign-off when it
held 43 GB of the machine's 48 GB, while it read the deck's markers (7.2 GB of
marker files) from the unfinished routing. A second run of the remaining
checks (``--only``) grew to 22 GB in the routing check and was stopped, so
that the slice's route could go on. A third run left routing, drc and lvs out:

.. code-block:: text

   PASS  power        3 of 3 items passed
   OPEN  electrical   7 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        25 of 30 items passed
   PASS  corners      11 of 11 items passed
   FAIL  clocks       5 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  ir           2 of 2 items passed
   OPEN  levels       0 of 1 items passed
   figures: power_mw=327.62 period_ns=0.943 setup_slack_ns=-0.32933 hold_slack_ns=-0.022611

The clocks check fails on 78 port registers up to 81.0 ps from the mean
arrival (bound 47.2 ps, the worst ``u_response_merge.cl_rsp_last``) and on
clock pin slew of 132 ps at TT on 18 pins. Static IR drop is 2.226% (VSS,
15.6 mV inside ``u_slice_4``), within sign-off's 2.5% but over the top's
2.0% share, so ``make check-ir-split`` fails with the slice's 0.521% of r16
(2.75% together). Each miss, and the checks that could not run, stand in
``signoff/pending``. LVS of the top was not run. An LVS-only run was started
and stopped when memory ran short beside the slice's detailed route.

The routed top's scan chains and the routed slice of r13 passed the scan
shift check (``make check-scan`` on both routed netlists: 51,503 flops in 18
chains, 5,512 shift cycles).

Detailed route
--------------

The global route above went to detailed routing with setup and hold still
far from met, since only a routed database shows whether the moved stacks
route and whether the router's clock estimate holds. A first run with eight
rounds was stopped after round 0, which alone took 20 minutes, and the slice
keeps four rounds. The violations after each round were:

.. list-table::
   :header-rows: 1

   * - round
     - r13 (stacks halfway up)
     - r18 (stacks against the spine edge)
   * - 0
     - 26,403
     - 24,416
   * - 1
     - 8,839
     - 10,405
   * - 2
     - 8,259
     - 11,215
   * - 3
     - 4,670
     - 5,947

Round 0 left most of its violations on M2 (4,971 end-of-line keep-outs and
2,835 shorts), as in r13, so the detailed router's load does not come from
the global route's overflow, and the moved stacks did not lower it. After
round 3 the violations lie in a band just above the data SRAMs' north ends,
at the mouths of lane channels 1 and 2 (x = 60 to 100 um and 140 to 160 um)
and between them, where the SRAMs' address and control pins and their hold
buffers stand (violations binned by 20 um, from
``build/llc_slice/5_2_detail_route.drc.rpt``):

.. literalinclude:: excerpts/r18_slice_detail_route_map.txt
   :language: text

The final database, its GDS and the slice's views were written from this
route. The slice's sign-off was not run on it in this pass, and the top has
not been built on its views.

Not done
--------

- Routing: the channel mouths need room for the SRAM control pins and their
  hold buffers, for instance a placement keep-out along the SRAMs' north pin
  ends or padding there.
- Timing at global route: the request queue's clock leaves in the strip come
  out over 100 ps late on the router's estimate, so hold at the slice's input
  ports and scan inputs fails there (-128.0 ps at FF).
- The slice's whole sign-off, the top's build on the new views, and the
  flat timing of the pair.

.. image:: ../doc/pictures/llc_slice_route_r18.png
   :width: 600

The routed slice of r18, M2 to M5 (``flow/scripts/route_picture.py`` on
``build/llc_slice/final.gds`` at c5f905f), with the tag stacks against the
spine edge.

Timing ECO stage
----------------

``flow/scripts/eco.tcl`` was written and run on a copy of the routed slice of
r13 (scratch, 4 threads, 34 minutes). It is not yet a make stage. The first
trial of r17 lost every router patch because it extracted in the routing
session, and its incremental global route stripped 1,675 more nets; the stage
therefore extracts in a session of its own, repairs hold, then setup by Vt
swaps only, then hold again, clears the wires only of nets whose pins
changed, gives them their old guides and routes one round:

.. literalinclude:: excerpts/r18_slice_eco_summary.txt
   :language: text

Setup went from -251.7 ps to -228.3 ps (TNS -131.7 to -102.0 ns) and hold at
FF from -18.8 ps to -2.8 ps, with 35 hold buffers and 770 Vt swaps, on
OpenROAD's own extraction. The router left 4,761 violations against 4,670
before, 116 of them on the 73 rerouted nets in the crowded rows round the tag
stacks, so the stage misses its aim of leaving routing no worse. Slew repair
is left out, and sign-off was not run on its output.
