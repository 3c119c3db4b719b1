"""Gate-level netlists as cones of logic: parsing, cell pins from Liberty and structural hashes."""

import hashlib
import re
import sys

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+\s|\S+)\s*\($')
CONNECTION = re.compile(r'^\s*\.(\w+)\((.*)\),?$')
DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);')


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    return text


class Liberty:
    """Pin directions and sequential kinds of the cells in Liberty files."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.sequential = set()
        self.functions = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match and cell is None:
                    cell = match.group(1)
                    cell_depth = depth
                    self.outputs.setdefault(cell, set())
                    self.inputs.setdefault(cell, set())
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                if cell is not None and re.match(r'(ff|latch|statetable|memory)\s*\(', stripped):
                    self.sequential.add(cell)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match and pin is not None:
                    self.functions.setdefault(cell, {})[pin] = match.group(1)
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match and pin is not None:
                    direction = match.group(1)
                    if direction == 'output':
                        self.outputs[cell].add(pin)
                    elif direction == 'input':
                        self.inputs[cell].add(pin)
                depth += stripped.count('{') - stripped.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None

    def evaluate(self, cell, pin, values, mask):
        """Truth table of an output pin from truth tables of the inputs, as integers of one bit a row."""
        text = self.functions.get(cell, {}).get(pin)
        if text is None:
            raise NetlistError(f'{cell}/{pin} has no function')
        expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
        if not re.fullmatch(r'[\w\s~&|^()]*', expression):
            raise NetlistError(f'{cell}/{pin}: cannot read function "{text}"')
        if expression.strip() in ('0', '1'):
            return mask if expression.strip() == '1' else 0
        return eval(expression, {'__builtins__': {}}, dict(values)) & mask


class Netlist:
    """One flat module: instances with their pin connections, and the ports."""

    def __init__(self, path=None):
        self.cells = {}
        self.ports = {}
        self.order = []
        if path:
            self._read(path)

    @classmethod
    def any_layout(cls, path, top):
        """A netlist in any of the layout tools' spellings, read token by token."""
        from layout_files import ReadError, read_verilog
        try:
            module, _ = read_verilog(path, top)
        except ReadError as error:
            raise NetlistError(str(error))
        netlist = cls()
        for name, direction in module.ports.items():
            if name in module.widths:
                high, low = module.widths[name]
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f'{name}[{bit}]'] = direction
            else:
                netlist.ports[name] = direction
        if module.assigns:
            raise NetlistError(f'{path}: assign statements are not read')
        for kind, name, connections in module.instances:
            pins = {}
            for pin, nets in connections.items():
                if len(nets) == 1:
                    pins[pin] = nets[0] if nets[0] is not None else "1'b0"
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f'{pin}[{index}]'] = net if net is not None else "1'b0"
            netlist.cells[name] = (kind, pins)
            netlist.order.append(name)
        return netlist

    def _read(self, path):
        current = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if current is not None:
                    match = CONNECTION.match(line)
                    if match:
                        pin, text = match.groups()
                        text = text.strip()
                        if text.startswith('{'):
                            bits = [bit.strip(' ,') for bit in ' '.join(text.strip('{} ').split()).split(',')]
                            bits = [net_name(bit) for bit in bits]
                            for index, bit in enumerate(reversed(bits)):
                                current[1][f'{pin}[{index}]'] = bit
                        else:
                            current[1][pin] = net_name(text)
                        continue
                    if line.strip() == ');':
                        current = None
                        continue
                    raise NetlistError(f'{path}:{number}: cannot read "{line.strip()}"')
                match = DECLARATION.match(line)
                if match:
                    direction, bus, high, low, name = match.groups()
                    if bus:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f'{name}[{bit}]'] = direction
                    else:
                        self.ports[name] = direction
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
                    name = net_name(match.group(2))
                    current = (match.group(1), {})
                    self.cells[name] = current
                    self.order.append(name)
                    continue
                if line.strip().startswith('assign'):
                    raise NetlistError(f'{path}:{number}: assign statements are not read')


class Graph:
    """Drivers, loads and structural hashes of a netlist under a Liberty."""

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.driver = {}
        self.loads = {}
        for name, (kind, pins) in netlist.cells.items():
            if kind not in liberty.outputs:
                raise NetlistError(f'{name}: cell {kind} is in no Liberty file')
            for pin, net in pins.items():
                if self.is_output(kind, pin):
                    if net in self.driver:
                        raise NetlistError(f'net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self._hash = {}

    def is_output(self, kind, pin):
        outputs = self.liberty.outputs[kind]
        return pin in outputs or re.sub(r'\[\d+\]$', '', pin) in outputs

    def is_leaf(self, kind):
        return kind in self.liberty.sequential or not self.liberty.inputs.get(kind)

    def net_hash(self, net):
        """Hash of the logic that drives a net, with registers, memories and ports as named leaves."""
        if net in self._hash:
            return self._hash[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self._hash:
                stack.pop()
                continue
            if top not in self.driver:
                if top in ('1\'b0', '1\'b1', '1\'h0', '1\'h1') or top in self.netlist.ports:
                    self._hash[top] = digest('port', top)
                else:
                    self._hash[top] = digest('undriven', top)
                stack.pop()
                continue
            cell, pin = self.driver[top]
            kind, pins = self.netlist.cells[cell]
            if not self.liberty.inputs.get(kind) and kind not in self.liberty.sequential:
                self._hash[top] = digest('tie', kind, pin)
                stack.pop()
                continue
            if self.is_leaf(kind):
                self._hash[top] = digest('leaf', cell, pin)
                stack.pop()
                continue
            pending = [pins[p] for p in sorted(pins) if not self.is_output(kind, p) and pins[p] not in self._hash]
            if pending:
                if len(stack) > 200000:
                    raise NetlistError('logic too deep or a combinational loop')
                stack.extend(pending)
                continue
            parts = [kind, pin] + [f'{p}={self._hash[pins[p]]}' for p in sorted(pins) if not self.is_output(kind, p)]
            self._hash[top] = digest('gate', *parts)
            stack.pop()
        return self._hash[net]

    def endpoints(self):
        """Every input pin of a register, memory or clock gate, and every output port."""
        points = {}
        for name, (kind, pins) in self.netlist.cells.items():
            if self.is_leaf(kind):
                for pin, net in pins.items():
                    if not self.is_output(kind, pin):
                        points[f'{name}/{pin}'] = net
        for port, direction in self.netlist.ports.items():
            if direction == 'output':
                points[port] = port
        return points

    def cone(self, net):
        """Gates in the fan-in cone of a net, up to registers, memories and ports."""
        gates = set()
        stack = [net]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen or top not in self.driver:
                continue
            seen.add(top)
            cell, _ = self.driver[top]
            kind, pins = self.netlist.cells[cell]
            if self.is_leaf(kind):
                continue
            gates.add(cell)
            stack.extend(pins[p] for p in pins if not self.is_output(kind, p))
        return gates

    def cone_leaves(self, net):
        """Registers, memories and ports that reach a net."""
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if top not in self.driver:
                leaves.add(top)
                continue
            cell, _ = self.driver[top]
            kind, pins = self.netlist.cells[cell]
            if self.is_leaf(kind):
                leaves.add(top)
                continue
            stack.extend(pins[p] for p in pins if not self.is_output(kind, p))
        return leaves


def digest(*parts):
    return hashlib.sha1('\x1f'.join(parts).encode()).hexdigest()[:20]


def fail(message):
    print(f'error: {message}', file=sys.stderr)
    sys.exit(1)
