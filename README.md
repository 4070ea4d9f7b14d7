# Spikenard-QRT

Spikenard-QRT is the market-by-order queue-position tracker of our trading NIC.
It takes the decoded add, reduce, execute and delete messages of one exchange
feed, keeps every live order of up to 256 price levels in time priority in
AVL order-statistic trees, and after each message that touches a level holding
our own orders it sends each such order's orders ahead and shares ahead. The
NIC carries two copies, one per feed port. The block is one flat digital
design on ASAP7, to be closed at 900 MHz at the slow corner (SS, 0.63 V,
100 C), with six tree engines and 12 SRAMs.

![Placed trial netlist, run r03](runs/images/r03_place.png)

The design is **not signed off**. The RTL is complete at full size and passes
every testbench run against the reference model. The trial netlist is placed
at 1.111 ns and misses setup by 13.9 ps with estimated wires. Nothing has
been routed yet. The
RTL is not frozen, so the outline is not fixed yet.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, engines x cycles per message | at most 48 | 6 x 7.15 = 42.9 | `workload` bench run, r03 commit | met in RTL simulation |
| Rank latency, one own order, no contention | at most 96 cycles | 56 cycles | `latency` bench run, r03 commit | met in RTL simulation |
| Bench runs against the model | all pass | 10 of 10 | signoff `bench`, r03 commit | met |
| Mutants | 26 of 30 and 14 of 20 caught | passed, 6 survivors | signoff `mutants`, r03 commit | met, survivors listed in r02 |
| Setup at SS, 1.111 ns | slack at least 0 | WNS -13.9 ps, TNS -0.62 ns (placed, estimated wires) | r03 | open |
| Hold at SS and FF | slack at least 0 | -4.3 ps with ideal clocks | r03 | open, no clock tree yet |
| Cells | about 48,000, at most 96,000 without buffers | 113,883 (102,485 without buffers) | r03 synthesis | open |
| SLVT share of cells | at most 32% | 2.5% | r01 | met so far, not routed |
| Outline, 3:2 at 54% utilisation | fixed at RTL freeze | 288.36 x 192.24 um, 54.3% | r03 | not fixed yet |
| Max transition | 200 ps | not measured | | open |
| Static IR drop per rail | at most 3% | not run | | open |
| Hold buffers | under 8% of cell area | not run | | open |
| Routing, DRC, LVS, B0 ECO | pass | not run | | open |

The runs are described in `runs/`; "r03 commit" means the RTL that run r03
placed. Every open sign-off item stands in
`signoff/pending` with its figure.

## Test command

```
make check
```

This runs the model's unit tests, checks that the committed test cases equal
the generator's output, runs `signoff run signoff/qrt.toml --only lock,design,bench`
and the mutant check, the four-state reset simulation, the flow through
placement, the floorplan and scan check and `signoff run --early` on the
placed database. It takes about an hour, most of it in global placement and timing repair.
CI calls it from `.ci/run`.

Other targets: `make cases` writes the test cases again, `make bench` and
`make mutants` run those sign-off checks alone, and `make synth`,
`make floorplan`, `make global_place` and `make place` run the flow stages.
A stage runs again only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator,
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
| `scripts/` | the floorplan and scan check, the CI runner |
| `signoff/` | sign-off configuration, the locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and their records |
