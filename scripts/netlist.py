"""Reader for the structural Verilog that the layout stages write: ports, nets, instances and assigns."""

import re


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        """The bit names of a port or wire, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
PIN = re.compile(r"\.\s*(" + IDENTIFIER + r")\s*\(")
STATEMENT_END = re.compile(r"[;\\]")
SPACE = re.compile(r"\s")


def clean(name):
    """An escaped name without its backslash; a plain name unchanged."""
    return name[1:] if name.startswith("\\") else name


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    position = 0
    length = len(text)
    while position < length:
        # Escaped names may hold any character but white space, a semicolon included
        match = STATEMENT_END.search(text, position)
        if match is None:
            statement.append(text[position:])
            break
        if match.group() == "\\":
            end = SPACE.search(text, match.start())
            end = length if end is None else end.start()
            statement.append(text[position:end])
            position = end
            continue
        statement.append(text[position:match.start()])
        yield "".join(statement).strip()
        statement = []
        position = match.end()
    rest = "".join(statement).strip()
    if rest:
        yield rest


def expression_bits(module, expression):
    """The bit nets of a connection, most significant first; constants become 1'b0 or 1'b1."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unparsed concatenation in {module.name}: {expression[:80]}")
        bits = []
        for item in split_items(expression[1:-1]):
            bits.extend(expression_bits(module, item))
        return bits
    constant = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
    if constant:
        width = int(constant.group(1))
        return [f"1'b{digit}" for digit in constant.group(2).rjust(width, "0")]
    if expression.startswith("\\"):
        return [clean(expression)]
    select = re.fullmatch(r"(" + IDENTIFIER + r")\s*\[\s*(\d+)\s*\]", expression)
    if select:
        return [f"{clean(select.group(1))}[{select.group(2)}]"]
    if re.fullmatch(IDENTIFIER, expression):
        return module.bits(expression)
    raise NetlistError(f"unparsed connection in {module.name}: {expression[:80]}")


def split_items(text):
    items = []
    depth = 0
    current = []
    for token in re.split(r"(\\\S+\s|[{},])", text):
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        if token == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(token)
    items.append("".join(current))
    return [item for item in items if item.strip()]


def parse_connections(module, body):
    """Pin name to bit nets, from '.PIN(expr), ...'."""
    pins = {}
    position = 0
    while True:
        match = PIN.search(body, position)
        if match is None:
            break
        depth = 1
        index = match.end()
        while depth:
            if index >= len(body):
                raise NetlistError(f"unbalanced pin list in {module.name}")
            character = body[index]
            if character == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        pins[clean(match.group(1))] = body[match.end():index - 1]
        position = index
    return pins


def read(path, port_widths=None):
    """Modules of a netlist file. port_widths gives the port widths of cells that are not defined in it,
    as {cell: {pin: width}}, for connections that are whole buses."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for statement in split_statements(text):
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            name = re.match(r"module\s+(" + IDENTIFIER + ")", statement).group(1)
            module = Module(clean(name))
            modules[module.name] = module
            continue
        if statement.startswith("endmodule"):
            # endmodule carries no semicolon, so the next statement may follow it
            rest = statement[len("endmodule"):].strip()
            module = None
            if rest.startswith("module"):
                name = re.match(r"module\s+(" + IDENTIFIER + ")", rest).group(1)
                module = Module(clean(name))
                modules[module.name] = module
            continue
        if module is None:
            if keyword.startswith("`") or keyword.startswith("//"):
                continue
            raise NetlistError(f"statement outside a module: {statement[:80]}")
        if keyword in ("input", "output", "inout", "wire"):
            body = statement[len(keyword):]
            width = RANGE.search(body)
            if width:
                body = body[width.end():]
            for name in body.split(","):
                name = clean(name.strip())
                if not name:
                    continue
                if width:
                    module.widths[name] = (int(width.group(1)), int(width.group(2)))
                if keyword != "wire":
                    module.ports[name] = keyword
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = expression_bits(module, left)
            right_bits = expression_bits(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of unequal widths in {module.name}: {statement[:80]}")
            module.aliases.extend(zip(left_bits, right_bits))
            continue
        match = re.match(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, flags=re.S)
        if match is None:
            raise NetlistError(f"unparsed statement in {module.name}: {statement[:80]}")
        cell = clean(match.group(1))
        instance = clean(match.group(2))
        connections = {}
        for pin, expression in parse_connections(module, match.group(3)).items():
            bits = expression_bits(module, expression)
            width = (port_widths or {}).get(cell, {}).get(pin, len(bits))
            if width == 1 and len(bits) == 1:
                connections[pin] = bits[0]
            elif len(bits) == width:
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{width - 1 - offset}]"] = bit
            elif bits:
                raise NetlistError(f"{module.name}: {instance}.{pin} has {len(bits)} bits, the cell {width}")
        module.instances[instance] = (cell, connections)
    return modules
