#!/usr/bin/env python3
#==============================================================================
# reset_crossings.py : asynchronous reset changes seen by other reset domains
#==============================================================================
"""Reset-domain crossing check of a gate-level netlist in functional mode.

A register with an asynchronous clear changes through its clear arc, which
static timing does not time, and a reset port changes at any time. Every
register, clock gate latch or macro input that such a change reaches
through logic must be cleared by the same reset port, or be reset
synchronously from the clock-launched root of that clear, or be the first
stage of a synchronizer. Every output port that it reaches must be held
constant by the clock-launched root of that clear, or carry data that a
port so held qualifies. Anything else is listed as a crossing and fails.
"""

import argparse
import itertools
import re
import sys
from collections import deque

from netlist import Netlist, NetlistError


#==============================================================================
# Liberty
#==============================================================================
GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clear_pins = set()
        self.clear_functions = []
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.next_state = None


def pins_of(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        direction = None
        with open(path) as handle:
            for line in handle:
                match = GROUP.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).split(",")[0].strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind in ("pin", "bus") and len(stack) == 3:
                        pin = name
                        direction = None
                    elif kind in ("ff", "latch", "ff_bank", "latch_bank", "memory", "statetable"):
                        cell.sequential = True
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                match = ATTRIBUTE.match(line)
                if match and cell is not None:
                    key, value = match.group(1), match.group(2).strip()
                    if key == "direction" and pin is not None and stack[-1] in ("pin", "bus"):
                        direction = value
                        if value == "input":
                            cell.inputs.append(pin)
                        elif value in ("output", "inout"):
                            cell.outputs.setdefault(pin, None)
                    elif key == "function" and pin is not None and stack[-1] in ("pin", "bus"):
                        cell.outputs[pin] = value
                    elif key in ("clear", "preset") and stack[-1] in ("ff", "latch"):
                        cell.clear_pins |= pins_of(value)
                        cell.clear_functions.append(value)
                    elif key in ("clocked_on", "enable") and stack[-1] in ("ff", "latch"):
                        cell.clock_pins |= pins_of(value)
                    elif key in ("next_state", "data_in") and stack[-1] in ("ff", "latch"):
                        cell.next_state = value
                    elif key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                        cell.sequential = True
                    elif key == "clock_gate_clock_pin" and pin is not None:
                        cell.clock_pins.add(pin)
                    elif key == "is_macro_cell" and value == "true":
                        cell.sequential = True
                for _ in range(line.count("}")):
                    if stack:
                        kind = stack.pop()
                        if kind in ("pin", "bus"):
                            pin = None
                        if kind == "cell":
                            cell = None
    for cell in cells.values():
        if any(function is None for function in cell.outputs.values()):
            cell.sequential = True
    return cells


#==============================================================================
# Boolean functions of combinational cells
#==============================================================================
class Expression:
    """Liberty function text: ! and ' invert, ^ is exclusive or, & * and a
    space are and, | + are or, in that order of precedence."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'^&*|+()]", text)
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise ValueError(f"unreadable function {text!r}")

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _or(self):
        node = self._and()
        while self._peek() in ("|", "+"):
            self._take()
            node = ("or", node, self._and())
        return node

    def _and(self):
        node = self._xor()
        while self._peek() is not None and self._peek() not in ("|", "+", ")"):
            if self._peek() in ("&", "*"):
                self._take()
            node = ("and", node, self._xor())
        return node

    def _xor(self):
        node = self._unary()
        while self._peek() == "^":
            self._take()
            node = ("xor", node, self._unary())
        return node

    def _unary(self):
        token = self._take()
        if token == "!":
            node = ("not", self._unary())
        elif token == "(":
            node = self._or()
            if self._take() != ")":
                raise ValueError("unbalanced parenthesis")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while self._peek() == "'":
            self._take()
            node = ("not", node)
        return node

    def value(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "pin":
            return values[node[1]]
        if kind == "not":
            return 1 - self.value(values, node[1])
        left = self.value(values, node[1])
        right = self.value(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


#==============================================================================
# Design graph
#==============================================================================
class Design:
    def __init__(self, netlist, cells, case_values):
        self.netlist = netlist
        self.cells = cells
        self.functions = {}
        missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        if missing:
            raise NetlistError(f"cells without a Liberty view: {' '.join(missing)}")
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells[cell_name]
            resolved = {pin: netlist.net(net) for pin, net in pins.items()}
            self.pins[name] = resolved
            for pin, net in resolved.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.output_ports = {}
        for port, direction in netlist.ports.items():
            net = netlist.net(port)
            if direction == "input":
                self.drivers.setdefault(net, ("port", port))
            elif direction == "output":
                self.output_ports.setdefault(net, []).append(port)
        self.constants = {}
        for net in list(self.drivers) + list(self.loads):
            if net.startswith("const:"):
                self.constants[net] = 1 if net.endswith("1") else 0
        for port, value in case_values.items():
            if port not in netlist.ports:
                raise NetlistError(f"case analysis names no port {port}")
            self.constants[netlist.net(port)] = value
        self._propagate_constants()

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def function(self, instance, pin):
        cell = self.cell(instance)
        key = (cell.name, pin)
        if key not in self.functions:
            self.functions[key] = Expression(cell.outputs[pin])
        return self.functions[key]

    def is_combinational(self, instance):
        return not self.cell(instance).sequential

    def _evaluate(self, instance, pin):
        """Constant value of an output, or None."""
        expression = self.function(instance, pin)
        inputs = sorted(pins_of(self.cell(instance).outputs[pin]))
        fixed = {}
        free = []
        for name in inputs:
            net = self.pins[instance].get(name)
            if net in self.constants:
                fixed[name] = self.constants[net]
            else:
                free.append(name)
        results = set()
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(fixed)
            values.update(zip(free, bits))
            results.add(expression.value(values))
            if len(results) > 1:
                return None
        return results.pop()

    def constants_with(self, net, value):
        """Constants of the design with one more net held at a value."""
        saved = self.constants
        self.constants = dict(saved)
        self.constants[net] = value
        try:
            self._propagate_constants(deque([net]), seed_cells=False)
            return self.constants
        finally:
            self.constants = saved

    def clear_active(self, instance, constants):
        """True when the constants hold a clear or preset of the register on."""
        cell = self.cell(instance)
        for function in cell.clear_functions:
            values = {}
            for pin in pins_of(function):
                net = self.pins[instance].get(pin)
                if net not in constants:
                    break
                values[pin] = constants[net]
            else:
                if Expression(function).value(values):
                    return True
        return False

    def _propagate_constants(self, queue=None, seed_cells=True):
        if queue is None:
            queue = deque(self.constants)
        if not seed_cells:
            return self._propagate_from(queue)
        for instance in self.netlist.instances:
            cell = self.cell(instance)
            if cell.sequential:
                continue
            for pin, function in cell.outputs.items():
                out = self.pins[instance].get(pin)
                if out is not None and not pins_of(function):
                    self.constants[out] = Expression(function).value({})
                    queue.append(out)
        self._propagate_from(queue)

    def _propagate_from(self, queue):
        while queue:
            net = queue.popleft()
            for instance, _ in self.loads.get(net, []):
                if not self.is_combinational(instance):
                    continue
                for pin in self.cell(instance).outputs:
                    out = self.pins[instance].get(pin)
                    if out is None or out in self.constants:
                        continue
                    value = self._evaluate(instance, pin)
                    if value is not None:
                        self.constants[out] = value
                        queue.append(out)

    def sensitive(self, instance, in_pin, out_pin):
        """True when some value of the other inputs lets in_pin change out_pin."""
        expression = self.function(instance, out_pin)
        inputs = pins_of(self.cell(instance).outputs[out_pin])
        if in_pin not in inputs:
            return False
        fixed = {}
        free = []
        for name in sorted(inputs - {in_pin}):
            net = self.pins[instance].get(name)
            if net in self.constants:
                fixed[name] = self.constants[net]
            else:
                free.append(name)
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(fixed)
            values.update(zip(free, bits))
            values[in_pin] = 0
            low = expression.value(values)
            values[in_pin] = 1
            if expression.value(values) != low:
                return True
        return False

    def forward(self, start_nets, ports=None):
        """Sequential and macro pins reached from the nets through logic, and
        the output ports reached, into the list ports when one is given."""
        seen = set(start_nets)
        queue = deque(start_nets)
        reached = []
        while queue:
            net = queue.popleft()
            if ports is not None and net in self.output_ports:
                ports.extend(self.output_ports[net])
            for instance, pin in self.loads.get(net, []):
                if self.is_combinational(instance):
                    for out_pin in self.cell(instance).outputs:
                        out = self.pins[instance].get(out_pin)
                        if out is None or out in seen or out in self.constants:
                            continue
                        if self.sensitive(instance, pin, out_pin):
                            seen.add(out)
                            queue.append(out)
                else:
                    reached.append((instance, pin))
        return reached

    def backward_roots(self, net):
        """Ports and sequential outputs that drive the net through logic."""
        roots = set()
        seen = {net}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            if current in self.constants:
                continue
            driver = self.drivers.get(current)
            if driver is None:
                roots.add(("undriven", current))
                continue
            instance, pin = driver
            if instance == "port":
                roots.add(("port", pin))
            elif self.is_combinational(instance):
                for in_pin, in_net in self.pins[instance].items():
                    if in_net in seen or in_pin not in self.cell(instance).inputs:
                        continue
                    if self.sensitive(instance, in_pin, pin):
                        seen.add(in_net)
                        queue.append(in_net)
            else:
                roots.add(("cell", instance))
        return roots

    def samples(self, instance, pin):
        """True when the register's next state can depend on the data pin."""
        cell = self.cell(instance)
        if pin in cell.clear_pins or pin in cell.clock_pins:
            return False
        if cell.next_state is None or cell.clock_gate:
            return True
        key = (cell.name, "next_state")
        if key not in self.functions:
            self.functions[key] = Expression(cell.next_state)
        expression = self.functions[key]
        inputs = pins_of(cell.next_state)
        if pin not in inputs:
            return False
        fixed = {}
        free = []
        for name in sorted(inputs - {pin}):
            net = self.pins[instance].get(name)
            if net in self.constants:
                fixed[name] = self.constants[net]
            else:
                free.append(name)
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(fixed)
            values.update(zip(free, bits))
            values[pin] = 0
            low = expression.value(values)
            values[pin] = 1
            if expression.value(values) != low:
                return True
        return False

    def live_clear_nets(self, instance):
        cell = self.cell(instance)
        nets = []
        for pin in sorted(cell.clear_pins):
            net = self.pins[instance].get(pin)
            if net is not None and net not in self.constants:
                nets.append(net)
        return nets


#==============================================================================
# Reset domains
#==============================================================================
def reset_ports(design, instance, memo, trail=()):
    """Ports whose assertion reaches the clear of a register, through logic,
    synchronizer stages and other clears."""
    if instance in memo:
        return memo[instance]
    if instance in trail:
        return set()
    ports = set()
    cell = design.cell(instance)
    for net in design.live_clear_nets(instance):
        for kind, name in design.backward_roots(net):
            if kind == "port":
                ports.add(name)
            elif kind == "cell":
                ports |= source_ports(design, name, memo, trail + (instance,))
    memo[instance] = ports
    return ports


def source_ports(design, instance, memo, trail):
    """Ports that change a sequential output: through its clear, or through
    its data input when it is a stage of a reset synchronizer."""
    ports = set(reset_ports(design, instance, memo, trail))
    cell = design.cell(instance)
    if cell.clock_gate:
        return ports
    for pin in cell.inputs:
        if pin in cell.clear_pins or pin in cell.clock_pins:
            continue
        net = design.pins[instance].get(pin)
        if net is None or net in design.constants:
            continue
        for kind, name in design.backward_roots(net):
            if kind == "port" and name in design.reset_port_names:
                ports.add(name)
            elif kind == "cell" and name not in trail and design.is_synchronizer.get(name):
                ports |= source_ports(design, name, memo, trail + (instance,))
    return ports


def output_nets(design, instance):
    cell = design.cell(instance)
    return [net for pin, net in design.pins[instance].items() if pin.split("[")[0] in cell.outputs]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--reset", action="append", required=True, help="asynchronous reset port")
    parser.add_argument("--case", action="append", default=[], help="PORT=VALUE of the mode")
    parser.add_argument("--cleared-macro", action="append", default=[],
                        help="PATTERN=PORT: macros whose contents are rewritten after that reset")
    parser.add_argument("--qualified", action="append", default=[],
                        help="PATTERN=PORT: output data ports that count only while that port is high")
    parser.add_argument("--test-output", action="append", default=[],
                        help="PATTERN: output ports read only in a test mode, not judged here")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        cells = read_liberty(arguments.liberty)
        case_values = {}
        for item in arguments.case:
            port, value = item.split("=")
            case_values[port] = int(value)
        design = Design(netlist, cells, case_values)
    except (OSError, NetlistError, ValueError) as error:
        print(f"FAIL cannot read the design: {error}")
        return 1
    for port in arguments.reset:
        if port not in netlist.ports:
            print(f"FAIL no reset port {port}")
            return 1
    design.reset_port_names = set(arguments.reset)

    sequential = [name for name in netlist.instances if not design.is_combinational(name)]

    # Synchronizer first stages: a flop whose output feeds, through buffers or
    # delay cells only, the data pin of one other flop and nothing else
    def single_input(instance):
        cell = design.cell(instance)
        return (design.is_combinational(instance) and len(cell.inputs) == 1
                and len(cell.outputs) == 1)

    design.is_synchronizer = {}
    for name in sequential:
        cell = design.cell(name)
        if cell.clock_gate or not cell.clock_pins:
            continue
        loads = []
        queue = deque(output_nets(design, name))
        while queue:
            net = queue.popleft()
            for load, pin in design.loads.get(net, []):
                if not design.cell(load).outputs:
                    continue
                if single_input(load):
                    queue.extend(output_nets(design, load))
                else:
                    loads.append((load, pin))
        if len(loads) == 1:
            load, pin = loads[0]
            load_cell = design.cell(load)
            if load_cell.sequential and load_cell.clock_pins and design.samples(load, pin):
                design.is_synchronizer[name] = True

    memo = {}
    cleared = {}
    for name in sequential:
        if design.live_clear_nets(name):
            cleared[name] = reset_ports(design, name, memo)

    # Clock-launched roots of the clears, and what they reach through logic
    roots_of = {}
    root_reach = {}
    for name in cleared:
        roots = set()
        for net in design.live_clear_nets(name):
            roots |= design.backward_roots(net)
        roots_of[name] = roots
        for kind, root in roots:
            if kind == "cell" and root not in root_reach and root not in cleared:
                root_reach[root] = {instance for instance, _ in design.forward(output_nets(design, root))}

    macro_rules = []
    for item in arguments.cleared_macro:
        pattern, port = item.split("=")
        macro_rules.append((re.compile(pattern.replace("*", ".*") + "$"), port))

    clocked_by = {}
    for name in sequential:
        cell = design.cell(name)
        for pin in cell.clock_pins:
            net = design.pins[name].get(pin)
            if net is not None:
                clocked_by.setdefault(net, []).append(name)

    def benign(endpoint, ports, roots, depth=0):
        cell = design.cell(endpoint)
        if endpoint in cleared and ports <= cleared[endpoint]:
            return "cleared by the same reset"
        for kind, root in roots:
            if kind == "cell" and endpoint in root_reach.get(root, set()):
                return "synchronous reset from the clear's root"
        if cell.clock_gate and depth == 0:
            loads = []
            queue = deque(output_nets(design, endpoint))
            while queue:
                net = queue.popleft()
                loads.extend(clocked_by.get(net, []))
                for load, _ in design.loads.get(net, []):
                    if single_input(load):
                        queue.extend(output_nets(design, load))
            if loads and all(benign(load, ports, roots, 1) for load in loads):
                return "gates only registers cleared by the same reset"
        for pattern, port in macro_rules:
            if pattern.match(endpoint) and ports <= {port}:
                return "macro contents rewritten after the reset"
        return None

    crossings = {}
    synchronizers = set()

    # Reset ports themselves
    for port in arguments.reset:
        for endpoint, pin in design.forward([netlist.net(port)]):
            if not design.samples(endpoint, pin):
                continue
            if design.is_synchronizer.get(endpoint):
                synchronizers.add(endpoint)
                continue
            crossings.setdefault(endpoint, (port, pin, f"port {port}"))

    # Clears of registers
    for name, ports in cleared.items():
        for endpoint, pin in design.forward(output_nets(design, name)):
            if not design.samples(endpoint, pin):
                continue
            if benign(endpoint, ports, roots_of[name]):
                continue
            if design.is_synchronizer.get(endpoint):
                synchronizers.add(endpoint)
                continue
            crossings.setdefault(endpoint, ("/".join(sorted(ports)) or "none", pin, name))

    # Output ports. A clear reaches a port through an arc that static timing
    # does not time, so the port must already be held by the clock-launched
    # root of the clear from the edge at which it acts.
    qualifiers = []
    for item in arguments.qualified:
        pattern, port = item.split("=")
        if port not in netlist.ports:
            print(f"FAIL qualifier {port} is no port")
            return 1
        qualifiers.append((re.compile(pattern.replace("*", ".*") + "$"), port))

    held_cache = {}

    def held(net, value):
        if (net, value) not in held_cache:
            held_cache[(net, value)] = design.constants_with(net, value)
        return held_cache[(net, value)]

    def port_held(port, constants):
        if netlist.net(port) in constants:
            return True
        for pattern, qualifier in qualifiers:
            if pattern.match(port) and constants.get(netlist.net(qualifier)) == 0:
                return True
        return False

    test_outputs = [re.compile(pattern.replace("*", ".*") + "$") for pattern in arguments.test_output]
    port_crossings = {}
    ports_checked = set()
    ports_not_judged = set()
    for port in arguments.reset:
        reached_ports = []
        design.forward([netlist.net(port)], reached_ports)
        for output in reached_ports:
            if any(pattern.match(output) for pattern in test_outputs):
                ports_not_judged.add(output)
                continue
            ports_checked.add(output)
            port_crossings.setdefault(output, (port, f"port {port}", "no clock edge"))
    for name, ports in cleared.items():
        reached_ports = []
        design.forward(output_nets(design, name), reached_ports)
        if not reached_ports:
            continue
        asserting = []
        for kind, root in roots_of[name]:
            if kind != "cell":
                continue
            for net in output_nets(design, root):
                for value in (0, 1):
                    constants = held(net, value)
                    if design.clear_active(name, constants):
                        asserting.append((root, constants))
        for output in reached_ports:
            if any(pattern.match(output) for pattern in test_outputs):
                ports_not_judged.add(output)
                continue
            ports_checked.add(output)
            if output in port_crossings:
                continue
            if not asserting:
                port_crossings[output] = ("/".join(sorted(ports)) or "none", name, "no clock-launched root")
            else:
                for root, constants in asserting:
                    if not port_held(output, constants):
                        port_crossings[output] = ("/".join(sorted(ports)) or "none", name, f"not held by {root}")
                        break

    print(f"registers and macros: {len(sequential)}")
    for port in arguments.reset:
        count = sum(1 for ports in cleared.values() if port in ports)
        print(f"cleared asynchronously by {port}: {count}")
    print(f"synchronizer first stages reached: {len(synchronizers)}")
    for name in sorted(synchronizers):
        print(f"  synchronizer {name}")
    print(f"output ports reached by a clear or reset port: {len(ports_checked)}")
    if ports_not_judged:
        print(f"test outputs reached, not judged in this mode: {' '.join(sorted(ports_not_judged))}")
    status = 0
    if crossings:
        for endpoint in sorted(crossings):
            port, pin, source = crossings[endpoint]
            print(f"  crossing {endpoint}.{pin} samples {source} (cleared by {port})")
        print(f"FAIL {len(crossings)} registers sample an asynchronous reset change of another domain")
        status = 1
    else:
        print("PASS no register samples an asynchronous reset change of another domain")
    if port_crossings:
        for output in sorted(port_crossings):
            port, source, reason = port_crossings[output]
            print(f"  crossing port {output} changes with {source} (cleared by {port}), {reason}")
        print(f"FAIL {len(port_crossings)} output ports change through an asynchronous clear or reset port")
        status = 1
    else:
        print("PASS every output port that a clear reaches is held from the edge at which the reset acts")
    return status


if __name__ == "__main__":
    sys.exit(main())
