r12: first flat timing across both levels
=========================================

The top's netlist was timed with eight copies of the slice's netlist, each
with its own parasitics path, in one ``sta`` session for each mode and corner
(``make check-flat-db``, scripts of 7ea8438). The databases are the
post-tree ones of r11 (slice ``4_3_cts_repair.odb`` of 00:29 UTC, top
``4_3_cts_repair.odb`` of 01:06 UTC), with both clock trees propagated. Neither
level was routed, so the parasitics are estimated from placement for the
signal and clock nets and are not extracted. These are therefore not the
sign-off figures that the budget freeze needs.

.. literalinclude:: excerpts/r12_flat_summaries.txt
   :language: text

Setup at SS misses by 278 ps, all of it on paths that cross the boundary. The
worst slice ports are ``fb_rsp_data`` (u_slice_4, -278 ps), ``cl_req_addr``
(u_slice_7, -246 ps), ``cl_req_valid`` (u_slice_3, -220 ps) and ``rst_n``
(u_slice_7, -200 ps), all inputs, which is the clocking fault of r11: the
top's registers are clocked after the slices' input registers. Hold misses by
2.5 ps at FF in both modes.

The clock check of the same sessions (``make check-clock-skew``) fails. The
top's registers have a mean insertion of 1,023 ps at SS (spread 112.5 ps), the
slices' registers 978 to 1,000 ps, so the slices run 35 to 45 ps early against
a bound of 30 ps, and the worst launch and capture pair across the boundary
(``u_slice_3/u_fabric_request.fb_req_addr[23]`` to
``u_fabric_request.middle_fields[283]``) differs by 119 ps at SS and 84 ps at
FF against a bound of 60 ps. The slices' spread of 392.5 ps includes the SRAM
clocks of r11.

The budget table from this run, every slice port against its worst flat slack
over the eight slices, is kept in ``excerpts/r12_budget_table.rst``. Its
budgets are the first ones (75% of the period for the top at inputs, 70% at
outputs), unchanged. The rebudget was not made from this run, because the
parasitics are estimates and the misses come from the clock trees, which the
budgets cannot mend. It waits for the first flat timing on extracted
parasitics of routed levels.
