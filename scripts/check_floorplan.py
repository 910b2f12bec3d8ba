#!/usr/bin/env python3
# Floorplan and scan targets of a placed level

import argparse
import fnmatch
import glob
import os
import re
import sys

failures = []


def check(condition, message):
    status = "pass" if condition else "FAIL"
    print(f"  {status}: {message}")
    if not condition:
        failures.append(message)


# Read the settings file of a level
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip().strip("{}")
    return settings


# Read pin directions and sizes of every cell and macro
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "outputs": set(), "inputs": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                if words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[1] == "INPUT":
                    masters[name]["inputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# Read the parts of a DEF that the checks need
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "dbu": 1000}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers
            elif re.match(r"^(COMPONENTS|PINS|NETS) ", stripped):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text = statement.strip()
        statement = ""
        if not text.startswith("-"):
            continue
        words = text.split()
        if section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            location = None
            if placed:
                location = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
            design["components"][words[1]] = (words[2], location)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\w+)", text)
            net = re.search(r"\+ NET (\S+)", text)
            design["pins"][words[1]] = {
                "layer": layer.group(1) if layer else None,
                "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                "use": use.group(1) if use else "SIGNAL",
                "net": net.group(1) if net else words[1],
            }
        elif section == "NETS":
            connections = re.findall(r"\( (\S+) (\S+) \)", text)
            design["nets"][words[1]] = connections
    return design


# Map each instance input pin and port to the driver of its net
def build_drivers(design, masters):
    drivers = {}
    for net, connections in design["nets"].items():
        driver = None
        for instance, pin in connections:
            if instance == "PIN":
                if pin.startswith("scan_in") or design["pins"].get(pin, {}).get("use") == "SIGNAL":
                    port = design["pins"].get(pin)
                    if port is not None and pin.startswith("scan_in"):
                        driver = ("PIN", pin)
                continue
            master = masters.get(design["components"].get(instance, ("", None))[0])
            if master and pin in master["outputs"]:
                driver = (instance, pin)
        for instance, pin in connections:
            drivers[(instance, pin)] = driver
    return drivers


def is_scan_flop(master_name):
    return master_name.startswith("SDF")


# Walk a chain back from a scan output port to its scan input port
def trace_chain(design, masters, drivers, out_port, block_chains):
    flops = []
    blocks = []
    driver = drivers.get(("PIN", out_port))
    steps = 0
    while driver is not None and steps < 200000:
        steps += 1
        instance, pin = driver
        if instance == "PIN":
            return pin, flops, blocks
        master_name = design["components"][instance][0]
        master = masters[master_name]
        if is_scan_flop(master_name):
            flops.append(instance)
            driver = drivers.get((instance, "SI"))
        elif master_name in block_chains:
            index = re.search(r"\[(\d+)\]", pin)
            chain = int(index.group(1)) if index else 0
            blocks.append((instance, chain))
            driver = drivers.get((instance, f"scan_in[{chain}]"))
        elif len(master["inputs"]) == 1:
            driver = drivers.get((instance, next(iter(master["inputs"]))))
        else:
            return None, flops, blocks
    return None, flops, blocks


def side_of(location, die, margin):
    x, y = location
    x0, y0, x1, y1 = die
    sides = []
    if abs(x - x0) <= margin:
        sides.append("west")
    if abs(x - x1) <= margin:
        sides.append("east")
    if abs(y - y0) <= margin:
        sides.append("south")
    if abs(y - y1) <= margin:
        sides.append("north")
    return sides


def layer_number(name):
    match = re.match(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 0


def placed_utilization(design, masters):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    core = (x1 - x0) * (y1 - y0) / dbu / dbu
    cells = 0.0
    blocks = 0.0
    for master_name, location in design["components"].values():
        width, height = masters[master_name]["size"]
        if master_name.startswith("fex_"):
            blocks += width * height
        else:
            cells += width * height
    return core, cells, blocks


def check_lane(args, design, masters, settings):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    margin = float(settings.get("core_margin", "0")) * dbu
    width = (x1 - x0 - 2 * margin) / dbu
    height = (y1 - y0 - 2 * margin) / dbu
    print(f"tile: core {width:.3f} x {height:.3f} um")
    check(1.0 <= height / width <= 1.2, f"core aspect {height / width:.3f} within 1.0 to 1.2")
    die_area = (x1 - x0) * (y1 - y0) / dbu / dbu
    check(7130 <= die_area <= 7140, f"die {die_area:.1f} um2, the outline fixed at RTL freeze (7,130 to 7,140 um2)")
    core, cells, _ = placed_utilization(design, masters)
    core_only = width * height
    utilization = cells / core_only
    check(0.54 <= utilization <= 0.70, f"placed utilization {100 * utilization:.1f}% within 54% to 70%")
    check(settings["routing_layers"].split("-")[-1] == "M6", "signal routing up to M6")

    # Pins on the spine edge
    edge = "north" if settings["pin_edge"] == "top" else "south"
    off_edge = []
    top_layer = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check(pin["layer"] == "M6", f"supply pin {name} on M6")
            continue
        top_layer = max(top_layer, layer_number(pin["layer"]))
        if pin["location"] is None or edge not in side_of(pin["location"], design["die"], 0.5 * dbu):
            off_edge.append(name)
    check(not off_edge, f"every signal pin on the {edge} edge ({len(off_edge)} off it{': ' + off_edge[0] if off_edge else ''})")
    check(top_layer <= 6, f"signal pins on M{top_layer} or below")
    clock = design["pins"].get("clk")
    centre = (x0 + x1) / 2
    check(clock is not None and clock["location"] is not None and abs(clock["location"][0] - centre) <= 2 * dbu,
          "clock pin at the middle of the pin edge")

    # Chains
    drivers = build_drivers(design, masters)
    flop_count = sum(1 for master, _ in design["components"].values() if is_scan_flop(master))
    plain = sum(1 for master, _ in design["components"].values() if master.startswith("DFF"))
    check(plain == 0, f"every flop is a scan flop ({plain} plain)")
    lengths = []
    seen = set()
    for index in range(4):
        start, flops, _ = trace_chain(design, masters, drivers, f"scan_out[{index}]", {})
        check(start == f"scan_in[{index}]", f"chain {index} runs from scan_in[{index}] to scan_out[{index}] ({len(flops)} flops)")
        lengths.append(len(flops))
        seen.update(flops)
    check(len(seen) == flop_count, f"chains hold all {flop_count} flops once ({len(seen)} seen)")
    check(max(lengths) - min(lengths) <= 1, f"tile chains equal in length ({min(lengths)} to {max(lengths)})")
    return lengths


def check_cluster(args, design, masters, settings, tile_lengths):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    print(f"top: die {(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um")
    check(settings["routing_layers"].split("-")[-1] == "M7", "signal routing up to M7")

    # Tiles in two rows of four, pin edges facing the spine
    tiles = {name: value for name, value in design["components"].items() if value[0] == "fex_lane"}
    check(len(tiles) == 8, f"eight tiles placed ({len(tiles)})")
    width, height = masters["fex_lane"]["size"]
    rows = sorted({location[1] for _, location in tiles.values()})
    check(len(rows) == 2, "tiles in two rows")
    if len(rows) == 2:
        for name, (master, location) in sorted(tiles.items()):
            lane = int(re.search(r"(\d+)$", name).group(1))
            north = location[1] == rows[1]
            check(north == (lane % 2 == 0), f"{name} in the {'north' if north else 'south'} row")
            expected = "FS" if north else "N"
            check(location[2] == expected, f"{name} orientation {location[2]}, pin edge facing the spine")
            check(lane // 2 == sorted({l[0] for _, l in tiles.values()}).index(location[0]),
                  f"{name} in column {lane // 2}")
        for row in rows:
            columns = sorted(location[0] for _, location in tiles.values() if location[1] == row)
            gaps = [(columns[i + 1] - columns[i]) / dbu - width for i in range(len(columns) - 1)]
            check(all(0 <= gap <= 12.0 for gap in gaps), f"channels of {', '.join(f'{gap:.2f}' for gap in gaps)} um within 12 um")

    # Ports by edge
    expected_sides = [("dec_", "west"), ("sch_", "east"), ("wb_", "east"), ("apb_", "south"),
                      ("scan_", "south"), ("test_mode", "south")]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for prefix, side in expected_sides:
            if name.startswith(prefix):
                if pin["location"] is None or side not in side_of(pin["location"], design["die"], 0.5 * dbu):
                    wrong.append(name)
        check_layer = layer_number(pin["layer"]) <= 7
        if not check_layer:
            wrong.append(name)
    check(not wrong, f"ports on their edges and on M7 or below ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")
    for name in ("clk", "rst_n"):
        pin = design["pins"].get(name)
        near = pin is not None and pin["location"] is not None and \
            (pin["location"][0] - x0) + (pin["location"][1] - y0) <= 25 * dbu
        check(near, f"{name} at the southwest corner")

    # Chains through the tiles and the top's share
    drivers = build_drivers(design, masters)
    flop_count = sum(1 for master, _ in design["components"].values() if is_scan_flop(master))
    plain = sum(1 for master, _ in design["components"].values() if master.startswith("DFF"))
    check(plain == 0, f"every top flop is a scan flop ({plain} plain)")
    lengths = []
    seen = set()
    first_stage = settings.get("sync_first_stage_pattern", "").strip('"')
    for index in range(32):
        start, flops, blocks = trace_chain(design, masters, drivers, f"scan_out[{index}]", {"fex_lane": True})
        expected_block = [(f"u_lane{index // 4}", index % 4)]
        ok = start == f"scan_in[{index}]" and blocks == expected_block
        check(ok, f"chain {index}: scan_in[{index}] -> tile {index // 4} chain {index % 4} -> {len(flops)} top flops -> scan_out[{index}]")
        if flops and first_stage:
            check(not fnmatch.fnmatchcase(flops[0], first_stage), f"chain {index} does not end on a synchronizer's first stage")
        lengths.append(len(flops) + tile_lengths[index % 4])
        seen.update(flops)
    check(len(seen) == flop_count, f"chains hold all {flop_count} top flops once ({len(seen)} seen)")
    spread = (max(lengths) - min(lengths)) / max(lengths)
    check(spread <= 0.05, f"32 chains of {min(lengths)} to {max(lengths)} flops, within 5% ({100 * spread:.1f}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-settings", default="flow/fex_lane.cfg.tcl")
    parser.add_argument("--top-def")
    parser.add_argument("--top-settings", default="flow/fex_cluster.cfg.tcl")
    parser.add_argument("--lane-lef")
    parser.add_argument("--kit-lefs", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    args = parser.parse_args()

    lef_paths = sorted(glob.glob(args.kit_lefs))
    if not lef_paths:
        print("FLOORPLAN CHECK FAIL: no cell LEF found")
        return 1
    if args.lane_lef:
        lef_paths.append(args.lane_lef)
    masters = read_lefs(lef_paths)

    print(f"reading {args.lane_def}")
    lane = read_def(args.lane_def)
    tile_lengths = check_lane(args, lane, masters, read_settings(args.lane_settings))
    if args.top_def:
        print(f"reading {args.top_def}")
        top = read_def(args.top_def)
        check_cluster(args, top, masters, read_settings(args.top_settings), tile_lengths)

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} target(s) missed")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
