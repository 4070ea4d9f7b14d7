# Spikenard-QRT

Spikenard-QRT is the market-by-order queue-position tracker of our trading NIC.
It takes the decoded add, reduce, execute and delete messages of one exchange
feed, keeps every live order of up to 256 price levels in time priority in
AVL order-statistic trees, and after each message that touches a level holding
our own orders it sends each such order's orders ahead and shares ahead. The
NIC carries two copies, one per feed port. The block is one flat digital
design on ASAP7, to be closed at 900 MHz at the slow corner (SS, 0.63 V,
100 C), with six tree engines and 12 SRAMs.

![Routed database of run r27, before the timing ECO: twelve SRAMs (dark, pin edge red) in two rows, cells in blue with registers coloured by unit, density caps in yellow, pins in red on the west, east and south edges](runs/images/r27_layout.png)

The design is **not signed off**. The RTL is complete at full size and passes
every testbench run against the reference model, with 99% line and branch
coverage. Its latest changes after freeze (run r27) mend five faults that
directed cases showed against the Interface: a level row freed while a
refilling add had put an order in its tree, an alias's slot claim that put a
bound slot back to pending, a second pending alias that its own add never
bound, orders behind four aliases on one engine that removals and binds
never reached, and a NOT_FOUND count that lost one of two misses in a
cycle. The floorplan of that RTL reads 54.84%. Its layout (r27) is rebuilt
from synthesis and routed with no violation. On the routed database with
extracted parasitics, timed in our own OpenSTA session with the sign-off
SDCs, setup misses by 61.8 ps at SS on dispatch's bucket-head write
decision, hold passes by 0.4 ps, and 28 pins exceed the 200 ps slew limit,
13 of them leaf buffers of engine 5's gated clock, whose tree also lifts the
`clk_core` skew to 116.3 ps. The timing ECO, the sign-off and the B0 ECO
have not run on it, so the figures below that name earlier runs are of
earlier RTL.

The last complete sign-off run, r12, reads SIGNOFF OPEN: 24 checks pass, and
`slack`, `electrical` and `faults` are open. The last routed database through
the ECO, r25 (RTL of r14), reads setup -4.9 ps at SS on 3 endpoints, hold
-7.8 ps at FF on 2 register-port scan hops and one pin at 244.1 ps against
the 200 ps slew limit, in the sign-off's `slack` and `electrical` checks run
on their own. The flow has since been changed for each of those causes: the
`clk_reg` tree is built again, long wires get a relay buffer, a second ECO
round repairs on the first round's extracted route, each engine's command
registers have a clock gate of their own, and the ECO delays a clock gate
whose flops arrive early. r26 (RTL before r27) read 82.3 ps of `clk_core` skew
at SS on its global route, against the 80 ps limit, and was routed with no
violation; it did not go through the ECO.

In every sign-off run up to r25 the shift mode timed only the ungated
`clk_core` flops (7,132 with r26's RTL) and the `clk_reg` flops. The shift
constraints held `scan_en` at the port, which also drives the test enable of
every clock gate, and OpenSTA passes no clock through a gate whose enable is
a constant 1. The constraints now hold `scan_en` at the scan flops, so every
flop is timed in shift, and the flow's constraint checks fail on an
unconstrained shift endpoint. Sign-off has not yet timed shift this way, so
nothing below calls shift timing met.

The B0 stage has run end to end on r12's database (r21): 0.85% of cells
changed and the route is clean, but the router moved the wires of 52 clock
nets and 37 data pins stayed over B0's 140 ps. Its repair alone on r25, with
the relay step, changed 0.7% of cells and left one port net over 140 ps.
Every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Throughput, engines x cycles per message | at most 48 | 6 x 7.11 = 42.7 | signoff `bench` figures, RTL of r27 (commit 40947cc) | met in RTL simulation |
| Rank latency, one own order, no contention | at most 96 cycles | 56 cycles | signoff `bench` figures, RTL of r27 (commit 40947cc) | met in RTL simulation |
| Bench runs against the model | all pass | 11 of 11 | signoff `bench`, RTL of r27 (commit 40947cc) | met |
| Coverage | 90% of lines and branches | 99.4% lines, 99.1% branches | signoff `coverage`, RTL of r27 (commit 40947cc) | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | signoff `mutants`, RTL of r27 (commit 40947cc) | met; survivors 19 and 91 as in r14, and 26, which the r27 record shows to change no output |
| Cells | planned 137,000, at most 205,500 | 114,617 after synthesis, 103,110 without buffers and ties | signoff `size`, r12 netlist (commit 2c2cab8) | met (the plan of 48,000 was corrected after synthesis, see the specification, section Status) |
| Setup at SS, 1.111 ns | slack at least 0 | -4.9 ps, 3 endpoints, TNS -9.4 ps (func; u_feed_in message register to u_dispatch.walk_purpose); shift timed on the ungated flops only (see above); the second ECO round on that route, timed by our own OpenSTA session with the sign-off SDC: +3.2 ps; r27 routed and extracted, own timing: -61.8 ps at u_dispatch.held_write (-37.8 ps on the global-route stage's estimate) | signoff `slack` run on its own, r25 (commit a2d268e); second round, r25 record (commit be7fd39) | open |
| Hold at SS and FF | slack at least 0 | passes at SS; -7.8 ps at FF on 2 endpoints and -0.7 ps at TT on 1, func and shift (shift on the ungated flops only), register-port scan hops under a clk_reg port that had no tree; the second ECO round, own timing: +10.1 ps at FF | signoff `slack` run on its own, r25 (commit a2d268e) | open |
| Max transition | 200 ps | 244.1 ps, 1 pin over (place27415/A) at SS, TT and FF; none after the second ECO round with its relay buffer (own timing); r27 routed, before the ECO, own timing: 28 pins, worst 275.0 ps at leaf buffers of engine 5's gated clock | signoff `electrical` run on its own, r25 (commit a2d268e); r27 record | open |
| Outline, 3:2 at 54% | fixed at RTL freeze | 288.36 x 192.24 um, 54.84% at the floorplan, 58.0% final (r25, RTL of r14) | own check, r27 floorplan (commit 9df778f) | met at the floorplan of the present RTL |
| SLVT share of cells | at most 32% | 4.66% | own check, r25 (commit a2d268e) | met |
| Hold buffers | under 8% of cell area | 1.79% (4,225 buffers) | own check, r25 (commit a2d268e) | met |
| Clock skew, insertion, SRAM lead at SS | 80 ps, 450 ps, 30 to 100 ps | final database of r25: 130.4 ps, 314.7 to 445.1 ps, 14.7 to 77.2 ps (FF: 108.8 ps skew); r27 routed and extracted, own timing (not a sign-off database): 116.3 ps, 307.2 to 423.4 ps, 32.9 to 77.0 ps (FF: 105.5 ps), engine 5's gated tree spread over 104.1 ps; r27 at global route: 74.1 ps; r12: 128.1 ps, 488.1 ps, 41.9 to 103.5 ps | own check, r25 (commit a2d268e); `clock_groups.tcl` on r27's global and detailed route (commit 9df778f) | open (insertion met on r25) |
| Scan chains | 16, balanced, shift through all | 15 x 1,088 to 1,089 and 1 x 58 (16,386 flops) after global placement; the shift simulation passed on r11's final netlist and has not run on r27 | chains: r27 global placement (commit 9df778f); shift: own check, r11 (commit 4e77dae) | chains met; shift not run on the present RTL |
| Four-state reset simulation | no unknown control output | passes | own check, RTL of r27 (commit 40947cc) | met |
| Gate-level bench, random and all-ones starts | all pass | 20 of 20 on the synthesised and final netlists | signoff `gatesim`, r11 (commit 4e77dae) | met |
| Equivalence, structure, crossings | pass | pass | signoff, r11 (commit 4e77dae) | met |
| Netlist against RTL | proved equal | equal; 1,671 of 51,353 compare points rest on random cycles | signoff `rtl`, r11 (commit 4e77dae) | met |
| Static IR drop per rail | at most 3% | 2.48% VDD, 2.66% VSS | signoff `ir`, r12 (commit 2c2cab8) | met |
| Routing, DRC, LVS | clean | 0 router violations, 0 opens and 0 shorts on 130,652 nets; DRC and LVS pass | signoff, r12 (commit 2c2cab8) | met |
| B0 forecast | well inside 6% of cells | about 0.03% of cells (0.02% at SS, 0.01% at FF); r12: about 0.11% | own script, r25 (commit a2d268e) | recorded |
| A0 timing ECO on the routed database | every miss repaired | r25: 1,393 cells, repair estimate +29.1 ps setup and +15.0 ps hold, router 44 min with every unchanged wire kept, 0 violations, 46.5 GB peak; extracted after it, the misses above; a second round on that route (33 cells, router 34 min, 0 violations) read +3.2 ps setup and +10.1 ps hold at FF in our own timing | `make eco`, r25 (commit a2d268e); second round in a scratch folder (commit be7fd39) | open, the second round not yet timed by sign-off |
| B0 ECO | pass, at most 6% of cells changed | trial on r12, repaired, routed and finished: 1,112 cells changed (0.85%), route clean, 52 clock nets' wires moved by the router, 37 data pins over 140 ps at SS; repair alone on r25: 910 cells (0.7%), one data pin left (port scan_out[4], 164.8 ps) | r19 (commit 0decab8), r21 (commit 71760d2), r25 (commit 880804d) | open |

The runs are described in `runs/`. Sign-off figures come from
`signoff run signoff/qrt.toml` on the final database with extracted parasitics,
and `runs/signoff.csv` holds the main ones (written by `signoff run --record`).

## Test command

```
make check
```

This runs, side by side, the flow through global placement, a legalised copy
of it (`make place_legal`, 39 s) and on that copy the floorplan and scan check
and `signoff run --early`, and beside it the model's unit tests with the check
that the committed test cases equal the generator's output, `signoff run
signoff/qrt.toml --only lock,design,bench`, the mutant and coverage checks,
the four-state reset simulation and the unit testbenches under Verilator
(`tb/unit/run.sh`, about three minutes on three threads). Each branch keeps
its log in `build/checks/`, a failed branch fails the run, and the run ends
with a table of branch and step times. The total is the flow branch's time.
In a dry run of commit 41a075f with an empty HOME, on a machine shared with
the tree stage of a layout run, it took 1,546 s (synthesis 479 s, floorplan
118 s, global placement 781 s, legalisation 27 s, the floorplan check 19 s
and `--early` 122 s), while the other branches ended within 9 minutes
(mutants 508 s, unit testbenches 194 s). That is over the 20-minute aim.
Global placement is most of it, since its routability mode estimates the
routing twelve times on 118,000 cells. CI calls it from `.ci/run`.

`make signoff` rebuilds everything from the sources and runs the full
sign-off: the flow to GDS, `signoff run signoff/qrt.toml` (every check, both
modes, SS, TT and FF) and the project's own checks (floorplan and scan
targets, utilization, SLVT share, hold-buffer share, clock skew and insertion
delay, scan shift simulation, four-state reset simulation) and the B0
forecast. In run r11, before the ECO joined the chain, it took 7 h 40 min on 15 cores: 5 h 27 min of flow, of
which detailed routing took 2 h 6 min and global routing with its repair 1 h
36 min, then 1 h 50 min of sign-off and 22 min of own checks. It runs outside
CI. Detailed routing peaks at 47.5 GB, so it needs a 48 GB machine to itself.
Run r11 had a swap file beside it, which stayed unused. The ECO stage added 2 h 28 min
(run r12), and r12's whole sign-off run took 3 h 14 min at 8 cores beside another run.

Other targets: `make cases` writes the test cases again, `make unit` runs
the unit testbenches (a scratch copy of the RTL can be tested with
`UNIT_RTL=path`), `make bench`,
`make mutants` and `make coverage` run those sign-off checks alone, `make
metrics` and `make scan-shift` run the own checks, and `make synth`,
`make floorplan`, `make global_place`, `make place`, `make cts`, `make grt`,
`make route`, `make eco` and `make finish` run the flow stages. A stage runs again only
when the content of its inputs changes. `make handoff` collects the hand-off
views (GDS, netlist, SPEF, SDC, LEF and Liberty for SS and FF) in
`build/handoff`, with each Liberty view written from the revision's
functional SDC as handed off, without driving cells. `make eco` repairs timing on the detailed-routed database with its extracted
wires and routes again, and the finish stage reads its result. Where the
extraction of that route still shows a setup, hold or slew miss, the stage
repairs and routes a second time with small margins (`flow/eco.mk`). It extracts in
a session of its own, because extraction re-encodes the wires in memory (run
r13). Pin access then runs once in a session of its own, and the route keeps
the wires of every net that the repair did not change, so that the clock
arrivals and wire loads that the repair timed stay as they were. A kept wire
that lands on a pin away from its access points would stop the router with
DRT-1231, so those nets are routed again too (six scan enable nets in run
r17), and the nets are listed in `eco_rerouted_nets.txt` in the results
folder. The figures of run r12 come
from the stage of commit `2c2cab8`, which routed the whole design again, the
clock nets too (2 h 28 min). Like detailed routing, the stage needs the
machine's memory.

## RTL freeze

The RTL was frozen on 23 December 2026, and the outline was then fixed from
the frozen netlist at 288.36 x 192.24 um (55,434 um2). Later RTL changes need
a reason from a report, a review or a failing test, and are recorded in
`runs/`.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, KLayout,
Icarus Verilog, and Python 3 with pytest (which `.ci/run` installs).

The four-state reset simulation runs in Icarus on a plain-Verilog copy of the
RTL that Yosys writes, because Icarus does not accept every SystemVerilog
form that the RTL uses.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `qrt` |
| `tb/` | top-level testbench `qrt_tb`, SRAM models, unit benches |
| `model/` | Python reference model, case generator, map and engine study |
| `tests/` | generated test cases and the four-state reset check |
| `flow/` | constraints by mode, ORFS settings and hook scripts |
| `scripts/` | own checks (floorplan and scan targets, metrics, scan shift), B0 forecast, bump feed points, CI and sign-off runners |
| `signoff/` | sign-off configuration, the locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and their records |
