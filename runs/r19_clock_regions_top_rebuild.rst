r19: clock gates by region, slice sign-off twice, top rebuilt on the new views
==============================================================================

This pass first ran the slice's whole sign-off on the routed slice of r18,
which had not been judged. Its worst clock and hold misses came from one
cause, which was fixed in the tree stage, and the slice was built again from
its placed database. The top was built again from synthesis on the routed
views of r18, whose LEF is the same as the new slice's. Two routing probes
on the slice's channel mouths were run beside these builds and were not
adopted.

The new slice was built in ``build/v19/llc_slice`` with the scripts of
67f8597 (a copy in ``build/v19/scripts``), from the placed database of r18.
``build/llc_slice`` still holds the r18 slice. The top was built in
``build/llc_top`` with the scripts of 69b26f2.

Sign-off of the r18 slice
-------------------------

``signoff run signoff/llc_slice.toml`` on the r18 slice ended OPEN with
routing, drc, lvs, slack, clocks and electrical open. On sign-off's extracted
parasitics the request queue's registers were clocked late: 535 of 2,024 port
registers lay more than 47.2 ps from the mean arrival, the worst
(``u_request_queue.entry_data[111]``) 142.3 ps after it. The same late
clocks made hold fail at the queue's scan inputs, -132.3 ps at SS and
-125.0 ps at FF on 1,146 endpoints.

The late leaf drives ten sinks. Two of them stand west of the tag stack of
ways 0 to 3 and eight in the tag channel east of it, near the top of the
strip. Only M5 crosses a stack, so the leaf's wire went round the stack's
foot, and the leaf buffer took 97.9 ps, with 44 ps more of wire to the sink:

.. literalinclude:: excerpts/r19_slice_leaf_across_stack.txt
   :language: text

Clock gates copied by region
----------------------------

The tree stage already copied the line registers' clock gates once for each
lane channel. It now does the same for every gate of the slice, with these
regions: the four lane channels, the strip above each SRAM pair, and the tag
channel between the stacks (67f8597). Each copy stands at the centre of its
registers, so that no subtree crosses an SRAM or a tag stack. The stage
made 62 copies. The same commit keeps the copying to the slice, since the
top's tree stage had stopped on it (the top has no SRAMs).

.. list-table::
   :header-rows: 1

   * - figure
     - r18 slice
     - r19 slice
   * - setup after the tree, SS (WNS, TNS)
     - -4.2 ps, -0.03 ns
     - -21.6 ps, -0.14 ns
   * - hold after the tree, FF
     - -5.6 ps
     - -2.5 ps
   * - first global-route overflow
     - 295
     - 218
   * - setup at global route, SS (WNS, TNS)
     - -173.5 ps, -34.2 ns
     - -129.7 ps, -42.6 ns
   * - hold at global route, FF
     - -128.0 ps
     - -11.5 ps
   * - router violations after rounds 0 to 3
     - 24,416 / 10,405 / 11,215 / 5,947
     - 23,107 / 9,420 / 9,662 / 5,141
   * - sign-off setup, SS
     - -229.4 ps (1,545 endpoints)
     - -182.5 ps (1,744 endpoints)
   * - sign-off hold, SS / FF
     - -132.3 ps / -125.0 ps (1,146 endpoints)
     - met / -16.9 ps (3 endpoints)
   * - sign-off port-register skew, SS
     - 142.3 ps, 535 registers over
     - 85.6 ps, 11 registers over
   * - sign-off clock pin slew, TT
     - 167.7 ps on 72 pins
     - 140.1 ps on 2 pins
   * - sign-off slew, SS
     - 576 pins, worst 566 ps
     - 456 pins, worst 543 ps
   * - LVS shorts
     - 217
     - 191

The hold repair at global route no longer loops, so the stage took 24
minutes instead of 73. Setup at the worst endpoint is now on the path from
``u_config.way_enable`` into the eviction buffer. The lines of both
sign-off runs:

.. literalinclude:: excerpts/r19_slice_signoff.txt
   :language: text

The violations left by the router lie as before at the mouths of lane
channels 1 and 2, half of them at channel 2 (x = 140 to 160 um):

.. literalinclude:: excerpts/r19_slice_detail_route_map.txt
   :language: text

Channel-mouth probes
--------------------

The mouths of channels 1 and 2 open under the tag stacks, which block M2
and M4 in the upper 24 um of the strip, so every horizontal wire to or from
those channels shares the 17 um between the data SRAMs' north ends and the
stacks' foot. Channels 0 and 3 are placed about as densely (77 to 84% in
their top rows) and hold a tenth as many violations. Three probes were run,
each with global route without repair and one round of detailed route on
four threads, against the same steps on the r18 tree:

.. list-table::
   :header-rows: 1

   * - probe
     - first global-route overflow
     - violations after round 0
   * - unchanged flow
     - 295
     - 23,537
   * - 45% reserve on M2 to M5 over both mouths (``set_global_routing_region_adjustment``)
     - 24,303
     - not run
   * - M2 reserve 35% instead of 10%
     - 1,795
     - 21,971
   * - tag channel 12 um instead of 20 um (new floorplan, with the r19 tree)
     - 450
     - 21,666
   * - line registers 20 rows lower in their channels (new placement, with the r19 tree)
     - 195
     - 21,348

With the region adjustment the router reported ten times the capacity on
every layer and a global adjustment of 0%. The cause was not read, and the
probe's detailed route was stopped. The M2 reserve and the narrower tag channel
lowered round 0 by 7 and 8% at several times the overflow, and the lower
line registers by 9% at less overflow. In the 20 um bin at the mouth of
channel 2 (x = 140 um, y = 80 um) the unchanged flow had 3,268 violations
after round 0, the M2 reserve 2,521, the narrower tag channel 1,927 (while
the bin of the tag channel, x = 100 um, y = 100 um, rose from 697 to
1,265), and the lower line registers 3,432. None was adopted. Every lane
channel takes about 650 nets through its mouth (counted on the r19 global
route), so the two middle channels differ from the outer ones only in the
strip above them. They need a larger change, for instance
fewer wires through the mouths or more strip above them.

Top on the r18 views
--------------------

The top was built again from synthesis on the routed views of r18 (the same
LEF as r19). Its tree stage stopped at first on the clock-gate copying,
which has no SRAMs to read at the top, and ran once that was fixed.
Global placement took 17 minutes. After the tree, setup was -284.4 ps
at SS (r15 top: -206.1 ps). The worst paths run from
``u_request_queue.slice_data`` to ``u_slice_3`` through 17 repeaters, about
750 ps of wire. At global route setup fell to -530.4 ps, and the stage took 96 minutes,
most of them in about 780 iterations of hold repair, which took the worst
hold endpoint (``u_fabric_request.middle_fields``) from -84.4 ps to -26.6 ps. M2 and M4 carry 69% and 60% of
their capacity, and M7 0.4%:

.. literalinclude:: excerpts/r19_top_global_route.txt
   :language: text

The routed r19 slice (``flow/scripts/route_picture.py`` on
``build/v19/llc_slice/final.gds``, M2 blue, M3 green, M4 red, M5 yellow):

.. image:: ../doc/pictures/llc_slice_route_r19.png
   :width: 600

Two rounds of detailed route took the top from 19,230 violations after
round 0 to 4,180 (r15: 16,692 after one round), about 1 h 50 min on ten
threads. What is left lies at both ends of the spine and near its middle:

.. literalinclude:: excerpts/r19_top_detail_route_map.txt
   :language: text

.. image:: ../doc/pictures/llc_top_route_r19.png
   :width: 700

The top's supply bumps were written again from its new grid (the top is
954.7 um wide, against 992.1 um in r15).

Top sign-off and flat timing
----------------------------

The top was judged beside the r19 slice (``-D slice=build/v19/llc_slice``),
in three ``--only`` parts run side by side, since the drc and routing
checks of r18 had needed more memory than the rest together: every check
but drc, routing and lvs (``build/so_top_r19/a``), routing and lvs
(``build/so_top_r19/rl``), and drc (``build/so_top_r19/drc``). The drc part
was stopped after 25 minutes while it was still cutting windows. It runs the
deck on a fifth of the die's 10 um windows, about 595 here, and the run on
the r15 top had run them at about 1.5 a minute, so a whole check would have
taken about seven hours.

The first part passed lock, size, design, structure, equivalence, coverage,
bench, gate-level simulation, crossings, mutants, placement, power,
parasitics, corners, grid, exceptions, constraints and sdc. Its macros check
failed only on the pending row of the post-tree LEF, which this top no
longer needs, and the row was removed. Open:

- slack: setup -507.2 ps at SS from ``u_request_queue.slice_data`` to
  ``u_slice_7/cl_req_data`` (3,092 of 10,428 endpoints, -594.5 ns), output
  setup on ``cl_rsp_data`` -132.2 ps, hold -55.7 ps at FF on 408 endpoints
  from ``u_slice_2/fb_req_data`` into ``u_fabric_request.middle_fields``;
- electrical: 320 pins over the top's 150 ps slew limit at SS, the worst at
  the inputs of clock buffers (428 ps);
- clocks: 55 port registers up to 161.6 ps from the mean, and clock pin
  slew 145.2 ps at TT on 31 pins;
- lvs: 378 shorts (second part);
- routing: 4,059 violations in sign-off's list, 742 of them shorts, and no
  open net (second part).

Its power (29.6 mW) and static IR drop (0.713%) leave out the slices: the
levels check failed with no run of the slice's own at the place it looks,
and without that run the slices' power is not counted. The configuration
now names the slice's report (``slice_report``), and power, ir and levels
were run again as a fourth part (``build/so_top_r19/p``). Its power check
passed with each slice counted at the 38.08 mW of the slice's own run, which
with the top's 29.6 mW makes about 334 mW for the cache; its ir check was
still running when this record was written. The figures that
the first part wrote to ``runs/signoff.csv`` for the top are therefore
without the slices' power.

Flat timing of the pair (``make check-flat-timing check-clock-skew`` on both
sign-off runs' netlists and parasitics, ``build/checks/flat_r19``) gave setup
-526.0 ps at SS and hold -150.7 ps at SS and -108.8 ps at FF, with 29 slice
ports missing. Every slice's registers are clocked 199 to 272 ps before the
top's at SS. The top's tree was balanced on the r18 slice's views, and the
r19 slice's port registers are clocked 65 ps earlier on average than the
r18 slice's (326.1 ps against 390.6 ps at SS in their sign-off runs), which
explains only part of it. The rest was not read in this pass.

Not done
--------

- The top's drc check, which needs a session of its own from the start.
- The mouths of lane channels 1 and 2 (above).
- The top's long paths to the far slices. At global route M7 carried 0.4% of
  its capacity, while M2 and M4 carried 69% and 60%.
- The top's tree against the slices' insertion delay, and the top's hold.
