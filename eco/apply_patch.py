#!/usr/bin/env python3
#==============================================================================
# apply_patch.py : ECO connection list onto a netlist or DEF
#==============================================================================
"""Applies the ECO connection list to a gate netlist (.v) or a DEF (.def)
and writes the patched copy. The DEF copy keeps the old wires of the moved
pins, so it stands for the connections only, not for a routed layout."""

import argparse
import collections
import pathlib
import re
import sys

CHECKS = pathlib.Path(__file__).resolve().parent.parent / "checks"
sys.path.insert(0, str(CHECKS))

from liberty import CELL, DIRECTION, PIN  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

NEW_NET = re.compile(r"^eco_")
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BIT = re.compile(r"^(.+)\[(\d+)\]$")


class PatchError(Exception):
    pass


#==============================================================================
# Patch and Liberty
#==============================================================================
def read_patch(path):
    """Rows of the connection list as (instance, pin, net), in file order."""
    rows = []
    seen = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise PatchError(f"{path}:{number}: expected instance, pin and net, read {len(words)} words")
            instance, pin, net = words
            if instance.startswith("\\"):
                raise PatchError(f"{path}:{number}: {instance} carries an escape backslash")
            if (instance, pin) in seen:
                raise PatchError(f"{path}:{number}: {instance}/{pin} is listed twice (line {seen[instance, pin]})")
            seen[instance, pin] = number
            rows.append((instance, pin, net))
    if not rows:
        raise PatchError(f"{path}: no rows")
    return rows


def cell_pins(paths):
    """Every pin of every cell, mapped to its direction."""
    cells = {}
    for path in paths:
        cell = None
        group = None
        with open(path) as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    continue
                match = PIN.match(line)
                if match and cell is not None:
                    group = match.group(2)
                    continue
                match = DIRECTION.match(line)
                if match and cell is not None and group is not None:
                    cells[cell][group] = match.group(1)
                    group = None
    if not cells:
        raise PatchError("no cells in the Liberty files")
    return cells


def is_output(pins, pin):
    return pins.get(pin, pins.get(pin.split("[")[0])) == "output"


#==============================================================================
# Connection model
#==============================================================================
class Connections:
    """Instances with their pin nets, nets driven by input ports, known nets."""

    def __init__(self, instances, port_drivers, nets, library):
        self.instances = instances
        self.port_drivers = port_drivers
        self.nets = nets
        self.library = library

    def plan(self, rows):
        """Validated pin moves: instance -> {pin: (old net, new net)}."""
        faults = []
        moves = collections.defaultdict(dict)
        for instance, pin, net in rows:
            if instance not in self.instances:
                faults.append(f"unknown instance {instance}")
                continue
            cell, pins = self.instances[instance]
            if cell not in self.library:
                faults.append(f"{instance} is a {cell}, which is in no Liberty file")
                continue
            if pin not in self.library[cell]:
                faults.append(f"unknown pin {pin} of {instance} ({cell})")
                continue
            if "[" in pin:
                faults.append(f"{instance}/{pin} is a bus bit, which the patch does not move")
                continue
            if not NEW_NET.match(net) and net not in self.nets:
                faults.append(f"{instance}/{pin}: net {net} is not a net of the netlist and not an eco_ net")
                continue
            if NEW_NET.match(net) and net in self.nets:
                faults.append(f"{instance}/{pin}: net {net} already exists, so it is not new")
                continue
            moves[instance][pin] = (pins.get(pin), net)
        if faults:
            raise PatchError("; ".join(faults))
        return moves

    def verify(self, moves, canonical=lambda net: net):
        """Drivers and loads of every net that a move touches, after the moves."""
        touched = set()
        for pins in moves.values():
            for old, new in pins.values():
                if old is not None and not old.startswith("const:"):
                    touched.add(canonical(old))
                touched.add(canonical(new))
        drivers = collections.defaultdict(list)
        loads = collections.Counter()
        for name, (cell, pins) in self.instances.items():
            changed = moves.get(name, {})
            for pin in set(pins) | set(changed):
                net = changed[pin][1] if pin in changed else pins[pin]
                net = canonical(net)
                if net not in touched:
                    continue
                if is_output(self.library.get(cell, {}), pin):
                    drivers[net].append(f"{name}/{pin}")
                else:
                    loads[net] += 1
        for net in touched:
            if net in self.port_drivers:
                drivers[net].append(f"port {self.port_drivers[net]}")

        faults = []
        for net in sorted(touched):
            if len(drivers[net]) > 1:
                faults.append(f"net {net} is left with {len(drivers[net])} drivers: {', '.join(drivers[net])}")
            elif not drivers[net] and loads[net]:
                faults.append(f"net {net} is left with {loads[net]} loads and no driver")
            elif NEW_NET.match(net) and not loads[net]:
                faults.append(f"new net {net} has no load")
        if faults:
            raise PatchError("; ".join(faults))
        return len(touched)


#==============================================================================
# Netlist
#==============================================================================
def verilog_name(name, buses):
    """A net as the netlist spells it: bus bit, plain or escaped name."""
    bit = BIT.match(name)
    if bit and bit.group(1) in buses:
        return name
    if IDENTIFIER.match(name):
        return name
    return f"\\{name} "


def statement_span(text, instance, cell):
    pattern = re.compile(rf"^[ \t]*{re.escape(cell)}[ \t]+{re.escape(verilog_name(instance, {}).strip())}\s*\(", re.M)
    found = [match for match in pattern.finditer(text)]
    if len(found) != 1:
        raise PatchError(f"instance {instance} appears {len(found)} times in the netlist text")
    end = text.index(";", found[0].end())
    return found[0].start(), end


def edit_statement(statement, changes, buses):
    """One instance statement with pins moved; a net of None leaves the pin open."""
    for pin, net in changes.items():
        pattern = re.compile(rf"\.{re.escape(pin)}\s*\(\s*(\\\S+\s+|[^()\s]+\s*)?\)")
        match = pattern.search(statement)
        spelled = "" if net is None else verilog_name(net, buses)
        if match:
            replacement = "" if net is None else f".{pin}({spelled})"
            statement = statement[:match.start()] + replacement + statement[match.end():]
            if net is None:
                statement = re.sub(r",\s*,", ",", statement)
                statement = re.sub(r"\(\s*,\s*", "(", statement)
                statement = re.sub(r",\s*\)\s*$", ")", statement)
        elif net is not None:
            close = statement.rstrip().rfind(")")
            inside = statement[:close].rstrip()
            separator = "" if inside.endswith("(") else ",\n    "
            statement = inside + separator + f".{pin}({spelled})" + statement[close:]
    return statement


def patch_netlist(text, netlist, moves, title):
    edits = []
    for instance, pins in moves.items():
        cell = netlist.instances[instance][0]
        start, end = statement_span(text, instance, cell)
        changes = {pin: new for pin, (_, new) in pins.items()}
        edits.append((start, end, edit_statement(text[start:end], changes, netlist.bus_widths)))
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]

    known = {net for _, pins in netlist.instances.values() for net in pins.values()}
    new_nets = sorted({new for pins in moves.values() for _, new in pins.values()
                       if new is not None and NEW_NET.match(new) and new not in known})
    if new_nets:
        wires = list(re.finditer(r"^[ \t]*wire\b[^;]*;[ \t]*\n", text, re.M))
        if not wires:
            raise PatchError("the netlist declares no wire, so the new nets have no place")
        place = wires[-1].end()
        text = text[:place] + "".join(f" wire {net};\n" for net in new_nets) + text[place:]

    # The note goes below the writer's own comment lines
    header = re.match(r"(\s*//[^\n]*\n)*", text).end()
    return text[:header] + f"// {title}\n" + text[header:]


def netlist_connections(netlist, library):
    nets = set(netlist.ports) | set(netlist.aliases)
    for rights in netlist.aliases.values():
        nets.update(rights)
    for _, pins in netlist.instances.values():
        nets.update(net for net in pins.values() if not net.startswith("const:"))
    port_drivers = {netlist.net(port): port for port, direction in netlist.ports.items() if direction == "input"}
    return Connections(netlist.instances, port_drivers, nets, library)


#==============================================================================
# DEF
#==============================================================================
def def_plain(name):
    return name.replace("\\", "")


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class DefText:
    """COMPONENTS, PINS and NETS of a DEF, with each net statement kept as text."""

    def __init__(self, text):
        self.text = text
        self.components = {}
        components = self._section("COMPONENTS")
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[components[0]:components[1]], re.M):
            self.components[def_plain(match.group(1))] = (match.group(2), match.group(1))
        self.inputs = set()
        pins = self._section("PINS")
        for block in text[pins[0]:pins[1]].split(";\n"):
            name = re.search(r"-\s+(\S+)", block)
            if name and re.search(r"\+\s+DIRECTION\s+INPUT\b", block):
                self.inputs.add(def_plain(name.group(1)))

        start, end = self._section("NETS")
        self.net_span = (start, end)
        self.net_text = {}
        self.net_place = {}
        self.pin_net = {}
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);[ \t]*\n", text[start:end], re.M | re.S):
            name = def_plain(match.group(1))
            self.net_text[name] = match.group(0)
            self.net_place[name] = (start + match.start(), start + match.end())
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0]):
                self.pin_net[(def_plain(instance), pin)] = name

    def _section(self, name):
        head = re.search(rf"^{name}\s+\d+\s*;[ \t]*\n", self.text, re.M)
        tail = re.search(rf"^END\s+{name}\b", self.text, re.M)
        if head is None or tail is None:
            raise PatchError(f"the DEF has no {name} section")
        return head.end(), tail.start()

    def connections(self, library):
        instances = {name: (master, {}) for name, (master, _) in self.components.items()}
        port_drivers = {}
        for (instance, pin), net in self.pin_net.items():
            if instance == "PIN":
                if pin in self.inputs or def_plain(pin) in self.inputs:
                    port_drivers[net] = def_plain(pin)
            elif instance in instances:
                instances[instance][1][pin] = net
        return Connections(instances, port_drivers, set(self.net_text), library)


def patch_def(layout, moves):
    removed = collections.defaultdict(list)
    added = collections.defaultdict(list)
    for instance, pins in moves.items():
        spelled = layout.components[instance][1]
        for pin, (old, new) in pins.items():
            if old is not None:
                removed[old].append((spelled, pin))
            added[new].append((spelled, pin))

    statements = {}
    for net in set(removed) | set(added):
        if net not in layout.net_text:
            continue
        statement = layout.net_text[net]
        for spelled, pin in removed.get(net, []):
            pattern = re.compile(rf"\(\s*{re.escape(spelled)}\s+{re.escape(pin)}\s*\)[ \t]*")
            statement, count = pattern.subn("", statement, count=1)
            if count != 1:
                raise PatchError(f"pin {def_plain(spelled)}/{pin} not found on net {net} of the DEF")
        if added.get(net):
            extra = " ".join(f"( {spelled} {pin} )" for spelled, pin in added[net])
            head = re.match(r"\s*-\s+\S+", statement)
            body = statement[head.end():]
            cut = body.find("+")
            if cut < 0:
                cut = body.rfind(";")
            body = body[:cut].rstrip() + f" {extra} " + body[cut:].lstrip()
            statement = statement[:head.end()] + body
        statements[net] = statement

    text = layout.text
    start, end = layout.net_span
    pieces = []
    position = start
    for net in sorted(statements, key=lambda name: layout.net_place[name][0]):
        first, last = layout.net_place[net]
        pieces += [text[position:first], statements[net]]
        position = last
    pieces.append(text[position:end])
    new_nets = sorted(net for net in added if net not in layout.net_text)
    for net in new_nets:
        pins = " ".join(f"( {spelled} {pin} )" for spelled, pin in added[net])
        pieces.append(f"    - {def_name(net)} {pins} + USE SIGNAL ;\n")

    head = text[:start]
    count = re.search(r"^NETS\s+(\d+)\s*;", head, re.M)
    head = head[:count.start(1)] + str(int(count.group(1)) + len(new_nets)) + head[count.end(1):]
    return head + "".join(pieces) + text[end:]


#==============================================================================
# Main
#==============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patch", type=pathlib.Path)
    parser.add_argument("source", type=pathlib.Path, help="netlist (.v) or DEF (.def) of release 1.2")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    try:
        rows = read_patch(arguments.patch)
        library = cell_pins(arguments.liberty)
        text = arguments.source.read_text()
        if arguments.source.suffix == ".def":
            layout = DefText(text)
            connections = layout.connections(library)
            moves = connections.plan(rows)
            nets = connections.verify(moves)
            text = patch_def(layout, moves)
        else:
            netlist = Netlist(arguments.source)
            connections = netlist_connections(netlist, library)
            moves = connections.plan(rows)
            nets = connections.verify(moves, netlist.net)
            text = patch_netlist(text, netlist, moves, f"ECO connection list {arguments.patch.name} applied")
    except (PatchError, NetlistError, OSError, ValueError) as error:
        print(f"FAIL patch: {error}")
        return 1

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    new_nets = len({new for pins in moves.values() for _, new in pins.values() if NEW_NET.match(new)})
    print(f"{len(rows)} pins of {len(moves)} instances moved, {new_nets} new nets, {nets} nets touched")
    print(f"PASS patch written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
