#!/usr/bin/env python3
# ============================================================================
# assert_bench.py    Bench runs with the RTL assertions enabled
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

CLOCK_GATE_MODEL = os.path.join(ROOT, "scripts", "four_state", "sg13g2_slgcp_1.v")

# A run is judged on the bench's own lines. Verilator adds its $finish note
# and, unless quiet, a closing report, both starting with "- ".
SIMULATOR_NOTE = re.compile(r"- .*")
ASSERTION = re.compile(r"(\[\d+\] )?%Error: (?P<place>\S+): Assertion failed in (?P<scope>[^\s:]+)")
SIMULATOR_ERROR = re.compile(r".*%(Error|Fatal)\b.*")


class CheckError(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    return path


# ============================================================================
# Sources and runs from the design description
# ============================================================================

def read_design(rtl_root):
    design = json.load(open(need_file(os.path.join(ROOT, "design.json"), "design description")))
    bench = design.get("bench") or {}
    for key in ("top", "files", "plusargs"):
        if not bench.get(key):
            raise CheckError(f"design.json has no bench {key}")
    if not design.get("clocks"):
        raise CheckError("design.json names no clock")

    rtl = [need_file(os.path.join(rtl_root, path), "RTL file") for path in design["files"]]
    bench_files = [need_file(os.path.join(ROOT, path), "bench file") for path in bench["files"]]
    includes = [os.path.join(ROOT, path) for path in design.get("inc", []) + bench.get("inc", [])]
    defines = list(design.get("defines") or []) + list(bench.get("defines") or [])

    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    models = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    srams = [need_file(os.path.join(models, f"{master}.v"), "SRAM model") for master in design["macros"]]
    cores = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
    for ports, core in cores.items():
        if any(f"_{ports}_" in master for master in design["macros"]):
            srams.append(need_file(os.path.join(models, core), "SRAM core model"))

    # the sign-off tool adds the first clock's period last
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    runs = [entry.split() + [period] for entry in bench["plusargs"]]

    return {
        "top": bench["top"],
        "files": [need_file(CLOCK_GATE_MODEL, "clock gate model")] + srams + rtl + bench_files,
        "includes": includes,
        "defines": defines,
        "timescale": bench.get("timescale", "1ns/1ps"),
        "runs": runs,
    }


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs if not argument.startswith("+period_ns="))


# ============================================================================
# Build
# ============================================================================

def build(design, work, threads, timeout):
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not installed")
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)

    # One simulation thread, so that every run schedules alike. The bench's
    # main process becomes one coroutine of about 18 MB of C++, which takes
    # over 20 minutes at -O1 and one at -O0, so the model is built at -O0.
    command = ["verilator", "--binary", "--timing", "--assert",
               "--threads", "1", "-j", str(threads),
               "--timescale", design["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "--output-split", "20000", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "-DFUNCTIONAL",
               "--Mdir", objects, "--top-module", design["top"], "-o", "bench"]
    command += [f"-D{define}" for define in design["defines"]]
    command += [f"-I{path}" for path in design["includes"]]
    command += design["files"]

    log_path = os.path.join(work, "build.log")
    with open(os.path.join(work, "build.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"build timed out after {timeout} s (log {log_path})")
    executable = os.path.join(objects, "bench")
    if result.returncode != 0 or not os.path.isfile(executable):
        tail = open(log_path).read().splitlines()[-6:]
        raise CheckError(f"build exited with {result.returncode} (log {log_path})\n  " + "\n  ".join(tail))
    return executable, time.time() - started


# ============================================================================
# Runs
# ============================================================================

def judge(lines, return_code):
    problems = []
    for line in lines:
        match = ASSERTION.search(line)
        if match:
            problems.append(f"assertion failed at {os.path.basename(match.group('place'))} in {match.group('scope')}")
        elif SIMULATOR_ERROR.fullmatch(line) or line.startswith("ERROR"):
            problems.append(line.strip())
    if any(line.strip() == "BENCH FAIL" for line in lines):
        problems.append("BENCH FAIL")
    bench_lines = [line for line in lines if line.strip() and not SIMULATOR_NOTE.fullmatch(line)]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        last = bench_lines[-1].strip() if bench_lines else "nothing"
        problems.append(f"last line is {last}, not BENCH PASS")
    if return_code != 0:
        problems.append(f"exit code {return_code}")
    return problems


def simulate(executable, plusargs, work, timeout):
    name = run_name(plusargs)
    log_path = os.path.join(work, f"run.{name}.log")
    command = [executable, "+verilator+seed+1", "+verilator+quiet"] + plusargs
    with open(log_path + ".cmd", "w") as handle:
        handle.write(f"cd {ROOT} && " + " ".join(command) + "\n")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
        return_code = result.returncode
        problems = []
    except subprocess.TimeoutExpired:
        return_code = None
        problems = [f"timed out after {timeout} s"]
    lines = open(log_path, errors="replace").read().splitlines()
    if return_code is not None:
        problems = judge(lines, return_code)
    return name, problems, time.time() - started


# ============================================================================
# Main
# ============================================================================

def check(arguments):
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    design = read_design(os.path.abspath(arguments.rtl_root))
    runs = design["runs"]
    if arguments.only:
        runs = [plusargs for plusargs in runs if run_name(plusargs) in arguments.only]
        missing = set(arguments.only) - {run_name(plusargs) for plusargs in runs}
        if missing:
            raise CheckError(f"no run named {', '.join(sorted(missing))} in design.json")

    executable, seconds = build(design, arguments.work, arguments.threads, arguments.build_timeout)
    print(f"build    {seconds:6.1f} s  {len(design['files'])} files, top {design['top']}")

    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = [pool.submit(simulate, executable, plusargs, arguments.work, arguments.run_timeout)
                for plusargs in runs]
        for job in jobs:
            name, problems, seconds = job.result()
            print(f"run      {seconds:6.1f} s  {name}: {'fail' if problems else 'pass'}")
            failures += [f"{name}: {problem}" for problem in problems[:arguments.print_limit]]
    if failures:
        raise CheckError("\n".join(failures))
    print(f"ASSERTBENCH PASS {len(runs)} runs with assertions enabled")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/assert_bench")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds design.json's RTL paths")
    parser.add_argument("--only", action="append", help="run name, such as test=shapes")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=300)
    parser.add_argument("--print-limit", type=int, default=6)
    arguments = parser.parse_args()
    try:
        check(arguments)
    except CheckError as error:
        for line in str(error).splitlines():
            print(f"ASSERTBENCH FAIL {line.strip()}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
