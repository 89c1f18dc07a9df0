#!/usr/bin/env python3
#==============================================================================
# scan_chains.py : ECO scan trace through spare scan multiplexers
#==============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

# checks/ goes ahead of this folder, so scan_chains below is the frozen check
ECO = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ECO.parent / "checks"))
sys.path.insert(1, str(ECO))

import scan_chains as frozen  # noqa: E402
from apply_patch import PatchError, read_patch  # noqa: E402
from liberty import output_pins  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

MUX = re.compile(r"^sg13g2_mux2_")
SPARE_FLOP = re.compile(r"^sg13g2_dfrbp_")


#==============================================================================
# Trace
#==============================================================================
class EcoTracer(frozen.Tracer):
    """The frozen trace, which also steps from a scan multiplexer's A1 into
    the spare flop behind it."""

    def select_source(self, net):
        """Port or cell that drives a select pin through buffers and inverter
        pairs; an odd count of inverters is named, since it selects A0 in shift."""
        inverted = False
        for _ in range(200):
            if net is None or net.startswith("const:"):
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "port":
                return f"{pin}, inverted" if inverted else pin
            cell = self.netlist.instances[instance][0]
            if frozen.INVERTER.match(cell):
                inverted = not inverted
            elif not frozen.BUFFER.match(cell):
                return f"{cell} {instance}"
            net = self.pin_net(instance, "A")
        return "a loop"

    def scan_mux(self, instance):
        cell = self.netlist.instances[instance][0]
        return bool(MUX.match(cell)) and self.select_source(self.pin_net(instance, "S")) == "scan_en"

    def forward(self, net, data_pins=False):
        """Chain inputs reached from a net through buffers and inverters; with
        data_pins, the D pins of plain flops instead."""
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
                    if pin.startswith("scan_out[") and not data_pins:
                        found.append(("port", pin, parity))
                    continue
                cell = self.netlist.instances[instance][0]
                if data_pins:
                    if frozen.PLAIN_FLOP.match(cell) and pin == "D":
                        found.append((instance, pin, parity))
                elif frozen.SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append((instance, pin, parity))
                elif frozen.LATCH.match(cell) and pin == "D":
                    found.append((instance, pin, parity))
                elif pin == "A1" and self.scan_mux(instance):
                    found.append((instance, pin, parity))
                if (frozen.BUFFER.match(cell) or frozen.INVERTER.match(cell)) and pin == "A":
                    output = "X" if frozen.BUFFER.match(cell) else "Y"
                    stack.append((self.pin_net(instance, output),
                                  parity ^ (1 if frozen.INVERTER.match(cell) else 0)))
        return found

    def behind_mux(self, index, mux):
        """The spare flop that a scan multiplexer feeds, with the parity between."""
        reached = self.forward(self.pin_net(mux, "X"), data_pins=True)
        if len(reached) != 1:
            names = ", ".join(name for name, _, _ in reached[:4]) or "no flop"
            raise frozen.ChainError(f"chain {index}: scan multiplexer {mux} feeds the D pin of {names}, "
                                    "not of one spare flop")
        flop, _, parity = reached[0]
        cell = self.netlist.instances[flop][0]
        if not SPARE_FLOP.match(cell) or not frozen.SPARE.match(flop):
            raise frozen.ChainError(f"chain {index}: scan multiplexer {mux} feeds {flop} ({cell}), "
                                    "not a spare sg13g2_dfrbp_1")
        return flop, parity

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
                raise frozen.ChainError(f"chain {index} is broken after {last}: its output reaches no "
                                        "scan data pin and no scan_out")
            if len(reached) > 1:
                names = ", ".join(name for name, _, _ in reached[:4])
                raise frozen.ChainError(f"chain {index} forks at net {net} into {names}")
            instance, pin, step_parity = reached[0]
            parity ^= step_parity
            if instance == "port":
                if pin != f"scan_out[{index}]":
                    raise frozen.ChainError(f"chain {index} ends on {pin}")
                return elements, parity
            mux = None
            if pin == "A1":
                mux = instance
                instance, step_parity = self.behind_mux(index, mux)
                parity ^= step_parity
            if instance in visited:
                raise frozen.ChainError(f"chain {index} loops at {instance}")
            visited.add(instance)
            cell, pins = self.netlist.instances[instance]
            if mux is not None or frozen.SCAN_FLOP.match(cell):
                clock = self.source(self.pin_net(instance, "CLK"))
                if mux is None:
                    enable = self.source(self.pin_net(instance, "SCE"))
                    if enable != "scan_en":
                        raise frozen.ChainError(f"chain {index}: {instance} takes its scan enable from {enable}")
                elements.append({"name": instance, "kind": "flop", "clock": clock, "mux": mux})
                if "Q" in pins:
                    net = self.pin_net(instance, "Q")
                elif "Q_N" in pins:
                    net = self.pin_net(instance, "Q_N")
                    parity ^= 1
                else:
                    raise frozen.ChainError(f"chain {index} ends at {instance}, whose output is open")
            else:
                clock = self.source(self.pin_net(instance, "GATE_N") or self.pin_net(instance, "GATE"))
                elements.append({"name": instance, "kind": "lockup", "clock": clock})
                net = self.pin_net(instance, "Q")
            if net is None:
                raise frozen.ChainError(f"chain {index} ends at {instance}, whose output is open")


#==============================================================================
# Registers of the patch
#==============================================================================
def off_chain(tracer, flop):
    """Why a register of the patch is on no chain, from the pins of its D cone."""
    driver = tracer.drivers.get(tracer.pin_net(flop, "D"))
    for _ in range(20):
        if driver is None or driver[0] == "port":
            return f"its D is driven by {driver[1] if driver else 'nothing'}"
        cell = tracer.netlist.instances[driver[0]][0]
        if not (frozen.BUFFER.match(cell) or frozen.INVERTER.match(cell)):
            break
        driver = tracer.drivers.get(tracer.pin_net(driver[0], "A"))
    instance = driver[0]
    cell = tracer.netlist.instances[instance][0]
    if not MUX.match(cell):
        return f"its D is driven by {instance} ({cell}), not by a scan multiplexer"
    select = tracer.select_source(tracer.pin_net(instance, "S"))
    if select != "scan_en":
        return f"its scan multiplexer {instance} selects from {select}, not scan_en"
    net = tracer.pin_net(instance, "A1")
    source = tracer.drivers.get(net)
    return (f"its scan multiplexer {instance} takes A1 from {net}, "
            f"driven by {'/'.join(source) if source else 'nothing'}, which no chain reaches")


#==============================================================================
# Main
#==============================================================================
def main():
    parser = argparse.ArgumentParser(description="ECO scan chain trace and shift simulation")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--patch", type=pathlib.Path, required=True)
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
    print(f"patch {arguments.patch}")

    try:
        rows = read_patch(arguments.patch)
        netlist = Netlist(arguments.netlist)
        outputs = output_pins(arguments.liberty)
        tracer = EcoTracer(netlist, outputs)
    except (PatchError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan: {error}")
        return 1

    faults = []
    added = sorted({instance for instance, _, _ in rows
                    if instance in netlist.instances and frozen.SPARE.match(instance)
                    and frozen.PLAIN_FLOP.match(netlist.instances[instance][0])})
    missing = sorted({instance for instance, _, _ in rows if instance not in netlist.instances})
    if missing:
        faults.append(f"{len(missing)} instances of the patch are not in the netlist, {missing[0]} among them")

    lengths = {}
    parities = {}
    on_chain = {}
    print(f"{'chain':>5s} {'clock':>8s} {'flops':>6s} {'lockups':>8s} {'inverted':>9s} {'added':>6s}")
    for index in range(arguments.chains):
        expected = "ctl_clk" if index >= arguments.chains - arguments.ctl_chains else "clk"
        try:
            elements, parity = tracer.chain(index)
        except frozen.ChainError as error:
            faults.append(str(error))
            continue
        faults += frozen.check_clocks(index, elements, expected)
        flops = [element for element in elements if element["kind"] == "flop"]
        lockups = len(elements) - len(flops)
        through_mux = 0
        for element in elements:
            if frozen.SYNCHRONIZER.search(element["name"]):
                faults.append(f"chain {index}: synchronizer flop {element['name']} is on the chain")
            if element.get("mux"):
                through_mux += 1
                if element["name"] not in added:
                    faults.append(f"chain {index}: {element['name']} joins the chain through "
                                  f"{element['mux']} but is no register of the patch")
                if element["clock"] != expected:
                    faults.append(f"chain {index}: added register {element['name']} is clocked by "
                                  f"{element['clock']}, the chain by {expected}")
            on_chain[element["name"]] = index
        if not flops:
            faults.append(f"chain {index} holds no flop")
        lengths[index] = len(elements)
        parities[index] = parity
        print(f"{index:5d} {expected:>8s} {len(flops):6d} {lockups:8d} {'yes' if parity else 'no':>9s} "
              f"{through_mux:6d}")

    # Every register of the patch on a chain
    for flop in added:
        if flop in on_chain:
            print(f"added register {flop} on chain {on_chain[flop]}, clocked by "
                  f"{tracer.source(tracer.pin_net(flop, 'CLK'))}")
        else:
            faults.append(f"added register {flop} is on no chain: {off_chain(tracer, flop)}")

    # Every flop outside the synchronizers and unused spares on a chain
    scan_flops = plain = spares = 0
    unchained = []
    unscanned = []
    for name, (cell, _) in netlist.instances.items():
        if frozen.SCAN_FLOP.match(cell):
            scan_flops += 1
            if name not in on_chain:
                unchained.append(name)
        elif frozen.PLAIN_FLOP.match(cell) and frozen.SPARE.match(name):
            spares += 1
            pins = netlist.instances[name][1]
            if name not in added and ("Q" in pins or "Q_N" in pins):
                unscanned.append(f"{name} (a spare outside the patch that drives a net)")
        elif frozen.PLAIN_FLOP.match(cell):
            plain += 1
            if not frozen.SYNCHRONIZER.search(name):
                unscanned.append(name)
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, {unchained[0]} among them")
    if unscanned:
        faults.append(f"{len(unscanned)} flops outside the synchronizers are not on a chain, "
                      f"{unscanned[0]} among them")
    print(f"{scan_flops} scan flops, {len(on_chain)} elements on chains, "
          f"{plain} plain synchronizer flops, {spares} spare flops, {len(added)} of them in the patch")

    if lengths:
        cycles = frozen.write_vectors(arguments.build, lengths, parities, arguments.seed)
        print(f"shift simulation of {cycles} cycles")
        try:
            faults += frozen.simulate(arguments, arguments.build, sorted(lengths))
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
