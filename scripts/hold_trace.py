#!/usr/bin/env python3
# Hold paths through the hold buffers of a routed level, at FF

import argparse
import collections
import csv
import os
import re
import statistics
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("fex_lane", "fex_cluster")
MAX_THREADS = 4
# The flow's hold repair margins are 6 to 8 ps
SPARE_SLACK = 8.0
HISTOGRAM_STEPS = [1.0, 2.0, 5.0, 10.0, 20.0, 50.0, 100.0]
NUMBER_COLUMNS = ["slack_ps", "slack_without_ps", "launch_ps", "reference_ps", "input_delay_ps", "capture_ps",
                  "path_ps", "hold_delay_ps", "path_without_ps", "library_hold_ps", "uncertainty_ps", "crpr_ps",
                  "requirement_ps"]


class TraceError(Exception):
    pass


def say(text):
    print(f"hold_trace: {text}", flush=True)


# Run one mode in a timer session of its own, and read back its table
def trace_mode(args, timer, mode, out):
    folder = os.path.join(out, mode)
    os.makedirs(folder, exist_ok=True)
    table = os.path.join(folder, "paths.tsv")
    if os.path.exists(table):
        os.remove(table)
    log = os.path.join(folder, "session.log")
    env = dict(os.environ, MODE=mode, LEVEL=args.level, LEVEL_DB=args.db, LEVEL_SPEF=args.spef,
               MACRO_LIBS=" ".join(args.macro_lib or []), LIBERTY_FILES=os.environ["LIBS_FF"], OUT_TSV=table)
    say(f"{args.level} {mode} started, log in {log}")
    start = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen([timer, "-threads", str(args.threads), "-exit", "scripts/hold_trace.tcl"],
                                   cwd=ROOT, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            if line.startswith("hold_trace:"):
                print(line, end="", flush=True)
        status = process.wait()
    text = open(log).read()
    warnings = re.findall(r"^\[WARNING STA-\d+\].*$", text, re.M)
    if warnings:
        say(f"{args.level} {mode} {len(warnings)} timer warnings, the first: {warnings[0][:160]}")
    if status != 0 or not re.search(rf"^hold_trace: {args.level} {mode} PASS$", text, re.M):
        raise TraceError(f"{mode} session failed (exit {status}), see {log}")
    counted = re.search(rf"^hold_trace: {args.level} {mode} (\d+) hold buffers traced", text, re.M)
    if not counted:
        raise TraceError(f"{mode} session gives no count of hold buffers, see {log}")
    rows = read_table(table)
    if len(rows) != int(counted.group(1)):
        raise TraceError(f"{table}: {len(rows)} rows for {counted.group(1)} hold buffers")
    say(f"{args.level} {mode} done in {time.time() - start:.0f} s")
    return rows


def read_table(path):
    if not os.path.isfile(path):
        raise TraceError(f"missing file {path}")
    rows = {}
    with open(path, newline="") as source:
        reader = csv.reader(source, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if not header or header[:4] != ["mode", "buffer", "cell", "slack_ps"]:
            raise TraceError(f"{path}: no header")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) == 5 and row[3] == "untimed":
                rows[row[1]] = {"untimed": row[4], "cell": row[2]}
                continue
            if len(row) != len(header):
                raise TraceError(f"{where}: cannot parse the line '{chr(9).join(row)[:80]}'")
            entry = dict(zip(header, row))
            try:
                for column in NUMBER_COLUMNS:
                    entry[column] = float(entry[column])
                entry["capture_early_ps"] = float(entry["capture_early_ps"]) if entry["capture_early_ps"] else None
                entry["hold_buffers"] = int(entry["hold_buffers"])
            except ValueError:
                raise TraceError(f"{where}: cannot parse the numbers of {row[1]}")
            rows[row[1]] = entry
    return rows


# Group of a path's end: a tile's pin bus, a port bus, or the first two
# levels of a register's name without bit indices
def end_group(entry):
    name = entry["end"]
    if entry["end_type"] == "tile":
        tile, pin = name.split("/", 1)
        return "tile input " + re.sub(r"\[\d+\]$", "", pin)
    if entry["end_type"] == "port":
        return "output port " + re.sub(r"\[\d+\]$", "", name)
    instance = name.rsplit("/", 1)[0]
    instance = re.sub(r"\$.*$", "", instance)
    levels = [re.sub(r"\[\d+\]", "", level) for level in instance.split(".")]
    return ".".join(levels[:2])


def percentiles(values):
    ordered = sorted(values)
    pick = lambda share: ordered[min(len(ordered) - 1, int(share * len(ordered)))]
    return (f"min {ordered[0]:.1f}, 10% {pick(0.1):.1f}, median {statistics.median(ordered):.1f}, "
            f"90% {pick(0.9):.1f}, max {ordered[-1]:.1f} ps")


# Bins of 1, 2, 5, 10, 20, 50 or 100 ps, the finest that gives at most 10
def median(values):
    return statistics.median(values) if values else float("nan")


def histogram(values):
    spread = max(values) - min(values)
    step = next((size for size in HISTOGRAM_STEPS if spread / size < 10), HISTOGRAM_STEPS[-1])
    counts = collections.Counter(step * (value // step) for value in values)
    most = max(counts.values())
    lines = []
    for low in sorted(counts):
        bar = "#" * max(1, round(40 * counts[low] / most))
        lines.append(f"    {low:>7.0f} to {low + step:>5.0f} ps {counts[low]:>6} {bar}")
    return lines


def summarize(level, modes, by_mode, out):
    buffers = sorted(by_mode[modes[0]])
    for mode in modes[1:]:
        if sorted(by_mode[mode]) != buffers:
            raise TraceError(f"{mode} traced other hold buffers than {modes[0]}")

    # The binding path of a buffer is its least slack over the modes, the
    # first mode winning a tie
    binding = {}
    never = []
    for buffer in buffers:
        timed = [by_mode[mode][buffer] for mode in modes if "untimed" not in by_mode[mode][buffer]]
        if not timed:
            never.append(buffer)
            continue
        binding[buffer] = min(timed, key=lambda entry: entry["slack_ps"])
    if not binding:
        raise TraceError("no hold buffer lies on a timed path in any mode")

    # One line a buffer, with its binding path and its slack in every mode
    table = os.path.join(out, "hold_buffers.tsv")
    columns = ["buffer", "cell", "mode", "slack_ps", "slack_without_ps", "start", "start_type", "launch_clock", "end",
               "end_type", "end_group", "capture_clock", "launch_ps", "reference_ps", "input_delay_ps", "capture_ps",
               "capture_early_ps", "capture_minus_reference_ps", "path_ps", "hold_buffers", "hold_delay_ps",
               "path_without_ps", "library_hold_ps", "uncertainty_ps", "crpr_ps", "requirement_ps"]
    columns += [f"slack_{mode}_ps" for mode in modes] + [f"slack_without_{mode}_ps" for mode in modes] + ["note"]
    with open(table, "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for buffer in buffers:
            entry = binding.get(buffer)
            if entry is None:
                entry = {"cell": by_mode[modes[0]][buffer]["cell"], "mode": "none",
                         "note": "; ".join(f"{mode} {by_mode[mode][buffer]['untimed']}" for mode in modes)}
            else:
                entry["end_group"] = end_group(entry)
                entry["capture_minus_reference_ps"] = entry["capture_ps"] - entry["reference_ps"]
            entry["buffer"] = buffer
            fields = [entry.get(column, "") for column in columns]
            for mode in modes:
                other = by_mode[mode][buffer]
                for key in ("slack", "slack_without"):
                    fields[columns.index(f"{key}_{mode}_ps")] = other.get(f"{key}_ps", "untimed")
            text = [f"{value:.2f}" if isinstance(value, float) else "" if value is None else str(value)
                    for value in fields]
            stream.write("\t".join(text) + "\n")

    # Distinct padded paths, each once however many buffers it holds
    paths = {}
    for entry in binding.values():
        paths[(entry["mode"], entry["start"], entry["end"])] = entry
    needed = [entry for entry in paths.values() if entry["slack_without_ps"] < 0]

    lines = [f"{level}: {len(buffers)} hold buffers at FF, in modes {', '.join(modes)}"]
    mode_counts = collections.Counter(entry["mode"] for entry in binding.values())
    lines.append("  binding mode (least slack through the buffer): "
                 + ", ".join(f"{mode} {mode_counts[mode]}" for mode in modes)
                 + (f", on no timed path {len(never)}" if never else ""))
    reasons = collections.defaultdict(list)
    for buffer in never:
        kinds = {by_mode[mode][buffer]["untimed"].split(",")[0] for mode in modes}
        reasons[" or ".join(sorted(kinds))].append(buffer)
    for reason, names in sorted(reasons.items()):
        example = by_mode[modes[0]][names[0]]["untimed"]
        lines.append(f"  on no timed path in any mode, {reason}: {len(names)} buffers, such as {names[0]} ({example})")
    worst = min(binding.values(), key=lambda entry: entry["slack_ps"])
    lines.append(f"  worst slack through a hold buffer {worst['slack_ps']:.2f} ps ({worst['mode']}, "
                 f"{worst['start']} to {worst['end']})")
    lines.append(f"  {len(paths)} distinct padded paths, {len(needed)} of which fail hold without their hold buffers; "
                 f"{sum(1 for entry in binding.values() if entry['slack_without_ps'] < 0)} buffers lie on those")
    spare = sum(1 for entry in binding.values() if entry["slack_without_ps"] >= SPARE_SLACK)
    lines.append(f"  {spare} buffers lie on binding paths that keep {SPARE_SLACK:.0f} ps or more of slack without "
                 f"their hold buffers")

    # Buffers by end group and by start type
    lines.append("  hold buffers by end group (binding path)")
    lines.append(f"    {'end group':<44} {'buffers':>8} {'paths':>6} {'ends':>6} {'median slack without':>21}")
    groups = collections.defaultdict(list)
    for entry in binding.values():
        groups[entry["end_group"]].append(entry)
    for group, entries in sorted(groups.items(), key=lambda item: -len(item[1])):
        group_paths = {(entry["mode"], entry["start"], entry["end"]) for entry in entries}
        ends = {entry["end"] for entry in entries}
        slack = median([entry["slack_without_ps"] for entry in entries])
        lines.append(f"    {group:<44} {len(entries):>8} {len(group_paths):>6} {len(ends):>6} {slack:>18.1f} ps")
    lines.append("  hold buffers by start type (binding path)")
    for start_type, count in collections.Counter(entry["start_type"] for entry in binding.values()).most_common():
        start_paths = [entry for entry in paths.values() if entry["start_type"] == start_type]
        lines.append(f"    {start_type:<12} {count:>6} buffers on {len(start_paths):>5} paths, median path "
                     f"{median([entry['path_ps'] for entry in start_paths]):.1f} ps with and "
                     f"{median([entry['path_without_ps'] for entry in start_paths]):.1f} ps without "
                     f"the hold buffers")

    # How much later than the budgets' reference each padded path is captured
    for label, chosen in (("every padded path", list(paths.values())), ("paths that need their buffers", needed)):
        if not chosen:
            lines.append(f"  capture arrival minus reference arrival, {label}: none")
            continue
        differences = [entry["capture_ps"] - entry["reference_ps"] for entry in chosen]
        lines.append(f"  capture arrival minus reference arrival, {label} ({len(chosen)}): {percentiles(differences)}")
        if chosen is needed:
            lines.extend(histogram(differences))
    for start_type in ("port", "register", "tile"):
        chosen = [entry for entry in needed if entry["start_type"] == start_type]
        if not chosen:
            continue
        capture = [entry["capture_ps"] - entry["reference_ps"] for entry in chosen]
        early = [entry["capture_early_ps"] - entry["reference_ps"] for entry in chosen
                 if entry["capture_early_ps"] is not None]
        launch = [entry["capture_ps"] - entry["launch_ps"] for entry in chosen]
        lines.append(f"  paths that need their buffers from a {start_type} ({len(chosen)}), medians:")
        lines.append(f"    capture {median(capture):.1f} ps after the reference ({median(early):.1f} ps early to "
                     f"early, the rest late against early), {median(launch):.1f} ps after the launch")
        lines.append(f"    requirement {median([entry['requirement_ps'] for entry in chosen]):.1f} ps "
                     f"(library hold {median([entry['library_hold_ps'] for entry in chosen]):.1f}, "
                     f"reconvergence credit {median([entry['crpr_ps'] for entry in chosen]):.1f}), path "
                     f"{median([entry['path_without_ps'] for entry in chosen]):.1f} ps without the buffers and "
                     f"{median([entry['path_ps'] for entry in chosen]):.1f} ps with")

    summary = os.path.join(out, "summary.txt")
    with open(summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    say(f"{level} table in {table}, summary in {summary}")



def main():
    parser = argparse.ArgumentParser(description="Hold paths through the hold buffers of a routed level, at FF")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--db", required=True, help="routed database of the level")
    parser.add_argument("--spef", required=True, help="its extracted parasitics")
    parser.add_argument("--macro-lib", action="append", help="FF view of a block that the level places")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    args = parser.parse_args()
    args.db = os.path.abspath(args.db)
    args.spef = os.path.abspath(args.spef)
    args.macro_lib = [os.path.abspath(path) for path in args.macro_lib or []]
    out = os.path.abspath(args.out)
    modes = args.modes.split()
    try:
        timer = os.environ.get("TIMER") or os.environ.get("PNR_EXE")
        if not timer:
            raise TraceError("no timer: set TIMER to the router's command, which reads its own databases")
        if not os.environ.get("LIBS_FF"):
            raise TraceError("no FF Liberty files in $LIBS_FF")
        if not 1 <= args.threads <= MAX_THREADS:
            raise TraceError(f"{args.threads} threads asked, at most {MAX_THREADS} allowed")
        if args.level == "fex_cluster" and not args.macro_lib:
            raise TraceError("the top needs the tile's FF view (--macro-lib)")
        for path in [args.db, args.spef] + args.macro_lib:
            if not os.path.isfile(path):
                raise TraceError(f"missing file {path}")
        os.makedirs(out, exist_ok=True)
        by_mode = {mode: trace_mode(args, timer, mode, out) for mode in modes}
        summarize(args.level, modes, by_mode, out)
    except (TraceError, OSError) as error:
        print(f"hold_trace: {error}")
        print("HOLD TRACE FAIL")
        return 1
    print("HOLD TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
