"""Global-route pairs of the stage-margin check that end under 1.85 ns of extracted slack.

Usage: python3 runs/r35/near_critical.py build/checks/margins
Reads the check's slack files 5_1_grt.tsv and 6_final.tsv (endpoint, slack in ns) and
the global-route margin of 0.42 ns (scripts/stage_margins.csv).
"""
import sys
from pathlib import Path


def slacks(path):
    table = {}
    for line in path.read_text().splitlines():
        endpoint, slack = line.split("\t")
        table[endpoint] = float(slack)
    return table


folder = Path(sys.argv[1])
grt = slacks(folder / "5_1_grt.tsv")
final = slacks(folder / "6_final.tsv")
below = [(name, grt[name], final[name]) for name in grt if name in final and final[name] < grt[name] - 0.42]
low = sorted((pair for pair in below if pair[2] < 1.85), key=lambda pair: pair[2])
print(f"global-route pairs below the bound: {len(below)}; under 1.85 ns extracted: {len(low)}")
for name, at_grt, extracted in low:
    print(f"  {name}: {at_grt:.3f} ns at global route, {extracted:.3f} ns extracted, {at_grt - 0.42 - extracted:.3f} ns below")
