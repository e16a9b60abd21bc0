#!/usr/bin/env python3
# usage: scan_break.py CELLS_V link|enable[:CHAIN] NETLIST OUT
# writes a copy of NETLIST in which one flop in the middle of CHAIN (default 0)
# has its scan input left open (link) or its scan enable tied low (enable)

import re
import sys
from pathlib import Path

from scan_trace import Level, cell_library, parse_netlist


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: scan_break.py CELLS_V link|enable[:CHAIN] NETLIST OUT")
    cells_path, spec, netlist, out = sys.argv[1:]
    kind, _, chain = spec.partition(":")
    chain = int(chain or 0)
    if kind not in ("link", "enable"):
        sys.exit(f"FAIL unknown break {kind}")

    module = next(iter(parse_netlist(netlist).values()))
    level = Level(module, cell_library(cells_path), {})
    flops = level.trace(chain)[3]
    if len(flops) < 3:
        sys.exit(f"FAIL chain {chain} has {len(flops)} flops of its own in {netlist}")
    position = len(flops) // 2
    flop = flops[position]
    cell = module.instances[flop][0]

    text = Path(netlist).read_text()
    name = flop if not flop.startswith("\\") else flop + " "
    start = re.search(re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text)
    if not start:
        sys.exit(f"FAIL {flop} not found in the text of {netlist}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    pin = "SCD" if kind == "link" else "SCE"
    value = "" if kind == "link" else "1'b0"
    changed, count = re.subn(rf"\.{pin}\((\\\S+\s|[^()]*)\)", f".{pin}({value})", statement)
    if count != 1:
        sys.exit(f"FAIL {flop} has no {pin} connection")
    Path(out).write_text(text[:start.start()] + changed + text[end:])
    print(f"broken: {pin} of {flop} set to '{value}', flop {position + 1} of {len(flops)} in chain {chain}")


if __name__ == "__main__":
    main()
