import re
from collections import defaultdict

# Reader for the structural netlists that the layout writes: one module a level, cells
# connected by name, buses as concatenations, and assigns between nets.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[(){},.;=\[\]:]|\S")


def _name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return re.sub(r"\s+", "", token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # name: (direction, msb, lsb) or (direction, None, None)
        self.order = []
        self.instances = []       # (cell, instance, {pin: [nets, msb first]})
        self.assigns = []         # (left net, right net)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def _expression(tokens, position, widths):
    """Nets of one connection, msb first."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = _expression(tokens, position, widths)
            nets += part
        return nets, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        width, value = token.split("'")
        base = value[0]
        digits = value[1:]
        bits = bin(int(digits, 16))[2:] if base in "hH" else digits
        bits = bits.zfill(int(width))[-int(width):]
        return [f"1'b{bit}" for bit in bits], position + 1
    name = _name(token)
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        msb = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            lsb = int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 6
        return [f"{name}[{msb}]"], position + 4
    if "[" not in name and name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 1
    return [name], position + 1


def read(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\\S+|[^\s(]+)\s*(.*?)\bendmodule\b", text, re.S):
            module = Module(_name(match.group(1)))
            body = match.group(2)
            tokens = TOKEN.findall(body)
            widths = {}
            position = 0
            while position < len(tokens):
                token = tokens[position]
                if token in ("input", "output", "inout", "wire"):
                    end = tokens.index(";", position)
                    declaration = tokens[position + 1:end]
                    msb = lsb = None
                    if declaration and declaration[0] == "[":
                        msb, lsb = int(declaration[1]), int(declaration[3])
                        declaration = declaration[5:]
                    for name in declaration:
                        if name == ",":
                            continue
                        name = _name(name)
                        if msb is not None:
                            widths[name] = (msb, lsb)
                        if token != "wire":
                            module.ports[name] = (token, msb, lsb)
                            module.order.append(name)
                    position = end + 1
                elif token == "assign":
                    end = tokens.index(";", position)
                    equal = tokens.index("=", position)
                    left, _ = _expression(tokens, position + 1, widths)
                    right, _ = _expression(tokens, equal + 1, widths)
                    for pair in zip(left, right):
                        module.assigns.append(pair)
                    position = end + 1
                elif token == "(" or token == ";" or token == ",":
                    position += 1
                elif position + 2 < len(tokens) and tokens[position + 2] == "(":
                    cell, instance = _name(token), _name(tokens[position + 1])
                    pins = {}
                    position += 3
                    while tokens[position] != ")":
                        if tokens[position] == ".":
                            pin = _name(tokens[position + 1])
                            nets, position = _expression(tokens, position + 3, widths)
                            pins[pin] = nets
                            position += 1
                        else:
                            position += 1
                    module.instances.append((cell, instance, pins))
                    position += 1
                else:
                    position += 1
            modules[module.name] = module
    return modules


class Connectivity:
    """Loads of each net, with the nets that assigns join taken as one."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self._join(left, right)
        self.loads = defaultdict(list)
        self.drivers = {}
        for cell, instance, pins in module.instances:
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    self.loads[self.root(net)].append((cell, instance, pin, index, len(nets)))

    def _find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def _join(self, first, second):
        first, second = self._find(first), self._find(second)
        if first != second:
            self.parent[first] = second

    def root(self, net):
        return self._find(net)
