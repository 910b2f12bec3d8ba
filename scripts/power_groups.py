#!/usr/bin/env python3
# Power of a level by group of cells

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import BreakdownError, cause_of, plain, read_components, read_netlist

TILE = "fex_lane"
TILE_COUNT = 8
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
CLOCK_MUX_NAME = re.compile(r"clock_mux")

# Groups in the order printed, each with its parts
GROUPS = [
    ("clock", ["clock tree buffers", "clock trunk buffers", "clock gates", "clock gate enable buffers", "clock muxes",
               "other cells on clock nets"]),
    ("registers", ["registers"]),
    ("repair repeaters", ["rebuffer, global placement", "rebuffer, timing repair", "limit repair buffers"]),
    ("hold buffers", ["hold buffers"]),
    ("port buffers", ["input port buffers", "output port buffers", "scan output buffers"]),
    ("logic", ["synthesis cells", "scan inverters", "rebuilt logic", "functional ECO cells", "no known cause"]),
    ("taps, end caps and fillers", ["taps and end caps", "fillers"]),
    ("tiles", ["tiles"]),
]
GROUP_OF_PART = {part: group for group, parts in GROUPS for part in parts}
REPEATER_CAUSES = {"limit repair buffers"}
PORT_CAUSES = {"input port buffers", "output port buffers", "scan output buffers"}


class PowerError(Exception):
    pass


def progress(message):
    print(f"power_groups: {message}", file=sys.stderr, flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing file {path}")
    return path


# Read the components and the pins on clock nets of a routed DEF
def read_routed_def(path):
    progress(f"reading {path}")
    components = {}
    clock_pins = collections.defaultdict(set)
    section = None
    declared = {}
    nets = 0
    statement = None
    with open(need_file(path)) as source:
        for number, line in enumerate(source, 1):
            header = re.match(r"^(COMPONENTS|NETS) (\d+) ;", line)
            if header:
                section = header.group(1)
                declared[section] = int(header.group(2))
                continue
            if section is None:
                continue
            if line.startswith(f"END {section}"):
                if statement is not None:
                    raise PowerError(f"{path}:{number}: net {statement['name']} has no end")
                if section == "COMPONENTS" and len(components) != declared[section]:
                    raise PowerError(f"{path}: {len(components)} components where the header declares "
                                     f"{declared[section]}")
                if section == "NETS" and nets != declared[section]:
                    raise PowerError(f"{path}: {nets} nets where the header declares {declared[section]}")
                section = None
                continue
            text = line.strip()
            if not text:
                continue
            if section == "COMPONENTS":
                words = text.split()
                if words[0] != "-" or len(words) < 3 or words[-1] != ";":
                    raise PowerError(f"{path}:{number}: cannot parse the component line '{text[:80]}'")
                components[plain(words[1])] = words[2]
                continue

            # A net runs to its semicolon, with its pins before the first option
            if statement is None:
                if not text.startswith("- "):
                    raise PowerError(f"{path}:{number}: cannot parse the net line '{text[:80]}'")
                statement = {"name": text.split()[1], "pins": [], "use": None, "head": True}
                nets += 1
            if statement["head"]:
                pins_part = text.split("+", 1)[0]
                statement["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins_part)
                if "+" in text:
                    statement["head"] = False
            use = re.search(r"\+ USE (\w+)", text)
            if use:
                statement["use"] = use.group(1)
            if text.endswith(";"):
                if statement["use"] == "CLOCK":
                    for instance, pin in statement["pins"]:
                        if instance != "PIN":
                            clock_pins[plain(instance)].add(pin)
                statement = None
    if section is not None:
        raise PowerError(f"{path}: {section} section ends early")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise PowerError(f"{path}: no {name} section")
    if not clock_pins:
        raise PowerError(f"{path}: no net has USE CLOCK")
    unknown = [name for name in clock_pins if name not in components]
    if unknown:
        raise PowerError(f"{path}: clock nets reach {len(unknown)} unknown instances, such as {unknown[0]}")
    return components, clock_pins


# Part of each instance, by the order of the groups' precedence
def classify(components, clock_pins, synthesis, placed, start_cells):
    parts = {}
    for name, master in components.items():
        cause = cause_of(name)
        if master == TILE:
            part = "tiles"
        elif master.startswith("FILLER"):
            part = "fillers"
        elif name in clock_pins and not REGISTER_MASTER.match(master):
            if CLOCK_GATE_MASTER.match(master):
                part = "clock gates"
            elif cause in ("clock tree buffers", "clock trunk buffers"):
                part = cause
            elif CLOCK_MUX_NAME.search(name):
                part = "clock muxes"
            else:
                part = "other cells on clock nets"
        elif CLOCK_GATE_MASTER.match(master):
            part = "clock gates"
        elif REGISTER_MASTER.match(master):
            part = "registers"
        elif cause == "rebuffer":
            part = "rebuffer, global placement" if name in placed else "rebuffer, timing repair"
        elif cause in REPEATER_CAUSES or cause in PORT_CAUSES:
            part = cause
        elif cause in ("hold buffers", "taps and end caps", "rebuilt logic", "clock gate enable buffers"):
            part = cause
        elif name in synthesis:
            part = "synthesis cells"
        elif name.endswith("_q") and name[:-2] in synthesis:
            part = "scan inverters"
        elif start_cells is not None and name not in start_cells:
            part = "functional ECO cells"
        else:
            part = "no known cause"
        parts[name] = part
    return parts


# Sum the sign-off's table by part, and check it against the DEF
def read_power(path, components, parts):
    progress(f"reading {path}")
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    seen = set()
    column_total = 0.0
    with open(need_file(path), newline="") as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise PowerError(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(source, 2):
            where = f"{path}:{number}"
            row = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(row) != len(COLUMNS):
                raise PowerError(f"{where}: cannot parse the line '{line.strip()[:80]}'")
            name, cell = row[0], row[1]
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise PowerError(f"{where}: cannot parse the numbers of {name}")
            if name in seen:
                raise PowerError(f"{where}: {name} listed twice")
            seen.add(name)
            if name not in components:
                raise PowerError(f"{where}: {name} is absent from the DEF")
            if components[name] != cell:
                raise PowerError(f"{where}: {name} is {cell} here and {components[name]} in the DEF")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise PowerError(f"{where}: the parts of {name} do not add up to its total")
            column_total += total
            entry = sums[parts[name]]
            entry[0] += 1
            for index, value in enumerate(values, 1):
                entry[index] += value
    missing = [name for name in components if name not in seen]
    if missing:
        raise PowerError(f"{path}: {len(missing)} instances of the DEF are not listed, such as {missing[0]}")
    return sums, column_total


def signoff_total(path):
    progress(f"reading {path}")
    try:
        figures = json.load(open(need_file(path)))["figures"]
        return figures["power_mw"], figures["macro_power_mw"]
    except (KeyError, TypeError, ValueError) as error:
        raise PowerError(f"{path}: no power figures ({error})")


def print_table(design, sums, total_w, signoff_mw, macro_mw, out):
    rows = []
    print(f"\n{design}: power by group at the sign-off's corner and workload")
    print(f"  {'group':<34} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    print(f"  {'':<34} {'':>8} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'%':>7}")
    grand = [0, 0.0, 0.0, 0.0, 0.0]
    for group, group_parts in GROUPS:
        entry = [0, 0.0, 0.0, 0.0, 0.0]
        for part in group_parts:
            for index, value in enumerate(sums.get(part, [0, 0.0, 0.0, 0.0, 0.0])):
                entry[index] += value
        if entry[0] == 0:
            continue
        grand = [a + b for a, b in zip(grand, entry)]
        share = 100.0 * entry[4] / total_w if total_w else 0.0
        print(f"  {group:<34} {entry[0]:>8} {entry[1] * 1e3:>9.3f} {entry[2] * 1e3:>9.3f} {entry[3] * 1e3:>9.4f} "
              f"{entry[4] * 1e3:>9.3f} {share:>6.1f}%")
        rows.append((group, "", *entry))
        if len([part for part in group_parts if sums.get(part)]) < 2:
            continue
        for part in group_parts:
            if part not in sums:
                continue
            values = sums[part]
            share = 100.0 * values[4] / total_w if total_w else 0.0
            print(f"    {part:<32} {values[0]:>8} {'':>9} {'':>9} {'':>9} {values[4] * 1e3:>9.3f} {share:>6.1f}%")
            rows.append((group, part, *values))
    print(f"  {'total':<34} {grand[0]:>8} {grand[1] * 1e3:>9.3f} {grand[2] * 1e3:>9.3f} {grand[3] * 1e3:>9.4f} "
          f"{grand[4] * 1e3:>9.3f} {100.0:>6.1f}%")
    if sums.get("tiles"):
        print(f"  The tiles' own power is in the tile's run, and the sign-off adds {macro_mw:.3f} mW for them "
              f"({macro_mw / TILE_COUNT:.3f} mW a tile) to {signoff_mw - macro_mw:.3f} mW of the top.")
    if sums.get("no known cause"):
        print(f"  {sums['no known cause'][0]} cells have no known cause and are counted as logic.")
    if out:
        with open(out, "w") as stream:
            stream.write("design\tgroup\tpart\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\n")
            for group, part, cells, internal, switching, leakage, total in rows:
                stream.write(f"{design}\t{group}\t{part}\t{cells}\t{internal * 1e3:.6f}\t{switching * 1e3:.6f}\t"
                             f"{leakage * 1e3:.6f}\t{total * 1e3:.6f}\t{100.0 * total / total_w:.3f}\n")
    return grand[4]


def main():
    parser = argparse.ArgumentParser(description="Power of a level by group of cells")
    parser.add_argument("--design", required=True, choices=[TILE, "fex_cluster"])
    parser.add_argument("--power", required=True, help="the sign-off's power/instances.tsv for the level")
    parser.add_argument("--build", default="build", help="folder holding the level's stage files")
    parser.add_argument("--def", dest="def_path", help="routed DEF of the level, by default BUILD/DESIGN/final.def")
    parser.add_argument("--report", help="the sign-off's report.json, by default beside the power folder")
    parser.add_argument("--out", help="TSV of the groups")
    args = parser.parse_args()
    folder = os.path.join(args.build, args.design)
    start_def = os.path.join(folder, "final.def")
    def_path = args.def_path or start_def
    report = args.report or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.power))), "report.json")
    try:
        need_file(args.power)
        signoff_mw, macro_mw = signoff_total(report)
        components, clock_pins = read_routed_def(def_path)
        tiles = sum(1 for master in components.values() if master == TILE)
        expected_tiles = TILE_COUNT if args.design != TILE else 0
        if tiles != expected_tiles:
            raise PowerError(f"{def_path}: {tiles} tiles, {expected_tiles} expected")
        synthesis = set(read_netlist(os.path.join(folder, "synth.v"), args.design))
        placed = set(read_components(os.path.join(folder, "place.def")))

        # An ECO's own cells are those that the level's routed DEF lacks
        start_cells = None
        if os.path.realpath(def_path) != os.path.realpath(start_def):
            start_cells = set(read_components(start_def))
        parts = classify(components, clock_pins, synthesis, placed, start_cells)
        sums, column_total = read_power(args.power, components, parts)
        table_total = print_table(args.design, sums, column_total, signoff_mw, macro_mw, args.out)
    except (PowerError, BreakdownError, OSError, UnicodeDecodeError) as error:
        print(f"POWER GROUPS FAIL: {error}", file=sys.stderr)
        return 1

    # The groups must add up to the sign-off's table and to its reported total
    level_mw = signoff_mw - macro_mw
    checks = [("the table's total_w", column_total * 1e3), ("the sign-off's total without tiles", level_mw)]
    failed = False
    for label, reference in checks:
        gap = abs(table_total * 1e3 - reference) / reference if reference else float("inf")
        verdict = "within" if gap <= TOLERANCE else "outside"
        print(f"  groups {table_total * 1e3:.4f} mW against {label} {reference:.4f} mW: {100 * gap:.4f}%, "
              f"{verdict} {100 * TOLERANCE:.1f}%")
        failed |= gap > TOLERANCE
    if failed:
        print("POWER GROUPS FAIL: the groups do not add up to the sign-off's power", file=sys.stderr)
        return 1
    print("POWER GROUPS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
