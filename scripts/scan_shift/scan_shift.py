#!/usr/bin/env python3
"""Scan shift simulation of the gate-level netlist of a placed or routed database."""

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chains  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LIBRARY_KINDS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "cells", "ICGx1_ASAP7_75t_R.sv")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CHAIN_CLOCKS = ["clk_core"] * 15 + ["clk_reg"]


class Failure(Exception):
    pass


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Child processes run in their own group, so a time-out also ends the
# compilers and simulators that they start.
def run(command, log, timeout, env=None):
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                                       start_new_session=True)
        except FileNotFoundError:
            raise Failure(f"{command[0]} not found")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if status != 0:
        raise Failure(f"{os.path.basename(command[0])} exited with {status}, see {log}")


def write_netlist(database, netlist, force):
    if not os.path.isfile(database):
        raise Failure(f"database {database} not found")
    digest = file_hash(database)
    stamp_path = netlist + ".source"
    stamp = {}
    if os.path.isfile(stamp_path):
        stamp = json.load(open(stamp_path))

    if force or not os.path.isfile(netlist) or stamp.get("database_hash") != digest:
        env = dict(os.environ, SCAN_DB=database, SCAN_NETLIST=netlist + ".part")
        run(["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(HERE, "write_netlist.tcl")],
            netlist + ".log", 600, env)
        if not os.path.isfile(netlist + ".part"):
            raise Failure(f"OpenROAD wrote no netlist from {database}")
        os.replace(netlist + ".part", netlist)
        stamp = {"database": database, "database_hash": digest, "netlist_hash": file_hash(netlist)}
        json.dump(stamp, open(stamp_path, "w"), indent=1)
        print(f"Netlist {netlist} written from {database}")
    elif stamp.get("netlist_hash") != file_hash(netlist):
        print(f"Note: {netlist} was changed after it was written from {database}")
    else:
        print(f"Netlist {netlist} is current for {database}")


# Behavioural cell models and pin directions, both from the kit's Liberty
def write_models(folder):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for kind in LIBRARY_KINDS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_{kind}_{threshold}_SS_nldm_*.lib*")))
            if not found:
                raise Failure(f"no {kind} {threshold} Liberty file in {kit}")
            libraries.append(found[-1])
    macros = [os.path.join(kit, f"{name}.lib") for name in MACROS]
    for path in macros:
        if not os.path.isfile(path):
            raise Failure(f"Liberty file {path} not found")

    os.makedirs(folder, exist_ok=True)
    models = os.path.join(folder, "cells.v")
    ports = os.path.join(folder, "ports.json")
    script = os.path.join(folder, "models.ys")
    with open(script, "w") as out:
        for path in libraries:
            out.write(f"read_liberty -ignore_miss_func {path}\n")
        out.write(f"write_verilog -noattr {models}\n")
        out.write("design -reset\n")
        for path in libraries + macros:
            out.write(f"read_liberty -lib {path}\n")
        out.write(f"write_json {ports}\n")
    run(["yosys", "-q", "-s", script], os.path.join(folder, "models.log"), 600)

    modules = json.load(open(ports))["modules"]
    directions = {name: {pin: port["direction"] for pin, port in module["ports"].items()}
                  for name, module in modules.items()}
    sources = [models, CLOCK_GATE_MODEL] + [os.path.join(ROOT, "tb", "macros", f"{name}.sv") for name in MACROS]
    defined = set()
    for path in sources:
        defined.update(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", open(path).read(), re.M))
    return directions, sources, defined


def physical_stubs(netlist, defined, path):
    missing = sorted(set(netlist.cells.values()) - defined)
    stubs = [cell for cell in missing if PHYSICAL_ONLY.match(cell)]
    unknown = [cell for cell in missing if cell not in stubs]
    if unknown:
        raise Failure(f"no simulation model for {', '.join(unknown)}")
    for name, cell in netlist.cells.items():
        if cell in stubs and netlist.pins[name]:
            raise Failure(f"physical-only cell {name} ({cell}) has signal connections")
    with open(path, "w") as out:
        for cell in stubs:
            out.write(f"module {cell} ();\nendmodule\n")
    return stubs


def read_record(path):
    record = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5:
            raise Failure(f"unreadable line in {path}: {line.strip()}")
        index, clock, count, first, last = fields
        record[int(index)] = {"clock": clock, "flops": int(count),
                              "first": first.replace("\\", ""), "last": last.replace("\\", "")}
    return record


def trace_all(netlist, record):
    limit = len(netlist.cells) + 16
    clocks = {}
    traced = []
    owner = {}
    for index in range(len(CHAIN_CLOCKS)):
        chain = chains.trace_chain(netlist, index, limit)
        chain["problems"] = []
        if chain["error"]:
            chain["problems"].append(chain["error"])
        if chain["start"] and not chain["flops"]:
            chain["problems"].append("holds no flops")

        domains = {}
        shared = {}
        for flop in chain["flops"]:
            domain = chains.clock_port(netlist, flop, clocks)
            domains[domain] = domains.get(domain, 0) + 1
            if flop in owner:
                shared[owner[flop]] = shared.get(owner[flop], 0) + 1
            else:
                owner[flop] = index
        for other, count in shared.items():
            chain["problems"].append(f"{count} flops shared with chain {other}")
        chain["clock"] = "/".join(sorted(str(domain) for domain in domains)) or "-"
        if domains and set(domains) != {CHAIN_CLOCKS[index]}:
            chain["problems"].append(f"flops clocked by {chain['clock']}, expected {CHAIN_CLOCKS[index]}")

        chain["record"] = "-"
        if record is not None:
            expected = record.get(index)
            if expected is None:
                chain["record"] = "missing"
                chain["problems"].append("not in the chain record")
            else:
                found = {"clock": chain["clock"], "flops": len(chain["flops"]),
                         "first": chain["flops"][0] if chain["flops"] else "-",
                         "last": chain["flops"][-1] if chain["flops"] else "-"}
                differ = [key for key in expected if expected[key] != found[key]]
                chain["record"] = "differs" if differ else "match"
                for key in differ:
                    chain["problems"].append(f"record {key} {expected[key]}, netlist {found[key]}")
        traced.append(chain)
    unchained = [flop for flop in netlist.scan_flops() if flop not in owner]
    return traced, unchained


def build_simulation(folder, sources, threads, timeout):
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    # DFG optimisation and C++ optimisation are turned off because they take
    # two thirds of the build time on a flat netlist, and the run is short.
    flags = ["--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads), "-fno-dfg",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "--top-module", "scan_shift_tb", "-o", "scan_shift"]
    digest = hashlib.sha256((version + " ".join(flags)).encode())
    for path in sources:
        digest.update(file_hash(path).encode())
    key = digest.hexdigest()
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, "scan_shift")
    key_path = os.path.join(folder, "simulation.key")
    if os.path.isfile(binary) and os.path.isfile(key_path) and open(key_path).read() == key:
        print("Simulation model unchanged, reused")
        return binary

    shutil.rmtree(objects, ignore_errors=True)
    if os.path.exists(key_path):
        os.remove(key_path)
    env = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    start = time.time()
    run(["verilator"] + flags + ["-Mdir", objects] + sources, os.path.join(folder, "build.log"), timeout, env)
    if not os.path.isfile(binary):
        raise Failure("Verilator built no simulation binary")
    open(key_path, "w").write(key)
    print(f"Simulation model built in {time.time() - start:.0f} s")
    return binary


def simulate(folder, binary, traced, timeout):
    lengths = [len(chain["flops"]) if chain["start"] and chain["flops"] else -1 for chain in traced]
    cycles = 2 * max(lengths + [0]) + 100
    arguments = [f"+cycles={cycles}"]
    for chain, length in zip(traced, lengths):
        arguments.append(f"+length{chain['index']}={length}")
        arguments.append(f"+invert{chain['index']}={chain['inverters'] % 2}")
    log = os.path.join(folder, "simulation.log")
    start = time.time()
    run([binary] + arguments, log, timeout)
    print(f"Simulation of {cycles} cycles took {time.time() - start:.0f} s")

    text = open(log).read()
    if not re.search(r"^SIMULATION DONE", text, re.M):
        raise Failure(f"simulation did not finish, see {log}")
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", text, re.M):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    for chain, length in zip(traced, lengths):
        chain["compared"] = chain["mismatches"] = "-"
        if length < 0:
            continue
        result = results.get(chain["index"])
        if result is None:
            chain["problems"].append("no simulation result")
            continue
        compared, mismatches, first = result
        chain["compared"], chain["mismatches"] = compared, mismatches
        if compared != cycles - length:
            chain["problems"].append(f"compared {compared} bits, expected {cycles - length}")
        if mismatches:
            chain["problems"].append(f"{mismatches} mismatches from cycle {first}")
    return cycles


def report(traced, path):
    lines = [f"{'chain':>5}  {'clock':<8}  {'flops':>5}  {'inverting':>9}  {'buffers':>7}  "
             f"{'compared':>8}  {'mismatches':>10}  {'record':<7}  result"]
    for chain in traced:
        result = "pass" if not chain["problems"] else "FAIL " + "; ".join(chain["problems"])
        lines.append(f"{chain['index']:>5}  {chain['clock']:<8}  {len(chain['flops']):>5}  "
                     f"{chain['inverters']:>9}  {chain['buffers']:>7}  {chain.get('compared', '-'):>8}  "
                     f"{chain.get('mismatches', '-'):>10}  {chain['record']:<7}  {result}")
    text = "\n".join(lines)
    print(text)
    open(path, "w").write(text + "\n")


def check(arguments):
    folder = arguments.work
    os.makedirs(folder, exist_ok=True)
    netlist_path = os.path.join(folder, "qrt.v")
    write_netlist(arguments.db, netlist_path, arguments.netlist_only)
    if arguments.netlist_only:
        return []

    start = time.time()
    directions, sources, defined = write_models(os.path.join(folder, "models"))
    try:
        netlist = chains.Netlist(netlist_path, directions.get)
    except chains.NetlistError as error:
        raise Failure(str(error))
    if netlist.top != "qrt":
        raise Failure(f"netlist top is {netlist.top}, not qrt")
    stubs_path = os.path.join(folder, "models", "physical.v")
    physical_stubs(netlist, defined, stubs_path)

    record_path = arguments.record or os.path.join(os.path.dirname(arguments.db), "scan_chains.txt")
    record = None
    if os.path.isfile(record_path):
        record = read_record(record_path)
        print(f"Chain record {record_path} read for the cross-check")
    else:
        print(f"Note: no chain record at {record_path}, cross-check left out")
    traced, unchained = trace_all(netlist, record)
    scan_flops = len(netlist.scan_flops())
    print(f"Netlist read and traced in {time.time() - start:.0f} s: {len(netlist.cells)} instances, "
          f"{scan_flops} scan flops")

    sources = sources + [stubs_path, netlist_path, os.path.join(HERE, "scan_shift_tb.sv")]
    binary = build_simulation(folder, sources, arguments.threads, arguments.build_timeout)
    cycles = simulate(folder, binary, traced, arguments.run_timeout)
    report(traced, os.path.join(folder, "report.txt"))

    failures = [f"chain {chain['index']}" for chain in traced if chain["problems"]]
    if unchained:
        print(f"Scan flops on no chain: {len(unchained)}, for example {', '.join(unchained[:3])}")
        failures.append(f"{len(unchained)} scan flops on no chain")
    if not failures:
        print(f"{len(traced)} chains, {scan_flops} scan flops, {cycles} shift cycles")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--work", default="build/scanshift")
    parser.add_argument("--record", help="chain record to cross-check (default: scan_chains.txt beside the database)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=600)
    parser.add_argument("--netlist-only", action="store_true", help="write the netlist again and stop")
    arguments = parser.parse_args()

    try:
        failures = check(arguments)
    except Failure as error:
        failures = [str(error)]
    except Exception as error:
        failures = [f"{type(error).__name__}: {error}"]
    if arguments.netlist_only and not failures:
        return 0
    if failures:
        print("SCAN SHIFT FAIL " + ", ".join(failures))
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
