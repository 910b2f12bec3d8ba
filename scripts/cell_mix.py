#!/usr/bin/env python3
# Cell mix and scan chains of the routed block

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

SLVT_LIMIT_PCT = 28.0
HOLD_LIMIT_PCT = 8.0
CHAIN_SPREAD_LIMIT_PCT = 5.0
CHAIN_COUNT = 32
TILE_CHAIN_COUNT = 4
TILE_COUNT = 8

# The hold repair names each buffer it inserts hold<N>, in both levels
HOLD_BUFFER_NAME = re.compile(r"^hold\d+$")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

failures = []


def check(condition, message):
    status = "pass" if condition else "FAIL"
    print(f"  {status}: {message}")
    if not condition:
        failures.append(message)


# Read the LEF class of every cell and block
def read_classes(paths):
    classes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "CLASS":
                classes[name] = " ".join(words[1:])
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return classes


# Count instances, Vt flavours and hold buffers of one level
def count_cells(level, design, masters, classes):
    counts = {"cells": 0, "area": 0.0, "L": 0, "R": 0, "SL": 0, "hold": 0, "hold_area": 0.0, "blocks": 0}
    unknown = set()
    for instance, (master_name, _) in design["components"].items():
        master_class = classes.get(master_name)
        if master_class is None or master_name not in masters:
            unknown.add(master_name)
            continue
        if master_class in PHYSICAL_CLASSES:
            continue
        if master_class.startswith("BLOCK"):
            counts["blocks"] += 1
            continue
        width, height = masters[master_name]["size"]
        counts["cells"] += 1
        counts["area"] += width * height
        flavour = VT_SUFFIX.search(master_name)
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            unknown.add(master_name)
        if HOLD_BUFFER_NAME.match(instance):
            counts["hold"] += 1
            counts["hold_area"] += width * height
    check(not unknown, f"{level}: every master known with a flavour ({len(unknown)} unknown"
          f"{': ' + sorted(unknown)[0] if unknown else ''})")
    check(counts["cells"] > 0, f"{level}: {counts['cells']} cells")
    print(f"{level}: {counts['cells']} cells, {counts['area']:.1f} um2, LVT {counts['L']}, RVT {counts['R']}, "
          f"SLVT {counts['SL']}, {counts['hold']} hold buffers of {counts['hold_area']:.1f} um2")
    return counts


# Trace the tile's chains, then the top's, each through its tile
def chain_lengths(lane, top, masters):
    tile_lengths = []
    drivers = floorplan.build_drivers(lane, masters)
    tile_flops = sum(1 for master, _ in lane["components"].values() if floorplan.is_scan_flop(master))
    seen = set()
    for index in range(TILE_CHAIN_COUNT):
        start, flops, _ = floorplan.trace_chain(lane, masters, drivers, f"scan_out[{index}]", {})
        traced = start or "no scan input"
        check(start == f"scan_in[{index}]",
              f"tile chain {index} from scan_in[{index}] (traced to {traced}), {len(flops)} flops")
        tile_lengths.append(len(flops))
        seen.update(flops)
    check(len(seen) == tile_flops, f"tile chains hold all {tile_flops} scan flops once ({len(seen)} seen)")
    plain = sum(1 for master, _ in lane["components"].values() if master.startswith("DFF"))
    check(plain == 0, f"tile has no flop outside the chains ({plain} plain flops)")

    lengths = []
    drivers = floorplan.build_drivers(top, masters)
    top_flops = sum(1 for master, _ in top["components"].values() if floorplan.is_scan_flop(master))
    seen = set()
    for index in range(CHAIN_COUNT):
        start, flops, blocks = floorplan.trace_chain(top, masters, drivers, f"scan_out[{index}]", {"fex_lane": True})
        tile = index // TILE_CHAIN_COUNT
        chain = index % TILE_CHAIN_COUNT
        through = blocks == [(f"u_lane{tile}", chain)]
        length = len(flops) + tile_lengths[chain]
        check(start == f"scan_in[{index}]" and through,
              f"chain {index}: {len(flops)} top flops and tile {tile} chain {chain}, {length} flops")
        lengths.append(length)
        seen.update(flops)
    check(len(seen) == top_flops, f"top chains hold all {top_flops} scan flops once ({len(seen)} seen)")
    plain = sum(1 for master, _ in top["components"].values() if master.startswith("DFF"))
    check(plain == 0, f"top has no flop outside the chains ({plain} plain flops)")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--kit-lefs", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    args = parser.parse_args()

    # Read the cells and both levels
    lef_paths = sorted(glob.glob(args.kit_lefs)) + [args.lane_lef]
    for path in lef_paths[-1:] + [args.lane_def, args.top_def]:
        if not os.path.isfile(path):
            print(f"cell_mix: cannot read {path}")
            print("CELL MIX FAIL")
            return 1
    if len(lef_paths) < 2:
        print(f"cell_mix: no cell LEF at {args.kit_lefs}")
        print("CELL MIX FAIL")
        return 1
    masters = floorplan.read_lefs(lef_paths)
    classes = read_classes(lef_paths)
    print(f"cell_mix: reading {args.lane_def}")
    lane = floorplan.read_def(args.lane_def)
    print(f"cell_mix: reading {args.top_def}")
    top = floorplan.read_def(args.top_def)

    # Count both levels, the tile once for each copy
    lane_counts = count_cells("tile", lane, masters, classes)
    top_counts = count_cells("top", top, masters, classes)
    check(top_counts["blocks"] == TILE_COUNT, f"top holds {top_counts['blocks']} tiles")
    total = {key: top_counts[key] + TILE_COUNT * lane_counts[key] for key in lane_counts if key != "blocks"}
    print(f"block: {total['cells']} cells, {total['area']:.1f} um2 (top and {TILE_COUNT} tiles, no fill or taps)")

    # SLVT share of instances
    if total["cells"]:
        slvt_pct = 100.0 * total["SL"] / total["cells"]
        lvt_pct = 100.0 * total["L"] / total["cells"]
        rvt_pct = 100.0 * total["R"] / total["cells"]
        print(f"block: LVT {lvt_pct:.1f}%, RVT {rvt_pct:.1f}%, SLVT {slvt_pct:.1f}% of instances")
        check(slvt_pct <= SLVT_LIMIT_PCT, f"SLVT {total['SL']} of {total['cells']} instances, {slvt_pct:.2f}% "
              f"(limit {SLVT_LIMIT_PCT:.0f}%)")

    # Hold buffers, from the repair of every mode in one pass
    if total["area"]:
        hold_pct = 100.0 * total["hold_area"] / total["area"]
        check(hold_pct < HOLD_LIMIT_PCT, f"hold buffers {total['hold']}, {total['hold_area']:.1f} um2, "
              f"{hold_pct:.2f}% of cell area (limit {HOLD_LIMIT_PCT:.0f}%)")

    # Chains and their balance
    lengths = chain_lengths(lane, top, masters)
    if lengths and max(lengths) > 0:
        spread_pct = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        check(len(lengths) == CHAIN_COUNT and spread_pct <= CHAIN_SPREAD_LIMIT_PCT,
              f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, spread {spread_pct:.2f}% "
              f"(limit {CHAIN_SPREAD_LIMIT_PCT:.0f}%)")

    if failures:
        print(f"CELL MIX FAIL: {len(failures)} check(s) missed")
        return 1
    print("CELL MIX PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
