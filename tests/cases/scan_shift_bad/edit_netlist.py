#!/usr/bin/env python3
# ============================================================================
# edit_netlist.py    Netlist with one broken chain link or held flop
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))

import trace_chains  # noqa: E402
from scan_shift import kit_views  # noqa: E402

# "break" opens the scan data pin of a flop in the middle of chain 3, so
# the trace must stop there. "reset" ties the reset of a flop in the middle
# of chain 5 low, which the trace cannot see and the shift must.
EDITS = {
    "break": (3, "SCD", ""),
    "reset": (5, "RESET_B", "1'b0"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=sorted(EDITS))
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    chain, pin, connection = EDITS[arguments.edit]

    text = open(arguments.netlist).read()
    cell_liberty, sram_liberty, _ = kit_views()
    directions = trace_chains.read_directions([cell_liberty] + sram_liberty)
    graph = trace_chains.Graph(trace_chains.Reader(text, "alsephina_mos").read(), directions)
    traced, failures, _ = trace_chains.trace(graph, len(trace_chains.CHAIN_CLOCKS))
    if failures:
        sys.exit("the netlist to edit already fails its trace: " + failures[0])
    flops = next(result["flops"] for result in traced if result["index"] == chain)
    flop = flops[len(flops) // 2]

    # the instance statement, then the pin inside it
    header = re.search(re.escape(flop) + r"\s+\(", text)
    if header is None:
        sys.exit(f"instance {flop} not found in the netlist text")
    end = text.index(";", header.end())
    statement = text[header.end():end]
    edited, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({connection})", statement)
    if count != 1:
        sys.exit(f"{flop} has {count} {pin} connections")

    with open(arguments.output, "w") as output:
        output.write(text[:header.end()] + edited + text[end:])
    print(f"chain {chain}: {pin} of flop {flops.index(flop) + 1} of {len(flops)} ({flop}) "
          f"set to '{connection}' in {arguments.output}")


if __name__ == "__main__":
    main()
