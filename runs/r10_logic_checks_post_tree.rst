r10: logic checks on the post-tree databases
============================================

Before either level was routed, sign-off's logic and gate-level checks were
run on the databases after the clock tree and its repair, each written as the
``odb`` of a scratch copy of the level's configuration, so that their faults
would show before routing. Neither database is a final layout, so these are
partial runs (``--only``) and nothing here is signed off.

The slice database (``4_3_cts_repair.odb`` of 00:29 UTC, built from the work
tree between 8476cf1 and a20efc7) passed size, crossings, the equivalence of
its netlist with the synthesised one, the comparison with the RTL and the
bench on both netlists. Structure failed on two constant outputs and three
unread inputs, all of them expected: with ``FB_LINES`` = 1 the entry bits of a
fabric request id are zero, and line address bits 8:6 follow from the slice
index and the tag. Both are now listed with their reasons (8eec551), and
structure then passed.

.. literalinclude:: excerpts/r10_slice_logic_checks.txt
   :language: text

The top database (``4_3_cts_repair.odb`` of 01:06 UTC, at 9533984, with the
post-tree slice views) passed size, equivalence, structure and the comparison
with the RTL. Crossings failed on the same constant id bits seen from the top:
the slice's view has no arc for a constant output, so the top takes it for an
asynchronous input. They are listed as a static crossing with that reason, and
crossings then passed.

.. literalinclude:: excerpts/r10_top_logic_checks.txt
   :language: text

The top's bench on its netlist (gatesim) was not run here.
