#!/usr/bin/env python3
"""New synthesis of an ECO against the base release's: equal outside the changed registers' cones, or stop."""

import argparse
import fnmatch
import os
import subprocess
import sys

from netlist_cones import Graph, Liberty, Netlist, NetlistError


def cut_netlist(source, target, registers, removed=()):
    """Copy of a netlist in which each changed register's D input is a new input port, and each register that only the
    new netlist has is taken out, since after the cut nothing that both netlists have can see it."""
    lines = open(source).read().split('\n')
    ports = []
    inside = None
    dropping = None
    cut = set()
    dropped = set()
    for index, line in enumerate(lines):
        stripped = line.strip()
        head = stripped.split(' ', 1)
        name = head[1].rstrip(' (').strip().lstrip('\\').strip() if len(head) == 2 else None
        if dropping is None and inside is None and name in removed:
            dropping = name
        if dropping is not None:
            lines[index] = None
            if stripped.endswith(');'):
                dropped.add(dropping)
                dropping = None
            continue
        if inside is None:
            if name in registers:
                inside = name
            continue
        if stripped.startswith('.D('):
            port = f'eco_cut_{len(ports)}'
            lines[index] = line[:line.index('.D(')] + f'.D({port})' + (',' if stripped.endswith(',') else '')
            ports.append(port)
            cut.add(inside)
        if stripped.endswith(');'):
            inside = None
    missing = set(registers) - cut
    if missing:
        raise NetlistError(f'{source}: no D pin found on {", ".join(sorted(missing))}')
    if set(removed) - dropped:
        raise NetlistError(f'{source}: no instance {", ".join(sorted(set(removed) - dropped))}')
    text = '\n'.join(line for line in lines if line is not None)
    head, body = text.split(');', 1)
    declarations = ''.join(f'\n  input {port};' for port in ports)
    open(target, 'w').write(head + ', ' + ', '.join(ports) + ');' + declarations + body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='synthesized netlist of the base release')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--changed', action='append', required=True,
                        help='register instance (pattern) whose next state the change may alter')
    parser.add_argument('--prove', required=True, help='command that proves two netlists equal: GOLDEN CANDIDATE WORK')
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        liberty = Liberty(args.liberty)
        base = Graph(Netlist(args.base), liberty)
        new = Graph(Netlist(args.new), liberty)
    except (OSError, NetlistError) as error:
        sys.exit(f'error: {error}')

    lines = []
    status = 0
    base_points, new_points = base.endpoints(), new.endpoints()
    def changed(point):
        return '/' in point and any(fnmatch.fnmatchcase(point.split('/')[0], pattern) for pattern in args.changed)

    # Registers that only the new netlist has are the change's own, and must match a changed pattern.
    only_base = sorted(set(base_points) - set(new_points))
    added = sorted(point for point in set(new_points) - set(base_points) if changed(point))
    only_new = sorted(set(new_points) - set(base_points) - set(added))
    added_registers = sorted({point.split('/')[0] for point in added})
    if added:
        lines.append(f'added: {len(added_registers)} registers that only the new netlist has '
                     f'({", ".join(added_registers)})')
    if only_base or only_new:
        lines.append(f'FAIL  endpoints: {len(only_base)} only in the base netlist, {len(only_new)} only in the new one '
                     f'({", ".join((only_base + only_new)[:6])})')
        status = 1

    # changed registers by name
    registers = sorted({point.split('/')[0] for point in base_points if changed(point)})
    if not registers:
        sys.exit(f'error: no register matches {", ".join(args.changed)}')
    changed_points = {point for point in base_points if point.split('/')[0] in registers}

    # structure
    different = [point for point in sorted(base_points) if point in new_points and point not in changed_points
                 and base.net_hash(base_points[point]) != new.net_hash(new_points[point])]
    inside = [point for point in sorted(changed_points) if point in new_points
              and base.net_hash(base_points[point]) != new.net_hash(new_points[point])]
    outside = len(base_points) - len(changed_points)
    lines.append(f'structure: {len(inside)} inputs of the changed registers differ ({", ".join(inside[:6])}'
                 f'{", ..." if len(inside) > 6 else ""})')
    lines.append(f'structure: {len(different)} of {outside} other register, memory and output inputs are built of '
                 f'other gates')
    cone_base = set()
    cone_new = set()
    for point in changed_points:
        cone_base |= base.cone(base_points[point])
        cone_new |= new.cone(new_points[point])
    for point in added:
        cone_new |= new.cone(new_points[point])
    lines.append(f'structure: the changed cones hold {len(cone_base)} gates in the base netlist and {len(cone_new)} '
                 f'in the new one')

    # function, with the changed registers' inputs cut
    os.makedirs(args.work, exist_ok=True)
    try:
        cut_netlist(args.base, os.path.join(args.work, 'base_cut.v'), registers)
        cut_netlist(args.new, os.path.join(args.work, 'new_cut.v'), registers, added_registers)
    except NetlistError as error:
        sys.exit(f'error: {error}')
    proof = subprocess.run(args.prove.split() + [os.path.join(args.work, 'base_cut.v'),
                                                  os.path.join(args.work, 'new_cut.v'),
                                                  os.path.join(args.work, 'proof')],
                           capture_output=True, text=True)
    open(os.path.join(args.work, 'proof.log'), 'w').write(proof.stdout + proof.stderr)
    if proof.returncode == 0:
        lines.append(f'PASS  function: outside the cones of {len(registers)} registers ({", ".join(args.changed)}) the '
                     f'new netlist equals the base, register by register')
    else:
        lines.append(f'FAIL  function: outside the cones of {len(registers)} registers ({", ".join(args.changed)}) the '
                     f'new netlist is not proved equal to the base (exit {proof.returncode}, see {args.work}/proof.log)')
        status = 1

    report = '\n'.join(lines) + '\n'
    open(args.out, 'w').write(report)
    print(report, end='')
    if status:
        print('eco compare: FAIL, the ECO stops here')
    else:
        print('eco compare: PASS')
    sys.exit(status)


if __name__ == '__main__':
    main()
