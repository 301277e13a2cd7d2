r14: top with its port registers at the middle of the spine (failed)
=====================================================================

After the top's tree in r11 the worst path ran from
``u_request_queue.slice_data[199]`` to ``u_slice_3/cl_req_data[199]`` and
missed by 201 ps. A scratch session on that database showed why: the
placer had put the request queue's slice registers beside the cluster port
(x = 9 to 64 um, median 33 um), so the path crossed 900 um of spine to the far
end slice in one cycle, 816 ps of it in wires and repeaters. The refill's
slice registers stood at the fabric port in the same way (median 968 um).
Only the merges' middle registers and the schedulers were at the middle.

2b42a43 drew both banks to the middle with the merges' registers, each bank
spread over 60 um either side of the middle, so that 1,136 registers stood in
a 120 um stretch of the 50 um spine. The top was synthesised, placed and
given its tree again on the post-tree slice views of r11. After the tree
setup read -351 ps at SS (the worst endpoint a clock gate's enable,
``_17408_/ENA``, whose registers had moved away from its enable logic), and
the global route with five rounds ended with 21,170 overflows, all on the
horizontal layers (``build/llc_top/5_1_global_route.congestion.rpt`` of that
run):

.. literalinclude:: excerpts/r14_top_middle_banks_congestion.txt
   :language: text

With the placer's own choice (the same netlist and views, 21aa483) the same
route ended with 62 overflows (runs r15). The move was reverted, so that the
first full pass has a top that routes, and the long paths from the port ends
stay open. Holding the registers at the middle needs either a wider spine in
the middle or a wider spread along it; neither has been tried.
