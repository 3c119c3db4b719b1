#!/usr/bin/env python3
"""A floorplan DEF with every twentieth standard cell left out, whose starting utilization the floorplan check must
fail."""

import re
import sys


def thin(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    items = text[start:end].split(" ;\n")
    kept = [item for index, item in enumerate(items)
            if "RM_IHPSG13_" in item or not item.lstrip().startswith("- ") or index % 20]
    count = sum(1 for item in kept if item.lstrip().startswith("- "))
    kept[0] = re.sub(r"COMPONENTS \d+", f"COMPONENTS {count}", kept[0], count=1)
    return text[:start] + " ;\n".join(kept) + text[end:]


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    thinned = thin(text)
    if thinned == text:
        sys.exit("bad outline: nothing was left out")
    open(target, "w").write(thinned)


if __name__ == "__main__":
    main()
