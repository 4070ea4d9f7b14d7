# Spikenard-QRT

Spikenard-QRT is the market-by-order queue-position tracker of our trading NIC.
It takes the decoded add, reduce, execute and delete messages of one exchange
feed, keeps every live order of up to 256 price levels in time priority in
AVL order-statistic trees, and after each message that touches a level holding
our own orders it sends each such order's orders ahead and shares ahead. The
NIC carries two copies, one per feed port. The block is one flat digital
design on ASAP7, to be closed at 900 MHz at the slow corner (SS, 0.63 V,
100 C), with six tree engines and 12 SRAMs.

![Detailed-routed database of run r29, before the timing ECO: twelve SRAMs (dark, pin edge red) in two rows, cells in blue with registers coloured by unit, density caps in yellow, pins in red on the west, east and south edges](runs/images/r29_layout.png)

The design is **not signed off**. The RTL is complete at full size and passes
every testbench run against the reference model, with 99% line and branch
coverage. The layout of this RTL is run r29 (commit 41154b6), built from
synthesis through detailed routing. Its timing ECO, finish stage and sign-off
have not run yet, so the sign-off figures below are those of r28, the layout
of the RTL before r29's changes, where the table says so.

On r29 so far:

* Setup and hold, routed, before the ECO: our own timing of the extracted
  route with the sign-off's functional SDC at SS and FF reads setup -48.4 ps
  (at `u_dispatch.more_busy`, the overflow register's lend decision), TNS
  -1.12 ns, and hold -8.4 ps. The bucket-head write decision, r28's worst
  path, reads +56.4 ps (-61.8 ps on r27's route before its ECO).
* Clock tree, routed: no flop clock pin is over 60 ps at SS (worst 47.0 ps).
  The own clock check reads `clk_core` skew 110.0 ps at SS and 87.4 ps at FF
  against 80, insertion 317.0 to 427.0 ps and SRAM lead 36.4 to 68.0 ps.
* `rtl`: the own table's mirrors keep their RTL names through synthesis, and
  the check passes on r29's placed netlist (7 of 7 items, 2 of 52,411 compare
  points on 20,000 random cycles), run with a copy of the configuration that
  names `3_place.odb`. The final netlist is not checked yet.
* Utilization: 54.78% at the floorplan by the Specification's measure,
  without tap cells, against 54% +/- 1.
* Detailed routing: 0 violations after 5,680 s at 14 threads (1,063,483 um
  of wire, 1,556,664 vias, 48.6 GB peak). SLVT share 4.75% and hold buffers
  1.30% of cell area on the routed database.

The last whole sign-off run, on r28's final database, read SIGNOFF FAIL with
23 checks passed, routing, DRC, LVS and IR drop among them. It failed
`slack` (setup -14.9 ps at SS at the end of dispatch's bucket-head write
decision), `clocks` (17 command-register clock pins over 60 ps at TT),
`rtl` (the widened mirror) and `faults`. Every open item stands in
`signoff/pending` with its figure.

Every flop is timed in the shift mode. The shift constraints hold `scan_en`
at the scan flops, because OpenSTA passes no clock through a clock gate whose
test enable is a constant 1, and the flow's constraint checks fail on an
unconstrained shift endpoint.

The B0 ECO ran on r28's final database. It changed 0.82% of the cells, the
route is clean, and SRAMs, clock cells and the grid are unchanged, but 36
clock nets came out with other wires than in A0 and 15 data pins stay over
B0's 140 ps at SS, the worst at port `scan_out[5]` (167.7 ps). Its sign-off
read setup -26.3 ps at SS and hold +5.2 ps at FF with B0's 10 ps
uncertainty, SIGNOFF FAIL with 23 checks passed. `make handoff` wrote the
views of both revisions from r28, the Liberty views from each revision's
functional SDC, so `scan_en` has no timing arc in them. B0 has not run on
r29.

## Targets and results

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Throughput, engines x cycles per message | at most 48 | 6 x 7.10 = 42.6 | signoff `bench` figures, RTL of r29 (commit 3c17643) | met in RTL simulation |
| Rank latency, one own order, no contention | at most 96 cycles | 56 cycles | signoff `bench` figures, RTL of r29 (commit 3c17643) | met in RTL simulation |
| Bench runs against the model | all pass | 11 of 11 | signoff `bench`, RTL of r29 (commit 3c17643) | met |
| Coverage | 90% of lines and branches | 99.3% lines, 99.0% branches | signoff `coverage`, RTL of r29 (commit 3c17643) | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | signoff `mutants`, RTL of r29 (commit 3c17643) | met; survivors 19, 26 and 91 as on r27's RTL |
| Four-state reset simulation | no unknown control output | passes | own check, RTL of r29 (commit 3c17643) | met |
| Cells | planned 137,000, at most 205,500 | 114,835 after synthesis (r29); r28's netlist: 116,114, 104,321 without buffers and ties | Yosys, r29 (commit 41154b6); signoff `size`, r28 (commit 98b3531) | met on r28 (the plan of 48,000 was corrected after synthesis, see the specification, section Status) |
| Outline, 3:2 at 54% | fixed at RTL freeze, 54% +/- 1 at the floorplan, without tap cells | 288.36 x 192.24 um; 54.78% at the floorplan | own check, r29 (commit 41154b6) | met |
| Setup at SS, 1.111 ns | slack at least 0 | r29 routed, before the ECO, our own timing of the extracted route: -48.4 ps at u_dispatch.more_busy, TNS -1.12 ns; r28 sign-off: func -14.9 ps on 2 endpoints (u_dispatch.state[0] to held_write and to state[1]), shift +762.6 ps | own STA session, r29 (commit 41154b6); signoff run, r28 (commit 98b3531) | open |
| Hold at SS and FF | slack at least 0 | r29 routed, before the ECO: -8.4 ps; r28 sign-off: +10.3 ps at FF, +20.5 ps at TT, +28.1 ps at SS, func and shift with every flop timed | own STA session, r29 (commit 41154b6); signoff run, r28 (commit 98b3531) | met on r28 |
| Max transition | 200 ps | r29 routed, before the ECO: 74 pins over at SS (worst 374.1 ps), which the ECO's relays take; r28: no pin over at SS, TT or FF (worst port scan_out[5] at 198.2 ps, SS) | own STA session, r29 (commit 41154b6); signoff run, r28 (commit 98b3531) | met on r28 |
| Clock-pin slew at TT (sign-off `clocks`) | 60 ps | r29 routed: no flop clock pin over 60 ps at SS (worst 47.0 ps), not yet checked at TT by the sign-off; r28: 17 pins over, worst 110.4 ps at g_engine[3].u_engine.command_scr[43]/CLK | own STA session, r29 (commit 41154b6); signoff run, r28 (commit 98b3531) | open until r29's sign-off |
| Clock skew, insertion, SRAM lead at SS | 80 ps, 450 ps, 30 to 100 ps | r29 routed, before the ECO: 110.0 ps (FF: 87.4 ps), 317.0 to 427.0 ps, 36.4 to 68.0 ps; r28 after its ECO: 84.4 ps (FF: 62.0 ps), 308.3 to 392.6 ps, 31.8 to 75.1 ps | own check, r29 route (commit 41154b6) and r28 (commit 98b3531) | open |
| SLVT share of cells | at most 32% | r29 routed: 4.75% (6,038 of 127,168 cells); r28: 3.35% | own check, r29 route (commit 41154b6) and r28 (commit 98b3531) | met |
| Hold buffers | under 8% of cell area | r29 routed: 1.30% (3,105 buffers, 226.4 of 17,370.3 um2); r28: 1.84% | own check, r29 route (commit 41154b6) and r28 (commit 98b3531) | met |
| Scan chains | 16, balanced, shift through all | r29: 15 x 1,100 to 1,101 and 1 x 58 (16,561 flops); r28: the shift simulation passes through every chain (16,387 flops) | flow, r29 (commit 41154b6); own check, r28 (commit 98b3531) | met on r28 |
| Gate-level bench, random and all-ones starts | all pass | 22 of 22 items on the synthesised and final netlists | signoff `gatesim`, r28 (commit 98b3531) | met on r28 |
| Equivalence, structure, crossings | pass | pass | signoff, r28 (commit 98b3531) | met on r28 |
| Netlist against RTL | proved equal | r29 placed netlist: 7 of 7 items pass (2 of 52,411 points on random cycles); r28: 9 of 17,171 registers differ (the widened mirror) | signoff `rtl`, r29 `3_place.odb` (commit 41154b6), r28 (commit 98b3531) | open until r29's final netlist is checked |
| Static IR drop per rail | at most 3% | 2.45% VDD, 2.70% VSS | signoff `ir`, r28 (commit 98b3531) | met on r28 |
| Routing, DRC, LVS | clean | r29: 0 router violations, DRC and LVS not run; r28: 0 opens, 0 shorts and 0 violations, DRC and LVS pass | flow, r29 (commit 41154b6); signoff, r28 (commit 98b3531) | met on r28 |
| B0 forecast | well inside 6% of cells | 0.01% of cells at SS and at FF | own script, r28 (commit 98b3531) | recorded |
| A0 timing ECO on the routed database | every miss repaired | r28: two rounds, 1,150 and 68 cells, routers 34 and 28 min, 0 violations; setup -14.9 ps after it | `make finish`, r28 (commit 98b3531) | not run on r29 |
| B0 ECO | pass, at most 6% of cells changed | r28: 1,038 cells changed (0.82%), route clean; 36 of 1,750 clock nets with other wires than A0; 15 data pins over 140 ps at SS; sign-off setup -26.3 ps, hold +5.2 ps | `make b0`, `make b0-metrics` and `make b0-signoff`, r28 (commit 98b3531) | open; not run on r29 |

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
In a dry run of commit c7d3c0b with an empty HOME, on a machine shared with
the sign-off run and the B0 repair of r28, it took 1,757 s (synthesis 485 s,
floorplan 144 s, global placement 921 s, legalisation 32 s, the floorplan
check 19 s and `--early` 156 s), while the other branches ended within 7
minutes (mutants 396 s, unit testbenches 161 s). That is over the 20-minute
aim. A dry run of commit 3c17643 on 6 cores (4 for the flow), beside the
tree stage of r29, passed every branch in 2,155 s (mutants 1,173 s on 2
cores).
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
Run r11 had a swap file beside it, which stayed unused. The ECO stage with both rounds took
1 h 41 min and the finish stage 11 min in run r28, whose whole sign-off run
took 65 min at 8 cores.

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
wires and routes again, and the finish stage reads its result. Before it
repairs, a flop that misses setup by more than 20 ps gets buffers of the
tree's type in front of its clock pin, as far as its output slack, its input
hold and the latest flop arrival allow (the specification, section Clock
trees). Where the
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
