r21: probes of the top's clock alignment and slice feed straps
==============================================================

Two changes for the top were written in this pass and tried on the r19 top
in ``build/h4``, a folder that was lost with the machine before this record
was written. Only the excerpts below were kept, so the probes' conditions
beyond what they print were not recorded. No top has been built through
routing with either change.

Clock alignment (design review R4-1)
--------------------------------------------------

``flow/llc_top/clock_alignment.tcl`` first brings the top's own registers
together: every subtree whose registers all come early gets a chain of delay
buffers at its input, sized from the buffer delay measured in the pass
before. It then aims each slice clock pin at the mean of the top registers
that exchange data with the slices, taking the slice's figure from the mean
register latency of the routed slice (``flow/llc_top/slice_clock.tcl``), and
sizes each chain from the delay of its own buffers. On the probe's placement
parasitics the top's registers came within 941.9 to 1,099.5 ps at SS (head
bank 946.0 to 965.5 ps), and every slice's registers within 9.8 ps of the
top's partners at SS and 18.5 ps at FF:

.. literalinclude:: excerpts/r21_top_clock_balance.txt
   :language: text

These figures rest on placement parasitics and the r19 slice's view. The
check that decides (``make check-clock-skew`` on a routed pair) has not run
on a top built this way.

Slice feed straps
--------------------------------

Sign-off feeds each slice's current at the middle of its M5 supply pins,
which lay 2.3 to 3.1 um of narrow M5 away from the nearest M6 strap of the
top's grid. ``flow/scripts/pdn_top.tcl`` now adds a wide M6 pair along the
middle of each slice's supply pins, one strap of each net, with vias at every
pin. Sign-off's ir check on the r19 top with these straps added passed at
1.883% on VSS against the 2.0% share (2.373% before):

.. literalinclude:: excerpts/r21_top_ir_probe.txt
   :language: text

The four slices of row 0 (R0) gained about 7 mV each, and the four of row 1
(MX) nothing at all, so the mirrored slices' straps did not take current. Why
was not read. The worst point is now in row 1 (13.2 mV at ``u_slice_7``).

Request queue bands (design review R4-2)
----------------------------------------

``flow/llc_top/middle_anchors.tcl`` now finds the head bank's band from the
pins, so that every head register lies within about 520 um of its cluster
pin and 530 um of the farthest slice pin, and orders the registers by where
their slice pins lie along the slice edge. In the same probe the request
queue's entries, left free, stayed partly beside the cluster port, and the
read pointer's select crossed about 450 um of spine and back in one cycle
(-317.8 ps after repair; the report was not kept). The entries are now held
in a band west of the head's, in the order of the head registers that they
feed. No top has been routed with these bands.
