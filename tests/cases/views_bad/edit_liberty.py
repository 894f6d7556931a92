# ============================================================================
# edit_liberty.py    Timing model with one arc made slower
# ============================================================================

"""Usage: edit_liberty.py IN OUT

Adds 100 ps to every delay of the clock-to-output arc of cls_tvalid, and
leaves the rest of the model as it is.
"""

import re
import sys

PIN = "cls_tvalid"
EXTRA_NS = 0.100


def slower(match):
    values = [float(value) + EXTRA_NS for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    pin = re.search(r'\n(\s*)pin\("%s"\) \{' % PIN, text)
    if not pin:
        sys.exit(f"edit_liberty: {source} has no pin {PIN}")
    end = text.index("\n" + pin.group(1) + "}", pin.end())
    arc = re.search(r"timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : rising_edge;.*?\n\s*\}\n\s*\}",
                    text[pin.end():end], re.S)
    if not arc:
        sys.exit(f"edit_liberty: {PIN} has no clock-to-output arc")
    start, stop = pin.end() + arc.start(), pin.end() + arc.end()
    edited, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))',
                            slower, text[start:stop])
    if count != 2:
        sys.exit(f"edit_liberty: the arc of {PIN} has {count} delay tables, not 2")
    with open(target, "w") as handle:
        handle.write(text[:start] + edited + text[stop:])
    print(f"edit_liberty: {PIN} clock-to-output {1000 * EXTRA_NS:.0f} ps slower in {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
