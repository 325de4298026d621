#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
from pathlib import Path

import numpy

from check_common import ROOT, CheckError, liberty, main, need, openroad, result, work_folder

NAME = "stage_margins"
TABLE = ROOT / "scripts" / "stage_margins.csv"
CONFIG = ROOT / "flow" / "config.mk"
FINAL = "6_final"
STAGES = {                                 # database, parasitics, clock tree built
    "placement": ("3_place", "placement", 0),
    "cts": ("4_cts", "placement", 1),
    "global_route": ("5_1_grt", "global_routing", 1),
}
# The flow's setup repair at each stage works to that stage's margin.
REPAIR_SETTINGS = {"placement": "PLACE_SETUP_SLACK_MARGIN", "cts": "CTS_SETUP_SLACK_MARGIN",
                   "global_route": "GRT_SETUP_SLACK_MARGIN"}
STEP = 0.01                                # ns
# read_spef names every net and pin that the database lacks, so a SPEF of another database shows here.
FOREIGN_SPEF = re.compile(r"STA-16(48|49|50)")


def slacks(database, sdc, tree, parasitics, corner, folder):
    table = folder / f"{database.stem}.tsv"
    log = folder / f"{database.stem}.log"
    lines = openroad(ROOT / "scripts" / "stage_slacks.tcl", log, 3600,
                     {"CHECK_LIBS": liberty(corner), "CHECK_DB": database.resolve(), "CHECK_SDC": sdc.resolve(),
                      "CHECK_TREE": tree, "CHECK_RC": Path(os.environ.get("TECH_PLATFORM_DIR", "")) / "setRC.tcl",
                      "CHECK_PARASITICS": parasitics, "CHECK_SLACKS": table},
                     what=f"openroad on {database.name}")
    foreign = sum(1 for line in log.read_text().splitlines() if FOREIGN_SPEF.search(line))
    if foreign:
        raise CheckError(f"{parasitics} names {foreign} nets or pins that {database.name} lacks, see {log}")
    found = {name: float(value) for name, value in (line.split("\t") for line in table.read_text().splitlines())}
    if not found or ["endpoints", str(len(found))] not in lines:
        raise CheckError(f"no endpoint slacks from {database.name}, see {log}")
    return found


def read_table(path):
    margins = {row["stage"]: float(row["margin_ns"]) for row in csv.DictReader(need(path, "stage margin table").open())}
    missing = sorted((set(STAGES) | {"signoff"}) - set(margins))
    if missing:
        raise CheckError(f"{path.name} lacks the stages {', '.join(missing)}")
    if margins["signoff"] != 0:
        raise CheckError(f"{path.name} gives sign-off a margin of {margins['signoff']} ns, not 0")
    if any(value < 0 for value in margins.values()):
        raise CheckError(f"{path.name} has a negative margin")
    return margins


def check_config(path, margins):
    settings = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(\S+)", need(path, "flow configuration").read_text(), re.M))
    for stage, name in REPAIR_SETTINGS.items():
        if name not in settings:
            raise CheckError(f"{path.name} does not set {name}")
        if abs(float(settings[name]) - margins[stage]) > 1e-9:
            raise CheckError(f"{path.name} repairs {stage} to {name} = {settings[name]} ns, the table has "
                             f"{margins[stage]:.2f} ns")
        print(f"{stage}: repair margin {name} = {settings[name]} ns, stage margin {margins[stage]:.2f} ns")


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", type=Path, help="the flow's results folder with the earlier stages")
    parser.add_argument("--spef", type=Path,
                        help="extracted parasitics of the final database, which lies beside them as 6_final.odb; "
                             "default 6_final.spef in the results")
    parser.add_argument("--table", default=TABLE, type=Path)
    parser.add_argument("--config", default=CONFIG, type=Path)
    parser.add_argument("--corner", default="slow", choices=["slow", "fast"])
    parser.add_argument("--sdc", type=Path,
                        help="an SDC of the checkout, read at every stage in place of the one that the flow wrote")
    parser.add_argument("--run", default="", help="the run's name, for the proposed table")
    arguments = parser.parse_args()
    margins = read_table(arguments.table)
    check_config(arguments.config, margins)
    folder = work_folder("margins")
    results = Path(os.path.abspath(arguments.results))
    spef = Path(os.path.abspath(need(arguments.spef or results / f"{FINAL}.spef", "SPEF")))
    final_database = need(spef.parent / f"{FINAL}.odb", "final database beside the SPEF")

    def stage_sdc(database):
        return need(arguments.sdc or database.with_suffix(".sdc"), f"SDC of {database.name}")

    def name(path):
        return path.relative_to(ROOT) if path.is_relative_to(ROOT) else Path(path.parent.name) / path.name

    final = slacks(final_database, stage_sdc(final_database), 1, spef, arguments.corner, folder)
    constraints = f"{name(arguments.sdc.resolve())} at every stage" if arguments.sdc else "the SDC of each stage"
    print(f"final: {final_database} with {spef.name}, {arguments.corner} corner, {constraints}")
    print(f"{'stage':14s} {'endpoints':>9s} {'median':>8s} {'p99':>8s} {'worst':>8s} {'margin':>8s} {'below':>6s}"
          f"  worst endpoint (stage -> final)")
    proposals, below_total, examples = [], 0, []
    for stage, (database, parasitics, tree) in STAGES.items():
        database = need(results / f"{database}.odb", f"{database} database")
        earlier = slacks(database, stage_sdc(database), tree, parasitics, arguments.corner, folder)
        common = sorted(set(earlier) & set(final))
        if not common:
            raise CheckError(f"no endpoint of {database.name} is in {final_database.name}")
        differences = numpy.array([earlier[pin] - final[pin] for pin in common])
        margin = margins[stage]
        below = [pin for pin in common if final[pin] < earlier[pin] - margin]
        below_total += len(below)
        examples += [(earlier[pin] - margin - final[pin], stage, pin) for pin in below]
        worst = common[int(numpy.argmax(differences))]
        print(f"{stage:14s} {len(common):9d} {numpy.median(differences):8.3f} {numpy.percentile(differences, 99):8.3f} "
              f"{differences.max():8.3f} {margin:8.3f} {len(below):6d}  {worst} "
              f"({earlier[worst]:.3f} -> {final[worst]:.3f})")
        if len(common) < len(earlier):
            print(f"{'':14s} {len(earlier) - len(common)} endpoints of {database.name} are not in the final database")
        proposed = max(0.0, math.ceil(round(differences.max() / STEP, 6)) * STEP)
        proposals.append([stage, f"{proposed:.2f}",
                          f"{arguments.run + ': ' if arguments.run else ''}worst slack_{stage} - slack_final over all "
                          f"{len(common)} endpoints, {name(database)} "
                          f"against {name(final_database)} with {spef.name}, {arguments.corner} corner, {constraints}; "
                          f"set by {worst} ({earlier[worst]:.3f} -> {final[worst]:.3f} ns), rounded up to "
                          f"{STEP * 1000:.0f} ps"])

    for excess, stage, pin in sorted(examples, reverse=True)[:10]:
        print(f"below: {stage:14s} {pin} by {excess:.3f} ns")
    proposal = folder / "stage_margins_proposed.csv"
    with proposal.open("w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["stage", "margin_ns", "source"])
        writer.writerows(proposals)
        writer.writerow(["signoff", "0.00", f"{arguments.run + ': ' if arguments.run else ''}the reference, extracted "
                                            f"slack of {name(final_database)} with {spef.name}"])
    print(f"proposed margins in {proposal}")
    return result(NAME, below_total == 0, below_total, 0,
                  f"pairs of endpoint and stage where the extracted slack falls below that stage's slack less its "
                  f"margin, margins from {arguments.table.name}, final {name(final_database)}")


if __name__ == "__main__":
    main(NAME, "0", check)
