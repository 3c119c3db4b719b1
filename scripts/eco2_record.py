#!/usr/bin/env python3
"""Record of late change 2 from the base and ECO layouts: cells added, removed, moved and resized, the spare flops
taken, the nets routed again by kind and the masks that change, with the ECO's own limits on each."""

import argparse
import re
import sys
from collections import Counter

from eco_record import masks, wiring
from layout_files import ReadError, def_components, def_section, def_units

FILL = re.compile(r'sg13g2_fill_\d+')
# start cells that never move or change: clock and reset trees, tie cells and spares
HELD = [('clock tree', re.compile(r'(clkbuf|clkload)\w*')), ('reset tree', re.compile(r'reset_tree_\w+')),
        ('spare', re.compile(r'spare_c\d+_\w+'))]
TIE = re.compile(r'sg13g2_tie(hi|lo)')


def plain(name):
    return name.replace('\\', '')


def listed(path):
    return [plain(line.strip()) for line in open(path) if line.strip() and not line.startswith('#')]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='final DEF of the base release')
    parser.add_argument('--eco', required=True, help='final DEF of the ECO')
    parser.add_argument('--edit', required=True, help='report of the edit stage')
    parser.add_argument('--changed', required=True, help='nets that the edit unrouted')
    parser.add_argument('--released', required=True, help='held nets that the route let go')
    parser.add_argument('--patch', required=True, help='report of the patch')
    parser.add_argument('--spares', required=True, help='spare list of the base layout')
    parser.add_argument('--used', required=True, help='record of used spares')
    parser.add_argument('--moved-share', type=float, default=0.01, help='largest share of start cells moved')
    parser.add_argument('--release', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        base_text, eco_text = open(args.base).read(), open(args.eco).read()
        units = def_units(eco_text)
        base = {plain(name): value for name, value in def_components(def_section(base_text, 'COMPONENTS')).items()}
        eco = {plain(name): value for name, value in def_components(def_section(eco_text, 'COMPONENTS')).items()}
        base_nets = {plain(name): value for name, value in wiring(def_section(base_text, 'NETS')).items()}
        eco_nets = {plain(name): value for name, value in wiring(def_section(eco_text, 'NETS')).items()}
        changed = set(listed(args.changed))
        released = set(listed(args.released))
        used = [line.split() for line in open(args.used) if line.strip() and not line.startswith('#')]
        patch = [line.rstrip() for line in open(args.patch) if not line.startswith('#')]
        edit = [line.rstrip() for line in open(args.edit) if not line.startswith('#')]
    except (OSError, ReadError) as error:
        sys.exit(f'eco record: error: {error}')
    del base_text, eco_text

    renamed = {}
    for fields in used:
        for token in fields[4:]:
            if token.startswith('renamed='):
                renamed[plain(token.split('=', 1)[1])] = fields[0]
    faults = []
    # A spare flop under its new name is still the start cell, so nets compare by the spare's name.
    escaped = {new.replace('[', '\\[').replace(']', '\\]'): old for new, old in renamed.items()}
    eco_nets = {net: (sorted((escaped.get(instance, renamed.get(instance, instance)), pin) for instance, pin in pins),
                      lines) for net, (pins, lines) in eco_nets.items()}

    # cells
    start = {name for name, value in base.items() if not FILL.fullmatch(value[0])}
    now = {renamed.get(name, name) for name, value in eco.items() if not FILL.fullmatch(value[0])}
    added = sorted(now - start)
    removed = sorted(start - now)
    moved, resized = [], []
    for name in sorted(start & now):
        current = eco[next((new for new, old in renamed.items() if old == name), name)]
        if current[0] != base[name][0]:
            resized.append(name)
        if current[2:] != base[name][2:]:
            moved.append(name)
    placed = len(start)
    kinds = Counter(eco[name][0] for name in added)
    fill_base = sum(1 for value in base.values() if FILL.fullmatch(value[0]))
    fill_eco = sum(1 for value in eco.values() if FILL.fullmatch(value[0]))
    for label, pattern in HELD:
        changed_held = [name for name in moved + resized + removed if pattern.fullmatch(name)
                        and name not in renamed.values()]
        if changed_held:
            faults.append(f'{len(changed_held)} {label} cells moved, resized or removed ({", ".join(changed_held[:6])})')
    ties = [name for name in moved + resized + removed if TIE.fullmatch(base[name][0])]
    if ties:
        faults.append(f'{len(ties)} tie cells moved, resized or removed ({", ".join(ties[:6])})')
    if len(moved) > args.moved_share * placed:
        faults.append(f'{len(moved)} start cells moved, over {args.moved_share:.0%} of {placed}')
    largest = 0.0
    for name in moved:
        (x0, y0), (x1, y1) = base[name][2:4], eco[name][2:4]
        largest = max(largest, (abs(x1 - x0) + abs(y1 - y0)) / units)

    # nets
    new_cells = set(added) | set(renamed)
    patch_nets = {net for net, (pins, _) in eco_nets.items() if net in changed
                  and (any(plain(instance) in new_cells or instance in renamed.values() for instance, _ in pins)
                       or net not in base_nets
                       or base_nets[net][0] != pins)}
    beside = changed - patch_nets - released
    differ = {net for net in set(base_nets) & set(eco_nets) if base_nets[net] != eco_nets[net]}
    new_nets = set(eco_nets) - set(base_nets)
    gone = set(base_nets) - set(eco_nets)
    # Tie nets of the used spare flops keep only their tie cell, so the edit unrouted them and left them so.
    single = set()
    for line in edit:
        if line.startswith('nets left with one pin or none:'):
            single = {plain(name) for name in line.split(':', 1)[1].split()[1:]}
    unlisted = sorted(differ - changed - released - single)
    if unlisted:
        faults.append(f'{len(unlisted)} nets changed that the ECO did not route again ({", ".join(unlisted[:6])})')
    changed_masks = set()
    for net in differ | new_nets:
        changed_masks |= masks(eco_nets[net][1])
        if net in base_nets:
            changed_masks |= masks(base_nets[net][1])

    order = ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5', 'TopVia1', 'TopMetal1',
             'TopVia2', 'TopMetal2']
    lines = [f'ECO record of release {args.release}, from scripts/eco2_record.py', '',
             f'Start cells placed: {placed} (fill apart: {fill_base} fill cells)',
             f'Cells added: {len(added)} ({", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))})',
             f'Cells removed: {len(removed)}' + (f' ({" ".join(removed)})' if removed else ''),
             f'Start cells moved: {len(moved)} of {placed}, at most {args.moved_share:.0%}'
             + (f', largest move {largest:.2f} um' if moved else ''),
             f'Start cells resized: {len(resized)}' + (f' ({" ".join(resized)})' if resized else ''),
             f'Fill cells: {fill_base} in the base layout, {fill_eco} in the ECO layout',
             'Spare flops taken for the gain register (spare, register, connections):']
    for fields in used:
        if any(token.startswith('renamed=') for token in fields[4:]):
            lines.append(f'  {fields[0]} {" ".join(fields[4:])}')
    lines += [f'Nets routed again: {len(changed | released)}',
              f'  nets of the patch, new or with pins added or taken away: {len(patch_nets)}',
              f'  nets with Metal1, Via1 or Metal2 over or beside a new cell: {len(beside)}',
              f'  held nets that the route let go: {len(released)} ({" ".join(sorted(released))})',
              f'Nets unrouted with one pin left: {len(single)} ({" ".join(sorted(single))})',
              f'Nets of the base gone: {len(gone)}' + (f' ({" ".join(sorted(gone))})' if gone else ''),
              f'New nets: {len(new_nets)}',
              'Masks that change: ' + ', '.join(layer for layer in order if layer in changed_masks),
              'Masks held: ' + ', '.join(layer for layer in order if layer not in changed_masks),
              '', 'Patch:'] + [f'  {line}' for line in patch if line] + ['', 'Edit:'] + \
        [f'  {line}' for line in edit if line]
    lines += ['', 'Limits of the ECO: ' + ('FAIL ' + '; '.join(faults) if faults else
                                          'PASS clock tree, reset tree, tie cells and unused spares in place and '
                                          'size, start cells moved within the share, and every changed net routed '
                                          'again by the ECO')]
    open(args.out, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:20]))
    for fault in faults:
        print(f'eco record: FAIL {fault}')
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
