# Parula-LLC

Parula-LLC is the 256 KB last-level cache that the four efficiency cores of a
mobile application processor share. It has eight 32 KB slices (8 ways, 64
sets, 64-byte lines) with look-ahead way prediction, and a top that routes
requests to them over a spine between two rows of four slices. It is built in
ASAP7 for 1.06 GHz (943 ps) as a partition hand-off: `llc_slice` is hardened
once and placed eight times, the upper row mirrored, and `llc_top` holds the
spine logic. Each slice holds eight 64x28 tag macros and eight 256x128 data
macros, 128 macros in all.

![Routed top](doc/pictures/llc_top_route_tc3.png)

The routed top of run tc3 with its eight r27f slices (runs r28), M2 to M7.

## Status

The design is **not signed off**, and release 1.0 has not been made: no
`make signoff` has run from a clean checkout to its end, and neither level
passes sign-off. Each open item stands in `signoff/pending` with its best
figure and its run. The figures below come from the runs of commit 7649ff0
(runs r28) unless a row names another.

The slice was last signed off whole as run r27f: the r27 route (flow of
7ae3055, RTL of 233fc2c) with the ECO of 7649ff0 (signoff 1.6d,
`build/so_r27frec`). It is not signed off: 24 checks pass (SIGNOFF OPEN,
every miss on the pending list), among them the
function checks, equivalence, crossings, the gate-level bench, setup at SS
(+2.1 ps), slew, port-register skew, static IR drop, power (37.5 mW on the
workload, an estimate with assumed SRAM power) and the die area goal
(29,593 um2). Open, each in `signoff/pending`: routing (153 violations in
sign-off's list, 56 shorts), DRC (4 markers), LVS (22 shorts), all at the
corners of three lane-channel mouths, and hold at FF (-0.5 ps on one input
register of `cl_req_data`).

The ECO now repairs slew and hold on the extracted parasitics and, after its
route, swaps threshold voltages on the routed parasitics (c751b5c, 7649ff0):
against r27, setup at sign-off went from -21.0 to +2.1 ps and slew from 15
pins to none (runs r28). Standing the column regions' clock roots at the
columns' tops (probe r26) was tried again with the copies legalised before
the tree (run r28): it cost setup at global route (-31.4 against -7.0 ps)
and did not route better, so it is not taken. Its six unclocked copies gave
the clock sink check (`make check-clock-sinks`, also run by each level's
ECO stage).

The top of the present slice outline has been routed for the first time
(run tc3: the committed flow of c751b5c to the detailed route and the ECO
of 7649ff0, on the views of the r27e slice, which differ from r27f's only in
the threshold voltages that the two ECOs' last passes chose). Its router
converged to no violation after 6 rounds from 51 first-route overflows. On
the extracted routing it read setup -182.6 ps at SS, hold -30.6 ps at FF
and 362 pins over the top's slew limit; after its ECO (7 router violations
left) it reads setup -199.8 ps at SS (TNS -7.26 ns, 137 endpoints), hold
+3.8 ps at FF and 181 slew pins. The worst paths run from `cl_req_addr`
into the request queue's head registers, which their gate clocks about
140 ps before the input delays' reference register (runs r28).
Its sign-off, started without DRC and the function checks, read setup
-201.8 ps at SS (132 endpoints), hold met at SS and FF, and 3 LVS shorts
(378 on the r19 top) when this was written; its routing, power and IR
checks had not ended, so the top's rows in `signoff/pending` other than
LVS and slack still give the r19 top's figures.

## Targets and measured figures

Function figures come from `signoff run --only design,bench,coverage,mutants`
at both levels on the RTL of 233fc2c (signoff 1.6d; the slice's mutants
were 28 of 30 before the response queue's changes of this session). Each other figure names its run record in
`runs/`; the routed top and flat figures are those of the r19 pair (the
older slice outline), since no top of the present outline has been routed.

| target | required | measured | run |
|---|---|---|---|
| cluster port throughput | 1000 beats per kcycle each way | 1000 request, 1000 response | bench `workload` |
| slice request rate | 500 per kcycle | 500 | bench `stream` |
| predicted hit latency | 9 cycles at most | 8 | bench `latency` |
| replayed hit latency | 11 cycles at most | 10 | bench `latency` |
| bench at `FB_LINES` 2 and 3 | every run passes | 11 of 11 runs at each size | `make bench-fb-lines` |
| coverage | 90% of lines and branches | top 99.8% lines, 98.47% branches; slice 100%, 98.38% | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30, 19 of 20; slice 29 of 30, 20 of 20 (RTL of 233fc2c) | signoff `mutants` |
| slice die | about twice as wide as high, at most 30,200 um2 | aspect 1.81, 29,593 um2 (sign-off) | runs r25, r27 |
| slice utilisation | 56% | 55.3% placed, 57.2% routed (sign-off, r24); not read for r25b or r27 | runs r24 |
| slice cells | about 23,000 | 22,862 synthesised (sign-off) | runs r25, r27 |
| slice setup at global route (router's parasitics) | near 0 before routing | -7.0 ps at SS; hold -4.9 ps at FF; 2 overflows in the first route, none in the second | runs r25, r27 |
| slice routing | no violation | 153 in sign-off's list (56 shorts); the router left 178 after 17 rounds and 153 after the ECO's route (r27f) | runs r25, r28 |
| slice DRC and LVS | no class beyond a stock block's, no short | 4 DRC markers, 22 shorts (r27f; r25b: DRC passed, 12 shorts) | runs r25, r28 |
| slice setup and hold, routed (sign-off, extracted) | 0 | setup +2.1 ps at SS, hold -0.5 ps at FF (1 endpoint) (r27f; r27: -21.0 ps and -3.2 ps) | runs r28 |
| slice port registers' clock skew | 47.15 ps | passes (r27f) | runs r28 |
| slice slew | 320 ps | passes (r27f; r27: 15 pins over) | runs r28 |
| static IR drop, slice | 0.5% | passes (r27f; r25b: 0.993% VDD) | runs r25, r28 |
| power of one slice on the workload (sign-off) | none given | 37.5 mW (r27f; estimate: assumed SRAM power) | runs r28 |
| SLVT share | 32% of cells at most | slice 8.0% after the ECO (r27f), top 16.0% (r19) | runs r28, r20 |
| top setup, placed (SS, ideal clocks) | near 0 | -43.7 ps, TNS -0.55 ns | runs r24, e2010f9 |
| top setup after the tree and at global route (slice views of r22) | near 0 | -196.1 ps and -144.9 ps, on the clock gating checks of the port-driven entry gates | runs r24, probe t4 |
| top setup after the tree and at global route (the r24 slice's routed views) | near 0 | -173.7 ps and -197.1 ps (TNS -4.75 ns), hold -3.1 ps at FF; first route overflow 162 | runs r25, probe tb2 (e0d5c7e) |
| top routing (sign-off) | no violation | 4,059 violations after two rounds, 1,317 DRC markers, 378 LVS shorts | runs r19, r20 (r19 top) |
| top setup and hold, routed (sign-off, extracted) | 0 | setup -507.2 ps SS, hold -55.7 ps FF | runs r19 (r19 top) |
| flat timing across both routed levels (func, extracted) | 0 | setup -157.1 ps SS, hold -32.2 ps SS and -30.6 ps FF (r27f slice, tc3 top before its ECO) | runs r28 |
| static IR drop, top grid | 2.0% | 2.373% (r19 top); 1.883% with the slice feed straps (probe) | runs r20, r21 |
| top routing, present outline (router's count) | no violation | 0 after 6 rounds, 7 after the ECO's route (tc3) | runs r28 |
| top setup and hold, present outline, routed (ECO's extracted figures) | 0 | setup -199.8 ps at SS (TNS -7.26 ns), hold +3.8 ps at FF; before the ECO -182.6 and -30.6 ps | runs r28 (tc3) |
| sign-off | SIGNOFF PASS at both levels | slice not signed off: routing, DRC, LVS and hold open (r27f, 7649ff0); top not signed off on the present outline | runs r28, r19 |

Figures on paths through an SRAM, and every top figure that takes the slices
from their views, rest on the SRAMs' typical-only timing view or on an
abstract, so they are estimates. Placed and global-route figures are the
flow's own, before extraction.

## Open items

Each miss stands in `signoff/pending` with its figure and run. In short:

- Slice routing, DRC and LVS (design review R4-3). The violations lie at
  the corners of the lane-channel mouths. Fixes tried there: padding the
  cells at the mouths (no gain), fencing each lane's registers above its
  mouth (331d8e1), holding the lanes' tree and repair buffers in those
  fences (88934db), taller fences with the ECO's legalisation locking them
  (6d2b10f: the ECO changed 211 nets instead of 1,033, and sign-off's list
  fell from 905 to 158), and gathering the response terms by lane (233fc2c,
  135 in sign-off's list in r27), and column clock roots (probe r26, run
  r28: not taken). The route stops after 17 rounds and the ECO's after 8;
  in r27f the ECO's 81 hold buffers left 153 (runs r24, r25, r28).
- Slice hold -0.5 ps at FF on one input register of `cl_req_data` (r27f),
  where setup and hold of the input registers lie a few picoseconds apart
  and sign-off picks its own reference register for the port delays (runs
  r28).
- Top (design review R4-1, R4-2, R5-3): the routed top of run tc3 misses
  setup by 199.8 ps at SS after its ECO, on the paths from the cluster
  port into the request queue's head and entries, whose registers and gates
  the tree clocks early, and on the entry gates' clock gating checks. Leaving
  the port-enabled registers ungated made it worse (probe tc2), and a second
  clock alignment at global route stopped in the tool (runs r28). The R4-2
  bands, the top's IR drop, its cell count by kind and its sign-off remain
  open.
- Flat timing and clock skew across the levels: see run tc3 in runs r28
  for the first pair of the present outline (the routed top before its ECO
  with the r27f slice); flat timing after the top's ECO and the budget table from a release run and the hand-off
  views of a signed-off pair remain open.
- Flat timing and clock skew across the levels, the budget table from a
  release run and the hand-off views of a routed pair wait for a routed top
  of the present outline.
- Verification weaknesses. The specification asks for `rst_n` to be held
  low for at least 10 edges, the shortest reset that the bench applies.
  Shorter pulses are not covered: in testbench probes a one-edge pulse right
  after a read hit gave a stale answer, and one after traffic let the top
  send a credit and a refill from before the reset. The surviving mutants
  were each read against the specification (runs r23), and no test within it
  tells them apart. Slice 6 (the fabric request queue's full condition held
  off) cannot fill the queue at `FB_LINES` = 1, since each buffer entry has
  at most one packet waiting, so at most two of its four places are ever
  used. Slice 30 (the reset of the tag pipe's `read_request` held off)
  differs only under a one-edge reset, which the specification excludes. Top
  18 is equivalent (its arm is masked by `second_slot`, and the prover ran
  out of time), top 7 and 24 change only SRAM power (extra reads in idle
  cycles, an SRAM clock that runs while its chip enable stays off), and top
  92 turns the response round robin into a fixed priority after an idle
  cycle, which changes only the order of answers across slices, an order the
  specification leaves free and does not bound.
- The static IR split (2.0% top, 0.5% slice) is in the locked limits, and
  `make check-ir-split` keeps the sum within 2.5%.

## Use

The tools are those installed on the machine: OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenSTA,
KLayout, Python 3 with pytest, rumur for `make model`, and `signoff`, the
project's sign-off command, which judges every level. Only `SIGNOFF PASS`
counts as signed off.

    make ci              # the test command: what CI runs
    make place           # both levels through placement
    make signoff         # both levels to GDS with their ECOs, sign-off at each, the checks and the views (hours)
    make views           # the hand-off views of the routed levels, after a sign-off run
    make checks          # the project's own checks on the routed databases
    make checks-bad      # each of those checks on a bad input, which must fail
    make bench-fb-lines  # the bench at FB_LINES 2 and 3
    make model           # the two Murphi models (outside CI, about 5 minutes)

`make ci` runs `signoff run --only lock,design,bench,coverage` at both levels
with mutants at `llc_top`, the reference model's tests, the slice flow
through placement with its abstract, the top's synthesis, `signoff run
--early` on the placed slice and the synthesised top, and the floorplan and
scan check on the placed slice and on the top's synthesised netlist, and
the clock sink check with its bad case. It took 15 minutes (888 s) in a
fresh clone of de28a45 with an empty HOME on this 15-core machine, beside
other runs (10 minutes for c751b5c).
Every stage is redone when the content of its inputs or its command changes.
`build/` may be a link to a folder elsewhere. `make model` needs the Debian
package `rumur`. The integration notes (`doc/integration.rst`) list every
hand-off view with the target that builds it.

The project's own checks cover what sign-off does not measure:

| check | target | state |
|---|---|---|
| scan shift through every chain (Verilator, both levels' netlists) | `make check-scan` | passes on the routed r19 pair (51,503 scan flops in 18 chains, runs r20) |
| no control output unknown after reset (Icarus, four-state, RTL) | `make check-reset-x` | passes on the RTL of 233fc2c (it failed to elaborate in Icarus on the first text of the gathering by lane, which was rewritten) |
| flat timing of both levels, both modes, SS and FF | `make check-flat-timing` | fails on the r27f slice with the routed tc3 top before its ECO: setup -157.1 ps at SS, hold -32.2 ps (r19 pair: -526.0 and -150.7 ps) (runs r28) |
| clock skew and insertion across the levels | `make check-clock-skew` | fails on the same pair: slices 50.0 ps before to 14.0 ps after the top's mean against 30 ps (r19 pair: 199 to 272 ps before) (runs r28) |
| slice utilisation and SLVT share | `make check-cells` | passes on the routed r19 pair (runs r20) |
| IR drop split, 2.0% top and 0.5% slice | `make check-ir-split` | fails on the r19 pair: 2.857% together (runs r20) |
| floorplan, scan and aspect | `make check-floorplan` | passes in CI on the placed slice, and on the synthesised top with the 9 items that need a placement skipped (CI of 7ae3055) |
| bench at other buffer sizes | `make bench-fb-lines` | passes at 2 and 3 (RTL of 233fc2c) |
| every clock pin on a driven net | `make check-clock-sinks` (also run by each level's ECO stage) | passes in CI on the placed slice and in the ECO stages of r27f and tc3; fails on probe r26's tree database (runs r28) |

Each one was seen to fail on its bad input in `tests/cases/` (`make
checks-bad`, `make bench-fb-lines-bad`).

## What is here

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM and clock-gate wrappers), `slice/`, `top/` |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench (eleven runs) and the runs at other buffer sizes |
| `model/` | the Python reference model and two Murphi models (`make model`) |
| `constraints/` | SDC for each level in the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages, from floorplan to GDS, the ECO and the views |
| `scripts/` | the project's own checks (`scripts/checks.mk`) |
| `signoff/` | sign-off configurations, the specification's locked limits, the top's supply bumps and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes, budget table, models |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | tests of the reference model, and the bad inputs of the project's checks (`tests/cases/`) |
