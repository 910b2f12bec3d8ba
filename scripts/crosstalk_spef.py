#!/usr/bin/env python3
# Selected nets' sections of a SPEF file

import argparse
import re
import sys

CAP_UNITS_FF = {"FF": 1.0, "PF": 1000.0, "NF": 1.0e6}
SECTION_KEYWORDS = {"*CONN", "*CAP", "*RES", "*INDUC", "*END"}


def stop(message):
    print(f"crosstalk_spef: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Read the header and name map, up to the first net
def read_header(path):
    header = []
    names = {}
    cap_unit = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                break
            header.append(line)
            words = line.split()
            if len(words) == 3 and words[0] == "*C_UNIT":
                unit = words[2].upper()
                if unit not in CAP_UNITS_FF:
                    stop(f"capacitance unit '{words[2]}' not understood")
                cap_unit = float(words[1]) * CAP_UNITS_FF[unit]
            elif len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                names[words[0]] = plain(words[1])
    if cap_unit is None:
        stop(f"no *C_UNIT line in {path}")
    return header, names, cap_unit


# Yield each net's name and lines, checking every capacitance line
def sections(path, names):
    with open(path) as stream:
        lines = None
        net = None
        part = None
        for number, line in enumerate(stream, 1):
            words = line.split()
            if line.startswith("*D_NET"):
                if lines is not None or len(words) != 3:
                    stop(f"line {number}: net section not understood")
                net = names.get(words[1], plain(words[1]))
                lines = [line]
                part = None
                continue
            if lines is None:
                continue
            lines.append(line)
            if words and words[0] in SECTION_KEYWORDS:
                part = words[0]
                if part == "*END":
                    yield net, lines
                    lines = None
                continue
            if part == "*CAP" and words:
                if len(words) not in (3, 4) or not words[0].isdigit():
                    stop(f"line {number}: capacitance not understood: {line.strip()}")
                try:
                    float(words[-1])
                except ValueError:
                    stop(f"line {number}: capacitance not understood: {line.strip()}")
        if lines is not None:
            stop(f"net {net} has no *END")


# Ground and coupling entries of one section
def capacitances(lines):
    ground = []
    coupling = []
    part = None
    for line in lines[1:]:
        words = line.split()
        if words and words[0] in SECTION_KEYWORDS:
            part = words[0]
        elif part == "*CAP" and len(words) == 3:
            ground.append((words[1], float(words[2])))
        elif part == "*CAP" and len(words) == 4:
            coupling.append((words[1], words[2], float(words[3])))
    return ground, coupling


def same_value(first, second):
    return abs(first - second) <= 1e-6 * max(abs(first), abs(second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name first on each line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the selection
    selected = set()
    with open(args.nets) as stream:
        for line in stream:
            if line.strip():
                selected.add(plain(line.split()[0]))
    if not selected:
        stop(f"no nets in {args.nets}")

    # Copy the header and the selected nets' sections
    header, names, cap_unit = read_header(args.spef)
    found = {}
    nodes = set()
    ground_total = 0.0
    with open(args.output, "w") as output:
        output.writelines(header)
        for net, lines in sections(args.spef, names):
            if net not in selected:
                continue
            if net in found:
                stop(f"net {net} has two sections")
            output.writelines(lines)
            output.write("\n")
            ground, coupling = capacitances(lines)
            ground_total += sum(value for _, value in ground)
            found[net] = coupling
            nodes.update(node for node, _ in ground)
            nodes.update(first for first, _, _ in coupling)
    missing = sorted(selected - set(found))
    if missing:
        stop(f"{len(missing)} selected nets have no section, the first {missing[0]}")

    # The reader grounds each coupling on the net whose section lists it, so
    # every coupling of a selected net must be listed in its own section and
    # again, with the same value, in the other net's. A pair of nodes can hold
    # several couplings, which are compared as sorted lists.
    listed = {}
    for coupling in found.values():
        for first, second, value in coupling:
            listed.setdefault((first, second), []).append(value)
    mirrored = {}
    for net, lines in sections(args.spef, names):
        for first, second, value in capacitances(lines)[1]:
            if second in nodes:
                mirrored.setdefault((second, first), []).append(value)
    unmatched = 0
    for key in set(listed) | set(mirrored):
        ours = sorted(listed.get(key, []))
        theirs = sorted(mirrored.get(key, []))
        if len(ours) != len(theirs) or not all(map(same_value, ours, theirs)):
            unmatched += 1
    if unmatched:
        stop(f"{unmatched} node pairs of the selected nets do not list their couplings in both nets' sections")

    coupling_total = sum(value for coupling in found.values() for _, _, value in coupling)
    count = sum(len(coupling) for coupling in found.values())
    print(f"crosstalk_spef: {len(found)} nets written to {args.output}")
    print(f"crosstalk_spef: ground {ground_total * cap_unit:.3f} fF, "
          f"coupling {coupling_total * cap_unit:.3f} fF in {count} entries, each listed in both nets' sections")


if __name__ == "__main__":
    main()
