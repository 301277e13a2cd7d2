r29: the release run, and the top's clock in bands
===================================================

The machine of runs r28 was replaced, so this session began with an empty
build folder. The release run (``make signoff`` in a fresh clone, the
Makefile's thread counts) was started first, at 29e8e25. While its slice
routed, the top's clock was probed on early views of that slice, and the
change that the probes chose (40af71f, a top stage only) was pulled into
the release clone before its top stages began. The slice's inputs are the
same at both commits, so make kept the slice stages built at 29e8e25; its
stamps hold the content of every input.

Top clock bands (probes A, B, C and E)
---------------------------------------

The probes took the release slice's global-route database as its final
database, with views timed on placement parasitics and SPEF estimated on
the router's parasitics (an early view, so every figure here is an
estimate). The top was synthesised and placed once, on four threads, and
each probe ran from that placement to global route:

- A, the committed flow of 29e8e25;
- B, each clock gate with more than 24 registers split into copies of up
  to 24 nearby registers each;
- C, the spine's ungated registers in eight bands across the die, each on
  a root buffer of its own ahead of the tree;
- E, C with each clock gate also copied once for each band it reaches.

In A the tree builder's leaves took registers far from their branch
points: 18 leaves stood over 100 um from their drivers, and one leaf at
x = 156 um hung from a branch at x = 632 um through four wire buffers. The
request queue's ``read_pointer`` registers on that leaf were clocked 243 ps
after the top's mean and launched into head registers clocked early
(-143.0 ps after the tree). The balance stage can only delay early
subtrees, so the registers kept a spread of 235 ps at SS.

.. list-table::
   :header-rows: 1

   * - probe
     - registers at SS after balance (ps)
     - setup after the tree (ps, TNS ns)
     - setup at global route (ps, TNS ns)
     - first overflow
   * - A
     - 824.2 to 1059.1, mean 842.9
     - -149.7, -10.03
     - -203.4, -13.73
     - 81
   * - B
     - 928.4 to 1158.6, mean 943.1
     - -153.9, -11.74
     - -191.7, -12.33
     - 60
   * - C
     - 864.9 to 923.5, mean 877.7
     - -136.1, -2.71
     - -109.1, -2.65
     - 54
   * - E
     - 844.7 to 883.2, mean 858.0
     - -143.4, -3.94
     - -127.1, -5.56
     - 44

.. literalinclude:: excerpts/r29_top_clock_probes.txt
   :language: text

C was taken (40af71f, ``flow/llc_top/clock_bands.tcl``). After the tree
its worst endpoints are the clock gating checks of the request queue's
entry gates, enabled from ``cl_req_valid``; at global route they are the
head's ``head_slice`` and ``head_code`` registers, from ``cl_req_addr``
through the slice hash:

.. literalinclude:: excerpts/r29_top_probe_c_path.txt
   :language: text

The capture register there is clocked at the registers' mean, and the data
path (514.8 ps from the port) fits the budget within about 4 ps. The miss
is the derate on the clock: the input delay counts from a reference
register's late clock (935.9 ps) and the capture uses its own early clock
(830.9 ps), with no common-path credit, so about 10% of the top's 880 ps of
insertion is lost on every port path (design review R5-5). A shorter top
tree is the fix; it was not tried.

Registered enables for the request queue (probe R, not taken)
---------------------------------------------------------------

After the tree, the worst endpoints of C and of the release top are the
clock gating checks of the request queue's entry gates (-169.1 ps in the
release top). Their enable comes from ``cl_req_valid`` through the write
decode in the middle of the spine, and repair had copied three of the gates
next to the west edge, where part of the entries stand, so the decoded
enable ran back west over about 280 um. Probe R changed the RTL in a clone
of its own: the slot at the write pointer takes the port's fields whenever
it is free or freed in that cycle (``count != WAITING || head_free``), and
each ``head_code`` copy loads whenever the head is free, so that neither
enable depends on the port. The top's bench, coverage and mutants passed
on it (27 of 30 mutants, 19 of 20 in control logic, the same survivors as
the frozen RTL), and after the tree the gating checks were gone (-138.3 ps,
TNS -2.36 ns, against -136.1 ps and -2.71 ns for C). At global route,
though, it read -181.9 ps (TNS -4.43 ns, first overflow 88): its placement
gave the path from ``cl_req_addr[11]`` through the slice hash into
``head_slice[6]`` 583 ps of data delay against C's 515 ps. The change gains
nothing that a placement's spread does not hide, so the RTL stays frozen.
The patch is kept beside the figures.

.. literalinclude:: excerpts/r29_top_probe_r.txt
   :language: text

The release run
---------------

The slice repeated run r27f exactly: the router left 178 violations after
its 17 rounds, the ECO added 81 hold buffers and one slew split and routed
to 153 in 8 rounds, and the threshold voltage pass ended at +3.0 ps of setup
at SS and +0.4 ps of hold at FF. Its sign-off, run by ``make signoff``
(``build/signoff/llc_slice``), ended SIGNOFF OPEN with 25 checks passed and
routing, DRC, LVS and slack open, with the figures of r27f; a second run
with ``--record`` (``build/so_rel_slice``, in the clone's folder, where the
lock has no reference copy beside it) gave the same figures and left
``runs/signoff.csv`` unchanged:

.. literalinclude:: excerpts/r29_slice_signoff.txt
   :language: text

The top was built on the release slice's views with the bands of 40af71f.
Against run tc3 (the flow of c751b5c with the r27e slice's views):

.. list-table::
   :header-rows: 1

   * - figure
     - tc3
     - r29
   * - setup at SS after the tree (ps, TNS ns)
     - -151.4, -5.51
     - -169.1, -5.53
   * - setup at SS at global route (ps, TNS ns)
     - -100.5, -2.89
     - -121.8, -4.61
   * - first global route overflow
     - 51
     - 82
   * - router violations by round
     - 19,365 to 0 in 6
     - 17,850 to 0 in 7
   * - routed, before the ECO: setup at SS, hold at FF (ps)
     - -182.6, -30.6
     - -143.6, -4.9
   * - routed, before the ECO: pins over the slew limit
     - 362
     - 324
   * - after the ECO: setup at SS (ps, TNS ns), hold at FF (ps)
     - -199.8, -7.26, +3.8
     - -160.4, -8.33, +3.3
   * - after the ECO: pins over the slew limit, router violations
     - 181, 7
     - 128, 0

.. literalinclude:: excerpts/r29_top_flow.txt
   :language: text

After the tree the worst endpoints are the entry gates' clock gating checks
from ``cl_req_valid``; from global route on they are the head registers
behind the slice hash, and in sign-off the gating check of the entry gate
copy next to the west edge again. In flat timing the top's registers
spread over 101.7 ps at SS (214.9 ps in tc3), and hold is met across both levels at SS and FF, against -32.2 and -30.6 ps
with the tc3 top. The rest of the setup miss is the derate of R5-5.

The top's sign-off was run in parts. ``make signoff`` was stopped during
its whole top run (``build/signoff/llc_top``) once its timing checks had
ended, since its DRC would not have finished within the session. A run
without DRC and the function checks (``build/so_rel_top``) found 38 clock
balance and alignment buffers with their supply pins on no net: they are
marked dont_touch, and ``global_connect`` skips such cells (ODB-0383), so
the grid check failed and the IR check could not count their current. The
final stage now joins those pins (d81a373); the top's final database and
GDS were built again with it, and grid, IR, LVS and routing were run again
on them (``build/so_rel_top_fix``). The top routes clean and passes LVS,
routing, grid and its die goal (291,275 um2); it misses setup at SS
(-156.9 ps, 156 endpoints) and TT (-28.7 ps), output setup (-3.7 ps), the
slew limit on 128 pins and one port register's clock skew (60.0 ps):

.. literalinclude:: excerpts/r29_top_signoff.txt
   :language: text

With every supply pin joined, the static drop of the top's grid (with each
slice's power from its own run, from the committed bumps, which ``make
top-bumps`` wrote again unchanged from the release top) reads 1.94% on VDD
and 2.312% on VSS, under ``u_slice_7`` at (831.954, 243.407) um, against the
top's 2.0% share. The slice's own drop is 0.308%, so the two levels come to
2.620% against 2.5%:

.. literalinclude:: excerpts/r29_top_ir.txt
   :language: text

Flat timing of the release pair (``make check-flat-db FLAT_RC=extract``)
reads setup -157.8 ps at SS, hold +11.1 ps at SS and +3.3 ps at FF, and
meets shift. Eight slice ports miss their frozen budgets, the worst
``cl_rsp_req`` at ``u_slice_3`` (-69.0 ps). Every slice's register mean
lies within 17.2 ps of the top's at SS, but one pair across the boundary,
``u_refill.slice_valid[4]`` into ``u_slice_4``, is 66.9 ps apart at SS
against the 60 ps bound. The budget table (``doc/slice_budgets_table.rst``)
was generated from this run by ``make budget-table``:

.. literalinclude:: excerpts/r29_flat.txt
   :language: text

The routed top with its eight slices, M2 to M7:

.. image:: ../doc/pictures/llc_top_route_r29.png
   :width: 700

What was not run
----------------

The top's DRC, its gate-level bench on the final netlist and a whole top
sign-off were not run, so ``make views`` did not run on the release pair
and its hand-off views wait for the next release run. Of ``make checks``,
the flat timing, clock skew and IR split checks fail as above, and the
scan shift and the cell and Vt checks pass (52,508 scan flip-flops in 18
chains; slice utilisation 57.7%, SLVT 9.1% of the cache's cells); the reset
check was not run on this pair, and it reads the RTL only:

.. literalinclude:: excerpts/r29_cells_scan.txt
   :language: text The function checks of the
top (bench, coverage, mutants) ran in CI at 40af71f on the same RTL. The
slice's figures were not changed by this session's commits, whose slice
inputs are those of 29e8e25. Probes A to E and R rest on early slice views,
so their figures are estimates, and none of them was routed.
