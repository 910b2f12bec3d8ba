#!/usr/bin/env python3
# Worst paths of timing reports

import argparse
import re
import sys

START = re.compile(r"^Startpoint: (\S+)(?: \((.*)\))?")
END = re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?")
GROUP = re.compile(r"^Path Group: (.+)")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


# Read every path of one report as start, end, group and slack
def read_paths(path):
    paths = []
    start = end = group = None
    with open(path) as report:
        for line in report:
            match = START.match(line)
            if match:
                start, end, group = match.group(1), None, None
                continue
            match = END.match(line)
            if match:
                end = match.group(1)
                continue
            match = GROUP.match(line)
            if match:
                group = match.group(1).strip()
                continue
            match = SLACK.match(line)
            if match:
                if start is None or end is None:
                    sys.exit(f"worst_paths: {path}: a slack line without its start and end points")
                paths.append((float(match.group(1)), start, end, group or "?"))
                start = end = group = None
    if not paths:
        sys.exit(f"worst_paths: {path}: no path read")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--group", help="keep only this path group")
    parser.add_argument("--skip-start", help="leave out paths whose start point matches this pattern")
    parser.add_argument("--unit", choices=["ps", "ns"], default="ps", help="time unit of the reports")
    args = parser.parse_args()

    # Print the worst paths of each report, one endpoint each
    for path in args.reports:
        paths = read_paths(path)
        if args.group:
            paths = [entry for entry in paths if entry[3] == args.group]
            if not paths:
                sys.exit(f"worst_paths: {path}: no path in group {args.group}")
        if args.skip_start:
            paths = [entry for entry in paths if not re.search(args.skip_start, entry[1])]
        seen = set()
        print(path)
        for slack, start, end, group in sorted(paths):
            if end in seen:
                continue
            seen.add(end)
            slack *= 1000 if args.unit == "ns" else 1
            print(f"  {slack:8.1f} ps  {group:10s} {start} -> {end}")
            if len(seen) == args.count:
                break


if __name__ == "__main__":
    main()
