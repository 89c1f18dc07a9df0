#==============================================================================
# netlist.py : reader of a flat structural Verilog netlist
#==============================================================================

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    text = COMMENT.sub(" ", text)
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"unreadable text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Netlist:
    """One flat module: ports, instances with named pins, and net aliases."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.bus_widths = {}
        with open(path) as handle:
            self._parse(handle.read())
        self._resolve()

    #--------------------------------------------------------------------------
    # Parser
    #--------------------------------------------------------------------------
    def _parse(self, text):
        statement = []
        for kind, value in tokens(text):
            if kind == "symbol" and value == ";":
                self._statement(statement)
                statement = []
            elif kind == "name" and value in ("endmodule",):
                statement = []
            else:
                statement.append((kind, value))
        if self.module is None:
            raise NetlistError(f"{self.path}: no module")

    def _statement(self, words):
        if not words:
            return
        head = words[0][1]
        if head == "module":
            if self.module is not None:
                raise NetlistError(f"{self.path}: more than one module ({words[1][1]})")
            self.module = words[1][1]
        elif head in ("input", "output", "inout"):
            self._declaration(head, words[1:])
        elif head in ("wire", "supply0", "supply1", "tri"):
            self._declaration(None, words[1:])
        elif head == "assign":
            left, right = self._assignment(words[1:])
            self.aliases.setdefault(left, []).append(right)
        else:
            self._instance(words)

    def _declaration(self, direction, words):
        width = None
        index = 0
        if words and words[0][1] == "[":
            high = int(words[1][1])
            low = int(words[3][1])
            width = (high, low)
            index = 5
        for kind, value in words[index:]:
            if value == ",":
                continue
            if direction is not None:
                if width is None:
                    self.ports[value] = direction
                else:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{value}[{bit}]"] = direction
            if width is not None:
                self.bus_widths[value] = width

    def _net_reference(self, words, index):
        kind, value = words[index]
        if kind == "number":
            return f"const:{value}", index + 1
        name = value
        index += 1
        if index < len(words) and words[index][1] == "[":
            name = f"{name}[{words[index + 1][1]}]"
            if words[index + 2][1] != "]":
                raise NetlistError(f"{self.path}: part selects are not read ({name})")
            index += 3
        return name, index

    def _bits(self, words, index):
        """One element of a connection as nets, most significant bit first."""
        kind, value = words[index]
        if kind == "number":
            if "'" not in value:
                return [f"const:{value}"], index + 1
            size, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            width = int(size)
            return [f"const:1'b{(number >> bit) & 1}" for bit in reversed(range(width))], index + 1
        if value in self.bus_widths and (index + 1 >= len(words) or words[index + 1][1] != "["):
            high, low = self.bus_widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)], index + 1
        net, index = self._net_reference(words, index)
        return [net], index

    def _expression(self, words, index, where):
        if words[index][1] != "{":
            return self._bits(words, index)
        bits = []
        index += 1
        while words[index][1] != "}":
            if words[index][1] == ",":
                index += 1
                continue
            if words[index][1] == "{":
                raise NetlistError(f"{self.path}: {where} takes a nested concatenation")
            element, index = self._bits(words, index)
            bits += element
        return bits, index + 1

    def _assignment(self, words):
        left, index = self._net_reference(words, 0)
        if words[index][1] != "=":
            raise NetlistError(f"{self.path}: unreadable assign to {left}")
        right, index = self._net_reference(words, index + 1)
        if index != len(words):
            raise NetlistError(f"{self.path}: assign to {left} is not a plain connection")
        return left, right

    def _instance(self, words):
        if len(words) < 3 or words[2][1] != "(":
            text = " ".join(value for _, value in words[:6])
            raise NetlistError(f"{self.path}: unreadable statement: {text}")
        cell = words[0][1]
        name = words[1][1]
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index][1] == ",":
                index += 1
                continue
            if words[index][1] != ".":
                raise NetlistError(f"{self.path}: {name} connects pins by order")
            pin = words[index + 1][1]
            if words[index + 2][1] != "(":
                raise NetlistError(f"{self.path}: {name}.{pin} is unreadable")
            index += 3
            if words[index][1] == ")":
                index += 1
                continue
            bits, index = self._expression(words, index, f"{name}.{pin}")
            if words[index][1] != ")":
                raise NetlistError(f"{self.path}: {name}.{pin} takes an expression")
            index += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)

    #--------------------------------------------------------------------------
    # Connectivity
    #--------------------------------------------------------------------------
    def _resolve(self):
        """Nets joined by assign statements share one name, the right side's."""
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, rights in self.aliases.items():
            for right in rights:
                root_left = find(left)
                root_right = find(right)
                if root_left != root_right:
                    parent[root_left] = root_right
        self.canonical = {net: find(net) for net in parent}

    def net(self, name):
        return self.canonical.get(name, name)

    def connectivity(self, outputs):
        """Driver and loads of every net; outputs maps a cell to its output pins."""
        drivers = {}
        loads = {}
        for name, (cell, pins) in self.instances.items():
            cell_outputs = outputs(cell)
            for pin, net in pins.items():
                net = self.net(net)
                if pin in cell_outputs or pin.split("[")[0] in cell_outputs:
                    if net in drivers:
                        raise NetlistError(f"net {net} has two drivers: {drivers[net]} and {name}.{pin}")
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            net = self.net(port)
            if direction == "input":
                drivers.setdefault(net, ("port", port))
            else:
                loads.setdefault(net, []).append(("port", port))
        return drivers, loads
