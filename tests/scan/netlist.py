import gzip
import re

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|([0-9]+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[0-9]+)|(\S))")
DIRECTIONS = ("input", "output", "inout")
KEYWORDS = {"always", "initial", "if", "else", "case", "begin", "function", "task", "parameter", "localparam",
            "integer", "genvar", "generate", "for", "specify", "primitive", "timescale"}


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return "".join(line for line in handle if not line.lstrip().startswith("//"))


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped[1:])
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        elif other is not None:
            yield ("punct", other)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("punct", ";"):
            yield statement
            statement = []
        elif token in (("name", "endmodule"), ("name", "endcase"), ("name", "end")):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def constant_bits(literal):
    size, _, value = literal.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(f"{int(digit, 8):03b}" if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def bit_name(name, index):
    return f"{name}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}    # name: direction
        self.ranges = {}   # name: (msb, lsb)
        self.instances = []  # (name, master, {pin: [bits]})
        self.assigns = []  # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for name, port_direction in self.ports.items():
            if direction is None or port_direction == direction:
                result.extend(self.bits(name))
        return result


class Parser:
    def __init__(self, statement, module):
        self.items = statement
        self.position = 0
        self.module = module

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise ValueError(f"expected {value!r}, found {token[1]!r} in {self.module.name}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value) if "'" in value else constant_bits(f"32'd{value}")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                last = int(self.take()[1])
                self.take("]")
                step = -1 if first >= last else 1
                return [bit_name(value, index) for index in range(first, last + step, step)]
            self.take("]")
            return [bit_name(value, first)]
        return self.module.bits(value)


def parse_modules(text, bodies=True):
    modules = {}
    module = None
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
            ansi_ports(module, statement)
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            continue
        parser = Parser(statement, module)
        if head in DIRECTIONS or head in ("wire", "reg", "logic", "tri"):
            declaration(module, parser)
        elif not bodies:
            continue
        elif head == "assign":
            parser.take()
            left = parser.expression()
            parser.take("=")
            right = parser.expression()
            module.assigns.append((left, right))
        elif head not in KEYWORDS and len(statement) > 2 and (statement[1][1] == "#" or statement[2][1] == "("):
            instance(module, parser)
    return modules


def declaration(module, parser):
    kind = parser.take()[1]
    while parser.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
        parser.take()
    bounds = parser.range() if parser.peek()[1] == "[" else None
    while parser.position < len(parser.items):
        name = parser.take()[1]
        if bounds is not None:
            module.ranges[name] = bounds
        if kind in DIRECTIONS:
            module.ports[name] = kind
        if parser.peek()[1] == ",":
            parser.take()
        else:
            break


def ansi_ports(module, statement):
    # Port lists with directions, as in hand-written models.
    items = statement[2:]
    direction = None
    bounds = None
    index = 0
    while index < len(items):
        kind, value = items[index]
        if value in DIRECTIONS:
            direction = value
            bounds = None
        elif value == "[" and direction is not None:
            close = index
            while items[close][1] != "]":
                close += 1
            numbers = [int(item[1]) for item in items[index:close] if item[0] == "number"]
            if len(numbers) == 2:
                bounds = tuple(numbers)
            index = close
        elif kind == "name" and direction is not None and value not in ("wire", "reg", "logic", "signed"):
            module.ports[value] = direction
            if bounds is not None:
                module.ranges[value] = bounds
        index += 1


def instance(module, parser):
    master = parser.take()[1]
    if parser.peek()[1] == "#":
        depth = 0
        while True:
            value = parser.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    break
    name = parser.take()[1]
    parser.take("(")
    pins = {}
    while parser.peek()[1] == ".":
        parser.take()
        pin = parser.take()[1]
        parser.take("(")
        pins[pin] = [] if parser.peek()[1] == ")" else parser.expression()
        parser.take(")")
        if parser.peek()[1] == ",":
            parser.take()
    parser.take(")")
    module.instances.append((name, master, pins))


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(bit_name(pin, len(bits) - 1 - index), bit) for index, bit in enumerate(bits)]


def read_directions(paths):
    directions = {}
    for path in paths:
        for name, module in parse_modules(read_text(path), bodies=False).items():
            directions[name] = module.ports
    return directions


# Nets of one module with its assigns merged, and the pins on each net.
class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = {}
        self.drivers = {}
        self.pins = []
        self.unknown = set()
        for index, (name, master, connections) in enumerate(module.instances):
            pins = {}
            for pin, bits in connections.items():
                for pin_name, bit in pin_bits(pin, bits):
                    net = self.find(bit)
                    pins[pin_name] = net
                    direction = directions.get(master, {}).get(pin_name.split("[")[0])
                    if direction is None:
                        self.unknown.add(master)
                    elif direction == "output":
                        self.drivers.setdefault(net, []).append((index, pin_name))
                    else:
                        self.loads.setdefault(net, []).append((index, pin_name))
            self.pins.append(pins)
        self.port_of = {}
        for bit in module.port_bits():
            self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a
