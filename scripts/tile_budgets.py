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
# Inputs that are held in every mode, and those that may start no hold check flat. In test
# mode the reset comes straight from its pin, whose hold the top does not time.
HELD_INPUTS = ("scan_en",)
UNTIMED_FLAT = {"rst_n": ("shift", "capture")}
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


# Port groups of the tile's sign-off configuration, scan outputs apart
def port_groups(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    groups = []
    for entry in config.get("timing", {}).get("port", []):
        names = entry.get("name")
        names = [names] if isinstance(names, str) else names
        modes = entry.get("modes", list(MODES))
        if names == ["*"]:
            continue
        for key, kind in (("input_ns", "input"), ("output_ns", "output")):
            if key not in entry or (kind == "output" and all(is_scan(name) for name in names)):
                continue
            label = ", ".join(names)
            if len(modes) < len(MODES):
                label += f" ({', '.join(modes)})"
            groups.append({"names": names, "kind": kind, "modes": modes, "label": label})
    if not groups:
        raise BudgetError(f"{path}: no port groups")
    return groups


# The port group of a port in a mode, or the first that names it in any mode
def group_of(port, groups, kind, mode=None):
    bus = re.sub(r"\[\d+\]$", "", port)
    found = [group for group in groups if group["kind"] == kind and (mode is None or mode in group["modes"])
             and any(fnmatch.fnmatchcase(bus, name) or fnmatch.fnmatchcase(port, name) for name in group["names"])]
    if mode is not None and len(found) > 1:
        raise BudgetError(f"{port} is in {len(found)} port groups in {mode}")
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


# Fields of each kind of line in the sessions' tables, with the numbers among them. A size of
# None takes two fields or more.
LINE_KINDS = {
    "tile": {"reference": (4, [3]), "signoff_reference": (4, [3]), "minimum": (3, [2]),
             "endpoint": (6, [5]), "output": (2, []), "constant": (3, []), "untimed": (None, [])},
    "flat": {"slack": (7, [6]), "constant": (4, []), "untimed": (None, [])},
    "top": {"load": (7, [4, 5, 6])},
}


def read_lines(path, part):
    rows = collections.defaultdict(list)
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            kind = fields[0]
            if part == "flat" and kind.startswith("uncoupled_"):
                kind = kind[len("uncoupled_"):]
            if kind not in LINE_KINDS[part]:
                raise BudgetError(f"{where}: cannot parse the line '{line.strip()[:100]}'")
            size, numbers = LINE_KINDS[part][kind]
            if (size is None and len(fields) < 2) or (size is not None and len(fields) != size):
                raise BudgetError(f"{where}: cannot parse the line '{line.strip()[:100]}'")
            for index in numbers:
                fields[index] = number(fields[index], where)
            rows[fields[0]].append(fields)
    if not rows:
        raise BudgetError(f"{path}: empty table")
    return rows


def read_tile(path, groups, mode):
    rows = read_lines(path, "tile")
    references = {(fields[1], fields[2]): fields[3] for fields in rows["reference"]}
    if len(references) != 1:
        raise BudgetError(f"{path}: the inputs count from {len(references)} reference registers, not one")
    (clock, reference), reference_ps = next(iter(references.items()))
    minimum = {fields[1]: fields[2] for fields in rows["minimum"]}
    endpoints = collections.defaultdict(dict)
    for _, port, endpoint, role, _, slack in rows["endpoint"]:
        if port not in minimum:
            raise BudgetError(f"{path}: hold checks behind {port}, which has no minimum input delay")
        endpoints[port][endpoint] = (slack, role)
    constant = {fields[1]: fields[2] for fields in rows["constant"]}
    for port in constant:
        if port not in HELD_INPUTS:
            raise BudgetError(f"{path}: input {port} is held at {constant[port]} in {mode}")
    for fields in rows["untimed"]:
        raise BudgetError(f"{path}: input {fields[1]} starts no hold check in the tile alone")
    outputs = [fields[1] for fields in rows["output"]]
    for port in endpoints:
        if group_of(port, groups, "input", mode) is None:
            raise BudgetError(f"{path}: input {port} is in no port group of the configuration in {mode}")
    for port in outputs:
        if not is_scan(port) and group_of(port, groups, "output", mode) is None:
            raise BudgetError(f"{path}: output {port} is in no port group of the configuration in {mode}")
    if not endpoints:
        raise BudgetError(f"{path}: no input starts a hold check")
    signoff = [(fields[2], fields[3]) for fields in rows["signoff_reference"]]
    return {"clock": clock, "reference": reference, "reference_ps": reference_ps, "minimum": minimum,
            "endpoints": endpoints, "constant": constant, "outputs": outputs,
            "signoff": signoff}


# Each tile input bit as the minimum input delay at which the tile alone reads the flat hold slack
def read_flat(path, tile, prefix):
    rows = read_lines(path, "flat")
    checks = collections.defaultdict(dict)
    for _, lane, port, endpoint, role, clock, slack in rows[prefix + "slack"]:
        if not endpoint.startswith(lane + "/"):
            raise BudgetError(f"{path}: {lane}/{port} reaches {endpoint}, outside its tile")
        endpoint = endpoint[len(lane) + 1:]
        if endpoint not in tile["endpoints"].get(port, {}):
            raise BudgetError(f"{path}: flat hold check at {lane}/{endpoint} behind {port}, which the tile alone "
                              f"does not time")
        checks[(lane, port)][endpoint] = (slack, clock)
    figures = {}
    missed = 0
    for (lane, port), ends in checks.items():
        budget = tile["minimum"][port]
        own = tile["endpoints"][port]
        missed += len(set(own) - set(ends))
        # Move the tile's budget by the gap between the flat slack and its own at each endpoint, so that
        # the clock's spread and common-path credit count as flat timing counts them
        values = [(slack - own[endpoint][0] + budget, endpoint, clock, slack)
                  for endpoint, (slack, clock) in ends.items()]
        least = min(values)
        first = min(values, key=lambda value: value[3])
        figures[(lane, port)] = {"value": least[0], "endpoint": least[1], "clock": least[2],
                                 "first": first[0], "endpoints": len(values)}
    untimed = {}
    for fields in rows[prefix + "untimed"] + rows[prefix + "constant"]:
        lane, port = fields[1], fields[2]
        untimed[(lane, port)] = fields[0].replace(prefix, "", 1) + " " + " ".join(fields[3:])
        if not fields[0].endswith("untimed") or not fields[3:] or any("/" in start for start in fields[3:]):
            raise BudgetError(f"{path}: no hold check behind {lane}/{port} ({untimed[(lane, port)]})")
    return {"figures": figures, "untimed": untimed, "missed": missed}


# Loads on the tile's outputs from the top's own session, with the tile as a block
def read_top(path):
    rows = read_lines(path, "top")
    loads = {}
    for _, lane, port, net, pin_cap, wire_cap, count in rows["load"]:
        loads[(lane, port)] = {"net": net, "pin": pin_cap, "wire": wire_cap, "total": pin_cap + wire_cap,
                               "count": int(count)}
    if len({lane for lane, _ in loads}) != 8:
        raise BudgetError(f"{path}: loads in {len({lane for lane, _ in loads})} tiles, not 8")
    return {"loads": loads}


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
    parser.add_argument("--lane-sdc-dir", default="constraints",
                        help="the tile's mode files, fex_lane.MODE.sdc, whose minimum input delays are checked")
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
            for path in (os.path.join(args.sdc_dir, f"fex_cluster.{mode}.sdc"),
                         os.path.join(args.lane_sdc_dir, f"fex_lane.{mode}.sdc")):
                if not os.path.isfile(path):
                    raise BudgetError(f"missing file {path}")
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

        # Time each mode in the tile alone at its own budgets, then flat
        tiles, flats, uncoupled = {}, {}, {}
        for mode in modes:
            table = run_session(args, "tile", mode, "FF", f"{out}/tile.{mode}.tsv",
                                {"LANE_DB": args.lane_db, "LANE_SPEF": args.lane_spef, "LIBERTY_FILES": settings["LIBS_FF"],
                                 "LANE_SDC_DIR": os.path.abspath(args.lane_sdc_dir),
                                 "SIGNOFF_REFERENCE": signoff_reference.get(mode, "")})
            tiles[mode] = read_tile(table, groups, mode)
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

        # Read the loads on the tile's outputs with the tile as a block, at both corners
        loads = {}
        for corner, libraries, lane_lib in (("FF", settings["LIBS_FF"], args.lane_lib_ff),
                                            ("SS", settings["LIBS_SS"], args.lane_lib_ss)):
            table = run_session(args, "top", modes[0], corner, f"{out}/top.{modes[0]}.{corner}.tsv",
                                {"TOP_DB": args.top_db, "TOP_SPEF": args.top_spef, "SDC_DIR": args.sdc_dir,
                                 "LIBERTY_FILES": libraries, "LANE_LIB": lane_lib,
                                 "PORTS_FILE": f"{out}/tile.{modes[0]}.tsv"})
            loads[corner] = read_top(table)["loads"]

        # Check that every timed bit was read in every tile, or comes straight from a pin of the top
        lanes = sorted({lane for lane, _ in loads["FF"]})
        left_out = collections.defaultdict(set)
        for mode in modes:
            for port in tiles[mode]["endpoints"]:
                for lane in lanes:
                    key = (lane, port)
                    for name, source in (("extracted", flats[mode]), ("coupling removed", uncoupled[mode])):
                        if key not in source["figures"] and key not in source["untimed"]:
                            raise BudgetError(f"{mode} {name}: no figure for {lane}/{port}")
                    if (key in flats[mode]["figures"]) != (key in uncoupled[mode]["figures"]):
                        raise BudgetError(f"{mode}: {lane}/{port} is timed with the coupling and not without, "
                                          f"or the other way")
                    if key in flats[mode]["untimed"]:
                        left_out[(mode, port)].add(lane)
        for (mode, port), missing in left_out.items():
            if mode not in UNTIMED_FLAT.get(port, ()):
                raise BudgetError(f"{mode}: no hold check flat behind {', '.join(sorted(missing))} {port}")
            if len(missing) != len(lanes):
                raise BudgetError(f"{mode}: {port} has no hold check in {', '.join(sorted(missing))} alone")
        faster = sum(1 for mode in modes for key, entry in uncoupled[mode]["figures"].items()
                     if entry["value"] < flats[mode]["figures"][key]["value"] - 0.1)
        if not faster:
            raise BudgetError("removing the top's coupling changed no hold slack")

        # Compare every bit with its budget, and gather each group's least figures
        def round_down(value):
            return args.step_ps * math.floor((value - args.margin_ps) / args.step_ps)

        inputs = [group for group in groups if group["kind"] == "input"]
        table_rows = []
        proposals = {}
        under = []
        for group in inputs:
            overall = None
            for mode in modes:
                if mode not in group["modes"]:
                    continue
                tile = tiles[mode]
                ports = [port for port in tile["endpoints"] if group_of(port, groups, "input", mode) is group]
                keys = [(lane, port) for lane in lanes for port in ports if (lane, port) in flats[mode]["figures"]]
                skipped = sorted({port for port in ports if (mode, port) in left_out})
                if not keys:
                    if skipped:
                        table_rows.append({"group": group["label"], "mode": mode, "skipped": skipped})
                        continue
                    raise BudgetError(f"{mode}: no hold check behind any bit of {group['label']}")
                figures = uncoupled[mode]["figures"]
                for key in keys:
                    budget = tile["minimum"][key[1]]
                    if figures[key]["value"] - args.margin_ps < budget:
                        under.append((figures[key]["value"] - args.margin_ps - budget, mode, key, budget))
                least = min(keys, key=lambda key: figures[key]["value"])
                extracted = min(keys, key=lambda key: flats[mode]["figures"][key]["value"])
                budgets = sorted({tile["minimum"][port] for port in ports})
                table_rows.append({
                    "group": group["label"], "mode": mode, "bits": len(keys), "skipped": skipped,
                    "extracted": flats[mode]["figures"][extracted]["value"], "quiet": figures[least]["value"],
                    "first": min(figures[key]["first"] for key in keys),
                    "budget": "/".join(f"{value:g}" for value in budgets),
                    "left": min(figures[key]["value"] - args.margin_ps - tile["minimum"][key[1]] for key in keys),
                    "at": f"{least[0]}/{least[1]}", "endpoint": figures[least]["endpoint"],
                    "clock": figures[least]["clock"]})
                overall = figures[least]["value"] if overall is None else min(overall, figures[least]["value"])
            if overall is not None:
                proposals[group["label"]] = round_down(overall)

        # Gather the least figure of each bus, for budgets finer than the groups
        buses = collections.OrderedDict()
        for mode in modes:
            for (lane, port), entry in uncoupled[mode]["figures"].items():
                bus = re.sub(r"\[\d+\]$", "", port)
                if bus not in buses or entry["value"] < buses[bus][0]:
                    buses[bus] = (entry["value"], f"{mode} {lane}/{port}")
        bus_proposals = {bus: round_down(value) for bus, (value, _) in buses.items()}

        # Gather the loads on the output groups
        load_rows = []
        first = loads["FF"]
        totals = spef_totals(args.top_spef, {entry["net"] for entry in first.values()})
        for key, entry in first.items():
            if abs(totals[entry["net"]] - entry["wire"]) > CAP_TOLERANCE_FF:
                raise BudgetError(f"{key[0]}/{key[1]}: the timer reads {entry['wire']:.4f} fF of wire on "
                                  f"{entry['net']}, the SPEF {totals[entry['net']]:.4f} fF")
        outputs = [group for group in groups if group["kind"] == "output"]
        output_groups = outputs + [{"label": "scan_out (for reference)", "names": ["scan_out*"], "kind": "scan"}]
        for group in output_groups:
            def member(port):
                if group["kind"] == "scan":
                    return fnmatch.fnmatchcase(port, "scan_out*")
                return group_of(port, groups, "output", modes[0]) is group

            keys = [key for key in first if member(key[1])]
            expected = 8 * len([port for port in tiles[modes[0]]["outputs"] if member(port)])
            if not keys or len(keys) != expected:
                raise BudgetError(f"loads on {len(keys)} pins of {group['label']}, not {expected}")
            for corner in ("FF", "SS"):
                if any(key not in loads[corner] for key in keys):
                    raise BudgetError(f"{corner}: a load of {group['label']} is missing")
                totals_ff = [loads[corner][key]["total"] for key in keys]
                wires = [loads[corner][key]["wire"] for key in keys]
                ordered = sorted(totals_ff)
                top_key = max(keys, key=lambda key: loads[corner][key]["total"])
                load_rows.append({"group": group["label"], "corner": corner, "bits": len(keys),
                                  "total": spread(totals_ff), "wire": spread(wires),
                                  "p95": ordered[min(len(ordered) - 1, int(0.95 * len(ordered)))],
                                  "max_at": "/".join(top_key), "max_count": loads[corner][top_key]["count"]})

        # Write the tables and the summary
        with open(f"{out}/bits.tsv", "w") as stream:
            stream.write("mode\tlane\tport\tgroup\tbudget_ps\textracted_ps\tcoupling_removed_ps\tendpoint\t"
                         "endpoints\tlaunch_clock\n")
            for mode in modes:
                for (lane, port), entry in sorted(uncoupled[mode]["figures"].items()):
                    stream.write(f"{mode}\t{lane}\t{port}\t{group_of(port, groups, 'input', mode)['label']}\t"
                                 f"{tiles[mode]['minimum'][port]:g}\t{flats[mode]['figures'][(lane, port)]['value']:.2f}\t"
                                 f"{entry['value']:.2f}\t{entry['endpoint']}\t{entry['endpoints']}\t{entry['clock']}\n")
        with open(f"{out}/loads.tsv", "w") as stream:
            stream.write("lane\tport\tnet\tloads\tpin_ff_fF\twire_fF\ttotal_ff_fF\ttotal_ss_fF\n")
            for key, entry in sorted(first.items()):
                stream.write(f"{key[0]}\t{key[1]}\t{entry['net']}\t{entry['count']}\t{entry['pin']:.3f}\t"
                             f"{entry['wire']:.3f}\t{entry['total']:.3f}\t{loads['SS'][key]['total']:.3f}\n")

        lines = []
        for mode in modes:
            tile = tiles[mode]
            text = (f"{mode}: the tile's budgets count from {tile['reference']} at {tile['reference_ps']:.1f} ps "
                    f"early on {tile['clock']}")
            if tile["signoff"]:
                pin, early = tile["signoff"][0]
                text += f", sign-off's from {pin} at {early:.1f} ps in the same session"
            lines.append(text)
            held = ", ".join(f"{port} at {value}" for port, value in sorted(tile["constant"].items()))
            if held:
                lines.append(f"{mode}: held constant, so not checked: {held}")
            if flats[mode]["missed"]:
                lines.append(f"{mode}: {flats[mode]['missed']} of the tile's own hold checks behind an input are "
                             f"not reached flat")
        lines.append("")
        lines.append("Each tile input bit at FF as the minimum input delay at which the tile alone reads the flat hold "
                     "slack at the same endpoint, least over its endpoints, 8 tiles and every bit (ps): as extracted, "
                     "and with the top's coupling removed; the latter at the endpoint of least flat slack alone; the "
                     "tile's own budget; and what is left of the coupling-removed figure less "
                     f"{args.margin_ps:g} ps over the budget")
        lines.append(f"  {'group':<54} {'mode':<8} {'bits':>5} {'extracted':>9} {'no coupl.':>9} {'1st end':>8} "
                     f"{'budget':>7} {'left':>6}  least at")
        for row in table_rows:
            if "bits" in row:
                lines.append(f"  {row['group']:<54} {row['mode']:<8} {row['bits']:>5} {row['extracted']:>9.1f} "
                             f"{row['quiet']:>9.1f} {row['first']:>8.1f} {row['budget']:>7} {row['left']:>6.1f}  "
                             f"{row['at']} to "
                             f"{row['endpoint']} (from {row['clock']})")
            if row["skipped"]:
                lines.append(f"  {row['group']:<54} {row['mode']:<8} no hold check flat, from a pin of the top alone: "
                             f"{', '.join(row['skipped'])}")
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
                     f"{len(first)} nets")
        lines.append("")
        lines.append(f"Least figure of each bus over every mode, tile and bit, with the coupling removed, and a budget "
                     f"from it as for the groups")
        for bus, (value, where) in buses.items():
            lines.append(f"  {bus:<16} {value:>7.1f} ps  budget {bus_proposals[bus]:>4.0f} ps  at {where}")
        lines.append("")
        lines.append(f"Proposed minimum input delays: least with the coupling removed, less {args.margin_ps:g} ps, "
                     f"down to a multiple of {args.step_ps:g} ps")
        for group in inputs:
            if group["label"] not in proposals:
                continue
            now = {tiles[mode]["minimum"][port] for mode in modes if mode in group["modes"]
                   for port in tiles[mode]["minimum"] if group_of(port, groups, "input", mode) is group}
            lines.append(f"  {group['label']:<54} {proposals[group['label']]:>5.0f} ps, now "
                         f"{' or '.join(f'{value:g}' for value in sorted(now))} ps")
        if args.hold_trace:
            def by_group(port):
                return proposals.get(group_of(port, groups, "input")["label"], 0.0)

            def by_bus(port):
                return bus_proposals.get(re.sub(r"\[\d+\]$", "", port), 0.0)

            for name, proposal_of in (("group", by_group), ("bus", by_bus)):
                count, area, estimate = padding_estimate(args.hold_trace, groups, proposal_of,
                                                         args.repair_margin_ps, settings["LIBS_FF"])
                lines.append("")
                lines.append(f"Hold buffers ({count}, {area:.2f} um2) whose worst path starts at a group's port; those "
                             f"whose path keeps less than {args.repair_margin_ps:g} ps of slack without its buffers; "
                             f"and those of them that keep it at the budgets by {name}")
                for label, (paths, needed, freed, freed_area) in estimate.items():
                    lines.append(f"  {label:<54} {paths:>4} on port paths, {needed:>4} needed, {freed:>4} freed "
                                 f"({freed_area:.2f} um2)")
                freed = sum(entry[2] for entry in estimate.values())
                freed_area = sum(entry[3] for entry in estimate.values())
                lines.append(f"  in all {freed} of {count} buffers freed, {freed_area:.2f} of {area:.2f} um2")
        with open(f"{out}/summary.txt", "w") as stream:
            stream.write("\n".join(lines) + "\n")
        for line in lines:
            print(line)
        say(f"tables in {out}/bits.tsv and {out}/loads.tsv, summary in {out}/summary.txt")

        # Fail where a budget is kinder than the top gives with its coupling removed, less the margin
        for gap, mode, (lane, port), budget in sorted(under)[:10]:
            value = uncoupled[mode]["figures"][(lane, port)]["value"]
            say(f"{mode} {lane}/{port}: {value:.1f} ps with the coupling removed, less {args.margin_ps:g} ps, is "
                f"{-gap:.1f} ps under the tile's budget of {budget:g} ps")
        if under:
            ports = collections.defaultdict(set)
            for _, mode, (_, port), _ in under:
                ports[mode].add(port)
            for mode, names in ports.items():
                names = sorted(names, key=lambda name: [int(part) if part.isdigit() else part
                                                        for part in re.split(r"(\d+)", name)])
                more = f" and {len(names) - 12} more" if len(names) > 12 else ""
                say(f"{mode}: budgets too kind at {', '.join(names[:12])}{more}")
            raise BudgetError(f"{len(under)} input bits have a minimum input delay kinder than the top gives, "
                              f"less {args.margin_ps:g} ps")
    except (BudgetError, OSError) as error:
        say(str(error))
        print("TILE BUDGETS FAIL")
        return 1
    print(f"TILE BUDGETS PASS in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
