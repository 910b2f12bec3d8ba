#!/usr/bin/env python3
# Release goals on the own checks' figures

import argparse
import hashlib
import json
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path


class GoalError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise GoalError(f"cannot read {path}: {error.strerror}")


def one_match(pattern, text, source):
    found = re.findall(pattern, text, re.MULTILINE)
    if len(found) != 1:
        raise GoalError(f"{source}: expected one line matching '{pattern}', found {len(found)}")
    return found[0]


# Routed cells of the top and placed instances of the block, fillers left out
def cell_figures(build, report):
    if report:
        text = read_text(report)
    else:
        command = [sys.executable, "scripts/cell_breakdown.py", "--build", build]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise GoalError(f"cell breakdown failed (exit {result.returncode}): {result.stdout[-400:]}{result.stderr[-400:]}")
        text = result.stdout
    top = one_match(r"^  top\s+\d+\s+(\d+)\s+\d+$", text, "cell breakdown")
    block = one_match(r"^  block \(8 tiles and top\)\s+\d+\s+(\d+)\s+\d+$", text, "cell breakdown")
    return int(top), int(block)


def flat_figure(folder, mode, corner, check):
    log = Path(folder) / f"{mode}.{corner}" / "session.log"
    text = read_text(log)
    value = one_match(rf"^flat_timing: {mode} {corner} {check} WNS (-?[0-9.]+) ps", text, log)
    return float(value)


def clock_figures(folder, mode):
    log = Path(folder) / mode / "SS" / "session.log"
    text = read_text(log)
    insertion, skew = one_match(
        rf"^clock_tree: {mode} SS insertion (-?[0-9.]+) ps \(limit [0-9.]+\), skew (-?[0-9.]+) ps", text, log)
    return float(insertion), float(skew)


# Block power from the top's sign-off report, which has to be of the layout in the build
def power_figure(report_path, build):
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        raise GoalError(f"{report_path}: {error}")
    if not isinstance(report, dict):
        raise GoalError(f"{report_path}: not a sign-off report")
    value = report.get("figures", {}).get("power_mw")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise GoalError(f"{report_path}: no figure power_mw (found {value!r})")
    inputs = report.get("inputs", {})
    layout = [name for name in inputs if name.endswith("/final.def") and "/" + report.get("top", "?") + "/" in "/" + name]
    if len(layout) != 1:
        raise GoalError(f"{report_path}: the report names {len(layout)} layouts of {report.get('top')}")
    built = Path(build, Path(layout[0]).relative_to("build"))
    digest = hashlib.sha256(built.read_bytes()).hexdigest() if built.is_file() else None
    if digest != inputs[layout[0]]:
        raise GoalError(f"{report_path}: the report's {layout[0]} is not the layout in {build}")
    return float(value)


# Sum rows of the drop record, percent at 1.25 times the power
def drop_figures(summary):
    text = read_text(summary)
    rows = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 10 and fields[0] == "sum":
            rail, workload = fields[1], fields[2]
            try:
                rows[(workload, rail)] = float(fields[7])
            except ValueError:
                raise GoalError(f"{summary}: cannot read the sum row '{line.strip()}'")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--goals", default="signoff/release_goals.toml")
    parser.add_argument("--build", default="build")
    parser.add_argument("--cells-report", help="output of the cell breakdown, in place of running it")
    parser.add_argument("--flat-timing", default="build/flat_timing")
    parser.add_argument("--clock-tree", default="build/clock_tree")
    parser.add_argument("--power-report", default="build/signoff/fex_cluster/report.json",
                        help="the top's sign-off report, whose figure power_mw is judged")
    parser.add_argument("--drop", default="build/release_goals/ir/summary.rst", help="summary of the drop record")
    args = parser.parse_args()

    results = []
    errors = []

    def judge(name, value, bound, kind):
        met = value <= bound if kind == "max" else value >= bound
        results.append((name, value, kind, bound, met))

    try:
        goals = tomllib.loads(read_text(args.goals))
    except tomllib.TOMLDecodeError as error:
        print(f"release_goals: {args.goals}: {error}")
        print("RELEASE GOALS FAIL")
        return 1
    except GoalError as error:
        print(f"release_goals: {error}")
        print("RELEASE GOALS FAIL")
        return 1

    # Each group is read on its own, so that one missing report leaves the others judged
    try:
        top, block = cell_figures(args.build, args.cells_report)
        judge("top routed cells", top, goals["cells"]["top_routed_max"], "max")
        judge("block placed instances", block, goals["cells"]["block_placed_max"], "max")
    except (GoalError, KeyError) as error:
        errors.append(f"cells: {error}")

    try:
        for mode, bound in goals["flat_timing"]["setup_ss_min_ps"].items():
            judge(f"flat setup {mode} SS (ps)", flat_figure(args.flat_timing, mode, "SS", "setup"), bound, "min")
        for mode, bound in goals["flat_timing"]["hold_ff_min_ps"].items():
            judge(f"flat hold {mode} FF (ps)", flat_figure(args.flat_timing, mode, "FF", "hold"), bound, "min")
    except (GoalError, KeyError) as error:
        errors.append(f"flat timing: {error}")

    try:
        for mode, bound in goals["clock_tree"]["insertion_ss_max_ps"].items():
            insertion, skew = clock_figures(args.clock_tree, mode)
            judge(f"flat insertion {mode} SS (ps)", insertion, bound, "max")
            judge(f"flat skew {mode} SS (ps)", skew, goals["clock_tree"]["skew_ss_max_ps"][mode], "max")
    except (GoalError, KeyError) as error:
        errors.append(f"clock tree: {error}")

    try:
        rows = drop_figures(args.drop)
        for workload, rails in goals["drop"].items():
            for rail, bound in rails.items():
                if (workload, rail) not in rows:
                    raise GoalError(f"{args.drop}: no sum row for {rail} {workload}")
                judge(f"summed drop {workload} {rail} at 1.25x (%)", rows[(workload, rail)], bound, "max")
    except (GoalError, KeyError) as error:
        errors.append(f"drop: {error}")

    try:
        power = power_figure(args.power_report, args.build)
        judge("block power at the workload (mW)", power, goals["power"]["block_mw_max"], "max")
    except (GoalError, KeyError, ValueError) as error:
        errors.append(f"power: {error}")

    # A goal missed after three attempts stands under [pending] with its reason. A
    # pending goal that is met, or that names no goal, fails, so the list stays true.
    pending = goals.get("pending", {})
    unknown = [name for name in pending if name not in {result[0] for result in results}]
    for name, value, kind, bound, met in results:
        relation = "<=" if kind == "max" else ">="
        if met and name in pending:
            verdict = "met, but listed as pending"
        elif met:
            verdict = "met"
        elif name in pending:
            verdict = f"MISSED, pending: {pending[name]}"
        else:
            verdict = "MISSED"
        print(f"release_goals: {name}: {value:g} ({relation} {bound:g}) {verdict}")
    for name in unknown:
        print(f"release_goals: the pending row '{name}' names no goal")
    for error in errors:
        print(f"release_goals: cannot judge {error}")
    missed = sum(1 for result in results if not result[4] and result[0] not in pending)
    stale = sum(1 for result in results if result[4] and result[0] in pending) + len(unknown)
    waived = sum(1 for result in results if not result[4] and result[0] in pending)
    print(f"release_goals: {len(results)} goals judged, {missed} missed, {waived} missed and pending, "
          f"{stale} pending rows wrong, {len(errors)} groups not judged")
    if missed or stale or errors:
        print("RELEASE GOALS FAIL")
        return 1
    print("RELEASE GOALS PASS" + (" with pending goals" if waived else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
