r33: two port faults and the bench
==================================

Two one-line faults of the top's RTL passed every test of CI at b8ca7a0:

- in the packet scheduler, a one-beat packet needs two credits when no
  grant is in flight (``credit_one = (credit > 1)`` in place of ``>= 1``);
- in the package, ``SLICES`` is 9.

Each was put on a clone of b8ca7a0, and ``signoff run --only
design,bench`` passed on both (43 s and 42 s of bench).

What each fault changes
-----------------------

The scheduler fault holds a one-beat packet back while the top holds
exactly one partner credit. The starve run held back all credits for a
while and then returned them, so the packet only waited longer; no run
held back every credit but one. The starve run now does so on both
channels, after its other phases: toward the cluster (two credits in that
run) write acknowledges take the credits down to one, a read hit of slice 1
waits with its two beats, and a write acknowledge of slice 2 must be
answered within 200 edges; toward the fabric (three credits) read misses
into an empty set take the credits one by one, and each must be answered
within 200 edges, the last with one credit left. The port models publish
the credits that the cache holds, as they count them, and the run checks
that the cache holds all of them when idle. A copy of the RTL with the
fault in the fabric scheduler alone also failed, on the third read miss,
the one with one credit left (a probe outside the Makefile).

``SLICES`` = 9 gives every slice vector of the top a ninth bit. The top
instantiates its eight slices one by one, so nothing drives the ninth bit
of the slices' request, credit and beat vectors, and the ninth refill valid
compares the id's slice field with 8 cut to three bits. From a start of
zeros those bits stay 0, and no port changes: the bench, which Verilator
builds with ``--x-initial unique`` and runs from zeros, cannot see the
fault. Run from random starts (``+verilator+rand+reset+2``) the reset,
workload and random runs failed with seed 2 and passed with seeds 1 and 3;
from all ones (``+verilator+rand+reset+1``) the reset, random, workload,
starve and config runs all failed, and the same five runs passed on
b8ca7a0's RTL. The reset run now starts from all ones at both levels'
design files.

Results
-------

CI (``.ci/run``, empty HOME, fresh clone of 7531b1d, idle machine) passed in
836 s; the top's mutants were unchanged, 25 of 30 over all modules and 19
of 20 in control logic, with the same six survivors.

``make bench-bad`` copies the RTL twice, applies
``tests/cases/bench_credit_one.patch`` and
``tests/cases/bench_slices_nine.patch``, runs the whole bench on each at
``FB_LINES`` = 1 and passes only when the starve run fails on the first
with its message and the reset run on the second. Both did, on the tree of
7531b1d; every other run passed on both copies, so each fault is caught by
its own run only. On the same tree the bench and coverage passed at both
levels (top 99.8% of lines and 99.3% of branches, slice 100% and 99.4%),
and ``make bench-fb-lines`` passed at 2 and 3.

.. literalinclude:: excerpts/r33_bench_port_faults.txt

What was not run
----------------

Gate-level simulation (``gatesim``) was run on the synthesised top of the
CI clone of 7531b1d (the final netlist does not exist, so the check ended
ERROR on that item). It names its own start after each run's plusargs, and
Verilator takes the last start given (the bench on the faulty copy passed
with all ones named first and zeros last, and failed the other way round),
so there the reset run takes gatesim's three random starts and its all-ones
start, and it passed from each of them on the synthesised top. The four-state
reset check (``make check-reset-x``) would see the undriven bit as unknown,
but it cannot run on the present RTL (Icarus Verilog 13 stops in the slice
request queue's head groups), and it is not in CI.
