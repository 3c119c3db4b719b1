#!/usr/bin/env python3
"""Pin by pin differences between two releases' abstract LEF and Liberty timing models."""

import argparse
import re
import sys

from layout_files import ReadError, _liberty_group, _liberty_tokens


def lef_pins(path):
    """{pin: (shape lines, antenna lines)} of the one macro of an abstract LEF."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.S | re.M):
        name, body = match.groups()
        shapes = tuple(sorted(line.strip() for line in body.splitlines()
                              if re.match(r'\s*(LAYER|RECT|POLYGON)\b', line)))
        antenna = tuple(sorted(line.strip() for line in body.splitlines() if 'ANTENNA' in line))
        pins[name] = (shapes, antenna)
    if not pins:
        raise ReadError(f'{path}: no PIN')
    obstructions = re.findall(r'^\s*OBS\s*$(.*?)^\s*END\s*$', text, re.S | re.M)
    return pins, tuple(sorted(line.strip() for block in obstructions for line in block.splitlines()))


def liberty_arcs(path):
    """{(pin, related pin, timing type, table): values} and {pin: capacitance} of a one-cell timing model."""
    tokens = _liberty_tokens(open(path).read())
    start = tokens.index('{') + 1
    _, groups, _ = _liberty_group(tokens, start)
    cells = [group for group in groups if group[0] == 'cell']
    if len(cells) != 1:
        raise ReadError(f'{path}: {len(cells)} cells, not one')
    arcs, capacitance = {}, {}

    def walk(children, pin_name):
        for kind, names, body, inner in children:
            if kind in ('pin', 'bus'):
                for name in names:
                    if 'capacitance' in body:
                        capacitance[name] = float(body['capacitance'])
                    walk(inner, name)
            elif kind == 'timing':
                key = (pin_name, body.get('related_pin', '').strip('"'), body.get('timing_type', '').strip('"'))
                for table, _, values, _ in inner:
                    numbers = [float(x) for x in re.findall(r'-?\d+\.?\d*(?:e-?\d+)?', ' '.join(
                        values.get('values', []) if isinstance(values.get('values'), list) else [values.get('values', '')]))]
                    arcs[key + (table,)] = numbers

    walk(cells[0][3], None)
    return arcs, capacitance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old-lef', required=True)
    parser.add_argument('--new-lef', required=True)
    parser.add_argument('--old-lib', action='append', default=[])
    parser.add_argument('--new-lib', action='append', default=[])
    parser.add_argument('--tolerance-ns', type=float, default=0.001)
    args = parser.parse_args()
    if len(args.old_lib) != len(args.new_lib):
        sys.exit('compare views: give the Liberty files in pairs')

    try:
        old_pins, old_obs = lef_pins(args.old_lef)
        new_pins, new_obs = lef_pins(args.new_lef)
    except (OSError, ReadError) as error:
        sys.exit(f'compare views: error: {error}')
    print(f'LEF: {len(old_pins)} pins before, {len(new_pins)} now')
    if set(old_pins) != set(new_pins):
        print(f'  pins differ: {sorted(set(old_pins) ^ set(new_pins))}')
    shapes = sorted(pin for pin in old_pins if pin in new_pins and old_pins[pin][0] != new_pins[pin][0])
    antenna = sorted(pin for pin in old_pins if pin in new_pins and old_pins[pin][1] != new_pins[pin][1])
    print(f'  pin shapes and layers differ on {len(shapes)} pins{": " + " ".join(shapes) if shapes else ""}')
    print(f'  obstructions {"differ" if old_obs != new_obs else "are the same"}')
    print(f'  antenna figures differ on {len(antenna)} pins{": " + " ".join(antenna) if antenna else ""}')
    for pin in antenna:
        print(f'    {pin}: {"; ".join(old_pins[pin][1])} -> {"; ".join(new_pins[pin][1])}')

    for old_path, new_path in zip(args.old_lib, args.new_lib):
        try:
            old_arcs, old_caps = liberty_arcs(old_path)
            new_arcs, new_caps = liberty_arcs(new_path)
        except (OSError, ReadError, ValueError) as error:
            sys.exit(f'compare views: error: {error}')
        print(f'Liberty {new_path}: {len(new_arcs)} tables, {len(old_arcs)} before')
        added = sorted(set(new_arcs) - set(old_arcs))
        removed = sorted(set(old_arcs) - set(new_arcs))
        for key in added:
            print(f'  new table: {key}')
        for key in removed:
            print(f'  table gone: {key}')
        changed = {}
        for key in set(old_arcs) & set(new_arcs):
            before, after = old_arcs[key], new_arcs[key]
            if len(before) != len(after):
                changed[key] = float('inf')
                continue
            worst = max((abs(a - b) for a, b in zip(before, after)), default=0.0)
            if worst > args.tolerance_ns:
                changed[key] = worst
        pins = sorted({key[0] for key in changed})
        print(f'  tables that moved by more than {args.tolerance_ns} ns or pF: {len(changed)}, on pins '
              f'{" ".join(pins) if pins else "none"}')
        for pin in pins:
            kinds = sorted({key[2] for key in changed if key[0] == pin})
            worst = max(value for key, value in changed.items() if key[0] == pin)
            print(f'    {pin}: {", ".join(kinds)}, up to {worst:.3f}')
        caps = sorted(pin for pin in old_caps if pin in new_caps and abs(old_caps[pin] - new_caps[pin]) > 1e-6)
        print(f'  pin capacitance differs on {len(caps)} pins{": " + " ".join(caps) if caps else ""}')


if __name__ == '__main__':
    main()
