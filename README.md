# Spikenard-QRT

Spikenard-QRT is the market-by-order queue-position tracker of our trading NIC.
It takes the decoded add, reduce, execute and delete messages of one exchange
feed, keeps every live order of up to 256 price levels in time priority in
AVL order-statistic trees, and after each message that touches a level holding
our own orders it sends each such order's orders ahead and shares ahead. The
NIC carries two copies, one per feed port. The block is one flat digital
design on ASAP7, to be closed at 900 MHz at the slow corner (SS, 0.63 V,
100 C), with six tree engines and 12 SRAMs.

![Frozen netlist after clock tree and global routing, run r05: SRAMs dark grey with their pin edge in red, cells blue, density-capped channels yellow, pins red on the die edge](runs/images/r05_global_route.png)

The design is **not signed off**. The RTL is frozen, complete at full size and
passes every testbench run against the reference model, with 99% line and
branch coverage. Run r05 takes the frozen netlist through scan, clock trees
and global routing with setup and hold met at SS on the flow's own estimates,
and the gate-level bench, equivalence, structure and crossing checks pass on
that netlist, while the proof against the RTL does not. Detailed routing ran short of memory and time and was stopped
in its first pass, so there is no GDS and no full sign-off run yet. Every
open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, engines x cycles per message | at most 48 | 6 x 7.15 = 42.9 | signoff `goals`, r05 | met in RTL simulation |
| Rank latency, one own order, no contention | at most 96 cycles | 56 cycles | signoff `goals`, r05 | met in RTL simulation |
| Bench runs against the model | all pass | 10 of 10 | signoff `bench`, r05 | met |
| Coverage | 90% of lines and branches | 99.4% lines, 99.3% branches | signoff `coverage`, r05 | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | signoff `mutants`, r05 | met, three survivors listed in r05 |
| Cells | about 48,000, at most 96,000 | 113,870 after synthesis | signoff `size`, r05 | open |
| Setup at SS, 1.111 ns | slack at least 0 | +5.0 ps after global-route repair (flow estimate) | r05 | open until routed and signed off |
| Hold at SS and FF | slack at least 0 | +10.0 ps after global-route repair (flow estimate) | r05 | open until routed and signed off |
| Outline, 3:2 at 54% | fixed at RTL freeze | 288.36 x 192.24 um, 54.3% at floorplan | r05 | fixed |
| SLVT share of cells | at most 32% | 3.5% | own check, r05 global route | met so far |
| Hold buffers | under 8% of cell area | 1.6% (3,794 buffers) | own check, r05 global route | met so far |
| Clock skew, insertion, SRAM lead | 80 ps, 450 ps, 30 to 100 ps | 81.4 ps, 471 ps, 45 to 98 ps at SS (estimated wires) | own check, r05 global route | open |
| Scan chains | 16, balanced, shift through all | 15 x 1,084 to 1,085 and 1 x 59, shift simulation passes | own check, r05 global route | open until the final netlist |
| Gate-level bench, random and all-ones starts | all pass | 20 of 20 on the synthesised and global-route netlists | signoff `gatesim`, r05 | open until the final netlist |
| Equivalence, structure, crossings | pass | pass on the global-route netlist | signoff, r05 | open until the final netlist |
| Netlist against RTL | proved equal | 3,520 of 16,967 registers and 296 macro inputs not proved, on the global-route netlist | signoff `rtl`, r05 | open, not investigated |
| Max transition | 200 ps | not measured on a routed database | | open |
| Static IR drop per rail | at most 3% | not run | | open |
| Routing, DRC, LVS | clean | detailed routing stopped at 90% of its first pass, 30,453 violations open, 42.7 GB | r05 | open |
| B0 ECO | pass | not started | | open |

The runs are described in `runs/`. The figures marked "flow estimate" come from
the flow's own timing with global-route parasitics, not from sign-off.

## Test command

```
make check
```

This runs the model's unit tests, checks that the committed test cases equal
the generator's output, runs `signoff run signoff/qrt.toml --only lock,design,bench`,
the mutant and coverage checks, the four-state reset simulation, the flow through
placement, the floorplan and scan check and `signoff run --early` on the
placed database. It takes about an hour, most of it in global placement and timing repair.
CI calls it from `.ci/run`.

`make signoff` rebuilds everything from the sources and runs the full
sign-off: the flow to GDS, `signoff run signoff/qrt.toml` (every check, both
modes, SS, TT and FF) and the project's own checks (floorplan and scan
targets, utilization, SLVT share, hold-buffer share, clock skew and insertion
delay, scan shift simulation, four-state reset simulation) and the B0
forecast. It takes several hours and runs outside CI.

Other targets: `make cases` writes the test cases again, `make bench`,
`make mutants` and `make coverage` run those sign-off checks alone, `make
metrics` and `make scan-shift` run the own checks, and `make synth`,
`make floorplan`, `make global_place`, `make place`, `make cts`, `make grt`,
`make route` and `make finish` run the flow stages. A stage runs again only
when the content of its inputs changes. `make handoff` collects the hand-off
views (GDS, netlist, SPEF, SDC, LEF and Liberty for SS and FF) in
`build/handoff`.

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
