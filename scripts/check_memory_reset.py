#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_memory_reset.py : macro pin registers take the re-timed reset
# ----------------------------------------------------------------------------

import json
import os
import subprocess
import sys

MACRO_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
MEMORY_RESET = "memory_rst_n"
MACROS = 9


def fail(text):
    print(f"MEMORY_RESET FAIL: {text}")
    sys.exit(1)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out = os.environ.get("MEMORY_RESET_DIR", os.path.join(root, "build", "memory_reset"))
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    os.makedirs(out, exist_ok=True)
    os.chdir(root)

    design = json.load(open("design.json"))
    libraries = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [f"{kit}/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib" for name in design["macros"]]
    for path in libraries:
        if not os.path.isfile(path):
            fail(f"missing Liberty {path}")

    # elaborated, flattened netlist with the kit cells as black boxes
    netlist = os.path.join(out, "htp.json")
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_slang -D SYNTHESIS --top {design['top']} -G MATRIX_SIZE=4 " + " ".join(design["files"]),
               f"hierarchy -top {design['top']}", "proc", "flatten", "opt_clean", f"write_json {netlist}"]
    with open(os.path.join(out, "cone.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out, "yosys.log"), "-s", os.path.join(out, "cone.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"yosys stopped ({result.returncode}), see {out}/yosys.log")

    module = json.load(open(netlist))["modules"][design["top"]]
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(name)
    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        drivers[bit] = name

    # registers in the fan-in of every macro input pin
    macros = [name for name, cell in cells.items() if cell["type"] in design["macros"]]
    if len(macros) != MACROS:
        fail(f"{len(macros)} macros in the netlist, expected {MACROS}")
    registers = set()
    for macro in macros:
        stack = [bit for pin in MACRO_PINS for bit in cells[macro]["connections"][pin] if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit not in drivers:
                continue
            seen.add(bit)
            cell = cells[drivers[bit]]
            if cell["type"].startswith("$") and "dff" in cell["type"] or cell["type"] in ("$dlatch", "$adlatch"):
                registers.add(drivers[bit])
                continue
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    stack += [x for x in cell["connections"][port] if isinstance(x, int)]
    if not registers:
        fail("no register found in the fan-in of the macro pins")

    # each must be cleared by the re-timed copy and by nothing else
    wrong = []
    for name in sorted(registers):
        cell = cells[name]
        reset = cell["connections"].get("ALOAD") or cell["connections"].get("ARST")
        if not reset or not isinstance(reset[0], int) or MEMORY_RESET not in names.get(reset[0], set()):
            source = "none" if not reset else ", ".join(sorted(names.get(reset[0], {str(reset[0])})))[:60]
            wrong.append(f"{name.replace('$driver$', '')} ({cell['type']}, reset {source})")
    print(f"CHECK {len(registers)} register groups reach {len(macros)} macros' pins {', '.join(MACRO_PINS)}")
    if wrong:
        for line in wrong[:20]:
            print(f"  not on {MEMORY_RESET}: {line}")
        fail(f"{len(wrong)} of {len(registers)} register groups are not cleared by {MEMORY_RESET}")
    print(f"MEMORY_RESET PASS: every one is cleared by {MEMORY_RESET}")


if __name__ == "__main__":
    main()
