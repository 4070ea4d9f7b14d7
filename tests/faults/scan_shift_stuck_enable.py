#!/usr/bin/env python3
# Deliberate test bug for the scan shift check: the SE pin of one flop in the
# middle of chain 6 is tied low in the netlist copy that the check reads. The
# chain still traces, so only the shift simulation can find it.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "scan_shift"))
import chains  # noqa: E402

OUTPUT_PINS = {pin: "output" for pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out")}


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/scanshift/qrt.v"
    netlist = chains.Netlist(path, lambda cell: OUTPUT_PINS)
    chain = chains.trace_chain(netlist, 6, len(netlist.cells) + 16)
    if chain["error"]:
        sys.exit("chain 6 must trace cleanly before the damage")
    flop = chain["flops"][len(chain["flops"]) // 2]

    text = open(path).read()
    match = re.search(r"\s\\?" + re.escape(flop) + r"\s*\(", text)
    start, end = match.start(), text.index(";", match.end())
    damaged, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"{flop} has no SE connection")
    open(path, "w").write(text[:start] + damaged + text[end:])
    print(f"SE of {flop} (chain 6) tied low")


if __name__ == "__main__":
    main()
