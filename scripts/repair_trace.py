#!/usr/bin/env python3
# Cells that each repair step added, and the ends that asked for them

import argparse
import collections
import re
import sys
from pathlib import Path

STAGES = ["global_place", "place", "cts", "global_route", "route", "final"]
BUFFER = re.compile(r"^(BUF|INV|HB)")


class TraceError(Exception):
    pass


# Group of an instance or pin name: its first two levels, indices folded
def group_of(name):
    name = name.split("/")[0]
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"\$.*$", "", name)
    return ".".join(name.split(".")[:2])


def read_trace_lines(path):
    steps = collections.OrderedDict()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4 and fields[1] in ("added", "removed", "resized"):
                step = steps.setdefault(fields[0], {"added": [], "removed": [], "resized": [], "reason": []})
                step[fields[1]].append((fields[2], fields[3]))
            elif len(fields) == 5 and fields[1] == "reason":
                step = steps.setdefault(fields[0], {"added": [], "removed": [], "resized": [], "reason": []})
                try:
                    step["reason"].append((fields[2], fields[3], float(fields[4])))
                except ValueError:
                    raise TraceError(f"{path}:{number}: cannot read the slack in '{line.rstrip()}'")
            else:
                raise TraceError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    return steps


# Components and nets of a DEF: master of each instance, and each net's pins
def read_def(path):
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END NETS"):
                section = None
                current = None
                continue
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+)", stripped)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    nets[current] = []
                    stripped = stripped[2 + len(stripped.split()[1]):]
                if current is not None:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                        nets[current].append((inst.replace("\\", ""), pin))
                if stripped.endswith(";"):
                    current = None
    if not masters:
        raise TraceError(f"{path}: no components")
    return masters, nets


# The first driver upstream of a repeater that is not a repeater itself
def source_groups(masters, nets):
    driver_net = {}
    input_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in ("Y", "QN", "Q", "CON", "SN"):
                driver_net.setdefault(inst, net)
            elif pin == "A":
                input_net[inst] = net
    net_driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if net not in net_driver:
                    net_driver[net] = ("PIN", net)
            elif pin in ("Y", "QN", "Q", "CON", "SN") or (masters.get(inst) == "fex_lane" and pin.startswith("out_")):
                net_driver[net] = (inst, pin)

    def source(inst):
        seen = 0
        while BUFFER.match(masters.get(inst, "")) and inst in input_net and seen < 200:
            driver = net_driver.get(input_net[inst])
            if driver is None:
                return "no driver found"
            if driver[0] == "PIN":
                return "port " + re.sub(r"\[\d+\]", "[]", driver[1])
            if masters.get(driver[0]) == "fex_lane":
                return "tile " + re.sub(r"\[\d+\]", "[]", driver[1])
            inst = driver[0]
            seen += 1
        return group_of(inst)

    return source


def report_level(build, level, final_def):
    folder = Path(build) / level / "trace"
    if not folder.is_dir():
        raise TraceError(f"{folder}: no trace")
    masters, nets = read_def(final_def or Path(build) / level / "final.def")
    source = source_groups(masters, nets)
    print(f"\n{level}: cells by repair step, and how many stand in the routed layout")
    print(f"  {'stage':13s} {'step':17s} {'added':>7s} {'removed':>7s} {'resized':>7s} {'standing':>8s} {'ends or pins':>12s}")
    total_standing = 0
    sources = {}
    for stage in STAGES:
        path = folder / f"{stage}.tsv"
        if not path.exists():
            raise TraceError(f"{path}: missing")
        for step, record in read_trace_lines(path).items():
            standing = [name for name, master in record["added"] if name in masters]
            total_standing += len(standing)
            print(f"  {stage:13s} {step:17s} {len(record['added']):7d} {len(record['removed']):7d} "
                  f"{len(record['resized']):7d} {len(standing):8d} {len(record['reason']):12d}")
            sources[(stage, step)] = (standing, record["reason"])
    for (stage, step), (standing, reasons) in sources.items():
        if reasons:
            groups = collections.Counter()
            worst = {}
            for check, pin, slack in reasons:
                key = (check, group_of(pin))
                groups[key] += 1
                worst[key] = min(worst.get(key, 0.0), slack)
            print(f"\n{level} {stage} {step}: ends or pins that missed before it, by group")
            for (check, group), count in groups.most_common(12):
                print(f"  {check:12s} {count:6d} worst {worst[(check, group)]:10.1f}  {group}")
            if len(groups) > 12:
                rest = sum(count for key, count in groups.items()) - sum(c for _, c in groups.most_common(12))
                print(f"  {'':12s} {rest:6d} in {len(groups) - 12} more groups")
        repeaters = [name for name in standing if BUFFER.match(masters[name])]
        if repeaters:
            groups = collections.Counter(source(name) for name in repeaters)
            print(f"\n{level} {stage} {step}: {len(repeaters)} standing repeaters by the logic that drives their chain")
            for group, count in groups.most_common(10):
                print(f"  {count:6d}  {group}")
            if len(groups) > 10:
                rest = len(repeaters) - sum(c for _, c in groups.most_common(10))
                print(f"  {rest:6d}  in {len(groups) - 10} more groups")
    print(f"\n{level}: {total_standing} cells from traced steps stand in the routed layout")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--levels", default="fex_lane,fex_cluster")
    parser.add_argument("--top-def", help="routed DEF of the top, if not the build's own")
    args = parser.parse_args()
    try:
        for level in args.levels.split(","):
            report_level(args.build, level, args.top_def if level == "fex_cluster" else None)
    except (TraceError, OSError) as error:
        print(f"repair_trace: {error}")
        print("REPAIR TRACE FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
