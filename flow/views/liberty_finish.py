# ============================================================================
# liberty_finish.py    Supply pins, early arcs and header of a timing model
# ============================================================================

"""Usage: liberty_finish.py LIBERTY

Finishes LIBERTY from LIBERTY.raw, as flow/views/liberty.tcl left it, with
LIBERTY.supplies (each supply net and its use) and LIBERTY.early (the
shortest clock-to-output of each output, less the longest, per edge).
"""

import os
import re
import sys


def fail(message):
    sys.exit(f"Liberty: {message}")


def pin_span(text, name):
    found = re.search(r'\n( *)pin\("%s"\) \{' % re.escape(name), text)
    if not found:
        fail(f"no pin {name}")
    end = text.find("\n" + found.group(1) + "}", found.end())
    if end < 0:
        fail(f"pin {name} has no end")
    return found.start(), end


def timing_groups(text, start, end):
    groups = []
    for found in re.finditer(r"\n( *)timing\(\) \{", text[start:end]):
        close = text.find("\n" + found.group(1) + "}", start + found.end())
        groups.append((start + found.start(), close + len(found.group(1)) + 2))
    return groups


# Each supply port, written as a plain input, becomes a pg_pin on the
# library's voltage map, so that the top connects it as a supply.
def supplies(text, path):
    voltage = re.search(r"\n  nom_voltage\s*:\s*([0-9.]+);\n", text)
    if not voltage:
        fail("no nominal voltage")
    entries = [line.split() for line in open(path) if line.strip()]
    if not entries:
        fail(f"{path} names no supply")
    voltage_map = ""
    for name, use in entries:
        pattern = re.compile(r'\n( *)pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}'
                             % re.escape(name))
        found = pattern.search(text)
        if not found:
            fail(f"no input pin {name} to make a supply")
        indent = found.group(1)
        group = (f'\n{indent}pg_pin("{name}") {{\n'
                 f'{indent}  pg_type : primary_{use};\n'
                 f'{indent}  voltage_name : "{name}";\n'
                 f'{indent}}}')
        text = text[:found.start()] + group + text[found.end():]
        level = voltage.group(1) if use == "power" else "0.0"
        voltage_map += f"  voltage_map ({name}, {level});\n"
    return text[:voltage.end()] + voltage_map + text[voltage.end():], len(entries)


# A clocked output gets a copy of its clock-to-output arc with the delays
# moved to the shortest arrival. Timing takes the later arc for setup and
# the earlier one for hold. The copy carries an always-true sdf_cond,
# because OpenSTA keeps only the first of two arcs that differ in their
# tables alone. A when condition would not serve: the unconditional arc
# then gives way to it for setup too.
def early_arcs(text, path):
    count = 0
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or fields[1] != "rise" or fields[3] != "fall":
            fail(f"unparsed line in {path}: {line.strip()}")
        name, shift = fields[0], {"rise": float(fields[2]), "fall": float(fields[4])}
        start, end = pin_span(text, name)
        clocked = [group for group in timing_groups(text, start, end)
                   if re.search(r"timing_type : (rising|falling)_edge;", text[group[0]:group[1]])]
        if len(clocked) != 1:
            fail(f"{name} has {len(clocked)} clock-to-output arcs, not 1")
        group_start, group_end = clocked[0]
        arc = text[group_start:group_end]

        def moved(found):
            values = [float(value) + min(0.0, shift[found.group(1)]) for value in found.group(3).split(",")]
            return found.group(2) + ",".join(f"{value:.5f}" for value in values) + found.group(4)

        early, tables = re.subn(r'cell_(rise|fall)(\(\w+\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\(")([^"]*)("\))',
                                lambda found: "cell_" + found.group(1) + moved(found), arc)
        if tables != 2:
            fail(f"the arc of {name} has {tables} delay tables, not 2")
        early, marks = re.subn(r"\n( *)(timing_type : (?:rising|falling)_edge;)",
                               lambda found: f'\n{found.group(1)}{found.group(2)}\n{found.group(1)}sdf_cond : "1";',
                               early)
        if marks != 1:
            fail(f"the arc of {name} has no timing type to mark")
        text = text[:group_end] + early + text[group_end:]
        count += 1
    return text, count


def main(liberty):
    with open(liberty + ".raw") as handle:
        text = handle.read()
    if not text.rstrip().endswith("}"):
        fail(f"{liberty}.raw ends before its library does")
    library = re.match(r"library \((\w+)\)", text)
    if not library:
        fail(f"{liberty}.raw has no library name")

    text, supply_count = supplies(text, liberty + ".supplies")
    text, early_count = early_arcs(text, liberty + ".early")

    header = (f"/* {library.group(1)}: timing model of the routed block, written by "
              f"flow/views/liberty.tcl and flow/views/liberty_finish.py */\n")
    with open(liberty + ".new", "w") as handle:
        handle.write(header + text)
    os.replace(liberty + ".new", liberty)
    print(f"Liberty ok: {liberty}, {supply_count} supplies, {early_count} early clock-to-output arcs")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
