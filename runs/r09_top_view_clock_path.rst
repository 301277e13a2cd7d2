r09: the top's placed slack on slice outputs was not real
=========================================================

The top placed at commit 3a52abe with +2.1 ps of setup slack, while flat
timing of the placed slice with a placed top, on parasitics estimated from
placement and with ideal clocks, gave -440.3 ps on a path from slice 3 into
the response scheduler. Timing the same top database alone, on the same
parasitics, settled which was right:

.. list-table::
   :header-rows: 1

   * - session (func, SS, ideal clocks, top database of 22:58 at 71cebf7)
     - WNS (ps)
     - arrival at ``u_slice_3/cl_rsp_req``
   * - top with the placed slice's Liberty view as written
     - +2.3
     - -1,327.4 ps
   * - top with the same view, its clock tree paths set to 0
     - -456.6
     - +194.3 ps
   * - flat, both netlists
     - -440.3
     - about 156 ps

The placed slice's views were written with its clock net still unbuffered, and
they carry that net as ``max_clock_tree_path`` on ``clk`` (1,521.75 ps at SS,
726.8 ps at FF), beside clock-to-output arcs timed with an ideal clock. With an
ideal clock at the top, the timer subtracts the tree path from every
clock-to-output arc, so every slice output reached the top about 1.3 ns early.
Every figure on slice outputs since r05 rests on such views, r07's -86.4 ps
included. The views of a slice with its clock tree (runs after this one)
carry the real tree, 338 ps at SS, and the top is timed with its own clock
propagated.

With the tree paths at zero the top's worst paths all start at slice outputs
that feed one-cycle logic at the middle of the spine: the response requests
and lengths into the response scheduler, the fabric requests into the fabric
scheduler, and the request credits into the request queue. On the flat path
above, the request from slice 3 crosses about 375 um through 25 ``BUFx3`` in a
row, each driving about 4 fF, 30 ps each. Repair inserted 24,983 buffers on
4,101 nets for the 150 ps slew limit. A chain of strong repeaters every
80-100 um would take roughly a quarter of that, so the buffering, more than the
distance, is what the top has to fix. Figures are from
``build/checks/flat/estimate/run/func_slow.summary`` and the top's own reports.
