#!/usr/bin/env python3
# ============================================================================
# invert_assertion.py    RTL copy with one assertion's condition inverted
# ============================================================================

import argparse
import sys

# The descriptor queue's room check is evaluated at every descriptor
# capture, so the inverted condition fails at the first one of any run
# with a blob.
ASSERTION = "assert (count < 3'd4 || pop);"
INVERTED = "assert (!(count < 3'd4 || pop));"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="descriptor_queue.sv of a scratch copy of the RTL, edited in place")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    count = text.count(ASSERTION)
    if count != 1:
        sys.exit(f"{arguments.source} holds the assertion {count} times, expected once")
    with open(arguments.source, "w") as output:
        output.write(text.replace(ASSERTION, INVERTED))
    print(f"{arguments.source}: {ASSERTION} inverted")


if __name__ == "__main__":
    main()
