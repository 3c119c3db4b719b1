#!/usr/bin/env python3
"""Whether the constraints set a slew limit on the clock paths, which decides if the clock-path slew check applies."""

import argparse
import os
import re
import sys

from layout_files import ReadError


def commands(path):
    """(line, words) of every command in a Tcl file, with continuations joined and comments dropped."""
    text = open(path).read()
    text = re.sub(r"\\\n", " ", text)
    found = []
    for number, line in enumerate(text.splitlines(), start=1):
        for part in line.split(";"):
            part = part.strip()
            if not part or part.startswith("#"):
                continue
            found.append((number, re.findall(r"\[[^\]]*\]|\{[^}]*\}|\"[^\"]*\"|\S+", part)))
    return found


def scan(path, seen):
    """Clock-path slew limits set in a file and the files it sources, as (place, value, objects)."""
    if path in seen:
        return []
    seen.add(path)
    if not os.path.isfile(path):
        raise ReadError(f"missing {path}")
    limits = []
    for number, words in commands(path):
        if not words:
            continue
        if words[0] == "source" and len(words) >= 2:
            target = words[-1]
            if "$" in target or "[" in target:
                raise ReadError(f"{path}:{number}: cannot follow 'source {target}'")
            if not os.path.isabs(target) and not os.path.isfile(target):
                target = os.path.join(os.path.dirname(path), target)
            limits += scan(target, seen)
        elif words[0] == "set_max_transition":
            values = [word for word in words[1:] if re.fullmatch(r"[\d.]+(e-?\d+)?", word)]
            if len(values) != 1:
                raise ReadError(f"{path}:{number}: cannot read the value of '{' '.join(words)}'")
            if "-clock_path" in words:
                objects = " ".join(word for word in words[1:] if not word.startswith("-") and word not in values)
                limits.append((f"{path}:{number}", float(values[0]), objects))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="*")
    arguments = parser.parse_args()

    if not arguments.sdc:
        print("FAIL  clock slew: no SDC given")
        return 1
    try:
        seen = set()
        limits = [limit for path in arguments.sdc for limit in scan(path, seen)]
    except (OSError, ReadError) as error:
        print(f"FAIL  clock slew: {error}")
        return 1

    print(f"clock-path slew limits in {', '.join(arguments.sdc)}, and the {len(seen) - len(arguments.sdc)} files they source")
    if not limits:
        print("clock slew: does not apply, because no set_max_transition -clock_path limit is set")
        return 0
    for place, value, objects in limits:
        print(f"  {place}: {value:g} ns on {objects}")
    # The sign-off command's electrical check reads these limits in every mode and at every corner, so they are not measured again here.
    print("clock slew: judged by the sign-off command's electrical check, which holds every pin to the SDC's slew limits "
          "in each mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
