# Spikenard-QRT

Spikenard-QRT is the market-by-order queue-position tracker of our trading NIC.
It takes the decoded add, reduce, execute and delete messages of one exchange
feed, keeps every live order of up to 256 price levels in time priority in
AVL order-statistic trees, and after each message that touches a level holding
our own orders it sends each such order's orders ahead and shares ahead. The
NIC carries two copies, one per feed port. The block is one flat digital
design on ASAP7, to be closed at 900 MHz at the slow corner (SS, 0.63 V,
100 C), with six tree engines and 12 SRAMs.

![Final database of run r28, after the timing ECO: twelve SRAMs (dark, pin edge red) in two rows, cells in blue with registers coloured by unit, density caps in yellow, pins in red on the west, east and south edges](runs/images/r28_layout.png)

The design is **not signed off**. The RTL is complete at full size and passes
every testbench run against the reference model, with 99% line and branch
coverage. The current layout is run r28 (commit 98b3531), which is r27's
layout of this RTL after the timing ECO.

The whole sign-off run on r28's final database reads SIGNOFF FAIL: 23 checks
pass, among them the bench on the final netlist, equivalence, crossings,
routing, DRC, LVS and IR drop. What is open:

* `slack`: setup misses by 14.9 ps at SS on 2 endpoints, both at the end of
  dispatch's bucket-head write decision (from the state register through a
  128-way head select and the freed-level compare). Hold passes in both modes
  with 10.3 ps at FF.
* `clocks`: 17 command-register clock pins of engines 3 and 5 are over the
  60 ps clock-pin slew that the check allows at TT (worst 110.4 ps).
* `rtl`: 9 registers of the own table's level mirror differ from the RTL as
  the check pairs them. Synthesis widened the 64 x 8 mirror by 32 into two
  256-bit words, so the netlist's `mirror_level[1][0]` to `[1][7]` hold slot
  32, and the check pairs them by name with the RTL's slot 1. The row is
  listed as a fault of the command (`tool:`). No own check stands in yet, and
  the bench passes on the same netlist.
* `electrical` failed only on a pending row that no longer matched a miss.
  No pin is over the 200 ps slew limit, and the row is removed.
* `faults`: two planted faults cannot be judged while the own utilization
  and clock checks fail on the clean database.

Of the project's own checks, the `clk_core` skew is 84.4 ps at SS against 80
(62.0 ps at FF), and the floorplan utilization of the present RTL is 55.32%
with the tap cells counted, against 54% +/- 1. The rest pass, the scan shift
simulation through all 16 chains included.

Every flop is timed in the shift mode. The shift constraints hold `scan_en`
at the scan flops, because OpenSTA passes no clock through a clock gate whose
test enable is a constant 1, and the flow's constraint checks fail on an
unconstrained shift endpoint.

The B0 ECO ran on r28's final database. It changed 0.82% of the cells, the
route is clean, and SRAMs, clock cells and the grid are unchanged, but 36
clock nets came out with other wires than in A0 and 15 data pins stay over
B0's 140 ps at SS, the worst at port `scan_out[5]` (167.7 ps). Its sign-off
reads setup -26.3 ps at SS on 3 endpoints, the same bucket-head decision
first, and hold +5.2 ps at FF with B0's 10 ps uncertainty. It ends SIGNOFF
FAIL with 23 checks passed (routing, DRC and LVS among them). `make handoff`
wrote the views of both revisions from r28, the Liberty views from each
revision's functional SDC, so `scan_en` has no timing arc in them. Every open
item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Throughput, engines x cycles per message | at most 48 | 6 x 7.11 = 42.7 | signoff `bench` figures, RTL of r27 (commit 40947cc) | met in RTL simulation |
| Rank latency, one own order, no contention | at most 96 cycles | 56 cycles | signoff `bench` figures, RTL of r27 (commit 40947cc) | met in RTL simulation |
| Bench runs against the model | all pass | 11 of 11 | signoff `bench`, RTL of r27 (commit 40947cc) | met |
| Coverage | 90% of lines and branches | 99.4% lines, 99.1% branches | signoff `coverage`, RTL of r27 (commit 40947cc) | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | signoff `mutants`, RTL of r27 (commit 40947cc) | met; survivors 19 and 91 as in r14, and 26, which the r27 record shows to change no output |
| Cells | planned 137,000, at most 205,500 | 116,114 after synthesis, 104,321 without buffers and ties | signoff `size`, r28 netlist (commit 98b3531) | met (the plan of 48,000 was corrected after synthesis, see the specification, section Status) |
| Setup at SS, 1.111 ns | slack at least 0 | func: -14.9 ps on 2 endpoints, TNS -16.6 ps, u_dispatch.state[0] to u_dispatch.held_write and to u_dispatch.state[1]; shift, every flop timed: +762.6 ps | signoff run, r28 (commit 98b3531) | open |
| Hold at SS and FF | slack at least 0 | +10.3 ps at FF, +20.5 ps at TT, +28.1 ps at SS, func and shift with every flop timed | signoff run, r28 (commit 98b3531) | met |
| Max transition | 200 ps | no pin over at SS, TT or FF (worst port scan_out[5] at 198.2 ps, SS) | signoff run, r28 (commit 98b3531) | met |
| Clock-pin slew at TT (sign-off `clocks`) | 60 ps | 17 pins over, worst 110.4 ps at g_engine[3].u_engine.command_scr[43]/CLK, all command registers of engines 3 and 5 | signoff run, r28 (commit 98b3531) | open |
| Outline, 3:2 at 54% | fixed at RTL freeze, 54% +/- 1 at the floorplan | 288.36 x 192.24 um; 55.32% at the floorplan with the tap cells counted (54.84% without them, the floorplan stage's figure), 58.07% final | own check, r28 (commit 98b3531) | open: the r27 repairs added 0.59 points |
| SLVT share of cells | at most 32% | 3.35% (4,244 of 126,718 cells) | own check, r28 (commit 98b3531) | met |
| Hold buffers | under 8% of cell area | 1.84% (4,363 buffers, 318.1 of 17,249.3 um2) | own check, r28 (commit 98b3531) | met |
| Clock skew, insertion, SRAM lead at SS | 80 ps, 450 ps, 30 to 100 ps | 84.4 ps (FF: 62.0 ps), 308.3 to 392.6 ps, 31.8 to 75.1 ps; r25: 130.4 ps, r27 before the ECO: 116.3 ps | own check, r28 (commit 98b3531) | open (insertion and SRAM lead met) |
| Scan chains | 16, balanced, shift through all | 15 x 1,088 to 1,089 and 1 x 58 (16,387 flops); the shift simulation passes through every chain (2,278 shift cycles) | own check, r28 final netlist (commit 98b3531) | met |
| Four-state reset simulation | no unknown control output | passes | own check, RTL of r27 (commit 40947cc) | met |
| Gate-level bench, random and all-ones starts | all pass | 22 of 22 items on the synthesised and final netlists | signoff `gatesim`, r28 (commit 98b3531) | met |
| Equivalence, structure, crossings | pass | pass | signoff, r28 (commit 98b3531) | met |
| Netlist against RTL | proved equal | 9 of 17,171 registers differ as the check pairs them (u_own_table.mirror_level[1][0] to [1][7], slot_set[1]), 8 without a partner (mirror_level[0][8] to [0][15]); r11 was equal | signoff `rtl`, r28 (commit 98b3531) | open (`tool:`): the check pairs the widened mirror's words with the RTL's slots by name |
| Static IR drop per rail | at most 3% | 2.45% VDD, 2.70% VSS | signoff `ir`, r28 (commit 98b3531) | met |
| Routing, DRC, LVS | clean | 0 opens, 0 shorts and 0 violations on 127,138 signal nets; DRC and LVS pass | signoff, r28 (commit 98b3531) | met |
| B0 forecast | well inside 6% of cells | 0.01% of cells at SS and at FF (0 endpoints under 10 ps of hold, 17 and 7 data nets over 140 ps); r25: about 0.03% | own script, r28 (commit 98b3531) | recorded |
| A0 timing ECO on the routed database | every miss repaired | r28: first round 1,150 cells (a later clock for held_write, 632 hold buffers), estimate +2.2 ps, routed -77.5 ps; second round 68 cells (seven more later clocks), estimate +10.7 ps; routers 34 and 28 min, 0 violations, 47.8 GB peak; the sign-off figures above | `make finish`, r28 (commit 98b3531) | open: setup -14.9 ps |
| B0 ECO | pass, at most 6% of cells changed | r28: 1,038 cells changed (0.82%: 981 added, 57 resized), route clean (45 min), SRAMs, clock cells and grid unchanged; 36 of 1,750 clock nets with other wires than A0; 15 data pins over 140 ps at SS (worst port scan_out[5], 167.7 ps); sign-off setup -26.3 ps at SS on 3 endpoints, hold +5.2 ps at FF; SLVT 3.38%, hold buffers 1.83% | `make b0`, `make b0-metrics` and `make b0-signoff`, r28 (commit 98b3531) | open |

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
aim.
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
