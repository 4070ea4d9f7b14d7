#!/usr/bin/env python3
# Deliberate test bug for the scan shift check: the SI pin of a flop in the
# middle of chain 3 is moved onto the net that feeds a flop in the middle of
# chain 9, in the netlist copy that the check reads.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "scan_shift"))
import chains  # noqa: E402

OUTPUT_PINS = {pin: "output" for pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out")}


def statement(text, instance):
    match = re.search(r"\s\\?" + re.escape(instance) + r"\s*\(", text)
    if match is None:
        sys.exit(f"instance {instance} not found")
    return match.start(), text.index(";", match.end())


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/scanshift/qrt.v"
    netlist = chains.Netlist(path, lambda cell: OUTPUT_PINS)
    limit = len(netlist.cells) + 16
    moved_chain = chains.trace_chain(netlist, 3, limit)
    source_chain = chains.trace_chain(netlist, 9, limit)
    if moved_chain["error"] or source_chain["error"]:
        sys.exit("chains 3 and 9 must trace cleanly before the damage")
    moved = moved_chain["flops"][len(moved_chain["flops"]) // 2]
    source = source_chain["flops"][len(source_chain["flops"]) // 2]

    text = open(path).read()
    start, end = statement(text, source)
    net = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
    start, end = statement(text, moved)
    damaged, count = re.subn(r"\.SI\([^()]*\)", lambda match: f".SI({net})", text[start:end])
    if count != 1:
        sys.exit(f"{moved} has no SI connection")
    open(path, "w").write(text[:start] + damaged + text[end:])
    print(f"SI of {moved} (chain 3) moved to {net.strip()}, the scan input of {source} (chain 9)")


if __name__ == "__main__":
    main()
