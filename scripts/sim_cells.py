#!/usr/bin/env python3
# Cell models for other threshold voltages

import argparse
import pathlib
import re
import sys

SUFFIX = "_ASAP7_75t_"
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
INSTANCE = re.compile(r"^\s+(\w+" + SUFFIX + r"(?:R|L|SL))\s", re.M)


def kit_modules(folder):
    modules = {}
    for path in sorted(pathlib.Path(folder).glob("asap7sc7p5t_*.v")) + [pathlib.Path(folder) / "empty.v"]:
        text = path.read_text()
        starts = list(MODULE.finditer(text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            body = body[:body.find("endmodule")]
            pins = [pin.strip() for pin in (match.group(2) or "").split(",") if pin.strip()]
            directions = {}
            for declaration in DIRECTION.finditer(body):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            modules[match.group(1)] = [(pin, directions.get(pin, "input")) for pin in pins]
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    # Collect the cells that the netlists use
    used = set()
    for netlist in options.netlists:
        used.update(INSTANCE.findall(pathlib.Path(netlist).read_text()))
    modules = kit_modules(options.kit)

    # Wrap each missing cell around its RVT twin, since the kit ships RVT models only.
    # Fill, tap and decap cells have no pins and become empty modules.
    lines = ["// Cell wrappers for the simulation, written by scripts/sim_cells.py", ""]
    missing = []
    for cell in sorted(used):
        if cell in modules:
            continue
        base, flavour = cell.rsplit(SUFFIX, 1)
        twin = base + SUFFIX + "R"
        pins = modules.get(twin)
        if pins is None:
            missing.append(cell)
            continue
        if not pins:
            lines += [f"module {cell};", "endmodule", ""]
            continue
        lines.append(f"module {cell} ({', '.join(pin for pin, _ in pins)});")
        for pin, direction in pins:
            lines.append(f"  {direction} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
        lines += [f"  {twin} u_cell ({connections});", "endmodule", ""]
    if missing:
        sys.exit("sim cells: no model for " + " ".join(missing))
    pathlib.Path(options.output).write_text("\n".join(lines) + "\n")
    print(f"sim cells: {len(used)} cell types, wrappers in {options.output}")


if __name__ == "__main__":
    main()
