#!/usr/bin/env python3
"""Patch of late change 2 for the base release's routed netlist: the new logic from the new synthesis, the pins it
takes over, the spare flops that hold the gain and their reset leaves, as an edit list for the layout."""

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import def_components, def_section, def_units  # noqa: E402
from netlist_cones import Graph, Liberty, Netlist, NetlistError  # noqa: E402


class PatchError(Exception):
    pass


def clean(name):
    return re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')


def register_named(graph, name):
    """The register instance whose output net is the named net, from its driver."""
    driver = graph.driver.get(name)
    if driver is None:
        raise PatchError(f'net {name} has no driver')
    return driver


def forward_endpoints(graph, cell):
    """Register, memory and port inputs that a cell's outputs reach through logic."""
    points = set()
    stack = [cell]
    seen = set()
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        kind, pins = graph.netlist.cells[top]
        for pin, net in pins.items():
            if not graph.is_output(kind, pin):
                continue
            if net in graph.netlist.ports:
                points.add(net)
            for load, load_pin in graph.loads.get(net, []):
                if graph.is_leaf(graph.netlist.cells[load][0]):
                    points.add(f'{load}/{load_pin}')
                else:
                    stack.append(load)
    return points


def loads_through_buffers(graph, net, buffers):
    """Loads of a net, looking through buffers, as (cell, pin, net it hangs on)."""
    found = []
    stack = [net]
    while stack:
        top = stack.pop()
        for cell, pin in graph.loads.get(top, []):
            kind, pins = graph.netlist.cells[cell]
            if kind in buffers:
                stack.extend(pins[p] for p in pins if graph.is_output(kind, p))
                found.append((cell, 'buffer', top))
            else:
                found.append((cell, pin, top))
    return found


def read_spares(path):
    spares = {}
    for line in open(path):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        spares[fields[0]] = (fields[1], fields[2], float(fields[3]), float(fields[4]))
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--routed', required=True, help='final netlist of the base release')
    parser.add_argument('--def', dest='layout', required=True, help='final DEF of the base release')
    parser.add_argument('--spares', required=True, help='spare list of the base layout')
    parser.add_argument('--used', required=True, help='spares that earlier changes use')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--entries', required=True, help='buffer entry registers, by pattern')
    parser.add_argument('--output', required=True, help='output registers, by pattern')
    parser.add_argument('--beat', required=True, help='result beat registers, with {} for the bit')
    parser.add_argument('--gain', required=True, help='gain registers, by pattern')
    parser.add_argument('--reach', type=float, default=100.0, help='reach of a spare flop from the egress, um')
    parser.add_argument('--fanout', type=int, default=8, help='largest load count of a reset leaf')
    parser.add_argument('--top', default='hussar_eca')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        run(args)
    except (OSError, NetlistError, PatchError) as error:
        sys.exit(f'eco patch: {error}')


def run(args):
    liberty = Liberty(args.liberty)
    new = Graph(Netlist(args.new), liberty)
    routed = Graph(Netlist.any_layout(args.routed, args.top), liberty)
    text = open(args.layout).read()
    units = def_units(text)
    components = def_components(def_section(text, 'COMPONENTS'))
    places = {name.replace('\\', ''): (x / units, y / units) for name, (_, status, x, y, _) in components.items()
              if status != 'UNPLACED'}
    report = []
    edits = []

    # the gained beat: the net that every buffer entry of a bit loads in the new netlist
    entries = sorted(name for name in new.netlist.cells if fnmatch.fnmatchcase(name, args.entries))
    outputs = sorted(name for name in new.netlist.cells if fnmatch.fnmatchcase(name, args.output))
    if not entries or not outputs:
        raise PatchError('no buffer entry or output register matches')
    by_bit = {}
    for name in entries:
        bit = int(re.search(r'held\[(\d+)\]', name).group(1))
        by_bit.setdefault(bit, set()).add(new.netlist.cells[name][1]['D'])
    gained = {}
    for bit, nets in sorted(by_bit.items()):
        if len(nets) != 1:
            raise PatchError(f'the entries of bit {bit} load {len(nets)} different nets')
        net = nets.pop()
        beat = args.beat.format(bit)
        if new.driver.get(net, (None,))[0] == beat:
            continue
        gained[bit] = net
    report.append(f'gained bits: {len(gained)} of {len(by_bit)} take new logic '
                  f'(the others load their result beat register as before: '
                  f'{", ".join(str(bit) for bit in sorted(set(by_bit) - set(gained)))})')

    # the new registers and the cone of new logic
    registers = sorted(name for name in new.netlist.cells if fnmatch.fnmatchcase(name, args.gain))
    if not registers or any(name in routed.netlist.cells for name in registers):
        raise PatchError('the gain registers must be in the new netlist only')
    roots = list(gained.values()) + [new.netlist.cells[name][1]['D'] for name in registers]
    cone = set()
    leaves = set()
    for net in roots:
        cone |= new.cone(net)
        leaves |= new.cone_leaves(net)
    kinds = Counter(new.netlist.cells[cell][0] for cell in cone)
    report.append(f'new logic: {len(cone)} cells and {len(registers)} registers, from {len(leaves)} register outputs')
    report.append('new logic by cell: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())))

    # spare flops for the gain register, nearest the egress first
    egress = [places[name] for name in routed.netlist.cells if fnmatch.fnmatchcase(name, args.entries)
              or fnmatch.fnmatchcase(name, args.output)]
    left, right = min(x for x, _ in egress), max(x for x, _ in egress)
    bottom, top = min(y for _, y in egress), max(y for _, y in egress)
    centre = (sum(x for x, _ in egress) / len(egress), sum(y for _, y in egress) / len(egress))
    report.append(f'egress registers: box {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um, centre '
                  f'{centre[0]:.1f} {centre[1]:.1f}')
    spares = read_spares(args.spares)
    used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith('#')}

    def outside(x, y):
        return math.hypot(max(left - x, 0, x - right), max(bottom - y, 0, y - top))

    within = {name: spare for name, spare in spares.items() if name not in used
              and outside(spare[2], spare[3]) <= args.reach}
    reach_kinds = Counter(spare[1] for spare in within.values())
    report.append(f'spares within {args.reach:.0f} um of the egress registers, unused: ' +
                  ', '.join(f'{kind} {count}' for kind, count in sorted(reach_kinds.items())))
    flops = sorted((math.hypot(spare[2] - centre[0], spare[3] - centre[1]), name)
                   for name, spare in within.items() if spare[1] == 'flop')
    if len(flops) < len(registers):
        raise PatchError(f'{len(flops)} spare flops within reach, {len(registers)} needed')
    chosen = dict(zip(registers, [name for _, name in flops[:len(registers)]]))

    # nets of the new logic: register outputs map onto the routed netlist, the rest are new
    net_map = {}
    for net in leaves:
        cell, pin = register_named(new, net)
        if cell in chosen:
            spare = chosen[cell]
            net_map[net] = routed.netlist.cells[spare][1]['Q']
            continue
        if cell not in routed.netlist.cells:
            raise PatchError(f'{cell} drives the new logic but is not in the routed netlist')
        net_map[net] = routed.netlist.cells[cell][1][pin]

    def mapped(net):
        if net in net_map:
            return net_map[net]
        if net.startswith("1'b"):
            raise PatchError(f'a constant {net} enters the new logic')
        return 'eco2_n' + clean(net)

    # new cells near their drivers and loads: start at the mean of the routed pins they touch, then relax
    cells = {cell: 'eco2_g' + clean(cell) for cell in sorted(cone)}
    loads_of = {}
    for cell in cone:
        kind, pins = new.netlist.cells[cell]
        for pin, net in pins.items():
            loads_of.setdefault(net, []).append(cell)
    for register in registers:
        loads_of.setdefault(new.netlist.cells[register][1]['D'], []).append(register)
    anchors = {}
    for cell in cone:
        kind, pins = new.netlist.cells[cell]
        points = []
        for pin, net in pins.items():
            if net in net_map:
                driver = routed.driver.get(net_map[net])
                if driver:
                    points.append(places[driver[0]])
            for load in loads_of.get(net, []):
                if load in chosen:
                    points.append(spares[chosen[load]][2:4])
        anchors[cell] = points
    for bit, net in gained.items():
        driver = new.driver[net][0]
        anchors[driver] = anchors[driver] + [places[name] for name in routed.netlist.cells
                                             if re.fullmatch(rf'.*g_entry\[\d\]\.held\[{bit}\]\$.*', name)]
    position = {cell: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                if points else centre for cell, points in anchors.items()}
    neighbours = {cell: set() for cell in cone}
    for net, members in loads_of.items():
        driver = new.driver.get(net, (None,))[0]
        group = [member for member in members if member in cone] + ([driver] if driver in cone else [])
        for member in group:
            neighbours[member] |= set(group) - {member}
    for _ in range(40):
        moved = {}
        for cell in cone:
            points = anchors[cell] + [position[other] for other in neighbours[cell]]
            if points:
                moved[cell] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            else:
                moved[cell] = position[cell]
        position = moved

    for cell in sorted(cone):
        kind, pins = new.netlist.cells[cell]
        x, y = position[cell]
        edits.append(f'cell {cells[cell]} {kind} {x:.2f} {y:.2f}')
        for pin, net in sorted(pins.items()):
            edits.append(f'pin {cells[cell]} {pin} {mapped(net)}')

    # the gain register on spare flops, each reset from the nearest reset leaf with a free load
    buffers = {kind for kind in liberty.functions if re.fullmatch(r'sg13g2_buf_\d+', kind)}
    reset_net = new.netlist.cells[registers[0]][1]['RESET_B']
    partner = next((cell for cell, pin in new.loads.get(reset_net, []) if pin == 'RESET_B'
                    and cell in routed.netlist.cells), None)
    if partner is None:
        raise PatchError(f'no register of the routed netlist shares the reset net {reset_net}')
    reset_root = routed.netlist.cells[partner][1]['RESET_B']
    while reset_root in routed.driver and routed.netlist.cells[routed.driver[reset_root][0]][0] in buffers:
        kind, pins = routed.netlist.cells[routed.driver[reset_root][0]]
        reset_root = pins['A']
    leaves_of_tree = {}
    stack = [reset_root]
    while stack:
        net = stack.pop()
        resets = 0
        for cell, pin in routed.loads.get(net, []):
            kind, pins = routed.netlist.cells[cell]
            if kind in buffers:
                stack.extend(pins[p] for p in pins if routed.is_output(kind, p))
            elif pin == 'RESET_B':
                resets += 1
        if resets:
            leaves_of_tree[net] = len(routed.loads[net])
    # The leaves beside the egress are full, and the free ones lie 200 to 700 um away, where one branch put a reset
    # arrival past the tree's latest. The gain flops therefore get a leaf of their own, like its neighbours, on the
    # nearest net of the level above that has a free load.
    parents = {}
    for leaf in leaves_of_tree:
        driver = routed.driver[leaf][0]
        parent = routed.netlist.cells[driver][1]['A']
        parents.setdefault(parent, []).append(driver)
    flop_x = sum(spares[spare][2] for spare in chosen.values()) / len(chosen)
    flop_y = sum(spares[spare][3] for spare in chosen.values()) / len(chosen)
    options = sorted((min(math.hypot(places[driver][0] - flop_x, places[driver][1] - flop_y)
                          for driver in drivers), parent) for parent, drivers in parents.items()
                     if len(routed.loads[parent]) < args.fanout)
    if not options:
        raise PatchError('no net above the reset leaves has a free load')
    distance, parent = options[0]
    masters = Counter(routed.netlist.cells[driver][0] for driver in parents[parent])
    leaf_master = masters.most_common(1)[0][0]
    leaf = 'eco2_reset_leaf_net'
    edits.append(f'cell eco2_reset_leaf {leaf_master} {flop_x:.2f} {flop_y:.2f}')
    edits.append(f'pin eco2_reset_leaf A {parent}')
    edits.append(f'pin eco2_reset_leaf X {leaf}')
    report.append(f'reset leaf: eco2_reset_leaf ({leaf_master}) at the gain flops\' centre {flop_x:.1f} {flop_y:.1f} '
                  f'um, on {parent} ({len(routed.loads[parent])} + 1 loads, its nearest leaf {distance:.1f} um away), '
                  f'{len(chosen)} loads')
    for register, spare in chosen.items():
        x, y = spares[spare][2:4]
        pins = routed.netlist.cells[spare][1]
        edits.append(f'rename {spare} {register}')
        edits.append(f'rewire {register} D {mapped(new.netlist.cells[register][1]["D"])}')
        edits.append(f'rewire {register} RESET_B {leaf}')
        report.append(f'gain flop {register}: spare {spare} at {x:.1f} {y:.1f} um, '
                      f'{outside(x, y):.1f} um from the egress registers; tie {pins["RESET_B"]} and {pins["D"]} '
                      f'released')

    # pins that the gained beat takes over from the result beat: buffer entries and the output register's input
    buffer_kinds = {kind for kind in liberty.functions if re.fullmatch(r'sg13g2_(buf|dlygate)\w*', kind)}
    removed = []
    rewired = Counter()
    for bit, net in sorted(gained.items()):
        beat = args.beat.format(bit)
        if beat not in routed.netlist.cells:
            raise PatchError(f'{beat} is not in the routed netlist')
        source = routed.netlist.cells[beat][1]['Q']
        output = [name for name in routed.netlist.cells if fnmatch.fnmatchcase(name, args.output)
                  and re.search(rf'\[{bit}\]\$', name)]
        if len(output) != 1:
            raise PatchError(f'bit {bit}: {len(output)} output registers')
        for cell, pin, hanging in loads_through_buffers(routed, source, buffer_kinds):
            if pin == 'buffer':
                continue
            kind = routed.netlist.cells[cell][0]
            if fnmatch.fnmatchcase(cell, args.entries) and pin == 'D':
                edits.append(f'rewire {cell} {pin} {mapped(net)}')
                rewired['buffer entry D'] += 1
            elif pin in ('SCD', 'SCE'):
                continue
            elif not routed.is_leaf(kind):
                points = forward_endpoints(routed, cell)
                if points != {f'{output[0]}/D'}:
                    raise PatchError(f'bit {bit}: {cell}/{pin} reaches {", ".join(sorted(points)[:4])}, '
                                     f'not only the output register')
                edits.append(f'rewire {cell} {pin} {mapped(net)}')
                rewired['output multiplexer input'] += 1
            else:
                raise PatchError(f'bit {bit}: the result beat also loads {cell}/{pin}')
        # buffers that drive nothing after the edit
        for cell, pin, hanging in loads_through_buffers(routed, source, buffer_kinds):
            if pin != 'buffer':
                continue
            kind, pins = routed.netlist.cells[cell]
            output_net = [pins[p] for p in pins if routed.is_output(kind, p)][0]
            remaining = [(load, load_pin) for load, load_pin in routed.loads.get(output_net, [])
                         if not (fnmatch.fnmatchcase(load, args.entries) and load_pin == 'D')
                         and not (not routed.is_leaf(routed.netlist.cells[load][0])
                                  and load_pin != 'SCD' and forward_endpoints(routed, load) == {f'{output[0]}/D'})]
            if not remaining:
                removed.append(cell)
    for cell in removed:
        edits.append(f'remove {cell}')

    # A start net that ends over the kit's fanout with the new loads keeps its own loads and drives the new ones
    # through a new buffer, since start nets are not buffered.
    count = Counter()
    for net, loads in routed.loads.items():
        count[net] = len(loads)
    new_loads = {}
    for line in edits:
        fields = line.split()
        if fields[0] == 'rewire':
            old = routed.netlist.cells[fields[1]][1].get(fields[2]) if fields[1] in routed.netlist.cells else None
            if old is not None:
                count[old] -= 1
            count[fields[3]] += 1
        elif fields[0] == 'pin' and not fields[3].startswith('eco2_'):
            count[fields[3]] += 1
            new_loads.setdefault(fields[3], []).append(fields[1])
    cell_places = {line.split()[1]: tuple(map(float, line.split()[3:5])) for line in edits if line.startswith('cell ')}
    split = []
    for net, loads in sorted(new_loads.items()):
        if count[net] <= args.fanout:
            continue
        buffer = 'eco2_split_' + clean(net)
        x = sum(cell_places[cell][0] for cell in loads) / len(loads)
        y = sum(cell_places[cell][1] for cell in loads) / len(loads)
        edits = [f'pin {fields[1]} {fields[2]} {buffer}_net' if fields[0] == 'pin' and fields[3] == net else line
                 for line, fields in ((line, line.split()) for line in edits)]
        edits.append(f'cell {buffer} sg13g2_buf_2 {x:.2f} {y:.2f}')
        edits.append(f'pin {buffer} A {net}')
        edits.append(f'pin {buffer} X {buffer}_net')
        split.append(f'{net} ({count[net]} loads, {len(loads)} of them new)')
    report.append(f'start nets over the fanout of {args.fanout} with the new loads, each given a buffer for them: '
                  f'{len(split)}' + (f' ({", ".join(split)})' if split else ''))
    report.append('pins taken over: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(rewired.items())))
    report.append(f'cells removed: {len(removed)} buffers of the result beat left without loads'
                  + (f' ({", ".join(removed)})' if removed else ''))

    # the count against the spares in reach
    needed = len(cone)
    report.append(f'count: {needed} new cells and {len(registers)} flops against {sum(reach_kinds.values())} unused '
                  f'spare cells within reach ({reach_kinds["flop"]} flops, {reach_kinds["mux"]} multiplexers), so '
                  f'the change takes new cells on every layer up to Metal5; the flops are spares')

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'edits.txt'), 'w') as stream:
        stream.write('# Edits of late change 2 on the base layout, from scripts/eco2_patch.py\n')
        stream.write('\n'.join(edits) + '\n')
    with open(os.path.join(args.out, 'patch.txt'), 'w') as stream:
        stream.write('# Patch of late change 2, from scripts/eco2_patch.py\n')
        stream.write('\n'.join(report) + '\n')
    # The spare list of the new layout names the spare flops that hold the gain by their new names.
    renamed = {spare: register for register, spare in chosen.items()}
    with open(os.path.join(args.out, 'spares.txt'), 'w') as stream:
        for line in open(args.spares):
            fields = line.split(' ', 1)
            if not line.startswith('#') and fields[0] in renamed:
                line = renamed[fields[0]] + ' ' + fields[1]
            stream.write(line)
    print('\n'.join(report))


if __name__ == '__main__':
    main()
