#!/usr/bin/env python3
"""Writes a copy of a netlist with the reset pin of one flop tied inactive."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="tie off the reset of one flop in a netlist copy")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--flop", default="u_front.u_ingress.err_frame",
                        help="register name, as in the instance name before '$'")
    options = parser.parse_args()

    if not options.netlist.is_file():
        sys.exit(f"error: no netlist at {options.netlist}")
    text = options.netlist.read_text()
    pattern = re.compile(r"\\%s\$\S*\s*\((.*?)\);" % re.escape(options.flop), re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"error: {len(found)} flops named {options.flop} in {options.netlist}")
    instance = found[0]
    body, count = re.subn(r"\.RESET_B\s*\(\s*(\\\S+|[^\s()]+)\s*\)", ".RESET_B(1'b1)",
                          instance.group(0))
    if count != 1:
        sys.exit(f"error: {options.flop} has no RESET_B pin")
    options.copy.parent.mkdir(parents=True, exist_ok=True)

    # The copy may be the netlist itself. It is replaced, not rewritten, so that a copy of the build made
    # with hard links leaves the original alone.
    written = options.copy.with_name(options.copy.name + ".new")
    written.write_text(text[:instance.start()] + body + text[instance.end():])
    written.replace(options.copy)
    print(f"{options.flop}: RESET_B tied high in {options.copy}")


if __name__ == "__main__":
    main()
