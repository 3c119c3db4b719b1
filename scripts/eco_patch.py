#!/usr/bin/env python3
"""Functional patch of a metal-only ECO: the difference between the base and new netlists of one register, mapped
onto free spare cells of the base layout."""

import argparse
import fnmatch
import itertools
import os
import re
import sys

from layout_files import ReadError, def_components, def_section, def_statements, def_units
from netlist_cones import Graph, Liberty, Netlist, NetlistError

# spare kinds that the patch maps onto: gate, spare kind, input pins, output pin
GATES = {
    'nand2': ('nand', ('A', 'B'), 'Y'),
    'nor2': ('nor', ('A', 'B'), 'Y'),
    'inv': ('inv', ('A',), 'Y'),
    'a21oi': ('aoi', ('A1', 'A2', 'B1'), 'Y'),
    'o21ai': ('oai', ('A1', 'A2', 'B1'), 'Y'),
    'buf': ('buf', ('A',), 'X'),
}
NET_PREFIX = 'eco1_'


class PatchError(Exception):
    pass


# functions of the changed register's next state

def truth_tables(graph, net, variables):
    """Truth table of a net over the named leaf nets, by the cells' Liberty functions."""
    rows = 1 << len(variables)
    mask = (1 << rows) - 1
    tables = {}
    for index, name in enumerate(variables):
        pattern = 0
        for row in range(rows):
            if row >> index & 1:
                pattern |= 1 << row
        tables[name] = pattern

    def table(target):
        stack = [target]
        while stack:
            top = stack[-1]
            if top in tables:
                stack.pop()
                continue
            if top not in graph.driver:
                raise PatchError(f'net {top} reaches the cone but is no variable')
            cell, pin = graph.driver[top]
            kind, pins = graph.netlist.cells[cell]
            if graph.is_leaf(kind) and graph.liberty.inputs.get(kind):
                raise PatchError(f'register {cell} reaches the cone but is no variable')
            inputs = {p: n for p, n in pins.items() if not graph.is_output(kind, p)}
            pending = [n for n in inputs.values() if n not in tables]
            if pending:
                stack.extend(pending)
                continue
            tables[top] = graph.liberty.evaluate(kind, pin, {p: tables[n] for p, n in inputs.items()}, mask)
            stack.pop()
        return tables[target]

    return table(net), table, mask


def cofactor(table, index, value, rows):
    """Rows of a table with variable index forced to a value, as a table over all rows."""
    result = 0
    for row in range(rows):
        source = row | (1 << index) if value else row & ~(1 << index)
        if table >> source & 1:
            result |= 1 << row
    return result


def feedback_form(old, new, variables, feedback):
    """The gate k such that old(q := q & k) equals new, over the rows where old passes q; None if there is none."""
    rows = 1 << len(variables)
    q = variables.index(feedback)
    old0, old1 = cofactor(old, q, 0, rows), cofactor(old, q, 1, rows)
    new0, new1 = cofactor(new, q, 0, rows), cofactor(new, q, 1, rows)
    care = old0 ^ old1
    if old0 & care:
        raise PatchError('the old next state does not pass the register positively where it depends on it')
    outside = ~care & ((1 << rows) - 1)
    if (new0 ^ old0) & outside or (new1 ^ old1) & outside:
        raise PatchError('the new next state differs where the old one does not depend on the register: '
                         'the change is not a gate on the feedback term')
    if new0 & care:
        raise PatchError('the new next state sets the register where the old one keeps it low')
    return new1, care


def minimal_support(table, care, variables, keep_out):
    """Variables that a function needs on its care rows, dropping others greedily."""
    rows = 1 << len(variables)
    support = [v for v in variables if v not in keep_out]

    def consistent(names):
        indexes = [variables.index(name) for name in names]
        seen = {}
        for row in range(rows):
            if not care >> row & 1:
                continue
            key = tuple(row >> index & 1 for index in indexes)
            value = table >> row & 1
            if seen.setdefault(key, value) != value:
                return False
        return True

    if not consistent(support):
        raise PatchError('the gate depends on the register itself')
    for name in sorted(support):
        trial = [v for v in support if v != name]
        if consistent(trial):
            support = trial
    return support


def single_cube(table, care, variables, support):
    """The product of literals that equals NOT table on the care rows, as {variable: polarity}, or None."""
    rows = 1 << len(variables)
    indexes = {name: variables.index(name) for name in support}
    on = [row for row in range(rows) if care >> row & 1 and not table >> row & 1]
    off = [row for row in range(rows) if care >> row & 1 and table >> row & 1]
    if not on:
        raise PatchError('the gate never closes on the care rows')
    cube = {}
    for name, index in indexes.items():
        values = {row >> index & 1 for row in on}
        if len(values) == 1:
            cube[name] = values.pop()
    for row in off:
        if all((row >> indexes[name] & 1) == value for name, value in cube.items()):
            return None
    return cube


# gates for q & ~(product of terms), from terms that are each an AND (positive) or a NAND (negative) of literals

def plan_gates(positive, negative):
    """Fewest nand2, nor2 and inv steps to two terms of one polarity, by the counts alone."""
    best = {}

    def cost(p, n):
        if (p, n) in best:
            return best[(p, n)][0]
        if p + n <= 2:
            final = 2 if (p, n) in ((2, 0), (0, 2), (1, 0), (0, 1)) else 3
            best[(p, n)] = (final, None)
            return final
        options = []
        if p >= 2:
            options.append((1 + cost(p - 2, n + 1), 'nand2'))
        if n >= 2:
            options.append((1 + cost(p + 1, n - 2), 'nor2'))
        result = min(options) if options else (1 + cost(p + 1, n - 1), 'inv')
        best[(p, n)] = result
        return result[0]

    cost(positive, negative)
    return best


def build_gates(terms, feedback, places):
    """Gates from terms [(net, positive)], pairing the nearest like terms, ending in the register's gated feedback.

    A new net is placed midway between the nets of its gate's inputs, for the pairing that follows."""
    gates = []
    counter = itertools.count()

    def new_net(label):
        return f'{NET_PREFIX}{label}_{next(counter)}'

    def distance(a, b):
        (ax, ay), (bx, by) = places[a], places[b]
        return abs(ax - bx) + abs(ay - by)

    def place(out, *inputs):
        places[out] = (sum(places[n][0] for n in inputs) / len(inputs), sum(places[n][1] for n in inputs) / len(inputs))

    def closest(items):
        pairs = [(distance(a[0], b[0]), i, j) for (i, a), (j, b) in itertools.combinations(enumerate(items), 2)]
        _, i, j = min(pairs)
        return i, j

    terms = list(terms)
    while len(terms) > 2:
        positives = [term for term in terms if term[1]]
        negatives = [term for term in terms if not term[1]]
        plan = plan_gates(len(positives), len(negatives))[(len(positives), len(negatives))][1]
        if plan == 'nand2':
            i, j = closest(positives)
            a, b = positives[i], positives[j]
            out = new_net('nand')
            gates.append(('nand2', {'A': a[0], 'B': b[0]}, out))
            place(out, a[0], b[0])
            terms = [t for t in terms if t not in (a, b)] + [(out, False)]
        elif plan == 'nor2':
            i, j = closest(negatives)
            a, b = negatives[i], negatives[j]
            out = new_net('nor')
            gates.append(('nor2', {'A': a[0], 'B': b[0]}, out))
            place(out, a[0], b[0])
            terms = [t for t in terms if t not in (a, b)] + [(out, True)]
        else:
            a = negatives[0]
            out = new_net('inv')
            gates.append(('inv', {'A': a[0]}, out))
            place(out, a[0])
            terms = [t for t in terms if t != a] + [(out, True)]

    gated = f'{NET_PREFIX}feedback'
    polarity = {term[1] for term in terms}
    if len(terms) == 2 and polarity == {False}:
        # q & (a | b) with a and b the NANDs: o21ai then an inverter
        low = new_net('oai')
        gates.append(('o21ai', {'A1': terms[0][0], 'A2': terms[1][0], 'B1': feedback}, low))
        gates.append(('inv', {'A': low}, gated))
        return gates, gated
    if len(terms) == 2 and polarity == {True}:
        # NOT (a & b | NOT q): a21oi after an inverter on the register
        inverted = new_net('inv')
        gates.append(('inv', {'A': feedback}, inverted))
        gates.append(('a21oi', {'A1': terms[0][0], 'A2': terms[1][0], 'B1': inverted}, gated))
        return gates, gated
    if len(terms) == 2:
        negative = [t for t in terms if not t[1]][0]
        out = new_net('inv')
        gates.append(('inv', {'A': negative[0]}, out))
        positive = [t for t in terms if t[1]][0]
        inverted = new_net('inv')
        gates.append(('inv', {'A': feedback}, inverted))
        gates.append(('a21oi', {'A1': positive[0], 'A2': out, 'B1': inverted}, gated))
        return gates, gated
    net, positive = terms[0]
    if positive:
        inverted = new_net('inv')
        gates.append(('inv', {'A': feedback}, inverted))
        gates.append(('nor2', {'A': inverted, 'B': net}, gated))
    else:
        low = new_net('nand')
        gates.append(('nand2', {'A': feedback, 'B': net}, low))
        gates.append(('inv', {'A': low}, gated))
    return gates, gated


# layout

def def_net_layers(section):
    """{net: set of routing layers} of every net's wiring."""
    layers = {}
    for statement in def_statements(section):
        fields = statement.split(None, 2)
        if len(fields) > 1:
            layers[fields[1]] = set(re.findall(r'(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)', statement))
    return layers


def def_name(name, known):
    """A netlist name as the DEF spells it: brackets escaped, but for a bus index at the end."""
    escaped = re.sub(r'(?<!\\)([\[\]])', r'\\\1', name)
    for spelling in (name, re.sub(r'\\\[(\d+)\\\]$', r'[\1]', escaped), escaped):
        if spelling in known:
            return spelling
    raise PatchError(f'{name} is not in the DEF')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='synthesized netlist of the base release')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--routed', required=True, help='final netlist of the base layout')
    parser.add_argument('--def', dest='layout', required=True, help='final DEF of the base layout')
    parser.add_argument('--spares', required=True, help='spare list of the base layout')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--register', required=True, help='the changed register (pattern)')
    parser.add_argument('--layers', required=True, help='routing layers that the patch may change, comma-separated')
    parser.add_argument('--top', default='hussar_eca')
    parser.add_argument('--out', required=True, help='folder for the edit list, the record of used spares and the report')
    args = parser.parse_args()

    try:
        run(args)
    except (OSError, ReadError, NetlistError, PatchError) as error:
        sys.exit(f'eco patch: error: {error}')


def run(args):
    liberty = Liberty(args.liberty)
    base = Graph(Netlist(args.base), liberty)
    new = Graph(Netlist(args.new), liberty)
    report = []

    # the changed register and its feedback
    names = [name for name in base.netlist.cells if fnmatch.fnmatchcase(name, args.register)]
    if len(names) != 1 or names[0] not in new.netlist.cells:
        raise PatchError(f'{args.register} names {len(names)} registers of the base netlist, not one in both')
    register = names[0]
    kind, pins = base.netlist.cells[register]
    q_pin = [p for p in pins if base.is_output(kind, p)][0]
    feedback = pins[q_pin]
    old_next = base.netlist.cells[register][1]['D']
    new_next = new.netlist.cells[register][1]['D']
    cone = base.cone(old_next)
    feedback_pins = sorted((cell, pin) for cell, pin in base.loads.get(feedback, []) if cell in cone)
    variables = sorted(base.cone_leaves(old_next) | new.cone_leaves(new_next))
    if feedback not in variables:
        raise PatchError(f'{register} does not feed its own next state')
    if len(variables) > 16:
        raise PatchError(f'{len(variables)} variables in the changed cone, more than this script tabulates')
    old_table, _, mask = truth_tables(base, old_next, variables)
    new_table, _, _ = truth_tables(new, new_next, variables)
    report.append(f'register {register}: next state over {len(variables)} variables ({", ".join(variables)})')
    report.append(f'feedback {feedback} enters the base cone at {", ".join(f"{c}/{p}" for c, p in feedback_pins)}')

    gate, care = feedback_form(old_table, new_table, variables, feedback)
    support = minimal_support(gate, care, variables, {feedback})
    cube = single_cube(gate, care, variables, support)
    if cube is None:
        raise PatchError('the gate on the feedback is no single product of variables; map this change by hand')
    literals = ' & '.join(('' if value else '!') + name for name, value in sorted(cube.items()))
    report.append(f'difference: the feedback is gated by NOT ({literals}); every other row of the next state is '
                  f'unchanged')

    # the base layout
    routed = Graph(Netlist.any_layout(args.routed, args.top), liberty)
    text = open(args.layout).read()
    units = def_units(text)
    components = def_components(def_section(text, 'COMPONENTS'))
    layers = def_net_layers(def_section(text, 'NETS'))
    allowed = set(args.layers.split(','))

    if register not in routed.netlist.cells:
        raise PatchError(f'{register} is not in the routed netlist')
    routed_pins = routed.netlist.cells[register][1]
    routed_feedback = routed_pins[q_pin]
    routed_feedback_pins = []
    for cell, pin in feedback_pins:
        if routed.netlist.cells.get(cell, (None, {}))[1].get(pin) != routed_feedback:
            raise PatchError(f'{cell}/{pin} is not on the register output {routed_feedback} in the routed netlist')
        routed_feedback_pins.append((cell, pin))

    def position(instance):
        if instance not in components or components[instance][2] is None:
            raise PatchError(f'{instance} has no place in the DEF')
        return components[instance][2] / units, components[instance][3] / units

    def net_position(net):
        """Mean place of the cells on a net, the ports aside."""
        places = [position(def_name(cell, components)) for cell, _ in routed.loads.get(net, []) + [routed.driver[net]]
                  ] if net in routed.driver else []
        if not places:
            raise PatchError(f'net {net} has no placed cell')
        return sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)

    # nets that carry each variable, through buffers of the layout
    def carriers(variable):
        if variable not in new.driver and variable not in base.driver:
            start = variable
            if not routed.loads.get(start):
                raise PatchError(f'port {variable} has no load in the routed netlist')
        else:
            holder, _ = new.driver.get(variable) or base.driver[variable]
            if holder not in routed.netlist.cells:
                raise PatchError(f'register {holder} is not in the routed netlist')
            start = routed.netlist.cells[holder][1][q_pin]
        found = [start]
        queue = [start]
        while queue:
            net = queue.pop()
            for cell, pin in routed.loads.get(net, []):
                kind, cell_pins = routed.netlist.cells[cell]
                function = liberty.functions.get(kind, {})
                outputs = [p for p in cell_pins if routed.is_output(kind, p)]
                if len(cell_pins) == 2 and len(outputs) == 1 and function.get(outputs[0]) == pin:
                    found.append(cell_pins[outputs[0]])
                    queue.append(cell_pins[outputs[0]])
        return found

    def fits(net):
        return layers[def_name(net, layers)] <= allowed

    if not fits(routed_feedback):
        raise PatchError(f'the register output {routed_feedback} is wired on '
                         f'{", ".join(sorted(layers[def_name(routed_feedback, layers)] - allowed))}')

    # products of literals that the layout already has, in the changed cone
    routed_leaves = sorted(routed.cone_leaves(routed_pins['D']))
    leaf_variable = {}
    for variable in variables:
        for net in carriers(variable) if variable != feedback else [routed_feedback]:
            leaf_variable[net] = variable
    terms_found = []
    missing = [leaf for leaf in routed_leaves if leaf not in leaf_variable]
    if missing:
        raise PatchError(f'the routed cone reads {", ".join(missing)}, which carry no variable')
    names = list(variables)
    rows = 1 << len(names)
    full = (1 << rows) - 1
    leaf_tables = {name: sum(1 << row for row in range(rows) if row >> index & 1) for index, name in enumerate(names)}
    tables = {leaf: leaf_tables[leaf_variable[leaf]] for leaf in routed_leaves}
    pending = sorted(routed.cone(routed_pins['D']))
    while pending:
        waiting = []
        for cell in pending:
            kind, cell_pins = routed.netlist.cells[cell]
            inputs = {p: n for p, n in cell_pins.items() if not routed.is_output(kind, p)}
            if not all(n in tables for n in inputs.values()):
                waiting.append(cell)
                continue
            for pin, net in cell_pins.items():
                if routed.is_output(kind, pin):
                    tables[net] = liberty.evaluate(kind, pin, {p: tables[n] for p, n in inputs.items()}, full)
        if len(waiting) == len(pending):
            raise PatchError('the routed cone has a loop')
        pending = waiting

    # every net of the cone that is a product of some of the literals, or its complement
    cube_names = sorted(name for name in cube if name in names)
    for net, table in tables.items():
        if net in routed_leaves:
            continue
        for size in range(len(cube_names), 1, -1):
            for subset in itertools.combinations(cube_names, size):
                product = full
                for name in subset:
                    product &= leaf_tables[name] if cube[name] else ~leaf_tables[name] & full
                if table == product:
                    terms_found.append((size, net, subset, True))
                elif table == ~product & full:
                    terms_found.append((size, net, subset, False))
    terms_found.sort(key=lambda item: (-item[0], item[1]))

    # cover of the product: existing products first, then one net for each remaining literal
    terms = []
    covered = set()
    for size, net, subset, positive in terms_found:
        if covered & set(subset) or not fits(net):
            continue
        terms.append((net, positive, subset))
        covered |= set(subset)
        report.append(f'reused: {net} already gives {"" if positive else "NOT "}'
                      f'({" & ".join(("" if cube[n] else "!") + n for n in subset)})')
    for name in sorted(set(cube) - covered):
        # A port keeps its own buffer as its only load, so the patch taps behind it.
        options = [net for net in carriers(name) if fits(net) and net not in routed.netlist.ports]
        if not options:
            raise PatchError(f'every net that carries {name} is wired above {args.layers}: release a layer')
        # The last net of the chain has the port's hold delay behind it, which the new path to the register needs.
        net = options[-1]
        tables[net] = leaf_tables[name]
        terms.append((net, bool(cube[name]), (name,)))
        report.append(f'tapped: {net} for {name}')

    # gates, then spares
    places = {net: net_position(net) for net, _, _ in terms}
    places[routed_feedback] = net_position(routed_feedback)

    gates, gated = build_gates([(net, positive) for net, positive, _ in terms], routed_feedback, dict(places))
    spares = read_spares(args.spares)

    # The patched cone of the layout must give the new next state on every row.
    patched = dict(tables)
    spare_cells = {gate: next(cell for cell, kind, _, _ in spares.values() if kind == GATES[gate][0]) for gate in GATES}
    for gate, inputs, output in gates:
        cell = spare_cells[gate]
        patched[output] = liberty.evaluate(cell, GATES[gate][2], {p: patched[n] for p, n in inputs.items()}, full)
    moved = {(cell, pin) for cell, pin in routed_feedback_pins}
    order = sorted(routed.cone(routed_pins['D']))
    done = {}
    while order:
        waiting = []
        for cell in order:
            kind, cell_pins = routed.netlist.cells[cell]
            inputs = {p: (gated if (cell, p) in moved else n) for p, n in cell_pins.items() if not routed.is_output(kind, p)}
            if not all(n in patched or n in done for n in inputs.values()):
                waiting.append(cell)
                continue
            values = {p: done.get(n, patched.get(n)) for p, n in inputs.items()}
            for pin, net in cell_pins.items():
                if routed.is_output(kind, pin):
                    done[net] = liberty.evaluate(kind, pin, values, full)
        if len(waiting) == len(order):
            raise PatchError('the patched cone has a loop')
        order = waiting
    if done[routed_pins['D']] != new_table:
        raise PatchError('the patched cone of the layout does not give the new next state')
    report.append(f'check: the patched cone of the layout gives the new next state on all {rows} rows')

    assignment = assign_spares(gates, spares, places, [position(def_name(cell, components)) for cell, _ in routed_feedback_pins])

    # edit list and record
    os.makedirs(args.out, exist_ok=True)
    edits = []
    record = ['# Used spares of late change 1, from scripts/eco_patch.py',
              '# instance cell kind function connections']
    loads = {}
    for index, (gate, inputs, output) in enumerate(gates):
        for net in inputs.values():
            loads.setdefault(net, []).append(index)
    def net_name(net):
        return net if net.startswith(NET_PREFIX) else def_name(net, layers)

    for index, (gate, inputs, output) in enumerate(gates):
        spare = assignment[index]
        cell, kind = spares[spare][0], spares[spare][1]
        output_pin = GATES[gate][2]
        connected = dict(inputs)
        connected[output_pin] = output
        edits.append(f'spare {spare} {" ".join(f"{p} {net_name(n)}" for p, n in sorted(connected.items()))}')
        function = f'{gate} driving {output}'
        record.append(f'{spare} {cell} {kind} {function.replace(" ", "_")} '
                      + ' '.join(f'{p}={net_name(n)}' for p, n in sorted(connected.items())))
    for cell, pin in routed_feedback_pins:
        edits.append(f'rewire {def_name(cell, components)} {pin} {gated}')
    open(os.path.join(args.out, 'edits.txt'), 'w').write(
        '# ECO edits from scripts/eco_patch.py: spare INSTANCE (PIN NET)..., rewire INSTANCE PIN NET\n'
        + '\n'.join(edits) + '\n')
    open(os.path.join(args.out, 'used_spares.txt'), 'w').write('\n'.join(record) + '\n')

    report.append(f'patch: {len(gates)} gates, {sum(1 for g in gates if g[0] == "inv")} of them inverters, '
                  f'on spares; {len(routed_feedback_pins)} pin moved to {gated}; no gate replaced')
    for index, (gate, inputs, output) in enumerate(gates):
        spare = assignment[index]
        x, y = spares[spare][2], spares[spare][3]
        report.append(f'  {spare:22s} {gate:6s} ({x:7.1f}, {y:7.1f}) '
                      + ' '.join(f'{p}={n}' for p, n in sorted(inputs.items())) + f' -> {output}')
    open(os.path.join(args.out, 'patch.txt'), 'w').write('\n'.join(report) + '\n')
    print('\n'.join(report))


def read_spares(path):
    spares = {}
    for line in open(path):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) < 7:
            raise PatchError(f'{path}: cannot read "{line.strip()}"')
        name, cell, kind, x, y = fields[:5]
        spares[name] = (cell, kind, float(x), float(y))
    return spares


def assign_spares(gates, spares, places, targets):
    """Spare for each gate: least wire to its drivers and loads, then nearest the changed register's pins.

    Places of the patch's own nets start at the mean of their fixed ends and follow the chosen spares."""
    gate_place = {}
    fixed = dict(places)
    output_of = {output: index for index, (_, _, output) in enumerate(gates)}
    loads = {}
    for index, (_, inputs, _) in enumerate(gates):
        for net in inputs.values():
            loads.setdefault(net, []).append(index)
    target = (sum(x for x, _ in targets) / len(targets), sum(y for _, y in targets) / len(targets))

    def ends(index):
        _, inputs, output = gates[index]
        points = []
        for net in inputs.values():
            points.append(gate_place[output_of[net]] if net in output_of else fixed[net])
        for load in loads.get(output, []):
            points.append(gate_place[load])
        if output not in loads:
            points.append(target)
        return points

    for index in range(len(gates)):
        gate_place[index] = target
    for _ in range(30):
        for index in range(len(gates)):
            points = ends(index)
            gate_place[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    assignment = {}
    taken = set()
    for index in sorted(range(len(gates)), key=lambda i: -len([n for n in gates[i][1].values() if n not in output_of])):
        kind = GATES[gates[index][0]][0]
        points = ends(index)
        options = []
        for name, (cell, spare_kind, x, y) in spares.items():
            if spare_kind != kind or name in taken:
                continue
            wire = sum(abs(x - px) + abs(y - py) for px, py in points)
            options.append((wire, abs(x - target[0]) + abs(y - target[1]), name))
        if not options:
            raise PatchError(f'no free spare of kind {kind}')
        best = min(options)[0]
        chosen = min((option for option in options if option[0] <= best * 1.05 + 1.0), key=lambda o: (o[1], o[0]))
        assignment[index] = chosen[2]
        taken.add(chosen[2])
        gate_place[index] = (spares[chosen[2]][2], spares[chosen[2]][3])
    return assignment


if __name__ == '__main__':
    main()
