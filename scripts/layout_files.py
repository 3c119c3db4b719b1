"""Readers for the Liberty, Verilog, LEF and DEF files that the layout checks share."""

import re


class ReadError(Exception):
    pass


# Liberty

def _liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return re.findall(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+', text)


def _liberty_group(tokens, start):
    """One group body from the token after its '{', as (attributes, children, next index)."""
    attributes, children = {}, []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return attributes, children, index + 1
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            attributes[name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end
        elif following == "(":
            end = index + 2
            arguments = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                body, inner, end = _liberty_group(tokens, end + 1)
                children.append((name, arguments, body, inner))
            else:
                attributes.setdefault(name, arguments)
            index = end
        else:
            raise ReadError(f"Liberty: unexpected '{token}' near token {index}")
    raise ReadError("Liberty: a group is not closed")


def read_liberty(path):
    """{cell: {"pins": {pin: (direction, function)}, "sequential": kind or None}} of one library."""
    tokens = _liberty_tokens(open(path).read())
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise ReadError(f"{path}: not a Liberty library")
    start = tokens.index("{") + 1
    _, groups, _ = _liberty_group(tokens, start)
    cells = {}
    for kind, arguments, attributes, children in groups:
        if kind != "cell":
            continue
        pins, sequential = {}, None
        for child, names, body, _ in children:
            if child == "pin":
                for name in names:
                    pins[name] = (body.get("direction", "").strip('"'), body.get("function", "").strip('"'))
            elif child == "ff":
                sequential = "flop"
            elif child == "latch" and sequential is None:
                sequential = "latch"
            elif child == "statetable" and sequential is None:
                sequential = "state"
        if "clock_gating_integrated_cell" in attributes:
            sequential = "clock gate"
        cells[arguments[0]] = {"pins": pins, "sequential": sequential}
    if not cells:
        raise ReadError(f"{path}: no cells")
    return cells


def is_buffer(cell):
    """'buffer', 'inverter' or None, from the cell's one input and one output."""
    if cell["sequential"]:
        return None
    inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0][1].replace(" ", "").replace("(", "").replace(")", "")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    return None


# Verilog

_VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;:.=#]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.assigns = []
        self.instances = []


def _net_name(name, bit=None):
    return f"{name}[{bit}]" if bit is not None else name


def read_verilog(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = _VERILOG_TOKEN.findall(text)
    modules, index = {}, 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module, index = _read_module(tokens, index + 1)
        modules[module.name] = module
    if top not in modules:
        raise ReadError(f"{path}: no module {top}")
    return modules[top], modules


def _expect(tokens, index, word):
    if index >= len(tokens) or tokens[index] != word:
        found = tokens[index] if index < len(tokens) else "the end of the file"
        raise ReadError(f"Verilog: '{word}' expected, found '{found}'")
    return index + 1


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _read_module(tokens, index):
    module = Module(_name(tokens[index]))
    index += 1
    while tokens[index] != ";":
        index += 1
    index += 1
    while index < len(tokens):
        word = tokens[index]
        if word == "endmodule":
            return module, index + 1
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            index = _read_declaration(module, tokens, index)
        elif word == "assign":
            index = _read_assign(module, tokens, index + 1)
        elif word in ("specify", "initial", "always", "reg", "parameter", "localparam", "generate"):
            raise ReadError(f"Verilog: '{word}' in {module.name}, which is not a gate-level netlist")
        else:
            index = _read_instance(module, tokens, index)
    raise ReadError(f"Verilog: module {module.name} has no endmodule")


def _read_range(tokens, index):
    if tokens[index] != "[":
        return None, index
    high = int(tokens[index + 1])
    index = _expect(tokens, index + 2, ":")
    low = int(tokens[index])
    index = _expect(tokens, index + 1, "]")
    return (high, low), index


def _read_declaration(module, tokens, index):
    kind = tokens[index]
    index += 1
    if tokens[index] in ("wire", "reg", "signed"):
        index += 1
    width, index = _read_range(tokens, index)
    while True:
        name = _name(tokens[index])
        if width:
            module.widths[name] = width
        if kind in ("input", "output", "inout"):
            module.ports[name] = kind
        index += 1
        if tokens[index] == ";":
            return index + 1
        index = _expect(tokens, index, ",")


def _bits(module, name, width):
    high, low = width
    step = -1 if high >= low else 1
    return [_net_name(name, bit) for bit in range(high, low + step, step)]


def _read_expression(module, tokens, index):
    """Nets of one connection, most significant first; a constant bit is None."""
    token = tokens[index]
    if token == "{":
        nets = []
        index += 1
        while tokens[index] != "}":
            part, index = _read_expression(module, tokens, index)
            nets += part
            if tokens[index] == ",":
                index += 1
        return nets, index + 1
    if "'" in token:
        size = int(token.split("'")[0])
        return [None] * size, index + 1
    if token[0].isdigit():
        return [None], index + 1
    name = _name(token)
    index += 1
    if index < len(tokens) and tokens[index] == "[" and not token.startswith("\\"):
        high = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            low = int(tokens[index + 3])
            index = _expect(tokens, index + 4, "]")
            return _bits(module, name, (high, low)), index
        index = _expect(tokens, index + 2, "]")
        return [_net_name(name, high)], index
    if name in module.widths:
        return _bits(module, name, module.widths[name]), index
    return [name], index


def _read_assign(module, tokens, index):
    while True:
        left, index = _read_expression(module, tokens, index)
        index = _expect(tokens, index, "=")
        right, index = _read_expression(module, tokens, index)
        if len(left) != len(right):
            raise ReadError(f"Verilog: assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns += list(zip(left, right))
        if tokens[index] == ";":
            return index + 1
        index = _expect(tokens, index, ",")


def _read_instance(module, tokens, index):
    cell = _name(tokens[index])
    index += 1
    if tokens[index] == "#":
        raise ReadError(f"Verilog: parameters on an instance of {cell}")
    name = _name(tokens[index])
    index = _expect(tokens, index + 1, "(")
    connections = {}
    while tokens[index] != ")":
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != ".":
            raise ReadError(f"Verilog: {cell} {name} is connected by order, not by name")
        pin = tokens[index + 1]
        index = _expect(tokens, index + 2, "(")
        if tokens[index] == ")":
            connections[pin] = []
            index += 1
            continue
        nets, index = _read_expression(module, tokens, index)
        index = _expect(tokens, index, ")")
        connections[pin] = nets
    index = _expect(tokens, index + 1, ";")
    module.instances.append((cell, name, connections))
    return index


# LEF and DEF

def read_lef_sizes(paths):
    """{cell: (width, height, class)} and {site: (width, height)} in microns."""
    cells, sites = {}, {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sites[name] = (float(width), float(height))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            if not size or not kind:
                raise ReadError(f"{path}: macro {name} has no SIZE or CLASS")
            cells[name] = (float(size.group(1)), float(size.group(2)), " ".join(part for part in kind.groups() if part))
    return cells, sites


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else None


def def_statements(section):
    return [item.strip() for item in re.split(r";\s*\n", section) if item.strip()]


def def_units(text):
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        raise ReadError("DEF: no UNITS DISTANCE MICRONS")
    return int(match.group(1))


def read_lef_pins(paths):
    """{cell: {pin: (direction, use)}}, with '' where the LEF leaves one out."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                header = pin_body.split("PORT")[0]
                direction = re.search(r"DIRECTION\s+(\w+)", header)
                use = re.search(r"USE\s+(\w+)", header)
                pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "")
            cells[name] = pins
    return cells


# Tcl settings

def read_tcl_settings(path, names):
    """{name: value} of plain 'set NAME VALUE' lines, a braced value as written; the last one of a name counts."""
    text = open(path).read()
    values = {}
    for match in re.finditer(r"^[ \t]*set[ \t]+(\w+)[ \t]+", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for index, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    break
            if depth:
                raise ReadError(f"{path}: the braces of {match.group(1)} are not closed")
            value = rest[1:index]
        else:
            value = re.split(r"\s*;|\s*\n", rest, maxsplit=1)[0].strip()
            if value.startswith('"') and value.endswith('"') and len(value) > 1:
                value = value[1:-1]
            if "$" in value or "[" in value:
                raise ReadError(f"{path}: {match.group(1)} is computed ('{value}'), not a plain value")
        values[match.group(1)] = value
    missing = [name for name in names if name not in values]
    if missing:
        raise ReadError(f"{path}: no {', '.join(missing)}")
    return {name: values[name] for name in names}


# DEF placement and connections

# orientation names of the layout database as the DEF writes them
DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


def def_rows(text):
    """[(name, site, x, y, orient, columns, rows, x step, y step)] in database units."""
    rows = []
    for line in re.findall(r"^ROW\s.*$", text, re.M):
        match = re.fullmatch(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;.*", line.strip())
        if not match:
            raise ReadError(f"DEF: cannot read '{line.strip()}'")
        name, site, x, y, orient, columns, count, step_x, step_y = match.groups()
        rows.append((name, site, int(x), int(y), orient, int(columns or 1), int(count or 1), int(step_x or 0), int(step_y or 0)))
    return rows


def def_components(section):
    """{name: (cell, status, x, y, orient)} of a COMPONENTS section; an unplaced one has status UNPLACED and no place."""
    components = {}
    for statement in def_statements(section):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ReadError(f"DEF: cannot read component '{statement[:80]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if place:
            status, x, y, orient = place.groups()
            components[fields[1]] = (fields[2], status, int(x), int(y), orient)
        elif re.search(r"\+\s+(PLACED|FIXED|COVER)\b", statement):
            raise ReadError(f"DEF: cannot read the place of component '{statement[:80]}'")
        else:
            components[fields[1]] = (fields[2], "UNPLACED", None, None, None)
    return components


def def_connections(section):
    """{net: [(instance, pin)]} of a NETS section, a port as ('PIN', name)."""
    nets = {}
    for statement in def_statements(section):
        head = re.split(r"\s\+\s", statement + " ", maxsplit=1)[0]
        fields = head.split(None, 2)
        if len(fields) < 2 or fields[0] != "-":
            raise ReadError(f"DEF: cannot read net '{statement[:80]}'")
        body = fields[2] if len(fields) > 2 else ""
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", body).strip():
            raise ReadError(f"DEF: cannot read the connections of net {fields[1]}")
        nets[fields[1]] = connections
    return nets
