#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_withdrawn.py : no withdrawn SRAM shape in netlist or GDS
# ----------------------------------------------------------------------------
#
# Usage: check_withdrawn.py NETLIST [GDS ...]

import re
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_1024x32"
SHAPE = re.compile(r"RM_IHPSG13_[12]P_\d+x\d+\w*")


def netlist_names(path):
    names = []
    with open(path, encoding="utf-8", errors="replace") as netlist:
        for number, line in enumerate(netlist, 1):
            names += [(name, f"line {number}") for name in SHAPE.findall(line)]
    return names


def gds_names(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    return [(cell.name, f"cell {cell.name}") for cell in layout.each_cell() if SHAPE.fullmatch(cell.name)]


def main():
    if len(sys.argv) < 2:
        print("usage: check_withdrawn.py NETLIST [GDS ...]", file=sys.stderr)
        return 2

    failed = False
    for index, name in enumerate(sys.argv[1:]):
        path = Path(name)
        kind = "netlist" if index == 0 else "gds"
        if not path.is_file():
            print(f"FAIL {kind} {path}: missing")
            failed = True
            continue
        try:
            names = netlist_names(path) if kind == "netlist" else gds_names(path)
        except Exception as error:
            print(f"FAIL {kind} {path}: not read ({error})")
            failed = True
            continue

        # The design holds nine SRAM macros, so a file that names none is
        # not its netlist or GDS, and a pass on it would prove nothing.
        withdrawn = [place for macro, place in names if macro.startswith(WITHDRAWN)]
        if not names:
            print(f"FAIL {kind} {path}: names no SRAM shape at all")
            failed = True
        elif withdrawn:
            more = f" and {len(withdrawn) - 1} more" if len(withdrawn) > 1 else ""
            print(f"FAIL {kind} {path}: {WITHDRAWN} at {withdrawn[0]}{more}")
            failed = True
        else:
            shapes = sorted({macro for macro, _ in names})
            print(f"PASS {kind} {path}: no {WITHDRAWN}, only {', '.join(shapes)}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
