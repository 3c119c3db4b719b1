#!/usr/bin/env python3
"""Record of a metal-only ECO from the base and ECO layouts: changed nets, used spares and the masks that change."""

import argparse
import re
import sys

from layout_files import ReadError, def_components, def_connections, def_section, def_statements, def_units

VIA_LAYERS = {('Metal1', 'Metal2'): 'Via1', ('Metal2', 'Metal3'): 'Via2', ('Metal3', 'Metal4'): 'Via3',
              ('Metal4', 'Metal5'): 'Via4', ('Metal5', 'TopMetal1'): 'TopVia1', ('TopMetal1', 'TopMetal2'): 'TopVia2'}


def wiring(section):
    """{net: (connections, sorted wiring lines)} of a NETS section."""
    nets = {}
    for statement in def_statements(section):
        fields = statement.split(None, 2)
        if len(fields) < 2 or fields[0] != '-':
            raise ReadError(f'DEF: cannot read net "{statement[:80]}"')
        parts = re.split(r'\s\+\s', statement, maxsplit=1)
        routed = re.findall(r'(?:ROUTED|NEW)\s+[^\n]*', statement)
        nets[fields[1]] = (sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', parts[0])), sorted(routed))
    return nets


def masks(lines):
    """Routing and cut layers that a net's wiring lines draw on."""
    layers = set()
    for line in lines:
        words = line.split()
        if len(words) < 2:
            continue
        layer = words[1]
        layers.add(layer)
        via = re.search(r'\)\s+(\w+)\s*$', line)
        if via and via.group(1) not in ('*',):
            name = via.group(1)
            match = re.match(r'(Via\d|TopVia\d)', name)
            if match:
                layers.add(match.group(1))
                upper = {'Via1': 'Metal2', 'Via2': 'Metal3', 'Via3': 'Metal4', 'Via4': 'Metal5',
                         'TopVia1': 'TopMetal1', 'TopVia2': 'TopMetal2'}[match.group(1)]
                layers.add(upper)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='final DEF of the base release')
    parser.add_argument('--eco', required=True, help='final DEF of the ECO')
    parser.add_argument('--used', required=True, help='record of used spares')
    parser.add_argument('--release', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        base_text, eco_text = open(args.base).read(), open(args.eco).read()
        units = def_units(eco_text)
        base_nets = wiring(def_section(base_text, 'NETS'))
        eco_nets = wiring(def_section(eco_text, 'NETS'))
        components = def_components(def_section(eco_text, 'COMPONENTS'))
        base_components = def_components(def_section(base_text, 'COMPONENTS'))
        used = [line.split() for line in open(args.used) if line.strip() and not line.startswith('#')]
    except (OSError, ReadError) as error:
        sys.exit(f'eco record: error: {error}')

    faults = []
    if base_components != components:
        moved = [name for name in set(base_components) | set(components)
                 if base_components.get(name) != components.get(name)]
        faults.append(f'{len(moved)} cells differ from the base ({", ".join(sorted(moved)[:6])})')

    # nets whose pins or wiring differ
    new_nets = sorted(set(eco_nets) - set(base_nets))
    gone = sorted(set(base_nets) - set(eco_nets))
    if gone:
        faults.append(f'{len(gone)} nets of the base are gone ({", ".join(gone[:6])})')
    rerouted = sorted(net for net in set(base_nets) & set(eco_nets) if base_nets[net] != eco_nets[net])
    changed_masks = set()
    for net in rerouted + new_nets:
        changed_masks |= masks(eco_nets[net][1])
        if net in base_nets:
            changed_masks |= masks(base_nets[net][1])

    def centre(instance):
        cell, status, x, y, orient = components[instance]
        return x / units, y / units

    lines = [f'ECO record of release {args.release}, from scripts/eco_record.py', '',
             'Used spares (instance, cell, function, connections, distance to the cells on its output net):']
    for fields in used:
        instance, cell, kind, function = fields[:4]
        connections = dict(token.split('=', 1) for token in fields[4:])
        output = connections.get('Y') or connections.get('X') or connections.get('Q')
        x, y = centre(instance)
        loads = [pin for pin in eco_nets.get(output, ([], []))[0] if pin[0] != instance]
        distances = [abs(x - centre(name)[0]) + abs(y - centre(name)[1]) for name, _ in loads if name in components]
        reach = f'{max(distances):.1f} um' if distances else 'no load'
        lines.append(f'  {instance} {cell} {function} {" ".join(fields[4:])} ({reach})')
    lines.append('Replaced gates: none')
    lines.append(f'Nets rerouted ({len(rerouted)}): {" ".join(rerouted)}')
    lines.append(f'New nets ({len(new_nets)}): {" ".join(new_nets)}')
    order = ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5', 'TopVia1', 'TopMetal1',
             'TopVia2', 'TopMetal2']
    lines.append('Masks that change: ' + ', '.join(layer for layer in order if layer in changed_masks))
    lines.append('Masks held: ' + ', '.join(layer for layer in order if layer not in changed_masks))
    open(args.out, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    for fault in faults:
        print(f'eco record: FAIL {fault}')
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
