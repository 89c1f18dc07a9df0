#!/usr/bin/env python3
#==============================================================================
# account.py : enable duty and gate saving of register banks
#==============================================================================

import argparse
import json
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

HEADER = ["module", "bank", "unit", "clock", "reset", "registers", "load", "readers"]

UNITS = [
    "top-level registers", "lanes 0 to 5", "frame sequencer", "despreader", "SRAM wrappers",
    "tap memory wrappers", "lane reduction", "tap service", "sample port", "sample window",
    "memory self-test", "LMS error", "code generators", "AXI registers", "cancel unit",
    "symbol FIFO", "reset synchronizers",
]

# Clock frequencies at the typical corner, MHz
FREQUENCY = {"clk": 137.5, "ctl_clk": 68.75}

IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
REGISTER   = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?(\.[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?)*$")
MODULE     = re.compile(r"^\s*module\s+(?:automatic\s+|static\s+)?([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)

PROBE_LINE  = re.compile(r"^enable-probe (\S+) (\S+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+) (\S+)\s*$", re.MULTILINE)
CLOCK_LINE  = re.compile(r"^enable-clock (\S+) (\d+) ([\d.]+) (\S+)\s*$", re.MULTILINE)
CYCLES_LINE = re.compile(r"(\d+) cycles, \d+ symbols in the last segment")

# Flop master, leaf buffer and gate of the netlist
FLOP_CELL = "sg13g2_sdfrbpq_1"
LEAF_CELL = "sg13g2_buf_8"
GATE_CELL = "sg13g2_slgcp_1"
CLUSTER   = 8


class AccountError(Exception):
    pass


#==============================================================================
# Bank tables
#==============================================================================
def read_tables(folder):
    paths = sorted(pathlib.Path(folder).glob("*.tsv"))
    if not paths:
        raise AccountError(f"no bank tables in {folder}")
    rows = []
    for path in paths:
        lines = path.read_text(encoding="utf-8").splitlines()
        content = [(number, line) for number, line in enumerate(lines, 1)
                   if line.strip() and not line.lstrip().startswith("#")]
        if not content or content[0][1].split("\t") != HEADER:
            raise AccountError(f"{path}: the first line that is not a comment must be the header "
                               f"'{chr(9).join(HEADER)}'")
        found = 0
        for number, line in content[1:]:
            fields = line.split("\t")
            where = f"{path}:{number}"
            if len(fields) != len(HEADER):
                raise AccountError(f"{where}: {len(fields)} fields, expected {len(HEADER)}")
            row = {key: value.strip() for key, value in zip(HEADER, fields)}
            empty = [key for key in HEADER if not row[key]]
            if empty:
                raise AccountError(f"{where}: empty field {', '.join(empty)}")
            if not IDENTIFIER.match(row["module"]) or not IDENTIFIER.match(row["bank"]):
                raise AccountError(f"{where}: module and bank must be plain identifiers")
            if row["unit"] not in UNITS:
                raise AccountError(f"{where}: unknown unit '{row['unit']}'")
            # ROOT or ROOT/PRESENT: the root clock whose edges the duty counts,
            # and the clock that the bank's flops take in the RTL as it stands
            # where that is a gated one
            root, _, present = row["clock"].partition("/")
            if not REGISTER.match(root) or (present and not REGISTER.match(present)):
                raise AccountError(f"{where}: clock '{row['clock']}' is not a signal name or ROOT/PRESENT")
            row["clock"] = root
            row["present"] = present or root
            registers = row["registers"].split()
            bad = [name for name in registers if not REGISTER.match(name)]
            if bad:
                raise AccountError(f"{where}: register names {', '.join(bad)} are not names")
            if ";" in row["load"] or ";" in row["reset"]:
                raise AccountError(f"{where}: an expression holds ';'")
            row["registers"] = registers
            row["where"] = where
            rows.append(row)
            found += 1
        if not found:
            raise AccountError(f"{path}: the table has no rows")

    seen = {}
    owners = {}
    for row in rows:
        key = (row["module"], row["bank"])
        if key in seen:
            raise AccountError(f"{row['where']}: bank {row['bank']} of {row['module']} is also in {seen[key]}")
        seen[key] = row["where"]
        for name in row["registers"]:
            owner = owners.setdefault((row["module"], name), row)
            if owner is not row:
                raise AccountError(f"{row['where']}: register {name} of {row['module']} is also in bank "
                                   f"{owner['bank']} ({owner['where']})")
    return rows


def rtl_modules(files):
    modules = set()
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.DOTALL)
        modules.update(MODULE.findall(text))
    return modules


#==============================================================================
# Probe
#==============================================================================
PROBE_MODULES = """\
// Written by power/account.py from the bank tables
`timescale {timescale}

module enable_probe #(
    parameter string MODULE = "",
    parameter string BANK   = "",
    parameter int    WIDTH  = 0
) (
    input logic clock,
    input logic present,
    input logic reset_n,
    input logic load
);

    longint edges = 0;
    longint present_edges = 0;
    longint loads = 0;
    longint resets = 0;
    longint unknown = 0;

    // Values before the edge, as the bank's flops take them. An unknown
    // enable is counted as a load, since a gate would pass the edge.
    always @(posedge clock) begin
        edges++;
        if (reset_n !== 1'b1) begin
            resets++;
        end
        if ((load || !reset_n) === 1'b1) begin
            loads++;
        end else if ((load || !reset_n) !== 1'b0) begin
            loads++;
            unknown++;
        end
    end

    // Edges of the clock that the bank's flops take in the RTL as it stands
    always @(posedge present) begin
        present_edges++;
    end

    final begin
        $display("enable-probe %s %s %0d %0d %0d %0d %0d %0d %m", MODULE, BANK, WIDTH, edges, loads, resets,
                 unknown, present_edges);
    end

endmodule

module enable_probe_clock #(
    parameter string NAME = ""
) (
    input logic clock
);

    longint edges = 0;
    realtime last = 0.0;

    always @(posedge clock) begin
        edges++;
        last = $realtime;
    end

    final begin
        $display("enable-clock %s %0d %0.3f %m", NAME, edges, last);
    end

endmodule

"""


def write_probe(rows, top, clocks, path, timescale):
    lines = [PROBE_MODULES.format(timescale=timescale)]
    lines.append("// Root clocks of the design")
    for clock in clocks:
        lines.append(f"bind {top} enable_probe_clock #(.NAME(\"{clock}\")) u_enable_clock_{clock} "
                     f"(.clock({clock}));")
    lines.append("")
    lines.append("// One probe for each bank")
    for row in rows:
        width = " + ".join(f"$bits({name})" for name in row["registers"])
        lines.append(f"bind {row['module']} enable_probe #(\n"
                     f"    .MODULE (\"{row['module']}\"),\n"
                     f"    .BANK   (\"{row['bank']}\"),\n"
                     f"    .WIDTH  ({width})\n"
                     f") u_enable_probe_{row['bank']} (\n"
                     f"    .clock   ({row['clock']}),\n"
                     f"    .present ({row['present']}),\n"
                     f"    .reset_n (|({row['reset']})),\n"
                     f"    .load    (|({row['load']}))\n"
                     f");")
    path.write_text("\n".join(lines) + "\n")


#==============================================================================
# Workload run
#==============================================================================
def sources_at(design_path, commit, folder):
    """RTL files of the design description, from the work tree or a commit."""
    if commit is None:
        design = json.loads(design_path.read_text())
        return design, [ROOT / name for name in design["files"]]
    relative = design_path.resolve().relative_to(ROOT)
    design = json.loads(git_show(commit, relative.as_posix()))
    target = folder / "rtl_at_commit"
    target.mkdir(parents=True, exist_ok=True)
    files = []
    for name in design["files"]:
        path = target / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(git_show(commit, name))
        files.append(path)
    return design, files


def git_show(commit, name):
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{name}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise AccountError(f"git show {commit}:{name} failed: {result.stderr.strip()}")
    return result.stdout


def run_workload(arguments, design, rtl_files, probe, folder):
    bench = design["bench"]
    plusargs = bench["plusargs"][0].split()
    period = design["clocks"][0]["period_ns"]
    plusargs.append(f"+period_ns={period:g}")

    # The bench reads its vectors by paths relative to the project's root
    for name in bench.get("data", []):
        link = folder / name
        link.parent.mkdir(parents=True, exist_ok=True)
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(ROOT / name)

    # The timescale of the design description stays in force from the
    # probe's file, which comes first
    command_file = folder / "workload.f"
    with open(command_file, "w") as handle:
        for name in arguments.define:
            handle.write(f"+define+{name}\n")
        handle.write(f"{probe}\n")
        for path in rtl_files:
            handle.write(f"{path.resolve()}\n")
        for name in bench["files"]:
            handle.write(f"{(ROOT / name).resolve()}\n")
        bench_files = {(ROOT / name).resolve() for name in bench["files"]}
        for model in arguments.model:
            if pathlib.Path(model).resolve() not in bench_files:
                handle.write(f"-v {pathlib.Path(model).resolve()}\n")
    command = shlex.split(arguments.simulator) + ["-f", str(command_file)] + plusargs
    (folder / "workload.cmd").write_text(shlex.join(command) + "\n")
    print(f"workload run: {' '.join(plusargs)}, log {folder / 'workload.log'}")
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise AccountError(f"the workload run did not end within {arguments.timeout} s")
    except OSError as error:
        raise AccountError(f"the simulator could not start: {error}")
    output = result.stdout + result.stderr
    (folder / "workload.log").write_text(output)

    bench_lines = [line for line in output.splitlines()
                   if not line.startswith(("enable-probe ", "enable-clock "))]
    verdicts = [line for line in bench_lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if result.returncode != 0 or not verdicts or verdicts[-1].strip() != "BENCH PASS" \
            or any(line.startswith("BENCH FAIL") for line in verdicts):
        tail = "\n".join(bench_lines[-25:])
        print(tail)
        if not PROBE_LINE.search(output) and not verdicts:
            raise AccountError(f"the probe build or the workload run failed (exit code "
                               f"{result.returncode}, no bench verdict)")
        raise AccountError(f"the workload run did not end with BENCH PASS (exit code {result.returncode}, "
                           f"verdicts {verdicts[-3:]})")
    return output, plusargs


#==============================================================================
# Liberty energies
#==============================================================================
def liberty_group(text, start):
    """Text of the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise AccountError("unbalanced braces in the Liberty file")


def groups(text, kind, name=None):
    """Direct child groups of one kind, as (argument, body)."""
    found = []
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if match is None:
            break
        body = liberty_group(text, match.start())
        if name is None or match.group(1) == name:
            found.append((match.group(1), body))
        position = match.start() + len(body) + len(match.group(0))
    return found


def numbers(text, key):
    match = re.search(r"\b" + key + r"\s*\(([^)]*)\)", text)
    if match is None:
        return None
    rows = re.findall(r"\"([^\"]*)\"", match.group(1))
    return [[float(value) for value in row.split(",")] for row in rows]


def attribute(text, key):
    match = re.search(r"\b" + key + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return None if match is None else match.group(1).strip()


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def table_value(body, slew, load=None):
    index_1 = numbers(body, "index_1")
    index_2 = numbers(body, "index_2")
    values = numbers(body, "values")
    if values is None:
        raise AccountError("a power table has no values")
    if index_1 is None:
        return values[0][0]
    index_1 = index_1[0]
    if index_2 is None:
        return interpolate(index_1, values[0], slew)
    if load is None:
        raise AccountError("a two-dimensional power table needs a load")
    per_slew = [interpolate(index_2[0], row, load) for row in values]
    return interpolate(index_1, per_slew, slew)


def cycle_energy(power, slew, load=None):
    """Rise and fall energy of one internal_power group, library units."""
    total = 0.0
    for kind in ("rise_power", "fall_power"):
        tables = groups(power, kind)
        if not tables:
            raise AccountError(f"an internal_power group has no {kind}")
        total += table_value(tables[0][1], slew, load)
    return total


def literals(condition):
    found = {}
    for word in re.split(r"[*&]", condition.replace("(", " ").replace(")", " ")):
        word = word.strip()
        if word.startswith("!"):
            found[word[1:].strip()] = False
        elif word:
            found[word] = True
    return found


def liberty_figures(path, slew, leaf_wire_pf):
    text = pathlib.Path(path).read_text()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text)
    if unit is None or voltage is None:
        raise AccountError(f"{path}: no capacitive_load_unit or nom_voltage")
    scale = float(unit.group(1)) * {"ff": 1e-3, "pf": 1.0}[unit.group(2).lower()]
    supply = float(voltage.group(1))

    def cell(name):
        found = groups(text, "cell", name)
        if not found:
            raise AccountError(f"{path}: no cell {name}")
        return found[0][1]

    def pin(cell_text, name):
        found = groups(cell_text, "pin", name)
        if not found:
            raise AccountError(f"{path}: no pin {name}")
        return found[0][1]

    # Flop: functional mode, out of reset, data equal to the output
    flop = cell(FLOP_CELL)
    clock_pin = pin(flop, "CLK")
    held = []
    for _, power in groups(clock_pin, "internal_power"):
        when = literals(attribute(power, "when") or "")
        if when.get("SCE") is False and when.get("RESET_B") is True \
                and "D" in when and when.get("D") == when.get("Q"):
            held.append(cycle_energy(power, slew) * scale)
    if not held:
        raise AccountError(f"{path}: {FLOP_CELL} has no CLK power for held data")
    flop_energy = sum(held) / len(held)
    flop_clock_pf = float(attribute(clock_pin, "capacitance")) * scale

    # Leaf buffer driving a cluster of flop clock pins
    leaf_load = CLUSTER * flop_clock_pf + leaf_wire_pf
    leaf = cell(LEAF_CELL)
    output = pin(leaf, "X")
    powers = [power for _, power in groups(output, "internal_power")
              if attribute(power, "related_pin") == "A"]
    if not powers:
        raise AccountError(f"{path}: {LEAF_CELL} has no internal power from A")
    leaf_internal = cycle_energy(powers[0], slew, leaf_load / scale) * scale
    leaf_switching = leaf_load * supply ** 2
    leaf_energy = leaf_internal + leaf_switching

    # Gate cell, its clock pin alone
    gate = cell(GATE_CELL)
    gate_pin = pin(gate, "CLK")
    powers = [power for _, power in groups(gate_pin, "internal_power")
              if attribute(power, "when") is None]
    if not powers:
        raise AccountError(f"{path}: {GATE_CELL} has no CLK pin power")
    gate_energy = cycle_energy(powers[0], slew) * scale
    gate_clock_pf = float(attribute(gate_pin, "capacitance")) * scale
    powers = [power for _, power in groups(pin(gate, "GCLK"), "internal_power")
              if attribute(power, "related_pin") == "CLK"]
    if not powers:
        raise AccountError(f"{path}: {GATE_CELL} has no GCLK power")
    gate_output = cycle_energy(powers[0], slew, float(attribute(pin(leaf, "A"), "capacitance"))) * scale

    return {
        "liberty": str(path), "slew_ns": slew, "supply_v": supply,
        "flop_pj": flop_energy, "flop_clock_pf": flop_clock_pf,
        "leaf_load_pf": leaf_load, "leaf_wire_pf": leaf_wire_pf,
        "leaf_internal_pj": leaf_internal, "leaf_switching_pj": leaf_switching, "leaf_pj": leaf_energy,
        "gate_pj": gate_energy, "gate_pin_pj": gate_clock_pf * supply ** 2, "gate_output_pj": gate_output,
    }


#==============================================================================
# Account
#==============================================================================
def collect(output, rows, design):
    design_top = design["top"]
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    clocks = {}
    root = None
    for name, edges, last, path in CLOCK_LINE.findall(output):
        clocks[name] = int(edges)
        root = path.rsplit(".", 1)[0]
        period = float(last) / int(edges) if int(edges) else 0.0
        if abs(period - periods[name]) > 0.01 * periods[name]:
            raise AccountError(f"{name} ran at {period:.3f} ns a cycle, not {periods[name]} ns as the "
                               "design description gives")
    if root is None or sorted(clocks) != sorted(periods):
        raise AccountError("the probe printed no edge count of some root clock")

    instances = {}
    outside = 0
    for module, bank, width, edges, loads, resets, unknown, present, path in PROBE_LINE.findall(output):
        if not path.startswith(root + "."):
            outside += 1
            continue
        rest = path[len(root) + 1:]
        instance = rest.rsplit(".", 1)[0] if "." in rest else ""
        instances.setdefault((module, bank), []).append({
            "instance": instance, "width": int(width), "edges": int(edges), "loads": int(loads),
            "resets": int(resets), "unknown": int(unknown), "present": int(present)})

    banks = []
    for row in rows:
        key = (row["module"], row["bank"])
        found = instances.get(key)
        if not found:
            raise AccountError(f"{row['where']}: no instance of {row['module']} printed bank {row['bank']} "
                               f"(is {row['module']} instantiated under {design_top}?)")
        clock = None
        for item in found:
            matches = [name for name, edges in clocks.items() if edges == item["edges"]]
            if not matches:
                raise AccountError(f"{row['where']}: {row['clock']} of {item['instance'] or design_top} took "
                                   f"{item['edges']} edges, which matches no root clock "
                                   f"({', '.join(f'{n} {e}' for n, e in clocks.items())}); is it gated?")
            if clock not in (None, matches[0]):
                raise AccountError(f"{row['where']}: the instances of {row['module']} take different clocks")
            clock = matches[0]
        if clock not in FREQUENCY:
            raise AccountError(f"{row['where']}: no frequency for root clock {clock}")
        banks.append({"row": row, "instances": found, "clock": clock})
    return banks, clocks, outside


def estimate(bank, figures):
    frequency = FREQUENCY[bank["clock"]]
    saving = 0.0
    for item in bank["instances"]:
        duty = item["loads"] / item["edges"] if item["edges"] else 1.0
        clocked = item["present"] / item["edges"] if item["edges"] else 1.0
        leaves = math.ceil(item["width"] / CLUSTER)
        saved = (clocked - duty) * (item["width"] * figures["flop_pj"] + leaves * figures["leaf_pj"])
        saving += frequency * (saved - figures["gate_pj"])
    return saving


def summarize(banks, figures):
    table = []
    for bank in banks:
        row = bank["row"]
        items = bank["instances"]
        widths = sorted({item["width"] for item in items})
        edges = sum(item["edges"] for item in items)
        loads = sum(item["loads"] for item in items)
        resets = sum(item["resets"] for item in items)
        unknown = sum(item["unknown"] for item in items)
        present = sum(item["present"] for item in items)
        saving = estimate(bank, figures)
        table.append({
            "module": row["module"], "bank": row["bank"], "unit": row["unit"],
            "width": str(widths[0]) if len(widths) == 1 else f"{widths[0]} to {widths[-1]}",
            "instances": len(items), "bits": sum(item["width"] for item in items),
            "clock": bank["clock"], "signal": row["clock"], "reset": row["reset"], "load": row["load"],
            "edges": edges, "loads": loads, "resets": resets, "unknown": unknown,
            "duty": loads / edges if edges else 1.0, "reset_share": resets / edges if edges else 0.0,
            "clocked": present / edges if edges else 1.0,
            "saving_uw": saving, "pays": saving > 0, "readers": row["readers"],
            "rule": max(widths) * ((present / edges if edges else 1.0) - (loads / edges if edges else 1.0)),
            "registers": row["registers"], "paths": [item["instance"] for item in items],
        })
    return table


def coverage(table, registers_path):
    """Flops of the synthesized register list that no bank covers."""
    covered = []
    for entry in table:
        for instance in entry["paths"]:
            for name in entry["registers"]:
                covered.append(f"{instance}.{name}" if instance else name)
    covered = set(covered)
    kept = 0
    missing = {}
    for line in pathlib.Path(registers_path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 3 or fields[1] != "kept":
            continue
        kept += 1
        name = fields[0]
        while name not in covered and name.endswith("]"):
            name = name[:name.rindex("[")]
        if name in covered:
            continue
        missing[name] = missing.get(name, 0) + 1
    return kept, missing


#==============================================================================
# Output
#==============================================================================
TSV_COLUMNS = ["module", "bank", "unit", "width", "instances", "bits", "clock", "load", "edges", "loads",
               "resets", "unknown", "clocked", "duty", "reset_share", "saving_uw", "pays"]


def write_tsv(table, path):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\t".join(TSV_COLUMNS) + "\n")
        for entry in table:
            values = []
            for column in TSV_COLUMNS:
                value = entry[column]
                if column in ("clocked", "duty", "reset_share"):
                    value = f"{value:.4f}"
                elif column == "saving_uw":
                    value = f"{value:.1f}"
                elif column == "pays":
                    value = "yes" if value else "no"
                values.append(str(value))
            handle.write("\t".join(values) + "\n")


def literal(text):
    return f"``{text}``" if text else ""


def escape(text):
    return re.sub(r"([\\*`_|])", r"\\\1", text)


def rst_table(header, rows, right=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        parts = []
        for index, (cell, width) in enumerate(zip(cells, widths)):
            parts.append(str(cell).rjust(width) if index in right else str(cell).ljust(width))
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def write_rst(table, figures, run, path):
    total = sum(entry["saving_uw"] for entry in table if entry["pays"])
    paying = sum(1 for entry in table if entry["pays"])
    lines = [
        "=" * 40,
        "EQIC enable account",
        "=" * 40,
        "",
        "1 Run",
        "=====",
        "",
        f"The duties come from one RTL run of the locked testbench with {literal(' '.join(run['plusargs']))}, "
        f"on the RTL of {escape(run['rtl'])}. The bench gave {run['verdict']} after {run['cycles']} cycles, "
        f"and the probes counted {run['clocks'].get('clk', 0)} ``clk`` and {run['clocks'].get('ctl_clk', 0)} "
        "``ctl_clk`` edges. Duty is the share of the root clock edges on which the bank's enable (its "
        "load condition or its domain's reset) holds, over all its instances. An unknown enable counts as "
        f"a load, and the probes counted {run['unknown']} such edges in all.",
        "",
        "2 Cell energies",
        "===============",
        "",
        f"The energies per clock cycle, rising and falling edge together, are read from "
        f"{literal(figures['liberty'])} at a clock slew of {figures['slew_ns']:g} ns and "
        f"{figures['supply_v']:g} V. They are listed in the table below.",
        "",
    ]
    energy_rows = [
        [FLOP_CELL, "CLK pin, functional mode, data held", f"{figures['flop_pj'] * 1000:.2f}",
         f"{figures['flop_pj'] * FREQUENCY['clk']:.2f}"],
        [LEAF_CELL, f"internal, load {figures['leaf_load_pf'] * 1000:.1f} fF", f"{figures['leaf_internal_pj'] * 1000:.2f}",
         f"{figures['leaf_internal_pj'] * FREQUENCY['clk']:.2f}"],
        [LEAF_CELL, f"C V\\ :sup:`2` of {CLUSTER} flop clock pins", f"{figures['leaf_switching_pj'] * 1000:.2f}",
         f"{figures['leaf_switching_pj'] * FREQUENCY['clk']:.2f}"],
        [GATE_CELL, "CLK pin", f"{figures['gate_pj'] * 1000:.2f}", f"{figures['gate_pj'] * FREQUENCY['clk']:.2f}"],
        [GATE_CELL, "C V\\ :sup:`2` of the CLK pin, left out", f"{figures['gate_pin_pj'] * 1000:.2f}",
         f"{figures['gate_pin_pj'] * FREQUENCY['clk']:.2f}"],
        [GATE_CELL, "GCLK driving one leaf, left out", f"{figures['gate_output_pj'] * 1000:.2f}",
         f"{figures['gate_output_pj'] * FREQUENCY['clk']:.2f}"],
    ]
    lines.append(rst_table(["cell", "energy", "fJ per cycle", "uW at 137.5 MHz"], energy_rows, right=(2, 3)))
    lines += [
        "",
        f"The leaf load holds {CLUSTER} flop clock pins of {figures['flop_clock_pf'] * 1000:.2f} fF and "
        f"{figures['leaf_wire_pf'] * 1000:g} fF of wire. The estimate of a bank is "
        "F (clocked - duty) (width E\\ :sub:`flop` + leaves E\\ :sub:`leaf`) - F E\\ :sub:`gate` for each instance, "
        "where clocked is the share of root edges that reach the bank's flops in the RTL as it stands "
        "(1 for a bank on the root clock, the open share of its gate for one behind a gate of its own), "
        f"with one leaf for every {CLUSTER} flops begun, F of 137.5 MHz for ``clk`` and 68.75 MHz for ``ctl_clk``. "
        "E\\ :sub:`gate` is the CLK pin's internal energy alone. The charge of that pin and the gate's own "
        "output, which switches only while it is open, are listed but left out. A bank of fewer than "
        f"{CLUSTER} flops is given a whole leaf, which overstates its saving, so the column w(c-d) gives "
        "width times (clocked - duty) beside it.",
        "",
        "3 Banks",
        "=======",
        "",
        f"The banks, their duty and the estimated saving of a gate are listed in the table below. "
        f"A bank pays when its estimate is positive, and {paying} of {len(table)} do.",
        "",
    ]
    bank_rows = []
    for entry in table:
        bank_rows.append([entry["module"], literal(entry["bank"]), entry["unit"], entry["width"],
                          entry["instances"], entry["clock"], f"{entry['clocked']:.3f}", f"{entry['duty']:.3f}",
                          f"{entry['reset_share']:.4f}", f"{entry['saving_uw']:.1f}",
                          f"{entry['rule']:.1f}", "yes" if entry["pays"] else "no", literal(entry["load"])])
    lines.append(rst_table(["module", "bank", "unit", "width", "inst.", "clock", "clocked", "duty", "reset share",
                            "uW", "w(c-d)", "pays", "load"], bank_rows, right=(3, 4, 6, 7, 8, 9, 10)))
    lines += [
        "",
        "4 Saving by unit",
        "================",
        "",
        "The estimates of the banks that pay are summed by unit in the table below.",
        "",
    ]
    units = {}
    for entry in table:
        if entry["pays"]:
            unit = units.setdefault(entry["unit"], [0, 0, 0.0])
            unit[0] += 1
            unit[1] += entry["bits"]
            unit[2] += entry["saving_uw"]
    unit_rows = [[name, count, bits, f"{saving:.1f}"]
                 for name, (count, bits, saving) in sorted(units.items(), key=lambda item: -item[1][2])]
    unit_rows.append(["total", sum(row[1] for row in unit_rows), sum(row[2] for row in unit_rows),
                      f"{total:.1f}"])
    lines.append(rst_table(["unit", "banks", "flops", "uW"], unit_rows, right=(1, 2, 3)))
    lines += [
        "",
        f"The total of {total / 1000:.2f} mW is the aim of the release.",
        "",
    ]
    if run["coverage"]:
        lines += [
            "5 Coverage",
            "==========",
            "",
            f"The banks hold {run['covered']} flops. The synthesized register list "
            f"{literal(run['coverage'])} keeps {run['kept']} flops, of which {run['uncovered']} are in no bank.",
            "",
        ]
    else:
        lines += [
            "5 Coverage",
            "==========",
            "",
            f"The banks hold {run['covered']} flops. No synthesized register list was read, so the flops "
            "in no bank were not counted.",
            "",
        ]
    path.write_text("\n".join(lines), encoding="utf-8")


def check_rst(path):
    result = subprocess.run([sys.executable, "-m", "docutils", "--report=2", "--halt=5", str(path), os.devnull],
                            capture_output=True, text=True)
    messages = (result.stdout + result.stderr).strip()
    if result.returncode != 0 or messages:
        raise AccountError(f"{path} is not clean reStructuredText: {messages[:600]}")


#==============================================================================
# Main
#==============================================================================
def main():
    parser = argparse.ArgumentParser(description="Enable account of the register banks")
    parser.add_argument("--banks", type=pathlib.Path, default=ROOT / "power" / "banks",
                        help="folder of the bank tables")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "design.json")
    parser.add_argument("--commit", help="take the RTL and its file list from this commit")
    parser.add_argument("--simulator", required=True,
                        help="simulator command that takes a command file after -f")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--liberty", type=pathlib.Path, required=True, help="typical Liberty of the cells")
    parser.add_argument("--slew", type=float, default=0.1, help="clock slew at the pins, ns")
    parser.add_argument("--leaf-wire", type=float, default=0.0, help="wire of a leaf net, pF")
    parser.add_argument("--registers", type=pathlib.Path, help="synthesized register list")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect-reset-only", action="append", default=[], metavar="[MODULE.]BANK",
                        help="fail unless this bank loaded on its reset edges alone")
    arguments = parser.parse_args()

    folder = arguments.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("enables.tsv", "enables.rst"):
        (folder / stale).unlink(missing_ok=True)
    try:
        rows = read_tables(arguments.banks)
        print(f"{len(rows)} banks from {arguments.banks}")
        design, rtl_files = sources_at(arguments.design, arguments.commit, folder)
        modules = rtl_modules(rtl_files)
        for row in rows:
            if row["module"] not in modules:
                raise AccountError(f"{row['where']}: module {row['module']} is not in the RTL")

        figures = liberty_figures(arguments.liberty, arguments.slew, arguments.leaf_wire)
        print(f"liberty {arguments.liberty.name}, clock slew {arguments.slew:g} ns")
        print(f"  E_flop {figures['flop_pj'] * 1000:.2f} fJ ({FLOP_CELL} CLK, data held)")
        print(f"  E_leaf {figures['leaf_pj'] * 1000:.2f} fJ ({LEAF_CELL} internal "
              f"{figures['leaf_internal_pj'] * 1000:.2f} + C V^2 {figures['leaf_switching_pj'] * 1000:.2f}, "
              f"load {figures['leaf_load_pf'] * 1000:.1f} fF)")
        print(f"  E_gate {figures['gate_pj'] * 1000:.2f} fJ ({GATE_CELL} CLK), "
              f"{figures['gate_pj'] * FREQUENCY['clk']:.2f} uW at 137.5 MHz")

        timescale = design["bench"].get("timescale") or "1ns/1ps"
        clocks = [clock["port"] for clock in design["clocks"]]
        probe = folder / "enable_probe.sv"
        write_probe(rows, design["top"], clocks, probe, timescale)
        output, plusargs = run_workload(arguments, design, rtl_files, probe, folder)

        banks, clock_edges, outside = collect(output, rows, design)
        table = summarize(banks, figures)
        cycles = CYCLES_LINE.search(output)
        covered = sum(entry["bits"] for entry in table)
        run = {"plusargs": plusargs, "clocks": clock_edges, "cycles": cycles.group(1) if cycles else "unknown",
               "verdict": "BENCH PASS",
               "rtl": f"commit {arguments.commit}" if arguments.commit else "the work tree",
               "unknown": sum(entry["unknown"] for entry in table), "covered": covered,
               "coverage": None, "kept": 0, "uncovered": 0}
        if arguments.registers is not None and arguments.registers.is_file():
            kept, missing = coverage(table, arguments.registers)
            run.update(coverage=str(arguments.registers), kept=kept, uncovered=sum(missing.values()))
    except AccountError as error:
        print(f"FAIL enable account: {error}")
        return 1

    write_tsv(table, folder / "enables.tsv")
    write_rst(table, figures, run, folder / "enables.rst")
    try:
        check_rst(folder / "enables.rst")
    except AccountError as error:
        print(f"FAIL enable account: {error}")
        return 1

    print(f"root clock edges: {', '.join(f'{name} {edges}' for name, edges in clock_edges.items())}")
    if outside:
        print(f"{outside} probes outside the design were left out")
    print(f"{'module':16s} {'bank':22s} {'width':>8s} {'inst':>4s} {'clock':>7s} {'duty':>6s} "
          f"{'reset':>6s} {'uW':>8s}")
    for entry in table:
        print(f"{entry['module']:16s} {entry['bank']:22s} {entry['width']:>8s} {entry['instances']:4d} "
              f"{entry['clock']:>7s} {entry['clocked']:6.3f} {entry['duty']:6.3f} {entry['reset_share']:6.4f} {entry['saving_uw']:8.1f}")
    total = sum(entry["saving_uw"] for entry in table if entry["pays"])
    print(f"banks {len(table)}, paying {sum(entry['pays'] for entry in table)}, "
          f"estimated saving {total:.1f} uW")
    print(f"flops in banks {run['covered']}")
    if run["coverage"]:
        print(f"flops in the synthesized register list {run['kept']}, in no bank {run['uncovered']}")
        by_instance = {}
        with open(folder / "uncovered.tsv", "w") as handle:
            handle.write("register\tflops\n")
            for base, count in sorted(missing.items()):
                handle.write(f"{base}\t{count}\n")
                instance = base.rsplit(".", 1)[0] if "." in base else design["top"]
                instance = re.sub(r"(\.g_\w+(\[\d+\])?)+$", "", instance)
                by_instance[instance] = by_instance.get(instance, 0) + count
        for instance, count in sorted(by_instance.items()):
            print(f"  in no bank: {instance} {count}")
        print(f"  each register in {folder / 'uncovered.tsv'}")
    else:
        print("flops in no bank: not counted, no synthesized register list")
    print(f"account {folder / 'enables.tsv'} and {folder / 'enables.rst'}")

    faults = []
    for name in arguments.expect_reset_only:
        entry = next((item for item in table if name in (item["bank"], f"{item['module']}.{item['bank']}")), None)
        if entry is None:
            faults.append(f"{name} is not in the account")
        elif entry["loads"] != entry["resets"] or entry["resets"] == 0 or entry["loads"] >= entry["edges"]:
            faults.append(f"{name} loaded on {entry['loads']} of {entry['edges']} edges, "
                          f"its reset edges are {entry['resets']}")
        else:
            print(f"{name}: duty {entry['duty']:.4f} equals its reset share "
                  f"({entry['resets']} of {entry['edges']} edges)")
    for fault in faults:
        print(f"FAIL enable account: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
