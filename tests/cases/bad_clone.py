#!/usr/bin/env python3
"""A netlist after the clone stage in which the first register copy takes its source's output as its data input, so
that it runs one edge behind its source, which the clone proof must fail."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    copy = re.search(r"^ sg13g2_sdf\S+ \\(\S+)_clone1 +\(\.Q\((.*?)\),(.*?)\);", text, re.M | re.S)
    if not copy:
        sys.exit("bad clone: no copy found")
    name, _, pins = copy.groups()
    original = re.search(rf"^ sg13g2_sdf\S+ {re.escape(chr(92) + name)} +\(\.Q\((.*?)\),", text, re.M)
    if not original:
        sys.exit(f"bad clone: no source {name}")
    wrong = re.sub(r"\.D\([^)]*\)", lambda _: f".D({original.group(1)})", pins, count=1)
    if wrong == pins:
        sys.exit(f"bad clone: {name}_clone1 has no data input")
    open(target, "w").write(text[:copy.start(3)] + wrong + text[copy.end(3):])
    print(f"bad clone: {name}_clone1 takes {original.group(1).strip()} as its data input")


if __name__ == "__main__":
    main()
