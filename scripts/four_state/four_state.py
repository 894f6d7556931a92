#!/usr/bin/env python3
# ============================================================================
# four_state.py    Icarus run of the RTL with unknown-value checks
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

BENCH = os.path.join(HERE, "four_state_tb.sv")
CLOCK_GATE_MODEL = os.path.join(HERE, "sg13g2_slgcp_1.v")
CASE_FILES = ["expect.hex", "cur.hex", "pri.hex", "cls.hex", "dsc.hex", "config.hex"]

# Outputs that must be known at every edge once the reset has acted, the
# data and last bits only while their valid is high
CHECKED = ["cur_tready", "pri_tready", "cls_tvalid", "cls_tuser", "cls_tlast", "cls_tdata",
           "dsc_tvalid", "dsc_tlast", "dsc_tdata", "ring_out_valid", "ring_out_data", "scan_out"]
IDLE = ["cls_tuser_idle", "cls_tlast_idle", "dsc_tlast_idle"]

LINES = {
    "case":     re.compile(r"CASE .*"),
    "unknown":  re.compile(r"UNKNOWN (\w+) at [\d.]+ ns: [01xzXZ]+"),
    "signal":   re.compile(r"SIGNAL (\w+) checked (\d+) unknown (\d+)"),
    "edges":    re.compile(r"EDGES core (\d+) ring (\d+)"),
    "beats":    re.compile(r"BEATS cls (\d+) of (\d+) mismatches (\d+) dsc (\d+) of (\d+) mismatches (\d+)"),
    "errors":   re.compile(r"ERRORS (\d+)"),
    "done":     re.compile(r"RUN DONE"),
    "mismatch": re.compile(r"MISMATCH .*"),
    "error":    re.compile(r"ERROR [\d.]+ ns: .*"),
    "assert":   re.compile(r"ERROR: .*"),
    "scope":    re.compile(r"\s+Time: \d+\s+Scope: .*"),
    "finish":   re.compile(r"\S+:\d+: \$finish called at \d+ \(\w+\)"),
}


class CheckError(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    return path


def run(command, log_path, timeout, what):
    started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        raise CheckError(f"{what}: {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} timed out after {timeout} s (log {log_path})")
    if result.returncode != 0:
        tail = [line for line in open(log_path).read().splitlines() if "constant selects" not in line][-6:]
        raise CheckError(f"{what} exited with {result.returncode} (log {log_path})\n  " + "\n  ".join(tail))
    return time.time() - started


# ============================================================================
# Sources
# ============================================================================

def sources(fault):
    design = json.load(open(need_file(os.path.join(ROOT, "design.json"), "design description")))
    rtl = [need_file(os.path.join(ROOT, path), "RTL file") for path in design["files"]]
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    models = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    srams = [need_file(os.path.join(models, f"{master}.v"), "SRAM model") for master in design["macros"]]
    cores = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
    for ports, core in cores.items():
        if any(f"_{ports}_" in master for master in design["macros"]):
            srams.append(need_file(os.path.join(models, core), "SRAM core model"))

    files = [need_file(BENCH, "bench"), need_file(CLOCK_GATE_MODEL, "clock gate model")] + rtl + srams
    tops = ["four_state_tb"]
    if fault:
        files.append(need_file(fault, "fault module"))
        names = re.findall(r"^\s*module\s+(\w+)", open(fault).read(), re.M)
        if len(names) != 1:
            raise CheckError(f"{fault} must hold exactly one module, it holds {len(names)}")
        tops.append(names[0])
    return files, tops


# ============================================================================
# Simulator output
# ============================================================================

def read_results(path):
    signals = {}
    edges = None
    beats = None
    bench_errors = None
    done = False
    failures = []
    notes = []
    for line in open(path).read().splitlines():
        if not line.strip():
            continue
        kind = None
        for name, pattern in LINES.items():
            match = pattern.fullmatch(line)
            if match:
                kind = name
                break
        if kind is None:
            raise CheckError(f"cannot read simulator line: {line}")
        if kind == "signal":
            signals[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif kind == "edges":
            edges = (int(match.group(1)), int(match.group(2)))
        elif kind == "beats":
            beats = [int(value) for value in match.groups()]
        elif kind == "errors":
            bench_errors = int(match.group(1))
        elif kind == "done":
            done = True
        elif kind in ("error", "assert", "mismatch"):
            failures.append(line)
        elif kind == "unknown" and match.group(1) in CHECKED:
            notes.append(line)
    if not done or edges is None or beats is None or bench_errors is None:
        raise CheckError("simulation ended without its report")

    for name in CHECKED + IDLE:
        if name not in signals:
            failures.append(f"no count for {name}")
    for name in CHECKED:
        checked, unknown = signals.get(name, (0, 0))
        if checked == 0:
            failures.append(f"{name} was never checked")
        if unknown:
            failures.append(f"{name} unknown at {unknown} of {checked} edges")
    cls_seen, cls_count, cls_mismatches, dsc_seen, dsc_count, dsc_mismatches = beats
    if cls_seen != cls_count or dsc_seen != dsc_count:
        failures.append(f"{cls_seen} of {cls_count} class and {dsc_seen} of {dsc_count} descriptor beats came out")
    if cls_mismatches or dsc_mismatches:
        failures.append(f"{cls_mismatches} class and {dsc_mismatches} descriptor beats differ from the case")
    if bench_errors:
        failures.append(f"{bench_errors} bench errors")
    return signals, edges, beats, failures, notes


# ============================================================================
# Main
# ============================================================================

def check(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)", version)
    if match is None or int(match.group(1)) < 13:
        raise CheckError(f"{shutil.which('iverilog')} is not Icarus 13 or later, which the RTL needs")
    for name in CASE_FILES:
        need_file(os.path.join(arguments.case, name), "case file")
    files, tops = sources(arguments.fault)

    image = os.path.join(arguments.work, "four_state.vvp")
    command = ["iverilog", "-g2012", "-o", image] + [option for top in tops for option in ("-s", top)] + files
    seconds = run(command, os.path.join(arguments.work, "compile.log"), arguments.timeout, "Icarus compile")
    print(f"compile  {seconds:6.1f} s  {len(files)} files, tops {' '.join(tops)}")

    output = os.path.join(arguments.work, "sim.log")
    seconds = run(["vvp", "-n", image, f"+case_dir={arguments.case}"], output, arguments.timeout, "Icarus run")
    print(f"simulate {seconds:6.1f} s  case {arguments.case}")

    signals, edges, beats, failures, notes = read_results(output)
    print(f"edges    core {edges[0]}, ring {edges[1]}")
    print(f"beats    cls {beats[0]} of {beats[1]}, dsc {beats[3]} of {beats[4]}")
    print()
    print("signal            checked  unknown")
    for name in CHECKED + IDLE:
        checked, unknown = signals.get(name, (0, 0))
        print(f"{name:<16} {checked:8d} {unknown:8d}")
    print()
    # tuser and tlast are control outputs, so they must be known while their
    # valid is low too.
    idle = [name for name in IDLE if signals.get(name, (0, 0))[1]]
    if idle:
        failures.append("unknown while their valid is low: " + ", ".join(idle))
    for line in notes:
        print(line)
    if failures:
        raise CheckError("\n".join(failures))
    print(f"FOURSTATE PASS {len(CHECKED)} outputs known at {edges[0]} core and {edges[1]} ring edges")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="tests/cases/band")
    parser.add_argument("--work", default="build/own_checks/four_state")
    parser.add_argument("--fault", help="extra top module that injects a fault")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    try:
        check(arguments)
    except CheckError as error:
        for line in str(error).splitlines():
            print(f"FOURSTATE FAIL {line.strip()}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
