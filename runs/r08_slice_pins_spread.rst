r08: slice pins spread over the spine edge
==========================================

In r04 all 1,146 slice pins stood two tracks apart in the middle 110 um of the
244 um spine edge. The slice's global route overflowed in the strip below
them, and the top had to bring the end slices' buses into a narrow window of
the spine. At commit 8476cf1 the data pins stand four tracks apart, each half
of a beat above the two SRAM lanes that it serves, and the control pins stay
two tracks apart in the middle. The row now spans 208 um.

The first run with the new pins stopped in global placement:

.. code-block:: text

   [INFO GPL-1014] Final placement area: 5119.71 (+2.63%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

The placer's overflow fell to about 0.33 and then jumped to 0.98 while the
wire length rose by a quarter. Trials with a lower density and with routability
and timing driving turned off diverged in the same way once the overflow fell
below about 0.21, with the cells scattered and the wire length three to
fifteen times larger. Global placement of the slice now stops at an overflow
of 0.25 and leaves the rest to legalisation, which took the cells over well.

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (pins packed)
     - r08 (pins spread)
   * - setup WNS (ps)
     - +11.9
     - +3.7
   * - setup TNS (ns)
     - 0.0
     - 0.0
   * - hold WNS (ps, ideal clock)
     - -10.0
     - -9.7
   * - global route overflow
     - 6,575
     - 5,053 (M2 4,147, M4 743, M3 160)
   * - cells
     - 24,980
     - 24,275
   * - utilisation
     - 55.1%
     - 55.0%

The worst path is still the tag compare from the tag SRAM's ``rd_out`` into
the replacement state (859 ps arrival). The overflow is lower but not gone,
so the slice's routing stages start from this placement with the congestion
still to be cleared (runs after r08).
