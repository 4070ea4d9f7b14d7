# Spikenard-QRT

Spikenard-QRT is the market-by-order queue-position tracker of our trading NIC.
It takes the decoded add, reduce, execute and delete messages of one exchange
feed, keeps every live order of up to 256 price levels in time priority in
AVL order-statistic trees, and after each message that touches a level holding
our own orders it sends each such order's orders ahead and shares ahead. The
NIC carries two copies, one per feed port. The block is one flat digital
design on ASAP7, to be closed at 900 MHz at the slow corner (SS, 0.63 V,
100 C), with six tree engines and 12 SRAMs.

![Final database of run r32: twelve SRAMs (dark, pin edge red) in two rows, cells in blue with registers coloured by unit, density caps in yellow, pins in red on the west, east and south edges](runs/images/r32_layout.png)

The design is **not signed off**. The RTL is complete at full size and passes
every testbench run against the reference model, with 99% line and branch
coverage. The layout of this RTL is run r32: r29's detailed route (commit
41154b6) through four rounds of the timing ECO and the finish stage. Rounds
one and two ran at commit 20975c8 (run r30), round three at 2aeef09 (run
r31) and round four at 8c50f2b. Rounds three and four ran through the
stage's own commands, so `make finish` at 8c50f2b runs the whole ECO stage
again to rebuild this database. The whole sign-off run of r32 read SIGNOFF
FAIL with 26 checks passed, routing, DRC, LVS, IR drop, `clocks`, `rtl`,
`electrical`, `equiv` and `gatesim` among them:

* `slack` meets every limit: setup +4.5 ps at SS in the functional mode
  (TT +103.0 ps, FF +143.4 ps, shift +748.5 ps at SS) and hold +10.5 ps at
  FF in both modes. It read FAIL only because its pending row no longer
  applied, and that row is removed.
* `faults` is open: the planted clock fault cannot be judged while the own
  clock check fails on the clean database (`clk_core` skew 121.2 ps at SS
  against 80).
* The final netlist is proved equal to the RTL but for 2 of 52,411 compare
  points, which rest on 20,000 random cycles.

Utilization is 54.78% at the floorplan by the Specification's measure,
without tap cells, against 54% +/- 1, and the scan shift simulation passes
through all 16 chains. Every open item stands in `signoff/pending` with its
figure.

Every flop is timed in the shift mode. The shift constraints hold `scan_en`
at the scan flops, because OpenSTA passes no clock through a clock gate whose
test enable is a constant 1, and the flow's constraint checks fail on an
unconstrained shift endpoint.

B0 ran on r32's final database: its repair, the route of the nets it
changed and the finish stage, through the stages' own commands. It changed
0.86% of the cells with a clean route, SRAMs, clock cells and the grid
unchanged, and its whole sign-off run read SIGNOFF FAIL with 24 checks
passed. `rtl` and `clocks` pass every item on the B0 netlist and read FAIL
only on their stale pending rows, which are removed, and hold is met with
B0's 10 ps uncertainty (+5.0 ps at FF). Setup misses by 66.4 ps at SS on
199 endpoints, on the level-request paths that A0 meets by 4.5 ps, and 76
data pins are over B0's 140 ps at SS, worst 280.8 ps. Both come from the
B0 route: the repair's estimate read +11.1 ps and one data net over the
limit, and its slew relay on the level-request net added 64 ps. 40 clock
nets came out with other wires than in A0. The hand-off views of both
revisions were written from r32 and its B0, the Liberty views from each
revision's functional SDC, so `scan_en` has no timing arc in them.

## Targets and results

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Throughput, engines x cycles per message | at most 48 | 6 x 7.10 = 42.6 | signoff `bench` figures, RTL of r29 (commit 3c17643) | met in RTL simulation |
| Rank latency, one own order, no contention | at most 96 cycles | 56 cycles | signoff `bench` figures, RTL of r29 (commit 3c17643) | met in RTL simulation |
| Bench runs against the model | all pass | 11 of 11 | signoff `bench`, RTL of r29 (commit 3c17643) | met |
| Coverage | 90% of lines and branches | 99.3% lines, 99.0% branches | signoff `coverage`, RTL of r29 (commit 3c17643) | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | signoff `mutants`, RTL of r29 (commit 3c17643) | met; survivors 19, 26 and 91 as on r27's RTL |
| Four-state reset simulation | no unknown control output | passes | own check, RTL of r29 (commit 3c17643) | met |
| Cells | planned 137,000, at most 205,500 | 114,823 in the synthesised netlist, 103,379 without buffers and ties; 128,143 placed in the final database | signoff `size` and `placement`, r32 (commit 8c50f2b) | met (the plan of 48,000 was corrected after synthesis, see the specification, section Status) |
| Outline, 3:2 at 54% | fixed at RTL freeze, 54% +/- 1 at the floorplan, without tap cells | 288.36 x 192.24 um; 54.78% at the floorplan | own check, r32 (commit 8c50f2b) | met |
| Setup at SS, 1.111 ns | slack at least 0 | func +4.5 ps (engine 5's state to u_dispatch.more_busy), TT +103.0 ps, FF +143.4 ps; shift +748.5 ps | signoff run, r32 (commit 8c50f2b) | met |
| Hold at SS and FF | slack at least 0 | +23.6 ps at SS, +19.7 ps at TT, +10.5 ps at FF, func and shift with every flop timed | signoff run, r32 (commit 8c50f2b) | met |
| Max transition | 200 ps | no pin over at SS, TT or FF (`electrical` 13 of 13 items) | signoff run, r32 (commit 8c50f2b) | met |
| Clock-pin slew at TT (sign-off `clocks`) | 60 ps | every flop clock pin within it (`clocks` 16 of 16 items) | signoff run, r32 (commit 8c50f2b) | met |
| Clock skew, insertion, SRAM lead at SS | 80 ps, 450 ps, 30 to 100 ps | 121.2 ps (FF: 87.8 ps), 317.5 to 438.7 ps, 36.0 to 67.7 ps | own check, r32 (commit 8c50f2b) | open (skew) |
| SLVT share of cells | at most 32% | 4.92% (6,302 of 128,143 cells) | own check, r32 (commit 8c50f2b) | met |
| Hold buffers | under 8% of cell area | 1.52% (3,654 buffers, 266.4 of 17,481.2 um2) | own check, r32 (commit 8c50f2b) | met |
| Scan chains | 16, balanced, shift through all | 15 x 1,100 to 1,101 and 1 x 58; the shift simulation passes through every chain (16,561 flops, 2,302 shift cycles) | flow, r29 (commit 41154b6); own check, r32 (commit 8c50f2b) | met |
| Gate-level bench, random and all-ones starts | all pass | 22 of 22 items on the synthesised and final netlists | signoff `gatesim`, r32 (commit 8c50f2b) | met |
| Equivalence, structure, crossings | pass | pass | signoff, r32 (commit 8c50f2b) | met |
| Netlist against RTL | proved equal | A0 and B0 final netlists: every item passes; 2 of 52,411 compare points (u_level_table.pending_mask[52] and pending_wdata[52]) rest on 20,000 random cycles | signoff `rtl`, r32 and its B0 (commit 8c50f2b) | met |
| Static IR drop per rail | at most 3% | 2.48% VDD, 2.72% VSS | signoff `ir`, r32 (commit 8c50f2b) | met |
| Routing, DRC, LVS | clean | 0 opens, 0 shorts and 0 violations on 128,564 nets (1,066,259 um, 1,564,860 vias), DRC and LVS pass | signoff, r32 (commit 8c50f2b) | met |
| B0 forecast | well inside 6% of cells | 0.05% of cells at SS and 0.02% at FF; 0 endpoints under 10 ps of hold; 66 data nets over 140 ps at SS (worst 194.5 ps) | own script, r32 (commit 8c50f2b) | recorded |
| A0 timing ECO on the routed database | every miss repaired | four rounds: 1,165 and 85 cells (r30), 3 cells (r31), 2 cells and one launch clock moved (r32); routers 37, 32, 33 and 22.5 min, 0 violations; setup +4.5 ps after it | `make finish` rounds one and two, r30 (commit 20975c8); the rounds' own commands, r31 (commit 2aeef09) and r32 (commit 8c50f2b) | met |
| B0 ECO | pass, at most 6% of cells changed | r32: 1,097 cells changed (0.86%), route clean, SRAMs, clock cells and grid unchanged; 40 of 1,775 clock nets with other wires than A0; 76 data pins over 140 ps at SS (worst 280.8 ps); sign-off setup -66.4 ps at SS on 199 endpoints, hold +5.0 ps at FF; `rtl` and `clocks` pass every item | B0 repair, route and finish commands, `make b0-metrics` and the B0 sign-off run, r32 (commit 8c50f2b) | open |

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
In a dry run of commit 148ded2 with an empty HOME, with nothing else
running, it took 1,135 s (synthesis 347 s, floorplan 89 s, global placement
578 s, legalisation 20 s, the floorplan check 14 s and `--early` 87 s),
within the 20-minute aim, while the other branches ended within 5 minutes
(mutants 287 s, unit testbenches 107 s). Shared with other runs it takes
longer: a dry run of commit c7d3c0b beside the sign-off run and the B0
repair of r28 took 1,757 s.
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
Run r11 had a swap file beside it, which stayed unused. The ECO stage with two rounds took
1 h 50 min and the finish stage 12 min in run r30; r32's fourth round took
about 50 min with its extraction and route, the finish stage 8 min, and
the whole sign-off run 51 min at 8 cores
beside the B0 repair, the own checks and the A0 hand-off views.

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
trees). An output port that misses setup with its last logic gate over
100 um away gets a copy of that gate beside the port, each input taken from
the buffered copy of its net driven nearest the port, with repeaters every
70 um (`flow/port_gate.tcl`; port `feed_ready` in run r30). Where the
extraction of that route still shows a setup, hold or slew miss, the stage
repairs and routes a second time with small margins (`flow/eco.mk`), and a
third time where the second route still misses. From the third round on, an
SRAM whose inputs miss setup by more than 20 ps gets buffers of the tree's
type in front of its clock pin, as far as its lead over the mean flop
arrival at SS stays at least 35 ps, its outputs keep the setup margin and
its inputs the hold margin (the level table's SRAM in run r31). A fourth
round runs where the third route still misses. In it, a flop that launches
a miss takes its clock from its leaf buffer's input, one level up its own
tree, as far as its input setup, its output hold, its clock-pin slew and the
earliest flop arrival allow, and capture flops that miss by more than 5 ps
get a later clock (engine 4's level-request flop, 44.1 ps earlier, in run
r32). It extracts in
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
