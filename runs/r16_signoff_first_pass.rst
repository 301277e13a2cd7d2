r16: first whole sign-off runs
==============================

Slice
-----

``signoff run signoff/llc_slice.toml`` ran whole on the routed slice of r13
(``build/llc_slice/final.odb`` and ``final.gds`` of 07:48 UTC, flow at
0b50d0b with the global route of b071147, constraints and RTL unchanged
since r12). It took 22 minutes. The
verdict is ``SIGNOFF FAIL``: 21 checks pass, and routing, drc, lvs, slack,
clocks and electrical fail. The record check could not compare, since
``runs/signoff.csv`` had no row yet
(``build/signoff/llc_slice/report.json``):

.. literalinclude:: excerpts/r16_slice_signoff.txt
   :language: text

Every logic check passes on the routed netlist: size, structure, design,
bench, coverage, crossings, equivalence, RTL comparison, gate simulation and
mutants, and so do placement, the power grid, the parasitics, the power
(37.3 mW on the workload, 28.4 mW of it in the SRAMs) and static IR drop
(0.52%, 3.65 mV).

The misses all come from the unfinished routing of r13:

- Routing: 4,830 violations and 1,487 shorts, drc 361 markers beyond a
  stock block's, LVS 128 shorts between nets. They lie in the strip round
  the tag SRAM stacks.
- Setup -251.7 ps at SS over 1,838 endpoints (-131.5 ns). The worst path
  runs from ``u_response_queue.fill_answer_release_entry[0]`` to
  ``cl_rsp_data[191]`` of the response queue through a gate whose output
  wire came out far longer at the second global route than the repair had
  seen. Hold -18.8 ps at FF on 37 endpoints.
- 439 pins over the 320 ps slew limit at SS, and 34 clock pins over the
  kit's 60 ps clock slew at TT, worst 210 ps at
  ``u_eviction_buffer.data[73]``.
- Two of 2,023 port registers are 61.5 ps from the mean clock arrival at SS,
  against the bound of 47.2 ps (5% of the period). The worst is
  ``u_data_pipe.line_register[1075]``, the last flop of scan chain 0, which
  drives ``scan_out[0]``.

Each miss stands in ``signoff/pending`` with its figure.

The slice's utilisation on the routed database is 57.6% (sign-off's
``utilisation_pct``), with 31,749 placed cells (sign-off's count, without
taps and fillers), against the specification's 56%.
