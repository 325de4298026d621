#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

import cell_lists

TECH = Path(__file__).resolve().parent
WRITTEN = {"config.mk", "cells.mk", "make_tracks.tcl", "fastroute.tcl", "setRC.tcl", "pdn.tcl", "sg13g2.lyt", "fill.json",
           "dont_use.tsv", "clock_cells.tsv", "physical_cells.tsv", "inputs.sha256"}
LEFT_OUT = {"Readme.md", "sg13g2_update.py"}
TRACK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TRACK_HORIZONTAL = "Metal1"
HORIZONTAL = {"Metal1", "Metal3", "Metal5"}

# The kit's filler rules ask for 1 to 5 um shapes, 0.42 um apart and 0.42 um from other
# metal. Its own fill.json uses 2 x 5 um shapes and 1.0 um, which cannot fit between two
# rails (3.34 um apart) and left Metal1 to Metal5 under the 35% global minimum.
FILL_SPACE = 0.6
# Metal2 and Metal3 carry little of a block's own metal. At 0.6 um, and without 1 um
# squares, Metal2 came to 31.8% of the die on the first full block, so these two layers
# go down to the rules' 0.42 um. Their fill also sits mostly in the strips between a
# block's own wires, and with only 2, 1.5 and 1 um sides a strip keeps what is left over
# the next smaller side: Metal2 fell to 34.01% on ric_top run R12 with the same shape
# count as in R09 (37.92%) but a fifth less area. These layers therefore take short
# sides close to the strip left between two 0.2 um wires n tracks apart, less 0.42 um on
# each side: 1.36, 1.84 and 2.32 um on Metal2's 0.48 um grid (n = 5 to 7), 1.48, 1.9 and
# 2.32 um on Metal3's 0.42 um grid (n = 6 to 8), each with lengths of 5, 3 and 2 um.
DENSE_FILL = {"Metal2": 0.42, "Metal3": 0.42}
DENSE_SHORT = [2.32, 2.0, 1.84, 1.36, 1.0]
DENSE_LONG = [5.0, 3.0, 2.0, 1.0]
ESTIMATE_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def kit_files(stock):
    return {
        "config": stock / "config.mk",
        "slow": stock / "lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        "typical": stock / "lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        "fast": stock / "lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
        "io": stock / "lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
        "lef": stock / "lef/sg13g2_stdcell.lef",
        "tech_lef": stock / "lef/sg13g2_tech.lef",
        "lyt": stock / "sg13g2.lyt",
        "rules": stock / "IHP_rcx_patterns.rules",
        "fill": stock / "fill.json",
    }


def input_hash(stock, files, settings):
    digest = hashlib.sha256()
    for path in sorted(TECH.iterdir()):
        if path.is_file() and path.suffix in (".py", ".tcl", ".mk", ".csv"):
            digest.update(path.name.encode() + b"\0" + path.read_bytes())
    for key in sorted(files):
        digest.update(str(files[key]).encode() + b"\0" + files[key].read_bytes())
    for entry in sorted(stock.iterdir()):
        status = entry.stat()
        digest.update(f"{entry}:{status.st_size}:{status.st_mtime_ns}".encode())
    digest.update(repr(sorted(settings.items())).encode())
    return digest.hexdigest()


def lef_layers(tech_lef):
    layers = {}
    name = None
    for line in tech_lef.read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
            layers.setdefault(name, {})
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
        elif name and words and words[0] in ("TYPE", "DIRECTION", "PITCH") and len(words) >= 2:
            layers[name].setdefault(words[0].lower(), words[1])
    return layers


def site_size(cell_lef, site="CoreSite"):
    text = cell_lef.read_text()
    match = re.search(rf"SITE\s+{site}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, flags=re.S)
    if not match:
        sys.exit(f"no SITE {site} in {cell_lef}")
    return float(match.group(1)), float(match.group(2))


def tracks(layers, cell_lef, dbu=1000):
    width, height = site_size(cell_lef)
    pitch_y = float(layers[TRACK_HORIZONTAL]["pitch"])
    rows = height / pitch_y
    if abs(rows - round(rows)) > 1e-6:
        sys.exit(f"{TRACK_HORIZONTAL} pitch {pitch_y} does not divide the row height {height}")
    x_dbu, y_dbu = round(width * dbu), round(pitch_y * dbu)
    lines = [
        "# Tracks start on the first row, so that the cells' pins, which sit on the site and",
        f"# row grid, land on them. Pitches are the site width ({width} um) and a",
        f"# {int(round(rows))}th of the row height ({height} um).",
        "set block [ord::get_db_block]",
        "set die [$block getDieArea]",
        "set origin [[lindex [$block getRows] 0] getOrigin]",
        "set dbu [$block getDbUnitsPerMicron]",
        f"set x_offset [expr {{ (([lindex $origin 0] - [$die xMin]) % {x_dbu}) / double($dbu) }}]",
        f"set y_offset [expr {{ (([lindex $origin 1] - [$die yMin]) % {y_dbu}) / double($dbu) }}]",
        "",
    ]
    for layer in TRACK_LAYERS:
        lines.append(f"make_tracks {layer} -x_offset $x_offset -x_pitch {width} "
                     f"-y_offset $y_offset -y_pitch {pitch_y}")
    lines.append("make_tracks TopMetal1")
    return "\n".join(lines) + "\n"


def liberty_units(path):
    head = path.read_text(errors="replace")[:20000]
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", head)
    resistance = re.search(r'pulling_resistance_unit\s*:\s*"?1(\w+)"?', head)
    if not capacitance or not resistance:
        sys.exit(f"no capacitance or resistance unit in {path}")
    return capacitance.group(1).lower(), resistance.group(1).lower()


def set_rc(layer_rc, units):
    if units != ("pf", "kohm"):
        sys.exit(f"set_layer_rc takes the Liberty units, expected pf and kohm, found {units}")
    with open(layer_rc) as handle:
        rows = list(csv.DictReader(handle))
    names = [row["layer"] for row in rows]
    for layer in TRACK_LAYERS:
        if layer not in names:
            sys.exit(f"{layer_rc} has no row for {layer}")
    lines = []
    for row in rows:
        resistance = float(row["resistance_ohm_per_um"]) / 1000.0
        if row["layer"].startswith("Metal"):
            capacitance = float(row["capacitance_ff_per_um"]) / 1000.0
            lines.append(f"set_layer_rc -layer {row['layer']} -resistance {resistance:.5e} -capacitance {capacitance:.5e}")
        else:
            lines.append(f"set_layer_rc -via {row['layer']} -resistance {resistance:.5e}")
    lines.append("")
    lines.append("# Placement estimates take the mean of the signal layers.")
    layers = " ".join(ESTIMATE_LAYERS)
    lines.append(f"set_wire_rc -signal -layers {{{layers}}}")
    lines.append(f"set_wire_rc -clock -layers {{{layers}}}")
    return "\n".join(lines) + "\n"


def fill_rules(kit_fill):
    """The kit's fill with shapes that fit between the rails, still inside its filler rules."""
    rules = json.loads(kit_fill.read_text())
    for layer in TRACK_LAYERS:
        fill = rules["layers"][layer]["non-opc"]
        # density_fill pairs the two lists entry by entry and tries the pairs in order.
        if layer in DENSE_FILL:
            pairs = [(l, s) for s in DENSE_SHORT for l in DENSE_LONG if l >= s]
            long, short = [l for l, _ in pairs], [s for _, s in pairs]
        else:
            # Lengths and sides pair entry by entry: 5 x 2, 3 x 1.5, 2 x 1 and 1 x 1 um.
            # Up to release 1.1 the side list lacked its last entry, so that density_fill
            # read past the end of it for the 1 um length on Metal1 and Metal5 and left
            # the 1 um length out on Metal4 (it pairs only as many entries as the width
            # list holds). The 1 um square is the smallest shape that Metal2 and Metal3
            # already place.
            long, short = [5.0, 3.0, 2.0, 1.0], [2.0, 1.5, 1.0, 1.0]
        fill["width"], fill["height"] = (long, short) if layer in HORIZONTAL else (short, long)
        fill["space_to_fill"] = DENSE_FILL.get(layer, FILL_SPACE)
        fill["space_to_non_fill"] = DENSE_FILL.get(layer, FILL_SPACE)
    return json.dumps(rules, indent=2) + "\n"


def klayout_tech(lyt, layer_properties):
    text = lyt.read_text()
    text, count = re.subn(r"<layer-properties_file>.*?</layer-properties_file>",
                          f"<layer-properties_file>{layer_properties}</layer-properties_file>", text)
    if count != 1:
        sys.exit(f"{lyt} has {count} layer-properties_file entries, expected one")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stock", required=True, help="the flow's platform folder for the kit")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    stock = Path(arguments.stock).resolve()
    output = Path(arguments.output).resolve()
    files = kit_files(stock)
    for path in files.values():
        if not path.is_file():
            sys.exit(f"kit file missing: {path}")
    digest = input_hash(stock, files, {"output": str(output)})
    stamp = output / "inputs.sha256"
    if stamp.is_file() and stamp.read_text().strip() == digest:
        print(f"platform up to date: {output}")
        return

    layers = lef_layers(files["tech_lef"])
    routing = [name for name, data in layers.items() if data.get("type") == "ROUTING"]
    config = (TECH / "platform_config.mk").read_text()
    limits = [re.search(rf"^export {key}\s*\?=\s*(\S+)", config, flags=re.M) for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")]
    if not all(limits):
        sys.exit("platform_config.mk sets no MIN_ROUTING_LAYER or MAX_ROUTING_LAYER")
    lowest, highest = (match.group(1) for match in limits)
    for layer in (lowest, highest):
        if layer not in routing:
            sys.exit(f"{layer} is no routing layer of {files['tech_lef']}")
    if routing.index(lowest) > routing.index(highest):
        sys.exit("the lowest routing layer lies above the highest")

    staging = output.with_name(output.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)

    # KIT VIEWS BY LINK
    for entry in sorted(stock.iterdir()):
        if entry.name not in WRITTEN and entry.name not in LEFT_OUT:
            os.symlink(entry, staging / entry.name)

    # WRITTEN FILES
    (staging / "config.mk").write_text(config)
    (staging / "pdn.tcl").write_text((TECH / "pdn.tcl").read_text())
    (staging / "fastroute.tcl").write_text((TECH / "fastroute.tcl").read_text())
    (staging / "make_tracks.tcl").write_text(tracks(layers, files["lef"]))
    (staging / "setRC.tcl").write_text(set_rc(TECH / "layer_rc.csv", liberty_units(files["typical"])))
    (staging / "sg13g2.lyt").write_text(klayout_tech(files["lyt"], output / "sg13g2.lyp"))
    (staging / "fill.json").write_text(fill_rules(files["fill"]))
    cell_lists.main(["--slow", str(files["slow"]), "--typical", str(files["typical"]), "--fast", str(files["fast"]),
                     "--lef", str(files["lef"]), "--io-lib", str(files["io"]), "--stock-config", str(files["config"]),
                     "--layer-rc", str(TECH / "layer_rc.csv"), "--output", str(staging)])
    (staging / "inputs.sha256").write_text(digest + "\n")

    shutil.rmtree(output, ignore_errors=True)
    staging.rename(output)
    print(f"platform written: {output}")


if __name__ == "__main__":
    main()
