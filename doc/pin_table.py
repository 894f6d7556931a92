# ============================================================================
# pin_table.py    Pin tables of the integration notes from the LEF
# ============================================================================

"""Usage: pin_table.py LEF DOCUMENT

Rewrites the pin tables of DOCUMENT, between the lines '.. pin tables
begin' and '.. pin tables end', from the abstract LEF.
"""

import re
import sys
import textwrap

BEGIN = ".. pin tables begin"
END = ".. pin tables end"
EDGES = ("west", "north", "east", "south")


def read_pins(path):
    text = open(path).read()
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        sys.exit(f"pin_table: {path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE (\w+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body).group(1).lower()
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
        if len(shapes) != 1:
            sys.exit(f"pin_table: {name} has {len(shapes)} shapes, not 1")
        layer, *box = shapes[0]
        x0, y0, x1, y1 = map(float, box)
        if x0 == 0:
            edge, along = "west", (y0 + y1) / 2
        elif x1 == width:
            edge, along = "east", (y0 + y1) / 2
        elif y0 == 0:
            edge, along = "south", (x0 + x1) / 2
        elif y1 == height:
            edge, along = "north", (x0 + x1) / 2
        else:
            sys.exit(f"pin_table: {name} is on no edge")
        pins.append({"name": name, "direction": direction, "layer": layer, "edge": edge, "along": along,
                     "size": f"{x1 - x0:.2f} x {y1 - y0:.2f} um"})
    if not pins:
        sys.exit(f"pin_table: {path} has no signal pin")
    return width, height, pins


# Neighbouring bits of one bus with one pitch form a row.
def rows(pins):
    found = []
    for pin in sorted(pins, key=lambda pin: pin["along"]):
        bus = re.match(r"(\w+)\[(\d+)\]$", pin["name"])
        last = found[-1] if found else None
        if (bus and last and last["bus"] == bus.group(1) and last["direction"] == pin["direction"]
                and (len(last["pins"]) == 1 or abs(pin["along"] - last["pins"][-1]["along"] - last["pitch"]) < 0.005)):
            if len(last["pins"]) == 1:
                last["pitch"] = pin["along"] - last["pins"][-1]["along"]
            last["pins"].append(pin)
            continue
        found.append({"bus": bus.group(1) if bus else None, "direction": pin["direction"],
                      "layer": pin["layer"], "pins": [pin], "pitch": None})
    return found


def label(row):
    if not row["bus"] or len(row["pins"]) == 1:
        return row["pins"][0]["name"]
    first = re.search(r"\[(\d+)\]", row["pins"][0]["name"]).group(1)
    last = re.search(r"\[(\d+)\]", row["pins"][-1]["name"]).group(1)
    return f"{row['bus']}[{last}:{first}]"


def table(edge, pins):
    axis = "y" if edge in ("west", "east") else "x"
    sizes = sorted({pin["size"] for pin in pins})
    sentence = (f"The {edge} edge holds {len(pins)} pins, each {' or '.join(sizes)} (x by y). "
                f"Positions are the pin centres in {axis}, from the block's lower left corner.")
    lines = textwrap.wrap(sentence, 78) + ["", f".. table:: Pins on the {edge} edge", ""]
    body = []
    for row in rows(pins):
        first, last = row["pins"][0]["along"], row["pins"][-1]["along"]
        span = f"{first:.2f}" if len(row["pins"]) == 1 else f"{first:.2f} to {last:.2f}"
        pitch = f"{row['pitch']:.2f}" if row["pitch"] else "--"
        body.append((label(row), row["direction"], row["layer"], span, pitch))
    head = ("Pins", "Direction", "Layer", "Position (um)", "Pitch (um)")
    widths = [max(len(head[column]), *(len(line[column]) for line in body)) for column in range(5)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip())
    lines.append(rule)
    for line in body:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def main(lef, document):
    width, height, pins = read_pins(lef)
    generated = [BEGIN, "", f".. Written by doc/pin_table.py from {lef}.", ""]
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        if on_edge:
            generated += table(edge, on_edge) + [""]
    generated.append(END)

    text = open(document).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"pin_table: {document} needs one '{BEGIN}' and one '{END}' line")
    start, stop = text.index(BEGIN), text.index(END) + len(END)
    with open(document, "w") as handle:
        handle.write(text[:start] + "\n".join(generated) + text[stop:])
    print(f"pin_table: {len(pins)} pins of {lef} in {document}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
