r21: slice outline at an aspect of 1.80
=======================================

The aspect-1.70 slice of runs r20 relieved the mouths of lane channels 1 and
2 but left the slice far from twice as wide as high (design review R4-3). We
went back to a die of 231.50 by 128.52 um (aspect 1.801, 29,752 um2, within
the specification's 30,200 um2 goal) and tried three ways of keeping the
mouths clear. Every probe started from the r19 synthesis (RTL e91c6f3) and
ran at 4 threads through global route, in ``build/v22a``, ``v22b`` and
``v22c``. These folders were lost with the machine before this record was
written, so the figures below are those of the excerpt kept at the time.

Probes
------

v22a
   The tag stacks against the spine edge as before, with lane channels of
   21.28 um. The narrower channels gave the stacks less room and the tree
   came out later at the stacks.

v22b
   The two middle data-SRAM pairs stand 12 um apart, and the tag stacks sit
   at the bottom of the strip on those two SRAMs, facing each other across a
   16 um channel above the gap. The tag block (45.3 um) is then no wider than
   the two middle data SRAMs with their gap (45.4 um), so no stack overhangs
   a lane channel's mouth, and the strip above the stacks is free across the
   whole width.

v22c
   v22a with a band of port registers held under the pins (a first try at
   holding the port registers under their pins). It crowded the strip, gave the first global route
   overflow again and lost 60 ps against v22a, so the band was taken out.

.. list-table::
   :header-rows: 1

   * - probe
     - setup after the tree (ps)
     - setup at global route (ps, TNS ns)
     - hold at global route, SS / FF (ps)
     - first overflow
     - wirelength (um)
   * - v22a
     - -20.3
     - -161.0 (-7.31)
     - -32.3 / -25.3
     - 0
     - 417,721
   * - v22b
     - -6.8
     - -83.7 (-3.94)
     - -6.7 / -23.3
     - 0
     - 408,559
   * - v22c
     - -17.6
     - -220.8 (-47.26)
     - 16.2 / -25.1
     - 54
     - 462,035

For comparison, the aspect-1.70 probe of runs r20 read -93.5 ps at global
route and the r19 slice -129.7 ps. The v22b outline was committed
(13bc27e). The placed utilisation of every probe was 55.3%.

.. literalinclude:: excerpts/r21_slice_outline_probes.txt
   :language: text
   :lines: 32-62

Detailed route
--------------

The v22b detailed route was started with the router running to its own end
at 10 threads. Its count per round read 20,017, 6,759,
6,365, 2,844, 1,920 and 1,563 when the machine was replaced and the run was
lost, so whether this outline routes clean is still open. It is being
rebuilt from the RTL of ee4c734 (runs r22).

What was not checked
--------------------

No probe was timed on extracted parasitics, and none reached sign-off. The
hold figures at global route come from the router's estimate and were not
repaired in the probes.
