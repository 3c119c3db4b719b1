#!/usr/bin/env python3
"""Wiring of the changed nets from the scratch route, spliced into the patched DEF; every other line stays."""

import argparse
import re
import sys


def net_statements(text):
    """{net: (start, end)} of the statements of a DEF's NETS section, as offsets into the text."""
    match = re.search(r'^NETS\s+\d+\s*;\n(.*?)^END NETS', text, re.S | re.M)
    if not match:
        raise ValueError('no NETS section')
    statements = {}
    offset = match.start(1)
    for statement in re.finditer(r'^\s*-\s+(\S+)\s.*?;\s*$\n', match.group(1), re.S | re.M):
        statements[statement.group(1).replace('\\', '')] = (offset + statement.start(), offset + statement.end())
    return statements


def connections(statement):
    head = re.split(r'\s\+\s', statement, maxsplit=1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--patched', required=True, help='DEF after the edit, with the changed nets unrouted')
    parser.add_argument('--routed', required=True, help='DEF of the scratch route')
    parser.add_argument('--changed', required=True, help='list of the changed nets')
    parser.add_argument('--released', help='list of held nets that the scratch route routed again')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Names are compared without the escapes that DEF and the layout database put before brackets.
    changed = [line.strip().replace('\\', '') for line in open(args.changed) if line.strip() and not line.startswith('#')]
    released = set()
    if args.released:
        released = {line.strip().replace('\\', '') for line in open(args.released)
                    if line.strip() and not line.startswith('#')}
        changed += sorted(released - set(changed))
    patched = open(args.patched).read()
    routed = open(args.routed).read()
    try:
        targets = net_statements(patched)
        sources = net_statements(routed)
    except ValueError as error:
        sys.exit(f'eco splice: error: {error}')

    faults = []
    replacements = []
    for net in changed:
        if net not in targets or net not in sources:
            faults.append(f'{net} is missing from the {"patched" if net not in targets else "routed"} DEF')
            continue
        old = patched[targets[net][0]:targets[net][1]]
        new = routed[sources[net][0]:sources[net][1]]
        if connections(old) != connections(new):
            faults.append(f'{net} connects other pins in the scratch route')
        if re.search(r'\+\s+ROUTED', old) and net not in released:
            faults.append(f'{net} still has wiring in the patched DEF')
        if not re.search(r'\+\s+ROUTED', new):
            faults.append(f'{net} was not routed')
        replacements.append((targets[net], new))
    if faults:
        for fault in faults:
            print(f'eco splice: FAIL {fault}')
        sys.exit(1)

    pieces = []
    cursor = 0
    for (start, end), new in sorted(replacements):
        pieces.append(patched[cursor:start])
        pieces.append(new)
        cursor = end
    pieces.append(patched[cursor:])
    open(args.out, 'w').write(''.join(pieces))
    print(f'eco splice: {len(replacements)} nets spliced, every other line of the patched DEF kept')


if __name__ == '__main__':
    main()
