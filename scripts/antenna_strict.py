#!/usr/bin/env python3
import argparse
import re
from collections import Counter
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as rdb

from check_common import ROOT, CheckError, main, need, result

NAME = "antenna_strict"
LIMIT = "0 unlisted"

# Each cumulative rule compares the sum of the ratios up to its layer with the limit.
LAYERS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
          "TopMetal2": "tm2"}
VIAS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for rule in "be" for layer in LAYERS]
         + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])


def sum_tag(rule):
    name = rule.split("_", 1)[-1]
    if name == "Metal1":
        return "m1_ratio"
    if name in LAYERS:
        return f"sum_m1_{LAYERS[name]}"
    if name == "Via1":
        return "sum_v1"
    if name in VIAS:
        return f"sum_v1_{VIAS[name]}"
    return None


def read_report(path, top):
    database = rdb.ReportDatabase("antenna")
    try:
        database.load(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path} does not read as a report database: {error}")
    if "antenna_strict.drc" not in database.generator:
        raise CheckError(f"{path} comes from '{database.generator}', not from the strict copy of the deck")
    if database.top_cell_name != top:
        raise CheckError(f"{path} reports on top cell '{database.top_cell_name}', not {top}")

    categories = {}
    for category in database.each_category():
        categories[category.name()] = category
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise CheckError(f"{path} lacks the rules {', '.join(missing)}, so the deck did not finish")
    limits = {}
    for rule in RULES:
        match = re.search(r"[=:]\s*(\d+(?:\.\d+)?)\.?\s*$", categories[rule].description)
        if match:
            limits[rule] = float(match[1])
        elif sum_tag(rule):
            raise CheckError(f"no limit in the description of {rule}: {categories[rule].description}")

    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        shape = None
        values = {}
        for value in item.each_value():
            if value.tag_id:
                if value.is_float():
                    values[database.tag_name(value.tag_id)] = value.float()
            elif value.is_polygon():
                shape = value.polygon().bbox()
            elif value.is_box():
                shape = value.box()
            elif value.is_edge_pair():
                shape = value.edge_pair().bbox()
            elif value.is_edge():
                shape = value.edge().bbox()
        if shape is None:
            raise CheckError(f"a marker of {rule} in {path} has no shape")
        if sum_tag(rule) and sum_tag(rule) not in values:
            raise CheckError(f"a marker of {rule} in {path} has no value {sum_tag(rule)}")
        for transformation in placements(database, item.cell_id()):
            centre = (transformation * shape).center()
            markers.append({"rule": rule, "x": centre.x, "y": centre.y, "ratio": values.get(sum_tag(rule)),
                            "limit": limits.get(rule)})
    return markers


def placements(database, cell_id):
    """Every transformation from a report cell into the top cell."""
    cell = database.cell_by_id(cell_id)
    if cell.name() == database.top_cell_name:
        return [kdb.DCplxTrans()]
    found = []
    for reference in cell.each_reference():
        for parent in placements(database, reference.parent_cell_id):
            found.append(parent * reference.trans)
    if not found:
        raise CheckError(f"report cell {cell.name()} is not placed in {database.top_cell_name}")
    return found


def pending_lines(path):
    lines = []
    for line in need(path, "pending list").read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith(NAME):
            lines.append(line)
    return lines


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, help="report database of the strict antenna deck")
    parser.add_argument("--top", default="ric_top")
    parser.add_argument("--pending", default=ROOT / "signoff" / "pending", type=Path)
    arguments = parser.parse_args()

    markers = read_report(need(arguments.report, "antenna report"), arguments.top)
    listed = pending_lines(arguments.pending)
    counts = Counter(marker["rule"] for marker in markers)
    print("markers per rule:")
    for rule in RULES:
        if counts[rule]:
            print(f"  {rule:16} {counts[rule]:5d}")

    # One gate breaks the cumulative rules of every layer above the one that first exceeds
    # the limit, so the markers are listed by gate, and signoff/pending names the gate by
    # its location.
    gates = {}
    for marker in markers:
        gates.setdefault((round(marker["x"], 3), round(marker["y"], 3)), []).append(marker)
    unlisted = 0
    for (x, y), found in sorted(gates.items()):
        location = f"({x:.3f}, {y:.3f})"
        worst = max(found, key=lambda marker: -1 if marker["ratio"] is None else marker["ratio"] / marker["limit"])
        figure = "" if worst["ratio"] is None else f", ratio {worst['ratio']:.1f} against {worst['limit']:g}"
        listed_here = any(location in line for line in listed)
        unlisted += 0 if listed_here else len(found)
        rules = ", ".join(sorted((marker["rule"] for marker in found), key=RULES.index))
        print(f"  gate at {location} um{figure}: {rules}; {'pending' if listed_here else 'not in signoff/pending'}")

    print(f"{arguments.report}: markers {len(markers)}, in signoff/pending {len(markers) - unlisted}")
    return result(NAME, unlisted == 0, f"{unlisted} unlisted", LIMIT,
                  f"markers of the strict deck on {arguments.top}: {len(markers)}")


if __name__ == "__main__":
    main(NAME, LIMIT, check)
