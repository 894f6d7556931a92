#!/usr/bin/env python3
# ============================================================================
# reset_crossings.py    Reset-domain crossings of the RTL, by Yosys
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
CLOCK_GATE = "sg13g2_slgcp_1"
STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_slow_1p08V_125C.lib"

LIST_KEYS = {"hold", "domain", "crossing"}
DOMAIN_KEYS = {"clock", "reset", "reason"}
ENTRY_KEYS = {"from", "to", "reset", "qualifier", "blocking", "first_stage", "reason"}

# Yosys log lines that are expected; any other warning fails the check
BENIGN = [re.compile(p) for p in [
    r"^Warning: Replacing memory .* with list of registers",
]]


class CheckError(Exception):
    pass


def fail(message):
    print(f"RESETCROSS FAIL {message}")


# ============================================================================
# Inputs
# ============================================================================

def read_list(path):
    if not os.path.isfile(path):
        raise CheckError(f"crossing list {path} is missing")
    with open(path, "rb") as handle:
        try:
            table = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"crossing list {path} does not parse: {error}")
    unknown = set(table) - LIST_KEYS
    if unknown:
        raise CheckError(f"crossing list has unknown keys {sorted(unknown)}")
    for domain in table.get("domain", []):
        if set(domain) != DOMAIN_KEYS:
            raise CheckError(f"domain entry {domain} needs exactly the keys {sorted(DOMAIN_KEYS)}")
    for number, entry in enumerate(table.get("crossing", []), 1):
        unknown = set(entry) - ENTRY_KEYS
        if unknown:
            raise CheckError(f"crossing entry {number} has unknown keys {sorted(unknown)}")
        for key in ("from", "to", "reset", "reason"):
            if not isinstance(entry.get(key), str) or not entry[key].strip():
                raise CheckError(f"crossing entry {number} needs {key}")
        if entry.get("first_stage", False):
            if "qualifier" in entry:
                raise CheckError(f"crossing entry {number} is a first stage and names a qualifier")
        elif not isinstance(entry.get("qualifier"), str) or entry.get("blocking") not in (0, 1):
            raise CheckError(f"crossing entry {number} needs a qualifier and its blocking value 0 or 1")
        entry["number"] = number
    return table


def library_files(design):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set, so the clock gate and SRAM views cannot be read")
    files = [os.path.join(pdk, STDCELL_LIB)]
    files += [os.path.join(pdk, SRAM_LIB.format(macro)) for macro in design.get("macros", [])]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"library {path} is missing")
    return files


# ============================================================================
# Yosys
# ============================================================================

def run_yosys(script_text, work, name, timeout):
    script = os.path.join(work, f"{name}.ys")
    log = os.path.join(work, f"{name}.log")
    with open(script, "w") as handle:
        handle.write(script_text)
    started = time.time()
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, script], cwd=ROOT, timeout=timeout,
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    except FileNotFoundError:
        raise CheckError("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys {name} timed out after {timeout} s")
    if result.returncode != 0:
        tail = result.stderr.strip().splitlines()[-5:]
        raise CheckError(f"yosys {name} failed (exit {result.returncode}): {' | '.join(tail)}")
    with open(log) as handle:
        for line in handle:
            if line.startswith(("Warning", "ERROR")) and not any(p.match(line) for p in BENIGN):
                raise CheckError(f"yosys {name}: unexpected line in {log}: {line.strip()}")
    print(f"yosys {name}: {time.time() - started:.1f} s")


def elaborate(design, work):
    reads = [f"read_liberty -lib {path}" for path in library_files(design)]
    includes = " ".join(f"-I {path}" for path in design.get("inc", []))
    for path in design["files"]:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise CheckError(f"RTL file {path} is missing")
    files = " ".join(design["files"])
    top = design["top"]
    text = "\n".join(reads + [
        f"read_slang --top {top} {includes} {files}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "chformal -remove",
        "delete t:$print",
        "opt_clean",
        f"write_json {work}/elaborated.json",
    ]) + "\n"
    run_yosys(text, work, "elaborate", 600)
    return load_json(f"{work}/elaborated.json")


def fold(work, names, step):
    lines = []
    for name in names:
        lines += [
            "design -reset",
            f"read_json {work}/{name}.json",
            "opt_expr -mux_bool -fine",
            "opt_clean",
            "opt_expr -mux_bool -fine",
            "opt_clean",
            f"write_json {work}/{name}_folded.json",
        ]
    run_yosys("\n".join(lines) + "\n", work, step, 600)


def load_json(path):
    with open(path) as handle:
        return json.load(handle)


def write_json(data, path):
    with open(path, "w") as handle:
        json.dump(data, handle)


def force_bits(data, top, bits, value, drop_cells=()):
    """Tie the given bits to a constant in every connection."""
    module = data["modules"][top]
    for name in drop_cells:
        del module["cells"][name]
    for cell in module["cells"].values():
        for port, connected in cell["connections"].items():
            cell["connections"][port] = [value if bit in bits else bit for bit in connected]
    return data


# ============================================================================
# Netlist graph
# ============================================================================

def register_name(cell_name):
    return cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else cell_name


class Netlist:
    def __init__(self, data, top, reset_pins, macros, domains):
        self.module = data["modules"][top]
        self.cells = self.module["cells"]
        self.reset_pins = set(reset_pins)
        self.macros = set(macros)
        self.domains = domains
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind.startswith(("$_", "$mem", "$dlatch", "$adlatch")) or kind == "$sr" or \
                    (not kind.startswith("$") and kind not in self.macros and kind != CLOCK_GATE):
                raise CheckError(f"cell {name} of type {kind} is not handled")
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port)
                if direction is None:
                    raise CheckError(f"cell {name} port {port} has no direction")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = name
                    else:
                        self.loads[bit].append((name, port))
        self.input_port = {}
        for port, info in self.module["ports"].items():
            if info["direction"] == "input":
                for bit in info["bits"]:
                    self.input_port[bit] = port
        self.registers = [name for name, cell in self.cells.items() if self.is_register(cell)]
        self._resets = {}
        self._sources = {}
        self._clock = {}

    def is_register(self, cell):
        return cell["type"] in FLOPS or cell["type"] in self.macros

    def inputs(self, cell, skip=()):
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input" and port not in skip:
                yield port, bits

    # Raw reset pins whose assertion clears a flop, through reset
    # synchronizers and gates
    def own_resets(self, name):
        if name in self._resets:
            return self._resets[name]
        self._resets[name] = frozenset()
        cell = self.cells[name]
        found = set()
        if cell["type"] in FLOPS:
            pins = [bits for port, bits in self.inputs(cell) if port in ASYNC_PINS and port != "AD"]
            found = self._trace_reset([bit for bits in pins for bit in bits], set())
        self._resets[name] = frozenset(found)
        return self._resets[name]

    def _trace_reset(self, bits, seen):
        found = set()
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if bit in self.input_port:
                if self.input_port[bit] in self.reset_pins:
                    found.add(self.input_port[bit])
                continue
            name = self.driver.get(bit)
            if name is None or name in seen:
                continue
            seen.add(name)
            cell = self.cells[name]
            if self.is_register(cell):
                found |= self.own_resets(name)
            else:
                found |= self._trace_reset([b for _, bs in self.inputs(cell) for b in bs], seen)
        return found

    # A flop without reset takes the reset of its clock's domain, when the
    # crossing list names one.
    def resets(self, name):
        own = self.own_resets(name)
        if own:
            return own
        clock = self.clock(name)
        if clock in self.domains:
            return frozenset([self.domains[clock]])
        return frozenset()

    def clock_pins(self, cell):
        if cell["type"] in FLOPS:
            return ["CLK"]
        return [port for port, _ in self.inputs(cell) if port.endswith("CLK") and "BIST" not in port]

    def clock(self, name):
        if name in self._clock:
            return self._clock[name]
        cell = self.cells[name]
        roots = set()
        for port in self.clock_pins(cell):
            for bit in cell["connections"][port]:
                roots |= self._clock_root(bit, set())
        if len(roots) != 1:
            raise CheckError(f"register {register_name(name)} has clock roots {sorted(roots) or 'none'}")
        self._clock[name] = roots.pop()
        return self._clock[name]

    def _clock_root(self, bit, seen):
        if not isinstance(bit, int):
            return {"constant"}
        if bit in self.input_port:
            return {self.input_port[bit]}
        name = self.driver.get(bit)
        if name is None or name in seen:
            return {"undriven"}
        seen.add(name)
        cell = self.cells[name]
        if cell["type"] == CLOCK_GATE:
            return self._clock_root(cell["connections"]["CLK"][0], seen)
        if self.is_register(cell):
            return {f"register {register_name(name)}"}
        roots = set()
        for _, bits in self.inputs(cell):
            for b in bits:
                roots |= self._clock_root(b, seen)
        return roots

    # Registers in a cell's combinational fan-in
    def _bit_sources(self, bit):
        if not isinstance(bit, int) or bit in self.input_port:
            return frozenset()
        name = self.driver.get(bit)
        if name is None:
            return frozenset()
        if self.is_register(self.cells[name]):
            return frozenset([name])
        return self._cell_sources(name)

    def _cell_sources(self, name):
        if name in self._sources:
            if self._sources[name] is None:
                raise CheckError(f"combinational loop through {name}")
            return self._sources[name]
        self._sources[name] = None
        found = set()
        for _, bits in self.inputs(self.cells[name]):
            for bit in bits:
                found |= self._bit_sources(bit)
        self._sources[name] = frozenset(found)
        return self._sources[name]

    # Data, enables and clock gate enables of a register. A register behind
    # a clock gate whose enable and test enable are both held at 0 captures
    # nothing.
    def cone(self, name):
        cell = self.cells[name]
        clocks = self.clock_pins(cell)
        found = set()
        for port, bits in self.inputs(cell, skip=ASYNC_PINS if cell["type"] in FLOPS else ()):
            if port in clocks:
                continue
            for bit in bits:
                found |= self._bit_sources(bit)
        live = False
        for port in clocks:
            for bit in cell["connections"][port]:
                clock_live, gate_sources = self._clock_path(bit, set())
                live |= clock_live
                found |= gate_sources
        return frozenset(found) if live else frozenset()

    def _clock_path(self, bit, seen):
        if not isinstance(bit, int):
            return False, set()
        if bit in self.input_port:
            return True, set()
        name = self.driver.get(bit)
        if name is None or name in seen:
            return False, set()
        seen.add(name)
        cell = self.cells[name]
        if cell["type"] == CLOCK_GATE:
            enables = cell["connections"]["GATE"] + cell["connections"]["SCE"]
            if all(bit in ("0", 0) for bit in enables):
                return False, set()
            live, found = self._clock_path(cell["connections"]["CLK"][0], seen)
            for enable in enables:
                found |= self._bit_sources(enable)
            return live, found
        if self.is_register(cell):
            return True, {name}
        return True, set(self._cell_sources(name))

    def wire_bits(self, wire):
        net = self.module["netnames"].get(wire)
        if net is None:
            raise CheckError(f"qualifier {wire} is not a net of the design")
        return [bit for bit in net["bits"] if isinstance(bit, int)]

    def drivers_of(self, bits):
        names = {self.driver.get(bit) for bit in bits}
        if None in names or len(names) != 1:
            raise CheckError(f"bits {bits} are not driven by one cell")
        name = names.pop()
        if not self.is_register(self.cells[name]):
            raise CheckError(f"{register_name(name)} is not the output of a flop")
        return name


# ============================================================================
# Check
# ============================================================================

def pattern(text):
    # Only * is a wildcard; brackets of generate blocks match themselves.
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def crossings_of(netlist):
    groups = defaultdict(list)
    for g in netlist.registers:
        g_resets = netlist.resets(g)
        for f in netlist.cone(g):
            for reset in netlist.resets(f) - g_resets:
                groups[(register_name(f), register_name(g), reset)].append((f, g))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--list", default=os.path.join("scripts", "reset_crossings", "crossings.toml"))
    parser.add_argument("--work", default=os.path.join("build", "reset_crossings"))
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    table = read_list(os.path.join(ROOT, args.list))
    top = design["top"]
    reset_pins = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    entries = table.get("crossing", [])
    domains = {domain["clock"]: domain["reset"] for domain in table.get("domain", [])}
    clocks = [clock["port"] for clock in design["clocks"]]
    for clock, reset in domains.items():
        if clock not in clocks or reset not in reset_pins:
            raise CheckError(f"domain {clock} with reset {reset} is not a clock and reset of the design")

    # Elaborate, hold the functional mode
    data = elaborate(design, args.work)
    ports = data["modules"][top]["ports"]
    for port, value in table.get("hold", {}).items():
        if port not in ports or ports[port]["direction"] != "input":
            raise CheckError(f"held port {port} is not an input of {top}")
        bits = set(ports[port]["bits"])
        force_bits(data, top, bits, str(value))
    write_json(data, f"{args.work}/held.json")

    # One copy per qualifier, held at its blocking value
    qualifiers = sorted({(e["qualifier"], e["blocking"]) for e in entries if not e.get("first_stage")})
    fold(args.work, ["held"], "fold")
    base_data = load_json(f"{args.work}/held_folded.json")
    base = Netlist(base_data, top, reset_pins, design.get("macros", []), domains)

    names = {}
    for number, (qualifier, value) in enumerate(qualifiers):
        bits = base.wire_bits(qualifier)
        flop = base.drivers_of(bits)
        copy = json.loads(json.dumps(base_data))
        force_bits(copy, top, set(bits), str(value), drop_cells=[flop])
        names[(qualifier, value)] = f"qualifier_{number}"
        write_json(copy, f"{args.work}/qualifier_{number}.json")
    if names:
        fold(args.work, list(names.values()), "fold_qualifiers")
    blocked = {key: Netlist(load_json(f"{args.work}/{name}_folded.json"), top, reset_pins,
                            design.get("macros", []), domains)
               for key, name in names.items()}

    # Crossings and their entries
    groups = crossings_of(base)
    flop_count = {}
    for resets in (base.resets(name) for name in base.registers):
        key = " ".join(sorted(resets)) or "none"
        flop_count[key] = flop_count.get(key, 0) + 1
    print("registers by reset: " + ", ".join(f"{key} {count}" for key, count in sorted(flop_count.items())))

    failures = 0
    used = defaultdict(int)
    for (f_name, g_name, reset), pairs in sorted(groups.items()):
        entry = next((e for e in entries if e["reset"] == reset and pattern(e["from"]).match(f_name)
                      and pattern(e["to"]).match(g_name)), None)
        label = f"{reset}: {f_name} -> {g_name}"
        if entry is None:
            fail(f"unlisted crossing {label}")
            failures += 1
            continue
        used[entry["number"]] += 1
        problems = []
        if entry.get("first_stage"):
            for f, g in pairs:
                problems += first_stage_problems(base, f, g)
        else:
            key = (entry["qualifier"], entry["blocking"])
            qualifier = base.drivers_of(base.wire_bits(entry["qualifier"]))
            if reset in base.resets(qualifier):
                problems.append(f"qualifier {entry['qualifier']} is cleared by {reset}")
            for f, g in pairs:
                if base.clock(qualifier) != base.clock(g):
                    problems.append(f"qualifier {entry['qualifier']} is clocked by {base.clock(qualifier)}, "
                                    f"{g_name} by {base.clock(g)}")
                forced = blocked[key]
                if g in forced.cells and f in forced.cone(g):
                    problems.append(f"{entry['qualifier']} = {entry['blocking']} leaves {f_name} in the cone")
        for problem in sorted(set(problems)):
            fail(f"crossing {label}, entry {entry['number']}: {problem}")
            failures += 1
        if not problems:
            how = "first stage" if entry.get("first_stage") else f"{entry['qualifier']} = {entry['blocking']}"
            print(f"crossing {label}: entry {entry['number']}, {how}")

    for entry in entries:
        if used[entry["number"]] == 0:
            fail(f"entry {entry['number']} ({entry['reset']}: {entry['from']} -> {entry['to']}) matches no crossing")
            failures += 1

    print(f"{len(groups)} crossings by register and reset, {len(entries)} entries")
    if failures:
        print(f"RESETCROSS FAIL {failures} problems")
        return 1
    print("RESETCROSS PASS")
    return 0


# A synchronizer's first stage takes the foreign flop directly and feeds
# only the next stage of its own clock.
def first_stage_problems(netlist, f, g):
    problems = []
    cell = netlist.cells[g]
    if cell["type"] not in FLOPS:
        return [f"{register_name(g)} is not a flop"]
    for bit in cell["connections"]["D"]:
        if netlist.driver.get(bit) != f:
            problems.append(f"{register_name(g)} takes more than {register_name(f)} at its data input")
            break
    for bit in cell["connections"]["Q"]:
        for load, port in netlist.loads.get(bit, []):
            next_cell = netlist.cells[load]
            if next_cell["type"] not in FLOPS or port != "D" or netlist.clock(load) != netlist.clock(g):
                problems.append(f"{register_name(g)} feeds {register_name(load)}.{port}, not only the next stage")
    return problems


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(str(error))
        sys.exit(1)
