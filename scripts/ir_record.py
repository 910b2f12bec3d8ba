#!/usr/bin/env python3
# Static drop record of both levels

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib

LANE = "fex_lane"
TOP = "fex_cluster"
LEVELS = (LANE, TOP)
RAILS = ("VDD", "VSS")
WORKLOADS = ("functional", "shift")
LEVEL_NAMES = {LANE: "tile", TOP: "top"}

# Drop is static, so it scales with current at a fixed grid
POWER_SCALE = 1.25
SUM_LIMIT_PCT = 3.0

# Figures printed with three or four digits agree within this share of their value
ROUNDING = 0.01


class RecordError(Exception):
    pass


def say(text):
    print(f"ir_record: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Record the static drop of both levels and both workloads")
    parser.add_argument("--build", default="build", help="build folder holding the runs")
    parser.add_argument("--lane-signoff", help="sign-off run folder of the tile")
    parser.add_argument("--top-signoff", help="sign-off run folder of the top")
    parser.add_argument("--lane-shift", help="shift drop folder of the tile")
    parser.add_argument("--top-shift", help="shift drop folder of the top")
    parser.add_argument("--lane-def", help="routed DEF of the tile")
    parser.add_argument("--top-def", help="routed DEF of the top")
    parser.add_argument("--tile-lef", help="abstract of the tile, for its outline in the top's map")
    parser.add_argument("--limits", default="signoff", help="folder of the locked limits files")
    parser.add_argument("--out", required=True, help="folder for summary.rst")
    parser.add_argument("--map-dir", help="folder for the drop maps; no maps without it")
    parser.add_argument("--map-width", type=int, default=600, help="drop map width in pixels")
    arguments = parser.parse_args()
    build = arguments.build
    defaults = {
        "lane_signoff": f"{build}/signoff/{LANE}",
        "top_signoff": f"{build}/signoff/{TOP}",
        "lane_shift": f"{build}/shift_ir/{LANE}",
        "top_shift": f"{build}/shift_ir/{TOP}",
        "lane_def": f"{build}/{LANE}/final.def",
        "top_def": f"{build}/{TOP}/final.def",
        "tile_lef": f"{build}/{LANE}/{LANE}.lef",
    }
    for name, value in defaults.items():
        if getattr(arguments, name) is None:
            setattr(arguments, name, value)
    return arguments


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise RecordError(f"{what}: '{text}' is not a number")
    if not math.isfinite(value):
        raise RecordError(f"{what}: '{text}' is not a number")
    if not value > 0:
        raise RecordError(f"{what}: {value} is not above zero")
    return value


def agree(first, second):
    return abs(first - second) <= ROUNDING * max(abs(first), abs(second))


def file_hash(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def level_limit(folder, level):
    path = f"{folder}/{level}.limits.toml"
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise RecordError(f"cannot parse {path}: {error}")
    return number(limits.get("limits", {}).get("ir_drop_pct"), f"{path} [limits] ir_drop_pct")


# Find the input whose path ends in the given tail in a sign-off report
def recorded_hash(report, tail, where):
    matches = [digest for path, digest in report.get("inputs", {}).items() if path.endswith(tail)]
    if len(matches) != 1:
        raise RecordError(f"{where} lists {len(matches)} inputs ending in {tail}, not one")
    return matches[0]


# Find the input that is the given file in a sign-off report. The report names
# its inputs from the project's folder, and a layout folder may hold links.
def recorded_file_hash(report, target, where):
    matches = [digest for path, digest in report.get("inputs", {}).items()
               if os.path.realpath(path) == os.path.realpath(target)]
    if len(matches) != 1:
        raise RecordError(f"{where} lists {len(matches)} inputs that are {target}, not one")
    return matches[0]


# Functional figures of one level from its sign-off run
def signoff_figures(folder, level, def_file, limit):
    path = f"{folder}/report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise RecordError(f"cannot parse {path}: {error}")
    if report.get("top") != level:
        raise RecordError(f"{path} is a run of {report.get('top')}, not {level}")
    checks = report.get("checks", {})

    # Take the workload's power from a power check that passed
    power = checks.get("power", {})
    if power.get("status") != "pass":
        raise RecordError(f"{path}: power check is '{power.get('status')}', not pass")
    figure = power.get("figures", {}).get("power_mw", {}).get("value")
    power_mw = number(figure, f"{path} power_mw")
    tiles_mw = 0.0
    if level == TOP:
        figure = power.get("figures", {}).get("macro_power_mw", {}).get("value")
        tiles_mw = number(figure, f"{path} macro_power_mw")

    # Take each rail's worst drop from the drop check's items
    drop = checks.get("ir", {})
    if drop.get("status") not in ("pass", "fail"):
        raise RecordError(f"{path}: drop check is '{drop.get('status')}', so it gave no figures")
    items = {item.get("name"): item.get("text", "") for item in drop.get("items", [])}
    supply_text = read_text(f"{folder}/ir/VDD.log")
    found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", supply_text, re.M)
    if not found:
        raise RecordError(f"{folder}/ir/VDD.log has no supply voltage")
    supply_v = number(found.group(1), f"{folder}/ir/VDD.log supply")
    rails = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        if text is None:
            raise RecordError(f"{path} has no drop/{rail} item")
        found = re.fullmatch(r"(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)", text.strip())
        if not found:
            raise RecordError(f"{path} drop/{rail}: cannot parse '{text}'")
        percent = number(found.group(1), f"{path} drop/{rail} percent")
        judged = number(found.group(2), f"{path} drop/{rail} limit")
        printed_mv = number(found.group(3), f"{path} drop/{rail} mV")
        millivolts = percent / 100 * supply_v * 1000
        if not agree(millivolts, printed_mv):
            raise RecordError(f"{path} drop/{rail}: {percent}% of {supply_v} V is not {printed_mv} mV")
        if judged != limit:
            raise RecordError(f"{path} drop/{rail} was judged at {judged}%, the locked limit is {limit}%")
        rails[rail] = {"mv": millivolts, "pct": percent, "where": f"{found.group(4)} ({found.group(5)}, "
                       f"{found.group(6)} um)", "voltages": f"{folder}/ir/{rail}.voltage.csv"}

    # Check that the run signed off the layout in the build
    if recorded_file_hash(report, def_file, path) != file_hash(def_file):
        raise RecordError(f"{path} signed off another layout than {def_file}")
    return {"power_mw": power_mw, "tiles_mw": tiles_mw, "supply_v": supply_v, "rails": rails, "report": report,
            "path": path}


# Shift figures of one level from the shift drop script's log
def shift_figures(folder, level, def_file):
    path = f"{folder}/session.log"
    log = read_text(path)
    if not re.search(rf"^shift_ir: {level} (PASS|FAIL)$", log, re.M):
        raise RecordError(f"{path} did not finish")
    found = re.search(rf"^shift_ir: {level} reading \d+ LEF files and (\S+)$", log, re.M)
    if not found:
        raise RecordError(f"{path} names no layout")
    if os.path.realpath(found.group(1)) != os.path.realpath(def_file):
        raise RecordError(f"{path} read {found.group(1)}, not {def_file}")
    if os.path.getmtime(path) < os.path.getmtime(def_file):
        raise RecordError(f"{path} is older than {def_file}")
    found = re.search(rf"^shift_ir: {level} power (\S+) mW$", log, re.M)
    if not found:
        raise RecordError(f"{path} has no power line")
    power_mw = number(found.group(1), f"{path} power")
    found = re.search(rf"^shift_ir: {level} supply (\S+) V", log, re.M)
    if not found:
        raise RecordError(f"{path} has no supply line")
    supply_v = number(found.group(1), f"{path} supply")
    rails = {}
    for rail in RAILS:
        found = re.search(rf"^shift_ir: {level} {rail} worst drop (\S+) mV, (\S+)% of (\S+) V", log, re.M)
        if not found:
            raise RecordError(f"{path} has no {rail} drop line")
        millivolts = number(found.group(1), f"{path} {rail} drop")
        printed_pct = number(found.group(2), f"{path} {rail} percent")
        percent = millivolts / (supply_v * 1000) * 100
        if not agree(percent, printed_pct):
            raise RecordError(f"{path} {rail}: {millivolts} mV of {supply_v} V is not {printed_pct}%")
        worst = re.findall(rf"^shift_ir: {level} {rail} worst on .* at (\S+ \(.*\))$", log, re.M)
        rails[rail] = {"mv": millivolts, "pct": percent, "where": worst[-1] if worst else "",
                       "voltages": f"{folder}/{rail}.voltage.csv"}
    tiles = re.search(rf"^shift_ir: {level} (\d+) tiles at (\S+) mW each", log, re.M)
    return {"power_mw": power_mw, "supply_v": supply_v, "rails": rails, "log": log, "path": path,
            "tiles": (int(tiles.group(1)), float(tiles.group(2))) if tiles else None}


# Check that each top run was charged with the tile run beside it
def check_pairing(figures, arguments):
    lane_report = f"{arguments.lane_signoff}/report.json"
    top = figures["functional"][TOP]
    if recorded_hash(top["report"], f"{LANE}/report.json", top["path"]) != file_hash(lane_report):
        raise RecordError(f"{top['path']} was judged with another tile run than {lane_report}")
    shift = figures["shift"][TOP]
    tile_mw = figures["shift"][LANE]["power_mw"]
    if shift["tiles"] is None or not agree(shift["tiles"][1], tile_mw):
        raise RecordError(f"{shift['path']} charged its tiles otherwise than the tile's {tile_mw} mW")
    supplies = {figures[workload][level]["supply_v"] for workload in WORKLOADS for level in LEVELS}
    if len(supplies) != 1:
        raise RecordError(f"the drops were solved at different supplies: {sorted(supplies)} V")


def gather(arguments):
    limits = {level: level_limit(arguments.limits, level) for level in LEVELS}
    say(f"limits {limits[LANE]}% tile and {limits[TOP]}% top at the workload's power, "
        f"{SUM_LIMIT_PCT}% summed at {POWER_SCALE}x")
    folders = {
        "functional": {LANE: arguments.lane_signoff, TOP: arguments.top_signoff},
        "shift": {LANE: arguments.lane_shift, TOP: arguments.top_shift},
    }
    defs = {LANE: arguments.lane_def, TOP: arguments.top_def}
    figures = {"functional": {}, "shift": {}}
    for level in LEVELS:
        say(f"reading {folders['functional'][level]}/report.json")
        figures["functional"][level] = signoff_figures(folders["functional"][level], level, defs[level],
                                                       limits[level])
        say(f"reading {folders['shift'][level]}/session.log")
        figures["shift"][level] = shift_figures(folders["shift"][level], level, defs[level])
    check_pairing(figures, arguments)
    return limits, figures


# One row per level, rail and workload, and the sums
def table_rows(limits, figures):
    rows = []
    for workload in WORKLOADS:
        for rail in RAILS:
            total_pct = 0.0
            total_mv = 0.0
            for level in LEVELS:
                level_figures = figures[workload][level]
                rail_figures = level_figures["rails"][rail]
                total_pct += rail_figures["pct"]
                total_mv += rail_figures["mv"]
                rows.append({
                    "level": LEVEL_NAMES[level], "rail": rail, "workload": workload,
                    "power_mw": level_figures["power_mw"], "mv": rail_figures["mv"], "pct": rail_figures["pct"],
                    "limit": f"{limits[level]:g}% at 1x", "over": rail_figures["pct"] > limits[level],
                })
            scaled = POWER_SCALE * total_pct
            rows.append({
                "level": "sum", "rail": rail, "workload": workload,
                "power_mw": figures[workload][TOP]["power_mw"], "mv": total_mv, "pct": total_pct,
                "limit": f"{SUM_LIMIT_PCT:g}% at {POWER_SCALE:g}x", "over": scaled > SUM_LIMIT_PCT,
            })
    return rows


def format_table(rows, supply_v):
    header = ["level", "rail", "workload", "power (mW)", "drop (mV)", f"drop (% of {supply_v:g} V)",
              f"at {POWER_SCALE:g}x (mV)", f"at {POWER_SCALE:g}x (%)", "limit", "result"]
    body = []
    for row in rows:
        body.append([row["level"], row["rail"], row["workload"], f"{row['power_mw']:.2f}", f"{row['mv']:.3f}",
                     f"{row['pct']:.3f}", f"{POWER_SCALE * row['mv']:.3f}", f"{POWER_SCALE * row['pct']:.3f}",
                     row["limit"], "over" if row["over"] else "pass"])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def summary_text(figures, rows):
    supply_v = figures["functional"][LANE]["supply_v"]
    functional = figures["functional"]
    shift = figures["shift"]
    higher = max(WORKLOADS, key=lambda workload: figures[workload][TOP]["power_mw"])
    lines = ["Static drop of Migmatite-FEX", "============================", ""]
    lines += [
        f"Drops are static, solved at the typical corner's {supply_v:g} V with ideal supplies at each level's own "
        f"supply pins, and given as a share of {supply_v:g} V. The top's "
        "rows carry the whole block's current, the tiles charged at their own power on their supply pins, so the "
        "tile's drop adds to the top's. The 1.25x columns scale the drop with the power.",
        "",
        f"The functional block power is {functional[TOP]['power_mw']:.2f} mW, of which "
        f"{functional[TOP]['tiles_mw']:.2f} mW in the eight "
        f"tiles. The shift block power is {shift[TOP]['power_mw']:.2f} mW, of which "
        f"{shift[TOP]['tiles'][0] * shift[TOP]['tiles'][1]:.2f} mW in the tiles. The {higher} workload draws "
        "more and sets the limit, and every row is held to its limit all the same.",
        "",
    ]
    lines += format_table(rows, supply_v)
    lines += ["", "Worst points", "------------", ""]
    for workload in WORKLOADS:
        for level in LEVELS:
            for rail in RAILS:
                where = figures[workload][level]["rails"][rail]["where"] or "not named"
                lines.append(f"- {workload}, {LEVEL_NAMES[level]}, {rail}: {where}")
    lines += ["", "Sources", "-------", ""]
    for workload in WORKLOADS:
        for level in LEVELS:
            lines.append(f"- {workload}, {LEVEL_NAMES[level]}: ``{figures[workload][level]['path']}``")
    return "\n".join(lines) + "\n"


# Draw each level's map for the workload with its worse drop
def draw_maps(figures, arguments):
    scripts = os.path.dirname(os.path.abspath(__file__))
    defs = {LANE: arguments.lane_def, TOP: arguments.top_def}
    pictures = {LANE: "ir_lane.png", TOP: "ir_cluster.png"}
    os.makedirs(arguments.map_dir, exist_ok=True)
    for level in LEVELS:
        worst = max(WORKLOADS, key=lambda workload: max(rail["mv"] for rail in figures[workload][level]["rails"]
                                                        .values()))
        level_figures = figures[worst][level]
        command = [sys.executable, f"{scripts}/draw_drop_map.py", "--design", level, "--def", defs[level],
                   "--supply", str(level_figures["supply_v"]),
                   "--title", f"{level}, {worst} workload, {level_figures['power_mw']:.1f} mW",
                   "--output", f"{arguments.map_dir}/{pictures[level]}", "--width", str(arguments.map_width)]
        for rail in RAILS:
            command += [f"--{rail.lower()}", level_figures["rails"][rail]["voltages"]]
        if level == TOP:
            command += ["--lef", arguments.tile_lef]
        say(f"drawing {level} from the {worst} voltages")
        if subprocess.run(command).returncode != 0:
            raise RecordError(f"drop map of {level} failed")


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    summary = f"{arguments.out}/summary.rst"
    if os.path.exists(summary):
        os.remove(summary)
    try:
        limits, figures = gather(arguments)
        rows = table_rows(limits, figures)
        text = summary_text(figures, rows)
        with open(summary, "w") as handle:
            handle.write(text)
        print(text, end="")
        say(f"wrote {summary}")
        if arguments.map_dir:
            draw_maps(figures, arguments)
    except RecordError as error:
        say(f"FAIL: {error}")
        print("IR RECORD FAIL")
        return 1
    over = [row for row in rows if row["over"]]
    for row in over:
        scale = POWER_SCALE if row["level"] == "sum" else 1.0
        say(f"FAIL: {row['workload']} {row['level']} {row['rail']} drop {scale * row['pct']:.3f}% at {scale:g}x "
            f"is over its limit of {row['limit']}")
    if over:
        print("IR RECORD FAIL")
        return 1
    print("IR RECORD PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
