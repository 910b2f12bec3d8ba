#!/usr/bin/env python3
# Cell counts by stage and cause

import argparse
import collections
import os
import re
import sys

TILE_COUNT = 8
TILE = "fex_lane"
TOP = "fex_cluster"
STAGE_LOGS = ["floorplan", "scan", "grid", "global_place", "stitch", "place", "cts", "global_route", "route", "final"]

# Causes by instance name, first match wins
NAME_CAUSES = [
    (re.compile(r"^(TAP_|PHY_EDGE_)"), "taps and end caps"),
    (re.compile(r"^scan_out_buffer_\d+$"), "scan output buffers"),
    (re.compile(r"^input\d+$"), "input port buffers"),
    (re.compile(r"^output\d+$"), "output port buffers"),
    (re.compile(r"^(max_length|load_slew|max_cap|max_fanout|wire|split)\d+$"), "limit repair buffers"),
    (re.compile(r"^rebuffer\d+$"), "rebuffer"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^clone_\d+_"), "clock gate copies"),
    (re.compile(r"^clkgate_enable\d+$"), "clock gate enable buffers"),
    (re.compile(r"^clkbuf_"), "clock tree buffers"),
    (re.compile(r"^clock_(trunk|branch|pair)"), "clock trunk buffers"),
    (re.compile(r"^remap\d+$"), "rebuilt logic"),
]
LIMIT_REPAIR_NAME = re.compile(r"^(max_length|load_slew|max_cap|max_fanout|wire|split)\d+$")

# Log lines that add or remove cells
EVENTS = {
    "endcaps": re.compile(r"\[INFO TAP-0004\] Inserted (\d+) endcaps"),
    "taps": re.compile(r"\[INFO TAP-0005\] Inserted (\d+) tapcells"),
    "no endcaps": re.compile(r"^floorplan: taps without end caps$"),
    "input buffers": re.compile(r"\[INFO RSZ-0027\] Inserted (\d+) \S+ input buffers"),
    "output buffers": re.compile(r"\[INFO RSZ-0028\] Inserted (\d+) \S+ output buffers"),
    "limit repair buffers": re.compile(r"\[INFO RSZ-0038\] Inserted (\d+) buffers in \d+ nets"),
    "timing repair buffers": re.compile(r"\[INFO RSZ-0040\] Inserted (\d+) buffers\."),
    "buffers removed": re.compile(r"\[INFO RSZ-0059\] Removed (\d+) buffers"),
    "hold buffers": re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers"),
    "clock tree buffers": re.compile(r"\[INFO CTS-0018\]\s+Created (\d+) clock buffers"),
    "clock trunk buffers": re.compile(r"^clock_trunk: (\d+) cells and \d+ nets held"),
    "clock gate copies": re.compile(r"\[INFO CTS-0908\] Made (\d+) copies of gates in the clock network"),
    "clock gate enable buffers": re.compile(r"^cts: (\d+) buffers on the enables of copied clock gates$"),
}
REMOVALS = {"buffers removed"}

# The flow's size reports, by the step they close
STEP_NAMES = {
    "cts_tree": "clock tree",
    "cts_setup": "setup repair",
    "cts": "hold repair",
    "global_route": "repair on routes",
    "route": "routed repair",
    "eco": "ECO repair",
}
REBUILT = re.compile(r"\[INFO RSZ-9903\] Rebuilt (\d+) cones")
FILLERS = re.compile(r"\[INFO DPL-0001\] Placed (\d+) filler instances")
SIZE_LINE = re.compile(r"^(\w+): (\d+) cells, cell area")
TAKEN_BACK = re.compile(r"\[INFO RSZ-9930\] The repair is taken back")
# The routed repair works in rounds, and undoes a round that does not pay
ROUTED_START = re.compile(r"\[INFO RCX-0910\] Routed:")
ROUND_KEPT = re.compile(r"\[INFO RCX-0911\] Round \d+ kept")
ROUND_UNDONE = re.compile(r"\[INFO RCX-0912\] Round \d+ undone")
TIMING_TABLE = re.compile(r"^\s*Iter\s+\|\s+Removed\s+\|.*\|\s+Cloned\s+\|")
TIMING_FINAL = re.compile(r"^\s*final\s+\|\s*(\d+)\s+\|\s*(\d+)\s+\|\s*(\d+)\s+\|\s*(\d+)\s+\|")
SCAN_SWAP = re.compile(r"^scan swap: (\d+) flops replaced by scan flops, (\d+) with an inverter on Q")
FLOORPLAN_INSTANCES = re.compile(r"\[INFO IFP-0105\] Number of instances:\s+(\d+)")

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class BreakdownError(Exception):
    pass


def progress(message):
    print(f"cell_breakdown: {message}", file=sys.stderr, flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# Read the cells of a synthesis netlist with the nets on their pins
def read_netlist(path, design):
    progress(f"reading {path}")
    text = open(need_file(path)).read()
    match = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise BreakdownError(f"{path}: no module {design}")
    cells = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in VERILOG_WORDS or words[0].startswith("//") or words[0].startswith("/*"):
            continue
        head = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            raise BreakdownError(f"{path}: cannot parse the statement '{statement[:80]}'")
        nets = set(plain(net.strip()) for net in re.findall(r"\.\w+\s*\(([^()]*)\)", head.group(3)))
        cells[plain(head.group(2))] = (head.group(1), nets)
    if not cells:
        raise BreakdownError(f"{path}: module {design} holds no cells")
    return cells


# Read the components of a DEF, with each master
def read_components(path):
    progress(f"reading {path}")
    components = {}
    declared = None
    ended = False
    with open(need_file(path)) as source:
        for line in source:
            if declared is None:
                header = re.match(r"^COMPONENTS (\d+) ;", line)
                if header:
                    declared = int(header.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            words = line.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3 or words[-1] != ";":
                raise BreakdownError(f"{path}: cannot parse the component line '{line.strip()[:80]}'")
            components[plain(words[1])] = words[2]
    if declared is None:
        raise BreakdownError(f"{path}: no COMPONENTS section")
    if not ended:
        raise BreakdownError(f"{path}: COMPONENTS section ends early, after {len(components)} of {declared}")
    if len(components) != declared:
        raise BreakdownError(f"{path}: {len(components)} components where the header declares {declared}")
    return components


def read_log(path):
    progress(f"reading {path}")
    return open(need_file(path)).read().splitlines()


def find_one(lines, pattern, path, what):
    values = [match for match in (pattern.search(line) for line in lines) if match]
    if len(values) != 1:
        raise BreakdownError(f"{path}: expected one line giving {what}, found {len(values)}")
    return values[0]


def cause_of(name):
    for pattern, cause in NAME_CAUSES:
        if pattern.search(name):
            return cause
    return None


# Walk the repair stages' logs from one size line to the next
def repair_steps(stage, lines, path, start_count):
    steps = []
    count = start_count
    changes = collections.Counter()
    rebuilt = 0
    in_timing_table = False
    before_repair = None
    before_round = None
    fillers = 0
    for line in lines:
        for event, pattern in EVENTS.items():
            match = pattern.search(line)
            if match:
                changes[event] += int(match.group(1))
        match = REBUILT.search(line)
        if match:
            rebuilt += int(match.group(1))
        # Each filling follows a removal of the fillers, so the last one stands
        match = FILLERS.search(line)
        if match:
            fillers = int(match.group(1))
        # A routed round that is undone takes back what it logged since the last kept one
        if ROUTED_START.search(line) or ROUND_KEPT.search(line):
            before_round = collections.Counter(changes)
        if ROUND_UNDONE.search(line):
            if before_round is None:
                raise BreakdownError(f"{path}: a round undone with no round before it")
            changes = collections.Counter(before_round)
        # A setup repair that the tool takes back undoes what it logged
        if TAKEN_BACK.search(line):
            if before_repair is None:
                raise BreakdownError(f"{path}: a repair taken back with no repair before it")
            changes = before_repair
            before_repair = None
        if TIMING_TABLE.search(line):
            in_timing_table = True
            before_repair = collections.Counter(changes)
        elif in_timing_table:
            match = TIMING_FINAL.search(line)
            if match:
                changes["cloned gates"] += int(match.group(4))
                in_timing_table = False
        match = SIZE_LINE.search(line)
        if not match:
            continue
        step, reported = match.group(1), int(match.group(2))
        expected = count
        for event, number in changes.items():
            expected += -number if event in REMOVALS else number
        remainder = reported - expected
        if remainder and not rebuilt:
            raise BreakdownError(f"{path}: step {step} reports {reported} cells, the logged changes give {expected}")
        if remainder:
            changes[f"rebuilt logic, net of {rebuilt} cones"] = remainder
        steps.append((stage, step, dict(changes), reported))
        count = reported
        changes = collections.Counter()
        rebuilt = 0
    if not steps:
        raise BreakdownError(f"{path}: no line reports the cell count")
    if changes:
        raise BreakdownError(f"{path}: changes after the last cell count: {dict(changes)}")
    return steps, count, fillers


# Synthesis cells that the scan stitch took out: the dead drivers of the scan outputs
def stitch_removals(netlist, dropped):
    removed = {name for name in dropped if any(net.startswith("scan_out") for net in netlist[name][1])}
    grown = True
    while grown:
        grown = False
        nets = set().union(*(netlist[name][1] for name in removed)) if removed else set()
        for name in dropped - removed:
            if netlist[name][1] & nets:
                removed.add(name)
                grown = True
    return removed


def analyse_level(build, design, block_master):
    folder = os.path.join(build, design)
    for stage in STAGE_LOGS:
        need_file(os.path.join(folder, f"{stage}.log"))
    netlist = read_netlist(os.path.join(folder, "synth.v"), design)
    placed = read_components(os.path.join(folder, "place.def"))
    final = read_components(os.path.join(folder, "final.def"))
    logs = {stage: read_log(os.path.join(folder, f"{stage}.log")) for stage in STAGE_LOGS}

    blocks = {name for name, (master, _) in netlist.items() if master == block_master}
    synthesis = {name: master for name, (master, _) in netlist.items() if name not in blocks}
    rows = []

    # Floorplan keeps the netlist and adds taps and end caps
    path = os.path.join(folder, "floorplan.log")
    instances = int(find_one(logs["floorplan"], FLOORPLAN_INSTANCES, path, "the instance count").group(1))
    if instances != len(synthesis) + len(blocks):
        raise BreakdownError(f"{path}: {instances} instances, the netlist holds {len(synthesis) + len(blocks)}")
    rows.append(("synthesis", "netlist", "synthesis cells", len(synthesis), 0))
    taps = int(find_one(logs["floorplan"], EVENTS["taps"], path, "the tap cells").group(1))
    # A floorplan says so where it inserts no end caps. The taps at the rows' ends
    # are then not in the log's count, so the placed taps are counted by name.
    if any(EVENTS["no endcaps"].search(line) for line in logs["floorplan"]):
        if any(EVENTS["endcaps"].search(line) for line in logs["floorplan"]):
            raise BreakdownError(f"{path}: end caps inserted where the floorplan says there are none")
        named_taps = sum(1 for name in placed if re.match(r"^TAP_", name))
        if named_taps < taps:
            raise BreakdownError(f"{path}: {taps} taps logged, {named_taps} named so in place.def")
        taps, endcaps = named_taps, 0
    else:
        endcaps = int(find_one(logs["floorplan"], EVENTS["endcaps"], path, "the end caps").group(1))
    rows.append(("floorplan", "tapcell", "taps and end caps", taps + endcaps, 0))

    # Scan swap keeps names, and adds an inverter only where a flop needs Q
    path = os.path.join(folder, "scan.log")
    inverters = int(find_one(logs["scan"], SCAN_SWAP, path, "the scan swap").group(2))
    rows.append(("scan", "swap", "scan inverters", inverters, 0))

    # Global placement and stitch, told apart by names and by the scan outputs' drivers
    dropped = {name for name in synthesis if name not in placed}
    by_stitch = stitch_removals(netlist, dropped)
    by_placement = dropped - by_stitch
    rebuffers_placed = sum(1 for name in placed if re.match(r"^rebuffer\d+$", name))
    rows.append(("global_place", "timing-driven repair", "rebuffer", rebuffers_placed, 0))
    rows.append(("global_place", "timing-driven repair", "synthesis buffers and inverters", 0, len(by_placement)))
    scan_buffers = sum(1 for name in placed if name.startswith("scan_out_buffer_"))
    rows.append(("stitch", "scan outputs", "scan output buffers", scan_buffers, 0))
    rows.append(("stitch", "scan outputs", "dead drivers of scan outputs", 0, len(by_stitch)))

    # Port buffers and repair of limits, checked against the names in the placed DEF
    path = os.path.join(folder, "place.log")
    for step, event, pattern in (("buffer_ports", "input buffers", r"^input\d+$"),
                                 ("buffer_ports", "output buffers", r"^output\d+$"),
                                 ("repair_design", "limit repair buffers", LIMIT_REPAIR_NAME.pattern)):
        logged = sum(int(match.group(1)) for match in (EVENTS[event].search(line) for line in logs["place"]) if match)
        named = sum(1 for name in placed if re.match(pattern, name))
        if logged != named:
            raise BreakdownError(f"{path}: {logged} {event} logged, {named} named so in place.def")
        rows.append(("place", step, event, logged, 0))
    reported = int(find_one(logs["place"], re.compile(r"^place: (\d+) cells"), path, "the placed cells").group(1))
    placed_cells = len(placed) - len(blocks)
    total = sum(row[3] - row[4] for row in rows)
    if reported != placed_cells or total != placed_cells:
        raise BreakdownError(f"{path}: {reported} cells reported, {placed_cells} in place.def, {total} counted")

    # Clock tree and the repairs behind it, from the size lines of each log
    count = placed_cells
    fillers = 0
    # The ECO stage takes the fillers out before an edit and places them again
    for stage in ("cts", "global_route", "route", "final"):
        path = os.path.join(folder, f"{stage}.log")
        steps, count, stage_fillers = repair_steps(stage, logs[stage], path, count)
        if stage_fillers:
            fillers = stage_fillers
        for stage_name, step, changes, _ in steps:
            step = STEP_NAMES.get(step, step)
            for event, number in changes.items():
                if number == 0:
                    continue
                if event in REMOVALS or number < 0:
                    rows.append((stage_name, step, event, 0, abs(number)))
                else:
                    rows.append((stage_name, step, event, number, 0))

    # The routed DEF must hold what the logs count
    final_fillers = sum(1 for master in final.values() if master.startswith("FILLER"))
    final_cells = len(final) - len(blocks) - final_fillers
    if final_cells != count:
        raise BreakdownError(f"{folder}/final.def: {final_cells} cells, the logs count {count}")
    if final_fillers != fillers:
        raise BreakdownError(f"{folder}/final.def: {final_fillers} fillers, final.log placed {fillers}")

    # Routed cells by cause, rebuffers split by the stage that left them
    composition = collections.Counter()
    unnamed = []
    for name, master in final.items():
        if name in blocks or master.startswith("FILLER"):
            continue
        if name in synthesis:
            composition["synthesis cells"] += 1
            continue
        if name.endswith("_q") and name[:-2] in synthesis:
            composition["scan inverters"] += 1
            continue
        cause = cause_of(name)
        if cause == "rebuffer":
            cause = "rebuffer, global placement" if name in placed else "rebuffer, timing repair"
        if cause is None:
            cause = "other"
            unnamed.append(name)
        composition[cause] += 1
    removed_after_place = collections.Counter()
    for name in placed:
        if name not in final and name not in blocks:
            cause = cause_of(name) or ("synthesis cells" if name in synthesis else "other")
            removed_after_place[cause] += 1
    return {
        "design": design,
        "rows": rows,
        "composition": composition,
        "removed_after_place": removed_after_place,
        "unnamed": unnamed,
        "cells": count,
        "taps": composition["taps and end caps"],
        "fillers": final_fillers,
        "blocks": len(blocks),
    }


# Cells that an ECO added to the routed top, removed or gave another master
def analyse_eco(build, eco_def):
    start = read_components(os.path.join(build, TOP, "final.def"))
    eco = read_components(eco_def)
    blocks = sum(1 for master in eco.values() if master == TILE)
    if blocks != TILE_COUNT:
        raise BreakdownError(f"{eco_def}: {blocks} tiles, {TILE_COUNT} expected")

    def cells(components):
        return {name: master for name, master in components.items()
                if master != TILE and not master.startswith("FILLER")}

    before = cells(start)
    after = cells(eco)
    added = collections.Counter(cause_of(name) or "new logic" for name in after if name not in before)
    removed = collections.Counter(cause_of(name) or "synthesis and repair cells"
                                  for name in before if name not in after)
    resized = sum(1 for name, master in after.items() if name in before and before[name] != master)
    return {
        "design": f"{TOP} with the ECO",
        "eco_def": eco_def,
        "added": added,
        "removed": removed,
        "resized": resized,
        "cells_before": len(before),
        "cells": len(after),
        "taps": sum(1 for name in after if cause_of(name) == "taps and end caps"),
        "fillers_before": sum(1 for master in start.values() if master.startswith("FILLER")),
        "fillers": sum(1 for master in eco.values() if master.startswith("FILLER")),
    }


def print_eco(eco):
    print(f"\n{eco['design']}: cells of {eco['eco_def']} against the routed top, fillers and blocks left out")
    print(f"  {'change':<10} {'cause':<36} {'cells':>8}")
    for change, counts in (("added", eco["added"]), ("removed", eco["removed"])):
        for cause, number in sorted(counts.items(), key=lambda item: -item[1]):
            print(f"  {change:<10} {cause:<36} {number:>8}")
    print(f"  {'resized':<10} {'another master, same name':<36} {eco['resized']:>8}")
    print(f"  cells {eco['cells_before']} before and {eco['cells']} after, fillers {eco['fillers_before']} before "
          f"and {eco['fillers']} after")


def print_steps(level):
    print(f"\n{level['design']}: cells by stage and cause")
    print(f"  {'stage':<13} {'step':<22} {'cause':<36} {'added':>8} {'removed':>8} {'cells':>8}")
    running = 0
    for stage, step, cause, added, removed in level["rows"]:
        running += added - removed
        print(f"  {stage:<13} {step:<22} {cause:<36} {added:>8} {removed:>8} {running:>8}")


def print_composition(level):
    print(f"\n{level['design']}: routed cells by cause, fillers and blocks left out")
    for cause, number in sorted(level["composition"].items(), key=lambda item: -item[1]):
        print(f"  {cause:<36} {number:>8} {100.0 * number / level['cells']:>6.1f}%")
    print(f"  {'total':<36} {level['cells']:>8}")
    if level["removed_after_place"]:
        removed = ", ".join(f"{cause} {number}" for cause, number in level["removed_after_place"].most_common())
        print(f"  placed, then removed by later repairs: {removed}")
    if level["unnamed"]:
        print(f"  {len(level['unnamed'])} cells of no known cause, such as {', '.join(level['unnamed'][:5])}")


def print_totals(tile, top):
    print("\nplaced instances of the block")
    print(f"  {'':<34} {'all':>9} {'no fillers':>11} {'no taps or fillers':>19}")
    rows = [
        ("tile", tile, 1),
        (f"{TILE_COUNT} tiles", tile, TILE_COUNT),
        ("top", top, 1),
    ]
    sums = [0, 0, 0]
    for label, level, copies in rows:
        values = [copies * (level["cells"] + level["fillers"]), copies * level["cells"],
                  copies * (level["cells"] - level["taps"])]
        if label != "tile":
            sums = [total + value for total, value in zip(sums, values)]
        print(f"  {label:<34} {values[0]:>9} {values[1]:>11} {values[2]:>19}")
    print(f"  {'block (' + str(TILE_COUNT) + ' tiles and top)':<34} {sums[0]:>9} {sums[1]:>11} {sums[2]:>19}")


def main():
    parser = argparse.ArgumentParser(description="Cells of each level by stage and cause")
    parser.add_argument("--build", default="build", help="folder holding fex_lane and fex_cluster")
    parser.add_argument("--eco-def", help="routed DEF of an ECO on the top, counted against the top's final.def")
    args = parser.parse_args()
    eco = None
    try:
        tile = analyse_level(args.build, TILE, None)
        progress(f"{TILE}: {tile['cells']} cells after routing")
        top = analyse_level(args.build, TOP, TILE)
        if top["blocks"] != TILE_COUNT:
            raise BreakdownError(f"{TOP}: {top['blocks']} tiles in the netlist, {TILE_COUNT} expected")
        progress(f"{TOP}: {top['cells']} cells after routing")
        if args.eco_def:
            eco = analyse_eco(args.build, args.eco_def)
            progress(f"{TOP}: {eco['cells']} cells after the ECO")
    except (BreakdownError, OSError, UnicodeDecodeError) as error:
        print(f"CELL BREAKDOWN FAIL: {error}", file=sys.stderr)
        return 1
    for level in (tile, top):
        print_steps(level)
        print_composition(level)
    if eco:
        print_eco(eco)
    print_totals(tile, eco or top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
