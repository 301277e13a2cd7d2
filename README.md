# Parula-LLC

Parula-LLC is the 256 KB last-level cache that the four efficiency cores of a
mobile application processor share. It has eight 32 KB slices (8 ways, 64
sets, 64-byte lines) with look-ahead way prediction, and a top that routes
requests to them over a spine between two rows of four slices. It is built in
ASAP7 for 1.06 GHz (943 ps) as a partition hand-off: `llc_slice` is hardened
once and placed eight times, the upper row mirrored, and `llc_top` holds the
spine logic. Each slice holds eight 64x28 tag macros and eight 256x128 data
macros, 128 macros in all.

![Routed top](doc/pictures/llc_top_route_r29.png)

The routed top of the release run with its eight slices, M2 to M7 (runs r29).

## Status

Release 1.0 is not marked, and **neither level is signed off**. The RTL
changed at 980f06e for the slice's request rate: a write hit now keeps the
slot rate through a fill buffer entry beyond `FB_LINES` that only writes take
and an acknowledge from its tag compare (while read misses hold every other
entry, write hits issue once every four cycles), the slice's request queue holds six beats, only a compare that
writes its set holds a request to that set, a read whose probe slot is taken
by a tag write issues without its probe, a slice has `FB_LINES` + 3 answer
places, and the way-disable walk counts bad entries (design review R6-1 to
R6-5). The bench, coverage and the reference model pass on that RTL, with
the write and mixed rates at 500 requests per 1,000 cycles.

**The repaired RTL is laid out at the slice only, and not closed.** Its
first release run (runs r30) stopped at the slice's global route with 1,337
overflows; since 994543a the MRU and pseudo-LRU tables are fenced under the
tag channel (design review R6-6), and the first global route has no
overflow (runs r31). That slice (probe a2) routed, but its sign-off failed
`rtl`: synthesis had merged and dropped registers without a reset and
recoded two state machines, so 606 registers had no proved partner (design
review R6-7). Since a5b8e3a synthesis keeps every register (`-keepdc`, no
`fsm` step), and `rtl` passes on the synthesised netlist. The same commit
reworked, without changing the function, the two structures that led the
slice's setup misses: the request queue's head is read through registered
one-hot selects, and the issue decision is made for each value of the
compare's miss and parity error and chosen last (design review R6-8). With
the clock changes of fbc4e0c (R6-9) the release clone `rel32` reached global
route at -41.5 ps at SS after setup repair and -89.5 ps after hold repair
(TNS -13.4 ns), against -158.5 ps (-40.5 ns) for r31; hold at global route
is -68.2 ps at FF on scan inputs behind a clock leaf that the router took
the long way. Its detailed route converged slowly: 6,706 violations after six
rounds (13,172 after three), 4,195 of them at the top of the tables' fence, where the placer put more of the
tables' registers beside the tag channel than in r31 (runs r32). It had not
ended when this README was written, so the present RTL has no routed slice,
no ECO and no sign-off figures; `rtl`, `equiv`, `gatesim` and `size` pass on
its global-route netlist.

The top has not been laid out on the repaired RTL's slice. A top probe on
the views of r31's slice (whose netlist fails `rtl`) reached global route at
-161.7 ps at SS (163 overflows), with the cluster port's `cl_req_valid` and
`cl_req_addr` into the request queue as its worst paths, as at r29 (R5-5);
its detailed route ended clean after eight rounds, and its ECO, GDS and
sign-off had not run.
So every top row below, and every slice row that names r29, comes from the
release run r29, on the RTL of 233fc2c and the flow of d81a373, and
describes a design that the present RTL no longer is. In that run the
slice's sign-off ended SIGNOFF OPEN (routing, DRC, LVS and hold open), and
the top routed clean and passed LVS, routing, grid and its die goal, and
missed setup, slew, port-register skew and its IR share. Every miss stands
in `signoff/pending` with its figure and its run.

Two of the bench's checks at the ports (commit 7531b1d): in the starve
run, with one partner credit left, the top sends a one-beat packet (a write
acknowledge of one slice while a read answer of another waits, and a refill
read), and the reset run starts from all ones, so that a bit that nothing
drives shows at the ports. `make bench-bad` runs the whole bench on
two faulty copies of the top's RTL, a scheduler that holds a one-beat packet
back with one credit left and a ninth slice that nothing drives, and each
fails in that run (runs r33).

## Targets and measured figures

| target | required | measured | run, commit |
|---|---|---|---|
| cluster port throughput | 1000 beats per kcycle each way | 1000 request, 1000 response | bench `workload`, CI of 7531b1d |
| slice request rate | 500 per kcycle | 500 | bench `stream`, CI of 7531b1d |
| slice write request rate (write hits to one slice) | 500 per kcycle | 500 (200 before the repair) | bench `rate`, CI of 7531b1d |
| slice mixed request rate (reads and writes alternating, one slice) | 500 per kcycle | 500 (286 before the repair) | bench `rate`, CI of 7531b1d |
| predicted hit latency | 9 cycles at most | 8 | bench `latency`, CI of 7531b1d |
| replayed hit latency | 11 cycles at most | 10 | bench `latency`, CI of 7531b1d |
| bench at `FB_LINES` 2 and 3 | every run passes | 12 of 12 runs at each size | `make bench-fb-lines`, 7531b1d |
| coverage | 90% of lines and branches | top 99.8% lines, 99.3% branches; slice 100%, 99.4% | signoff `coverage`, CI of 7531b1d |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | top 25 of 30 (open: the five survivors are unreachable at `FB_LINES` 1, equivalent or SRAM activity only), 19 of 20; slice not drawn since the repair (29 of 30, 20 of 20 at r29) | signoff `mutants`, CI of 7531b1d |
| slice die | about twice as wide as high, at most 30,200 um2 | 231.228 by 127.980 um, aspect 1.81, 29,593 um2 | r29 (sign-off) |
| slice utilisation | 56% | 57.7% routed | r29 (sign-off) |
| slice utilisation, repaired RTL | 56% | 58.4% placed in the same outline (59.6% planned); cell area 3,877 um2 synthesised against 3,041 | r30 (placement), ac116cf |
| slice global route, repaired RTL | no overflow, setup near 0 | first and second route 0 overflows; setup -41.5 ps at SS after setup repair, -89.5 ps (TNS -13.4 ns) after hold repair; hold -68.2 ps at FF (r31: -158.5 ps, TNS -40.5 ns; before the tables' fence 1,337 overflows and -626.7 ps) | r32 `rel32`, fbc4e0c (r31 probe a2, r30 before) |
| slice routing and setup, repaired RTL | no violation, 0 | r31's slice (netlist failing `rtl`): router 119 violations after 17 rounds, 461 after the ECO's route; extracted setup -216.2 ps at SS (1,918 endpoints) after routing, -229.7 ps (931) after the ECO; hold -4.0 ps at FF (71); fbc4e0c: 6,706 router violations after six rounds, route not ended | r31 probe a2, 994543a; r32 `rel32` |
| slice cells | about 23,000 | 22,862 synthesised, 29,447 placed | r29 (sign-off) |
| slice routing | no violation | 153 in sign-off's list (56 shorts); the router left 178 after its 17 rounds and 153 after the ECO's 8 | r29 |
| slice DRC and LVS | no class beyond a stock block's, no short | 4 DRC markers, 22 shorts | r29 (sign-off) |
| slice setup and hold (sign-off, extracted) | 0 | setup +2.1 ps at SS; hold -0.5 ps at FF on one endpoint | r29 (sign-off) |
| slice port registers' clock skew | 47.15 ps | passes | r29 (sign-off) |
| slice slew | 320 ps | passes | r29 (sign-off) |
| static IR drop, slice | 0.5% | passes | r29 (sign-off) |
| power of one slice on the workload | none given | 37.5 mW (estimate: assumed SRAM power) | r29 (sign-off) |
| SLVT share | 32% of cells at most | slice 8.0% | r29 (ECO) |
| top die | at most 300,000 um2 | 949.644 by 306.720 um, 291,275 um2 | r29 (sign-off) |
| top setup after the tree and at global route | near 0 | -169.1 ps and -121.8 ps at SS (TNS -5.53 and -4.61 ns); first overflow 82 | r29, 40af71f |
| top routing | no violation | router 0 after 7 rounds, 0 after the ECO's route; sign-off's routing check passes | r29 (sign-off) |
| top LVS | no short or open | passes (the GDS's metal traced to the cells' and slices' pins) | r29 (sign-off) |
| top DRC | no class beyond a stock block's | not run on the release top | r19 top: 1,317 markers (runs r20) |
| top setup and hold, routed (sign-off, extracted) | 0 | setup -156.9 ps at SS (156 of 10,530 endpoints, TNS -8.06 ns), -28.7 ps at TT; outputs -3.7 ps (3 of 571); hold met at SS and FF (+3.3 ps) | r29 (sign-off) |
| top slew | 150 ps | 128 pins over at SS, worst 249.9 ps | r29 (sign-off) |
| top port registers' clock skew | 47.15 ps | 1 of 2,107 at 60.0 ps | r29 (sign-off) |
| static IR drop, top grid | 2.0% | 2.312% on VSS (16.2 mV under `u_slice_7`), 1.94% on VDD; slice 0.308%, 2.620% together against 2.5% | r29 |
| power of the partition on the workload | none given | 331.1 mW (estimate: assumed SRAM power) | r29 (sign-off) |
| SLVT share, top | 32% of cells at most | 15.3% | r29 (ECO) |
| flat timing of both routed levels (func, extracted) | 0 | setup -157.8 ps at SS; hold +11.1 ps at SS and +3.3 ps at FF; shift met; 8 slice ports miss, the worst `cl_rsp_req` at `u_slice_3` by 69.0 ps | r29, `make check-flat-db FLAT_RC=extract` |
| clock skew across the levels | slice means within 30 ps of the top's, pairs within 60 ps | slice means 17.2 ps before to 12.5 ps after the top's at SS (8.5 before to 11.4 after at FF); worst pair 66.9 ps at SS, 39.2 ps at FF | r29, same run |
| sign-off | SIGNOFF PASS at both levels | slice SIGNOFF OPEN (25 passed; routing, DRC, LVS, hold open); top not signed off (no whole run; see Open items) | r29 |

Figures on paths through an SRAM, and every top figure that takes the slices
from their views, rest on the SRAMs' typical-only timing view or on an
abstract, so they are estimates. Placed and global-route figures are the
flow's own, before extraction. The history of the runs is in `runs/`.

## Open items

- The repaired RTL's layout (runs r30 to r32). At global route the slice
  of fbc4e0c misses setup by 89.5 ps at SS after hold repair (41.5 ps
  before it), on the head's field select through the prediction into the
  data macros' row register, the head's field select into the tag write
  data, and the request pins into the request queue's entries; hold misses
  by 68.2 ps at FF on scan inputs of the tag pipe behind one clock leaf.
  Its detailed route (release run of fbc4e0c, runs r32) converged slowly,
  with most violations at the top of the tables' fence, and had not ended.
  The routing, the ECO, the top, both levels' sign-off and every r29 layout
  row above are open for the repaired RTL; the slice rows of
  `signoff/pending` still describe run r29, and its row
  `layout-repaired-rtl` gives the present state.
- Slice routing, DRC and LVS (design review R4-3): 153 violations in
  sign-off's list, 4 DRC markers and 22 shorts, all at the corners of the
  mouths of lane channels 0, 2 and 3. Cell padding, fences for the lane
  registers and their buffers, taller fences locked by the ECO, the
  response terms gathered by lane and column clock roots were each tried
  (runs r23 to r28); the route stops after 17 rounds and the ECO's after 8.
- Slice hold -0.5 ps at FF on one input register of `cl_req_data`, whose
  setup (+2.1 ps) and hold lie a few picoseconds apart, and for which
  sign-off picks its own reference register for the port delays (runs r28).
- Top setup (-156.9 ps at SS), slew (128 pins) and one port register's
  clock skew (60.0 ps). The worst paths run from the cluster port into the
  request queue's head and entry gates. With the clock bands (design review
  R5-4) the capture registers clock at the top's mean, and most of the miss
  is the 5% derate on the top's 1 ns of insertion, since the port delays
  count from a reference register's late clock (R5-5, open). The entry
  gates' port-driven enables (R5-3) were probed again with enables from
  registers alone (probe R of runs r29, not taken).
- Top DRC and the top's whole sign-off: not run on the release top.
- Flat timing of the release pair: setup -157.8 ps at SS with 8 slice ports
  missing their budgets by up to 69.0 ps; hold met. Clock skew across the
  levels: the slices' means lie within 17.2 ps of the top's, but one
  register pair across the boundary is 66.9 ps apart at SS (bound 60 ps).
- Static IR drop: the top grid reads 2.312% on VSS under `u_slice_7` against
  its 2.0% share, and the two levels 2.620% against 2.5%.
- The hand-off views (`make views`) were not gathered for the release run,
  and the top's cell count by kind and the bands of the request queue's head
  (design review R4-2) remain open.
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
  specification leaves free and does not bound. A ninth slice in the
  package (`SLICES` = 9) adds one bit that nothing drives to every slice
  vector of the top; from a start of zeros that bit stays 0 and no port
  changes, so only the reset run's all-ones start shows it. Gate-level
  simulation at sign-off names its own starts after that one, and the last
  start named applies (runs r33).
- The four-state reset check (`make check-reset-x`) cannot run on the
  present RTL: Icarus Verilog 13 stops with 288 elaboration errors in the
  data selects of the slice request queue's head groups, where it asks for
  a constant in place of the loop index (RTL of a5b8e3a). It passed on the
  RTL of 13aa237 and is not in CI.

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
    make bench-bad       # the bench on two faulty copies of the top's RTL, each of which must fail
    make model           # the two Murphi models (outside CI, about 5 minutes)

`make ci` runs `signoff run --only lock,design,bench,coverage` at both levels
with mutants at `llc_top`, the reference model's tests, the slice flow
through placement with its abstract, the top's synthesis, `signoff run
--early` on the placed slice and the synthesised top, the floorplan and
scan check on the placed slice and on the top's synthesised netlist, and
the clock sink check with its bad case. It took 836 s in a fresh clone of
7531b1d with an empty HOME on this 15-core machine with nothing else
running; the mutants of the top took 333 s of it.
Every stage is redone when the content of its inputs or its command changes.
`build/` may be a link to a folder elsewhere. `make model` needs the Debian
package `rumur`. The integration notes (`doc/integration.rst`) list every
hand-off view with the target that builds it.

The project's own checks cover what sign-off does not measure:

| check | target | state |
|---|---|---|
| scan shift through every chain (Verilator, both levels' netlists) | `make check-scan` | passes on the release pair (52,508 scan flops in 18 chains, runs r29) |
| no control output unknown after reset (Icarus, four-state, RTL) | `make check-reset-x` | cannot run on the present RTL (Icarus stops at the slice request queue's head groups, a5b8e3a); passed on the RTL of 13aa237 |
| flat timing of both levels, both modes, SS and FF | `make check-flat-timing` | fails on the release pair: setup -157.8 ps at SS, 8 slice ports; hold and shift met (runs r29) |
| clock skew and insertion across the levels | `make check-clock-skew` | fails on the release pair: one register pair 66.9 ps apart at SS against 60 ps; slice means within 17.2 ps of the top's (runs r29) |
| slice utilisation and SLVT share | `make check-cells` | passes on the release pair: slice 57.7%, SLVT 9.1% of the cache's 281,525 cells (runs r29) |
| IR drop split, 2.0% top and 0.5% slice | `make check-ir-split` | fails on the release pair: top 2.312%, slice 0.308%, 2.620% together (runs r29) |
| floorplan, scan and aspect | `make check-floorplan` | passes in CI on the placed slice, and on the synthesised top with the 9 items that need a placement skipped (CI of 40af71f) |
| bench at other buffer sizes | `make bench-fb-lines` | passes at 2 and 3, 12 runs each (7531b1d) |
| every clock pin on a driven net | `make check-clock-sinks` (also run by each level's ECO stage) | passes in CI on the placed slice and in the ECO stages of the release run; fails on probe r26's tree database (runs r28) |

Each one was seen to fail on its bad input in `tests/cases/` (`make
checks-bad`, `make bench-fb-lines-bad`). `make bench-bad` runs the bench on
the two faulty copies of the RTL in `tests/cases/` and passes only when each
fails in the run that is there for it.

## What is here

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM and clock-gate wrappers), `slice/`, `top/` |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench (twelve runs) and the runs at other buffer sizes |
| `model/` | the Python reference model and two Murphi models (`make model`) |
| `constraints/` | SDC for each level in the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages, from floorplan to GDS, the ECO and the views |
| `scripts/` | the project's own checks (`scripts/checks.mk`) |
| `signoff/` | sign-off configurations, the specification's locked limits, the top's supply bumps and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes, budget table, models |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | tests of the reference model, and the bad inputs of the project's checks (`tests/cases/`) |
