#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Power by group and unit, clock network summary
# ============================================================================

import argparse
import collections
import csv
import math
import statistics
import sys


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


def is_flop(cell):
    return cell.startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_dllrq", "sg13g2_dlhq"))


def is_macro(cell):
    return cell.startswith("RM_IHPSG13_")


def unit_of(name):
    name = plain(name)
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    return None


# Flat cells belong to the unit of the nearest named cell that they drive,
# or failing that, that drives them.
def flat_units(edges, named):
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for row in edges:
        for load in row[1:]:
            loads[row[0]].append(load)
            drivers[load].append(row[0])
    found = dict(named)

    def search(start, links):
        seen = {start}
        frontier = [start]
        for _ in range(40):
            votes = collections.Counter()
            following = []
            for name in frontier:
                for other in links.get(name, ()):
                    if other in seen:
                        continue
                    seen.add(other)
                    if other in named:
                        votes[named[other]] += 1
                    else:
                        following.append(other)
            if votes:
                return votes.most_common(1)[0][0]
            if not following:
                return None
            frontier = following
        return None

    return found, search, loads, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--network", required=True, help="folder written by scripts/clock_network.tcl")
    parser.add_argument("--figures", help="sign-off report.json, for the group totals")
    arguments = parser.parse_args()

    power = {}
    with open(arguments.power) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{arguments.power}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{arguments.power}: unparsed line {line!r}")
            record = dict(zip(header, fields))
            power[plain(record["instance"])] = (record["cell"], float(record["total_w"]) * 1e3)

    cells = read_table(f"{arguments.network}/cells.tsv")
    sinks = read_table(f"{arguments.network}/sinks.tsv")
    with open(f"{arguments.network}/edges.tsv") as handle:
        edges = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    clock_cells = {plain(row["cell"]): row for row in cells}
    missing = [name for name in clock_cells if name not in power]
    if missing:
        sys.exit(f"{len(missing)} clock network cells have no power, first {missing[0]}")

    # Unit of each clock cell: the unit of most registers below it
    parent = {plain(row["cell"]): plain(row["driver"]) for row in cells}
    below_units = collections.defaultdict(collections.Counter)
    for sink in sinks:
        unit = unit_of(sink["sink"].split("/")[0]) or "top"
        up = plain(sink["driver"])
        while up in parent:
            below_units[up][unit] += 1
            up = parent[up]
    named = {}
    for name, (cell, _) in power.items():
        if name in clock_cells:
            counts = below_units.get(name)
            named[name] = counts.most_common(1)[0][0] if counts else "top"
        elif unit_of(name):
            named[name] = unit_of(name)
    found, search, loads, drivers = flat_units(edges, named)

    # Groups and units
    groups = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    unplaced = 0
    for name, (cell, milliwatts) in power.items():
        if name in clock_cells:
            group = "clock network"
        elif is_macro(cell):
            group = "SRAM macros"
        elif is_flop(cell):
            group = "flops"
        else:
            group = "logic"
        groups[group][0] += 1
        groups[group][1] += milliwatts
        unit = named.get(name) or search(name, loads) or search(name, drivers)
        if unit is None:
            unit = "unassigned"
            unplaced += milliwatts > 0
        units[unit][group] += milliwatts

    total = sum(value for _, value in groups.values())
    print(f"Generated by scripts/power_breakdown.py from {arguments.power} and {arguments.network}")
    print()
    print(f"Power by group (mW), {len(power)} instances, total {total:.3f}")
    print()
    print(f"{'group':<16} {'cells':>7} {'mW':>8} {'share':>7}")
    for group in ("clock network", "flops", "logic", "SRAM macros"):
        count, value = groups[group]
        print(f"{group:<16} {count:>7} {value:>8.3f} {100 * value / total:>6.1f}%")
    if arguments.figures:
        import json
        with open(arguments.figures) as handle:
            report = json.load(handle)
        figures = report["checks"]["power"]["figures"]
        print()
        print("sign-off's own groups (mW): " + ", ".join(
            f"{key} {figures[key]['value']:.3f}" for key in
            ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")))

    print()
    print(f"Power by unit (mW); flat cells take the unit of the nearest named cell ({unplaced} cells with power left unassigned)")
    print()
    order = sorted(units, key=lambda unit: -sum(units[unit].values()))
    print(f"{'unit':<16} {'clock':>8} {'flops':>8} {'logic':>8} {'SRAM':>8} {'total':>8}")
    for unit in order:
        row = units[unit]
        print(f"{unit:<16} {row['clock network']:>8.3f} {row['flops']:>8.3f} {row['logic']:>8.3f} "
              f"{row['SRAM macros']:>8.3f} {sum(row.values()):>8.3f}")

    # Clock network by kind and master
    print()
    print("Clock network cells by kind and master")
    print()
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in clock_cells.items():
        side = "above gates" if row["gate"] == "-" else "below gates"
        entry = kinds[(row["clock"], side, row["kind"], row["master"])]
        entry[0] += 1
        entry[1] += float(row["area_um2"])
        entry[2] += power[name][1]
    print(f"{'clock':<9} {'side':<12} {'kind':<14} {'master':<16} {'count':>6} {'area um2':>10} {'mW':>8}")
    for key in sorted(kinds, key=lambda key: (key[0], key[1], -kinds[key][2])):
        count, area, value = kinds[key]
        print(f"{key[0]:<9} {key[1]:<12} {key[2]:<14} {key[3]:<16} {count:>6} {area:>10.1f} {value:>8.3f}")

    # Repeaters: tree cells that drive one other clock cell and nothing else
    print()
    print("Tree buffers by fanout, core_clk (a cell with fanout 1 repeats a wire)")
    print()
    fanouts = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in clock_cells.items():
        if row["clock"] != "core_clk" or row["kind"] in ("gate", "dummy"):
            continue
        fanout = int(row["fanout"])
        entry = fanouts["1" if fanout == 1 else "2 to 4" if fanout <= 4 else "5 to 8" if fanout <= 8 else "over 8"]
        entry[0] += 1
        entry[1] += float(row["area_um2"])
        entry[2] += power[name][1]
    print(f"{'fanout':<8} {'count':>6} {'area um2':>10} {'mW':>8}")
    for key in ("1", "2 to 4", "5 to 8", "over 8"):
        count, area, value = fanouts[key]
        print(f"{key:<8} {count:>6} {area:>10.1f} {value:>8.3f}")

    # Registers and their paths
    registers = [sink for sink in sinks if is_flop(sink["master"])]
    print()
    for clock in ("core_clk", "ring_clk"):
        own = [sink for sink in registers if sink["clock"] == clock]
        gated = [sink for sink in own if sink["gates"] != "-"]
        stages = collections.Counter(int(sink["stage"]) - 1 for sink in own)
        print(f"{clock}: {len(own)} registers, {len(gated)} behind a clock gate, {len(own) - len(gated)} on no gate")
        print("  cells from the clock pin to a register: " +
              ", ".join(f"{key}: {stages[key]}" for key in sorted(stages)))
        for corner in ("slow", "fast"):
            values = [float(sink[f"{corner}_ns"]) for sink in own if sink[f"{corner}_ns"] != "nan"]
            if len(values) != len(own):
                sys.exit(f"{clock}: {len(own) - len(values)} registers without a {corner} latency")
            print(f"  latency {corner}: mean {statistics.mean(values):.3f}, "
                  f"min {min(values):.3f}, max {max(values):.3f}, spread {max(values) - min(values):.3f} ns")

    print()
    print("Registers on no clock gate, by unit")
    for clock in ("core_clk", "ring_clk"):
        free = collections.Counter(unit_of(sink["sink"].split("/")[0]) or "top"
                                   for sink in registers if sink["clock"] == clock and sink["gates"] == "-")
        print(f"  {clock}: " + ", ".join(f"{unit} {count}" for unit, count in free.most_common()))

    # Kinds of cell on each register's path
    def path(sink):
        found = []
        up = plain(sink["driver"])
        while up in clock_cells:
            found.append(clock_cells[up])
            up = plain(clock_cells[up]["driver"])
        return found

    core = [sink for sink in registers if sink["clock"] == "core_clk"]
    mix = collections.Counter()
    for sink in core:
        for cell in path(sink):
            mix[cell["kind"]] += 1
    print()
    print("core_clk: cells of each kind on the mean register's path: " +
          ", ".join(f"{kind} {mix[kind] / len(core):.2f}" for kind in sorted(mix)))

    # Clock gates
    print()
    print("Clock gates, core_clk, by registers behind them")
    by_gate = collections.defaultdict(list)
    for sink in core:
        by_gate[sink["gates"].split(",")[-1]].append(sink)
    print()
    print(f"{'gate':<58} {'regs':>5} {'cells':>5} {'stage':>5} {'box um':>11} {'slow min':>8} {'slow max':>8}")
    cells_below = collections.Counter(plain(row["gate"]) for row in cells)
    for gate in sorted(by_gate, key=lambda gate: -len(by_gate[gate])):
        group = by_gate[gate]
        xs = [float(sink["x_um"]) for sink in group]
        ys = [float(sink["y_um"]) for sink in group]
        values = [float(sink["slow_ns"]) for sink in group]
        stage = clock_cells[plain(gate)]["stage"] if plain(gate) in clock_cells else "-"
        box = f"{max(xs) - min(xs):.0f}x{max(ys) - min(ys):.0f}"
        print(f"{plain(gate)[:58]:<58} {len(group):>5} {cells_below[plain(gate)]:>5} {stage:>5} {box:>11} "
              f"{min(values):>8.3f} {max(values):>8.3f}")

    # Earliest and latest registers
    print()
    print("Earliest and latest core_clk registers, slow corner")
    core.sort(key=lambda sink: float(sink["slow_ns"]))
    for sink in core[:5] + core[-5:]:
        kinds_on_path = collections.Counter(cell["kind"] for cell in path(sink))
        print(f"  {plain(sink['sink'])[:60]:<60} {float(sink['slow_ns']):.3f} ns, gate "
              f"{plain(sink['gates'].split(',')[-1])[:48]}, " +
              ", ".join(f"{kind} {kinds_on_path[kind]}" for kind in sorted(kinds_on_path)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
