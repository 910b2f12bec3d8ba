#!/usr/bin/env python3
# Tile port budgets from the routed top

import argparse
import collections
import fnmatch
import gzip
import math
import os
import re
import statistics
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift", "capture")
MAX_THREADS = 4
SCAN_PORTS = ("scan_in*", "scan_out*", "scan_en")
# Net capacitance from the timer and from the SPEF's own total, in fF
CAP_TOLERANCE_FF = 0.01


class BudgetError(Exception):
    pass


def say(text):
    print(f"tile_budgets: {text}", flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BudgetError(f"{where}: cannot read the number '{text}'")
    if not math.isfinite(value) or abs(value) > 1e9:
        raise BudgetError(f"{where}: '{text}' is no figure")
    return value


# Variables of the make include, for those that the environment lacks
def make_variables(names):
    wanted = {name: os.environ[name] for name in names if os.environ.get(name)}
    if len(wanted) == len(names):
        return wanted
    text = subprocess.run(["make", "-s", "-pn"], cwd=ROOT, capture_output=True, text=True).stdout
    for name in names:
        if name in wanted:
            continue
        found = re.search(rf"^{name} :=(.*)$", text, re.M)
        if not found or not found.group(1).strip():
            raise BudgetError(f"no {name} in the environment or in make's variables")
        wanted[name] = found.group(1).strip()
    return wanted


# Port groups of the tile's sign-off configuration, scan ports apart
def port_groups(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    groups = []
    for entry in config.get("timing", {}).get("port", []):
        names = entry.get("name")
        names = [names] if isinstance(names, str) else names
        if names == ["*"] or all(any(fnmatch.fnmatchcase(name, scan) for scan in SCAN_PORTS) for name in names):
            continue
        for key, kind in (("input_ns", "input"), ("output_ns", "output")):
            if key in entry:
                groups.append({"names": names, "kind": kind, "budget_ns": entry[key], "label": ", ".join(names)})
    if not groups:
        raise BudgetError(f"{path}: no port groups")
    return groups


def group_of(port, groups, kind):
    bus = re.sub(r"\[\d+\]$", "", port)
    found = [group for group in groups if group["kind"] == kind
             and any(fnmatch.fnmatchcase(bus, name) or fnmatch.fnmatchcase(port, name) for name in group["names"])]
    if len(found) > 1:
        raise BudgetError(f"{port} is in {len(found)} port groups")
    return found[0] if found else None


def is_scan(port):
    bus = re.sub(r"\[\d+\]$", "", port)
    return any(fnmatch.fnmatchcase(bus, name) for name in SCAN_PORTS)


# Run one part in a timer session of its own
def run_session(args, part, mode, corner, table, extra):
    os.makedirs(os.path.dirname(table), exist_ok=True)
    for stale in (table, table + ".tmp"):
        if os.path.exists(stale):
            os.remove(stale)
    log = os.path.splitext(table)[0] + ".log"
    env = dict(os.environ, PART=part, MODE=mode, CORNER=corner, OUT_TSV=table, **extra)
    say(f"{part} {mode} {corner} started, log in {log}")
    start = time.time()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen([args.timer, "-threads", str(args.threads), "-exit", "scripts/tile_budgets.tcl"],
                                       cwd=ROOT, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise BudgetError(f"cannot start the timer '{args.timer}': {error}")
        for line in process.stdout:
            stream.write(line)
            if line.startswith("tile_budgets:"):
                print("  " + line, end="", flush=True)
        status = process.wait()
    text = open(log).read()
    if status != 0 or not re.search(r"^tile_budgets: .*PASS$", text, re.M) or not os.path.isfile(table):
        errors = re.findall(r"^(?:\[ERROR.*|Error: .*)$", text, re.M)
        cause = f": {errors[0][:160]}" if errors else ""
        raise BudgetError(f"{part} {mode} {corner} session failed (exit {status}), see {log}{cause}")
    say(f"{part} {mode} {corner} done in {time.time() - start:.0f} s")
    return table


# Fields of each kind of line in the sessions' tables, with the numbers among them
LINE_KINDS = {
    "clock": (5, [2, 3, 4]),
    "reference": (4, [3]),
    "signoff_reference": (4, [3]),
    "clock_load": (5, [4]),
    "input": (6, [2, 3, 5]),
    "output": (2, []),
    "flat_reference": (5, [4]),
    "flat_clock_load": (5, [4]),
    "arrival": (8, [7]),
    "clock_pin": (5, [4]),
    "load": (7, [4, 5, 6]),
}


def read_lines(path, part):
    rows = collections.defaultdict(list)
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            kind = fields[0]
            key = kind
            if part == "flat" and kind.startswith("uncoupled_"):
                key = kind[len("uncoupled_"):]
            if part == "flat" and key in ("reference", "clock_load"):
                key = "flat_" + key
            if kind in ("constant", "unclocked"):
                if len(fields) < 5:
                    raise BudgetError(f"{where}: cannot parse the line '{line.strip()[:100]}'")
                rows[kind].append(fields)
                continue
            if key not in LINE_KINDS:
                raise BudgetError(f"{where}: cannot parse the line '{line.strip()[:100]}'")
            size, numbers = LINE_KINDS[key]
            if len(fields) != size:
                raise BudgetError(f"{where}: cannot parse the line '{line.strip()[:100]}'")
            for index in numbers:
                fields[index] = number(fields[index], where)
            rows[kind].append(fields)
    if not rows:
        raise BudgetError(f"{path}: empty table")
    return rows


def read_clocks(rows, path):
    clocks = {}
    for _, name, period, rise, fall in rows["clock"]:
        clocks[name] = {"period": period, "rise": rise, "fall": fall}
    if not clocks:
        raise BudgetError(f"{path}: no clocks")
    return clocks


# The capture edge that hold is checked against, for a launch from another edge
def hold_edge(clocks, launch, edge, capture):
    if launch not in clocks or capture not in clocks:
        raise BudgetError(f"clock {launch} or {capture} is not defined")
    period = clocks[capture]["period"]
    if abs(clocks[launch]["period"] - period) > 1e-6:
        raise BudgetError(f"{launch} reaches a tile input of {capture}, whose period differs, so no hold edge is read")
    launched = clocks[launch][edge]
    captured = clocks[capture]["rise"]
    return captured + period * math.floor((launched - captured) / period + 1e-9)


def read_tile(path, groups):
    rows = read_lines(path, "tile")
    clocks = read_clocks(rows, path)
    references = {fields[1]: (fields[2], fields[3]) for fields in rows["reference"]}
    if len(references) != 1:
        raise BudgetError(f"{path}: the inputs count from {len(references)} clocks, not one")
    clock, (reference, reference_ps) = next(iter(references.items()))
    clock_loads = [fields[4] for fields in rows["clock_load"] if fields[1] == clock]
    if not clock_loads:
        raise BudgetError(f"{path}: no clock arrival at the loads of the clock port")
    inputs = collections.defaultdict(dict)
    minimum = {}
    for _, port, delay, port_ps, load, load_ps in rows["input"]:
        inputs[port][load] = load_ps
        minimum[port] = delay
    for fields in rows["constant"] + rows["unclocked"]:
        port = fields[2]
        if not is_scan(port):
            raise BudgetError(f"{path}: input {port} has no minimum input delay ({fields[0]})")
    outputs = [fields[1] for fields in rows["output"]]
    for port in list(inputs) + outputs:
        kind = "input" if port in inputs else "output"
        if not is_scan(port) and group_of(port, groups, kind) is None:
            raise BudgetError(f"{path}: {kind} {port} is in no port group of the configuration")
    signoff = [(fields[2], fields[3]) for fields in rows["signoff_reference"]]
    return {"clocks": clocks, "clock": clock, "reference": reference, "reference_ps": reference_ps,
            "clock_load_ps": min(clock_loads), "inputs": inputs, "minimum": minimum, "outputs": outputs,
            "signoff": signoff}


# Each tile input bit as a minimum input delay that sign-off would count
def read_flat(path, tile, prefix):
    rows = read_lines(path, "flat")
    clocks = read_clocks(rows, path)
    lanes = {}
    for fields in rows[prefix + "reference"]:
        _, lane, pin, clock, early = fields
        lanes.setdefault(lane, {}).setdefault(pin, []).append((clock, early))
    if len(lanes) != 8:
        raise BudgetError(f"{path}: references in {len(lanes)} tiles, not 8")
    reference = {}
    signoff_shift = {}
    for lane, pins in lanes.items():
        arrivals = pins.get(tile["reference"], [])
        if len(arrivals) != 1:
            raise BudgetError(f"{path}: {len(arrivals)} clocks reach {lane}/{tile['reference']}, not one")
        reference[lane] = arrivals[0]
        for pin, _ in tile["signoff"]:
            if len(pins.get(pin, [])) != 1:
                raise BudgetError(f"{path}: no single clock at {lane}/{pin}")
            signoff_shift[lane] = pins[pin][0][1] - arrivals[0][1]
    clock_load = {fields[1]: fields[4] for fields in rows[prefix + "clock_load"]}
    figures = {}
    for _, lane, port, load, clock, edge, transition, arrival in rows[prefix + "arrival"]:
        if lane not in reference:
            raise BudgetError(f"{path}: arrival in {lane}, which has no reference")
        if load not in tile["inputs"].get(port, {}):
            raise BudgetError(f"{path}: {lane}/{load} is no load of {port} in the tile's own table")
        capture, early = reference[lane]
        start = hold_edge(clocks, clock, edge, capture)
        value = arrival - early - (start - clocks[capture]["rise"]) - tile["inputs"][port][load]
        key = (lane, port)
        if key not in figures or value < figures[key][0]:
            figures[key] = (value, clock)
    unclocked = {}
    for fields in rows["unclocked"] + rows["constant"]:
        lane, port = fields[1], fields[2]
        starts = fields[4:]
        if fields[0] == "constant" or not starts or any("/" in start for start in starts):
            raise BudgetError(f"{path}: {lane}/{fields[3]} has no clocked arrival ({fields[0]} {' '.join(starts)})")
        unclocked[(lane, port)] = starts
    return {"figures": figures, "unclocked": unclocked, "reference": reference, "clock_load": clock_load,
            "signoff_shift": signoff_shift}


# The same from the top's own session, with the tile as a block
def read_top(path, tile):
    rows = read_lines(path, "top")
    clocks = read_clocks(rows, path)
    clock_pin = {}
    for _, lane, _, clock, early in rows["clock_pin"]:
        if lane in clock_pin:
            raise BudgetError(f"{path}: more than one clock at {lane}/clk")
        clock_pin[lane] = (clock, early)
    if len(clock_pin) != 8:
        raise BudgetError(f"{path}: clock pins of {len(clock_pin)} tiles, not 8")
    inside = tile["reference_ps"] - tile["clock_load_ps"]
    figures = {}
    for _, lane, port, _, clock, edge, transition, arrival in rows["arrival"]:
        capture, early = clock_pin[lane]
        start = hold_edge(clocks, clock, edge, capture)
        offset = min(tile["inputs"][port].values())
        value = arrival - early - inside - (start - clocks[capture]["rise"]) - offset
        key = (lane, port)
        if key not in figures or value < figures[key]:
            figures[key] = value
    loads = {}
    for _, lane, port, net, pin_cap, wire_cap, count in rows["load"]:
        loads[(lane, port)] = {"net": net, "pin": pin_cap, "wire": wire_cap, "total": pin_cap + wire_cap,
                               "count": int(count)}
    return {"figures": figures, "loads": loads, "clock_pin": clock_pin}


# Total capacitance of the named nets, from the SPEF's own net headers
def spef_totals(path, nets):
    units = {"FF": 1.0, "PF": 1000.0, "NF": 1.0e6}
    scale = None
    names = {}
    totals = {}
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        in_map = False
        for count, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in units:
                    raise BudgetError(f"{path}:{count}: cannot parse the line '{line.strip()}'")
                scale = number(words[1], f"{path}:{count}") * units[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    raise BudgetError(f"{path}:{count}: cannot parse the line '{line.strip()}'")
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in nets:
                    if scale is None:
                        raise BudgetError(f"{path}: no *C_UNIT line before the nets")
                    totals[name] = number(words[2], f"{path}:{count}") * scale
            elif in_map and re.match(r"\*[A-Z]", line):
                in_map = False
            elif in_map and line.strip():
                words = line.split()
                if len(words) != 2 or not re.fullmatch(r"\*\d+", words[0]):
                    raise BudgetError(f"{path}:{count}: cannot parse the line '{line.strip()[:100]}'")
                names[words[0]] = words[1]
    missing = sorted(set(nets) - set(totals))
    if missing:
        raise BudgetError(f"{path}: no parasitics for {len(missing)} tile output nets, such as {missing[0]}")
    return totals


def cell_areas(libraries, cells):
    areas = {}
    for path in libraries.split():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            current = None
            for line in stream:
                found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    current = found.group(1) if found.group(1) in cells else None
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if current and found and current not in areas:
                    areas[current] = float(found.group(1))
    missing = sorted(set(cells) - set(areas))
    if missing:
        raise BudgetError(f"no area in the Liberty files for {', '.join(missing)}")
    return areas


def spread(values):
    ordered = sorted(values)
    return ordered[0], statistics.median(ordered), ordered[-1]


# Hold buffers whose worst path starts at a port and would meet the repair's margin with the new budget
def padding_estimate(path, groups, proposal_of, margin, libraries):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        needed = ["buffer", "cell", "start", "start_type"] + [f"slack_without_{mode}_ps" for mode in MODES]
        if any(column not in header for column in needed):
            raise BudgetError(f"{path}: no columns {', '.join(needed)}")
        rows = []
        for count, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BudgetError(f"{path}:{count}: cannot parse the line '{line.strip()[:100]}'")
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise BudgetError(f"{path}: no hold buffers")
    areas = cell_areas(libraries, {row["cell"] for row in rows})
    result = collections.OrderedDict((group["label"], [0, 0, 0, 0.0]) for group in groups if group["kind"] == "input")
    for row in rows:
        if row["start_type"] != "port":
            continue
        group = group_of(row["start"], groups, "input")
        if group is None:
            continue
        slacks = [number(row[f"slack_without_{mode}_ps"], path) for mode in MODES
                  if row[f"slack_without_{mode}_ps"] not in ("", "untimed")]
        if not slacks:
            continue
        entry = result[group["label"]]
        entry[0] += 1
        if min(slacks) < margin:
            entry[1] += 1
            if min(slacks) + proposal_of(row["start"]) >= margin:
                entry[2] += 1
                entry[3] += areas[row["cell"]]
    total_area = sum(areas[row["cell"]] for row in rows)
    return len(rows), total_area, result


def main():
    parser = argparse.ArgumentParser(description="Minimum input delays and output loads of the tile, from the routed top")
    parser.add_argument("--top-netlist", default=os.environ.get("TOP_NETLIST", "build/fex_cluster/final.v"))
    parser.add_argument("--top-spef", default=os.environ.get("TOP_SPEF", "build/fex_cluster/final.spef"))
    parser.add_argument("--top-db", default=os.environ.get("TOP_DB", "build/fex_cluster/final.odb"))
    parser.add_argument("--lane-netlist", default=os.environ.get("LANE_NETLIST", "build/fex_lane/final.v"))
    parser.add_argument("--lane-spef", default=os.environ.get("LANE_SPEF", "build/fex_lane/final.spef"))
    parser.add_argument("--lane-db", default=os.environ.get("LANE_DB", "build/fex_lane/final.odb"))
    parser.add_argument("--lane-lib-ff", default=os.environ.get("LANE_LIB_FF", "build/fex_lane/fex_lane.ff.lib"))
    parser.add_argument("--lane-lib-ss", default=os.environ.get("LANE_LIB_SS", "build/fex_lane/fex_lane.ss.lib"))
    parser.add_argument("--sdc-dir", default=os.environ.get("SDC_DIR", "build/flat_timing/budgets"),
                        help="the top's constraints with their reference registers, as flat timing writes them")
    parser.add_argument("--signoff-dir", help="the tile's sign-off run, to compare its reference register")
    parser.add_argument("--hold-trace", help="hold_buffers.tsv of the tile's hold trace, for the padding estimate")
    parser.add_argument("--margin-ps", type=float, default=5.0)
    parser.add_argument("--step-ps", type=float, default=5.0)
    parser.add_argument("--repair-margin-ps", type=float, default=8.0)
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timer", default=os.environ.get("TIMER", "openroad"))
    parser.add_argument("--out", default="build/tile_budgets")
    args = parser.parse_args()
    started = time.time()
    os.chdir(ROOT)

    try:
        modes = args.modes.split()
        if not modes or any(mode not in MODES for mode in modes):
            raise BudgetError(f"modes must be among {', '.join(MODES)}")
        if not 1 <= args.threads <= MAX_THREADS:
            raise BudgetError(f"threads must be 1 to {MAX_THREADS}")
        for path in (args.top_netlist, args.top_spef, args.top_db, args.lane_netlist, args.lane_spef, args.lane_db,
                     args.lane_lib_ff, args.lane_lib_ss):
            if not os.path.isfile(path):
                raise BudgetError(f"missing file {path}")
        for mode in modes:
            if not os.path.isfile(os.path.join(args.sdc_dir, f"fex_cluster.{mode}.sdc")):
                raise BudgetError(f"missing file {args.sdc_dir}/fex_cluster.{mode}.sdc")
        groups = port_groups("signoff/fex_lane.toml")
        settings = make_variables(["LIBS_FF", "LIBS_SS", "TECH_LEF", "CELL_LEFS"])
        lefs = settings["TECH_LEF"] + " " + settings["CELL_LEFS"]
        out = args.out
        os.makedirs(out, exist_ok=True)

        # Take sign-off's reference register from its own constraints
        signoff_reference = {}
        if args.signoff_dir:
            for mode in modes:
                sdc = os.path.join(args.signoff_dir, "timing", mode, "FF", "effective.sdc")
                if not os.path.isfile(sdc):
                    raise BudgetError(f"missing file {sdc}")
                found = re.search(r"^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] -min .*-reference_pin "
                                  r"\[get_pins \{([^}]+)\}\]", open(sdc).read(), re.M)
                if not found:
                    raise BudgetError(f"{sdc}: no minimum input delay with a reference register")
                signoff_reference[mode] = f"{found.group(1)} {{{found.group(2)}}}"

        # Measure each mode in the tile alone, flat, and in the top with the tile as a block
        tiles, flats, uncoupled, tops = {}, {}, {}, {}
        for mode in modes:
            table = run_session(args, "tile", mode, "FF", f"{out}/tile.{mode}.tsv",
                                {"LANE_DB": args.lane_db, "LANE_SPEF": args.lane_spef, "LIBERTY_FILES": settings["LIBS_FF"],
                                 "SIGNOFF_REFERENCE": signoff_reference.get(mode, "")})
            tiles[mode] = read_tile(table, groups)
            if args.signoff_dir and not tiles[mode]["signoff"]:
                raise BudgetError(f"{table}: no arrival at sign-off's reference register")
        for mode in modes:
            table = run_session(args, "flat", mode, "FF", f"{out}/flat.{mode}.tsv",
                                {"TOP_NETLIST": args.top_netlist, "TOP_SPEF": args.top_spef,
                                 "LANE_NETLIST": args.lane_netlist, "LANE_SPEF": args.lane_spef, "SDC_DIR": args.sdc_dir,
                                 "REPORT_DIR": f"{out}/flat.{mode}", "LIBERTY_FILES": settings["LIBS_FF"],
                                 "LEF_FILES": lefs, "PORTS_FILE": f"{out}/tile.{mode}.tsv", "UNCOUPLED": "1"})
            flats[mode] = read_flat(table, tiles[mode], "")
            uncoupled[mode] = read_flat(table, tiles[mode], "uncoupled_")
        for mode in modes:
            table = run_session(args, "top", mode, "FF", f"{out}/top.{mode}.tsv",
                                {"TOP_DB": args.top_db, "TOP_SPEF": args.top_spef, "SDC_DIR": args.sdc_dir,
                                 "LIBERTY_FILES": settings["LIBS_FF"], "LANE_LIB": args.lane_lib_ff,
                                 "PORTS_FILE": f"{out}/tile.{mode}.tsv"})
            tops[mode] = read_top(table, tiles[mode])
        table = run_session(args, "top", modes[0], "SS", f"{out}/top.{modes[0]}.SS.tsv",
                            {"TOP_DB": args.top_db, "TOP_SPEF": args.top_spef, "SDC_DIR": args.sdc_dir,
                             "LIBERTY_FILES": settings["LIBS_SS"], "LANE_LIB": args.lane_lib_ss,
                             "PORTS_FILE": f"{out}/tile.{modes[0]}.tsv"})
        slow_loads = read_top(table, tiles[modes[0]])["loads"]

        # Check that every bit of every group was read in every tile
        lanes = sorted(next(iter(flats.values()))["reference"])
        for mode in modes:
            for port in tiles[mode]["inputs"]:
                if is_scan(port):
                    continue
                for lane in lanes:
                    key = (lane, port)
                    for name, source in (("flat", flats[mode]), ("coupling removed", uncoupled[mode])):
                        if key not in source["figures"] and key not in source["unclocked"]:
                            raise BudgetError(f"{mode} {name}: no figure for {lane}/{port}")
                    if (key in flats[mode]["figures"]) != (key in tops[mode]["figures"]):
                        raise BudgetError(f"{mode}: {lane}/{port} is clocked in one session and not in the other")
        faster = sum(1 for mode in modes for key, value in uncoupled[mode]["figures"].items()
                     if value[0] < flats[mode]["figures"][key][0] - 0.1)
        if not faster:
            raise BudgetError("removing the top's coupling changed no arrival")

        # Gather each input group's figures
        def round_down(value):
            return max(0.0, args.step_ps * math.floor((value - args.margin_ps) / args.step_ps))

        lines = []
        table_rows = []
        proposals = {}
        inputs = [group for group in groups if group["kind"] == "input"]
        worst_gap = (0.0, None)
        for group in inputs:
            label = group["label"]
            overall = None
            for mode in modes:
                ports = [port for port in tiles[mode]["inputs"] if group_of(port, groups, "input") is group]
                keys = [(lane, port) for lane in lanes for port in ports]
                clocked = [key for key in keys if key in flats[mode]["figures"]]
                if not clocked:
                    raise BudgetError(f"{mode}: no clocked arrival at any bit of {label}")
                flat_key = min(clocked, key=lambda key: flats[mode]["figures"][key][0])
                quiet_key = min(clocked, key=lambda key: uncoupled[mode]["figures"][key][0])
                top_key = min(clocked, key=lambda key: tops[mode]["figures"][key])
                for key in clocked:
                    gap = tops[mode]["figures"][key] - flats[mode]["figures"][key][0]
                    if abs(gap) > abs(worst_gap[0]):
                        worst_gap = (gap, (mode,) + key)
                quiet = uncoupled[mode]["figures"][quiet_key][0]
                skipped = sorted({key[1] for key in keys if key in flats[mode]["unclocked"]})
                row = {"group": label, "mode": mode, "bits": len(keys), "unclocked": skipped,
                       "flat": flats[mode]["figures"][flat_key][0], "flat_at": "/".join(flat_key),
                       "median": statistics.median(flats[mode]["figures"][key][0] for key in clocked),
                       "quiet": quiet, "quiet_at": "/".join(quiet_key),
                       "top": tops[mode]["figures"][top_key], "top_at": "/".join(top_key),
                       "launch": flats[mode]["figures"][flat_key][1]}
                table_rows.append(row)
                overall = quiet if overall is None else min(overall, quiet)
            proposals[label] = round_down(overall)

        # Gather the least figure of each bus, for budgets finer than the groups
        buses = collections.OrderedDict()
        for mode in modes:
            for (lane, port), (value, _) in uncoupled[mode]["figures"].items():
                bus = re.sub(r"\[\d+\]$", "", port)
                if bus not in buses or value < buses[bus][0]:
                    buses[bus] = (value, f"{mode} {lane}/{port}")
        bus_proposals = {bus: round_down(value) for bus, (value, _) in buses.items()}

        # Fail where the tile's own minimum delay is kinder than the top gives even with its coupling
        kinder = []
        for mode in modes:
            for (lane, port), (value, _) in uncoupled[mode]["figures"].items():
                if not is_scan(port) and tiles[mode]["minimum"][port] > value:
                    kinder.append((value - tiles[mode]["minimum"][port], mode, lane, port))
        for gap, mode, lane, port in sorted(kinder)[:5]:
            say(f"{mode} {lane}/{port}: the tile's minimum input delay of {tiles[mode]['minimum'][port]:g} ps is "
                f"{-gap:.1f} ps kinder than the top gives with its coupling removed")
        if kinder:
            raise BudgetError(f"{len(kinder)} input bits have a minimum input delay kinder than the top gives")

        # Gather the loads on the output groups
        load_rows = []
        first = tops[modes[0]]
        totals = spef_totals(args.top_spef, {entry["net"] for entry in first["loads"].values()})
        for key, entry in first["loads"].items():
            if abs(totals[entry["net"]] - entry["wire"]) > CAP_TOLERANCE_FF:
                raise BudgetError(f"{key[0]}/{key[1]}: the timer reads {entry['wire']:.4f} fF of wire on "
                                  f"{entry['net']}, the SPEF {totals[entry['net']]:.4f} fF")
        outputs = [group for group in groups if group["kind"] == "output"]
        output_groups = outputs + [{"label": "scan_out (for reference)", "names": ["scan_out*"], "kind": "scan"}]
        for group in output_groups:
            keys = [key for key in first["loads"]
                    if (group["kind"] == "scan" and is_scan(key[1])) or
                    (group["kind"] == "output" and group_of(key[1], groups, "output") is group)]
            expected = 8 * len([port for port in tiles[modes[0]]["outputs"]
                                if (group["kind"] == "scan" and is_scan(port)) or
                                (group["kind"] == "output" and group_of(port, groups, "output") is group)])
            if not keys or len(keys) != expected:
                raise BudgetError(f"loads on {len(keys)} pins of {group['label']}, not {expected}")
            for corner, loads in (("FF", first["loads"]), ("SS", slow_loads)):
                if any(key not in loads for key in keys):
                    raise BudgetError(f"{corner}: a load of {group['label']} is missing")
                totals_ff = [loads[key]["total"] for key in keys]
                wires = [loads[key]["wire"] for key in keys]
                ordered = sorted(totals_ff)
                top_key = max(keys, key=lambda key: loads[key]["total"])
                load_rows.append({"group": group["label"], "corner": corner, "bits": len(keys),
                                  "total": spread(totals_ff), "wire": spread(wires),
                                  "p95": ordered[min(len(ordered) - 1, int(0.95 * len(ordered)))],
                                  "max_at": "/".join(top_key), "max_count": loads[top_key]["count"]})

        # Write the tables and the summary
        with open(f"{out}/bits.tsv", "w") as stream:
            stream.write("mode\tlane\tport\tgroup\tflat_ps\tcoupling_removed_ps\ttop_session_ps\tlaunch_clock\n")
            for mode in modes:
                for (lane, port), (value, clock) in sorted(flats[mode]["figures"].items()):
                    group = group_of(port, groups, "input")
                    stream.write(f"{mode}\t{lane}\t{port}\t{group['label'] if group else 'scan'}\t{value:.2f}\t"
                                 f"{uncoupled[mode]['figures'][(lane, port)][0]:.2f}\t"
                                 f"{tops[mode]['figures'][(lane, port)]:.2f}\t{clock}\n")
        with open(f"{out}/loads.tsv", "w") as stream:
            stream.write("lane\tport\tnet\tloads\tpin_ff_fF\twire_fF\ttotal_ff_fF\ttotal_ss_fF\n")
            for key, entry in sorted(first["loads"].items()):
                stream.write(f"{key[0]}\t{key[1]}\t{entry['net']}\t{entry['count']}\t{entry['pin']:.3f}\t"
                             f"{entry['wire']:.3f}\t{entry['total']:.3f}\t{slow_loads[key]['total']:.3f}\n")

        for mode in modes:
            tile = tiles[mode]
            text = (f"{mode}: the tile's inputs count from {tile['reference']} at {tile['reference_ps']:.1f} ps early "
                    f"on {tile['clock']}")
            if tile["signoff"]:
                pin, early = tile["signoff"][0]
                shifts = flats[mode]["signoff_shift"].values()
                text += (f"; sign-off's {pin} arrives at {early:.1f} ps in the same session and "
                         f"{min(shifts):+.1f} to {max(shifts):+.1f} ps from it in the flat design")
            lines.append(text)
            clocks = read_clocks(read_lines(f"{out}/flat.{mode}.tsv", "flat"), f"{out}/flat.{mode}.tsv")
            early = [arrival - clocks[clock]["rise"] for clock, arrival in flats[mode]["reference"].values()]
            lines.append(f"{mode}: flat, the reference arrives {min(early):.1f} to {max(early):.1f} ps after its "
                         f"clock's edge over the 8 tiles")
            pins = tops[mode]["clock_pin"]
            wire = [flats[mode]["clock_load"][lane] - pins[lane][1] for lane in lanes]
            inside = [flats[mode]["reference"][lane][1] - flats[mode]["clock_load"][lane] for lane in lanes]
            model = tile["reference_ps"] - tile["clock_load_ps"]
            lines.append(f"{mode}: the tile's clock pin to its first clock buffer takes {min(wire):.1f} to "
                         f"{max(wire):.1f} ps, and that buffer to the reference {min(inside) - model:+.1f} to "
                         f"{max(inside) - model:+.1f} ps more flat than in the tile's own session")
        lines.append("")
        lines.append("Minimum arrival at the tile's input pins at FF, as a minimum input delay from the tile's reference "
                     "(ps): flat, least over 8 tiles and every bit, and its median; the same with the top's coupling "
                     "removed; and the top's own session with the tile as a block")
        lines.append(f"  {'group':<66} {'mode':<8} {'bits':>5} {'flat min':>9} {'median':>7} {'no coupl.':>9} "
                     f"{'top sess.':>9}  least at")
        for row in table_rows:
            lines.append(f"  {row['group']:<66} {row['mode']:<8} {row['bits']:>5} {row['flat']:>9.1f} "
                         f"{row['median']:>7.1f} {row['quiet']:>9.1f} {row['top']:>9.1f}  {row['flat_at']} "
                         f"(from {row['launch']})")
            if row["unclocked"]:
                lines.append(f"  {'':<66} {'':<8} no clocked arrival, left out: {', '.join(row['unclocked'])}")
        gap, where = worst_gap
        lines.append(f"  top session minus flat, largest over every bit: {gap:+.2f} ps at {' '.join(where)}")
        lines.append("")
        lines.append("Loads on the tile's output pins (fF): the top's wire from its SPEF and the pins' capacitance")
        lines.append(f"  {'group':<50} {'corner':<6} {'bits':>5} {'min':>6} {'median':>7} {'95%':>6} {'max':>6}  "
                     f"{'wire min/med/max':>18}  largest at")
        for row in load_rows:
            low, middle, high = row["total"]
            wire = "/".join(f"{value:.1f}" for value in row["wire"])
            lines.append(f"  {row['group']:<50} {row['corner']:<6} {row['bits']:>5} {low:>6.1f} {middle:>7.1f} "
                         f"{row['p95']:>6.1f} {high:>6.1f}  {wire:>18}  {row['max_at']} ({row['max_count']} loads)")
        lines.append(f"  wire capacitance agrees with the SPEF's net totals within {CAP_TOLERANCE_FF} fF on "
                     f"{len(first['loads'])} nets")
        lines.append("")
        lines.append(f"Least figure of each bus over every mode, tile and bit, with the coupling removed, and a budget "
                     f"from it as for the groups")
        for bus, (value, where) in buses.items():
            lines.append(f"  {bus:<16} {value:>7.1f} ps  budget {bus_proposals[bus]:>4.0f} ps  at {where}")
        lines.append("")
        lines.append(f"Proposed minimum input delays: least with the coupling removed, less {args.margin_ps:g} ps, "
                     f"down to a multiple of {args.step_ps:g} ps")
        for group in inputs:
            now = {tiles[mode]["minimum"][port] for mode in modes for port in tiles[mode]["minimum"]
                   if group_of(port, groups, "input") is group}
            lines.append(f"  {group['label']:<66} {proposals[group['label']]:>5.0f} ps, now "
                         f"{' or '.join(f'{value:g}' for value in sorted(now))} ps")
        if args.hold_trace:
            def by_group(port):
                return proposals[group_of(port, groups, "input")["label"]]

            def by_bus(port):
                return bus_proposals[re.sub(r"\[\d+\]$", "", port)]

            for name, proposal_of in (("group", by_group), ("bus", by_bus)):
                count, area, estimate = padding_estimate(args.hold_trace, groups, proposal_of,
                                                         args.repair_margin_ps, settings["LIBS_FF"])
                lines.append("")
                lines.append(f"Hold buffers ({count}, {area:.2f} um2) whose worst path starts at a group's port; those "
                             f"whose path keeps less than {args.repair_margin_ps:g} ps of slack without its buffers; "
                             f"and those of them that keep it at the budgets by {name}")
                for label, (paths, needed, freed, freed_area) in estimate.items():
                    lines.append(f"  {label:<66} {paths:>4} on port paths, {needed:>4} needed, {freed:>4} freed "
                                 f"({freed_area:.2f} um2)")
                freed = sum(entry[2] for entry in estimate.values())
                freed_area = sum(entry[3] for entry in estimate.values())
                lines.append(f"  in all {freed} of {count} buffers freed, {freed_area:.2f} of {area:.2f} um2")
        with open(f"{out}/summary.txt", "w") as stream:
            stream.write("\n".join(lines) + "\n")
        for line in lines:
            print(line)
        say(f"tables in {out}/bits.tsv and {out}/loads.tsv, summary in {out}/summary.txt")
    except (BudgetError, OSError) as error:
        say(str(error))
        print("TILE BUDGETS FAIL")
        return 1
    print(f"TILE BUDGETS PASS in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
