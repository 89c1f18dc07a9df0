#!/usr/bin/env python3
#==============================================================================
# scan_chains.py : scan chain trace and shift simulation
#==============================================================================

import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys

from liberty import output_pins
from netlist import Netlist, NetlistError

CHECKS = pathlib.Path(__file__).resolve().parent

SCAN_FLOP  = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LATCH      = re.compile(r"^sg13g2_dl[hl]")
BUFFER     = re.compile(r"^sg13g2_(buf|dlygate|dlygate4sd\d*)_")
INVERTER   = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
TEST_GATE  = re.compile(r"^sg13g2_slgcp_")

# Synchronizer flops stay plain: a chain through a first stage would give it
# a second reader. Spare flops are plain and wait, off the chains, for an
# ECO.
SYNCHRONIZER = re.compile(r"u_reset_sync_|\.u_sync_")
SPARE = re.compile(r"^spare_")


class ChainError(Exception):
    pass


#==============================================================================
# Trace
#==============================================================================
class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers, self.loads = netlist.connectivity(
            lambda cell: outputs[cell] if cell in outputs else _unknown(cell))
        self.source_cache = {}

    def pin_net(self, instance, pin):
        cell, pins = self.netlist.instances[instance]
        net = pins.get(pin)
        return None if net is None else self.netlist.net(net)

    def source(self, net):
        """Port that drives a net through buffers, inverters and clock gates."""
        if net in self.source_cache:
            return self.source_cache[net]
        seen = []
        result = None
        while True:
            if net in self.source_cache:
                result = self.source_cache[net]
                break
            seen.append(net)
            if net is None or net.startswith("const:"):
                result = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                result = None
                break
            instance, pin = driver
            if instance == "port":
                result = pin
                break
            cell = self.netlist.instances[instance][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net(instance, "A")
            elif CLOCK_GATE.match(cell):
                net = self.pin_net(instance, "CLK")
            else:
                result = f"{cell} {instance}"
                break
            if len(seen) > 200:
                result = "a loop"
                break
        for item in seen:
            self.source_cache[item] = result
        return result

    def test_source(self, net):
        """Driver of a gate's test pin through buffers and inverters, with
        the number of inversions on the way."""
        parity = 0
        for _ in range(200):
            if net is None:
                return "nothing", parity
            if net.startswith("const:"):
                return f"the constant {net[6:]}", parity
            driver = self.drivers.get(net)
            if driver is None:
                return f"net {net}, which has no driver", parity
            instance, pin = driver
            if instance == "port":
                return pin, parity
            cell = self.netlist.instances[instance][0]
            if BUFFER.match(cell):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(cell):
                net = self.pin_net(instance, "A")
                parity ^= 1
            else:
                return f"{instance}.{pin} ({cell})", parity
        return "a loop", parity

    def forward(self, net):
        """Chain inputs reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, parity = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity))
                    continue
                cell = self.netlist.instances[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append((instance, pin, parity))
                elif LATCH.match(cell) and pin == "D":
                    found.append((instance, pin, parity))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = "X" if BUFFER.match(cell) else "Y"
                    stack.append((self.pin_net(instance, output),
                                  parity ^ (1 if INVERTER.match(cell) else 0)))
        return found

    def chain(self, index):
        """Elements of chain index from scan_in to scan_out, with their parity."""
        elements = []
        net = self.netlist.net(f"scan_in[{index}]")
        parity = 0
        visited = set()
        while True:
            reached = self.forward(net)
            if not reached:
                last = elements[-1]["name"] if elements else f"scan_in[{index}]"
                raise ChainError(f"chain {index} is broken after {last}: its output reaches no "
                                 "scan data pin and no scan_out")
            if len(reached) > 1:
                names = ", ".join(name for name, _, _ in reached[:4])
                raise ChainError(f"chain {index} forks at net {net} into {names}")
            instance, pin, step_parity = reached[0]
            parity ^= step_parity
            if instance == "port":
                if pin != f"scan_out[{index}]":
                    raise ChainError(f"chain {index} ends on {pin}")
                return elements, parity
            if instance in visited:
                raise ChainError(f"chain {index} loops at {instance}")
            visited.add(instance)
            cell, pins = self.netlist.instances[instance]
            if SCAN_FLOP.match(cell):
                clock = self.source(self.pin_net(instance, "CLK"))
                enable = self.source(self.pin_net(instance, "SCE"))
                if enable != "scan_en":
                    raise ChainError(f"chain {index}: {instance} takes its scan enable from {enable}")
                elements.append({"name": instance, "kind": "flop", "clock": clock})
                if "Q" in pins:
                    net = self.pin_net(instance, "Q")
                elif "Q_N" in pins:
                    net = self.pin_net(instance, "Q_N")
                    parity ^= 1
                else:
                    raise ChainError(f"chain {index} ends at {instance}, whose output is open")
            else:
                clock = self.source(self.pin_net(instance, "GATE_N") or self.pin_net(instance, "GATE"))
                elements.append({"name": instance, "kind": "lockup", "clock": clock})
                net = self.pin_net(instance, "Q")
            if net is None:
                raise ChainError(f"chain {index} ends at {instance}, whose output is open")


def _unknown(cell):
    raise NetlistError(f"cell {cell} is in no Liberty file")


def check_clocks(index, elements, expected_clock):
    """Faults of one chain's clocking: foreign clocks and misplaced lockups."""
    faults = []
    flops = [element for element in elements if element["kind"] == "flop"]
    for element in flops:
        if element["clock"] not in ("clk", "ctl_clk"):
            faults.append(f"chain {index}: {element['name']} is clocked from {element['clock']}")
    for position, element in enumerate(elements):
        if element["kind"] != "lockup":
            continue
        before = next((item["clock"] for item in reversed(elements[:position]) if item["kind"] == "flop"), None)
        after = next((item["clock"] for item in elements[position + 1:] if item["kind"] == "flop"), None)
        if before == after:
            faults.append(f"chain {index}: lockup {element['name']} sits where the clock stays {before}")
    previous = None
    for position, element in enumerate(elements):
        if element["kind"] != "flop":
            continue
        if previous is not None and previous["clock"] != element["clock"]:
            between = [item for item in elements[elements.index(previous) + 1:position]
                       if item["kind"] == "lockup"]
            if not between:
                faults.append(f"chain {index}: {previous['name']} ({previous['clock']}) feeds "
                              f"{element['name']} ({element['clock']}) without a lockup")
        previous = element
    clocks = sorted({element["clock"] for element in flops})
    if expected_clock is not None and clocks != [expected_clock]:
        faults.append(f"chain {index}: clocked by {', '.join(map(str, clocks))}, expected {expected_clock}")
    return faults


def check_gates(netlist, tracer):
    """Faults of clock gates whose test enable is not scan_en, which would
    stay shut in shift."""
    faults = []
    gates = 0
    for name, (cell, _) in netlist.instances.items():
        if not CLOCK_GATE.match(cell):
            continue
        gates += 1
        if not TEST_GATE.match(cell):
            faults.append(f"clock gate {name} is a {cell}, which has no test enable")
            continue
        source, parity = tracer.test_source(tracer.pin_net(name, "SCE"))
        if parity:
            faults.append(f"clock gate {name} takes its test enable from {source} through an odd number "
                          "of inverters")
        elif source != "scan_en":
            faults.append(f"clock gate {name} takes its test enable from {source}, not scan_en")
    return gates, faults


#==============================================================================
# Shift vectors
#==============================================================================
def write_vectors(folder, lengths, parities, seed):
    """Random bits per chain and the scan_out each must give, length cycles later."""
    longest = max(lengths.values())
    cycles = 2 * longest + 16
    generator = random.Random(seed)
    inputs = {index: [generator.randrange(2) for _ in range(cycles)] for index in lengths}
    with open(folder / "scan_shift_vectors.hex", "w") as handle:
        for cycle in range(cycles):
            value_in = value_out = mask = 0
            for index, length in lengths.items():
                value_in |= inputs[index][cycle] << index
                if cycle >= length:
                    value_out |= (inputs[index][cycle - length] ^ parities[index]) << index
                    mask |= 1 << index
            handle.write(f"{value_in:02x}{value_out:02x}{mask:02x}\n")
    with open(folder / "scan_shift_counts.svh", "w") as handle:
        handle.write(f"localparam int CYCLES = {cycles};\n")
    return cycles


def simulate(arguments, folder, chains):
    models = arguments.model
    command_file = folder / "scan_shift.f"
    with open(command_file, "w") as handle:
        handle.write(f"+incdir+{folder}\n")
        handle.write(f"{CHECKS / 'scan_shift_tb.sv'}\n")
        handle.write(f"{arguments.netlist.resolve()}\n")
        for model in models:
            handle.write(f"-v {model}\n")
    command = shlex.split(arguments.simulator) + ["-f", str(command_file)]
    with open(folder / "scan_shift.cmd", "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True,
                            timeout=arguments.timeout)
    output = result.stdout + result.stderr
    (folder / "scan_shift.log").write_text(output)
    if result.returncode != 0:
        print(output[-3000:])
        return [f"the shift simulation ended with exit code {result.returncode}"]

    faults = []
    seen = {}
    for line in output.splitlines():
        match = re.match(r"chain (\d+): compared (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)", line)
        if match:
            seen[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if "scan shift done" not in output:
        faults.append("the shift simulation printed no end line")
    for index in chains:
        if index not in seen:
            faults.append(f"chain {index}: the simulation printed no result")
            continue
        compared, mismatches, unknown, first = seen[index]
        print(f"chain {index}: {compared} bits compared, {mismatches} wrong ({unknown} unknown)")
        if compared == 0:
            faults.append(f"chain {index}: no bit was compared")
        if mismatches:
            faults.append(f"chain {index}: {mismatches} of {compared} bits wrong at scan_out, "
                          f"the first at shift cycle {first}")
    return faults


#==============================================================================
# Main
#==============================================================================
def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--simulator", required=True,
                        help="simulator command that takes a command file after -f")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--ctl-chains", type=int, default=1,
                        help="the last chains, clocked by ctl_clk")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        print(f"FAIL scan: no netlist {arguments.netlist}")
        return 1
    arguments.build = arguments.build.resolve()
    arguments.build.mkdir(parents=True, exist_ok=True)
    print(f"netlist {arguments.netlist}")

    try:
        netlist = Netlist(arguments.netlist)
        outputs = output_pins(arguments.liberty)
        tracer = Tracer(netlist, outputs)
    except (NetlistError, ValueError, KeyError) as error:
        print(f"FAIL scan: {error}")
        return 1

    faults = []
    gates, gate_faults = check_gates(netlist, tracer)
    print(f"{gates} clock gates, {gates - len(gate_faults)} with their test enable on scan_en")
    faults += gate_faults

    lengths = {}
    parities = {}
    on_chain = set()
    print(f"{'chain':>5s} {'clock':>8s} {'flops':>6s} {'lockups':>8s} {'inverted':>9s}")
    for index in range(arguments.chains):
        expected = "ctl_clk" if index >= arguments.chains - arguments.ctl_chains else "clk"
        try:
            elements, parity = tracer.chain(index)
        except ChainError as error:
            faults.append(str(error))
            continue
        faults += check_clocks(index, elements, expected)
        flops = [element for element in elements if element["kind"] == "flop"]
        lockups = len(elements) - len(flops)
        for element in elements:
            if SYNCHRONIZER.search(element["name"]):
                faults.append(f"chain {index}: synchronizer flop {element['name']} is on the chain")
            on_chain.add(element["name"])
        if not flops:
            faults.append(f"chain {index} holds no flop")
        lengths[index] = len(elements)
        parities[index] = parity
        print(f"{index:5d} {expected:>8s} {len(flops):6d} {lockups:8d} {'yes' if parity else 'no':>9s}")

    # Every flop outside the synchronizers and spares is on a chain
    scan_flops = plain = spares = 0
    unchained = []
    unscanned = []
    for name, (cell, _) in netlist.instances.items():
        if SCAN_FLOP.match(cell):
            scan_flops += 1
            if name not in on_chain:
                unchained.append(name)
        elif PLAIN_FLOP.match(cell) and SPARE.match(name):
            spares += 1
        elif PLAIN_FLOP.match(cell):
            plain += 1
            if not SYNCHRONIZER.search(name):
                unscanned.append(name)
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, {unchained[0]} among them")
    if unscanned:
        faults.append(f"{len(unscanned)} flops outside the synchronizers are not scan flops, "
                      f"{unscanned[0]} among them")
    print(f"{scan_flops} scan flops, {len(on_chain)} elements on chains, "
          f"{plain} plain synchronizer flops, {spares} spare flops")

    if lengths:
        cycles = write_vectors(arguments.build, lengths, parities, arguments.seed)
        print(f"shift simulation of {cycles} cycles")
        try:
            faults += simulate(arguments, arguments.build, sorted(lengths))
        except (OSError, subprocess.TimeoutExpired) as error:
            faults.append(f"the shift simulation could not run: {error}")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more faults")
    print("FAIL scan" if faults else "PASS scan")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
