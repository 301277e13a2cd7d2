r15: the top's first routed pass
================================

The top was synthesised, placed and given its tree on the post-tree slice
views of r11 (the views of 00:09 UTC on 20 December), with its registers
where the placer put them (4cf0b4a), and then routed. The slice's routed
views of r13 were written only after the top's detailed route had started,
so every top stage up to detailed routing used the older views, and the
top's sign-off (runs r17) timed it with the routed ones. The make stamps of
the top's stages therefore no longer match the views, and the next build
makes the top again from synthesis.

Tree and global route
---------------------

.. literalinclude:: excerpts/r15_top_tree_summary.txt
   :language: text

The global route with five rounds ended with 62 overflows
(``build/llc_top/5_1_global_route.congestion.rpt``):

.. literalinclude:: excerpts/r15_top_congestion.txt
   :language: text

Its start of the incremental route stopped with ``GRT-0232`` until both
ends were given ``-allow_congestion`` (4aa43b6). The repair on the route's
parasitics then made timing far worse (``5_1_global_route.summary.txt``):

.. literalinclude:: excerpts/r15_top_global_route_summary.txt
   :language: text

The worst path (-722.2 ps) runs from ``u_refill.slice_data[23]`` along the
refill bus to ``u_slice_4/fb_rsp_data[23]``. The last repeater, a
``BUFx6f``, drives 138 fF at a slew of 2.1 ns and 699 ps of wire delay. The
slew repair had buffered that net, and the timing repair that followed
removed 109 buffers. The top's repair at placement already keeps its
repeaters for this reason; repair at global route now does the same
(09e2b86), which has not been run yet.

Detailed route
--------------

The first detailed route on ten threads took 38 minutes for round 0 and left
16,692 violations, and round 1 had not ended after 35 minutes. The run was
stopped, and the top now stops after round 0 (0af3fdd), since a whole pass
to sign-off was wanted within the working day.
