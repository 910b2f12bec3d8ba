#!/usr/bin/env python3
# Hold requirements of a block view raised to its input budgets

import argparse
import os
import re
import statistics
import sys

GROUP = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*"?([A-Za-z_]+)"?\s*;\s*$')
QUOTED = re.compile(r'"([^"]*)"')
TIME_UNIT = re.compile(r'^\s*time_unit\s*:\s*"?([^";]+)"?\s*;\s*$')
HOLD_TYPES = ("hold_rising", "hold_falling")
CONSTRAINTS = ("rise_constraint", "fall_constraint")


class ViewError(Exception):
    pass


def read_shifts(path):
    shifts = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["port", "slack_ps", "shift_ps"]:
            raise ViewError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ViewError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            try:
                slack, shift = float(fields[1]), float(fields[2])
            except ValueError:
                raise ViewError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if shift < 0 or shift != shift or abs(slack) > 1e6:
                raise ViewError(f"{path}:{number}: no usable shift in '{line.rstrip()}'")
            if fields[0] in shifts:
                raise ViewError(f"{path}:{number}: {fields[0]} stands twice")
            shifts[fields[0]] = shift
    if not shifts:
        raise ViewError(f"{path}: no input")
    return shifts


def shifted(text, shift, where):
    values = []
    for item in text.split(","):
        item = item.strip()
        try:
            value = float(item)
        except ValueError:
            raise ViewError(f"{where}: cannot read the value '{item}'")
        values.append(f"{value + shift:.4f}".rstrip("0").rstrip("."))
    return ",".join(values)


def raise_view(lines, shifts):
    out = []
    stack = []            # (group, argument) of each open group
    timing_type = {}      # depth of an open timing group -> its timing_type
    in_values = False
    time_unit = False
    hold_pins = {}
    tables = {}           # pin -> hold tables seen, and those shifted
    for number, line in enumerate(lines, 1):
        where = f"line {number}"
        header = GROUP.match(line)
        if header:
            stack.append((header.group(1), header.group(2)))
            out.append(line)
            continue
        if "{" in line or ("}" in line and line.strip() != "}"):
            raise ViewError(f"{where}: cannot follow the group in '{line.strip()}'")
        if line.strip() == "}":
            if not stack:
                raise ViewError(f"{where}: a group closes that was never opened")
            stack.pop()
            timing_type.pop(len(stack) + 1, None)
            out.append(line)
            continue
        unit = TIME_UNIT.match(line)
        if unit and unit.group(1) != "1ps":
            raise ViewError(f"{where}: the time unit is {unit.group(1)}, where the shifts are in 1ps")
        if unit:
            time_unit = True
        kind = TIMING_TYPE.match(line)
        if kind and stack and stack[-1][0] == "timing":
            timing_type[len(stack)] = kind.group(1)
        pin = next((argument for group, argument in reversed(stack) if group == "pin"), None)
        constraint = stack and stack[-1][0] in CONSTRAINTS
        hold = constraint and len(stack) >= 2 and stack[-2][0] == "timing" \
            and timing_type.get(len(stack) - 1) in HOLD_TYPES
        if hold and ("values" in line or in_values):
            if pin is None:
                raise ViewError(f"{where}: a hold constraint outside any pin")
            if "values" in line and not re.match(r'^\s*values\s*\(', line):
                raise ViewError(f"{where}: cannot read '{line.strip()}'")
            hold_pins.setdefault(pin, 0)
            if "values" in line:
                seen = tables.setdefault(pin, [0, 0])
                seen[0] += 1
            if pin in shifts:
                shift = shifts[pin]
                line = QUOTED.sub(lambda m: '"' + shifted(m.group(1), shift, where) + '"', line)
                hold_pins[pin] += 1
                if "values" in line:
                    tables[pin][1] += 1
            in_values = not line.rstrip().endswith(");")
        elif in_values:
            raise ViewError(f"{where}: values end outside their constraint")
        out.append(line)
    if stack:
        raise ViewError(f"the view ends inside {stack[-1][0]}({stack[-1][1]})")
    if not time_unit:
        raise ViewError("the view gives no time unit")
    partial = sorted(pin for pin, (seen, done) in tables.items() if pin in shifts and seen != done)
    if partial:
        raise ViewError(f"{len(partial)} inputs have hold tables left unshifted: {', '.join(partial[:8])}")
    missing = sorted(pin for pin, shift in shifts.items() if shift > 0 and not hold_pins.get(pin))
    if missing:
        raise ViewError(f"{len(missing)} inputs of the table have no hold constraint in the view: "
                        f"{', '.join(missing[:8])}")
    unmeasured = sorted(pin for pin in hold_pins if pin not in shifts)
    if unmeasured:
        raise ViewError(f"{len(unmeasured)} inputs with a hold constraint have no measured slack: "
                        f"{', '.join(unmeasured[:8])}")
    return out, hold_pins


def main():
    parser = argparse.ArgumentParser(description="Raise a block view's hold requirements to its input budgets")
    parser.add_argument("--view", required=True, help="the view as the timer wrote it")
    parser.add_argument("--shifts", required=True, help="port, slack_ps and shift_ps, tab-separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        shifts = read_shifts(args.shifts)
        with open(args.view) as stream:
            lines = stream.read().split("\n")
        if not lines or "library" not in "".join(lines[:3]):
            raise ViewError(f"{args.view}: no library at its head")
        out, hold_pins = raise_view(lines, shifts)
    except (OSError, ViewError) as error:
        print(f"view_budgets: {error}", file=sys.stderr)
        return 1
    note = "/* Generated by scripts/view_budgets.py: hold requirements raised to the input budgets */"
    first = 1 if out and out[0].startswith("/*") else 0
    out.insert(first, note)
    with open(args.out + ".tmp", "w") as stream:
        stream.write("\n".join(out))
    os.replace(args.out + ".tmp", args.out)
    raised = [shifts[pin] for pin in hold_pins if shifts[pin] > 0]
    if raised:
        print(f"view_budgets: raised the hold requirements of {len(raised)} of {len(hold_pins)} inputs by "
              f"{min(raised):.1f} to {max(raised):.1f} ps, median {statistics.median(raised):.1f} ps")
    else:
        print(f"view_budgets: none of {len(hold_pins)} inputs needed a raise")
    return 0


if __name__ == "__main__":
    sys.exit(main())
