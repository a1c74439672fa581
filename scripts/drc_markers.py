#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_markers.py : kit DRC markers by place, traced into SRAMs
# ----------------------------------------------------------------------------
#
# Usage: $PYTHON_EXE scripts/drc_markers.py DRC_FOLDER GDS BUILD_FOLDER

import functools
import hashlib
import itertools
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

SRAM = re.compile(r"RM_IHPSG13_[12]P_\d+x\d+_c\d\w*")
TOLERANCE_UM = 0.01
THREADS = 4
KIT = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2"
DECKS = KIT / "libs.tech/klayout/tech/drc"
SRAM_GDS = KIT / "libs.ref/sg13g2_sram/gds"
PLACES = ("between", "on macro", "elsewhere")


class Failed(Exception):
    pass


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failed(f"{path} does not read: {error}")
    if len(layout.top_cells()) != 1:
        raise Failed(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def placements(layout):
    top = layout.top_cell().cell_index()

    @functools.cache
    def of(index):
        if index == top:
            return (db.DCplxTrans(),)
        found = []
        for parent in layout.cell(index).each_parent_inst():
            for element in parent.child_inst().cell_inst.each_cplx_trans():
                found += [outer * element.to_itrans(layout.dbu) for outer in of(parent.parent_cell_index())]
        return tuple(found)

    return of


def load_report(path):
    report = rdb.ReportDatabase("")
    try:
        report.load(str(path))
    except RuntimeError as error:
        raise Failed(f"{path} does not read: {error}")
    return report


# A marker of a deep run sits in a cell and stands for every placement of
# that cell, or of its variant's orientation, while the report lists only one
# of them. It is repeated over the GDS's placements and then made unique.
def markers(path, report, layout):
    if report.top_cell_name != layout.top_cell().name:
        raise Failed(f"{path} reports on {report.top_cell_name}, the GDS's top cell is {layout.top_cell().name}")
    where = placements(layout)
    found = set()
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        cell = report.cell_by_id(item.cell_id())
        name, variant = cell.name(), cell.variant()
        if not layout.has_cell(name):
            raise Failed(f"{path} has a {rule} marker in cell {name}, which the GDS does not hold")
        chosen = where(layout.cell(name).cell_index())
        if variant:
            try:
                orientation = db.DCplxTrans.from_s(variant)
            except RuntimeError:
                orientation = None
            if orientation is None or orientation.disp != db.DVector():
                raise Failed(f"{path} has a {rule} marker in {name} variant {variant}, which is no orientation")
            wanted = (orientation.angle, orientation.is_mirror(), orientation.mag)
            chosen = [trans for trans in chosen if (trans.angle, trans.is_mirror(), trans.mag) == wanted]
        shape = db.DBox()
        for value in item.each_value():
            for form in ("box", "polygon", "edge_pair", "edge", "path"):
                if getattr(value, f"is_{form}")():
                    shape += getattr(value, form)().bbox()
        if shape.empty():
            raise Failed(f"{path} has a {rule} marker without a shape")
        for trans in chosen:
            found.add((rule, (trans * shape).to_itype(layout.dbu)))
    return found


def facing_gaps(boxes):
    gaps = []
    for a, b in itertools.combinations(boxes, 2):
        left, right = max(a.left, b.left), min(a.right, b.right)
        bottom, top = max(a.bottom, b.bottom), min(a.top, b.top)
        if left < right and bottom >= top:
            gap = db.Box(left, top, right, bottom)
        elif bottom < top and left >= right:
            gap = db.Box(right, bottom, left, top)
        else:
            continue
        if not any(gap.enlarged(-1, -1).overlaps(other) for other in boxes if other not in (a, b)):
            gaps.append(gap)
    return gaps


# Deck and rule set
def kit_deck(path, report):
    match = re.search(r"script='([^']+)'", report.generator)
    if not match:
        raise Failed(f"{path} names no DRC script")
    script = Path(match[1])
    return identify(script if script.is_file() else path.parent / script.name)


def identify(script):
    if script.resolve().is_relative_to(DECKS.resolve()):
        return script.resolve()
    try:
        text = script.read_text()
    except OSError as error:
        raise Failed(f"DRC script {script} does not read: {error}")

    # Copies of a kit deck, whole or cut
    for deck in (DECKS / "ihp-sg13g2.drc", DECKS / "rule_decks/sg13g2_maximal.drc"):
        if set(text.splitlines()) <= set(deck.read_text().splitlines()):
            return deck
    for included in re.findall(r"^#\s*%include\s+(\S+)", text, re.M):
        if (script.parent / included).is_file():
            return identify(script.parent / included)
    raise Failed(f"{script} is not one of the kit's decks and includes none")


def kit_tables(path, report):
    patterns = {}
    for file in (DECKS / "rule_decks").glob("*/*.drc"):
        text = file.read_text()
        gate = re.search(r"TABLES\.include\?\('(\w+)'\)", text)
        for name in re.findall(r"output\(\s*['\"](.*?)['\"]", text) if gate else ():
            patterns[".+".join(map(re.escape, re.split(r"#\{[^}]*\}", name)))] = gate[1]
    tables = set()
    for category in report.each_category():
        found = {table for pattern, table in patterns.items() if re.fullmatch(pattern, category.name())}
        if not found:
            raise Failed(f"{path}: rule {category.name()} is in no table of the kit's deck")
        tables |= found
    return sorted(tables)


# SRAM alone, cached
def sram_alone(name, deck, tables, build):
    gds = SRAM_GDS / f"{name}.gds"
    if not gds.is_file():
        raise Failed(f"no layout of {name} in {SRAM_GDS}")
    key = hashlib.sha256(gds.read_bytes() + deck.read_bytes() + " ".join(tables).encode()).hexdigest()[:12]
    folder = build.resolve() / name
    report = folder / f"{deck.stem}_{key}.lyrdb"
    if report.is_file():
        return gds, report

    folder.mkdir(parents=True, exist_ok=True)
    partial, log = report.with_name(f"{report.stem}_partial.lyrdb"), report.with_suffix(".log")
    log.unlink(missing_ok=True)

    # Deep mode, the kit's default, is about five times quicker than flat on
    # an SRAM. Spread over the placements, its markers equal a flat run's.
    switches = {"input": gds, "topcell": name, "report": partial, "log": log, "run_mode": "deep", "threads": THREADS}
    if deck.name == "ihp-sg13g2.drc":
        switches["tables"] = " ".join(tables)
        switches |= {f"no_{part}": "true" for part in ("feol", "beol", "offgrid", "angle", "pin", "forbidden")}
    command = ["klayout", "-b", "-r", str(deck)]
    command += [word for key, value in switches.items() for word in ("-rd", f"{key}={value}")]
    print(f"running {deck.name} {' '.join(tables)} on {name} alone, log {log}", flush=True)
    done = subprocess.run(command, capture_output=True, text=True)
    if done.returncode or not partial.is_file() or "completed" not in done.stdout:
        raise Failed(f"{deck.name} did not complete on {name}: exit {done.returncode}, see {log}")
    partial.rename(report)
    return gds, report


def main():
    if len(sys.argv) != 4:
        print("usage: drc_markers.py DRC_FOLDER GDS BUILD_FOLDER", file=sys.stderr)
        return 2
    folder, gds, build = map(Path, sys.argv[1:])

    # Block and its SRAMs
    if not DECKS.is_dir():
        raise Failed(f"no kit DRC decks in {DECKS}: PDK_ROOT is not set or wrong")
    if not gds.is_file():
        raise Failed(f"no GDS {gds}")
    layout = read_layout(gds)
    dbu = layout.dbu
    tolerance = round(TOLERANCE_UM / dbu)
    macros = []
    for instance in layout.top_cell().each_inst():
        if SRAM.fullmatch(instance.cell.name):
            if instance.is_regular_array():
                raise Failed(f"SRAM {instance.cell.name} is placed as an array")
            outline = (instance.dcplx_trans * instance.cell.dbbox()).to_itype(dbu)
            macros.append((instance.cell.name, instance.dcplx_trans, outline))
    if not macros:
        raise Failed(f"{gds} places no SRAM in its top cell {layout.top_cell().name}")
    outlines = [outline for _, _, outline in macros]
    gaps = facing_gaps(outlines)
    print(f"{gds}: top cell {layout.top_cell().name}, {len(macros)} SRAMs, {len(gaps)} gaps between facing edges")

    # Markers by rule and place
    paths = sorted(folder.glob("*.lyrdb"))
    if not paths:
        raise Failed(f"no *.lyrdb in {folder}")
    counts, on_macro = Counter(), []
    for path in paths:
        report = load_report(path)
        for rule, box in markers(path, report, layout):
            inside = [macro for macro in macros if box.inside(macro[2].enlarged(tolerance, tolerance))]
            if inside:
                place = "on macro"
                on_macro.append((path, report, rule, box, inside[0]))
            elif any(box.enlarged(1, 1).overlaps(gap.enlarged(tolerance, tolerance)) for gap in gaps):
                place = "between"
            else:
                place = "elsewhere"
            counts[rule, place] += 1
    rules = sorted({rule for rule, _ in counts})
    print(f"{len(paths)} reports in {folder}")
    print(f"{'rule':<24}" + "".join(f"{place:>12}" for place in PLACES))
    for rule in rules:
        print(f"{rule:<24}" + "".join(f"{counts[rule, place]:>12}" for place in PLACES))
    print(f"{'total':<24}" + "".join(f"{sum(counts[rule, place] for rule in rules):>12}" for place in PLACES))

    # Markers on macros against each SRAM alone
    sources, alone, expected, verdicts = {}, {}, {}, Counter()
    for path, report, rule, box, (name, trans, outline) in on_macro:
        if path not in sources:
            deck = kit_deck(path, report)
            sources[path] = deck, tuple(kit_tables(path, report) if deck.name == "ihp-sg13g2.drc" else ())
        source = (name, *sources[path])
        if source not in alone:
            sram_gds, sram_report = sram_alone(*source, build)
            sram = read_layout(sram_gds)
            alone[source] = sram.dbu, markers(sram_report, load_report(sram_report), sram)
        key = (source, str(trans), rule)
        if key not in expected:
            sram_dbu, found = alone[source]
            shapes = [(trans * shape.to_dtype(sram_dbu)).to_itype(dbu) for other, shape in found if other == rule]
            shapes = [shape.enlarged(1, 1) for shape in shapes]
            expected[key] = db.Region(shapes).sized(tolerance)

        # A marker can be a point or a line, which as a region is empty.
        carried = (db.Region(box.enlarged(1, 1)) - expected[key]).is_empty()
        verdicts[rule, carried] += 1
        verdict = "carried by the SRAM's own layout" if carried else "unexplained"
        print(f"{rule:<16} {name} at {trans.disp.x:.3f},{trans.disp.y:.3f} {box.to_dtype(dbu)}: {verdict}")
    for rule in sorted({rule for rule, _ in verdicts}):
        print(f"{rule:<16} carried {verdicts[rule, True]}, unexplained {verdicts[rule, False]}")

    # Verdict
    between = sum(counts[rule, "between"] for rule in rules)
    unexplained = sum(number for (_, carried), number in verdicts.items() if not carried)
    if between or unexplained:
        print(f"FAIL {between} markers between macros, {unexplained} on macros unexplained")
        return 1
    print(f"PASS no marker between macros, {len(on_macro)} on macros carried by the SRAMs' own layouts")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print(f"FAIL {error}")
        sys.exit(1)
