"""Pairs of endpoint and stage below their requirement-5 bound on run R40, by class.

Usage: python3 runs/r40/below_bound.py [FOLDER]
Reads the stage_margins check's slack files of R40 (endpoint, slack in ns), copied
gzipped into this folder: slack_3_place, slack_4_cts, slack_5_1_grt and slack_6_final
(the ECO round's database with its extraction), and slack_base_6_final (the base
flow's routed database with its own extraction, timed by scripts/stage_slacks.tcl as
the check times the others). The margins are those of scripts/stage_margins.csv at
commit 94853ce. Prints, for each stage, the pairs below the bound, the least extracted
slack among them, the pairs under 1.85 ns of extracted slack, and the ECO round's loss
(base routed slack less final slack) of every endpoint below a bound.
"""
import gzip
import sys
from pathlib import Path

MARGINS = {"3_place": 0.66, "4_cts": 1.05, "5_1_grt": 0.63}
NEAR_CRITICAL = 1.85


def slacks(path):
    table = {}
    with gzip.open(path, "rt") as handle:
        for line in handle:
            endpoint, slack = line.rstrip("\n").split("\t")
            table[endpoint] = float(slack)
    if not table:
        raise SystemExit(f"{path}: no slack")
    return table


folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).parent
final = slacks(folder / "slack_6_final.tsv.gz")
base = slacks(folder / "slack_base_6_final.tsv.gz")
endpoints = set()
for stage, margin in MARGINS.items():
    at_stage = slacks(folder / f"slack_{stage}.tsv.gz")
    below = sorted(((name, at_stage[name], final[name]) for name in at_stage
                    if name in final and final[name] < at_stage[name] - margin),
                   key=lambda pair: pair[1] - margin - pair[2], reverse=True)
    near = [pair for pair in below if pair[2] < NEAR_CRITICAL]
    least = min((pair[2] for pair in below), default=float("nan"))
    print(f"{stage}: margin {margin:.2f} ns, {len(below)} pairs below, least extracted slack {least:.3f} ns, "
          f"{len(near)} under {NEAR_CRITICAL} ns")
    for name, slack, extracted in below:
        print(f"  {name}: {slack:.3f} -> {extracted:.3f} ns, {slack - margin - extracted:.3f} ns below")
    endpoints |= {pair[0] for pair in below}
losses = sorted((base[name] - final[name], name) for name in endpoints if name in base)
missing = sorted(endpoints - set(base))
print(f"{len(endpoints)} endpoints below a bound; ECO round loss {losses[0][0]:.3f} to {losses[-1][0]:.3f} ns"
      f"{'; not in the base file: ' + ', '.join(missing) if missing else ''}")
