# ============================================================================
# compare.py    Port timing of the views against the routed block
# ============================================================================

"""Usage: compare.py BLOCK_TABLE MODEL_TABLE [BLOCK_TABLE MODEL_TABLE ...]

Each table lists a port's setup and hold slack under the port budgets of
scripts/view_check/ports.sdc, from the routed block with its parasitics or
from the wrapper of the abstract and the timing model.
"""

import math
import sys

TOLERANCE_NS = 0.005
TOLERANCE_SHARE = 0.01


def read_table(path):
    rows = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    corner = [line.split()[2] for line in lines if line.startswith("# corner ")]
    if len(corner) != 1:
        raise SystemExit(f"VIEWS FAIL {path} names no corner")
    lines = [line for line in lines if not line.startswith("#")]
    if not lines or lines[0].split("\t")[0] != "port":
        raise SystemExit(f"VIEWS FAIL {path} has no header line")
    names = lines[0].split("\t")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(names):
            raise SystemExit(f"VIEWS FAIL {path}: unparsed line '{line}'")
        row = dict(zip(names, fields))
        for key in ("period", "budget", "setup_slack", "hold_slack"):
            row[key] = float(row[key]) if row[key] not in ("INF", "-INF", "") else math.inf
        rows[(row["port"], row["clock"])] = row
    if not rows:
        raise SystemExit(f"VIEWS FAIL {path} lists no port")
    return corner[0], rows


# Setup and hold of an input, or the longest and shortest clock-to-output
# of an output, from its slacks under a budget of B (late) and 0 (early).
def figures(row):
    period, budget = row["period"], row["budget"]
    setup, hold = row["setup_slack"], row["hold_slack"]
    if row["direction"] == "input":
        return {"setup": period - budget - setup, "hold": -hold}
    return {"clock-to-output max": period - budget - setup, "clock-to-output min": hold}


def interface(port):
    for prefix in ("cur", "pri", "cls", "dsc", "ring_in", "ring_out", "scan_in", "scan_out"):
        if port.startswith(prefix):
            return prefix
    return port.split()[0]


def compare(block_path, model_path):
    corner, block = read_table(block_path)
    model_corner, model = read_table(model_path)
    if model_corner != corner:
        raise SystemExit(f"VIEWS FAIL {block_path} is at {corner}, {model_path} at {model_corner}")
    failures, compared, unconstrained = [], 0, 0
    worst = {}
    if set(block) != set(model):
        for port, clock in sorted(set(block) ^ set(model)):
            failures.append(f"VIEWS FAIL {corner} {port} on {clock} is listed on one side only")
    if not block or not model:
        failures.append(f"VIEWS FAIL {corner} has an empty table")
    clocks_of = {}
    for port, clock in block:
        clocks_of.setdefault(port, []).append(clock)
    for key in sorted(set(block) & set(model)):
        ours, theirs = figures(block[key]), figures(model[key])
        port = key[0] if len(clocks_of[key[0]]) == 1 else f"{key[0]} on {key[1]}"
        for name in ours:
            own, view = ours[name], theirs[name]
            if math.isinf(own) and math.isinf(view):
                unconstrained += 1
                continue
            if math.isinf(own) or math.isinf(view):
                failures.append(f"VIEWS FAIL {corner} {port} {name} is timed in the "
                                f"{'model' if math.isinf(own) else 'block'} only")
                continue
            compared += 1
            difference = view - own
            allowed = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(own))
            group = (interface(port), name)
            if group not in worst or abs(difference) > abs(worst[group][1]):
                worst[group] = (port, difference, own, view)
            if abs(difference) > allowed:
                failures.append(f"VIEWS FAIL {corner} {port} {name} {view:.3f} ns in the model, "
                                f"{own:.3f} ns in the block ({1000 * difference:+.1f} ps, "
                                f"at most {1000 * allowed:.1f})")

    print(f"{corner}: {compared} figures compared, {unconstrained} unconstrained on both sides")
    print(f"  {'interface':<10} {'figure':<20} {'block ns':>9} {'model ns':>9} {'diff ps':>8}  port")
    for (group, name), (port, difference, own, view) in sorted(worst.items()):
        print(f"  {group:<10} {name:<20} {own:9.3f} {view:9.3f} {1000 * difference:+8.1f}  {port}")
    for side, rows in (("block", block), ("model", model)):
        budgeted = [row for row in rows.values() if not row["port"].endswith("_rst_n")]
        setup = min(budgeted, key=lambda row: row["setup_slack"])
        hold = min(budgeted, key=lambda row: row["hold_slack"])
        print(f"  {side} worst slack, budgets from the clock pin: setup {setup['setup_slack']:.3f} ns "
              f"({setup['port']}), hold {hold['hold_slack']:.3f} ns ({hold['port']})")
    return failures, compared


def main(arguments):
    if not arguments or len(arguments) % 2:
        raise SystemExit(__doc__)
    failures, compared = [], 0
    for index in range(0, len(arguments), 2):
        found, count = compare(*arguments[index:index + 2])
        failures += found
        compared += count
    for line in failures:
        print(line)
    if failures or not compared:
        print(f"VIEWS FAIL: {len(failures)} of {compared} figures differ by more than 1% or 5 ps")
        return 1
    print(f"VIEWS PASS: {compared} figures within 1% or 5 ps")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
