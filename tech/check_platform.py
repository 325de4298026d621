#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

import liberty

TECH = Path(__file__).resolve().parent
ROUTING = ("Metal2", "Metal5")
TRACK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TRACK_PITCH = (0.48, 0.42)
FILL_SIZE = (1.0, 5.0)  # filler width rules MxFil.a1 and a2
FILL_SPACE = 0.42  # filler space rules MxFil.b and c
ADJUSTMENTS = {"Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15}
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
TABLES = {"dont_use.tsv": ("scope", {"never", "instance", "pads"}),
          "clock_cells.tsv": ("use", {"tree", "trunk", "inverter", "gate", "lockup", "no"}),
          "physical_cells.tsv": ("use", {"fill", "decap", "antenna", "tie", "other"})}


class Report:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed.append(message)
        return condition


def code_lines(path):
    return [line.split("#", 1)[0] for line in path.read_text().splitlines() if line.split("#", 1)[0].strip()]


def make_value(text, name):
    match = re.search(rf"^(?:export\s+)?{name}\s*[?:+]?=\s*(.*)$", text, flags=re.M)
    return match.group(1).strip() if match else None


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()
    platform = Path(arguments.platform)
    report = Report()

    needed = ["config.mk", "cells.mk", "make_tracks.tcl", "fastroute.tcl", "setRC.tcl", "pdn.tcl", "sg13g2.lyt",
              "sg13g2.lyp", "fill.json", "tapcell.tcl", "rcx_patterns.rules", *TABLES,
              *(f"lib/sg13g2_stdcell_{corner}.lib" for corner in CORNERS), "lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
              "lef/sg13g2_tech.lef", "lef/sg13g2_stdcell.lef"]
    missing = [name for name in needed if not (platform / name).exists()]
    if not report.check(not missing, f"missing in {platform}: {' '.join(missing)}"):
        finish(report)

    # ROUTING LAYERS
    config = (platform / "config.mk").read_text()
    report.check(make_value(config, "MIN_ROUTING_LAYER") == ROUTING[0], f"MIN_ROUTING_LAYER is not {ROUTING[0]}")
    report.check(make_value(config, "MAX_ROUTING_LAYER") == ROUTING[1], f"MAX_ROUTING_LAYER is not {ROUTING[1]}")
    lyt = (platform / "sg13g2.lyt").read_text()
    properties = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", lyt)
    report.check(properties and Path(properties.group(1)).is_absolute() and Path(properties.group(1)).exists(),
                 "sg13g2.lyt does not name an existing .lyp by absolute path")

    # METAL FILL
    fill = json.loads((platform / "fill.json").read_text())["layers"]
    kit_fill = json.loads(((platform / "lef").resolve().parent / "fill.json").read_text())["layers"]
    for layer in TRACK_LAYERS:
        shapes = fill[layer]["non-opc"]
        sizes = shapes["width"] + shapes["height"]
        # density_fill pairs the lists entry by entry over the width list and reads past
        # the end of a shorter height list.
        report.check(len(shapes["width"]) == len(shapes["height"]),
                     f"{layer} fill has {len(shapes['width'])} widths and {len(shapes['height'])} heights")
        report.check(all(FILL_SIZE[0] <= size <= FILL_SIZE[1] for size in sizes),
                     f"{layer} fill sizes {sizes} leave {FILL_SIZE[0]} to {FILL_SIZE[1]} um")
        report.check(min(shapes["space_to_fill"], shapes["space_to_non_fill"]) >= FILL_SPACE,
                     f"{layer} fill spacing is under {FILL_SPACE} um")
    for layer in ("TopMetal1", "TopMetal2"):
        report.check(fill.get(layer) == kit_fill.get(layer), f"{layer} fill differs from the kit's")

    # TRACKS
    tracks = {}
    for line in code_lines(platform / "make_tracks.tcl"):
        words = line.split()
        if words[:1] == ["make_tracks"] and len(words) > 1:
            options = dict(zip(words[2::2], words[3::2]))
            tracks[words[1]] = options
    for layer in TRACK_LAYERS:
        options = tracks.get(layer, {})
        pitch = (float(options.get("-x_pitch", "nan")), float(options.get("-y_pitch", "nan")))
        report.check(pitch == TRACK_PITCH, f"{layer} tracks have pitch {pitch}, expected {TRACK_PITCH}")
    report.check("TopMetal2" not in tracks, "make_tracks.tcl gives TopMetal2 tracks")

    # GLOBAL ROUTE ADJUSTMENTS
    adjustments = {}
    for line in code_lines(platform / "fastroute.tcl"):
        words = line.split()
        if words[:1] == ["set_global_routing_layer_adjustment"] and len(words) == 3:
            adjustments[words[1]] = float(words[2])
    report.check(adjustments == ADJUSTMENTS, f"fastroute.tcl adjusts {adjustments}, expected {ADJUSTMENTS}")

    # POWER GRID TEMPLATE
    pdn = code_lines(platform / "pdn.tcl")
    report.check(not any("TopMetal2" in line for line in pdn), "pdn.tcl uses TopMetal2")
    text = "\n".join(pdn)
    report.check(re.search(r"define_pdn_grid\s.*-pins\s+\{?TopMetal1\}?", text) is not None,
                 "pdn.tcl gives no TopMetal1 block pins")
    report.check(re.search(r"add_pdn_stripe\s.*-layer Metal1 .*-followpins", text) is not None,
                 "pdn.tcl has no Metal1 followpin rails")
    report.check(re.search(r"add_pdn_stripe\s.*-layer TopMetal1", text) is not None, "pdn.tcl has no TopMetal1 straps")
    report.check(re.search(r"add_pdn_connect -grid sram -layers \{Metal4 Metal5\}", text) is not None,
                 "pdn.tcl does not join the SRAMs' Metal4 pins to Metal5")

    # CELL TABLES
    libraries = {corner: {cell.name: cell for cell in liberty.read(platform / f"lib/sg13g2_stdcell_{corner}.lib")
                          .children("cell")} for corner in CORNERS}
    pads = {cell.name for cell in liberty.read(platform / "lib/sg13g2_io_typ_1p2V_3p3V_25C.lib").children("cell")}
    tables = {}
    for name, (column, allowed) in TABLES.items():
        rows = read_table(platform / name)
        tables[name] = rows
        report.check(rows, f"{name} is empty")
        seen = set()
        for row in rows:
            cell = row.get("cell") or ""
            report.check(cell not in seen, f"{name}: {cell} is listed twice")
            seen.add(cell)
            report.check(row.get(column) in allowed, f"{name}: {cell} has {column} {row.get(column)!r}")
            reason = (row.get("reason") or "").strip()
            report.check(len(reason.split()) >= 4, f"{name}: {cell} has no reason")
            if row.get(column) == "pads":
                report.check(cell in pads, f"{name}: {cell} is in no pad Liberty")
            else:
                absent = [corner for corner in CORNERS if cell not in libraries[corner]]
                report.check(not absent, f"{name}: {cell} is missing from the {' '.join(absent)} Liberty")

    barred = {row["cell"] for row in tables["dont_use.tsv"] if row["scope"] == "never"}
    tree = [row["cell"] for row in tables["clock_cells.tsv"] if row["use"] == "tree"]
    report.check(tree, "clock_cells.tsv has no tree buffer")
    report.check(not barred & set(tree), f"clock tree cells on the don't-use list: {sorted(barred & set(tree))}")
    fill = [row["cell"] for row in tables["physical_cells.tsv"] if row["use"] == "fill"]
    for cell in fill:
        footprint = libraries["typ_1p20V_25C"][cell].attributes.get("cell_footprint", "") if cell in \
            libraries["typ_1p20V_25C"] else ""
        report.check(footprint.lower() == "fill", f"fill cell {cell} has footprint {footprint!r}")

    # LISTS FOR THE FLOW
    cells_mk = (platform / "cells.mk").read_text()
    expected = {
        "TECH_DONT_USE_CELLS": [row["cell"] for row in tables["dont_use.tsv"] if row["scope"] != "pads"],
        "TECH_PAD_DONT_USE_CELLS": [row["cell"] for row in tables["dont_use.tsv"] if row["scope"] == "pads"],
        "TECH_CTS_BUF_LIST": tree,
        "TECH_FILL_CELLS": fill,
    }
    for variable, cells in expected.items():
        value = make_value(cells_mk, variable)
        report.check(value is not None and value.split() == cells, f"cells.mk {variable} differs from the tables")
    report.check(make_value(config, "FILL_CELLS") == "$(TECH_FILL_CELLS)", "FILL_CELLS is not the fill list")
    report.check("$(TECH_DONT_USE_CELLS)" in (make_value(config, "DONT_USE_CELLS") or ""),
                 "DONT_USE_CELLS does not take the don't-use list")
    report.check(make_value(config, "CTS_BUF_LIST") == "$(TECH_CTS_BUF_LIST)", "CTS_BUF_LIST is not the tree list")

    # LAYER RC
    with open(TECH / "layer_rc.csv", newline="") as handle:
        rows = list(csv.DictReader(handle))
    table = {row["layer"]: row for row in rows}
    for layer in TRACK_LAYERS:
        report.check(layer in table and table[layer]["source"].strip(), f"layer_rc.csv has no sourced row for {layer}")
    written = {}
    for line in code_lines(platform / "setRC.tcl"):
        words = line.split()
        if words[:1] == ["set_layer_rc"]:
            options = dict(zip(words[1::2], words[2::2]))
            written[options.get("-layer") or options.get("-via")] = options
    for layer, row in table.items():
        options = written.get(layer, {})
        resistance = float(options.get("-resistance", "nan")) * 1000.0
        report.check(abs(resistance - float(row["resistance_ohm_per_um"])) <= 1e-4 * float(row["resistance_ohm_per_um"]),
                     f"setRC.tcl resistance of {layer} differs from layer_rc.csv")
        if row["capacitance_ff_per_um"]:
            capacitance = float(options.get("-capacitance", "nan")) * 1000.0
            report.check(abs(capacitance - float(row["capacitance_ff_per_um"]))
                         <= 1e-4 * float(row["capacitance_ff_per_um"]),
                         f"setRC.tcl capacitance of {layer} differs from layer_rc.csv")
    typical = (platform / "lib/sg13g2_stdcell_typ_1p20V_25C.lib").read_text(errors="replace")[:20000]
    report.check(re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", typical, flags=re.I) is not None
                 and re.search(r'pulling_resistance_unit\s*:\s*"1kohm"', typical) is not None,
                 "the typical Liberty's units are not pF and kohm, which setRC.tcl assumes")
    finish(report)


def finish(report):
    for message in report.failed:
        print(f"FAIL {message}")
    print(f"{report.passed} passed, {len(report.failed)} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
