#!/usr/bin/env python3
import argparse
import math
from pathlib import Path

import numpy

STAGES = ("placement", "cts", "global_route")
STEP = 0.01                                # ns


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1]) if len(fields) == 2 else None
        except ValueError:
            slacks[fields[0]] = None
        if slacks[fields[0]] is None:
            raise SystemExit(f"{path}:{number}: not an endpoint and a slack: {line!r}")
    if not slacks:
        raise SystemExit(f"{path}: no endpoints")
    return slacks


def statistics(losses):
    values = numpy.array(losses)
    return (f"{len(values):6d} {numpy.median(values):8.3f} {numpy.percentile(values, 99):8.3f} "
            f"{numpy.percentile(values, 99.9):8.3f} {values.max():8.3f}")


def main():
    parser = argparse.ArgumentParser(
        description="Stage margins from endpoint slacks written by stage_slacks.tcl, with the endpoints "
                    "that lose slack for a known cause other than estimation set apart")
    parser.add_argument("--placement", type=Path, required=True)
    parser.add_argument("--cts", type=Path, required=True)
    parser.add_argument("--global-route", type=Path, required=True)
    parser.add_argument("--final", type=Path, required=True, help="the ECO round's database with its extraction")
    parser.add_argument("--base-final", type=Path, required=True,
                        help="the base flow's routed database with its extraction, before the ECO round")
    parser.add_argument("--tree-loss", type=float, default=0.5,
                        help="placement to tree loss that marks an endpoint of the placement causes (ns)")
    parser.add_argument("--eco-loss", type=float, default=0.3,
                        help="loss in the ECO round that marks an endpoint of the shift hold repair (ns)")
    arguments = parser.parse_args()

    stages = {"placement": read_slacks(arguments.placement), "cts": read_slacks(arguments.cts),
              "global_route": read_slacks(arguments.global_route)}
    final = read_slacks(arguments.final)
    base_final = read_slacks(arguments.base_final)

    eco_class = {pin for pin in final if pin in base_final and base_final[pin] - final[pin] > arguments.eco_loss}
    tree_class = {pin for pin in stages["placement"]
                  if pin in stages["cts"] and stages["placement"][pin] - stages["cts"][pin] > arguments.tree_loss}
    print(f"ECO round loses over {arguments.eco_loss} ns: {len(eco_class)} endpoints")
    print(f"placement to tree loses over {arguments.tree_loss} ns: {len(tree_class)} endpoints")
    print()
    print(f"{'stage':14s} {'set':9s} {'count':>6s} {'median':>8s} {'p99':>8s} {'p99.9':>8s} {'worst':>8s}")
    margins = {}
    for stage in STAGES:
        earlier = stages[stage]
        common = sorted(set(earlier) & set(final))
        apart = eco_class | (tree_class if stage == "placement" else set())
        kept = [pin for pin in common if pin not in apart]
        every = [earlier[pin] - final[pin] for pin in common]
        losses = [earlier[pin] - final[pin] for pin in kept]
        print(f"{stage:14s} {'all':9s} {statistics(every)}")
        print(f"{stage:14s} {'kept':9s} {statistics(losses)}")
        worst = kept[int(numpy.argmax(losses))]
        margins[stage] = max(0.0, math.ceil(round(max(losses) / STEP, 6)) * STEP)
        print(f"{'':14s} margin {margins[stage]:.2f} ns, set by {worst} ({earlier[worst]:.3f} -> {final[worst]:.3f})")
        for pin in sorted(kept, key=lambda pin: final[pin] - earlier[pin])[1:6]:
            print(f"{'':14s}   {earlier[pin] - final[pin]:.3f}  {pin} ({earlier[pin]:.3f} -> {final[pin]:.3f})")
    print()
    for stage in STAGES:
        print(f"{stage},{margins[stage]:.2f}")


if __name__ == "__main__":
    main()
