#!/usr/bin/env python3
"""Cluster timing model against flat timing"""

import argparse
import re
import sys

GROUPS = ("dec", "sch", "wb")


def say(text):
    print(f"model_compare: {text}", flush=True)


def read_netlist_ports(path, module):
    """Return {port bit: direction} of one module of a netlist."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|endmodule|[A-Za-z_]\w*\s+[\\A-Za-z_])", line):
                break
    if not ports:
        raise SystemExit(f"model_compare: no ports of {module} found in {path}")
    return ports


def liberty_groups(text):
    """Yield (kind, name, body) for every group of a Liberty cell body, nested ones flattened."""
    for match in re.finditer(r'\b(pin|bus|type)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        yield match.group(1), match.group(2), text[match.end():position - 1]


def read_liberty(path):
    """Return (cell name, {bit: direction}, {bit: set of (timing type, related pin)}, {bus: (direction, high, low)})."""
    with open(path) as liberty:
        text = liberty.read()
    cells = re.findall(r'\bcell\s*\(\s*"?([^")]+)"?\s*\)', text)
    if len(cells) != 1:
        raise SystemExit(f"model_compare: {path} holds {len(cells)} cells, not one")
    types = {}
    buses = {}
    pins = {}
    arcs = {}
    for kind, name, body in liberty_groups(text):
        if kind == "type":
            high = re.search(r"bit_from\s*:\s*(\d+)", body)
            low = re.search(r"bit_to\s*:\s*(\d+)", body)
            if high and low:
                types[name] = (int(high.group(1)), int(low.group(1)))
            continue
        # Take only the group's own attributes, up to its first nested group
        head = re.split(r"\b(?:pin|timing)\s*\(", body, maxsplit=1)[0]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", head)
        if kind == "bus":
            bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", head)
            buses[name] = (direction.group(1) if direction else None, bus_type.group(1) if bus_type else None)
            continue
        pins[name] = direction.group(1) if direction else None
        found = set()
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            block = body[timing.end():timing.end() + 400]
            kind_match = re.search(r"timing_type\s*:\s*\"?(\w+)", block)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            if kind_match:
                found.add((kind_match.group(1), related.group(1) if related else ""))
        arcs[name] = found
    bus_ranges = {}
    for name, (direction, bus_type) in buses.items():
        if bus_type not in types:
            raise SystemExit(f"model_compare: bus {name} in {path} has no type")
        bus_ranges[name] = (direction, *types[bus_type])
    return cells[0], pins, arcs, bus_ranges


def read_lef_pins(path, macro):
    """Return {pin: direction} of the signal pins of one macro of a LEF file."""
    pins = {}
    inside = False
    name = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                inside = fields[1] == macro
            elif inside and fields[0] == "PIN":
                name = fields[1]
                pins[name] = None
            elif inside and name and fields[0] == "DIRECTION":
                pins[name] = fields[1].lower()
            elif inside and name and fields[0] == "USE" and fields[1] in ("POWER", "GROUND"):
                del pins[name]
                name = None
            elif inside and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                name = None
    return pins


def group_of(port):
    prefix = port.split("_", 1)[0]
    return prefix if prefix in GROUPS else None


def check_ports(args):
    """Every port of the netlist in the model, with the arcs that the port groups need."""
    ports = read_netlist_ports(args.netlist, args.module)
    cell, pins, arcs, _ = read_liberty(args.liberty)
    problems = []
    if cell != args.module:
        problems.append(f"cell is {cell}, not {args.module}")
    for port, direction in sorted(ports.items()):
        if port not in pins:
            problems.append(f"{port} is missing")
            continue
        if pins[port] != direction:
            problems.append(f"{port} is {pins[port]}, not {direction}")
        needed = set()
        if group_of(port) and direction == "input":
            needed = {("setup_rising", args.clock), ("hold_rising", args.clock)}
        elif group_of(port) and direction == "output":
            needed = {("rising_edge", args.clock)}
        for arc in sorted(needed - arcs[port]):
            problems.append(f"{port} has no {arc[0]} arc from {arc[1]}")
    for pin in sorted(set(pins) - set(ports)):
        problems.append(f"{pin} is in the model but not in the netlist")
    if args.lef:
        lef_pins = read_lef_pins(args.lef, args.module)
        for port, direction in sorted(ports.items()):
            if port not in lef_pins:
                problems.append(f"{port} is missing in {args.lef}")
            elif lef_pins[port] != direction:
                problems.append(f"{port} is {lef_pins[port]} in {args.lef}, not {direction}")
        for pin in sorted(set(lef_pins) - set(ports)):
            problems.append(f"{pin} is in {args.lef} but not in the netlist")
        say(f"{args.lef}: {len(lef_pins)} signal pins")
    checked = sum(1 for port in ports if group_of(port))
    say(f"{args.liberty}: {len(pins)} pins for {len(ports)} ports, {checked} in the dec, sch and wb groups")
    for problem in problems[:20]:
        say(f"{args.liberty}: {problem}")
    if problems:
        say(f"{args.liberty}: {len(problems)} problems")
        print("MODEL PORTS FAIL", flush=True)
        return 1
    print("MODEL PORTS PASS", flush=True)
    return 0


def write_wrapper(args):
    """A netlist with one instance of the model whose pins go to ports of the same names."""
    cell, pins, _, buses = read_liberty(args.liberty)
    declarations = []
    connections = []
    for name, (direction, high, low) in sorted(buses.items()):
        declarations.append(f"  {direction} [{high}:{low}] {name};")
        connections.append(f"    .{name}({name})")
    for name, direction in sorted(pins.items()):
        if "[" in name:
            continue
        declarations.append(f"  {direction} {name};")
        connections.append(f"    .{name}({name})")
    names = [line.split()[-1].rstrip(";") for line in declarations]
    with open(args.output, "w") as wrapper:
        wrapper.write(f"module {args.module} ({', '.join(names)});\n")
        wrapper.write("\n".join(declarations) + "\n\n")
        wrapper.write(f"  {cell} u_cluster (\n")
        wrapper.write(",\n".join(connections) + "\n  );\n")
        wrapper.write("endmodule\n")
    say(f"wrote {args.output} with {len(names)} ports around one {cell}")
    return 0


def read_slacks(path):
    """Return {port: (setup slack, hold slack)} from a session's table, None for an unconstrained check."""
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3:
                raise SystemExit(f"model_compare: {path}:{number}: cannot parse '{line.strip()}'")
            values = []
            for field in fields[1:]:
                try:
                    value = float(field)
                except ValueError:
                    raise SystemExit(f"model_compare: {path}:{number}: cannot parse '{line.strip()}'")
                values.append(None if abs(value) >= 1e9 else value)
            slacks[fields[0]] = tuple(values)
    return slacks


def compare(args):
    """Setup and hold slack of every port of the three groups, model against flat."""
    ports = read_netlist_ports(args.netlist, args.module)
    wanted = sorted((port for port in ports if group_of(port)), key=lambda port: (group_of(port), port))
    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    problems = []
    rows = []
    for port in wanted:
        for name, table in (("flat", flat), ("model", model)):
            if port not in table:
                problems.append(f"{port} is missing in the {name} session")
            elif None in table[port]:
                checks = [check for check, value in zip(("setup", "hold"), table[port]) if value is None]
                problems.append(f"{port} has no {' or '.join(checks)} check in the {name} session")
        if port in flat and port in model and None not in flat[port] and None not in model[port]:
            setup = model[port][0] - flat[port][0]
            hold = model[port][1] - flat[port][1]
            rows.append((group_of(port), port, flat[port], model[port], setup, hold))

    # Largest difference by group
    lines = [f"# model minus flat slack in ps at {args.corner}, tolerance {args.tolerance:g} ps",
             f"# {'group':<6} {'ports':>6} {'worst setup diff':>17} {'port':<14} {'worst hold diff':>16} port"]
    overall = (0.0, "", "")
    for group in GROUPS:
        members = [row for row in rows if row[0] == group]
        expected = sum(1 for port in wanted if group_of(port) == group)
        if not members:
            problems.append(f"no port of the {group} group was compared")
            continue
        setup_row = max(members, key=lambda row: abs(row[4]))
        hold_row = max(members, key=lambda row: abs(row[5]))
        lines.append(f"  {group:<6} {expected:>6} {setup_row[4]:>17.2f} {setup_row[1]:<14} {hold_row[5]:>16.2f} "
                     f"{hold_row[1]}")
        for check, row, value in (("setup", setup_row, setup_row[4]), ("hold", hold_row, hold_row[5])):
            say(f"{group}: largest {check} difference {value:+.2f} ps at {row[1]}")
            if abs(value) > abs(overall[0]):
                overall = (value, row[1], check)
    say(f"overall: largest difference {overall[0]:+.2f} ps, {overall[2]} at {overall[1]}")
    over = [row for row in rows if abs(row[4]) > args.tolerance or abs(row[5]) > args.tolerance]
    over.sort(key=lambda row: -max(abs(row[4]), abs(row[5])))
    lines.append(f"  overall largest difference {overall[0]:.2f} ps ({overall[2]} at {overall[1]})")
    lines.append(f"  {len(rows)} of {len(wanted)} ports compared, {len(over)} beyond the tolerance")
    for group, port, _, _, setup, hold in over[:10]:
        problems.append(f"{port} differs by {setup:+.2f} ps in setup and {hold:+.2f} ps in hold")
    if len(over) > 10:
        problems.append(f"{len(over) - 10} more ports differ by more than {args.tolerance:g} ps")

    # Show what the written constraints changed in the flat session
    if args.reference:
        reference = read_slacks(args.reference)
        lines.append("")
        lines.append("# flat slack on the written constraints minus flat slack on the mode's own, in ps")
        for group in GROUPS:
            shifts = []
            for port in wanted:
                if group_of(port) != group or port not in reference or port not in flat:
                    continue
                for index, check in enumerate(("setup", "hold")):
                    if flat[port][index] is not None and reference[port][index] is not None:
                        shifts.append((flat[port][index] - reference[port][index], port, check))
            if shifts:
                shift = max(shifts, key=lambda item: abs(item[0]))
                lines.append(f"  {group:<6} largest change {shift[0]:.2f} ps ({shift[2]} at {shift[1]})")
                say(f"{group}: the written constraints change flat slack by at most {shift[0]:+.2f} ps "
                    f"({shift[2]} at {shift[1]})")

    # Every port
    lines.append("")
    lines.append(f"# {'group':<6} {'port':<14} {'flat setup':>11} {'model setup':>12} {'flat hold':>10} "
                 f"{'model hold':>11} {'setup diff':>11} {'hold diff':>10}")
    for group, port, flat_slack, model_slack, setup, hold in rows:
        lines.append(f"  {group:<6} {port:<14} {flat_slack[0]:>11.2f} {model_slack[0]:>12.2f} {flat_slack[1]:>10.2f} "
                     f"{model_slack[1]:>11.2f} {setup:>11.2f} {hold:>10.2f}")
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    say(f"{len(rows)} of {len(wanted)} ports compared, table in {args.summary}")
    for problem in problems[:20]:
        say(problem)
    if problems:
        say(f"{len(problems)} problems")
        print("MODEL COMPARE FAIL", flush=True)
        return 1
    print("MODEL COMPARE PASS", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    ports = commands.add_parser("ports", help="check the model's pins and arcs against the netlist")
    ports.add_argument("--liberty", required=True)
    ports.add_argument("--lef")
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--module", default="fex_cluster")
    ports.add_argument("--clock", default="clk")
    ports.set_defaults(run=check_ports)

    wrapper = commands.add_parser("wrapper", help="write a netlist around one instance of the model")
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--module", default="fex_cluster_model")
    wrapper.add_argument("--output", required=True)
    wrapper.set_defaults(run=write_wrapper)

    slack = commands.add_parser("compare", help="compare the port slack of both sessions")
    slack.add_argument("--netlist", required=True)
    slack.add_argument("--module", default="fex_cluster")
    slack.add_argument("--reference", help="flat slack on the mode's own constraints, shown beside the check")
    slack.add_argument("--flat", required=True)
    slack.add_argument("--model", required=True)
    slack.add_argument("--tolerance", type=float, required=True)
    slack.add_argument("--corner", default="SS")
    slack.add_argument("--summary", required=True)
    slack.set_defaults(run=compare)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
