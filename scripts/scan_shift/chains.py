# Scan chains of a flat gate-level netlist, traced from scan_out back to scan_in

import re

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|//[^\n]*|/\*.*?\*/"
    r"|(\S)",
    re.S,
)

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module: ports, instances with their pin nets, and the driver of every net.

    directions(cell) gives {pin: "input" or "output"} for a cell, or None for a cell without pins.
    """

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.top = None
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.aliases = {}
        self._tokens = self._tokenize(open(path).read())
        self._position = 0
        self._parse()

    # Tokens as (kind, text); escaped names lose their backslash
    @staticmethod
    def _tokenize(text):
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                tokens.append(("name", escaped))
            elif name is not None:
                tokens.append(("name", name))
            elif constant is not None:
                tokens.append(("constant", constant))
            elif number is not None:
                tokens.append(("number", number))
            elif symbol is not None:
                tokens.append(("symbol", symbol))
        return tokens

    def _peek(self):
        if self._position >= len(self._tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        return self._tokens[self._position]

    def _next(self):
        token = self._peek()
        self._position += 1
        return token

    def _expect(self, text):
        kind, value = self._next()
        if value != text:
            raise NetlistError(f"{self.path}: expected '{text}', found '{value}'")

    def _skip_statement(self):
        while self._next()[1] != ";":
            pass

    def _range(self):
        if self._peek()[1] != "[":
            return None
        self._next()
        msb = int(self._next()[1])
        self._expect(":")
        lsb = int(self._next()[1])
        self._expect("]")
        return msb, lsb

    @staticmethod
    def _bits(name, bounds):
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _parse(self):
        self._expect("module")
        self.top = self._next()[1]
        self._skip_statement()
        while True:
            kind, word = self._next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                self._declaration(word)
            elif word in ("wire", "tri", "supply0", "supply1"):
                bounds = self._range()
                while True:
                    name = self._next()[1]
                    if bounds is not None:
                        self.buses[name] = bounds
                    if self._next()[1] == ";":
                        break
            elif word == "assign":
                target = self._expression()
                self._expect("=")
                source = self._expression()
                self._expect(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of unequal widths")
                for left, right in zip(target, source):
                    self._drive(left, ("assign", right))
            elif kind == "name":
                self._instance(word)
            else:
                raise NetlistError(f"{self.path}: unexpected '{word}'")

    def _declaration(self, direction):
        bounds = self._range()
        while True:
            name = self._next()[1]
            if bounds is not None:
                self.buses[name] = bounds
            for bit in self._bits(name, bounds):
                self.ports[bit] = direction
                if direction == "input":
                    self._drive(bit, ("port", bit))
            if self._next()[1] == ";":
                break

    # One connection as a list of bit nets, most significant first
    def _expression(self):
        kind, value = self._peek()
        if value == "{":
            self._next()
            bits = []
            while True:
                bits.extend(self._expression())
                if self._next()[1] == "}":
                    return bits
        if value == ")":
            return []
        self._next()
        if kind == "constant":
            width, _, digits = value.partition("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            number = int(digits.lstrip("sS")[1:].replace("_", ""), base)
            count = int(width) if width else 32
            return [f"1'b{(number >> index) & 1}" for index in range(count - 1, -1, -1)]
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected '{value}' in a connection")
        if self._peek()[1] == "[":
            self._next()
            first = int(self._next()[1])
            if self._peek()[1] == ":":
                self._next()
                last = int(self._next()[1])
                self._expect("]")
                return self._bits(value, (first, last))
            self._expect("]")
            return [f"{value}[{first}]"]
        return self._bits(value, self.buses.get(value))

    def _instance(self, cell):
        name = self._next()[1]
        self._expect("(")
        pins = {}
        while self._peek()[1] != ")":
            self._expect(".")
            pin = self._next()[1]
            self._expect("(")
            bits = self._expression()
            self._expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self._peek()[1] == ",":
                self._next()
        self._expect(")")
        self._expect(";")
        if name in self.cells:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.cells[name] = cell
        self.pins[name] = pins
        outputs = self.directions(cell)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if outputs is not None and outputs.get(base) == "output":
                self._drive(net, ("pin", name, pin))

    def _drive(self, net, source):
        if net.startswith("1'b"):
            return
        self.drivers.setdefault(net, []).append(source)

    def driver(self, net):
        """The one source of a net: ('port', bit), ('pin', inst, pin), ('assign', net), ('constant', value)."""
        if net is None:
            return None
        if net.startswith("1'b"):
            return ("constant", net)
        sources = self.drivers.get(net, [])
        if len(sources) != 1:
            return None if not sources else ("several", sources)
        return sources[0]

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]


def clock_port(netlist, instance, cache):
    """Clock port that reaches an instance's CLK pin through buffers, inverters and clock gates."""
    net = netlist.pins[instance].get("CLK")
    seen = []
    while net is not None and len(seen) < 64:
        if net in cache:
            break
        seen.append(net)
        source = netlist.driver(net)
        if source is None or source[0] in ("several", "constant"):
            net = None
        elif source[0] == "port":
            cache[net] = source[1]
            break
        elif source[0] == "assign":
            net = source[1]
        else:
            cell = netlist.cells[source[1]]
            pins = netlist.pins[source[1]]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins.get("A")
            elif CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            else:
                net = None
    found = cache.get(net) if net is not None else None
    for item in seen:
        cache[item] = found
    return found


def trace_chain(netlist, index, limit):
    """Walk from scan_out[index] to a port, through scan flops (SI to QN), buffers and inverters."""
    chain = {"index": index, "flops": [], "inverters": 0, "buffers": 0, "start": None, "error": None}
    net = f"scan_out[{index}]"
    if netlist.ports.get(net) != "output":
        chain["error"] = f"no output port {net}"
        return chain
    visited = set()
    steps = 0
    while True:
        steps += 1
        if steps > limit:
            chain["error"] = f"more than {limit} stages, a loop or a runaway trace"
            return chain
        source = netlist.driver(net)
        if source is None:
            chain["error"] = f"net {net} has no driver"
            return chain
        kind = source[0]
        if kind == "several":
            chain["error"] = f"net {net} has {len(source[1])} drivers"
            return chain
        if kind == "constant":
            chain["error"] = f"reaches constant {source[1]}"
            return chain
        if kind == "port":
            chain["start"] = source[1]
            if source[1] != f"scan_in[{index}]":
                chain["error"] = f"starts at {source[1]}, not scan_in[{index}]"
            chain["flops"].reverse()
            return chain
        if kind == "assign":
            net = source[1]
            continue
        instance, pin = source[1], source[2]
        cell = netlist.cells[instance]
        pins = netlist.pins[instance]
        if SCAN_FLOP.match(cell) and pin == "QN":
            if instance in visited:
                chain["error"] = f"loops at {instance}"
                return chain
            visited.add(instance)
            chain["flops"].append(instance)
            chain["inverters"] += 1
            net = pins.get("SI")
        elif BUFFER.match(cell):
            chain["buffers"] += 1
            net = pins.get("A")
        elif INVERTER.match(cell):
            chain["inverters"] += 1
            net = pins.get("A")
        else:
            chain["error"] = f"reaches {cell} {instance} pin {pin}"
            return chain
        if net is None:
            chain["error"] = f"{instance} has an open input"
            return chain
